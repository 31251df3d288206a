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
