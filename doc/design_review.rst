Papayo-BWR design review
========================

The plan was reviewed before any design work by reviewers who had no part in it and worked concrete cases through
it. Eleven faults stand after merging duplicates. Each is fixed in doc/plan.rst and doc/interface.rst, and each is
covered by the testbench run or flow check named below, and the flow checks record their results in runs/. The
insertion, skew and SLVT-share scripts of DR-10 have run on a clock-tree database, not yet on a routed one.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 36 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - Partition C issues once at finish F and goes idle while A and B advance ``vnow`` by 12.8 million. Modulo 2^24,
       F reads as ahead of ``vnow``, so C's next stamp is F + stride and C waits about 31,000 cycles behind A and B.
     - high
     - ``vnow`` only moves forward. A live count per partition makes an idle partition stamp ``vnow`` + stride
       without comparing its old last finish. Finish times are 26 bits, derived from the live spread and the lag of
       the behind flag.
     - idle_vnow
   * - DR-2
     - An activate of bank 3 row 0x100 arrives while three requests to that row are in ingress. They enter the window
       without a hit and stay out of the row-hit level until the next broadcast for bank 3. A precharge does the
       reverse.
     - medium
     - Broadcasts apply to requests in ingress by the window's rule, and every request shows a broadcast from the
       second cycle after it is presented.
     - rowhit
   * - DR-3
     - Budget 2 at k = 10. P wins at cycles 100 and 102. A new P entry written at the end of 103 copies "one left"
       but has no two-back match, so it wins at 104, three issues against a budget of 2.
     - high
     - The insert takes its partition's status broadcast at the insert edge and forms its two-back match at insert.
     - limits
   * - DR-4
     - At one issue per cycle the limits and a monitor macro are read every cycle. A software monitor read either
       waits for the whole stream or slips the accounting pipeline, which loses an increment and lets a budget of
       501 issue 502.
     - high
     - A register access to an accounting macro suppresses one pick and takes the freed ports and broadcast slot.
       An access to ``u_part_state`` holds ready low for two cycles. An access costs at most one issue slot.
     - regs (monitor reads and limit writes in sustained traffic, counts and hard maxima checked exactly)
   * - DR-5
     - P is paused (HARDLIM, MAX 0) and later restored. Its queued entries copied the start status "over", reload it
       at every boundary and never issue. Lowering a budget from 512 to 1 with entries queued gives two issues a
       period. A write of k makes every copy stale.
     - high
     - Accounting holds each partition's current and start status, and every change updates both in every copy. A
       write of k is refused with ERROR while requests are queued. A pick counts in its own period, and the
       boundary clears the two-back history.
     - limits (pause and restore, budget lowered with entries queued), regs (k written with traffic and idle)
   * - DR-6
     - P1 is gated at its hard maximum early in a 65,536-cycle period. Its reads fill all read slots and its next
       read blocks the only mesh port, so the channel runs at about 2% for the rest of the period, and for ever
       with a budget of zero.
     - high
     - ``mesh_req_throttle`` is high for a partition that is gated or holds its entry cap, and the mesh holds its
       requests upstream. The interface gives the requests that may follow a rising bit and the meaning of a budget
       of zero.
     - throttle (P1 at maximum 0 with HARDLIM during the workload, other partitions' issue rate checked)
   * - DR-7
     - ``ctrl_rst_n`` is asserted while ``fab_clk`` runs. An access waits with ``ahb_hreadyout`` low until the
       controller leaves reset, which may be never. After the reset, a limit write accepted during initialization
       is overwritten by the walk after software got OKAY.
     - high
     - The fabric side synchronizes ``ctrl_ready``. While it is low every access gets ERROR and raises no request.
       The controller acts on a request only after seeing it low once after its reset.
     - ctrl_reset (access during reset, during initialization, in the first cycle after, and a reset during an
       access), fab_reset
   * - DR-8
     - The pick loop as first sketched (gather, broadcast, mask, OR per level over 64 entries, level choice, matrix,
       read/write choice) takes about 1.25 ns in LVT at SS against about 1.02 ns available.
     - critical
     - The level is folded into the pairwise matrix term from registered bits, which takes the level choice off
       the serial path. The plan re-times the loop gate by gate (about 945 ps) and counts the cost in the size
       table.
     - Placed timing of the pick loop at SS, worst paths recorded in runs/: -48.6 ps at placement for the
       per-direction pick (place-96); -218.5 ps at placement and -42.6 ps after the tree for the one-order pick
       of DR-12 (place-unified); -91.6 ps at placement, -0.2 ps after the tree, -24.9 ps on global routes and
       -106.7 ps by sign-off on a one-pass detailed route for the per-direction pick with the rank compare
       (route-split). Not closed.
   * - DR-9
     - M1 and M2 rails and M8 straps all run east to west, so stacks reach M8 only where a strap lies over a rail.
       17 of 20 rows and every macro's M4 supply pins have no path to the supply, and check_power_grid fails.
     - critical
     - Vertical straps below M6 (M5 between reserved tracks, or M3) cross every rail and every macro's supply pins,
       and are stacked to M7, M8 and M9 with every M5 and M6 shape off the reserved tracks.
     - check_power_grid and a drop estimate at the floorplan stage in CI (run place-96: both nets pass, 1.76% on
       VDD and 1.63% on VSS), then sign-off's grid, macro and IR checks
   * - DR-10
     - A hand-built 16-tap tree leaves gated branches unbalanced (84 ps of skew with 72 gates), and about 190 gates
       are planned. Putting SLVT first in the flow's threshold list makes every flop SLVT, about 27% of cells.
     - serious
     - A hand-placed trunk runs to one root point at the window's middle, and one tree-builder run makes everything
       below it, gate outputs included. Clock buffers go to SLVT after the tree only where insertion needs it.
     - The insertion and skew script at SS and the SLVT-share script. The tree follows the plan (hand-placed
       trunk, one tree-builder run below it, gates included). On the frozen RTL's tree, with placement
       parasitics, the script reads 450.9 ps of insertion and 83.4 ps of skew (both missed) and 12.4% SLVT
       (place-unified); it has not yet run on a routed database.
   * - DR-11
     - Sized from 8,000 um\ :sup:`2` before scan, the core holds 57.9% once SDFH replaces every flop and near 64%
       with padding and hold buffers, and the window alone counts about 31,000 cells against 26,000.
     - serious
     - Utilization is measured at the start of placement with scan flops and taps in. The outline is recomputed
       after the scan swap and the choice of depth, with a density budget for the window region.
     - The CI floorplan check of utilization at the start of placement (52.9%, run place-96), and the cell count
       per unit at the first synthesis in runs/synth-depth.rst

Second review
-------------

A second review read the plan and the requirements and worked four cases through them. Three held for the plan as
it stood and were fixed in the specification, the reference model and the RTL. The fourth was a gap in the
interface description.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 36 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-12
     - A writes once with finish time 100 and has no minimum. B and C keep the read queue supplied with same-level
       reads from finish time 200 up. The read wins every tie of levels, one write never starts drain mode, and the
       write is still queued after ``vnow`` passes 1,000,000.
     - high
     - The read and write winners compare by rank: the level, raised by half a step when an eligible entry of that
       side at that level is behind ``vnow``. Once ``vnow`` passes the write's finish time it outranks reads that are
       not behind, and ties of two behind sides alternate. A first fix with one order matrix over all 96 entries
       (4,560 bits) could not be routed (runs/route-frozen.rst).
     - vt_order
   * - DR-13
     - Eight partitions with a hard maximum of 8 and an entry cap of 8 queue eight reads each and reach their
       maximum early in the period. All 64 read slots hold gated requests, ready stays low, and a read of a
       partition below its minimum waits up to 65,536 cycles.
     - high
     - The throttle also rises once a partition's requests pending in the block reach its issues left in the
       period, so a mesh that obeys it never hands over a request that must wait for the boundary.
     - gated_fill
   * - DR-14
     - With k = 10, HARDLIM and MAX = 0x0020 the budget is 0 and the partition is gated. Writing k = 16 raises the
       budget to 32, but no status is recomputed, so the partition stays gated. Lowering k the other way lets the
       hard maximum be exceeded.
     - high
     - Already handled before this review: a write of k is refused while any request is queued, and otherwise
       clears the counts and walks all 64 partitions to rewrite their status with ready held low.
     - period_change
   * - DR-15
     - P (stride 1,000) and Q (stride 10) write one address X in that order. Q's write has the earlier finish time
       and issues first, so the DRAM keeps P's data unless the write buffer orders writes to one address.
     - medium
     - doc/interface.rst states that requests to one address are not ordered and that the channel's write buffer
       resolves write-after-write as well as read-after-write.
     - waw

Faults found in the design
--------------------------

Seven more faults were found after the second review, DR-16 and DR-17 by working cases through the RTL and DR-18 to
DR-22 by simulating cases through its ports. Each is fixed in the specification and the RTL and covered by a directed case of the
testbench, which fails on the RTL before the fix for every fault but DR-17 (see its row). The cases of DR-18 to
DR-22 are in the run ``test=credits,reg_reset_ack,mesh_block_pause,mesh_block_soft,fab_reset_ready,
drain_read_bound,mesh_pressure_throttle,paused_writes,paused_reads,paused_refill``. On the RTL before the fixes
they were run with ``+mismatch_limit=1000000``, which lets the run reach every directed check and still fails it at
its end on any mismatch or port fault.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 36 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-16
     - Partition A is demoted over its soft maximum with one request queued, while B and C, both with stride
       65,535, alternate at a higher level and move ``vnow`` on by more than 2^25. A then sends again while B and C
       switch to stride 10. A's live count is 1, so its stale last finish is compared with ``vnow`` modulo 2^26,
       reads as ahead, and A's new request is stamped up to 2^25 ahead of B and C, behind millions of their issues.
     - high
     - Ingress stamps from the last finish only when S1 finds a request of the partition that ``vnow`` has not
       passed: an unflagged valid window entry, or the partition in S2 or S3. Otherwise it stamps ``vnow`` +
       stride. Finish times of a partition increase in stamp order, so the last finish can be ahead of ``vnow``
       only in that case, and it is then within 19,464,192 of ``vnow``, where the modular compare is exact
       (doc/plan.rst, Last finish). The live count is kept for the throttle only.
     - directed case stale_last_finish in tb/papayo_bwr_tb.sv (run ``test=idle_vnow,stale_last_finish``). On the
       RTL before the fix it fails: the new read of A is still waiting 64 cycles after its maximum is restored.
   * - DR-17
     - A write of MBW_MAX[9] waits for its acknowledge when ``fab_rst_n`` is asserted. The reset clears the
       request, address and write data at one edge while the controller's synchronizer still shows the request
       high, so the controller can decode a bus in mid-change and write the limits of another partition. After
       the reset, a new transfer can raise its request before the acknowledge of the abandoned access reaches the
       fabric side, and take that acknowledge and its response as its own.
     - high
     - A request once raised stays up, with its address, direction and write data, through a fabric reset until
       the synchronized acknowledge is seen, or until the synchronized ``ctrl_ready`` is low. The held bus is
       loaded only at the edge that raises a request, from the registers of the address phase. A new request
       waits until the abandoned one has fallen and the acknowledge is low. The reset clears a raised request only on
       the acknowledge or while ``ctrl_ready`` is low, which gives it a defined value at power-on when both resets
       are asserted together (doc/interface.rst, Fabric reset alone). The controller no longer drops an access whose
       request falls early, since that cannot happen.
     - directed case fab_reset_write in tb/papayo_bwr_tb.sv (run ``test=ctrl_reset,fab_reset,fab_reset_write``): a
       fabric reset at each of 15 fabric cycles of a limit write to partitions 1 to 15, then a read-back of every
       MBW_MIN and MBW_MAX word. It passes on the RTL before the fix too, since the hazard needs the request
       synchronizer to resolve a cycle late, which a simulation without delays never does. The fix rests on the
       argument above and the case holds the specified outcome.
   * - DR-18
     - A read of MBW_IDR is acknowledged at *a* + 4, and a controller reset takes effect at an edge from *a* + 5 to
       *a* + 10, before the fabric side has taken the acknowledge through its synchronizer. The reset clears the
       response registers but the acknowledge already in the synchronizer ends the transfer with OKAY and data 0.
       A refused write of ACCT_CTL ends with OKAY the same way.
     - high
     - The controller keeps an acknowledge already raised through its reset while the synchronized request is high,
       and the response registers have no reset. They load only at the respond edge, so they are stable whenever
       the fabric side can see the acknowledge. The crossing waiver of the two registers gives that reason.
     - directed case reg_reset_ack: the reset swept from *a* + 2 to *a* + 15, every read ends with ERROR or OKAY
       and 0x0000_2C10, and a refused ACCT_CTL write ends with ERROR at *a* + 4 to *a* + 8. Before the fix 6 of 14
       reads end OKAY with 0 and all five writes OKAY.
   * - DR-19
     - With the credits held, partition 5 (ENTRY_CAP 32 after reset) fills the write queue and is then paused.
       ``mesh_req_ready`` needs two free slots in each direction, so a read of partition 6 is never accepted. A
       partition over a soft maximum under load does the same with its demoted writes, and its throttle bit rises
       only at its cap, so it takes 101 issues a period against a maximum of 8.
     - high
     - ``ENTRY_CAP`` resets to 16 and stores at most 16, so one partition holds at most 19 slots of a direction. While
       fewer than 16 read or 8 write slots are free, demoted partitions are throttled as well.
     - directed cases mesh_block_pause (partition 5 holds 19, the read of partition 6 issues after 7 cycles, a third
       partition keeps issuing) and mesh_block_soft (partition 3 at most 9 issues a period writing or reading,
       ready high in 1,000 of 1,000 cycles). Before the fix: 32 held, the read waits 5,000 cycles, 103 issues a
       period. Directed case mesh_pressure_throttle fills each direction with healthy partitions below their caps
       and sees a demoted partition's bit rise three cycles after the accept that leaves fewer than 8 write or 16
       read slots free, and fall as they drain. Without the pressure condition its four pressure checks fail.
   * - DR-20
     - With the bus idle, ``fab_rst_n`` is held low for eight edges. ``ahb_hreadyout`` is low in every cycle of the
       fabric reset, which stalls every master on a bus whose multiplexor still selects the block.
     - medium
     - ``ahb_hreadyout`` is high and ``ahb_hresp`` low from the cycle that ends with the reset edge until the
       fabric logic leaves reset, and the register behind ``ahb_hreadyout`` resets to 1.
     - directed case fab_reset_ready, and the testbench's check in every fabric cycle. Before the fix
       ``ahb_hreadyout`` is 0 in cycles 3 to 11 and the first transfer is taken one edge late.
   * - DR-21
     - Three reads of partition 3 wait while 30 writes of partitions 1 and 2 set drain mode, and the mesh then
       presents a write every cycle. Writes leave and arrive at one a cycle, so *W* never falls to ``DRAIN_LOW``,
       and in drain mode the write won every tie of level with behind flags ignored. The reads wait without bound.
     - high
     - In drain mode the higher rank still wins, both-behind ties take turns, and drain mode decides only the ties
       at which neither side is behind. A read that ``vnow`` has passed then goes before writes that are not.
     - directed case drain_read_bound: the three reads issue 9, 11 and 15 cycles after the credits return. Before the
       fix they still wait after 2,000 cycles. The pair_order and vt_order cases check the rank rule in drain mode.
   * - DR-22
     - With every register at its reset value and the credits held by eight reads of other partitions, writes of
       partitions 5 and 7 are presented while their throttle bits are low and fill all 32 write slots. Software then
       writes MBW_MAX[5] and MBW_MAX[7] with 0x8000_0000. Every write entry is gated, and ``mesh_req_ready`` needs
       two free write slots, so a read of partition 6 is not accepted while they stay paused. Each entry cap bounds
       only its own partition's share. Reads of partitions 5, 7, 9 and 11 block the port the same way with 64 reads.
     - high
     - A direction with fewer than two free slots after an edge, only entries of gated partitions in the window and
       no request in S1 to S3 or being accepted makes its gated entries eligible in the next cycle, never in two
       cycles in a row, and each request so released counts for its partition like any other issue.
     - directed cases paused_writes and paused_reads: once the credits return, the read of partition 6 is accepted
       6 cycles after it is presented and issues after 13, against a bound of 14. The fill leaves no slot free, so
       two paused requests issue, and the other 30 writes (62 reads) stay queued for 500 cycles until MBW_MAX is
       restored, after which all of them issue within 22 (21) cycles. Before the fix the read is not accepted in
       5,000 cycles, no paused request issues, and ``mesh_req_ready`` is still low with all 32 writes (64 reads)
       queued. In directed case paused_refill, a mesh that ignores the bits of paused partitions 5 and 7 refills
       the write queue 19 times and the read queue 38 times. The 34 write and 66 read releases each take the oldest
       entry, so every slot of both queues is released, every fill that left no slot free releases two requests
       and every one that left one releases one, and each request of partition 6 presented between refills is
       accepted 9 cycles and issues 16 cycles after the refill before it, at its bound. The case fails when write
       entry 27 is never released, at the 28th write release, and with it the mutation run catches 30 of 30
       mutants and 20 of 20 in control logic. Before the fix no refill is accepted.
