THREADS ?= 8
FLOW_HOME ?= /opt/orfs/flow
BUILD := build
PLATFORM := $(FLOW_HOME)/platforms/asap7

RTL ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
SDC_FUNC := constraints/trc_func.sdc
SDC_SHIFT := constraints/trc_shift.sdc
SDC_ALL := $(SDC_FUNC) $(SDC_SHIFT) constraints/trc_common.sdc

include tools/tools.mk

export THREADS BUILD FLOW_HOME SDC_FUNC
export PYTHONDONTWRITEBYTECODE := 1
export NETLIST := $(BUILD)/synth/trc_top.v

.PHONY: all synth floorplan place picture checks ci clean-flow FORCE
all: place

# STAGE STAMPS
# A stage reruns when the content of its inputs changes. Each stamp holds the hashes of
# those inputs and the command, and is rewritten only when they differ, so its date moves
# only then and make compares dates as usual.
define stamp
	@mkdir -p $(@D)
	@{ echo '$(1)'; sha256sum $(2); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# SYNTHESIS
$(BUILD)/synth/inputs.sha: FORCE
	$(call stamp,$(SYNTH),$(RTL) $(SDC_ALL) tools/synth.tcl)

$(BUILD)/synth/trc_top.v: $(BUILD)/synth/inputs.sha
	/usr/bin/time -v $(SYNTH) $(@D) $(THREADS) $(SDC_FUNC) $(RTL) > $(@D)/synth.log 2>&1 || (tail -20 $(@D)/synth.log; exit 1)
	python3 scripts/unit_cells.py $@ --lib '$(PLATFORM)/lib/NLDM/*_SS_*.lib*' \
	  --lib '$(PLATFORM)/lib/NLDM/fakeram_256x64.lib' > $(@D)/units.rpt
	@cat $(@D)/units.rpt

synth: $(BUILD)/synth/trc_top.v

# FLOORPLAN
FLOORPLAN_SCRIPTS := flow/setup.tcl flow/floorplan.tcl flow/scan.tcl flow/rules.tcl flow/pdn.tcl

$(BUILD)/floorplan/inputs.sha: $(BUILD)/synth/trc_top.v FORCE
	$(call stamp,$(PNR),$(BUILD)/synth/trc_top.v $(SDC_ALL) $(FLOORPLAN_SCRIPTS))

$(BUILD)/floorplan/trc_top.odb: $(BUILD)/floorplan/inputs.sha
	/usr/bin/time -v $(PNR) flow/floorplan.tcl > $(@D)/floorplan.log 2>&1 || (tail -30 $(@D)/floorplan.log; exit 1)
	@grep -E "^(OUTLINE|SCAN|RULES|GRID)" $(@D)/floorplan.log

floorplan: $(BUILD)/floorplan/trc_top.odb

# PLACEMENT
PLACE_SCRIPTS := flow/setup.tcl flow/place.tcl flow/scan.tcl flow/rules.tcl

$(BUILD)/place/inputs.sha: $(BUILD)/floorplan/trc_top.odb FORCE
	$(call stamp,$(PNR),$(BUILD)/floorplan/trc_top.odb $(SDC_ALL) $(PLACE_SCRIPTS))

$(BUILD)/place/trc_top.odb: $(BUILD)/place/inputs.sha
	/usr/bin/time -v $(PNR) flow/place.tcl > $(@D)/place.log 2>&1 || (tail -30 $(@D)/place.log; exit 1)
	@grep -E '^(SCAN|RULES|PLACE)' $(@D)/place.log

place: $(BUILD)/place/trc_top.odb

# PICTURE AND CHECKS
$(BUILD)/place/trc_top.png: $(BUILD)/place/trc_top.odb scripts/picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(BUILD)/place/trc_top.def PICTURE_PNG=$@ \
	  openroad -no_init -exit scripts/picture.tcl > $(BUILD)/place/picture.log 2>&1 || (tail $(BUILD)/place/picture.log; exit 1)

picture: $(BUILD)/place/trc_top.png

checks: $(BUILD)/place/trc_top.odb
	python3 scripts/density.py $(BUILD)/place/trc_top.def --limit 60
	python3 scripts/floorplan_check.py $(BUILD)/place/trc_top.def

# CONTINUOUS INTEGRATION
ci:
	scripts/ci.sh

clean-flow:
	rm -rf $(BUILD)/synth $(BUILD)/floorplan $(BUILD)/place

include tools/sim.mk
include tools/equiv.mk
include tools/checks.mk
