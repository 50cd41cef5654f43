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

# LAYOUT HOOKS
# Options that only this router takes, sourced by name from the layout stages
PNR_HOOK_DIR = tools/hooks

# PROJECT CHECKS
# The checks in tests/ reach every tool through these. Each run takes at most
# CHECK_THREADS threads, and the checks run one at a time.
CHECK_THREADS = 4

# Four-state run of a bench with the kit's cell models:
# $(call run_four_state,FILE LIST,TOP,PLUSARGS,LOG)
run_four_state = $(SIM) $(SIM_DEFINES) --threads $(CHECK_THREADS) --build-threads $(CHECK_THREADS) \
	-f $(1) --top $(2) --seed 1 $(3) < /dev/null > $(4) 2>&1
SIM_CELL_MODELS = $(CELL_MODELS)

# Two-state build of a bench into FOLDER/bench in Verilator, and a run of it
# from random register values. The kit's clock-gate model reads its inputs
# through the delayed signals of its timing checks, which Verilator leaves
# undriven, so the RTL takes a model of its own and a netlist takes its cells
# from Liberty.
# $(call build_two_state,FILE LIST,TOP,FOLDER,LOG) and $(call run_two_state,FOLDER,PLUSARGS,LOG)
VERILATOR = verilator

# The bench's tests and model are inlined into one coroutine of about 330,000
# lines, which the compiler's default optimization takes over an hour to
# build. Unoptimized it builds in minutes, and a run takes under a minute.
TWO_STATE_OPT = OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0
TWO_STATE_CELL_MODELS = tests/cells/sg13g2_slgcp_1.v
build_two_state = $(VERILATOR) --binary --timing -j $(CHECK_THREADS) --threads 1 -MAKEFLAGS '$(TWO_STATE_OPT)' -Wno-fatal -Wno-lint -Wno-style \
	--timescale 1ns/1ps --x-initial unique --x-assign unique -DFUNCTIONAL --top-module $(2) -f $(1) \
	-Mdir $(3) -o bench < /dev/null > $(4) 2>&1
run_two_state = $(1)/bench +verilator+rand+reset+2 +verilator+seed+1 $(2) < /dev/null > $(3) 2>&1

# Verilog models of a Liberty file's cells, clock gates aside: $(call liberty_models,LIBERTY,OUT)
YOSYS = yosys
liberty_models = $(YOSYS) -q -p 'read_liberty -ignore_miss_func $(1); write_verilog -noattr $(2)' < /dev/null

# A Tcl script of OpenROAD commands in the router: $(call check_router,SCRIPT,LOG)
check_router = $(PNR) -no_init -threads $(CHECK_THREADS) -exit $(1) < /dev/null > $(2) 2>&1

# HAND-OFF VIEWS
# OpenSTA resolves and times the hand-off constraints. The router's timer puts
# the mean clock arrival at another register than sign-off's engine does, which
# moves the port slack by about 0.1 ps against the source constraints.
STA = sta
VIEW_THREADS = 2

# $(call run_sta,SCRIPT,LOG) and, for OpenROAD commands on standard input, $(call run_view_router,LOG)
run_sta = $(STA) -no_init -no_splash -threads $(VIEW_THREADS) -exit $(1) < /dev/null > $(2) 2>&1
run_view_router = $(PNR) -no_init -threads $(VIEW_THREADS) -exit /dev/stdin > $(1) 2>&1
