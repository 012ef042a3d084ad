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
	tests/run_bench.sh cases
	python3 tests/check_cases.py "build/bench/logs/test=cases.log"
	tests/coherent_sweep.sh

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

# The repair keeps 20 ps of setup and 10 ps of hold margin: in the first
# ECO (run rtl3) the repair reached -3.4 ps, rerouting the repaired nets
# left -15.8 ps, and one hold path missed by 3.1 ps at FF in sign-off.
eco: final
	$(ORFS) DONT_USE_CELLS="$(DONT_USE)" ECO_PARASITICS=$(CURDIR)/build/signoff/bude_wcl/parasitics \
	  SETUP_SLACK_MARGIN=20 HOLD_SLACK_MARGIN=10 \
	  run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=6_2_eco
	GDS_ALLOW_EMPTY='$(call orfs_value,GDS_ALLOW_EMPTY)' $(call orfs_value,KLAYOUT_CMD) -zz \
	  -rd design_name=bude_wcl -rd in_def=$(RESULTS)/6_1_eco.def \
	  -rd in_files="$(call orfs_value,GDS_FILES)" -rd seal_file="" \
	  -rd out_file=$(RESULTS)/6_1_eco.gds -rd tech_file=$(OBJECTS)/klayout.lyt -rd layer_map="" \
	  -r $(FLOW_HOME)/util/def2stream.py > $(LOGS)/6_3_eco_gds.log 2>&1 || { tail $(LOGS)/6_3_eco_gds.log; exit 1; }

# Hand-off views of the ECO database: each mode's SDC, then each corner's
# SPEF and Liberty in a session of its own
VIEWS_DIR = $(CURDIR)/build/views

views: eco
	mkdir -p $(VIEWS_DIR)
	for mode in func shift; do \
	  $(ORFS) VIEW=$$mode VIEW_SOURCE=6_1_eco VIEWS_DIR=$(VIEWS_DIR) \
	    run RUN_SCRIPT=$(CURDIR)/flow/views.tcl RUN_LOG_NAME_STEM=7_views_$$mode || exit 1; \
	done
	for corner in slow fast; do \
	  $(ORFS) VIEW=$$corner CORNERS=$$corner VIEW_SOURCE=6_1_eco VIEWS_DIR=$(VIEWS_DIR) \
	    run RUN_SCRIPT=$(CURDIR)/flow/views.tcl RUN_LOG_NAME_STEM=7_views_$$corner || exit 1; \
	done
	cp $(RESULTS)/6_1_eco.gds $(VIEWS_DIR)/bude_wcl.gds
	cp $(RESULTS)/6_1_eco.def $(VIEWS_DIR)/bude_wcl.def

# Whole rebuild from RTL to views in a run folder of its own, then the
# sign-off command and the project's own checks. Every command runs, and
# any failure sets the exit status.
signoff: RUN = signoff
signoff:
	rm -rf $(FLOW_WORK) $(VIEWS_DIR)
	$(MAKE) place RUN=$(RUN)
	$(MAKE) views RUN=$(RUN)
	status=0; \
	signoff run signoff/bude_wcl.toml -j 8 || status=1; \
	tests/run_bench.sh || status=1; \
	tests/check_cases.py build/bench/logs/test=cases.log || status=1; \
	tests/coherent_sweep.sh || status=1; \
	checks/reset_xcheck.sh || status=1; \
	checks/reset_xcheck.sh NETLIST=$(VIEWS_DIR)/bude_wcl.v || status=1; \
	checks/scan_shift.sh NETLIST=$(VIEWS_DIR)/bude_wcl.v CHAINS=$(RESULTS)/scan_chains.csv || status=1; \
	ODB=$(RESULTS)/6_1_eco.odb openroad -exit -no_splash -no_init checks/floorplan.tcl || status=1; \
	NETLIST=$(VIEWS_DIR)/bude_wcl.v openroad -exit -no_splash -no_init checks/vt_share.tcl || status=1; \
	checks/ir_drop.sh ODB=$(RESULTS)/6_1_eco.odb || status=1; \
	exit $$status
