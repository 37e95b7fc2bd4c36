Split of AO221 after placement, a probe
=======================================

Run route-s3 mapped no AO221 at all, and its placement estimate read a worst slack of -124.0 ps, against
-42.9 ps in this probe. The pick loop needs the one-level AO221, while most of the AO221 cells in the window
entries only cost the router markers. flow/decompose.tcl therefore lets synthesis map AO221 again and splits each
cell whose setup slack at the placement estimate, just ahead of legalization, is at least DECOMPOSE_KEEP_SLACK
into two AO21 cells. Before any edit it checks both templates against the Liberty functions of every drive and
threshold voltage by truth table. A copy with one input of the second AO21 wired to B2 in place of A2 stopped
with ``AO21x1_ASAP7_75t_L and AO21x1_ASAP7_75t_L differ from AO221x1_ASAP7_75t_L at input code 3``.

The probe took the synthesized netlist of 659c70f with AO221 (4,416 of them) through the floorplan and the
placement stage at 3 threads, beside the detailed route of route-s3, with the split set at 150 ps::

    decompose: before, setup WNS -44.9 ps, TNS -1654 ps
    decompose: kept cells' slack from -39.1 to 150.0 ps
    decompose: 613 cells split in two, 3803 kept (slack under 150 ps)
    decompose: after, setup WNS -44.9 ps, TNS -1655 ps

Most AO221 cells sit on paths with little slack, since the 96 window entries repeat the same cones. Their slack at
the placement estimate (3_4_place_resized.odb, after repair_design) spreads as follows:

.. list-table::
   :header-rows: 1

   * - Slack under
     - 0 ps
     - 25 ps
     - 50 ps
     - 75 ps
     - 100 ps
     - 150 ps
     - 200 ps
   * - AO221 cells (of 4,416)
     - 82
     - 450
     - 1,058
     - 1,971
     - 2,925
     - 3,803
     - 4,036

.. list-table::
   :header-rows: 1

   * - After detailed placement
     - Cells
     - Cell area (um2)
     - Utilization
     - SLVT
     - Worst slack (ps)
     - Total negative slack (ns)
   * - route-s3 (no AO221), 8 threads
     - 100,560
     - 14,186
     - 52.0%
     - 10.4%
     - -124.0
     - -11.06
   * - probe (AO221, 613 split), 3 threads
     - 99,421
     - 14,118
     - 51.7%
     - 12.2%
     - -42.9
     - -1.45

The thread count differs between the two, so the placements are not the same, but 81 ps of worst slack is well
beyond what the thread count moves. The probe was stopped at the start of the clock tree, since at 150 ps it
kept nearly the netlist of route-s2, whose routing is already recorded.

The configuration now sets the split at 50 ps, which would keep 1,058 cells and split 3,358. The Makefile still
keeps AO221 out of synthesis, as in route-s3, so that the detailed route running now stays the flow's own. Taking
AO221 off the list in the Makefile makes the split act. Neither setting has been through the clock tree or a
global route yet.

OA211 in a routing window
-------------------------

OA211x2 came next after AO221 in the window samples of route-s3 (0.7 to 0.9 markers a cell). The same templates
can split it into OA21x2 and AND2x2 (DECOMPOSE_CELLS), and scripts/route_sample.tcl gained a split variant that
splits every cell of a family in the window and legalizes again. On a 25 by 25 um window of route-s3's tree
database (x 65 to 90 um, y 75 to 100 um, 2,822 cells, 97 OA211x2), first pass at 3 threads:

.. list-table::
   :header-rows: 1

   * - Window, first pass
     - Markers
     - M2 end-of-line keep-out
     - M2 shorts
   * - as placed
     - 485
     - 168
     - 52
   * - every OA211x2 split, legalized again
     - 508
     - 204
     - 40

Splitting OA211 does not remove its markers, and it adds 2% of cell area, so the flow leaves OA211 whole.
