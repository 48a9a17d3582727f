# EQUIVALENCE
# eqcheck refuses a path through a symbolic link, and build/ is one, so every check runs in
# the resolved folder. It also refuses inputs in its working folder, so they go one below.
EQUIV_DIR = $(or $(realpath $(BUILD)),$(error no build folder $(BUILD)))/equiv
EQUIV_LIBS = $(foreach vt,LVT RVT SLVT,$(foreach group,AO INVBUF OA SIMPLE SEQ, \
  $(wildcard $(PLATFORM)/lib/NLDM/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*.lib*)))
EQUIV_BUDGET_S ?= 1800
empty :=
space := $(empty) $(empty)
comma := ,

# Arguments: stage, netlist, output ports that the netlist drives otherwise than the RTL.
# The SRAM is declared by its simulation model, and --blackbox keeps only its ports.
define equiv_check
	rm -rf $(EQUIV_DIR)/$(1)
	mkdir -p $(EQUIV_DIR)/$(1)/in

	gatesyn ref --top trc_top $(addprefix --lib ,$(EQUIV_LIBS)) --blackbox fakeram_256x64 \
	  $(addprefix --remove-port ,$(3)) -o $(EQUIV_DIR)/$(1)/in/ref.v --findings $(EQUIV_DIR)/$(1)/in/findings.txt \
	  $(RTL) tb/models/fakeram_256x64.v > $(EQUIV_DIR)/$(1)/ref.log 2>&1 || (cat $(EQUIV_DIR)/$(1)/ref.log; exit 1)

	python3 scripts/drop_ports.py $(2) $(addprefix --port ,$(3)) -o $(EQUIV_DIR)/$(1)/in/trc_top.v

	# The stages name the SRAM without declaring it, so each gets the box's declaration.
	cp -r $(BUILD)/synth/stages $(EQUIV_DIR)/$(1)/in/st
	for stage in $(EQUIV_DIR)/$(1)/in/st/*.v; do cat $(EQUIV_DIR)/$(1)/in/ref.v.boxes >> $$stage; done

	sed -e "s|@LIBERTY@|$(subst $(space),$(comma)$(space),$(strip $(foreach lib,$(EQUIV_LIBS),'$(lib)')))|" \
	  -e 's|@BUDGET@|$(EQUIV_BUDGET_S)|' -e 's|@THREADS@|$(THREADS)|' tools/equiv.yaml > $(EQUIV_DIR)/$(1)/job.yaml

	cd $(EQUIV_DIR)/$(1) && /usr/bin/time -v $(EQUIV) job.yaml > run.log 2>&1; \
	  status=$$?; \
	  grep -h -E 'Verdict:|Elapsed \(wall|Maximum resident' $(EQUIV_DIR)/$(1)/run.log; \
	  exit $$status
endef

.PHONY: equiv-synth equiv-place equiv-final equiv-netlist

equiv-synth: $(BUILD)/synth/trc_top.v
	$(call equiv_check,synth,$<,)

# Placement stitches the scan chains to scan_out, which the RTL ties low.
equiv-place: $(BUILD)/place/trc_top.odb
	$(call equiv_check,place,$(BUILD)/place/trc_top.v,scan_out)

# The routed netlist is taken as the final stage left it and has no rule here, so that this
# check never starts the layout stages. CI runs it after make final.
equiv-final: $(BUILD)/final/trc_top.v
	$(call equiv_check,final,$<,scan_out)

# A layout netlist named by EQUIV_NETLIST, against the RTL and the synthesis stages of the build
# folder given as BUILD (an ECO's own, with its patched RTL as RTL).
equiv-netlist:
	$(call equiv_check,netlist,$(EQUIV_NETLIST),scan_out)
