# SYNTHESIS
SYNTH = gatesyn tools/synth.tcl

# PLACE AND ROUTE
PNR = laypnr -no_init -exit
export PNR_HOOKS := tools/pnr_hooks.tcl

# SIMULATION AND EQUIVALENCE
SIM = poppy sim
EQUIV = eqcheck --config
