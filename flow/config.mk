# ORFS design configuration of papayo_bwr on ASAP7

export PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
export FLOW_SCRIPTS = $(PROJECT_ROOT)/flow

export PLATFORM        = asap7
export DESIGN_NAME     = papayo_bwr
export DESIGN_NICKNAME = papayo_bwr

# sources
export VERILOG_FILES = $(sort $(wildcard $(PROJECT_ROOT)/rtl/*.v))
export SDC_FILE      = $(PROJECT_ROOT)/constraints/papayo_bwr.func.sdc

# macros
# The kit ships no GDS for the fakeregfile macros, so their cells stay empty in the merge.
MACRO_MASTERS          = fakeregfile_32x46 fakeregfile_64x64 fakeregfile_128x64
export ADDITIONAL_LEFS = $(foreach m,$(MACRO_MASTERS),$(PLATFORM_DIR)/lef/$(m).lef)
export ADDITIONAL_LIBS = $(foreach m,$(MACRO_MASTERS),$(PLATFORM_DIR)/lib/NLDM/$(m).lib)
export GDS_ALLOW_EMPTY = fake.*

# The stock metrics reports cost minutes a stage at this size. The hooks after
# placement, the clock tree, global routing and the final report print the
# figures instead.
export SKIP_REPORT_METRICS = 1

# corners
# Repair sees the slow corner for setup and the fast one for hold. The macros
# have a typical view only, which both corners read.
export CORNERS        = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# synthesis
# LVT comes first, so flops, tie cells and clock buffers are LVT. ABC may take
# SLVT on critical cones; the placement report gives the SLVT share, which must
# stay at or below 35%.
export CORNER                 = WC
export ASAP7_USE_VT           = LVT RVT SLVT
export ADDER_MAP_FILE         =
export SYNTH_ARGS             = -noabc
export ABC_AREA               = 0
export ABC_CLOCK_PERIOD_IN_PS = 1250
export SYNTH_HIERARCHICAL     = 0
export POST_SYNTH_TCL         = $(FLOW_SCRIPTS)/post_synth.tcl

# floorplan
# Die 1.6 times as wide as tall, core inset 2.16 um on every side so that rows,
# the M4 tracks at the macro pins and the south macros share one grid.
export DIE_AREA            = 0 0 226.368 141.48
export CORE_AREA           = 2.16 2.16 224.208 139.32
export MACRO_CHANNEL_WIDTH = 5.0
export MACRO_ROWS_HALO_X   = 0.108
export MACRO_ROWS_HALO_Y   = 0.27
export REMOVE_ABC_BUFFERS  = 0
export POST_FLOORPLAN_TCL  = $(FLOW_SCRIPTS)/floorplan.tcl
export PDN_TCL             = $(FLOW_SCRIPTS)/pdn.tcl
export POST_PDN_TCL        = $(FLOW_SCRIPTS)/pdn_finish.tcl

# placement
# Global placement pads every cell alike or none, so the one-site padding of
# cells with five or more signal pins is set before each legalizing step, from
# detailed placement on. The density target leaves room for it.
export PLACE_DENSITY                    = 0.62
export GPL_TIMING_DRIVEN                = 1
export GPL_ROUTABILITY_DRIVEN           = 1
# Global placement stops at an overflow of 0.15 rather than 0.1. On the
# netlist of ec87c3c the last timing-driven repair left the overflow stalled
# near 0.13 while the density penalty grew thirtyfold, and the wire length
# went from 748,035 to 1,293,391 um in the last 90 iterations, which put
# setup at -884 ps before legalization (runs/release-1.2.rst).
export GLOBAL_PLACEMENT_ARGS            = -overflow 0.15
export POST_GLOBAL_PLACE_TCL            = $(FLOW_SCRIPTS)/post_global_place.tcl
# Ahead of legalization, AO221 cells whose slack is at least
# DECOMPOSE_KEEP_SLACK are split into two AO21 cells each (flow/decompose.tcl),
# then the wide cells are padded.
export PRE_DETAIL_PLACE_TCL             = $(FLOW_SCRIPTS)/pre_detail_place.tcl
export DECOMPOSE_KEEP_SLACK             = 50
export POST_DETAIL_PLACE_TCL            = $(FLOW_SCRIPTS)/report_place.tcl

# The placement improver after legalization left two cells inside the padding
# of their neighbours (DPL-0033), so the flow keeps the legalizer's result as
# it is.
export ENABLE_DPO = 0
export PRE_REPAIR_TIMING_POST_PLACE_TCL = $(FLOW_SCRIPTS)/padding.tcl

# clock tree
# cts_trunk.tcl builds the ctrl_clk trunk by hand, and the tree builder grows
# one tree below it. Timing is repaired in post_cts.tcl, after the constraints
# are read again, so that port budgets follow the built tree.
# The builder is given the two root nets alone. Left to find the clock nets
# itself, it also built a tree of three BUFx12f under each of the 448 gates,
# which drive 8 to 16 flops each, and piled them beside the gates
# (runs/cts-roots.rst). Each gate now drives its flops directly.
export PRE_CTS_TCL            = $(FLOW_SCRIPTS)/cts_trunk.tcl
export CTS_ARGS               = -sink_clustering_enable -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} -root_buf BUFx12f_ASAP7_75t_L -clk_nets {ctrl_clk_root fab_clk}
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(FLOW_SCRIPTS)/post_cts.tcl
export FUNCTIONAL_SDC         = $(PROJECT_ROOT)/constraints/papayo_bwr.func.sdc
# Hold is repaired to 8 ps beyond the 10 ps uncertainty of the constraints,
# which covers the difference between placement estimates and extraction.
# At 20 ps nearly every scan hop took a buffer.
export HOLD_SLACK_MARGIN      = 8

# routing
export MIN_ROUTING_LAYER     = M2
export MAX_ROUTING_LAYER     = M7
export MIN_CLK_ROUTING_LAYER = M6
export PRE_GLOBAL_ROUTE_TCL  = $(FLOW_SCRIPTS)/pre_global_route.tcl
export ENABLE_RESISTANCE_AWARE = 1

# Global routing stops after ten extra passes and hands any overflow left to
# the detailed router, so that a run always reaches a layout and a sign-off
# verdict.
export GLOBAL_ROUTE_ARGS = -congestion_iterations 10 -congestion_report_iter_step 5 -allow_congestion -verbose
export POST_GLOBAL_ROUTE_TCL = $(FLOW_SCRIPTS)/post_global_route.tcl
# The detailed route is saved after each pass (flow/pre_detail_route.tcl): a
# pass takes up to 49 minutes here, and a stopped run keeps its last pass.
export PRE_DETAIL_ROUTE_TCL  = $(FLOW_SCRIPTS)/pre_detail_route.tcl
export POST_DETAIL_ROUTE_TCL = $(FLOW_SCRIPTS)/post_detail_route.tcl

# Timing is repaired again on the global routes. The placement estimate after
# the tree had the pick loop and the vnow fan-out met, and the global routes
# then read -175.9 ps at SS (runs/route-pads.rst). The stock repair here
# used to stall on the 16,500-pin scan_en net, which is now a buffered tree
# before this stage.
export SKIP_INCREMENTAL_REPAIR = 0
# Its setup repair is capped (flow/pre_global_route.tcl).
export GRT_REPAIR_MAX_ITERATIONS = 400

# The kit has no diode cell, so antenna repair has nothing to insert.
export SKIP_ANTENNA_REPAIR          = 1
export SKIP_ANTENNA_REPAIR_POST_DRT = 1

# finishing
# FILL_CELLS is given in the Makefile, since the platform appends its decap
# cells to any list set here.
export PRE_FINAL_REPORT_TCL  = $(FLOW_SCRIPTS)/pre_final_report.tcl
export POST_FINAL_REPORT_TCL = $(FLOW_SCRIPTS)/final_report.tcl
