# Testbench runs in the simulator

BENCH_SOURCES := tb/bf_tb_activity.sv tb/bf_tb_axis_sink.sv tb/bf_tb_ring_device.sv tb/bf_tb.sv
BENCH_RUNS := s1_lines s2_l1 s2_l2 s2_l4 workload backpressure r4_lengths power resets reset_all bist ring
BENCH_SEED ?= 1
BENCH_DIR := $(BUILD)/bench
SRAM_MODELS := $(KIT_REF)/sg13g2_sram/verilog
CELL_MODELS := $(KIT_REF)/sg13g2_stdcell/verilog
FAULTY_MODELS := tb/faulty/RM_IHPSG13_1P_256x48_c2_bm_bist.v tb/faulty/RM_IHPSG13_1P_256x64_c2_bm_bist.v

# lane, and partition and slot, whose macros get the stuck bit in bist-fault
BIST_FAULT_LANE ?= 3
BIST_FAULT_PART ?= 2
BIST_FAULT_SLOT ?= 3
BIST_FAULT_PART_BIT = $(shell echo $$((8 + 4 * $(BIST_FAULT_PART) + $(BIST_FAULT_SLOT))))

BENCH_RUN = $(SIM) $(SIM_GATE_OPTS) -f $(1) --top bf_tb --seed $(BENCH_SEED) +period_ns=$(CORE_PERIOD)

.PHONY: bench bench-grade bench-writes bist-fault

# Write a file list: $(call bench_list,FILE,MEMORY MODELS)
define bench_list
	@mkdir -p $(BENCH_DIR)
	@printf '%s\n' -DFUNCTIONAL $(2) \
		$(SRAM_MODELS)/RM_IHPSG13_1P_core_behavioral_bm_bist.v $(CELL_MODELS)/sg13g2_udp.v \
		"-v $(CELL_MODELS)/sg13g2_stdcell.v" $(RTL_SOURCES) $(BENCH_SOURCES) > $(1)
endef

# The bench counts memory activity in the models of tb/faulty, which plant no fault without a plusarg.
bench:
	$(call bench_list,$(BENCH_DIR)/files.f,$(FAULTY_MODELS))
	@passed=0; failed=0; \
	for run in $(BENCH_RUNS); do \
		echo "bench: $$run"; \
		$(call BENCH_RUN,$(BENCH_DIR)/files.f) +test=$$run > $(BENCH_DIR)/$$run.log 2>&1; \
		if grep -q '^BENCH PASS$$' $(BENCH_DIR)/$$run.log && ! grep -q 'BENCH FAIL' $(BENCH_DIR)/$$run.log; then \
			passed=$$((passed + 1)); \
		else \
			failed=$$((failed + 1)); \
			echo "bench: $$run failed, see $(BENCH_DIR)/$$run.log"; \
			grep -m 3 'BENCH FAIL' $(BENCH_DIR)/$$run.log; \
		fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

# Play cases from their own folder under the names of the bench's runs:
# $(call bench_folder,TARGET,FOLDER,RUNS,LOG PREFIX)
define bench_folder
	$(call bench_list,$(BENCH_DIR)/files.f,$(FAULTY_MODELS))
	@passed=0; failed=0; \
	for run in $(3); do \
		log=$(BENCH_DIR)/$(4)_$$run.log; \
		echo "$(1): $$run from $(2)"; \
		$(call BENCH_RUN,$(BENCH_DIR)/files.f) +cases=$(2) +test=$$run > $$log 2>&1; \
		grep -h 'clk .* ns\|^FIGURE\|^case .* matched' $$log; \
		if grep -q '^BENCH PASS$$' $$log && ! grep -q 'BENCH FAIL' $$log; then \
			passed=$$((passed + 1)); \
		else \
			failed=$$((failed + 1)); \
			echo "$(1): $$run failed, see $$log"; \
			grep -m 3 'BENCH FAIL' $$log; \
		fi; \
	done; \
	echo "$(1): $$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]
endef

# Cases sized at the design's core period
GRADE_CASES := tests/cases/grade/
GRADE_RUNS := workload

bench-grade:
	$(call bench_folder,bench-grade,$(GRADE_CASES),$(GRADE_RUNS),grade)

# Cases that write a register while a schedule runs
WRITES_CASES := tests/cases/writes/
WRITES_RUNS := s2_l1

bench-writes:
	$(call bench_folder,bench-writes,$(WRITES_CASES),$(WRITES_RUNS),writes)

# The bist run must report the stuck bit, and must fail when it is not told to expect it.
bist-fault:
	$(call bench_list,$(BENCH_DIR)/fault_files.f,$(FAULTY_MODELS))
	@echo "bist-fault: lane $(BIST_FAULT_LANE) with a stuck bit, BIST_FAIL bit $(BIST_FAULT_LANE) expected"
	$(call BENCH_RUN,$(BENCH_DIR)/fault_files.f) +test=bist '+fault_scope=g_lane[$(BIST_FAULT_LANE)].' \
		+fault_addr=77 +fault_bit=29 +bist_fail_bit=$(BIST_FAULT_LANE) > $(BENCH_DIR)/bist_fault.log 2>&1
	@grep -q '^BENCH PASS$$' $(BENCH_DIR)/bist_fault.log
	@echo "bist-fault: the plain bist run must fail on the same macro"
	@if $(call BENCH_RUN,$(BENCH_DIR)/fault_files.f) +test=bist '+fault_scope=g_lane[$(BIST_FAULT_LANE)].' \
		+fault_addr=77 +fault_bit=29 > $(BENCH_DIR)/bist_fault_plain.log 2>&1; then \
		echo "bist-fault: the plain bist run passed on a faulty macro"; exit 1; \
	fi
	@grep -q 'BENCH FAIL bist: register 08 reads' $(BENCH_DIR)/bist_fault_plain.log
	@echo "bist-fault: slot $(BIST_FAULT_SLOT) of partition $(BIST_FAULT_PART) with a stuck bit, BIST_FAIL bit $(BIST_FAULT_PART_BIT) expected"
	$(call BENCH_RUN,$(BENCH_DIR)/fault_files.f) +test=bist '+fault64_scope=u_part$(BIST_FAULT_PART).g_slot[$(BIST_FAULT_SLOT)].' \
		+fault64_addr=200 +fault64_bit=7 +fault64_value=1 +bist_fail_bit=$(BIST_FAULT_PART_BIT) > $(BENCH_DIR)/bist_fault_part.log 2>&1
	@grep -q '^BENCH PASS$$' $(BENCH_DIR)/bist_fault_part.log
	@echo "bist-fault: passed"

# Partition testbench runs in the simulator, each as name:plusargs with commas for spaces
PART_BENCH_DIR := $(BUILD)/part_bench
PART_BENCH_RTL := rtl/bf_pkg.sv rtl/bf_sync.sv rtl/bf_reset_sync.sv rtl/bf_clock_gate.sv rtl/bf_sram_256x64.sv \
	rtl/bf_bist.sv rtl/bf_fraction_table.sv rtl/bf_delay_gen.sv rtl/bf_slot.sv rtl/bf_part.sv
PART_BENCH_RUNS := lines_1:+test=lines,+seed=1 lines_2:+test=lines,+seed=2 lines_3:+test=lines,+seed=3 \
	no_line:+test=no_line resets:+test=resets reset_hold:+test=reset_hold writes:+test=writes bist:+test=bist \
	bist_fault:+test=bist,+fault64_scope=g_slot[2].,+fault64_addr=77,+fault64_bit=21,+fault64_value=1,+bist_fail_bit=2

# The same runs again from a random two-state start of the partition's registers
PART_BENCH_RANDOM := --two-state=random:$(BENCH_SEED) --two-state-module bf_part

.PHONY: part-bench

part-bench:
	@mkdir -p $(PART_BENCH_DIR)
	@printf '%s\n' -DFUNCTIONAL tb/faulty/RM_IHPSG13_1P_256x64_c2_bm_bist.v $(CELL_MODELS)/sg13g2_udp.v \
		"-v $(CELL_MODELS)/sg13g2_stdcell.v" $(PART_BENCH_RTL) tb/bf_part_tb.sv > $(PART_BENCH_DIR)/files.f
	@passed=0; failed=0; \
	for start in unknown random; do \
		for entry in $(PART_BENCH_RUNS); do \
			run=$${entry%%:*}; args=$${entry#*:}; \
			options=; [ $$start = random ] && options="$(PART_BENCH_RANDOM)"; \
			log=$(PART_BENCH_DIR)/$$run.$$start.log; \
			echo "part-bench: $$run, $$start start"; \
			$(SIM) -f $(PART_BENCH_DIR)/files.f --top bf_part_tb --seed $(BENCH_SEED) $$options \
				$${args//,/ } +period_ns=$(CORE_PERIOD) > $$log 2>&1; \
			if [ $$? -eq 0 ] && tail -n 1 $$log | grep -q '^BENCH PASS$$' && ! grep -q 'BENCH FAIL' $$log; then \
				passed=$$((passed + 1)); \
			else \
				failed=$$((failed + 1)); \
				echo "part-bench: $$run failed from the $$start start, see $$log"; \
				grep -m 3 'BENCH FAIL' $$log; \
			fi; \
		done; \
	done; \
	echo "part-bench: $$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]
