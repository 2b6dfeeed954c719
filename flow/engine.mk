ENGINE := dcn_engine
ENGINE_BUILD ?= build/$(ENGINE)
ENGINE_RESULTS := $(ENGINE_BUILD)/results
ENGINE_REPORTS := $(ENGINE_BUILD)/reports
ENGINE_LOGS := $(ENGINE_BUILD)/logs
ENGINE_SCRIPTS := flow/engine

# Releases 1.2 and 1.3 change only the metal of release 1.1. Their base layers are the routed
# engine of the 1.1 commit, built in a folder of its own from that commit's sources with its
# own tile, and the fix is one stage on that database. The stages of the full flow stay in
# flow/engine as the 1.1 commit holds them, and the base build runs them.
ENGINE_BASE_COMMIT := 9f85afb
ENGINE_BASE := build/base_1_1
ENGINE_BASE_BUILD := $(ENGINE_BASE)/build/$(ENGINE)
ENGINE_BASE_RESULTS := $(ENGINE_BASE_BUILD)/results
ENGINE_BASE_DB := $(ENGINE_BASE_RESULTS)/9_final.odb
ENGINE_FINAL := $(ENGINE_RESULTS)/10_metal_fix
ENGINE_FIX_LIST := $(ENGINE_SCRIPTS)/metal_fix.txt

ENGINE_RTL ?= $(sort $(wildcard rtl/*.v rtl/*.sv))
ENGINE_SDC ?= constraints/$(ENGINE)/func.sdc
ENGINE_SHIFT_SDC ?= constraints/$(ENGINE)/shift.sdc
ENGINE_SDC_FILES := $(sort $(wildcard constraints/$(ENGINE)/*.sdc))
ENGINE_NETLIST ?= $(ENGINE_BUILD)/1_synth.v
TILE_LEF ?= build/mac_tile/mac_tile.lef
TILE_LIB ?= build/mac_tile/mac_tile_ss.lib
TILE_FAST_LIB ?= $(subst _ss.lib,_ff.lib,$(TILE_LIB))
TILE_GDS ?= build/mac_tile/mac_tile.gds

ENGINE_SPINE_HEIGHT ?= 12
ENGINE_CHANNEL_WIDTH ?= 4.5

# every engine step, synthesis included, runs on six threads; the setting is
# private so that the tile's stages, prerequisites here, keep their own count
# and their stamps
ENGINE_THREADS := 6
$(ENGINE_BUILD)/%: private THREADS := $(ENGINE_THREADS)

# margins over the estimated and extracted timing, for what sign-off's own
# extraction reads differently. Hold keeps 20 ps. The flat check now takes the
# port delays from the top's own registers, so 10 ps would meet hold there too,
# but the 700 hold cells that 10 ps saves did not ease the spine's global route
# (8 and 2 tracks over on two draws, against 4 and 0), and the layout signed off
# with 20 ps has 18 ps of hold at FF.
ENGINE_SETUP_MARGIN ?= 20
ENGINE_HOLD_MARGIN ?= 20

# Tracks of global route overflow that the stage lets through to detailed
# routing. The spine ends with 2 to 4 edges one track over the 25% reserve,
# and detailed routing clears them; the changes tried to remove them are in
# runs/09. The overflow stays listed in signoff/pending, and a larger one
# stops the flow.
ENGINE_OVERFLOW_LIMIT ?= 5

# the top's stitched netlist and chain list; the scan shift check reads the chain list
ENGINE_STITCHED := $(ENGINE_BASE_BUILD)/scan_stitched.v
ENGINE_CHAINS := $(ENGINE_BASE_BUILD)/scan_chains.txt

ENGINE_ENV = THREADS=$(THREADS) TILE_LEF=$(TILE_LEF) TILE_LIB=$(TILE_LIB) TILE_FAST_LIB=$(TILE_FAST_LIB) \
  FAST_LIBERTY_FILES="$(subst _SS_,_FF_,$(LIBERTY_FILES))" \
  ENGINE_NETLIST=$(ENGINE_NETLIST) ENGINE_SDC=$(ENGINE_SDC) ENGINE_SHIFT_SDC=$(ENGINE_SHIFT_SDC) \
  ENGINE_RESULTS=$(ENGINE_RESULTS) ENGINE_REPORTS=$(ENGINE_REPORTS) \
  ENGINE_SCAN_NETLIST=$(ENGINE_STITCHED) ENGINE_SCAN_CHAINS=$(ENGINE_CHAINS) \
  ENGINE_SETUP_MARGIN=$(ENGINE_SETUP_MARGIN) ENGINE_HOLD_MARGIN=$(ENGINE_HOLD_MARGIN) \
  ENGINE_OVERFLOW_LIMIT=$(ENGINE_OVERFLOW_LIMIT) \
  ENGINE_SPINE_HEIGHT=$(ENGINE_SPINE_HEIGHT) ENGINE_CHANNEL_WIDTH=$(ENGINE_CHANNEL_WIDTH)

# the shift constraints are read only by the stages that time both modes
ENGINE_CONSTRAINTS := $(sort $(ENGINE_SDC) $(ENGINE_SHIFT_SDC) $(ENGINE_SDC_FILES))
ENGINE_FUNC_CONSTRAINTS := $(filter-out $(ENGINE_SHIFT_SDC),$(ENGINE_CONSTRAINTS))
ENGINE_VIEWS := $(TILE_LEF) $(TILE_LIB)
ENGINE_SCENES := $(ENGINE_VIEWS) $(TILE_FAST_LIB) $(ENGINE_CONSTRAINTS)
ENGINE_MARGINS := ENGINE_SETUP_MARGIN ENGINE_HOLD_MARGIN
ENGINE_LAYOUT_SETTINGS := LAYOUT_VERSION THREADS PLATFORM_DIR CELL_LEF_FILES LIBERTY_FILES DONT_USE

# $(call engine_settings,NAMES) gives each setting with its value, for a stamp
engine_settings = $(foreach name,$(1),$(name)=$(strip $($(name))))

# $(call tcl_sources,SCRIPT) gives the script and every project script that it sources, in
# either of the two forms that the flow uses, followed down through their own source lines
tcl_sources = $(sort $(1) $(foreach script,$(shell sed -nE \
  -e 's|^[[:space:]]*source \[file join \[file dirname \[info script\]\] ([^]]+)\].*|$(dir $(1))\1|p' \
  -e 's|^[[:space:]]*source (flow/[^[:space:]]+).*|\1|p' $(1) 2> /dev/null),$(call tcl_sources,$(script))))

.PHONY: engine engine-synth engine-floorplan engine-power engine-scan engine-place engine-clock \
  engine-global-route engine-route engine-eco engine-final engine-gds engine-pictures engine-clean

engine: engine-gds engine-pictures
engine-synth: $(ENGINE_NETLIST)
engine-floorplan: $(ENGINE_BASE_RESULTS)/1_floorplan.odb
engine-power: $(ENGINE_BASE_RESULTS)/2_power.odb
engine-scan: $(ENGINE_BASE_RESULTS)/3_scan.odb
engine-place: $(ENGINE_BASE_RESULTS)/4_place.odb
engine-clock: $(ENGINE_BASE_RESULTS)/5_clock.odb
engine-global-route: $(ENGINE_BASE_RESULTS)/6_global_route.odb
engine-route: $(ENGINE_BASE_RESULTS)/7_route.odb
engine-eco: $(ENGINE_BASE_RESULTS)/8_eco.odb
engine-final: $(ENGINE_FINAL).odb
engine-gds: $(ENGINE_BUILD)/$(ENGINE).gds

# synthesis, with the tile kept as a box timed by its slow-corner model
$(ENGINE_BUILD)/1_synth.stamp: $(ENGINE_RTL) tools/synth.tcl $(ENGINE_FUNC_CONSTRAINTS) $(TILE_LIB) FORCE
	@$(call stamp,$@,$(filter-out FORCE,$^),$(call engine_settings,SYNTHESIS_VERSION THREADS DONT_USE LIBERTY_FILES))

$(ENGINE_NETLIST): private export DESIGN := $(ENGINE)
$(ENGINE_NETLIST): private export SYNTH_DIR := $(ENGINE_BUILD)/synth
$(ENGINE_NETLIST): private export RTL_FILES := $(ENGINE_RTL)
$(ENGINE_NETLIST): private export SDC_FILE := $(ENGINE_SDC)
$(ENGINE_NETLIST): private export BLACKBOXES := mac_tile
$(ENGINE_NETLIST): private export MACRO_LIBERTY_FILES := $(TILE_LIB)
$(ENGINE_NETLIST): $(ENGINE_BUILD)/1_synth.stamp
	rm -rf $(SYNTH_DIR) && mkdir -p $(SYNTH_DIR) $(ENGINE_LOGS)
	THREADS=$(THREADS) $(call synthesize,$(ENGINE_LOGS)/1_synth.log)
	$(let LIBERTY_FILES,$(LIBERTY_FILES) $(TILE_LIB),$(call count_cells,$(ENGINE),$(SYNTH_DIR)/$(ENGINE).v,$(ENGINE_BUILD)/1_synth.cells.rpt))
	cp $(SYNTH_DIR)/$(ENGINE).v $@

# the base build's own make sees none of this one's settings, and its stages rerun only
# when their inputs change
$(ENGINE_BASE_DB): FORCE
	@mkdir -p $(ENGINE_BASE)
	git archive --format=tar $(ENGINE_BASE_COMMIT) | tar -x -C $(ENGINE_BASE) || \
	  { echo "the base layers need commit $(ENGINE_BASE_COMMIT) in this repository's history"; exit 1; }
	(cd $(ENGINE_BASE) && env -u MAKEFLAGS -u MFLAGS -u MAKEOVERRIDES -u MAKELEVEL $(MAKE) engine-final) \
	  > $(ENGINE_BASE).log 2>&1 || { tail -20 $(ENGINE_BASE).log; exit 1; }

# The tile of the base build must be this tile: the same LEF and DEF, byte for byte, and the
# same GDS apart from its dates. Its Liberty views are not compared, because this build
# writes them from the sign-off extraction and the base commit from placement estimates.
ENGINE_BASE_TILE := $(ENGINE_BASE)/build/$(TILE)
$(ENGINE_BASE)/tile.checked: $(ENGINE_BASE_DB) $(TILE_LEF) $(TILE_GDS) checks/gds_equal.py
	for file in $(notdir $(TILE_LEF)) 9_final.def; do \
	  cmp $(ENGINE_BASE_TILE)/$$file $(TILE_BUILD)/$$file || { echo "the base layers hold another tile"; exit 1; }; done
	(cd $(ENGINE_BASE) && env -u MAKEFLAGS -u MFLAGS -u MAKEOVERRIDES -u MAKELEVEL $(MAKE) $(TILE_GDS)) \
	  >> $(ENGINE_BASE).log 2>&1 || { tail -20 $(ENGINE_BASE).log; exit 1; }
	python3 checks/gds_equal.py $(ENGINE_BASE_TILE)/$(notdir $(TILE_GDS)) $(TILE_GDS) || \
	  { echo "the base layers hold another tile"; exit 1; }
	touch $@

# the fix, a stage on the base database: the connections, the fix's nets routed alone on
# the fix's layers up to the wiring that macro pins keep on the layers above, and the final
# database with their wiring
ENGINE_FIX_LAYERS := M2-M3
ENGINE_FIX_SCRIPTS := $(foreach script,metal_fix metal_fix_route metal_fix_final,$(call tcl_sources,$(ENGINE_SCRIPTS)/$(script).tcl))
ENGINE_FIX_ENV = $(ENGINE_ENV) ENGINE_BASE_DB=$(ENGINE_BASE_DB) METAL_FIX_LIST=$(ENGINE_FIX_LIST) \
  METAL_FIX_STAGE=$(notdir $(ENGINE_FINAL)) METAL_FIX_LAYERS=$(ENGINE_FIX_LAYERS)
ENGINE_FIX_LOG := $(ENGINE_LOGS)/$(notdir $(ENGINE_FINAL))
ENGINE_FIX_CHANGES := $(ENGINE_REPORTS)/$(notdir $(ENGINE_FINAL)).changes

$(ENGINE_FINAL).stamp: $(ENGINE_BASE_DB) $(ENGINE_BASE)/tile.checked $(ENGINE_FIX_LIST) $(ENGINE_SCENES) \
    $(sort $(ENGINE_FIX_SCRIPTS)) $(ENGINE_SCRIPTS)/metal_fix_wires.py $(LAYOUT_HOOKS) FORCE
	@$(call stamp,$@,$(filter-out %.checked FORCE,$^),$(call engine_settings,$(ENGINE_LAYOUT_SETTINGS) ENGINE_FIX_LAYERS))

$(ENGINE_FINAL).odb: $(ENGINE_FINAL).stamp
	@mkdir -p $(ENGINE_RESULTS) $(ENGINE_REPORTS) $(ENGINE_LOGS)
	$(ENGINE_FIX_ENV) $(call layout,$(ENGINE_SCRIPTS)/metal_fix.tcl,$(ENGINE_FIX_LOG)_connect.log)
	python3 $(ENGINE_SCRIPTS)/metal_fix_wires.py stacks $(ENGINE_BASE_RESULTS)/9_final.def $(ENGINE_FINAL).unrouted.def \
	  $(ENGINE_FINAL).nets --lef $(TILE_LEF) --out $(ENGINE_FINAL).stacks
	METAL_FIX_DEF=$(ENGINE_FINAL).unrouted.def METAL_FIX_STACKS=$(ENGINE_FINAL).stacks $(ENGINE_FIX_ENV) \
	  $(call layout,$(ENGINE_SCRIPTS)/metal_fix_route.tcl,$(ENGINE_FIX_LOG)_route.log)
	python3 $(ENGINE_SCRIPTS)/metal_fix_wires.py wires $(ENGINE_FINAL).routed.def $(ENGINE_FINAL).nets \
	  --stacks $(ENGINE_FINAL).stacks --out $(ENGINE_FINAL).wires
	METAL_FIX_WIRES=$(ENGINE_FINAL).wires $(ENGINE_FIX_ENV) \
	  $(call layout,$(ENGINE_SCRIPTS)/metal_fix_final.tcl,$(ENGINE_FIX_LOG).log)
	python3 $(ENGINE_SCRIPTS)/metal_fix_wires.py compare $(ENGINE_BASE_RESULTS)/9_final.def $(ENGINE_FINAL).def \
	  > $(ENGINE_FIX_CHANGES) || { cat $(ENGINE_FIX_CHANGES); rm $@; exit 1; }
	cat $(ENGINE_FIX_CHANGES)

ENGINE_BASE_STAGES := $(foreach stage,1_floorplan 2_power 3_scan 4_place 5_clock 6_global_route 7_route 8_eco, \
  $(ENGINE_BASE_RESULTS)/$(stage).odb)
$(ENGINE_BASE_STAGES) $(ENGINE_STITCHED) $(ENGINE_CHAINS): $(ENGINE_BASE_DB) ;

# GDS from the final DEF, the kit's drawn cells and the tile's own GDS
PYTHON_EXE ?= python3
ENGINE_GDS_ARGS = --def $(ENGINE_FINAL).def --top $(ENGINE) \
  --technology $(PLATFORM_DIR)/KLayout/asap7.lyt \
  --lef $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(addprefix --lef ,$(CELL_LEF_FILES)) --lef $(TILE_LEF) \
  $(foreach vt,L R SL,--gds $(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds) \
  --gds $(TILE_GDS)

# the tile's GDS is a prerequisite, not a file that may be there when make starts: in a clean
# build it is not, so its checksum was missing from the stamp of the first stream-out, and the
# next make streamed the engine again with new dates
$(ENGINE_BUILD)/gds.stamp: $(ENGINE_FINAL).odb $(ENGINE_SCRIPTS)/gds.py $(TILE_LEF) $(TILE_GDS) FORCE
	@$(call stamp,$@,$(ENGINE_FINAL).def $(filter-out %.odb FORCE,$^),$(PYTHON_EXE) $(ENGINE_GDS_ARGS))

$(ENGINE_BUILD)/$(ENGINE).gds: $(ENGINE_BUILD)/gds.stamp
	$(PYTHON_EXE) $(ENGINE_SCRIPTS)/gds.py $(ENGINE_GDS_ARGS) --out $@ > $(ENGINE_LOGS)/gds.log 2>&1 || \
	  { tail -20 $(ENGINE_LOGS)/gds.log; exit 1; }

# supply feed points of the sign-off file, from the grid's M9 straps
.PHONY: engine-bumps
engine-bumps: $(ENGINE_BASE_RESULTS)/2_power.odb $(ENGINE_SCRIPTS)/bumps.py
	$(PYTHON_EXE) $(ENGINE_SCRIPTS)/bumps.py --def $(ENGINE_BASE_RESULTS)/2_power.def --config signoff/$(ENGINE).toml

# pictures, drawn by the open tools from each stage's DEF
ENGINE_PICTURE = QT_QPA_PLATFORM=offscreen $(ENGINE_ENV) $(OPENROAD) -gui -exit -no_splash -threads $(THREADS) \
  $(ENGINE_SCRIPTS)/picture.tcl > $(ENGINE_LOGS)/$(basename $(@F))_picture.log

# $(call engine_picture,IMAGE,STAGE,SETTINGS), STAGE a database's path without its extension
define engine_picture
$(ENGINE_REPORTS)/$(notdir $(1)).stamp: $(2).odb $(ENGINE_SCRIPTS)/picture.tcl $(TILE_LEF) FORCE
	@$$(call stamp,$$@,$(2).def $(ENGINE_SCRIPTS)/picture.tcl $(TILE_LEF),$(3))

$(1): $(ENGINE_REPORTS)/$(notdir $(1)).stamp
	$(3) PICTURE_DEF=$(2).def PICTURE_PNG=$$@ $$(ENGINE_PICTURE)
endef

ENGINE_PICTURES := $(addprefix $(ENGINE_REPORTS)/,floorplan.png place.png congestion.png congestion_m4.png congestion_m6.png)

engine-pictures: $(ENGINE_PICTURES)

$(eval $(call engine_picture,$(ENGINE_REPORTS)/floorplan.png,$(ENGINE_BASE_RESULTS)/1_floorplan))
$(eval $(call engine_picture,$(ENGINE_REPORTS)/place.png,$(ENGINE_BASE_RESULTS)/5_clock))

# congestion over all layers, then the spine's two horizontal signal layers
$(eval $(call engine_picture,$(ENGINE_REPORTS)/congestion.png,$(ENGINE_BASE_RESULTS)/6_global_route,PICTURE_CONGESTION=))
$(eval $(call engine_picture,$(ENGINE_REPORTS)/congestion_m4.png,$(ENGINE_BASE_RESULTS)/6_global_route,PICTURE_CONGESTION=M4 PICTURE_SPINE=1))
$(eval $(call engine_picture,$(ENGINE_REPORTS)/congestion_m6.png,$(ENGINE_BASE_RESULTS)/6_global_route,PICTURE_CONGESTION=M6 PICTURE_SPINE=1))

engine-clean:
	rm -rf $(ENGINE_RESULTS) $(ENGINE_REPORTS) $(ENGINE_LOGS)
