.PHONY: erratum-test erratum-test-fault

# the register-block reset that meets a load of the configuration copy, fixed after release 1.1;
# the testbench run on the RTL passes and on release 1.1 fails with the reset values in ACTIVE
ERRATUM_BUILD := $(CHECKS_BUILD)/erratum
ERRATUM_PATCHES ?= eco/release_2_1.patch eco/revision_1_4.patch eco/revision_1_3.patch eco/register_reset_1_2.patch
ERRATUM_ARGS := +test=register_reset_apply +seed=23
ERRATUM_RTL = $(sort $(wildcard rtl/*.v))
ERRATUM_OLD := $(ERRATUM_BUILD)/release_1_1
ERRATUM_FAILURE := ^ERROR cycle [0-9]+: register reset apply: .*: the reset values of the shadows reached ACTIVE

# $(call erratum_bench,RTL)
erratum_bench = $(RESET_CELL) $(1) tb/dcn_engine_tb.sv $(ERRATUM_ARGS)

erratum-test:
	mkdir -p $(ERRATUM_BUILD)
	$(call check_passes,dcn_engine_tb,$(call erratum_bench,$(ERRATUM_RTL)),$(ERRATUM_BUILD)/rtl.log)

# release 1.1 is rtl/ with the patches of the later releases taken back, newest first, each
# of which must apply without offset or fuzz
erratum-test-fault:
	rm -rf $(ERRATUM_OLD) && mkdir -p $(ERRATUM_OLD)
	cp -r rtl $(ERRATUM_OLD)/rtl
	for patch in $(ERRATUM_PATCHES); do \
	    patch -R -p1 -f --fuzz=0 --no-backup-if-mismatch -d $(ERRATUM_OLD) -i $(abspath .)/$$patch \
	    > $(ERRATUM_BUILD)/patch.log 2>&1 || { cat $(ERRATUM_BUILD)/patch.log; \
	    echo "$$patch does not apply in reverse"; exit 1; }; \
	    if grep -iE 'offset|fuzz' $(ERRATUM_BUILD)/patch.log; then echo "$$patch does not match exactly"; exit 1; fi; \
	done
	$(call changed,rtl/engine_registers.v,$(ERRATUM_OLD)/rtl/engine_registers.v)
	$(call check_fails,dcn_engine_tb,$(call erratum_bench,$(patsubst rtl/%,$(ERRATUM_OLD)/rtl/%,$(ERRATUM_RTL))), \
	    $(ERRATUM_BUILD)/release_1_1.log,$(ERRATUM_FAILURE))
