# Tool commands and rules

SYNTH ?= gatesyn
PNR_EXE ?= laypnr
SIM_EXE ?= poppy
EQCHECK ?= eqcheck

THREADS ?= 4
export THREADS

# Run a layout stage script: $(PNR) SCRIPT
PNR ?= $(PNR_EXE) -threads $(THREADS) -no_splash -exit

# Compile and run a testbench: $(SIM) -f FILES --top TB --seed N
SIM ?= $(SIM_EXE) sim --threads $(THREADS)

KIT_REF := $(PDK_ROOT)/ihp-sg13g2/libs.ref
SLOW_LIBS := $(KIT_REF)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
	$(KIT_REF)/sg13g2_sram/lib/RM_IHPSG13_1P_256x48_c2_bm_bist_slow_1p08V_125C.lib \
	$(KIT_REF)/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib

RTL_SOURCES := rtl/bf_pkg.sv $(filter-out rtl/bf_pkg.sv,$(sort $(wildcard rtl/*.sv)))

# Partition timing view for the top; empty keeps bf_part a box without arcs
PART_LIB ?=
export PART_LIB

.PHONY: synth synth-part synth-top equiv-part equiv-top

synth: synth-part synth-top
synth-part: $(BUILD)/bf_part/synth.v
synth-top: $(BUILD)/bf_top/synth.v

# Synthesis, one level at a time
$(BUILD)/%/synth.v: tools/synth.tcl constraints/%.tcl constraints/%_func.sdc design.json $(RTL_SOURCES) $(PART_LIB)
	@mkdir -p $(@D)
	@echo "synth: $* -> $@"
	set -o pipefail; $(SYNTH) tools/synth.tcl $* $(@D) constraints/$*_func.sdc $(RTL_SOURCES) 2>&1 | tee $(@D)/synth.log

# Equivalence of a synthesized level with its RTL. The checker refuses
# links and inputs in its own folder, so it runs in the real build path
# with its inputs one folder down.
$(BUILD)/%/eqcheck/job.yaml: $(BUILD)/%/synth.v tools/eqcheck_%.yaml
	@rm -rf $(@D)
	@mkdir -p $(@D)/in
	@echo "eqcheck: reference of $*"
	set -o pipefail; $(SYNTH) ref --top $* $(if $(filter bf_top,$*),--blackbox bf_part) \
		$(foreach lib,$(SLOW_LIBS),--lib $(lib)) --threads $(THREADS) \
		-o $(@D)/in/ref.v --findings $(@D)/in/ref.findings $(RTL_SOURCES) 2>&1 | tee $(@D)/ref.log
	cp $(BUILD)/$*/synth.v $(@D)/in/synth.v
	cp -r $(BUILD)/$*/stages $(@D)/in/stages
	sed -e 's|@KIT_REF@|$(KIT_REF)|g' -e 's|@THREADS@|$(THREADS)|g' tools/eqcheck_$*.yaml > $@

equiv-part equiv-top: equiv-%: $(BUILD)/bf_%/eqcheck/job.yaml
	@echo "eqcheck: bf_$* synthesized netlist against its RTL"
	set -o pipefail; cd $$(realpath $(BUILD))/bf_$*/eqcheck && $(EQCHECK) --config job.yaml 2>&1 | tee eqcheck.log

# Equivalence of a routed, scan-stitched level with its RTL. Scan shift is held off with scan_en at 0, and
# scan_out, which the stitched chains drive and the RTL ties low, is taken off the reference and off a copy
# of the netlist. The folder is written again on every run, so that a check never reads the copy of an
# earlier netlist. Set ROUTED_bf_part or ROUTED_bf_top to check another netlist.
ROUTED_bf_part ?= $(BUILD)/bf_part/11_eco.v
ROUTED_bf_top ?= $(BUILD)/bf_top/11_eco.v
DROP_SCAN_OUT := s{^(module\s+\w+\s*\()(.*?)\);}{$$1 . join(",", grep { !/^\s*scan_out\s*$$/ } split(/,/, $$2)) . ");"}se \
	or die "no module header\n"; s{^(\s*)output(\s.*?\bscan_out\s*;)}{$$1wire$$2}m or die "no scan_out output\n";

.PHONY: equiv-part-routed equiv-top-routed

equiv-part-routed: $(ROUTED_bf_part)
equiv-top-routed: $(ROUTED_bf_top)
equiv-part-routed equiv-top-routed: equiv-%-routed: tools/eqcheck_bf_%_routed.yaml
	@rm -rf $(BUILD)/bf_$*/eqcheck_routed
	@mkdir -p $(BUILD)/bf_$*/eqcheck_routed/in
	@echo "eqcheck: reference of bf_$* without scan_out"
	set -o pipefail; $(SYNTH) ref --top bf_$* $(if $(filter top,$*),--blackbox bf_part) \
		$(foreach lib,$(SLOW_LIBS),--lib $(lib)) --threads $(THREADS) --remove-port scan_out \
		-o $(BUILD)/bf_$*/eqcheck_routed/in/ref.v --findings $(BUILD)/bf_$*/eqcheck_routed/in/ref.findings \
		$(RTL_SOURCES) 2>&1 | tee $(BUILD)/bf_$*/eqcheck_routed/ref.log
	@echo "eqcheck: copy of $(ROUTED_bf_$*) without scan_out"
	perl -0777 -pe '$(DROP_SCAN_OUT)' $(ROUTED_bf_$*) > $(BUILD)/bf_$*/eqcheck_routed/in/routed.v
	cp -r $(BUILD)/bf_$*/stages $(BUILD)/bf_$*/eqcheck_routed/in/stages
	sed -e 's|@KIT_REF@|$(KIT_REF)|g' -e 's|@THREADS@|$(THREADS)|g' tools/eqcheck_bf_$*_routed.yaml \
		> $(BUILD)/bf_$*/eqcheck_routed/job.yaml
	@echo "eqcheck: bf_$* routed netlist against its RTL"
	set -o pipefail; cd $$(realpath $(BUILD))/bf_$*/eqcheck_routed && $(EQCHECK) --config job.yaml 2>&1 | tee eqcheck.log

# Netlist simulation with the kit's cell models: run without their specify blocks
SIM_GATE_OPTS ?= -nospecify

# Synthesis of the top from the ECO's patched RTL: the reference of the ECO's sign-off equivalence
.PHONY: synth-eco equiv-eco-routed
synth-eco: $(ECO_DIR)/synth.v
$(ECO_DIR)/synth.v: tools/synth.tcl constraints/bf_top.tcl constraints/bf_top_func.sdc $(ECO_SRC)/patched $(PART_LIB)
	@mkdir -p $(@D)
	@echo "synth: bf_top from the ECO's RTL -> $@"
	set -o pipefail; $(SYNTH) tools/synth.tcl bf_top $(@D) constraints/bf_top_func.sdc $(ECO_RTL) 2>&1 | tee $(@D)/synth.log

# Equivalence of the ECO's routed netlist with the patched RTL, as for the routed levels above
equiv-eco-routed: $(ECO_FINAL) $(ECO_SRC)/patched tools/eqcheck_bf_top_routed.yaml
	@rm -rf $(ECO_DIR)/eqcheck_routed
	@mkdir -p $(ECO_DIR)/eqcheck_routed/in
	@echo "eqcheck: reference of bf_top from the ECO's RTL without scan_out"
	set -o pipefail; $(SYNTH) ref --top bf_top --blackbox bf_part \
		$(foreach lib,$(SLOW_LIBS),--lib $(lib)) --threads $(THREADS) --remove-port scan_out \
		-o $(ECO_DIR)/eqcheck_routed/in/ref.v --findings $(ECO_DIR)/eqcheck_routed/in/ref.findings \
		$(ECO_RTL) 2>&1 | tee $(ECO_DIR)/eqcheck_routed/ref.log
	@echo "eqcheck: copy of $(ECO_FINAL) without scan_out"
	perl -0777 -pe '$(DROP_SCAN_OUT)' $(ECO_FINAL) > $(ECO_DIR)/eqcheck_routed/in/routed.v
	cp -r $(BUILD)/bf_top/stages $(ECO_DIR)/eqcheck_routed/in/stages
	sed -e 's|@KIT_REF@|$(KIT_REF)|g' -e 's|@THREADS@|$(THREADS)|g' tools/eqcheck_bf_top_routed.yaml \
		> $(ECO_DIR)/eqcheck_routed/job.yaml
	@echo "eqcheck: ECO netlist against the patched RTL"
	set -o pipefail; cd $$(realpath $(ECO_DIR))/eqcheck_routed && $(EQCHECK) --config job.yaml 2>&1 | tee eqcheck.log
