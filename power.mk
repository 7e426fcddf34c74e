# POWER SPLIT
# Power of a routed layout for one workload, by group and by unit, at the
# typical corner in func_on, on the extracted parasitics and the activity
# of the workload simulated on the routed netlist. POWER_LAYOUT names a
# build folder laid out as build/ is (pnr/, signoff/dia/parasitics/, views/,
# syn/), so that the same commands measure an older release's build.
POWER_LAYOUT ?= build
POWER_NETLIST ?= $(POWER_LAYOUT)/pnr/6_final.v
POWER_DEF ?= $(POWER_LAYOUT)/pnr/6_final.def
POWER_SPEF ?= $(POWER_LAYOUT)/signoff/dia/parasitics/TT.spef
POWER_VIEWS ?= $(POWER_LAYOUT)/views
POWER_SYNTH_NETLIST ?= $(POWER_LAYOUT)/syn/dia.synth.v
POWER_SDC ?= constraints/dia_func_on.sdc
POWER_DIR ?= build/power
POWER_THREADS ?= 4
POWER_WORKLOAD ?= peak

# WORKLOADS
# Each names its bench, plusargs, verdict word and the start of its window;
# the window ends with the run. peak and sustained are the locked bench's
# runs, counted whole as sign-off counts test=peak. idle measures only the
# window that its bench opens after the wake.
POWER_WORKLOADS := peak sustained idle
POWER_IDLE_FROM_NS ?= 1000
POWER_IDLE_CYCLES ?= 2500

POWER_TOP_peak := dia_tb
POWER_BENCH_peak := $(BENCH_FILE)
POWER_ARGS_peak := +test=peak
POWER_FROM_NS_peak := 0
POWER_VERDICT_peak := BENCH

POWER_TOP_sustained := dia_tb
POWER_BENCH_sustained := $(BENCH_FILE)
POWER_ARGS_sustained := +test=sustained
POWER_FROM_NS_sustained := 0
POWER_VERDICT_sustained := BENCH

POWER_TOP_idle := dia_idle_tb
POWER_BENCH_idle := tb/dia_idle_tb.sv
POWER_ARGS_idle = +idle_from_ns=$(POWER_IDLE_FROM_NS) +idle_cycles=$(POWER_IDLE_CYCLES)
POWER_FROM_NS_idle = $(POWER_IDLE_FROM_NS)
POWER_VERDICT_idle := IDLE

POWER_W = $(POWER_WORKLOAD)
POWER_RUN_DIR = $(GLS_DIR)/power_$(POWER_W)
POWER_OUT = $(POWER_DIR)/$(POWER_W)
POWER_FROM_PS = $(shell awk 'BEGIN { printf "%d", $(POWER_FROM_NS_$(POWER_W)) * 1000 + 0.5 }')

.PHONY: power_activity power_split power_baseline power_enables power_idle_bad
.PHONY: $(addprefix power_split_,$(POWER_WORKLOADS))

# The workload on the routed netlist, with the activity of its nets from the
# window's start to the end of the run.
power_activity: $(VT_MODELS)
	@test -n "$(POWER_TOP_$(POWER_W))" || { echo "unknown POWER_WORKLOAD '$(POWER_W)': one of $(POWER_WORKLOADS)"; exit 1; }
	$(call require_inputs,$(POWER_NETLIST) $(POWER_BENCH_$(POWER_W)))
	$(call run_bench,$(POWER_RUN_DIR),$(POWER_TOP_$(POWER_W)),$(POWER_NETLIST) $(POWER_BENCH_$(POWER_W)),$(call netlist_activity,activity.saif,$(POWER_TOP_$(POWER_W)).dut,$(POWER_FROM_PS)) $(POWER_ARGS_$(POWER_W)),tb)
	$(call require_pass,$(POWER_RUN_DIR),$(POWER_VERDICT_$(POWER_W)))
	@mkdir -p $(POWER_OUT)
	python3 scripts/power_split.py activity --saif $(POWER_RUN_DIR)/activity.saif --scope $(POWER_TOP_$(POWER_W))/dut \
	  --from-ns $(POWER_FROM_NS_$(POWER_W)) --bench-log $(POWER_RUN_DIR)/sim.log --out $(POWER_OUT)/activity.tsv

# Power of every instance, then the tables by group and by unit.
power_split: power_activity
	@for file in $(POWER_DEF) $(POWER_SPEF) $(POWER_SDC) $(POWER_VIEWS)/fakeram_256x128.lib $(POWER_VIEWS)/fakeregfile_128x64.lib; do \
	  test -f $$file || { echo "missing input: $$file"; exit 1; }; done
	@echo "power of $(POWER_DEF) for $(POWER_W)"
	@POWER_DEF=$(abspath $(POWER_DEF)) POWER_SPEF=$(abspath $(POWER_SPEF)) POWER_SDC=$(abspath $(POWER_SDC)) \
	  POWER_VIEWS=$(abspath $(POWER_VIEWS)) POWER_ACTIVITY=$(abspath $(POWER_OUT)/activity.tsv) \
	  POWER_OUT=$(abspath $(POWER_OUT)) POWER_THREADS=$(POWER_THREADS) \
	  $(OPENROAD) -exit scripts/power_split.tcl > $(POWER_OUT)/power_split.log 2>&1 || \
	  { grep -h "FAIL\|Error" $(POWER_OUT)/power_split.log; tail -5 $(POWER_OUT)/power_split.log; exit 1; }
	@grep -h "^activity:\|^coverage:\|^pins not" $(POWER_OUT)/power_split.log
	python3 scripts/power_split.py split --instances $(POWER_OUT)/instances.tsv --design $(POWER_OUT)/design.json \
	  --meta $(POWER_OUT)/meta.json --def $(POWER_DEF) --netlist $(POWER_NETLIST) --workload $(POWER_W) \
	  --out $(POWER_OUT)/power_split

$(addprefix power_split_,$(POWER_WORKLOADS)): power_split_%:
	@$(MAKE) --no-print-directory power_split POWER_WORKLOAD=$*

# All three workloads one after another, and the table of the record.
power_baseline:
	@for workload in $(POWER_WORKLOADS); do \
	  $(MAKE) --no-print-directory power_split POWER_WORKLOAD=$$workload || exit 1; \
	done
	python3 scripts/power_split.py combine --out $(POWER_DIR)/power_baseline.tsv \
	  $(foreach w,$(POWER_WORKLOADS),$(POWER_DIR)/$(w)/power_split.tsv)

# ENABLE COUNTS
# Flops that an enable holds, the hold multiplexers, and bits per enable,
# by unit, traced through the cells of the synthesized netlist.
power_enables:
	@test -f $(POWER_SYNTH_NETLIST) || { echo "missing input: $(POWER_SYNTH_NETLIST)"; exit 1; }
	@mkdir -p $(POWER_DIR)
	python3 scripts/power_enables.py --netlist $(POWER_SYNTH_NETLIST) --out $(POWER_DIR)/enables

# IDLE BENCH ON BAD INPUTS
# With pm_sleep_req held high the block sends its invalidate-all from OFF
# and never wakes; with eg_ready held low the invalidate-all never leaves.
# The bench must fail on both, naming the wake.
POWER_IDLE_BAD_CASES := hold_sleep_req:did.not.wake stall_egress:no.invalidate-all.left

power_idle_bad: $(VT_MODELS)
	$(call require_inputs,$(POWER_NETLIST) tb/dia_idle_tb.sv)
	@for case in $(POWER_IDLE_BAD_CASES); do \
	  arg=$${case%%:*}; words=$${case#*:}; dir=$(GLS_DIR)/power_idle_bad_$$arg; \
	  rm -rf $$dir; mkdir -p $$dir; \
	  printf '%s\n' $(abspath $(CELL_MODELS) $(POWER_NETLIST) tb/dia_idle_tb.sv) > $$dir/files.f; \
	  (cd $$dir && $(call netlist_sim,dia_idle_tb,tb) +$$arg > sim.log 2>&1; echo $$? > status); \
	  grep -h "^ERROR\|^IDLE" $$dir/sim.log; \
	  if grep -q "^IDLE PASS" $$dir/sim.log; then echo "the idle bench passed with +$$arg"; exit 1; fi; \
	  grep -q "^IDLE FAIL" $$dir/sim.log || { echo "the idle bench gave no verdict with +$$arg, see $$dir/sim.log"; exit 1; }; \
	  grep -q "^ERROR idle .*$$(echo $$words | tr . ' ')" $$dir/sim.log || { echo "the idle bench failed with +$$arg for another reason"; exit 1; }; \
	done
	@echo "the idle bench rejected both bad inputs: $(POWER_IDLE_BAD_CASES)"
