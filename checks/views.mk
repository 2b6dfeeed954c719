.PHONY: views-unchanged views-unchanged-fault

# A metal-only fix and the views of release 1.3 keep both abstracts and the pin order: the
# tile's LEF must equal, byte for byte, the one that the base build writes, and the engine's
# must equal the base's in its outline, its pins and every other statement but the
# obstructions on the masks that the fix redraws (M1 to M3), which are counted. The pin order
# taken from it must equal doc/pin_order.rst. The base tile's layout is this tile's
# (tile.checked in flow/engine.mk).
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

# $(call views_compare,ENGINE_LEF,TILE_LEF)
views_compare = mkdir -p $(VIEWS_BUILD) && $(call lef_compare,$(2),$(TILE_BASE_LEF)) && \
    python3 checks/lef_equal.py $(1) $(ENGINE_BASE_LEF) --redrawn $(VIEWS_REDRAWN) && \
    python3 checks/array/pin_order.py $(1) --out $(VIEWS_BUILD)/pin_order.rst > /dev/null && \
    if cmp $(VIEWS_BUILD)/pin_order.rst $(HANDOFF_PIN_ORDER); then echo "pin order unchanged: $(HANDOFF_PIN_ORDER)"; \
    else echo "pin order changed against $(HANDOFF_PIN_ORDER)"; exit 1; fi

views-unchanged: $(ENGINE_ABSTRACT_LEF) $(ENGINE_BASE_LEF) $(TILE_LEF) $(TILE_BASE_LEF)
	$(call views_compare,$(ENGINE_ABSTRACT_LEF),$(TILE_LEF))

# the comparison must fail on a copy of either LEF with one pin shape moved by one grid step,
# and on the engine's with one obstruction on M4 widened by one grid step
# $(call moved_pin,LEF,PIN,COPY)
moved_pin = awk '/PIN $(subst [,\[,$(subst ],\],$(2)))/ {pin = 1} pin && /RECT/ && !done {$$2 = $$2 + 0.001; done = 1} {print}' \
    $(1) > $(3) && $(call changed,$(1),$(3))
views_fails = if ( $(1) ) > $(2) 2>&1; then cat $(2); echo "the comparison passed a changed LEF"; exit 1; fi; \
    grep '^LEF changed: $(3)' $(2)

views-unchanged-fault: $(ENGINE_ABSTRACT_LEF) $(ENGINE_BASE_LEF) $(TILE_LEF) $(TILE_BASE_LEF)
	mkdir -p $(VIEWS_BUILD)
	$(call moved_pin,$(ENGINE_ABSTRACT_LEF),chain_in_data[0],$(VIEWS_BUILD)/moved_pin.lef)
	$(call views_fails,$(call views_compare,$(VIEWS_BUILD)/moved_pin.lef,$(TILE_LEF)),$(VIEWS_BUILD)/fault.log,$(VIEWS_BUILD)/moved_pin.lef)
	awk '/^ *OBS *$$/ {obs = 1} obs && /LAYER M4 / {m4 = 1} m4 && /RECT/ && !done {$$4 = $$4 + 0.001; done = 1} {print}' \
	    $(ENGINE_ABSTRACT_LEF) > $(VIEWS_BUILD)/wider_m4.lef
	$(call changed,$(ENGINE_ABSTRACT_LEF),$(VIEWS_BUILD)/wider_m4.lef)
	$(call views_fails,$(call views_compare,$(VIEWS_BUILD)/wider_m4.lef,$(TILE_LEF)),$(VIEWS_BUILD)/m4_fault.log,$(VIEWS_BUILD)/wider_m4.lef)
	$(call moved_pin,$(TILE_LEF),op_data[0],$(VIEWS_BUILD)/moved_tile_pin.lef)
	$(call views_fails,$(call views_compare,$(ENGINE_ABSTRACT_LEF),$(VIEWS_BUILD)/moved_tile_pin.lef),$(VIEWS_BUILD)/tile_fault.log,$(VIEWS_BUILD)/moved_tile_pin.lef)
