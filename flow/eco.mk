# Metal-only ECO of the routed top, on its spare cells

# The frozen design keeps its RTL, testbench, model and cases. The change to them is a patch, applied here
# to a copy, from which the new case is generated and the fixed RTL synthesised.
ifeq ($(ECO_NAME),)
.PHONY: eco-src eco-top eco-choose gds-eco spares-eco mask-diff
eco-src eco-top eco-choose gds-eco spares-eco mask-diff:
	@echo "eco: no ECO is named; give ECO_NAME=NAME with eco/bf_top_NAME.patch and eco/bf_top_NAME.eco"
	@exit 1
else
ECO_SOURCE_PATCH := eco/bf_top_$(ECO_NAME).patch
ECO_NETLIST_PATCH ?= eco/bf_top_$(ECO_NAME).eco
ECO_TREE := rtl tb model tests

.PHONY: eco-src eco-top eco-choose gds-eco spares-eco

eco-src: $(ECO_SRC)/patched
$(ECO_SRC)/patched: $(ECO_SOURCE_PATCH) $(shell find $(ECO_TREE) -type f 2>/dev/null)
	@echo "eco: copy of $(ECO_TREE) with $(ECO_SOURCE_PATCH)"
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r $(ECO_TREE) $(ECO_SRC)/
	patch -d $(ECO_SRC) -p1 --no-backup-if-mismatch --fuzz=0 < $(ECO_SOURCE_PATCH)
	cd $(ECO_SRC) && $(MODEL_PYTHON) model/gen_cases.py
	touch $@

# The ECO stage starts from the routed top of this release, which the stages above rebuild
eco-top: $(ECO_FINAL)
$(ECO_DIR)/12_eco.odb $(ECO_FINAL) $(ECO_DIR)/final.def $(ECO_DIR)/12_eco.spef &: $(BUILD)/bf_top/11_eco.odb \
    $(BUILD)/bf_top/11_eco.spef flow/eco_spares.tcl flow/spares.tcl flow/report.tcl $(ECO_NETLIST_PATCH) \
    flow/bf_top/settings.tcl
	@mkdir -p $(ECO_DIR)
	@echo "layout: bf_top 12_eco from $(ECO_NETLIST_PATCH)"
	set -o pipefail; LEVEL=bf_top BUILD_DIR=$(BUILD)/bf_top ECO_DIR=$(ECO_DIR) ECO_PATCH=$(ECO_NETLIST_PATCH) \
	  SDC=$(SDC_bf_top) BLOCK_VIEWS=$(BLOCK_VIEWS) $(PNR) flow/eco_spares.tcl 2>&1 | tee $(ECO_DIR)/12_eco.log
$(ECO_DIR)/12_eco.odb $(ECO_FINAL) $(ECO_DIR)/final.def $(ECO_DIR)/12_eco.spef: THREADS = $(LAYOUT_THREADS)

# Print, for each gate of the patch, the nearest free spare of its kind, to write into the patch
eco-choose: $(BUILD)/bf_top/11_eco.odb
	set -o pipefail; LEVEL=bf_top BUILD_DIR=$(BUILD)/bf_top ECO_DIR=$(ECO_DIR) ECO_PATCH=$(ECO_NETLIST_PATCH) \
	  ECO_CHOOSE=1 SDC=$(SDC_bf_top) BLOCK_VIEWS=$(BLOCK_VIEWS) $(PNR) flow/eco_spares.tcl 2>&1 | grep '^eco:'

# Stream the ECO's layout as the top's
gds-eco: $(ECO_DIR)/final.gds
$(ECO_DIR)/final.gds: $(ECO_DIR)/final.def flow/stream.py $(STREAM_LEFS_bf_top) $(STREAM_GDS_bf_top)
	set -o pipefail; klayout -zz -r flow/stream.py -rd def_file=$< -rd gds_file=$@ \
	  -rd lef_files="$(STREAM_LEFS_bf_top)" -rd gds_files="$(STREAM_GDS_bf_top)" 2>&1 | tee $(ECO_DIR)/stream.log

# The spares after the ECO, with the ones it used
spares-eco: $(ECO_DIR)/12_eco.odb flow/spare_list.tcl flow/spares.tcl
	set -o pipefail; LEVEL=bf_top SPARE_DB=$(ECO_DIR)/12_eco.odb BLOCK_VIEWS=$(BLOCK_VIEWS) \
	  $(PNR) flow/spare_list.tcl 2>&1 | tee $(ECO_DIR)/spares_12_eco.txt

# The masks that the ECO changes: the routed top's GDS against the ECO's, cell by cell (flow/mask_diff.py)
MASK_LAYERS := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp
.PHONY: mask-diff
mask-diff: $(ECO_DIR)/mask_diff.txt
$(ECO_DIR)/mask_diff.txt: $(BUILD)/bf_top/final.gds $(ECO_DIR)/final.gds flow/mask_diff.py
	python3 flow/mask_diff.py --layers $(MASK_LAYERS) $(BUILD)/bf_top/final.gds $(ECO_DIR)/final.gds --report $@
endif
