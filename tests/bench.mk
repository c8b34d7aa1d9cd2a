# Reference model, bench vectors and the top-level testbench

PYTHON ?= python3
VERILATOR ?= verilator
BENCH_OUT ?= build/bench
BENCH_RTL ?= $(filter-out %_tb.sv,$(wildcard rtl/*.sv))
BENCH_MACROS ?= $(wildcard tb/macros/*.sv)
BENCH_SOURCES ?= tb/pde_top_tb.sv
BENCH_RUNS := smoke workload backpressure core_reset ring_reset ring reload pyramid thresholds schedule
BENCH_PERIOD_NS ?= 0.941
RUN ?= all

.PHONY: model-test cases sim sim-build

# Check the model against its own worked cases
model-test:
	@echo "model-test: running tests/model/test_model.py"
	@$(PYTHON) tests/model/test_model.py

# Regenerate every case in tests/cases
cases:
	@$(PYTHON) model/gen_cases.py --out tests/cases
	@$(PYTHON) tb/bench_cases.py --out tests/cases

# Build the bench on the RTL and the macro models
$(BENCH_OUT)/obj/Vpde_top_tb: $(BENCH_RTL) $(BENCH_MACROS) $(BENCH_SOURCES)
	@mkdir -p $(BENCH_OUT)/obj
	@echo "sim: building pde_top_tb from $(words $(BENCH_RTL)) RTL files"
	@$(VERILATOR) --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
	  --top-module pde_top_tb --Mdir $(BENCH_OUT)/obj -o Vpde_top_tb \
	  -Irtl $(BENCH_RTL) $(BENCH_MACROS) $(BENCH_SOURCES) > $(BENCH_OUT)/build.log 2>&1 \
	  || { tail -40 $(BENCH_OUT)/build.log; echo "sim: build failed"; exit 1; }

sim-build: $(BENCH_OUT)/obj/Vpde_top_tb

# Run one bench run (RUN=name) or all of them, each from the repository root
sim: sim-build
	@runs="$(if $(filter all,$(RUN)),$(BENCH_RUNS),$(RUN))"; failed=""; total=0; \
	for run in $$runs; do \
	  echo "sim: running +test=$$run"; \
	  start=$$(date +%s.%N); \
	  $(BENCH_OUT)/obj/Vpde_top_tb +verilator+quiet +test=$$run +period_ns=$(BENCH_PERIOD_NS) > $(BENCH_OUT)/$$run.log 2>&1; \
	  end=$$(date +%s.%N); \
	  total=$$(awk "BEGIN{print $$total + $$end - $$start}"); \
	  grep -E '^(FIGURE|BENCH|ERROR)' $(BENCH_OUT)/$$run.log | head -20; \
	  if grep -v '^- ' $(BENCH_OUT)/$$run.log | tail -1 | grep -q '^BENCH PASS'; then \
	    echo "sim: $$run passed in $$(awk "BEGIN{printf \"%.1f\", $$end - $$start}") s"; \
	  else \
	    tail -5 $(BENCH_OUT)/$$run.log; echo "sim: $$run FAILED in $$(awk "BEGIN{printf \"%.1f\", $$end - $$start}") s"; failed="$$failed $$run"; \
	  fi; \
	done; \
	echo "sim: $$(echo $$runs | wc -w) runs in $$(awk "BEGIN{printf \"%.1f\", $$total}") s"; \
	if [ -n "$$failed" ]; then echo "sim: failed:$$failed"; exit 1; fi; \
	echo "sim: all runs passed"
