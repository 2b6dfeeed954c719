.PHONY: erratum-test erratum-test-fault

# the register-block reset that meets a load of the configuration copy, fixed after release 1.1;
# the testbench run on the RTL passes and on release 1.1 fails with the reset values in ACTIVE
ERRATUM_BUILD := $(CHECKS_BUILD)/erratum
ERRATUM_PATCH ?= eco/register_reset_1_2.patch
ERRATUM_ARGS := +test=register_reset_apply +seed=23
ERRATUM_RTL = $(sort $(wildcard rtl/*.v))
ERRATUM_OLD := $(ERRATUM_BUILD)/release_1_1
ERRATUM_FAILURE := ^ERROR cycle [0-9]+: register reset apply: .*: the reset values of the shadows reached ACTIVE

# $(call erratum_bench,RTL)
erratum_bench = $(RESET_CELL) $(1) tb/dcn_engine_tb.sv $(ERRATUM_ARGS)

erratum-test:
	mkdir -p $(ERRATUM_BUILD)
	$(call check_passes,dcn_engine_tb,$(call erratum_bench,$(ERRATUM_RTL)),$(ERRATUM_BUILD)/rtl.log)

# release 1.1 is rtl/ with the patch taken back, which must apply without offset or fuzz
erratum-test-fault:
	rm -rf $(ERRATUM_OLD) && mkdir -p $(ERRATUM_OLD)
	cp -r rtl $(ERRATUM_OLD)/rtl
	patch -R -p1 -f --fuzz=0 --no-backup-if-mismatch -d $(ERRATUM_OLD) -i $(abspath $(ERRATUM_PATCH)) \
	    > $(ERRATUM_BUILD)/patch.log 2>&1 || { cat $(ERRATUM_BUILD)/patch.log; \
	    echo "$(ERRATUM_PATCH) does not apply in reverse to rtl/"; exit 1; }
	if grep -iE 'offset|fuzz' $(ERRATUM_BUILD)/patch.log; then echo "$(ERRATUM_PATCH) does not match rtl/ exactly"; exit 1; fi
	$(call changed,rtl/engine_registers.v,$(ERRATUM_OLD)/rtl/engine_registers.v)
	$(call check_fails,dcn_engine_tb,$(call erratum_bench,$(patsubst rtl/%,$(ERRATUM_OLD)/rtl/%,$(ERRATUM_RTL))), \
	    $(ERRATUM_BUILD)/release_1_1.log,$(ERRATUM_FAILURE))
