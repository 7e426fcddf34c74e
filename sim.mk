# NETLIST SIMULATION
# The chain tables and the DEF must come from the layout run that wrote the
# netlist.
NETLIST ?= $(PNR_DIR)/6_final.v
NETLIST_DEF ?= $(basename $(NETLIST)).def
SCAN_SUMMARY ?= $(PNR_DIR)/scan_summary.tsv
SCAN_CHAINS ?= $(PNR_DIR)/scan_chains.tsv
GLS_DIR := build/gls
GLS_RUN_DIR = $(GLS_DIR)/$(notdir $(basename $(NETLIST)))
GLS_SEED ?= 1

# CELL MODELS
# The kit models its RVT cells only. LVT and SLVT cells have the same
# function, so their models are copies with the name suffix changed, written
# at run time outside the repository.
KIT_MODEL_DIR := $(ASAP7_DIR)/verilog/stdcell
KIT_MODELS := $(wildcard $(KIT_MODEL_DIR)/asap7sc7p5t_*_RVT_TT_*.v)
VT_MODELS := $(foreach vt,L SL,$(patsubst $(KIT_MODEL_DIR)/%,$(GLS_DIR)/models/$(vt)/%,$(KIT_MODELS)))
MACRO_MODELS := rtl/models/fakeram_256x128.v rtl/models/fakeregfile_128x64.v
CELL_MODELS = $(KIT_MODELS) $(VT_MODELS) $(MACRO_MODELS)

$(GLS_DIR)/models/L/%: $(KIT_MODEL_DIR)/%
	@mkdir -p $(@D)
	sed -e 's/_ASAP7_75t_R\b/_ASAP7_75t_L/g' $< > $@

$(GLS_DIR)/models/SL/%: $(KIT_MODEL_DIR)/%
	@mkdir -p $(@D)
	sed -e 's/_ASAP7_75t_R\b/_ASAP7_75t_SL/g' $< > $@

# RUNS
# A missing netlist, table, model or tool fails the target before the run.
define require_inputs
	@test -n "$(KIT_MODELS)" || { echo "missing input: no cell models in $(KIT_MODEL_DIR)"; exit 1; }
	@for file in $(1) $(MACRO_MODELS); do test -f $$file || { echo "missing input: $$file"; exit 1; }; done
	@for tool in $(SIMULATOR) python3; do command -v $$tool > /dev/null || { echo "missing tool: $$tool"; exit 1; }; done
endef

BENCH_LINES := ^chain \|^scan\|^netlist\|^reset wake\|^first\|^second\|^traffic\|^bist\|^summary\|^ERROR test\|^ERROR scan\|PASS\|FAIL

# Arguments: run folder, bench top, sources after the models, plusargs,
# include folder. The run leaves its exit code in the folder's status file.
define run_bench
	@rm -rf $(1)
	@mkdir -p $(1)
	@printf '%s\n' $(abspath $(CELL_MODELS) $(3)) > $(1)/files.f
	@echo "simulating $(2) on $(firstword $(3))"
	@start=$$(date +%s); cd $(1) && { $(call netlist_sim,$(2),$(5)) $(4) > sim.log 2>&1; echo $$? > status; }; \
	  grep -h "$(BENCH_LINES)" sim.log; \
	  echo "$(2): exit code $$(cat status) after $$(($$(date +%s) - start)) s"
endef

define require_pass
	@test "$$(cat $(1)/status)" = 0 && grep -q "^$(2) PASS" $(1)/sim.log || { echo "$(notdir $(1)) failed, see $(1)/sim.log"; exit 1; }
endef

# SCAN SHIFT
.PHONY: scan_sim scan_sim_bad
scan_sim: $(VT_MODELS)
	$(call require_inputs,$(NETLIST) $(SCAN_SUMMARY) $(SCAN_CHAINS))
	$(call run_bench,$(GLS_RUN_DIR)/scan,dia_scan_tb,$(NETLIST) tb/dia_scan_tb.sv,+summary=$(abspath $(SCAN_SUMMARY)) +chains=$(abspath $(SCAN_CHAINS)) +seed=$(GLS_SEED),$(GLS_RUN_DIR)/scan)
	$(call require_pass,$(GLS_RUN_DIR)/scan,SCAN)

# The bench must fail on a copy of the netlist in which one flop takes its
# scan input from a constant.
SCAN_BAD_CHAIN ?= 7
SCAN_BAD_POSITION ?= 300

scan_sim_bad: $(VT_MODELS)
	$(call require_inputs,$(NETLIST) $(SCAN_SUMMARY) $(SCAN_CHAINS))
	@mkdir -p $(GLS_RUN_DIR)
	python3 tb/netlist_tables.py break-chain --netlist $(NETLIST) --chains $(SCAN_CHAINS) \
	  --chain $(SCAN_BAD_CHAIN) --position $(SCAN_BAD_POSITION) --output $(GLS_RUN_DIR)/broken_chain.v
	$(call run_bench,$(GLS_RUN_DIR)/scan_bad,dia_scan_tb,$(GLS_RUN_DIR)/broken_chain.v tb/dia_scan_tb.sv,+summary=$(abspath $(SCAN_SUMMARY)) +chains=$(abspath $(SCAN_CHAINS)) +seed=$(GLS_SEED),$(GLS_RUN_DIR)/scan_bad)
	@if test "$$(cat $(GLS_RUN_DIR)/scan_bad/status)" = 0; then echo "the scan simulation passed a broken chain"; exit 1; fi
	@grep -q "^chain *$(SCAN_BAD_CHAIN) .*FAIL$$" $(GLS_RUN_DIR)/scan_bad/sim.log || { echo "the broken chain $(SCAN_BAD_CHAIN) was not the one reported"; exit 1; }
	@echo "the scan simulation rejected the broken chain $(SCAN_BAD_CHAIN)"

# The bench must also fail on a copy in which one clock gate that synthesis
# inferred takes its test enable from a constant 0, and name exactly the
# chains that hold the flops behind that gate. A dollar sign in the gate's
# name is written twice here and on the command line.
SCAN_BAD_GATE ?= u_tracker.clockgate$$_12

.PHONY: scan_sim_gate_bad
scan_sim_gate_bad: $(VT_MODELS)
	$(call require_inputs,$(NETLIST) $(SCAN_SUMMARY) $(SCAN_CHAINS))
	@mkdir -p $(GLS_RUN_DIR)
	python3 tb/netlist_tables.py tie-gate-test-enable --netlist $(NETLIST) --chains $(SCAN_CHAINS) \
	  --instance '$(SCAN_BAD_GATE)' --output $(GLS_RUN_DIR)/tied_gate.v --chain-list $(GLS_RUN_DIR)/tied_gate.chains \
	  $(CELL_MODELS)
	$(call run_bench,$(GLS_RUN_DIR)/scan_gate_bad,dia_scan_tb,$(GLS_RUN_DIR)/tied_gate.v tb/dia_scan_tb.sv,+summary=$(abspath $(SCAN_SUMMARY)) +chains=$(abspath $(SCAN_CHAINS)) +seed=$(GLS_SEED),$(GLS_RUN_DIR)/scan_gate_bad)
	@if test "$$(cat $(GLS_RUN_DIR)/scan_gate_bad/status)" = 0; then echo "the scan simulation passed a clock gate with its test enable tied low"; exit 1; fi
	@expected=$$(sort -n $(GLS_RUN_DIR)/tied_gate.chains | tr '\n' ' '); \
	  failed=$$(sed -n 's/^chain *\([0-9]*\) .*FAIL$$/\1/p' $(GLS_RUN_DIR)/scan_gate_bad/sim.log | sort -n | tr '\n' ' '); \
	  test -n "$$expected" && test "$$failed" = "$$expected" || \
	  { echo "the failed chains ($$failed) are not the chains of the gate's flops ($$expected)"; exit 1; }; \
	  echo 'the scan simulation rejected the tied test enable of $(SCAN_BAD_GATE) on chain(s)' $$expected

# REGION TABLES
# The region is every instance on the switched supply in the DEF. The tables
# name its driven nets, its flops and macros, and every always-on flop.
REGION_TABLES := $(GLS_RUN_DIR)/tables/dia_region.svh

$(REGION_TABLES): tb/netlist_tables.py $(VT_MODELS) FORCE
	$(call require_inputs,$(NETLIST) $(NETLIST_DEF))
	@mkdir -p $(@D)
	@python3 tb/netlist_tables.py region --netlist $(NETLIST) --def $(NETLIST_DEF) --output $@ \
	  $(CELL_MODELS) > $(@D)/tables.log 2>&1 || { cat $(@D)/tables.log; exit 1; }
	@cat $(@D)/tables.log

# POWER SEQUENCE
# Once from the unknown state of power-up, and once from random bits shifted
# into the chains, where only the region can leave an always-on flop unknown.
.PHONY: power_sim power_sim_unknown power_sim_preload bist_sim
power_sim: power_sim_unknown power_sim_preload

power_sim_unknown: $(VT_MODELS) $(REGION_TABLES)
	$(call run_bench,$(GLS_RUN_DIR)/power,dia_power_tb,$(NETLIST) tb/dia_power_tb.sv,+test=power +seed=$(GLS_SEED),$(dir $(REGION_TABLES)))
	$(call require_pass,$(GLS_RUN_DIR)/power,POWER)

power_sim_preload: $(VT_MODELS) $(REGION_TABLES)
	$(call run_bench,$(GLS_RUN_DIR)/power_preload,dia_power_tb,$(NETLIST) tb/dia_power_tb.sv,+test=power +preload +seed=$(GLS_SEED),$(dir $(REGION_TABLES)))
	$(call require_pass,$(GLS_RUN_DIR)/power_preload,POWER)

# The bench must see X leave the region when the clamps are held open while
# the region is off.
.PHONY: power_sim_bad
power_sim_bad: $(VT_MODELS) $(REGION_TABLES)
	$(call run_bench,$(GLS_RUN_DIR)/power_bad,dia_power_tb,$(NETLIST) tb/dia_power_tb.sv,+test=power +preload +open_clamps +seed=$(GLS_SEED),$(dir $(REGION_TABLES)))
	@if test "$$(cat $(GLS_RUN_DIR)/power_bad/status)" = 0; then echo "the power simulation passed open clamps"; exit 1; fi
	@grep -q "^ERROR test=power .* always-on flop .* went unknown" $(GLS_RUN_DIR)/power_bad/sim.log || { echo "no unknown always-on flop was reported with the clamps open"; exit 1; }
	@echo "the power simulation rejected the open clamps"

# MEMORY TEST
bist_sim: $(VT_MODELS) $(REGION_TABLES)
	$(call run_bench,$(GLS_RUN_DIR)/bist,dia_power_tb,$(NETLIST) tb/dia_power_tb.sv,+test=bist +seed=$(GLS_SEED),$(dir $(REGION_TABLES)))
	$(call require_pass,$(GLS_RUN_DIR)/bist,POWER)

# The memory test must fail on a copy of the netlist in which one write-data
# input of a tag SRAM is stuck at 0.
BIST_BAD_MACRO ?= u_dir.u_bank_2.u_tag_sram.u_macro
BIST_BAD_PIN ?= wd_in
BIST_BAD_BIT ?= 5

.PHONY: bist_sim_bad
bist_sim_bad: $(VT_MODELS) $(REGION_TABLES)
	@mkdir -p $(GLS_RUN_DIR)
	python3 tb/netlist_tables.py stuck-input --netlist $(NETLIST) --instance $(BIST_BAD_MACRO) \
	  --pin $(BIST_BAD_PIN) --bit $(BIST_BAD_BIT) --output $(GLS_RUN_DIR)/stuck_memory_input.v
	$(call run_bench,$(GLS_RUN_DIR)/bist_bad,dia_power_tb,$(GLS_RUN_DIR)/stuck_memory_input.v tb/dia_power_tb.sv,+test=bist +seed=$(GLS_SEED),$(dir $(REGION_TABLES)))
	@if test "$$(cat $(GLS_RUN_DIR)/bist_bad/status)" = 0; then echo "the memory test passed a stuck write-data input"; exit 1; fi
	@grep -q "^ERROR test=bist .*BIST reads .* none failed" $(GLS_RUN_DIR)/bist_bad/sim.log || { echo "the memory test's failure was not reported"; exit 1; }
	@echo "the memory test rejected the stuck input $(BIST_BAD_MACRO)/$(BIST_BAD_PIN)[$(BIST_BAD_BIT)]"

# MEMORY TEST FAULTS
# Each case plants one fault in one macro of the RTL and runs the memory test
# from the APB. A case is named fault/engine/half, the half being tag or
# sharer for engines 0 to 3 and low or high for engines 4 and 5. The fault
# none is the clean run. BIST_FAULTS_RTL points the runs at another copy of
# the RTL, such as a mutant.
BIST_FAULTS_DIR ?= build/bist_faults/run
BIST_FAULTS_RTL ?= $(RTL_FILES)
BIST_FAULTS_TIMEOUT := 120
BIST_FAULTS_CASES := none/0/tag \
  rdata0/1/tag rdata0/4/low rdata1/2/sharer rdata1/5/high \
  wdata0/0/tag wdata0/4/high wdata1/3/sharer wdata1/5/low \
  address0/1/sharer address0/4/low address1/2/tag address1/5/high \
  cell0/3/tag cell0/4/high cell1/0/sharer cell1/5/low \
  rise/1/tag rise/4/low fall/2/sharer fall/5/high \
  coupling/3/tag coupling/4/high

# A bad case expects the wrong engine, or a clean result from a fault.
BIST_FAULTS_BAD_CASES := rdata0/1/tag:2 wdata1/4/low:none none/0/tag:3
BIST_FAULTS_BAD_DIR ?= build/bist_faults/bad

# Arguments: run folder. Runs the case in the shell variable item, with the
# plusargs in extra, and prints its line, which ends in PASS only when the
# bench passed and exited cleanly.
define bist_fault_case
fault=$$(echo $$item | cut -d/ -f1); engine=$$(echo $$item | cut -d/ -f2); half=$$(echo $$item | cut -d/ -f3); \
name=$$fault.$$engine.$$half; run=$(1)/$$name; \
mkdir -p $$run && cp $(1)/files.f $$run/ && \
(cd $$run && timeout $(BIST_FAULTS_TIMEOUT) $(call netlist_sim,dia_bist_faults_tb,tb) \
  +case=$$name +fault=$$fault +engine=$$engine +half=$$half $$extra > sim.log 2>&1; echo $$? > status); \
line=$$(grep -ho "case $$name: .*" $$run/sim.log | head -1); \
if test "$$(cat $$run/status)" = 0 && echo "$$line" | grep -q "PASS$$"; then verdict=PASS; echo "$$line"; \
else verdict=FAIL; echo "$${line:-case $$name: FAIL, no verdict}, exit code $$(cat $$run/status), see $$run/sim.log"; fi
endef

# Arguments: run folder, RTL files.
define bist_fault_inputs
@test -n "$(KIT_MODELS)" && test -n "$(2)" || { echo "FAIL bist_faults: no cell models in $(KIT_MODEL_DIR) or no RTL files"; exit 1; }
@for file in $(MACRO_MODELS) $(2) tb/dia_bist_faults_tb.sv; do test -f $$file || { echo "FAIL bist_faults: missing $$file"; exit 1; }; done
@command -v $(SIMULATOR) > /dev/null || { echo "FAIL bist_faults: missing simulator $(SIMULATOR)"; exit 1; }
@rm -rf $(1)
@mkdir -p $(1)
@printf '%s\n' $(abspath $(KIT_MODELS) $(MACRO_MODELS) $(2) tb/dia_bist_faults_tb.sv) > $(1)/files.f
endef

.PHONY: bist_faults bist_faults_bad
bist_faults: GLS_THREADS := 2
bist_faults:
	$(call bist_fault_inputs,$(BIST_FAULTS_DIR),$(BIST_FAULTS_RTL))
	@extra=; for item in $(BIST_FAULTS_CASES); do \
	  $(call bist_fault_case,$(BIST_FAULTS_DIR)); \
	done | tee $(BIST_FAULTS_DIR)/cases.txt; \
	total=$$(grep -c "^case " $(BIST_FAULTS_DIR)/cases.txt); failed=$$(grep -c "FAIL" $(BIST_FAULTS_DIR)/cases.txt); \
	if test $$failed = 0 && test $$total = $(words $(BIST_FAULTS_CASES)); then \
	  echo "bist_faults: all $$total cases gave the expected flags" | tee -a $(BIST_FAULTS_DIR)/cases.txt; \
	else echo "FAIL bist_faults: $$failed of $(words $(BIST_FAULTS_CASES)) cases failed" | tee -a $(BIST_FAULTS_DIR)/cases.txt; exit 1; fi

bist_faults_bad: GLS_THREADS := 2
bist_faults_bad:
	$(call bist_fault_inputs,$(BIST_FAULTS_BAD_DIR),$(BIST_FAULTS_RTL))
	@for bad in $(BIST_FAULTS_BAD_CASES); do \
	  item=$${bad%:*}; extra=+expect=$${bad##*:}; \
	  $(call bist_fault_case,$(BIST_FAULTS_BAD_DIR)); \
	  if test $$verdict = PASS; then echo "the fault runs passed $$item with $$extra"; exit 1; fi; \
	  grep -q "case $$name: .*FAIL" $$run/sim.log || { echo "$$item with $$extra failed without the bench's verdict"; exit 1; }; \
	done
	@echo "the fault runs rejected all $(words $(BIST_FAULTS_BAD_CASES)) bad expectations"
