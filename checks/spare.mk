.PHONY: spare-check spare-check-fault spare-table spare-check-cases

# spare cell groups in each level's final DEF; these targets build no layout, so a DEF that
# is not there fails
SPARE_BUILD = $(CHECKS_BUILD)/spare
SPARE_TILE_DEF ?= $(TILE_BUILD)/9_final.def
SPARE_ENGINE_DEF ?= $(ENGINE_RESULTS)/9_final.def
SPARE_FAULT_GROUP := 05
SPARE_CASES := tests/cases/spares

# $(call spare_check,LEVEL,DEF)
spare_check = python3 checks/spare/spares.py check $(1) $(2) \
    $(addprefix --lef ,$(CELL_LEF_FILES) $(if $(filter engine,$(1)),$(TILE_LEF)))

spare_present = for file in $(1); do [ -f $$file ] || { echo "$$file: not found, build the layout first"; exit 1; }; done

# $(call spare_fails,COMMAND,LOG,EXPECTED)
spare_fails = if $(1) > $(2) 2>&1; then cat $(2); echo "the spare check passed a faulty input"; exit 1; fi; \
    grep -F '$(3)' $(2) || { tail -5 $(2); echo "$(2): failed, but not with: $(3)"; exit 1; }; tail -1 $(2)

spare-check:
	$(call spare_present,$(SPARE_TILE_DEF) $(SPARE_ENGINE_DEF) $(TILE_LEF))
	failed=""; \
	$(call spare_check,tile,$(SPARE_TILE_DEF)) || failed="$$failed tile"; \
	$(call spare_check,engine,$(SPARE_ENGINE_DEF)) || failed="$$failed engine"; \
	if [ -n "$$failed" ]; then echo "spare check failed:$$failed"; exit 1; fi

# $(call spare_drop_fails,LEVEL,DEF) takes one group out of a copy and expects it named missing
spare_copy = $(SPARE_BUILD)/$(1)_without_$(SPARE_FAULT_GROUP).def
spare_missing = fault missing group: group $(1) has no spare cells

define spare_drop_fails
	python3 checks/spare/spares.py drop $(2) --group $(SPARE_FAULT_GROUP) --out $(call spare_copy,$(1))
	$(call changed,$(2),$(call spare_copy,$(1)))
	$(call spare_fails,$(call spare_check,$(1),$(call spare_copy,$(1))),$(SPARE_BUILD)/$(1)_fault.log,$(call spare_missing,$(SPARE_FAULT_GROUP)))
	rm $(call spare_copy,$(1))
endef

spare-check-fault:
	$(call spare_present,$(SPARE_TILE_DEF) $(SPARE_ENGINE_DEF) $(TILE_LEF))
	mkdir -p $(SPARE_BUILD)
	$(call spare_drop_fails,tile,$(SPARE_TILE_DEF))
	$(call spare_drop_fails,engine,$(SPARE_ENGINE_DEF))

spare-table:
	$(call spare_present,$(SPARE_TILE_DEF) $(SPARE_ENGINE_DEF))
	mkdir -p $(HANDOFF_BUILD)
	python3 checks/spare/spares.py table tile $(SPARE_TILE_DEF) --out $(HANDOFF_BUILD)/spares_$(TILE).csv
	python3 checks/spare/spares.py table engine $(SPARE_ENGINE_DEF) --out $(HANDOFF_BUILD)/spares_$(ENGINE).csv

# the small case passes whole, and fails with each fault that its generator writes, each DEF
# naming the line expected in its first line
spare_case = $(call spare_check,tile,$(1)) --groups 2

spare-check-cases:
	rm -rf $(SPARE_BUILD)/cases && mkdir -p $(SPARE_BUILD)/cases
	python3 $(SPARE_CASES)/make_case.py --out $(SPARE_BUILD)/cases/two_groups.def
	cmp $(SPARE_CASES)/two_groups.def $(SPARE_BUILD)/cases/two_groups.def
	$(call spare_case,$(SPARE_CASES)/two_groups.def) > $(SPARE_BUILD)/cases/two_groups.log || \
	    { cat $(SPARE_BUILD)/cases/two_groups.log; exit 1; }
	tail -1 $(SPARE_BUILD)/cases/two_groups.log
	python3 checks/spare/spares.py drop $(SPARE_CASES)/two_groups.def --group 01 --out $(SPARE_BUILD)/cases/missing_group.def
	$(call spare_fails,$(call spare_case,$(SPARE_BUILD)/cases/missing_group.def),$(SPARE_BUILD)/cases/missing_group.log,$(call spare_missing,01))
	python3 $(SPARE_CASES)/make_case.py --faults --out $(SPARE_BUILD)/cases/faults
	for case in $(SPARE_BUILD)/cases/faults/*.def; do \
	    expected=$$(sed -n '1s/^# expect: //p' $$case); \
	    [ -n "$$expected" ] || { echo "$$case: no expected line"; exit 1; }; \
	    if $(call spare_case,$$case) > $$case.log 2>&1; then cat $$case.log; echo "the spare check passed $$case"; exit 1; fi; \
	    grep -qF "$$expected" $$case.log || { cat $$case.log; echo "$$case: failed, but not with: $$expected"; exit 1; }; \
	    echo "$$(basename $$case .def): $$(tail -1 $$case.log)"; \
	done
