# Power at the busiest traffic of the bench, for the cluster's budget. The waypoints run writes 0.27
# trace buffer rows a core cycle over the whole run (8.6 bytes), against 0.15 in the workload run.
include = "signoff/trc.toml"
name = "trc_peak"

[power]
workload = "+test=waypoints +seed=2"
