# PROJECT CHECKS
# Figures that sign-off does not measure. Each check writes its report to
# CHECKS_DIR, and a check that stops without a verdict of its own still
# leaves a FAIL line there.
CHECKS_DIR := build/checks
CHECKS_BAD_DIR := $(CHECKS_DIR)/bad
CASES := tests/cases

# Arguments: report, command.
define run_check
	@mkdir -p $(dir $(1))
	@$(2) > $(1) 2>&1; status=$$?; cat $(1); \
	  if [ $$status -ne 0 ]; then \
	    grep -q "^FAIL" $(1) || echo "FAIL $(notdir $(basename $(1))): stopped with exit code $$status" | tee -a $(1); \
	    exit 1; \
	  fi
endef

# Arguments: case, expected FAIL line, command. The check must fail on the
# case and name its fault.
define rejects
	@mkdir -p $(CHECKS_BAD_DIR)
	@if $(3) > $(CHECKS_BAD_DIR)/$(1).rpt 2>&1; then \
	  cat $(CHECKS_BAD_DIR)/$(1).rpt; echo "FAIL $(1): the check passed it"; exit 1; fi
	@grep -h "$(2)" $(CHECKS_BAD_DIR)/$(1).rpt | sed -e 's/^/$(1): /' || \
	  { cat $(CHECKS_BAD_DIR)/$(1).rpt; echo "FAIL $(1): rejected, but not for its fault"; exit 1; }
endef

# FIGURES
# Cell counts, SLVT share, outline and bumps, from the DEF text and the
# floorplan's bump tables.
FIGURES_DEF ?= $(PNR_DIR)/6_final.def
FIGURES_BUMPS ?= $(PNR_DIR)/bumps.tsv
FIGURES_SOURCES ?= $(PNR_DIR)/power_sources.toml
FIGURES_LIMITS ?= signoff/dia.limits.toml
FIGURES_LEFS = $(foreach vt,R L SL,$(ASAP7_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(ASAP7_DIR)/lef/fakeram_256x128.lef $(ASAP7_DIR)/lef/fakeregfile_128x64.lef

# Arguments: DEF, bump table, power sources, limits.
figures = python3 scripts/check_figures.py --def $(1) --bumps $(2) --sources $(3) --limits $(4) --lef $(FIGURES_LEFS)

.PHONY: check_figures check_figures_bad
check_figures:
	$(call run_check,$(CHECKS_DIR)/figures.rpt,$(call figures,$(FIGURES_DEF),$(FIGURES_BUMPS),$(FIGURES_SOURCES),$(FIGURES_LIMITS)))

# The crafted layout passes first, so that each bad case below fails by
# its own fault.
check_figures_bad:
	@rm -rf $(CHECKS_BAD_DIR)/figures_*
	@mkdir -p $(CHECKS_BAD_DIR)
	@$(call figures,$(CASES)/figures.def,$(CASES)/bumps.tsv,$(CASES)/power_sources.toml,$(FIGURES_LIMITS)) > $(CHECKS_BAD_DIR)/figures_base.rpt 2>&1 || \
	  { cat $(CHECKS_BAD_DIR)/figures_base.rpt; echo "FAIL figures_base: the crafted layout did not pass"; exit 1; }
	$(call rejects,figures_missing,^FAIL inputs: cannot read the DEF,$(call figures,$(CASES)/missing.def,$(CASES)/bumps.tsv,$(CASES)/power_sources.toml,$(FIGURES_LIMITS)))
	$(call rejects,figures_unparsed,^FAIL def: unparsed component,$(call figures,$(CASES)/figures_unparsed.def,$(CASES)/bumps.tsv,$(CASES)/power_sources.toml,$(FIGURES_LIMITS)))
	$(call rejects,figures_slvt,^FAIL slvt:,$(call figures,$(CASES)/figures_slvt.def,$(CASES)/bumps.tsv,$(CASES)/power_sources.toml,$(FIGURES_LIMITS)))
	$(call rejects,figures_cells,^FAIL cells: .* over the limit,$(call figures,$(CASES)/figures.def,$(CASES)/bumps.tsv,$(CASES)/power_sources.toml,$(CASES)/figures_limits.toml))
	$(call rejects,figures_macros,^FAIL macros:,$(call figures,$(CASES)/figures_macros.def,$(CASES)/bumps.tsv,$(CASES)/power_sources.toml,$(FIGURES_LIMITS)))
	$(call rejects,figures_outline,^FAIL outline:,$(call figures,$(CASES)/figures_outline.def,$(CASES)/bumps.tsv,$(CASES)/power_sources.toml,$(FIGURES_LIMITS)))
	$(call rejects,figures_pitch,^FAIL bumps: .* off the 50 um array,$(call figures,$(CASES)/figures.def,$(CASES)/bumps_pitch.tsv,$(CASES)/power_sources.toml,$(FIGURES_LIMITS)))
	$(call rejects,figures_checkerboard,^FAIL bumps: .* checkerboard,$(call figures,$(CASES)/figures.def,$(CASES)/bumps_checkerboard.tsv,$(CASES)/power_sources.toml,$(FIGURES_LIMITS)))
	$(call rejects,figures_fence,^FAIL bumps: .* fence,$(call figures,$(CASES)/figures.def,$(CASES)/bumps_fence.tsv,$(CASES)/power_sources.toml,$(FIGURES_LIMITS)))
	$(call rejects,figures_rail,^FAIL bumps: VDD_DIR has 0 bumps,$(call figures,$(CASES)/figures.def,$(CASES)/bumps_rail.tsv,$(CASES)/power_sources.toml,$(FIGURES_LIMITS)))
	@echo "the figures check rejected all ten bad inputs" | tee $(CHECKS_BAD_DIR)/figures.rpt

# LATENCY
# The bench's latency run on the RTL, with the kit's models of the clock
# gate and clamp cells and the macro models, through the simulator command
# line of the netlist runs. Timing checks play no part in it.
LATENCY_DIR := $(CHECKS_DIR)/latency
LATENCY_TIMEOUT := 600
BENCH_FILE ?= tb/dia_tb.sv

.PHONY: check_latency check_latency_bad
check_latency: GLS_THREADS := 2
check_latency:
	@rm -rf $(LATENCY_DIR)
	@mkdir -p $(LATENCY_DIR)
	@test -n "$(KIT_MODELS)" && test -n "$(RTL_FILES)" || \
	  { echo "FAIL latency: no cell models in $(KIT_MODEL_DIR) or no RTL files in $(DESIGN_JSON)" | tee $(CHECKS_DIR)/latency.rpt; exit 1; }
	@printf '%s\n' $(abspath $(KIT_MODELS) $(MACRO_MODELS) $(RTL_FILES) $(BENCH_FILE)) > $(LATENCY_DIR)/files.f
	@(cd $(LATENCY_DIR) && timeout $(LATENCY_TIMEOUT) $(call netlist_sim,dia_tb,tb) +test=latency > sim.log 2>&1); status=$$?; \
	  if [ $$status -ne 0 ]; then tail -5 $(LATENCY_DIR)/sim.log; \
	    echo "FAIL latency: the bench run ended with exit code $$status" | tee $(CHECKS_DIR)/latency.rpt; exit 1; fi
	$(call run_check,$(CHECKS_DIR)/latency.rpt,python3 scripts/check_latency.py $(LATENCY_DIR)/sim.log)

check_latency_bad:
	@rm -rf $(CHECKS_BAD_DIR)/latency_*
	$(call rejects,latency_missing_log,^FAIL latency: cannot read,python3 scripts/check_latency.py $(CASES)/missing.log)
	$(call rejects,latency_slow,^FAIL latency: 8 pages took 10 cycles,python3 scripts/check_latency.py $(CASES)/latency_slow.log)
	$(call rejects,latency_missing_pages,^FAIL latency: unparsed line\|^FAIL latency: no line for 4 pages,python3 scripts/check_latency.py $(CASES)/latency_missing.log)
	@echo "the latency check rejected all three bad inputs" | tee $(CHECKS_BAD_DIR)/latency.rpt

# WAKE TIME
# The idle sleep and wake times that the integration notes give, on the RTL.
# The bench fails when the region has not woken 600 cycles after the
# request falls; +hold_request keeps the request high to show that.
WAKE_DIR := $(CHECKS_DIR)/wake

define wake_run
	@rm -rf $(1)
	@mkdir -p $(1)
	@printf '%s\n' $(abspath $(KIT_MODELS) $(MACRO_MODELS) $(RTL_FILES) tb/dia_wake_tb.sv) > $(1)/files.f
	@(cd $(1) && timeout $(LATENCY_TIMEOUT) $(call netlist_sim,dia_wake_tb,tb) $(2) > sim.log 2>&1; echo $$? > status)
endef

.PHONY: wake_sim wake_sim_bad
wake_sim: GLS_THREADS := 2
wake_sim:
	$(call wake_run,$(WAKE_DIR),)
	@grep -h "^cycle\|released\|raised\|lowered\|WAKE" $(WAKE_DIR)/sim.log
	@test "$$(cat $(WAKE_DIR)/status)" = 0 && grep -q "^WAKE PASS" $(WAKE_DIR)/sim.log || { echo "FAIL wake: see $(WAKE_DIR)/sim.log"; exit 1; }

wake_sim_bad: GLS_THREADS := 2
wake_sim_bad:
	$(call wake_run,$(WAKE_DIR)_bad,+hold_request)
	@if test "$$(cat $(WAKE_DIR)_bad/status)" = 0; then echo "the wake bench passed a request that never fell"; exit 1; fi
	@grep -h "WAKE FAIL" $(WAKE_DIR)_bad/sim.log
	@echo "the wake bench rejected a request that never fell"
# RESET CAPTURE
# Flops and clock gate enables that take a reset as data, judged on the
# synthesized netlist with the test ports at their function-mode values.
RESET_CAPTURE_DIR = $(CHECKS_DIR)/reset_capture
RESET_CAPTURE_TIES := scan_en=0 test_mode=0
RESET_CAPTURE_ALLOW ?=

# Arguments: netlist, table of judged pins.
reset_capture = python3 scripts/reset_capture.py $(1) --liberty $(ASAP7_SS_LIBS) $(ASAP7_MACRO_LIBS) \
  $(addprefix --tie ,$(RESET_CAPTURE_TIES)) $(if $(RESET_CAPTURE_ALLOW),--allow $(RESET_CAPTURE_ALLOW)) --details $(2)

.PHONY: reset_capture reset_capture_bad
reset_capture: eco_outputs_synth
	$(call run_check,$(RESET_CAPTURE_DIR)/reset_capture.rpt,$(call reset_capture,$(OUT_ECO_DIR)/syn/dia.synth.v,$(RESET_CAPTURE_DIR)/pins.tsv))

# Release 1.2's bridge took the clk side's reset into its request logic, so
# the check must fail there and name the request flop.
reset_capture_bad: eco_synth
	@mkdir -p $(RESET_CAPTURE_DIR)
	@if $(call reset_capture,$(ECO_DIR)/syn/dia.synth.v,$(RESET_CAPTURE_DIR)/bad_pins.tsv) > $(RESET_CAPTURE_DIR)/bad.rpt 2>&1; then \
	  cat $(RESET_CAPTURE_DIR)/bad.rpt; echo "FAIL reset_capture_bad: the check passed release 1.2's netlist"; exit 1; fi
	@grep -h "^FAIL reset_capture: .*u_apb\.req" $(RESET_CAPTURE_DIR)/bad.rpt || \
	  { cat $(RESET_CAPTURE_DIR)/bad.rpt; echo "FAIL reset_capture_bad: rejected, but not for the bridge's request"; exit 1; }

# RESET OUTPUTS
# Output ports that a reset changes through logic, by interface. One fall
# may change one output of each interface without a clock edge.
RESET_OUTPUTS_DIR = $(CHECKS_DIR)/reset_outputs
reset_outputs = python3 scripts/reset_capture.py $(1) --judge outputs --interfaces tests/cases/port_interfaces.tsv \
  --liberty $(ASAP7_SS_LIBS) $(ASAP7_MACRO_LIBS) $(addprefix --tie ,$(RESET_CAPTURE_TIES))

.PHONY: reset_outputs reset_outputs_routed reset_outputs_bad reset_outputs_routed_bad
reset_outputs: eco_outputs_synth
	$(call run_check,$(RESET_OUTPUTS_DIR)/synth.rpt,$(call reset_outputs,$(OUT_ECO_DIR)/syn/dia.synth.v))

# The routed netlist of the layout in PNR_DIR, one of the own scripts of
# the delivered layout's sign-off.
reset_outputs_routed:
	$(call run_check,$(RESET_OUTPUTS_DIR)/routed.rpt,$(call reset_outputs,$(PNR_DIR)/6_final.v))

# The APB bridge change let one fall of rst_n reach apb_pslverr and every
# bit of apb_prdata, and one fall of apb_presetn both apb_pready and
# apb_pslverr, so the check must fail on its netlists for both.
define reset_outputs_bad_run
	@mkdir -p $(RESET_OUTPUTS_DIR)
	@if $(call reset_outputs,$(1)) > $(2) 2>&1; then cat $(2); echo "FAIL reset_outputs_bad: the check passed $(1)"; exit 1; fi
	@grep -h "^FAIL reset_outputs: .*apb_presetn reaches 2 apb outputs; rst_n reaches 33 apb outputs" $(2) || \
	  { cat $(2); echo "FAIL reset_outputs_bad: $(1) rejected, but not for the APB outputs"; exit 1; }
endef

reset_outputs_bad: eco_apb_synth
	$(call reset_outputs_bad_run,$(APB_ECO_DIR)/syn/dia.synth.v,$(RESET_OUTPUTS_DIR)/bad_synth.rpt)

reset_outputs_routed_bad:
	$(call reset_outputs_bad_run,$(APB_ECO_PNR)/6_final.v,$(RESET_OUTPUTS_DIR)/bad_routed.rpt)
