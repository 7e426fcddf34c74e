RUMUR ?= rumur
CC ?= gcc
CFLAGS ?= -O2 -mcx16
PYTHON ?= python3
THREADS ?= 2
TIME_LIMIT ?= 300
BUILD ?= ../build/model

# SIZES AS BUILT
package := ../rtl/dia_pkg.sv
BANK_QUEUE_DEPTH ?= $(shell awk '/localparam int BANK_QUEUE_DEPTH =/ {gsub(/;/, ""); print $$NF}' $(package))
TRACKER_ENTRIES ?= $(shell awk '/localparam int TRACKER_ENTRIES =/ {gsub(/;/, ""); print $$5}' $(package))

# CONFIGURATIONS
# Two endpoints with the power events run past five minutes, so the power
# sequence is checked with one endpoint and the traffic with two.
power := -e 's/^  ENDPOINTS : 2;/  ENDPOINTS : 1;/' -e 's/^  POWER_EVENTS : false;/  POWER_EVENTS : true;/'
two_ways := -e 's/^  WAYS : 1;/  WAYS : 2;/'
no_broadcast := -e 's/^  BROADCAST_ON_FILTER : true;/  BROADCAST_ON_FILTER : false;/'
no_split_wait := -e 's/^  FILL_WAITS_FOR_SPLIT : true;/  FILL_WAITS_FOR_SPLIT : false;/'
no_guard := -e 's/^  WAKE_GUARD : true;/  WAKE_GUARD : false;/'
endpoint_keeps := -e 's/^  ENDPOINT_DISCARDS : true;/  ENDPOINT_DISCARDS : false;/'
issue_every_cycle := -e 's/^  ISSUE_INTERVAL : 2;/  ISSUE_INTERVAL : 1;/'
late_raise := -e 's/^  LATE_RAISE : false;/  LATE_RAISE : true;/'
early_lower := -e 's/^  EARLY_LOWER : false;/  EARLY_LOWER : true;/'
forced_drops_fills := -e 's/^  RECORD_FILLS_WHEN_FORCED : true;/  RECORD_FILLS_WHEN_FORCED : false;/'

# RECIPES
# $(call build,name,model,sed expressions,threads)
# Every sed expression must change exactly one line, so a renamed constant
# cannot leave a variant equal to the model it came from.
define build
	@mkdir -p $(BUILD)
	sed -e '' $(3) $(2) > $(BUILD)/$(1).m
	test $$(diff $(2) $(BUILD)/$(1).m | grep -c '^>') -eq $(words $(filter -e,$(3)))
	$(RUMUR) --quiet --threads $(4) --output $(BUILD)/$(1).c $(BUILD)/$(1).m
	$(CC) $(CFLAGS) -o $(BUILD)/$(1) $(BUILD)/$(1).c -lpthread
endef

# $(call verify,name,model,sed expressions)
define verify
	$(call build,$(1),$(2),$(3),$(THREADS))
	timeout $(TIME_LIMIT) $(BUILD)/$(1) > $(BUILD)/$(1).log 2>&1 || { tail -60 $(BUILD)/$(1).log; exit 1; }
	grep -q "No error found" $(BUILD)/$(1).log
	@echo "$(1): $$(grep -A2 'State Space Explored' $(BUILD)/$(1).log | tail -1 | sed 's/^[[:space:]]*//')"
endef

# $(call refute,name,model,sed expressions,expected message)
define refute
	$(call build,$(1),$(2),$(3),1)
	if timeout $(TIME_LIMIT) $(BUILD)/$(1) > $(BUILD)/$(1).log 2>&1; then echo "$(1): no violation found"; exit 1; fi
	grep -q "$(4)" $(BUILD)/$(1).log || { tail -60 $(BUILD)/$(1).log; exit 1; }
	@echo "$(1): found \"$(4)\" after"
	@grep -E '^(Startstate|Rule) ' $(BUILD)/$(1).log | sed 's/^/    /'
endef

.PHONY: all protocol pipeline reference counterexample hazards override_hazards clean

all: protocol pipeline reference

protocol:
	$(call verify,protocol_traffic,dia_protocol.m,)
	$(call verify,protocol_two_ways,dia_protocol.m,$(two_ways))
	$(call verify,protocol_power,dia_protocol.m,$(power))

pipeline:
	$(call verify,pipeline,dia_pipeline.m,)

reference:
	$(PYTHON) dia_ref.py --check --depth $(BANK_QUEUE_DEPTH) --tracker-entries $(TRACKER_ENTRIES)

counterexample:
	$(call refute,protocol_no_broadcast,dia_protocol.m,$(no_broadcast),lost sharer)

# Every weakened rule must fail, except the split wait and the wake guard,
# which the endpoint rule makes unnecessary for safety.
hazards:
	$(call refute,protocol_endpoint_keeps,dia_protocol.m,$(endpoint_keeps),lost sharer)
	$(call verify,protocol_no_split_wait,dia_protocol.m,$(no_split_wait))
	$(call verify,protocol_no_guard,dia_protocol.m,$(power) $(no_guard))
	$(call refute,pipeline_issue_every_cycle,dia_pipeline.m,$(issue_every_cycle),bank read a set that is being written)
	$(call refute,pipeline_late_raise,dia_pipeline.m,$(late_raise),probe missed the raise)
	$(call refute,pipeline_early_lower,dia_pipeline.m,$(early_lower),filter lowered only at egress transfer)

# The broadcast override exists only in the patched models of release 1.2.
override_hazards:
	$(call refute,protocol_forced_drops_fills,dia_protocol.m,$(forced_drops_fills),lost sharer)

clean:
	rm -rf $(BUILD)
