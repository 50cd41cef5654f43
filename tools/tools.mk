# SYNTHESIS
SYNTH         = gatesyn
SYNTH_THREADS = 8
SYNTH_SCRIPT  = tools/synth.tcl

# The recipe exports the SYNTH_* variables that tools/synth.tcl reads.
synthesize = $(SYNTH) --run-record $(1)/run.json $(SYNTH_SCRIPT) > $(1)/synth.log 2>&1

# Cells of the synthesis report as sign-off counts them, macros and hardened
# blocks aside, and logic cells without buffers and ties: $(call count_cells,REPORT,OUT)
count_cells = awk '$$3 ~ /^sg13g2_/ { cells += $$1 } $$3 ~ /^sg13g2_(buf|tie)/ { aside += $$1 } \
	END { printf "cells %d\nlogic_cells %d\n", cells, cells - aside }' $(1) > $(2)

# RTL LINT
# Kit cells and macros are declared by their ports alone, so only the project's
# RTL is judged: the kit's own models hold primitives that the lint refuses.
# $(call lint_rtl,TOP,MODULES,MODEL FILES,RTL FILES,LOG)
lint_stubs = awk -v wanted=' $(2) ' '/^[ \t]*module / { name = $$2; sub(/\(.*/, "", name); keep = index(wanted, " " name " "); head = keep } \
	head { print; if (/\);/) head = 0; next } keep && /^[ \t]*(input|output|inout)[ \t]/ { print } \
	keep && /^[ \t]*endmodule/ { print; keep = 0 }' $(3)
lint_rtl = $(call lint_stubs,$(1),$(2),$(3)) > $(dir $(5))cells.v && \
	$(SYNTH) lint --rules chip --top $(1) --empty-blackboxes --ours $(dir $(5))cells.v $(4) > $(5) 2>&1

# SIMULATION
SIM = poppy sim
SIM_DEFINES = -DFUNCTIONAL

# One bench run: $(call simulate,FILE LIST,TOP,SEED,PLUSARGS,LOG)
simulate = $(SIM) $(SIM_DEFINES) -f $(1) --top $(2) --seed $(3) $(4) < /dev/null > $(5) 2>&1

# PLACE AND ROUTE
PNR      = laypnr
OPENROAD = openroad
PNR_THREADS = 8

# Runs the OpenROAD commands on standard input: $(call run_router,LOG)
run_router = $(PNR) -no_init -exit /dev/stdin > $(1) 2>&1

# EQUIVALENCE
EQCHECK     = eqcheck
EQ_TEMPLATE = tools/eqcheck/job.yaml

# Word-level reference of the RTL: $(call eq_reference,TOP,LIBS,BLACKBOXES,REMOVED PORTS,OUT,FILES)
eq_reference = $(SYNTH) ref --top $(1) $(foreach lib,$(2),--lib $(lib)) $(foreach box,$(3),--blackbox $(box)) \
	$(foreach port,$(4),--remove-port $(port)) -o $(5) --findings $(5).found $(6) > $(5).log 2>&1

# The checker runs in the real folder, since it refuses a path through a link.
# $(call eq_run,FOLDER)
eq_run = cd $$(realpath $(1)) && $(EQCHECK) --config job.yaml > eqcheck.out 2>&1
