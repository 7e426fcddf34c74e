# HAND-OFF VIEWS
# The views are written from the routed layout, which make builds first
# where it is missing or out of date. A content stamp of the routed
# database, the scripts and the constraints decides when they are remade.
HANDOFF_DIR := build/handoff
HANDOFF_WORK := build/handoff_work
HANDOFF_COMMITTED := handoff
HANDOFF_JOBS ?= 4
HANDOFF_MODES := func_on func_off
HANDOFF_SDC_MODES := func_on func_off shift
HANDOFF_CORNERS := ss tt ff

HANDOFF_STAMP := $(HANDOFF_WORK)/layout.stamp
HANDOFF_SCRIPTS := flow/common.tcl flow/dia/setup.tcl flow/dia/post_place.tcl $(wildcard flow/dia/handoff*.tcl)
HANDOFF_LAYOUT := $(PNR_DIR)/6_final.odb $(PNR_DIR)/6_final.def $(PNR_DIR)/bumps.tsv
HANDOFF_SDC_FILES := $(wildcard constraints/*.sdc)
HANDOFF_SDC_COPIES := $(patsubst constraints/%,$(HANDOFF_WORK)/sdc/%,$(HANDOFF_SDC_FILES))

HANDOFF_ABSTRACT := $(addprefix $(HANDOFF_DIR)/,dia.lef dia.upf dia.v dia.pg.v)
HANDOFF_SPEFS := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/dia_$(corner).spef)
HANDOFF_MODELS := $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/dia_$(mode)_$(corner).lib))
HANDOFF_SDCS := $(foreach mode,$(HANDOFF_SDC_MODES),$(HANDOFF_DIR)/dia_$(mode).sdc)
HANDOFF_FILES := $(HANDOFF_DIR)/dia.gds $(HANDOFF_ABSTRACT) $(HANDOFF_SPEFS) $(HANDOFF_MODELS) $(HANDOFF_SDCS)

# Corners run side by side, one router thread each.
export HANDOFF_THREADS ?= 1

# The delivered layout is the third change order's, so from the project's
# root the hand-off targets and the view check run in its folder
# (build/eco_outputs/pnr, on the layout in build/eco_apb/pnr).
# HANDOFF_FROM=pnr runs them on release 1.1's layout in build/pnr instead.
HANDOFF_FROM ?= eco
HANDOFF_DELIVERED := $(if $(ECO_LAYOUT),,$(filter eco,$(HANDOFF_FROM)))

.PHONY: handoff handoff_files handoff_commit
ifneq ($(HANDOFF_DELIVERED),)
handoff handoff_commit: eco_handoff_inputs
	@$(OUT_ECO_MAKE) $@
else
handoff: $(PNR_DIR)/6_final.gds
	@$(MAKE) --no-print-directory -j $(HANDOFF_JOBS) handoff_files

# Only the small text views are committed: the LEF and the Liberty models.
handoff_commit: handoff
	@mkdir -p $(HANDOFF_COMMITTED)
	cp $(HANDOFF_DIR)/dia.lef $(HANDOFF_MODELS) $(HANDOFF_COMMITTED)/
endif

handoff_files: $(HANDOFF_FILES)

$(HANDOFF_STAMP): FORCE
	@mkdir -p $(HANDOFF_WORK)
	$(call stamp,$(HANDOFF_LAYOUT) $(HANDOFF_SCRIPTS) $(HANDOFF_SDC_FILES) upf/dia.upf,handoff)

# Arguments: session name, script, environment, files written.
define handoff_session
	@mkdir -p $(HANDOFF_DIR) $(HANDOFF_WORK)
	@echo "running handoff $(1)"
	@$(3) $(ROUTER_RUN) $(2) > $(HANDOFF_WORK)/$(1).log 2>&1 || \
	  { rm -f $(4); tail -20 $(HANDOFF_WORK)/$(1).log; exit 1; }
endef

# CONSTRAINTS FOR THE MODELS
# The models are written from copies of the constraints without their
# set_driving_cell lines, because write_timing_model counts the clock
# port's driver into every arc (about 25 ps).
$(HANDOFF_WORK)/sdc/%.sdc: constraints/%.sdc
	@mkdir -p $(dir $@)
	sed -e '/^[[:space:]]*set_driving_cell/d' $< > $@

# GDS
$(HANDOFF_DIR)/dia.gds: $(HANDOFF_STAMP) scripts/gds_merge.py
	@mkdir -p $(HANDOFF_DIR)
	$(call gds_merge,$(PNR_DIR)/6_final.def,$@)

# ABSTRACT, NETLISTS AND POWER INTENT
$(HANDOFF_ABSTRACT) &: $(HANDOFF_STAMP)
	$(call handoff_session,abstract,flow/dia/handoff_abstract.tcl,,$(HANDOFF_ABSTRACT))
	@grep -h "^handoff:" $(HANDOFF_WORK)/abstract.log

# PARASITICS
$(HANDOFF_DIR)/dia_%.spef: $(HANDOFF_STAMP)
	$(call handoff_session,spef_$*,flow/dia/handoff_spef.tcl,HANDOFF_CORNER=$*,$@)

# FLAT TIMING
# The routed block's port timing in each mode and corner, once with the
# mode's exceptions (closed) and once from a copy of the constraints without
# them (raw), since the model writer leaves out set_max_delay.
HANDOFF_EXCEPTIONS := closed raw
HANDOFF_RAW_SDC_COPIES := $(patsubst constraints/%,$(HANDOFF_WORK)/sdc_raw/%,$(HANDOFF_SDC_FILES))

$(HANDOFF_WORK)/sdc_raw/%.sdc: $(HANDOFF_WORK)/sdc/%.sdc
	@mkdir -p $(dir $@)
	sed -e '/^[[:space:]]*set_max_delay/d' -e '/^[[:space:]]*set_false_path/d' $< > $@

# The outputs are timed at the load that the constraints give them, in fF.
VIEWS_LOAD_FF := 4

# Arguments: closed or raw, mode, corner, constraints folder.
define views_flat
$(HANDOFF_WORK)/flat_$(1)_$(2)_$(3).tsv: $(HANDOFF_STAMP) scripts/check_views.tcl $(HANDOFF_DIR)/dia_$(3).spef $(HANDOFF_SDC_COPIES) $(HANDOFF_RAW_SDC_COPIES)
	@! grep -l "set_max_delay\|set_false_path" $(HANDOFF_RAW_SDC_COPIES) || { echo "an exception is left in the raw constraints"; exit 1; }
	@echo "running flat timing $(1) $(2) $(3)"
	@VIEWS_EXCEPTIONS=$(1) VIEWS_MODE=$(2) VIEWS_CORNER=$(3) VIEWS_SDC=$(4)/dia_$(2).sdc VIEWS_LOAD_FF=$(VIEWS_LOAD_FF) VIEWS_FLAT=$$@ \
	  $(ROUTER_RUN) scripts/check_views.tcl > $(HANDOFF_WORK)/flat_$(1)_$(2)_$(3).log 2>&1 || \
	  { rm -f $$@; tail -5 $(HANDOFF_WORK)/flat_$(1)_$(2)_$(3).log; exit 1; }
endef
$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
  $(eval $(call views_flat,closed,$(mode),$(corner),$(HANDOFF_WORK)/sdc))\
  $(eval $(call views_flat,raw,$(mode),$(corner),$(HANDOFF_WORK)/sdc_raw))))
HANDOFF_FLAT := $(foreach exceptions,$(HANDOFF_EXCEPTIONS),$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_WORK)/flat_$(exceptions)_$(mode)_$(corner).tsv)))

# LIBERTY MODELS
# One session for each mode and corner. The model writer does not follow
# the kit's arcs from one output of a cell to another (a full adder's CON to
# SN), so a model can hold less than the block. The bound step moves every
# arc that is optimistic against flat timing to the flat figure and lists
# the moves in the model's header.
define handoff_model
$(HANDOFF_WORK)/dia_$(1)_$(2).written.lib: $(HANDOFF_STAMP) $(HANDOFF_DIR)/dia_$(2).spef $(HANDOFF_SDC_COPIES)
	@! grep -l "set_driving_cell" $(HANDOFF_SDC_COPIES) || { echo "a driving cell is left in the constraints of the models"; exit 1; }
	$$(call handoff_session,model_$(1)_$(2),flow/dia/handoff_model.tcl,HANDOFF_MODE=$(1) HANDOFF_CORNER=$(2),$$@)

$(HANDOFF_DIR)/dia_$(1)_$(2).lib: $(HANDOFF_WORK)/dia_$(1)_$(2).written.lib $(HANDOFF_WORK)/flat_closed_$(1)_$(2).tsv $(HANDOFF_WORK)/flat_raw_$(1)_$(2).tsv scripts/bound_model.py scripts/check_views.py
	python3 scripts/bound_model.py --model $$< --closed $(HANDOFF_WORK)/flat_closed_$(1)_$(2).tsv \
	  --raw $(HANDOFF_WORK)/flat_raw_$(1)_$(2).tsv --out $$@ \
	  --header "Written by make handoff (flow/dia/handoff_model.tcl, then scripts/bound_model.py) and copied to handoff/ by make handoff_commit."
endef
$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_model,$(mode),$(corner)))))

# CONSTRAINTS AS TIMED
$(HANDOFF_DIR)/dia_%.sdc: $(HANDOFF_STAMP) $(HANDOFF_DIR)/dia_ss.spef
	$(call handoff_session,sdc_$*,flow/dia/handoff_sdc.tcl,HANDOFF_MODE=$*,$@)

# VIEW CHECK
# The committed LEF against the routed DEF and the bump list, and the
# committed models against the flat block's port timing in every mode and
# corner.
VIEWS_DIR ?= $(HANDOFF_COMMITTED)

# Arguments: LEF, models (MODE:CORNER:FILE each).
views = python3 scripts/check_views.py --def $(PNR_DIR)/6_final.def --bumps $(PNR_DIR)/bumps.tsv \
  --sources $(PNR_DIR)/power_sources.toml --lef $(1) --flat $(HANDOFF_FLAT) $(addprefix --model ,$(2))

VIEWS_MODELS = $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(mode):$(corner):$(VIEWS_DIR)/dia_$(mode)_$(corner).lib))

.PHONY: check_views check_views_flat check_views_bad
check_views_flat:
	@$(MAKE) --no-print-directory -s -j $(HANDOFF_JOBS) $(HANDOFF_FLAT)

ifneq ($(HANDOFF_DELIVERED),)
check_views check_views_bad: eco_handoff_inputs
	@$(OUT_ECO_MAKE) $@
else
check_views: check_views_flat
	$(call run_check,$(CHECKS_DIR)/views.rpt,$(call views,$(VIEWS_DIR)/dia.lef,$(VIEWS_MODELS)))

# The good views pass first, so that each bad copy fails by its own fault.
# The copies are made from the committed views by the edits under tests/cases.
VIEWS_BAD := $(CHECKS_BAD_DIR)/views

check_views_bad: check_views_flat
	@rm -rf $(VIEWS_BAD) $(CHECKS_BAD_DIR)/views_*
	@mkdir -p $(VIEWS_BAD)
	@$(call views,$(VIEWS_DIR)/dia.lef,$(VIEWS_MODELS)) > $(CHECKS_BAD_DIR)/views_base.rpt 2>&1 || \
	  { cat $(CHECKS_BAD_DIR)/views_base.rpt; echo "FAIL views_base: the committed views did not pass"; exit 1; }
	sed -f $(CASES)/views_moved_pin.sed $(VIEWS_DIR)/dia.lef > $(VIEWS_BAD)/dia.lef
	sed -f $(CASES)/views_hold_lowered.sed $(VIEWS_DIR)/dia_func_on_ss.lib > $(VIEWS_BAD)/hold_lowered.lib
	sed -f $(CASES)/views_setup_raised.sed $(VIEWS_DIR)/dia_func_on_ss.lib > $(VIEWS_BAD)/setup_raised.lib
	@! cmp -s $(VIEWS_DIR)/dia.lef $(VIEWS_BAD)/dia.lef || { echo "FAIL views_moved_pin: the edit changed nothing"; exit 1; }
	@! cmp -s $(VIEWS_DIR)/dia_func_on_ss.lib $(VIEWS_BAD)/hold_lowered.lib || { echo "FAIL views_hold_lowered: the edit changed nothing"; exit 1; }
	@! cmp -s $(VIEWS_DIR)/dia_func_on_ss.lib $(VIEWS_BAD)/setup_raised.lib || { echo "FAIL views_setup_raised: the edit changed nothing"; exit 1; }
	$(call rejects,views_moved_pin,^FAIL lef: pin eg_valid,$(call views,$(VIEWS_BAD)/dia.lef,$(VIEWS_MODELS)))
	$(call rejects,views_hold_lowered,^FAIL model func_on ss: hold of inv_data\[56\] (rise) against clk .* optimistic,$(call views,$(VIEWS_DIR)/dia.lef,func_on:ss:$(VIEWS_BAD)/hold_lowered.lib))
	$(call rejects,views_setup_raised,^FAIL model func_on ss: setup of inv_data\[56\] (rise) against clk .* pessimistic,$(call views,$(VIEWS_DIR)/dia.lef,func_on:ss:$(VIEWS_BAD)/setup_raised.lib))
	$(call rejects,views_missing,^FAIL inputs: cannot read,$(call views,$(VIEWS_DIR)/dia.lef,func_on:ss:$(CASES)/views_missing.lib))
	@echo "the view check rejected all four bad inputs" | tee $(CHECKS_BAD_DIR)/views.rpt
	$(call rejects,bound_missing_flat,^FAIL inputs: cannot read,python3 scripts/bound_model.py \
	  --model $(HANDOFF_WORK)/dia_func_on_ss.written.lib --closed $(CASES)/views_missing.tsv \
	  --raw $(HANDOFF_WORK)/flat_raw_func_on_ss.tsv --out $(VIEWS_BAD)/bound.lib --header none)
	@echo "the bound step refused missing flat timing"
endif

# MODEL WRITER PROBE
# A buffer, a full adder and a flop whose worst hold path runs from the
# adder's CON output to its SN output, timed flat and as a written model.
.PHONY: model_probe
model_probe:
	@mkdir -p $(HANDOFF_WORK)
	@PROBE_MODEL=$(HANDOFF_WORK)/model_probe.lib $(ROUTER_RUN) scripts/model_probe.tcl > $(HANDOFF_WORK)/model_probe.log 2>&1 || \
	  { tail -5 $(HANDOFF_WORK)/model_probe.log; exit 1; }
	@grep -h "^probe:" $(HANDOFF_WORK)/model_probe.log
