# the project's own power estimate of one layout stage: a gate-level run of the workload on
# that stage's netlist, and the typical corner's power with wires estimated from placement,
# or extracted once routed; POWER_STAGE names the stage's DEF without its extension
.PHONY: power-estimate-tile power-estimate-engine
POWER_BUILD := build/power
POWER_LIBERTY_FILES = $(subst _SS_,_TT_,$(LIBERTY_FILES))
TILE_POWER_STAGE ?= $(TILE_BUILD)/7_cts
TILE_POWER_TAG ?= $(notdir $(TILE_POWER_STAGE))
TILE_POWER_SPEF ?= $(if $(filter %9_final,$(TILE_POWER_STAGE)),$(TILE_POWER_STAGE).rcx.spef)
ENGINE_POWER_STAGE ?= $(ENGINE_RESULTS)/5_clock

# every cell of a netlist copy is named by its R twin, whose model has the same function
POWER_CELL_MODELS = $(addprefix -v ,$(CELL_MODELS))

# $(call power_estimate,LEVEL,DEF,SCOPE,VCD,SETTINGS)
power_estimate = PLATFORM_DIR=$(PLATFORM_DIR) CELL_LEF_FILES="$(CELL_LEF_FILES)" \
    POWER_LIBERTY_FILES="$(POWER_LIBERTY_FILES)" IN_DEF=$(2) VCD_SCOPE=$(3) VCD=$(4) \
    POWER_INSTANCES=$(POWER_BUILD)/$(1).instances.rpt $(5) \
    $(call layout,checks/power/estimate.tcl,$(POWER_BUILD)/$(1).estimate.log); \
    sed -n '/^Group/,/^ *[0-9.]*% *[0-9.]*% *[0-9.]*%/p' $(POWER_BUILD)/$(1).estimate.log

power-estimate-tile:
	@mkdir -p $(POWER_BUILD)
	PLATFORM_DIR=$(PLATFORM_DIR) CELL_LEF_FILES="$(CELL_LEF_FILES)" IN_DEF=$(TILE_POWER_STAGE).def \
	    OUT_NETLIST=$(POWER_BUILD)/$(TILE_POWER_TAG).stage.v $(call layout,checks/power/netlist.tcl,$(POWER_BUILD)/$(TILE_POWER_TAG).netlist.log)
	$(call cell_copy,$(POWER_BUILD)/$(TILE_POWER_TAG).stage.v,$(POWER_BUILD)/$(TILE_POWER_TAG).v)
	$(call record_scope,$(BENCH_TOP),$(filter-out rtl/mac_tile.v rtl/tile_% -v $(ACTIVITY_MODELS),$(ACTIVITY_SOURCES)) \
	    $(POWER_BUILD)/$(TILE_POWER_TAG).v $(POWER_CELL_MODELS),$(POWER_BUILD)/$(TILE_POWER_TAG).vcd,$(POWER_BUILD)/$(TILE_POWER_TAG).sim.log,$(WORKLOAD_ARGS),$(BENCH_TOP).dut.u_tile_00,0)
	$(call power_estimate,$(TILE_POWER_TAG),$(TILE_POWER_STAGE).def,$(TILE_ACTIVITY_SCOPE),$(POWER_BUILD)/$(TILE_POWER_TAG).vcd,SDC_FILE=constraints/$(TILE)/func.sdc SPEF=$(TILE_POWER_SPEF))

# the top alone: its netlist with the tiles' RTL, and the tiles' typical view, whose power is
# that of the tile's own estimate
ENGINE_POWER_TAG ?= $(notdir $(ENGINE_POWER_STAGE))
ENGINE_POWER_SPEF ?= $(if $(filter %9_final,$(ENGINE_POWER_STAGE)),$(ENGINE_POWER_STAGE).rcx.spef)
ENGINE_POWER_TILE_LIB ?= $(subst _ss.lib,_tt.lib,$(TILE_LIB))

power-estimate-engine:
	@mkdir -p $(POWER_BUILD)
	PLATFORM_DIR=$(PLATFORM_DIR) CELL_LEF_FILES="$(CELL_LEF_FILES)" MACRO_LEF=$(TILE_LEF) IN_DEF=$(ENGINE_POWER_STAGE).def \
	    OUT_NETLIST=$(POWER_BUILD)/$(ENGINE_POWER_TAG).stage.v $(call layout,checks/power/netlist.tcl,$(POWER_BUILD)/$(ENGINE_POWER_TAG).netlist.log)
	$(call cell_copy,$(POWER_BUILD)/$(ENGINE_POWER_TAG).stage.v,$(POWER_BUILD)/$(ENGINE_POWER_TAG).v)
	$(call record_scope,$(BENCH_TOP),$(filter rtl/mac_tile.v rtl/tile_% $(ACTIVITY_BUILD)/clock_gate.v,$(ACTIVITY_SOURCES)) \
	    $(BENCH_FILES) $(POWER_BUILD)/$(ENGINE_POWER_TAG).v $(POWER_CELL_MODELS),$(POWER_BUILD)/$(ENGINE_POWER_TAG).vcd,$(POWER_BUILD)/$(ENGINE_POWER_TAG).sim.log,$(WORKLOAD_ARGS),$(BENCH_TOP).dut,1)
	$(call power_estimate,$(ENGINE_POWER_TAG),$(ENGINE_POWER_STAGE).def,$(BENCH_TOP)/dut,$(POWER_BUILD)/$(ENGINE_POWER_TAG).vcd,SDC_FILE=$(ENGINE_SDC) SPEF=$(ENGINE_POWER_SPEF) MACRO_LEF=$(TILE_LEF) MACRO_LIBERTY=$(ENGINE_POWER_TILE_LIB))
