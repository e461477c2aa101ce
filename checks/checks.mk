# Project checks of the targets that sign-off does not measure

CHECKS_MAKEFILE := $(lastword $(MAKEFILE_LIST))
CHECKS_PYTHON ?= python3

# Inputs, each a stage of the flow until the final database replaces it
CHECKS_FLOORPLAN_DB ?= build/flow/2_floorplan.odb
CHECKS_PLACED_DB ?= build/flow/4_place.odb
CHECKS_TREE_DB ?= build/flow/5_cts.odb
CHECKS_CHAINS ?= build/flow/scan_chains.txt
CHECKS_SCAN_DB ?= $(CHECKS_PLACED_DB)
CHECKS_VT_DB ?= $(CHECKS_PLACED_DB)
CHECKS_POWER_DB ?= $(CHECKS_PLACED_DB)

# Extracted parasitics for skew and power, placement estimates when empty
CHECKS_SPEF ?=
CHECKS_SPEF_ARGUMENT = $(if $(CHECKS_SPEF),--spef $(CHECKS_SPEF))

CHECKS_FLOORPLAN_DEF ?= $(basename $(CHECKS_PLACED_DB)).def

CHECKS_ALL = check-reset-x check-vt-share check-utilization check-floorplan check-clock-skew check-scan-shift \
  check-idle-power

.PHONY: own-checks own-checks-tests $(CHECKS_ALL)

# Four-state reset of the RTL, under a minute
check-reset-x:
	$(CHECKS_PYTHON) checks/reset_x.py

# SLVT share, under a minute
check-vt-share:
	$(CHECKS_PYTHON) checks/vt_share.py $(CHECKS_VT_DB)

# Outline and utilization of every stage built, under a minute
check-utilization:
	$(CHECKS_PYTHON) checks/utilization.py $(CHECKS_FLOORPLAN_DB)

# Macros, pin plan, chains and layers of a placed or final layout, under a minute
check-floorplan:
	$(CHECKS_PYTHON) flow/check_floorplan.py --def $(CHECKS_FLOORPLAN_DEF) --chains $(CHECKS_CHAINS)

# Loop and port register skew at SS and FF, about a minute
check-clock-skew:
	$(CHECKS_PYTHON) checks/clock_skew.py $(CHECKS_TREE_DB) $(CHECKS_SPEF_ARGUMENT)

# Scan shift through every chain, about 4 minutes with the netlist build
check-scan-shift:
	$(CHECKS_PYTHON) checks/scan_shift.py $(CHECKS_SCAN_DB) --chains $(CHECKS_CHAINS)

# Idle and full-load power from the workload, about 15 minutes with the netlist build. It
# takes the reports of make power from CHECKS_POWER_DIR where they were made from the
# same database, parasitics and bench.
CHECKS_POWER_DIR ?= build/checks/idle_power
check-idle-power:
	$(CHECKS_PYTHON) checks/idle_power.py $(CHECKS_POWER_DB) $(CHECKS_SPEF_ARGUMENT) --build $(CHECKS_POWER_DIR)

# Run every check, going on past a failure
own-checks:
	@passed=0; failed=0; failures=""; \
	for target in $(CHECKS_ALL); do \
	  echo "own-checks: $$target"; \
	  if $(MAKE) --no-print-directory -f $(CHECKS_MAKEFILE) $$target; then \
	    passed=$$((passed + 1)); \
	  else \
	    failed=$$((failed + 1)); \
	    failures="$$failures $$target"; \
	  fi; \
	done; \
	for target in $$failures; do echo "own-checks: failed: $$target"; done; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

# Show every check failing on its bad input
own-checks-tests:
	tests/checks/run.sh

# Inserted cells by purpose, counts and area of any stage, with their power
# when an activity file is given (a few minutes with the final parasitics)
CHECKS_PURPOSE_DB ?= build/flow/final.odb
CHECKS_PURPOSE_SYNTH ?= build/flow/synth.v
CHECKS_PURPOSE_VCD ?=
CHECKS_PURPOSE_CORNER ?= TT
CHECKS_PURPOSE_DIR ?= build/checks/cell_purpose
.PHONY: cell-purpose
cell-purpose:
	$(CHECKS_PYTHON) checks/cell_purpose.py $(CHECKS_PURPOSE_DB) --synth $(CHECKS_PURPOSE_SYNTH) \
	  $(CHECKS_SPEF_ARGUMENT) $(if $(CHECKS_PURPOSE_VCD),--vcd $(CHECKS_PURPOSE_VCD)) \
	  --corner $(CHECKS_PURPOSE_CORNER) --out $(CHECKS_PURPOSE_DIR)
