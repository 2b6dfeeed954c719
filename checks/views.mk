.PHONY: views-unchanged views-unchanged-fault

# Release 2.0 is a new base and a drop-in for release 1.4, whose views are rebuilt from its
# commit in a folder of their own. Each antenna view must equal 1.4's in its outline, macro
# name, pins with their shapes and their order, and every other statement; the obstructions,
# the antenna values and the release property may differ, and are listed. The engine's
# antenna view must equal its own LEF byte for byte but for the antenna statements, and the
# pin order taken from it must equal doc/pin_order.rst.
ifneq ($(filter views-unchanged%,$(MAKECMDGOALS)),)
$(if $(TILE_ANTENNA_LEF),,$(error flow/antenna.mk must be included ahead of checks/views.mk))
endif

VIEWS_BUILD := $(CHECKS_BUILD)/views
REFERENCE_COMMIT := 431956a
REFERENCE := build/release_1_4
ENGINE_REFERENCE_LEF := $(REFERENCE)/build/$(ENGINE)/$(ENGINE).antenna.lef
TILE_REFERENCE_LEF := $(REFERENCE)/build/$(TILE)/$(TILE).antenna.lef

# the reference's own make sees none of this one's settings, and reads the commit that its
# base build needs from this repository
$(ENGINE_REFERENCE_LEF):
	@mkdir -p $(REFERENCE)
	git archive --format=tar $(REFERENCE_COMMIT) | tar -x -C $(REFERENCE) || \
	  { echo "the reference views need commit $(REFERENCE_COMMIT) in this repository's history"; exit 1; }
	(cd $(REFERENCE) && GIT_DIR=$(CURDIR)/.git env -u MAKEFLAGS -u MFLAGS -u MAKEOVERRIDES -u MAKELEVEL $(MAKE) antenna-views) \
	  > $(REFERENCE).log 2>&1 || { tail -20 $(REFERENCE).log; exit 1; }

$(TILE_REFERENCE_LEF): $(ENGINE_REFERENCE_LEF) ;

# $(call lef_compare,LEF,BASE_LEF)
lef_compare = if cmp $(1) $(2); then echo "LEF unchanged: $(1) equals $(2)"; \
    else echo "LEF changed: $(1) differs from $(2)"; exit 1; fi

VIEWS_ADDED := ANTENNAGATEAREA ANTENNADIFFAREA
VIEWS_NEW_BASE = --redrawn all --added $(VIEWS_ADDED) --revalued --property release

# $(call views_compare,ENGINE_ANTENNA_LEF,TILE_ANTENNA_LEF)
views_compare = mkdir -p $(VIEWS_BUILD) && \
    python3 checks/lef_equal.py $(2) $(TILE_REFERENCE_LEF) $(VIEWS_NEW_BASE) && \
    python3 checks/lef_equal.py $(1) $(ENGINE_REFERENCE_LEF) $(VIEWS_NEW_BASE) && \
    python3 checks/lef_equal.py $(1) $(ENGINE_ABSTRACT_LEF) --exact --added $(VIEWS_ADDED) && \
    python3 checks/array/pin_order.py $(1) --out $(VIEWS_BUILD)/pin_order.rst > /dev/null && \
    if cmp $(VIEWS_BUILD)/pin_order.rst $(HANDOFF_PIN_ORDER); then echo "pin order unchanged: $(HANDOFF_PIN_ORDER)"; \
    else echo "pin order changed against $(HANDOFF_PIN_ORDER)"; exit 1; fi

VIEWS_LEFS := $(ENGINE_ANTENNA_LEF) $(TILE_ANTENNA_LEF) $(ENGINE_ABSTRACT_LEF) $(ENGINE_REFERENCE_LEF) $(TILE_REFERENCE_LEF)

views-unchanged: $(VIEWS_LEFS)
	$(call views_compare,$(ENGINE_ANTENNA_LEF),$(TILE_ANTENNA_LEF))

# the comparison must fail on a copy of either antenna view with one pin shape moved by one
# grid step, on the engine's under another macro name, and on the tile's with its first
# antenna statement taken out, against the view itself
# $(call moved_pin,LEF,PIN,COPY)
moved_pin = awk '/PIN $(subst [,\[,$(subst ],\],$(2)))/ {pin = 1} pin && /RECT/ && !done {$$2 = $$2 + 0.001; done = 1} {print}' \
    $(1) > $(3) && $(call changed,$(1),$(3))
views_fails = if ( $(1) ) > $(2) 2>&1; then cat $(2); echo "the comparison passed a changed LEF"; exit 1; fi; \
    grep '^LEF changed: $(3)' $(2)

views-unchanged-fault: $(VIEWS_LEFS)
	mkdir -p $(VIEWS_BUILD)
	$(call moved_pin,$(ENGINE_ANTENNA_LEF),chain_in_data[0],$(VIEWS_BUILD)/moved_pin.lef)
	$(call views_fails,$(call views_compare,$(VIEWS_BUILD)/moved_pin.lef,$(TILE_ANTENNA_LEF)),$(VIEWS_BUILD)/fault.log,$(VIEWS_BUILD)/moved_pin.lef)
	sed 's/^MACRO $(ENGINE)$$/MACRO $(ENGINE)_2/; s/^END $(ENGINE)$$/END $(ENGINE)_2/' $(ENGINE_ANTENNA_LEF) > $(VIEWS_BUILD)/renamed.lef
	$(call changed,$(ENGINE_ANTENNA_LEF),$(VIEWS_BUILD)/renamed.lef)
	$(call views_fails,$(call views_compare,$(VIEWS_BUILD)/renamed.lef,$(TILE_ANTENNA_LEF)),$(VIEWS_BUILD)/name_fault.log,$(VIEWS_BUILD)/renamed.lef)
	$(call moved_pin,$(TILE_ANTENNA_LEF),op_data[0],$(VIEWS_BUILD)/moved_tile_pin.lef)
	$(call views_fails,$(call views_compare,$(ENGINE_ANTENNA_LEF),$(VIEWS_BUILD)/moved_tile_pin.lef),$(VIEWS_BUILD)/tile_fault.log,$(VIEWS_BUILD)/moved_tile_pin.lef)
	awk '/^ *ANTENNA/ && !done {done = 1; next} {print}' $(TILE_ANTENNA_LEF) > $(VIEWS_BUILD)/lost_antenna.lef
	$(call changed,$(TILE_ANTENNA_LEF),$(VIEWS_BUILD)/lost_antenna.lef)
	$(call views_fails,python3 checks/lef_equal.py $(VIEWS_BUILD)/lost_antenna.lef $(TILE_ANTENNA_LEF) --exact --added $(VIEWS_ADDED),$(VIEWS_BUILD)/antenna_fault.log,$(VIEWS_BUILD)/lost_antenna.lef)

# the edge classes' old analysis reads release 1.4's tile views from the same reference build,
# which a clean checkout makes only here
$(EDGE_VIEWS_old)_ss.lib $(EDGE_VIEWS_old)_ff.lib: $(ENGINE_REFERENCE_LEF) ;
edge-classes edge-classes-fault: $(EDGE_VIEWS_old)_ss.lib $(EDGE_VIEWS_old)_ff.lib
