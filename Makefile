# Mandalay-PDE build

SHELL := /bin/bash
PYTHON ?= python3
SIGNOFF ?= signoff

.PHONY: all test unit signoff signoff-slice signoff-top clean

all: test

-include tests/bench.mk
-include flow/flow.mk
-include flow/metrics.mk
-include tests/checks.mk

# Run the continuous-integration checks
test:
	./scripts/ci_checks

# Run every unit testbench, three at a time
UNIT_BENCHES := $(patsubst tests/unit/%_tb.sv,%,$(wildcard tests/unit/*_tb.sv))
UNIT_JOBS ?= 3

unit:
	@$(MAKE) --no-print-directory -j $(UNIT_JOBS) $(addprefix unit-,$(UNIT_BENCHES))

unit-%:
	@case $* in \
	  *_stub) tests/unit/run_stub $* > build/unit-$*.log 2>&1 ;; \
	  *) tests/unit/run $* > build/unit-$*.log 2>&1 ;; \
	esac; status=$$?; grep -E '^(unit|BENCH)' build/unit-$*.log | tail -3; exit $$status

# Sign off each level from a clean build
signoff: signoff-slice signoff-top

signoff-slice:
	$(SIGNOFF) run signoff/pde_slice.toml

signoff-top: signoff-slice
	$(SIGNOFF) run signoff/pde_top.toml

clean:
	rm -rf build/*
