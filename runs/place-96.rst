Placement at 96 entries
=======================

This run took the 96-entry RTL of commit 864527d from synthesis through detailed placement with
``make place`` (eight threads, flow/config.mk of commit e0729f2). It answers review findings DR-8 (placed
timing of the pick loop), DR-9 (grid check and drop at the floorplan) and DR-11 (starting utilization).

Floorplan
---------

The die is 216.000 by 135.000 um (aspect 1.600) and the core is inset 2.16 um. It was sized from the
synthesized netlist: 11,883 um2 of cells, 950 um2 for the SDFH swap of 13,027 flops, about 146 um2 of taps and
1,524 um2 of macros, 14,502 um2 in all, which at 52% asks for 27,890 um2 of core. The height was then rounded
to 500 rows so that the macro pins of both rows land on M4 tracks. The four ingress macros sit flush with the
north core edge and the four accounting macros with the south edge, each with a channel of 5.0 to 7.3 um on its
west side. 1,125 M5 and 528 M6 reserved tracks carry a routing obstruction each.

The grid has M5 straps of minimum width on free tracks with an M7 strap over each, joined by 8,161 scripted
M5-M6-M7 stacks, M8 pairs every 5 um and M9 straps every 20 um, which are the block's power pins. pdngen
could not place vias on minimum-width straps, and wider M5 or M6 straps would have covered reserved tracks,
so the stacks are drawn by flow/pdn_finish.tcl. check_power_grid passes on VDD and VSS. The drop estimate at
the floorplan, with 33.3 mW of logic at default activity and 1.5 mW per macro, is 11.1 mV on VDD (1.76%) and
10.3 mV on VSS (1.63%), against the 3% target. It is an estimate: the logic current is spread over the taps
and the macros use their typical-only views.

Placement
---------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Standard cells (taps and macros apart)
     - 90,789
   * - Taps
     - 3,829
   * - Cell area
     - 13,075 um2
   * - Utilization at the start of placement / after detailed placement
     - 52.9% / 53.2%
   * - SLVT share
     - 9,889 cells (10.9%)
   * - Cells padded by one site (66 of 149 masters)
     - 36,771, zero padding violations
   * - Scan chains
     - 16 of 809 or 810 flops on ctrl_clk, 1 of 73 on fab_clk
   * - WNS / TNS at SS, ideal clocks
     - -48.6 ps / -1.52 ns, 105 endpoints
   * - Runtime (synthesis, floorplan, global placement, resize, detailed placement)
     - 12, 8, 13.6, 3.6 and 4.5 min

The target at this stage is a WNS no worse than -62 ps (5% of the period), so the placement meets it. The
floorplan checker (scripts/check_floorplan.tcl) passes all eight of its checks on build/flow/3_place.odb, and
``signoff run --early`` passes lock, placement, constrained, exceptions and sdc.

Worst paths
-----------

92 of the 105 failing endpoints are the one-cycle pick loop. The worst runs from the pick register's bank bit
to the winner's finish time::

    u_selector.pick_bank[4]/QN (SDFHx1_ASAP7_75t_L)        73.57
    place21332 .. place21326 (4 x BUFx6f)                  239.20
    _110708_ XNOR2, AND4, AND3 (bank compare)              350.02
    _110715_ OR5, NOR2 (eligibility)                       456.23
    place16047 .. place16038 (3 buffers)                   603.14
    AO33, OR4, NOR3, AND5, .. AOI21 (matrix pick)          905.13
    place14089 .. place14086 (3 buffers, fanout 42)       1036.06
    _133012_ AND5, INV, OA211 (winner mux)                1236.55
    slack (VIOLATED)                                        -48.59

About 500 ps of the 1,237 ps are buffer trees on the two big fan-outs, the pick register to the 96 entries and
the winner select to the 26-bit finish-time mux, because the entries spread over most of the core. The other
13 failing endpoints are the 26-bit insert compare from ``u_ingress.s3_ft`` into the read order matrix
(-8.3 ps). Both are left to the repair after the clock tree. Two changes would take the finish time, slot and
behind bit out of the loop without changing the ports: gather them in the next cycle from a registered one-hot
winner, and clear the picked entry's valid one cycle later, since the partition mask already keeps it from being
picked twice. Neither is in this RTL.
