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
