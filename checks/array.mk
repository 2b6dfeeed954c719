.PHONY: array-check array-check-fault

# the engine's views, from its abstract target unless they are given
ENGINE_LEF ?= $(ENGINE_BUILD)/$(ENGINE).lef
ENGINE_LIB_SS ?= $(ENGINE_BUILD)/$(ENGINE)_ss.lib
ENGINE_LIB_TT ?= $(ENGINE_BUILD)/$(ENGINE)_tt.lib
ENGINE_LIB_FF ?= $(ENGINE_BUILD)/$(ENGINE)_ff.lib
ENGINE_ABSTRACT_TARGET ?= engine-abstract

# two engines abutted west to east and timed with the engine's Liberty models, one mode and
# one corner in each session, with the chain port registers named from the routed netlist
ARRAY_BUILD := build/array_check
ARRAY_TECH_LEF := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
ARRAY_ENGINE_NETLIST ?= $(ENGINE_FINAL).v
ARRAY_SESSIONS := func_ss func_ff shift_ss shift_ff

# $(call array_session,SESSION,LEF,FOLDER)
array_session = ( export ARRAY_NAME=$(1) ARRAY_MODE=$(firstword $(subst _, ,$(1))) \
    ARRAY_TECH_LEF=$(ARRAY_TECH_LEF) ARRAY_ENGINE_LEF=$(2) \
    ARRAY_ENGINE_LIB=$(ENGINE_LIB_$(call uppercase,$(lastword $(subst _, ,$(1))))) \
    ARRAY_PAIR_DEF=$(3)/engine_pair.def ARRAY_RESULT=$(3)/$(1).result ARRAY_PATHS=$(3)/$(1).paths; \
    rm -f $(3)/$(1).result; $(call layout,checks/array/pair_timing.tcl,$(3)/$(1).log) )

array_registers = ( export ARRAY_ENGINE_NETLIST=$(ARRAY_ENGINE_NETLIST) ARRAY_REGISTERS=$(1)/registers.txt \
    ARRAY_LEF_FILES="$(ARRAY_TECH_LEF) $(CELL_LEF_FILES) $(TILE_LEF)" ARRAY_LIBERTY_FILES="$(LIBERTY_FILES) $(TILE_LIB)"; \
    rm -f $(1)/registers.txt; $(call layout,checks/array/chain_registers.tcl,$(1)/registers.log) )

# $(call array_run,LEF,FOLDER) runs every step, then fails if any step or the verdict failed
array_run = mkdir -p $(2); failed=""; \
    python3 checks/array/abutment.py $(1) > $(2)/abutment.txt || failed="$$failed abutment"; \
    grep -v '^pin mismatches' $(2)/abutment.txt; \
    $(call array_registers,$(2)) > /dev/null || { failed="$$failed registers"; tail -3 $(2)/registers.log; }; \
    $(foreach session,$(ARRAY_SESSIONS),$(call array_session,$(session),$(1),$(2)) > /dev/null \
        || { failed="$$failed $(session)"; tail -3 $(2)/$(session).log; };) \
    python3 checks/array/summary.py --abutment $(2)/abutment.txt --registers $(2)/registers.txt \
        $(foreach session,$(ARRAY_SESSIONS),$(session)=$(2)/$(session).result) | tee $(2)/array_check.txt; \
    if [ -n "$$failed" ]; then echo "failed steps:$$failed"; exit 1; fi; grep -q '^PASS' $(2)/array_check.txt

array-check: $(ENGINE_ABSTRACT_TARGET)
	$(call array_run,$(ENGINE_LEF),$(ARRAY_BUILD))

# the check must fail on a view with one east chain pin moved by one track of its layer
ARRAY_FAULT_PIN := chain_out_data[5]
ARRAY_FAULT_TWIN := $(subst chain_out,chain_in,$(ARRAY_FAULT_PIN))
ARRAY_FAULT_BUILD := $(ARRAY_BUILD)/fault

array-check-fault: $(ENGINE_ABSTRACT_TARGET)
	mkdir -p $(ARRAY_FAULT_BUILD)
	python3 checks/array/lef_pins.py move $(ENGINE_LEF) $(ARRAY_FAULT_BUILD)/moved_pin.lef \
	    --pin '$(ARRAY_FAULT_PIN)' --tracks 1 --tech $(ARRAY_TECH_LEF)
	$(call changed,$(ENGINE_LEF),$(ARRAY_FAULT_BUILD)/moved_pin.lef)
	if ( $(call array_run,$(ARRAY_FAULT_BUILD)/moved_pin.lef,$(ARRAY_FAULT_BUILD)) ) > $(ARRAY_FAULT_BUILD)/check.log 2>&1; \
	    then cat $(ARRAY_FAULT_BUILD)/check.log; echo "the array check passed a moved chain pin"; exit 1; fi
	grep -E '^(mismatch|FAIL)' $(ARRAY_FAULT_BUILD)/check.log
	grep -qF 'mismatch $(ARRAY_FAULT_PIN) / $(ARRAY_FAULT_TWIN): offset ' $(ARRAY_FAULT_BUILD)/check.log
	grep -qxF 'FAIL array check: pin mismatches: 1 of 73 pairs' $(ARRAY_FAULT_BUILD)/check.log || \
	    { echo "failed, but not with the moved pin alone"; exit 1; }
	python3 checks/array/lef_pins.py edge $(ENGINE_LEF) $(ARRAY_FAULT_BUILD)/edge_strap.lef \
	    --pin VDD --layer M9 --distance 0.3
	$(call changed,$(ENGINE_LEF),$(ARRAY_FAULT_BUILD)/edge_strap.lef)
	if python3 checks/array/abutment.py $(ARRAY_FAULT_BUILD)/edge_strap.lef > $(ARRAY_FAULT_BUILD)/edge.log; \
	    then cat $(ARRAY_FAULT_BUILD)/edge.log; echo "the array check passed a strap 0.3 um from the edge"; exit 1; fi
	grep '^edge clearance' $(ARRAY_FAULT_BUILD)/edge.log
	grep -qxF 'edge clearance faults: 1' $(ARRAY_FAULT_BUILD)/edge.log
