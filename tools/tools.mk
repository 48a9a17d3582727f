# SYNTHESIS
SYNTH = gatesyn tools/synth.tcl

# PLACE AND ROUTE
PNR = laypnr -no_init -exit
export PNR_HOOKS := tools/pnr_hooks.tcl

# The router's summary lines on global-route overflow, which the routing stages print
PNR_ROUTE_SUMMARY = GRT-9010|GRT-9011

# SIMULATION AND EQUIVALENCE
SIM = poppy sim
EQUIV = eqcheck --config
