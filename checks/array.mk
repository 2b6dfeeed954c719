.PHONY: array-check array-check-fault

# the engine's views, from its abstract target unless they are given
ENGINE_LEF ?= $(ENGINE_BUILD)/$(ENGINE).lef
ENGINE_LIB_SS ?= $(ENGINE_BUILD)/$(ENGINE)_ss.lib
ENGINE_LIB_TT ?= $(ENGINE_BUILD)/$(ENGINE)_tt.lib
ENGINE_LIB_FF ?= $(ENGINE_BUILD)/$(ENGINE)_ff.lib
ENGINE_SHIFT_LIB_SS ?= $(ENGINE_BUILD)/$(ENGINE)_shift_ss.lib
ENGINE_SHIFT_LIB_FF ?= $(ENGINE_BUILD)/$(ENGINE)_shift_ff.lib
ENGINE_ABSTRACT_TARGET ?= engine-abstract

# two engines abutted west to east and timed with the engine's Liberty models, one mode and
# one corner in each session, with the chain port registers named from the routed netlist;
# the shift sessions take the shift views and also time each west scan chain into the same
# east one
ARRAY_BUILD := build/array_check
ARRAY_TECH_LEF := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
ARRAY_ENGINE_NETLIST ?= $(ENGINE_FINAL).v
ARRAY_SESSIONS := func_ss func_ff shift_ss shift_ff
ARRAY_LIB_func = $(ENGINE_LIB_$(1))
ARRAY_LIB_shift = $(ENGINE_SHIFT_LIB_$(1))

# the NPU's scan links as assumed: buffered at the west pin and every 150 um at most, across
# on M4 and along on M5, with the kit's estimates per um
ARRAY_WIRE_RC := $(PLATFORM_DIR)/setRC.tcl
ARRAY_WIRE_LAYERS := M4 M5
ARRAY_LINK_CELL := BUFx4_ASAP7_75t_R
ARRAY_LINK_SPACING := 150
ARRAY_LINK_LEF := $(strip $(foreach lef,$(CELL_LEF_FILES),$(if $(findstring _R_,$(notdir $(lef))),$(lef))))
array_link_liberty = $(strip $(foreach lib,$(if $(filter FF,$(1)),$(subst _SS_,_FF_,$(LIBERTY_FILES)),$(LIBERTY_FILES)),$(if \
    $(findstring INVBUF_RVT,$(lib)),$(lib))))

# $(call array_session,SESSION,LEF,FOLDER[,EXPORTS]), where EXPORTS, ending in a semicolon,
# changes the environment afterwards
array_session = ( export ARRAY_NAME=$(1) ARRAY_MODE=$(firstword $(subst _, ,$(1))) \
    ARRAY_TECH_LEF=$(ARRAY_TECH_LEF) ARRAY_ENGINE_LEF=$(2) \
    ARRAY_ENGINE_LIB=$(call ARRAY_LIB_$(firstword $(subst _, ,$(1))),$(call uppercase,$(lastword $(subst _, ,$(1))))) \
    ARRAY_WIRE_RC=$(ARRAY_WIRE_RC) ARRAY_WIRE_LAYERS="$(ARRAY_WIRE_LAYERS)" ARRAY_WIRES=$(3)/$(1).wires \
    ARRAY_LINK_CELL=$(ARRAY_LINK_CELL) ARRAY_LINK_SPACING=$(ARRAY_LINK_SPACING) ARRAY_LINK_LEF=$(ARRAY_LINK_LEF) \
    ARRAY_LINK_LIBERTY=$(call array_link_liberty,$(call uppercase,$(lastword $(subst _, ,$(1))))) \
    ARRAY_PAIR_DEF=$(3)/engine_pair.def ARRAY_RESULT=$(3)/$(1).result ARRAY_PATHS=$(3)/$(1).paths; \
    $(4) rm -f $(3)/$(1).result $(3)/$(1).wires; $(call layout,checks/array/pair_timing.tcl,$(3)/$(1).log) )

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

# The check must fail on a view with one east chain pin moved by one track of its layer. The
# shift sessions must also fail on links with the buffer at the west pin alone, whose east
# slews exceed the views' limits, and the verdict on a shift view at SS without the setup
# arcs of scan_in, which leaves every link untimed.
ARRAY_FAULT_PIN := chain_out_data[5]
ARRAY_FAULT_TWIN := $(subst chain_out,chain_in,$(ARRAY_FAULT_PIN))
ARRAY_FAULT_BUILD := $(ARRAY_BUILD)/fault
ARRAY_FAULT_LIB := $(ARRAY_FAULT_BUILD)/no_scan_in_setup_ss.lib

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
	mkdir -p $(ARRAY_FAULT_BUILD)/links $(ARRAY_FAULT_BUILD)/scan_in
	if $(call array_session,shift_ss,$(ENGINE_LEF),$(ARRAY_FAULT_BUILD)/links,export ARRAY_LINK_SPACING=1000;); \
	    then echo "the array check passed scan links without repeaters"; exit 1; fi
	grep -E '^FAIL shift_ss: [0-9]+ limit violations on the scan links' $(ARRAY_FAULT_BUILD)/links/shift_ss.log
	awk '/^ *pin\("scan_in\[[0-9]+\]"\) *\{/ { inside = 1 } \
	    inside && /^ *timing\(\) *\{/ { group = $$0 "\n"; depth = 1; next } \
	    depth { group = group $$0 "\n"; depth += gsub(/\{/, "{") - gsub(/\}/, "}"); \
	    if (!depth && group !~ /timing_type : setup_rising;/) printf "%s", group; next } \
	    inside && /^    \}/ { inside = 0 } { print }' $(ENGINE_SHIFT_LIB_SS) > $(ARRAY_FAULT_LIB)
	test $$(grep -c 'timing_type : setup_rising;' $(ENGINE_SHIFT_LIB_SS)) = \
	    $$(( $$(grep -c 'timing_type : setup_rising;' $(ARRAY_FAULT_LIB)) + 138 ))
	$(call array_session,shift_ss,$(ENGINE_LEF),$(ARRAY_FAULT_BUILD)/scan_in,export ARRAY_ENGINE_LIB=$(ARRAY_FAULT_LIB);) \
	    > /dev/null
	if python3 checks/array/summary.py --abutment $(ARRAY_FAULT_BUILD)/abutment.txt \
	    --registers $(ARRAY_FAULT_BUILD)/registers.txt shift_ss=$(ARRAY_FAULT_BUILD)/scan_in/shift_ss.result \
	    > $(ARRAY_FAULT_BUILD)/scan_in/summary.txt; \
	    then echo "the array check passed a shift view without scan_in setup arcs"; exit 1; fi
	grep '^FAIL' $(ARRAY_FAULT_BUILD)/scan_in/summary.txt
	grep -qF 'shift_ss: 138 scan nets without a timed setup and hold path' $(ARRAY_FAULT_BUILD)/scan_in/summary.txt
