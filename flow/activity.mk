# switching activity of the sign-off workload, from the RTL, for synthesis
ACTIVITY_BUILD := build/activity
WORKLOAD_VCD := $(ACTIVITY_BUILD)/workload.vcd
ACTIVITY_RTL := $(sort $(wildcard rtl/*.v rtl/*.sv))
BENCH_TOP := dcn_engine_tb
BENCH_FILES := tb/dcn_engine_tb.sv
BENCH_CASES := $(sort $(wildcard tests/cases/*.hex))
WORKLOAD_ARGS := +test=workload +period_ns=1.0

# the kit's cell models come in one threshold voltage only, so the clock gate's wrapper is
# simulated with the R twin of its cell
ACTIVITY_MODELS = $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
ACTIVITY_SOURCES = $(filter-out rtl/clock_gate.v,$(ACTIVITY_RTL)) $(ACTIVITY_BUILD)/clock_gate.v \
    -v $(ACTIVITY_MODELS) $(BENCH_FILES)

$(ACTIVITY_BUILD)/workload.stamp: $(ACTIVITY_RTL) $(BENCH_FILES) $(BENCH_CASES) FORCE
	@$(call stamp,$@,$(filter-out FORCE,$^),$(SIMULATION_VERSION) $(WORKLOAD_ARGS))

$(WORKLOAD_VCD): $(ACTIVITY_BUILD)/workload.stamp
	sed -E 's/(_ASAP7_75t_)S?L\b/\1R/' rtl/clock_gate.v > $(ACTIVITY_BUILD)/clock_gate.v
	$(call record_activity,$(BENCH_TOP),$(ACTIVITY_SOURCES),$@,$(ACTIVITY_BUILD)/workload.log,$(WORKLOAD_ARGS))
