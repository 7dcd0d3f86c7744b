MODEL_DIR := $(BUILD)/murphi
MODEL_THREADS := 2
MODEL_SECONDS := 300
RUMUR ?= rumur
MODEL_CC ?= cc

# two flows on one wheel with three cells, and the same counting waits
TWO_ON_ONE := -e 's/^  FLOWS: 3;/  FLOWS: 2;/' -e 's/^  CELLS: 2;/  CELLS: 3;/' -e 's/^  ONE_WHEEL: false;/  ONE_WHEEL: true;/'
ONE_WHEEL := $(TWO_ON_ONE) -e 's/^  COUNT_WAITS: false;/  COUNT_WAITS: true;/'

# three flows on one wheel, with two cells, and with three for the second splice
THREE_FLOWS := -e 's/^  ONE_WHEEL: false;/  ONE_WHEEL: true;/'
THREE_ON_ONE := -e 's/^  CELLS: 2;/  CELLS: 3;/' $(THREE_FLOWS)

# sed edit that sets one rule switch to false
off = -e 's/^  $(1): true;/  $(1): false;/'

# the dissolve guards that the RTL keeps beside the rule of no later visit in flight
RTL_GUARD := -e 's/^  DISSOLVE_GUARD: false;/  DISSOLVE_GUARD: true;/'

# the check that a ring of one empty flow is given up
GIVE_UP_CHECK := -e 's/^  GIVE_UP_CHECK: false;/  GIVE_UP_CHECK: true;/'

# one flow alone on each wheel with three cells, the RTL's guards and the give-up check
GIVE_UP := -e 's/^  FLOWS: 3;/  FLOWS: 2;/' -e 's/^  CELLS: 2;/  CELLS: 3;/' $(RTL_GUARD) $(GIVE_UP_CHECK)

# two flows on one wheel with three cells, the RTL's guards and the give-up check
GIVE_UP_ONE_WHEEL := $(TWO_ON_ONE) $(RTL_GUARD) $(GIVE_UP_CHECK)

.PHONY: model model-faults model-tool

model-tool:
	@command -v $(RUMUR) > /dev/null || { echo "model: rumur is not installed (Debian package rumur: apt-get install rumur)"; exit 1; }
	@command -v $(MODEL_CC) > /dev/null || { echo "model: no C compiler ($(MODEL_CC))"; exit 1; }
	mkdir -p $(MODEL_DIR)

# $(1) model, $(2) run name, $(3) sed edits of its constants, $(4) further rumur options
define model_build
	sed -e '' $(3) murphi/$(1).m > $(MODEL_DIR)/$(2).m
	@[ -z "$(strip $(3))" ] || ! cmp -s murphi/$(1).m $(MODEL_DIR)/$(2).m || { echo "model $(2): constant edits did not apply"; exit 1; }
	$(RUMUR) --quiet --colour off --threads $(MODEL_THREADS) --set-capacity 536870912 $(4) --output $(MODEL_DIR)/$(2).c $(MODEL_DIR)/$(2).m
	$(MODEL_CC) -std=c11 -O2 -mcx16 -o $(MODEL_DIR)/$(2) $(MODEL_DIR)/$(2).c -lpthread
endef

# a run must finish clean inside the time limit
define model_pass
	$(call model_build,$(1),$(2),$(3))
	@status=0; timeout $(MODEL_SECONDS) $(MODEL_DIR)/$(2) > $(MODEL_DIR)/$(2).log 2>&1 || status=$$?; \
	if [ $$status -eq 124 ]; then echo "model $(2): ran past $(MODEL_SECONDS) s"; exit 1; fi; \
	if [ $$status -ne 0 ] || ! grep -q "No error found" $(MODEL_DIR)/$(2).log; then \
	  sed -n '/error trace/,$$p' $(MODEL_DIR)/$(2).log | grep -v '^$$' | head -60; echo "model $(2): FAIL"; exit 1; fi; \
	echo "model $(2): PASS, $$(grep 'rules fired in' $(MODEL_DIR)/$(2).log | sed 's/^[[:space:]]*//')"
endef

# a run with a rule taken out must stop on the named property
define model_fault
	$(call model_build,$(1),$(2),$(3),$(5))
	@status=0; timeout $(MODEL_SECONDS) $(MODEL_DIR)/$(2) > $(MODEL_DIR)/$(2).log 2>&1 || status=$$?; \
	if [ $$status -eq 0 ] || ! grep -q "$(4)" $(MODEL_DIR)/$(2).log; then \
	  echo "model $(2): expected a counterexample ($(4))"; exit 1; fi; \
	echo "model $(2): counterexample as expected, $$(grep -c '^Rule' $(MODEL_DIR)/$(2).log) steps: $(4)"
endef

model: model-tool
	$(call model_pass,messages,messages,)
	$(call model_pass,pipeline,pipeline,)
	$(call model_pass,pipeline,pipeline_one_wheel,$(ONE_WHEEL))
	$(call model_pass,pipeline,pipeline_three_flows,$(THREE_FLOWS))
	$(call model_pass,pipeline,pipeline_rtl_guard,$(ONE_WHEEL) $(RTL_GUARD))
	$(call model_pass,pipeline,pipeline_give_up,$(GIVE_UP))
	$(call model_pass,pipeline,pipeline_give_up_one_wheel,$(GIVE_UP_ONE_WHEEL))

model-faults: model-tool
	$(call model_fault,messages,count_only_join,$(call off,COUNT_ONLY_JOIN),membership counts the backlogged flows)
	$(call model_fault,messages,join_checks_list,$(call off,JOIN_CHECKS_LIST),a listed wheel is on exactly one list)
	$(call model_fault,messages,held_copy,$(call off,HELD_COPY),a listed wheel is on exactly one list)
	$(call model_fault,messages,credit_refund,$(call off,CREDIT_REFUND),credits held and commands queued)
	$(call model_fault,messages,last_refill,$(call off,LAST_REFILL_KEEPS_HEAD),every pointer has exactly one owner)
	$(call model_fault,pipeline,pending_joins,$(call off,PENDING_JOINS),a linked flow is reachable)
	$(call model_fault,pipeline,second_splice,$(THREE_ON_ONE) $(call off,SPLICE_KEEPS_RESUME),a linked flow is reachable)
	$(call model_fault,pipeline,tail_bypass,$(call off,TAIL_BYPASS),every cell is in exactly one place)
	$(call model_fault,pipeline,leave_cancel,$(call off,LEAVE_CANCEL),a backlogged flow is linked)
	$(call model_fault,pipeline,read_pin,$(call off,READ_PIN),read of undefined value)
	$(call model_fault,pipeline,join_after_drop,$(call off,JOIN_AFTER_DROP),a wheel with members is listed)
	$(call model_fault,pipeline,history,$(call off,HISTORY),visit without a flow to read)
	$(call model_fault,pipeline,orphan_pass,$(ONE_WHEEL) $(call off,ORPHAN_PASS),a linked flow is reachable)
	$(call model_fault,pipeline,head_check,$(call off,HEAD_CHECK),next head not read)
	$(call model_fault,pipeline,dissolve_alone,$(ONE_WHEEL) $(call off,DISSOLVE_ALONE),a linked flow is reachable)
	$(call model_fault,pipeline,orphan_by_age,-e 's/^  CELLS: 2;/  CELLS: 3;/' $(call off,DROP_IN_PHASE_A) $(call off,ORPHAN_BY_AGE),a linked flow is reachable,--bound 30)
	$(call model_fault,pipeline,dissolve_guard,$(TWO_ON_ONE) $(call off,DISSOLVE_ALONE) -e 's/^  DISSOLVE_GUARD: false;/  DISSOLVE_GUARD: true;/',a linked flow is reachable)
	$(call model_fault,pipeline,own_join_dissolve,$(GIVE_UP) $(call off,OWN_JOIN_DISSOLVE),a ring of one empty flow is given up)
	$(call model_fault,pipeline,late_dissolve,$(GIVE_UP) $(call off,LATE_DISSOLVE),a ring of one empty flow is given up)
	$(call model_fault,pipeline,late_dissolve_last,$(call off,LATE_DISSOLVE_LAST),a linked flow is reachable)
	$(call model_fault,pipeline,restart_keeps_flow,$(THREE_FLOWS) $(call off,RESTART_KEEPS_FLOW),a linked flow is reachable)
	$(call model_fault,pipeline,orphan_keeps_ring,$(GIVE_UP_ONE_WHEEL) $(call off,DISSOLVE_BESIDE_ORPHAN),a ring of one empty flow is given up)
	$(call model_fault,pipeline,wait_limit,$(ONE_WHEEL) -e 's/^  WAIT_LIMIT: 3;/  WAIT_LIMIT: 2;/',backlogged flow waits too long)
