# Power windows of sign-off's workload run

POWER_WINDOW_DIR := $(BUILD)/power_window
POWER_WINDOW := python3 tests/power_window/window.py
POWER_WINDOW_MONITOR := tests/power_window/power_window_monitor.sv

# RTL and bench files of a design file, in its order
POWER_WINDOW_SOURCES := import json, sys; design = json.load(open(sys.argv[1])); \
	print("\n".join(design["files"] + design["bench"]["files"]))

.PHONY: power-window-check power-window-validate

power-window-check:
	$(POWER_WINDOW) --check

# Play each level's power run on the RTL with a monitor that prints every emission start, the clk edge
# after it and each copy's slot macro activity, and stops at the end of the partition's window. The
# derivation must then give every simulated time to the picosecond.
power-window-validate:
	@command -v $(firstword $(SIM)) >/dev/null || { echo "power-window: FAIL, the simulator $(firstword $(SIM)) is not on PATH"; exit 1; }
	@for entry in bf_top:design.json bf_part:$(PART_DESIGN); do \
	  level=$${entry%%:*}; design=$${entry#*:}; folder=$(POWER_WINDOW_DIR)/$$level; \
	  mkdir -p $$folder || exit 1; \
	  arguments=$$($(POWER_WINDOW) --monitor-args $$level) || { echo "$$arguments"; exit 1; }; \
	  { printf '%s\n' +define+FUNCTIONAL $(KIT_MODELS) && python3 -c '$(POWER_WINDOW_SOURCES)' $$design \
	    && echo $(POWER_WINDOW_MONITOR); } > $$folder/files.f \
	    || { echo "power-window: FAIL, no file list from $$design"; exit 1; }; \
	  echo "power-window: simulating the power run of $$level from $$design with $$arguments"; \
	  $(SIM) -f $$folder/files.f --top bf_tb --top power_window_monitor --seed $(SEED) $$arguments \
	    > $$folder/sim.log 2>&1 \
	    || { echo "power-window: FAIL, the simulator stopped with an error, see $$folder/sim.log"; exit 1; }; \
	  if ! grep -q '^power-window: done$$' $$folder/sim.log || grep -q 'BENCH FAIL' $$folder/sim.log; then \
	    echo "power-window: FAIL, the run of $$level did not reach the end of the partition's window, see $$folder/sim.log"; \
	    exit 1; \
	  fi; \
	  grep -h '^bench run' $$folder/sim.log; \
	  $(POWER_WINDOW) --compare $$folder/sim.log || exit 1; \
	done
