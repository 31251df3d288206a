# Project simulations

TEST_BUILD := $(BUILD)/tests
SEED ?= 1

# Kit models for the cells, and for the macros the models of tb/faulty, which
# count their pin activity for the testbench and plant no fault without a plusarg
KIT_MODELS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v \
	$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
	tb/faulty/RM_IHPSG13_1P_256x48_c2_bm_bist.v \
	tb/faulty/RM_IHPSG13_1P_256x64_c2_bm_bist.v

TEST_RTL := rtl/bf_pkg.sv $(filter-out rtl/bf_pkg.sv,$(sort $(wildcard rtl/*.sv)))

# Netlists to simulate in place of the RTL; empty means RTL
TOP_NETLIST ?=
PART_NETLIST ?=

# Design sources for bf_top, each level from its netlist or its RTL
DESIGN_LABEL := top-$(if $(TOP_NETLIST),netlist,rtl)-part-$(if $(PART_NETLIST),netlist,rtl)
TOP_SOURCES := $(if $(TOP_NETLIST),$(TOP_NETLIST),$(filter-out rtl/bf_part.sv,$(TEST_RTL)))
PART_SOURCES := $(if $(PART_NETLIST),$(PART_NETLIST),$(filter-out rtl/bf_top.sv,$(TEST_RTL)))
DESIGN_FILES := rtl/bf_pkg.sv $(sort $(filter-out rtl/bf_pkg.sv,$(TOP_SOURCES) $(PART_SOURCES)))
DESIGN_DEFINES := +define+FUNCTIONAL $(if $(TOP_NETLIST),+define+TOP_NETLIST,)
DESIGN_OPTIONS := $(if $(TOP_NETLIST)$(PART_NETLIST),$(SIM_GATE_OPTS),)

# Write a file list: $(call file_list,FOLDER,DEFINES,FILES)
define file_list
	@mkdir -p $(1)
	@printf '%s\n' $(2) $(KIT_MODELS) $(3) > $(1)/files.f
endef

# Check that every input of a run exists: $(call need_files,NAME,FILES)
define need_files
	@for file in $(2); do \
	  if [ ! -s $$file ]; then echo "$(1): FAIL, $$file is missing or empty"; exit 1; fi; \
	done
	@command -v $(firstword $(SIM)) >/dev/null || { echo "$(1): FAIL, the simulator $(firstword $(SIM)) is not on PATH"; exit 1; }
endef

# Run a bench, then judge it by its exit code and its own PASS lines:
# $(call run_bench,NAME,FOLDER,TOP MODULES,OPTIONS,PASS LINES,LABEL)
define run_bench
	@echo "$(1): simulating $(6) in $(2)"
	@set -o pipefail; $(SIM) -f $(2)/files.f $(foreach top,$(3),--top $(top)) --seed $(SEED) $(4) 2>&1 \
	  | tee $(2)/sim.log; status=$$?; \
	  for line in $(5); do grep -q "^$$line" $(2)/sim.log || status=1; done; \
	  if [ $$status -eq 0 ]; then echo "$(1): PASS ($(6), seed $(SEED))"; \
	  else echo "$(1): FAIL ($(6), seed $(SEED)), see $(2)/sim.log"; exit 1; fi
endef

.PHONY: xcheck power-cycle reset-skew scan-shift bist-four-state

# Four-state reset check
XCHECK_DIR := $(TEST_BUILD)/xcheck-$(DESIGN_LABEL)

xcheck:
	$(call need_files,xcheck,$(DESIGN_FILES) $(KIT_MODELS) tests/xcheck/bf_xcheck_tb.sv)
	$(call file_list,$(XCHECK_DIR),$(DESIGN_DEFINES),$(DESIGN_FILES) tests/xcheck/bf_xcheck_tb.sv)
	$(call run_bench,xcheck,$(XCHECK_DIR),bf_xcheck_tb,$(DESIGN_OPTIONS) +period_ns=$(CORE_PERIOD),"xcheck:.bench.PASS",$(DESIGN_LABEL))

# Power cycle: the testbench plays the model's power case while the partition outputs are forced unknown
POWER_DIR := $(TEST_BUILD)/power-cycle-$(DESIGN_LABEL)
POWER_BENCH := tb/bf_tb_activity.sv tb/bf_tb_axis_sink.sv tb/bf_tb_ring_device.sv tb/bf_tb.sv tests/power_cycle/bf_clamp_check.sv \
	tests/power_cycle/bf_power_cycle.sv
POWER_CASE := $(addprefix tests/cases/power/,meta.hex cmd.hex adc.hex out.hex)

power-cycle:
	$(call need_files,power-cycle,$(DESIGN_FILES) $(KIT_MODELS) $(POWER_BENCH) $(POWER_CASE))
	$(call file_list,$(POWER_DIR),$(DESIGN_DEFINES),$(DESIGN_FILES) $(POWER_BENCH))
	$(call run_bench,power-cycle,$(POWER_DIR),bf_tb bf_power_cycle,$(DESIGN_OPTIONS) +test=power +period_ns=$(CORE_PERIOD),"BENCH.PASS" "power-cycle:.bench.PASS",$(DESIGN_LABEL))

# Reset skew: two copies of the RTL, in which chosen flops of one copy see a reset one edge late. The bench
# reaches into the RTL by name, so it runs on the RTL alone.
SKEW_DIR := $(TEST_BUILD)/reset-skew
SKEW_BENCH := tests/reset_skew/bf_reset_skew_tb.sv

reset-skew:
	$(call need_files,reset-skew,$(TEST_RTL) $(KIT_MODELS) $(SKEW_BENCH))
	$(call file_list,$(SKEW_DIR),+define+FUNCTIONAL,$(TEST_RTL) $(SKEW_BENCH))
	$(call run_bench,reset-skew,$(SKEW_DIR),bf_reset_skew_tb,+period_ns=$(CORE_PERIOD),"reset-skew:.bench.PASS",rtl)

# Memory BIST from an unknown start: every register begins at X, so an asynchronous reset that is held from
# time zero still clears registers whose gated clock never runs, as the level-sensitive clear does in silicon
BIST_DIR := $(TEST_BUILD)/bist-four-state-$(DESIGN_LABEL)
BIST_BENCH := tb/bf_tb_activity.sv tb/bf_tb_axis_sink.sv tb/bf_tb_ring_device.sv tb/bf_tb.sv
BIST_CASE := $(addprefix tests/cases/traffic/,meta.hex cmd.hex adc.hex out.hex)
BIST_OPTIONS ?=

bist-four-state:
	$(call need_files,bist-four-state,$(DESIGN_FILES) $(KIT_MODELS) $(BIST_BENCH) $(BIST_CASE))
	$(call file_list,$(BIST_DIR),$(DESIGN_DEFINES),$(DESIGN_FILES) $(BIST_BENCH))
	$(call run_bench,bist-four-state,$(BIST_DIR),bf_tb,$(DESIGN_OPTIONS) +test=bist +period_ns=$(CORE_PERIOD) $(BIST_OPTIONS),"BENCH.PASS",$(DESIGN_LABEL))

# Scan shift through the chains of a stitched netlist, bf_part alone or bf_top with the partition's netlist
SCAN_LEVEL ?= bf_part
SCAN_NETLIST ?=
SCAN_PART_NETLIST ?=
SCAN_DIR := $(TEST_BUILD)/scan-shift-$(SCAN_LEVEL)
SCAN_NETLISTS := $(SCAN_NETLIST) $(if $(filter bf_top,$(SCAN_LEVEL)),$(SCAN_PART_NETLIST))
SCAN_DEFINES := +define+FUNCTIONAL $(if $(filter bf_top,$(SCAN_LEVEL)),+define+SCAN_TOP) +incdir+$(SCAN_DIR)

scan-shift:
	@if [ -z "$(SCAN_NETLIST)" ]; then echo "scan-shift: FAIL, give the stitched netlist in SCAN_NETLIST"; exit 1; fi
	@if [ "$(SCAN_LEVEL)" = bf_top ] && [ -z "$(SCAN_PART_NETLIST)" ]; then \
	  echo "scan-shift: FAIL, bf_top needs the stitched partition netlist in SCAN_PART_NETLIST"; exit 1; fi
	$(call need_files,scan-shift,$(SCAN_NETLISTS) $(KIT_MODELS) tests/scan_shift/scan_chains.py tests/scan_shift/bf_scan_shift_tb.sv)
	@mkdir -p $(SCAN_DIR)
	@echo "scan-shift: tracing the chains of $(SCAN_LEVEL) in $(SCAN_NETLISTS)"
	@python3 tests/scan_shift/scan_chains.py --top $(SCAN_LEVEL) $(if $(filter bf_top,$(SCAN_LEVEL)),--block bf_part) \
	  --include $(SCAN_DIR)/scan_chains.svh --report $(SCAN_DIR)/chains.txt $(SCAN_NETLISTS) \
	  || { echo "scan-shift: FAIL, the chains of $(SCAN_LEVEL) could not be traced"; exit 1; }
	$(call file_list,$(SCAN_DIR),$(SCAN_DEFINES),rtl/bf_pkg.sv $(SCAN_NETLISTS) tests/scan_shift/bf_scan_shift_tb.sv)
	$(call run_bench,scan-shift,$(SCAN_DIR),bf_scan_shift_tb,$(SIM_GATE_OPTS),"scan-shift:.bench.PASS",$(SCAN_LEVEL) netlist)
