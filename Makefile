# Mandalay-PDE build

SHELL := /bin/bash
PYTHON ?= python3
SIGNOFF ?= signoff

.PHONY: all test unit signoff signoff-slice signoff-top clean

all: test

-include tests/bench.mk
-include flow/flow.mk
-include flow/metrics.mk
-include flow/handoff.mk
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

# Sign off each level from a clean build: the flow to GDS, the sign-off command, then the
# project's own checks of what the command does not measure. It takes hours and is not in CI.
signoff: signoff-slice signoff-top

signoff-slice: slice-final
	@status=0; $(SIGNOFF) run signoff/pde_slice.toml -j 8 || status=1; \
	$(MAKE) --no-print-directory -k scan-sim-slice metrics-slice || status=1; exit $$status

signoff-top: slice-final top-final
	@status=0; $(SIGNOFF) run signoff/pde_top.toml -j 8 || status=1; \
	$(MAKE) --no-print-directory -k scan-sim-top reset-sim metrics-top metrics-flat metrics-power || status=1; \
	exit $$status

clean:
	rm -rf build/*
