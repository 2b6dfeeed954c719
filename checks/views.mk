.PHONY: views-unchanged views-unchanged-fault

# the metal fix keeps the engine's abstract and pin order: the LEF written from the changed
# layout must equal, byte for byte, the one that the base build writes from the layout
# before the fix, and the pin order taken from it must equal doc/pin_order.rst
VIEWS_BUILD := $(CHECKS_BUILD)/views
ENGINE_BASE_LEF := $(ENGINE_BASE_BUILD)/$(ENGINE).lef

$(ENGINE_BASE_LEF): $(ENGINE_BASE_DB)
	(cd $(ENGINE_BASE) && env -u MAKEFLAGS -u MFLAGS -u MAKEOVERRIDES -u MAKELEVEL $(MAKE) build/$(ENGINE)/$(ENGINE).lef) \
	  >> $(ENGINE_BASE).log 2>&1 || { tail -20 $(ENGINE_BASE).log; exit 1; }

# $(call views_compare,LEF)
views_compare = mkdir -p $(VIEWS_BUILD) && \
    if cmp $(1) $(ENGINE_BASE_LEF); then echo "LEF unchanged: $(1) equals $(ENGINE_BASE_LEF)"; \
    else echo "LEF changed: $(1) differs from $(ENGINE_BASE_LEF)"; exit 1; fi && \
    python3 checks/array/pin_order.py $(1) --out $(VIEWS_BUILD)/pin_order.rst > /dev/null && \
    if cmp $(VIEWS_BUILD)/pin_order.rst $(HANDOFF_PIN_ORDER); then echo "pin order unchanged: $(HANDOFF_PIN_ORDER)"; \
    else echo "pin order changed against $(HANDOFF_PIN_ORDER)"; exit 1; fi

views-unchanged: $(ENGINE_ABSTRACT_LEF) $(ENGINE_BASE_LEF)
	$(call views_compare,$(ENGINE_ABSTRACT_LEF))

# the comparison must fail on a copy of the LEF with one pin shape moved by one grid step
views-unchanged-fault: $(ENGINE_ABSTRACT_LEF) $(ENGINE_BASE_LEF)
	mkdir -p $(VIEWS_BUILD)
	awk '/PIN chain_in_data\[0\]/ {pin = 1} pin && /RECT/ && !done {$$2 = $$2 + 0.001; done = 1} {print}' \
	    $(ENGINE_ABSTRACT_LEF) > $(VIEWS_BUILD)/moved_pin.lef
	$(call changed,$(ENGINE_ABSTRACT_LEF),$(VIEWS_BUILD)/moved_pin.lef)
	if ( $(call views_compare,$(VIEWS_BUILD)/moved_pin.lef) ) > $(VIEWS_BUILD)/fault.log 2>&1; then \
	    cat $(VIEWS_BUILD)/fault.log; echo "the comparison passed a changed LEF"; exit 1; fi
	grep '^LEF changed' $(VIEWS_BUILD)/fault.log
