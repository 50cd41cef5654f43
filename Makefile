LEVELS  = rrc_group rrc_top
BUILD   = build
SIGNOFF = signoff
SIGNOFF_JOBS = 8

.PHONY: all rtl-lint bench synth early ci signoff views clean equivalence
.DELETE_ON_ERROR:
.SECONDARY:

all: synth

include tools/tools.mk

# KIT
PDK_ROOT ?= /opt/pdk
FLOW_HOME ?= /opt/orfs/flow
KIT       = $(PDK_ROOT)/ihp-sg13g2/libs.ref

# The platform's LEFs are the ones that sign-off reads. Its technology LEF names
# the generated vias differently from the kit's copy, so a layout made with the
# kit's copy cannot be read back.
PLATFORM_DIR = $(FLOW_HOME)/platforms/ihp-sg13g2
TECH_LEF  = $(PLATFORM_DIR)/lef/sg13g2_tech.lef
CELL_LEF  = $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
CELL_LIB  = $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
CELL_MODELS = $(KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v $(KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v
SRAM_DIR  = $(KIT)/sg13g2_sram
SRAM_CORE_MODELS = $(SRAM_DIR)/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
	$(SRAM_DIR)/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v

# Latches, tri-state drivers, scan flops (placed by the scan step), the plain
# clock gate, and cells that the layout places itself are kept out of synthesis.
DONT_USE = sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_sdf* \
	sg13g2_dlh* sg13g2_dll* sg13g2_ebufn* sg13g2_einvn* sg13g2_antennanp \
	sg13g2_fill* sg13g2_decap* sg13g2_dlygate*

# LEVELS
MACROS_rrc_group = RM_IHPSG13_2P_512x32_c2_bm_bist
MACROS_rrc_top   = RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist
BLACKBOX_rrc_top = rrc_group
CLOCKS_rrc_group = core_clk rx_clk
CLOCKS_rrc_top   = core_clk cfg_clk rx_clk0 rx_clk1 rx_clk2 rx_clk3

# Macros of the whole RTL below a level, those inside its hardened blocks included
RTL_MACROS_rrc_group = $(MACROS_rrc_group)
RTL_MACROS_rrc_top   = $(MACROS_rrc_top) $(MACROS_rrc_group)

design_files = $(shell jq -r '.files[]' designs/$(1).json)
macro_libs   = $(foreach macro,$(MACROS_$(1)),$(SRAM_DIR)/lib/$(macro)_slow_1p08V_125C.lib)
macro_lefs   = $(foreach macro,$(MACROS_$(1)),$(SRAM_DIR)/lef/$(macro).lef)
macro_models = $(foreach macro,$(MACROS_$(1)),$(SRAM_DIR)/verilog/$(macro).v)

# CONTENT STAMPS
# A stamp holds the hash of its inputs and changes only when they do, so a
# stage reruns on a change of content and never on a touched file.
# $(call write_stamp,FILES,SETTINGS)
write_stamp = mkdir -p $(@D) && { sha256sum $(1) && echo '$(2)'; } | sha256sum > $@.new && \
	if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

FORCE:

# RTL LINT
LINT_CELLS = sg13g2_slgcp_1

rtl-lint: $(foreach level,$(LEVELS),$(BUILD)/$(level)/lint/lint.log)

$(BUILD)/%/lint/inputs.sha: FORCE
	@$(call write_stamp,$(call design_files,$*) $(CELL_MODELS) $(call macro_models,$*) tools/tools.mk,$(LINT_CELLS))

$(BUILD)/%/lint/lint.log: $(BUILD)/%/lint/inputs.sha
	$(call lint_rtl,$*,$(LINT_CELLS) $(RTL_MACROS_$*),$(CELL_MODELS) $(foreach macro,$(RTL_MACROS_$*),$(SRAM_DIR)/verilog/$(macro).v),$(call design_files,$*),$@.new)
	mv $@.new $@

# SYNTHESIS
# The constraints source the sign-off helpers for port budgets from this folder.
SDC_HELPERS = /opt/signoff

synth: $(foreach level,$(LEVELS),synth-$(level))

synth-%: $(BUILD)/%/synth/netlist.v $(BUILD)/%/synth/counts.txt
	@cat $(BUILD)/$*/synth/counts.txt

$(BUILD)/%/synth/inputs.sha: FORCE
	@$(call write_stamp,$(call design_files,$*) constraints/$*.func.sdc constraints/$*.shared.sdc \
		$(SYNTH_SCRIPT),$(DONT_USE) $(SYNTH_PARAMETERS) $(SYNTH_THREADS) $(value synthesize))

$(BUILD)/%/synth/netlist.v: $(BUILD)/%/synth/inputs.sha
	rm -rf $(@D)/stages $(@D)/netlist.v
	SYNTH_TOP=$* SYNTH_OUT=$(@D) \
	SYNTH_LIBS="$(CELL_LIB) $(call macro_libs,$*)" \
	SYNTH_TECH_LEF=$(TECH_LEF) \
	SYNTH_DONT_USE="$(DONT_USE)" \
	SYNTH_THREADS=$(SYNTH_THREADS) \
	SYNTH_BLACKBOX="$(BLACKBOX_$*)" \
	SYNTH_PARAMETERS="$(SYNTH_PARAMETERS)" \
	SYNTH_FILES="$(call design_files,$*)" \
	SYNTH_SDC=constraints/$*.func.sdc \
	SYNTH_SDC_DIR=$(SDC_HELPERS) \
	$(call synthesize,$(@D))

$(BUILD)/%/synth/counts.txt: $(BUILD)/%/synth/netlist.v
	$(call count_cells,$(@D)/cells.txt,$@)

# LAYOUT
include flow/layout.mk

# EQUIVALENCE
# The placed partition is proved against its RTL in functional mode, with the
# scan outputs taken off both sides since the chains are stitched in the layout.
EQ_LEVEL   = rrc_group
EQ_NETLIST = $(BUILD)/$(EQ_LEVEL)/$(EQ_STAGE).v
EQ_DIR     = $(BUILD)/$(EQ_LEVEL)/equivalence

equivalence: $(EQ_DIR)/passed

$(EQ_NETLIST): $(BUILD)/$(EQ_LEVEL)/$(EQ_STAGE).def
	printf '%s\n' $(foreach lef,$(TECH_LEF) $(CELL_LEF) $(call macro_lefs,$(EQ_LEVEL)),'read_lef $(lef)') \
		'read_def $<' 'write_verilog $@' | $(call run_router,$@.log)

$(EQ_DIR)/passed: $(EQ_NETLIST) $(BUILD)/$(EQ_LEVEL)/synth/netlist.v $(EQ_TEMPLATE)
	rm -rf $(EQ_DIR) && mkdir -p $(EQ_DIR)/in
	$(call eq_reference,$(EQ_LEVEL),$(CELL_LIB) $(call macro_libs,$(EQ_LEVEL)),,scan_out,$(EQ_DIR)/in/ref.v,$(call design_files,$(EQ_LEVEL)))
	sed -e 's/^\(  *\)output \(\[[0-9:]*\] \)\?scan_out;/\1wire \2scan_out;/' \
	    -e '/^module /,/);/{s/\bscan_out\b, *//;s/, *scan_out\b//}' \
	    $(EQ_NETLIST) > $(EQ_DIR)/in/netlist.v
	cp -r $(BUILD)/$(EQ_LEVEL)/synth/stages $(EQ_DIR)/in/stages
	sed -e 's|@TOP@|$(EQ_LEVEL)|' \
	    -e "s|@LIBS@|$(foreach lib,$(CELL_LIB) $(call macro_libs,$(EQ_LEVEL)),'$(lib)',)|" \
	    -e "s|@CLOCKS@|$(foreach clock,$(CLOCKS_$(EQ_LEVEL)),'$(clock)',)|" \
	    -e 's|,\]|]|g' $(EQ_TEMPLATE) > $(EQ_DIR)/job.yaml
	$(call eq_run,$(EQ_DIR))
	touch $@

# BENCH
# Each entry of the bench's plusargs is one run of the simulator, with the core
# period appended last as sign-off does. The speed-extreme bench has a top of its
# own and runs once after them.
BENCH_DIR    = $(BUILD)/bench
BENCH_TOP    = $(shell jq -r '.bench.top' designs/rrc_top.json)
BENCH_FILES  = $(call design_files,rrc_top) $(shell jq -r '.bench.files[]' designs/rrc_top.json)
BENCH_PERIOD = $(shell jq -r '.clocks[0].period_ns' designs/rrc_top.json)
SPEED_TOP    = rrc_speed_tb
SPEED_FILE   = tb/rrc_speed_tb.sv
BENCH_SEED  ?= 1

bench: $(BENCH_DIR)/passed

$(BENCH_DIR)/inputs.sha: FORCE
	@$(call write_stamp,$(BENCH_FILES) $(SPEED_FILE) designs/rrc_top.json,$(BENCH_SEED) $(value simulate))

$(BENCH_DIR)/files.f: $(BENCH_DIR)/inputs.sha
	printf '%s\n' $(CELL_MODELS) $(SRAM_CORE_MODELS) $(foreach macro,$(RTL_MACROS_rrc_top),$(SRAM_DIR)/verilog/$(macro).v) \
		$(BENCH_FILES) $(SPEED_FILE) > $@

$(BENCH_DIR)/passed: $(BENCH_DIR)/files.f
	rm -f $@ $(BENCH_DIR)/*.log
	@{ jq -r '.bench.plusargs[] | "$(BENCH_TOP) " + .' designs/rrc_top.json; echo "$(SPEED_TOP)"; } > $(BENCH_DIR)/runs.txt
	@failed=0; number=0; \
	while read -r top plusargs; do \
	  number=$$((number + 1)); log=$(BENCH_DIR)/run$$number.log; \
	  if $(call simulate,$(BENCH_DIR)/files.f,$$top,$(BENCH_SEED),$$plusargs +period_ns=$(BENCH_PERIOD),$$log) \
	     && grep -qx 'BENCH PASS' $$log && ! grep -q 'BENCH FAIL' $$log; then echo "pass $$top $$plusargs"; \
	  else echo "FAIL $$top $$plusargs ($$log)"; failed=$$((failed + 1)); fi; \
	done < $(BENCH_DIR)/runs.txt; \
	echo "bench: $$((number - failed)) passed, $$failed failed"; \
	test $$number -gt 0 && test $$failed -eq 0
	touch $@

# EARLY CHECKS
# The partition is judged on its placed DEF, the top on its synthesized netlist.
EARLY_INPUT_rrc_group = $(BUILD)/rrc_group/$(EQ_STAGE).def
EARLY_INPUT_rrc_top   = $(BUILD)/rrc_top/synth/netlist.v

early: $(foreach level,$(LEVELS),early-$(level))

early-%: FORCE
	$(MAKE) --no-print-directory $(EARLY_INPUT_$*)
	$(SIGNOFF) run signoff/$*.toml -j $(SIGNOFF_JOBS) --early $(EARLY_INPUT_$*)

# CHECKS
# Any group of sign-off checks on one level, each group in a folder of its own:
# make checks-rrc_group CHECKS=lock,design,bench
comma  := ,
CHECKS ?= lock,design,bench

checks-%: FORCE
	$(SIGNOFF) run signoff/$*.toml -j $(SIGNOFF_JOBS) --only $(CHECKS) \
		--out $(BUILD)/signoff/$*.$(subst $(comma),-,$(CHECKS))

# The legalized placement of the partition holds its macros, its supplies and
# the structure of its crossings.
placed-rrc_group: $(BUILD)/rrc_group/detail_place.def FORCE
	$(SIGNOFF) run signoff/rrc_group.toml -j $(SIGNOFF_JOBS) --only macros,grid,crossings \
		-D layout=$(BUILD)/rrc_group/detail_place --out $(BUILD)/signoff/rrc_group.placed

# CI
# The bench passes, so the mutants run in CI too, and coverage since RTL freeze.
CI_CHECKS ?= lock,design,bench,mutants,coverage
CI_STEPS = $(foreach level,$(LEVELS),checks-$(level)) detail_place-rrc_group placed-rrc_group \
	equivalence $(foreach level,$(LEVELS),early-$(level)) check-floorplan-rrc_group

ci: FORCE
	@mkdir -p $(BUILD)/ci
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	  echo "== $$step"; \
	  if $(MAKE) --no-print-directory $$step CHECKS=$(CI_CHECKS); then passed=$$((passed + 1)); \
	  else echo "== $$step failed"; failed=$$((failed + 1)); fi; \
	done; \
	echo "$$passed passed, $$failed failed" | tee $(BUILD)/ci/summary.txt; \
	test $$failed -eq 0

# VIEWS
# Hand-off views of a level from its final layout and its sign-off run: GDS,
# abstract LEF, a Liberty model for each corner, the netlist and parasitics that
# sign-off extracted, and the constraints of each mode and corner. VIEW_ROOT
# moves them out of the build (make views-rrc_group VIEW_ROOT=build/spare); the
# partition's views that the top is laid out around stay in place.
FINAL_STAGE ?= final
VIEW_ROOT   ?= $(BUILD)
VIEW_MODES   = func shift
CELL_CORNER_slow = slow_1p08V_125C
CELL_CORNER_typ  = typ_1p20V_25C
CELL_CORNER_fast = fast_1p32V_m40C
SRAM_CORNER_slow = slow_1p08V_125C
SRAM_CORNER_typ  = typ_1p20V_25C
SRAM_CORNER_fast = fast_1p32V_m55C
BLOCK_LEFS_rrc_top = $(VIEWS)/rrc_group.lef
BLOCK_LIBS_rrc_top = $(VIEWS)/rrc_group.$(1).lib

view_dir  = $(VIEW_ROOT)/$(1)/views
view_work = $(VIEW_ROOT)/$(1)/views_work

# The top's views come from the layout and sign-off run named by VIEW_TOP.
VIEW_TOP   ?= rrc_top
view_level  = $(if $(filter rrc_top,$(1)),$(VIEW_TOP),$(1))
layout_dir  = $(BUILD)/$(call view_level,$(1))
signoff_dir = $(BUILD)/signoff/$(call view_level,$(1))

corner_libs = $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_$(CELL_CORNER_$(2)).lib \
	$(foreach macro,$(MACROS_$(1)),$(SRAM_DIR)/lib/$(macro)_$(SRAM_CORNER_$(2)).lib) $(call BLOCK_LIBS_$(1),$(2))
level_lefs  = $(TECH_LEF) $(CELL_LEF) $(call macro_lefs,$(1)) $(BLOCK_LEFS_$(1))

view_files = $(foreach view,gds lef v $(foreach corner,$(VIEW_CORNERS),$(corner).lib $(corner).spef \
	$(foreach mode,$(VIEW_MODES),$(mode).$(corner).sdc)),$(call view_dir,$(1))/$(1).$(view))

# $(call view_env,LEVEL,CORNER): the handed-off netlist with sign-off's parasitics at one corner
view_env = LEVEL=$(1) VIEW_CORNER=$(2) VIEW_LIBS="$(call corner_libs,$(1),$(2))" \
	VIEW_NETLIST=$(call view_dir,$(1))/$(1).v VIEW_SPEF=$(call view_dir,$(1))/$(1).$(2).spef

views: $(foreach level,$(LEVELS),views-$(level))

# VIEW CHECKS
# Every Liberty model must read in a plain STA, and every handed-off SDC must
# read there without the sign-off helper and give the figures of its source on
# the same netlist and parasitics.
# $(call count_view_items,LOG,CLOSING LINE PATTERN)
count_view_items = grep -E '  (pass|FAIL)$$' $(1); \
	passed=$$((passed + $$(grep -c '  pass$$' $(1)))); failed=$$((failed + $$(grep -c '  FAIL$$' $(1)))); \
	if ! grep -Eq '$(2)' $(1); then echo "FAIL: $(1) ends before its result"; failed=$$((failed + 1)); fi

# The netlist and parasitics come from the sign-off run and the rest from the
# layout, so the layout must be the one that sign-off exported.
# $(call check_view_layout,LEVEL)
check_view_layout = if cmp -s $(call layout_dir,$(1))/$(FINAL_STAGE).def $(call signoff_dir,$(1))/layout/final.def; then \
	  echo "$(1) layout is the one that sign-off judged  pass"; passed=$$((passed + 1)); \
	else echo "$(1) layout differs from the one that sign-off judged  FAIL"; failed=$$((failed + 1)); fi;

# $(call check_view_liberty,LEVEL,CORNER)
check_view_liberty = echo 'read_liberty $(call view_dir,$(1))/$(1).$(2).lib' > $(call view_work,$(1))/liberty.$(2).tcl; \
	if $(call run_sta,$(call view_work,$(1))/liberty.$(2).tcl,$(call view_work,$(1))/liberty.$(2).log); then \
	  echo "$(1) $(2) Liberty model reads  pass"; passed=$$((passed + 1)); \
	else echo "$(1) $(2) Liberty model does not read ($(call view_work,$(1))/liberty.$(2).log)  FAIL"; failed=$$((failed + 1)); fi;

# $(call check_view_sdc,LEVEL,MODE,CORNER)
check_view_sdc = rm -f $(call view_work,$(1))/$(2).$(3).*.txt; \
	$(call view_env,$(1),$(3)) SDC_KIND=source TIMING_SDC=constraints/$(1).$(2).sdc \
		TIMING_OUT=$(call view_work,$(1))/$(2).$(3).source.txt \
		$(call run_sta,flow/handoff_timing.tcl,$(call view_work,$(1))/$(2).$(3).source.log); \
	$(call view_env,$(1),$(3)) SDC_KIND=handoff TIMING_SDC=$(call view_dir,$(1))/$(1).$(2).$(3).sdc \
		TIMING_OUT=$(call view_work,$(1))/$(2).$(3).handoff.txt TIMING_LABEL="$(1) $(2) $(3)" \
		COMPARE_WITH=$(call view_work,$(1))/$(2).$(3).source.txt \
		$(call run_sta,flow/handoff_timing.tcl,$(call view_work,$(1))/$(2).$(3).handoff.log); \
	$(call count_view_items,$(call view_work,$(1))/$(2).$(3).handoff.log,^compared );

define level_views
views-$(1): $(call view_files,$(1)) FORCE
	@mkdir -p $(call view_work,$(1)); passed=0; failed=0; \
	$$(call check_view_layout,$(1)) \
	$$(foreach corner,$$(VIEW_CORNERS),$$(call check_view_liberty,$(1),$$(corner))) \
	$$(foreach mode,$$(VIEW_MODES),$$(foreach corner,$$(VIEW_CORNERS),$$(call check_view_sdc,$(1),$$(mode),$$(corner)))) \
	echo "views $(1): $$$$passed passed, $$$$failed failed"; \
	test $$$$failed -eq 0 -a $$$$passed -gt 0

$(call view_dir,$(1))/$(1).gds: $(call layout_dir,$(1))/$(FINAL_STAGE).gds
	mkdir -p $$(@D) && cp $$< $$@

$(call view_dir,$(1))/$(1).v: $(call signoff_dir,$(1))/layout/final.v
	mkdir -p $$(@D) && cp $$< $$@
endef
$(foreach level,$(LEVELS),$(eval $(call level_views,$(level))))

define view_parasitics
$(call view_dir,$(1))/$(1).$(2).spef: $(call signoff_dir,$(1))/parasitics/$(CELL_CORNER_$(2)).spef
	mkdir -p $$(@D) && cp $$< $$@
endef
$(foreach level,$(LEVELS),$(foreach corner,$(VIEW_CORNERS),$(eval $(call view_parasitics,$(level),$(corner)))))

# The port budgets count from the register nearest the mean clock arrival,
# which the sign-off helper finds on the final netlist with its parasitics.
# The handed-off SDC names that register, so it needs no helper, but it holds
# for one corner only.
define view_constraints
$(call view_dir,$(1))/$(1).$(2).$(3).sdc: constraints/$(1).$(2).sdc constraints/$(1).shared.sdc flow/handoff_sdc.tcl \
		$(call view_dir,$(1))/$(1).v $(call view_dir,$(1))/$(1).$(3).spef $(call BLOCK_LIBS_$(1),$(3))
	mkdir -p $(call view_work,$(1))
	$(call view_env,$(1),$(3)) SOURCE_SDC=constraints/$(1).$(2).sdc HANDOFF_SDC=$$@ \
		$(call run_sta,flow/handoff_sdc.tcl,$(call view_work,$(1))/$(2).$(3).resolve.log) || \
		{ tail -20 $(call view_work,$(1))/$(2).$(3).resolve.log; exit 1; }
endef
$(foreach level,$(LEVELS),$(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS), \
	$(eval $(call view_constraints,$(level),$(mode),$(corner))))))

# The partition's abstract and timing models come from the layout flow
# (partition-views), since the top is laid out around them. Its GDS copy and its
# constraints without the input drivers are made here for that flow.
$(VIEWS)/timing/$(PARTITION).func.sdc: constraints/$(PARTITION).func.sdc constraints/$(PARTITION).shared.sdc
	mkdir -p $(@D)
	sed '/set_driving_cell/d' constraints/$(PARTITION).shared.sdc > $(@D)/$(PARTITION).shared.sdc
	cp constraints/$(PARTITION).func.sdc $@

ifneq ($(VIEW_ROOT),$(BUILD))
$(VIEWS)/$(PARTITION).gds: $(BUILD)/$(PARTITION)/$(FINAL_STAGE).gds
	mkdir -p $(@D) && cp $< $@

$(foreach view,lef $(foreach corner,$(VIEW_CORNERS),$(corner).lib),$(call view_dir,$(PARTITION))/$(PARTITION).$(view)): \
		$(call view_dir,$(PARTITION))/%: $(VIEWS)/%
	mkdir -p $(@D) && cp $< $@
endif

define level_abstract
$(call view_dir,$(1))/$(1).lef: $(call layout_dir,$(1))/$(FINAL_STAGE).def
	mkdir -p $$(@D) $(call view_work,$(1))
	printf '%s\n' $(foreach lef,$(call level_lefs,$(1)),'read_lef $(lef)') 'read_def $$<' \
		'write_abstract_lef -bloat_occupied_layers $$@' | $(call run_view_router,$(call view_work,$(1))/abstract.log)
endef
$(foreach level,$(filter-out $(PARTITION),$(LEVELS)),$(eval $(call level_abstract,$(level))))

# A level's model is timed on sign-off's parasitics with its functional
# constraints at that corner, without the input drivers, which the level above
# counts at its own pins.
define view_model
$(call view_dir,$(1))/$(1).$(2).lib: $(call layout_dir,$(1))/$(FINAL_STAGE).def $(call view_dir,$(1))/$(1).func.$(2).sdc \
		$(call view_dir,$(1))/$(1).$(2).spef $(call BLOCK_LIBS_$(1),$(2))
	mkdir -p $(call view_work,$(1))
	sed '/^set_driving_cell/d' $(call view_dir,$(1))/$(1).func.$(2).sdc > $(call view_work,$(1))/model.$(2).sdc
	printf '%s\n' $(foreach lef,$(call level_lefs,$(1)),'read_lef $(lef)') \
		$(foreach lib,$(call corner_libs,$(1),$(2)),'read_liberty $(lib)') 'read_def $$<' \
		'read_spef $(call view_dir,$(1))/$(1).$(2).spef' 'read_sdc $(call view_work,$(1))/model.$(2).sdc' \
		'write_timing_model -library_name $(1)_$(2) $$@' | $(call run_view_router,$(call view_work,$(1))/model.$(2).log)
endef
$(foreach level,$(filter-out $(PARTITION),$(LEVELS)),$(foreach corner,$(VIEW_CORNERS),$(eval $(call view_model,$(level),$(corner)))))

# SIGN-OFF
# Every level is built from its sources to GDS. The partition is signed off
# whole and its views written, then the top follows, since its levels check
# reads the partition's run.
PROJECT_CHECKS ?= $(foreach level,$(LEVELS),check-floorplan-$(level)) own-checks

# The partition's RTL check leaves its deskew arrays to the equivalence proof of
# the final netlist, which therefore runs first.
equivalence-final: FORCE
	$(MAKE) equivalence EQ_STAGE=final EQ_DIR=$(BUILD)/rrc_group/equivalence_final

signoff: FORCE
	$(MAKE) $(BUILD)/rrc_group/$(FINAL_STAGE).gds
	$(MAKE) equivalence-final
	$(SIGNOFF) run signoff/rrc_group.toml -j $(SIGNOFF_JOBS)
	$(MAKE) views-rrc_group
	$(MAKE) $(BUILD)/rrc_top/$(FINAL_STAGE).gds
	$(SIGNOFF) run signoff/rrc_top.toml -j $(SIGNOFF_JOBS)
	$(MAKE) -k views-rrc_top $(PROJECT_CHECKS)

clean:
	rm -rf $(BUILD)/rrc_group $(BUILD)/rrc_top $(BUILD)/bench $(BUILD)/ci $(BUILD)/signoff

# PROJECT CHECKS
include tests/checks.mk
