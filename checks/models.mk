.PHONY: model-check model-check-fault model-check-tile model-check-tile-fault

# each level's Liberty views against OpenSTA on the routed level, at each corner, with the
# parasitics that the views were written from; no target builds the views or the layout,
# so an input that is not there fails
MODEL_CHECK_BUILD := build/model_check
MODEL_CHECK_CORNERS ?= ss tt ff

# per level: build folder, views, netlist, parasitics, constraints and the tile views it reads
MODEL_dcn_engine_BUILD := $(MODEL_CHECK_BUILD)
MODEL_dcn_engine_VIEWS ?= $(ENGINE_BUILD)/$(ENGINE)
MODEL_dcn_engine_NETLIST ?= $(ENGINE_FINAL).v
MODEL_dcn_engine_SPEF ?= $(ENGINE_SPEF)
MODEL_dcn_engine_SDC ?= $(ENGINE_SDC)
MODEL_dcn_engine_TILE_VIEWS ?= $(TILE_BUILD)/$(TILE)
MODEL_mac_tile_BUILD := $(MODEL_CHECK_BUILD)/$(TILE)
MODEL_mac_tile_VIEWS ?= $(TILE_BUILD)/$(TILE)
MODEL_mac_tile_NETLIST ?= $(TILE_BUILD)/9_final.v
MODEL_mac_tile_SPEF ?= $(TILE_SPEF)
MODEL_mac_tile_SDC ?= constraints/$(TILE)/func.sdc
MODEL_mac_tile_TILE_VIEWS :=

# characterization points as clock slew/data slew/outside load (ps, ps, fF), each taken
# to the nearest index point of the model's tables
MODEL_CHECK_POINTS ?= 0/20/10 80/80/40

# $(call model_view,LEVEL,CORNER) and $(call model_tile_view,LEVEL,CORNER)
model_view = $(MODEL_$(1)_VIEWS)_$(2).lib
model_tile_view = $(if $(MODEL_$(1)_TILE_VIEWS),$(MODEL_$(1)_TILE_VIEWS)_$(2).lib)

MODEL_CHECK_SCRIPTS := checks/model/port_timing.tcl checks/model/model_check.py checks/model/liberty.py \
    flow/common/view_sdc.tcl
model_sdc_files = $(sort $(MODEL_$(1)_SDC) $(wildcard $(dir $(MODEL_$(1)_SDC))*.sdc))
MODEL_CHECK_TIMER := $(shell sta -version 2>&1 | head -1)

# one STA session for each level, corner and point, rerun when the content of an input changes
# $(call model_session,LEVEL,CORNER,POINT)
model_name = $(1)_$(subst /,_,$(2))
model_report = $(MODEL_$(1)_BUILD)/$(call model_name,$(2),$(3)).report
model_point = --clock-slew $(word 1,$(subst /, ,$(1))) --data-slew $(word 2,$(subst /, ,$(1))) \
    --load $(word 3,$(subst /, ,$(1)))
define model_session
$(basename $(call model_report,$(1),$(2),$(3))).stamp: FORCE
	@$$(call stamp,$$@,$(call model_view,$(1),$(2)) $(call model_tile_view,$(1),$(2)) $(MODEL_$(1)_NETLIST) \
	    $(MODEL_$(1)_SPEF) $(call model_sdc_files,$(1)) $(MODEL_CHECK_SCRIPTS),$(MODEL_CHECK_TIMER) $$(THREADS) \
	    $(call corner_liberty,$(2)))

$(call model_report,$(1),$(2),$(3)): $(basename $(call model_report,$(1),$(2),$(3))).stamp
	python3 -B checks/model/model_check.py points $(call model_point,$(3)) $(call model_view,$(1),$(2)) \
	    $$(basename $$@).points.tcl
	MODEL_CORNER=$(2) MODEL_LIBERTY="$(call corner_liberty,$(2))" MODEL_TILE_LIBERTY="$(call model_tile_view,$(1),$(2))" \
	    MODEL_NETLIST=$(MODEL_$(1)_NETLIST) MODEL_SPEF=$(MODEL_$(1)_SPEF) MODEL_SDC=$(MODEL_$(1)_SDC) \
	    MODEL_POINTS=$$(basename $$@).points.tcl MODEL_REPORT=$$@ MODEL_TOP=$(1) MODEL_CLOCK_PORT=clk \
	    MODEL_CLOCK=core_clk sta -no_splash -exit -threads $$(THREADS) checks/model/port_timing.tcl \
	    > $$(basename $$@).log 2>&1 || { grep -v '^Warning' $$(basename $$@).log | tail -5; exit 1; }
	grep '^$(2):' $$(basename $$@).log
endef

MODEL_LEVELS := $(ENGINE) $(TILE)
$(foreach level,$(MODEL_LEVELS),$(foreach corner,$(MODEL_CHECK_CORNERS),$(foreach point,$(MODEL_CHECK_POINTS), \
    $(eval $(call model_session,$(level),$(corner),$(point))))))

# $(call model_sessions,LEVEL,CORNER,LIBERTY) names the sessions of a corner for the comparison
model_sessions = $(foreach point,$(MODEL_CHECK_POINTS),$(2):$(3):$(call model_report,$(1),$(2),$(point)))
model_reports = $(foreach corner,$(MODEL_CHECK_CORNERS),$(foreach point,$(MODEL_CHECK_POINTS), \
    $(call model_report,$(1),$(corner),$(point))))
MODEL_CHECK_REPORTS := $(call model_reports,$(ENGINE))

# $(call model_compare,LEVEL,FOLDER)
model_compare = python3 -B checks/model/model_check.py compare --summary $(2)/summary.txt --figures $(2) \
    $(foreach corner,$(MODEL_CHECK_CORNERS),$(call model_sessions,$(1),$(corner),$(call model_view,$(1),$(corner))))

model-check: $(MODEL_CHECK_REPORTS)
	$(call model_compare,$(ENGINE),$(MODEL_CHECK_BUILD))

model-check-tile: $(call model_reports,$(TILE))
	$(call model_compare,$(TILE),$(MODEL_mac_tile_BUILD))

# Each check must fail on the slow view with the setup arc of one input moved by 15 ps, and on
# that arc alone: a chain input of the engine, an operand input of the tile.
MODEL_FAULT_CORNER := ss
MODEL_FAULT_ARC := setup_rising
MODEL_FAULT_FIGURE := $(MODEL_FAULT_CORNER) $(firstword $(subst _, ,$(MODEL_FAULT_ARC)))
MODEL_dcn_engine_FAULT_PIN := chain_in_data[0]
MODEL_mac_tile_FAULT_PIN := op_data[0]

# $(call model_fault,LEVEL)
model_fault_build = $(MODEL_$(1)_BUILD)/fault
model_fault_view = $(call model_fault_build,$(1))/$(notdir $(call model_view,$(1),$(MODEL_FAULT_CORNER)))
model_fault_pattern = $(subst [,\[,$(subst ],\],$(MODEL_$(1)_FAULT_PIN)))
define model_fault
	mkdir -p $(call model_fault_build,$(1))
	python3 -B checks/model/model_check.py shift --pin '$(MODEL_$(1)_FAULT_PIN)' --arc $(MODEL_FAULT_ARC) --by 15 \
	    $(call model_view,$(1),$(MODEL_FAULT_CORNER)) $(call model_fault_view,$(1))
	$(call changed,$(call model_view,$(1),$(MODEL_FAULT_CORNER)),$(call model_fault_view,$(1)))
	if python3 -B checks/model/model_check.py compare --summary $(call model_fault_build,$(1))/summary.txt \
	    --figures $(call model_fault_build,$(1)) \
	    $(call model_sessions,$(1),$(MODEL_FAULT_CORNER),$(call model_fault_view,$(1))) > $(call model_fault_build,$(1))/check.log; \
	    then cat $(call model_fault_build,$(1))/check.log; echo "the model check passed a view with an arc moved by 15 ps"; exit 1; fi
	sed -n '/^FAIL/,$$p' $(call model_fault_build,$(1))/check.log
	awk '/^FAIL/ { failed = 1; next } failed && !/^  $(MODEL_FAULT_FIGURE) (rise|fall) $(call model_fault_pattern,$(1)): differs by \+1[0-9]\./ \
	    { print "failed, but not on the moved arc alone: " $$0; bad = 1 } END { exit !failed || bad }' \
	    $(call model_fault_build,$(1))/check.log
endef

model-check-fault: $(filter $(MODEL_CHECK_BUILD)/$(MODEL_FAULT_CORNER)_%,$(call model_reports,$(ENGINE)))
	$(call model_fault,$(ENGINE))

model-check-tile-fault: $(filter $(MODEL_mac_tile_BUILD)/$(MODEL_FAULT_CORNER)_%,$(call model_reports,$(TILE)))
	$(call model_fault,$(TILE))
