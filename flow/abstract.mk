# parasitics of a routed level as the sign-off command extracts them, for its timing views
EXTRACT_SCRIPT := flow/common/extract.tcl
EXTRACT_INPUTS := $(EXTRACT_SCRIPT)
EXTRACT_VERSION := $(shell $(OPENROAD) -version 2>&1 | head -1)
EXTRACT_SETTINGS = $(EXTRACT_VERSION) $(PLATFORM_DIR) $(CELL_LEF_FILES) $(LIBERTY_FILES)

# $(call extract,DEF,SPEF,LEF_FILES)
extract = EXTRACT_DEF=$(1) EXTRACT_SPEF=$(2) EXTRACT_LEF_FILES="$(3)" $(OPENROAD) -no_splash -threads 1 -exit \
    $(EXTRACT_SCRIPT) > $(2).log 2>&1 || { tail -20 $(2).log; exit 1; }; tools/check_log.sh $(2).log; \
    grep -q 'RCX-0443' $(2).log && test -s $(2) || { echo "$(2): the extraction did not finish"; exit 1; }

TILE_SPEF := $(TILE_BUILD)/9_final.rcx.spef

$(TILE_SPEF).stamp: $(TILE_BUILD)/9_final.odb $(EXTRACT_INPUTS) FORCE
	@$(call stamp,$@,$(TILE_BUILD)/9_final.def $(EXTRACT_INPUTS),$(EXTRACT_SETTINGS))

$(TILE_SPEF): $(TILE_SPEF).stamp
	$(call extract,$(TILE_BUILD)/9_final.def,$@,)

# tile abstract: one LEF, and one Liberty view per corner from the extracted parasitics, each
# written in a session that reads only that corner's cells
#
# The views serve both modes. They are written with the shift constraints, which leave scan_en
# free, so that they carry its setup and hold. The functional constraints differ from them
# only in that case analysis, the period and the port budgets, none of which a timing model
# holds, so every other arc is the functional one; the engine's functional mode holds scan_en
# at 0, which takes the new arcs out again. The clock tree paths leave scan_en out of the port
# registers, so they stay those of the functional ports.
TILE_VIEW_CONSTRAINTS := constraints/$(TILE)/shift.sdc
TILE_VIEW_LEFT_OUT := scan_en
TILE_ABSTRACT_SOURCE ?= 9_final
TILE_ABSTRACT_DB := $(TILE_BUILD)/$(TILE_ABSTRACT_SOURCE).odb
TILE_ABSTRACT_SCRIPT := flow/tile/abstract.tcl
TILE_ABSTRACT_CORNERS := ss tt ff
TILE_ABSTRACT_LIBS := $(foreach corner,$(TILE_ABSTRACT_CORNERS),$(TILE_BUILD)/$(TILE)_$(corner).lib)
TILE_ABSTRACT := $(TILE_BUILD)/$(TILE).lef $(TILE_ABSTRACT_LIBS)
TILE_ABSTRACT_INPUTS := $(TILE_ABSTRACT_DB) $(TILE_ABSTRACT_SCRIPT) $(LAYOUT_COMMON)
TILE_VIEW_INPUTS := $(TILE_ABSTRACT_INPUTS) $(TILE_SPEF) $(TILE_SDC_FILES) $(VIEW_HOOKS) \
    flow/common/view_sdc.tcl flow/common/port_latency.tcl

.PHONY: tile-abstract
tile-abstract: $(TILE_ABSTRACT)

$(TILE_BUILD)/$(TILE).lef.stamp: $(TILE_ABSTRACT_INPUTS) flow/tile/pin_band.py $(RELEASE_VIEW) FORCE
	@$(call stamp,$@,$(TILE_ABSTRACT_INPUTS) $(TILE_BUILD)/$(TILE_ABSTRACT_SOURCE).def flow/tile/pin_band.py $(RELEASE_VIEW),$(LAYOUT_VERSION) $(THREADS) $(TILE_RELEASE))

# the abstract, then the pin rows cleared of the obstruction that its writer merges over them
$(TILE_BUILD)/$(TILE).lef: export IN_DB := $(TILE_ABSTRACT_DB)
$(TILE_BUILD)/$(TILE).lef: export ABSTRACT_LEF := $(TILE_BUILD)/$(TILE).abstract.lef
$(TILE_BUILD)/$(TILE).lef: $(TILE_BUILD)/$(TILE).lef.stamp
	$(call layout,$(TILE_ABSTRACT_SCRIPT),$(TILE_BUILD)/$(TILE).lef.log)
	python3 flow/tile/pin_band.py $(ABSTRACT_LEF) $(TILE_BUILD)/$(TILE_ABSTRACT_SOURCE).def --out $@
	python3 $(RELEASE_VIEW) $@ --release $(TILE_RELEASE)

$(addsuffix .stamp,$(TILE_ABSTRACT_LIBS)): $(TILE_BUILD)/$(TILE)_%.lib.stamp: $(TILE_VIEW_INPUTS) FORCE
	@$(call stamp,$@,$(TILE_VIEW_INPUTS) $(RELEASE_VIEW),$(LAYOUT_VERSION) $(THREADS) $(call corner_liberty,$*) \
	    $(TILE_VIEW_CONSTRAINTS) $(TILE_VIEW_LEFT_OUT) $(TILE_RELEASE))

$(TILE_BUILD)/$(TILE)_%.lib: export IN_DB := $(TILE_ABSTRACT_DB)
$(TILE_BUILD)/$(TILE)_%.lib: export ABSTRACT_LIB = $@
$(TILE_BUILD)/$(TILE)_%.lib: export ABSTRACT_SDC = $(TILE_BUILD)/$(TILE)_$*.sdc
$(TILE_BUILD)/$(TILE)_%.lib: export ABSTRACT_SPEF = $(TILE_SPEF)
$(TILE_BUILD)/$(TILE)_%.lib: export ABSTRACT_CORNER = $*
$(TILE_BUILD)/$(TILE)_%.lib: export ABSTRACT_CONSTRAINTS = $(TILE_VIEW_CONSTRAINTS)
$(TILE_BUILD)/$(TILE)_%.lib: export ABSTRACT_LEFT_OUT = $(TILE_VIEW_LEFT_OUT)
$(TILE_ABSTRACT_LIBS): $(TILE_BUILD)/$(TILE)_%.lib: $(TILE_BUILD)/$(TILE)_%.lib.stamp
	LIBERTY_FILES="$(call corner_liberty,$*)" $(call layout,$(TILE_ABSTRACT_SCRIPT),$(TILE_BUILD)/$(TILE)_$*.lib.log)
	python3 $(RELEASE_VIEW) $@ --release $(TILE_RELEASE)

# $(call corner_liberty,CORNER) gives the kit's Liberty files at that corner
TILE_SS_LIBERTY_FILES := $(LIBERTY_FILES)
corner_liberty = $(subst _SS_,_$(call uppercase,$(1))_,$(TILE_SS_LIBERTY_FILES))
uppercase = $(subst s,S,$(subst t,T,$(subst f,F,$(1))))
