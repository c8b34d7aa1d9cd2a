# Scan shift and four-state reset simulations

PYTHON ?= python3
SIMCHECKS_OUT ?= build/simchecks
SIMCHECKS_THREADS ?= 2
SCAN_SIM_TIMEOUT ?= 1800
SCAN_SIM_MODELS ?= $(wildcard tb/macros/*.sv)
SCAN_SIM = $(PYTHON) scripts/scan_sim/scan_sim.py --models $(SCAN_SIM_MODELS) \
  --threads $(SIMCHECKS_THREADS) --timeout $(SCAN_SIM_TIMEOUT)

# Netlists: an OpenROAD database (written out as Verilog) or a Verilog netlist
SLICE_SCAN_NETLIST ?= build/flow/pde_slice/results/asap7/pde_slice/base/6_final.odb
SLICE_SCAN_CHAINS ?= build/flow/pde_slice/reports/asap7/pde_slice/base/scan_chains.txt
TOP_SCAN_NETLIST ?= build/flow/pde_top/results/asap7/pde_top/base/6_final.odb
TOP_SCAN_CHAINS ?= build/flow/pde_top/reports/asap7/pde_top/base/scan_chains.txt

.PHONY: scan-sim-slice scan-sim-top reset-sim checks-selftest

# Shift through every chain of the slice
scan-sim-slice:
	@$(SCAN_SIM) --top pde_slice --netlist $(SLICE_SCAN_NETLIST) --chains $(SLICE_SCAN_CHAINS) \
	  --out $(SIMCHECKS_OUT)/scan-slice

# Shift through every chain of the top, with the slice netlist in each slice instance
scan-sim-top:
	@$(SCAN_SIM) --top pde_top --netlist $(TOP_SCAN_NETLIST) --block $(SLICE_SCAN_NETLIST) \
	  --chains $(TOP_SCAN_CHAINS) --out $(SIMCHECKS_OUT)/scan-top

# Reset both levels from X, the top with its resets released in both orders
RESET_SIM_RUNS = slice:designs/pde_slice.json: top:designs/pde_top.json: top-reversed:designs/pde_top.json:--reverse

reset-sim:
	@failed=""; \
	for run in $(RESET_SIM_RUNS); do \
	  IFS=: read -r name design option <<< "$$run"; \
	  echo "reset-sim: run $$name"; \
	  $(PYTHON) scripts/reset_sim/reset_sim.py --design $$design --models $(wildcard tb/macros/*.sv) \
	    --out $(SIMCHECKS_OUT)/reset-$$name $$option || failed="$$failed $$name"; \
	done; \
	if [ -n "$$failed" ]; then echo "reset-sim: FAIL in$$failed"; exit 1; fi; \
	echo "reset-sim: PASS, $(words $(RESET_SIM_RUNS)) runs"

# Both checks on good and bad inputs
checks-selftest:
	@PYTHON=$(PYTHON) SIMCHECKS_OUT=$(SIMCHECKS_OUT) SIMCHECKS_THREADS=$(SIMCHECKS_THREADS) scripts/checks_selftest
