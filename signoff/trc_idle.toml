# Power with tracing off: the workload run from the end of the core reset (87.9 ns) to the ring
# write of ENABLE (572.7 ns), with all three clocks running and both ENABLE registers at 0.
include = "signoff/trc.toml"
name = "trc_idle"

[power]
from_ns = 100.0
to_ns = 572.0
