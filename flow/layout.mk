# KIT AND PATHS
BUILD        ?= build
PDK_ROOT     ?= /opt/pdk
FLOW_HOME    ?= /opt/orfs/flow
KIT          ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref
CELL_LIB     ?= $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
SRAM_DIR     ?= $(KIT)/sg13g2_sram
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/ihp-sg13g2
PNR_THREADS  ?= 8

# The layout takes the platform's technology and cell LEF, which sign-off reads
# with the DEF. Its generated vias are unknown to the kit's own technology LEF,
# so any tool that reads these DEF files needs these two.
LAYOUT_TECH_LEF ?= $(PLATFORM_DIR)/lef/sg13g2_tech.lef
LAYOUT_CELL_LEF ?= $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef

LAYOUT_LEVELS = rrc_group rrc_top
LAYOUT_STAGES = floorplan scan_swap power_grid scan_stitch global_place detail_place cts route eco finish
PARTITION     = rrc_group
ABSTRACT      = $(BUILD)/$(PARTITION)/abstract
VIEWS         = $(BUILD)/$(PARTITION)/views
VIEW_CORNERS  = slow typ fast

# The last stage that CI runs, the first with a legal placement, and whose
# netlist the equivalence check reads
EQ_STAGE ?= detail_place

.PHONY: layout pictures check-floorplan north-pins strip partition-views \
	$(foreach level,$(LAYOUT_LEVELS),layout-$(level) pictures-$(level) check-floorplan-$(level) \
	$(foreach stage,$(LAYOUT_STAGES),$(stage)-$(level)))

layout: $(foreach level,$(LAYOUT_LEVELS),layout-$(level))
pictures: $(foreach level,$(LAYOUT_LEVELS),pictures-$(level))
check-floorplan: $(foreach level,$(LAYOUT_LEVELS),check-floorplan-$(level))

# STAGES
# A stage reruns when the hash of its inputs changes, never on a touched file.
# The stamps hang on FORCE, which must stay phony even where all targets are
# secondary.
.PHONY: FORCE
FORCE:

# $(call layout_stamp,FILES,SETTINGS)
layout_stamp = mkdir -p $(@D) && { sha256sum $(1) && echo '$(2)'; } | sha256sum > $@.new && \
	if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# $(call layout_env,LEVEL)
layout_env = LEVEL=$(1) BUILD_DIR=$(BUILD)/$(1) NETLIST=$(BUILD)/$(1)/synth/netlist.v \
	TECH_LEF=$(LAYOUT_TECH_LEF) CELL_LEF=$(LAYOUT_CELL_LEF) CELL_LIB="$(CELL_LIB)" SRAM_DIR=$(SRAM_DIR) \
	PLATFORM_DIR=$(PLATFORM_DIR) BLOCK_VIEWS=$(VIEWS) EARLY_VIEWS=$(ABSTRACT) SDC_FILE=constraints/$(1).func.sdc \
	THREADS=$(PNR_THREADS) HOOK_DIR=$(PNR_HOOK_DIR)

# $(call run_stage,LEVEL,STAGE): the log keeps the router's output and the wall time.
run_stage = echo "layout $(1) $(2)" && mkdir -p $(BUILD)/$(1)/logs && start=$$(date +%s) && \
	if $(call layout_env,$(1)) $(PNR) -exit flow/$(2).tcl > $(BUILD)/$(1)/logs/$(2).log 2>&1; then \
	echo "wall $$(( $$(date +%s) - start )) s" >> $(BUILD)/$(1)/logs/$(2).log; \
	else tail -20 $(BUILD)/$(1)/logs/$(2).log; exit 1; fi

LAYOUT_COMMON = flow/common.tcl flow/layout.mk

# Inputs of each stage beyond its script, the level's settings and the stage before it
# The top is laid out around the routed partition's views.
layout_inputs_floorplan    = $(BUILD)/$(1)/synth/netlist.v $(if $(filter $(PARTITION),$(1)),,$(VIEWS)/$(PARTITION).lef)
layout_inputs_scan_stitch  = $(PLATFORM_DIR)/setRC.tcl
layout_inputs_global_place = constraints/$(1).func.sdc $(wildcard constraints/$(1).shared.sdc constraints/$(1).shift.sdc) \
	$(if $(filter $(PARTITION),$(1)),,$(VIEWS)/$(PARTITION).slow.lib)
layout_inputs_detail_place = $(layout_inputs_global_place)
layout_inputs_cts          = $(layout_inputs_global_place) $(if $(filter $(PARTITION),$(1)),,$(VIEWS)/$(PARTITION).fast.lib flow/htree.tcl) \
	$(wildcard $(PNR_HOOK_DIR)/cts_options.tcl)
layout_inputs_route        = $(layout_inputs_cts) $(PLATFORM_DIR)/rcx_patterns.rules $(wildcard $(PNR_HOOK_DIR)/route_options.tcl)
layout_inputs_eco          = $(layout_inputs_route) $(wildcard $(PNR_HOOK_DIR)/eco_repair.tcl)
layout_inputs_finish       = $(PLATFORM_DIR)/sg13g2.map flow/merge_gds.py $(if $(filter $(PARTITION),$(1)),,$(VIEWS)/$(PARTITION).gds)

# $(call layout_stage,LEVEL,STAGE,PREVIOUS STAGE)
define layout_stage
$(BUILD)/$(1)/$(2).inputs: FORCE $(if $(3),$(BUILD)/$(1)/$(3).odb) $(call layout_inputs_$(2),$(1))
	@$$(call layout_stamp,flow/$(2).tcl flow/$(1).cfg.tcl $(LAYOUT_COMMON) $(if $(3),$(BUILD)/$(1)/$(3).odb) \
		$$(wildcard $(call layout_inputs_$(2),$(1))),$(PNR_THREADS))

# The stamp alone starts the stage, so that an input rebuilt with the same
# content leaves the stages after it alone.
$(BUILD)/$(1)/$(2).odb: $(BUILD)/$(1)/$(2).inputs
	@$$(call run_stage,$(1),$(2))

$(2)-$(1): $(BUILD)/$(1)/$(2).odb
endef

$(foreach level,$(LAYOUT_LEVELS),$(eval $(call layout_stage,$(level),floorplan,)))
$(foreach level,$(LAYOUT_LEVELS),$(eval $(call layout_stage,$(level),scan_swap,floorplan)))
$(foreach level,$(LAYOUT_LEVELS),$(eval $(call layout_stage,$(level),power_grid,scan_swap)))
$(foreach level,$(LAYOUT_LEVELS),$(eval $(call layout_stage,$(level),scan_stitch,power_grid)))
$(foreach level,$(LAYOUT_LEVELS),$(eval $(call layout_stage,$(level),global_place,scan_stitch)))
$(foreach level,$(LAYOUT_LEVELS),$(eval $(call layout_stage,$(level),detail_place,global_place)))
$(foreach level,$(LAYOUT_LEVELS),$(eval $(call layout_stage,$(level),cts,detail_place)))
$(foreach level,$(LAYOUT_LEVELS),$(eval $(call layout_stage,$(level),route,cts)))
$(foreach level,$(LAYOUT_LEVELS),$(eval $(call layout_stage,$(level),eco,route)))
$(foreach level,$(LAYOUT_LEVELS),$(eval $(call layout_stage,$(level),finish,eco)))

$(foreach level,$(LAYOUT_LEVELS),$(eval $(BUILD)/$(level)/%.def: $(BUILD)/$(level)/%.odb ;))
$(foreach level,$(LAYOUT_LEVELS),$(eval $(BUILD)/$(level)/final.odb $(BUILD)/$(level)/final.def \
	$(BUILD)/$(level)/final.gds: $(BUILD)/$(level)/finish.odb ;))

# The placed partition leaves an early abstract and a slow-corner timing model,
# which can stand in for its views before it is routed.
$(ABSTRACT)/$(PARTITION).lef $(ABSTRACT)/$(PARTITION).slow.lib: $(BUILD)/$(PARTITION)/detail_place.odb
	@test -f $@

# PARTITION VIEWS
# The routed partition's abstract, its GDS, and one timing model for each
# corner, each written in a session with that corner alone, since a session
# with several gives every model the slow corner's clock-to-output.
partition-views: $(foreach view,lef gds $(foreach corner,$(VIEW_CORNERS),$(corner).lib),$(VIEWS)/$(PARTITION).$(view))

$(VIEWS)/$(PARTITION).lef: $(BUILD)/$(PARTITION)/finish.odb flow/views.tcl $(LAYOUT_COMMON)
	@$(call run_views,abstract)

# The GDS copy and the constraints without the input drivers come from the
# hand-off rules in the Makefile.
$(VIEWS)/$(PARTITION).%.lib: $(BUILD)/$(PARTITION)/finish.odb $(VIEWS)/timing/$(PARTITION).func.sdc flow/views.tcl $(LAYOUT_COMMON)
	@$(call run_views,$*)

# $(call run_views,VIEW): VIEW is abstract or a corner.
run_views = echo "views $(PARTITION) $(1)" && mkdir -p $(VIEWS) $(BUILD)/$(PARTITION)/logs && \
	$(call layout_env,$(PARTITION)) VIEW=$(1) SDC_FILE=$(VIEWS)/timing/$(PARTITION).func.sdc \
	$(PNR) -exit flow/views.tcl > $(BUILD)/$(PARTITION)/logs/views_$(1).log 2>&1 || \
	{ tail -20 $(BUILD)/$(PARTITION)/logs/views_$(1).log; exit 1; }

$(foreach level,$(LAYOUT_LEVELS),$(eval layout-$(level): $(BUILD)/$(level)/finish.odb pictures-$(level)))

# PICTURES
# Drawn by the open tools from the placed and the final DEF; they need no display.
$(BUILD)/%/pictures/detail_place.png: $(BUILD)/%/detail_place.odb flow/pictures.tcl
	$(call layout_env,$*) PICTURE_STAGE=detail_place QT_QPA_PLATFORM=offscreen \
		$(OPENROAD) -exit flow/pictures.tcl > $(BUILD)/$*/logs/pictures.log 2>&1

$(BUILD)/%/pictures/final.png: $(BUILD)/%/finish.odb flow/pictures.tcl
	$(call layout_env,$*) PICTURE_STAGE=final QT_QPA_PLATFORM=offscreen \
		$(OPENROAD) -exit flow/pictures.tcl > $(BUILD)/$*/logs/pictures_final.log 2>&1

$(foreach level,$(LAYOUT_LEVELS),$(eval pictures-$(level): $(BUILD)/$(level)/pictures/detail_place.png \
	$(BUILD)/$(level)/pictures/final.png))

# STRIP
# The partition width in flow/rrc_group.cfg.tcl comes from this derivation.
strip: $(BUILD)/strip.txt

$(BUILD)/strip.txt: $(foreach level,$(LAYOUT_LEVELS),$(BUILD)/$(level)/synth/netlist.v) flow/strip.py
	python3 flow/strip.py --group $(BUILD)/rrc_group/synth/netlist.v --top $(BUILD)/rrc_top/synth/netlist.v \
		--lef $(LAYOUT_CELL_LEF) $(wildcard $(foreach macro,2P_512x32 1P_512x64 1P_256x32,$(SRAM_DIR)/lef/RM_IHPSG13_$(macro)_c2_bm_bist.lef)) \
		> $@.new && mv $@.new $@ && cat $@

# NORTH PIN ORDER
# The rx pins of the final top layout in head-group order, a table for chip integration
north-pins: doc/north_pins.rst

doc/north_pins.rst: $(BUILD)/rrc_top/final.def flow/north_pins.tcl
	$(call layout_env,rrc_top) NORTH_PINS=$@ $(PNR) -exit flow/north_pins.tcl > $(BUILD)/rrc_top/logs/north_pins.log 2>&1 || \
		{ tail -20 $(BUILD)/rrc_top/logs/north_pins.log; exit 1; }

# FLOORPLAN AND SCAN CHECK
# Holds the latest placed DEF of a level, or CHECK_DEF, to the floorplan and scan targets.
CHECK_STAGE ?= $(EQ_STAGE)

# $(call check_floorplan,LEVEL)
define check_floorplan
check-floorplan-$(1): $(BUILD)/$(1)/$(CHECK_STAGE).odb flow/check_floorplan.tcl
	@$$(call layout_env,$(1)) CHECK_DEF=$$(or $$(CHECK_DEF),$(BUILD)/$(1)/$(CHECK_STAGE).def) \
		$(PNR) -exit flow/check_floorplan.tcl > $(BUILD)/$(1)/logs/check_floorplan.log 2>&1; \
		status=$$$$?; grep -E '^(FAIL|checking|utilization|strip|scan chain|floorplan and scan)' \
		$(BUILD)/$(1)/logs/check_floorplan.log; exit $$$$status
endef

$(foreach level,$(LAYOUT_LEVELS),$(eval $(call check_floorplan,$(level))))

# README PICTURE
# The committed picture of the top is the final picture, scaled to 1200 pixels.
runs/rrc_top_layout.png: $(BUILD)/rrc_top/pictures/final.png
	convert $< -resize 1200x $@
