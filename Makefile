# ============================================================================
# Makefile
# Implementation flow targets for bude_wcl
# ============================================================================

FLOW_HOME ?= /opt/orfs/flow
NUM_BINS  ?= 32
RUN       ?= bins$(NUM_BINS)
FLOW_WORK  = $(CURDIR)/build/flow/$(RUN)

# The platform's own list is replaced on the command line. DFFHQx4 has no
# scan twin, and synthesis maps to LVT only so that SLVT stays with the
# timing repair that needs it.
DONT_USE       = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*
SYNTH_DONT_USE = $(DONT_USE) *_ASAP7_75t_SL

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
       DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(FLOW_WORK) \
       NUM_CORES=8 NUM_BINS=$(NUM_BINS)

.PHONY: synth floorplan place ci-flow place-report route final eco views signoff

# The flow's SDC sources the mode files, which the flow does not track, so
# a change to any of them restarts the run from synthesis.
$(FLOW_WORK)/constraints.stamp: $(wildcard constraints/*.sdc)
	rm -f $(FLOW_WORK)/results/asap7/bude_wcl/base/clock_period.txt
	mkdir -p $(FLOW_WORK)
	touch $@

synth: $(FLOW_WORK)/constraints.stamp
	$(ORFS) DONT_USE_CELLS="$(SYNTH_DONT_USE)" synth

floorplan: synth
	$(ORFS) DONT_USE_CELLS="$(DONT_USE)" floorplan

place: floorplan
	$(ORFS) DONT_USE_CELLS="$(DONT_USE)" place

# CI: through global placement, then the tools' own messages decide
ci-flow: floorplan
	$(ORFS) DONT_USE_CELLS="$(DONT_USE)" 3_3_place_gp
	$(ORFS) DONT_USE_CELLS="$(DONT_USE)" run RUN_SCRIPT=$(CURDIR)/scripts/ci_flow_check.tcl RUN_LOG_NAME_STEM=3_9_ci_flow_check
	scripts/ci_flow_check.sh $(FLOW_WORK)/logs/asap7/bude_wcl/base

# Scan chains, group clock muxes and the clock tree on the placed database.
# Each stage below rebuilds only when the stage before it is newer; to run
# one again on the same input, call the flow's do-STEP target.
.PHONY: cts
cts: place
	$(ORFS) DONT_USE_CELLS="$(DONT_USE)" cts

# Worst paths by unit and congestion on the placed database
place-report: place
	$(ORFS) DONT_USE_CELLS="$(DONT_USE)" run RUN_SCRIPT=$(CURDIR)/scripts/place_report.tcl RUN_LOG_NAME_STEM=3_9_place_report

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------
CI_BASE = build/flow/ci/results/asap7/bude_wcl/base

.PHONY: ci ci-function ci-implementation

ci: ci-function ci-implementation

# Bench, coverage, mutants, model, directed cases and the coherent rate sweep
ci-function:
	signoff run signoff/bude_wcl.toml --only lock,design,bench,coverage,mutants -j 8 --out build/signoff/ci_function
	cd model && python3 -m unittest
	checks/macro_check.sh
	tests/run_bench.sh cases
	python3 tests/check_cases.py "build/bench/logs/test=cases.log"
	tests/coherent_sweep.sh
	tests/doc_cycles.sh

# Flow through global placement, early sign-off and the floorplan targets
ci-implementation:
	$(MAKE) ci-flow RUN=ci
	signoff run signoff/bude_wcl.toml --early $(CI_BASE)/3_3_place_gp.odb --out build/signoff/ci_early
	ODB=$(CI_BASE)/3_3_place_gp.odb openroad -exit -no_splash -no_init checks/floorplan.tcl

route: cts
	$(ORFS) DONT_USE_CELLS="$(DONT_USE)" route

# Fill, final database, DEF and GDS
final: route
	$(ORFS) DONT_USE_CELLS="$(DONT_USE)" finish
	$(ORFS) DONT_USE_CELLS="$(DONT_USE)" run RUN_SCRIPT=$(CURDIR)/flow/names.tcl RUN_LOG_NAME_STEM=6_9_names

# Timing repair on the routed database, written as 6_1_eco and streamed as
# the flow streams the final layout
RESULTS     = $(FLOW_WORK)/results/asap7/bude_wcl/base
OBJECTS     = $(FLOW_WORK)/objects/asap7/bude_wcl/base
LOGS        = $(FLOW_WORK)/logs/asap7/bude_wcl/base
orfs_value  = $(shell $(ORFS) print-$(1) | sed -n 's/^$(1): //p')

# The ECO's route is repaired again in a session of its own (eco_route.tcl),
# which finds nothing to do when the first route was clean.
# The repair keeps 20 ps of setup and 10 ps of hold margin: in the first
# ECO (run rtl3) the repair reached -3.4 ps, rerouting the repaired nets
# left -15.8 ps, and one hold path missed by 3.1 ps at FF in sign-off.
# Rerouting a resized driver's net can still cost more than that margin
# (22 ps on a 40-load net in the release run at ffd266a), so while the
# extraction after the route reads under 1 ps of setup or hold, a further
# round repairs the written database with its own parasitics, at half the
# margins so that it touches fewer nets. Three rounds at most.
eco: final
	$(ORFS) DONT_USE_CELLS="$(DONT_USE)" ECO_PARASITICS=$(CURDIR)/build/signoff/bude_wcl/parasitics \
	  SETUP_SLACK_MARGIN=20 HOLD_SLACK_MARGIN=10 \
	  run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=6_2_eco
	for round in 2 3; do \
	  read setup hold < $(RESULTS)/6_1_eco.slack || exit 1; \
	  echo "ECO: worst setup $$setup ps, worst hold $$hold ps"; \
	  awk -v setup=$$setup -v hold=$$hold 'BEGIN { exit !(setup < 1 || hold < 1) }' || break; \
	  $(ORFS) DONT_USE_CELLS="$(DONT_USE)" ECO_PARASITICS=$(CURDIR)/build/signoff/bude_wcl/parasitics \
	    ECO_SOURCE=6_1_eco SETUP_SLACK_MARGIN=10 HOLD_SLACK_MARGIN=5 \
	    run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=6_2_eco_round$$round || exit 1; \
	done
	$(ORFS) DONT_USE_CELLS="$(DONT_USE)" run RUN_SCRIPT=$(CURDIR)/flow/eco_route.tcl RUN_LOG_NAME_STEM=6_4_eco_route
	GDS_ALLOW_EMPTY='$(call orfs_value,GDS_ALLOW_EMPTY)' $(call orfs_value,KLAYOUT_CMD) -zz \
	  -rd design_name=bude_wcl -rd in_def=$(RESULTS)/6_1_eco.def \
	  -rd in_files="$(call orfs_value,GDS_FILES)" -rd seal_file="" \
	  -rd out_file=$(RESULTS)/6_1_eco.gds -rd tech_file=$(OBJECTS)/klayout.lyt -rd layer_map="" \
	  -r $(FLOW_HOME)/util/def2stream.py > $(LOGS)/6_3_eco_gds.log 2>&1 || { tail $(LOGS)/6_3_eco_gds.log; exit 1; }

# Hand-off views of the ECO database: each mode's SDC, then each corner's
# SPEF and Liberty in a session of its own, then each SDC read alone in STA.
# The typical corner reads the platform's TT libraries, and the register
# files have one view for every corner.
VIEWS_DIR    = $(CURDIR)/build/views
VIEW_MODES   = func shift
VIEW_CORNERS = slow typical fast

views: eco
	mkdir -p $(VIEWS_DIR)
	for mode in $(VIEW_MODES); do \
	  $(ORFS) VIEW=$$mode VIEW_SOURCE=6_1_eco VIEWS_DIR=$(VIEWS_DIR) \
	    run RUN_SCRIPT=$(CURDIR)/flow/views.tcl RUN_LOG_NAME_STEM=7_views_$$mode || exit 1; \
	done
	for corner in $(VIEW_CORNERS); do \
	  $(ORFS) VIEW=$$corner CORNERS=$$corner VIEW_SOURCE=6_1_eco VIEWS_DIR=$(VIEWS_DIR) \
	    'TYPICAL_LIB_FILES=$$(TC_NLDM_LIB_FILES) $$(ADDITIONAL_LIBS)' \
	    run RUN_SCRIPT=$(CURDIR)/flow/views.tcl RUN_LOG_NAME_STEM=7_views_$$corner || exit 1; \
	done
	cp $(RESULTS)/6_1_eco.gds $(VIEWS_DIR)/bude_wcl.gds
	cp $(RESULTS)/6_1_eco.def $(VIEWS_DIR)/bude_wcl.def
	for mode in $(VIEW_MODES); do \
	  VIEW=$$mode VIEWS_DIR=$(VIEWS_DIR) VIEW_LIBERTY="$(call orfs_value,SLOW_LIB_FILES)" \
	    sta -no_splash -exit $(CURDIR)/flow/views_sdc_check.tcl > $(LOGS)/7_views_sdc_$$mode.log 2>&1 \
	    || { tail -20 $(LOGS)/7_views_sdc_$$mode.log; exit 1; }; \
	  tail -1 $(LOGS)/7_views_sdc_$$mode.log; \
	done

# Whole rebuild from RTL to views in a run folder of its own, then the
# sign-off command with the release bars (--release, nothing may be open),
# which compares the figures with runs/signoff.csv, and the project's own
# checks side by side. The sign-off command writes that record only in a run
# of its own: make signoff-record, after a change that moves the figures.
# Every check runs, and any failure sets the exit status.
CHECKS_DIR = $(CURDIR)/build/checks/$(RUN)

.PHONY: signoff-run signoff-record signoff-checks picture

signoff: RUN = signoff
signoff:
	rm -rf $(FLOW_WORK) $(VIEWS_DIR) $(CHECKS_DIR)
	$(MAKE) views RUN=$(RUN)
	$(MAKE) -k -j 2 signoff-run signoff-checks RUN=$(RUN)

signoff-run:
	signoff run signoff/bude_wcl.toml -D run=$(RUN) -D final=6_1_eco -j 8 --release

signoff-record:
	signoff run signoff/bude_wcl.toml -D run=$(RUN) -D final=6_1_eco -j 8 --record --out build/signoff/record

signoff-checks:
	mkdir -p $(CHECKS_DIR)
	status=0; \
	tests/run_bench.sh > $(CHECKS_DIR)/bench.log 2>&1 || status=1; \
	tail -3 $(CHECKS_DIR)/bench.log; \
	tests/check_cases.py build/bench/logs/test=cases.log || status=1; \
	tests/coherent_sweep.sh || status=1; \
	tests/doc_cycles.sh || status=1; \
	checks/reset_xcheck.sh || status=1; \
	checks/reset_xcheck.sh NETLIST=$(VIEWS_DIR)/bude_wcl.v || status=1; \
	checks/scan_shift.sh NETLIST=$(VIEWS_DIR)/bude_wcl.v CHAINS=$(RESULTS)/scan_chains.csv || status=1; \
	checks/macro_check.sh && checks/macro_check.sh $(VIEWS_DIR) || status=1; \
	ODB=$(RESULTS)/6_1_eco.odb CHAINS=$(RESULTS)/scan_chains.csv openroad -exit -no_splash -no_init checks/floorplan.tcl || status=1; \
	NETLIST=$(VIEWS_DIR)/bude_wcl.v openroad -exit -no_splash -no_init checks/vt_share.tcl || status=1; \
	checks/ir_drop.sh ODB=$(RESULTS)/6_1_eco.odb OUT=$(CHECKS_DIR)/ir || status=1; \
	checks/ir_drop.sh ODB=$(RESULTS)/6_1_eco.odb OUT=$(CHECKS_DIR)/ir_liberty SRAM_POWER=liberty \
	  VCD=$(CHECKS_DIR)/ir/sim/workload.vcd || echo "INFO IR at the kit Liberty's SRAM power: estimate only, not judged"; \
	mkdir -p $(VIEWS_DIR)/ir && cp $(CHECKS_DIR)/ir/*.png $(CHECKS_DIR)/ir/*_VDD.csv $(CHECKS_DIR)/ir/*_VSS.csv $(VIEWS_DIR)/ir/ || status=1; \
	$(MAKE) picture RUN=$(RUN) || status=1; \
	exit $$status

# Layout picture of the hand-off database: cells, macros and the M8 and M9
# power straps, drawn from their rectangles
picture:
	DB=$(RESULTS)/6_1_eco.odb OUT=$(VIEWS_DIR)/layout.csv \
	  openroad -exit -no_splash -no_init scripts/layout_picture.tcl > $(LOGS)/7_picture.log 2>&1 \
	  || { tail $(LOGS)/7_picture.log; exit 1; }
	$(PYTHON_EXE) scripts/layout_picture.py $(VIEWS_DIR)/layout.csv $(VIEWS_DIR)/layout.ppm
	convert $(VIEWS_DIR)/layout.ppm $(VIEWS_DIR)/layout.png
	rm -f $(VIEWS_DIR)/layout.csv $(VIEWS_DIR)/layout.ppm
