.PHONY: spare-check spare-check-fault spare-table spare-check-cases

# spare cell groups in each level's final DEF; these targets build no layout, so a DEF that
# is not there fails
SPARE_BUILD = $(CHECKS_BUILD)/spare
SPARE_TILE_DEF ?= $(TILE_BUILD)/9_final.def
SPARE_ENGINE_DEF ?= $(ENGINE_FINAL).def
SPARE_FAULT_GROUP := 05
SPARE_CASES := tests/cases/spares

# the engine's spares that a metal-only fix uses, by its list of connections; release 2.0
# is a new base and uses none
SPARE_ENGINE_USED ?=

spare_lefs = $(addprefix --lef ,$(CELL_LEF_FILES) $(if $(filter engine,$(1)),$(TILE_LEF)))
spare_used = $(if $(filter engine,$(1)),$(addprefix --used ,$(SPARE_ENGINE_USED)))

# $(call spare_check,LEVEL,DEF)
spare_check = python3 checks/spare/spares.py check $(1) $(2) $(call spare_lefs,$(1)) $(call spare_used,$(1))

spare_present = for file in $(1); do [ -f $$file ] || { echo "$$file: not found, build the layout first"; exit 1; }; done; \
    $(if $(SPARE_ENGINE_USED),[ -f $(SPARE_ENGINE_USED) ] || { echo "$(SPARE_ENGINE_USED): no such fix list"; exit 1; })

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

# faults of the fix, in the list's own form: a used spare with one listed input back on its
# tie net, and an unlisted spare of the same group driving a pin of the logic
SPARE_TIED_SPARE := spare_03_select_0
SPARE_TIED_FAULT := --line "$(SPARE_TIED_SPARE) B1 spare_03_tie_low"
spare_tied = fault used spare tied: $(SPARE_TIED_SPARE)
spare_untied = @echo "spare check fault: no fix list, so no used spare to tie"
SPARE_LOADED_SPARE := spare_03_nor2_1
SPARE_LOADED_FAULT := --line "$(SPARE_LOADED_SPARE) Y spare_fault_load" --line "_19217_ A1 spare_fault_load"

# $(call spare_connect_fails,NAME,LINES,EXPECTED) makes a copy of the engine's DEF with the lines
spare_fault_copy = $(SPARE_BUILD)/engine_$(1).def

define spare_connect_fails
	python3 checks/spare/spares.py connect $(SPARE_ENGINE_DEF) $(2) --out $(call spare_fault_copy,$(1))
	$(call changed,$(SPARE_ENGINE_DEF),$(call spare_fault_copy,$(1)))
	$(call spare_fails,$(call spare_check,engine,$(call spare_fault_copy,$(1))),$(SPARE_BUILD)/engine_$(1).log,$(3))
	rm $(call spare_fault_copy,$(1))
endef

spare-check-fault:
	$(call spare_present,$(SPARE_TILE_DEF) $(SPARE_ENGINE_DEF) $(TILE_LEF))
	mkdir -p $(SPARE_BUILD)
	$(call spare_drop_fails,tile,$(SPARE_TILE_DEF))
	$(call spare_drop_fails,engine,$(SPARE_ENGINE_DEF))
	$(if $(SPARE_ENGINE_USED),$(call spare_connect_fails,tied,$(SPARE_TIED_FAULT),$(spare_tied)),$(spare_untied))
	$(call spare_connect_fails,loaded,$(SPARE_LOADED_FAULT),fault loaded output: $(SPARE_LOADED_SPARE))

spare-table:
	$(call spare_present,$(SPARE_TILE_DEF) $(SPARE_ENGINE_DEF) $(TILE_LEF))
	mkdir -p $(HANDOFF_BUILD)
	python3 checks/spare/spares.py table tile $(SPARE_TILE_DEF) $(call spare_lefs,tile) \
	    --out $(HANDOFF_BUILD)/spares_$(TILE).csv
	python3 checks/spare/spares.py table engine $(SPARE_ENGINE_DEF) $(call spare_lefs,engine) \
	    $(call spare_used,engine) --out $(HANDOFF_BUILD)/spares_$(ENGINE).csv

# the small cases pass whole, the second with its metal-only fix, and fail with each fault
# that their generator writes, each DEF naming the line expected in its first line and a
# fault of the fixed case coming with its own fix list
spare_case = $(call spare_check,tile,$(1)) --groups 2
SPARE_FIXED := $(SPARE_BUILD)/cases/used_spares

spare-check-cases:
	rm -rf $(SPARE_BUILD)/cases && mkdir -p $(SPARE_BUILD)/cases
	python3 $(SPARE_CASES)/make_case.py --out $(SPARE_BUILD)/cases/two_groups.def
	cmp $(SPARE_CASES)/two_groups.def $(SPARE_BUILD)/cases/two_groups.def
	python3 $(SPARE_CASES)/make_case.py --out $(SPARE_FIXED).def --fix $(SPARE_FIXED).txt
	cmp $(SPARE_CASES)/used_spares.def $(SPARE_FIXED).def
	cmp $(SPARE_CASES)/used_spares.txt $(SPARE_FIXED).txt
	$(call spare_case,$(SPARE_CASES)/two_groups.def) > $(SPARE_BUILD)/cases/two_groups.log || \
	    { cat $(SPARE_BUILD)/cases/two_groups.log; exit 1; }
	tail -1 $(SPARE_BUILD)/cases/two_groups.log
	$(call spare_case,$(SPARE_CASES)/used_spares.def) --used $(SPARE_CASES)/used_spares.txt \
	    > $(SPARE_FIXED).log || { cat $(SPARE_FIXED).log; exit 1; }
	grep '^used ' $(SPARE_FIXED).log; tail -1 $(SPARE_FIXED).log
	python3 checks/spare/spares.py table tile $(SPARE_CASES)/used_spares.def $(call spare_lefs,tile) --groups 2 \
	    --used $(SPARE_CASES)/used_spares.txt --out $(SPARE_FIXED).csv
	grep -F ',yes,fix_next_b,reg_b/D' $(SPARE_FIXED).csv
	[ $$(grep -c ',yes,' $(SPARE_FIXED).csv) -eq 3 ] || { echo "$(SPARE_FIXED).csv: not 3 used spares"; exit 1; }
	python3 checks/spare/spares.py drop $(SPARE_CASES)/two_groups.def --group 01 --out $(SPARE_BUILD)/cases/missing_group.def
	$(call spare_fails,$(call spare_case,$(SPARE_BUILD)/cases/missing_group.def),$(SPARE_BUILD)/cases/missing_group.log,$(call spare_missing,01))
	python3 $(SPARE_CASES)/make_case.py --faults --out $(SPARE_BUILD)/cases/faults
	for case in $(SPARE_BUILD)/cases/faults/*.def; do \
	    expected=$$(sed -n '1s/^# expect: //p' $$case); \
	    [ -n "$$expected" ] || { echo "$$case: no expected line"; exit 1; }; \
	    list=$${case%.def}.txt; used=""; [ ! -f $$list ] || used="--used $$list"; \
	    if $(call spare_case,$$case) $$used > $$case.log 2>&1; then \
	        cat $$case.log; echo "the spare check passed $$case"; exit 1; fi; \
	    grep -qF "$$expected" $$case.log || { cat $$case.log; echo "$$case: failed, but not with: $$expected"; exit 1; }; \
	    echo "$$(basename $$case .def): $$(grep -F "$$expected" $$case.log | head -1)"; \
	done
