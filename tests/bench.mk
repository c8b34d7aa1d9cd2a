# Reference model, bench vectors and the top-level testbench

PYTHON ?= python3
VERILATOR ?= verilator
BENCH_OUT ?= build/bench
BENCH_RTL ?= $(filter-out %_tb.sv,$(wildcard rtl/*.sv))
BENCH_MACROS ?= $(wildcard tb/macros/*.sv)
BENCH_SOURCES ?= tb/pde_top_tb.sv
BENCH_RUNS := smoke workload backpressure core_reset ring_reset ring reload pyramid thresholds schedule slices
BENCH_PERIOD_NS ?= 0.941
RUN ?= all

.PHONY: model-test cases sim sim-build coverage coverage-data coverage-selftest

# Check the model against its own worked cases
model-test:
	@echo "model-test: running tests/model/test_model.py"
	@$(PYTHON) tests/model/test_model.py

# Regenerate every case in tests/cases
cases:
	@$(PYTHON) model/gen_cases.py --out tests/cases
	@$(PYTHON) tb/bench_cases.py --out tests/cases
	@$(PYTHON) tests/unit/gen_slice_cases.py --out tests/cases/unit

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

# Line and branch coverage of the RTL under every bench run and unit testbench
# The top-level bench builds first on all jobs, since it is the longest build. Unit benches then build
# on one job each, without C++ optimisation and with one shared copy of the Verilator runtime, which
# halves the target's time; their runs are short.
COVERAGE_OUT ?= build/coverage
COVERAGE_JOBS ?= 3
COVERAGE_LONGEST := pde_slice pair_gen bank_arb stage2_path
COVERAGE_UNITS := $(COVERAGE_LONGEST) \
                  $(filter-out $(COVERAGE_LONGEST),$(patsubst tests/unit/%_tb.sv,%,$(wildcard tests/unit/*_tb.sv)))

# List the longest unit builds first, so that no long build is left running alone at the end
COVERAGE_DATA := $(foreach unit,$(COVERAGE_UNITS),$(COVERAGE_OUT)/unit-$(unit).dat) \
                 $(foreach run,$(BENCH_RUNS),$(COVERAGE_OUT)/top-$(run).dat)
COVERAGE_SELFTEST := tests/cases/coverage

coverage:
	@echo "coverage: building and running $(words $(BENCH_RUNS)) bench runs and $(words $(COVERAGE_UNITS)) unit benches"
	@rm -rf $(COVERAGE_OUT)/*.dat $(COVERAGE_OUT)/runtime
	@$(MAKE) --no-print-directory -j $(COVERAGE_JOBS) coverage-data
	@$(PYTHON) scripts/coverage.py --out $(COVERAGE_OUT) $(COVERAGE_DATA)

coverage-data: $(COVERAGE_DATA)

$(COVERAGE_OUT)/top/Vpde_top_tb: $(BENCH_RTL) $(BENCH_MACROS) $(BENCH_SOURCES)
	@mkdir -p $(COVERAGE_OUT)/top
	@echo "coverage: building pde_top_tb"
	@$(VERILATOR) --binary --timing -j $(COVERAGE_JOBS) --coverage-line -MAKEFLAGS OPT_FAST=-O1 -MAKEFLAGS OPT_GLOBAL=-O1 \
	  -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps --top-module pde_top_tb --Mdir $(COVERAGE_OUT)/top \
	  -o Vpde_top_tb -Irtl $(BENCH_RTL) $(BENCH_MACROS) $(BENCH_SOURCES) > $(COVERAGE_OUT)/top/build.log 2>&1 \
	  || { tail -40 $(COVERAGE_OUT)/top/build.log; echo "coverage: build of pde_top_tb failed"; exit 1; }

$(COVERAGE_OUT)/top-%.dat: $(COVERAGE_OUT)/top/Vpde_top_tb
	@echo "coverage: running +test=$*"
	@$(COVERAGE_OUT)/top/Vpde_top_tb +verilator+quiet +test=$* +period_ns=$(BENCH_PERIOD_NS) \
	  +verilator+coverage+file+$@.part > $(COVERAGE_OUT)/top-$*.log 2>&1; \
	if grep -v '^- ' $(COVERAGE_OUT)/top-$*.log | tail -1 | grep -q '^BENCH PASS'; then mv $@.part $@; \
	else tail -5 $(COVERAGE_OUT)/top-$*.log; echo "coverage: run $* failed"; exit 1; fi

$(COVERAGE_OUT)/unit-%.dat: | $(COVERAGE_OUT)/top/Vpde_top_tb
	@mkdir -p $(COVERAGE_OUT)/unit
	@case $* in *_stub) runner=tests/unit/run_stub ;; *) runner=tests/unit/run ;; esac; \
	UNIT_OUT=$(abspath $(COVERAGE_OUT))/unit UNIT_BUILD_JOBS=1 UNIT_RUNTIME_CACHE=$(abspath $(COVERAGE_OUT))/runtime \
	UNIT_BUILD_OPTIONS="--coverage-line -MAKEFLAGS OPT_FAST=-O0 -MAKEFLAGS OPT_SLOW=-O0 -MAKEFLAGS OPT_GLOBAL=-O0 \
	  -MAKEFLAGS OBJCACHE=$(abspath tests/unit/runtime_cache)" \
	UNIT_RUN_OPTIONS=+verilator+coverage+file+$(abspath $@).part \
	$$runner $* > $(COVERAGE_OUT)/unit-$*.log 2>&1 \
	  && mv $@.part $@ && echo "coverage: unit bench $* passed" \
	  || { tail -5 $(COVERAGE_OUT)/unit-$*.log; echo "coverage: unit bench $* failed"; exit 1; }

# The coverage script must fail on a coverage file that it can't read
coverage-selftest:
	@echo "coverage-selftest: running the script on a broken coverage file, which must fail"
	@mkdir -p $(COVERAGE_OUT)/selftest
	@if $(PYTHON) scripts/coverage.py --out $(COVERAGE_OUT)/selftest $(COVERAGE_SELFTEST)/truncated.dat \
	    > $(COVERAGE_OUT)/selftest/run.log 2>&1; then \
	  cat $(COVERAGE_OUT)/selftest/run.log; echo "coverage-selftest: FAIL, the broken file passed"; exit 1; fi
	@grep "FAIL .*truncated.dat:.*can't parse" $(COVERAGE_OUT)/selftest/run.log \
	  || { cat $(COVERAGE_OUT)/selftest/run.log; echo "coverage-selftest: FAIL, wrong reason"; exit 1; }
	@echo "coverage-selftest: PASS, the broken file was refused"
