# Papayo-BWR implementation

ROOT      := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
FLOW_HOME ?= /opt/orfs/flow
FLOW_DIR  ?= $(ROOT)/build/flow
UNITS_DIR ?= $(ROOT)/build/flow-units

# Every run uses the same thread counts, so that results repeat exactly:
# eight up to the clock tree, twelve for routing and finishing, which run
# alone on the machine.
NUM_CORES   := 8
ROUTE_CORES := 12

# The platform assigns DONT_USE_CELLS after the design configuration, so it is
# set here. DFFHQx4 has no scan twin and must never be mapped. AO221 stays
# in use because the pick loop needs its one level (runs/decompose-probe.rst),
# and flow/decompose.tcl splits those with slack to spare before legalization,
# since their five inputs on adjacent M1 tracks drew 2.5 router markers each
# (runs/route-s3.rst).
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*

# Fill is filler cells only, because decap cells placed after routing can
# break spacing to the wires. The platform appends its decap cells to any
# list that the design configuration gives. Each threshold voltage needs its
# own fillers (DPL-0050 stopped the fill on the SLVT clock buffers).
FILL := FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L \
	FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_R \
	FILLERxp5_ASAP7_75t_SL FILLER_ASAP7_75t_SL

ORFS_ARGS = -f $(FLOW_HOME)/Makefile --no-print-directory \
	DESIGN_CONFIG=$(ROOT)/flow/config.mk \
	FLOW_HOME=$(FLOW_HOME) \
	NUM_CORES=$(NUM_CORES) \
	DONT_USE_CELLS="$(DONT_USE)" \
	FILL_CELLS="$(FILL)"

# The stock run target pipes its session through tee, so its exit status is
# always tee's. A step run that way counts as done only when its log holds the
# line that the script prints last. The pattern is in double quotes, so that a
# shell loop can put its variable into it.
require_line = grep -q "$(2)" $(1) || { echo "$(1): no line '$(2)', so the step failed"; exit 1; }

ORFS = env TMPDIR=/tmp $(MAKE) $(ORFS_ARGS) \
	WORK_HOME=$(FLOW_DIR) \
	RESULTS_DIR=$(FLOW_DIR) \
	LOG_DIR=$(FLOW_DIR)/logs \
	REPORTS_DIR=$(FLOW_DIR)/reports \
	OBJECTS_DIR=$(FLOW_DIR)/objects

.PHONY: synth synth-units floorplan place cts grt route eco finish gds ci-flow clean-flow

# flow stages, each database saved in build/flow
synth:
	$(ORFS) synth

floorplan:
	$(ORFS) floorplan

place:
	$(ORFS) $(PLACE_ARGS) place

cts:
	$(ORFS) cts

grt:
	$(ORFS) cts
	$(ORFS) NUM_CORES=$(ROUTE_CORES) grt

route:
	$(ORFS) cts
	$(ORFS) NUM_CORES=$(ROUTE_CORES) route

finish: eco
	$(ORFS) NUM_CORES=$(ROUTE_CORES) finish

# The timing ECO on the detailed route: threshold-voltage swaps that keep the
# routes, then delay cells at the hold endpoints that no swap mended, with a
# detailed route of the nets they split. The stamp is newer than
# 5_2_route.odb only after both steps ended, so the ECO runs again after a
# new detailed route or a failed step. After a failed hold step the swap step
# runs again on its own output, where it finds nothing left to swap.
ECO_DONE := $(FLOW_DIR)/5_2_route.eco_done

eco:
	$(ORFS) cts
	$(ORFS) NUM_CORES=$(ROUTE_CORES) 5_2_route
	$(MAKE) -f $(ROOT)/Makefile --no-print-directory $(ECO_DONE)

$(ECO_DONE): $(FLOW_DIR)/5_2_route.odb
	$(ORFS) NUM_CORES=$(ROUTE_CORES) run RUN_SCRIPT=$(ROOT)/flow/eco.tcl RUN_LOG_NAME_STEM=5_2_eco
	@$(call require_line,$(FLOW_DIR)/logs/5_2_eco.log,^eco: done)
	$(ORFS) NUM_CORES=$(ROUTE_CORES) ECO_MODE=hold_buffers run RUN_SCRIPT=$(ROOT)/flow/eco.tcl RUN_LOG_NAME_STEM=5_2_eco_hold
	@$(call require_line,$(FLOW_DIR)/logs/5_2_eco_hold.log,^eco: done)
	touch $@

# The stock gds target leaves out 6_final.sdc, which the views need. Fill and
# every later stage read 5_2_route.odb, so they start from the ECO round.
gds: eco
	$(ORFS) NUM_CORES=$(ROUTE_CORES) gds $(FLOW_DIR)/6_final.sdc

# hand-off views in build/views, from the final database unless VIEWS_ODB
# names another. The late and early Liberty models of each corner are written
# in a session of their own, and the typical corner takes the platform's TT
# libraries.
VIEWS_DIR     ?= $(ROOT)/build/views
VIEWS_ODB     ?= $(FLOW_DIR)/6_final.odb
VIEWS_GDS     ?= $(basename $(VIEWS_ODB)).gds
VIEWS_SDC     ?= $(basename $(VIEWS_ODB)).sdc
VIEWS_CORNERS := slow typical fast
VIEWS_THREADS := 3
VIEWS_RUN = env TMPDIR=/tmp $(MAKE) $(ORFS_ARGS) run NUM_CORES=$(VIEWS_THREADS) \
	VIEWS_DIR=$(abspath $(VIEWS_DIR)) VIEWS_ODB=$(abspath $(VIEWS_ODB)) VIEWS_CORNERS="$(VIEWS_CORNERS)" \
	WORK_HOME=$(abspath $(VIEWS_DIR)) RESULTS_DIR=$(abspath $(VIEWS_DIR)) \
	LOG_DIR=$(abspath $(VIEWS_DIR))/logs REPORTS_DIR=$(abspath $(VIEWS_DIR))/reports \
	OBJECTS_DIR=$(abspath $(VIEWS_DIR))/objects

.PHONY: views
views: $(VIEWS_ODB) $(VIEWS_GDS) $(VIEWS_SDC)
	rm -f $(VIEWS_DIR)/papayo_bwr.* $(VIEWS_DIR)/objects/papayo_bwr.*
	mkdir -p $(VIEWS_DIR)/objects
	cp $(ROOT)/constraints/papayo_bwr.func.sdc $(ROOT)/constraints/papayo_bwr.shift.sdc $(VIEWS_DIR)
	cp $(VIEWS_SDC) $(VIEWS_DIR)/papayo_bwr.final.sdc
	grep -v set_driving_cell $(ROOT)/constraints/papayo_bwr.func.sdc > $(VIEWS_DIR)/objects/papayo_bwr.model.sdc
	$(VIEWS_RUN) RUN_SCRIPT=$(ROOT)/flow/write_views.tcl RUN_LOG_NAME_STEM=views
	@$(call require_line,$(VIEWS_DIR)/logs/views.log,^write_views: done)
	for corner in $(VIEWS_CORNERS); do \
		$(VIEWS_RUN) RUN_SCRIPT=$(ROOT)/flow/write_timing_model.tcl RUN_LOG_NAME_STEM=model_$$corner VIEWS_CORNER=$$corner || exit 1; \
		$(call require_line,$(VIEWS_DIR)/logs/model_$$corner.log,^write_timing_model: $$corner done); \
	done
	cp $(VIEWS_GDS) $(VIEWS_DIR)/papayo_bwr.gds

# The views against the routed database they came from. Port timing of the
# block and of the model is tabled per corner, one session at a time, and
# check_views.tcl compares the tables and checks the abstract. A session that
# fails leaves no table, which check_views.tcl reports as a failure.
VIEWS_SPEF ?= $(basename $(VIEWS_ODB)).spef

.PHONY: check-views
check-views:
	rm -f $(VIEWS_DIR)/reports/port_timing.*
	status=0; \
	for corner in $(VIEWS_CORNERS); do \
		$(VIEWS_RUN) RUN_SCRIPT=$(ROOT)/scripts/port_timing.tcl RUN_LOG_NAME_STEM=check_block_$$corner \
			VIEWS_CORNER=$$corner CHECK_SIDE=block CHECK_SPEF=$(abspath $(VIEWS_SPEF)) || status=1; \
		$(VIEWS_RUN) RUN_SCRIPT=$(ROOT)/scripts/port_timing.tcl RUN_LOG_NAME_STEM=check_model_$$corner \
			VIEWS_CORNER=$$corner CHECK_SIDE=model || status=1; \
	done; \
	$(VIEWS_RUN) RUN_SCRIPT=$(ROOT)/scripts/check_views.tcl RUN_LOG_NAME_STEM=check_views || status=1; \
	$(call require_line,$(VIEWS_DIR)/logs/check_views.log,^check_views: all .* items pass) || status=1; \
	exit $$status

# CI runs the flow through global placement. The hooks stop it on an
# unconstrained endpoint, a constraint that matches nothing, an illegal macro
# or an unconnected supply.
ci-flow:
	$(ORFS) 3_3_place_gp

# cells per top-level unit, from a synthesis that keeps every module
synth-units:
	env TMPDIR=/tmp $(MAKE) $(ORFS_ARGS) \
		WORK_HOME=$(UNITS_DIR) RESULTS_DIR=$(UNITS_DIR) LOG_DIR=$(UNITS_DIR)/logs \
		REPORTS_DIR=$(UNITS_DIR)/reports OBJECTS_DIR=$(UNITS_DIR)/objects \
		SYNTH_HIERARCHICAL=1 SYNTH_MINIMUM_KEEP_SIZE=0 \
		$(UNITS_DIR)/1_2_yosys.v
	tclsh $(ROOT)/flow/unit_cells.tcl $(UNITS_DIR)/1_2_yosys.v | tee $(UNITS_DIR)/reports/unit_cells.txt

clean-flow:
	rm -rf $(FLOW_DIR) $(UNITS_DIR)

# Project checks beside the sign-off command. Each prints one PASS or FAIL line
# per item and fails when its input is missing. The database variables take the
# latest stage of the flow that the check can read.
SCAN_ODB  ?= $(firstword $(wildcard $(addprefix $(FLOW_DIR)/,6_final.odb 5_route.odb 4_cts.odb 3_place.odb)))
CLOCK_ODB ?= $(firstword $(wildcard $(addprefix $(FLOW_DIR)/,6_final.odb 5_route.odb 4_cts.odb)))
RULE_ODB  ?= $(firstword $(wildcard $(addprefix $(FLOW_DIR)/,6_final.odb 5_route.odb)))
RESET_NETLIST ?= $(firstword $(wildcard $(addprefix $(FLOW_DIR)/,6_final.v 1_2_yosys.v)))
SUPPLY_ODB ?= $(FLOW_DIR)/3_place.odb
CHECK_THREADS := 3

.PHONY: checks check-reset check-reset-netlist check-scan check-clock check-rules check-supplies

checks: check-reset check-reset-netlist check-scan check-clock check-rules check-supplies

check-reset:
	tclsh $(ROOT)/scripts/reset_xcheck

check-reset-netlist:
	tclsh $(ROOT)/scripts/reset_xcheck --netlist "$(RESET_NETLIST)"

check-scan:
	tclsh $(ROOT)/scripts/scan_shift --odb "$(SCAN_ODB)" --chains $(FLOW_DIR)/scan_chains.tsv

check-clock:
	CHECK_ODB="$(CLOCK_ODB)" openroad -no_init -no_splash -exit -threads $(CHECK_THREADS) $(ROOT)/scripts/clock_report.tcl

check-rules:
	CHECK_ODB="$(RULE_ODB)" openroad -no_init -no_splash -exit -threads $(CHECK_THREADS) $(ROOT)/scripts/rule_report.tcl

# The supply grid alone, before any signal wire, so that a short between VDD
# and VSS cannot hide among the shorts of a route.
check-supplies:
	openroad -python -no_splash -exit $(ROOT)/scripts/check_supply_shorts.py "$(SUPPLY_ODB)"

# CI: the function checks, the flow through detailed placement with its own
# stops, sign-off's early checks on the placed database, and the floorplan and
# scan check, which reads padding from the legalized placement. Each sign-off
# run gets a folder of its own, since a run empties it. The function checks and
# the flow run side by side. The CI flow has a folder of its own and places
# without the timing- and routability-driven passes of global placement, which
# took most of its time and only move cells, so a later `make signoff` in the
# same checkout never takes its placement.
SIGNOFF_CONFIG := signoff/papayo_bwr.toml
CI_THREADS     := 8
CI_FLOW_DIR    := $(ROOT)/build/ci-flow
CI_PLACE_ARGS  := GPL_TIMING_DRIVEN=0 GPL_ROUTABILITY_DRIVEN=0

.PHONY: test test-function test-placed test-flow test-early test-floorplan

test:
	$(MAKE) -j 2 --output-sync=target test-function test-placed
	@echo "4 passed, 0 failed"

test-function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants,coverage -j $(CI_THREADS) --out build/signoff/ci-function

test-placed: test-flow
	$(MAKE) test-early
	$(MAKE) test-floorplan

# The flow's own make runs serially: the stock Makefile makes 2_1_floorplan.sdc
# only as a side product of 2_1_floorplan.odb, so a parallel make inherited from
# `make -j 2 test` stops with 'No rule to make target .../2_1_floorplan.sdc'.
test-flow:
	$(MAKE) -j1 place FLOW_DIR=$(CI_FLOW_DIR) PLACE_ARGS="$(CI_PLACE_ARGS)"

test-early:
	signoff run $(SIGNOFF_CONFIG) --early $(CI_FLOW_DIR)/3_place.odb -j $(CI_THREADS) --out build/signoff/ci-early

test-floorplan:
	CHECK_ODB=$(CI_FLOW_DIR)/3_place.odb CHECK_START_ODB=$(CI_FLOW_DIR)/2_floorplan.odb CHECK_CONFIG=$(ROOT)/flow/config.mk \
		openroad -no_init -no_splash -exit $(ROOT)/scripts/check_floorplan.tcl

# Full sign-off: every stage from a clean checkout to GDS, then the whole
# sign-off run (its figures recorded in runs/signoff.csv) and the own checks.
# The checks run even when the sign-off run fails, and the target fails when
# either did.
SIGNOFF_THREADS := 8

.PHONY: signoff

signoff: gds
	status=0; \
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_THREADS) --record --out build/signoff/full || status=1; \
	$(MAKE) -k checks || status=1; \
	exit $$status
