# Hand-off set of the routed block

HANDOFF := $(BUILD)/handoff
HANDOFF_WORK := $(BUILD)/handoff_work
HANDOFF_MODES_bf_top := func sa_off shift
HANDOFF_MODES_bf_part := func shift

HANDOFF_FILES := bf_top.gds bf_top.lef bf_top.v bf_top.spef \
	$(foreach mode,$(HANDOFF_MODES_bf_top),bf_top_$(mode).sdc $(foreach corner,$(VIEW_CORNERS),bf_top_$(mode)_$(corner).lib)) \
	bf_part.gds bf_part.lef bf_part.v bf_part.spef $(foreach corner,$(VIEW_CORNERS),bf_part_$(corner).lib) \
	$(foreach mode,$(HANDOFF_MODES_bf_part),bf_part_$(mode).sdc) \
	bf.upf bf_top.upf integration.rst

.PHONY: handoff

# The manifest is written on every call, and the call fails while any file is missing or empty
handoff: $(addprefix $(HANDOFF)/,$(HANDOFF_FILES)) flow/handoff_manifest.tcl
	tclsh flow/handoff_manifest.tcl $(HANDOFF) $(HANDOFF_FILES)

# A view session must leave a file with content
HANDOFF_WRITTEN = @test -s $@ || { echo "handoff: FAIL, $@ is missing or empty"; rm -f $@; exit 1; }

# Final layout of each level: the top's is the one that TOP_DIR and TOP_STAGE name
FINAL_DIR_bf_part := $(BUILD)/bf_part
FINAL_STAGE_bf_part := 11_eco
FINAL_DIR_bf_top := $(TOP_DIR)
FINAL_STAGE_bf_top := $(TOP_STAGE)

# Copy the finished layouts, netlists, parasitics and partition views
define copy_rule
$(HANDOFF)/$(1): $(2)
	@mkdir -p $$(@D)
	cp $$< $$@
endef
$(eval $(call copy_rule,bf_top.gds,$(TOP_DIR)/final.gds))
$(eval $(call copy_rule,bf_top.v,$(TOP_DIR)/$(TOP_STAGE).v))
$(eval $(call copy_rule,bf_top.spef,$(TOP_DIR)/$(TOP_STAGE).spef))
$(eval $(call copy_rule,bf_part.gds,$(BUILD)/bf_part/final.gds))
$(eval $(call copy_rule,bf_part.lef,$(BLOCK_VIEWS)/bf_part.lef))
$(eval $(call copy_rule,bf_part.v,$(BUILD)/bf_part/11_eco.v))
$(eval $(call copy_rule,bf_part.spef,$(BUILD)/bf_part/11_eco.spef))
$(foreach corner,$(VIEW_CORNERS),$(eval $(call copy_rule,bf_part_$(corner).lib,$(BLOCK_VIEWS)/bf_part_$(corner).lib)))
$(eval $(call copy_rule,bf.upf,constraints/bf.upf))
$(eval $(call copy_rule,integration.rst,doc/integration.rst))

# The top's abstract, timing models and constraints read the partition's views from the hand-off folder,
# because abstract.tcl writes its LEF into the folder of the block views that it reads.
HANDOFF_BLOCK := $(HANDOFF)/bf_part.lef $(foreach corner,$(VIEW_CORNERS),$(HANDOFF)/bf_part_$(corner).lib)

# Top abstract
$(HANDOFF)/bf_top.lef: $(TOP_DIR)/$(TOP_STAGE).odb flow/abstract.tcl $(HANDOFF_BLOCK)
	@mkdir -p $(HANDOFF) $(HANDOFF_WORK)
	@echo "handoff: abstract of bf_top"
	set -o pipefail; LEVEL=bf_top BUILD_DIR=$(TOP_DIR) FINAL_STAGE=$(TOP_STAGE) BLOCK_VIEWS=$(HANDOFF) \
	  $(PNR) flow/abstract.tcl 2>&1 | tee $(HANDOFF_WORK)/bf_top_abstract.log
	$(HANDOFF_WRITTEN)

# Top timing models, one mode and corner a session
define model_rule
$(HANDOFF)/bf_top_$(1)_$(2).lib: $(TOP_DIR)/$(TOP_STAGE).odb $(TOP_DIR)/$(TOP_STAGE).spef flow/handoff_views.tcl \
    constraints/bf_top.tcl constraints/bf_top_$(1).sdc $(HANDOFF_BLOCK)
	@mkdir -p $(HANDOFF) $(HANDOFF_WORK)
	@echo "handoff: timing model of bf_top, $(1) mode, $(2) corner"
	set -o pipefail; LEVEL=bf_top BUILD_DIR=$(TOP_DIR) FINAL_STAGE=$(TOP_STAGE) SDC=constraints/bf_top_$(1).sdc MODE=$(1) CORNERS=$(2) \
	  BLOCK_VIEWS=$(HANDOFF) HANDOFF_DIR=$(HANDOFF) WORK_DIR=$(HANDOFF_WORK) \
	  $$(PNR) flow/handoff_views.tcl 2>&1 | tee $(HANDOFF_WORK)/bf_top_$(1)_$(2).log
	$$(HANDOFF_WRITTEN)
endef
$(foreach mode,$(HANDOFF_MODES_bf_top),$(foreach corner,$(VIEW_CORNERS),$(eval $(call model_rule,$(mode),$(corner)))))

# Power intent of the routed netlist, whose clamp enable has a netlist name of its own
$(HANDOFF)/bf_top.upf: $(TOP_DIR)/$(TOP_STAGE).odb flow/handoff_upf.tcl constraints/bf.upf $(HANDOFF_BLOCK)
	@mkdir -p $(HANDOFF) $(HANDOFF_WORK)
	@echo "handoff: power intent of the routed bf_top"
	set -o pipefail; LEVEL=bf_top BUILD_DIR=$(TOP_DIR) FINAL_STAGE=$(TOP_STAGE) BLOCK_VIEWS=$(HANDOFF) HANDOFF_DIR=$(HANDOFF) \
	  $(PNR) flow/handoff_upf.tcl 2>&1 | tee $(HANDOFF_WORK)/bf_top_upf.log
	$(HANDOFF_WRITTEN)

# Constraints of each level and mode as plain SDC
define sdc_rule
$(HANDOFF)/$(1)_$(2).sdc: $(FINAL_DIR_$(1))/$(FINAL_STAGE_$(1)).odb $(FINAL_DIR_$(1))/$(FINAL_STAGE_$(1)).spef flow/handoff_sdc.tcl \
    constraints/$(1).tcl constraints/$(1)_$(2).sdc $(if $(filter bf_top,$(1)),$(HANDOFF_BLOCK))
	@mkdir -p $(HANDOFF) $(HANDOFF_WORK)
	@echo "handoff: constraints of $(1), $(2) mode"
	set -o pipefail; LEVEL=$(1) BUILD_DIR=$(FINAL_DIR_$(1)) FINAL_STAGE=$(FINAL_STAGE_$(1)) SDC=constraints/$(1)_$(2).sdc MODE=$(2) \
	  BLOCK_VIEWS=$(HANDOFF) HANDOFF_DIR=$(HANDOFF) \
	  $$(PNR) flow/handoff_sdc.tcl 2>&1 | tee $(HANDOFF_WORK)/$(1)_$(2)_sdc.log
	$$(HANDOFF_WRITTEN)
endef
$(foreach level,bf_top bf_part,$(foreach mode,$(HANDOFF_MODES_$(level)),$(eval $(call sdc_rule,$(level),$(mode)))))

# Checks of the hand-off set, each view read by the tool that an integrator would read it with
HANDOFF_CHECK := $(BUILD)/handoff_check
TIMER := openroad -no_splash -threads $(THREADS) -exit
PORT_TOLERANCE := 0.020
HANDOFF_CHECK_ENV = HANDOFF=$(HANDOFF) CHECK_DIR=$(HANDOFF_CHECK)
CHECK_LOG = @mkdir -p $(HANDOFF_CHECK); set -o pipefail;

.PHONY: handoff-check handoff-check-manifest handoff-check-models handoff-check-gds handoff-check-sdc \
	handoff-check-upf handoff-check-ports abstract-check

handoff-check: handoff-check-manifest handoff-check-models handoff-check-gds handoff-check-sdc handoff-check-upf \
    handoff-check-ports abstract-check
	@echo "handoff-check: PASS, every view of $(HANDOFF) read"

handoff-check-manifest: flow/handoff_check_manifest.tcl flow/handoff_files.tcl
	$(CHECK_LOG) $(HANDOFF_CHECK_ENV) tclsh flow/handoff_check_manifest.tcl 2>&1 | tee $(HANDOFF_CHECK)/manifest.log

# Abstract and timing model of each level in a wrapper netlist, one model a session
define check_model_rule
.PHONY: handoff-check-model-$(1)-$(2)
handoff-check-models: handoff-check-model-$(1)-$(2)
handoff-check-model-$(1)-$(2): flow/handoff_check_model.tcl flow/handoff_files.tcl
	$$(CHECK_LOG) $$(HANDOFF_CHECK_ENV) LEVEL=$(3) MODE=$(1) CORNER=$(2) $$(TIMER) flow/handoff_check_model.tcl 2>&1 \
	  | tee $$(HANDOFF_CHECK)/model_$(1)_$(2).log
endef
$(foreach mode,$(HANDOFF_MODES_bf_top),$(foreach corner,$(VIEW_CORNERS),$(eval $(call check_model_rule,$(mode),$(corner),bf_top))))
$(foreach corner,$(VIEW_CORNERS),$(eval $(call check_model_rule,bf_part,$(corner),bf_part)))

# Layouts of both levels in the layout viewer
handoff-check-gds: flow/handoff_check_gds.py
	$(CHECK_LOG) $(HANDOFF_CHECK_ENV) klayout -b -r flow/handoff_check_gds.py 2>&1 | tee $(HANDOFF_CHECK)/gds.log

# Constraints of each level and mode on the routed netlist, with its parasitics
define check_sdc_rule
.PHONY: handoff-check-sdc-$(1)-$(2)
handoff-check-sdc: handoff-check-sdc-$(1)-$(2)
handoff-check-sdc-$(1)-$(2): flow/handoff_check_sdc.tcl flow/handoff_files.tcl
	$$(CHECK_LOG) $$(HANDOFF_CHECK_ENV) LEVEL=$(1) MODE=$(2) $$(TIMER) flow/handoff_check_sdc.tcl 2>&1 \
	  | tee $$(HANDOFF_CHECK)/sdc_$(1)_$(2).log
endef
$(foreach level,bf_top bf_part,$(foreach mode,$(HANDOFF_MODES_$(level)),$(eval $(call check_sdc_rule,$(level),$(mode)))))

# Power intent with the routed top, in the layout tool, which reads more of the UPF than the timer
handoff-check-upf: flow/handoff_check_upf.tcl flow/handoff_files.tcl
	$(CHECK_LOG) $(HANDOFF_CHECK_ENV) $(PNR) flow/handoff_check_upf.tcl 2>&1 | tee $(HANDOFF_CHECK)/upf.log

# Port arcs at the slow corner, from each timing model and from the routed netlist
define check_ports_rule
.PHONY: handoff-ports-$(1)-$(2)
handoff-check-ports: handoff-ports-$(1)-$(2)
handoff-ports-$(1)-$(2): flow/handoff_ports.tcl flow/handoff_files.tcl
	$$(CHECK_LOG) $$(HANDOFF_CHECK_ENV) MODE=$(1) SOURCE=$(2) $$(TIMER) flow/handoff_ports.tcl 2>&1 \
	  | tee $$(HANDOFF_CHECK)/ports_$(1)_$(2).log
endef
$(foreach mode,$(HANDOFF_MODES_bf_top),$(foreach source,model netlist,$(eval $(call check_ports_rule,$(mode),$(source)))))

handoff-check-ports: flow/handoff_port_table.tcl
	$(CHECK_LOG) tclsh flow/handoff_port_table.tcl $(HANDOFF_CHECK) $(PORT_TOLERANCE) $(HANDOFF_MODES_bf_top) 2>&1 \
	  | tee $(HANDOFF_CHECK)/ports.log

# Outline and pins of both abstracts against release 1.3, so that the block stays a drop-in for the chip.
# No pin may be added. Obstructions follow the layout inside and are not compared.
ABSTRACT_REFERENCE_bf_part := flow/abstracts/bf_part_1.3.txt
ABSTRACT_REFERENCE_bf_top := flow/abstracts/bf_top_1.3.txt
ABSTRACT_LEF_bf_part := $(BLOCK_VIEWS)/bf_part.lef
ABSTRACT_LEF_bf_top := $(HANDOFF)/bf_top.lef

define check_abstract_rule
.PHONY: abstract-check-$(1)
abstract-check: abstract-check-$(1)
abstract-check-$(1): flow/abstract_compare.py $$(ABSTRACT_REFERENCE_$(1))
	$$(CHECK_LOG) python3 flow/abstract_compare.py --reference $$(ABSTRACT_REFERENCE_$(1)) \
	  $$(ABSTRACT_LEF_$(1)) 2>&1 | tee $$(HANDOFF_CHECK)/abstract_$(1).log
endef
$(foreach level,bf_part bf_top,$(eval $(call check_abstract_rule,$(level))))

abstract-check:
	@echo "abstract-check: PASS, both abstracts as in release 1.3"
