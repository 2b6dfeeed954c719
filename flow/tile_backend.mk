# mac_tile back end

.PHONY: tile-cts tile-route tile-eco tile-final tile-gds

tile-cts: $(TILE_BUILD)/7_cts.odb $(TILE_BUILD)/7_cts.png
tile-route: $(TILE_BUILD)/8_1_route.odb
tile-eco: $(TILE_BUILD)/8_2_eco.odb
tile-final: $(TILE_BUILD)/9_final.odb $(TILE_BUILD)/9_final.png
tile-gds: $(TILE_BUILD)/$(TILE).gds

# every stage after the tree times both modes at the slow and the fast corner
TILE_BACKEND_COMMON := $(LAYOUT_COMMON) flow/tile/scenes.tcl
$(TILE_BUILD)/%: export FAST_LIBERTY_FILES := $(subst _SS_,_FF_,$(LIBERTY_FILES))
$(TILE_BUILD)/%: export FUNC_SDC := constraints/$(TILE)/func.sdc
$(TILE_BUILD)/%: export SHIFT_SDC := constraints/$(TILE)/shift.sdc

# margins over the extracted timing, for what sign-off's own extraction reads differently
TILE_SETUP_MARGIN := 20
TILE_HOLD_MARGIN := 10
$(TILE_BUILD)/%: export SETUP_MARGIN := $(TILE_SETUP_MARGIN)
$(TILE_BUILD)/%: export HOLD_MARGIN := $(TILE_HOLD_MARGIN)
$(TILE_BUILD)/%: export SETUP_FLOOR := $(RECOVERY_FLOOR)
TILE_BACKEND_SETTINGS = $(LAYOUT_VERSION) $(THREADS) $(TILE_SETUP_MARGIN) $(TILE_HOLD_MARGIN) $(RECOVERY_FLOOR)

$(TILE_BUILD)/7_cts.stamp: $(TILE_BUILD)/6_place.odb flow/tile/cts.tcl $(TILE_BACKEND_COMMON) $(TILE_SDC_FILES) FORCE
	@$(call stamp,$@,$(filter-out FORCE,$^),$(TILE_BACKEND_SETTINGS))

$(TILE_BUILD)/7_cts.odb: export IN_DB := $(TILE_BUILD)/6_place.odb
$(TILE_BUILD)/7_cts.odb: export OUT_DB := $(TILE_BUILD)/7_cts.odb
$(TILE_BUILD)/7_cts.odb: export OUT_DEF := $(TILE_BUILD)/7_cts.def
$(TILE_BUILD)/7_cts.odb: $(TILE_BUILD)/7_cts.stamp
	$(call layout,flow/tile/cts.tcl,$(TILE_BUILD)/7_cts.log)

$(TILE_BUILD)/8_1_route.stamp: $(TILE_BUILD)/7_cts.odb flow/tile/route.tcl $(TILE_BACKEND_COMMON) $(TILE_SDC_FILES) FORCE
	@$(call stamp,$@,$(filter-out FORCE,$^),$(TILE_BACKEND_SETTINGS))

$(TILE_BUILD)/8_1_route.odb: export IN_DB := $(TILE_BUILD)/7_cts.odb
$(TILE_BUILD)/8_1_route.odb: export OUT_DB := $(TILE_BUILD)/8_1_route.odb
$(TILE_BUILD)/8_1_route.odb: export OUT_DEF := $(TILE_BUILD)/8_1_route.def
$(TILE_BUILD)/8_1_route.odb: export CONGESTION_REPORT := $(TILE_BUILD)/8_1_route.congestion.rpt
$(TILE_BUILD)/8_1_route.odb: export DRC_REPORT := $(TILE_BUILD)/8_1_route.drc.rpt
$(TILE_BUILD)/8_1_route.odb: export ANTENNA_REPORT := $(TILE_BUILD)/8_1_route.antenna.rpt
$(TILE_BUILD)/8_1_route.odb: $(TILE_BUILD)/8_1_route.stamp
	$(call layout,flow/tile/route.tcl,$(TILE_BUILD)/8_1_route.log)

$(TILE_BUILD)/8_2_eco.stamp: $(TILE_BUILD)/8_1_route.odb flow/tile/eco.tcl flow/common/vt_recovery.tcl $(TILE_BACKEND_COMMON) $(TILE_SDC_FILES) FORCE
	@$(call stamp,$@,$(filter-out FORCE,$^),$(TILE_BACKEND_SETTINGS))

$(TILE_BUILD)/8_2_eco.odb: export IN_DB := $(TILE_BUILD)/8_1_route.odb
$(TILE_BUILD)/8_2_eco.odb: export OUT_DB := $(TILE_BUILD)/8_2_eco.odb
$(TILE_BUILD)/8_2_eco.odb: export OUT_DEF := $(TILE_BUILD)/8_2_eco.def
$(TILE_BUILD)/8_2_eco.odb: export SPEF_FILE := $(TILE_BUILD)/8_2_eco.spef
$(TILE_BUILD)/8_2_eco.odb: export CONGESTION_REPORT := $(TILE_BUILD)/8_2_eco.congestion.rpt
$(TILE_BUILD)/8_2_eco.odb: export DRC_REPORT := $(TILE_BUILD)/8_2_eco.drc.rpt
$(TILE_BUILD)/8_2_eco.odb: export ANTENNA_REPORT := $(TILE_BUILD)/8_2_eco.antenna.rpt
$(TILE_BUILD)/8_2_eco.odb: $(TILE_BUILD)/8_2_eco.stamp
	$(call layout,flow/tile/eco.tcl,$(TILE_BUILD)/8_2_eco.log)

$(TILE_BUILD)/9_final.stamp: $(TILE_BUILD)/8_2_eco.odb flow/tile/final.tcl $(TILE_BACKEND_COMMON) $(TILE_SDC_FILES) FORCE
	@$(call stamp,$@,$(filter-out FORCE,$^),$(TILE_BACKEND_SETTINGS))

$(TILE_BUILD)/9_final.odb: export IN_DB := $(TILE_BUILD)/8_2_eco.odb
$(TILE_BUILD)/9_final.odb: export OUT_DB := $(TILE_BUILD)/9_final.odb
$(TILE_BUILD)/9_final.odb: export OUT_DEF := $(TILE_BUILD)/9_final.def
$(TILE_BUILD)/9_final.odb: export OUT_NETLIST := $(TILE_BUILD)/9_final.v
$(TILE_BUILD)/9_final.odb: export SPEF_FILE := $(TILE_BUILD)/9_final.spef
$(TILE_BUILD)/9_final.odb: export DRC_REPORT := $(TILE_BUILD)/9_final.drc.rpt
$(TILE_BUILD)/9_final.odb: export ANTENNA_REPORT := $(TILE_BUILD)/9_final.antenna.rpt
$(TILE_BUILD)/9_final.odb: $(TILE_BUILD)/9_final.stamp
	$(call layout,flow/tile/final.tcl,$(TILE_BUILD)/9_final.log)

# GDS from the final DEF and the kit's drawn cells
PYTHON_EXE ?= python3
TILE_GDS_ARGS = --def $(TILE_BUILD)/9_final.def --top $(TILE) \
    --technology $(PLATFORM_DIR)/KLayout/asap7.lyt \
    --lef $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(addprefix --lef ,$(CELL_LEF_FILES)) \
    $(foreach vt,L R SL,--gds $(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

$(TILE_BUILD)/gds.stamp: $(TILE_BUILD)/9_final.odb flow/tile/gds.py FORCE
	@$(call stamp,$@,$(TILE_BUILD)/9_final.def flow/tile/gds.py,$(TILE_GDS_ARGS))

$(TILE_BUILD)/$(TILE).gds: $(TILE_BUILD)/gds.stamp
	$(PYTHON_EXE) flow/tile/gds.py $(TILE_GDS_ARGS) --out $@ > $(TILE_BUILD)/gds.log 2>&1 || { tail -20 $(TILE_BUILD)/gds.log; exit 1; }
