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
ENGINE_ABSTRACT := $(ENGINE_ABSTRACT_LEF) $(ENGINE_ABSTRACT_LIBS)
ENGINE_ABSTRACT_INPUTS := $(ENGINE_ABSTRACT_DB) $(call tcl_sources,$(ENGINE_ABSTRACT_SCRIPT)) $(TILE_LEF)

# $(call engine_tile_lib,CORNER) gives the tile's view at that corner
engine_tile_lib = $(subst _ss.lib,_$(1).lib,$(TILE_LIB))

# the views take four threads, not the six of the engine's stages
ENGINE_ABSTRACT_THREADS := 4
$(ENGINE_ABSTRACT) $(addsuffix .stamp,$(ENGINE_ABSTRACT)): private THREADS := $(ENGINE_ABSTRACT_THREADS)

.PHONY: engine-abstract
engine-abstract: $(ENGINE_ABSTRACT)

$(ENGINE_ABSTRACT_LEF).stamp: $(ENGINE_ABSTRACT_INPUTS) $(TILE_LIB) FORCE
	@$(call stamp,$@,$(filter-out FORCE,$^),$(call engine_settings,$(ENGINE_LAYOUT_SETTINGS)))

$(ENGINE_ABSTRACT_LEF): $(ENGINE_ABSTRACT_LEF).stamp
	ABSTRACT_DB=$(ENGINE_ABSTRACT_DB) ABSTRACT_LEF=$@ TILE_LEF=$(TILE_LEF) TILE_LIB=$(TILE_LIB) \
	    $(call layout,$(ENGINE_ABSTRACT_SCRIPT),$(ENGINE_BUILD)/$(ENGINE).lef.log)

$(addsuffix .stamp,$(ENGINE_ABSTRACT_LIBS)): $(ENGINE_BUILD)/$(ENGINE)_%.lib.stamp: \
    $(ENGINE_ABSTRACT_INPUTS) $(ENGINE_ABSTRACT_SPEF) $(ENGINE_FUNC_CONSTRAINTS) $(VIEW_HOOKS) $(call engine_tile_lib,%) FORCE
	@$(call stamp,$@,$(filter-out FORCE,$^),$(call engine_settings,LAYOUT_VERSION THREADS PLATFORM_DIR CELL_LEF_FILES) \
	    $(call corner_liberty,$*))

$(ENGINE_ABSTRACT_LIBS): $(ENGINE_BUILD)/$(ENGINE)_%.lib: $(ENGINE_BUILD)/$(ENGINE)_%.lib.stamp
	LIBERTY_FILES="$(call corner_liberty,$*)" TILE_LEF=$(TILE_LEF) TILE_LIB=$(call engine_tile_lib,$*) \
	    ABSTRACT_DB=$(ENGINE_ABSTRACT_DB) ABSTRACT_SPEF=$(ENGINE_ABSTRACT_SPEF) ENGINE_SDC=$(ENGINE_SDC) \
	    ABSTRACT_LIB=$@ ABSTRACT_SDC=$(ENGINE_BUILD)/$(ENGINE)_$*.sdc ABSTRACT_CORNER=$* DESIGN=$(ENGINE) \
	    $(call layout,$(ENGINE_ABSTRACT_SCRIPT),$(ENGINE_BUILD)/$(ENGINE)_$*.lib.log)
