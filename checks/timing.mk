.PHONY: flat-timing flat-timing-fault clock-targets clock-targets-fault path-classes

# the engine and its tiles timed flat, each session with one corner and one mode
FLAT_BUILD ?= build/flat
FLAT_ENGINE_FINAL ?= $(ENGINE_FINAL)
FLAT_TILE_RESULTS ?= $(TILE_BUILD)
FLAT_LIBERTY_SS = $(LIBERTY_FILES)
FLAT_LIBERTY_FF = $(subst _SS_,_FF_,$(LIBERTY_FILES))
FLAT_SDC_func := constraints/dcn_engine/func.sdc
FLAT_SDC_shift := constraints/dcn_engine/shift.sdc

# each level's own sign-off, for comparison
FLAT_TILE_REPORT ?= build/signoff/mac_tile/report.json
FLAT_ENGINE_REPORT ?= build/signoff/dcn_engine/report.json

# $(call flat_env,NAME,CORNER,SDC)
flat_env = export FLAT_NAME=$(1) FLAT_LIBERTY="$(FLAT_LIBERTY_$(2))" FLAT_SDC=$(3) \
    FLAT_TOP=$(ENGINE) FLAT_TILE_MODULE=$(TILE) FLAT_TILE_COUNT=$(ENGINE_TILES) \
    FLAT_TOP_NETLIST=$(FLAT_ENGINE_FINAL).v FLAT_TOP_SPEF=$(FLAT_ENGINE_FINAL).rcx.spef \
    FLAT_TILE_NETLIST=$(FLAT_TILE_RESULTS)/9_final.v FLAT_TILE_SPEF=$(FLAT_TILE_RESULTS)/9_final.rcx.spef \
    FLAT_RESULT=$(FLAT_BUILD)/$(1).result FLAT_PATHS=$(FLAT_BUILD)/$(1).paths \
    FLAT_SETUP_FLOOR=$(if $(filter func,$(word 1,$(subst _, ,$(1)))),$(SETUP_FLOOR),0)

# $(call flat_run,SCRIPT,NAME,CORNER,SDC[,EXPORTS]) runs one session and shows its figures and
# verdict; EXPORTS, ending in a semicolon, changes the environment after flat_env
flat_run = ( $(call flat_env,$(2),$(3),$(4)); $(5) rm -f $(FLAT_BUILD)/$(2).result; \
    $(call layout,$(1),$(FLAT_BUILD)/$(2).log) ) > /dev/null; status=$$?; \
    grep -hE '^(PASS|FAIL|$(2) )' $(FLAT_BUILD)/$(2).log || tail -5 $(FLAT_BUILD)/$(2).log; exit $$status

# sessions as MODE:CORNER:CHECKS
FLAT_SESSIONS := func:SS:setup_hold func:FF:hold shift:SS:setup_hold shift:FF:hold
flat_word = $(word $(2),$(subst :, ,$(1)))
flat_name = $(call flat_word,$(1),1)_$(call flat_word,$(1),2)

# $(call flat_session,SCRIPT,SESSION[,FOLDER/])
flat_session = ( export FLAT_CHECKS="$(subst _, ,$(call flat_word,$(2),3))"; \
    $(call flat_run,$(1),$(3)$(call flat_name,$(2)),$(call flat_word,$(2),2),$(FLAT_SDC_$(call flat_word,$(2),1))) )

flat-timing:
	mkdir -p $(FLAT_BUILD)
	failed=""; \
	$(foreach session,$(FLAT_SESSIONS),$(call flat_session,checks/flat/flat_timing.tcl,$(session)) \
	    || failed="$$failed $(call flat_name,$(session))";) \
	tclsh checks/flat/summary.tcl $(FLAT_TILE_REPORT) $(FLAT_ENGINE_REPORT) \
	    $(foreach session,$(FLAT_SESSIONS),$(FLAT_BUILD)/$(call flat_name,$(session)).result) \
	    | tee $(FLAT_BUILD)/flat_timing.txt; \
	test -z "$$failed" && grep -q '^PASS' $(FLAT_BUILD)/flat_timing.txt

# the check must fail on the func constraints with the core clock cut from 1000 to 900 ps
flat-timing-fault:
	mkdir -p $(FLAT_BUILD)/fault
	sed 's/^set core_period 1000$$/set core_period 900/' $(FLAT_SDC_func) > $(FLAT_BUILD)/fault/func.sdc
	$(call changed,$(FLAT_SDC_func),$(FLAT_BUILD)/fault/func.sdc)
	if ( export FLAT_CHECKS=setup; $(call flat_run,checks/flat/flat_timing.tcl,fault/func_SS,SS,$(FLAT_BUILD)/fault/func.sdc) ); \
	    then echo "flat timing passed a 900 ps core clock"; exit 1; fi
	grep -q '^FAIL fault/func_SS: negative slack: setup' $(FLAT_BUILD)/fault/func_SS.log
	if ( export FLAT_CHECKS=setup; $(call flat_run,checks/flat/flat_timing.tcl,fault/floor_SS,SS,$(FLAT_SDC_func),FLAT_SETUP_FLOOR=900;) ); \
	    then echo "flat timing passed a setup floor of 900 ps"; exit 1; fi
	grep -q '^FAIL fault/floor_SS: setup under the floor' $(FLAT_BUILD)/fault/floor_SS.log

# clock arrivals of the flat engine from its clock pin, tiles' flops included, in ps
CLOCK_INSERTION_LIMIT := 595
CLOCK_SKEW_LIMIT := 100
CHAIN_SPREAD_LIMIT := 60
PORT_REGISTER_LIMIT := 50
CLOCK_SESSIONS := func:SS func:FF

clock_env = export FLAT_CLOCK_PORT=clk FLAT_INSERTION_LIMIT=$(CLOCK_INSERTION_LIMIT) FLAT_SKEW_LIMIT=$(CLOCK_SKEW_LIMIT) \
    FLAT_CHAIN_LIMIT=$(CHAIN_SPREAD_LIMIT) FLAT_PORT_LIMIT=$(PORT_REGISTER_LIMIT)

clock-targets:
	mkdir -p $(FLAT_BUILD)/clock
	failed=""; $(clock_env); \
	$(foreach session,$(CLOCK_SESSIONS),$(call flat_session,checks/flat/clock_targets.tcl,$(session),clock/) \
	    || failed="$$failed $(call flat_name,$(session))";) \
	if [ -n "$$failed" ]; then echo "FAIL clock targets:$$failed"; exit 1; fi; echo "PASS clock targets"

# the check must fail with the leaf clock buffer ahead of an east chain port register made slow
clock-targets-fault:
	mkdir -p $(FLAT_BUILD)/fault
	if ( $(clock_env); \
	    $(call flat_run,checks/flat/clock_targets.tcl,fault/clock_SS,SS,checks/flat/slow_chain_clock.sdc) ); \
	    then echo "clock targets passed a slow chain register clock"; exit 1; fi
	grep '^slowed' $(FLAT_BUILD)/fault/clock_SS.log
	grep -q '^FAIL fault/clock_SS: .*chain_spread' $(FLAT_BUILD)/fault/clock_SS.log

# worst paths by class, for the flat engine and for the tile alone with its own constraints;
# func lists every class but scan, and shift lists scan
CLASS_LEVELS := $(ENGINE) $(TILE)
CLASS_SESSIONS := func:SS:setup func:FF:hold shift:SS:setup shift:FF:hold
class_tile = export FLAT_TOP=$(TILE) FLAT_TILE_COUNT=0 FLAT_TOP_NETLIST=$(FLAT_TILE_RESULTS)/9_final.v \
    FLAT_TOP_SPEF=$(FLAT_TILE_RESULTS)/9_final.rcx.spef;
class_name = classes/$(1)_$(call flat_name,$(2))
class_sdc = constraints/$(1)/$(call flat_word,$(2),1).sdc

# $(call class_session,LEVEL,SESSION)
class_session = ( export FLAT_MODE=$(call flat_word,$(2),1) FLAT_CORNER=$(call flat_word,$(2),2) \
    FLAT_CHECKS=$(call flat_word,$(2),3); \
    $(call flat_run,checks/flat/path_classes.tcl,$(call class_name,$(1),$(2)),$(call flat_word,$(2),2),$(call \
    class_sdc,$(1),$(2)),$(if $(filter $(TILE),$(1)),$(class_tile))) )

path-classes:
	mkdir -p $(FLAT_BUILD)/classes
	failed=""; \
	$(foreach level,$(CLASS_LEVELS),$(foreach session,$(CLASS_SESSIONS),$(call class_session,$(level),$(session)) \
	    || failed="$$failed $(call class_name,$(level),$(session))";)) \
	$(foreach level,$(CLASS_LEVELS),{ printf '%-26s %-6s %-9s %10s  %s  %s\n' class check session 'slack (ps)' startpoint endpoint; \
	    cat $(foreach session,$(CLASS_SESSIONS),$(FLAT_BUILD)/$(call class_name,$(level),$(session)).result); \
	    } > $(FLAT_BUILD)/classes/$(level).txt || failed="$$failed $(level).txt";) \
	if [ -n "$$failed" ]; then echo "FAIL path classes:$$failed"; exit 1; fi; \
	echo "PASS path classes: $(foreach level,$(CLASS_LEVELS),$(FLAT_BUILD)/classes/$(level).txt)"

# slew and load on every net of the flat engine at SS against the cells' and the constraints'
# limits, and each tile input's flat slew against the one that the tile's own constraints give it
.PHONY: flat-electrical flat-electrical-fault
ELECTRICAL_NETLIST ?= $(FLAT_ENGINE_FINAL).v
ELECTRICAL_SPEF ?= $(FLAT_ENGINE_FINAL).rcx.spef
ELECTRICAL_MODES := func shift
ELECTRICAL_SESSIONS := $(foreach kind,tile_assumed flat tile,$(addprefix $(kind)_,$(ELECTRICAL_MODES)))

# Another layout's parasitics are extracted where ELECTRICAL_SPEF names them, once. The rule
# has no prerequisites, because those of the tile's LEF would rebuild the tile.
ifneq ($(ELECTRICAL_SPEF),$(ENGINE_FINAL).rcx.spef)
flat-electrical: $(ELECTRICAL_SPEF)
$(ELECTRICAL_SPEF):
	mkdir -p $(dir $@)
	$(call extract,$(FLAT_ENGINE_FINAL).def,$@,$(TILE_LEF))
endif

# $(call electrical_tile,NAME,MODE[,EXPORTS]) times the tile alone with its own constraints
electrical_tile = ( export FLAT_MODE=$(2); \
    $(call flat_run,checks/flat/tile_input_slew.tcl,$(1),SS,constraints/$(TILE)/$(2).sdc,$(class_tile) $(3)) )

# $(call electrical_check,FOLDER,NETLIST) runs every session of the check in FOLDER under
# FLAT_BUILD, the summary last
electrical_check = mkdir -p $(FLAT_BUILD)/$(1); rm -f $(FLAT_BUILD)/$(1)/summary.txt; failed=""; \
    $(foreach mode,$(ELECTRICAL_MODES),$(call electrical_tile,$(1)/tile_assumed_$(mode),$(mode)) \
        || failed="$$failed tile_assumed_$(mode)";) \
    $(foreach mode,$(ELECTRICAL_MODES),( export FLAT_MODE=$(mode); \
        $(call flat_run,checks/flat/flat_electrical.tcl,$(1)/flat_$(mode),SS,$(FLAT_SDC_$(mode)),export \
        FLAT_TOP_NETLIST=$(2) FLAT_TOP_SPEF=$(ELECTRICAL_SPEF);) ) || failed="$$failed flat_$(mode)";) \
    $(foreach mode,$(ELECTRICAL_MODES),$(call electrical_tile,$(1)/tile_$(mode),$(mode),export \
        TILE_ASSUMED=$(FLAT_BUILD)/$(1)/tile_assumed_$(mode).result \
        FLAT_PIN_SLEWS=$(FLAT_BUILD)/$(1)/flat_$(mode).result \
        $(if $(filter $(mode),$(lastword $(ELECTRICAL_MODES))),ELECTRICAL_SUMMARY=$(FLAT_BUILD)/$(1)/summary.txt \
        ELECTRICAL_RESULTS="$(foreach session,$(ELECTRICAL_SESSIONS),$(FLAT_BUILD)/$(1)/$(session).result)");) \
        || failed="$$failed tile_$(mode)";) \
    test -s $(FLAT_BUILD)/$(1)/summary.txt || echo "FAIL flat electrical: no summary, failed sessions:$$failed"; \
    test -z "$$failed" && grep -q '^PASS' $(FLAT_BUILD)/$(1)/summary.txt

flat-electrical:
	$(call electrical_check,electrical,$(ELECTRICAL_NETLIST))

# the check must fail on tile 00's scan_en with the cell that drives it swapped for the
# weakest of its kind in a copy of the engine's netlist
flat-electrical-fault:
	mkdir -p $(FLAT_BUILD)/fault
	python3 checks/flat/weaken_driver.py $(ELECTRICAL_NETLIST) $(FLAT_BUILD)/fault/electrical.v u_tile_00 scan_en
	$(call changed,$(ELECTRICAL_NETLIST),$(FLAT_BUILD)/fault/electrical.v)
	if ( $(call electrical_check,fault/electrical,$(FLAT_BUILD)/fault/electrical.v) ); \
	    then echo "the flat electrical check passed a weak driver on u_tile_00/scan_en"; exit 1; fi
	grep -q '^FAIL flat electrical: .*u_tile_00/scan_en over the slew limit' $(FLAT_BUILD)/fault/electrical/summary.txt
