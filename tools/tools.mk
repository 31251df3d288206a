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

.PHONY: synth synth-part synth-top eqcheck-part eqcheck-top

synth: synth-part synth-top
synth-part: $(BUILD)/bf_part/synth.v
synth-top: $(BUILD)/bf_top/synth.v

# Synthesis, one level at a time
$(BUILD)/%/synth.v: tools/synth.tcl constraints/%.tcl constraints/%_func.sdc $(RTL_SOURCES) $(PART_LIB)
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

eqcheck-part eqcheck-top: eqcheck-%: $(BUILD)/bf_%/eqcheck/job.yaml
	@echo "eqcheck: bf_$* synthesized netlist against its RTL"
	set -o pipefail; cd $$(realpath $(BUILD))/bf_$*/eqcheck && $(EQCHECK) --config job.yaml 2>&1 | tee eqcheck.log

# Netlist simulation with the kit's cell models: run without their specify blocks
SIM_GATE_OPTS ?= -nospecify
