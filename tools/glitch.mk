# Glitch power of the routed netlists

GLITCH_DIR := $(BUILD)/glitch
GLITCH_PART := $(BUILD)/bf_part
GLITCH_TOP := $(BUILD)/bf_top
GLITCH_VIEWS := $(BLOCK_VIEWS)
GLITCH_EMISSION ?= 16
GLITCH_SEED ?= 1
GLITCH_THREADS ?= 4
GLITCH_PY := python3 tests/glitch/glitch.py --out $(GLITCH_DIR)

# SDF of each routed level at the sign-off slow corner, one session a level
GLITCH_SDF_bf_part := $(GLITCH_DIR)/sdf/bf_part.sdf
GLITCH_SDF_bf_top := $(GLITCH_DIR)/sdf/bf_top.sdf

.PHONY: glitch-sdf glitch-power

glitch-sdf: THREADS = $(GLITCH_THREADS)
glitch-sdf: flow/sdf.tcl flow/libs.tcl
	@mkdir -p $(GLITCH_DIR)/sdf
	@for file in $(GLITCH_PART)/11_eco.odb $(GLITCH_PART)/11_eco.spef $(GLITCH_TOP)/11_eco.odb $(GLITCH_TOP)/11_eco.spef \
	    $(GLITCH_VIEWS)/bf_part.lef $(GLITCH_VIEWS)/bf_part_slow.lib; do \
	  if [ ! -s $$file ]; then echo "glitch-power: FAIL, $$file is missing or empty"; exit 1; fi; \
	done
	@set -o pipefail; for level in bf_part bf_top; do \
	  echo "glitch-power: SDF of $$level at the slow corner"; \
	  LEVEL=$$level BUILD_DIR=$(BUILD)/$$level SDC=constraints/$${level}_func.sdc BLOCK_VIEWS=$(GLITCH_VIEWS) CORNERS=slow \
	    SDF=$(GLITCH_DIR)/sdf/$$level.sdf $(PNR) flow/sdf.tcl 2>&1 | tee $(GLITCH_DIR)/sdf/$$level.log | grep '^sdf:'; \
	  grep -q '^sdf: .* written' $(GLITCH_DIR)/sdf/$$level.log \
	    || { echo "glitch-power: FAIL, no SDF of $$level, see $(GLITCH_DIR)/sdf/$$level.log"; exit 1; }; \
	done

# Simulator runs of the full-imaging case on the routed netlists. The annotated run times the partitions
# by their own SDF at u_part0 to u_part3, takes the memories' delays at their pins, applies the wires into
# the partitions' ports and out to the levels' output ports, and turns every timing violation into an
# unknown. The zero-delay run drops the specify blocks.
GLITCH_SIM := $(SIM_EXE) sim --threads $(GLITCH_THREADS)
GLITCH_SCOPE := bf_tb.dut.u_routed
GLITCH_MEMORIES := RM_IHPSG13_1P_256x48_c2_bm_bist,RM_IHPSG13_1P_256x64_c2_bm_bist
GLITCH_COMMON = -f $(GLITCH_DIR)/files.f --top bf_tb --top glitch_monitor --seed $(GLITCH_SEED) \
	+cases=tests/cases/grade/ +test=workload +period_ns=$(CORE_PERIOD) +glitch_window=$(GLITCH_EMISSION)
GLITCH_ZERO_OPTS = -nospecify +glitch_out=$(GLITCH_DIR)/zero
GLITCH_SDF_OPTS = -sdf max:$(GLITCH_SCOPE)=$(GLITCH_DIR)/bf_top.sdf \
	$(foreach part,0 1 2 3,-sdf max:$(GLITCH_SCOPE).u_part$(part)=$(GLITCH_DIR)/bf_part.sdf) \
	-sdf_macro $(GLITCH_MEMORIES) -sdf_port_wires -tchk_xgen -tchk_report $(GLITCH_DIR)/annotated/violations.txt \
	+glitch_out=$(GLITCH_DIR)/annotated
GLITCH_MODELS := $(CELL_MODELS)/sg13g2_udp.v tests/glitch/RM_IHPSG13_1P_256x48_c2_bm_bist.v \
	tests/glitch/RM_IHPSG13_1P_256x64_c2_bm_bist.v

# Summary lines of the simulator's annotation, which the check step reads
GLITCH_SDF_SUMMARY := ^\[sdf\]

# Power of each level in the layout tool's open counterpart, whose power engine is the one of sign-off's
# power check: on the same activity the layout tool's own gave 24 % less partition power (internal power
# alone differed), and it leaves clock-net pins on the clock's activity.
GLITCH_POWER_TOOL := openroad -threads $(GLITCH_THREADS) -no_splash -exit

glitch-power: glitch-sdf tests/glitch/glitch.py tests/glitch/glitch_power.tcl $(GLITCH_MODELS)
	@for file in $(GLITCH_PART)/11_eco.v $(GLITCH_TOP)/11_eco.v $(GLITCH_PART)/final.def $(GLITCH_TOP)/final.def; do \
	  if [ ! -s $$file ]; then echo "glitch-power: FAIL, $$file is missing or empty"; exit 1; fi; \
	done
	@command -v $(SIM_EXE) >/dev/null || { echo "glitch-power: FAIL, the simulator $(SIM_EXE) is not on PATH"; exit 1; }
	@rm -rf $(GLITCH_DIR)/zero $(GLITCH_DIR)/annotated $(GLITCH_DIR)/power
	@mkdir -p $(GLITCH_DIR)/zero $(GLITCH_DIR)/annotated $(GLITCH_DIR)/power
	$(GLITCH_PY) prepare --top-netlist $(GLITCH_TOP)/11_eco.v --part-netlist $(GLITCH_PART)/11_eco.v \
	  --top-sdf $(GLITCH_SDF_bf_top) --part-sdf $(GLITCH_SDF_bf_part) --rtl rtl
	@printf '%s\n' rtl/bf_pkg.sv $(CELL_MODELS)/sg13g2_udp.v "-v $(CELL_MODELS)/sg13g2_stdcell.v" \
	  tests/glitch/RM_IHPSG13_1P_256x48_c2_bm_bist.v tests/glitch/RM_IHPSG13_1P_256x64_c2_bm_bist.v \
	  $(GLITCH_DIR)/bf_top_routed.v $(GLITCH_PART)/11_eco.v $(GLITCH_DIR)/bf_top.sv $(BENCH_SOURCES) \
	  $(GLITCH_DIR)/glitch_monitor.sv > $(GLITCH_DIR)/files.f
	@echo "glitch-power: zero-delay run, emission $(GLITCH_EMISSION)"
	@set -o pipefail; $(GLITCH_SIM) $(GLITCH_COMMON) $(GLITCH_ZERO_OPTS) > $(GLITCH_DIR)/zero/sim.log 2>&1; \
	  grep -q '^glitch: done' $(GLITCH_DIR)/zero/sim.log && ! grep -q 'BENCH FAIL' $(GLITCH_DIR)/zero/sim.log \
	  || { echo "glitch-power: FAIL, the zero-delay run did not reach the window's end, see $(GLITCH_DIR)/zero/sim.log"; exit 1; }
	@grep '^glitch: \(first\|window\|crossing\)' $(GLITCH_DIR)/zero/sim.log
	$(GLITCH_PY) shifts --zero-log $(GLITCH_DIR)/zero/sim.log --period $(CORE_PERIOD)
	@echo "glitch-power: annotated run, clock ports moved by $$(cat $(GLITCH_DIR)/shifts.txt)"
	@set -o pipefail; $(GLITCH_SIM) $(GLITCH_COMMON) $(GLITCH_SDF_OPTS) $$(cat $(GLITCH_DIR)/shifts.txt) \
	  > $(GLITCH_DIR)/annotated/sim.log 2>&1; \
	  grep -q '^glitch: done' $(GLITCH_DIR)/annotated/sim.log && ! grep -q 'BENCH FAIL' $(GLITCH_DIR)/annotated/sim.log \
	  || { echo "glitch-power: FAIL, the annotated run did not reach the window's end, see $(GLITCH_DIR)/annotated/sim.log"; exit 1; }
	@grep '$(GLITCH_SDF_SUMMARY)\|^\[tchk\]\|^glitch: \(window\|crossing\|memory\)' $(GLITCH_DIR)/annotated/sim.log | cut -c1-400
	@test $$(grep -c '$(GLITCH_SDF_SUMMARY)' $(GLITCH_DIR)/annotated/sim.log) -eq 5 \
	  || { echo "glitch-power: FAIL, the simulator did not annotate all five SDF scopes"; exit 1; }
	$(GLITCH_PY) check --annotated-log $(GLITCH_DIR)/annotated/sim.log --zero-log $(GLITCH_DIR)/zero/sim.log \
	  --violations $(GLITCH_DIR)/annotated/violations.txt
	$(GLITCH_PY) compare --zero $(GLITCH_DIR)/zero --annotated $(GLITCH_DIR)/annotated
	$(GLITCH_PY) activity --zero $(GLITCH_DIR)/zero --annotated $(GLITCH_DIR)/annotated \
	  --zero-log $(GLITCH_DIR)/zero/sim.log --annotated-log $(GLITCH_DIR)/annotated/sim.log \
	  --top-netlist $(GLITCH_TOP)/11_eco.v --part-netlist $(GLITCH_PART)/11_eco.v --period $(CORE_PERIOD)
	@set -o pipefail; LEVEL=bf_top BUILD_DIR=$(GLITCH_TOP) BLOCK_VIEWS=$(GLITCH_VIEWS) \
	  GLITCH_RUNS="$(foreach run,zero annotated,$(run) $(GLITCH_DIR)/activity_$(run)_top.txt $(GLITCH_DIR)/power_$(run)_top.tsv)" \
	  $(GLITCH_POWER_TOOL) tests/glitch/glitch_power.tcl 2>&1 | tee $(GLITCH_DIR)/power/bf_top.log | grep '^glitch-power'
	@grep -q '^glitch-power: done' $(GLITCH_DIR)/power/bf_top.log || { echo "glitch-power: FAIL, see $(GLITCH_DIR)/power/bf_top.log"; exit 1; }
	@set -o pipefail; LEVEL=bf_part BUILD_DIR=$(GLITCH_PART) BLOCK_VIEWS=$(GLITCH_VIEWS) \
	  GLITCH_RUNS="$(foreach run,zero annotated,$(foreach part,0 1 2 3,$(run) $(GLITCH_DIR)/activity_$(run)_u_part$(part).txt $(GLITCH_DIR)/power_$(run)_u_part$(part).tsv))" \
	  $(GLITCH_POWER_TOOL) tests/glitch/glitch_power.tcl 2>&1 | tee $(GLITCH_DIR)/power/bf_part.log | grep '^glitch-power'
	@grep -q '^glitch-power: done' $(GLITCH_DIR)/power/bf_part.log || { echo "glitch-power: FAIL, see $(GLITCH_DIR)/power/bf_part.log"; exit 1; }
	$(GLITCH_PY) report --top-netlist $(GLITCH_TOP)/11_eco.v --part-netlist $(GLITCH_PART)/11_eco.v
	@echo "glitch-power: PASS"
