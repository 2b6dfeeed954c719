.PHONY: model-check model-check-fault

# the engine's Liberty views against OpenSTA on the routed engine, at each corner; neither
# target builds the views or the layout, so an input that is not there fails
MODEL_CHECK_BUILD := build/model_check
MODEL_CHECK_CORNERS ?= ss tt ff
MODEL_CHECK_VIEWS ?= $(ENGINE_BUILD)/$(ENGINE)
MODEL_CHECK_NETLIST ?= $(ENGINE_FINAL).v
MODEL_CHECK_SPEF ?= $(ENGINE_FINAL).spef
MODEL_CHECK_SDC ?= $(ENGINE_SDC)
MODEL_CHECK_TILE_VIEWS ?= $(TILE_BUILD)/$(TILE)

# characterization points as clock slew/data slew/outside load (ps, ps, fF), each taken
# to the nearest index point of the model's tables
MODEL_CHECK_POINTS ?= 0/20/10 80/80/40

# $(call model_view,CORNER) and $(call model_tile_view,CORNER)
model_view = $(MODEL_CHECK_VIEWS)_$(1).lib
model_tile_view = $(MODEL_CHECK_TILE_VIEWS)_$(1).lib

MODEL_CHECK_SCRIPTS := checks/model/port_timing.tcl checks/model/model_check.py checks/model/liberty.py \
    flow/common/view_sdc.tcl
MODEL_CHECK_SDC_FILES = $(sort $(MODEL_CHECK_SDC) $(wildcard $(dir $(MODEL_CHECK_SDC))*.sdc))
MODEL_CHECK_TIMER := $(shell sta -version 2>&1 | head -1)

# one STA session for each corner and point, rerun when the content of an input changes
# $(call model_session,CORNER,POINT)
model_name = $(1)_$(subst /,_,$(2))
model_point = --clock-slew $(word 1,$(subst /, ,$(1))) --data-slew $(word 2,$(subst /, ,$(1))) \
    --load $(word 3,$(subst /, ,$(1)))
define model_session
$(MODEL_CHECK_BUILD)/$(call model_name,$(1),$(2)).stamp: FORCE
	@$$(call stamp,$$@,$(call model_view,$(1)) $(call model_tile_view,$(1)) $(MODEL_CHECK_NETLIST) \
	    $(MODEL_CHECK_SPEF) $(MODEL_CHECK_SDC_FILES) $(MODEL_CHECK_SCRIPTS),$(MODEL_CHECK_TIMER) $$(THREADS) \
	    $(call corner_liberty,$(1)))

$(MODEL_CHECK_BUILD)/$(call model_name,$(1),$(2)).report: $(MODEL_CHECK_BUILD)/$(call model_name,$(1),$(2)).stamp
	python3 -B checks/model/model_check.py points $(call model_point,$(2)) $(call model_view,$(1)) \
	    $$(basename $$@).points.tcl
	MODEL_CORNER=$(1) MODEL_LIBERTY="$(call corner_liberty,$(1))" MODEL_TILE_LIBERTY=$(call model_tile_view,$(1)) \
	    MODEL_NETLIST=$(MODEL_CHECK_NETLIST) MODEL_SPEF=$(MODEL_CHECK_SPEF) MODEL_SDC=$(MODEL_CHECK_SDC) \
	    MODEL_POINTS=$$(basename $$@).points.tcl MODEL_REPORT=$$@ MODEL_TOP=$(ENGINE) MODEL_CLOCK_PORT=clk \
	    MODEL_CLOCK=core_clk sta -no_splash -exit -threads $$(THREADS) checks/model/port_timing.tcl \
	    > $$(basename $$@).log 2>&1 || { grep -v '^Warning' $$(basename $$@).log | tail -5; exit 1; }
	grep '^$(1):' $$(basename $$@).log
endef

$(foreach corner,$(MODEL_CHECK_CORNERS),$(foreach point,$(MODEL_CHECK_POINTS), \
    $(eval $(call model_session,$(corner),$(point)))))

# $(call model_sessions,CORNER,LIBERTY) names the sessions of a corner for the comparison
model_sessions = $(foreach point,$(MODEL_CHECK_POINTS),$(1):$(2):$(MODEL_CHECK_BUILD)/$(call model_name,$(1),$(point)).report)
MODEL_CHECK_REPORTS := $(foreach corner,$(MODEL_CHECK_CORNERS),$(foreach point,$(MODEL_CHECK_POINTS), \
    $(MODEL_CHECK_BUILD)/$(call model_name,$(corner),$(point)).report))

model-check: $(MODEL_CHECK_REPORTS)
	python3 -B checks/model/model_check.py compare --summary $(MODEL_CHECK_BUILD)/summary.txt --figures $(MODEL_CHECK_BUILD) \
	    $(foreach corner,$(MODEL_CHECK_CORNERS),$(call model_sessions,$(corner),$(call model_view,$(corner))))

# the check must fail on the slow view with the setup arc of one chain input moved by 15 ps,
# and on that arc alone
MODEL_FAULT_CORNER := ss
MODEL_FAULT_PIN := chain_in_data[0]
MODEL_FAULT_ARC := setup_rising
MODEL_FAULT_BUILD := $(MODEL_CHECK_BUILD)/fault
MODEL_FAULT_VIEW := $(MODEL_FAULT_BUILD)/$(notdir $(call model_view,$(MODEL_FAULT_CORNER)))
MODEL_FAULT_FIGURE := $(MODEL_FAULT_CORNER) $(firstword $(subst _, ,$(MODEL_FAULT_ARC)))
MODEL_FAULT_PATTERN := $(subst [,\[,$(subst ],\],$(MODEL_FAULT_PIN)))

model-check-fault: $(filter $(MODEL_CHECK_BUILD)/$(MODEL_FAULT_CORNER)_%,$(MODEL_CHECK_REPORTS))
	mkdir -p $(MODEL_FAULT_BUILD)
	python3 -B checks/model/model_check.py shift --pin '$(MODEL_FAULT_PIN)' --arc $(MODEL_FAULT_ARC) --by 15 \
	    $(call model_view,$(MODEL_FAULT_CORNER)) $(MODEL_FAULT_VIEW)
	$(call changed,$(call model_view,$(MODEL_FAULT_CORNER)),$(MODEL_FAULT_VIEW))
	if python3 -B checks/model/model_check.py compare --summary $(MODEL_FAULT_BUILD)/summary.txt --figures $(MODEL_FAULT_BUILD) \
	    $(call model_sessions,$(MODEL_FAULT_CORNER),$(MODEL_FAULT_VIEW)) > $(MODEL_FAULT_BUILD)/check.log; \
	    then cat $(MODEL_FAULT_BUILD)/check.log; echo "the model check passed a view with an arc moved by 15 ps"; exit 1; fi
	sed -n '/^FAIL/,$$p' $(MODEL_FAULT_BUILD)/check.log
	awk '/^FAIL/ { failed = 1; next } failed && !/^  $(MODEL_FAULT_FIGURE) (rise|fall) $(MODEL_FAULT_PATTERN): differs by \+1[0-9]\./ \
	    { print "failed, but not on the moved arc alone: " $$0; bad = 1 } END { exit !failed || bad }' $(MODEL_FAULT_BUILD)/check.log
