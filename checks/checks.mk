.PHONY: scan-shift-tile scan-shift-tile-fault scan-shift-engine reset-x reset-x-fault

CHECKS_BUILD := build/checks
CELL_MODELS = $(sort $(wildcard $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_*.v))

# the kit's cell models come in one threshold voltage only, so each netlist copy names
# every cell by its R twin, which has the same function
cell_copy = sed -E 's/(_ASAP7_75t_)S?L\b/\1R/' $(1) > $(2)

scan_flops = $$(grep -E '^ *SDFH' $(1) | grep -vc ' spare_')

# $(call changed,ORIGINAL,COPY) makes sure that a fault went in
changed = if cmp -s $(1) $(2); then echo "$(2): the fault was not applied"; exit 1; fi

# a run passes with its bench's pass line, and a fault run must fail with the given line
check_simulator = $(if $(value simulate),,$(error simulate is not defined, see tools/tools.mk))
bench_lines = grep -E '^(scan shift|reset x|register reset apply):' $(1) || tail -20 $(1)

# $(call check_passes,TOP,FILES,LOG)
check_passes = $(check_simulator) $(call simulate,$(1),$(2),$(3)) || { $(call bench_lines,$(3)); exit 1; }; \
    $(call bench_lines,$(3)) | tail -1; grep -q ': passed' $(3) || { echo "$(3): no pass line"; exit 1; }

# $(call check_fails,TOP,FILES,LOG,EXPECTED)
check_fails = $(check_simulator) if $(call simulate,$(1),$(2),$(3)); then $(call bench_lines,$(3)); \
    echo "the check passed a faulty design"; exit 1; fi; $(call bench_lines,$(3)); \
    grep -qE '$(4)' $(3) || { echo "$(3): failed, but not with $(4)"; exit 1; }

# scan shift
SCAN_BUILD := $(CHECKS_BUILD)/scan_shift
SCAN_BENCH := checks/scan_shift/scan_shift_bench.v
TILE_CHAINS := 8
TOP_CHAINS := 10
ENGINE_TILES := 16

tile_lengths = mkdir -p $(SCAN_BUILD) && \
    awk -v tiles=1 -v tile_chains=$(TILE_CHAINS) -v top_chains=0 -v tile_flops=$(call scan_flops,$(1)) \
    -f checks/scan_shift/chain_lengths.awk $(TILE_BUILD)/scan_chains.txt > $(SCAN_BUILD)/mac_tile.lengths

scan-shift-tile: $(TILE_BUILD)/6_place.odb
	$(call tile_lengths,$(TILE_BUILD)/6_place.v)
	$(call cell_copy,$(TILE_BUILD)/6_place.v,$(SCAN_BUILD)/mac_tile.v)
	$(call check_passes,tile_shift_top,$(SCAN_BENCH) checks/scan_shift/tile_shift_top.v \
	    $(SCAN_BUILD)/mac_tile.v $(CELL_MODELS),$(SCAN_BUILD)/mac_tile.log)

# the check must fail on a tile whose first scan input in the netlist is cut
scan-shift-tile-fault: $(TILE_BUILD)/6_place.odb
	$(call tile_lengths,$(TILE_BUILD)/6_place.v)
	$(call cell_copy,$(TILE_BUILD)/6_place.v,$(SCAN_BUILD)/mac_tile.v)
	sed -E "0,/\.SI\([^)]*\)/s//.SI(1'b0)/" $(SCAN_BUILD)/mac_tile.v > $(SCAN_BUILD)/mac_tile_cut.v
	$(call changed,$(SCAN_BUILD)/mac_tile.v,$(SCAN_BUILD)/mac_tile_cut.v)
	$(call check_fails,tile_shift_top,$(SCAN_BENCH) checks/scan_shift/tile_shift_top.v \
	    $(SCAN_BUILD)/mac_tile_cut.v $(CELL_MODELS),$(SCAN_BUILD)/mac_tile_cut.log,^scan shift: chain [0-9]+ broken)

# The released engine: its netlist after the metal fix, around the routed tile. The top's chains
# are those that the base layout was stitched with. A trace of both netlists must find every
# chain in its listed order, and the scan enable port on every scan flop, clock gate and tile.
# These targets build no layout, so a missing input fails.
ENGINE_SCAN_NETLIST ?= $(ENGINE_FINAL).v
ENGINE_SCAN_CHAINS ?= $(ENGINE_CHAINS)
ENGINE_SCAN_TILE ?= $(TILE_BUILD)/9_final.v
ENGINE_SCAN_TILE_CHAINS ?= $(TILE_BUILD)/scan_chains.txt
ENGINE_SCAN_FILES = $(SCAN_BENCH) checks/scan_shift/engine_shift_top.v $(SCAN_BUILD)/mac_tile_final.v $(CELL_MODELS)

engine_trace = python3 checks/scan_shift/netlist_chains.py --netlist $(1) --netlist $(SCAN_BUILD)/mac_tile_final.v \
    --models $(CELL_MODELS) --top $(ENGINE) --chains $(ENGINE_SCAN_CHAINS) \
    --first-port $$(($(ENGINE_TILES) * $(TILE_CHAINS))) --block $(TILE) --block-chains $(ENGINE_SCAN_TILE_CHAINS) \
    --blocks $(ENGINE_TILES)

.PHONY: scan-shift-engine-inputs scan-shift-engine-fault
scan-shift-engine-inputs:
	@for file in $(ENGINE_SCAN_NETLIST) $(ENGINE_SCAN_CHAINS) $(ENGINE_SCAN_TILE) $(ENGINE_SCAN_TILE_CHAINS); do \
	    test -f $$file || { echo "scan shift: $$file not found, build the layout first"; exit 1; }; done
	mkdir -p $(SCAN_BUILD)
	awk -v tiles=$(ENGINE_TILES) -v tile_chains=$(TILE_CHAINS) -v top_chains=$(TOP_CHAINS) \
	    -v tile_flops=$(call scan_flops,$(ENGINE_SCAN_TILE)) -v top_flops=$(call scan_flops,$(ENGINE_SCAN_NETLIST)) \
	    -f checks/scan_shift/chain_lengths.awk $(ENGINE_SCAN_TILE_CHAINS) $(ENGINE_SCAN_CHAINS) \
	    > $(SCAN_BUILD)/dcn_engine.lengths
	$(call cell_copy,$(ENGINE_SCAN_TILE),$(SCAN_BUILD)/mac_tile_final.v)
	$(call cell_copy,$(ENGINE_SCAN_NETLIST),$(SCAN_BUILD)/dcn_engine.v)
	$(call engine_trace,$(SCAN_BUILD)/dcn_engine.v)

scan-shift-engine: scan-shift-engine-inputs
	$(call check_passes,engine_shift_top,$(ENGINE_SCAN_FILES) $(SCAN_BUILD)/dcn_engine.v,$(SCAN_BUILD)/dcn_engine.log)

# Both the simulation and the trace must fail on an engine whose tile 00 loses its scan enable:
# that pin is tied low.
ENGINE_SCAN_FAULT_TRACE := u_tile_00 pin scan_en: tied

scan-shift-engine-fault: scan-shift-engine-inputs
	sed -E "/ u_tile_00 \(/,/\);/ s/\.scan_en\([^)]*\)/.scan_en(1'b0)/" $(SCAN_BUILD)/dcn_engine.v \
	    > $(SCAN_BUILD)/dcn_engine_cut.v
	$(call changed,$(SCAN_BUILD)/dcn_engine.v,$(SCAN_BUILD)/dcn_engine_cut.v)
	$(call check_fails,engine_shift_top,$(ENGINE_SCAN_FILES) $(SCAN_BUILD)/dcn_engine_cut.v, \
	    $(SCAN_BUILD)/dcn_engine_cut.log,^scan shift: chain [0-9]+ broken \(tile 00 chain [0-9]\))
	if $(call engine_trace,$(SCAN_BUILD)/dcn_engine_cut.v) > $(SCAN_BUILD)/dcn_engine_cut.trace 2>&1; then \
	    cat $(SCAN_BUILD)/dcn_engine_cut.trace; echo "the netlist trace passed a faulty design"; exit 1; fi; \
	grep -F '$(ENGINE_SCAN_FAULT_TRACE)' $(SCAN_BUILD)/dcn_engine_cut.trace || { cat $(SCAN_BUILD)/dcn_engine_cut.trace; \
	    echo "$(SCAN_BUILD)/dcn_engine_cut.trace: failed, but not with $(ENGINE_SCAN_FAULT_TRACE)"; exit 1; }

# reset from an unknown state
RESET_BUILD := $(CHECKS_BUILD)/reset_x
RESET_CELL := checks/reset_x/icg_cell.v
RESET_ENGINE_RTL = $(sort $(wildcard rtl/*.v))

reset-x: $(TILE_BUILD)/1_synth.v
	mkdir -p $(RESET_BUILD)
	$(call check_passes,engine_reset_tb,checks/reset_x/engine_reset_tb.v $(RESET_CELL) $(RESET_ENGINE_RTL), \
	    $(RESET_BUILD)/dcn_engine_rtl.log)
	$(call check_passes,tile_reset_tb,checks/reset_x/tile_reset_tb.v $(RESET_CELL) $(TILE_RTL), \
	    $(RESET_BUILD)/mac_tile_rtl.log)
	$(call cell_copy,$(TILE_BUILD)/1_synth.v,$(RESET_BUILD)/mac_tile_synth.v)
	$(call check_passes,tile_reset_tb,checks/reset_x/tile_reset_tb.v $(RESET_BUILD)/mac_tile_synth.v $(CELL_MODELS), \
	    $(RESET_BUILD)/mac_tile_synth.log)

# the check must fail on a copy of the RTL whose psum_last flop has lost its reset
reset-x-fault:
	mkdir -p $(RESET_BUILD)/fault
	sed 's/\.RESET_TOP_BIT(1)/.RESET_TOP_BIT(0)/' rtl/engine_psum_output.v > $(RESET_BUILD)/fault/engine_psum_output.v
	$(call changed,rtl/engine_psum_output.v,$(RESET_BUILD)/fault/engine_psum_output.v)
	$(call check_fails,engine_reset_tb,checks/reset_x/engine_reset_tb.v $(RESET_CELL) \
	    $(filter-out rtl/engine_psum_output.v,$(RESET_ENGINE_RTL)) $(RESET_BUILD)/fault/engine_psum_output.v, \
	    $(RESET_BUILD)/fault.log,^reset x: psum_last unknown)
