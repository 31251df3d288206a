# Project simulations

TEST_BUILD := $(BUILD)/tests
SEED ?= 1

# Kit models for the cells and macros that the RTL instantiates
KIT_MODELS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v \
	$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
	$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
	$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_256x48_c2_bm_bist.v \
	$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v

TEST_RTL := rtl/bf_pkg.sv $(filter-out rtl/bf_pkg.sv,$(sort $(wildcard rtl/*.sv)))

# Netlists to simulate in place of the RTL; empty means RTL
TOP_NETLIST ?=
PART_NETLIST ?=

# Design sources for bf_top: RTL, or a top netlist with the partition's netlist or RTL
DESIGN_LABEL := $(if $(TOP_NETLIST),netlist,rtl)$(if $(PART_NETLIST),-part-netlist,)
DESIGN_FILES := $(if $(TOP_NETLIST),\
	rtl/bf_pkg.sv $(TOP_NETLIST) $(if $(PART_NETLIST),$(PART_NETLIST),$(filter-out rtl/bf_top.sv,$(TEST_RTL))),\
	$(TEST_RTL))
DESIGN_DEFINES := +define+FUNCTIONAL $(if $(TOP_NETLIST),+define+TOP_NETLIST,)
DESIGN_OPTIONS := $(if $(TOP_NETLIST)$(PART_NETLIST),$(SIM_GATE_OPTS),)

# Write a file list: $(call file_list,FOLDER,FILES)
define file_list
	@mkdir -p $(1)
	@printf '%s\n' $(DESIGN_DEFINES) $(KIT_MODELS) $(2) > $(1)/files.f
endef

# Check that every input of a run exists: $(call need_files,NAME,FILES)
define need_files
	@for file in $(2); do \
	  if [ ! -s $$file ]; then echo "$(1): FAIL, $$file is missing or empty"; exit 1; fi; \
	done
	@command -v $(firstword $(SIM)) >/dev/null || { echo "$(1): FAIL, the simulator $(firstword $(SIM)) is not on PATH"; exit 1; }
endef

# Run a bench, then judge it by its exit code and its own PASS line:
# $(call run_bench,NAME,FOLDER,TOP MODULES,OPTIONS,PASS LINES)
define run_bench
	@echo "$(1): simulating $(DESIGN_LABEL) in $(2)"
	@set -o pipefail; $(SIM) -f $(2)/files.f $(foreach top,$(3),--top $(top)) --seed $(SEED) $(4) 2>&1 \
	  | tee $(2)/sim.log; status=$$?; \
	  for line in $(5); do grep -q "^$$line" $(2)/sim.log || status=1; done; \
	  if [ $$status -eq 0 ]; then echo "$(1): PASS ($(DESIGN_LABEL), seed $(SEED))"; \
	  else echo "$(1): FAIL ($(DESIGN_LABEL), seed $(SEED)), see $(2)/sim.log"; exit 1; fi
endef

.PHONY: xcheck power-cycle scan-shift

# Four-state reset check
XCHECK_DIR := $(TEST_BUILD)/xcheck-$(DESIGN_LABEL)

xcheck:
	$(call need_files,xcheck,$(DESIGN_FILES) $(KIT_MODELS) tests/xcheck/bf_xcheck_tb.sv)
	$(call file_list,$(XCHECK_DIR),$(DESIGN_FILES) tests/xcheck/bf_xcheck_tb.sv)
	$(call run_bench,xcheck,$(XCHECK_DIR),bf_xcheck_tb,$(DESIGN_OPTIONS),"xcheck:.bench.PASS")

# Power cycle: the testbench plays the model's power case while the partition outputs are forced unknown
POWER_DIR := $(TEST_BUILD)/power-cycle-$(DESIGN_LABEL)
POWER_BENCH := tb/bf_tb_axis_sink.sv tb/bf_tb_ring_device.sv tb/bf_tb.sv tests/power_cycle/bf_power_cycle.sv
POWER_CASE := $(addprefix tests/cases/power/,meta.hex cmd.hex adc.hex out.hex)

power-cycle:
	$(call need_files,power-cycle,$(DESIGN_FILES) $(KIT_MODELS) $(POWER_BENCH) $(POWER_CASE))
	$(call file_list,$(POWER_DIR),$(DESIGN_FILES) $(POWER_BENCH))
	$(call run_bench,power-cycle,$(POWER_DIR),bf_tb bf_power_cycle,$(DESIGN_OPTIONS) +test=power,"BENCH.PASS" "power-cycle:.bench.PASS")
