# Flat timing and static IR drop of the routed levels

FINAL_STAGE ?= 11_eco
CHECK_BUILD := $(BUILD)/checks

.PHONY: flat-timing flat-timing-slow flat-timing-fast ir-drop

# Flat timing: both netlists linked, each level's parasitics, one session a corner
FLAT_INPUTS := $(TOP_DIR)/$(TOP_STAGE).v $(BUILD)/bf_part/$(FINAL_STAGE).v \
	$(TOP_DIR)/$(TOP_STAGE).spef $(BUILD)/bf_part/$(FINAL_STAGE).spef

flat-timing: flat-timing-slow flat-timing-fast
	@echo "flat-timing: PASS at the slow and fast corners"

flat-timing-slow flat-timing-fast: THREADS = $(LAYOUT_THREADS)
flat-timing-slow flat-timing-fast: flat-timing-%: flow/flat_timing.tcl flow/libs.tcl $(SDC_bf_top)
	@mkdir -p $(CHECK_BUILD)
	@for file in $(FLAT_INPUTS); do \
	  if [ ! -s $$file ]; then echo "flat-timing: FAIL, $$file is missing or empty"; exit 1; fi; \
	done
	@echo "flat-timing: $* corner"
	@set -o pipefail; CORNER=$* SDC=$(SDC_bf_top) FLAT_DIR=$(CHECK_BUILD) \
	  TOP_NETLIST=$(word 1,$(FLAT_INPUTS)) PART_NETLIST=$(word 2,$(FLAT_INPUTS)) \
	  TOP_SPEF=$(word 3,$(FLAT_INPUTS)) PART_SPEF=$(word 4,$(FLAT_INPUTS)) \
	  $(PNR) flow/flat_timing.tcl 2>&1 | tee $(CHECK_BUILD)/flat_$*.log; status=$$?; \
	  grep -q "^flat: PASS" $(CHECK_BUILD)/flat_$*.log || status=1; \
	  if [ $$status -ne 0 ]; then echo "flat-timing: FAIL at the $* corner, see $(CHECK_BUILD)/flat_$*.log"; exit 1; fi

# Static IR drop at 1.25 times full-imaging power. Each level's power comes from the workload's instance
# table of its sign-off run, which must exist. Set IR_POWER_TABLE_<level> empty to take the timer's default
# activity instead, as an estimate.
IR_SCALE ?= 1.25
IR_SUPPLY ?= 1.08
# 2 % of the slow corner supply, which is the base sign-off takes for its percentage
IR_LIMIT_MV ?= 21.6
IR_NETS_bf_part := VDD_SA
IR_NETS_bf_top := VDD VDD_SA
IR_POWER_TABLE_bf_part ?= $(BUILD)/signoff/bf_part/power/instances.tsv
IR_POWER_TABLE_bf_top ?= $(BUILD)/signoff/$(TOP_CONFIG)/power/instances.tsv
IR_DIR_bf_part := $(BUILD)/bf_part
IR_STAGE_bf_part := $(FINAL_STAGE)
IR_DIR_bf_top := $(TOP_DIR)
IR_STAGE_bf_top := $(TOP_STAGE)

$(BUILD)/signoff/%/power/instances.tsv:
	@echo "ir-drop: FAIL, $@ is missing; run the power check of the $* sign-off, or set IR_POWER_TABLE_$* empty"
	@exit 1

define ir_rule
$(CHECK_BUILD)/ir/$(1).result: THREADS = $(LAYOUT_THREADS)
$(CHECK_BUILD)/ir/$(1).result: flow/ir_drop.tcl flow/libs.tcl flow/$(1)/settings.tcl $(IR_DIR_$(1))/$(IR_STAGE_$(1)).odb \
    $(IR_DIR_$(1))/$(IR_STAGE_$(1)).spef $(IR_POWER_TABLE_$(1)) $(2)
	@mkdir -p $$(@D)
	@echo "ir-drop: $(1)"
	@rm -f $$@
	set -o pipefail; LEVEL=$(1) BUILD_DIR=$(IR_DIR_$(1)) SDC=$(SDC_$(1)) BLOCK_VIEWS=$(BLOCK_VIEWS) CORNERS=slow \
	  IR_STAGE=$(IR_STAGE_$(1)) IR_SPEF=$(IR_DIR_$(1))/$(IR_STAGE_$(1)).spef IR_DIR=$$(@D) IR_SCALE=$(IR_SCALE) \
	  IR_SUPPLY=$(IR_SUPPLY) IR_NETS="$(IR_NETS_$(1))" IR_POWER_TABLE="$(IR_POWER_TABLE_$(1))" \
	  IR_BLOCK_RESULT=$(2) $$(PNR) flow/ir_drop.tcl 2>&1 | tee $$(@D)/$(1).log
	@test -s $$@ || { echo "ir-drop: FAIL, $(1) gave no figures, see $$(@D)/$(1).log"; exit 1; }
endef
$(eval $(call ir_rule,bf_part,))
$(eval $(call ir_rule,bf_top,$(CHECK_BUILD)/ir/bf_part.result))

ir-drop: $(CHECK_BUILD)/ir/bf_top.result $(CHECK_BUILD)/ir/bf_part.result flow/ir_summary.tcl
	tclsh flow/ir_summary.tcl $(CHECK_BUILD)/ir/bf_top.result $(CHECK_BUILD)/ir/bf_part.result $(IR_LIMIT_MV)

# The same at 1.25 times the power of full imaging with glitches: the instance tables of the annotated glitch
# run's window (make glitch-power), with the partition copy that draws the most
.PHONY: ir-drop-imaging
ir-drop-imaging:
	@for file in $(BUILD)/glitch/power_annotated_top.tsv $(BUILD)/glitch/power_annotated_u_part0.tsv; do \
	  if [ ! -s $$file ]; then echo "ir-drop-imaging: FAIL, $$file is missing; run make glitch-power first"; exit 1; fi; \
	done
	@part=$$(for copy in 0 1 2 3; do \
	  awk -F'\t' -v copy=$$copy 'NR > 1 { total += $$6 } END { printf "%.9f u_part%d\n", total, copy }' \
	    $(BUILD)/glitch/power_annotated_u_part$$copy.tsv; done | sort -g | tail -1 | cut -d' ' -f2); \
	echo "ir-drop-imaging: partition power from $$part, the copy that draws the most"; \
	$(MAKE) ir-drop CHECK_BUILD=$(CHECK_BUILD)/imaging IR_POWER_TABLE_bf_top=$(BUILD)/glitch/power_annotated_top.tsv \
	  IR_POWER_TABLE_bf_part=$(BUILD)/glitch/power_annotated_$$part.tsv

# Router DRC and final slack of each routed level, failing on a miss that signoff/pending does not list
.PHONY: route-check-bf_part route-check-bf_top
route-check-bf_part route-check-bf_top: route-check-%: $(BUILD)/%/11_eco.odb flow/route_check.py signoff/pending
	@echo "route-check: $* from $(BUILD)/$*"
	@python3 flow/route_check.py --level $* --build $(BUILD)/$*

# The same for the spare ECO of the top, whose misses are listed under the top's keys
.PHONY: route-check-eco
route-check-eco: $(ECO_DIR)/12_eco.odb flow/route_check.py signoff/pending
	@echo "route-check: bf_top ECO from $(ECO_DIR)"
	@python3 flow/route_check.py --level bf_top --build $(ECO_DIR) --stage 12_eco

# Power of both sign-off runs by unit, cell class and register bank, from the workload's instance tables.
# POWER_ARGS takes the script's options, such as --banks 10 for a short form.
POWER_LEFS := $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(PLATFORM_DIR)/lef/RM_IHPSG13_1P_256x64_c2_bm_bist.lef \
	$(PLATFORM_DIR)/lef/RM_IHPSG13_1P_256x48_c2_bm_bist.lef $(BLOCK_VIEWS)/bf_part.lef
POWER_OUTPUT ?= $(BUILD)/power/breakdown.txt
POWER_ARGS ?=

.PHONY: power-breakdown
power-breakdown: flow/power_breakdown.py
	@echo "power-breakdown: bf_part and bf_top from $(BUILD)/signoff/bf_part and $(BUILD)/signoff/$(TOP_CONFIG)"
	@python3 flow/power_breakdown.py $(foreach lef,$(POWER_LEFS),--lef $(lef)) \
	  --level bf_part $(BUILD)/signoff/bf_part $(BUILD)/bf_part/final.def \
	  --level bf_top $(BUILD)/signoff/$(TOP_CONFIG) $(TOP_DIR)/final.def \
	  --output $(POWER_OUTPUT) $(POWER_ARGS)

# SRAM read and input paths of each routed level against its clock skew plan, on the flow's extraction
.PHONY: sram-paths
sram-paths: THREADS = $(LAYOUT_THREADS)
sram-paths: flow/sram_paths.tcl flow/libs.tcl
	@mkdir -p $(CHECK_BUILD)
	@set -o pipefail; for level in bf_part bf_top; do for corner in slow fast; do \
	  LEVEL=$$level BUILD_DIR=$(BUILD)/$$level SDC=constraints/$${level}_func.sdc BLOCK_VIEWS=$(BLOCK_VIEWS) STAGE=$(FINAL_STAGE) \
	    CORNERS=$$corner $(PNR) flow/sram_paths.tcl 2>&1 | tee $(CHECK_BUILD)/sram_paths_$${level}_$$corner.log \
	    | grep '^sram-paths:'; \
	  grep -q '^sram-paths: done' $(CHECK_BUILD)/sram_paths_$${level}_$$corner.log \
	    || { echo "sram-paths: FAIL, $$level at the $$corner corner, see $(CHECK_BUILD)/sram_paths_$${level}_$$corner.log"; exit 1; }; \
	done; done

# Late clock arrival at every register, SRAM and partition clock pin of each routed level, at the slow corner
.PHONY: clock-arrivals latency-histogram
clock-arrivals: THREADS = $(LAYOUT_THREADS)
clock-arrivals: flow/clock_arrivals.tcl flow/libs.tcl
	@mkdir -p $(CHECK_BUILD)
	@set -o pipefail; for level in bf_part bf_top; do \
	  LEVEL=$$level BUILD_DIR=$(BUILD)/$$level SDC=constraints/$${level}_func.sdc BLOCK_VIEWS=$(BLOCK_VIEWS) \
	    STAGE=$(FINAL_STAGE) CORNERS=slow ARRIVALS=$(CHECK_BUILD)/arrivals_$$level.txt \
	    $(PNR) flow/clock_arrivals.tcl 2>&1 | tee $(CHECK_BUILD)/clock_arrivals_$$level.log | grep '^clock-arrivals:'; \
	done

# Histogram of the top's clock latency against another build's arrivals (LATENCY_REFERENCE, a file that
# make clock-arrivals wrote there), as SVG
LATENCY_REFERENCE ?=
LATENCY_REFERENCE_LABEL ?= reference
latency-histogram: flow/latency_histogram.py
	@test -n "$(LATENCY_REFERENCE)" || { echo "latency-histogram: FAIL, set LATENCY_REFERENCE to the other build's arrivals"; exit 1; }
	python3 flow/latency_histogram.py "$(LATENCY_REFERENCE_LABEL)=$(LATENCY_REFERENCE)" \
	  "release $(RELEASE)=$(CHECK_BUILD)/arrivals_bf_top.txt" --title "bf_top clock latency" \
	  --output runs/clock_latency_$(RELEASE).svg

# Clock trunk of each routed level: every trunk net carries the trunk's rule on its layers (flow/trunk_check.py).
# The rule is twice the width (0.2 um) and twice the spacing (0.21 um) of Metal3 to Metal5.
TRUNK_DEF_bf_part := $(BUILD)/bf_part/final.def
TRUNK_DEF_bf_top := $(TOP_DIR)/final.def
TRUNK_ARGS := --port clk --rule bf_trunk --layers Metal3 Metal4 Metal5 --width 0.4 --spacing 0.42 --stub 5.0
.PHONY: trunk-check trunk-check-bf_part trunk-check-bf_top trunk-window trunk-compare
trunk-check: trunk-check-bf_part trunk-check-bf_top
trunk-check-bf_part trunk-check-bf_top: trunk-check-%: flow/trunk_check.py
	python3 flow/trunk_check.py --def $(TRUNK_DEF_$*) $(TRUNK_ARGS)

# Flat timing at the edges of the window of partition insertion delay that the top's trunk accepts with its
# adjustment cell as built: the shifts, in ns at the slow corner, from the partition's own insertion delay
TRUNK_WINDOW ?= -0.15 0.30
trunk-window: THREADS = $(LAYOUT_THREADS)
trunk-window: flow/flat_timing.tcl flow/libs.tcl $(SDC_bf_top)
	@for file in $(FLAT_INPUTS); do \
	  if [ ! -s $$file ]; then echo "trunk-window: FAIL, $$file is missing or empty"; exit 1; fi; \
	done
	@for shift in $(TRUNK_WINDOW); do for corner in slow fast; do \
	  folder=$(CHECK_BUILD)/trunk_window/$$shift; mkdir -p $$folder; \
	  echo "trunk-window: partition insertion delay $$shift ns from its own, $$corner corner"; \
	  FLAT_ADJUST_SHIFT=$$shift CORNER=$$corner SDC=$(SDC_bf_top) FLAT_DIR=$$folder BLOCK_VIEWS=$(BLOCK_VIEWS) \
	    TOP_NETLIST=$(word 1,$(FLAT_INPUTS)) PART_NETLIST=$(word 2,$(FLAT_INPUTS)) \
	    TOP_SPEF=$(word 3,$(FLAT_INPUTS)) PART_SPEF=$(word 4,$(FLAT_INPUTS)) \
	    $(PNR) flow/flat_timing.tcl > $$folder/flat_$$corner.log 2>&1; \
	  grep -h "^flat: .*\(moved\|shift\|boundary\|WNS\)" $$folder/flat_$$corner.log; \
	  grep -q "^flat: PASS" $$folder/flat_$$corner.log || { echo "trunk-window: FAIL at $$shift ns, $$corner corner, see $$folder/flat_$$corner.log"; exit 1; }; \
	done; done
	@echo "trunk-window: PASS at $(TRUNK_WINDOW) ns from the partition's insertion delay"

# Compare the top's trunk of two routed builds, apart from the adjustment point: TRUNK_OTHER names the other
# build's final DEF
TRUNK_OTHER ?=
trunk-compare: flow/trunk_compare.py flow/trunk_check.py
	@test -n "$(TRUNK_OTHER)" || { echo "trunk-compare: FAIL, TRUNK_OTHER names no DEF"; exit 1; }
	python3 flow/trunk_compare.py --port clk --except trunk_adjust $(TRUNK_DEF_bf_top) $(TRUNK_OTHER)

# Pictures of each level's clock trunk from its final DEF, as SVG (flow/trunk_image.py)
.PHONY: trunk-images
trunk-images: flow/trunk_image.py flow/trunk_check.py
	python3 flow/trunk_image.py --def $(TRUNK_DEF_bf_part) --port clk \
	  --lef $(PLATFORM_DIR)/lef/RM_IHPSG13_1P_256x64_c2_bm_bist.lef \
	  --title "bf_part clock trunk, release $(RELEASE)" --output runs/trunk_bf_part_$(RELEASE).svg
	python3 flow/trunk_image.py --def $(TRUNK_DEF_bf_top) --port clk \
	  --lef $(PLATFORM_DIR)/lef/RM_IHPSG13_1P_256x48_c2_bm_bist.lef --lef $(BLOCK_VIEWS)/bf_part.lef \
	  --title "bf_top clock trunk, release $(RELEASE)" --output runs/trunk_bf_top_$(RELEASE).svg
