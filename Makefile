PNR_DIR := build/pnr
EQ_NETLIST ?= $(PNR_DIR)/2_stitch.v
include tools/tools.mk
include ci.mk
include sim.mk
include checks.mk
include reports.mk
include handoff.mk
include power.mk
include eco.mk
include eco_apb.mk
include eco_outputs.mk

.DEFAULT_GOAL := place
.DELETE_ON_ERROR:
.PHONY: FORCE

# LAYOUT INPUTS
PNR_NETLIST ?= $(SYNTH_NETLIST)
PNR_SDC ?= constraints/dia_func_on.sdc
PNR_SDC_FILES := $(wildcard constraints/*.sdc)
export PNR_BUILD := $(PNR_DIR)
export PNR_NETLIST
export PNR_SDC

FLOW_LIBRARY := flow/common.tcl flow/dia/setup.tcl

# CONTENT STAMPS
# A stage runs again when the content of one of its inputs changes, not its
# date. Each stamp holds the hashes of the inputs and the settings given on
# the command line, and is rewritten only when these change.
define stamp
	@mkdir -p $(PNR_DIR)
	@{ sha256sum $(1) && echo "$(2)"; } > $@.new || { rm -f $@.new; echo "missing input of $@"; exit 1; }
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# A stage that fails leaves none of its files behind.
define run_stage
	@echo "running $(1)"
	@$(PNR_STEP_ENV) $(ROUTER_RUN) $(2) > $(PNR_DIR)/$(1).log 2>&1 || \
	  { rm -f $(PNR_DIR)/$(1).odb $(PNR_DIR)/$(1).def $(PNR_DIR)/$(1).v; tail -20 $(PNR_DIR)/$(1).log; exit 1; }
	@grep -h "^REPORT" $(PNR_DIR)/$(1).log
endef

# The change order's folder (ECO_LAYOUT) starts from release 1.1's routed
# database, so it has none of the stages up to routing: a target that needs
# one there fails at once.
ifndef ECO_LAYOUT
# FLOORPLAN
$(PNR_DIR)/1_floorplan.stamp: FORCE
	$(call stamp,$(FLOW_LIBRARY) flow/dia/floorplan.tcl flow/dia/pdn.tcl flow/dia/scan.tcl upf/dia.upf $(PNR_NETLIST) $(PNR_SDC_FILES) $(PNR_SDC),netlist=$(PNR_NETLIST) sdc=$(PNR_SDC))

$(PNR_DIR)/1_floorplan.odb: PNR_STEP_ENV := PNR_STEP=floorplan
$(PNR_DIR)/1_floorplan.odb: $(PNR_DIR)/1_floorplan.stamp
	$(call run_stage,1_floorplan,flow/dia/floorplan.tcl)

# GLOBAL PLACEMENT
$(PNR_DIR)/2_place.stamp: $(PNR_DIR)/1_floorplan.odb FORCE
	$(call stamp,$(FLOW_LIBRARY) flow/dia/place.tcl $< $(PNR_SDC_FILES) $(PNR_SDC),sdc=$(PNR_SDC))

$(PNR_DIR)/2_place.odb: PNR_STEP_ENV := PNR_STEP=global
$(PNR_DIR)/2_place.odb: $(PNR_DIR)/2_place.stamp
	$(call run_stage,2_place,flow/dia/place.tcl)

# SCAN STITCHING
$(PNR_DIR)/2_stitch.stamp: $(PNR_DIR)/2_place.odb FORCE
	$(call stamp,$(FLOW_LIBRARY) flow/dia/scan.tcl $< $(PNR_SDC_FILES) $(PNR_SDC),sdc=$(PNR_SDC))

$(PNR_DIR)/2_stitch.odb: PNR_STEP_ENV := PNR_STEP=stitch
$(PNR_DIR)/2_stitch.odb: $(PNR_DIR)/2_stitch.stamp
	$(call run_stage,2_stitch,flow/dia/scan.tcl)

# DETAILED PLACEMENT
$(PNR_DIR)/3_detail_place.stamp: $(PNR_DIR)/2_stitch.odb FORCE
	$(call stamp,$(FLOW_LIBRARY) flow/dia/place.tcl $< $(PNR_SDC_FILES) $(PNR_SDC),sdc=$(PNR_SDC))

$(PNR_DIR)/3_detail_place.odb: PNR_STEP_ENV := PNR_STEP=detail
$(PNR_DIR)/3_detail_place.odb: $(PNR_DIR)/3_detail_place.stamp
	$(call run_stage,3_detail_place,flow/dia/place.tcl)

endif

.PHONY: floorplan global_place stitch place
floorplan: $(PNR_DIR)/1_floorplan.odb
global_place: $(PNR_DIR)/2_place.odb
stitch: $(PNR_DIR)/2_stitch.odb
place: $(PNR_DIR)/3_detail_place.odb

# CHECKS
.PHONY: ir_early check_floorplan check_floorplan_bad check_clock_gates_bad
ir_early: $(PNR_DIR)/1_floorplan.odb
	$(ROUTER_RUN) scripts/check_ir_early.tcl > $(PNR_DIR)/ir_early.log 2>&1 || { tail -8 $(PNR_DIR)/ir_early.log; exit 1; }
	@cat $(PNR_DIR)/ir_early.rpt

ifndef ECO_LAYOUT
check_floorplan: $(PNR_DIR)/3_detail_place.odb
	$(OPENROAD) -exit scripts/check_floorplan.tcl
else
# A change order keeps release 1.1's placement. Utilization is judged on
# release 1.1's placed database (PLACED_DIR), for which its bounds are
# written, and the other checks on the change order's final layout.
PLACED_DIR ?= $(ECO_START)

check_floorplan: $(PNR_DIR)/6_final.odb
	CHECK_DEF=$(PNR_DIR)/6_final.def CHECK_ONLY=$(ECO_FLOORPLAN_CHECKS) $(OPENROAD) -exit scripts/check_floorplan.tcl
	PNR_BUILD=$(PLACED_DIR) CHECK_ONLY=utilization $(OPENROAD) -exit scripts/check_floorplan.tcl
endif

# The checker must reject a layout whose pins sit on the wrong edge, one that
# it cannot read, a routed net on M8 (and leave the one on M7 alone), and
# the clock-gate faults below.
check_floorplan_bad: check_clock_gates_bad
	@mkdir -p $(PNR_DIR)
	@if CHECK_DEF=tests/cases/pins_wrong_side.def CHECK_ONLY=pins $(OPENROAD) -exit scripts/check_floorplan.tcl > $(PNR_DIR)/check_floorplan_bad.log 2>&1; then \
	  cat $(PNR_DIR)/check_floorplan_bad.log; echo "the floorplan check passed a pin on the wrong edge"; exit 1; fi
	@grep -h "^FAIL" $(PNR_DIR)/check_floorplan_bad.log
	@if CHECK_DEF=tests/cases/missing.def $(OPENROAD) -exit scripts/check_floorplan.tcl > $(PNR_DIR)/check_floorplan_missing.log 2>&1; then \
	  cat $(PNR_DIR)/check_floorplan_missing.log; echo "the floorplan check passed without its layout"; exit 1; fi
	@grep -h "^FAIL" $(PNR_DIR)/check_floorplan_missing.log
	@if CHECK_DEF=tests/cases/wires_m8.def CHECK_ONLY=layers $(OPENROAD) -exit scripts/check_floorplan.tcl > $(PNR_DIR)/check_floorplan_wires.log 2>&1; then \
	  cat $(PNR_DIR)/check_floorplan_wires.log; echo "the floorplan check passed a signal wire on M8"; exit 1; fi
	@grep -q "^FAIL layers: net fill_valid is routed on M8" $(PNR_DIR)/check_floorplan_wires.log && \
	  ! grep -q "eg_valid" $(PNR_DIR)/check_floorplan_wires.log || \
	  { cat $(PNR_DIR)/check_floorplan_wires.log; echo "the floorplan check judged the wires of the bad layout wrongly"; exit 1; }
	@grep -h "^FAIL" $(PNR_DIR)/check_floorplan_wires.log
	@echo "the floorplan check rejected all three bad inputs"

# CLOCK GATE FAULTS
# Copies of the placed layout, each damaged by its script under tests/cases:
# an always-on gate enabled straight from a region flop, and a region gate
# moved out of the fence. The clock-gate item alone must reject each for its
# fault.
CLOCK_GATES_BAD_DIR := build/checks_gates

define clock_gates_rejects
	@rm -rf $(CLOCK_GATES_BAD_DIR)/$(1)
	@mkdir -p $(CLOCK_GATES_BAD_DIR)/$(1)
	@CLOCK_GATES_SOURCE=$(PNR_DIR)/3_detail_place.def CLOCK_GATES_COPY=$(CLOCK_GATES_BAD_DIR)/$(1)/3_detail_place.def \
	  $(OPENROAD) -exit tests/cases/clock_gates_$(1).tcl > $(CLOCK_GATES_BAD_DIR)/$(1)/copy.log 2>&1 || \
	  { tail -8 $(CLOCK_GATES_BAD_DIR)/$(1)/copy.log; exit 1; }
	@grep -h "^damaged:" $(CLOCK_GATES_BAD_DIR)/$(1)/copy.log
	@if CHECK_DEF=$(CLOCK_GATES_BAD_DIR)/$(1)/3_detail_place.def CHECK_ONLY=clock_gates $(OPENROAD) -exit scripts/check_floorplan.tcl \
	  > $(CLOCK_GATES_BAD_DIR)/$(1)/check.log 2>&1; then \
	  cat $(CLOCK_GATES_BAD_DIR)/$(1)/check.log; echo "the clock-gate check passed $(1)"; exit 1; fi
	@grep -h "^FAIL clock_gates: $(2)" $(CLOCK_GATES_BAD_DIR)/$(1)/check.log || \
	  { tail -8 $(CLOCK_GATES_BAD_DIR)/$(1)/check.log; echo "the clock-gate check did not reject $(1) for its fault"; exit 1; }
endef

check_clock_gates_bad: $(PNR_DIR)/3_detail_place.odb
	$(call clock_gates_rejects,enable,ENA of the always-on gate .* depends on the region cell)
	$(call clock_gates_rejects,moved,u_dir\..* stands outside the fence and is supplied by VDD_DIR)
	@echo "the clock-gate check rejected both damaged layouts"

# PICTURE AND REPORT
OPENROAD ?= openroad
.PHONY: picture pnr_report
picture: $(PNR_DIR)/3_detail_place.png
$(PNR_DIR)/3_detail_place.png: $(PNR_DIR)/3_detail_place.odb
	QT_QPA_PLATFORM=offscreen $(OPENROAD) -exit scripts/layout_picture.tcl > $(PNR_DIR)/picture.log 2>&1 || { tail -5 $(PNR_DIR)/picture.log; exit 1; }

pnr_report: $(PNR_DIR)/3_detail_place.odb
	$(TCLSH) scripts/pnr_report.tcl $(PNR_DIR) > $(PNR_DIR)/report.txt
	@cat $(PNR_DIR)/report.txt

# CLOCK TREE
# The stages after placement load the slow and the fast corner, and share
# the procedures of post_place.tcl.
LATE_LIBRARY := $(FLOW_LIBRARY) flow/dia/post_place.tcl

ifndef ECO_LAYOUT
$(PNR_DIR)/4_cts.stamp: $(PNR_DIR)/3_detail_place.odb FORCE
	$(call stamp,$(LATE_LIBRARY) flow/dia/clock.tcl $< $(PNR_SDC_FILES) $(PNR_SDC),sdc=$(PNR_SDC) tree=$(CLOCK_TREE_ARGS))

$(PNR_DIR)/4_cts.odb: $(PNR_DIR)/4_cts.stamp
	$(call run_stage,4_cts,flow/dia/clock.tcl)
endif

# ROUTING
ifndef ECO_LAYOUT
$(PNR_DIR)/5_route.stamp: $(PNR_DIR)/4_cts.odb FORCE
	$(call stamp,$(LATE_LIBRARY) flow/dia/route.tcl $< $(PNR_SDC_FILES) $(PNR_SDC),sdc=$(PNR_SDC))

$(PNR_DIR)/5_route.odb: $(PNR_DIR)/5_route.stamp
	$(call run_stage,5_route,flow/dia/route.tcl)
else ifeq ($(ECO_LAYOUT),apb_reset)
# In the second change order's folder it is release 1.2's final one with
# the APB bridge's change applied (eco_apb.mk).
$(PNR_DIR)/5_route.stamp: FORCE
	$(call stamp,$(LATE_LIBRARY) flow/dia/scan.tcl flow/dia/eco_apb_reset.tcl $(ECO_START)/6_final.def $(ECO_START)/6_final.spef \
	  $(ECO_START)/scan_chains.tsv $(ECO_START)/scan_summary.tsv $(PNR_SDC_FILES) $(PNR_SDC),start=$(ECO_START))

$(PNR_DIR)/5_route.odb: PNR_STEP_ENV := ECO_START=$(ECO_START)
$(PNR_DIR)/5_route.odb: $(PNR_DIR)/5_route.stamp
	$(call run_stage,5_route,flow/dia/eco_apb_reset.tcl)
else ifeq ($(ECO_LAYOUT),apb_outputs)
# In the third change order's folder it is the second one's final database
# with the APB outputs' change applied (eco_outputs.mk).
$(PNR_DIR)/5_route.stamp: FORCE
	$(call stamp,$(LATE_LIBRARY) flow/dia/eco_apb_outputs.tcl $(ECO_START)/6_final.def $(ECO_START)/6_final.spef \
	  $(ECO_START)/scan_chains.tsv $(ECO_START)/scan_summary.tsv $(PNR_SDC_FILES) $(PNR_SDC),start=$(ECO_START))

$(PNR_DIR)/5_route.odb: PNR_STEP_ENV := ECO_START=$(ECO_START)
$(PNR_DIR)/5_route.odb: $(PNR_DIR)/5_route.stamp
	$(call run_stage,5_route,flow/dia/eco_apb_outputs.tcl)
else
# In the change order's folder the routed database is release 1.1's final
# one with the change applied (eco.mk); the stages after it run as above.
$(PNR_DIR)/5_route.stamp: FORCE
	$(call stamp,$(LATE_LIBRARY) flow/dia/scan.tcl flow/dia/eco_function.tcl $(ECO_START)/6_final.def $(ECO_START)/6_final.spef \
	  $(ECO_START)/scan_chains.tsv $(ECO_START)/scan_summary.tsv $(PNR_DIR)/eco_plan.tsv $(PNR_SDC_FILES) $(PNR_SDC),start=$(ECO_START))

$(PNR_DIR)/5_route.odb: PNR_STEP_ENV := ECO_START=$(ECO_START)
$(PNR_DIR)/5_route.odb: $(PNR_DIR)/5_route.stamp
	$(call run_stage,5_route,flow/dia/eco_function.tcl)
endif

# FILL
$(PNR_DIR)/6_fill.stamp: $(PNR_DIR)/5_route.odb FORCE
	$(call stamp,$(LATE_LIBRARY) flow/dia/finish.tcl flow/dia/deck_patches.tcl $< $(PNR_SDC_FILES) $(PNR_SDC),sdc=$(PNR_SDC))

$(PNR_DIR)/6_fill.odb: $(PNR_DIR)/6_fill.stamp
	$(call run_stage,6_fill,flow/dia/finish.tcl)

# DECK PATCHES
# The filled layout is streamed, and scripts/drc_patch.py finds the metal
# pieces that clear the deck's spacing rules which the router does not
# follow, and the supply via cuts to leave out where no piece can (see the
# script). Both layers run side by side, in about 20
# minutes. The stamp holds the filled DEF, not its GDS, whose header
# carries the date.
$(PNR_DIR)/6_patches.stamp: $(PNR_DIR)/6_fill.odb FORCE
	$(call stamp,$(PNR_DIR)/6_fill.def $(PNR_DIR)/6_fill.shapes.tsv scripts/drc_patch.py scripts/gds_merge.py,patches)

$(PNR_DIR)/6_patches.tsv: $(PNR_DIR)/6_patches.stamp
	$(call gds_merge,$(PNR_DIR)/6_fill.def,$(PNR_DIR)/6_fill.gds)
	@echo "running deck patches"
	@python3 scripts/drc_patch.py --gds $(PNR_DIR)/6_fill.gds --shapes $(PNR_DIR)/6_fill.shapes.tsv --out $@.new \
	  --report $(PNR_DIR)/6_patches.rpt > $(PNR_DIR)/6_patches.log 2>&1 || { rm -f $@.new; tail -5 $(PNR_DIR)/6_patches.log; exit 1; }
	@mv $@.new $@
	@grep -h "^drc_patch:" $(PNR_DIR)/6_patches.log

# FIRST ROUND
# Patches, trims and the nets to route again, applied to the filled layout.
# The change order's round leaves out the hold repair of the whole block.
ifndef ECO_LAYOUT
FIRST_ROUND := flow/dia/patch.tcl
else
FIRST_ROUND := flow/dia/eco_patch.tcl
endif

$(PNR_DIR)/6_patch.stamp: $(PNR_DIR)/6_fill.odb $(PNR_DIR)/6_patches.tsv FORCE
	$(call stamp,$(LATE_LIBRARY) $(FIRST_ROUND) flow/dia/deck_patches.tcl $(PNR_DIR)/6_fill.odb $(PNR_DIR)/6_patches.tsv $(PNR_SDC_FILES) $(PNR_SDC),sdc=$(PNR_SDC))

$(PNR_DIR)/6_patch.odb: PNR_STEP_ENV := PATCH_ROUND=1
$(PNR_DIR)/6_patch.odb: $(PNR_DIR)/6_patch.stamp
	$(call run_stage,6_patch,$(FIRST_ROUND))

# SECOND ROUND
# The script looks again, only about the spots where the first round routed
# a net anew (after a marker or a hold repair), since the router's new
# wires there have met no deck check.
$(PNR_DIR)/6_repatches.stamp: $(PNR_DIR)/6_patch.odb FORCE
	$(call stamp,$(PNR_DIR)/6_patch.def $(PNR_DIR)/6_patch.shapes.tsv $(PNR_DIR)/6_patch.near.tsv scripts/drc_patch.py scripts/gds_merge.py,repatches)

$(PNR_DIR)/6_repatches.tsv: $(PNR_DIR)/6_repatches.stamp
	$(call gds_merge,$(PNR_DIR)/6_patch.def,$(PNR_DIR)/6_patch.gds)
	@echo "running deck patches about the rerouted nets"
	@python3 scripts/drc_patch.py --gds $(PNR_DIR)/6_patch.gds --shapes $(PNR_DIR)/6_patch.shapes.tsv \
	  --near $(PNR_DIR)/6_patch.near.tsv --out $@.new \
	  --report $(PNR_DIR)/6_repatches.rpt > $(PNR_DIR)/6_repatches.log 2>&1 || { rm -f $@.new; tail -5 $(PNR_DIR)/6_repatches.log; exit 1; }
	@mv $@.new $@
	@grep -h "^drc_patch:" $(PNR_DIR)/6_repatches.log

# FINAL
$(PNR_DIR)/6_final.stamp: $(PNR_DIR)/6_patch.odb $(PNR_DIR)/6_repatches.tsv FORCE
	$(call stamp,$(LATE_LIBRARY) flow/dia/patch.tcl flow/dia/deck_patches.tcl $(PNR_DIR)/6_patch.odb $(PNR_DIR)/6_repatches.tsv $(PNR_SDC_FILES) $(PNR_SDC),sdc=$(PNR_SDC))

$(PNR_DIR)/6_final.odb: $(PNR_DIR)/6_final.stamp
	$(call run_stage,6_final,flow/dia/patch.tcl)

# GDS
# The kit has no layout of the SRAM and register file models, so their cells
# stay empty, and sign-off takes them as black boxes.
KLAYOUT ?= klayout
GDS_LEFS := $(ASAP7_DIR)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,R L SL,$(ASAP7_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(ASAP7_DIR)/lef/fakeram_256x128.lef $(ASAP7_DIR)/lef/fakeregfile_128x64.lef
GDS_CELLS := $(foreach vt,R L SL,$(ASAP7_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
GDS_ALLOW_EMPTY := fakeram_.*|fakeregfile_.*

define gds_merge
	@echo "streaming $(2)"
	@$(KLAYOUT) -zz -r scripts/gds_merge.py -rd def_file=$(1) -rd out_file=$(2) \
	  -rd tech_file=$(ASAP7_DIR)/KLayout/asap7.lyt -rd lef_files="$(GDS_LEFS)" \
	  -rd gds_files="$(GDS_CELLS)" -rd allow_empty="$(GDS_ALLOW_EMPTY)" > $(2).log 2>&1 || \
	  { rm -f $(2); tail -5 $(2).log; exit 1; }
	@grep -h "^gds:" $(2).log
endef

$(PNR_DIR)/6_final.gds: $(PNR_DIR)/6_final.odb scripts/gds_merge.py
	$(call gds_merge,$(PNR_DIR)/6_final.def,$@)

.PHONY: cts route final gds
cts: $(PNR_DIR)/4_cts.odb
route: $(PNR_DIR)/5_route.odb
final: $(PNR_DIR)/6_final.odb
gds: $(PNR_DIR)/6_final.gds

# CHANGE ORDER
# The stage runs on every call, on the routed database and on sign-off's
# parasitics where they exist, and streams its own GDS.
$(PNR_DIR)/7_eco.odb: $(PNR_DIR)/6_final.odb FORCE
	$(call run_stage,7_eco,flow/dia/eco.tcl)

$(PNR_DIR)/7_eco.gds: $(PNR_DIR)/7_eco.odb scripts/gds_merge.py
	$(call gds_merge,$(PNR_DIR)/7_eco.def,$@)

.PHONY: eco
eco: $(PNR_DIR)/7_eco.gds

# CLOCK CHECK
# The specification's insertion delay and skew, on the routed layout at
# each corner in a session of its own.
.PHONY: check_clock check_clock_bad
check_clock: $(PNR_DIR)/6_final.odb
	@for corner in slow fast; do \
	  CHECK_CORNER=$$corner $(OPENROAD) -exit scripts/check_clock.tcl > $(PNR_DIR)/check_clock.$$corner.log 2>&1; \
	  status=$$?; grep -h "^pass\|^FAIL" $(PNR_DIR)/check_clock.$$corner.log; \
	  [ $$status -eq 0 ] || { tail -5 $(PNR_DIR)/check_clock.$$corner.log; exit 1; }; \
	done

# The check must reject the layout against a skew limit of 10 ps, and a
# layout that it cannot read.
check_clock_bad: $(PNR_DIR)/6_final.odb
	@if CHECK_CORNER=slow CHECK_SKEW_PS=10 CHECK_REPORT=$(PNR_DIR)/check_clock_bad.rpt \
	  $(OPENROAD) -exit scripts/check_clock.tcl > $(PNR_DIR)/check_clock_bad.log 2>&1; then \
	  cat $(PNR_DIR)/check_clock_bad.log; echo "the clock check passed a skew limit of 10 ps"; exit 1; fi
	@grep -h "^FAIL" $(PNR_DIR)/check_clock_bad.log
	@if CHECK_DEF=tests/cases/missing.def CHECK_REPORT=$(PNR_DIR)/check_clock_missing.rpt \
	  $(OPENROAD) -exit scripts/check_clock.tcl > $(PNR_DIR)/check_clock_missing.log 2>&1; then \
	  cat $(PNR_DIR)/check_clock_missing.log; echo "the clock check passed without its layout"; exit 1; fi
	@grep -h "^FAIL" $(PNR_DIR)/check_clock_missing.log
	@echo "the clock check rejected both bad inputs"

# ROUTING PICTURES AND REPORT
.PHONY: route_pictures congestion_map route_report
route_pictures: $(PNR_DIR)/6_final.png congestion_map

$(PNR_DIR)/6_final.png: $(PNR_DIR)/6_final.odb scripts/route_picture.tcl
	QT_QPA_PLATFORM=offscreen $(OPENROAD) -exit scripts/route_picture.tcl > $(PNR_DIR)/route_picture.log 2>&1 || { tail -5 $(PNR_DIR)/route_picture.log; exit 1; }

# The table is written at global route, also when that overflows.
congestion_map:
	python3 scripts/congestion_map.py $(PNR_DIR)/5_route.congestion.tsv $(PNR_DIR)/5_route.congestion.png

route_report: $(PNR_DIR)/6_final.odb
	$(TCLSH) scripts/route_report.tcl $(PNR_DIR) > $(PNR_DIR)/route_report.txt
	@cat $(PNR_DIR)/route_report.txt

# MODELS
# The protocol, pipeline and queue-sizing models run outside CI.
# The change order's patched models run beside release 1.1's.
.PHONY: model
model: eco_sources
	$(MAKE) -C model
	$(MAKE) -C $(ECO_DIR)/model BUILD=$(abspath build/model_eco)

# BUMPS
# The sign-off configuration reads the bump feed points from a committed copy
# of the floorplan's list. The target fails when the floorplan has moved them.
.PHONY: bumps bumps_check
bumps: $(PNR_DIR)/1_floorplan.odb
	{ echo "# Generated by 'make bumps' from the floorplan stage's bump feed points (flow/dia/pdn.tcl); do not edit."; \
	  cat $(PNR_DIR)/power_sources.toml; } > signoff/dia_bumps.toml

bumps_check: $(PNR_DIR)/1_floorplan.odb
	@tail -n +2 signoff/dia_bumps.toml | cmp -s - $(PNR_DIR)/power_sources.toml || \
	  { echo "FAIL signoff/dia_bumps.toml differs from the floorplan's bumps: run make bumps"; exit 1; }
	@echo "pass bumps: signoff/dia_bumps.toml matches the floorplan"

# SIGN-OFF
# The whole run on the routed layout, from a clean checkout, and then the
# project's own scripts on the same layout and netlist, one after another.
# Every script runs even when an earlier one fails, and the target fails if
# any of them fails or leaves no verdict. The floorplan check reads the
# placed database of the same layout run, for which its limits are written.
# SIGNOFF_FLAGS=--record renews runs/signoff.csv from the run.
SIGNOFF_THREADS ?= 4
SIGNOFF_FLAGS ?=
OWN_DIR := build/checks/own
OWN_SCRIPTS := scan_sim power_sim bist_sim bist_faults check_clock check_figures check_floorplan check_latency check_views drc_standin drc_layers

.PHONY: signoff signoff_run own_scripts
signoff:
	@status=0; \
	$(MAKE) --no-print-directory signoff_run || status=1; \
	$(MAKE) --no-print-directory eco_signoff_run || status=1; \
	$(MAKE) --no-print-directory eco_own_scripts || status=1; \
	exit $$status

signoff_run: views $(SYNTH_NETLIST) $(PNR_DIR)/6_final.gds bumps_check
	signoff run signoff/dia.toml $(SIGNOFF_FLAGS) --out build/signoff/dia -j $(SIGNOFF_THREADS)

own_scripts: $(PNR_DIR)/6_final.gds
	@rm -rf $(OWN_DIR)
	@mkdir -p $(OWN_DIR)
	@for script in $(OWN_SCRIPTS); do \
	  echo "running $$script"; \
	  start=$$(date +%s); \
	  $(MAKE) --no-print-directory $$script > $(OWN_DIR)/$$script.log 2>&1; status=$$?; \
	  if [ $$status -eq 0 ]; then verdict=PASS; else verdict=FAIL; tail -5 $(OWN_DIR)/$$script.log; fi; \
	  echo "$$verdict $$script ($$(($$(date +%s) - start)) s, exit code $$status, log $(OWN_DIR)/$$script.log)" >> $(OWN_DIR)/summary.txt; \
	done
	@echo "own scripts on $(PNR_DIR)/6_final.v and 6_final.def:"
	@cat $(OWN_DIR)/summary.txt
	@test "$$(grep -c '^PASS ' $(OWN_DIR)/summary.txt)" -eq $(words $(OWN_SCRIPTS)) || \
	  { echo "OWN SCRIPTS FAIL: $$(grep -c '^FAIL ' $(OWN_DIR)/summary.txt) of $(words $(OWN_SCRIPTS)) failed or could not run"; exit 1; }
	@echo "OWN SCRIPTS PASS: $(words $(OWN_SCRIPTS)) of $(words $(OWN_SCRIPTS))"

# The summary must fail when one script fails, here the figures check
# without its layout.
.PHONY: own_scripts_bad
own_scripts_bad:
	@if $(MAKE) --no-print-directory own_scripts OWN_DIR=$(OWN_DIR)_bad OWN_SCRIPTS=check_figures \
	  FIGURES_DEF=tests/cases/missing.def > $(CHECKS_DIR)/own_scripts_bad.log 2>&1; then \
	  cat $(CHECKS_DIR)/own_scripts_bad.log; echo "the own scripts passed a missing layout"; exit 1; fi
	@grep -h "^FAIL check_figures\|^OWN SCRIPTS FAIL" $(CHECKS_DIR)/own_scripts_bad.log
	@echo "the own scripts' summary rejected a missing layout"

.PHONY: views
views:
	python3 scripts/macro_views.py --out build/views
