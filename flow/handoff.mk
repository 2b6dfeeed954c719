.PHONY: handoff

# views of both levels for chip integration, a folder for each level, and the engine's pin order
HANDOFF_BUILD := build/handoff
HANDOFF_CORNERS := ss tt ff
HANDOFF_PIN_ORDER := doc/pin_order.rst
HANDOFF_ENGINE_LIBERTY = $(ENGINE_LIB_SS) $(ENGINE_LIB_TT) $(ENGINE_LIB_FF)
HANDOFF_ENGINE_SHIFT_LIBERTY = $(ENGINE_SHIFT_LIBS)

# $(call handoff_level,LEVEL,FINAL,GDS,LEF,LIBERTY_SS_TT_FF,SPEF[,SHIFT_LIBERTY_SS_TT_FF]), FINAL the final
# database's path without its extension
define handoff_level
	mkdir -p $(HANDOFF_BUILD)/$(1) $(HANDOFF_BUILD)/logs
	cp $(3) $(HANDOFF_BUILD)/$(1)/$(1).gds
	cp $(4) $(HANDOFF_BUILD)/$(1)/$(1).lef
	$(foreach index,1 2 3,cp $(word $(index),$(5)) $(HANDOFF_BUILD)/$(1)/$(1)_$(word $(index),$(HANDOFF_CORNERS)).lib;)
	$(if $(7),$(foreach index,1 2 3,cp $(word $(index),$(7)) \
	    $(HANDOFF_BUILD)/$(1)/$(1)_shift_$(word $(index),$(HANDOFF_CORNERS)).lib;))
	$(foreach corner,$(HANDOFF_CORNERS),cp $(6) $(HANDOFF_BUILD)/$(1)/$(1)_$(corner).spef;)
	HANDOFF_DB=$(2).odb HANDOFF_LEVEL=$(1) HANDOFF_FOLDER=$(HANDOFF_BUILD)/$(1) \
	    $(call layout,flow/handoff.tcl,$(HANDOFF_BUILD)/logs/$(1).log)
endef

define handoff_readme
Hand-off views of mac_tile and dcn_engine, one folder for each level:

  LEVEL.gds               layout, the engine's with the tiles merged
  LEVEL.lef               abstract view, with the gate and diffusion area on each signal
                          pin's net inside the level (ANTENNAGATEAREA, ANTENNADIFFAREA),
                          written by flow/common/antenna_lef.py from the routed layout
  LEVEL_ss.lib, _tt, _ff  timing models at SS, TT and FF; the engine's are of functional
                          mode, the tile's serve both modes
  dcn_engine_shift_ss.lib, _tt, _ff
                          the engine's timing models of shift mode, with setup and hold on
                          scan_en, test_mode and every scan_in bit
  LEVEL.v                 routed netlist without fill, decap, well tap, end cap and antenna cells
  LEVEL_physical.v        routed netlist with every cell and the supply connections
  LEVEL_ss.spef, _tt, _ff parasitics of the routed layout, from which the timing views
                          were written
  LEVEL_func.sdc, _shift  constraints of each mode, with the files that they source in place

  spares_LEVEL.csv        every spare cell of the level: group, instance, cell and place,
                          and for a spare that a metal fix uses, the net that it drives
                          and its loads, written by checks/spare/spares.py table from the
                          final layout

Both netlists are written from the routed database. The parasitics are extracted from the
final DEF with the kit's rules and via resistances, as the sign-off command extracts them.
The kit's extraction has one corner, so the three SPEF files of a level are copies of one
file.

The constraints take their port delays from the mean clock arrival of the routed clock tree
(at_mean_arrival), a procedure that they source from the sign-off command's installation.

The engine's pin order is doc/pin_order.rst in the repository, and logs/ holds the logs of
the sessions that wrote the netlists and constraints.
endef

handoff: private export HANDOFF_README = $(handoff_readme)
handoff: tile-gds tile-abstract engine-gds $(ENGINE_ABSTRACT_TARGET) antenna-views
	rm -rf $(HANDOFF_BUILD)
	$(call handoff_level,$(TILE),$(TILE_BUILD)/9_final,$(TILE_GDS),$(TILE_ANTENNA_LEF),$(TILE_ABSTRACT_LIBS),$(TILE_SPEF))
	$(call handoff_level,$(ENGINE),$(ENGINE_FINAL),$(ENGINE_BUILD)/$(ENGINE).gds,$(ENGINE_ANTENNA_LEF),$(HANDOFF_ENGINE_LIBERTY),$(ENGINE_SPEF),$(HANDOFF_ENGINE_SHIFT_LIBERTY))
	printf '%s\n' "$$HANDOFF_README" > $(HANDOFF_BUILD)/README.txt
	python3 checks/array/pin_order.py $(ENGINE_LEF) --out $(HANDOFF_PIN_ORDER)
	python3 -m docutils --halt=warning $(HANDOFF_PIN_ORDER) /dev/null
	$(MAKE) spare-table
	cd $(HANDOFF_BUILD) && find . -type f -printf '%12s  %P\n' | sort -k 2
