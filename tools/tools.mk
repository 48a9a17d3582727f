# SYNTHESIS
SYNTH = gatesyn tools/synth.tcl

# PLACE AND ROUTE
PNR = laypnr -no_init -exit

# SIMULATION AND EQUIVALENCE
SIM = poppy sim
EQUIV = eqcheck --config
