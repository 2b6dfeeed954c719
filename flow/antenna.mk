# abstracts with antenna data: each signal pin of the tile's and the engine's LEF gets the gate
# and diffusion area that its net reaches inside the routed level, from the kit's transistor
# netlists and drawn cells, and for the engine from the tile's own antenna view
ANTENNA_SCRIPT := flow/common/antenna_lef.py
ASAP7_NETLIST_DIR ?= $(PDK_ROOT)/asap7/netlist
ANTENNA_NETLISTS := $(foreach vt,L R SL,$(ASAP7_NETLIST_DIR)/asap7sc7p5t_28_$(vt).cdl)
ANTENNA_CELL_GDS := $(foreach vt,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
ANTENNA_INPUTS := $(ANTENNA_SCRIPT) $(CELL_LEF_FILES) $(ANTENNA_NETLISTS) $(ANTENNA_CELL_GDS)
ANTENNA_VERSION = $(PYTHON_EXE) $(shell $(PYTHON_EXE) -c 'import klayout; print(klayout.__version__)')

# $(call antenna_view,DEF,LEF,BLOCK_LEF,OUT)
antenna_view = $(PYTHON_EXE) $(ANTENNA_SCRIPT) --def $(1) --lef $(2) $(if $(3),--block-lef $(3)) \
    --cell-lef $(CELL_LEF_FILES) --netlist $(ANTENNA_NETLISTS) --gds $(ANTENNA_CELL_GDS) \
    --out $(4) --report $(basename $(4)).rpt

TILE_ANTENNA_DEF := $(TILE_ABSTRACT_DB:.odb=.def)
TILE_ANTENNA_LEF := $(TILE_BUILD)/$(TILE).antenna.lef
TILE_ANTENNA_INPUTS := $(TILE_ANTENNA_DEF) $(TILE_LEF) $(ANTENNA_INPUTS)
ENGINE_ANTENNA_DEF := $(ENGINE_FINAL).def
ENGINE_ANTENNA_LEF := $(ENGINE_BUILD)/$(ENGINE).antenna.lef
ENGINE_ANTENNA_INPUTS := $(ENGINE_ANTENNA_DEF) $(ENGINE_ABSTRACT_LEF) $(TILE_ANTENNA_LEF) $(ANTENNA_INPUTS)

.PHONY: antenna-views
antenna-views: $(TILE_ANTENNA_LEF) $(ENGINE_ANTENNA_LEF)

$(TILE_ANTENNA_LEF).stamp: $(TILE_ABSTRACT_DB) $(TILE_LEF) $(ANTENNA_INPUTS) FORCE
	@$(call stamp,$@,$(TILE_ANTENNA_INPUTS),$(ANTENNA_VERSION))

$(TILE_ANTENNA_LEF): $(TILE_ANTENNA_LEF).stamp
	$(call antenna_view,$(TILE_ANTENNA_DEF),$(TILE_LEF),,$@)

$(ENGINE_ANTENNA_LEF).stamp: $(ENGINE_FINAL).odb $(ENGINE_ABSTRACT_LEF) $(TILE_ANTENNA_LEF) $(ANTENNA_INPUTS) FORCE
	@$(call stamp,$@,$(ENGINE_ANTENNA_INPUTS),$(ANTENNA_VERSION))

$(ENGINE_ANTENNA_LEF): $(ENGINE_ANTENNA_LEF).stamp
	$(call antenna_view,$(ENGINE_ANTENNA_DEF),$(ENGINE_ABSTRACT_LEF),$(TILE_ANTENNA_LEF),$@)
