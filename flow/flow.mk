# Layout stages of bf_part and bf_top

$(if $(PNR),,$(error PNR is not set: the tool layer in tools/ defines how a stage script runs))

LAYOUT_THREADS ?= 8

NETLIST_bf_part ?= $(BUILD)/bf_part/synth.v
NETLIST_bf_top ?= $(BUILD)/bf_top/synth.v
SDC_bf_part ?= constraints/bf_part_func.sdc
SDC_bf_top ?= constraints/bf_top_func.sdc

# The top reads the partition as a block: its abstract and a timing view at each corner
BLOCK_VIEWS ?= $(BUILD)/bf_part/views
VIEW_CORNERS := slow typ fast
BLOCK_FILES_bf_part :=
BLOCK_FILES_bf_top := $(BLOCK_VIEWS)/bf_part.lef $(foreach corner,$(VIEW_CORNERS),$(BLOCK_VIEWS)/bf_part_$(corner).lib)

# Pins that the latest release added, which the top places apart from the earlier ones
ADDED_PINS_bf_part :=
ADDED_PINS_bf_top := flow/abstracts/bf_top_1.3_added.txt

# Stage script first, then the other inputs of the stage
INPUTS_1_floorplan = flow/floorplan.tcl flow/$(1)/macros.tcl flow/$(1)/pins.tcl $(ADDED_PINS_$(1)) $(NETLIST_$(1)) $(BLOCK_FILES_$(1))
INPUTS_2_scan = flow/scan_swap.tcl
INPUTS_3_grid = flow/grid.tcl flow/$(1)/grid.tcl
INPUTS_4_global = flow/global_place.tcl
INPUTS_5_stitch = flow/scan_stitch.tcl flow/scan_trace.tcl rtl/bf_pkg.sv
INPUTS_6_place = flow/place.tcl flow/spares.tcl
INPUTS_7_cts = flow/cts.tcl flow/trunk.tcl flow/$(1)/trunk.tcl flow/sram_taps.tcl flow/report.tcl

# CLOCK_SKEW=none builds the tree without the SRAM taps, as the records' base layout
CLOCK_SKEW ?=
export CLOCK_SKEW
STAGE_VARS_7_cts = $(if $(CLOCK_SKEW),CLOCK_SKEW=$(CLOCK_SKEW))
INPUTS_8_groute = flow/groute.tcl flow/route_layers.tcl flow/report.tcl $(wildcard flow/$(1)/diodes.tcl)
INPUTS_7_trunk = flow/trunk_route.tcl flow/trunk.tcl flow/route_layers.tcl
INPUTS_9_route = flow/route.tcl flow/trunk.tcl $(BUILD)/$(1)/7_trunk.wires
INPUTS_10_finish = flow/finish.tcl flow/report.tcl
INPUTS_11_eco = flow/eco.tcl flow/report.tcl $(wildcard eco/$(1).tcl)

# List the spares of a routed level by group and kind, and fail on a spare that is not tied, fixed and kept
SPARE_STAGE ?= 11_eco
define spare_rule
.PHONY: spares-$(1)
spares-$(1): $(BUILD)/$(1)/$$(SPARE_STAGE).odb flow/spare_list.tcl flow/spares.tcl
	set -o pipefail; LEVEL=$(1) SPARE_DB=$(BUILD)/$(1)/$$(SPARE_STAGE).odb BLOCK_VIEWS=$(BLOCK_VIEWS) \
	  $$(PNR) flow/spare_list.tcl 2>&1 | tee $(BUILD)/$(1)/spares_$$(SPARE_STAGE).txt
endef
$(foreach level,bf_part bf_top,$(eval $(call spare_rule,$(level))))

.PHONY: layout place-part place-top route-part gds-part route-top gds-top views-part part-views floorplan-check floorplan-check-bf_part floorplan-check-bf_top layout-images FORCE

layout: place-part place-top
place-part: $(BUILD)/bf_part/6_place.odb
place-top: $(BUILD)/bf_top/6_place.odb
route-part: $(BUILD)/bf_part/final.def
gds-part: $(BUILD)/bf_part/final.gds
route-top: $(BUILD)/bf_top/final.def
gds-top: $(BUILD)/bf_top/final.gds

# Each stage keeps a sum of its inputs and of the sum before it. The sum file is rewritten only when that
# content changes, so a fresh checkout or a touched file redoes nothing.
define stage_rules
$(BUILD)/$(1)/$(2).sum: $(call INPUTS_$(2),$(1)) flow/libs.tcl flow/$(1)/settings.tcl $(SDC_$(1)) constraints/$(1).tcl design.json $(3) FORCE
	@mkdir -p $$(@D)
	@{ sha256sum $$(filter-out FORCE,$$^); $(if $(STAGE_VARS_$(2)),echo "$(STAGE_VARS_$(2))";) } | sha256sum > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "layout: $(1) $(2) has new inputs"; fi

$(BUILD)/$(1)/$(2).odb: THREADS = $(LAYOUT_THREADS)
$(BUILD)/$(1)/$(2).odb: $(BUILD)/$(1)/$(2).sum $(4)
	@echo "layout: $(1) $(2)"
	set -o pipefail; LEVEL=$(1) BUILD_DIR=$(BUILD)/$(1) NETLIST=$(NETLIST_$(1)) SDC=$(SDC_$(1)) \
	  BLOCK_VIEWS=$(BLOCK_VIEWS) $$(PNR) $(firstword $(call INPUTS_$(2),$(1))) 2>&1 | tee $(BUILD)/$(1)/$(2).log
endef

$(foreach level,bf_part bf_top,$(eval $(call stage_rules,$(level),1_floorplan,,)))
$(foreach level,bf_part bf_top,$(foreach pair,2_scan:1_floorplan 3_grid:2_scan 4_global:3_grid 5_stitch:4_global 6_place:5_stitch 7_cts:6_place 8_groute:7_cts 7_trunk:7_cts 9_route:8_groute 10_finish:9_route 11_eco:10_finish,\
  $(eval $(call stage_rules,$(level),$(word 1,$(subst :, ,$(pair))),$(BUILD)/$(level)/$(word 2,$(subst :, ,$(pair))).sum,$(BUILD)/$(level)/$(word 2,$(subst :, ,$(pair))).odb))))

# The clock trunk's routes, which the route stage reads
$(BUILD)/%/7_trunk.wires: $(BUILD)/%/7_trunk.odb
	@test -f $@

# The final layout, netlists and parasitics come from the ECO stage, which runs even when it changes nothing
$(BUILD)/%/final.def $(BUILD)/%/11_eco.v $(BUILD)/%/11_eco.spef: $(BUILD)/%/11_eco.odb
	@test -f $@

# Stream the routed level with the kit's cell and macro layouts, and the partition's own at the top
PLATFORM_DIR := $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_DIR := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
STREAM_LEFS_bf_part := $(PLATFORM_DIR)/lef/RM_IHPSG13_1P_256x64_c2_bm_bist.lef
STREAM_GDS_bf_part := $(SRAM_DIR)/gds/RM_IHPSG13_1P_256x64_c2_bm_bist.gds
STREAM_LEFS_bf_top := $(PLATFORM_DIR)/lef/RM_IHPSG13_1P_256x48_c2_bm_bist.lef $(BLOCK_VIEWS)/bf_part.lef
STREAM_GDS_bf_top := $(SRAM_DIR)/gds/RM_IHPSG13_1P_256x48_c2_bm_bist.gds $(BUILD)/bf_part/final.gds

define stream_rule
$(BUILD)/$(1)/final.gds: $(BUILD)/$(1)/final.def flow/stream.py $(STREAM_LEFS_$(1)) $(STREAM_GDS_$(1))
	set -o pipefail; klayout -zz -r flow/stream.py -rd def_file=$$< -rd gds_file=$$@ \
	  -rd lef_files="$(STREAM_LEFS_$(1))" -rd gds_files="$(STREAM_GDS_$(1))" 2>&1 | tee $(BUILD)/$(1)/stream.log
endef
$(foreach level,bf_part bf_top,$(eval $(call stream_rule,$(level))))

# Partition views for the top, from the final partition. Each timing view is written in a session with its
# corner alone, because with several loaded every view takes the slow corner's clock to output.
views-part part-views: $(BLOCK_FILES_bf_top)

$(BLOCK_VIEWS)/bf_part.lef: THREADS = $(LAYOUT_THREADS)
$(BLOCK_VIEWS)/bf_part.lef: $(BUILD)/bf_part/11_eco.odb flow/abstract.tcl
	@mkdir -p $(@D)
	set -o pipefail; LEVEL=bf_part BUILD_DIR=$(BUILD)/bf_part BLOCK_VIEWS=$(BLOCK_VIEWS) \
	  $(PNR) flow/abstract.tcl 2>&1 | tee $(BUILD)/bf_part/abstract.log

$(BLOCK_VIEWS)/bf_part_%.lib: THREADS = $(LAYOUT_THREADS)
$(BLOCK_VIEWS)/bf_part_%.lib: $(BUILD)/bf_part/11_eco.odb $(BUILD)/bf_part/11_eco.spef flow/views.tcl $(SDC_bf_part) constraints/bf_part.tcl design.json
	@mkdir -p $(@D)
	set -o pipefail; LEVEL=bf_part BUILD_DIR=$(BUILD)/bf_part SDC=$(SDC_bf_part) BLOCK_VIEWS=$(BLOCK_VIEWS) CORNERS=$* \
	  $(PNR) flow/views.tcl 2>&1 | tee $(BUILD)/bf_part/views_$*.log

# Hold the routed levels to the floorplan and scan targets
define check_rule
floorplan-check-$(1): $(BUILD)/$(1)/11_eco.odb flow/check_floorplan.tcl
	set -o pipefail; LEVEL=$(1) BUILD_DIR=$(BUILD)/$(1) SDC=$(SDC_$(1)) BLOCK_VIEWS=$(BLOCK_VIEWS) CHECK_STAGE=11_eco \
	  $$(PNR) flow/check_floorplan.tcl 2>&1 | tee $(BUILD)/$(1)/check_floorplan.log
endef
$(foreach level,bf_part bf_top,$(eval $(call check_rule,$(level))))
floorplan-check: floorplan-check-bf_part floorplan-check-bf_top

# Pictures of the placed levels and the routed partition
IMAGE_RESOLUTION_bf_part := 2.0
IMAGE_RESOLUTION_bf_top := 3.0
IMAGE = QT_QPA_PLATFORM=offscreen openroad -no_splash -threads $(LAYOUT_THREADS) -exit flow/image.tcl
layout-images: runs/bf_part_placed.png runs/bf_top_placed.png runs/bf_part_routed.png
runs/%_placed.png: $(BUILD)/%/6_place.odb flow/image.tcl
	LEVEL=$* BLOCK_VIEWS=$(BLOCK_VIEWS) IMAGE_DEF=$(BUILD)/$*/6_place.def IMAGE_PNG=$@ \
	  IMAGE_RESOLUTION=$(IMAGE_RESOLUTION_$*) $(IMAGE)
runs/%_routed.png: $(BUILD)/%/final.def flow/image.tcl
	LEVEL=$* BLOCK_VIEWS=$(BLOCK_VIEWS) IMAGE_DEF=$< IMAGE_PNG=$@ \
	  IMAGE_RESOLUTION=$(IMAGE_RESOLUTION_$*) $(IMAGE)

# Pictures of a release's routed levels, spares marked: free ones in white, the ECO's in yellow (flow/image_marks.py).
# A small top goes in the README. A release with an ECO adds a close view of the ECO's cells, 60 um round them.
IMAGE_PYTHON ?= python3
IMAGE_WORK := $(BUILD)/images
RELEASE_IMAGES := runs/release_$(RELEASE)_part.png runs/release_$(RELEASE)_top.png runs/release_$(RELEASE)_small.png \
  $(if $(ECO_NAME),runs/release_$(RELEASE)_eco.png)
.PHONY: release-images
release-images: $(RELEASE_IMAGES)
define release_image_rule
runs/release_$$(RELEASE)_$(1).png: $(2) flow/image.tcl flow/image_marks.py
	mkdir -p $$(IMAGE_WORK)
	LEVEL=$(3) BLOCK_VIEWS=$$(BLOCK_VIEWS) IMAGE_DEF=$(2) IMAGE_PNG=$$(IMAGE_WORK)/$(1).png \
	  IMAGE_MARKS=$$(IMAGE_WORK)/$(1).marks IMAGE_AREA=$(5) IMAGE_RESOLUTION=$(4) $$(IMAGE)
	$$(IMAGE_PYTHON) flow/image_marks.py $$(IMAGE_WORK)/$(1).png $$(IMAGE_WORK)/$(1).marks $(4) $$@
endef
$(eval $(call release_image_rule,part,$(BUILD)/bf_part/final.def,bf_part,2.0,))
$(eval $(call release_image_rule,top,$(TOP_DIR)/final.def,bf_top,3.0,))
$(eval $(call release_image_rule,eco,$(TOP_DIR)/final.def,bf_top,0.25,used:60))
$(eval $(call release_image_rule,small,$(TOP_DIR)/final.def,bf_top,5.6,))

# Power of a stage's clock tree under the workload. The activity is an input: CLOCK_POWER_ACTIVITY_<level>
# names the activity file of a sign-off power run, so that builds compared at the tree stage share one. It
# defaults to the level's last sign-off run in this build.
CLOCK_POWER_STAGE ?= 7_cts
CLOCK_POWER_ACTIVITY_bf_part ?= $(BUILD)/signoff/bf_part/activity/activity.tcl
CLOCK_POWER_ACTIVITY_bf_top ?= $(BUILD)/signoff/$(TOP_CONFIG)/activity/activity.tcl
define clock_power_rule
.PHONY: clock-power-$(1)
clock-power-$(1):
	@test -s $$(CLOCK_POWER_ACTIVITY_$(1)) || { echo "clock-power: FAIL, no activity file $$(CLOCK_POWER_ACTIVITY_$(1))"; exit 1; }
	@echo "clock-power: $(1) at $$(CLOCK_POWER_STAGE) with the activity of $$(CLOCK_POWER_ACTIVITY_$(1))"
	set -o pipefail; LEVEL=$(1) BUILD_DIR=$(BUILD)/$(1) SDC=$(SDC_$(1)) BLOCK_VIEWS=$(BLOCK_VIEWS) \
	  STAGE=$$(CLOCK_POWER_STAGE) CORNERS=slow ACTIVITY=$$(CLOCK_POWER_ACTIVITY_$(1)) \
	  $$(PNR) flow/clock_power.tcl 2>&1 | tee $(BUILD)/$(1)/clock_power_$$(CLOCK_POWER_STAGE).log
endef
$(foreach level,bf_part bf_top,$(eval $(call clock_power_rule,$(level))))
