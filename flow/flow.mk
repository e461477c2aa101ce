# Physical flow

FLOW_MAKEFILE := $(lastword $(MAKEFILE_LIST))
export FLOW_HOME ?= /opt/orfs/flow
FLOW_BUILD = build/flow
FLOW_THREADS = 8
FLOW_RESULTS = $(FLOW_BUILD)/results/asap7/basecaller/base
FLOW_OPENROAD = openroad -no_init -threads $(FLOW_THREADS) -exit

# The platform overwrites DONT_USE_CELLS, so the whole list goes on the command line
FLOW_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

FLOW_COMMON = flow/setup.tcl flow/settings.tcl flow/basecaller.sdc flow/basecaller_flow.sdc
FLOW_CLOCK = flow/clock_arrival.tcl
FLOW_STAGE = flow/stage.sh

.PHONY: synth floorplan pdn scan place-global place place-check cts route-global route final
.PHONY: flow-synth flow-floorplan flow-pdn flow-scan flow-place-global flow-place flow-place-report
.PHONY: flow-cts flow-route-global flow-route flow-final flow-stage-report eco

synth:
	@$(FLOW_STAGE) synth $(FLOW_BUILD)/synth.v \
	  $(sort $(wildcard rtl/*.sv)) flow/config.mk flow/basecaller.sdc \
	  -- $(MAKE) --no-print-directory -f $(FLOW_MAKEFILE) flow-synth

floorplan: synth
	@$(FLOW_STAGE) floorplan $(FLOW_BUILD)/2_floorplan.odb \
	  $(FLOW_BUILD)/synth.v flow/floorplan.tcl flow/pins.tcl flow/pins.csv $(FLOW_COMMON) \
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
	  $(FLOW_BUILD)/3_scan.odb flow/place_global.tcl flow/scan_stitch.tcl $(FLOW_COMMON) \
	  -- $(MAKE) --no-print-directory -f $(FLOW_MAKEFILE) flow-place-global

place: place-global
	@$(FLOW_STAGE) place $(FLOW_BUILD)/4_place.odb \
	  $(FLOW_BUILD)/4_1_global.odb flow/place.tcl $(FLOW_COMMON) \
	  -- $(MAKE) --no-print-directory -f $(FLOW_MAKEFILE) flow-place
	@$(FLOW_STAGE) place-report $(FLOW_BUILD)/reports/place_shift.rpt \
	  $(FLOW_BUILD)/4_place.odb flow/report_place.tcl $(FLOW_COMMON) \
	  -- $(MAKE) --no-print-directory -f $(FLOW_MAKEFILE) flow-place-report

cts: place
	@$(FLOW_STAGE) cts $(FLOW_BUILD)/5_cts.odb \
	  $(FLOW_BUILD)/4_place.odb flow/cts.tcl flow/scan_restitch.tcl flow/hold.tcl $(FLOW_CLOCK) $(FLOW_COMMON) \
	  -- $(MAKE) --no-print-directory -f $(FLOW_MAKEFILE) flow-cts
	@$(FLOW_STAGE) cts-report $(FLOW_BUILD)/reports/cts_shift.rpt \
	  $(FLOW_BUILD)/5_cts.odb flow/report_stage.tcl $(FLOW_CLOCK) $(FLOW_COMMON) \
	  -- $(MAKE) --no-print-directory -f $(FLOW_MAKEFILE) flow-stage-report REPORT_STAGE=cts

route-global: cts
	@$(FLOW_STAGE) route-global $(FLOW_BUILD)/5_1_grt.odb \
	  $(FLOW_BUILD)/5_cts.odb flow/route_global.tcl flow/hold.tcl $(FLOW_COMMON) \
	  -- $(MAKE) --no-print-directory -f $(FLOW_MAKEFILE) flow-route-global
	@$(FLOW_STAGE) route-global-report $(FLOW_BUILD)/reports/grt_shift.rpt \
	  $(FLOW_BUILD)/5_1_grt.odb flow/report_stage.tcl $(FLOW_CLOCK) $(FLOW_COMMON) \
	  -- $(MAKE) --no-print-directory -f $(FLOW_MAKEFILE) flow-stage-report REPORT_STAGE=grt

route: route-global
	@$(FLOW_STAGE) route $(FLOW_BUILD)/5_route.odb \
	  $(FLOW_BUILD)/5_1_grt.odb flow/route_detail.tcl $(FLOW_COMMON) \
	  -- $(MAKE) --no-print-directory -f $(FLOW_MAKEFILE) flow-route

# Timing ECO on the routed database: extract it, repair slews, setup and hold
# on the extracted parasitics, and route the touched nets again into 5_eco.odb
eco: route
	@$(FLOW_STAGE) route-extract $(FLOW_BUILD)/5_route.spef \
	  $(FLOW_BUILD)/5_route.odb flow/extract.tcl flow/setup.tcl flow/settings.tcl \
	  -- env EXTRACT_DB=5_route $(FLOW_OPENROAD) -log $(FLOW_BUILD)/logs/5_route_extract.log flow/extract.tcl
	@$(FLOW_STAGE) eco $(FLOW_BUILD)/5_eco.odb \
	  $(FLOW_BUILD)/5_route.odb $(FLOW_BUILD)/5_route.spef flow/eco.tcl flow/hold.tcl $(FLOW_COMMON) \
	  -- $(FLOW_OPENROAD) -log $(FLOW_BUILD)/logs/5_eco.log flow/eco.tcl

final: eco
	@$(FLOW_STAGE) final $(FLOW_BUILD)/final.gds \
	  $(FLOW_BUILD)/5_eco.odb flow/final.tcl $(FLOW_COMMON) \
	  -- $(MAKE) --no-print-directory -f $(FLOW_MAKEFILE) flow-final
	@$(FLOW_STAGE) final-report $(FLOW_BUILD)/reports/final_shift.rpt \
	  $(FLOW_BUILD)/6_final.odb flow/report_stage.tcl $(FLOW_CLOCK) $(FLOW_COMMON) \
	  -- $(MAKE) --no-print-directory -f $(FLOW_MAKEFILE) flow-stage-report REPORT_STAGE=final

# Check a placed database, by default the one after repair
FLOW_CHECK_DB = $(FLOW_BUILD)/4_place.odb
place-check:
	status=0; \
	for mode in func shift; do \
	  CHECK_DB=$(FLOW_CHECK_DB) SIGNOFF_MODE=$$mode $(FLOW_OPENROAD) \
	    -log $(FLOW_BUILD)/logs/check_place_$$mode.log flow/check_place.tcl || status=1; \
	done; \
	python3 flow/check_floorplan.py --def $(basename $(FLOW_CHECK_DB)).def --chains $(FLOW_BUILD)/scan_chains_place.txt || status=1; \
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


flow-cts:
	$(FLOW_OPENROAD) -log $(FLOW_BUILD)/logs/5_cts.log flow/cts.tcl

flow-route-global:
	$(FLOW_OPENROAD) -log $(FLOW_BUILD)/logs/5_1_grt.log flow/route_global.tcl

flow-route:
	$(FLOW_OPENROAD) -log $(FLOW_BUILD)/logs/5_route.log flow/route_detail.tcl

# Fill and write the final database and DEF, then stream the GDS. The
# technology's LEF paths count from the DEF's folder, or the GDS loses its vias.
FLOW_KLAYOUT_TECH = $(FLOW_BUILD)/objects/final.lyt
FLOW_PLATFORM = $(FLOW_HOME)/platforms/asap7
flow-final:
	$(FLOW_OPENROAD) -log $(FLOW_BUILD)/logs/6_final.log flow/final.tcl
	mkdir -p $(dir $(FLOW_KLAYOUT_TECH))
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py \
	  --template $(FLOW_PLATFORM)/KLayout/asap7.lyt --output $(FLOW_KLAYOUT_TECH) \
	  --lef-files $(FLOW_PLATFORM)/lef/asap7_tech_1x_201209.lef \
	  $(foreach vt,L R SL,$(FLOW_PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	  $(foreach macro,fakeram7_256x32 fakeram7_64x256 fakeram_256x128,$(FLOW_PLATFORM)/lef/$(macro).lef) \
	  --reference-dir $(FLOW_BUILD)
	GDS_ALLOW_EMPTY='fakeram.*' klayout -zz -rd design_name=basecaller \
	  -rd in_def=$(FLOW_BUILD)/6_final.def \
	  -rd in_files="$(foreach vt,L R SL,$(FLOW_PLATFORM)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)" \
	  -rd seal_file= -rd layer_map= -rd out_file=$(FLOW_BUILD)/final.gds \
	  -rd tech_file=$(FLOW_KLAYOUT_TECH) \
	  -r $(FLOW_HOME)/util/def2stream.py > $(FLOW_BUILD)/logs/6_gds.log 2>&1 || { tail -20 $(FLOW_BUILD)/logs/6_gds.log; exit 1; }
	tail -5 $(FLOW_BUILD)/logs/6_gds.log
	ln -sf 6_final.odb $(FLOW_BUILD)/final.odb

flow-stage-report:
	status=0; \
	for mode in func shift; do \
	  REPORT_STAGE=$(REPORT_STAGE) SIGNOFF_MODE=$$mode $(FLOW_OPENROAD) \
	    -log $(FLOW_BUILD)/logs/report_$(REPORT_STAGE)_$$mode.log flow/report_stage.tcl || status=1; \
	done; \
	exit $$status

# Write the hand-off views, then read them back as an integrator would.
# One session writes the LEF, netlist, GDS and SPEF. Then the Liberty views
# of each mode and corner and the SDC of each mode and corner get a session
# of their own, VIEWS_JOBS at a time on one thread each, the long Liberty
# sessions first. VIEWS_SOURCE holds the final database and GDS; the views,
# their logs and the check's work go under VIEWS_BUILD.
VIEWS_SOURCE = $(FLOW_BUILD)
VIEWS_BUILD = $(FLOW_BUILD)
VIEWS_DIR = $(VIEWS_BUILD)/views
VIEWS_ENV = VIEW_SOURCE=$(VIEWS_SOURCE) VIEW_DIR=$(VIEWS_DIR) CLOCK_PERIOD_PS=1111
VIEWS_JOBS = 3
VIEWS_SESSIONS = $(foreach corner,SS TT FF,liberty:shift:$(corner) liberty:func:$(corner)) \
  $(foreach mode,func shift,$(foreach corner,SS TT FF,sdc:$(mode):$(corner)))
.PHONY: views
views:
	@test -f $(VIEWS_SOURCE)/final.odb -a -f $(VIEWS_SOURCE)/final.gds || { echo "views: no final database or GDS in $(VIEWS_SOURCE); run the routing stages first"; exit 1; }
	mkdir -p $(VIEWS_BUILD)/logs
	$(VIEWS_ENV) VIEW_THREADS=2 openroad -no_init -threads 2 -exit -log $(VIEWS_BUILD)/logs/7_views.log flow/views.tcl
	printf '%s\n' $(VIEWS_SESSIONS) | xargs -P $(VIEWS_JOBS) -I @ sh -c '\
	  session=@; output=$${session%%:*}; rest=$${session#*:}; mode=$${rest%:*}; corner=$${rest#*:}; \
	  if [ $$output = sdc ]; then log=7_views_$${mode}_$$corner; \
	  elif [ $$mode = func ]; then log=7_views_$$corner; else log=7_views_$${corner}_$$mode; fi; \
	  $(VIEWS_ENV) VIEW_OUTPUT=$$output VIEW_CORNER=$$corner VIEW_MODE=$$mode VIEW_THREADS=1 openroad -no_init -threads 1 -exit \
	    -log $(VIEWS_BUILD)/logs/$$log.log flow/views.tcl > /dev/null \
	  && echo "views: $$session written" || { echo "views: $$session failed, see $(VIEWS_BUILD)/logs/$$log.log"; exit 1; }'
	python3 checks/views_check.py $(VIEWS_DIR) --build $(VIEWS_BUILD)/views_check
