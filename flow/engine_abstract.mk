# the engine's parasitics as the sign-off command extracts them, tiles by their LEF
ENGINE_SPEF := $(ENGINE_FINAL).rcx.spef

$(ENGINE_SPEF).stamp: $(ENGINE_FINAL).odb $(EXTRACT_INPUTS) $(TILE_LEF) FORCE
	@$(call stamp,$@,$(ENGINE_FINAL).def $(EXTRACT_INPUTS) $(TILE_LEF),$(EXTRACT_SETTINGS))

$(ENGINE_SPEF): $(ENGINE_SPEF).stamp
	$(call extract,$(ENGINE_FINAL).def,$@,$(TILE_LEF))

# engine abstract: one LEF, and one Liberty view per corner from the extracted parasitics,
# each written in a session that reads only that corner's cells and tile view
ENGINE_ABSTRACT_DB := $(ENGINE_FINAL).odb
ENGINE_ABSTRACT_SPEF := $(ENGINE_SPEF)
ENGINE_ABSTRACT_SCRIPT := $(ENGINE_SCRIPTS)/abstract.tcl
ENGINE_ABSTRACT_CORNERS := ss tt ff
ENGINE_ABSTRACT_LEF := $(ENGINE_BUILD)/$(ENGINE).lef
ENGINE_ABSTRACT_LIBS := $(foreach corner,$(ENGINE_ABSTRACT_CORNERS),$(ENGINE_BUILD)/$(ENGINE)_$(corner).lib)
ENGINE_SHIFT_LIBS := $(foreach corner,$(ENGINE_ABSTRACT_CORNERS),$(ENGINE_BUILD)/$(ENGINE)_shift_$(corner).lib)
ENGINE_ABSTRACT := $(ENGINE_ABSTRACT_LEF) $(ENGINE_ABSTRACT_LIBS) $(ENGINE_SHIFT_LIBS)
ENGINE_ABSTRACT_INPUTS := $(ENGINE_ABSTRACT_DB) $(call tcl_sources,$(ENGINE_ABSTRACT_SCRIPT)) $(TILE_LEF) $(RELEASE_VIEW)

# $(call engine_tile_lib,CORNER) gives the tile's view at that corner
engine_tile_lib = $(subst _ss.lib,_$(1).lib,$(TILE_LIB))

# the views take four threads, not the six of the engine's stages
ENGINE_ABSTRACT_THREADS := 4
$(ENGINE_ABSTRACT) $(addsuffix .stamp,$(ENGINE_ABSTRACT)): private THREADS := $(ENGINE_ABSTRACT_THREADS)

.PHONY: engine-abstract
engine-abstract: $(ENGINE_ABSTRACT)

$(ENGINE_ABSTRACT_LEF).stamp: $(ENGINE_ABSTRACT_INPUTS) $(TILE_LIB) FORCE
	@$(call stamp,$@,$(filter-out FORCE,$^),$(call engine_settings,$(ENGINE_LAYOUT_SETTINGS) RELEASE))

$(ENGINE_ABSTRACT_LEF): $(ENGINE_ABSTRACT_LEF).stamp
	ABSTRACT_DB=$(ENGINE_ABSTRACT_DB) ABSTRACT_LEF=$@ TILE_LEF=$(TILE_LEF) TILE_LIB=$(TILE_LIB) \
	    $(call layout,$(ENGINE_ABSTRACT_SCRIPT),$(ENGINE_BUILD)/$(ENGINE).lef.log)
	python3 $(RELEASE_VIEW) $@ --release $(RELEASE)

$(addsuffix .stamp,$(ENGINE_ABSTRACT_LIBS)): $(ENGINE_BUILD)/$(ENGINE)_%.lib.stamp: \
    $(ENGINE_ABSTRACT_INPUTS) $(ENGINE_ABSTRACT_SPEF) $(ENGINE_FUNC_CONSTRAINTS) $(VIEW_HOOKS) $(call engine_tile_lib,%) FORCE
	@$(call stamp,$@,$(filter-out FORCE,$^),$(call engine_settings,LAYOUT_VERSION THREADS PLATFORM_DIR CELL_LEF_FILES) \
	    $(call corner_liberty,$*) $(RELEASE))

# $(call engine_view,CORNER,CONSTRAINTS,DROPPED,LEFT_OUT,NAME) writes the view NAME at a corner
engine_view = LIBERTY_FILES="$(call corner_liberty,$(1))" TILE_LEF=$(TILE_LEF) TILE_LIB=$(call engine_tile_lib,$(1)) \
    ABSTRACT_DB=$(ENGINE_ABSTRACT_DB) ABSTRACT_SPEF=$(ENGINE_ABSTRACT_SPEF) ABSTRACT_CONSTRAINTS=$(2) \
    ABSTRACT_DROPPED='$(3)' ABSTRACT_LEFT_OUT='$(4)' \
    ABSTRACT_LIB=$(ENGINE_BUILD)/$(5).lib ABSTRACT_SDC=$(ENGINE_BUILD)/$(5).sdc ABSTRACT_CORNER=$(1) DESIGN=$(ENGINE) \
    $(call layout,$(ENGINE_ABSTRACT_SCRIPT),$(ENGINE_BUILD)/$(5).lib.log) && \
    python3 $(RELEASE_VIEW) $(ENGINE_BUILD)/$(5).lib --release $(RELEASE)

$(ENGINE_ABSTRACT_LIBS): $(ENGINE_BUILD)/$(ENGINE)_%.lib: $(ENGINE_BUILD)/$(ENGINE)_%.lib.stamp
	$(call engine_view,$*,$(ENGINE_SDC),,,$(ENGINE)_$*)

# Shift views are written with the shift constraints, scan_en free, and test_mode free too,
# although the mode holds it at 1: the NPU sets it before shifting, and the view then carries
# its setup and hold. Both test inputs reach every scan flop, so the clock tree paths leave
# them out of the port registers.
ENGINE_SHIFT_DROPPED := set_case_analysis 1 [get_ports test_mode]
ENGINE_SHIFT_LEFT_OUT := scan_en test_mode

$(addsuffix .stamp,$(ENGINE_SHIFT_LIBS)): $(ENGINE_BUILD)/$(ENGINE)_shift_%.lib.stamp: \
    $(ENGINE_ABSTRACT_INPUTS) $(ENGINE_ABSTRACT_SPEF) $(ENGINE_CONSTRAINTS) $(VIEW_HOOKS) $(call engine_tile_lib,%) FORCE
	@$(call stamp,$@,$(filter-out FORCE,$^),$(call engine_settings,LAYOUT_VERSION THREADS PLATFORM_DIR CELL_LEF_FILES) \
	    $(call corner_liberty,$*) $(ENGINE_SHIFT_DROPPED) $(ENGINE_SHIFT_LEFT_OUT) $(RELEASE))

$(ENGINE_SHIFT_LIBS): $(ENGINE_BUILD)/$(ENGINE)_shift_%.lib: $(ENGINE_BUILD)/$(ENGINE)_shift_%.lib.stamp
	$(call engine_view,$*,$(ENGINE_SHIFT_SDC),$(ENGINE_SHIFT_DROPPED),$(ENGINE_SHIFT_LEFT_OUT),$(ENGINE)_shift_$*)
