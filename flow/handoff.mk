# Hand-off views of pde_slice and pde_top

HANDOFF_PYTHON ?= python3
HANDOFF_OUT ?= build/handoff
HANDOFF_JOBS ?= 3
HANDOFF_SLICE_SIGNOFF ?= build/signoff/pde_slice
HANDOFF_TOP_SIGNOFF ?= build/signoff/pde_top
HANDOFF_SLICE_VIEWS ?= $(or $(SLICE_VIEWS_FINAL),build/flow/pde_slice/abstract_final)
HANDOFF_SELFTEST ?= build/handoff-selftest
HANDOFF = $(HANDOFF_PYTHON) scripts/handoff/handoff.py --slice-views $(HANDOFF_SLICE_VIEWS) \
  --top-signoff $(HANDOFF_TOP_SIGNOFF) --jobs $(HANDOFF_JOBS)

.PHONY: handoff handoff-verify handoff-selftest

# Collect what the last sign-off of each level judged. No flow stage runs here: a source that is
# missing, or has changed since sign-off read it, fails the collection before anything is written.
handoff:
	$(HANDOFF) --slice-signoff $(HANDOFF_SLICE_SIGNOFF) --out $(HANDOFF_OUT)

handoff-verify:
	$(HANDOFF_PYTHON) scripts/handoff/handoff.py --verify --out $(HANDOFF_OUT)

# The collector must fail on a hand-off folder with a view missing or empty, and on a sign-off
# with a view missing. The last case mirrors the slice's real sign-off without its TT parasitics.
handoff-selftest:
	@rm -rf $(HANDOFF_SELFTEST) && mkdir -p $(HANDOFF_SELFTEST)
	@$(HANDOFF_PYTHON) tests/cases/handoff/generate.py --out $(HANDOFF_SELFTEST)/cases
	@echo "handoff-selftest: checking a hand-off folder with a view removed"
	@! $(HANDOFF_PYTHON) scripts/handoff/handoff.py --verify --out $(HANDOFF_SELFTEST)/cases/missing \
	  > $(HANDOFF_SELFTEST)/missing.log 2>&1 || { cat $(HANDOFF_SELFTEST)/missing.log; echo "handoff-selftest: FAIL, the check passed"; exit 1; }
	@grep "FAIL pde_slice/pde_slice_TT.spef is missing" $(HANDOFF_SELFTEST)/missing.log \
	  || { cat $(HANDOFF_SELFTEST)/missing.log; echo "handoff-selftest: FAIL, the missing view was not named"; exit 1; }
	@echo "handoff-selftest: checking a hand-off folder with a view emptied"
	@! $(HANDOFF_PYTHON) scripts/handoff/handoff.py --verify --out $(HANDOFF_SELFTEST)/cases/empty \
	  > $(HANDOFF_SELFTEST)/empty.log 2>&1 || { cat $(HANDOFF_SELFTEST)/empty.log; echo "handoff-selftest: FAIL, the check passed"; exit 1; }
	@grep "FAIL pde_top/pde_top_shift_FF.sdc is empty" $(HANDOFF_SELFTEST)/empty.log \
	  || { cat $(HANDOFF_SELFTEST)/empty.log; echo "handoff-selftest: FAIL, the empty view was not named"; exit 1; }
	@echo "handoff-selftest: collecting from the slice's sign-off without its TT parasitics"
	@mirror=$(HANDOFF_SELFTEST)/pde_slice; mkdir -p $$mirror/parasitics; \
	for item in report.json layout timing; do ln -s $(abspath $(HANDOFF_SLICE_SIGNOFF))/$$item $$mirror/$$item; done; \
	for corner in SS FF; do ln -s $(abspath $(HANDOFF_SLICE_SIGNOFF))/parasitics/$$corner.spef $$mirror/parasitics/; done
	@! $(HANDOFF) --slice-signoff $(HANDOFF_SELFTEST)/pde_slice --out $(HANDOFF_SELFTEST)/out \
	  > $(HANDOFF_SELFTEST)/collect.log 2>&1 || { cat $(HANDOFF_SELFTEST)/collect.log; echo "handoff-selftest: FAIL, the collector passed"; exit 1; }
	@grep "FAIL pde_slice spef at TT .*/parasitics/TT.spef is missing" $(HANDOFF_SELFTEST)/collect.log \
	  || { cat $(HANDOFF_SELFTEST)/collect.log; echo "handoff-selftest: FAIL, the missing view was not named"; exit 1; }
	@test ! -e $(HANDOFF_SELFTEST)/out || { echo "handoff-selftest: FAIL, the collector wrote views"; exit 1; }
	@echo "handoff-selftest: PASS, every bad case failed and named its view"

# The slice's port budget table of the integration notes
PORT_BUDGETS = $(HANDOFF_PYTHON) scripts/handoff/port_budgets.py

.PHONY: port-budgets port-budgets-check

port-budgets:
	$(PORT_BUDGETS)

# The committed table must match the RTL and the constraints, and the generator must fail on a port
# without a budget, a pattern that matches nothing and a delay it can't read.
port-budgets-check:
	$(PORT_BUDGETS) --check
	$(PORT_BUDGETS) --selftest
