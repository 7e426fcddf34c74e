# CHANGE ORDER OF THE APB BRIDGE'S CLK RESET
# A second change order, on release 1.2's routed block. Its patches in
# eco/apb_reset apply to copies of release 1.2's patched sources.
APB_ECO_DIR := build/eco_apb
APB_ECO_PATCHES := $(wildcard eco/apb_reset/*.patch)
APB_ECO_COPIED := rtl tb model

# PATCHED SOURCES
$(APB_ECO_DIR)/sources.stamp: $(ECO_DIR)/sources.done FORCE
	@mkdir -p $(APB_ECO_DIR)
	@{ sha256sum $(APB_ECO_PATCHES) $(ECO_DIR)/sources.stamp; } > $@.new || { rm -f $@.new; echo "missing input of $@"; exit 1; }
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(APB_ECO_DIR)/sources.done: $(APB_ECO_DIR)/sources.stamp
	@test -n "$(APB_ECO_PATCHES)" || { echo "no patch in eco/apb_reset"; exit 1; }
	@rm -rf $(addprefix $(APB_ECO_DIR)/,$(APB_ECO_COPIED))
	@cp -r $(addprefix $(ECO_DIR)/,$(APB_ECO_COPIED)) $(APB_ECO_DIR)/
	@for patch in $(APB_ECO_PATCHES); do \
	  echo "applying $$patch"; \
	  patch -p1 -s --no-backup-if-mismatch -d $(APB_ECO_DIR) < $$patch || exit 1; \
	done
	@touch $@

.PHONY: eco_apb_sources eco_apb_synth
eco_apb_sources: $(APB_ECO_DIR)/sources.done

# SYNTHESIS
# The twice-patched RTL with release 1.1's settings.
APB_ECO_SYNTH_DIR := $(APB_ECO_DIR)/syn

eco_apb_synth: eco_apb_sources
	@$(MAKE) --no-print-directory synth DESIGN_JSON=eco/apb_reset/design.json SYNTH_DIR=$(APB_ECO_SYNTH_DIR)

# LAYOUT
# The stage runs on release 1.2's final database, then fill, deck patches,
# the final stage and the GDS as in the first change order's folder.
APB_ECO_PNR := $(APB_ECO_DIR)/pnr
APB_ECO_MAKE = $(MAKE) --no-print-directory ECO_LAYOUT=apb_reset PNR_DIR=$(APB_ECO_PNR) ECO_START=$(ECO_PNR) PLACED_DIR=$(PNR_DIR)

.PHONY: eco_apb_layout
eco_apb_layout: eco_layout
	@$(APB_ECO_MAKE) $(APB_ECO_PNR)/6_final.gds

# The bump table and feed points of the grid, which the change leaves as
# they are.
APB_ECO_GRID_TABLES := $(APB_ECO_PNR)/bumps.tsv $(APB_ECO_PNR)/power_sources.toml

$(APB_ECO_GRID_TABLES): $(APB_ECO_PNR)/%: $(ECO_PNR)/%
	@mkdir -p $(@D)
	cp $< $@

# PICTURE
# This change order's cells on the final layout, and the replaced gates
# where release 1.2 had them. runs/ keeps a copy for the record.
APB_ECO_PICTURE := python3 scripts/placement_picture.py --def $(APB_ECO_PNR)/6_final.def \
  $(addprefix --lef ,$(PLACEMENT_LEFS)) --supply DIR=VDD_DIR --mark $(APB_ECO_PNR)/7_apb_reset.cells.tsv \
  --mark-start-def $(ECO_PNR)/6_final.def \
  --title "dia: the APB change order's cells on 6_final.def" --out $(APB_ECO_PNR)/eco_apb_cells.png

.PHONY: eco_apb_picture
eco_apb_picture: eco_apb_layout
	$(APB_ECO_PICTURE)
	cp $(APB_ECO_PNR)/eco_apb_cells.png runs/eco_apb_cells.png

# REWIRED NETS
# The nets whose wiring differs from release 1.2's final DEF, sorted into
# those that the stage touched and those beyond them, for the record.
.PHONY: eco_apb_nets
eco_apb_nets: eco_apb_layout
	python3 scripts/eco_nets.py --start $(ECO_PNR)/6_final.def --routed $(APB_ECO_PNR)/5_route.def \
	  --final $(APB_ECO_PNR)/6_final.def --cells $(APB_ECO_PNR)/7_apb_reset.cells.tsv \
	  --patches $(APB_ECO_PNR)/6_patches.tsv $(APB_ECO_PNR)/6_repatches.tsv > $(APB_ECO_PNR)/eco_nets.txt || \
	  { cat $(APB_ECO_PNR)/eco_nets.txt; exit 1; }
	@cat $(APB_ECO_PNR)/eco_nets.txt

# RESET BENCH OF THE APB BRIDGE
# The bridge and its reset synchronizers on the RTL, with rst_n falling just
# before an apb_pclk edge while the flops that sample its raw copy resolve
# apart. It must pass on the delivered RTL and fail on release 1.2's,
# whose bridge is left waiting with req high. The bench is the delivered
# change order's copy (eco_outputs.mk).
APB_BENCH_DIR = $(CHECKS_DIR)/apb_reset
APB_BENCH_FILE = $(OUT_ECO_DIR)/tb/dia_apb_reset_tb.sv
APB_BENCH_TIMEOUT := 300

# The RTL files of a design list.
apb_bench_rtl = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(1))

# Arguments: run folder, design list.
define apb_bench_run
	@rm -rf $(1)
	@mkdir -p $(1)
	@printf '%s\n' $(abspath $(KIT_MODELS) $(MACRO_MODELS) $(call apb_bench_rtl,$(2)) $(APB_BENCH_FILE)) > $(1)/files.f
	@(cd $(1) && timeout $(APB_BENCH_TIMEOUT) $(call netlist_sim,dia_apb_reset_tb,$(OUT_ECO_DIR)/tb) > sim.log 2>&1; echo $$? > status)
endef

.PHONY: eco_apb_bench eco_apb_bench_bad
eco_apb_bench: GLS_THREADS := 2
eco_apb_bench: eco_outputs_sources
	$(call apb_bench_run,$(APB_BENCH_DIR),eco/apb_outputs/design.json)
	@grep -h "^uncut\|^rst_n\|^ERROR\|^APB RESET" $(APB_BENCH_DIR)/sim.log
	@test "$$(cat $(APB_BENCH_DIR)/status)" = 0 && grep -q "^APB RESET PASS" $(APB_BENCH_DIR)/sim.log || { echo "FAIL apb_reset: see $(APB_BENCH_DIR)/sim.log"; exit 1; }

eco_apb_bench_bad: GLS_THREADS := 2
eco_apb_bench_bad: eco_outputs_sources
	$(call apb_bench_run,$(APB_BENCH_DIR)_bad,eco/design.json)
	@if test "$$(cat $(APB_BENCH_DIR)_bad/status)" = 0; then echo "the APB reset bench passed release 1.2's RTL"; exit 1; fi
	@grep -q "^APB RESET FAIL" $(APB_BENCH_DIR)_bad/sim.log || { tail -5 $(APB_BENCH_DIR)_bad/sim.log; echo "the APB reset bench stopped without a verdict"; exit 1; }
	@grep -h "^ERROR: rst_n\|^APB RESET FAIL" $(APB_BENCH_DIR)_bad/sim.log
	@echo "the APB reset bench rejected release 1.2's RTL"
