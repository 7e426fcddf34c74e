# TOOLS
SYNTHESIS ?= gatesyn
ROUTER ?= laypnr
SIMULATOR ?= poppy
EQUIVALENCE ?= eqcheck
TCLSH ?= tclsh

# KIT
ASAP7_DIR ?= $(FLOW_HOME)/platforms/asap7
ASAP7_LIB_DIR ?= $(ASAP7_DIR)/lib/NLDM
ASAP7_SS_LIBS := $(foreach vt,RVT LVT SLVT,$(foreach group,SEQ INVBUF SIMPLE AO OA,\
  $(wildcard $(ASAP7_LIB_DIR)/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*.lib*)))
ASAP7_MACRO_LIBS := $(ASAP7_LIB_DIR)/fakeram_256x128.lib $(ASAP7_LIB_DIR)/fakeregfile_128x64.lib

# DESIGN FILES
# The change order's copy of the design names its patched sources in a file
# of its own (DESIGN_JSON=eco/design.json).
DESIGN_JSON ?= design.json
design_field = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[2])).get(sys.argv[1]) or []))' $(1) $(DESIGN_JSON) 2>/dev/null)
RTL_FILES := $(call design_field,files)
RTL_INCLUDES := $(call design_field,inc)

# SYNTHESIS
SYNTH_DIR ?= build/syn
SYNTH_THREADS ?= 4
SYNTH_PARAMETERS ?=
SYNTH_NETLIST := $(SYNTH_DIR)/dia.synth.v

.PHONY: synth
synth: $(SYNTH_NETLIST)

# The netlist is remade when the content of an input or a setting changes,
# not its date: the stamp holds their hashes and is rewritten only then.
SYNTH_INPUTS = tools/synth.tcl $(DESIGN_JSON) $(RTL_FILES) $(wildcard constraints/*.sdc)

$(SYNTH_DIR)/synth.stamp: FORCE
	@test -n "$(RTL_FILES)" || { echo "$(DESIGN_JSON) lists no RTL files"; exit 1; }
	@mkdir -p $(SYNTH_DIR)
	@{ sha256sum $(SYNTH_INPUTS) && echo "threads=$(SYNTH_THREADS) parameters=$(SYNTH_PARAMETERS)"; } > $@.new || \
	  { rm -f $@.new; echo "missing input of $@"; exit 1; }
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(SYNTH_NETLIST): $(SYNTH_DIR)/synth.stamp
	mkdir -p $(SYNTH_DIR)
	$(SYNTHESIS) tools/synth.tcl -out $(SYNTH_DIR) -threads $(SYNTH_THREADS) \
	  $(addprefix -include ,$(RTL_INCLUDES)) $(addprefix -parameter ,$(SYNTH_PARAMETERS)) \
	  $(RTL_FILES) > $(SYNTH_DIR)/synth.log 2>&1 || { tail -20 $(SYNTH_DIR)/synth.log; exit 1; }
	@grep -h "FLOW-040" $(SYNTH_DIR)/synth.log
	@cat $(SYNTH_DIR)/dia.synth.units.txt

# EQUIVALENCE
# The checker refuses paths through links and inputs in its own folder, so it
# runs in the real build folder with its inputs in in/. The flow sets
# EQ_NETLIST to its global-placement netlist once the chains are stitched,
# since an SI pin without a driver is refused.
EQ_NETLIST ?= $(SYNTH_NETLIST)
EQ_HINTS ?= $(SYNTH_DIR)/hints
EQ_WORK := $(shell readlink -f build)/eqcheck
empty :=
space := $(empty) $(empty)
comma := ,
EQ_LIBERTY := $(subst $(space),$(comma)$(space),$(strip $(foreach lib,$(ASAP7_SS_LIBS) $(ASAP7_MACRO_LIBS),'$(lib)')))

# The project's targets ask for 'equivalence'; this tool answers it.
.PHONY: equivalence eqcheck
equivalence: eqcheck

.PHONY: eqcheck
eqcheck: $(EQ_NETLIST) tools/eqcheck/dia.yaml tools/eqcheck/drop_port.tcl
	rm -rf $(EQ_WORK)/in
	mkdir -p $(EQ_WORK)/in
	$(SYNTHESIS) ref --top dia $(addprefix --lib ,$(ASAP7_SS_LIBS) $(ASAP7_MACRO_LIBS)) \
	  $(addprefix -I ,$(RTL_INCLUDES)) $(addprefix -G ,$(SYNTH_PARAMETERS)) \
	  --remove-port scan_out --findings $(EQ_WORK)/in/ref.findings -o $(EQ_WORK)/in/ref.v \
	  $(RTL_FILES) > $(EQ_WORK)/ref.log 2>&1 || { tail -20 $(EQ_WORK)/ref.log; exit 1; }
	$(TCLSH) tools/eqcheck/drop_port.tcl scan_out $(EQ_NETLIST) $(EQ_WORK)/in/net.v
	cp -r $(EQ_HINTS) $(EQ_WORK)/in/hints
	sed -e "s|@LIBERTY@|$(EQ_LIBERTY)|" tools/eqcheck/dia.yaml > $(EQ_WORK)/job.yaml
	cd $(EQ_WORK) && $(EQUIVALENCE) --config job.yaml > run.log 2>&1; status=$$?; \
	  grep -h "Verdict" run.log; exit $$status

# EQUIVALENCE OF A WRONG NETLIST
# The same job runs in a folder of its own on a copy of EQ_NETLIST in which
# one inferred clock gate takes its enable through an inverter. Only the
# checker's exit code 1 with a NOT-EQUIVALENT verdict in its report passes,
# so a run that ends without an answer, or never starts, fails the target.
EQ_BAD_WORK := $(shell readlink -f build)/eqcheck_gate_bad
EQ_BAD_GATE ?= u_tracker.clockgate$$_12
EQ_BAD_INVERTER ?= INVx1_ASAP7_75t_R

.PHONY: eqcheck_gate_bad
eqcheck_gate_bad: $(EQ_NETLIST)
	rm -rf $(EQ_BAD_WORK)
	mkdir -p $(EQ_BAD_WORK)/edit
	python3 tb/netlist_tables.py invert-gate-enable --netlist $(EQ_NETLIST) --instance '$(EQ_BAD_GATE)' \
	  --inverter $(EQ_BAD_INVERTER) --output $(EQ_BAD_WORK)/edit/inverted_enable.v
	$(MAKE) --no-print-directory eqcheck EQ_NETLIST=$(EQ_BAD_WORK)/edit/inverted_enable.v EQ_WORK=$(EQ_BAD_WORK) \
	  > $(EQ_BAD_WORK)/make.log 2>&1 || true
	@grep -h "Found difference\|Verdict" $(EQ_BAD_WORK)/run.log || { tail -20 $(EQ_BAD_WORK)/make.log; echo "the equivalence check gave no verdict"; exit 1; }
	@python3 -c 'import json, sys; report = json.load(open(sys.argv[1])); \
	  print("report: verdict", report["verdict"] + ", exit code", report["exit_code"]); \
	  sys.exit(not (report["verdict"] == "NOT-EQUIVALENT" and report["exit_code"] == 1))' $(EQ_BAD_WORK)/report.json || \
	  { echo 'the equivalence check did not reject the inverted enable of $(EQ_BAD_GATE)'; exit 1; }
	@echo 'the equivalence check rejected the inverted enable of $(EQ_BAD_GATE)'

# PLACE AND ROUTE
# Every layout stage is a script of the flow library, run in a fresh session
# of the router, which takes OpenROAD's commands.
ROUTER_RUN = $(ROUTER) -exit

# The router's own congestion estimate routes a copy of the placed design
# and changes nothing.
.PHONY: route_estimate
route_estimate: $(PNR_DIR)/3_detail_place.odb
	$(ROUTER_RUN) tools/route_estimate.tcl > $(PNR_DIR)/route_estimate.log 2>&1 || { tail -5 $(PNR_DIR)/route_estimate.log; exit 1; }
	@grep -h "GRT-\|ROUTE ESTIMATE" $(PNR_DIR)/route_estimate.log > $(PNR_DIR)/route_estimate.txt
	@cat $(PNR_DIR)/route_estimate.txt

# CLOCK TREE
# The tree builder spends skew on timing unless a limit bounds it. Built
# without regard to the data paths, the tree keeps the skew that the
# specification asks over flops and SRAMs, and repair pays for setup.
# Leaves of 64 flops gave 67.9 ps of slew at the typical corner, over the
# 60 ps that sign-off allows; the builder aims at 4/5 of -max_sink_slew,
# which it reads at the slow corner. The flops behind one clock gate (a
# bank queue entry, say) lie spread over their unit, and with clusters of
# the stock size each gate got a branch three buffers deep, which took the
# insertion to 378 ps. Clusters up to 100 um wide and a slew aim of 50 ps
# at the slow corner give one or two leaves a gate (insertion 327 ps, skew
# 77 ps at the slow corner after routing, clock pin slew at most 44 ps at
# the typical corner).
export CLOCK_TREE_ARGS ?= -max_skew 40 -no_timing -max_sink_slew 75 -max_slew 50 -sink_clustering_max_diameter 100

# NETLIST SIMULATION
# A run starts in its own folder, which holds files.f. The netlist runs in
# four states from X on the kit's cell models with their specify blocks off.
GLS_THREADS ?= 4
netlist_sim = $(SIMULATOR) sim -f files.f -I $(abspath $(2)) --top $(1) -nospecify --threads $(GLS_THREADS) --seed $(GLS_SEED)

# ---------------------------------------------------------------------------
# POWER ACTIVITY (for power.mk, the power split)
# The netlist simulation also writes the activity of the design's nets, as
# SAIF (toggle counts and time at 0, 1 and X of each net of one scope),
# counted from a start time on to the end of the run. Appended to a
# netlist_sim command line. The run is two-state with every unknown taken
# as 0, as a two-state simulator (sign-off's) runs the netlist: in four
# states the macro models drive rd_out unknown after every cycle without
# ce_in and the datapath flops start unknown, which left 30% of the
# net-time of test=peak unknown and uncounted. Arguments: output file, the
# design's instance path in the bench with dots (dia_tb.dut), start in ps
# (the simulator's ticks, the benches' 1 ps precision).
netlist_activity = --two-state=0 --activity $(1) --activity-scope $(2) --activity-from $(3)
# ---------------------------------------------------------------------------
