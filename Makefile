# Brachiumo-BF build

SHELL := /bin/bash
BUILD := build

.PHONY: all test signoff

all: test

-include tools/tools.mk
-include model/model.mk
-include flow/flow.mk
-include flow/checks.mk
-include tests/tests.mk
-include tools/bench.mk

# Sign-off command
SIGNOFF ?= signoff
CI_OUT := $(BUILD)/ci

# Function checks of each level on the RTL: lock, design, bench and mutants
FUNCTION_CHECKS ?= lock,design,bench,mutants

.PHONY: function function-bf_part function-bf_top early early-bf_part early-bf_top

function: function-bf_part function-bf_top

function-%:
	@echo "function: $* ($(FUNCTION_CHECKS))"
	$(SIGNOFF) run signoff/$*.toml --only $(FUNCTION_CHECKS) --out $(CI_OUT)/function-$*

# Constraints and taps of each placed level, before routing
early: early-bf_part early-bf_top

early-%: $(BUILD)/%/6_place.odb
	@echo "early: $* on $(BUILD)/$*/6_place.def"
	$(SIGNOFF) run signoff/$*.toml --early $(BUILD)/$*/6_place.def

# Continuous integration: model, function, project simulations, flow at full size
test: cases-check delay-error function xcheck power-cycle
	$(MAKE) place-part early-bf_part floorplan-check-bf_part
	$(MAKE) part-views synth-top eqcheck-part
	$(MAKE) place-top early-bf_top floorplan-check-bf_top eqcheck-top
	@echo "test: every step passed"
