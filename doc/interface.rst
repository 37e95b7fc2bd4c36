Papayo-BWR interface
====================

Papayo-BWR has three functional ports: the mesh request port on the north edge, the sequencer port (issues, credits
and open-row broadcasts) on the south edge, and an AHB-Lite slave on the west edge. The first two run on
``ctrl_clk`` (800 MHz) and the AHB-Lite port on ``fab_clk`` (250 MHz), which is asynchronous to it.

Cycles are counted on the clock of the port. Cycle *c* is one period and edge *c* is the rising edge that ends it,
so a register loaded at edge *c* shows its new value in cycle *c* + 1. Every output is driven from a register, and no
input reaches an output without passing a register. The rules by which the selector orders issues, and the
accounting rules, are in doc/plan.rst.


Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 22 6 6 8 8 14 36

   * - Port
     - Dir
     - Width
     - Edge
     - Clock
     - Registered
     - Meaning
   * - ``ctrl_clk``
     - in
     - 1
     - S, SW corner
     -
     -
     - Controller clock, 1.25 ns
   * - ``ctrl_rst_n``
     - in
     - 1
     - S, SW corner
     - ctrl
     - two-flop synchronizer
     - Controller reset, active low
   * - ``fab_clk``
     - in
     - 1
     - W
     -
     -
     - Fabric clock, 4.0 ns
   * - ``fab_rst_n``
     - in
     - 1
     - W
     - fab
     - two-flop synchronizer
     - Fabric reset, active low
   * - ``mesh_req_valid``
     - in
     - 1
     - N
     - ctrl
     - into S1
     - A request is presented
   * - ``mesh_req_ready``
     - out
     - 1
     - N
     - ctrl
     - yes
     - The block accepts a request at the end of this cycle
   * - ``mesh_req_bank``
     - in
     - 5
     - N
     - ctrl
     - into S1
     - Bank group and bank
   * - ``mesh_req_row``
     - in
     - 17
     - N
     - ctrl
     - into S1
     - Row
   * - ``mesh_req_col``
     - in
     - 7
     - N
     - ctrl
     - into S1
     - Column of a 64-byte access
   * - ``mesh_req_write``
     - in
     - 1
     - N
     - ctrl
     - into S1
     - 1 for a write, 0 for a read
   * - ``mesh_req_tag``
     - in
     - 10
     - N
     - ctrl
     - into S1
     - Tag, returned with the issue
   * - ``mesh_req_partid``
     - in
     - 6
     - N
     - ctrl
     - into S1
     - Partition ID (64 partitions)
   * - ``mesh_req_throttle``
     - out
     - 64
     - N
     - ctrl
     - yes
     - Bit *p* high: the mesh holds partition *p*'s requests upstream
   * - ``seq_issue_valid``
     - out
     - 1
     - S
     - ctrl
     - yes
     - One request is issued in this cycle
   * - ``seq_issue_bank``, ``_row``, ``_col``, ``_write``, ``_tag``, ``_partid``
     - out
     - 5, 17, 7, 1, 10, 6
     - S
     - ctrl
     - yes
     - The issued request, as it was accepted
   * - ``seq_issue_credit``
     - in
     - 1
     - S
     - ctrl
     - at the port
     - Each cycle high returns one issue credit
   * - ``seq_bcast_valid``
     - in
     - 1
     - S
     - ctrl
     - at the port (B1)
     - A bank broadcast is presented
   * - ``seq_bcast_op``
     - in
     - 2
     - S
     - ctrl
     - at the port (B1)
     - 01 activate, 10 precharge one bank, 11 precharge all, 00 no operation
   * - ``seq_bcast_bank``
     - in
     - 5
     - S
     - ctrl
     - at the port (B1)
     - Bank of the broadcast
   * - ``seq_bcast_row``
     - in
     - 17
     - S
     - ctrl
     - at the port (B1)
     - Row opened by an activate
   * - ``ahb_hsel``, ``ahb_htrans``, ``ahb_hready``
     - in
     - 1, 2, 1
     - W
     - fab
     - into the slave's registers
     - AHB-Lite transfer control
   * - ``ahb_haddr``
     - in
     - 12
     - W
     - fab
     - address phase
     - Byte address in the 4 KB space
   * - ``ahb_hwrite``, ``ahb_hsize``
     - in
     - 1, 3
     - W
     - fab
     - address phase
     - Direction and size (only a word, 010, is legal)
   * - ``ahb_hwdata``
     - in
     - 32
     - W
     - fab
     - data phase
     - Write data
   * - ``ahb_hrdata``
     - out
     - 32
     - W
     - fab
     - yes
     - Read data
   * - ``ahb_hreadyout``, ``ahb_hresp``
     - out
     - 1, 1
     - W
     - fab
     - yes
     - Transfer done, and ERROR response
   * - ``scan_en``
     - in
     - 1
     - W
     - both
     - no
     - Shift enable of every scan flop and SE of every clock gate, low in ``func``
   * - ``scan_in``
     - in
     - 17
     - W
     - ctrl (0 to 15), fab (16)
     - first flop of a chain
     - Scan chain inputs
   * - ``scan_out``
     - out
     - 17
     - W
     - ctrl (0 to 15), fab (16)
     - last flop of a chain
     - Scan chain outputs, tied to 0 in the RTL until the flow stitches the chains

Port budgets
~~~~~~~~~~~~

The input and output delays below are the specification's. They count from the mean clock arrival at the block's
registers, and the minimum delay of every port is 0.

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - Ports
     - Each way
     - Clock
   * - ``mesh_*``
     - 500 ps
     - ``ctrl_clk``, 1.25 ns
   * - ``seq_*``
     - 440 ps
     - ``ctrl_clk``, 1.25 ns
   * - ``ahb_*``
     - 1.8 ns
     - ``fab_clk``, 4.0 ns

``ctrl_rst_n``, ``fab_rst_n`` and the held buses of the register crossing are bounded by a 1.25 ns maximum delay.
``scan_*`` ports are timed in ``shift`` only, at 10 ns.


Mesh request port
-----------------

A request is accepted at edge *c* when ``mesh_req_valid`` and ``mesh_req_ready`` are both high in cycle *c*. The
request fields are sampled at that edge. ``mesh_req_ready`` is a register and does not depend on
``mesh_req_valid``, and the mesh may change or withdraw a request that has not been accepted.

``mesh_req_ready`` is high in cycle *c* + 1 when all of these hold in cycle *c*:

* the controller has finished its initialization (``ctrl_ready`` is high)
* no register access holds it low (see Register access timing)
* at least two read slots and two write slots are free after edge *c*

The block accepts every request presented while ready is high, whatever ``mesh_req_throttle`` says.

Throttle
~~~~~~~~

``mesh_req_throttle[p]`` tells the mesh to hold partition *p*'s requests upstream. The mesh is expected to present
no request of *p* while the bit is high, and to resume when it falls. The bit is loaded at every edge *c* from three
conditions held during cycle *c*:

* *p*'s current status is gated
* *p*'s current status is demoted, and fewer than 16 read slots or fewer than 8 write slots are free in cycle *c*
  (a request accepted in cycle *x* takes its slot at edge *x* + 1, and a pick in cycle *t* frees its slot at edge
  *t* + 1)
* *p*'s live count is at least its ``ENTRY_CAP``
* *p*'s pending count is at least its issues left

A request counts as live from the edge that loads S3 (edge *x* + 2 for a request accepted in cycle *x*) until the edge
after its pick. The pending count adds to the live count every request of *p* that has been accepted but is not yet
live (in S1, in S2, or presented in cycle *c* with ready high), and the pick of cycle *c* - 2 when it is *p*'s and
the period boundary has not dropped it (at the boundary edge itself it still counts). That pick has left the live count at edge *c* - 1 but reaches the issues left
only at edge *c*. The issues left are the maximum budget minus the count of the current period,
floored at 0 and saturated at 127, when HARDLIM is set, and 127 when it is clear. They change at the same edges as
the current status (see "Accounting and limits" in doc/plan.rst).

With HARDLIM set, a mesh that obeys the bit therefore never gets a request of *p* accepted beyond *p*'s maximum
budget, so every queued request of *p* can issue within the current period and gated requests never fill a queue.
For example, with a budget of 2 and nothing of *p* in the block, the bit is low; the first request accepted makes the
pending count 1 and the bit stays low, and the second makes it 2 and the bit is high from the next cycle. Requests
that were accepted before software lowered a maximum, or that the mesh presents while the bit is high, can still
wait gated until the period boundary.

The entry cap keeps one partition whose requests cannot issue from filling a direction. ``ENTRY_CAP`` is at most
16, half the write queue, so such a partition (paused, its maximum lowered below its count, or demoted under load)
holds at most 19 slots of a direction, and the other partitions keep at least 13 write slots and 45 read slots.
Demoted partitions also get the bit while a direction is short of free slots, so several partitions over their soft
maximum cannot fill it either. Gated requests of several partitions can still fill a direction, and are then
released one at a time (see Release of gated requests).

The entry-cap condition is one cycle behind the live count. When the live count first reaches the cap in cycle *c*,
S1 and S2 may still hold two uncounted requests of *p*, and a third may be accepted at edge *c* itself. So in cycle
*c* + 1, the first cycle in which the bit is high, the block may hold cap + 3 requests of *p*. The block takes any
request presented while ready is high, whatever the bit says.

A gating that comes from a pick shows on the bit in cycle *t* + 4 for a pick in cycle *t*, one that comes from a
limit write shows in cycle *a* + 5 of the access, and one that comes from a period boundary at edge *b* shows in
cycle *b* + 2.

A maximum budget of zero (MAX below 2^(16-k)) with HARDLIM set gates the partition for the whole of every period. Its
queued requests wait, apart from any released under the rule below, and its throttle bit stays high until software
raises MAX. A maximum budget of zero without
HARDLIM demotes the partition for the whole period, so its requests still issue when nothing else is eligible. A
minimum budget of zero means the partition is never below its minimum. An ``ENTRY_CAP`` of zero keeps the bit high.

Release of gated requests
~~~~~~~~~~~~~~~~~~~~~~~~~

A request that was accepted while its partition could issue is gated when a later limit write pauses the partition
or lowers its maximum below its count, and it then waits like any other gated request. Any request in the block can
be gated that way, so gated requests alone can hold every slot that ready gives out, and requests that the mesh
presents while their bit is high add to them. No rule that keeps every gated request waiting can then keep the port
open. A direction that holds only gated requests therefore releases them one at a time. The gated entries of a
direction are eligible in cycle *c* + 1 when all of these hold in cycle *c*:

* fewer than two slots of the direction are free after edge *c*
* every entry of the direction in the window belongs to a partition whose current status is gated (an entry
  leaves the window at the edge that registers its pick)
* no request of the direction is in S1, S2 or S3, or is accepted in cycle *c*
* the gated entries of the direction were not eligible in cycle *c* by this rule

A released entry competes by the usual levels and order, and its pick counts for its partition and its monitor like
any other issue, so its partition stays gated. Only the gated status is lifted: an entry whose partition has one
issue left still waits in the cycle after a pick of that partition. The pick in cycle *t* frees its slot at edge
*t* + 1, and the conditions are judged again from there. So a direction keeps releasing until two of its slots are
free: one request when the fill left one slot free, two when it left none (ready, being a register, lets up to two
requests in after the second-last slot is taken). Ready can be high from cycle *t* + 2 after the pick in cycle *t*
that leaves two slots free. The other gated requests wait until their partition's status lets them issue. A paused
partition, or one whose maximum was lowered below its count, so exceeds its maximum by at most two requests in a
direction each time that direction fills. With a mesh that obeys the bit, that takes a limit write that gates
requests already in the block; a mesh that presents a gated partition's requests while its bit is high refills the
direction, and up to two of them issue each time.

Every partition that is not gated keeps the port: its requests are accepted once a direction has two free slots, and
they issue by the usual rules.


Issue port and credits
----------------------

``seq_issue_valid`` is high for one cycle per issued request, with the request on the other ``seq_issue_*`` outputs.
There is no ready: the sequencer must take every issue. In a cycle without an issue the other outputs keep their
last value (0 after reset). A request picked in cycle *t* is presented in cycle *t* + 3.

The block starts with ``ISSUE_CREDITS`` (8) credits and takes one at each pick, so at most eight requests are picked
and not yet credited back. Each cycle in which ``seq_issue_credit`` is high returns one credit. A credit presented in
cycle *c* is registered at edge *c*, counted at edge *c* + 1, and can be used by a pick in cycle *c* + 2. A pick and
a returned credit at one edge leave the count unchanged. The sequencer must never return more credits than it has
been issued, so the block never holds more than eight. The plan derives the credit return latency that sustains one
issue per cycle.


Open-row broadcasts
-------------------

A broadcast presented in cycle *b* is registered at the port (B1) and takes effect at edge *b* + 1. From cycle *b* + 2
the open-row table, every window entry and every request in S2 and S3 show it, and a request in S1 during cycle
*b* + 1 takes its initial hit from the table with the broadcast applied. So every request, wherever it is, shows the
broadcast from cycle *b* + 2, and the first pick that sees it is in cycle *b* + 2.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Operation
     - Effect
   * - 01, activate bank *k* row *r*
     - The table marks *k* open at *r*. Entries and requests of bank *k* get hit = (row equals *r*).
   * - 10, precharge bank *k*
     - The table marks *k* closed. Entries and requests of bank *k* get hit = 0.
   * - 11, precharge all
     - Every bank is closed and every hit is 0.
   * - 00, or valid low
     - Nothing.

A new request has a hit when the table shows its bank open at its row. After a controller reset every bank is
closed.

For example, an activate of bank 3 row 0x100 presented in cycle 10 puts every request to bank 3 row 0x100 into a
row-hit level from cycle 12, including one accepted in cycle 10, which is in S1 in cycle 11.


AHB-Lite port
-------------

The slave takes a transfer at a ``fab_clk`` edge when ``ahb_hsel``, ``ahb_htrans[1]`` and ``ahb_hready`` are high, and
handles one transfer at a time. IDLE and BUSY transfers get a zero-wait OKAY. Write data is sampled in the first
cycle of the data phase.

A transfer ends in one of two ways:

* OKAY, with ``ahb_hreadyout`` low for the wait states and then high for one cycle with ``ahb_hresp`` low and, for
  a read, the data on ``ahb_hrdata``.
* ERROR, with one cycle of ``ahb_hresp`` high and ``ahb_hreadyout`` low, then one with both high.

``ahb_hrdata`` is a register loaded when a crossed transfer ends with OKAY, with the read data for a read and 0 for
a write. It keeps its value through ERROR responses and idle cycles, and it is 0 after the fabric reset.

The fabric side answers these at once with ERROR, without a crossing: a size other than a word, an address with
``ahb_haddr[1:0]`` not 0, an address outside the register map, and any transfer while the synchronized
``ctrl_ready`` is low. Every other transfer crosses to the controller and waits for its acknowledge. The number of
wait states is not fixed, because the clocks are asynchronous. At the nominal clocks it is about seven, and a write
of ACCT_CTL that starts a k walk adds about 20. A write to a read-only register and a write of ACCT_CTL with
PERIOD_LOG2 outside 10 to 16 also cross, and the controller refuses them at decode with ERROR.


Register map
------------

Registers are 32-bit words. Unused bits read 0, and a read of a read/write register returns what was written.
Fields marked MPAM follow "ARM MPAM memory bandwidth partitioning and monitoring".

.. list-table::
   :header-rows: 1
   :widths: 12 14 8 46 20

   * - Offset
     - Name
     - Access
     - Fields and reset values
     - MPAM
   * - 0x000
     - MBW_IDR
     - RO
     - BWA_WD [5:0] = 16, MAX_LIM [9:8] = 0b00, HAS_MIN [10] = 1, HAS_MAX [11] = 1, HAS_PBM [12] = 0,
       HAS_PROP [13] = 1, BWPBM_WD [28:16] = 0. Value 0x0000_2C10.
     - section 2.2
   * - 0x004
     - MBWUMON_IDR
     - RO
     - NUM_MON [15:0] = 128, SCALE [20:16] = 6, HAS_RWBW [28] = 1, LWD [29] = 0, HAS_LONG [30] = 1,
       HAS_CAPTURE [31] = 1. Value 0xD006_0080.
     - sections 3.2, 3.3
   * - 0x008
     - ACCT_CTL
     - RW
     - PERIOD_LOG2 [4:0], reset 16, legal 10 to 16
     -
   * - 0x00C
     - DRAIN_CTL
     - RW
     - DRAIN_HIGH [6:0], reset 24. DRAIN_LOW [14:8], reset 8. The reset values are three quarters and a quarter of
       the 32 write entries.
     -
   * - 0x010
     - CAPTURE
     - WO, reads 0
     - Any write is a capture command.
     - section 3.2 (HAS_CAPTURE)
   * - 0x014
     - MBWU_HI
     - RO
     - [11:0] = bits 43:32 of the last monitor or capture word read, reset 0
     - section 3.3
   * - 0x018
     - STATUS
     - RO
     - [6:0] valid read entries, [14:8] valid write entries, [16] write-drain mode, [17] ingress busy (S1 to S3)
     -
   * - 0x100 + 4p
     - MBW_PROP[p]
     - RW
     - STRIDEM1 [15:0], reset 0x00FF. The stride is STRIDEM1 + 1. Held in ``u_part_state``.
     - section 2.2 (HAS_PROP)
   * - 0x200 + 4p
     - MBW_MIN[p]
     - RW
     - MIN [15:0], reset 0. Held in ``u_part_limits``.
     - section 2.2 (HAS_MIN, BWA_WD)
   * - 0x300 + 4p
     - MBW_MAX[p]
     - RW
     - MAX [15:0], reset 0xFFFF. HARDLIM [31], reset 0. Held in ``u_part_limits``.
     - section 2.2 (HAS_MAX, MAX_LIM)
   * - 0x400 + 4p
     - ENTRY_CAP[p]
     - RW
     - CAP [7:0], reset 16. A value above 16 is stored as 16.
     -
   * - 0x500 + 4p
     - MBWU_RD[p]
     - RO
     - Read monitor bits [31:0]. The read also loads MBWU_HI.
     - sections 3.2, 3.3
   * - 0x600 + 4p
     - MBWU_WR[p]
     - RO
     - Write monitor bits [31:0]. Loads MBWU_HI.
     - sections 3.2, 3.3
   * - 0x700 + 4p
     - CAPT_RD[p]
     - RO
     - Captured read monitor bits [31:0]. Loads MBWU_HI.
     - section 3.2 (HAS_CAPTURE)
   * - 0x800 + 4p
     - CAPT_WR[p]
     - RO
     - Captured write monitor bits [31:0]. Loads MBWU_HI.
     - section 3.2 (HAS_CAPTURE)

Offsets 0x01C to 0x0FC and 0x900 to 0xFFC are not mapped. Each monitor counts one per 64-byte request of its
partition and direction, so its value shifted left by SCALE is the number of bytes. To read all 44 bits, software
reads the monitor or capture word and then MBWU_HI.


Register access timing
----------------------

Cycle *a* is the first controller cycle in which the synchronized request of the crossing is high, provided the
controller has seen it low since its own reset. The command is decoded in cycle *a* and registered at edge *a*, and
every access follows the same timeline:

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - Cycle
     - What happens
   * - *a*
     - Decode. For a read or write of MBW_PROP, a read of ACCT_CTL and a write of ACCT_CTL with a legal PERIOD_LOG2,
       ``mesh_req_ready`` is loaded with 0 at edges *a* and *a* + 1, so nothing is accepted in cycles *a* + 1 and
       *a* + 2.
   * - *a* + 1
     - For a read or write of MBW_MIN or MBW_MAX, a read of MBWU_* or CAPT_*, and a write of CAPTURE, no pick is
       made in this cycle.
   * - *a* + 2
     - Macro reads are sampled at edge *a* + 2 (limits, monitor, capture and ``u_part_state`` words). MBW_MIN and
       MBW_MAX are written at edge *a* + 2, CAPTURE clears all 128 copied flags, and ACCT_CTL, DRAIN_CTL and
       ENTRY_CAP are written.
   * - *a* + 3
     - MBW_PROP is written at edge *a* + 3. For a limit write, the status of the partition is recomputed from the new
       word and its count and broadcast at edge *a* + 3 to its current and start status and to every copy. STATUS
       is sampled in this cycle, so it shows the entry counts, drain mode and ingress busy of cycle *a* + 3. Read
       data and the response are registered at edge *a* + 3.
   * - *a* + 4
     - The acknowledge is raised and held until the request falls.

The controller refuses two kinds of access at decode: a write to a read-only register, and a write of ACCT_CTL with
PERIOD_LOG2 outside 10 to 16. Such an access runs the same timeline to an ERROR response with the acknowledge at
*a* + 4, and has no other effect. It writes nothing, does not hold ``mesh_req_ready`` and does not suppress a pick.
A read of CAPTURE returns 0 and suppresses nothing.

The side effects follow from this timeline:

* A monitor read returns the count of picks made up to cycle *a* - 1. The update of a pick in cycle *a* is written at
  edge *a* + 2, the edge of the read, and the read returns the old word.
* A capture command takes in every pick made up to cycle *a*. The pick in *a* + 1 is suppressed, and picks from
  *a* + 2 on count after the snapshot.
* A capture read returns the capture word when the monitor's copied flag, as held in cycle *a* + 2, is set, and the
  live monitor otherwise.
* A limit write applies to every queued entry of its partition from cycle *a* + 4. Picks in *a* + 2 and *a* + 3 still
  see the old status. The partition's count in the current period is kept. Entries that it gates wait, apart from
  those released under Release of gated requests.
* A stride write applies to every request accepted after cycle *a* + 2. Requests accepted up to cycle *a* keep the
  old stride, and none are accepted in *a* + 1 and *a* + 2. Finish times already stamped do not change.
* DRAIN_CTL and ENTRY_CAP take effect from edge *a* + 2. The first drain-mode update and the first throttle bit that
  use them are loaded at edge *a* + 3.
* A write of ACCT_CTL with a legal PERIOD_LOG2 is judged in cycle *a* + 2. It is refused with ERROR when any request
  is valid in the window or in S1 to S3 in that cycle (so a request accepted in cycle *a* makes it fail), and the
  acknowledge then comes at *a* + 4 as for any other access. Otherwise, at edge *a* + 2, k is set, every count is
  cleared and the period counter restarts, so cycle *a* + 3 is the first cycle of a period. A walk then reads the
  limits of partition *j* at edge *a* + 3 + *j* and rewrites its start and current status and issues left at edge
  *a* + 4 + *j*, the last at edge *a* + 67. Throttle bit *j* is free from cycle *a* + 3 until the walk has
  rewritten partition *j* (cycle *a* + 5 + *j*). ``mesh_req_ready`` is loaded with 0 at every edge from *a* to
  *a* + 68, so it is low in cycles *a* + 1 to *a* + 69 and can be high again from *a* + 70. The response is registered at edge *a* + 68 and
  the acknowledge is high from cycle *a* + 69.

An access to a macro thus costs one pick, an access to ``u_part_state`` two accept cycles, and no access costs both.


Resets
------

Each reset input passes a two-flop synchronizer on its own clock and then resets its domain synchronously. A reset
takes effect at the third edge of its clock after the input falls, and the domain leaves reset two edges after the
input rises. An input must stay low for at least three edges of its clock. No port accepts a transfer while the
logic behind it is in reset.

Controller reset alone
~~~~~~~~~~~~~~~~~~~~~~

While the controller is in reset, ``mesh_req_ready``, ``seq_issue_valid`` and ``mesh_req_throttle`` are 0, and
broadcasts and credits are ignored. ``mesh_req_ready`` is already 0 in the cycle that ends with the reset edge.

* Traffic in flight is discarded: every request in ingress and in the window, and every pick not yet presented on
  the issue port. The sequencer must be reset with the controller, since the credits restart at 8.
* Strides, limits, caps, k, the drain marks and the monitors return to their reset values, the copied flags clear (a
  capture read then returns the live monitor, 0), ``vnow`` is 0 and every bank is closed.
* ``ctrl_ready`` is low, so the fabric side answers every transfer with ERROR and raises no request. A transfer
  already waiting for its acknowledge ends with ERROR when the synchronized ``ctrl_ready`` falls, unless the
  acknowledge arrived first. An acknowledge already raised, and the response registered with it, stay unchanged
  through the reset until the request falls, so such a transfer ends with the controller's own response. A write
  whose acknowledge had not been raised is lost in the reset.

Let cycle 0 be the first cycle in which the synchronized reset is high. In cycles 0 to 63 the controller writes word
*i* of ``u_part_state`` (STRIDEM1 0x00FF, last finish 0), ``u_part_limits`` (MIN 0, MAX 0xFFFF, HARDLIM 0),
``u_mon_rd`` and ``u_mon_wr`` (0) at edge *i*. ``ctrl_ready`` is high from cycle 64, when the period counter also
starts at 0, and ``mesh_req_ready`` is high from cycle 65 at the earliest. The fabric side sees ``ctrl_ready``
two to three ``fab_clk`` edges later. Until then its transfers end with ERROR, and from then on they cross normally.
After its reset the controller acts on a request only once it has seen the request low, so a request left high from
before the reset is never taken.

Fabric reset alone
~~~~~~~~~~~~~~~~~~

In the two cycles after ``fab_rst_n`` falls the slave works as before. From the cycle that ends with the reset
edge until the fabric logic leaves reset, ``ahb_hreadyout`` is high and ``ahb_hresp`` is low, as AHB-Lite asks of a
slave in reset, and no transfer is taken. Mesh and sequencer traffic continue untouched, and the registers, which
are held in the controller, are not changed by a fabric reset.

If cycle 0 is the first fabric cycle out of reset, ``ahb_hreadyout`` is high in cycle 0 and the first transfer can
be taken at the edge that ends it. This holds after every fabric reset, the first one included. A master must start
no transfer before cycle 0. A master whose reset comes from the same ``fab_rst_n`` through a two-flop synchronizer on
``fab_clk`` meets this, and one that leaves reset earlier can have an address phase that sees HREADY high while
the slave is still in reset, which is not taken and ends with OKAY.

A transfer in flight when the reset takes effect is abandoned on the bus. Its master is in reset, and the slave
shows HREADY high with OKAY. What it does in
the controller depends only on whether the fabric side had raised the request of the crossing at an edge before
the first edge at which the reset takes effect. The request of a crossed transfer is raised at the edge that ends
the first cycle of its data phase, or at a later edge of the data phase if the previous handshake has not ended by
then (see below).

* Request raised. The controller carries out the access exactly once, with the address and direction of the transfer
  and the write data sampled from ``ahb_hwdata`` at the edge that raised the request, unless a controller reset
  comes first. A write takes effect. A read has its side effects (a monitor or capture read loads MBWU_HI), and its
  data is dropped. The request, address, direction and write data stay unchanged through the reset until the
  synchronized acknowledge is high, and only then does the request fall. So the controller never sees the held bus
  change while the request is high.
* Request not raised. The access has no effect.

The request can still be raised at the first and second ``fab_clk`` edges after ``fab_rst_n`` falls, before the
reset takes effect. The master must therefore keep driving the data phase of a write, as it does through wait
states, up to the second edge after ``fab_rst_n`` falls. A master reset through its own two-flop synchronizer from
the same input does so. A write cut by a fabric reset at any cycle then leaves its register either at its old value
or at the written value, and no other register changes. If the synchronized ``ctrl_ready`` is low during or after
the fabric reset, the request falls without waiting for the acknowledge, as it does outside a fabric reset (see
Controller reset alone).

The fabric side raises the request of a new transfer only once the abandoned request has fallen and the
synchronized acknowledge is low, so it never takes the acknowledge of the abandoned access for its own. The first
transfer after the reset is taken as above and waits in its data phase until the abandoned handshake has ended,
then crosses and completes normally. Its wait states can include the rest of the abandoned access, up to the 69
controller cycles of a k walk, and one more round trip of the handshake through the synchronizers.

At power-on the request has no value until a reset clears it, and the fabric reset clears it only while the
synchronized ``ctrl_ready`` is low. Both reset inputs must therefore be low from power-up with both clocks running,
and ``fab_rst_n`` must stay low until at least the fourth ``fab_clk`` edge after ``ctrl_rst_n`` falls. The
controller's reset lowers ``ctrl_ready`` by the third ``ctrl_clk`` edge, and the fabric side then synchronizes it
while its own reset is still in effect. A fabric reset alone, later on, may be of any length that meets the
three-edge minimum.


Ordering and conflicts
----------------------

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Requests meeting on
     - Outcome
   * - One partition, back to back
     - Each request of a partition is stamped one stride past the later of the previous one's finish time and
       ``vnow``, compared as true virtual times that never wrap (doc/plan.rst, Finish times). The previous finish
       time is forwarded from S3 when the previous request is one cycle ahead. With stride 256 and ``vnow`` 1,000, an idle partition's requests accepted in
       cycles 0 and 1 get 1,256 and 1,512. Requests of one partition, direction and level issue in acceptance
       order. A row hit or a level change can put a later one first. Across directions the read and write winners
       compare by rank (level, then whether ``vnow`` has passed an entry of that level), as doc/plan.rst gives under
       Selection and levels. One partition is never picked in two consecutive cycles.
   * - One bank
     - One bank is never picked in two consecutive cycles. Otherwise requests to one bank leave by level and
       virtual time like any others.
   * - One slot
     - A slot is freed at the edge at which its descriptor is read (*t* + 1) and can be written again at edge
       *t* + 4 at the earliest. A slot's window entry and order-matrix bits are rewritten at its insert.
   * - One ``u_part_state`` word, software and traffic
     - The software read (edge *a* + 2) and write (edge *a* + 3) fall in cycles in which ingress uses neither port.
       The write masks the stride bits, and traffic writes only the last-finish bits, so neither overwrites the
       other.
   * - One ``u_part_limits`` word
     - Software writes at edge *a* + 2. The pick of cycle *a* read the old word at edge *a* + 1, the pick of *a* + 1 is
       suppressed, and a pick in *a* + 2 reads the new word at edge *a* + 3.
   * - One monitor word, software and traffic
     - The software read samples at edge *a* + 2 while the pick in *a* + 1 is suppressed. A traffic write at the same
       edge (the pick of cycle *a*) is not seen by the read. Two updates of one monitor are at least two cycles
       apart, so none is lost.
   * - One capture word
     - Only software reads it and only accounting writes it. A capture read races with the first update after a
       capture without effect: if the update lands at edge *a* + 2, the flag read is still clear and the live word
       read at that edge is the same value that the update copies.
   * - A capture and monitor updates
     - The snapshot holds every pick up to cycle *a* of the capture command. A second capture replaces the first.
   * - A limit change and queued requests
     - Queued entries and requests in ingress take the new status from cycle *a* + 4, both current and
       period-start. Lowering a budget below the count already reached gates (or demotes) the partition for the
       rest of the period. Its queued requests wait, and a direction that holds only gated requests releases one
       of them at a time (Release of gated requests). Restoring a paused partition lets its queued requests issue
       from cycle *a* + 4.
   * - A stride change and queued requests
     - Queued finish times stay as stamped. Requests accepted after cycle *a* + 2 use the new stride.
   * - A change of k and queued requests
     - Refused with ERROR while any request is queued or in ingress.
   * - A limit write and a period boundary at one edge
     - The new start status is taken, and the current status becomes that new start status.
   * - A pick's status broadcast and a period boundary at one edge
     - The boundary wins, and the broadcast is dropped because its pick belongs to the old period.
   * - An insert and a status broadcast or boundary at one edge
     - The new entry takes them, like every other entry.
   * - An insert and a broadcast from the sequencer
     - Covered by the broadcast rule: every request shows a broadcast from cycle *b* + 2.
   * - A live-count increment and decrement at one edge
     - Net zero.
   * - Requests to one address
     - Not ordered. Requests to one address issue by level and virtual time like any others, so a read and a write,
       or two writes, to one address may issue in either order. For example, with ``vnow`` at 1,000 and partitions
       P (stride 1,000) and Q (stride 10) idle, P's write to X is stamped 2,000 and Q's later write to X 1,010, and
       Q's write issues first. The channel's write buffer holds the write data by tag and resolves both
       read-after-write and write-after-write: for every pending write to an address it supplies the data of the
       write accepted last at the mesh port.
