THREADS ?= 8
FLOW_HOME ?= /opt/orfs/flow
BUILD := build
PLATFORM := $(FLOW_HOME)/platforms/asap7

RTL ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
SDC_FUNC := constraints/trc_func.sdc
SDC_SHIFT := constraints/trc_shift.sdc
SDC_ALL := $(SDC_FUNC) $(SDC_SHIFT) constraints/trc_common.sdc

include tools/tools.mk

export THREADS BUILD FLOW_HOME SDC_FUNC SDC_SHIFT
export PYTHONDONTWRITEBYTECODE := 1
export NETLIST := $(BUILD)/synth/trc_top.v

.PHONY: all help synth floorplan place cts route eco final gds views views-commit views-check rules picture checks signoff ci \
  clean-flow sram-gates spares views-compare power-breakdown power-idle power-peak FORCE
all: place

help:
	@echo 'Stages run in order, each only when its inputs changed'
	@echo '  synth floorplan place cts route eco final   stages of the flow, each into build/STAGE'
	@echo '  gds               GDS of the final database'
	@echo '  views             abstract and timing models into build/views (from an empty folder)'
	@echo '  views-commit      copy the rebuilt views into views/'
	@echo '  views-check       timing models, abstract pins and both cluster checks against the routed block'
	@echo '  abutment-check edge-access-check cluster-rules   cluster checks on the committed abstract'
	@echo '  rules picture checks   rules report, pictures, floorplan, density and SRAM gate checks'
	@echo '  sram-gates spares views-compare   SRAM gates and spare groups of the final layout, abstract against release 2.0'
	@echo '  sram-activity bench-random-start   SRAM accesses and clock edges, bench runs from random starts'
	@echo '  power-breakdown power-idle power-peak   power by unit and clock of a sign-off run, with tracing off, at the busiest bench run'
	@echo '  xprop reset-cross scan-sim vt ir-sources ir-sources-check   own checks (tools/checks.mk)'
	@echo '  bench model-test unit-test   simulations, one target for each simulator in tools/sim.mk'
	@echo '  equiv-final       equivalence of the final netlist with the RTL (tools/equiv.mk)'
	@echo '  signoff           everything above and the whole sign-off run of signoff/trc.toml'
	@echo '  ci                the continuous-integration steps (scripts/ci.sh)'

# TESTBENCH
# The testbench and the reference model are kept as issued. Each revision's bench parts are a patch
# that make applies to a copy in $(BENCH_SRC), which sign-off and every simulation read.
BENCH_SRC := $(BUILD)/bench/src
BENCH_PATCHES := tb/revision_1_2.patch tb/revision_1_3.patch tb/revision_1_4.patch
BENCH_COPIED := model/trc_model_pkg.sv tb/trc_tb.sv

$(BENCH_SRC)/inputs.sha: FORCE
	$(call stamp,patch -p1,$(BENCH_PATCHES) $(BENCH_COPIED))

$(BENCH_SRC)/bench.f: $(BENCH_SRC)/inputs.sha
	rm -rf $(BENCH_SRC)/model $(BENCH_SRC)/tb
	cp --parents $(BENCH_COPIED) $(BENCH_SRC)/
	for patch in $(BENCH_PATCHES); do patch -p1 -s -d $(BENCH_SRC) < $$patch || exit 1; done
	printf '%s\n' tb/models/fakeram_256x64.v $(BENCH_SRC)/model/trc_model_pkg.sv $(BENCH_SRC)/tb/trc_tb.sv > $@

.PHONY: bench-src
bench-src: $(BENCH_SRC)/bench.f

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
FLOORPLAN_SCRIPTS := flow/setup.tcl flow/floorplan.tcl flow/scan.tcl flow/spares.tcl flow/rules.tcl flow/pdn.tcl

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

# CLOCK TREES
# Skew and the SRAM lead are measured in one session a corner. The specification's limits
# hold for the routed block, so a miss fails the final stage. After the tree the wires are
# estimated, and a miss is only reported, while a script that cannot run fails either stage.
# A core_clk skew miss on the routed block passes only while signoff/pending lists it under
# core_clk_skew, and that row fails the stage once the skew is met.
CORNERS_ALL := ss tt ff
CTS_SCRIPTS := flow/setup.tcl flow/cts.tcl flow/spares.tcl flow/rules.tcl $(PNR_HOOKS)

define skew_check
	@listed=$$(grep -c '^core_clk_skew ' signoff/pending); missed=0; \
	for corner in $(CORNERS_ALL); do \
	  log=$(BUILD)/$(1)/skew_$$corner.log; \
	  CORNERS=$$corner SKEW_STAGE=$(1) $(PNR) scripts/skew.tcl > $$log 2>&1; \
	  status=$$?; grep '^SKEW' $$log; \
	  if [ $$status -eq 2 ] && grep -q '^SKEW FAIL .* core_clk skew ' $$log; then missed=1; fi; \
	  if [ $$status -eq 0 ] || [ $$status -eq 2 -a "$(2)" = estimate ]; then continue; fi; \
	  if [ $$status -eq 2 -a $$listed -eq 1 ] && ! grep '^SKEW FAIL' $$log | grep -qv ' core_clk skew '; then \
	    echo "SKEW PENDING $$corner core_clk skew, listed in signoff/pending"; continue; fi; \
	  exit 1; \
	done; \
	if [ "$(2)" != estimate -a $$listed -eq 1 -a $$missed -eq 0 ]; then \
	  echo "SKEW FAIL signoff/pending lists core_clk_skew but the skew is met: remove the row"; exit 1; fi
	@cat $(BUILD)/$(1)/reports/skew_*.rpt > $@
endef

$(BUILD)/cts/inputs.sha: $(BUILD)/place/trc_top.odb FORCE
	$(call stamp,$(PNR),$(BUILD)/place/trc_top.odb $(SDC_ALL) $(CTS_SCRIPTS))

$(BUILD)/cts/trc_top.odb: $(BUILD)/cts/inputs.sha
	/usr/bin/time -v $(PNR) flow/cts.tcl > $(@D)/cts.log 2>&1 || (tail -30 $(@D)/cts.log; exit 1)
	@grep -E '^CTS' $(@D)/cts.log

$(BUILD)/cts/skew.rpt: $(BUILD)/cts/trc_top.odb scripts/skew.tcl
	$(call skew_check,cts,estimate)

cts: $(BUILD)/cts/skew.rpt

# GLOBAL ROUTING AND REPAIR
GROUTE_SCRIPTS := flow/setup.tcl flow/groute.tcl flow/rules.tcl $(PNR_HOOKS)

$(BUILD)/route_global/inputs.sha: $(BUILD)/cts/skew.rpt FORCE
	$(call stamp,$(PNR),$(BUILD)/cts/trc_top.odb $(SDC_ALL) $(GROUTE_SCRIPTS))

$(BUILD)/route_global/trc_top.odb: $(BUILD)/route_global/inputs.sha
	/usr/bin/time -v $(PNR) flow/groute.tcl > $(@D)/groute.log 2>&1 || (tail -30 $(@D)/groute.log; exit 1)
	@grep -E '^ROUTE|$(PNR_ROUTE_SUMMARY)' $(@D)/groute.log

# ROUTING
ROUTE_SCRIPTS := flow/setup.tcl flow/route.tcl flow/rules.tcl $(PNR_HOOKS)

$(BUILD)/route/inputs.sha: $(BUILD)/route_global/trc_top.odb FORCE
	$(call stamp,$(PNR),$(BUILD)/route_global/trc_top.odb $(SDC_ALL) $(ROUTE_SCRIPTS))

$(BUILD)/route/trc_top.odb: $(BUILD)/route/inputs.sha
	/usr/bin/time -v $(PNR) flow/route.tcl > $(@D)/route.log 2>&1 || (tail -30 $(@D)/route.log; exit 1)
	@grep -E '^ROUTE|$(PNR_ROUTE_SUMMARY)' $(@D)/route.log

route: $(BUILD)/route/trc_top.odb

# ECO
# Runs on every build, also with nothing to repair, so that a later fix lands in the same place.
ECO_SCRIPTS := flow/setup.tcl flow/eco.tcl flow/rules.tcl $(PNR_HOOKS)

$(BUILD)/eco/inputs.sha: $(BUILD)/route/trc_top.odb FORCE
	$(call stamp,$(PNR),$(BUILD)/route/trc_top.odb $(SDC_ALL) $(ECO_SCRIPTS))

$(BUILD)/eco/trc_top.odb: $(BUILD)/eco/inputs.sha
	/usr/bin/time -v $(PNR) flow/eco.tcl > $(@D)/eco.log 2>&1 || (tail -30 $(@D)/eco.log; exit 1)
	@grep -E '^ECO' $(@D)/eco.log

eco: $(BUILD)/eco/trc_top.odb

# FINAL DATABASE AND GDS
$(BUILD)/final/inputs.sha: $(BUILD)/eco/trc_top.odb FORCE
	$(call stamp,$(PNR),$(BUILD)/eco/trc_top.odb $(SDC_ALL) flow/setup.tcl flow/final.tcl)

$(BUILD)/final/trc_top.odb: $(BUILD)/final/inputs.sha
	/usr/bin/time -v $(PNR) flow/final.tcl > $(@D)/final.log 2>&1 || (tail -30 $(@D)/final.log; exit 1)
	@grep -E '^FINAL' $(@D)/final.log

$(BUILD)/final/skew.rpt: $(BUILD)/final/trc_top.odb scripts/skew.tcl
	$(call skew_check,final)

# A miss of the clock trunk rule passes only while signoff/pending lists it under
# clock_trunk_wire, and that row fails the stage once the rule is met.
$(BUILD)/final/rules.rpt: $(BUILD)/final/trc_top.odb scripts/rules_report.py
	@python3 scripts/rules_report.py $(BUILD)/final/trc_top.def > $@.new; status=$$?; cat $@.new; \
	listed=$$(grep -c '^clock_trunk_wire ' signoff/pending); \
	trunk=$$(grep -c '^FAIL clock trunks' $@.new); others=$$(grep '^FAIL' $@.new | grep -vc '^FAIL clock trunks'); \
	if [ $$listed -eq 1 -a $$trunk -eq 0 ]; then \
	  echo "RULES FAIL signoff/pending lists clock_trunk_wire but the rule is met: remove the row"; rm $@.new; exit 1; fi; \
	complete=$$(tail -n 1 $@.new | grep -cE '^[0-9]+ passed, [0-9]+ failed$$'); \
	if [ $$status -ne 0 ] && ! [ $$status -eq 1 -a $$listed -eq 1 -a $$others -eq 0 -a $$complete -eq 1 ]; then rm $@.new; exit 1; fi; \
	if [ $$status -ne 0 ]; then echo "RULES PENDING clock trunks, listed in signoff/pending"; fi
	@mv $@.new $@

$(BUILD)/final/trc_top.gds: $(BUILD)/final/trc_top.odb scripts/stream_gds.py
	klayout -zz -rd def_file=$(BUILD)/final/trc_top.def -rd gds_file=$@ -r scripts/stream_gds.py \
	  > $(@D)/gds.log 2>&1 || (tail -20 $(@D)/gds.log; exit 1)
	@grep '^GDS' $(@D)/gds.log

final: $(BUILD)/final/skew.rpt $(BUILD)/final/rules.rpt
rules: $(BUILD)/final/rules.rpt
gds: $(BUILD)/final/trc_top.gds

# HAND-OFF VIEWS
# Each mode and corner gets a timing model from a session of its own. The functional sessions
# run first, because each shift session reads the SPEF that its corner's functional one wrote.
# The abstract is written with every layer closed, and its reserved tracks are then cut open
# and checked against the routed DEF.
VIEWS_DB ?= $(BUILD)/final/trc_top.odb
VIEWS_DEF ?= $(BUILD)/final/trc_top.def
VIEWS_GDS ?= $(BUILD)/final/trc_top.gds
SPARE_LIST_ARGS ?=
VIEWS_MODELS := func_ss func_tt func_ff shift_ss shift_ff
VIEWS_SCRIPTS := flow/setup.tcl flow/views.tcl flow/rules.tcl scripts/lef_reserved_tracks.py \
  scripts/lef_reserved_check.py scripts/views_header.py scripts/spare_list.py
export VIEWS_DB

$(BUILD)/views/inputs.sha: $(VIEWS_DB) FORCE
	$(call stamp,$(PNR),$(VIEWS_DB) $(VIEWS_DEF) $(SDC_ALL) $(VIEWS_SCRIPTS))

$(BUILD)/views/reserved.rpt: $(BUILD)/views/inputs.sha $(VIEWS_GDS)
	@find $(@D) -mindepth 1 -maxdepth 1 ! -name inputs.sha -exec rm -rf {} +
	@for model in $(VIEWS_MODELS); do \
	  CORNERS=$${model#*_} VIEWS_MODE=$${model%_*} /usr/bin/time -v $(PNR) flow/views.tcl > $(@D)/views_$$model.log 2>&1; \
	  status=$$?; grep '^VIEWS' $(@D)/views_$$model.log; \
	  [ $$status -eq 0 ] || { sed '/^\t/d' $(@D)/views_$$model.log | tail -15; exit 1; }; \
	done
	cp $(VIEWS_GDS) $(@D)/trc_top.gds
	python3 scripts/lef_reserved_tracks.py $(@D)/trc_top_uncut.lef $(VIEWS_DEF) -o $(@D)/trc_top.lef
	python3 scripts/lef_reserved_check.py $(@D)/trc_top.lef $(VIEWS_DEF) > $@.new || (cat $@.new; rm $@.new; exit 1)
	python3 scripts/views_header.py --out $(@D)/committed --made-by 'make views (flow/views.tcl)' \
	  $(foreach model,$(VIEWS_MODELS),$(@D)/trc_top_$(model).lib)
	python3 scripts/views_header.py --out $(@D)/committed \
	  --made-by 'make views (flow/views.tcl, reserved tracks cut by scripts/lef_reserved_tracks.py)' $(@D)/trc_top.lef
	python3 scripts/spare_list.py $(VIEWS_DEF) $(SPARE_LIST_ARGS) -o $(@D)/committed/trc_top_spares.csv
	@mv $@.new $@
	@cat $@

views: $(BUILD)/views/reserved.rpt

# COMMITTED VIEWS
# The abstract and the timing models are kept in views/ for the cluster, with a header in place
# of the generator's own line. Sign-off's rebuilt check compares them with the rebuilt ones.
VIEWS_COMMITTED := trc_top.lef $(foreach model,$(VIEWS_MODELS),trc_top_$(model).lib) trc_top_spares.csv

views-commit: $(BUILD)/views/reserved.rpt
	@mkdir -p views
	cp $(addprefix $(BUILD)/views/committed/,$(VIEWS_COMMITTED)) views/

# VIEWS CHECK
# Every port's setup and hold slack from each timing model, as the only cell of a top with the
# same SDC, against the routed block's at the same mode and corner. Then the abstract's pins,
# size and origin against the netlist, the routed DEF and the GDS, two abutted copies of the
# abstract with a wire on every reserved track, and two copies a gap apart with the east
# copy's west-edge pins routed through the gap (CLUSTER CHECKS).
VIEWS_CHECK := $(BUILD)/views/check

views-check: $(BUILD)/views/reserved.rpt scripts/liberty_slack_check.py scripts/lef_pin_check.py flow/port_slack.tcl
	@mkdir -p $(VIEWS_CHECK); failed=0; \
	for model in $(VIEWS_MODELS); do \
	  mode=$${model%_*}; corner=$${model#*_}; \
	  CORNERS=$$corner VIEWS_MODE=$$mode PORT_SLACK_FROM=block VIEWS_SPEF=$(BUILD)/views/trc_top_$$corner.spef \
	    PORT_SLACK_OUT=$(VIEWS_CHECK)/block_$$model.txt $(PNR) flow/port_slack.tcl > $(VIEWS_CHECK)/block_$$model.log 2>&1 \
	    || { tail -5 $(VIEWS_CHECK)/block_$$model.log; failed=1; continue; }; \
	  CORNERS=$$corner VIEWS_MODE=$$mode PORT_SLACK_FROM=model VIEWS_LEF=$(BUILD)/views/committed/trc_top.lef \
	    VIEWS_LIB=$(BUILD)/views/committed/trc_top_$$model.lib PORT_SLACK_OUT=$(VIEWS_CHECK)/model_$$model.txt \
	    $(PNR) flow/port_slack.tcl > $(VIEWS_CHECK)/model_$$model.log 2>&1 \
	    || { tail -5 $(VIEWS_CHECK)/model_$$model.log; failed=1; continue; }; \
	  python3 scripts/liberty_slack_check.py $(VIEWS_CHECK)/block_$$model.txt $(VIEWS_CHECK)/model_$$model.txt \
	    --label "$$mode $$corner" $(addprefix --sdc ,$(SDC_ALL)) > $(VIEWS_CHECK)/liberty_$$model.rpt; \
	  [ $$? -eq 0 ] || failed=1; cat $(VIEWS_CHECK)/liberty_$$model.rpt; \
	done; \
	python3 scripts/lef_pin_check.py $(BUILD)/views/committed/trc_top.lef $(BUILD)/views/trc_top.v $(VIEWS_DEF) \
	  $(BUILD)/views/trc_top.gds > $(VIEWS_CHECK)/lef_pins.rpt; \
	[ $$? -eq 0 ] || failed=1; cat $(VIEWS_CHECK)/lef_pins.rpt; \
	$(MAKE) --no-print-directory abutment-check ABUT_LEF=$(BUILD)/views/committed/trc_top.lef || failed=1; \
	$(MAKE) --no-print-directory abutment-check ABUT_LEF=$(BUILD)/views/committed/trc_top.lef \
	  ABUT_SHIFT=$(ACCESS_GAP) ABUT_DIR=$(BUILD)/cluster/abutment_gap || failed=1; \
	$(MAKE) --no-print-directory edge-access-check ACCESS_LEF=$(BUILD)/views/committed/trc_top.lef || failed=1; \
	[ $$failed -eq 0 ] || { echo "VIEWS CHECK FAIL"; exit 1; }; echo "VIEWS CHECK PASS"

# CLUSTER CHECKS
# All three read what is there and rebuild nothing. The abutment check places two copies of
# the abstract east to west on the tile and routes a straight net along every reserved M6 and
# M7 track over them. ABUT_ORIENT turns the second copy and ABUT_SHIFT moves it east, in microns.
# The edge access check places the copies ACCESS_GAP microns apart, routes the ring across the
# gap and every other west-edge pin of the east copy to a pin on the north die edge above the
# gap, and checks that each net joins its pins.
# Both read the committed abstract unless told otherwise, and views-check gives them the rebuilt
# one, abutted and at the gap of the placement rule. The rules report takes any routed DEF, or a
# database (DEF=routed.odb) that the place-and-route tool writes out as DEF first, and reads the
# kit from FLOW_HOME.
ABUT_LEF ?= views/trc_top.lef
ABUT_DIR ?= $(BUILD)/cluster/abutment
ABUT_ORIENT ?= R0
ABUT_SHIFT ?= 0
ACCESS_LEF ?= views/trc_top.lef
ACCESS_DIR ?= $(BUILD)/cluster/access
ACCESS_GAP ?= 8.64
RULES_DIR ?= $(BUILD)/cluster/rules
CLUSTER_TIMEOUT_S ?= 900

.PHONY: abutment-check edge-access-check cluster-rules

abutment-check:
	@mkdir -p $(ABUT_DIR)
	@rm -f $(ABUT_DIR)/abutment.def $(ABUT_DIR)/drc.rpt $(ABUT_DIR)/abutment.rpt
	@test -r $(ABUT_LEF) || { echo "ABUT FAIL cannot read $(ABUT_LEF)"; exit 1; }
	@ABUT_LEF=$(ABUT_LEF) ABUT_DIR=$(ABUT_DIR) ABUT_ORIENT=$(ABUT_ORIENT) ABUT_SHIFT=$(ABUT_SHIFT) \
	  timeout $(CLUSTER_TIMEOUT_S) $(PNR) scripts/abutment.tcl > $(ABUT_DIR)/abutment.log 2>&1; \
	  status=$$?; grep '^ABUT' $(ABUT_DIR)/abutment.log; \
	  [ $$status -eq 0 ] || { sed '/^\t/d' $(ABUT_DIR)/abutment.log | tail -15; \
	    echo "ABUT FAIL routing session ended with status $$status (124 is the time limit)"; exit 1; }
	@python3 scripts/abutment_check.py $(ABUT_DIR)/abutment.def $(ABUT_LEF) --log $(ABUT_DIR)/abutment.log \
	  --drc $(ABUT_DIR)/drc.rpt > $(ABUT_DIR)/abutment.rpt; status=$$?; cat $(ABUT_DIR)/abutment.rpt; exit $$status

edge-access-check:
	@mkdir -p $(ACCESS_DIR)
	@rm -f $(ACCESS_DIR)/edge_access.def $(ACCESS_DIR)/drc.rpt $(ACCESS_DIR)/edge_access.rpt
	@test -r $(ACCESS_LEF) || { echo "ACCESS FAIL cannot read $(ACCESS_LEF)"; exit 1; }
	@ACCESS_LEF=$(ACCESS_LEF) ACCESS_DIR=$(ACCESS_DIR) ACCESS_GAP=$(ACCESS_GAP) \
	  timeout $(CLUSTER_TIMEOUT_S) $(PNR) scripts/edge_access.tcl > $(ACCESS_DIR)/edge_access.log 2>&1; \
	  status=$$?; grep '^ACCESS' $(ACCESS_DIR)/edge_access.log | grep -v '^ACCESS reached'; \
	  [ $$status -eq 0 ] || { sed '/^\t/d' $(ACCESS_DIR)/edge_access.log | tail -15; \
	    echo "ACCESS FAIL routing session ended with status $$status (124 is the time limit)"; exit 1; }
	@python3 scripts/edge_access_check.py $(ACCESS_DIR)/edge_access.def $(ACCESS_LEF) --log $(ACCESS_DIR)/edge_access.log \
	  --drc $(ACCESS_DIR)/drc.rpt > $(ACCESS_DIR)/edge_access.rpt; status=$$?; cat $(ACCESS_DIR)/edge_access.rpt; \
	  [ $$status -eq 0 ] && echo "ACCESS PASS gap $(ACCESS_GAP) um" || { echo "ACCESS FAIL gap $(ACCESS_GAP) um"; exit 1; }

cluster-rules:
	@mkdir -p $(RULES_DIR)
	@rm -f $(RULES_DIR)/rules.rpt
	@test -n '$(DEF)' || { echo "RULES FAIL give the routed layout as DEF=routed.def or DEF=routed.odb"; exit 1; }
	@test -r '$(DEF)' || { echo "RULES FAIL cannot read $(DEF)"; exit 1; }
	@def='$(DEF)'; \
	if [ '$(suffix $(DEF))' = .odb ]; then \
	  def=$(RULES_DIR)/$(basename $(notdir $(DEF))).def; rm -f $$def; \
	  RULES_ODB='$(DEF)' RULES_DEF=$$def timeout $(CLUSTER_TIMEOUT_S) $(PNR) scripts/def_from_db.tcl \
	    > $(RULES_DIR)/def_from_db.log 2>&1 \
	    || { sed '/^\t/d' $(RULES_DIR)/def_from_db.log | tail -5; echo "RULES FAIL cannot write $(DEF) as DEF"; exit 1; }; \
	fi; \
	timeout $(CLUSTER_TIMEOUT_S) python3 scripts/rules_report.py $$def > $(RULES_DIR)/rules.rpt; status=$$?; \
	cat $(RULES_DIR)/rules.rpt; \
	[ $$status -ne 124 ] || echo "RULES FAIL the report ran out of time"; exit $$status

# PICTURE AND CHECKS
$(BUILD)/place/trc_top.png: $(BUILD)/place/trc_top.odb scripts/picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(BUILD)/place/trc_top.def PICTURE_PNG=$@ \
	  openroad -no_init -exit scripts/picture.tcl > $(BUILD)/place/picture.log 2>&1 || (tail $(BUILD)/place/picture.log; exit 1)

# The README's picture, doc/layout.png, is a copy of the routed block's, with the cells
# coloured by unit. The clock picture shows the core_clk tree on the routed block, and the
# congestion map the edges over capacity of a stage's global route (CONGESTION_STAGE=route
# for the route stage's).
CONGESTION_STAGE ?= route_global
PICTURES := $(BUILD)/final/layout.png $(BUILD)/final/clock.png $(BUILD)/$(CONGESTION_STAGE)/congestion.png

$(BUILD)/final/layout.png: $(BUILD)/final/trc_top.odb scripts/layout_pictures.py
	python3 scripts/layout_pictures.py units $(BUILD)/final/trc_top.def $@ > $(@D)/layout_picture.log 2>&1 \
	  || (tail $(@D)/layout_picture.log; exit 1)
	@grep '^PICTURE' $(@D)/layout_picture.log

$(BUILD)/final/clock.png: $(BUILD)/final/trc_top.odb scripts/layout_pictures.py
	python3 scripts/layout_pictures.py clock $(BUILD)/final/trc_top.def $@ > $(@D)/clock_picture.log 2>&1 \
	  || (tail $(@D)/clock_picture.log; exit 1)
	@grep '^PICTURE' $(@D)/clock_picture.log

$(BUILD)/$(CONGESTION_STAGE)/congestion.png: $(BUILD)/$(CONGESTION_STAGE)/trc_top.odb scripts/layout_pictures.py
	python3 scripts/layout_pictures.py congestion $(BUILD)/$(CONGESTION_STAGE)/trc_top.def \
	  $(BUILD)/$(CONGESTION_STAGE)/reports/congestion.rpt $@ > $(@D)/congestion_picture.log 2>&1 \
	  || (tail $(@D)/congestion_picture.log; exit 1)
	@grep '^PICTURE' $(@D)/congestion_picture.log

picture: $(BUILD)/place/trc_top.png $(PICTURES)

# A density miss passes only while signoff/pending lists it under placement_density, and that row
# fails the target once the limit is met.
checks: $(BUILD)/place/trc_top.odb
	@listed=$$(grep -c '^placement_density ' signoff/pending); \
	python3 scripts/density.py $(BUILD)/place/trc_top.def --limit 60 --without-prefix spare_; status=$$?; \
	if [ $$status -ne 0 -a $$listed -eq 1 ]; then echo "DENSITY PENDING listed in signoff/pending"; exit 0; fi; \
	if [ $$status -eq 0 -a $$listed -eq 1 ]; then echo "DENSITY FAIL the limit is met: remove the placement_density row"; exit 1; fi; \
	exit $$status
	python3 scripts/floorplan_check.py $(BUILD)/place/trc_top.def
	python3 scripts/sram_gate_check.py $(BUILD)/place/trc_top.def
	python3 scripts/spare_check.py $(BUILD)/place/trc_top.def

# Spare groups of the final layout: where placement fixed them, inputs tied, outputs open
spares: $(BUILD)/final/trc_top.odb
	python3 scripts/spare_check.py $(BUILD)/final/trc_top.def --placed $(BUILD)/place/trc_top.def

# Each SRAM's clock through its own gate, on the chip enable and scan_en, in the final layout
sram-gates: $(BUILD)/final/trc_top.odb
	python3 scripts/sram_gate_check.py $(BUILD)/final/trc_top.def

# The abstract against release 2.0's, read from its commit: pins, outline and reserved tracks kept
RELEASE_2_0 := d97685f
views-compare: $(BUILD)/views/reserved.rpt scripts/lef_compare.py
	git show $(RELEASE_2_0):views/trc_top.lef > $(BUILD)/views/release_2_0.lef
	python3 scripts/lef_compare.py $(BUILD)/views/committed/trc_top.lef $(BUILD)/views/release_2_0.lef

# POWER
# The breakdown by group, unit and clock of a sign-off run's power check (POWER_RUN names its
# folder), read from sign-off's own database by OpenROAD, and the power with tracing off: the workload run's window from the end of reset to
# the ENABLE write, which make sram-activity prints (build/power/workload_times.txt).
POWER_RUN ?= $(BUILD)/signoff/trc

power-breakdown: scripts/power_clocks.tcl scripts/power_breakdown.py
	@mkdir -p $(POWER_RUN)/breakdown
	POWER_DB=$(POWER_RUN)/layout/final.odb POWER_SDC=$(POWER_RUN)/power/mode.sdc POWER_TABLE=$(POWER_RUN)/breakdown/clocks.tsv \
	  openroad -no_splash -threads 4 -exit scripts/power_clocks.tcl > $(POWER_RUN)/breakdown/clocks.log 2>&1 || (tail -20 $(POWER_RUN)/breakdown/clocks.log; exit 1)
	python3 scripts/power_breakdown.py $(POWER_RUN)/power/instances.tsv $(POWER_RUN)/breakdown/clocks.tsv \
	  --report $(POWER_RUN)/report.json > $(POWER_RUN)/breakdown/breakdown.rst
	@cat $(POWER_RUN)/breakdown/breakdown.rst

power-idle: final gds
	signoff run signoff/trc_idle.toml --only power -j $(THREADS) --out $(BUILD)/signoff/trc_idle
	$(MAKE) --no-print-directory power-breakdown POWER_RUN=$(BUILD)/signoff/trc_idle

# Power on the bench run that writes the most rows per cycle (signoff/trc_peak.toml), for the
# cluster's budget
power-peak: final gds
	signoff run signoff/trc_peak.toml --only power -j $(THREADS) --out $(BUILD)/signoff/trc_peak
	$(MAKE) --no-print-directory power-breakdown POWER_RUN=$(BUILD)/signoff/trc_peak

# SIGN-OFF
# Rebuilds the block to GDS and the views with its skew and rules reports, runs the project's
# own checks and then the whole sign-off run. Each step stops the target on a failure, and the
# sign-off run's verdict is its last line.
# SIGNOFF_FLAGS=--record writes the run's figures into runs/signoff.csv.
SIGNOFF_FLAGS ?=
signoff: final gds views views-check views-compare checks sram-gates spares
	$(MAKE) xprop reset-cross scan-sim vt ir-sources-check sram-activity bench-random-start
	signoff run signoff/trc.toml $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/trc

# CONTINUOUS INTEGRATION
ci:
	scripts/ci.sh

clean-flow:
	rm -rf $(BUILD)/synth $(BUILD)/floorplan $(BUILD)/place $(BUILD)/cts $(BUILD)/route_global $(BUILD)/route $(BUILD)/eco \
	  $(BUILD)/final

include tools/sim.mk
include tools/equiv.mk
include tools/checks.mk
