# Physical flow through placement

FLOW_MAKEFILE := $(lastword $(MAKEFILE_LIST))
export FLOW_HOME ?= /opt/orfs/flow
FLOW_BUILD = build/flow
FLOW_THREADS = 8
FLOW_RESULTS = $(FLOW_BUILD)/results/asap7/basecaller/base
FLOW_OPENROAD = openroad -no_init -threads $(FLOW_THREADS) -exit

# The platform overwrites DONT_USE_CELLS, so the whole list goes on the command line
FLOW_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

FLOW_COMMON = flow/setup.tcl flow/settings.tcl flow/basecaller.sdc flow/basecaller_flow.sdc
FLOW_STAGE = flow/stage.sh

.PHONY: synth floorplan pdn scan place-global place place-check
.PHONY: flow-synth flow-floorplan flow-pdn flow-scan flow-place-global flow-place flow-place-report

synth:
	@$(FLOW_STAGE) synth $(FLOW_BUILD)/synth.v \
	  $(sort $(wildcard rtl/*.sv)) flow/config.mk flow/basecaller.sdc \
	  -- $(MAKE) --no-print-directory -f $(FLOW_MAKEFILE) flow-synth

floorplan: synth
	@$(FLOW_STAGE) floorplan $(FLOW_BUILD)/2_floorplan.odb \
	  $(FLOW_BUILD)/synth.v flow/floorplan.tcl flow/pins.tcl $(FLOW_COMMON) \
	  -- $(MAKE) --no-print-directory -f $(FLOW_MAKEFILE) flow-floorplan

pdn: floorplan
	@$(FLOW_STAGE) pdn $(FLOW_BUILD)/3_pdn.odb \
	  $(FLOW_BUILD)/2_floorplan.odb flow/pdn.tcl \
	  -- $(MAKE) --no-print-directory -f $(FLOW_MAKEFILE) flow-pdn

scan: pdn
	@$(FLOW_STAGE) scan $(FLOW_BUILD)/3_scan.odb \
	  $(FLOW_BUILD)/3_pdn.odb flow/scan_swap.tcl \
	  -- $(MAKE) --no-print-directory -f $(FLOW_MAKEFILE) flow-scan

place-global: scan
	@$(FLOW_STAGE) place-global $(FLOW_BUILD)/4_1_global.odb \
	  $(FLOW_BUILD)/3_scan.odb flow/place_global.tcl flow/scan_stitch.tcl flow/pins.tcl $(FLOW_COMMON) \
	  -- $(MAKE) --no-print-directory -f $(FLOW_MAKEFILE) flow-place-global

place: place-global
	@$(FLOW_STAGE) place $(FLOW_BUILD)/4_place.odb \
	  $(FLOW_BUILD)/4_1_global.odb flow/place.tcl $(FLOW_COMMON) \
	  -- $(MAKE) --no-print-directory -f $(FLOW_MAKEFILE) flow-place
	@$(FLOW_STAGE) place-report $(FLOW_BUILD)/reports/place_shift.rpt \
	  $(FLOW_BUILD)/4_place.odb flow/report_place.tcl $(FLOW_COMMON) \
	  -- $(MAKE) --no-print-directory -f $(FLOW_MAKEFILE) flow-place-report

# Check a placed database, by default the one after repair
FLOW_CHECK_DB = $(FLOW_BUILD)/4_place.odb
place-check:
	status=0; \
	for mode in func shift; do \
	  CHECK_DB=$(FLOW_CHECK_DB) SIGNOFF_MODE=$$mode $(FLOW_OPENROAD) \
	    -log $(FLOW_BUILD)/logs/check_place_$$mode.log flow/check_place.tcl || status=1; \
	done; \
	python3 flow/check_floorplan.py --def $(basename $(FLOW_CHECK_DB)).def || status=1; \
	exit $$status

# Synthesize in ORFS and keep the netlist and its statistics
flow-synth:
	mkdir -p $(FLOW_BUILD)/logs $(FLOW_BUILD)/reports
	$(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=flow/config.mk \
	  WORK_HOME=$(CURDIR)/$(FLOW_BUILD) NUM_CORES=$(FLOW_THREADS) \
	  "DONT_USE_CELLS=$(FLOW_DONT_USE)" clean_synth synth
	cp $(FLOW_RESULTS)/1_2_yosys.v $(FLOW_BUILD)/synth.v
	cp $(FLOW_BUILD)/reports/asap7/basecaller/base/synth_stat.txt $(FLOW_BUILD)/reports/synth_stat.txt

flow-floorplan:
	mkdir -p $(FLOW_BUILD)/logs
	$(FLOW_OPENROAD) -log $(FLOW_BUILD)/logs/2_floorplan.log flow/floorplan.tcl

flow-pdn:
	$(FLOW_OPENROAD) -log $(FLOW_BUILD)/logs/3_pdn.log flow/pdn.tcl

flow-scan:
	$(FLOW_OPENROAD) -log $(FLOW_BUILD)/logs/3_scan.log flow/scan_swap.tcl

flow-place-global:
	$(FLOW_OPENROAD) -log $(FLOW_BUILD)/logs/4_1_global.log flow/place_global.tcl

flow-place:
	$(FLOW_OPENROAD) -log $(FLOW_BUILD)/logs/4_place.log flow/place.tcl

flow-place-report:
	status=0; \
	for mode in func shift; do \
	  SIGNOFF_MODE=$$mode $(FLOW_OPENROAD) -log $(FLOW_BUILD)/logs/4_report_$$mode.log flow/report_place.tcl || status=1; \
	done; \
	exit $$status

