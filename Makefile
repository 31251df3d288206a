# Brachiumo-BF build

SHELL := /bin/bash
BUILD := build

# Core clock period, the first clock of design.json, for every simulation and check
FIRST_PERIOD := import json, sys; print(float(json.load(open(sys.argv[1]))["clocks"][0]["period_ns"]))
CORE_PERIOD := $(shell python3 -c '$(FIRST_PERIOD)' design.json 2>/dev/null)
ifeq ($(CORE_PERIOD),)
$(error no core clock period in design.json: the first entry of "clocks" needs a numeric "period_ns")
endif
export CORE_PERIOD

.PHONY: all test signoff

all: test

# Release that this checkout builds. Releases 1.2 and 1.2.1 build from their own commit, as the README says.
RELEASE ?= 1.7
ifneq ($(RELEASE),1.7)
$(error RELEASE is $(RELEASE); this checkout builds release 1.7, and the README says how to build the older ones)
endif
TOP_DIR := $(BUILD)/bf_top
TOP_STAGE := 11_eco
TOP_CONFIG := bf_top
TOP_LAYOUT := route-top gds-top equiv-top-routed

# A metal-only ECO of the routed top, named by ECO_NAME, reads eco/bf_top_NAME.patch and eco/bf_top_NAME.eco
# (flow/eco.mk). This release has none.
ECO_NAME ?=
ECO_DIR := $(BUILD)/bf_top_$(ECO_NAME)
ECO_SRC := $(BUILD)/eco_src
ECO_RTL = $(patsubst rtl/%,$(ECO_SRC)/rtl/%,$(RTL_SOURCES))
ECO_FINAL := $(ECO_DIR)/12_eco.v

-include tools/tools.mk
-include model/model.mk
-include flow/flow.mk
-include flow/eco.mk
-include flow/checks.mk
-include flow/handoff.mk
-include tests/tests.mk
-include tests/power_window/power_window.mk
-include tools/bench.mk
-include tools/glitch.mk

# Sign-off command
SIGNOFF ?= signoff
CI_OUT := $(BUILD)/ci

# Function checks of each level on the RTL: lock, design, bench, coverage and mutants
FUNCTION_CHECKS ?= lock,design,bench,coverage,mutants

.PHONY: function function-bf_part function-bf_top early early-bf_part early-bf_top

function: function-bf_part function-$(TOP_CONFIG)

# Constraints and taps of each placed level, before routing
early: early-bf_part early-bf_top

# Phony targets take no pattern rules, so each level gets its own pair of rules
define level_checks
function-$(1):
	@echo "function: $(1) ($$(FUNCTION_CHECKS))"
	$$(SIGNOFF) run signoff/$(1).toml --only $$(FUNCTION_CHECKS) --out $$(CI_OUT)/function-$(1)

early-$(1): $$(BUILD)/$(1)/6_place.odb
	@echo "early: $(1) on $$(BUILD)/$(1)/6_place.def"
	$$(SIGNOFF) run signoff/$(1).toml --early $$(BUILD)/$(1)/6_place.def
endef
$(foreach level,bf_part bf_top,$(eval $(call level_checks,$(level))))

# Both levels must be built and simulated at one core period
PART_DESIGN ?= designs/bf_part.json

.PHONY: period-check
period-check:
	@echo "period-check: core clock $(CORE_PERIOD) ns in design.json, against $(PART_DESIGN)"
	@part=$$(python3 -c '$(FIRST_PERIOD)' $(PART_DESIGN) 2>/dev/null) \
	  || { echo "period-check: FAIL, no clock period in $(PART_DESIGN)"; exit 1; }; \
	if [ "$$part" != "$(CORE_PERIOD)" ]; then \
	  echo "period-check: FAIL, $(PART_DESIGN) has $$part ns and design.json $(CORE_PERIOD) ns"; exit 1; \
	fi; \
	echo "period-check: PASS, both levels at $(CORE_PERIOD) ns"

# Continuous integration: model, function, full imaging, project simulations, flow at full size through routing
PART_FINAL := $(BUILD)/bf_part/11_eco.v
TOP_FINAL := $(TOP_DIR)/$(TOP_STAGE).v

test: period-check power-window-check cases-check delay-error function bench-grade bench-writes part-bench xcheck power-cycle reset-skew
	$(MAKE) route-part gds-part views-part route-check-bf_part early-bf_part floorplan-check-bf_part spares-bf_part equiv-part equiv-part-routed
	$(MAKE) scan-shift SCAN_LEVEL=bf_part SCAN_NETLIST=$(PART_FINAL)
	$(MAKE) route-top route-check-bf_top early-bf_top floorplan-check-bf_top spares-bf_top equiv-top equiv-top-routed
	$(MAKE) trunk-check
	$(MAKE) flat-timing
	$(MAKE) scan-shift SCAN_LEVEL=bf_top SCAN_NETLIST=$(TOP_FINAL) SCAN_PART_NETLIST=$(PART_FINAL)
	$(MAKE) bist-four-state TOP_NETLIST=$(TOP_FINAL) PART_NETLIST=$(PART_FINAL)
	@echo "test: every step passed or is a listed miss"

# Whole sign-off of both levels from a clean checkout, then the project's own scripts
# Pass SIGNOFF_ARGS=--record to renew runs/signoff.csv from the two whole runs
SIGNOFF_ARGS ?=
signoff:
	$(MAKE) period-check power-window-check
	$(MAKE) route-part gds-part views-part equiv-part-routed
	$(SIGNOFF) run signoff/bf_part.toml $(SIGNOFF_ARGS)
	$(MAKE) $(TOP_LAYOUT)
	$(SIGNOFF) run signoff/$(TOP_CONFIG).toml $(SIGNOFF_ARGS)
	$(MAKE) power-breakdown
	$(MAKE) flat-timing sram-paths clock-arrivals ir-drop xcheck power-cycle bist-fault
	$(MAKE) trunk-check trunk-window
	$(MAKE) xcheck power-cycle bist-four-state TOP_NETLIST=$(TOP_FINAL) PART_NETLIST=$(PART_FINAL)
	$(MAKE) scan-shift SCAN_LEVEL=bf_part SCAN_NETLIST=$(PART_FINAL)
	$(MAKE) scan-shift SCAN_LEVEL=bf_top SCAN_NETLIST=$(TOP_FINAL) SCAN_PART_NETLIST=$(PART_FINAL)
	$(MAKE) floorplan-check spares-bf_part spares-bf_top
	$(MAKE) handoff
	$(MAKE) handoff-check
