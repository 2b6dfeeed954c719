.PHONY: edge-classes edge-classes-fault

# paths across a tile edge by class, timed flat and with the tiles as timing views
EDGE_BUILD = $(FLAT_BUILD)/edges
EDGE_TOP_SPEF ?= $(FLAT_ENGINE_FINAL).rcx.spef
EDGE_TILE_SPEF ?= $(FLAT_TILE_RESULTS)/9_final.rcx.spef
EDGE_VIEWS_new ?= $(TILE_BUILD)/$(TILE)
# the old analysis reads release 1.4's tile views, which the reference build of
# checks/views.mk makes from commit 431956a
EDGE_VIEWS_old ?= build/release_1_4/build/$(TILE)/$(TILE)
EDGE_ANALYSES := old new flat
EDGE_FAULT = $(EDGE_BUILD)/fault
EDGE_VIEWS_fault = $(EDGE_FAULT)/$(TILE)
EDGE_VIEWS_missing = $(EDGE_FAULT)/missing
EDGE_VIEWS_scan_en = $(EDGE_FAULT)/scan_en/$(TILE)
EDGE_SESSIONS := func:SS:setup func:FF:hold shift:SS:setup shift:FF:hold
EDGE_CAUSES := checks/flat/edge_causes.txt

# Views that lack an arc name it here, and the session checks that the view indeed has none;
# the 1.2 views lacked scan_en, and 1.4's lack none.
EDGE_UNARCED_old :=

edge_lower = $(subst S,s,$(subst F,f,$(1)))

# $(call edge_exports,ANALYSIS,CORNER)
edge_exports = export FLAT_TOP_SPEF=$(EDGE_TOP_SPEF) FLAT_TILE_SPEF=$(EDGE_TILE_SPEF) \
    FLAT_TILE_LIBERTY=$(if $(filter flat,$(1)),,$(EDGE_VIEWS_$(1))_$(call edge_lower,$(2)).lib) \
    FLAT_EDGE_UNARCED="$(EDGE_UNARCED_$(1))";

# $(call edge_run,NAME,MODE,CORNER,CHECK,SDC,EXPORTS) runs one session and notes its time
edge_run = ( export FLAT_MODE=$(2) FLAT_CORNER=$(3) FLAT_CHECKS=$(4); start=$$(date +%s); \
    rm -f $(FLAT_BUILD)/$(1).pins $(FLAT_BUILD)/$(1).paths $(FLAT_BUILD)/$(1).time; \
    ( $(call flat_run,checks/flat/edge_classes.tcl,$(1),$(3),$(5),$(6)) ); status=$$?; \
    echo $$(( $$(date +%s) - start )) > $(FLAT_BUILD)/$(1).time; exit $$status )

# $(call edge_session,ANALYSIS,SESSION)
edge_session = $(call edge_run,edges/$(1)/$(call flat_name,$(2)),$(call flat_word,$(2),1),$(call \
    flat_word,$(2),2),$(call flat_word,$(2),3),$(FLAT_SDC_$(call flat_word,$(2),1)),$(call \
    edge_exports,$(1),$(call flat_word,$(2),2)))

EDGE_INPUTS = $(FLAT_ENGINE_FINAL).v $(EDGE_TOP_SPEF) $(FLAT_TILE_RESULTS)/9_final.v $(EDGE_TILE_SPEF) \
    $(foreach analysis,old new,$(foreach corner,ss ff,$(EDGE_VIEWS_$(analysis))_$(corner).lib))

# the inputs are summed before the sessions and must be unchanged after them
edge-classes:
	mkdir -p $(addprefix $(EDGE_BUILD)/,$(EDGE_ANALYSES))
	rm -f $(EDGE_BUILD)/summary.txt
	sha256sum $(EDGE_INPUTS) > $(EDGE_BUILD)/inputs.txt
	failed=""; \
	$(foreach analysis,$(EDGE_ANALYSES),$(foreach session,$(EDGE_SESSIONS),$(call edge_session,$(analysis),$(session)) \
	    || failed="$$failed $(analysis)/$(call flat_name,$(session))";)) \
	if ! sha256sum --check --quiet $(EDGE_BUILD)/inputs.txt; then echo "FAIL edge classes: inputs changed during the run"; exit 1; fi; \
	tclsh checks/flat/edge_summary.tcl $(EDGE_BUILD) "$(EDGE_SESSIONS)" $(EDGE_CAUSES) > $(EDGE_BUILD)/summary.txt 2>&1 \
	    || failed="$$failed summary"; \
	{ echo; echo "Inputs"; sed 's/^/  /' $(EDGE_BUILD)/inputs.txt; } >> $(EDGE_BUILD)/summary.txt; \
	cat $(EDGE_BUILD)/summary.txt; \
	if [ -n "$$failed" ]; then echo "FAIL edge classes:$$failed"; exit 1; fi; \
	echo "PASS edge classes: $(EDGE_BUILD)/summary.txt"

# The check must fail on a tile view at SS without its setup arcs, on one without the setup
# arcs of scan_en alone, on a missing view, on port delays counted from a register away from
# the top's mean, on an empty folder of results, and on a cause recorded for a class that the
# run finds within the limit.
edge-classes-fault:
	mkdir -p $(EDGE_FAULT)/scan_en
	awk '/^ *timing\(\) *\{/ { group = $$0 "\n"; depth = 1; next } \
	    depth { group = group $$0 "\n"; depth += gsub(/\{/, "{") - gsub(/\}/, "}"); \
	    if (!depth && group !~ /timing_type : setup_rising;/) printf "%s", group; next } { print }' \
	    $(EDGE_VIEWS_new)_ss.lib > $(EDGE_FAULT)/$(TILE)_ss.lib
	$(call changed,$(EDGE_VIEWS_new)_ss.lib,$(EDGE_FAULT)/$(TILE)_ss.lib)
	! grep -q setup_rising $(EDGE_FAULT)/$(TILE)_ss.lib
	if $(call edge_run,edges/fault/no_setup,func,SS,setup,$(FLAT_SDC_func),$(call edge_exports,fault,SS)); \
	    then echo "the check passed a tile view without setup arcs"; exit 1; fi
	grep -q '^FAIL edges/fault/no_setup: no setup path in top into tile$$' $(EDGE_FAULT)/no_setup.log
	if $(call edge_run,edges/fault/missing,func,FF,hold,$(FLAT_SDC_func),$(call edge_exports,missing,FF)); \
	    then echo "the check passed a missing tile view"; exit 1; fi
	grep -q '^FAIL edges/fault/missing: missing or empty input $(EDGE_FAULT)/missing_ff.lib$$' $(EDGE_FAULT)/missing.log
	if $(call edge_run,edges/fault/late_reference,func,SS,setup,checks/flat/late_reference.sdc,$(call edge_exports,new,SS)); \
	    then echo "the check passed port delays counted from a late register"; exit 1; fi
	grep '^reference moved' $(EDGE_FAULT)/late_reference.log
	grep -q '^FAIL edges/fault/late_reference: the constraints count core_clk from ' $(EDGE_FAULT)/late_reference.log
	awk '/^ *pin\("scan_en"\) *\{/ { inside = 1 } \
	    inside && /^ *timing\(\) *\{/ { group = $$0 "\n"; depth = 1; next } \
	    depth { group = group $$0 "\n"; depth += gsub(/\{/, "{") - gsub(/\}/, "}"); \
	    if (!depth && group !~ /timing_type : setup_rising;/) printf "%s", group; next } \
	    inside && /^    \}/ { inside = 0 } { print }' \
	    $(EDGE_VIEWS_new)_ss.lib > $(EDGE_FAULT)/scan_en/$(TILE)_ss.lib
	$(call changed,$(EDGE_VIEWS_new)_ss.lib,$(EDGE_FAULT)/scan_en/$(TILE)_ss.lib)
	test $$(grep -c 'timing_type : setup_rising;' $(EDGE_VIEWS_new)_ss.lib) = \
	    $$(( $$(grep -c 'timing_type : setup_rising;' $(EDGE_FAULT)/scan_en/$(TILE)_ss.lib) + 1 ))
	if $(call edge_run,edges/fault/no_scan_en_setup,shift,SS,setup,$(FLAT_SDC_shift),$(call edge_exports,scan_en,SS)); \
	    then echo "the check passed a tile view without the setup arc of scan_en"; exit 1; fi
	grep -q '^FAIL edges/fault/no_scan_en_setup: no setup path in scan_en into tile$$' $(EDGE_FAULT)/no_scan_en_setup.log
	mkdir -p $(EDGE_FAULT)/empty
	if tclsh checks/flat/edge_summary.tcl $(EDGE_FAULT)/empty "$(EDGE_SESSIONS)" $(EDGE_CAUSES); \
	    then echo "the summary passed an empty folder"; exit 1; fi
	{ cat $(EDGE_CAUSES); echo '{scan_en into tile} shift setup -9.9 -0.5 -9.8 +0.4 +4.4 {a cause for a class that this run finds within the limit}'; } \
	    > $(EDGE_FAULT)/causes.txt
	if tclsh checks/flat/edge_summary.tcl $(EDGE_BUILD) "$(EDGE_SESSIONS)" $(EDGE_FAULT)/causes.txt \
	    > $(EDGE_FAULT)/causes.log 2>&1; then echo "the summary passed a cause for a class within the limit"; exit 1; fi
	grep -q '^FAIL edge summary: scan_en into tile, shift setup: a cause is recorded in $(EDGE_FAULT)/causes.txt, but the class is not more than' \
	    $(EDGE_FAULT)/causes.log
	echo "PASS edge classes fault"
