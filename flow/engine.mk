ENGINE := dcn_engine
ENGINE_BUILD ?= build/$(ENGINE)
ENGINE_RESULTS := $(ENGINE_BUILD)/results
ENGINE_REPORTS := $(ENGINE_BUILD)/reports
ENGINE_LOGS := $(ENGINE_BUILD)/logs
ENGINE_SCRIPTS := flow/engine

ENGINE_FINAL := $(ENGINE_RESULTS)/9_final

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
ENGINE_STITCHED := $(ENGINE_BUILD)/scan_stitched.v
ENGINE_CHAINS := $(ENGINE_BUILD)/scan_chains.txt

ENGINE_ENV = THREADS=$(THREADS) TILE_LEF=$(TILE_LEF) TILE_LIB=$(TILE_LIB) TILE_FAST_LIB=$(TILE_FAST_LIB) \
  FAST_LIBERTY_FILES="$(subst _SS_,_FF_,$(LIBERTY_FILES))" \
  ENGINE_NETLIST=$(ENGINE_NETLIST) ENGINE_SDC=$(ENGINE_SDC) ENGINE_SHIFT_SDC=$(ENGINE_SHIFT_SDC) \
  ENGINE_RESULTS=$(ENGINE_RESULTS) ENGINE_REPORTS=$(ENGINE_REPORTS) \
  ENGINE_SCAN_NETLIST=$(ENGINE_STITCHED) ENGINE_SCAN_CHAINS=$(ENGINE_CHAINS) \
  ENGINE_SETUP_MARGIN=$(ENGINE_SETUP_MARGIN) ENGINE_HOLD_MARGIN=$(ENGINE_HOLD_MARGIN) \
  ENGINE_SETUP_FLOOR=$(RECOVERY_FLOOR) \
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
engine-floorplan: $(ENGINE_RESULTS)/1_floorplan.odb
engine-power: $(ENGINE_RESULTS)/2_power.odb
engine-scan: $(ENGINE_RESULTS)/3_scan.odb
engine-place: $(ENGINE_RESULTS)/4_place.odb
engine-clock: $(ENGINE_RESULTS)/5_clock.odb
engine-global-route: $(ENGINE_RESULTS)/6_global_route.odb
engine-route: $(ENGINE_RESULTS)/7_route.odb
engine-eco: $(ENGINE_RESULTS)/8_eco.odb
engine-final: $(ENGINE_FINAL).odb
engine-gds: $(ENGINE_BUILD)/$(ENGINE).gds

# synthesis, with the tile kept as a box timed by its slow-corner model
$(ENGINE_BUILD)/1_synth.stamp: $(ENGINE_RTL) tools/synth.tcl $(ENGINE_FUNC_CONSTRAINTS) $(TILE_LIB) $(WORKLOAD_VCD) FORCE
	@$(call stamp,$@,$(filter-out FORCE,$^),$(call engine_settings,SYNTHESIS_VERSION THREADS DONT_USE LIBERTY_FILES ENGINE_UNGATED))

# Registers at the engine's ports keep a free clock, so that their arrivals stay within the
# port budgets without balancing the tree across the gates that synthesis adds.
ENGINE_UNGATED := u_spine.out_data_q* u_psum_output.u_psum_queue.data_q*

$(ENGINE_NETLIST): private export DESIGN := $(ENGINE)
$(ENGINE_NETLIST): private export SYNTH_DIR := $(ENGINE_BUILD)/synth
$(ENGINE_NETLIST): private export RTL_FILES := $(ENGINE_RTL)
$(ENGINE_NETLIST): private export SDC_FILE := $(ENGINE_SDC)
$(ENGINE_NETLIST): private export BLACKBOXES := mac_tile
$(ENGINE_NETLIST): private export MACRO_LIBERTY_FILES := $(TILE_LIB)
$(ENGINE_NETLIST): private export ACTIVITY_VCD := $(WORKLOAD_VCD)
$(ENGINE_NETLIST): private export ACTIVITY_SCOPE := $(BENCH_TOP)/dut
$(ENGINE_NETLIST): private export CLOCK_GATING_EXCEPT := $(ENGINE_UNGATED)
$(ENGINE_NETLIST): $(ENGINE_BUILD)/1_synth.stamp
	rm -rf $(SYNTH_DIR) && mkdir -p $(SYNTH_DIR) $(ENGINE_LOGS)
	THREADS=$(THREADS) $(call synthesize,$(ENGINE_LOGS)/1_synth.log)
	$(let LIBERTY_FILES,$(LIBERTY_FILES) $(TILE_LIB),$(call count_cells,$(ENGINE),$(SYNTH_DIR)/$(ENGINE).v,$(ENGINE_BUILD)/1_synth.cells.rpt))
	cp $(SYNTH_DIR)/$(ENGINE).v $@

# layout stages, each from the last one's database, rerun when the content of a script or input
# or the value of a setting changes
# $(call engine_stage,STAGE,SCRIPT,INPUTS,SETTINGS)
define engine_stage
$(ENGINE_RESULTS)/$(1).stamp: $(3) $(call tcl_sources,$(ENGINE_SCRIPTS)/$(2).tcl) $(LAYOUT_HOOKS) FORCE
	@$$(call stamp,$$@,$$(filter-out FORCE,$$^),$$(call engine_settings,$(ENGINE_LAYOUT_SETTINGS) $(4)))

$(ENGINE_RESULTS)/$(1).odb: $(ENGINE_RESULTS)/$(1).stamp
	@mkdir -p $(ENGINE_RESULTS) $(ENGINE_REPORTS) $(ENGINE_LOGS)
	$$(ENGINE_ENV) $$(call layout,$(ENGINE_SCRIPTS)/$(2).tcl,$(ENGINE_LOGS)/$(1).log)
endef

$(eval $(call engine_stage,1_floorplan,floorplan,$(ENGINE_NETLIST) $(ENGINE_FUNC_CONSTRAINTS) $(ENGINE_VIEWS), \
  ENGINE_SPINE_HEIGHT ENGINE_CHANNEL_WIDTH))
$(eval $(call engine_stage,2_power,power,$(ENGINE_RESULTS)/1_floorplan.odb $(ENGINE_VIEWS)))
$(eval $(call engine_stage,3_scan,scan_swap,$(ENGINE_RESULTS)/2_power.odb $(ENGINE_VIEWS)))
$(eval $(call engine_stage,4_place,place,$(ENGINE_RESULTS)/3_scan.odb $(ENGINE_FUNC_CONSTRAINTS) $(ENGINE_VIEWS)))
$(eval $(call engine_stage,5_clock,clock,$(ENGINE_RESULTS)/4_place.odb $(ENGINE_SCENES),$(ENGINE_MARGINS)))
$(eval $(call engine_stage,6_global_route,route,$(ENGINE_RESULTS)/5_clock.odb $(ENGINE_SCENES), \
  $(ENGINE_MARGINS) ENGINE_OVERFLOW_LIMIT))
$(eval $(call engine_stage,7_route,detail_route,$(ENGINE_RESULTS)/6_global_route.odb $(ENGINE_SCENES)))
$(eval $(call engine_stage,8_eco,eco,$(ENGINE_RESULTS)/7_route.odb $(ENGINE_SCENES),$(ENGINE_MARGINS) RECOVERY_FLOOR))
$(eval $(call engine_stage,9_final,final,$(ENGINE_RESULTS)/8_eco.odb $(ENGINE_SCENES)))

$(ENGINE_STITCHED) $(ENGINE_CHAINS): $(ENGINE_RESULTS)/4_place.odb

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
engine-bumps: $(ENGINE_RESULTS)/2_power.odb $(ENGINE_SCRIPTS)/bumps.py
	$(PYTHON_EXE) $(ENGINE_SCRIPTS)/bumps.py --def $(ENGINE_RESULTS)/2_power.def --config signoff/$(ENGINE).toml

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

$(eval $(call engine_picture,$(ENGINE_REPORTS)/floorplan.png,$(ENGINE_RESULTS)/1_floorplan))
$(eval $(call engine_picture,$(ENGINE_REPORTS)/place.png,$(ENGINE_RESULTS)/5_clock))

# congestion over all layers, then the spine's two horizontal signal layers
$(eval $(call engine_picture,$(ENGINE_REPORTS)/congestion.png,$(ENGINE_RESULTS)/6_global_route,PICTURE_CONGESTION=))
$(eval $(call engine_picture,$(ENGINE_REPORTS)/congestion_m4.png,$(ENGINE_RESULTS)/6_global_route,PICTURE_CONGESTION=M4 PICTURE_SPINE=1))
$(eval $(call engine_picture,$(ENGINE_REPORTS)/congestion_m6.png,$(ENGINE_RESULTS)/6_global_route,PICTURE_CONGESTION=M6 PICTURE_SPINE=1))

engine-clean:
	rm -rf $(ENGINE_RESULTS) $(ENGINE_REPORTS) $(ENGINE_LOGS)
