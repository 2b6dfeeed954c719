.PHONY: drc-coverage-tile drc-coverage-engine drc-coverage-fault drc-coverage-nets-fault

# the windows that sign-off runs with --only drc have checked, from their run folders
DRC_COVERAGE_BUILD := build/drc_coverage
DRC_TILE_RUNS ?=
DRC_ENGINE_RUNS ?=
DRC_TILE_DEF ?= $(TILE_BUILD)/9_final.def
DRC_TILE_GDS ?= $(TILE_BUILD)/$(TILE).gds
DRC_ENGINE_DEF ?= $(ENGINE_FINAL).def
DRC_ENGINE_GDS ?= $(ENGINE_BUILD)/$(ENGINE).gds
# nets whose wiring every draw must cover; release 2.0 has no metal fix to name
DRC_ENGINE_NETS ?=

drc_runs_given = test -n "$(strip $(1))" || { echo "$(2) names no run folder"; exit 1; }

DRC_COVERAGE_TILE = python3 checks/drc/coverage.py tile --def $(DRC_TILE_DEF) $(addprefix --gds ,$(DRC_TILE_GDS))

drc-coverage-tile:
	@$(call drc_runs_given,$(DRC_TILE_RUNS),DRC_TILE_RUNS)
	$(DRC_COVERAGE_TILE) --out $(DRC_COVERAGE_BUILD)/mac_tile.txt $(DRC_TILE_RUNS)

# the engine's report is long, so only its tables are printed
DRC_ENGINE_REPORT ?= $(DRC_COVERAGE_BUILD)/dcn_engine.txt

drc-coverage-engine:
	@$(call drc_runs_given,$(DRC_ENGINE_RUNS),DRC_ENGINE_RUNS)
	rm -f $(DRC_ENGINE_REPORT)
	python3 checks/drc/coverage.py engine --def $(DRC_ENGINE_DEF) $(addprefix --gds ,$(DRC_ENGINE_GDS)) \
	    $(addprefix --lef ,$(CELL_LEF_FILES) $(TILE_LEF)) $(addprefix --nets ,$(DRC_ENGINE_NETS)) \
	    --out $(DRC_ENGINE_REPORT) $(DRC_ENGINE_RUNS) > /dev/null; \
	    status=$$?; sed -n '/^run /,/^covered /p;/^region /,/^total /p;/^windows with a/p;/^windows with wiring/,/^$$/p;/^fault: /p;/^drc coverage: PASS/p;/^drc coverage: FAIL$$/p' \
	    $(DRC_ENGINE_REPORT) 2> /dev/null; exit $$status

# the engine's check must fail when a net's wiring runs through a window that no run
# checked; the clock root crosses the whole engine, and the runs leave windows out
DRC_FAULT_NETS := $(DRC_COVERAGE_BUILD)/clock_root.nets

drc-coverage-nets-fault:
	@$(call drc_runs_given,$(DRC_ENGINE_RUNS),DRC_ENGINE_RUNS)
	mkdir -p $(DRC_COVERAGE_BUILD) && echo clknet_0_clk > $(DRC_FAULT_NETS)
	if $(MAKE) --no-print-directory drc-coverage-engine DRC_ENGINE_NETS=$(DRC_FAULT_NETS) \
	    DRC_ENGINE_REPORT=$(DRC_COVERAGE_BUILD)/nets_fault.txt > $(DRC_COVERAGE_BUILD)/nets_fault.log 2>&1; then \
	    cat $(DRC_COVERAGE_BUILD)/nets_fault.log; echo "the coverage check passed a net in unchecked windows"; exit 1; fi
	grep -m3 '^fault: window .* holds wiring of clknet_0_clk and was not checked' $(DRC_COVERAGE_BUILD)/nets_fault.txt

# the check must fail on the first tile run with its first clip taken away; the clips are
# linked, not copied, and the run is read intact first so that the clip is the only change
DRC_FAULT_RUN := $(DRC_COVERAGE_BUILD)/clip_missing

drc-coverage-fault:
	@$(call drc_runs_given,$(DRC_TILE_RUNS),DRC_TILE_RUNS)
	$(DRC_COVERAGE_TILE) $(firstword $(DRC_TILE_RUNS)) > /dev/null
	rm -rf $(DRC_FAULT_RUN) && mkdir -p $(DRC_FAULT_RUN)/drc
	cp $(firstword $(DRC_TILE_RUNS))/report.json $(DRC_FAULT_RUN)/
	for file in $(abspath $(firstword $(DRC_TILE_RUNS)))/drc/window*; do ln -s $$file $(DRC_FAULT_RUN)/drc/ || exit 1; done
	rm $(DRC_FAULT_RUN)/drc/window0.gds
	if $(DRC_COVERAGE_TILE) $(DRC_FAULT_RUN) > $(DRC_FAULT_RUN).log 2>&1; then \
	    cat $(DRC_FAULT_RUN).log; echo "the coverage check passed a run with a clip missing"; exit 1; fi
	cat $(DRC_FAULT_RUN).log
	grep -qE '^drc coverage: FAIL: .*: [0-9]+ clips placed, the run says it checked [0-9]+ windows$$' $(DRC_FAULT_RUN).log || \
	    { echo "failed, but not on the missing clip"; exit 1; }

# The windows that no draw took: the draws are not even. Of 32 draws of the tile, each window
# of rows 0 to 6 was taken by 24 to 32, while the four north-west windows, which hold 10 logic
# cells or none beside filler cells and the supply grid, were first taken by the 18th to the
# 32nd. The platform's deck runs on each window that the runs left, cut with a margin, and
# only the stock rules that the passing runs list may mark it (checks/drc/stand_in.py). The
# tile's are all its unchecked windows; the engine's those with a top-level cell or chain pin.
DRC_DECK := $(PLATFORM_DIR)/drc/asap7.lydrc
DRC_STAND_IN = python3 checks/drc/stand_in.py --deck $(DRC_DECK)
.PHONY: drc-stand-in-tile drc-stand-in-engine drc-stand-in-fault

drc-stand-in-tile: drc-coverage-tile
	$(DRC_STAND_IN) --report $(DRC_COVERAGE_BUILD)/mac_tile.txt --gds $(DRC_TILE_GDS) \
	    --work $(DRC_COVERAGE_BUILD)/stand_in_tile --out $(DRC_COVERAGE_BUILD)/stand_in_tile.txt $(DRC_TILE_RUNS)

drc-stand-in-engine: drc-coverage-engine
	$(DRC_STAND_IN) --report $(DRC_ENGINE_REPORT) --gds $(DRC_ENGINE_GDS) \
	    --work $(DRC_COVERAGE_BUILD)/stand_in_engine --out $(DRC_COVERAGE_BUILD)/stand_in_engine.txt $(DRC_ENGINE_RUNS)

# The check must fail on a wire of M3 10 nm wide in the tile's window (0, 8). The runs may
# have left no window, so the fault's copy of the coverage report lists that one as left.
DRC_FAULT_REPORT := $(DRC_COVERAGE_BUILD)/stand_in_fault_report.txt
DRC_FAULT_WINDOW := "  ( 0,  8)  x    0.000 to    9.007  y   78.240 to   88.020"

drc-stand-in-fault: drc-coverage-tile
	sed -n '/^windows not covered (/q;p' $(DRC_COVERAGE_BUILD)/mac_tile.txt > $(DRC_FAULT_REPORT)
	{ echo "windows not covered (1), as (column, row) from the south-west corner:"; echo $(DRC_FAULT_WINDOW); \
	    echo; grep '^drc coverage: PASS' $(DRC_COVERAGE_BUILD)/mac_tile.txt; } >> $(DRC_FAULT_REPORT)
	if $(DRC_STAND_IN) --report $(DRC_FAULT_REPORT) --gds $(DRC_TILE_GDS) --fault \
	    --work $(DRC_COVERAGE_BUILD)/stand_in_fault $(DRC_TILE_RUNS) > $(DRC_COVERAGE_BUILD)/stand_in_fault.log 2>&1; then \
	    cat $(DRC_COVERAGE_BUILD)/stand_in_fault.log; echo "the stand-in passed a wire below the width rule"; exit 1; fi
	grep -E '^fault: window_0_8: 1 markers of M3\.W\.1, which no passing run lists$$' $(DRC_COVERAGE_BUILD)/stand_in_fault.log
