.PHONY: views-unchanged views-unchanged-fault

# A metal-only fix and the views of release 1.3 keep both abstracts and the pin order. The
# tile's LEF must equal, byte for byte, the one that the base build writes, and so must its
# antenna view apart from the added antenna statements. The engine's antenna view must equal
# the base's LEF in its outline, its pins and every other statement but those antenna
# statements and the obstructions on the masks that the fix redraws (M1 to M3), which are
# counted, and its own LEF byte for byte but for the antenna statements. The pin order taken
# from it must equal doc/pin_order.rst. The base tile's layout is this tile's (tile.checked in
# flow/engine.mk).
ifneq ($(filter views-unchanged%,$(MAKECMDGOALS)),)
$(if $(TILE_ANTENNA_LEF),,$(error flow/antenna.mk must be included ahead of checks/views.mk))
endif

VIEWS_BUILD := $(CHECKS_BUILD)/views
ENGINE_BASE_LEF := $(ENGINE_BASE_BUILD)/$(ENGINE).lef
TILE_BASE_LEF := $(ENGINE_BASE_TILE)/$(notdir $(TILE_LEF))

$(ENGINE_BASE_LEF): $(ENGINE_BASE_DB)
	(cd $(ENGINE_BASE) && env -u MAKEFLAGS -u MFLAGS -u MAKEOVERRIDES -u MAKELEVEL $(MAKE) build/$(ENGINE)/$(ENGINE).lef) \
	  >> $(ENGINE_BASE).log 2>&1 || { tail -20 $(ENGINE_BASE).log; exit 1; }

$(TILE_BASE_LEF): $(ENGINE_BASE_DB) ;

# $(call lef_compare,LEF,BASE_LEF)
lef_compare = if cmp $(1) $(2); then echo "LEF unchanged: $(1) equals $(2)"; \
    else echo "LEF changed: $(1) differs from $(2)"; exit 1; fi

VIEWS_REDRAWN := M1 M2 M3
VIEWS_ADDED := ANTENNAGATEAREA ANTENNADIFFAREA

# $(call views_compare,ENGINE_ANTENNA_LEF,TILE_ANTENNA_LEF)
views_compare = mkdir -p $(VIEWS_BUILD) && $(call lef_compare,$(TILE_LEF),$(TILE_BASE_LEF)) && \
    python3 checks/lef_equal.py $(2) $(TILE_BASE_LEF) --exact --added $(VIEWS_ADDED) && \
    python3 checks/lef_equal.py $(1) $(ENGINE_BASE_LEF) --redrawn $(VIEWS_REDRAWN) --added $(VIEWS_ADDED) && \
    python3 checks/lef_equal.py $(1) $(ENGINE_ABSTRACT_LEF) --exact --added $(VIEWS_ADDED) && \
    python3 checks/array/pin_order.py $(1) --out $(VIEWS_BUILD)/pin_order.rst > /dev/null && \
    if cmp $(VIEWS_BUILD)/pin_order.rst $(HANDOFF_PIN_ORDER); then echo "pin order unchanged: $(HANDOFF_PIN_ORDER)"; \
    else echo "pin order changed against $(HANDOFF_PIN_ORDER)"; exit 1; fi

VIEWS_LEFS := $(ENGINE_ANTENNA_LEF) $(TILE_ANTENNA_LEF) $(ENGINE_ABSTRACT_LEF) $(ENGINE_BASE_LEF) $(TILE_LEF) $(TILE_BASE_LEF)

views-unchanged: $(VIEWS_LEFS)
	$(call views_compare,$(ENGINE_ANTENNA_LEF),$(TILE_ANTENNA_LEF))

# the comparison must fail on a copy of either antenna view with one pin shape moved by one
# grid step, on the engine's with one obstruction on M4 widened by one grid step, and on the
# tile's with its first antenna statement taken out, against the view itself
# $(call moved_pin,LEF,PIN,COPY)
moved_pin = awk '/PIN $(subst [,\[,$(subst ],\],$(2)))/ {pin = 1} pin && /RECT/ && !done {$$2 = $$2 + 0.001; done = 1} {print}' \
    $(1) > $(3) && $(call changed,$(1),$(3))
views_fails = if ( $(1) ) > $(2) 2>&1; then cat $(2); echo "the comparison passed a changed LEF"; exit 1; fi; \
    grep '^LEF changed: $(3)' $(2)

views-unchanged-fault: $(VIEWS_LEFS)
	mkdir -p $(VIEWS_BUILD)
	$(call moved_pin,$(ENGINE_ANTENNA_LEF),chain_in_data[0],$(VIEWS_BUILD)/moved_pin.lef)
	$(call views_fails,$(call views_compare,$(VIEWS_BUILD)/moved_pin.lef,$(TILE_ANTENNA_LEF)),$(VIEWS_BUILD)/fault.log,$(VIEWS_BUILD)/moved_pin.lef)
	awk '/^ *OBS *$$/ {obs = 1} obs && /LAYER M4 / {m4 = 1} m4 && /RECT/ && !done {$$4 = $$4 + 0.001; done = 1} {print}' \
	    $(ENGINE_ANTENNA_LEF) > $(VIEWS_BUILD)/wider_m4.lef
	$(call changed,$(ENGINE_ANTENNA_LEF),$(VIEWS_BUILD)/wider_m4.lef)
	$(call views_fails,$(call views_compare,$(VIEWS_BUILD)/wider_m4.lef,$(TILE_ANTENNA_LEF)),$(VIEWS_BUILD)/m4_fault.log,$(VIEWS_BUILD)/wider_m4.lef)
	$(call moved_pin,$(TILE_ANTENNA_LEF),op_data[0],$(VIEWS_BUILD)/moved_tile_pin.lef)
	$(call views_fails,$(call views_compare,$(ENGINE_ANTENNA_LEF),$(VIEWS_BUILD)/moved_tile_pin.lef),$(VIEWS_BUILD)/tile_fault.log,$(VIEWS_BUILD)/moved_tile_pin.lef)
	awk '/^ *ANTENNA/ && !done {done = 1; next} {print}' $(TILE_ANTENNA_LEF) > $(VIEWS_BUILD)/lost_antenna.lef
	$(call changed,$(TILE_ANTENNA_LEF),$(VIEWS_BUILD)/lost_antenna.lef)
	$(call views_fails,python3 checks/lef_equal.py $(VIEWS_BUILD)/lost_antenna.lef $(TILE_ANTENNA_LEF) --exact --added $(VIEWS_ADDED),$(VIEWS_BUILD)/antenna_fault.log,$(VIEWS_BUILD)/lost_antenna.lef)
