# RELEASE AND PATCH
# The ECO starts from the signed-off top of the release before it, whose files
# are read and never rebuilt here: they hang on no rule of this file.
ECO         = $(BUILD)/rrc_top_eco
ECO_RELEASE = $(BUILD)/rrc_top
ECO_LEVEL   = rrc_top
ECO_PATCHES = $(sort $(wildcard eco/*.patch))
ECO_TREES   = rtl model tb
ECO_THREADS = 4
ECO_ROUTE_THREADS = 8

# The comparisons walk sets of net names, whose order follows Python's string
# hash, so the seed is fixed for the plan to repeat exactly.
ECO_PYTHON = PYTHONHASHSEED=0 python3

eco: $(ECO)/report.txt
	@cat $<

# PATCHED COPY
# Every patch applies in name order to a fresh copy of the frozen trees.
eco-source: $(ECO)/src/patched

$(ECO)/src/inputs.sha: FORCE
	@$(call write_stamp,$(ECO_PATCHES) $(sort $(shell find $(ECO_TREES) -type f)),$(ECO_TREES))

$(ECO)/src/patched: $(ECO)/src/inputs.sha
	rm -rf $(addprefix $(@D)/,$(ECO_TREES)) $@
	cp -r $(ECO_TREES) $(@D)/
	@for patch in $(ECO_PATCHES); do \
	  echo "patch $$patch"; patch -s -p1 -d $(@D) --no-backup-if-mismatch -i $(CURDIR)/$$patch || exit 1; \
	done
	@{ echo "patches applied by eco/eco.mk"; for patch in $(ECO_PATCHES); do sha256sum $$patch; done; } > $@

# SYNTHESIS
# The patched design is synthesized by the top's own recipe and settings, with
# its file list moved to the copy.
ECO_DESIGN = $(if $(wildcard designs/rrc_top_eco.json),rrc_top_eco)
ECO_FILES  = $(if $(ECO_DESIGN),$(call design_files,rrc_top_eco),$(addprefix $(ECO)/src/,$(call design_files,$(ECO_LEVEL))))

eco-synth: $(ECO)/synth/netlist.v $(ECO)/synth/counts.txt
	@cat $(ECO)/synth/counts.txt

$(ECO)/synth/inputs.sha: FORCE $(ECO)/src/patched
	@$(call write_stamp,$(ECO_FILES) constraints/$(ECO_LEVEL).func.sdc constraints/$(ECO_LEVEL).shared.sdc \
		$(SYNTH_SCRIPT),$(DONT_USE) $(SYNTH_PARAMETERS) $(SYNTH_THREADS) $(value synthesize))

$(ECO)/synth/netlist.v: $(ECO)/synth/inputs.sha
	rm -rf $(@D)/stages $(@D)/netlist.v
	SYNTH_TOP=$(ECO_LEVEL) SYNTH_OUT=$(@D) \
	SYNTH_LIBS="$(CELL_LIB) $(call macro_libs,$(ECO_LEVEL))" \
	SYNTH_TECH_LEF=$(TECH_LEF) \
	SYNTH_DONT_USE="$(DONT_USE)" \
	SYNTH_THREADS=$(SYNTH_THREADS) \
	SYNTH_BLACKBOX="$(BLACKBOX_$(ECO_LEVEL))" \
	SYNTH_PARAMETERS="$(SYNTH_PARAMETERS)" \
	SYNTH_FILES="$(ECO_FILES)" \
	SYNTH_SDC=constraints/$(ECO_LEVEL).func.sdc \
	SYNTH_SDC_DIR=$(SDC_HELPERS) \
	$(call synthesize,$(@D))

$(ECO)/synth/counts.txt: $(ECO)/synth/netlist.v
	$(call count_cells,$(@D)/cells.txt,$@)

# CHANGED REGISTERS
# Each input pin of a register, clock gate or macro, and each output port, is
# compared between the two syntheses as a function of the registers, macros
# and ports.
ECO_LIBS = $(CELL_LIB) $(call macro_libs,$(ECO_LEVEL)) $(VIEWS)/$(PARTITION).slow.lib

eco-registers: $(ECO)/compare/registers.json
	@grep -v '^changed' $(ECO)/compare/registers.txt; grep -c '^changed' $(ECO)/compare/registers.txt

$(ECO)/compare/inputs.sha: FORCE $(ECO)/synth/netlist.v
	@$(call write_stamp,$(ECO_RELEASE)/synth/netlist.v $(ECO)/synth/netlist.v eco/registers.py $(ECO_LIBS),$(ECO_THREADS))

$(ECO)/compare/registers.json: $(ECO)/compare/inputs.sha
	$(ECO_PYTHON) eco/registers.py --released $(ECO_RELEASE)/synth/netlist.v --patched $(ECO)/synth/netlist.v \
		--liberty $(ECO_LIBS) --yosys $(YOSYS) --jobs $(ECO_THREADS) --out $(@D) > $(@D)/registers.log 2>&1 || \
		{ tail -5 $(@D)/registers.log; exit 1; }
	@cat $(@D)/registers.log

# CONES
# The changed pins take their new cones from the patched synthesis, and every
# net of the release's final netlist whose structure a cone still has, or that
# a proof finds equal, is reused.
eco-cones: $(ECO)/cones/edits.tcl
	@cat $(ECO)/cones/cones.txt

$(ECO)/cones/inputs.sha: FORCE $(ECO)/compare/registers.json
	@$(call write_stamp,$(ECO_RELEASE)/final.v $(ECO)/synth/netlist.v $(ECO)/compare/registers.json \
		eco/cones.py eco/registers.py $(ECO_LIBS),$(ECO_THREADS))

$(ECO)/cones/edits.tcl: $(ECO)/cones/inputs.sha
	$(ECO_PYTHON) eco/cones.py --release $(ECO_RELEASE)/final.v --patched $(ECO)/synth/netlist.v \
		--registers $(ECO)/compare/registers.json --liberty $(ECO_LIBS) --yosys $(YOSYS) --jobs $(ECO_THREADS) \
		--out $(@D) > $(@D)/cones.log 2>&1 || \
		{ tail -20 $(@D)/cones.log; exit 1; }
	@cat $(@D)/cones.log

# START
# The start is a copy of the release's final database and DEF, and the DEF
# must be the one that the release's sign-off judged.
ECO_SIGNOFF_DEF = $(BUILD)/signoff/$(ECO_LEVEL)/layout/final.def

$(ECO)/release.inputs: FORCE
	@$(call write_stamp,$(ECO_RELEASE)/final.odb $(ECO_RELEASE)/final.def,)

$(ECO)/release.odb: $(ECO)/release.inputs
	mkdir -p $(ECO)/reports
	cp $(ECO_RELEASE)/final.def $(ECO)/release.def
	cp $(ECO_RELEASE)/final.odb $@.new
	@{ sha256sum $(ECO)/release.def $@.new | sed 's/\.new$$//'; \
	  if [ -f $(ECO_SIGNOFF_DEF) ]; then sha256sum $(ECO_SIGNOFF_DEF); \
	    if cmp -s $(ECO)/release.def $(ECO_SIGNOFF_DEF); then echo "start DEF equals the release sign-off DEF"; \
	    else echo "start DEF differs from the release sign-off DEF"; fi; \
	  else echo "no release sign-off DEF at $(ECO_SIGNOFF_DEF)"; fi; } > $(ECO)/reports/start.sha
	@cat $(ECO)/reports/start.sha
	@grep -q '^start DEF equals' $(ECO)/reports/start.sha
	mv $@.new $@

# LAYOUT STAGES
# Each stage reads the database of the one before, writes its own, and reruns
# only when the hash of its inputs changes. The finish stage is the release's
# own: it fills, writes the final files and merges the GDS.
ECO_STAGES = start edit route repair finish

.PHONY: eco eco-source eco-synth eco-registers eco-cones eco-report eco-frozen eco-picture $(addprefix eco-,$(ECO_STAGES))

eco_script_start  = eco/layout/start.tcl
eco_script_edit   = eco/layout/edit.tcl
eco_script_route  = eco/layout/route.tcl
eco_script_repair = eco/layout/repair.tcl
eco_script_finish = flow/finish.tcl

eco_output_start  = start
eco_output_edit   = edit
eco_output_route  = route
eco_output_repair = eco
eco_output_finish = finish

eco_inputs_start  = $(ECO)/release.odb $(ECO_RELEASE)/eco.slow.spef $(ECO_RELEASE)/eco.fast.spef \
	$(wildcard constraints/$(ECO_LEVEL).*.sdc) $(VIEWS)/$(PARTITION).slow.lib $(VIEWS)/$(PARTITION).fast.lib
eco_inputs_edit   = $(ECO)/start.odb $(ECO)/cones/edits.tcl
eco_inputs_route  = $(ECO)/edit.odb $(PLATFORM_DIR)/rcx_patterns.rules $(wildcard $(PNR_HOOK_DIR)/route_options.tcl)
eco_inputs_repair = $(ECO)/route.odb $(wildcard $(PNR_HOOK_DIR)/eco_repair.tcl)
eco_inputs_finish = $(ECO)/eco.odb $(PLATFORM_DIR)/sg13g2.map flow/merge_gds.py $(VIEWS)/$(PARTITION).gds

# The detailed route is the longest stage and its result follows the thread
# count, which is therefore fixed apart from the other stages'.
eco_threads_route = $(ECO_ROUTE_THREADS)
eco_threads = $(or $(eco_threads_$(1)),$(ECO_THREADS))

ECO_COMMON = eco/layout/common.tcl eco/eco.mk $(LAYOUT_COMMON) flow/$(ECO_LEVEL).cfg.tcl

eco_env = $(call layout_env,$(ECO_LEVEL)) BUILD_DIR=$(ECO) THREADS=$(ECO_THREADS) \
	ECO_RELEASE_ODB=$(ECO)/release.odb ECO_RELEASE_DIR=$(ECO_RELEASE) ECO_EDITS=$(ECO)/cones/edits.tcl

# $(call eco_stage,STAGE)
define eco_stage
$(ECO)/$(1).inputs: FORCE $(filter $(ECO)/%,$(eco_inputs_$(1)))
	@$$(call layout_stamp,$(eco_script_$(1)) $(ECO_COMMON) $(eco_inputs_$(1)),$(call eco_threads,$(1)))

$(ECO)/$(eco_output_$(1)).odb: $(ECO)/$(1).inputs
	@echo "eco $(1)" && mkdir -p $(ECO)/logs && start=$$$$(date +%s) && \
	if $$(eco_env) THREADS=$(call eco_threads,$(1)) $(PNR) -exit $(eco_script_$(1)) > $(ECO)/logs/$(1).log 2>&1; then \
	echo "wall $$$$(( $$$$(date +%s) - start )) s" | tee -a $(ECO)/logs/$(1).log; \
	else tail -20 $(ECO)/logs/$(1).log; exit 1; fi

eco-$(1): $(ECO)/$(eco_output_$(1)).odb
endef
$(foreach stage,$(ECO_STAGES),$(eval $(call eco_stage,$(stage))))

$(ECO)/final.odb $(ECO)/final.def $(ECO)/final.gds $(ECO)/final.v: $(ECO)/finish.odb ;

# REPORT
# The chains of the final layout, the frozen exceptions for sign-off, and the
# figures of every stage in one file
eco-report: $(ECO)/report.txt

$(ECO)/report.txt: $(ECO)/finish.odb eco/layout/report.tcl
	$(eco_env) $(PNR) -exit eco/layout/report.tcl > $(ECO)/logs/report.log 2>&1 || \
		{ tail -20 $(ECO)/logs/report.log; exit 1; }
	@cat $@

# PICTURE
# A stage's database over the top's logic band, with the new cells and the
# edit's global-route overflow marked, and from the route on the detailed
# route's violations too. ECO_PICTURE_AREA is in um.
ECO_PICTURE_STAGE ?= edit
ECO_PICTURE_AREA  ?= 0,0,6652,360

eco-picture: $(ECO)/pictures/$(ECO_PICTURE_STAGE).png

$(ECO)/pictures/%.png: $(ECO)/%.odb eco/layout/boxes.tcl eco/picture.py
	ECO_PICTURE_STAGE=$* $(eco_env) $(PNR) -exit eco/layout/boxes.tcl > $(ECO)/logs/boxes_$*.log 2>&1 || \
		{ tail -20 $(ECO)/logs/boxes_$*.log; exit 1; }
	klayout -zz -r eco/picture.py -rd boxes=$(ECO)/pictures/$*.boxes \
		-rd congestion=$(ECO)/reports/edit_congestion.rpt -rd image=$@ -rd area=$(ECO_PICTURE_AREA) \
		-rd violations=$(if $(filter start edit,$*),,$(ECO)/reports/route_drc.rpt)

# FROZEN EXCEPTIONS
# CI reads the configuration without the layout, so the exceptions that the
# report stage lists are copied to a committed file, which the ECO's
# configuration includes.
ECO_FROZEN = signoff/$(ECO_LEVEL)_eco.frozen.toml

eco-frozen: $(ECO)/report.txt
	cp $(ECO)/frozen_except.toml $(ECO_FROZEN)
	@head -1 $(ECO_FROZEN)
