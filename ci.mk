CI_DIR := build/ci
CI_THREADS ?= 8
CI_STEPS := tools views function eco_function synth flow gate_bad upf_bad equivalence early floorplan checks

# CONTINUOUS INTEGRATION
# Every step runs, also after an earlier one failed, so that one run reports
# all of them. The target fails when any step failed.
.PHONY: ci
ci:
	@mkdir -p $(CI_DIR)
	@rm -f $(CI_DIR)/summary.txt
	@for step in $(CI_STEPS); do \
	  echo "=== $$step"; \
	  start=$$(date +%s); \
	  if $(MAKE) --no-print-directory ci_$$step; then result=PASS; else result=FAIL; fi; \
	  printf '%-10s %s %6d s\n' $$step $$result $$(($$(date +%s) - start)) >> $(CI_DIR)/summary.txt; \
	done
	@echo "=== summary"
	@cat $(CI_DIR)/summary.txt
	@passed=$$(grep -c ' PASS ' $(CI_DIR)/summary.txt); failed=$$(grep -c ' FAIL ' $(CI_DIR)/summary.txt); \
	  echo "$$passed passed, $$failed failed"; test $$failed -eq 0

# SIGN-OFF RUNS
# With --only or --early the best verdict is PARTIAL. The run passes only
# with that verdict on its last line and in its report.
VERDICT = python3 -c 'import json, sys; report = json.load(open(sys.argv[1])); failed = [name for name, check in report["checks"].items() if check["status"] in ("fail", "error")]; print("verdict", report["verdict"] + ", failed:", " ".join(failed) or "none"); sys.exit(report["verdict"] != "PARTIAL")'

# Arguments: run name, flags, configuration (signoff/dia.toml by default).
define signoff_run
	@mkdir -p $(CI_DIR)
	@status=0; signoff run $(or $(3),signoff/dia.toml) $(2) --out build/signoff/$(1) -j $(CI_THREADS) > $(CI_DIR)/$(1).log 2>&1 || status=$$?; \
	  cat $(CI_DIR)/$(1).log; \
	  tail -n 1 $(CI_DIR)/$(1).log | grep -q "^SIGNOFF PARTIAL" || status=1; \
	  $(VERDICT) build/signoff/$(1)/report.json || status=1; \
	  exit $$status
endef

# STEPS
.PHONY: $(addprefix ci_,$(CI_STEPS))
ci_tools:
	@for tool in $(SYNTHESIS) $(ROUTER) $(EQUIVALENCE) $(OPENROAD) signoff verilator yosys python3 $(TCLSH); do \
	  command -v $$tool > /dev/null || { echo "missing tool: $$tool"; exit 1; }; \
	  echo "$$tool: $$(command -v $$tool)"; \
	done

ci_views:
	python3 scripts/macro_views.py --out build/views

CI_FUNCTION_CHECKS := lock,design,bench,coverage,mutants

ci_function:
	$(call signoff_run,ci_function,--only $(CI_FUNCTION_CHECKS))

# The delivered change order's patched design and bench, built by make.
ci_eco_function:
	@$(MAKE) --no-print-directory eco_outputs_sources
	$(call signoff_run,ci_eco_function,--only lock$(comma)design$(comma)bench,signoff/dia_eco.toml)

ci_synth: synth

ci_flow:
	@$(MAKE) --no-print-directory stitch
	@cat $(PNR_DIR)/2_place.gate.rpt
	@$(MAKE) --no-print-directory gate

ci_gate_bad: gate_bad

ci_upf_bad: upf_bad

ci_equivalence: equivalence

ci_early:
	@$(MAKE) --no-print-directory place
	$(call signoff_run,ci_early,--early $(PNR_DIR)/3_detail_place.def)

ci_floorplan:
	@$(MAKE) --no-print-directory check_floorplan check_floorplan_bad

# The project's own figure, latency, wake, memory-fault, reset capture,
# reset output and APB reset checks, on the placed design, the synthesized
# netlists and the RTL, each with its bad inputs.
ci_checks:
	@$(MAKE) --no-print-directory place
	@$(MAKE) --no-print-directory check_figures FIGURES_DEF=$(PNR_DIR)/3_detail_place.def
	@$(MAKE) --no-print-directory check_figures_bad check_latency check_latency_bad bumps_check
	@$(MAKE) --no-print-directory wake_sim wake_sim_bad bist_faults bist_faults_bad
	@$(MAKE) --no-print-directory reset_capture reset_capture_bad reset_outputs reset_outputs_bad eco_apb_bench eco_apb_bench_bad

# GATE
# The gate runs at the end of global placement, and here again on the
# stitched design.
.PHONY: gate gate_bad
gate: $(PNR_DIR)/2_stitch.odb
	@GATE_DB=$< $(ROUTER_RUN) flow/dia/gate.tcl > $(PNR_DIR)/2_stitch.gate.log 2>&1 || { tail -12 $(PNR_DIR)/2_stitch.gate.log; exit 1; }
	@cat $(PNR_DIR)/2_stitch.gate.rpt

# The gate must reject each bad input with a failure of the gate named
# second. The databases are copies of the global placement with one fault.
GATE_BAD_DIR := $(CI_DIR)/gate_bad

define gate_rejects
	@mkdir -p $(GATE_BAD_DIR)/$(1)
	@if $(3) GATE_REPORT=$(GATE_BAD_DIR)/$(1)/gate.rpt $(ROUTER_RUN) flow/dia/gate.tcl > $(GATE_BAD_DIR)/$(1)/gate.log 2>&1; then \
	  cat $(GATE_BAD_DIR)/$(1)/gate.rpt; echo "the gate passed $(1)"; exit 1; fi
	@grep -h "^FAIL $(2):" $(GATE_BAD_DIR)/$(1)/gate.rpt || { tail -8 $(GATE_BAD_DIR)/$(1)/gate.log; echo "the $(2) gate did not reject $(1)"; exit 1; }
endef

define damaged_copy
	@mkdir -p $(GATE_BAD_DIR)/$(1)
	@GATE_SOURCE=$(PNR_DIR)/2_place.odb GATE_DB=$(GATE_BAD_DIR)/$(1)/2_place.odb $(ROUTER_RUN) tests/cases/gate_$(1).tcl > $(GATE_BAD_DIR)/$(1)/copy.log 2>&1 || \
	  { tail -8 $(GATE_BAD_DIR)/$(1)/copy.log; exit 1; }
endef

gate_bad: $(PNR_DIR)/2_place.odb
	@rm -rf $(GATE_BAD_DIR)
	$(call gate_rejects,unmatched,constraints,PNR_SDC=tests/cases/gate_unmatched.sdc GATE_DB=$<)
	$(call gate_rejects,unmatched_mode,constraints,GATE_MODE_SDCS=tests/cases/gate_unmatched.sdc GATE_DB=$<)
	$(call gate_rejects,unconstrained,endpoints,PNR_SDC=tests/cases/gate_unconstrained.sdc GATE_DB=$<)
	$(call gate_rejects,unconstrained_shift,endpoints,GATE_MODE_SDCS=tests/cases/gate_unconstrained_shift.sdc GATE_DB=$<)
	$(call damaged_copy,macro_off_grid)
	$(call gate_rejects,macro_off_grid,macros,GATE_DB=$(GATE_BAD_DIR)/macro_off_grid/2_place.odb)
	$(call damaged_copy,supply_open)
	$(call gate_rejects,supply_open,supply,GATE_DB=$(GATE_BAD_DIR)/supply_open/2_place.odb)
	@echo "the gate rejected all six bad inputs"

# POWER INTENT
# The floorplan stage must stop on power intent that does not match its
# fence: the clamps put in the switched domain, the switched domain on the
# always-on supply, and a file that is missing. Each case runs the stage
# alone in a folder of its own.
UPF_BAD_DIR := $(CI_DIR)/upf_bad

define upf_rejects
	@mkdir -p $(UPF_BAD_DIR)/$(1)
	@if PNR_STEP=floorplan PNR_BUILD=$(UPF_BAD_DIR)/$(1) PNR_UPF=tests/cases/upf_$(1).upf \
	  $(ROUTER_RUN) flow/dia/floorplan.tcl > $(UPF_BAD_DIR)/$(1)/floorplan.log 2>&1; then \
	  echo "the floorplan passed upf_$(1)"; exit 1; fi
	@grep -h "^FAIL upf: $(2)" $(UPF_BAD_DIR)/$(1)/floorplan.log || \
	  { tail -8 $(UPF_BAD_DIR)/$(1)/floorplan.log; echo "the floorplan did not reject upf_$(1) for its fault"; exit 1; }
endef

.PHONY: upf_bad
upf_bad:
	@rm -rf $(UPF_BAD_DIR)
	$(call upf_rejects,wrong_element,u_clamp.* is in PD_DIR but not fenced)
	$(call upf_rejects,wrong_supply,PD_DIR has the primary supply VDD/VSS)
	$(call upf_rejects,missing,cannot read)
	@echo "the floorplan rejected all three bad power intents"
