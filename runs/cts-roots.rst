Clock tree built from its two root nets
=======================================

Run route-clkpad padded every clock buffer and gate after the tree (runs/route-clkpad.rst), and its tree step
printed where the densest 16 by 9 um window of standard cells lies. It was not the patch at the tree's root point
that route-ao221's router had stalled in, but the northwest corner, at 93.5% before the padding and 86.3% after.
Counting the clock cells in those windows showed what piles them up::

    window (0, 126) um:  30 ICGx4, 63 BUFx12f on the gated nets u_ingress.g_open_row[*].row_clk
    window (106, 70) um: 19 ICGx4 clones, 33 BUFx12f on the gated nets u_window.rd_entry[*].payload_clk
    whole block:         448 gates, 1,344 BUFx12f on gated nets, 88 delay buffers, 1,214 dummy loads

The tree builder finds every clock net itself and builds an H-tree for each, gated nets included. A gated net
here drives 8 to 16 flops within about 10 um of its gate (cts_trunk.tcl cuts the gates into clones of at most 16
flops), and the builder still gave each one a root buffer and two leaf buffers, all BUFx12f, placed beside the
gate. It then balanced the gates against the register tree with 88 delay buffers. Those 1,432 buffers are the big
cells that the padding tried to spread, and the nets between them are clock nets above the leaf buffers, which the
rule report wants on M6 and M7 although they are a few um long.

Given ``-clk_nets {ctrl_clk_root fab_clk}``, the builder builds only the register tree and the tree of the gates'
clock pins below the trunk, and each gate drives its flops directly. scripts/cts_variant.tcl builds the tree on
route-clkpad's placed database (3_place.odb, flow of 08ece59) either way, applies the macro pin hookup and SLVT
swap of post_cts.tcl, legalizes, and writes the database, with no timing repair. It ran from the ORFS run
target with the flow's configuration::

    env CTS_VARIANT=roots CTS_VARIANT_ODB=/tmp/roots.odb make -f $FLOW_HOME/Makefile DESIGN_CONFIG=flow/config.mk \
        FLOW_HOME=$FLOW_HOME NUM_CORES=2 DONT_USE_CELLS="*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*" \
        WORK_HOME=/tmp/roots RESULTS_DIR=build/flow LOG_DIR=/tmp/roots/logs REPORTS_DIR=/tmp/roots/reports \
        OBJECTS_DIR=build/flow/objects run RUN_SCRIPT=scripts/cts_variant.tcl
    CHECK_ODB=/tmp/roots.odb openroad -no_init -no_splash -exit -threads 2 scripts/clock_report.tcl

scripts/clock_report.tcl then read both at SS with the placement estimate::

    cts_variant: base, builder cells gated_branch 1344 tree 1305 delay 88 dummy_load 1214
    post_cts: 3178 clock cells swapped to SLVT, ctrl_clk insertion 364.6 ps at SS
    cts_variant: roots, builder cells gated_branch 0 tree 1305 delay 0 dummy_load 835
    post_cts: 1746 clock cells swapped to SLVT, ctrl_clk insertion 335.4 ps at SS

.. list-table::
   :header-rows: 1

   * - scripts/clock_report.tcl, placement estimate
     - Builder finds the nets (flow of 08ece59)
     - Root nets given
   * - Clock cells swapped to SLVT (buffers and gates)
     - 3,178
     - 1,746
   * - Dummy loads
     - 1,214
     - 835
   * - ctrl_clk flop insertion at SS
     - 434.6 ps
     - 398.1 ps
   * - ctrl_clk flop skew
     - 83.3 ps
     - 88.1 ps
   * - Macro insertion, macro skew
     - 421.3 ps, 19.2 ps
     - 392.0 ps, 19.2 ps
   * - SLVT share
     - 16.8%
     - 15.7%

For the tree the builder finds itself, the same report on route-clkpad's final database, with extracted wires,
read 426.6 ps (flops) and 73.1 ps of skew, so the estimate was 8 ps high there (route-ao221's clean route had read
378.1 ps for its tree). Giving the root nets takes 36.5 ps off the insertion and 1,811 cells out of
the tree. Skew grows by 4.8 ps, because the gated flops now arrive one gate delay after the gate's clock pin, which
the builder balances like a flop pin. The latest flop is now a gated window entry flop (u_window.rd_entry[31]).

The tree step and global route
------------------------------

The whole tree step (with its repair) and the global route ran on this setting from the same placed database, in a
flow folder of their own, at the flow's thread counts (8 and 12) while route-clkpad's detailed router ran beside
them::

    post_cts: 1746 clock cells swapped to SLVT, ctrl_clk insertion 335.8 ps at SS
    post_cts: 1213 hold buffers
    post_cts: densest 16 x 9 um window at (13, 126) um, 78.0% after padding the clock cells
    post_cts: setup WNS -0.2 ps, TNS -0 ps, hold WNS 6.7 ps, utilization 54.2%
    [INFO GRT-0303] Global routing runtime = 00:08:35
    clock layers: WARNING 5 guides of 3 clock trunk nets lie off M6 and M7 away from pins
    global route: setup WNS -3.2 ps, TNS -3 ps, hold WNS 8.0 ps, utilization 54.3%

.. list-table::
   :header-rows: 1

   * - Same placed database
     - route-clkpad (builder finds the nets)
     - Root nets given
   * - Tree step: setup, hold, hold buffers
     - -1.8 ps, +6.7 ps, 1,332
     - -0.2 ps, +6.7 ps, 1,213
   * - Densest 16 x 9 um window after the tree
     - 86.3%
     - 78.0%
   * - Utilization after the tree
     - 55.6%
     - 54.2%
   * - Global route overflow (first route)
     - 150 (133 on M6)
     - 0
   * - Global routes after repair: setup WNS / TNS, hold WNS
     - -128.6 ps / -8.17 ns, +2.0 ps
     - -3.2 ps / -0.003 ns, +8.0 ps
   * - Hold buffers on the global routes
     - 9
     - 79
   * - Clock guides off M6 and M7 away from pins
     - 0
     - 5 (3 nets)

The tree step took 10.5 minutes (2.4 GB) and the global route with its repair 14.7 minutes (4.4 GB). The setting
is kept for the next run. It has not been routed in detail yet, so its routed insertion, skew and clock-layer
figures are still to be measured.

Rebuilt from the committed files
--------------------------------

`make grt` of commit 932bde5 (root nets given, fitted wire values before global routing, port buffers on their
supplies) from an empty flow folder took 51.7 minutes at the pinned thread counts, while nothing else ran, and
repeated the figures of the grt run with the fitted values exactly::

    post_cts: 1746 clock cells swapped to SLVT, ctrl_clk insertion 335.8 ps at SS
    post_cts: setup WNS -0.2 ps, TNS -0 ps, hold WNS 6.7 ps, utilization 54.2%
    global route: setup WNS -30.9 ps, TNS -221 ps, hold WNS 8.0 ps, utilization 54.3%

Its detailed route did not fit the session.
