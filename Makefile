# Base caller build

SHELL := /bin/bash
PYTHON ?= python3
SIGNOFF_CONFIG = signoff/basecaller.toml
NUM_CORES ?= 8

.PHONY: check model-test cases cases-check bench unit smoke lint signoff-ci early power picture signoff signoff-run

include flow/flow.mk
include checks/checks.mk

# Run the checks that CI runs
check:
	tests/run_checks.sh

# Test the reference model
model-test:
	$(PYTHON) -m pytest -q model

# Regenerate the bench cases from the model
cases:
	$(PYTHON) model/gen_cases.py

# Regenerate the cases and fail where they differ from the committed ones
cases-check: cases
	git diff --exit-code --stat -- tests/cases

# Run the bench on the RTL with the project's own runner
bench:
	tb/run.sh

# Run the datapath unit benches
unit:
	tests/unit/run.sh

# Run the control smoke test
smoke:
	tests/smoke/run.sh

# Lint the RTL
lint:
	verilator --lint-only -Wall -Wno-DECLFILENAME --top-module basecaller rtl/*.sv tb/models/*.sv tb/models/icg_cell.v

# Judge the function and the bench as CI does
signoff-ci:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j $(NUM_CORES) --out build/signoff/ci

# Judge constraints and taps on the placed database
early: place-global
	signoff run $(SIGNOFF_CONFIG) --early build/flow/4_1_global.odb -j $(NUM_CORES)

# Run the whole sign-off on the final database
signoff-run:
	signoff run $(SIGNOFF_CONFIG) -j $(NUM_CORES)

# Write the idle and full-load power reports of the final database at TT and SS,
# with the activity of each window of the workload, into POWER_DIR.
# POWER_PERIOD_NS=1.111 reports the same layout at the 900 MHz grade's period.
POWER_DB ?= build/flow/final.odb
POWER_SPEF ?= build/flow/6_final.spef
POWER_DIR ?= build/flow/power
power:
	$(PYTHON) checks/power.py $(POWER_DB) --spef $(POWER_SPEF) --out $(POWER_DIR) $(if $(POWER_PERIOD_NS),--period-ns $(POWER_PERIOD_NS))

# Draw the README picture from the final database. Name the run and its
# commit in the title, for example PICTURE_TITLE="run closure, commit 27aa32d".
PICTURE_DB ?= build/flow/final.odb
PICTURE_TITLE ?= basecaller
picture:
	$(PYTHON) flow/picture.py $(PICTURE_DB) runs/final.png --title "$(PICTURE_TITLE)"

# Rebuild everything to GDS, then judge it with the sign-off command while the
# hand-off views with their check, the power reports and the project's own
# checks run beside it. A setup miss at global route goes on to detailed
# routing here, since sign-off measures it. SIGNOFF_FLAGS=--record writes the
# run's figures to runs/signoff.csv, where a plain run compares them. The views,
# power and own checks write build/views.log, build/power.log and
# build/own_checks.log, whose ends are printed after all have ended. The idle
# power check takes the reports that make power wrote, and the inserted cells
# are sorted by purpose with the full-load activity at TT and SS.
SIGNOFF_FLAGS ?=
signoff: export FLOW_ROUTE_ANYWAY = 1
signoff: final
	status=0; \
	$(MAKE) --no-print-directory views > build/views.log 2>&1 & views=$$!; \
	( $(MAKE) --no-print-directory power > build/power.log 2>&1; power=$$?; \
	  for corner in TT SS; do \
	    $(MAKE) --no-print-directory cell-purpose CHECKS_PURPOSE_VCD=$(POWER_DIR)/load.vcd CHECKS_PURPOSE_CORNER=$$corner \
	      CHECKS_SPEF=build/flow/6_final.spef CHECKS_PURPOSE_DIR=build/checks/cell_purpose_$$corner >> build/power.log 2>&1 || power=1; \
	  done; \
	  $(MAKE) --no-print-directory own-checks CHECKS_PLACED_DB=build/flow/final.odb CHECKS_TREE_DB=build/flow/final.odb \
	    CHECKS_FLOORPLAN_DEF=build/flow/6_final.def \
	    CHECKS_SPEF=build/flow/6_final.spef CHECKS_POWER_DIR=$(POWER_DIR) > build/own_checks.log 2>&1 || exit 1; \
	  exit $$power ) & checks=$$!; \
	signoff run $(SIGNOFF_CONFIG) -j $(NUM_CORES) $(SIGNOFF_FLAGS) || status=1; \
	wait $$views || status=1; \
	wait $$checks || status=1; \
	grep -E '^views' build/views.log | tail -n 60; \
	cat build/power.log build/own_checks.log; \
	exit $$status
