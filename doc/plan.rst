Papayo-BWR plan
===============

Papayo-BWR is the partition bandwidth regulator of one DDR5 channel in a twelve-channel server processor. It sits
between the mesh and the channel's command sequencer. Every cycle it can take one 64-byte request from the mesh,
stamp it with a virtual finish time for its partition, hold it in a scheduling window of 64 reads and 32 writes, and
issue one request to the sequencer in QoS order. That is 51.2 GB/s each way at 800 MHz. Accounting counts each
partition's issues in the current accounting period against its minimum and maximum, and keeps 44-bit read and
write usage monitors. Software programs strides and limits and reads the monitors through a 32-bit AHB-Lite port
on the 250 MHz fabric clock.

Write data never enters the block. It waits in the channel's write buffer, which is also where read-after-write to
one address is resolved, so the block does not order requests to one address.

The block is built flat as one level, ``papayo_bwr``, in ASAP7 with eight fakeregfile macros. That is one fewer than
the requirements name, because the window was cut to 96 entries after the first synthesis and so needs only one
write descriptor macro (see Size). The one-cycle pick loop runs through the window and the selector, which hold
about three quarters of the cells, so a partition boundary would either cut the loop or contain almost the whole
design.

Limit and monitor semantics follow "ARM MPAM memory bandwidth partitioning and monitoring" (limit fields in section
2.2, monitor fields in sections 3.2 and 3.3). Ports, registers, reset behaviour and the ordering rules that can be
seen from outside are given in doc/interface.rst.


Units and data flow
-------------------

Data flows north to south across the die: requests come in at the north edge, issues leave at the south edge, and
software comes in from the west.

.. list-table::
   :header-rows: 1
   :widths: 18 8 74

   * - Unit
     - Clock
     - Contents
   * - ``bwr_ingress``
     - ctrl
     - Mesh port, input register S1 and stages S2 and S3, two free lists of slots, the per-partition state
       read-modify-write with its forwarding, the finish-time stamp, live counts, entry caps and throttle, the
       open-row table and the broadcast register B1, descriptor writes
   * - ``bwr_window``
     - ctrl
     - 64 read and 32 write entries in flops, row-hit updates, status copies, one order matrix over all entries,
       the lookup of unflagged entries for the stamp
   * - ``bwr_selector``
     - ctrl
     - Eligibility, levels, the matrix pick over all entries, the pick register, issue credits,
       write-drain mode
   * - ``bwr_egress``
     - ctrl
     - Descriptor read, the issue register, ``vnow``
   * - ``bwr_accounting``
     - ctrl
     - Accounting period, window counters, status and its broadcast, usage monitors and capture, the
       initialization walk
   * - ``bwr_reg_ctrl``
     - ctrl
     - Register decode, software access to the macros, ID registers
   * - ``bwr_ahb_slave``
     - fab
     - AHB-Lite slave and the request/acknowledge crossing
   * - ``bwr_sram_*``, ``bwr_clock_gate``, ``bwr_sync``, ``bwr_reset_sync``
     -
     - Wrappers for the macros, clock gates and synchronizers

A request is accepted into S1, reads its partition's stride and last finish from ``u_part_state``, gets its finish
time and slot, and is written into a window entry (bank, row, partition, finish time, flags) and into a descriptor
macro (the full 46-bit descriptor). The selector picks one entry per cycle from the flops alone. Egress then reads
the picked slot's descriptor and presents it on the issue port. Accounting follows every pick two cycles behind and
broadcasts each partition's new status back to the entries.

Window depth is set by ``READ_ENTRIES`` and ``WRITE_ENTRIES``, each a multiple of 32, with one descriptor macro per
32 entries. The design has 64 read and 32 write entries, for the reasons given under Size.


Pipeline
--------

A cycle *c* is one ``ctrl_clk`` period, and edge *c* is the rising edge that ends it. A register loaded at edge *c*
shows its new value in cycle *c* + 1. A pick in cycle *t* is the selection made during cycle *t* and registered in
the pick register P1 at edge *t*.

Take a read from partition 5 into an empty window, accepted in cycle 0. Its stride is the reset default (256), it
has no requests in the block, and ``vnow`` is 1,000.

.. list-table::
   :header-rows: 1
   :widths: 8 92

   * - Cycle
     - What happens
   * - 0
     - ``mesh_req_valid`` and ``mesh_req_ready`` are high, and S1 is loaded at edge 0.
   * - 1
     - S1 drives the ``u_part_state`` read address. The lowest free read slot is allocated (slot 0), the initial
       hit is looked up in the open-row table, the status copy is taken from accounting, and the window and S2 and
       S3 are asked whether partition 5 has a request that ``vnow`` has not passed. S2 is loaded at edge 1.
   * - 2
     - Stride and last finish arrive from the macro. Because S1 found no such request, the stamp is
       ``vnow + 256`` = 1,256 and the stored last finish is ignored. S3 is loaded, last finish 1,256 is written back
       and the live count becomes 1, all at edge 2.
   * - 3
     - S3 presents the insert. At edge 3 the entry becomes valid, its order-matrix row and column are written, and
       the descriptor is written into ``u_desc_rd0`` word 0.
   * - 4
     - The entry is the only eligible one and wins. P1 is loaded at edge 4, the entry's valid bit clears, and a
       credit is taken.
   * - 5
     - P1 drives the descriptor read. At edge 5 ``vnow`` becomes 1,256, the live count returns to 0 and slot 0
       returns to the free list. Accounting counts the pick at edge 5 and reads the limits and the read monitor.
   * - 6
     - The descriptor arrives and the issue register is loaded at edge 6. Accounting broadcasts partition 5's new
       status and writes the monitor at edge 6.
   * - 7
     - ``seq_issue_valid`` is high with the descriptor.

So a request entering an empty window reaches the issue port in cycle 7, the specification's limit, and the pick
itself can take any entry from the cycle after its insert, unless P1 then holds a pick of its partition or bank,
which delays it by one cycle. The 7 cycles hold for a request whose partition and bank were not picked in the cycle
after its insert. The second of two requests of one partition accepted in consecutive cycles finds the window
empty at its insert and issues 8 cycles after its acceptance.

Back-to-back requests of one partition read ``u_part_state`` before the previous request's write has landed. The
second request of a pair accepted in cycles 0 and 1 reads the macro at edge 2, the same edge at which the first
writes, and gets the old word. Stage 2 therefore takes the last finish from S3 whenever S3 is valid and holds the
same partition. With stride 256 and ``vnow`` at 1,000 the pair is stamped 1,256 and 1,512.

The stamp is ``max(last, vnow) + stride``, where the maximum is that of the true virtual times, as if they never
wrapped. How 26 bits give exactly that is described under finish times below. The write of the last finish uses a
mask on its own bits, so a stride written by software is never overwritten by traffic.

``mesh_req_ready`` is a register loaded at every edge. It is high only when at least two read slots and two write
slots will be free after that edge's allocation and release. Two are needed because ready is registered: while it
is high in cycle *c* + 1, the request accepted in cycle *c* still takes a slot at edge *c* + 1, and the request that
may be accepted in cycle *c* + 1 takes one at edge *c* + 2, and neither direction is known in advance.

A slot returns to its free list at edge *t* + 1, the edge at which egress reads its descriptor. The earliest new
request that can take the slot writes its descriptor at edge *t* + 4, so a descriptor is never overwritten before it
is read.


Finish times
------------

``vnow`` is 26 bits, resets to 0 and only moves forward. The issue of a pick sets it to the later of itself and the
picked finish time, and leaves it alone when the picked entry is flagged behind. Finish times are also 26 bits
(``VT_WIDTH``) and are compared modulo 2^26: *a* is later than *b* when (*a* - *b*) mod 2^26 lies in [1, 2^25).
Such a comparison is correct only while the two values are less than half the range (2^25) apart, so the width
follows from the largest spread of live values.

A partition can have at most 99 live requests: 96 window entries and the three ingress stages. Each live request
is at most one stride ahead of the previous one or of ``vnow``, and a stride is at most 65,536 (``STRIDEM1`` =
0xFFFF). So every live finish time lies at most 99 x 65,536 = 6,488,064 ahead of ``vnow``.

Entries that ``vnow`` has passed carry a sticky "behind" flag, set at the first edge at which (``vnow`` - *ft*) mod
2^26 lies in [0, 2^25). An entry with the flag set precedes every new entry without a comparison, however far
``vnow`` has moved on. That covers an entry that waits out a whole accounting period while its partition is gated.
The flag lags ``vnow`` by one cycle, and in that cycle ``vnow`` may just have jumped to a finish time up to
6,488,064 ahead. An unflagged entry can therefore sit up to 6,488,064 behind ``vnow`` while a new entry is stamped up
to 6,488,064 ahead of it, a spread of 12,976,128.

With 25 bits half the range is 2^24 = 16,777,216, which covers that spread at 96 entries but not at 160, where 163
live requests give a spread of 21,364,736. The design keeps 26 bits, whose half range of 2^25 = 33,554,432 covers every
accepted depth. That makes every comparison between unflagged entries, new entries and ``vnow`` correct.

Last finish
~~~~~~~~~~~

The stored last finish *L* of a partition is a different matter, because nothing bounds how far ``vnow`` can pass
it. The bound above covers live values ahead of ``vnow``, not behind it. A request can stay live while ``vnow``
moves on by far more than 2^25: one demoted over its soft maximum while other levels issue, or one gated until the
period boundary while partitions with strides near 65,536 move ``vnow`` by up to 2^32 in one period. A live count
therefore cannot decide whether *L* may be compared. With the first design, which compared *L* whenever the live
count was not zero, such a partition's next request read its stale *L* as ahead and was stamped up to 2^25 ahead of
every other partition (DR-16).

The finish times of one partition strictly increase in stamp order, since each is one stride past the later of the
previous one and ``vnow``. So *L* is the finish time of the partition's newest request *N*, and *L* can be later
than ``vnow`` only while *N* is live and not yet flagged behind. Once *N* is picked, ``vnow`` takes it into
account, and once it is flagged, ``vnow`` has reached it.

In S1 ingress therefore asks whether the partition has a request that ``vnow`` has not passed: a valid window entry
of the partition with its behind flag clear, or a request of the partition in S2 or S3. Each entry compares its
partition with S1's, the window ORs the 96 answers, and the result is registered as ``s2_ahead``. S2 compares *L*
with ``vnow`` only when ``s2_ahead`` is set, and otherwise stamps ``vnow + stride``. This is exact. Take S2 in
cycle *c*, so the answer was formed in cycle *c* - 1.

* Answer clear. *N* was in neither S2 nor S3 in cycle *c* - 1, so S3 does not forward in cycle *c* and *N* was
  inserted at edge *c* - 2 or earlier. In cycle *c* - 1 it was either flagged, so ``vnow`` had reached *L*, or no
  longer valid. In the second case it was picked in cycle *c* - 2 or earlier, and its update of ``vnow`` landed at
  edge *c* - 1 at the latest. Either way ``vnow`` in cycle *c* is at or past *L*, and ``vnow + stride`` is the
  right stamp.
* Answer set. Some request *E* of the partition was live and unflagged in cycle *c* - 1, so its finish time was
  later than ``vnow`` of cycle *c* - 3. The worst case is an entry inserted at edge *c* - 2, which takes a clear
  flag without a comparison and was stamped in cycle *c* - 3. *L* is at least the finish time of *E*. ``vnow``
  moves at most once per edge, each time to a live finish time no more than 6,488,064 ahead of it, so in cycle *c*
  it lies at most 3 x 6,488,064 = 19,464,192 past *L*. *L* lies at most 6,488,064 ahead of ``vnow``. Both are below
  2^25, so the modular compare gives the true order.

At 160 entries a jump is at most 163 x 65,536 = 10,682,368 and three of them 32,047,104, still below 2^25, so the
rule holds at every accepted depth. The lookup costs one 6-bit compare per entry and a 96-input OR, a path of about
500 ps from the S1 register to ``s2_ahead``. It reads the entries' valid and behind flops but is no part of the pick
loop, and it takes the 64-to-1 selection of the live count out of the stamp path in S2.

An idle partition is the simplest case of the rule: with nothing live, the answer is clear and the request is
stamped ``vnow + stride``, however far ``vnow`` has moved. Ingress still keeps its 8-bit live count per partition
(99 fits), raised when a request is stamped and lowered at the edge where ``vnow`` takes its pick into account, but
only for the throttle.


Selection and levels
--------------------

Each cycle the selector picks at most one entry. An entry is eligible in cycle *t* when all of these hold:

* it is valid and its partition is not gated (see the one-left rule below)
* its bank differs from P1's bank and its partition differs from P1's partition, or P1 is empty
* the credit counter is not zero
* no register access has suppressed the pick in this cycle

The bank and partition masks mean that one bank or one partition is never picked in two consecutive cycles. One
issue per cycle therefore needs traffic across two or more banks and two or more partitions. With exactly two of
each, only requests that differ in both bank and partition can follow each other, so traffic over all four
combinations loses a cycle at each switch between the two pairs.

Eligible entries fall into six levels, highest first:

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - Level
     - Entry status and hit
   * - 5
     - below minimum, row hit, not demoted
   * - 4
     - below minimum, not demoted
   * - 3
     - row hit, neither below minimum nor demoted
   * - 2
     - every other entry that is not demoted
   * - 1
     - demoted (over a soft maximum), row hit
   * - 0
     - demoted

Demoted wins over below minimum when both are set, which can happen with MIN above MAX. Each direction has its own
winner: the eligible entry of the highest level, and within that level the one that precedes the others in the
direction's order matrix. The read and write winners are then compared by rank. A side's rank is its winner's level,
raised by half a step when any eligible entry of that side at that level is behind (see Finish times). The higher
rank wins, in write-drain mode too. At equal ranks the read wins, except in two cases:

* When both sides are behind at their level, the two directions take turns, in and out of drain mode. A one-bit
  turn register, cleared at reset so the read wins the first such tie, says which side wins the next one, and
  flips at each edge at which such a tie is decided.
* In write-drain mode the write wins the ties at which neither side is behind. Ties that drain mode decides do not
  flip the turn register.

Write-drain mode is a register updated at every edge from the number of valid write entries *W* in that cycle. It is
set when *W* reaches ``DRAIN_HIGH``, cleared when *W* falls to ``DRAIN_LOW``, and held in between. When
``DRAIN_HIGH`` is at or below ``DRAIN_LOW`` both can hold, and set wins.

Within a level, virtual-time order across directions therefore holds to within the behind flag. A write of partition
A with finish time 100 that is queued behind a stream of same-level reads of B and C with finish times of 200 and up
waits for three reads at most: the first, which moves ``vnow`` to 200, and the two picked before the write's behind
flag is set. The write is then behind while the read winner is not, and it goes next. This bound assumes that the
read winner is not behind when the write's flag is set. Where ``vnow`` passes reads of the write's level together
with the write (equal finish times, or reads held back by the bank and partition masks), both sides are behind, and
the write can wait for one more read, by the turn rule. Both sides are behind whenever ``vnow`` has passed entries
of both directions, for example after higher-level picks moved it on, and the turns give neither direction two such
ties in a row. Two requests that are both ahead of ``vnow`` leave in read-first order, so a write with an earlier
finish time can follow a read with a later one by the reads it takes to move ``vnow`` past it.

In drain mode the same holds with the directions swapped. A read queued behind a stream of same-level writes with
later finish times waits for three writes at most, and for one more where both sides are behind, however long drain
mode lasts. Two requests that are both ahead of ``vnow`` leave in write-first order.

An order over both directions would follow virtual time exactly. It was built first, as a matrix over all 96 entries
(4,560 bits), and it more than doubled the wire of the window: global routing of that netlist needed 61% of every M2
to M7 track and the detailed router could not finish (runs/route-frozen.rst). The design went back to two matrices of 2,016
and 496 bits, with the rank compare after them, in a core sized for that netlist (see Outline).

Bit (*i*, *j*) of the order matrix says that entry *i* precedes entry *j*. Both bits of a pair are kept as one stored
bit, so the 64 read entries need 64 x 63 / 2 = 2,016 bits and the 32 write entries 496. The pair is written when the
later of the two is inserted. Only one request is inserted per cycle, and every live entry of its direction compares
its finish time with it. The live
entry *i* precedes the new entry *n* when *i* is behind, or when (*ft*\ :sub:`n` - *ft*\ :sub:`i`) mod 2^26 is below
2^25, which is the sign bit of one subtraction. So on equal finish times the older entry goes first. This differs
from "*ft*\ :sub:`i` is not later than *ft*\ :sub:`n`" only at a difference of exactly 2^25, which no live pair can
reach (see Finish times).
Requests of one partition in one direction and one level leave in the order they were accepted, because their
finish times increase by at least one at each stamp. Bits of slots that are not valid are rewritten when those slots
are filled.

Pick loop
~~~~~~~~~

The loop runs from P1 through the bank and partition compare at every entry, the eligibility, the matrix, the
gather of the winner's bank and partition, back into P1. It must close in one cycle.

The budget at SS is:

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Item
     - ps
   * - Clock period
     - 1,250
   * - Setup uncertainty
     - -38
   * - Clock to output of P1 (SDFHx1 with a buffered load)
     - -80
   * - Setup of the capturing flop (SDFHx1)
     - -45
   * - Clock OCV, 5% on the launch and capture branches below the root point (about 150 ps each)
     - -15
   * - Left for logic and wire
     - 1,072
   * - Divided by 1.05 for the late data derate
     - about 1,020

The first sketch did the level choice in series: gather, mask, one OR over 64 entries per level, the choice of the
highest non-empty level, and then the matrix within it. That came to about 1.25 ns in LVT. The design takes the level choice
off the serial path by folding it into the pairwise term. Entry *j* beats entry *i* when its level is higher, or the
level is equal and *j* precedes *i* in the matrix. The term is formed from registered level, hit and matrix bits, so
it is settled about 120 ps after the clock, long before the eligibility arrives. The pick for entry *i* is then
"eligible, and no eligible entry beats it", a plain AND-OR over one row.

The planned structure, timed with the kit's SS LVT Liberty at an input slew of 40 ps and loads of 3 to 6 fF, is
below. These are hand estimates before placement.

.. list-table::
   :header-rows: 1
   :widths: 40 40 20

   * - Step
     - Cells
     - ps
   * - P1 bank, partition and valid fanned out to 96 entries over about 150 um
     - two levels of BUFx4, wire
     - 130
   * - Compare with the entry's bank (5 bits) and partition (6 bits)
     - XOR2, NOR3, NAND2
     - 130
   * - Eligible, with the entry's registered enables
     - NOR2
     - 50
   * - Eligible fanned out to the 95 pair terms of its column
     - two levels of BUFx4
     - 100
   * - Beaten-by OR over 95 pair terms, and the entry's own eligible
     - AOI22, NAND4, NOR3, NAND2, NOR3
     - 230
   * - Win fanned out to the entry's gathered bits
     - BUFx4
     - 55
   * - Gather of bank, partition, slot, direction and finish time over 96 entries, about 120 um of wire
     - AOI22, NAND4, NOR3, NAND4
     - 235
   * - Total
     -
     - 935

That leaves about 85 ps, 8% of the budget. The placed timing of the loop at SS is the real check, and its worst
paths are recorded in runs/. SLVT may be used on the loop cone if placement eats the margin, within the 35% share.

The folded term costs 3 to 4 cells per pair of entries, and a read-write pair one more for drain mode, about
17,000 cells for the 4,560 pairs at 96 entries. It is counted in the size table below.

Issue credits
~~~~~~~~~~~~~

The credit counter starts at ``ISSUE_CREDITS`` (8), drops at the edge of each pick and rises one edge after a
credit pulse has been registered at the port, so it needs 4 bits. Eight credits sustain one issue per cycle as long
as the sequencer returns each credit within three cycles of seeing the issue. The pick in cycle *t* is presented in
cycle *t* + 3, the ninth pick after it (cycle *t* + 8) needs a credit counted by edge *t* + 7, and that is a pulse
presented no later than cycle *t* + 6.


Accounting and limits
---------------------

The accounting period is 2^k controller cycles, with k (``PERIOD_LOG2``) from 10 to 16. Limits are 16-bit fractions
(``BWA_WD`` = 16), so a partition's budget in requests for one period is the fraction shifted right by 16 - k. For
example at k = 10, MAX = 0x0800 (1/32 of the channel) gives a maximum budget of 32 issues per 1,024 cycles.

Each partition has a 17-bit window counter in flops. A period holds at most 2^16 cycles, so the count can never pass
65,536 even without relying on the partition mask, which in fact limits a partition to 32,768 issues per period.
The partition's status is four bits, ``{one_left, gated, demoted, below_min}``:

* ``below_min`` is set while the count is below the min budget.
* ``over`` is set once the count reaches the max budget. It gives ``gated`` with HARDLIM set and ``demoted`` with
  HARDLIM clear.
* ``one_left`` is set when HARDLIM is set and the count plus one equals the max budget.

Accounting holds each partition's current status and its period-start status (the same with a count of 0) in flops.
Every window entry and every request in S1 to S3 carries a copy of both, for the selector.

Accounting also holds each partition's issues left in flops, a current and a period-start copy of 7 bits each: the
max budget minus the count, floored at 0 and saturated at 127, with HARDLIM set, and 127 with it clear. They are
written at exactly the edges at which the status is written and go only to ingress, for the throttle.

Status pipeline
~~~~~~~~~~~~~~~

For a pick of partition *p* in cycle *t*:

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Cycle
     - What happens
   * - *t* + 1
     - P1 holds the pick. The count of *p* plus one is registered at edge *t* + 1, and the reads of *p*'s limits
       word and of the monitor of the pick's direction are sampled at the same edge.
   * - *t* + 2
     - The status of *p* is computed from the new count and the limits word. At edge *t* + 2 accounting's current
       status of *p* and every copy of *p* take it (the status broadcast), and the monitor is written with its old
       value plus one.
   * - *t* + 3
     - The copies count the pick.

An entry written at its insert edge takes a status broadcast for its partition at that same edge, and requests in
S1 to S3 follow broadcasts like entries, so no copy misses one.

The one-left rule
~~~~~~~~~~~~~~~~~

In cycle *t* the copies count every pick up to *t* - 3. Two picks are not yet counted: the one in *t* - 1 and the one
in *t* - 2. The partition mask rules out *t* - 1 for the same partition, so at most one uncounted issue of *p* exists,
the one in *t* - 2. Each entry keeps one history bit, ``match_prev``, registered at edge *t* - 1 when P1 (holding the
pick of *t* - 2) is valid and has the entry's partition. A new entry forms it at insert from S3's partition. An
entry is gated when its copy says ``gated``, or says ``one_left`` and ``match_prev`` is set.

Proof that a hard maximum *B* holds. Let *c* be the count that the copies hold for *p* in cycle *t*. The issues of
*p* made before *t* in this period are *c*, plus one if *p* won in *t* - 2.

* *c* >= *B*: the status is gated and *p* cannot win.
* *c* = *B* - 1: ``one_left`` is set. If *p* won in *t* - 2 it already has *B* issues and ``match_prev`` gates it.
  Otherwise it has *B* - 1 and may take the last one.
* *c* <= *B* - 2: it has at most *B* - 1, and one more reaches at most *B*.

So no partition ever exceeds *B* issues in a period. The minimum and the soft maximum may lag by that one issue,
which only shifts priority.

For example, with a budget of 2 at k = 10, *p* wins at cycles 100 and 102. The broadcast at edge 102 carries
``one_left`` (count 1). In cycle 104 the copies still say ``one_left``, ``match_prev`` is set by the pick in 102, so
*p* is gated, and from cycle 105 the broadcast of edge 104 says ``gated``. A new entry of *p* inserted at edge 103 takes
``one_left`` through its ingress copy and forms ``match_prev`` from P1, which holds the pick of 102, so it is gated in
cycle 104 too.

A deeper pipeline needs more. If the copies counted a pick only in *t* + *L* instead of *t* + 3, the uncounted picks
would be *t* - 1 to *t* - *L* + 1. The mask removes *t* - 1, and of the remaining *L* - 2 cycles no two neighbours can
both hold *p*. Each entry would need *L* - 2 history bits, and the status would need the number of issues left,
saturating at ceil((*L* - 2) / 2), with an entry gated when that number is at most its count of history matches.
With *L* = 4 one ``one_left`` bit still suffices but the history is two deep. With *L* = 5 two issues can be
uncounted and the status needs a two-bit count of issues left.

Period boundary
~~~~~~~~~~~~~~~

The period counter counts controller cycles from 0, and the boundary edge ends the cycle in which its low k bits are
all ones. A pick counts in the period in which it was made. At the boundary edge:

* every count is cleared
* accounting's current status and every copy reload the period-start status
* every ``match_prev`` bit is cleared
* the count updates and status broadcasts of the picks made in the last two cycles of the old period are dropped,
  because those picks belong to it
* monitors are not affected

A limit write whose broadcast falls on the boundary edge still sets the start status of its partition, and the
current status takes that new start status. The same rule holds for the copies in ingress and in the window. The
start copy takes a limit broadcast first, and then the boundary wins over any current-status broadcast.

Usage monitors
~~~~~~~~~~~~~~

Monitors are 44 bits (``HAS_LONG`` set, ``LWD`` clear), one per partition and direction, so ``NUM_MON`` is 128 and
``HAS_RWBW`` is set. ``SCALE`` is 6, so each 64-byte request adds one. At one issue every other cycle (the partition
mask) a monitor wraps after 2^44 x 2 cycles, about 12 hours at 800 MHz.

The pick's direction selects ``u_mon_rd`` or ``u_mon_wr``, read at edge *t* + 1 and written at edge *t* + 2. The next
pick of the same partition is at least two cycles later and reads at edge *t* + 3 or later, after the write, so the
update needs no bypass. That holds only while the update stays two stages long.

A capture command clears 128 "copied" flags. The first update of a monitor whose flag is clear also writes the old
value to ``u_mon_capture`` word {direction, partition} and sets the flag. A software read of a capture returns the
capture word when the flag is set and the live monitor otherwise. That gives an exact snapshot without walking the
monitors.

Register accesses and the macro ports
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

At one issue per cycle, ``u_part_limits`` and a monitor macro are read every cycle. A register access to an
accounting macro therefore suppresses one pick, which frees the macro ports and the broadcast slot two cycles later,
and a limit write broadcasts in that slot. An access to ``u_part_state`` holds ``mesh_req_ready`` low for two cycles,
which frees its read and write ports. Either way an access costs at most one issue or two accepts, so the workload
measures throughput without register traffic. The exact cycles are in doc/interface.rst.

A gated partition must not fill a queue and then block the single mesh port. Eight partitions with a hard maximum
of 8 and eight reads queued each would hold all 64 read slots once they reach their maximum, and ready would stay
low until the period boundary, up to 65,536 cycles. ``mesh_req_throttle[p]`` is therefore high while *p* is gated,
holds its entry cap, or has as many requests pending in the block as it has issues left, and the mesh holds *p*'s
requests upstream. So a mesh that obeys the bit never hands the block a request that must wait for the next period.

Requests accepted before a partition was paused, or before its maximum was lowered below its count, still wait, as
do demoted requests under load. ``ENTRY_CAP`` is therefore at most 16 (its reset value), half the write queue, so
one partition holds at most 19 slots of a direction. While fewer than 16 read or 8 write slots are free, the bit is
also high for every demoted partition, so partitions over a soft maximum take only slots that the others leave free.

Neither bound covers several gated partitions. Any request in the block can be gated by a later limit write, so
requests of partitions paused together can hold every slot that ready gives out, and a rule that keeps every gated
request waiting would then keep the port shut for every partition. Ingress therefore watches each direction: when
fewer than two of its slots are free after an edge, the window holds only entries of gated partitions, and no request
of that direction is in S1 to S3 or being accepted, it sets that direction's release flag for one cycle. While the
flag is set, the direction's gated entries are eligible (the ``one_left`` rule still applies), so one of them
issues, counts for its partition and frees its slot. The flag is never set in two cycles in a row, so each pick
reaches the free count before the flag is judged again, and the direction releases until two slots are free: one
request, or two when the fill left no slot free. Ready rises two cycles after the last of those picks, and the hard
maximum is exceeded by at most two requests per direction per fill. The flag is a register, and the window forms its open signal (an entry whose partition is not gated) from
registered status bits, so the pick loop gains only a mask on an input that is already registered. The exact rule is
in doc/interface.rst (Release of gated requests).


Memories
--------

.. list-table::
   :header-rows: 1
   :widths: 22 18 30 15 15

   * - Instance
     - Macro
     - Word
     - Written by
     - Read by
   * - ``u_desc_rd0``, ``u_desc_rd1``
     - fakeregfile_32x46
     - read descriptor, slots 0 to 31 and 32 to 63
     - ingress
     - egress
   * - ``u_desc_wr0``
     - fakeregfile_32x46
     - write descriptor, slots 0 to 31
     - ingress
     - egress
   * - ``u_part_state``
     - fakeregfile_64x64
     - STRIDEM1 [15:0], last finish [41:16]
     - ingress, software
     - ingress, software
   * - ``u_part_limits``
     - fakeregfile_64x64
     - MIN [15:0], MAX [31:16], HARDLIM [32]
     - software
     - accounting, software
   * - ``u_mon_rd``, ``u_mon_wr``
     - fakeregfile_64x64
     - monitor [43:0]
     - accounting
     - accounting, software
   * - ``u_mon_capture``
     - fakeregfile_128x64
     - captured monitor [43:0], address {direction, partition}
     - accounting
     - software

The descriptor word is ``col`` [6:0], ``row`` [23:7], ``bank`` [28:24], ``write`` [29], ``tag`` [39:30] and
``partid`` [45:40]. A read slot's bit 5 selects the macro and bits 4:0 the word. Write slots are 0 to 31 and all
live in ``u_desc_wr0``.

Every macro is behind a ``bwr_sram_*`` wrapper with a synchronous read whose data holds until the next read. A read
and a write of one word at one edge return the old word, and a write mask bit of 1 writes that bit. The kit's
models of these macros have wrong ports and OR their writes, so the project keeps its own behavioural models in
rtl/macros/ for simulation. Their Liberty has a typical view only, so sign-off applies a 10% derate to them, and
every figure below that passes through a macro is an estimate.

.. list-table::
   :header-rows: 1
   :widths: 55 30 15

   * - Path through a macro (estimate, typical-only macro model)
     - Main terms
     - ps
   * - Descriptor read to the issue register
     - 240 macro, 90 select, 50 wire, 45 setup
     - 425
   * - ``u_part_state`` read to S3 (forward, modular max, 26-bit add)
     - 240 macro, 55 forward, 280 compare, 80 select, 300 add
     - 955
   * - ``u_part_limits`` read to the status broadcast at the copies
     - 240 macro, 160 shift by k, 250 compare, 200 broadcast
     - 850

The macro figure is the Liberty's 218 ps clock to output with the 10% derate. The stamp path is the tightest of
these and leaves about 150 ps at SS. If placement eats that, both sums can be formed in parallel with the comparison,
which takes the path to about 700 ps.

After ``ctrl_rst_n`` the controller writes the defaults into every word of the four 64x64 macros, one word per cycle,
and ``mesh_req_ready`` stays low until that ends.


Clocks, resets and modes
------------------------

``ctrl_clk`` (1.25 ns) and ``fab_clk`` (4.0 ns) are asynchronous. The only crossing is the register path. The fabric
side holds the address, write data and direction stable and raises a level request, and the controller raises a
level acknowledge after the access, with a two-flop ``bwr_sync`` each way. The held buses cross under a 1.25 ns
maximum delay. The fabric side also synchronizes ``ctrl_ready``, which the controller raises once its reset and
initialization have ended.

Each reset input passes a two-flop ``bwr_reset_sync`` and then resets its own domain synchronously. What a reset of
one domain alone does is given in doc/interface.rst.

There are two modes. In ``func`` both clocks run at speed and ``scan_en`` is low. In ``shift`` ``scan_en`` is high and
both clocks run at 10 ns. The flow swaps every flop for an SDFH cell after synthesis, by an odb script. SDFH has only
QN, so the chains invert. The chains are stitched by location. Sixteen chains serve ``ctrl_clk`` (``scan_in[15:0]``
to ``scan_out[15:0]``, about 950 flops each at 128 entries) and one serves ``fab_clk`` (chain 16), so no chain
crosses domains. In the RTL ``scan_out`` is tied to 0.

Clock gates are ICGx1 cells behind ``bwr_clock_gate``, with SE tied to ``scan_en``. Each window entry's payload
(bank, partition, row, finish time) has its own gate and is written only at insert.


Size
----

The requirements estimate about 50,000 cells: 26,000 in the window, 12,000 in the selector and 12,000 in the rest,
with 128 entries planned and 96 to 160 accepted after trial synthesis. Counting the structures of this plan gives
more. With one order over both directions, *N* entries have *N* (*N* - 1) / 2 pairs, each with a stored matrix bit
and a folded level term. The model takes the window as 176 cells per entry and 2.1 per pair, the selector as 30 per entry
and 5.5 per pair, and the rest as 12,000 cells with 3,000 flops.

.. list-table::
   :header-rows: 1
   :widths: 22 13 13 13 13 13 13

   * - Depth (reads / writes)
     - Pairs
     - Window
     - Selector
     - Total cells
     - Flops
     - Macros
   * - 96 (64 / 32)
     - 4,560
     - 26,500
     - 28,000
     - 66,500
     - 13,900
     - 8
   * - 128 (64 / 64)
     - 8,128
     - 39,600
     - 48,500
     - 100,100
     - 19,600
     - 9
   * - 160 (96 / 64)
     - 12,720
     - 54,900
     - 74,800
     - 141,700
     - 26,300
     - 10

Synthesis gave far more than this estimate. The first synthesis ran at 128 entries (64 reads and 64 writes), and the
OpenROAD-flow-scripts synthesis step at the slow corner mapped the flat design to 124,910 cells. Unit syntheses of
the window and the selector alone came to about 90,000 cells between them, so these two units by themselves were
nearly twice the target for the whole block.

.. list-table::
   :header-rows: 1
   :widths: 18 30 14 38

   * - Depth (reads / writes)
     - What was synthesized
     - Cells
     - How it was counted
   * - 128 (64 / 64)
     - ``papayo_bwr``, flat
     - 124,910
     - ORFS synthesis at the slow corner (flow run in build/flow), yosys stat
   * - 128 (64 / 64)
     - ``bwr_window`` alone
     - 56,823
     - yosys unit synthesis against the SS LVT library
   * - 128 (64 / 64)
     - ``bwr_selector`` alone
     - 33,378
     - yosys unit synthesis against the SS LVT library
   * - 96 (64 / 32)
     - ``papayo_bwr``, flat
     - 91,328
     - ORFS synthesis at the slow corner (commit c62da3b), yosys stat; 92,582 in the netlist that was placed
   * - 96 (64 / 32), one order over both directions
     - ``papayo_bwr``, flat
     - 125,031
     - ORFS synthesis at the slow corner, yosys stat (run synth-unified in runs/)
   * - 96 (64 / 32), one order per direction and the rank compare
     - ``papayo_bwr``, flat
     - 100,134
     - ORFS synthesis at the slow corner, yosys stat (run route-split in runs/)

The cell count falls with the depth, so 96 entries, the smallest accepted depth, is the one nearest 50,000, and the
design has 64 read and 32 write entries. One order over both directions added 2,048 pairs and 33,703 cells, with
2,048 matrix flops and 896 flops for the issues left, and it could not be routed. With one order per direction and
the rank compare (see Selection and levels) the netlist has 100,134 cells and 13,963 flops, the issues left
included. The window is never shrunk by any other means, and no logic is added to reach a size.

The planned size is therefore corrected to about 100,000 cells at 96 entries, against the estimate of about 50,000
at 128. The difference lies in the order matrices and the pick. The two per-direction matrices hold 2,016 + 496 =
2,512 pairs, each with a stored bit, its write logic at insert and a folded level term, and the selector's pick terms
grow with the same pairs. The RTL after DR-16 and DR-17 gives 99,811 cells flat (ORFS synthesis at the slow corner,
run route-s2). ``make synth-units`` keeps each module, which costs about a tenth more cells, and splits them so:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Unit
     - Cells
     - Flops
   * - ``bwr_window`` (entries and both order matrices)
     - 47,144
     - 8,862
   * - ``bwr_selector`` (pick terms, rank compare, pick register)
     - 25,658
     - 53
   * - ``bwr_accounting``
     - 18,420
     - 2,777
   * - ``bwr_ingress``
     - 12,880
     - 1,486
   * - ``bwr_reg_ctrl``
     - 4,509
     - 635
   * - ``bwr_egress``, ``bwr_ahb_slave``, resets, wrappers and glue
     - 1,535
     - 181
   * - Total (hierarchical)
     - 110,146
     - 13,994

Two things follow from the shorter write queue. One descriptor macro holds all 32 write slots, so the block has
three descriptor macros (``u_desc_rd0``, ``u_desc_rd1``, ``u_desc_wr0``) and eight fakeregfile macros in all, where
the requirements count nine for 128 entries. The reset values of the drain marks are three quarters and a quarter of
the write queue, 24 and 8, because the old marks of 48 and 16 could never be reached with 32 write entries.


Floorplan
---------

Outline
~~~~~~~

The die is 1.6 times as wide as it is tall, and starting utilization is 52%, measured at the start of placement with
scan flops and taps in, over the core. The core area is

  (synthesized cell area + 0.073 um\ :sup:`2` per flop for the SDFH swap + macros + taps) / 0.52.

Cells are taken at 0.2916 um\ :sup:`2` per flop (DFFHQNx1) and 0.10 um\ :sup:`2` per other cell. The macros are
102.1 um\ :sup:`2` (32x46), 234.1 um\ :sup:`2` (64x64) and 280.9 um\ :sup:`2` (128x64), so 1,524 um\ :sup:`2` for
the eight at 96 entries. Taps and end caps add about 1%.

.. list-table::
   :header-rows: 1
   :widths: 22 16 14 14 14 20

   * - Depth
     - Cells (um2)
     - Scan swap
     - Macros
     - Core (um2)
     - Outline (um)
   * - 96
     - 7,360
     - 860
     - 1,524
     - 18,940
     - 174 x 109
   * - 128
     - 9,870
     - 1,130
     - 1,626
     - 24,530
     - 198 x 124
   * - 160
     - 13,350
     - 1,470
     - 1,728
     - 32,150
     - 227 x 142
   * - 96, one order over both directions
     - 15,728
     - 1,169
     - 1,524
     - 35,411
     - 243.6 x 152.3 (die), 239.3 x 148.0 (core)
   * - 96, chosen, one order per direction
     - 12,788
     - 1,019
     - 1,524
     - 29,777
     - 226.4 x 141.5 (die), 222.0 x 137.2 (core)

The requirements' own estimate (8,000 um\ :sup:`2` of cells before scan) gives 20,900 um\ :sup:`2`, about 183 by 114
um, which is where the first floorplan started. The synthesized netlist with one order per direction has 12,788 um\
:sup:`2` of cells (14,312 with the macros in the yosys report, less the 1,524 above) and 13,963 flops, so the core
must hold 29,777 um\ :sup:`2`. The die is N rows tall and N x 0.432 um wide, a multiple of both the site and the M4
pitch, and its core of N - 16 rows must leave 4 rows modulo 8, as every earlier outline did, so that the pins of
both macro rows sit on M4 tracks. N = 516 gives a core of 29,510 um\ :sup:`2`, just short, so N = 524: a die of
226.368 by 141.48 um and a core of 30,456 um\ :sup:`2`, which puts the estimate at 50.9%. The one-order netlist had
a die of 243.648 by 152.28 um (N = 564). The outline is recomputed from the netlist after the scan swap, once the
depth is chosen, and fixed at RTL freeze.

Pins
~~~~

.. list-table::
   :header-rows: 1
   :widths: 15 15 70

   * - Edge
     - Pins
     - Placement
   * - North
     - 112
     - Mesh ports, on M5 at about 1 um pitch over the western 120 um, west of the north macro row
   * - South
     - 75
     - Sequencer ports on M5, with ``ctrl_clk`` and ``ctrl_rst_n`` at the southwest corner, west of the south macro
       row
   * - West
     - 123
     - AHB-Lite, ``fab_clk`` and ``fab_rst_n`` on M4, and south of them the scan ports

M5 pins sit only on tracks that are not reserved (see the rules below).

Macro rows and channels
~~~~~~~~~~~~~~~~~~~~~~~

The macros that ingress uses (``u_part_state`` and the three descriptor macros) form a row along the north edge at the
east end, and the accounting macros (``u_part_limits``, ``u_mon_rd``, ``u_mon_wr``, ``u_mon_capture``) a row along the
south edge at the east end. Every fakeregfile pin is on the macro's west edge on M4, so each macro is placed with its
pins facing west and keeps a 4 um channel on its west side. The channel holds pin access and the hold buffers. A
macro has up to about 140 switching inputs, and each may need five hold buffers against the macro's 50 ps hold time.
At 0.073 um\ :sup:`2` per BUFx2 that is about 50 um\ :sup:`2`, which fits in 4 um by 17 to 34 um at 60% density.

::

                 mesh pins                               u_part_state  u_desc_*
     +--------------------------------------------------------------------------+
     | ingress band (S1 to S3, stamp, open-row table)       [PS][R0][R1][W0]    |
   W |------+-------------------------------------------------------------------|
     | AHB  |                                                                   |
     | regs |      window entries, order matrices and selector                  |
     |      |      (one contiguous region)                                      |
     |------+-------------------------------------------------------------------|
     | egress band                       accounting band  [LIM][MR][MW][CAP]     |
     +--------------------------------------------------------------------------+
    ctrl_clk   sequencer pins

Window region
~~~~~~~~~~~~~

The window entries, both order matrices and the selector are kept in one placement region in the middle of the
core, so that the loop's wires stay short. Padding and hold buffers raise the density there more than elsewhere,
because SDFH and the AOI22 and NAND4 cells of the matrix trees all have five or more signal pins. At 128 entries the
region holds about 9,000 um\ :sup:`2` of cells and 1,000 um\ :sup:`2` of padding, 11% more. The region is sized for
a density of at most 65% with padding at the start of placement, which leaves the bands around it at about 30%.

Manufacturability rules
~~~~~~~~~~~~~~~~~~~~~~~

The fab's rules are applied by script from the installed kit and only tighten it. A rule report checks them on the
routed database.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Rule
     - How it is applied
   * - Clock nets above the final leaf buffers route on M6 and M7 only, vias and pin access aside
     - Those nets get a layer range of M6 to M7 before global routing, and the trunk is drawn on M6 and M7.
   * - Cells with five or more signal pins carry one site of padding on each side
     - Masters are found by counting every pin that is not a supply (power or ground), clock pins included, since
       the rule only tightens the kit. So SDFH (CLK, D, SE, SI, QN) is padded, as is every cell with four inputs
       and an output, while ICGx1 (CLK, ENA, SE, GCLK) is not. Padding is set before every legalization.
   * - Every fourth track of M5 and M6 is reserved
     - Tracks whose index from the die origin is a multiple of four get no wire, via, pin or strap of the block.
       They are blocked for the router, and pin and strap placement skip them.

On M5 (48 nm pitch) the reserved tracks are 192 nm apart and on M6 (64 nm pitch) 256 nm apart.


Clock tree
----------

``ctrl_clk`` enters at the southwest corner from the PHY's clock spine. A root buffer at the pin drives a hand-placed
trunk, east on M6 and north on M7, to one root point at the middle of the window region, about 140 um of wire. The
trunk uses only the M6 tracks that are not reserved. One run of the tree builder makes everything below the root
point, clock gate outputs included, so that gated and free branches are balanced together. Macro clock pins hang on
the same tree.

.. list-table::
   :header-rows: 1
   :widths: 80 20

   * - Part of the insertion delay (estimate, SS LVT)
     - ps
   * - Root buffer and one repeater on the trunk
     - 80
   * - 140 um of M6 and M7 (11.9 and 12.5 ohm/um, about 0.17 fF/um)
     - 20
   * - Clock gate and four buffer levels below the root point, for about 15,500 sinks
     - 200
   * - Insertion delay, against an aim of 300 and a target of 350
     - 300

Skew is aimed at 60 ps against the 80 ps target. Balancing every branch below one root point in one run is what
should get it there, since the trunk above that point is common to every register.

Clock buffers are LVT and are swapped to SLVT after the tree only where insertion needs it. Flops are never SLVT by
default. ``fab_clk`` enters on the west edge and has its own small tree under the same layer rule. The insertion and
skew of ``ctrl_clk`` are measured at the controller registers at SS by the project's own script.


Power grid
----------

The M1 and M2 rails run east to west along every row, and so does M8, so the rails cannot reach M8 by stacks alone.
Vertical straps below M6 cross every rail and every macro's M4 supply pins. They are on M5 between reserved tracks
(one 24 nm strap fits in a gap with 40 nm spacing on each side, and no wider one does), or on M3. Stacks join them
to vertical M7 straps above them, then to horizontal M8 and vertical M9 straps. Every M5 and M6 shape is kept off the
reserved tracks. The block's power pins are its M9 straps.

Static IR drop must stay within 3% on VDD and on VSS, 21 mV at the typical 0.7 V. Each macro is taken at 1.5 mW
(12 mW for eight). The plan allows 40 mW for the standard cells. That is generous, since 15,500 flops clocked every
cycle at about 1.3 fJ each draw 16 mW. Spread over the 22,900 um\ :sup:`2` of the core outside the macros at 128
entries it is 2.5 uA/um\ :sup:`2`, and the plan takes twice that, 5 uA/um\ :sup:`2`, for the window region. These are
estimates until the activity of the workload is available. Wire and via resistances are the platform's extraction
values.

.. list-table::
   :header-rows: 1
   :widths: 50 30 20

   * - Part of the drop (estimate)
     - Basis
     - mV
   * - M1 and M2 rails between straps 5.4 um apart
     - 1.35 uA/um, 28 ohm/um
     - 0.1
   * - M5 strap between stacks 2.7 um apart
     - 27 uA/um, 19 ohm/um
     - 0.5
   * - Stacks from M5 to M7, one cut each
     - 73 uA, 20 ohm
     - 1.5
   * - M7 straps 0.2 um wide between M8 straps 10.8 um apart
     - 27 uA/um, 2 ohm/um
     - 0.8
   * - M8, M9 and the pins
     - from the floorplan-stage estimate
     - up to 18
   * - Total
     -
     - at most 21

With this current a 3 mV share for the rails alone would allow straps 25 um apart. The grid uses a pitch of 5.4 um so
that every macro, the narrowest being 6.08 um, is crossed by at least one VDD and one VSS strap. The grid is
checked with check_power_grid, and its drop estimated, at the floorplan stage in CI. Sign-off then checks the
grid, the macros' supply pins and the static drop on the routed database.

Cells are RVT and LVT, with SLVT only where the pick loop or the clock tree needs it, and SLVT stays at or below 35%
of cells.


Verification and sign-off
-------------------------

The specification (this plan and doc/interface.rst) and a reference model come before the RTL. The testbench is
written from the specification by someone other than the RTL's author. It compares every issue with the model, and
its runs together take less than 40 seconds:

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Run
     - What it checks
   * - workload
     - Sustained traffic over two or more banks and partitions. It prints ``FIGURE accept_gbps``,
       ``FIGURE issue_gbps`` and ``FIGURE empty_latency_cycles`` and gives the activity for power. The mesh
       offers one request per cycle, so before the measurement the sequencer holds its credits until 24 requests
       wait. Otherwise the window holds only as many requests as picks were lost, and the bank and partition
       masks can leave none of them eligible.
   * - limits
     - Minimum, soft and hard maximum, budgets of zero and two, a budget lowered with entries queued, pause and
       restore of a partition, counts checked in every period
   * - rowhit
     - Broadcasts at every offset against requests in flight, hit bits and issue order
   * - regs
     - Every register, capture, monitor reads and limit writes during traffic, writes of k with traffic and idle
   * - credits
     - Credit starvation and return at every latency
   * - idle_vnow
     - A partition idle while ``vnow`` moves on by more than half its range
   * - stale_last_finish
     - A demoted partition with one read queued while two partitions at stride 65,535 move ``vnow`` on by about
       1.5 x 2^25. Its next read must be stamped from ``vnow`` and issue within 64 cycles of the restore (DR-16).
       It runs in the same simulation as idle_vnow.
   * - throttle
     - A gated partition at maximum 0 with HARDLIM during the workload, and entry caps
   * - ctrl_reset
     - Controller reset alone in mid-traffic, accesses during it, during initialization and in the first cycle
       after it
   * - fab_reset
     - Fabric reset alone in mid-traffic and during an access, and an access in the first cycle after it
   * - fab_reset_write
     - A fabric reset at each of the 15 fabric cycles of a limit write to partitions 1 to 15, the next access
       checked, then every MBW_MIN and MBW_MAX word read back (DR-17). It runs in the same simulation as
       ctrl_reset and fab_reset.
   * - random
     - Random traffic, broadcasts and register accesses, over a few seeds
   * - vt_order, gated_fill, period_change, waw
     - The review cases of doc/design_review.rst (DR-12 to DR-15), run together in one simulation
   * - pair_order
     - Rounds that fill one direction and drain it one pick a cycle, with each partition on its own stride so
       that finish times rank the slots. The round orders put every ordered pair of read entries (4,032) and of
       write entries (992) next to each other at one level. Mixed rounds of reads 0 to 31 and every write, at
       mixed levels, are replayed pick by pick against the rank rule, with drain mode off and at two settings of
       the drain marks. It runs in the same simulation as the review cases.

Sign-off is the installed ``signoff run`` on ``papayo_bwr``, against the specification's limits in
signoff/papayo_bwr.limits.toml. The project's own scripts cover the scan shift simulation through every chain, a
four-state simulation in which no control output is unknown after reset, the rule report, the SLVT share, the
utilization at the start of placement, and clock insertion and skew at the controller registers.

CI runs ``signoff run --only lock,design,bench`` on every landing (mutants from the first landing whose testbench
passes, coverage from RTL freeze on), the flow through global placement, ``signoff run --early`` on the placed
database, and a short script that holds the placed design to the floorplan and scan targets
(utilization, keep-outs, pin sides, macro orientation, chains, routing layers). ``make signoff`` rebuilds everything
from a clean checkout to GDS and runs the whole sign-off outside CI.
