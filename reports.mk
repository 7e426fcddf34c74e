# PICTURES
# The placement picture draws the placed DEF as it stands and never starts
# the layout stages. PLACEMENT_PICTURE_DIR can move the picture out of the
# layout's folder, and runs/ keeps a copy for the README.
PLACEMENT_DEF ?= $(PNR_DIR)/3_detail_place.def
PLACEMENT_PICTURE_DIR ?= $(PNR_DIR)
PLACEMENT_LEFS := $(ASAP7_DIR)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,R L SL,$(ASAP7_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(ASAP7_DIR)/lef/fakeram_256x128.lef $(ASAP7_DIR)/lef/fakeregfile_128x64.lef
placement_picture_run = python3 scripts/placement_picture.py --def $(1) $(addprefix --lef ,$(PLACEMENT_LEFS)) \
  --supply DIR=VDD_DIR --out $(2)

.PHONY: placement_picture placement_picture_bad
placement_picture:
	@mkdir -p $(PLACEMENT_PICTURE_DIR)
	$(call placement_picture_run,$(PLACEMENT_DEF),$(PLACEMENT_PICTURE_DIR)/placement.png)
	cp $(PLACEMENT_PICTURE_DIR)/placement.png runs/placement.png

# The script must stop on a missing DEF and leave no picture behind.
placement_picture_bad:
	@mkdir -p $(PLACEMENT_PICTURE_DIR)
	@rm -f $(PLACEMENT_PICTURE_DIR)/placement_bad.png
	@if $(call placement_picture_run,tests/cases/missing.def,$(PLACEMENT_PICTURE_DIR)/placement_bad.png) \
	  > $(PLACEMENT_PICTURE_DIR)/placement_bad.log 2>&1; then \
	  cat $(PLACEMENT_PICTURE_DIR)/placement_bad.log; echo "the placement picture was drawn without its DEF"; exit 1; fi
	@cat $(PLACEMENT_PICTURE_DIR)/placement_bad.log
	@test ! -e $(PLACEMENT_PICTURE_DIR)/placement_bad.png || { echo "the failed run left a picture behind"; exit 1; }
	@echo "the placement picture refused a missing DEF"

# WORST PATHS
# Every mode is timed at SS for setup and at FF for hold on the routed DEF,
# one corner and one mode a session, since a session with both corners
# loaded gives the fast corner slow delays. Each corner is extracted first.
PATHS_DIR ?= build/paths
PATHS_DEF ?= $(PNR_DIR)/6_final.def
PATHS_MODES := func_on func_off shift
PATHS_CORNERS := slow fast

# Arguments: folder, DEF, settings, session name.
define paths_session
( $(3) PATHS_DIR=$(1) PATHS_DEF=$(2) $(ROUTER_RUN) scripts/report_paths.tcl > $(1)/$(4).log 2>&1; status=$$?; \
  grep -h "^paths:\|^FAIL" $(1)/$(4).log; \
  if [ $$status -ne 0 ]; then \
    grep -q "^FAIL" $(1)/$(4).log || { tail -5 $(1)/$(4).log; echo "FAIL paths: $(4) stopped with exit code $$status"; }; \
    exit 1; \
  fi )
endef

.PHONY: paths_report paths_report_bad
paths_report:
	@mkdir -p $(PATHS_DIR)
	@rm -f $(PATHS_DIR)/*.tsv $(PATHS_DIR)/*.rpt
	@for corner in $(PATHS_CORNERS); do \
	  $(call paths_session,$(PATHS_DIR),$(PATHS_DEF),PATHS_STEP=extract PATHS_CORNER=$$corner,extract.$$corner) || exit 1; \
	  for mode in $(PATHS_MODES); do \
	    $(call paths_session,$(PATHS_DIR),$(PATHS_DEF),PATHS_CORNER=$$corner PATHS_MODE=$$mode,$$mode.$$corner) || exit 1; \
	  done; \
	done
	@$(call paths_session,$(PATHS_DIR),$(PATHS_DEF),PATHS_STEP=buffers,buffers)
	@python3 scripts/paths_table.py $(PATHS_DIR) --modes $(PATHS_MODES) > $(PATHS_DIR)/paths_report.rpt; status=$$?; \
	  cat $(PATHS_DIR)/paths_report.rpt; exit $$status

# The report must stop on a layout that it cannot read.
paths_report_bad:
	@mkdir -p $(PATHS_DIR)/bad
	@if $(call paths_session,$(PATHS_DIR)/bad,tests/cases/missing.def,PATHS_CORNER=slow PATHS_MODE=func_on,missing_def); then \
	  echo "FAIL paths_report_bad: the report ran without its DEF"; exit 1; fi
	@echo "the path report refused a missing DEF"

# DRC WINDOWS
# Sign-off's DRC judges a fifth of the die's 10 um windows, drawn by seed
# and weighted by wiring. Each seed runs alone with its own output folder,
# and drc_windows counts the windows that the runs have judged and prints
# those never judged. Seed 0 is the draw of the whole sign-off run.
DRC_SEEDS ?= 1 2 3 4 5 6 7 8 9 10 11 12
DRC_SEED_THREADS ?= 3
DRC_SEED_ZERO_RUN ?= build/signoff/dia
DRC_RUNS := $(DRC_SEED_ZERO_RUN) $(foreach seed,$(DRC_SEEDS),build/signoff/drc_s$(seed))

.PHONY: drc_seeds drc_windows drc_windows_bad
drc_seeds: $(PNR_DIR)/6_final.gds
	@for seed in $(DRC_SEEDS); do \
	  signoff run signoff/dia.toml --only drc --seed $$seed --out build/signoff/drc_s$$seed -j $(DRC_SEED_THREADS) \
	    > build/signoff/drc_s$$seed.log 2>&1; \
	  grep -h "drc  \|SIGNOFF" build/signoff/drc_s$$seed.log; \
	done

drc_windows:
	python3 scripts/drc_windows.py --gds $(PNR_DIR)/6_final.gds $(DRC_RUNS)

# A run folder without window cuts must fail the count.
drc_windows_bad:
	@mkdir -p $(CHECKS_BAD_DIR)/drc_empty/drc
	@if python3 scripts/drc_windows.py --gds $(PNR_DIR)/6_final.gds $(CHECKS_BAD_DIR)/drc_empty > $(CHECKS_BAD_DIR)/drc_windows.rpt 2>&1; then \
	  cat $(CHECKS_BAD_DIR)/drc_windows.rpt; echo "the window count passed a run without windows"; exit 1; fi
	@grep -h "^FAIL" $(CHECKS_BAD_DIR)/drc_windows.rpt
	@echo "the window count rejected a run without windows"

# DRC STAND-IN
# The flow's own deck judges every window of the die, whichever windows
# sign-off has drawn: the latch-up rule in one run over the whole die, every
# other rule on each window grown by 2 um, one KLayout job per window. Its
# verdict admits only the rules that stock material of the flow and kit
# breaks as well, found by drc_stock over every window of three layouts:
# the flow's stock design, the kit's default vias on minimum-width wires,
# and each kit cell that the layout uses, alone beside a tap cell. The stock
# design alone has no grid above M6 and no scan flop. The scratch folder
# holds the window cuts and the edited copies of the deck. A deck that ends
# without a report or runs past DRC_STANDIN_TIMEOUT seconds fails the run.
DRC_DECK ?= $(ASAP7_DIR)/drc/asap7.lydrc
DRC_JOBS ?= 4
DRC_STANDIN_JOBS ?= 6
DRC_STANDIN_TIMEOUT ?= 900
DRC_SCRATCH ?= build/drc
DRC_STOCK_RULES := runs/drc_stock_rules.tsv runs/drc_stock_vias.tsv runs/drc_stock_cells.tsv
DRC_STOCK_DIR ?= $(abspath build/drc_stock)
DRC_STOCK_CONFIG ?= $(FLOW_HOME)/designs/asap7/gcd/config.mk
DRC_STOCK_GDS := $(DRC_STOCK_DIR)/results/asap7/gcd/base/6_final.gds
DRC_KIT_GDS := $(foreach vt,R L SL,$(ASAP7_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
DRC_BAD_WINDOW ?= 12,12
drc_standin_run = python3 scripts/drc_standin.py --deck $(DRC_DECK) --jobs $(DRC_STANDIN_JOBS) \
  --timeout $(DRC_STANDIN_TIMEOUT) $(1)

.PHONY: drc_standin drc_standin_bad drc_stock
drc_standin: $(PNR_DIR)/6_final.gds
	$(call run_check,$(CHECKS_DIR)/drc_standin.rpt,$(call drc_standin_run,--gds $(PNR_DIR)/6_final.gds \
	  --stock-rules $(DRC_STOCK_RULES) --scratch $(DRC_SCRATCH)/standin))

# ROUTING LAYERS OVER THE WHOLE DIE
# The deck's rules of M4, M5 and their vias on the whole die at once, every
# rule of V3 and V4 among them, since the deck patches and via trims of the
# final stage change only those layers. make drc_layers_fill runs it on the
# filled layout before the patches, which breaks M5.S.5, and must fail.
drc_layers_run = python3 scripts/drc_layers.py --deck $(DRC_DECK) --stock-rules $(DRC_STOCK_RULES) --threads $(DRC_JOBS) $(1)

.PHONY: drc_layers drc_layers_fill
drc_layers: $(PNR_DIR)/6_final.gds
	$(call run_check,$(CHECKS_DIR)/drc_layers.rpt,$(call drc_layers_run,--gds $(PNR_DIR)/6_final.gds \
	  --scratch $(abspath $(DRC_SCRATCH))/layers))

drc_layers_fill: $(PNR_DIR)/6_patches.tsv
	@mkdir -p $(CHECKS_BAD_DIR)
	@if $(call drc_layers_run,--gds $(PNR_DIR)/6_fill.gds --scratch $(abspath $(DRC_SCRATCH))/layers_fill) \
	  > $(CHECKS_BAD_DIR)/drc_layers_fill.rpt 2>&1; then cat $(CHECKS_BAD_DIR)/drc_layers_fill.rpt; \
	  echo "FAIL drc_layers_fill: the check passed the layout before its patches"; exit 1; fi
	@cat $(CHECKS_BAD_DIR)/drc_layers_fill.rpt
	@grep -q "M5.S.5 " $(CHECKS_BAD_DIR)/drc_layers_fill.rpt || { echo "FAIL drc_layers_fill: M5.S.5 not reported"; exit 1; }
	@echo "drc_layers_fill: the check rejected the layout before its patches"

# The stock design runs in a clean environment, since the settings that this
# Makefile exports would reach its flow.
$(DRC_STOCK_GDS):
	@mkdir -p $(DRC_STOCK_DIR)
	cd $(DRC_STOCK_DIR) && env -i PATH="$$PATH" HOME="$$HOME" FLOW_HOME=$(FLOW_HOME) \
	  make -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(DRC_STOCK_CONFIG) NUM_CORES=$(DRC_JOBS) \
	  OPENROAD_EXE=$$(command -v $(ROUTER)) > flow.log 2>&1 || { tail -20 flow.log; exit 1; }

# Arguments: GDS, rule list, what the GDS is, scratch name.
define drc_stock_list
	@$(call drc_standin_run,--gds $(1) --write-rules $(2) --source "$(3)" \
	  --scratch $(DRC_SCRATCH)/$(4)) > $(DRC_SCRATCH)/$(4).rpt 2>&1; status=$$?; \
	  cat $(DRC_SCRATCH)/$(4).rpt; exit $$status
endef

drc_stock: $(DRC_STOCK_GDS) $(PNR_DIR)/6_final.def
	@mkdir -p $(DRC_SCRATCH)/probe
	$(call drc_stock_list,$(DRC_STOCK_GDS),runs/drc_stock_rules.tsv,the flow's gcd design,stock)
	python3 scripts/drc_kit_vias.py --lef $(ASAP7_DIR)/lef/asap7_tech_1x_201209.lef --deck $(DRC_DECK) \
	  --out $(DRC_SCRATCH)/probe/kit_vias.gds
	$(call drc_stock_list,$(DRC_SCRATCH)/probe/kit_vias.gds,runs/drc_stock_vias.tsv,the kit's default vias,vias)
	python3 scripts/drc_kit_cells.py --def $(PNR_DIR)/6_final.def --gds $(DRC_KIT_GDS) \
	  --tap TAPCELL_ASAP7_75t_R --out $(DRC_SCRATCH)/probe/kit_cells.gds
	$(call drc_stock_list,$(DRC_SCRATCH)/probe/kit_cells.gds,runs/drc_stock_cells.tsv,the kit's cells that the layout uses,cells)

# A copy of the GDS with two M5 bars 20 nm apart in one window must fail
# on M5.S.1 in that window. Only that window is cut, and the latch-up run
# still covers the whole die.
drc_standin_bad: $(PNR_DIR)/6_final.gds
	@mkdir -p $(DRC_SCRATCH)/bad
	python3 $(CASES)/drc_spacing.py --gds $(PNR_DIR)/6_final.gds --out $(DRC_SCRATCH)/bad/6_final.gds --window $(DRC_BAD_WINDOW)
	@if $(call drc_standin_run,--gds $(DRC_SCRATCH)/bad/6_final.gds --only $(DRC_BAD_WINDOW) \
	  --stock-rules $(DRC_STOCK_RULES) --scratch $(DRC_SCRATCH)/bad) > $(DRC_SCRATCH)/bad/drc_standin.rpt 2>&1; then \
	  cat $(DRC_SCRATCH)/bad/drc_standin.rpt; echo "FAIL drc_standin_bad: the stand-in passed the planted spacing error"; exit 1; fi
	@grep -h "M5.S.1 in window $(DRC_BAD_WINDOW)" $(DRC_SCRATCH)/bad/drc_standin.rpt || \
	  { cat $(DRC_SCRATCH)/bad/drc_standin.rpt; echo "FAIL drc_standin_bad: rejected, but not for M5.S.1 in window $(DRC_BAD_WINDOW)"; exit 1; }
	@echo "the DRC stand-in rejected the planted spacing error"

# DRC OVER THE WHOLE DIE
# The flow's whole deck on the whole GDS at once, as two scratch copies run
# side by side: the latch-up rule flat on one thread, every other rule in
# deep mode on DRC_DIE_THREADS. Markers outside the stock rules fail, and
# each marker is reported with the 10 um windows that it touches.
# A deck that runs past DRC_DIE_TIMEOUT seconds is stopped, and the run fails.
DRC_DIE_THREADS ?= 4
DRC_DIE_TIMEOUT ?= 3600
drc_die_run = python3 scripts/drc_die.py --deck $(DRC_DECK) --stock-rules $(DRC_STOCK_RULES) --threads $(DRC_DIE_THREADS) --timeout $(DRC_DIE_TIMEOUT) $(1)

.PHONY: drc_die drc_die_bad
drc_die: $(PNR_DIR)/6_final.gds
	$(call run_check,$(CHECKS_DIR)/drc_die.rpt,$(call drc_die_run,--gds $(PNR_DIR)/6_final.gds --scratch $(DRC_SCRATCH)/die))

# The spacing error of drc_standin_bad, planted in a copy of the whole die,
# must fail on M5.S.1 in its window.
drc_die_bad: $(PNR_DIR)/6_final.gds
	@mkdir -p $(DRC_SCRATCH)/die_bad
	python3 $(CASES)/drc_spacing.py --gds $(PNR_DIR)/6_final.gds --out $(DRC_SCRATCH)/die_bad/6_final.gds --window $(DRC_BAD_WINDOW)
	@if $(call drc_die_run,--gds $(DRC_SCRATCH)/die_bad/6_final.gds --scratch $(DRC_SCRATCH)/die_bad) \
	  > $(DRC_SCRATCH)/die_bad/drc_die.rpt 2>&1; then \
	  cat $(DRC_SCRATCH)/die_bad/drc_die.rpt; echo "FAIL drc_die_bad: the whole-die run passed the planted spacing error"; exit 1; fi
	@grep -h "M5.S.1 in window $(DRC_BAD_WINDOW) " $(DRC_SCRATCH)/die_bad/drc_die.rpt || \
	  { cat $(DRC_SCRATCH)/die_bad/drc_die.rpt; echo "FAIL drc_die_bad: rejected, but not for M5.S.1 in window $(DRC_BAD_WINDOW)"; exit 1; }
	@grep -h "^FAIL drc_die" $(DRC_SCRATCH)/die_bad/drc_die.rpt
	@echo "the whole-die DRC rejected the planted spacing error"
