include = "signoff/trc.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/synth/trc_top.v"
def = "build/final/trc_top.def"
gds = "build/final/trc_top.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/trc_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/trc_shift.sdc"]

# MEMORIES
[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by location in the layout; the RTL ties scan_out low"

# UNREAD INPUTS
# Bits 58 to 48 of every retire lane are reserved and never read.
[[allow]]
what = "unread_input"
names = [
  "retire_data[48]", "retire_data[49]", "retire_data[50]", "retire_data[51]", "retire_data[52]", "retire_data[53]", "retire_data[54]", "retire_data[55]",
  "retire_data[56]", "retire_data[57]", "retire_data[58]", "retire_data[112]", "retire_data[113]", "retire_data[114]", "retire_data[115]", "retire_data[116]",
  "retire_data[117]", "retire_data[118]", "retire_data[119]", "retire_data[120]", "retire_data[121]", "retire_data[122]", "retire_data[176]", "retire_data[177]",
  "retire_data[178]", "retire_data[179]", "retire_data[180]", "retire_data[181]", "retire_data[182]", "retire_data[183]", "retire_data[184]", "retire_data[185]",
  "retire_data[186]", "retire_data[240]", "retire_data[241]", "retire_data[242]", "retire_data[243]", "retire_data[244]", "retire_data[245]", "retire_data[246]",
  "retire_data[247]", "retire_data[248]", "retire_data[249]", "retire_data[250]", "retire_data[304]", "retire_data[305]", "retire_data[306]", "retire_data[307]",
  "retire_data[308]", "retire_data[309]", "retire_data[310]", "retire_data[311]", "retire_data[312]", "retire_data[313]", "retire_data[314]", "retire_data[368]",
  "retire_data[369]", "retire_data[370]", "retire_data[371]", "retire_data[372]", "retire_data[373]", "retire_data[374]", "retire_data[375]", "retire_data[376]",
  "retire_data[377]", "retire_data[378]", "retire_data[432]", "retire_data[433]", "retire_data[434]", "retire_data[435]", "retire_data[436]", "retire_data[437]",
  "retire_data[438]", "retire_data[439]", "retire_data[440]", "retire_data[441]", "retire_data[442]", "retire_data[496]", "retire_data[497]", "retire_data[498]",
  "retire_data[499]", "retire_data[500]", "retire_data[501]", "retire_data[502]", "retire_data[503]", "retire_data[504]", "retire_data[505]", "retire_data[506]",
]
reason = "bits 58 to 48 of every retire lane are reserved and never read"

# CONSTANT OUTPUTS
[[allow]]
what = "constant_output"
names = ["atb_bytes"]
reason = "every beat carries 16 bytes, so atb_bytes is tied to 15"

# LOCKUP LATCHES
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "scan stitching puts a lockup latch, clocked like the launching flop, where a chain passes from one clock domain to the next"

# CROSSINGS
# Resets
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "atb_rst_n", "ring_rst_n"]
to = ["u_*rst*sync.stage1_q", "u_*rst*sync.stage2_q"]
modes = ["func"]
reason = "each reset is asserted at once and released through a trc_reset_sync in each of the three domains"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "atb_rst_n", "ring_rst_n"]
modes = ["shift"]
reason = "the reset synchronizers have no scan twin and stay off the chains, and with scan_en at 1 every scan flop takes SI, so no shifted flop sees a reset"

[[crossing]]
scheme = "other"
from = ["core_rst_n"]
to = ["u_stall.stall_q"]
reason = "core_rst_n sets retire_stall at once, and the set is released while u_stall.rst_q still holds D high, so the flop needs no synchronizer"

# Row FIFO
[[crossing]]
scheme = "synchroniser"
from = ["u_fifo.write_gray", "u_fifo.read_gray"]
reason = "row FIFO pointers in Gray code, one bit changing per write or read"

[[crossing]]
scheme = "qualified"
from = ["u_fifo.g_entry*.entry_q"]
reason = "an entry is written at the edge that moves the Gray write pointer past it, and is read only once u_fifo.u_write_pointer_sync shows that pointer"

# Configuration and status handshakes
[[crossing]]
scheme = "synchroniser"
from = ["u_cfg.core_request_q", "u_cfg.core_acknowledge_q", "u_cfg.atb_request_q", "u_cfg.atb_acknowledge_q"]
reason = "configuration copy request and acknowledge toggles, and a request changes again only after its acknowledge returns"

[[crossing]]
scheme = "synchroniser"
from = ["u_cfg.core_status_request_q", "u_cfg.core_status_acknowledge_q", "u_cfg.atb_status_request_q", "u_cfg.atb_status_acknowledge_q"]
reason = "status snapshot request and acknowledge toggles, and a request changes again only after its acknowledge returns"

[[crossing]]
scheme = "qualified"
from = ["u_cfg.core_shadow_enable_q", "u_cfg.core_shadow_sync_q"]
reason = "core copy shadow, held from launch to acknowledge and loaded through u_core_copy_gate once u_cfg.u_core_request_sync shows the request"

[[crossing]]
scheme = "qualified"
from = ["u_cfg.atb_shadow_id_q"]
reason = "ATB copy shadow, held from launch to acknowledge and loaded through u_atb_copy_gate once u_cfg.u_atb_request_sync shows the request"

[[crossing]]
scheme = "qualified"
from = ["u_cfg.core_status_enabled_q", "u_cfg.core_status_stalled_q", "u_cfg.core_status_configured_q", "u_cfg.core_status_level_q"]
reason = "core status word, held from launch to acknowledge and loaded through u_core_snapshot_gate once u_cfg.u_core_status_request_sync shows the request"

[[crossing]]
scheme = "qualified"
from = ["u_cfg.atb_status_pending_q", "u_cfg.atb_status_configured_q"]
reason = "ATB status word, held from launch to acknowledge and loaded by an enable once u_cfg.u_atb_status_request_sync shows the request"

# Flush and sync requests
[[crossing]]
scheme = "synchroniser"
from = ["u_atb.u_flush_cdc.toggle_q", "u_atb.u_flush_cdc.seen_q"]
reason = "flush request pulse as a toggle, held until the core side returns it"

[[crossing]]
scheme = "synchroniser"
from = ["u_atb.u_sync_cdc.toggle_q", "u_atb.u_sync_cdc.seen_q"]
reason = "atb_syncreq pulses merged into one toggle, held until the core side returns it"

# HAND-OFF VIEWS
# The committed abstract and timing models equal those that make views builds from the routed
# block; make views-commit copies the rebuilt ones into views/.
[[rebuilt]]
built = "build/views/committed/trc_top.lef"
committed = "views/trc_top.lef"

[[rebuilt]]
built = "build/views/committed/trc_top_func_ss.lib"
committed = "views/trc_top_func_ss.lib"

[[rebuilt]]
built = "build/views/committed/trc_top_func_tt.lib"
committed = "views/trc_top_func_tt.lib"

[[rebuilt]]
built = "build/views/committed/trc_top_func_ff.lib"
committed = "views/trc_top_func_ff.lib"

[[rebuilt]]
built = "build/views/committed/trc_top_shift_ss.lib"
committed = "views/trc_top_shift_ss.lib"

[[rebuilt]]
built = "build/views/committed/trc_top_shift_ff.lib"
committed = "views/trc_top_shift_ff.lib"

# IR FEED POINTS
# Both ends of every M9 supply strap, where the cluster's grid reaches the block. Generated by
# scripts/ir_sources.py from the placed DEF (make ir-sources); make ir-sources-check compares them.
[power]
sources.VDD = [
  ["M9", 4.740, -0.009],
  ["M9", 4.740, 103.689],
  ["M9", 10.740, -0.009],
  ["M9", 10.740, 103.689],
  ["M9", 16.740, -0.009],
  ["M9", 16.740, 103.689],
  ["M9", 22.740, -0.009],
  ["M9", 22.740, 103.689],
  ["M9", 28.740, -0.009],
  ["M9", 28.740, 103.689],
  ["M9", 34.740, -0.009],
  ["M9", 34.740, 103.689],
  ["M9", 40.740, -0.009],
  ["M9", 40.740, 103.689],
  ["M9", 46.740, -0.009],
  ["M9", 46.740, 103.689],
  ["M9", 52.740, -0.009],
  ["M9", 52.740, 103.689],
  ["M9", 58.740, -0.009],
  ["M9", 58.740, 103.689],
  ["M9", 64.740, -0.009],
  ["M9", 64.740, 103.689],
  ["M9", 70.740, -0.009],
  ["M9", 70.740, 103.689],
  ["M9", 76.740, -0.009],
  ["M9", 76.740, 103.689],
  ["M9", 82.740, -0.009],
  ["M9", 82.740, 103.689],
  ["M9", 88.740, -0.009],
  ["M9", 88.740, 103.689],
  ["M9", 94.740, -0.009],
  ["M9", 94.740, 103.689],
  ["M9", 100.740, -0.009],
  ["M9", 100.740, 103.689],
  ["M9", 106.740, -0.009],
  ["M9", 106.740, 103.689],
  ["M9", 112.740, -0.009],
  ["M9", 112.740, 103.689],
  ["M9", 118.740, -0.009],
  ["M9", 118.740, 103.689],
  ["M9", 124.740, -0.009],
  ["M9", 124.740, 103.689],
  ["M9", 130.740, -0.009],
  ["M9", 130.740, 103.689],
  ["M9", 136.740, -0.009],
  ["M9", 136.740, 103.689],
  ["M9", 142.740, -0.009],
  ["M9", 142.740, 103.689],
  ["M9", 148.740, -0.009],
  ["M9", 148.740, 103.689],
  ["M9", 154.740, -0.009],
  ["M9", 154.740, 103.689],
  ["M9", 160.740, -0.009],
  ["M9", 160.740, 103.689],
  ["M9", 166.740, -0.009],
  ["M9", 166.740, 103.689],
  ["M9", 172.740, -0.009],
  ["M9", 172.740, 103.689],
  ["M9", 178.740, -0.009],
  ["M9", 178.740, 103.689],
  ["M9", 184.740, -0.009],
  ["M9", 184.740, 103.689],
  ["M9", 190.740, -0.009],
  ["M9", 190.740, 103.689],
  ["M9", 196.740, -0.009],
  ["M9", 196.740, 103.689],
  ["M9", 202.740, -0.009],
  ["M9", 202.740, 103.689],
  ["M9", 208.740, -0.009],
  ["M9", 208.740, 103.689],
  ["M9", 214.740, -0.009],
  ["M9", 214.740, 103.689],
  ["M9", 220.740, -0.009],
  ["M9", 220.740, 103.689],
  ["M9", 226.740, -0.009],
  ["M9", 226.740, 103.689],
  ["M9", 232.740, -0.009],
  ["M9", 232.740, 103.689],
  ["M9", 238.740, -0.009],
  ["M9", 238.740, 103.689],
  ["M9", 244.740, -0.009],
  ["M9", 244.740, 103.689],
  ["M9", 250.740, -0.009],
  ["M9", 250.740, 103.689],
  ["M9", 256.740, -0.009],
  ["M9", 256.740, 103.689],
  ["M9", 262.740, -0.009],
  ["M9", 262.740, 103.689],
  ["M9", 268.740, -0.009],
  ["M9", 268.740, 103.689],
  ["M9", 274.740, -0.009],
  ["M9", 274.740, 103.689],
  ["M9", 280.740, -0.009],
  ["M9", 280.740, 103.689],
  ["M9", 286.740, -0.009],
  ["M9", 286.740, 103.689],
  ["M9", 292.740, -0.009],
  ["M9", 292.740, 103.689],
  ["M9", 298.740, -0.009],
  ["M9", 298.740, 103.689],
  ["M9", 304.740, -0.009],
  ["M9", 304.740, 103.689],
  ["M9", 310.740, -0.009],
  ["M9", 310.740, 103.689],
  ["M9", 316.740, -0.009],
  ["M9", 316.740, 103.689],
  ["M9", 322.740, -0.009],
  ["M9", 322.740, 103.689],
  ["M9", 328.740, -0.009],
  ["M9", 328.740, 103.689],
  ["M9", 334.740, -0.009],
  ["M9", 334.740, 103.689],
  ["M9", 340.740, -0.009],
  ["M9", 340.740, 103.689],
  ["M9", 346.740, -0.009],
  ["M9", 346.740, 103.689],
  ["M9", 352.740, -0.009],
  ["M9", 352.740, 103.689],
  ["M9", 358.740, -0.009],
  ["M9", 358.740, 103.689],
  ["M9", 364.740, -0.009],
  ["M9", 364.740, 103.689],
  ["M9", 370.740, -0.009],
  ["M9", 370.740, 103.689],
  ["M9", 376.740, -0.009],
  ["M9", 376.740, 103.689],
  ["M9", 382.740, -0.009],
  ["M9", 382.740, 103.689],
  ["M9", 388.740, -0.009],
  ["M9", 388.740, 103.689],
  ["M9", 394.740, -0.009],
  ["M9", 394.740, 103.689],
  ["M9", 400.740, -0.009],
  ["M9", 400.740, 103.689],
  ["M9", 406.740, -0.009],
  ["M9", 406.740, 103.689],
  ["M9", 412.740, -0.009],
  ["M9", 412.740, 103.689],
  ["M9", 418.740, -0.009],
  ["M9", 418.740, 103.689],
  ["M9", 424.740, -0.009],
  ["M9", 424.740, 103.689],
  ["M9", 430.740, -0.009],
  ["M9", 430.740, 103.689],
  ["M9", 436.740, -0.009],
  ["M9", 436.740, 103.689],
  ["M9", 442.740, -0.009],
  ["M9", 442.740, 103.689],
  ["M9", 448.740, -0.009],
  ["M9", 448.740, 103.689],
  ["M9", 454.740, -0.009],
  ["M9", 454.740, 103.689],
  ["M9", 460.740, -0.009],
  ["M9", 460.740, 103.689],
  ["M9", 466.740, -0.009],
  ["M9", 466.740, 103.689],
  ["M9", 472.740, -0.009],
  ["M9", 472.740, 103.689],
  ["M9", 478.740, -0.009],
  ["M9", 478.740, 103.689],
  ["M9", 484.740, -0.009],
  ["M9", 484.740, 103.689],
  ["M9", 490.740, -0.009],
  ["M9", 490.740, 103.689],
]
sources.VSS = [
  ["M9", 1.740, -0.009],
  ["M9", 1.740, 103.689],
  ["M9", 7.740, -0.009],
  ["M9", 7.740, 103.689],
  ["M9", 13.740, -0.009],
  ["M9", 13.740, 103.689],
  ["M9", 19.740, -0.009],
  ["M9", 19.740, 103.689],
  ["M9", 25.740, -0.009],
  ["M9", 25.740, 103.689],
  ["M9", 31.740, -0.009],
  ["M9", 31.740, 103.689],
  ["M9", 37.740, -0.009],
  ["M9", 37.740, 103.689],
  ["M9", 43.740, -0.009],
  ["M9", 43.740, 103.689],
  ["M9", 49.740, -0.009],
  ["M9", 49.740, 103.689],
  ["M9", 55.740, -0.009],
  ["M9", 55.740, 103.689],
  ["M9", 61.740, -0.009],
  ["M9", 61.740, 103.689],
  ["M9", 67.740, -0.009],
  ["M9", 67.740, 103.689],
  ["M9", 73.740, -0.009],
  ["M9", 73.740, 103.689],
  ["M9", 79.740, -0.009],
  ["M9", 79.740, 103.689],
  ["M9", 85.740, -0.009],
  ["M9", 85.740, 103.689],
  ["M9", 91.740, -0.009],
  ["M9", 91.740, 103.689],
  ["M9", 97.740, -0.009],
  ["M9", 97.740, 103.689],
  ["M9", 103.740, -0.009],
  ["M9", 103.740, 103.689],
  ["M9", 109.740, -0.009],
  ["M9", 109.740, 103.689],
  ["M9", 115.740, -0.009],
  ["M9", 115.740, 103.689],
  ["M9", 121.740, -0.009],
  ["M9", 121.740, 103.689],
  ["M9", 127.740, -0.009],
  ["M9", 127.740, 103.689],
  ["M9", 133.740, -0.009],
  ["M9", 133.740, 103.689],
  ["M9", 139.740, -0.009],
  ["M9", 139.740, 103.689],
  ["M9", 145.740, -0.009],
  ["M9", 145.740, 103.689],
  ["M9", 151.740, -0.009],
  ["M9", 151.740, 103.689],
  ["M9", 157.740, -0.009],
  ["M9", 157.740, 103.689],
  ["M9", 163.740, -0.009],
  ["M9", 163.740, 103.689],
  ["M9", 169.740, -0.009],
  ["M9", 169.740, 103.689],
  ["M9", 175.740, -0.009],
  ["M9", 175.740, 103.689],
  ["M9", 181.740, -0.009],
  ["M9", 181.740, 103.689],
  ["M9", 187.740, -0.009],
  ["M9", 187.740, 103.689],
  ["M9", 193.740, -0.009],
  ["M9", 193.740, 103.689],
  ["M9", 199.740, -0.009],
  ["M9", 199.740, 103.689],
  ["M9", 205.740, -0.009],
  ["M9", 205.740, 103.689],
  ["M9", 211.740, -0.009],
  ["M9", 211.740, 103.689],
  ["M9", 217.740, -0.009],
  ["M9", 217.740, 103.689],
  ["M9", 223.740, -0.009],
  ["M9", 223.740, 103.689],
  ["M9", 229.740, -0.009],
  ["M9", 229.740, 103.689],
  ["M9", 235.740, -0.009],
  ["M9", 235.740, 103.689],
  ["M9", 241.740, -0.009],
  ["M9", 241.740, 103.689],
  ["M9", 247.740, -0.009],
  ["M9", 247.740, 103.689],
  ["M9", 253.740, -0.009],
  ["M9", 253.740, 103.689],
  ["M9", 259.740, -0.009],
  ["M9", 259.740, 103.689],
  ["M9", 265.740, -0.009],
  ["M9", 265.740, 103.689],
  ["M9", 271.740, -0.009],
  ["M9", 271.740, 103.689],
  ["M9", 277.740, -0.009],
  ["M9", 277.740, 103.689],
  ["M9", 283.740, -0.009],
  ["M9", 283.740, 103.689],
  ["M9", 289.740, -0.009],
  ["M9", 289.740, 103.689],
  ["M9", 295.740, -0.009],
  ["M9", 295.740, 103.689],
  ["M9", 301.740, -0.009],
  ["M9", 301.740, 103.689],
  ["M9", 307.740, -0.009],
  ["M9", 307.740, 103.689],
  ["M9", 313.740, -0.009],
  ["M9", 313.740, 103.689],
  ["M9", 319.740, -0.009],
  ["M9", 319.740, 103.689],
  ["M9", 325.740, -0.009],
  ["M9", 325.740, 103.689],
  ["M9", 331.740, -0.009],
  ["M9", 331.740, 103.689],
  ["M9", 337.740, -0.009],
  ["M9", 337.740, 103.689],
  ["M9", 343.740, -0.009],
  ["M9", 343.740, 103.689],
  ["M9", 349.740, -0.009],
  ["M9", 349.740, 103.689],
  ["M9", 355.740, -0.009],
  ["M9", 355.740, 103.689],
  ["M9", 361.740, -0.009],
  ["M9", 361.740, 103.689],
  ["M9", 367.740, -0.009],
  ["M9", 367.740, 103.689],
  ["M9", 373.740, -0.009],
  ["M9", 373.740, 103.689],
  ["M9", 379.740, -0.009],
  ["M9", 379.740, 103.689],
  ["M9", 385.740, -0.009],
  ["M9", 385.740, 103.689],
  ["M9", 391.740, -0.009],
  ["M9", 391.740, 103.689],
  ["M9", 397.740, -0.009],
  ["M9", 397.740, 103.689],
  ["M9", 403.740, -0.009],
  ["M9", 403.740, 103.689],
  ["M9", 409.740, -0.009],
  ["M9", 409.740, 103.689],
  ["M9", 415.740, -0.009],
  ["M9", 415.740, 103.689],
  ["M9", 421.740, -0.009],
  ["M9", 421.740, 103.689],
  ["M9", 427.740, -0.009],
  ["M9", 427.740, 103.689],
  ["M9", 433.740, -0.009],
  ["M9", 433.740, 103.689],
  ["M9", 439.740, -0.009],
  ["M9", 439.740, 103.689],
  ["M9", 445.740, -0.009],
  ["M9", 445.740, 103.689],
  ["M9", 451.740, -0.009],
  ["M9", 451.740, 103.689],
  ["M9", 457.740, -0.009],
  ["M9", 457.740, 103.689],
  ["M9", 463.740, -0.009],
  ["M9", 463.740, 103.689],
  ["M9", 469.740, -0.009],
  ["M9", 469.740, 103.689],
  ["M9", 475.740, -0.009],
  ["M9", 475.740, 103.689],
  ["M9", 481.740, -0.009],
  ["M9", 481.740, 103.689],
  ["M9", 487.740, -0.009],
  ["M9", 487.740, 103.689],
]
