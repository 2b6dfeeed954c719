# every tool must be on the path
$(foreach tool,gatesyn laypnr poppy eqcheck,$(if $(shell command -v $(tool)),,$(error $(tool) is not on the path)))

SYNTHESIS_VERSION := $(shell gatesyn --version 2>&1 | head -1)
LAYOUT_VERSION := $(shell laypnr -version 2>&1 | head -1)
EQUIVALENCE_VERSION := $(shell eqcheck --version 2>&1 | head -1)
SIMULATION_VERSION := $(shell poppy --version 2>&1 | head -1)

# $(call synthesize,LOG)
synthesize = gatesyn tools/synth.tcl > $(1) 2>&1 || { tail -20 $(1); exit 1; }; tools/check_log.sh $(1)

# $(call count_cells,TOP,NETLIST,REPORT) writes the report and shows its total
count_cells = gatesyn counts $(addprefix --lib ,$(LIBERTY_FILES)) --top $(1) -o $(3) $(2) > /dev/null && sed -n 4p $(3)

# the router's own settings and options, which the engine's stages source
export LAYOUT_HOOKS := tools/layout.tcl

# the router's own settings for the timing views
export VIEW_HOOKS := tools/views.tcl

# $(call layout,SCRIPT,LOG)
layout = laypnr -threads $(THREADS) -exit -no_splash $(1) > $(2) 2>&1 || { tail -20 $(2); exit 1; }; tools/check_log.sh $(2)

# $(call prove,TOP,NETLIST,SYNTH_DIR,WORK,RTL), with the hints that synthesis left in SYNTH_DIR
EQUIVALENCE_SCRIPTS := tools/eqcheck.sh tools/strip_ports.py
prove = tools/eqcheck.sh $(1) $(2) $(3)/stages $(4) $(LIBERTY_FILES) -- $(5)

# $(call simulate,TOP,FILES,LOG): four-state run from X on one thread, specify blocks off;
# exits non-zero on a compile error or $fatal
simulate = poppy sim --threads 1 -nospecify --top $(1) $(2) > $(3) 2>&1

# $(call record_activity,TOP,FILES,VCD,LOG,PLUSARGS): a four-state run on one thread with a dump
# of every net, which must end with the bench's pass line
record_activity = poppy sim --threads 1 -nospecify --top $(1) $(2) $(5) -vcd $(3) > $(4) 2>&1 && \
    grep -q '^BENCH PASS' $(4) || { tail -20 $(4); exit 1; }

# $(call record_scope,TOP,FILES,VCD,LOG,PLUSARGS,SCOPE,LEVELS): the same with a dump of one
# scope only, LEVELS deep (0 for all)
record_scope = printf 'module activity_dump;\n  initial begin\n    $$dumpfile("%s");\n    $$dumpvars(%s, %s);\n  end\nendmodule\n' \
    $(3) $(7) $(6) > $(3).dump.v && poppy sim --threads 4 -nospecify --top $(1) --top activity_dump $(2) $(3).dump.v $(5) \
    > $(4) 2>&1 && grep -q '^BENCH PASS' $(4) || { tail -20 $(4); exit 1; }
