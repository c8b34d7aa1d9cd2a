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

.PHONY: scan-sim-slice scan-sim-top reset-sim reset-sim-rtl checks-selftest

# Shift through every chain of the slice
scan-sim-slice:
	@$(SCAN_SIM) --top pde_slice --netlist $(SLICE_SCAN_NETLIST) --chains $(SLICE_SCAN_CHAINS) \
	  --out $(SIMCHECKS_OUT)/scan-slice

# Shift through every chain of the top, with the slice netlist in each slice instance
scan-sim-top:
	@$(SCAN_SIM) --top pde_top --netlist $(TOP_SCAN_NETLIST) --block $(SLICE_SCAN_NETLIST) \
	  --chains $(TOP_SCAN_CHAINS) --out $(SIMCHECKS_OUT)/scan-top

# Reset each level's netlist from X, the top with its resets released in both orders
RESET_SIM_TIMEOUT ?= 1800
RESET_SIM = $(PYTHON) scripts/reset_sim/reset_sim.py --models $(wildcard tb/macros/*.sv) \
  --cells $(SIMCHECKS_OUT)/asap7_cells.sv --timeout $(RESET_SIM_TIMEOUT)

reset-sim:
	@failed=""; \
	echo "reset-sim: run slice netlist"; \
	$(RESET_SIM) --design designs/pde_slice.json --netlist $(SLICE_SCAN_NETLIST) \
	  --out $(SIMCHECKS_OUT)/reset-slice || failed="$$failed slice"; \
	echo "reset-sim: run top netlist"; \
	$(RESET_SIM) --design designs/pde_top.json --netlist $(TOP_SCAN_NETLIST) --block $(SLICE_SCAN_NETLIST) \
	  --order both --out $(SIMCHECKS_OUT)/reset-top || failed="$$failed top"; \
	if [ -n "$$failed" ]; then echo "reset-sim: FAIL in$$failed"; exit 1; fi; \
	echo "reset-sim: PASS, slice and top netlists, the top's resets released in both orders"

# The same on the RTL, which needs no flow results
reset-sim-rtl:
	@failed=""; \
	echo "reset-sim: run slice RTL"; \
	$(RESET_SIM) --design designs/pde_slice.json --out $(SIMCHECKS_OUT)/reset-rtl-slice || failed="$$failed slice"; \
	echo "reset-sim: run top RTL"; \
	$(RESET_SIM) --design designs/pde_top.json --order both --out $(SIMCHECKS_OUT)/reset-rtl-top || failed="$$failed top"; \
	if [ -n "$$failed" ]; then echo "reset-sim: FAIL in$$failed"; exit 1; fi; \
	echo "reset-sim: PASS, slice and top RTL, the top's resets released in both orders"

# Both checks on good and bad inputs
checks-selftest:
	@PYTHON=$(PYTHON) SIMCHECKS_OUT=$(SIMCHECKS_OUT) SIMCHECKS_THREADS=$(SIMCHECKS_THREADS) scripts/checks_selftest
