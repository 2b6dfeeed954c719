# tile abstract: one LEF, and one Liberty view per corner, each written in a session that
# reads only that corner's cells
TILE_ABSTRACT_SOURCE ?= 9_final
TILE_ABSTRACT_DB := $(TILE_BUILD)/$(TILE_ABSTRACT_SOURCE).odb
TILE_ABSTRACT_SCRIPT := flow/tile/abstract.tcl
TILE_ABSTRACT_CORNERS := ss tt ff
TILE_ABSTRACT_LIBS := $(foreach corner,$(TILE_ABSTRACT_CORNERS),$(TILE_BUILD)/$(TILE)_$(corner).lib)
TILE_ABSTRACT := $(TILE_BUILD)/$(TILE).lef $(TILE_ABSTRACT_LIBS)
TILE_ABSTRACT_INPUTS := $(TILE_ABSTRACT_DB) $(TILE_ABSTRACT_SCRIPT) $(LAYOUT_COMMON)

.PHONY: tile-abstract
tile-abstract: $(TILE_ABSTRACT)

$(TILE_BUILD)/$(TILE).lef.stamp: $(TILE_ABSTRACT_INPUTS) FORCE
	@$(call stamp,$@,$(TILE_ABSTRACT_INPUTS),$(LAYOUT_VERSION) $(THREADS))

$(TILE_BUILD)/$(TILE).lef: export IN_DB := $(TILE_ABSTRACT_DB)
$(TILE_BUILD)/$(TILE).lef: export ABSTRACT_LEF := $(TILE_BUILD)/$(TILE).lef
$(TILE_BUILD)/$(TILE).lef: $(TILE_BUILD)/$(TILE).lef.stamp
	$(call layout,$(TILE_ABSTRACT_SCRIPT),$(TILE_BUILD)/$(TILE).lef.log)

$(addsuffix .stamp,$(TILE_ABSTRACT_LIBS)): $(TILE_BUILD)/$(TILE)_%.lib.stamp: $(TILE_ABSTRACT_INPUTS) $(TILE_SDC_FILES) FORCE
	@$(call stamp,$@,$(TILE_ABSTRACT_INPUTS) $(TILE_SDC_FILES),$(LAYOUT_VERSION) $(THREADS) $(call corner_liberty,$*))

$(TILE_BUILD)/$(TILE)_%.lib: export IN_DB := $(TILE_ABSTRACT_DB)
$(TILE_BUILD)/$(TILE)_%.lib: export ABSTRACT_LIB = $@
$(TILE_BUILD)/$(TILE)_%.lib: export ABSTRACT_SDC = $(TILE_BUILD)/$(TILE)_$*.sdc
$(TILE_BUILD)/$(TILE)_%.lib: export ABSTRACT_CORNER = $*
$(TILE_ABSTRACT_LIBS): $(TILE_BUILD)/$(TILE)_%.lib: $(TILE_BUILD)/$(TILE)_%.lib.stamp
	LIBERTY_FILES="$(call corner_liberty,$*)" $(call layout,$(TILE_ABSTRACT_SCRIPT),$(TILE_BUILD)/$(TILE)_$*.lib.log)

# $(call corner_liberty,CORNER) gives the kit's Liberty files at that corner
TILE_SS_LIBERTY_FILES := $(LIBERTY_FILES)
corner_liberty = $(subst _SS_,_$(call uppercase,$(1))_,$(TILE_SS_LIBERTY_FILES))
uppercase = $(subst s,S,$(subst t,T,$(subst f,F,$(1))))
