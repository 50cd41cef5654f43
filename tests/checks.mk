# PROJECT CHECKS
# FAULT names a folder under tests/faults that plants a fault in a check's
# input (make latency FAULT=tests/faults/late_skew).
CHECKS_DIR = $(BUILD)/checks
FAULT ?=

# The top that the checks judge: its design file and its layout folder under
# the build, which is also the name of its sign-off run. The partition is
# always rrc_group.
CHECK_DESIGN ?= rrc_top
CHECK_TOP    ?= rrc_top

.PHONY: own-checks latency four-state scan-shift utilization clock-tree gray-buses flat-timing

# The layout checks take STAGE of each level, or else its latest stage.
STAGE ?=
CHECK_STAGES = final route cts detail_place global_place scan_stitch
check_stage  = $(or $(STAGE),$(firstword $(foreach stage,$(CHECK_STAGES),$(if $(wildcard $(BUILD)/$(1)/$(stage).odb),$(stage)))))

# Copies FILES into FOLDER where the fault has an edit for them (NAME.sed for
# any file NAME.*) and lists the files to take in LIST. An edit that changes
# nothing is an error, since the check would then pass on the real design.
# $(call planted,FOLDER,FILES,LIST)
planted = rm -rf $(1) $(3) && mkdir -p $(1) && \
	if [ -n "$(FAULT)" ] && [ ! -d "$(FAULT)" ]; then echo "no fault folder $(FAULT)"; exit 1; fi && \
	for file in $(2); do \
	  edit=$(FAULT)/$$(basename $${file%.*}).sed; copy=$(1)/$$(basename $$file); \
	  if [ -n "$(FAULT)" ] && [ -f $$edit ]; then \
	    sed -f $$edit $$file > $$copy || exit 1; \
	    if cmp -s $$file $$copy; then echo "$$edit changes nothing in $$file"; exit 1; fi; \
	    echo "fault: $$edit applied to $$file"; echo $$copy >> $(3); \
	  else echo $$file >> $(3); fi; \
	done

# Adds the items of a check's log to the shell's passed and failed counts, and
# counts a run that did not reach its closing line as failed.
# $(call tally,LOG,CLOSING LINE PATTERN)
tally = passed=$$((passed + $$(grep -c '  pass$$' $(1)))); failed=$$((failed + $$(grep -c '  FAIL$$' $(1)))); \
	if ! grep -Eq '$(2)' $(1); then echo "FAIL: $(1) ends before its result"; failed=$$((failed + 1)); fi

SIM_MACRO_MODELS = $(SRAM_CORE_MODELS) $(foreach macro,$(RTL_MACROS_rrc_top),$(SRAM_DIR)/verilog/$(macro).v)

# SKEW-UPDATE LATENCY
# Each run is the rx clock in MHz and the lane of every group that leads its
# reference, 8 for none. The bench builds once for the two-state runs and
# compiles with every four-state run.
LATENCY_DIR   = $(CHECKS_DIR)/latency
LATENCY_BENCH = tests/latency/rrc_latency_tb.sv
LATENCY_TOP   = rrc_latency_tb
LATENCY_RUNS  = 58:8 58:5 100:8 100:5

latency: FORCE
	@rm -rf $(LATENCY_DIR) && mkdir -p $(LATENCY_DIR)
	@$(call planted,$(LATENCY_DIR)/design,$(call design_files,$(CHECK_DESIGN)),$(LATENCY_DIR)/design.f)
	@printf '%s\n' $(SIM_CELL_MODELS) $(SIM_MACRO_MODELS) > $(LATENCY_DIR)/four_state.f
	@printf '%s\n' $(TWO_STATE_CELL_MODELS) $(SIM_MACRO_MODELS) > $(LATENCY_DIR)/two_state.f
	@for list in four_state two_state; do \
	  cat $(LATENCY_DIR)/design.f >> $(LATENCY_DIR)/$$list.f; echo $(LATENCY_BENCH) >> $(LATENCY_DIR)/$$list.f; done
	@passed=0; failed=0; \
	if ! $(call build_two_state,$(LATENCY_DIR)/two_state.f,$(LATENCY_TOP),$(LATENCY_DIR)/two_state,$(LATENCY_DIR)/two_state.log); then \
	  echo "FAIL: the two-state bench does not build ($(LATENCY_DIR)/two_state.log)"; failed=1; fi; \
	for run in $(LATENCY_RUNS); do \
	  plusargs="+rx_mhz=$${run%:*} +lead_lane=$${run#*:}"; name=$${run%:*}mhz_lane$${run#*:}; \
	  for states in two_state four_state; do \
	    log=$(LATENCY_DIR)/$${states}_$$name.log; \
	    if [ $$states = two_state ]; then \
	      $(call run_two_state,$(LATENCY_DIR)/two_state,$$plusargs,$$log); \
	    else \
	      $(call run_four_state,$(LATENCY_DIR)/four_state.f,$(LATENCY_TOP),$$plusargs,$$log); \
	    fi; \
	    echo "== $$(echo $$states | tr _ -): $$(grep -m1 '^skew-update' $$log)"; \
	    grep -E '^track' $$log; \
	    $(call tally,$$log,^LATENCY (PASS|FAIL)$$); \
	  done; \
	done; \
	echo "latency: $$passed passed, $$failed failed"; \
	test $$failed -eq 0 -a $$passed -gt 0

# FOUR-STATE RESET
FOUR_STATE_DIR   = $(CHECKS_DIR)/four_state
FOUR_STATE_BENCH = tests/four_state/rrc_four_state_tb.sv
FOUR_STATE_TOP   = rrc_four_state_tb

four-state: FORCE
	@rm -rf $(FOUR_STATE_DIR) && mkdir -p $(FOUR_STATE_DIR)
	@$(call planted,$(FOUR_STATE_DIR)/design,$(call design_files,$(CHECK_DESIGN)),$(FOUR_STATE_DIR)/design.f)
	@printf '%s\n' $(SIM_CELL_MODELS) $(SIM_MACRO_MODELS) > $(FOUR_STATE_DIR)/simulator.f
	@cat $(FOUR_STATE_DIR)/design.f >> $(FOUR_STATE_DIR)/simulator.f
	@echo $(FOUR_STATE_BENCH) >> $(FOUR_STATE_DIR)/simulator.f
	@passed=0; failed=0; log=$(FOUR_STATE_DIR)/run.log; \
	$(call run_four_state,$(FOUR_STATE_DIR)/simulator.f,$(FOUR_STATE_TOP),,$$log); \
	grep -m1 '^four-state reset' $$log; grep -E '  (pass|FAIL)$$' $$log; \
	$(call tally,$$log,^FOUR-STATE (PASS|FAIL)$$); \
	echo "four-state: $$passed passed, $$failed failed"; \
	test $$failed -eq 0 -a $$passed -gt 0

# SCAN SHIFT
# The stitched netlist of each level's latest stage shifts in two states with
# cells from Liberty. The top runs with the partition's netlist in its four
# places, so that chains 0 to 15 are shifted from the top's pins.
SCAN_DIR     = $(CHECKS_DIR)/scan_shift
SCAN_BENCHES = tests/scan_shift/rrc_scan_shifter.sv
SCAN_MACROS_rrc_group = $(RTL_MACROS_rrc_group)
SCAN_MACROS_rrc_top   = $(RTL_MACROS_rrc_top)
SCAN_NETLISTS_rrc_group = $(SCAN_DIR)/design/rrc_group.v
SCAN_NETLISTS_rrc_top   = $(SCAN_DIR)/design/rrc_group.v $(SCAN_DIR)/design/rrc_top.v
SCAN_JUDGE_rrc_group = --chains $(SCAN_DIR)/rrc_group.chains --netlist $(SCAN_DIR)/design/rrc_group.v
SCAN_JUDGE_rrc_top   = --chains $(SCAN_DIR)/rrc_top.chains --netlist $(SCAN_DIR)/design/rrc_top.v \
	--partition-chains $(SCAN_DIR)/rrc_group.chains --partition-netlist $(SCAN_DIR)/design/rrc_group.v

scan-shift: FORCE
	@rm -rf $(SCAN_DIR) && mkdir -p $(SCAN_DIR)/netlists
	@for level in $(LAYOUT_LEVELS); do \
	  case $$level in rrc_group) dir=rrc_group; stage=$(call check_stage,rrc_group);; \
	    *) dir=$(CHECK_TOP); stage=$(call check_stage,$(CHECK_TOP));; esac; \
	  test -f "$(BUILD)/$$dir/$$stage.v" || { echo "FAIL: $$level has no netlist at stage $${stage:-any}"; exit 1; }; \
	  echo "$$level: $(BUILD)/$$dir/$$stage.v"; \
	  python3 tests/scan_shift/prepare_netlist.py $(BUILD)/$$dir/$$stage.v $(SCAN_DIR)/netlists/$$level.v || exit 1; \
	  cp $(BUILD)/$$dir/scan_chains.txt $(SCAN_DIR)/$$level.chains || exit 1; \
	done
	@$(call planted,$(SCAN_DIR)/design,$(foreach level,$(LAYOUT_LEVELS),$(SCAN_DIR)/netlists/$(level).v),$(SCAN_DIR)/design.f)
	@sed -i 's|$(SCAN_DIR)/netlists/|$(SCAN_DIR)/design/|' $(SCAN_DIR)/design.f
	@cp -n $(SCAN_DIR)/netlists/*.v $(SCAN_DIR)/design/
	@$(call liberty_models,$(CELL_LIB),$(SCAN_DIR)/cells.v)
	@cycles=$$(awk '$$3 > longest { longest = $$3 } END { print 2 * longest + 200 }' $(SCAN_DIR)/*.chains); \
	passed=0; failed=0; \
	for level in $(LAYOUT_LEVELS); do \
	  case $$level in \
	    rrc_group) netlists="$(SCAN_NETLISTS_rrc_group)"; macros="$(SCAN_MACROS_rrc_group)"; judge="$(SCAN_JUDGE_rrc_group)";; \
	    *) netlists="$(SCAN_NETLISTS_rrc_top)"; macros="$(SCAN_MACROS_rrc_top)"; judge="$(SCAN_JUDGE_rrc_top)";; \
	  esac; \
	  list=$(SCAN_DIR)/$$level.f; \
	  printf '%s\n' $(SCAN_DIR)/cells.v $(TWO_STATE_CELL_MODELS) $(SRAM_CORE_MODELS) > $$list; \
	  for macro in $$macros; do echo $(SRAM_DIR)/verilog/$$macro.v >> $$list; done; \
	  printf '%s\n' $$netlists $(SCAN_BENCHES) tests/scan_shift/$${level}_scan_tb.sv >> $$list; \
	  echo "== $$level, $$cycles shift cycles"; \
	  log=$(SCAN_DIR)/$$level.log; \
	  if ! $(call build_two_state,$$list,$${level}_scan_tb,$(SCAN_DIR)/$$level,$(SCAN_DIR)/$$level.build.log); then \
	    echo "FAIL: $$level does not build ($(SCAN_DIR)/$$level.build.log)"; failed=$$((failed + 1)); continue; fi; \
	  $(call run_two_state,$(SCAN_DIR)/$$level,+cycles=$$cycles,$$log); \
	  python3 tests/scan_shift/judge.py --log $$log $$judge > $(SCAN_DIR)/$$level.judged; \
	  grep -v '^scan shift:' $(SCAN_DIR)/$$level.judged; \
	  $(call tally,$(SCAN_DIR)/$$level.judged,^scan shift:); \
	done; \
	echo "scan shift: $$passed passed, $$failed failed"; \
	test $$failed -eq 0 -a $$passed -gt 0

# LAYOUT CHECKS
# Parasitics of a level at a corner are sign-off's extraction where a sign-off
# run has made one, else the router's extraction of a routed stage, else the
# router's estimate from the placement.
FLAT_DIR     = $(CHECKS_DIR)/parasitics
CHECK_LEVELS = rrc_group $(CHECK_TOP)
FLAT_CORNERS = slow fast
TREE_STAGES  = cts route final

flat_liberty = $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_$(CELL_CORNER_$(1)).lib \
	$(foreach macro,$(RTL_MACROS_rrc_top),$(SRAM_DIR)/lib/$(macro)_$(SRAM_CORNER_$(1)).lib)
signoff_spef = $(firstword $(wildcard $(BUILD)/signoff/$(1)/parasitics/*$(2)*.spef))
routed       = $(filter route final,$(call check_stage,$(1)))
flat_netlist = $(if $(call signoff_spef,$(1),$(2)),$(BUILD)/signoff/$(1)/layout/final.v,$(BUILD)/$(1)/$(call check_stage,$(1)).v)
flat_spef    = $(or $(call signoff_spef,$(1),$(2)),$(if $(call routed,$(1)),$(BUILD)/$(1)/route.spef,$(FLAT_DIR)/$(1).estimate.spef))
flat_source  = $(if $(call signoff_spef,$(1),$(2)),sign-off extraction at the $(2) corner,$(if $(call routed,$(1)),router extraction of $(call check_stage,$(1)) (one RC corner),router estimate from the placement of $(call check_stage,$(1))))

# The fault's script for a check, sourced once the design is loaded, and an
# error where the fault has none: $(call check_fault,CHECK)
check_fault = $(if $(FAULT),$(or $(wildcard $(FAULT)/$(1).tcl),$(error $(FAULT) has no $(1).tcl)))

# Holds both levels to a built tree and writes the placement estimate of each
# level that has no extraction.
flat_inputs = mkdir -p $(FLAT_DIR) && \
	for level in $(LAYOUT_LEVELS); do \
	  case $$level in rrc_group) dir=rrc_group; stage=$(call check_stage,rrc_group);; \
	    *) dir=$(CHECK_TOP); stage=$(call check_stage,$(CHECK_TOP));; esac; \
	  test -f "$(BUILD)/$$dir/$$stage.odb" || { echo "FAIL: $$level has no layout at stage $${stage:-any}"; exit 1; }; \
	  echo "$$level: $(BUILD)/$$dir/$$stage"; \
	  if ! echo " $(TREE_STAGES) " | grep -q " $$stage "; then \
	    echo "FAIL: $$level has no clock tree at $$stage"; exit 1; fi; \
	done && \
	$(foreach level,$(CHECK_LEVELS),$(if $(or $(call signoff_spef,$(level),slow),$(call routed,$(level))),,\
	  DATABASE=$(BUILD)/$(level)/$(call check_stage,$(level)).odb RC_SCRIPT=$(PLATFORM_DIR)/setRC.tcl \
	  SPEF=$(FLAT_DIR)/$(level).estimate.spef LIBERTY="$(call flat_liberty,slow)" \
	  $(call check_router,tests/common/estimate_parasitics.tcl,$(FLAT_DIR)/$(level).estimate.log) || \
	  { echo "FAIL: no parasitics estimate for $(level) ($(FLAT_DIR)/$(level).estimate.log)"; exit 1; } &&)) true

# $(call flat_env,CHECK,MODE,CORNER)
flat_env = CHECK_DIR=$(CHECKS_DIR)/$(1) MODE=$(2) CORNER=$(3) LIBERTY="$(call flat_liberty,$(3))" \
	TOP_NETLIST=$(call flat_netlist,$(CHECK_TOP),$(3)) TOP_SPEF=$(call flat_spef,$(CHECK_TOP),$(3)) \
	TOP_PARASITICS="$(call flat_source,$(CHECK_TOP),$(3))" \
	PARTITION_NETLIST=$(call flat_netlist,rrc_group,$(3)) PARTITION_SPEF=$(call flat_spef,rrc_group,$(3)) \
	PARTITION_PARASITICS="$(call flat_source,rrc_group,$(3))" FAULT_SCRIPT=$(call check_fault,$(1))

# One session of SCRIPT for each mode and corner, its items printed and counted.
# $(call flat_check,CHECK,SCRIPT,MODES)
flat_check = rm -rf $(CHECKS_DIR)/$(1) && mkdir -p $(CHECKS_DIR)/$(1) && \
	$(flat_inputs) && \
	passed=0; failed=0; \
	$(foreach mode,$(3),$(foreach corner,$(FLAT_CORNERS),\
	  log=$(CHECKS_DIR)/$(1)/$(mode)_$(corner).log; \
	  $(call flat_env,$(1),$(mode),$(corner)) $(call check_router,$(2),$$log); \
	  grep -m1 '^parasitics:' $$log; grep -E '^fault:|^bus |  (pass|FAIL)$$|^    ' $$log; \
	  $(call tally,$$log,: [0-9]+ passed, [0-9]+ failed$$);)) \
	echo "$(1): $$passed passed, $$failed failed"; \
	test $$failed -eq 0 -a $$passed -gt 0

clock-tree: FORCE
	@$(call flat_check,clock_tree,tests/clock_tree/clock_tree.tcl,func)

flat-timing: FORCE
	@$(call flat_check,flat_timing,tests/flat_timing/flat_timing.tcl,func shift)

# GRAY BUSES
# Each corner is timed on sign-off's netlist and extraction of both levels at
# that corner, and a corner that lacks them fails. The record under runs/ is
# written only from a run without a fault.
GRAY_DIR    = $(CHECKS_DIR)/gray_buses
GRAY_RECORD = runs/gray_buses.rst
gray_inputs = $(foreach level,$(CHECK_LEVELS),$(if $(and $(call signoff_spef,$(level),$(1)),$(wildcard $(BUILD)/signoff/$(level)/layout/final.v)),,$(level)))

.PHONY: gray-buses-record

gray-buses: FORCE
	@rm -rf $(GRAY_DIR) && mkdir -p $(GRAY_DIR)
	@passed=0; failed=0; \
	$(foreach corner,$(FLAT_CORNERS),\
	  log=$(GRAY_DIR)/func_$(corner).log; \
	  if [ -n "$(strip $(call gray_inputs,$(corner)))" ]; then \
	    echo "FAIL: no sign-off netlist and $(corner) extraction for $(strip $(call gray_inputs,$(corner)))"; \
	    failed=$$((failed + 1)); \
	  else \
	    $(call flat_env,gray_buses,func,$(corner)) $(call check_router,tests/gray_buses/gray_buses.tcl,$$log); \
	    grep -E '^(fault|spef): |  (pass|FAIL)$$' $$log; \
	    $(call tally,$$log,: [0-9]+ passed, [0-9]+ failed$$); \
	  fi;) \
	if ! python3 tests/gray_buses/report.py $(foreach corner,$(FLAT_CORNERS),--log $(corner)=$(GRAY_DIR)/func_$(corner).log) \
	  --signoff $(BUILD)/signoff/rrc_group --layout $(BUILD)/rrc_group/final.def --out $(GRAY_DIR)/gray_buses.rst; then \
	  echo "FAIL: no Gray bus report"; failed=$$((failed + 1)); fi; \
	echo "gray_buses: $$passed passed, $$failed failed"; \
	test $$failed -eq 0 -a $$passed -gt 0

gray-buses-record: FORCE
	@if [ -n "$(FAULT)" ]; then echo "FAIL: the record is never written from a planted fault"; exit 1; fi
	@$(MAKE) --no-print-directory gray-buses; status=$$?; \
	if [ -f $(GRAY_DIR)/gray_buses.rst ]; then cp $(GRAY_DIR)/gray_buses.rst $(GRAY_RECORD) && echo "wrote $(GRAY_RECORD)"; fi; \
	exit $$status

# UTILIZATION AND CHANNELS
# The targets hold at detailed placement, which an ECO of the top leaves as it
# was; the final layout of CHECK_TOP is reported.
level_dir = $(if $(filter rrc_top,$(1)),$(CHECK_TOP),$(1))

utilization: FORCE
	@rm -rf $(CHECKS_DIR)/utilization && mkdir -p $(CHECKS_DIR)/utilization
	@passed=0; failed=0; \
	$(foreach level,$(LAYOUT_LEVELS),\
	  log=$(CHECKS_DIR)/utilization/$(level).log; \
	  echo "$(level): $(BUILD)/$(level)/detail_place.odb"; \
	  LEVEL=$(level) DATABASE=$(BUILD)/$(level)/detail_place.odb FAULT_SCRIPT=$(call check_fault,utilization) \
	  $(call check_router,tests/utilization/utilization.tcl,$$log); \
	  grep -E '^fault:|^$(level): |  (pass|FAIL)$$' $$log; \
	  $(call tally,$$log,: [0-9]+ passed, [0-9]+ failed$$); \
	  if test -f $(BUILD)/$(call level_dir,$(level))/$(call check_stage,$(call level_dir,$(level))).odb; then \
	    LEVEL=$(level) DATABASE=$(BUILD)/$(call level_dir,$(level))/$(call check_stage,$(call level_dir,$(level))).odb REPORT_ONLY=1 \
	    $(call check_router,tests/utilization/utilization.tcl,$$log.reported) && grep 'not judged' $$log.reported; fi;) \
	echo "utilization: $$passed passed, $$failed failed"; \
	test $$failed -eq 0 -a $$passed -gt 0

# ALL CHECKS
# The layout checks judge the final layout of each level, and fail where there
# is none yet.
OWN_CHECKS = latency four-state scan-shift utilization clock-tree gray-buses flat-timing speed-extreme

own-checks: FORCE
	@passed=0; failed=0; \
	for check in $(OWN_CHECKS); do \
	  echo "== $$check"; \
	  if $(MAKE) --no-print-directory $$check STAGE=final; then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); fi; \
	done; \
	echo "own checks: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

# SPEED EXTREMES
# The speed bench runs with every rx clock at 58 or 100 MHz, on the RTL and on
# the final netlist of the top with the partition's final netlist in its four
# places, each in two states (cells from Liberty) and in four states (the kit's
# cell models). Each list of runs is one clock assignment per group.
SPEED_DIR     ?= $(CHECKS_DIR)/speed_extreme
SPEED_RUNS    ?= 58,100,100,58 100,58,58,100 58,58,100,100
SPEED_PERIOD  ?= $(BENCH_PERIOD)
SPEED_LIMIT    = 50000
SPEED_TIMEOUT  = 1800
SPEED_BENCH    = $(filter-out %tb/rrc_tb.sv,$(shell jq -r '.bench.files[]' designs/$(CHECK_DESIGN).json)) \
	$(dir $(firstword $(filter %tb/rrc_tb.sv,$(shell jq -r '.bench.files[]' designs/$(CHECK_DESIGN).json))))$(notdir $(SPEED_FILE))
SPEED_NETLIST_rrc_top   = $(firstword $(wildcard $(BUILD)/$(CHECK_TOP)/final.v $(BUILD)/signoff/$(CHECK_TOP)/layout/final.v))
SPEED_NETLIST_rrc_group = $(firstword $(wildcard $(BUILD)/rrc_group/final.v $(BUILD)/signoff/rrc_group/layout/final.v))
SPEED_NETLISTS = $(SPEED_NETLIST_rrc_group) $(SPEED_NETLIST_rrc_top)
SPEED_INPUTS   = $(SPEED_BENCH) $(SIM_CELL_MODELS) $(TWO_STATE_CELL_MODELS) $(SIM_MACRO_MODELS) $(CELL_LIB) \
	$(if $(FAULT),$(wildcard $(FAULT)/*))

# The stamps hold the tool commands as expanded, without their quotes.
SPEED_TOOLS = $(subst ',,$(call build_two_state,LIST,TOP,FOLDER,LOG) $(call liberty_models,LIBERTY,OUT) \
	$(call run_two_state,FOLDER,PLUSARGS,LOG) $(call run_four_state,LIST,TOP,PLUSARGS,LOG))

.PHONY: speed-extreme

speed-extreme: $(SPEED_DIR)/passed
	@cat $(SPEED_DIR)/speed_extreme.txt

$(SPEED_DIR)/rtl.sha: FORCE
	@$(call write_stamp,$(call design_files,$(CHECK_DESIGN)) $(SPEED_INPUTS),$(FAULT) $(SPEED_TOOLS))

$(SPEED_DIR)/netlist.sha: FORCE $(SPEED_NETLISTS)
	@test -n "$(SPEED_NETLIST_rrc_top)" -a -n "$(SPEED_NETLIST_rrc_group)" || \
	  { echo "FAIL: no final netlist of rrc_top and rrc_group"; rm -f $(SPEED_DIR)/passed $(SPEED_DIR)/speed_extreme.txt; exit 1; }
	@$(call write_stamp,$(SPEED_NETLISTS) tests/scan_shift/prepare_netlist.py $(SPEED_INPUTS),$(FAULT) $(SPEED_TOOLS))

# RTL bench
$(SPEED_DIR)/rtl/bench: $(SPEED_DIR)/rtl.sha
	@rm -f $(SPEED_DIR)/passed $(SPEED_DIR)/speed_extreme.txt
	@$(call planted,$(SPEED_DIR)/rtl_design,$(call design_files,$(CHECK_DESIGN)),$(SPEED_DIR)/rtl_design.f)
	@printf '%s\n' $(TWO_STATE_CELL_MODELS) $(SIM_MACRO_MODELS) > $(SPEED_DIR)/rtl_two_state.f
	@printf '%s\n' $(SIM_CELL_MODELS) $(SIM_MACRO_MODELS) > $(SPEED_DIR)/rtl_four_state.f
	@for list in two_state four_state; do \
	  cat $(SPEED_DIR)/rtl_design.f >> $(SPEED_DIR)/rtl_$$list.f; printf '%s\n' $(SPEED_BENCH) >> $(SPEED_DIR)/rtl_$$list.f; done
	@echo "speed-extreme: building the RTL bench"
	@$(call build_two_state,$(SPEED_DIR)/rtl_two_state.f,$(SPEED_TOP),$(SPEED_DIR)/rtl,$(SPEED_DIR)/rtl_build.log) || \
	  { echo "FAIL: the RTL bench does not build ($(SPEED_DIR)/rtl_build.log)"; exit 1; }

# Netlist bench. The copies are named NAME.netlist.v, so that a fault edits
# them with NAME.netlist.sed and leaves the RTL of the same name alone.
$(SPEED_DIR)/netlist/bench: $(SPEED_DIR)/netlist.sha
	@rm -f $(SPEED_DIR)/passed $(SPEED_DIR)/speed_extreme.txt
	@rm -rf $(SPEED_DIR)/netlists && mkdir -p $(SPEED_DIR)/netlists
	@for level in rrc_group rrc_top; do \
	  case $$level in rrc_group) netlist=$(SPEED_NETLIST_rrc_group);; *) netlist=$(SPEED_NETLIST_rrc_top);; esac; \
	  echo "$$level: $$netlist"; \
	  python3 tests/scan_shift/prepare_netlist.py $$netlist $(SPEED_DIR)/netlists/$$level.netlist.v || exit 1; \
	done
	@$(call planted,$(SPEED_DIR)/netlist_design,$(SPEED_DIR)/netlists/rrc_group.netlist.v $(SPEED_DIR)/netlists/rrc_top.netlist.v,$(SPEED_DIR)/netlist_design.f)
	@$(call liberty_models,$(CELL_LIB),$(SPEED_DIR)/cells.v)
	@echo '+define+SPEED_NETLIST' > $(SPEED_DIR)/netlist_two_state.f
	@echo '+define+SPEED_NETLIST' > $(SPEED_DIR)/netlist_four_state.f
	@printf '%s\n' $(SPEED_DIR)/cells.v $(TWO_STATE_CELL_MODELS) $(SIM_MACRO_MODELS) >> $(SPEED_DIR)/netlist_two_state.f
	@printf '%s\n' $(SIM_CELL_MODELS) $(SIM_MACRO_MODELS) >> $(SPEED_DIR)/netlist_four_state.f
	@for list in two_state four_state; do \
	  cat $(SPEED_DIR)/netlist_design.f >> $(SPEED_DIR)/netlist_$$list.f; printf '%s\n' $(SPEED_BENCH) >> $(SPEED_DIR)/netlist_$$list.f; done
	@echo "speed-extreme: building the netlist bench"
	@$(call build_two_state,$(SPEED_DIR)/netlist_two_state.f,$(SPEED_TOP),$(SPEED_DIR)/netlist,$(SPEED_DIR)/netlist_build.log) || \
	  { echo "FAIL: the netlist bench does not build ($(SPEED_DIR)/netlist_build.log)"; exit 1; }

$(SPEED_DIR)/runs.sha: FORCE
	@$(call write_stamp,tests/speed_extreme/judge.py,$(SPEED_RUNS) $(SPEED_PERIOD) $(SPEED_LIMIT) $(SPEED_TOOLS))

# Every run is judged from its log, and the table goes to speed_extreme.txt.
$(SPEED_DIR)/passed: $(SPEED_DIR)/rtl/bench $(SPEED_DIR)/netlist/bench $(SPEED_DIR)/runs.sha
	@rm -f $@ $(SPEED_DIR)/speed_extreme.txt $(SPEED_DIR)/*_mhz_*.log
	@runs=""; \
	for design in rtl netlist; do \
	  for states in two_state four_state; do \
	    for clocks in $(SPEED_RUNS); do \
	      plusargs="+rx_mhz=$$clocks +period_ns=$(SPEED_PERIOD)"; \
	      log=$(SPEED_DIR)/$${design}_$${states}_mhz_$$(echo $$clocks | tr , _).log; \
	      start=$$(date +%s); \
	      if [ $$states = two_state ]; then \
	        timeout $(SPEED_TIMEOUT) $(call run_two_state,$(SPEED_DIR)/$$design,$$plusargs,$$log); \
	      else \
	        timeout $(SPEED_TIMEOUT) $(call run_four_state,$(SPEED_DIR)/$${design}_four_state.f,$(SPEED_TOP),$$plusargs,$$log); \
	      fi; \
	      echo "wall $$(( $$(date +%s) - start )) s" >> $$log; \
	      runs="$$runs $$design:$$(echo $$states | tr _ -):$$clocks:$$log"; \
	    done; \
	  done; \
	done; \
	python3 tests/speed_extreme/judge.py --limit $(SPEED_LIMIT) --period $(SPEED_PERIOD) \
	  --netlists "$(SPEED_NETLIST_rrc_top) with $(SPEED_NETLIST_rrc_group)$(if $(FAULT), and the fault $(FAULT))" \
	  --out $(SPEED_DIR)/speed_extreme.txt $$runs
	@touch $@
