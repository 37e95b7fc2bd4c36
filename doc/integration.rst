Papayo-BWR integration
======================

Papayo-BWR is the partition bandwidth regulator of one DDR5 channel. It is handed over as one flat hard block,
``papayo_bwr``, 226.368 by 141.48 um in ASAP7, with eight fakeregfile macros inside. Requests come in from the mesh
on the north edge, issues and open-row broadcasts meet the command sequencer on the south edge, and software reaches
the registers through an AHB-Lite slave on the west edge. The mesh and sequencer ports run on ``ctrl_clk`` (800 MHz),
which enters at the southwest corner from the PHY's clock spine, and the AHB-Lite port runs on ``fab_clk`` (250 MHz),
which is asynchronous to it. What is seen at the ports cycle by cycle is specified in doc/interface.rst, and the
floorplan and clocking are derived in doc/plan.rst.

The block is not signed off. Every layout figure here comes from run release-1.2 (runs/release-1.2.rst): ``make
signoff`` and ``make views`` from a clean checkout of commit bd6f2ce at the pinned thread counts, unless another run
is named. Its whole sign-off run ended in ``SIGNOFF OPEN`` (setup, clock slew and signal slew open), and
signoff/pending lists every miss with its figure.

``make views`` writes the hand-off views into build/views from release-1.2's final database: GDS, LEF
abstract, netlists with and without supply pins, SPEF, a late and an early Liberty timing model for each of the
slow, typical and fast corners (each corner in a session of its own), and the SDC of both modes. The kit has no
GDS for the fakeregfile macros, so their cells are empty in the block's GDS, and every timing figure that passes
through a macro rests on their typical-only Liberty and is an estimate (build/views/papayo_bwr.estimates.txt lists
those views).

OpenSTA's model writer keeps one clock-to-output arc per output and builds it from the late arrival, so a top that
timed hold on it would see each output change as late as it ever does. On route-s3-full that is up to 242 ps later
than the earliest change at SS (``mesh_req_ready``). Each corner therefore has two models. papayo_bwr.CORNER.lib is
the late one, and papayo_bwr.CORNER.early.lib is a copy whose clock-to-output delays are moved to the block's own
earliest arrival at each output. The top must read the late model with ``read_liberty -max`` and the early one with
``read_liberty -min``, so that setup is timed on the late arcs and hold on the early ones. At SS, for example::

    read_liberty -max papayo_bwr.slow.lib
    read_liberty -min papayo_bwr.slow.early.lib

The input setup and hold arcs are the same in both files, since the writer already gives the worst case of each.
Neither model carries derates, so the top applies its own.

``make check-views`` compares each pair of models with the routed block at the ports and allows 5 ps. On
release-1.2's views every port agrees within 1.2 ps at SS, TT and FF, since the output ports are buffered at their
pins. On route-s3-full's views, before that buffering, ``mesh_req_ready`` came out about 10 ps short in both models,
because its driver stood 116 um from its pin and the model's table over load follows the driver's own cell delay
only.


Signal pins
-----------

Pins are placed by flow/floorplan.tcl on tracks, in the same place in every run. North and south pins are on M5,
on tracks that are not reserved (see Layers and tracks), and west pins are on M4. Each pin is a 24 nm wide and
200 nm deep rectangle at the die edge. Positions are the pin centers in um from the die origin at the southwest
corner, along x on the north and south edges and along y on the west edge. They were read from release-1.2's
LEF abstract with scripts/pin_table.py.

.. list-table:: North edge, M5, 112 pins at a pitch of 1.34 to 1.44 um, bit 0 at the west end
   :header-rows: 1
   :widths: 40 10 25 25

   * - Port
     - Pins
     - x from (um)
     - x to (um)
   * - ``mesh_req_bank[4:0]``
     - 5
     - 12.636
     - 18.204
   * - ``mesh_req_col[6:0]``
     - 7
     - 19.548
     - 27.900
   * - ``mesh_req_partid[5:0]``
     - 6
     - 29.244
     - 36.156
   * - ``mesh_req_ready``
     - 1
     - 37.548
     -
   * - ``mesh_req_row[16:0]``
     - 17
     - 38.892
     - 61.020
   * - ``mesh_req_tag[9:0]``
     - 10
     - 62.460
     - 74.844
   * - ``mesh_req_throttle[63:0]``
     - 64
     - 76.188
     - 163.308
   * - ``mesh_req_valid``
     - 1
     - 164.652
     -
   * - ``mesh_req_write``
     - 1
     - 166.044
     -

.. list-table:: South edge, M5, 75 pins at a pitch of 2.11 to 2.21 um, bit 0 at the west end
   :header-rows: 1
   :widths: 40 10 25 25

   * - Port
     - Pins
     - x from (um)
     - x to (um)
   * - ``ctrl_clk``
     - 1
     - 3.324
     -
   * - ``ctrl_rst_n``
     - 1
     - 3.804
     -
   * - ``seq_bcast_bank[4:0]``
     - 5
     - 9.084
     - 17.772
   * - ``seq_bcast_op[1:0]``
     - 2
     - 19.932
     - 22.140
   * - ``seq_bcast_row[16:0]``
     - 17
     - 24.300
     - 59.100
   * - ``seq_bcast_valid``
     - 1
     - 61.212
     -
   * - ``seq_issue_bank[4:0]``
     - 5
     - 63.420
     - 72.108
   * - ``seq_issue_col[6:0]``
     - 7
     - 74.268
     - 87.324
   * - ``seq_issue_credit``
     - 1
     - 89.532
     -
   * - ``seq_issue_partid[5:0]``
     - 6
     - 91.692
     - 102.588
   * - ``seq_issue_row[16:0]``
     - 17
     - 104.748
     - 139.500
   * - ``seq_issue_tag[9:0]``
     - 10
     - 141.660
     - 161.244
   * - ``seq_issue_valid``
     - 1
     - 163.452
     -
   * - ``seq_issue_write``
     - 1
     - 165.612
     -

.. list-table:: West edge, M4, 123 pins from north to south, bit 0 at the north end
   :header-rows: 1
   :widths: 40 10 25 25

   * - Port
     - Pins
     - y from (um)
     - y to (um)
   * - ``fab_clk``
     - 1
     - 114.252
     -
   * - ``fab_rst_n``
     - 1
     - 113.532
     -
   * - ``ahb_haddr[11:0]``
     - 12
     - 110.028
     - 103.164
   * - ``ahb_hrdata[31:0]``
     - 32
     - 102.540
     - 83.148
   * - ``ahb_hready``, ``ahb_hreadyout``, ``ahb_hresp``, ``ahb_hsel``
     - 4
     - 82.524
     - 80.652
   * - ``ahb_hsize[2:0]``
     - 3
     - 80.028
     - 78.780
   * - ``ahb_htrans[1:0]``
     - 2
     - 78.156
     - 77.532
   * - ``ahb_hwdata[31:0]``
     - 32
     - 76.908
     - 57.516
   * - ``ahb_hwrite``
     - 1
     - 56.892
     -
   * - ``scan_en``
     - 1
     - 50.412
     -
   * - ``scan_in[16:0]``
     - 17
     - 49.356
     - 32.508
   * - ``scan_out[16:0]``
     - 17
     - 31.500
     - 14.652

The AHB-Lite pins are 0.624 um apart and the scan pins about 1.03 um. The east edge has no pins. The macros fill the
east ends of the north and south edges, east of x = 175.8 um, which is why the mesh and sequencer pins stop at
about 166 um.


Supply pins
-----------

The block's supply pins are its M9 straps, which run north to south over the whole core. flow/pdn.tcl places them
in close pairs, a VSS strap and then a VDD strap 2.4 um further east (center to center), with a pair every 10 um
and the pairs centered on the core.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Item
     - Value
   * - Layer and direction
     - M9, vertical
   * - Width
     - 1.6 um, 0.8 um apart within a pair
   * - Pairs
     - 22, so 22 VSS and 22 VDD pins
   * - VSS centers
     - x = 6.984 + 10 *k* um, *k* = 0 to 21 (6.984 to 216.984)
   * - VDD centers
     - x = 9.384 + 10 *k* um, *k* = 0 to 21 (9.384 to 219.384)
   * - Extent in y
     - 2.151 to 139.329 um
   * - Connection
     - Each strap is a pin of its net along its whole length. The chip's grid lands on them from above.

These positions were read from release-1.2's LEF abstract with scripts/pin_table.py.

Inside the block, horizontal M8 straps 0.8 um wide run in VSS and VDD pairs every 5 um, and vertical M7 and M5
straps every 2.688 um join them to the M1 and M2 rails and to every macro's M4 supply pins. Extra M5 and M7 straps
cross each macro. None of these is a pin.


Clocks
------

``ctrl_clk`` enters at the south pin at x = 3.324 um, in the southwest corner. A root buffer at the pin
(``ctrl_clk_trunk_buf_0``, BUFx16f) drives a hand-placed trunk of three more such buffers on M6 and M7 to one
root point in the middle of the window region, at about (113, 73) um. One tree is built below that point, clock
gates included, and the macros' clock pins hang on the same tree as the registers. ``fab_clk`` enters at the west
pin at y = 114.252 um and has its own small tree for the 84 flops of the fabric domain.

For the chip's clock balance the block looks like a tree of the insertion delays below. The port budgets count from
the mean arrival at the block's registers (see Port budgets), so the registers that exchange data with the block
should be clocked at that mean arrival, and the chip should deliver ``ctrl_clk`` to the block's pin earlier than to
those registers by that much. The specification's limits are 350 ps of insertion and 80 ps of skew for ``ctrl_clk``
at SS.

.. list-table:: Clock arrival at the registers, routed database of release-1.2
   :header-rows: 1
   :widths: 12 8 16 30 14 20

   * - Clock
     - Corner
     - Mean arrival (sign-off)
     - Earliest to latest late arrival
     - Skew
     - Port registers, worst from the mean (sign-off)
   * - ``ctrl_clk``
     - SS
     - 284.0 ps
     - flops 271.3 to 344.2 ps, macros 338.3 to 347.5 ps
     - 73.0 ps flops, 76.2 ps with macros
     - 23.6 ps
   * - ``ctrl_clk``
     - TT
     - 223.6 ps
     - not measured
     - not measured
     - 17.3 ps
   * - ``ctrl_clk``
     - FF
     - 191.9 ps
     - flops 183.0 to 227.7 ps, macros 223.9 to 232.2 ps
     - 44.7 ps flops, 49.2 ps with macros
     - 14.7 ps
   * - ``fab_clk``
     - SS
     - 132.5 ps
     - 135.4 to 158.6 ps
     - 23.2 ps
     - 15.5 ps
   * - ``fab_clk``
     - TT
     - 102.6 ps
     - not measured
     - not measured
     - 12.7 ps
   * - ``fab_clk``
     - FF
     - 86.3 ps
     - 88.0 to 104.3 ps
     - 16.3 ps
     - 11.2 ps

The mean arrival is sign-off's figure from the whole sign-off run. It takes the midpoint of each register's early
and late arrival and averages it over the registers. The late arrivals carry the 5% late derate of the constraints.
They come from scripts/clock_report.tcl on the routed database, with parasitics extracted from the route, at SS and,
with ``CHECK_CORNER=FF``, at FF. ``ctrl_clk`` insertion at SS is 344.2 ps on the flops and 347.5 ps on the macros,
and skew 73.0 ps on the flops and 76.2 ps over flops and macros, so both the 350 ps and the 80 ps limit are met
(release-1.1 missed both, with 374.3 ps and 83.0 ps on the flops).


Port budgets
------------

The constraints (constraints/papayo_bwr.func.sdc and constraints/papayo_bwr.shift.sdc) budget every port against
its clock. Every input and output delay counts from the mean arrival of that clock at the block's registers, at
every corner, which ``at_mean_arrival`` from the sign-off command's /opt/signoff/sdc.tcl gives once the tree is
built. Before the tree it is the ideal clock edge.

.. list-table::
   :header-rows: 1
   :widths: 26 12 16 16 30

   * - Ports
     - Clock
     - Input delay, max and min
     - Output delay, max and min
     - Mode
   * - ``mesh_*``
     - ``ctrl_clk``
     - 500 ps, 0
     - 500 ps, 0
     - ``func`` and ``shift``
   * - ``seq_*``
     - ``ctrl_clk``
     - 440 ps, 0
     - 440 ps, 0
     - ``func`` and ``shift``
   * - ``ahb_*``
     - ``fab_clk``
     - 1,800 ps, 0
     - 1,800 ps, 0
     - ``func`` and ``shift``
   * - ``scan_in[15:0]``, ``scan_out[15:0]``
     - ``ctrl_clk``
     - 500 ps, 0 in ``func``, 4,000 ps, 0 in ``shift``
     - the same
     - both
   * - ``scan_in[16]``, ``scan_out[16]``
     - ``fab_clk``
     - 500 ps, 0 in ``func``, 4,000 ps, 0 in ``shift``
     - the same
     - both
   * - ``ctrl_rst_n``, ``fab_rst_n``
     - own clock
     - 0, with a 1,250 ps maximum delay to the first synchronizer stage and no hold check
     -
     - both
   * - ``scan_en``
     -
     - not timed, held at 0 in ``func`` and 1 in ``shift``
     -
     - both

The budgets assume the following at the ports:

* Every input other than the clocks is driven by a BUFx4_ASAP7_75t_L, and ``ctrl_clk`` and ``fab_clk`` by a
  BUFx8_ASAP7_75t_L.
* Every output drives 5 fF.
* The clock period is 1.25 ns for ``ctrl_clk`` and 4.0 ns for ``fab_clk`` in ``func``, and 10 ns for both in
  ``shift``, with 38 ps of setup and 10 ps of hold uncertainty.
* Cells and wires carry a 5% early and late derate, and the fakeregfile macros 10%.

So a mesh input that reaches its pin 500 ps after the mean clock arrival leaves the block 1,250 - 500 - 38 =
712 ps to its first register, less that register's setup, and the mesh has the same 500 ps from its own register,
clocked at the block's mean arrival, to the pin. A minimum delay of 0 means the outside must not change an input
before the mean clock arrival, and that an output changes no earlier than that instant, so the logic outside
covers its own registers' hold times. Every functional output is driven from a register, and no input reaches an
output without passing a register.

The whole sign-off run of release-1.2 passed the constraint checks (sdc, constrained and exceptions), and the
port registers lie within the limit about the mean (table above). The port paths are timed in its slack check,
which fails on the pick loop inside the block (-1.3 ps at SS, at 2 of 29,091 endpoints).


Resets
------

Each reset input passes a two-flop synchronizer on its own clock and then resets its domain synchronously. An
input must stay low for at least three edges of its clock. The reset takes effect at the third edge after the
input falls, and the domain leaves reset two edges after the input rises. No port accepts a transfer while the
logic behind it is in reset. The cycle-level rules are in doc/interface.rst (Resets).

At power-on, both reset inputs must be low from power-up with both clocks running, and ``fab_rst_n`` must stay low
until at least the fourth ``fab_clk`` edge after ``ctrl_rst_n`` falls.

.. list-table:: After a reset ends
   :header-rows: 1
   :widths: 20 80

   * - Domain
     - Sequence
   * - Controller
     - The controller writes the defaults into the four 64x64 macros in cycles 0 to 63 after it leaves reset.
       ``ctrl_ready`` rises in cycle 64, and ``mesh_req_ready`` can be high from cycle 65. The fabric side sees
       ``ctrl_ready`` two to three ``fab_clk`` edges later, and until then it answers every AHB-Lite transfer with
       ERROR. Software that starts right after reset can read MBW_IDR until it gets OKAY.
   * - Fabric
     - ``ahb_hreadyout`` is high with ``ahb_hresp`` low from the cycle that ends with the reset edge, through the
       reset and in the first cycle out of it, and the first transfer can be taken at the edge that ends that
       cycle. The master must start none before then, as a master reset through its own two-flop synchronizer on
       ``fab_clk`` from the same input does not.

A reset of one domain alone has these effects outside the block:

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Reset
     - What the rest of the channel sees
   * - ``ctrl_rst_n`` alone
     - ``mesh_req_ready``, ``seq_issue_valid`` and ``mesh_req_throttle`` are 0, and broadcasts and credits are
       ignored. Every request in the block and every pick not yet presented is discarded, so requests accepted
       before the reset are never issued and whatever holds their tags must not wait for them. The credits restart
       at 8, so the sequencer must be reset with the controller. Strides, limits, caps, k, the drain marks and the
       monitors return to their reset values and must be programmed again. AHB-Lite transfers end with ERROR. A
       transfer that was waiting for its acknowledge ends with ERROR, or with the controller's own response when
       the acknowledge had been raised before the reset, and a write without an acknowledge is lost.
   * - ``fab_rst_n`` alone
     - Mesh and sequencer traffic go on untouched, and the registers keep their values. ``ahb_hreadyout`` is high
       and ``ahb_hresp`` low while the fabric logic is in reset, so a bus whose multiplexor still selects the block
       is not stalled. A transfer in flight is abandoned, its master being in reset. If its request had reached the crossing before the reset took effect, the
       controller carries it out exactly once, with the write data sampled when the request was raised, and
       otherwise it has no effect. The master must therefore keep driving the data phase of a write up to the
       second ``fab_clk`` edge after ``fab_rst_n`` falls, as a master reset through its own two-flop synchronizer
       from the same input does. The first transfer after the reset waits until the abandoned access has ended,
       which can take up to the 69 controller cycles of a k walk.


What the rest of the channel must do
------------------------------------

The block's behaviour rests on a few contracts with the logic around it.

.. list-table::
   :header-rows: 1
   :widths: 18 42 40

   * - Party
     - Must
     - Because
   * - Channel write buffer
     - Resolve read-after-write and write-after-write on one address. It holds the write data by tag, and for every
       pending write to an address it supplies the data of the write accepted last at the mesh port.
     - The block does not order requests to one address (DR-15). With ``vnow`` at 1,000, partition P (stride
       1,000) writes X and then partition Q (stride 10) writes X. P's write is stamped 2,000 and Q's 1,010, so
       Q's write issues first.
   * - Mesh
     - Present no request of partition *p* while ``mesh_req_throttle[p]`` is high, and resume when it falls.
     - The block accepts every request presented while ``mesh_req_ready`` is high. A mesh that ignores the bit
       can fill a queue with gated requests, which holds ready low for every partition until the period
       boundary, up to 65,536 cycles. When the bit rises on the entry cap, the block may already hold
       ``ENTRY_CAP`` + 3 requests of *p*. With ``ENTRY_CAP`` at most 16, one partition whose requests wait leaves
       the others at least 13 write slots, but writes of several partitions paused at once can still fill the
       write queue (doc/interface.rst, Throttle).
   * - Sequencer
     - Take every issue, since there is no ready. Return each credit within three cycles of seeing its issue to
       sustain one issue per cycle, and never return more credits than issues.
     - The block starts with 8 credits and picks only while it holds one.
   * - Sequencer
     - Be reset together with the controller.
     - The credits restart at 8 at a controller reset.
   * - AHB-Lite master
     - Use word transfers, and keep driving a write's data phase as given under Resets.
     - Other sizes get ERROR, and a write cut by a fabric reset must be carried out exactly once.

doc/interface.rst gives the exact throttle rule, the credit timing and the broadcast encoding.


Power and IR drop
-----------------

Power is measured by sign-off on the routed database at TT, with the activity of the testbench's workload run in
its steady-state window from 3,309.4 to 13,309.4 ns (10 us, without register traffic). In release-1.2 it came to
75.9 mW.

.. list-table:: Power, whole sign-off run of release-1.2, TT, workload window
   :header-rows: 1
   :widths: 60 40

   * - Group
     - mW
   * - Macros (eight)
     - 47.5
   * - Clock network
     - 12.3
   * - Sequential cells
     - 9.2
   * - Combinational cells
     - 7.0
   * - Total
     - 75.9

The plan takes each macro at 1.5 mW for IR analysis, as the specification does. Sign-off adds those 1.5 mW to each
macro's own Liberty power, so each macro draws about 5.9 mW and the eight together 47.5 mW, most of the block's
power. The fakeregfile Liberty has a typical view only, and the activity comes from a simulation without cell
delays, so glitch power is left out. The power figure is therefore an estimate.

The specification allows a static drop of 3% of the typical 0.7 V supply (21 mV) on each rail, measured with ideal
supplies at the block's M9 pins. Sign-off on release-1.2's routed database reads 1.03% on VDD (7.2 mV at
``u_desc_rd0``) and 1.37% on VSS (9.6 mV at ``u_desc_wr0``), both at the north-east macros. These rest on the power
above and are estimates. The grid puts the M9 straps in pairs and adds M5 and M7 straps over every macro (commits
276acdd and c08e2af). The earlier grid read 4.22% and 6.22% on route-split.

In the chip, the drop from the bumps down to the block's M9 pins adds to the block's own drop, so the chip's limit
is shared out between the levels. For example, if the chip allows 3% at the cells and the block takes 1.4% by the
sign-off figure, the levels above may drop at most 1.6% to the block's pins. The share given to the block must be
at least the block's measured drop.


Layers and tracks
-----------------

The block routes signals on M2 to M7 and uses M8 and M9 for power only. The chip may route over the block only on
the reserved tracks of M5 and M6, which carry nothing of the block's.

.. list-table::
   :header-rows: 1
   :widths: 12 50 38

   * - Layer
     - Use in the block
     - Open to the chip
   * - M1 to M4
     - Signals, M1 and M2 rails, M4 pins on the west edge and the macros' M4 pins
     - No
   * - M5
     - Signals, vertical supply straps, pins on the north and south edges
     - Reserved tracks only, every fourth track, at x = 0.012 + 0.192 *n* um (track pitch 48 nm)
   * - M6
     - Signals, the ``ctrl_clk`` trunk and the upper clock nets, M5 to M7 via pads
     - Reserved tracks only, every fourth track, at y = 0.016 + 0.256 *n* um (track pitch 64 nm)
   * - M7
     - Signals, the ``ctrl_clk`` trunk and the upper clock nets, vertical supply straps
     - No
   * - M8
     - Horizontal supply straps only
     - No
   * - M9
     - Vertical supply straps, which are the supply pins
     - Supply connection only, the chip's grid lands on them

Clock nets above the final leaf buffers are routed on M6 and M7 only, vias and pin access aside, and that holds
for both clocks. The reserved tracks are counted from the first track of each layer's grid, and the block keeps no
wire, via, pin or strap on them, its supply shapes keeping the layer's spacing to a minimum-width wire on every
reserved track. On release-1.2's routed database the rule report finds no shape on a reserved track, but 616 clock
wire segments off M6 and M7 (five on the ``fab_clk`` tree, 24 to 49 um from the west edge, and the rest on the
upper ``ctrl_clk`` nets), which stand in signoff/pending.


Scan
----

The block has full scan with 17 chains. Chains 0 to 15 run on ``ctrl_clk`` and chain 16 on ``fab_clk``, so no chain
crosses clock domains. ``scan_in[i]`` feeds chain *i* and ``scan_out[i]`` ends it. There is no test-mode pin.
``scan_en`` alone selects shift. While it is high, every flop takes its scan input and every clock gate is open
(through the gates' SE input). Capture uses the functional mode with ``scan_en`` low. ``scan_en`` is not timed in
either mode, so it must be stable before the first clock edge of a shift or a capture.

In ``shift`` both clocks run at 10 ns (100 MHz), and the scan ports are budgeted at 4.0 ns each way
(constraints/papayo_bwr.shift.sdc).

.. list-table:: Chains of release-1.2 (13,976 scan flops, scan_chains.tsv of its flow folder)
   :header-rows: 1
   :widths: 25 20 15 40

   * - Chains
     - Clock
     - Flops each
     - ``scan_out`` against ``scan_in``
   * - 0, 4, 8 and 12
     - ``ctrl_clk``
     - 869
     - inverted
   * - 1 to 3, 5 to 7, 9 to 11 and 13 to 15
     - ``ctrl_clk``
     - 868
     - same polarity
   * - 16
     - ``fab_clk``
     - 84
     - same polarity

Every flop is an SDFH cell, which passes its inverted state (QN) to the next scan input, so a chain of odd length
inverts. The ``ctrl_clk`` flops are cut into 16 bands of equal count, so the chain lengths follow from the flop
count. Each ``scan_in`` has a buffer, and each ``scan_out`` is gated with ``scan_en``, so it reads 0 in
functional mode, with a buffer between each gate and its ``scan_out`` pin. Synchronizer flops are kept off the
chain ends. The chains are stitched by location after
global placement (flow/scan_stitch.tcl), which writes the order of every chain to scan_chains.tsv in the flow's
results folder. Patterns must be made from that list of release-1.2. On its final database all 17 chains shift in
the project's scan shift simulation.


Where the figures come from
---------------------------

.. list-table::
   :header-rows: 1
   :widths: 30 30 40

   * - Figure
     - Made by
     - Basis
   * - Pin and supply pin positions
     - release-1.2's LEF abstract, scripts/pin_table.py
     - Placed by script, the same in every run
   * - Clock arrival, skew, port registers
     - release-1.2, whole sign-off run and scripts/clock_report.tcl (SS, and FF with ``CHECK_CORNER=FF``)
     - Extracted parasitics of the routed database. Macro clock pins time against a typical-only macro model.
   * - Port budgets and assumptions
     - constraints/ and signoff/papayo_bwr.limits.toml
     - The specification's
   * - Power, 75.9 mW
     - release-1.2, whole sign-off run
     - Estimate, from the typical-only macro Liberty with 1.5 mW added to each and zero-delay activity
   * - Static drop, 1.03% and 1.37%
     - release-1.2, whole sign-off run
     - Estimate, since it rests on the power above
   * - Scan chains
     - release-1.2, flow/scan_stitch.tcl and the scan shift check on 6_final.odb
     - Lengths follow from the flop count
   * - Timing through the macros, and the block's late and early Liberty timing models
     - release-1.2, and ``make views`` and ``make check-views`` on its database (10 of 10 items, ports within 1.2 ps)
     - Estimate, since the fakeregfile Liberty has a typical view only and carries a 10% derate at every corner
   * - Routing, DRC and LVS around and over the macros
     - release-1.2
     - The kit's LEF abstract of each fakeregfile macro. The kit has no GDS for them, so their cells are empty
       in the block's GDS.
   * - The block's LEF abstract
     - ``make views`` on release-1.2's database
     - The current M9 straps and pins
