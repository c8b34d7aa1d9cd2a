# Mandalay-PDE build

SHELL := /bin/bash
PYTHON ?= python3
SIGNOFF ?= signoff

.PHONY: all test unit signoff signoff-slice signoff-top clean

all: test

-include tests/bench.mk
-include flow/flow.mk

# Run the continuous-integration checks
test:
	./scripts/ci_checks

# Run every unit testbench
unit:
	@for bench in tests/unit/*_tb.sv; do \
	  name=$$(basename $$bench _tb.sv); \
	  tests/unit/run $$name || exit 1; \
	done

# Sign off each level from a clean build
signoff: signoff-slice signoff-top

signoff-slice:
	$(SIGNOFF) run signoff/pde_slice.toml

signoff-top: signoff-slice
	$(SIGNOFF) run signoff/pde_top.toml

clean:
	rm -rf build/*
