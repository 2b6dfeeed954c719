.PHONY: model-check model-check-fault model-check-shift-fault model-check-tile model-check-tile-fault \
    model-check-tile-shift-fault model-check-tile-clock-fault

# each level's Liberty views against OpenSTA on the routed level, in each mode and at each
# corner, with the parasitics that the views were written from; no target builds the views or
# the layout, so an input that is not there fails
MODEL_CHECK_BUILD := build/model_check
MODEL_CHECK_CORNERS ?= ss tt ff
MODEL_CHECK_MODES := func shift

# per level: build folder, netlist, parasitics and the tile views it reads
MODEL_dcn_engine_BUILD := $(MODEL_CHECK_BUILD)
MODEL_dcn_engine_NETLIST ?= $(ENGINE_FINAL).v
MODEL_dcn_engine_SPEF ?= $(ENGINE_SPEF)
MODEL_dcn_engine_TILE_VIEWS ?= $(TILE_BUILD)/$(TILE)
MODEL_mac_tile_BUILD := $(MODEL_CHECK_BUILD)/$(TILE)
MODEL_mac_tile_NETLIST ?= $(TILE_BUILD)/9_final.v
MODEL_mac_tile_SPEF ?= $(TILE_SPEF)
MODEL_mac_tile_TILE_VIEWS :=

# Per level and mode: views, constraints, the lines of the constraints that the views leave
# out, and the inputs that their clock tree paths leave out of the port registers. STA reads
# the constraints in the same way. The tile has one set of views for both modes.
MODEL_dcn_engine_func_VIEWS ?= $(ENGINE_BUILD)/$(ENGINE)
MODEL_dcn_engine_func_SDC ?= $(ENGINE_SDC)
MODEL_dcn_engine_func_DROPPED :=
MODEL_dcn_engine_func_LEFT_OUT :=
MODEL_dcn_engine_shift_VIEWS ?= $(ENGINE_BUILD)/$(ENGINE)_shift
MODEL_dcn_engine_shift_SDC ?= $(ENGINE_SHIFT_SDC)
MODEL_dcn_engine_shift_DROPPED := $(ENGINE_SHIFT_DROPPED)
MODEL_dcn_engine_shift_LEFT_OUT := $(ENGINE_SHIFT_LEFT_OUT)
MODEL_mac_tile_func_VIEWS ?= $(TILE_BUILD)/$(TILE)
MODEL_mac_tile_func_SDC ?= constraints/$(TILE)/func.sdc
MODEL_mac_tile_func_DROPPED :=
MODEL_mac_tile_func_LEFT_OUT := $(TILE_VIEW_LEFT_OUT)
MODEL_mac_tile_shift_VIEWS ?= $(TILE_BUILD)/$(TILE)
MODEL_mac_tile_shift_SDC ?= $(TILE_VIEW_CONSTRAINTS)
MODEL_mac_tile_shift_DROPPED :=
MODEL_mac_tile_shift_LEFT_OUT := $(TILE_VIEW_LEFT_OUT)

# characterization points as clock slew/data slew/outside load (ps, ps, fF), each taken
# to the nearest index point of the model's tables
MODEL_CHECK_POINTS ?= 0/20/10 80/80/40

# $(call model_view,LEVEL,MODE,CORNER) and $(call model_tile_view,LEVEL,CORNER)
model_view = $(MODEL_$(1)_$(2)_VIEWS)_$(3).lib
model_tile_view = $(if $(MODEL_$(1)_TILE_VIEWS),$(MODEL_$(1)_TILE_VIEWS)_$(2).lib)

MODEL_CHECK_SCRIPTS := checks/model/port_timing.tcl checks/model/model_check.py checks/model/liberty.py \
    flow/common/view_sdc.tcl
model_sdc_files = $(sort $(MODEL_$(1)_$(2)_SDC) $(wildcard $(dir $(MODEL_$(1)_$(2)_SDC))*.sdc))
MODEL_CHECK_TIMER := $(shell sta -version 2>&1 | head -1)

# one STA session for each level, mode, corner and point, rerun when the content of an input
# or a setting changes
# $(call model_session,LEVEL,MODE,CORNER,POINT)
model_folder = $(MODEL_$(1)_BUILD)/$(2)
model_report = $(call model_folder,$(1),$(2))/$(3)_$(subst /,_,$(4)).report
model_point = --clock-slew $(word 1,$(subst /, ,$(1))) --data-slew $(word 2,$(subst /, ,$(1))) \
    --load $(word 3,$(subst /, ,$(1)))
define model_session
$(basename $(call model_report,$(1),$(2),$(3),$(4))).stamp: FORCE
	@$$(call stamp,$$@,$(call model_view,$(1),$(2),$(3)) $(call model_tile_view,$(1),$(3)) $(MODEL_$(1)_NETLIST) \
	    $(MODEL_$(1)_SPEF) $(call model_sdc_files,$(1),$(2)) $(MODEL_CHECK_SCRIPTS),$(MODEL_CHECK_TIMER) $$(THREADS) \
	    $(call corner_liberty,$(3)) $(MODEL_$(1)_$(2)_DROPPED) $(MODEL_$(1)_$(2)_LEFT_OUT))

$(call model_report,$(1),$(2),$(3),$(4)): $(basename $(call model_report,$(1),$(2),$(3),$(4))).stamp
	python3 -B checks/model/model_check.py points $(call model_point,$(4)) $(call model_view,$(1),$(2),$(3)) \
	    $$(basename $$@).points.tcl --cells $(call corner_liberty,$(3)) $(call model_tile_view,$(1),$(3))
	MODEL_MODE=$(2) MODEL_CORNER=$(3) MODEL_LIBERTY="$(call corner_liberty,$(3))" \
	    MODEL_TILE_LIBERTY="$(call model_tile_view,$(1),$(3))" MODEL_NETLIST=$(MODEL_$(1)_NETLIST) \
	    MODEL_SPEF=$(MODEL_$(1)_SPEF) MODEL_SDC=$(MODEL_$(1)_$(2)_SDC) MODEL_DROPPED='$(MODEL_$(1)_$(2)_DROPPED)' \
	    MODEL_LEFT_OUT='$(MODEL_$(1)_$(2)_LEFT_OUT)' MODEL_POINTS=$$(basename $$@).points.tcl MODEL_REPORT=$$@ \
	    MODEL_TOP=$(1) MODEL_CLOCK_PORT=clk MODEL_CLOCK=core_clk \
	    sta -no_splash -exit -threads $$(THREADS) checks/model/port_timing.tcl \
	    > $$(basename $$@).log 2>&1 || { grep -v '^Warning' $$(basename $$@).log | tail -5; exit 1; }
	grep '^$(3):' $$(basename $$@).log
endef

MODEL_LEVELS := $(ENGINE) $(TILE)
$(foreach level,$(MODEL_LEVELS),$(foreach mode,$(MODEL_CHECK_MODES),$(foreach corner,$(MODEL_CHECK_CORNERS), \
    $(foreach point,$(MODEL_CHECK_POINTS),$(eval $(call model_session,$(level),$(mode),$(corner),$(point)))))))

# $(call model_sessions,LEVEL,MODE,CORNER,LIBERTY) names the sessions of a corner for the comparison
model_sessions = $(foreach point,$(MODEL_CHECK_POINTS),$(2):$(3):$(4):$(call model_report,$(1),$(2),$(3),$(point)))
model_reports = $(foreach mode,$(MODEL_CHECK_MODES),$(foreach corner,$(MODEL_CHECK_CORNERS), \
    $(foreach point,$(MODEL_CHECK_POINTS),$(call model_report,$(1),$(mode),$(corner),$(point)))))
MODEL_CHECK_REPORTS := $(call model_reports,$(ENGINE))

# $(call model_compare,LEVEL,FOLDER)
model_compare = python3 -B checks/model/model_check.py compare --summary $(2)/summary.txt --figures $(2) \
    $(foreach mode,$(MODEL_CHECK_MODES),$(foreach corner,$(MODEL_CHECK_CORNERS), \
    $(call model_sessions,$(1),$(mode),$(corner),$(call model_view,$(1),$(mode),$(corner)))))

model-check: $(MODEL_CHECK_REPORTS)
	$(call model_compare,$(ENGINE),$(MODEL_CHECK_BUILD))

model-check-tile: $(call model_reports,$(TILE))
	$(call model_compare,$(TILE),$(MODEL_mac_tile_BUILD))

# Each check must fail on a copy of a slow view with one input's setup arc moved by 15 ps, and
# on that arc alone: in functional mode a chain input of the engine and an operand input of
# the tile, in shift mode the scan enable of each level's shift view. The tile's check must
# also fail on the minimum pulse width and period of its clock moved by 15 ps, and on these
# figures alone.
MODEL_FAULT_CORNER := ss
MODEL_FAULT_BY := 15
MODEL_dcn_engine_func_FAULT_PIN := chain_in_data[0]
MODEL_mac_tile_func_FAULT_PIN := op_data[0]
MODEL_dcn_engine_shift_FAULT_PIN := scan_en
MODEL_mac_tile_shift_FAULT_PIN := scan_en

# $(call model_fault,LEVEL,MODE,NAME,PIN,ARCS,FIGURES) moves ARCS of PIN in a copy of the view,
# and FIGURES match every figure that may fail
model_fault_build = $(MODEL_$(1)_BUILD)/fault/$(3)
model_fault_view = $(call model_fault_build,$(1),$(2),$(3))/$(notdir $(call model_view,$(1),$(2),$(MODEL_FAULT_CORNER)))
define model_fault
	mkdir -p $(call model_fault_build,$(1),$(2),$(3))
	cp $(call model_view,$(1),$(2),$(MODEL_FAULT_CORNER)) $(call model_fault_view,$(1),$(2),$(3))
	$(foreach arc,$(5),python3 -B checks/model/model_check.py shift --pin '$(4)' --arc $(arc) --by $(MODEL_FAULT_BY) \
	    $(call model_fault_view,$(1),$(2),$(3)) $(call model_fault_view,$(1),$(2),$(3))
	)$(call changed,$(call model_view,$(1),$(2),$(MODEL_FAULT_CORNER)),$(call model_fault_view,$(1),$(2),$(3)))
	if python3 -B checks/model/model_check.py compare --summary $(call model_fault_build,$(1),$(2),$(3))/summary.txt \
	    --figures $(call model_fault_build,$(1),$(2),$(3)) \
	    $(call model_sessions,$(1),$(2),$(MODEL_FAULT_CORNER),$(call model_fault_view,$(1),$(2),$(3))) \
	    > $(call model_fault_build,$(1),$(2),$(3))/check.log; then cat $(call model_fault_build,$(1),$(2),$(3))/check.log; \
	    echo "the model check passed a view with an arc moved by $(MODEL_FAULT_BY) ps"; exit 1; fi
	sed -n '/^FAIL/,$$p' $(call model_fault_build,$(1),$(2),$(3))/check.log
	awk '/^FAIL/ { failed = 1; next } \
	    failed && !/^  $(2) $(MODEL_FAULT_CORNER) $(strip $(6)): differs by \+1[0-9]\./ \
	    { print "failed, but not on the moved arc alone: " $$0; bad = 1 } END { exit !failed || bad }' \
	    $(call model_fault_build,$(1),$(2),$(3))/check.log
endef

model_fault_reports = $(foreach point,$(MODEL_CHECK_POINTS),$(call model_report,$(1),$(2),$(MODEL_FAULT_CORNER),$(point)))
model_fault_pattern = $(subst [,\[,$(subst ],\],$(1)))
model_setup_fault = $(call model_fault,$(1),$(2),$(2),$(MODEL_$(1)_$(2)_FAULT_PIN),setup_rising, \
    setup (rise|fall) $(call model_fault_pattern,$(MODEL_$(1)_$(2)_FAULT_PIN)))

model-check-fault: $(call model_fault_reports,$(ENGINE),func)
	$(call model_setup_fault,$(ENGINE),func)

model-check-shift-fault: $(call model_fault_reports,$(ENGINE),shift)
	$(call model_setup_fault,$(ENGINE),shift)

model-check-tile-fault: $(call model_fault_reports,$(TILE),func)
	$(call model_setup_fault,$(TILE),func)

model-check-tile-shift-fault: $(call model_fault_reports,$(TILE),shift)
	$(call model_setup_fault,$(TILE),shift)

model-check-tile-clock-fault: $(call model_fault_reports,$(TILE),func)
	$(call model_fault,$(TILE),func,clock,clk,min_pulse_width minimum_period,(pulse (high|low)|period) clk)
