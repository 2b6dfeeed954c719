include tools/tools.mk

export PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
export THREADS := 4
OPENROAD ?= openroad

# the release that the views carry as a property: 2.1 lays out the engine again with the
# repaired weight loader, on the tile of 2.0, whose views keep their release
RELEASE := 2.1
TILE_RELEASE := 2.0
RELEASE_VIEW := flow/common/release_view.py

# Setup floor at SS: a metal fix with one spare gate driving 20 um of wire costs a path this
# much (checks/floor), and power recovery keeps 5 ps above it for what sign-off's extraction
# reads differently
SETUP_FLOOR := 32
RECOVERY_FLOOR := 37

# kit views at the slow corner, LVT first
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
VT_NAMES := LVT RVT SLVT
export LIBERTY_FILES := $(foreach vt,$(VT_NAMES), \
    $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib \
    $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
    $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
    $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
    $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz)
export CELL_LEF_FILES := $(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)

# flops without a scan twin, latches, and the smallest cells, which the platform bars to
# ease routing congestion
export DONT_USE := DFFHQx4_* DFFLQx4_* DFFASRHQNx1_* DHLx* DLLx* *x1p*_ASAP7* *xp*_ASAP7*

# The tile takes the smallest cells too: on the workload they cut its logic's power by a
# quarter, and the tile routes on M2 to M5 without a violation (runs/16).
TILE_DONT_USE := DFFHQx4_* DFFLQx4_* DFFASRHQNx1_* DHLx* DLLx*

.DEFAULT_GOAL := ci-tile
.DELETE_ON_ERROR:
.PRECIOUS: %.picture.stamp
.PHONY: FORCE tile-synth tile-place tile-cts-trial tile-equivalence tile-check ci-tile clean-tile
FORCE:

# a stage reruns when the content of its inputs or settings changes, not their dates, because
# its stamp holds their checksums and is rewritten only when these differ
# $(call stamp,STAMP,INPUTS,SETTINGS)
stamp = mkdir -p $(dir $(1)) && { sha256sum $(2); echo '$(3)'; } > $(1).new && \
    if cmp -s $(1).new $(1); then rm $(1).new; else mv $(1).new $(1); fi

include flow/activity.mk

# mac_tile
TILE := mac_tile
TILE_BUILD := build/$(TILE)
TILE_RTL := rtl/$(TILE).v rtl/clock_gate.v $(sort $(wildcard rtl/tile_*.v))
TILE_SDC_FILES := $(sort $(wildcard constraints/$(TILE)/*.sdc))
LAYOUT_COMMON := flow/common/libraries.tcl flow/common/timing.tcl flow/common/supply.tcl

$(TILE_BUILD)/%: export DESIGN := $(TILE)
$(TILE_BUILD)/%: export DONT_USE := $(TILE_DONT_USE)
$(TILE_BUILD)/%: export SDC_FILE := constraints/$(TILE)/func.sdc

tile-synth: $(TILE_BUILD)/1_synth.v
tile-place: $(TILE_BUILD)/6_place.odb $(TILE_BUILD)/6_place.png
tile-cts-trial: $(TILE_BUILD)/7_cts_trial.odb $(TILE_BUILD)/7_cts_trial.png
tile-check: $(TILE_BUILD)/5_global_place.checked
tile-equivalence: $(TILE_BUILD)/5_global_place.proved
ci-tile: tile-check tile-equivalence

$(TILE_BUILD)/1_synth.stamp: $(TILE_RTL) tools/synth.tcl $(TILE_SDC_FILES) $(WORKLOAD_VCD) FORCE
	@$(call stamp,$@,$(TILE_RTL) tools/synth.tcl $(TILE_SDC_FILES) $(WORKLOAD_VCD),$(SYNTHESIS_VERSION) $(THREADS) $(DONT_USE) $(LIBERTY_FILES) $(TILE_ACTIVITY_SCOPE))

# the tile whose activity the sign-off command takes for the tile's power
TILE_ACTIVITY_SCOPE := $(BENCH_TOP)/dut/u_tile_00

$(TILE_BUILD)/1_synth.v: export SYNTH_DIR := $(TILE_BUILD)/synth
$(TILE_BUILD)/1_synth.v: export RTL_FILES := $(TILE_RTL)
$(TILE_BUILD)/1_synth.v: export ACTIVITY_VCD := $(WORKLOAD_VCD)
$(TILE_BUILD)/1_synth.v: export ACTIVITY_SCOPE := $(TILE_ACTIVITY_SCOPE)
$(TILE_BUILD)/1_synth.v: $(TILE_BUILD)/1_synth.stamp
	rm -rf $(SYNTH_DIR) && mkdir -p $(SYNTH_DIR)
	$(call synthesize,$(TILE_BUILD)/1_synth.log)
	@$(call count_cells,$(TILE),$(SYNTH_DIR)/$(TILE).v,$(TILE_BUILD)/1_synth.cells.rpt)
	cp $(SYNTH_DIR)/$(TILE).v $@

$(TILE_BUILD)/2_floorplan.stamp: $(TILE_BUILD)/1_synth.v flow/tile/floorplan.tcl $(LAYOUT_COMMON) $(TILE_SDC_FILES) FORCE
	@$(call stamp,$@,$(filter-out FORCE,$^),$(LAYOUT_VERSION) $(THREADS))

$(TILE_BUILD)/2_floorplan.odb: export NETLIST := $(TILE_BUILD)/1_synth.v
$(TILE_BUILD)/2_floorplan.odb: export OUT_DB := $(TILE_BUILD)/2_floorplan.odb
$(TILE_BUILD)/2_floorplan.odb: export OUT_DEF := $(TILE_BUILD)/2_floorplan.def
$(TILE_BUILD)/2_floorplan.odb: $(TILE_BUILD)/2_floorplan.stamp
	$(call layout,flow/tile/floorplan.tcl,$(TILE_BUILD)/2_floorplan.log)

$(TILE_BUILD)/3_grid.stamp: $(TILE_BUILD)/2_floorplan.odb flow/tile/grid.tcl flow/tile/pins.txt $(LAYOUT_COMMON) $(TILE_SDC_FILES) FORCE
	@$(call stamp,$@,$(filter-out FORCE,$^),$(LAYOUT_VERSION) $(THREADS))

$(TILE_BUILD)/3_grid.odb: export IN_DB := $(TILE_BUILD)/2_floorplan.odb
$(TILE_BUILD)/3_grid.odb: export OUT_DB := $(TILE_BUILD)/3_grid.odb
$(TILE_BUILD)/3_grid.odb: export OUT_DEF := $(TILE_BUILD)/3_grid.def
$(TILE_BUILD)/3_grid.odb: $(TILE_BUILD)/3_grid.stamp
	$(call layout,flow/tile/grid.tcl,$(TILE_BUILD)/3_grid.log)

$(TILE_BUILD)/4_scan.stamp: $(TILE_BUILD)/3_grid.odb flow/tile/scan_swap.tcl $(LAYOUT_COMMON) $(TILE_SDC_FILES) FORCE
	@$(call stamp,$@,$(filter-out FORCE,$^),$(LAYOUT_VERSION) $(THREADS))

$(TILE_BUILD)/4_scan.odb: export IN_DB := $(TILE_BUILD)/3_grid.odb
$(TILE_BUILD)/4_scan.odb: export OUT_DB := $(TILE_BUILD)/4_scan.odb
$(TILE_BUILD)/4_scan.odb: export OUT_DEF := $(TILE_BUILD)/4_scan.def
$(TILE_BUILD)/4_scan.odb: $(TILE_BUILD)/4_scan.stamp
	$(call layout,flow/tile/scan_swap.tcl,$(TILE_BUILD)/4_scan.log)

# placement density: 0.85 against 0.62 took 3% off the tile's power at the tree, on the
# workload's activity, by shorter data wires (runs/16)
TILE_PLACE_DENSITY := 0.85

$(TILE_BUILD)/5_global_place.stamp: $(TILE_BUILD)/4_scan.odb flow/tile/global_place.tcl flow/common/pin_buffers.tcl $(LAYOUT_COMMON) $(TILE_SDC_FILES) FORCE
	@$(call stamp,$@,$(filter-out FORCE,$^),$(LAYOUT_VERSION) $(THREADS) $(TILE_PLACE_DENSITY))

$(TILE_BUILD)/5_global_place.odb: export IN_DB := $(TILE_BUILD)/4_scan.odb
$(TILE_BUILD)/5_global_place.odb: export OUT_DB := $(TILE_BUILD)/5_global_place.odb
$(TILE_BUILD)/5_global_place.odb: export OUT_DEF := $(TILE_BUILD)/5_global_place.def
$(TILE_BUILD)/5_global_place.odb: export OUT_NETLIST := $(TILE_BUILD)/5_global_place.v
$(TILE_BUILD)/5_global_place.odb: export PLACE_DENSITY := $(TILE_PLACE_DENSITY)
$(TILE_BUILD)/5_global_place.odb: export CHAIN_REPORT := $(TILE_BUILD)/scan_chains.txt
$(TILE_BUILD)/5_global_place.odb: $(TILE_BUILD)/5_global_place.stamp
	$(call layout,flow/tile/global_place.tcl,$(TILE_BUILD)/5_global_place.log)

$(TILE_BUILD)/6_place.stamp: $(TILE_BUILD)/5_global_place.odb flow/tile/place.tcl flow/common/spares.tcl $(LAYOUT_COMMON) $(TILE_SDC_FILES) FORCE
	@$(call stamp,$@,$(filter-out FORCE,$^),$(LAYOUT_VERSION) $(THREADS))

$(TILE_BUILD)/6_place.odb: export IN_DB := $(TILE_BUILD)/5_global_place.odb
$(TILE_BUILD)/6_place.odb: export OUT_DB := $(TILE_BUILD)/6_place.odb
$(TILE_BUILD)/6_place.odb: export OUT_DEF := $(TILE_BUILD)/6_place.def
$(TILE_BUILD)/6_place.odb: export OUT_NETLIST := $(TILE_BUILD)/6_place.v
$(TILE_BUILD)/6_place.odb: $(TILE_BUILD)/6_place.stamp
	$(call layout,flow/tile/place.tcl,$(TILE_BUILD)/6_place.log)

$(TILE_BUILD)/7_cts_trial.stamp: $(TILE_BUILD)/6_place.odb flow/tile/cts_trial.tcl $(LAYOUT_COMMON) $(TILE_SDC_FILES) FORCE
	@$(call stamp,$@,$(filter-out FORCE,$^),$(LAYOUT_VERSION) $(THREADS))

$(TILE_BUILD)/7_cts_trial.odb: export IN_DB := $(TILE_BUILD)/6_place.odb
$(TILE_BUILD)/7_cts_trial.odb: export OUT_DB := $(TILE_BUILD)/7_cts_trial.odb
$(TILE_BUILD)/7_cts_trial.odb: export OUT_DEF := $(TILE_BUILD)/7_cts_trial.def
$(TILE_BUILD)/7_cts_trial.odb: $(TILE_BUILD)/7_cts_trial.stamp
	$(call layout,flow/tile/cts_trial.tcl,$(TILE_BUILD)/7_cts_trial.log)

# checks on the globally placed tile in both modes
$(TILE_BUILD)/5_global_place.check.stamp: $(TILE_BUILD)/5_global_place.odb flow/common/check_placed.tcl $(LAYOUT_COMMON) $(TILE_SDC_FILES) FORCE
	@$(call stamp,$@,$(filter-out FORCE,$^),$(LAYOUT_VERSION) $(THREADS))

$(TILE_BUILD)/5_global_place.checked: export IN_DB := $(TILE_BUILD)/5_global_place.odb
$(TILE_BUILD)/5_global_place.checked: $(TILE_BUILD)/5_global_place.check.stamp
	SDC_FILE=constraints/$(TILE)/func.sdc $(call layout,flow/common/check_placed.tcl,$(TILE_BUILD)/5_global_place.check_func.log)
	SDC_FILE=constraints/$(TILE)/shift.sdc $(call layout,flow/common/check_placed.tcl,$(TILE_BUILD)/5_global_place.check_shift.log)
	touch $@

$(TILE_BUILD)/5_global_place.prove.stamp: $(TILE_BUILD)/5_global_place.odb $(TILE_BUILD)/1_synth.v $(TILE_RTL) $(EQUIVALENCE_SCRIPTS) FORCE
	@$(call stamp,$@,$(TILE_BUILD)/5_global_place.v $(TILE_BUILD)/1_synth.v $(TILE_RTL) $(EQUIVALENCE_SCRIPTS),$(EQUIVALENCE_VERSION))

$(TILE_BUILD)/5_global_place.proved: $(TILE_BUILD)/5_global_place.prove.stamp
	$(call prove,$(TILE),$(TILE_BUILD)/5_global_place.v,$(TILE_BUILD)/synth,$(TILE_BUILD)/equivalence,$(TILE_RTL))
	touch $@

# pictures, drawn by OpenROAD from the DEF
%.picture.stamp: %.def flow/common/picture.tcl FORCE
	@$(call stamp,$@,$*.def flow/common/picture.tcl,)

%.png: %.picture.stamp
	QT_QPA_PLATFORM=offscreen DEF_FILE=$*.def IMAGE_FILE=$@ openroad -no_splash -gui -threads $(THREADS) \
	    flow/common/picture.tcl > $*.picture.log 2>&1 || { tail -20 $*.picture.log; exit 1; }

clean-tile:
	rm -rf $(TILE_BUILD)

include flow/tile_backend.mk
include checks/checks.mk
include checks/power.mk
include flow/abstract.mk
include flow/engine.mk
include checks/timing.mk
include flow/engine_abstract.mk
include flow/antenna.mk
include checks/models.mk
include checks/array.mk
include checks/drc.mk
include checks/edges.mk
include flow/handoff.mk
include checks/spare.mk
include checks/erratum.mk
include checks/views.mk

# continuous integration: the sign-off command's source checks at both levels, the tile
# through global placement with its equivalence proof, and the project's floorplan check
.PHONY: test lock-check function-check early-check floorplan-check floorplan-check-fault docs-check
SIGNOFF_CORES := 6

test: lock-check docs-check function-check ci-tile early-check floorplan-check floorplan-check-fault \
    scan-shift-tile scan-shift-tile-fault reset-x reset-x-fault vt-share-tile vt-share-tile-fault spare-check-cases \
    erratum-test erratum-test-fault

lock-check:
	signoff lock

docs-check:
	for file in README.rst doc/*.rst runs/*.rst tools/README.rst; do python3 -m docutils --halt=warning $$file /dev/null || exit 1; done

function-check:
	signoff run signoff/mac_tile.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_CORES) --out build/signoff_ci/mac_tile
	signoff run signoff/dcn_engine.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_CORES) --out build/signoff_ci/dcn_engine

# constraints and taps of each level before routing: the tile on its placed DEF, the engine on
# its synthesized netlist
early-check: $(TILE_BUILD)/5_global_place.odb $(ENGINE_NETLIST) $(TILE_ABSTRACT)
	signoff run signoff/mac_tile.toml --early $(TILE_BUILD)/5_global_place.def --out build/signoff_ci/mac_tile.early
	signoff run signoff/dcn_engine.toml --early $(ENGINE_NETLIST) --out build/signoff_ci/dcn_engine.early

FLOORPLAN_TILE = python3 checks/floorplan.py tile $(1) $(addprefix --lef ,$(CELL_LEF_FILES)) \
    --settings flow/tile/floorplan.tcl

floorplan-check: $(TILE_BUILD)/5_global_place.odb
	$(call FLOORPLAN_TILE,$(TILE_BUILD)/5_global_place.def)

# the check must fail on a tile whose fourth chain ends on the wrong port, and on one whose
# port buffer of wr_data[0] stands 50 um from its pin
floorplan-check-fault: $(TILE_BUILD)/5_global_place.odb
	sed 's/scan_out\[3\]/scan_out[9]/g' $(TILE_BUILD)/5_global_place.def > $(TILE_BUILD)/broken_chain.def
	if $(call FLOORPLAN_TILE,$(TILE_BUILD)/broken_chain.def); then echo "floorplan check passed a broken chain"; exit 1; fi
	python3 checks/floor/move_port_buffer.py $(TILE_BUILD)/5_global_place.def $(TILE_BUILD)/moved_buffer.def 'wr_data[0]'
	if $(call FLOORPLAN_TILE,$(TILE_BUILD)/moved_buffer.def); then echo "floorplan check passed a moved port buffer"; exit 1; fi

# the engine's placed floorplan
.PHONY: floorplan-check-engine
floorplan-check-engine: $(ENGINE_RESULTS)/4_place.odb
	python3 checks/floorplan.py engine $(ENGINE_RESULTS)/4_place.def --lef $(TILE_LEF) \
	    $(addprefix --lef ,$(CELL_LEF_FILES)) --settings flow/engine/settings.tcl

# the port buffers on the routed layouts of both levels against their distance limits, the
# tile's data ports reported as open; the fault moves the buffer of the engine's chain_hold_in
# 100 um from its pin
.PHONY: port-buffers port-buffers-fault
PORT_BUFFERS = python3 checks/floorplan.py $(1) $(2) --ports-only $(addprefix --lef ,$(3) $(CELL_LEF_FILES))
port-buffers: $(TILE_BUILD)/9_final.odb $(ENGINE_FINAL).odb
	$(call PORT_BUFFERS,tile,$(TILE_BUILD)/9_final.def)
	$(call PORT_BUFFERS,engine,$(ENGINE_FINAL).def,$(TILE_LEF))

port-buffers-fault: $(ENGINE_FINAL).odb
	mkdir -p $(CHECKS_BUILD)/floor
	python3 checks/floor/move_port_buffer.py $(ENGINE_FINAL).def $(CHECKS_BUILD)/floor/moved_buffer.def chain_hold_in --um 100
	if $(call PORT_BUFFERS,engine,$(CHECKS_BUILD)/floor/moved_buffer.def,$(TILE_LEF)); then \
	    echo "port buffer check passed a moved buffer"; exit 1; fi

# the chain inputs' capacitance in every engine view at most the load that the constraints put
# on each chain output; the fault raises chain_hold_in's in a copy of the slow view
.PHONY: pin-caps pin-caps-fault
CHAIN_LOAD := $(shell sed -n 's/^set chain_load \([0-9.]*\).*/\1/p' constraints/$(ENGINE)/func.sdc)
PIN_CAPS = python3 checks/model/pin_caps.py $(1) --pins 'chain_in_data\[\d+\]|chain_hold_in' \
    --limit $(or $(CHAIN_LOAD),$(error no chain_load in the engine's constraints))
pin-caps: $(ENGINE_ABSTRACT_LIBS) $(ENGINE_SHIFT_LIBS)
	$(call PIN_CAPS,$^)

pin-caps-fault: $(ENGINE_BUILD)/$(ENGINE)_ss.lib
	mkdir -p $(CHECKS_BUILD)/pin_caps
	sed -E '/pin\("chain_hold_in"\)/,/capacitance/ s/^( *capacitance : )[0-9.]+/\18.3/' $< > $(CHECKS_BUILD)/pin_caps/fault.lib
	$(call changed,$<,$(CHECKS_BUILD)/pin_caps/fault.lib)
	if $(call PIN_CAPS,$(CHECKS_BUILD)/pin_caps/fault.lib); then echo "pin capacitance check passed 8.3 fF"; exit 1; fi

# every level from RTL to GDS and its views, the sign-off command at each level, then the
# project's own checks and the hand-off folder; every step runs, and the target fails at the
# end if any of them failed; SIGNOFF_ARGS adds options, such as --record
.PHONY: signoff
SIGNOFF_STEPS := tile-gds tile-abstract engine-synth engine-gds engine-abstract antenna-views
SIGNOFF_CHECKS := floorplan-check floorplan-check-engine port-buffers port-buffers-fault pin-caps pin-caps-fault scan-shift-tile scan-shift-engine reset-x vt-share vt-share-engine-fault \
    flat-timing clock-targets path-classes edge-classes edge-classes-fault model-check model-check-fault model-check-tile \
    model-check-tile-fault model-check-shift-fault model-check-tile-shift-fault model-check-tile-clock-fault \
    flat-electrical flat-electrical-fault scan-shift-engine-fault array-check array-check-fault views-unchanged views-unchanged-fault \
    spare-check spare-check-fault handoff

signoff:
	$(MAKE) $(SIGNOFF_STEPS)
	failed=""; \
	signoff run signoff/mac_tile.toml -j $(SIGNOFF_CORES) $(SIGNOFF_ARGS) || failed="$$failed mac_tile"; \
	signoff run signoff/dcn_engine.toml -j $(SIGNOFF_CORES) $(SIGNOFF_ARGS) || failed="$$failed dcn_engine"; \
	for check in $(SIGNOFF_CHECKS); do $(MAKE) $$check || failed="$$failed $$check"; done; \
	if [ -n "$$failed" ]; then echo "failed:$$failed"; exit 1; fi

# SLVT share: the placed tile in CI, and the routed engine with every tile instance's cells
.PHONY: vt-share vt-share-fault vt-share-tile vt-share-tile-fault vt-share-engine vt-share-engine-fault
VT_SHARE_BUILD := $(CHECKS_BUILD)/vt_share
VT_SHARE_ENGINE_DEF ?= $(ENGINE_FINAL).def
VT_SHARE_TILE_DEF ?= $(TILE_BUILD)/9_final.def
vt_share_engine = python3 checks/vt_share.py $(1) --macro $(TILE) $(2) $(ENGINE_TILES)

# $(call vt_share_fails,COMMAND,EXPECTED)
vt_share_fails = if $(1) > $(VT_SHARE_BUILD)/fault.log 2>&1; then cat $(VT_SHARE_BUILD)/fault.log; \
    echo "the share check passed a faulty input"; exit 1; fi; tail -1 $(VT_SHARE_BUILD)/fault.log; \
    grep -q '^VT SHARE FAIL: .*$(2)' $(VT_SHARE_BUILD)/fault.log || { echo "failed, but not with $(2)"; exit 1; }

vt-share: vt-share-tile vt-share-engine
vt-share-fault: vt-share-tile-fault vt-share-engine-fault

vt-share-tile: $(TILE_BUILD)/5_global_place.odb
	python3 checks/vt_share.py $(TILE_BUILD)/5_global_place.def

vt-share-tile-fault: $(TILE_BUILD)/5_global_place.odb
	mkdir -p $(VT_SHARE_BUILD)
	sed 's/_ASAP7_75t_R /_ASAP7_75t_SL /' $(TILE_BUILD)/5_global_place.def > $(VT_SHARE_BUILD)/slvt_tile.def
	$(call changed,$(TILE_BUILD)/5_global_place.def,$(VT_SHARE_BUILD)/slvt_tile.def)
	$(call vt_share_fails,python3 checks/vt_share.py $(VT_SHARE_BUILD)/slvt_tile.def,over)

# neither target builds the engine or the routed tile, so a view that is not there fails
vt-share-engine:
	$(call vt_share_engine,$(VT_SHARE_ENGINE_DEF),$(VT_SHARE_TILE_DEF))

# the check must fail on tiles turned to SLVT, on a missing tile view and on an engine DEF
# without the end of its component list
vt-share-engine-fault:
	mkdir -p $(VT_SHARE_BUILD)
	sed 's/_ASAP7_75t_R /_ASAP7_75t_SL /' $(VT_SHARE_TILE_DEF) > $(VT_SHARE_BUILD)/slvt_routed_tile.def
	$(call changed,$(VT_SHARE_TILE_DEF),$(VT_SHARE_BUILD)/slvt_routed_tile.def)
	$(call vt_share_fails,$(call vt_share_engine,$(VT_SHARE_ENGINE_DEF),$(VT_SHARE_BUILD)/slvt_routed_tile.def),over)
	rm -f $(VT_SHARE_BUILD)/missing.def
	$(call vt_share_fails,$(call vt_share_engine,$(VT_SHARE_ENGINE_DEF),$(VT_SHARE_BUILD)/missing.def),cannot read)
	sed '/^END COMPONENTS/d' $(VT_SHARE_ENGINE_DEF) > $(VT_SHARE_BUILD)/cut_engine.def
	$(call changed,$(VT_SHARE_ENGINE_DEF),$(VT_SHARE_BUILD)/cut_engine.def)
	$(call vt_share_fails,$(call vt_share_engine,$(VT_SHARE_BUILD)/cut_engine.def,$(VT_SHARE_TILE_DEF)),COMPONENTS)

# pictures for the documents, drawn from the build by OpenROAD and committed
.PHONY: pictures
ENGINE_PICTURE_STAGE ?= $(ENGINE_FINAL)
DOC_PICTURES := doc/pictures/mac_tile.jpg doc/pictures/dcn_engine.jpg doc/pictures/dcn_engine_congestion.jpg

pictures: $(DOC_PICTURES)

$(TILE_BUILD)/mac_tile.jpg.stamp: $(TILE_BUILD)/9_final.odb flow/common/picture.tcl FORCE
	@$(call stamp,$@,$(TILE_BUILD)/9_final.def flow/common/picture.tcl,IMAGE_WIDTH=300)

doc/pictures/mac_tile.jpg: $(TILE_BUILD)/mac_tile.jpg.stamp
	QT_QPA_PLATFORM=offscreen DEF_FILE=$(TILE_BUILD)/9_final.def IMAGE_FILE=$@ IMAGE_WIDTH=300 \
	    openroad -no_splash -gui -threads $(THREADS) flow/common/picture.tcl > $(TILE_BUILD)/doc_picture.log 2>&1

$(eval $(call engine_picture,doc/pictures/dcn_engine.jpg,$(ENGINE_PICTURE_STAGE),PICTURE_WIDTH=800))
$(eval $(call engine_picture,doc/pictures/dcn_engine_congestion.jpg,$(ENGINE_RESULTS)/6_global_route,PICTURE_CONGESTION= PICTURE_WIDTH=800))
