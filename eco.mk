# CHANGE ORDER OF RELEASE 1.2
# Release 1.1's sources stay as they are. The change is a set of patches in
# eco/, applied to copies under build/eco, and a stage on release 1.1's
# routed database.
ECO_DIR := build/eco
ECO_PATCHES := eco/rtl.patch $(wildcard eco/tb.patch eco/reference.patch eco/models.patch)
ECO_COPIED := rtl tb model

# PATCHED SOURCES
# Remade when a patch or a copied file changes its content.
$(ECO_DIR)/sources.stamp: FORCE
	@mkdir -p $(ECO_DIR)
	@{ sha256sum $(ECO_PATCHES) $$(find $(ECO_COPIED) -type f | sort); } > $@.new || { rm -f $@.new; echo "missing input of $@"; exit 1; }
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(ECO_DIR)/sources.done: $(ECO_DIR)/sources.stamp
	@rm -rf $(addprefix $(ECO_DIR)/,$(ECO_COPIED))
	@cp -r $(ECO_COPIED) $(ECO_DIR)/
	@for patch in $(ECO_PATCHES); do \
	  echo "applying $$patch"; \
	  patch -p1 -s --no-backup-if-mismatch -d $(ECO_DIR) < $$patch || exit 1; \
	done
	@touch $@

.PHONY: eco_sources eco_synth
eco_sources: $(ECO_DIR)/sources.done

# SYNTHESIS
# The patched RTL with release 1.1's settings.
ECO_SYNTH_DIR := $(ECO_DIR)/syn
ECO_SYNTH_NETLIST := $(ECO_SYNTH_DIR)/dia.synth.v

eco_synth: eco_sources
	@$(MAKE) --no-print-directory synth DESIGN_JSON=eco/design.json SYNTH_DIR=$(ECO_SYNTH_DIR)

# CONES
# The registers whose next state differs between release 1.1's synthesized
# netlist and the patched one, and their cones from the patched one, as a
# plan for the layout stage. Remade when an input's content changes.
ECO_PNR := $(ECO_DIR)/pnr
ECO_START := $(PNR_DIR)
ECO_PLAN_INPUTS = scripts/eco_cones.py $(SYNTH_NETLIST) $(ECO_SYNTH_NETLIST) $(ECO_START)/6_final.v

.PHONY: eco_plan eco_layout
eco_plan: eco_synth $(ECO_START)/6_final.odb
	@mkdir -p $(ECO_PNR)
	@{ sha256sum $(ECO_PLAN_INPUTS) $(ASAP7_SS_LIBS) $(ASAP7_MACRO_LIBS); } > $(ECO_PNR)/eco_plan.stamp.new || { rm -f $(ECO_PNR)/eco_plan.stamp.new; exit 1; }
	@if cmp -s $(ECO_PNR)/eco_plan.stamp.new $(ECO_PNR)/eco_plan.stamp && test -f $(ECO_PNR)/eco_plan.tsv; then \
	  rm $(ECO_PNR)/eco_plan.stamp.new; \
	else \
	  echo "finding the changed registers and their cones"; \
	  python3 scripts/eco_cones.py --old $(SYNTH_NETLIST) --new $(ECO_SYNTH_NETLIST) --routed $(ECO_START)/6_final.v \
	    --liberty $(ASAP7_SS_LIBS) $(ASAP7_MACRO_LIBS) --plan $(ECO_PNR)/eco_plan.tsv --report $(ECO_PNR)/eco_cones.rpt \
	    > $(ECO_PNR)/eco_cones.log 2>&1 || { rm -f $(ECO_PNR)/eco_plan.tsv; cat $(ECO_PNR)/eco_cones.log; exit 1; }; \
	  mv $(ECO_PNR)/eco_plan.stamp.new $(ECO_PNR)/eco_plan.stamp; \
	fi
	@cat $(ECO_PNR)/eco_cones.rpt

# LAYOUT
# The change order's own folder runs the stage on release 1.1's final
# database, then fill, deck patches, the final stage and the GDS.
ECO_MAKE = $(MAKE) --no-print-directory ECO_LAYOUT=1 PNR_DIR=$(ECO_PNR) ECO_START=$(ECO_START)

eco_layout: eco_plan
	@$(ECO_MAKE) $(ECO_PNR)/6_final.gds

# The floorplan checks that the change order's final layout is held to.
# The chain check follows chains as stitched before the tree and hold
# repair; on the final layout the chains are judged by the scan simulation.
ECO_FLOORPLAN_CHECKS := outline,settings,halos,pins,macros,fence,supply,clock_gates,layers

# The bump table and feed points of the grid, which the change leaves as
# they are.
ECO_GRID_TABLES := $(ECO_PNR)/bumps.tsv $(ECO_PNR)/power_sources.toml

$(ECO_GRID_TABLES): $(ECO_PNR)/%: $(ECO_START)/%
	@mkdir -p $(@D)
	cp $< $@

# PICTURE
# The change order's cells on the final layout: added and swapped cells
# where they stand, removed ones where release 1.1 had them. runs/ keeps a
# copy for the record.
eco_picture_run = python3 scripts/placement_picture.py --def $(ECO_PNR)/6_final.def \
  $(addprefix --lef ,$(PLACEMENT_LEFS)) --supply DIR=VDD_DIR --mark $(1) \
  --mark-start-def $(ECO_START)/6_final.def \
  --title "dia release 1.2: the change order's cells on 6_final.def" --out $(2)

.PHONY: eco_picture eco_picture_bad
eco_picture: eco_layout
	$(call eco_picture_run,$(ECO_PNR)/7_cones.cells.tsv,$(ECO_PNR)/eco_cells.png)
	cp $(ECO_PNR)/eco_cells.png runs/eco_cells.png

# A table that names a cell the layout does not hold must stop the picture.
eco_picture_bad:
	@rm -f $(ECO_PNR)/eco_cells_bad.png
	@if $(call eco_picture_run,tests/cases/eco_cells_bad.tsv,$(ECO_PNR)/eco_cells_bad.png) \
	  > $(ECO_PNR)/eco_cells_bad.log 2>&1; then \
	  cat $(ECO_PNR)/eco_cells_bad.log; echo "the change order's picture marked a cell that is not placed"; exit 1; fi
	@cat $(ECO_PNR)/eco_cells_bad.log
	@test ! -e $(ECO_PNR)/eco_cells_bad.png || { echo "the failed run left a picture behind"; exit 1; }
	@echo "the change order's picture refused a cell that the layout does not hold"

# MOVED ARCS
# The hand-off models of release 1.2 against those of release 1.1 (commit
# 39dceef), read at zero slew and the constraints' load of 4 fF. The table
# goes to runs/ for the integration notes.
VIEWS_BASE ?= 39dceef
VIEWS_DELTA_OUT ?= runs/views_delta_1.2.tsv
VIEWS_BASE_DIR := $(ECO_DIR)/views_base
VIEWS_DELTA_MODELS := $(foreach mode,func_on func_off,$(foreach corner,ss tt ff,dia_$(mode)_$(corner).lib))
views_delta_run = python3 scripts/views_delta.py --old $(1) --new handoff --models $(VIEWS_DELTA_MODELS) \
  --load 4 --threshold 1

.PHONY: views_delta views_delta_bad
views_delta:
	@rm -rf $(VIEWS_BASE_DIR) && mkdir -p $(VIEWS_BASE_DIR)
	@for model in $(VIEWS_DELTA_MODELS); do \
	  git show $(VIEWS_BASE):handoff/$$model > $(VIEWS_BASE_DIR)/$$model || exit 1; done
	$(call views_delta_run,$(VIEWS_BASE_DIR)) > $(ECO_DIR)/views_delta.tsv || { cat $(ECO_DIR)/views_delta.tsv; exit 1; }
	@{ echo "# Written by make views_delta (scripts/views_delta.py): arcs of the hand-off models that moved"; \
	   echo "# by more than 1 ps from commit $(VIEWS_BASE) to the committed ones, at zero slew and 4 fF."; \
	   cat $(ECO_DIR)/views_delta.tsv; } > $(VIEWS_DELTA_OUT)
	@grep "^views_delta:" $(ECO_DIR)/views_delta.tsv

# A model folder without the models must stop the report.
views_delta_bad:
	@rm -rf $(ECO_DIR)/views_empty && mkdir -p $(ECO_DIR)/views_empty
	@if $(call views_delta_run,$(ECO_DIR)/views_empty) > $(ECO_DIR)/views_delta_bad.log 2>&1; then \
	  cat $(ECO_DIR)/views_delta_bad.log; echo "the arc report passed without the earlier models"; exit 1; fi
	@grep "^FAIL" $(ECO_DIR)/views_delta_bad.log
	@echo "the arc report refused a folder without models"

# POWER SPLIT
# The three workloads on the change order's routed netlist and sign-off
# parasitics, with the patched bench, as release 1.1's were measured.
.PHONY: eco_power
eco_power: eco_layout
	@$(MAKE) --no-print-directory power_baseline POWER_NETLIST=$(ECO_PNR)/6_final.v POWER_DEF=$(ECO_PNR)/6_final.def \
	  POWER_SPEF=build/signoff/dia_eco/parasitics/TT.spef POWER_VIEWS=build/views POWER_DIR=$(ECO_DIR)/power \
	  GLS_DIR=$(ECO_DIR)/gls BENCH_FILE=$(ECO_DIR)/tb/dia_tb.sv

# REWIRED NETS
# The nets whose wiring differs from release 1.1's final DEF, sorted into
# those that the stage touched and those beyond them, for the record.
eco_nets_run = python3 scripts/eco_nets.py --start $(ECO_START)/6_final.def --routed $(1) \
  --final $(ECO_PNR)/6_final.def --cells $(ECO_PNR)/7_cones.cells.tsv \
  --patches $(ECO_PNR)/6_patches.tsv $(ECO_PNR)/6_repatches.tsv

.PHONY: eco_nets eco_nets_bad
eco_nets: eco_layout
	$(call eco_nets_run,$(ECO_PNR)/5_route.def) > $(ECO_PNR)/eco_nets.txt || { cat $(ECO_PNR)/eco_nets.txt; exit 1; }
	@cat $(ECO_PNR)/eco_nets.txt

# A routed DEF without its nets must stop the report.
eco_nets_bad:
	@if $(call eco_nets_run,tests/cases/pins_wrong_side.def) > $(ECO_PNR)/eco_nets_bad.log 2>&1; then \
	  cat $(ECO_PNR)/eco_nets_bad.log; echo "the net report passed a DEF without wiring"; exit 1; fi
	@cat $(ECO_PNR)/eco_nets_bad.log
	@echo "the net report refused a DEF without wiring"
