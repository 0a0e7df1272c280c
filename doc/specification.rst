=======================
int_issue specification
=======================

int_issue is the integer issue and in-order execution partition of a mobile
application core. Each of the six cores of the application processor holds one.
The partition is a long strip between the rename partition to the north and the
register file and execution cluster to the south. It takes renamed operations
from the north, three per cycle, and executes the integer and branch operations
whose operands are ready in three in-order lanes. The other operations are
written into an out-of-order queue and issued to the south, two per cycle. The
partition keeps the reorder payload, retires three operations per cycle and
returns freed registers to the north.

The arrangement follows the front-end execution scheme described in "A Tightly
Coupled Heterogeneous Core with Highly Efficient Low-Power Mode". The lanes stand
ahead of the out-of-order queue and act as a filter. An operation whose operands
can be read or bypassed at the head executes in a lane and never enters the
queue. An operation that cannot passes the lanes as an empty slot.

The partition is one hardened level, implemented flat in ASAP7 at 937.5 MHz
(period 1066.667 ps) with ten ``fakeregfile_32x46`` macros. Two revisions are
built. Revision A is the frozen design. Revision B applies the change order
described under `Head accept`_ as an ECO on the routed database of revision A.
Both revisions are signed off at the same limits.

The RTL of revision A is frozen at commit 95dd2e0. A later change to it needs a
reason from a report, a review or a failing test. Because the level is flat,
its timing is read whole at every stage, and no flat timing across a hierarchy
is needed.

The ports, the rename slot, the opcodes and the register map are specified in
*int_issue interfaces*, and this document refers to it rather than repeating it.

Structure
=========

.. list-table::
   :header-rows: 1
   :widths: 18 62 20

   * - Module
     - Contents
     - Estimate (cells)
   * - ``rename_input``
     - N register, discard after a flush, ``rn_credit`` register
     - 1,000
   * - ``front_queue``
     - six macros as three banks of 32 rows, pointers and row valid bits,
       head register with the ``rf_`` request registers, next-row prefetch,
       empty-queue bypass
     - 2,500
   * - ``scoreboard``
     - 128 ready bits, three clears at Q, sets from the lanes and ``wk_``,
       six reads at H
     - 3,000
   * - ``ready_check``
     - lane tag compare (three stages by three lanes and the group itself),
       stage choice, operand select codes, queue hold, head accept
     - 2,000
   * - ``lane`` (three)
     - operand selects at R, X1 and X2, two ALU stages, result registers
     - 21,000
   * - ``issue_queue``
     - ``QUEUE_DEPTH`` entries with 92-bit payload, dependency matrix, age
       matrix, two-oldest select, issue registers
     - 17,000
   * - ``reorder_buffer``
     - four macros as banks by ``rob_id[1:0]``, allocated, done and fault
       bits, three-wide retirement, flush
     - 3,500
   * - ``register_port``
     - ``cfg_`` handshake and its crossing, control register, six 32-bit
       event counters
     - 2,000
   * - wrappers
     - ``sram_32x46``, ``clock_gate`` (ICGx1 with test enable),
       ``synchronizer`` (two flip-flops)
     -

The estimates total about 52,000 cells before scan at 24 entries.
``QUEUE_DEPTH`` moves the size most. The trial synthesis gave 66,168 cells at 24
entries (59,652 without buffers and ties) and 59,649 at 16 entries (54,230),
which is about 920 cells an entry in the issue queue against the estimate of
700. Its run record gives the count of each unit. Both depths lie above 50,000
cells, so ``QUEUE_DEPTH`` is 16, the depth of the range nearest 50,000 (see
`Depth`_).

At 16 entries the RTL as built synthesizes to 63,247 cells, of which 7,023
are flip-flops. The lane result copies (see
`Ready check and bypass`_) account for 1,152 of the flip-flops. Synthesis maps
to LVT (33.4%) and RVT (66.6%) cells and uses no SLVT cell. SLVT cells are used for timing
repair and stay at or below 25% of all cells.

Memories
--------

Each macro is ``fakeregfile_32x46`` (32 words of 46 bits, one read port on
``rclk`` and one write port on ``wclk``, both tied to ``clk``), instantiated
through ``sram_32x46``. A rename slot of 92 bits takes two macro words.

The front queue uses six macros as three banks, one per slot, each split into
a low half (bits 45 to 0) and a high half (bits 91 to 46). A row holds one
group. The reorder payload uses four macros as banks selected by
``rob_id[1:0]``, with the row given by ``rob_id[6:2]``. Each entry holds the
46-bit retirement record, which is the low half of the rename slot (see
*int_issue interfaces*, *Rename slot*). Three consecutive ``rob_id`` values
always fall in three different banks.

Reads are synchronous. Address and enable are sampled at the edge and data is
valid 218 ps later. The setup time of the inputs is 50 ps. The macros have only
a typical Liberty view, and these figures are derated by 10% (to 240 ps and
55 ps) and timing results that rest on them are estimates. No macro is
read at the row that it writes at the same edge.

The kit's simulation model ORs a write into the old word. The project uses its
own model of the macro, which writes the word under ``wmask_in`` and returns
unknown data after a read without ``ren_in`` or a read of the row written at the
same edge.

Pipeline
========

A group is one to three operations that arrive together on ``rn_``. Stage
names are used in the RTL, in this document and in the timing reports. The
cycle numbers are those of a group that meets an empty front queue.

=====  =====  =================================================================
Stage  Cycle  Work
=====  =====  =================================================================
N      0      the group is on ``rn_`` and is captured in the N register
Q      1      written into the tail row of the front queue, or passed straight
              to the head register, with its ``rf_`` request
H      2      head ready check and head accept, request on ``rf_``
R      3      operands return on ``rf_`` and are selected into the operand
              registers, queue-bound operations are written into the queue
X1     4      lane stage 1
X2     5      lane stage 2
W      6      results on ``res_``, written into the south's register file at
              the end of the cycle
=====  =====  =================================================================

A group that meets an empty front queue is on ``res_`` six cycles after it was
on ``rn_``. The count includes the south's register read, which falls in R. The
requirement allows 11 cycles, and up to five stages may be added where the
floorplan needs them. A stage that is added must be entered in this table, and
the count must stay at 11 or fewer.

The head may stall at H. The stages ahead of it then advance with empty slots,
and the lanes do not stall.

Where two requests meet on one resource in one cycle, the outcome is the one
given in *int_issue interfaces*, *Where requests meet*. A scoreboard set and
clear on one tag cannot occur in legal traffic, because the north frees a tag
only after its producer has retired, so the testbench does not exercise that
case.

Decisions
---------

Each decision is made in the stage given below and acts at the end of that
cycle unless the table says otherwise.

.. list-table::
   :header-rows: 1
   :widths: 55 15 30

   * - Decision
     - Stage
     - Made from
   * - capture or discard the group on ``rn_``
     - N
     - ``rn_valid``, flush and reset state
   * - clear the scoreboard bits of the destinations
     - Q
     - N register
   * - write the retirement records, set allocated, clear done and fault
     - Q
     - N register
   * - write the tail row, bypass to the head register, or forward to the
       prefetch register
     - Q
     - front-queue pointers
   * - load the ``rf_`` request registers (on the pins during H)
     - the cycle before H
     - sources of the group entering H
   * - accept the head group
     - H
     - free count, claimed count, (revision B) reorder head
   * - execute each operation in X1, in X2 or in the queue, operand select
       codes, queue hold
     - H, in the cycle in which the group leaves H
     - scoreboard, lane destinations, ``lane_disable``
   * - select each operand from ``rf_operand``, a lane result or the
       immediate
     - R
     - select codes from H
   * - write queue entries with their dependency rows
     - R
     - destination tags of the queue entries
   * - branch outcome
     - X2
     - X2 ALU
   * - set the scoreboard bit and the reorder done bit of a lane operation
     - X2
     - lane result
   * - select the two oldest ready queue entries (on ``iss_`` one cycle later)
     - any cycle
     - dependency and age matrices
   * - free an entry and wake its dependents
     - select, or the cycle after the completion is on ``wk_``
     - operation class
   * - retire up to three operations, take a flush (``rt_`` one cycle later)
     - any cycle
     - done and fault bits, retirement records

Ready check and bypass
======================

The ready check runs in each cycle in which a group is at H. The decision that
counts is the one made in the cycle in which the group leaves H, and it uses the
value of ``lane_disable`` in that cycle.

For each source, the check looks for the producer among the older slots of the
same group and among the destinations of the groups in R, X1 and X2, three
lanes each. Only a producer that executes in a lane is counted. A producer that
passes the lanes as an empty slot is not. A source that has no counted producer
is ready when its scoreboard bit is set, and its operand then comes from the
south's register file. A tag has at most one producer in flight, because the
north reuses a tag only after it has been freed at retirement or squashed by a
flush.

The distance of a producer is the number of cycles by which its group is
ahead of the consumer's when the consumer leaves H, and it is 0 within a group.
Without head stalls it equals the number of groups between them. The six lane
results are the X1 and X2 result registers of lanes 0 to 2. The X1 result
register holds the output of the X1 ALU. The X2 result register holds the result
of whichever stage executed the operation, and drives ``res_`` in W.

Each result register has a copy for every lane, and a lane's selects read only
its own copies, so that each result bit drives loads in one lane. The X2 result
copies load only for an operation that writes a register, and the X2 result
register itself drives only ``res_data``.

.. list-table::
   :header-rows: 1
   :widths: 12 18 15 15 15 25

   * - Distance
     - Producer is in
     - Producer executes in
     - Source is ready for
     - Select point
     - Input
   * - 0
     - H, older slot
     - X1
     - X2
     - X2
     - producer lane's X1 result
   * - 0
     - H, older slot
     - X2
     - neither
     - none
     - the consumer goes to the queue
   * - 1
     - R
     - X1
     - X1
     - X1
     - producer lane's X1 result
   * - 1
     - R
     - X2
     - X2
     - X2
     - producer lane's X2 result
   * - 2
     - X1
     - X1
     - X1
     - R
     - producer lane's X1 result
   * - 2
     - X1
     - X2
     - X1
     - X1
     - producer lane's X2 result
   * - 3
     - X2
     - X1 or X2
     - X1
     - R
     - producer lane's X2 result
   * - 4 or more
     - W or beyond
     - any
     - X1 (scoreboard)
     - R
     - ``rf_operand``

At distance 3 the consumer's R is the producer's W, and the X2 result register
supplies the operand. At distance 4 the producer's ``res_`` write falls in the
consumer's H cycle, which is the cycle of its ``rf_`` request, so the register
file returns the value in R. No cycle lies between the last lane result that
holds a value and the first register-file answer that returns it. A source
with no counted producer and a clear scoreboard bit is ready for neither stage.
This covers a producer that is in the queue or passed the lanes.

Each select has seven inputs. The select at R chooses between ``rf_operand`` and
the six lane results, and the immediate replaces source 2 when ``use_imm`` is
set. The select in front of the X1 ALU and the one in front of the X2 ALU choose
between the operand carried from the stage before and the six lane results. The
output of the X1 select is also the operand carried into X2. A source whose
valid bit is clear reads as zero. In this section a valid source is one with its
valid bit set, other than source 2 when ``use_imm`` is set, which is not checked.

An operation executes in a lane only if it is in the lane class and
``lane_disable`` is clear. It executes in X1 when all its valid sources are
ready for X1, and in X2 when all are ready for X1 or X2 and one is ready only
for X2. Otherwise it passes the lanes as an empty slot and is written into
the out-of-order queue in R. An operation in the south class always goes to the
queue.

When the head stalls, the groups ahead advance and a producer's distance grows,
so the case that applies is the one in the cycle in which the consumer leaves
H. The ``rf_`` request stays on the pins in each cycle at H, and only the
answer to the last one is used.

Lanes
=====

Lane k carries slot k of each group. Both ALU stages provide all the lane-class
operations of *int_issue interfaces*, *Opcodes*. An operation that executes in X1
passes its result through X2 unchanged. An operation that executes in X2 passes
X1 with its operands carried.

A lane operation with ``dst_valid`` set sets its scoreboard bit at the end of X2
and is on ``res_`` in W with ``res_valid`` high. At the end of X2 the lane also
marks its reorder entry done. A branch compares its outcome with
``pred_taken``, and a mismatch marks the entry done with its fault bit set,
which retirement takes as a mispredicted branch. A slot that passes the lanes
empty drives nothing on ``res_``.

The outcome of every branch is formed by the X2 ALU. A branch that executes in
X1 carries the operands of its X1 select into X2, so that no branch compare
lies in the X1 bypass loop. SLT and SLTU form their results in X1 like the other
operations.

The scoreboard bit of a tag is cleared at the end of Q by the group that
allocates it. It is set at the end of X2 by a lane result, and at the end of
the cycle after a completion with ``wk_tag_valid`` is on ``wk_``. A flush or a
core reset sets all bits.

Out-of-order queue
==================

The queue holds ``QUEUE_DEPTH`` entries, each with a valid bit, an issued bit, a
single-cycle bit, a hold count, the 92-bit rename slot, one row of the
dependency matrix and its age bits. Entry numbers are 0 to ``QUEUE_DEPTH - 1``
and are sent on ``iss_entry``.

Insert
------

The queue-bound operations of the group in R are written at the end of R into
the lowest-numbered free entries, in slot order. Each new entry is younger than
the valid entries, and the slots of a group are ordered by slot number.

The dependency row of a new entry has bit j set when entry j holds the
producer of one of its valid sources. A source counts when its valid bit is
set, source 2 also with ``use_imm``. The producer is found by comparing the
source tag with the destination tags of the valid entries, and of the older
queue-bound slots written in the same cycle. This is the only tag compare in the
queue. No bit is set for an entry that is freed in the same cycle, and a freed
entry's column is clear in all rows.

Select
------

An entry is ready when it is valid, not issued, its dependency row is clear and
its hold count has expired. In each cycle the two oldest ready entries are
selected, by the age matrix, and loaded into the issue registers. They are on
``iss_`` in the next cycle, the older one in slot 0. An entry is not selected
in the cycle in which it is written.

Wakeup and freeing
------------------

A single-cycle operation is one in the lane class. It frees its entry and
clears its column at the end of the cycle in which it is selected, so a
dependent can be selected in the next cycle and is on ``iss_`` one cycle after
its producer. Its completion on ``wk_`` carries no entry.

Any other operation sets its issued bit when selected and keeps its entry until
its completion, which names the entry. The completion input is registered, so
the entry is freed and its column cleared at the end of the cycle after the
completion is on ``wk_``. A dependent is then selected one cycle later and is on
``iss_`` three cycles after the completion. This meets the rule that a completion
in cycle c reaches every operation issued in c+1 or later.

Queue hold
----------

A queue-bound operation whose source, counted as in `Insert`_, comes from a lane
producer in the same group, or in the group in R or X1 when it leaves H, is written with a hold. It
is not selected before its group reaches W, which is three cycles after it is
written in R. The lane result is then written into the south's register file
before the operation is on ``iss_``. A producer at distance 3 or more writes
``res_`` by the consumer's R cycle, so an operation without a hold may be
selected in the cycle after it is written. At distance 2 the hold is one cycle
longer than needed, which keeps the rule to one count.

Free count
----------

The free count is a register that equals the number of entries whose valid bit
is clear. It is ``QUEUE_DEPTH`` after a reset or a flush.

Depth
-----

An entry is busy for the head accept from the cycle in which its operation is
in R to the cycle in which the free count shows it free again. For an operation
held until its completion, with south latency L, that is 5+L cycles: R, the
selection, L cycles from ``iss_`` to the completion, the completion cycle, the
input register and the free-count update. Two issues per cycle then keep 2(5+L)
entries busy. The accept needs three more free entries in revision A and five in
revision B, and two more allow for a group of three arriving against two issues
a cycle. A depth of 15+2L in revision A and 17+2L in revision B therefore
sustains two issues per cycle.

A single-cycle operation frees its entry at selection and is busy for three
cycles (R, the selection and the free-count update). The same rule then asks for
11 entries in revision A and 13 in revision B, and any depth in the range of
16 to 32 sustains two issues per cycle of single-cycle operations. Operations
with a lane producer in flight wait in the queue until their group reaches W,
which adds up to two cycles for those operations alone.

For multiplies (L = 3) the rule gives 21 entries in revision A and 23 in
revision B. For loads (L = 4) it gives 23 and 25, and 25 and 27 at L+1.

``QUEUE_DEPTH`` is 16. It is chosen in the range of 16 to 32 to bring the cell
count nearest 50,000, and is never set below the depth at which the workload
run sustains two issues per cycle of single-cycle operations. At 16 entries the
workload run issues 2.000 operations per cycle. Single-cycle operations free
their entry at selection, so the south's latency does not enter that rate.

Note that 16 entries limit streams of long operations. An entry of such an
operation is held until its completion is registered. The workload run
measures streams of independent operations with ready operands, in operations
issued per cycle. The table gives the steady rates to two decimals, and a
window of 400 cycles reads within 0.01 of them.

=======================  ===========  =============  ===========  =============
Stream                   Revision A   Revision A,    Revision B   Revision B,
                                      L+1                         L+1
=======================  ===========  =============  ===========  =============
multiplies (L = 3)       1.80         1.64           1.50         1.33
loads (L = 4)            1.64         1.50           1.33         1.20
=======================  ===========  =============  ===========  =============

The entry count bounds a load stream at 16/9 = 1.78 in revision A and
14/9 = 1.56 in revision B, which holds two more entries back. Revision A keeps
this limit.

Head accept
===========

The head group is accepted, and leaves H at the end of the cycle, when the head
register is valid and the free count less the entries claimed by the group in
R is at least three. The claimed count is the number of queue-bound operations
of the group in R, held in a register. The accept does not wait for the head
group's own stage choice, and reserves three entries whatever it decides. A
group in R therefore always finds room.

The accept sets the front queue's read address and read enable for the next
edge. This path from the free-count and claimed-count registers to the macro
pins is the head's tight path and is fixed at one cycle. The queue's
select-to-wakeup loop is the other path held to one cycle.

Revision B
----------

Revision B requires five free entries after those claimed by the group in R,
unless the head group holds the oldest unretired operation. The term compares
the reorder head pointer with the three ``rob_id`` values of the head group, and
the threshold of the free-count compare becomes five.

The exception never changes the decision. A valid queue entry, or an entry
claimed by the group in R, belongs to an operation that is older than the head
group and not yet retired, because an entry is freed at selection or at
completion, before its operation can retire. When the head group holds the
oldest unretired operation, no such operation exists. The queue is then empty,
the group in R claims nothing, and the free count equals ``QUEUE_DEPTH``, which
passes the five-entry test by itself. The term is built as ordered, and an
assertion in the RTL checks that the queue is empty whenever the head group
holds the reorder head.

The change is a patch to the RTL of revision A (``eco/revision_b.patch``), which
``make revision-b`` applies to a copy of the sources. The patch adds the input
``head_holds_oldest`` to ``ready_check``, driven by the compare of ``rob_head``
with the head register's three ``rob_id`` fields that revision A already forms
for its assertion. A second compare tests the free count against the claimed
count plus five. The group is accepted when that compare passes, or when the
group holds the reorder head and the three-entry compare of revision A passes.
Both compares read registers only, and no flip-flop is added.

Revision A is built so that the change fits the ECO limits. The reorder control,
which holds the head pointer, is placed beside the ready check, the free count
is a register, the accept path keeps at least 100 ps of setup slack, and free
sites are left around the front queue's read-enable logic. Revision B adds or
moves at most 300 cells, connects any new flip-flop to an existing clock leaf and
scan chain, and keeps the macros, pins, power grid and clock tree. Its RTL change
is a patch that is proved equivalent to the ECO netlist.

Spare cells and clock wires
---------------------------

Revision A carries no spare cells. Both revisions ship before masks are
made, so revision B is a placement change, and a cell that serves neither
revision's function has no place in the block. A trial base with 584 spare
cells (0.92% of the standard-cell area) signed off revision A, but took
revision B's worst path, from ``rob_head[2]`` through the new compare, from
+11.8 to -1.6 ps at SS (run 22). A metal-only form of revision B on those
spares, with every untouched wire held as a special wire, was tried three
times and did not converge, because the router does not check corner spacing
against special wires and its repair rounds left 11 to 19 misses on the change
(runs 21 to 23). Commit 6d2424a is the last that holds the spare stage, the
tap buffers and the metal-only flow.

The clock tree is frozen, so revision B's route leaves every clock net's
wires as revision A has them:

* The ECO route destroys and routes again the wires of signal nets that end
  inside a pin on a gcell line (against DRT-1231), but leaves clock nets out.
  In release 1.1 that step routed four clock nets again although none of
  their pins changed (run 19 record).
* A new cell of revision B takes only free sites whose pin access is clear
  of clock wires: no clock shape on M1, M2 or M3, nor via with its lower
  layer there, within ``revision_b(clock_clearance)`` um (0.072 um, two M2
  pitches) of the cell. In release 1.1 two clock nets beside new cells were
  routed again. ``make clock-clear-report`` gives the clear free-site area of
  revision A over the core and over the kept strips below the macro
  channels.
* ``make check-eco-cells`` compares every clock net's wires of both
  revisions, shape by shape.

Front queue and credits
=======================

The front queue holds 32 rows of one group each. The north holds one credit per
row and sends a group only with a credit. ``rn_credit`` is high for one cycle,
the first in which that group is at H, for each row that leaves the queue into
the head register, and for each group that bypasses the queue.

In Q the group in the N register is written into the tail row. When the queue
holds no row and the head register is empty or leaving, the group goes straight
into the head register instead. The macro output holds the row that enters H
next. When the row being written is the next one to read, the group is captured
from the N register into the prefetch register, and the macro is not read. A
one-cycle head stall with the north streaming therefore leaves the head idle for
no extra cycle.

Reorder and retirement
======================

The reorder payload holds 128 entries. The north allocates ``rob_id`` values in
program order and keeps no more than 128 operations unretired, counting
retirements on ``rt_``. Each entry has allocated, done and fault bits in
flip-flops beside its record in the macros. The record is written at the end of
Q, and done and fault are cleared then. Done is set at the end of X2 by a lane,
or at the end of the cycle after a completion on ``wk_``, which also sets fault
from ``wk_fault``.

The records of the three entries from the reorder head are read in each cycle,
one from each of three banks. A bank whose row is written at the same edge is not
read, and that entry waits a cycle. Only a newly allocated entry can be read and
written at one edge, and it cannot yet be done.

Up to three entries retire per cycle, in order from the head. An entry retires
when it is allocated, done and read, and when the older entries in the cycle
retire too. The retired operations are on ``rt_`` in the next cycle, oldest in
slot 0, with ``rt_new_tag`` from ``dst_tag`` and ``rt_freed_tag`` from
``freed_tag``.

A done entry with its fault bit set ends retirement in that cycle and takes a
flush. A mispredicted branch retires, and the flush restarts at its ``rob_id``
plus one. Any other operation with a fault does not retire, and the flush
restarts at its own ``rob_id``. The entries older than the fault retire in the
same cycle.

Flush
=====

Retirement decides a flush in cycle F-1, and ``rt_flush`` and ``iss_flush`` are
high in cycle F. The decision is late in F-1, so it reaches only the output
registers that must be quiet in F. The other units clear their state from the
registered flush at the end of F, and the clear has priority over any update
computed in F.

``rt_flush_cause`` is registered with the flush. It reads misprediction when the
entry that takes the flush has its branch flag set, fault for any other entry,
and reset during a core reset. The codes are given in *int_issue interfaces*,
*Retirement*.

=====  ===========================================================================
Cycle  Partition
=====  ===========================================================================
F-1    flush decided at retirement, older entries retire, ``iss_valid``,
       ``res_valid`` and ``rn_credit`` loaded low
F      ``rt_flush``, ``iss_flush``, ``rt_flush_rob_id`` and ``rt_flush_cause``
       on the pins, ``rt_valid`` shows the entries retired in F-1, ``rn_`` and
       ``wk_`` discarded, no retirement, all units cleared at the end of the cycle
F+1    ``rn_`` and ``wk_`` discarded, ``iss_valid``, ``res_valid``, ``rn_credit``
       and ``rt_valid`` low
F+2    the north may send from ``rt_flush_rob_id``, the south reports no
       squashed operation
=====  ===========================================================================

After the flush the N register, the front queue, the head register, the lanes
and the out-of-order queue are empty, the free count is ``QUEUE_DEPTH``, all
scoreboard bits are set, the reorder payload holds no allocated entry and its head
is ``rt_flush_rob_id``. The north sets its credit count to 32 in F. Completions
of squashed operations may be on ``wk_`` in F and F+1 and are discarded. A
completion on the pins in F-1 is registered and acts in F, and the clear at the
end of F removes its effect.

A core reset uses the same sequence. ``rt_flush`` and ``iss_flush`` are high
throughout the reset and for four cycles after it, with ``rt_flush_cause`` set
to reset, and ``rn_`` and ``wk_`` are discarded until the cycle after the last
of them.

Register port and counters
==========================

The register map and the handshake are given in *int_issue interfaces*,
*Register port*. On the ``cfg_clk`` side the request, write flag, address and
data are captured in one register. The request crosses into ``clk`` through a
two-stage synchronizer, the access is made in the core and its result is held
in the core's read-data register, and the acknowledge returns through a
two-stage synchronizer. ``cfg_rdata`` is loaded from the read-data register when
the synchronized acknowledge rises. The address, data and read data are held
stable by the handshake for at least two cycles of the receiving clock before
they are sampled.

The counters count these events, by the number in each cycle.

.. list-table::
   :header-rows: 1
   :widths: 20 45 15 20

   * - Register
     - Event
     - Per cycle
     - Point
   * - CYCLES
     - a core clock cycle outside the core reset
     - 1
     - every cycle
   * - LANE_OPS
     - an operation that executes in a lane
     - 0 to 3
     - X2
   * - QUEUE_INSERTS
     - an operation written into the queue
     - 0 to 3
     - R
   * - ISSUES
     - an operation on ``iss_``
     - 0 to 2
     - ``iss_valid``
   * - RETIRED
     - an operation retired
     - 0 to 3
     - retirement
   * - FLUSHES
     - a flush taken at retirement (not a reset)
     - 0 or 1
     - F-1

A squashed operation is counted at each point it reached. Nothing is written
into the queue in cycle F, and no insert is counted then. The events are
registered on their way to the counters, and a counter includes an event at most
two cycles after it. A register write in the cycle of an increment is kept and
that cycle's events are lost. The counters and ``lane_disable`` are cleared by
the core reset.

Clocks, resets and test
=======================

Clocks
------

``clk`` runs at 937.5 MHz, one-eighth of the 7,500 MT/s LPDDR5X rate, so the
cluster stays synchronous with the memory fabric. ``cfg_clk`` runs at 100 MHz and
is asynchronous to ``clk``. The two cross only through the register port's
handshake. Each synchronizer is two flip-flops whose first stage feeds only the
second. The handshake's address, data and read data are bounded by
``set_max_delay`` to one ``clk`` period, with no hold check.

The modes are ``func`` and ``shift``. In ``shift`` the tester drives ``clk`` and
``cfg_clk`` at 100 MHz from one source, and the constraints time them as
related clocks.

Resets
------

``rst_n`` and ``cfg_rst_n`` are synchronized into their own domains by two
flip-flops and act synchronously, because the ASAP7 scan flip-flops have no
asynchronous reset. The synchronized reset follows the pin by two cycles of its
clock at assertion and at release, and the clock of a domain must run while its
reset is low. Control state is reset. Payload and datapath registers are not.

A core reset alone empties the front queue, the lanes, the out-of-order queue
and the reorder payload, sets all scoreboard bits, clears the counters and
``lane_disable``, and holds the outputs, as *int_issue interfaces*, *Resets*
states. The register port holds a request unacknowledged until the core reset
ends and then makes the access. A read that meets a core reset returns the value
from before the reset or the value read after it, because the read-data register
is not reset. A write that meets a core reset is either made after the reset or
made before it and cleared by it. The core reset lasts at least four ``cfg_clk``
periods, so that an access made just before the reset has settled on the
``cfg_clk`` side by the time the core leaves reset.

A register-port reset alone clears the request register, the acknowledge
synchronizer and ``cfg_ack``, and leaves the core as it is. An access that it
meets is made once or not at all, and its acknowledge is not seen. The
``cfg_clk`` side then starts no new request until it sees the core's
acknowledge low.

No port accepts a transfer while the logic behind it is in reset. ``rn_`` and
``wk_`` are discarded throughout a core reset and the flush that follows it, and
``cfg_req`` is ignored throughout a register-port reset.

Scan
----

Scan flip-flops and chains are inserted by the project's own script on the
placed database, because ``scan_replace`` fails on ASAP7. There are eight chains,
from ``scan_in[i]`` to ``scan_out[i]``, balanced in length within 10%. They are
stitched by placement, then cut again by clock leaf after the clock tree is
built. ``scan_en`` selects shift and is low in ``func``. The macros are not
scanned.

The second stitch groups each chain's flip-flops by leaf and orders them by
placement within a leaf, so that most links join two registers of one leaf. It
keeps the eight chains, their lengths and their ports, and keeps the
register-port flip-flops and the lockup latch on chain 0. A link between two
leaves whose hold slack is below 20 ps gets delay cells (HB1 to HB4, chosen by
their delay at FF). They cover the skew between the two leaves, the 8 ps hold
uncertainty and the difference between placement estimates and extracted
wires.

A chain that passes from ``cfg_clk`` flip-flops to ``clk`` flip-flops does so
through a lockup latch clocked by ``cfg_clk`` and open while it is low. In
``shift`` the small ``cfg_clk`` tree reaches its flip-flops well before the
``clk`` tree reaches its own, and the latch holds the shifted bit for half a
period so that the later ``clk`` edge still captures the old value. No chain
ends on the first stage of a synchronizer, because its output would then reach
``scan_out`` in ``func`` as well as the second stage.

Clock gating
------------

Clock gates are instantiated in the RTL on the queue payload, the counters and
internal pipeline registers, with ``scan_en`` on their test enable so that
the gated clocks run in ``shift``. Registers that face a port are not gated.
These are the N register, the ``wk_`` input register, the operand registers at
R, the X2 result registers, the issue, retirement, ``rf_`` request and
``rn_credit`` registers, and the ``cfg_`` registers. Sign-off holds each port
register within 53 ps (5% of the period) of the mean clock arrival at each
corner, and a gate's delay moves by 10 to 20 ps between corners.

The project's own port-clock check holds the span of the port registers' clock
arrivals, from the earliest to the latest, to the same 53 ps at SS, TT and FF.
A span within 53 ps keeps every port register within 53 ps of any mean that
falls inside it, so the check needs no choice of the reference that the
budgets count from, although the bound from the mean alone would allow a span
of up to 106 ps.

Performance
===========

.. list-table::
   :header-rows: 1
   :widths: 35 15 15 35

   * - Figure
     - Limit
     - RTL
     - Measured in
   * - ``lane_ops_per_cycle``
     - at least 3
     - 3.000
     - ``+test=workload``, lane phase
   * - ``retire_ops_per_cycle``
     - at least 3
     - 3.000
     - ``+test=workload``, lane phase
   * - ``issue_ops_per_cycle``
     - at least 2
     - 2.000
     - ``+test=workload``, issue phase
   * - ``empty_queue_latency_cycles``
     - at most 11
     - 6
     - ``+test=workload``, before the lane phase

The testbench prints each figure on a ``FIGURE`` line, and sign-off reports it
with the prefix ``bench_``. Each throughput figure is the number of operations
over the number of cycles in a window of 400 cycles of steady traffic, counted
at ``res_``, ``rt_`` and ``iss_``. The workload run fails when a figure misses
its limit.

The latency figure is the largest number of cycles from ``rn_`` to ``res_`` of
three groups that each meet an empty front queue. The lane phase sends full
groups of three independent lane-class operations that write registers and
whose sources are ready, with ``lane_disable`` clear. All operations execute in
X1, and three operations per cycle pass the lanes and retire. The issue phase
sets ``lane_disable`` and sends full groups of three independent single-cycle
operations whose sources are ready. All operations go to the queue, the head
accepts two groups in three cycles and the queue issues two per cycle. Both
phases run with the south at its stated latency.

Two stream phases then send independent multiplies and independent loads with
ready operands, each with the south at L and at L+1, and print their issue rates
over 400 cycles, which read within 0.01 of the steady rates in `Depth`_. The
rates at L are the figures
``multiply_stream_issue_per_cycle`` and ``load_stream_issue_per_cycle``. They
have no limit and lie below two per cycle at 16 entries (see `Depth`_). The run
fails when a stream runs dry before its window closes. A mixed phase of 2,000
cycles with loads,
stores, multiplies, dependent sources and mispredicted branches follows and
gives the activity for power.

Testbench
=========

The self-checking testbench compares all ports against a reference model. Its
north model obeys the credit and flush rules and keeps its map and free list
from the ``rt_`` fields. After a fault it sends the faulting operation again
without the fault, and after a misprediction it goes on with its stream. Its
south model follows
*int_issue interfaces*, *Completion*, at the stated latency or more. In every
run the testbench checks the values on ``res_`` and ``iss_``, retirement in
order with its tags, that each operation executes once, that an operation whose
sources were ready before rename executes in a lane, that ready queue entries
issue oldest first, the credit count, the outputs held through a core reset,
the counters against the port events and the architectural registers after
each drain. The RTL assertions are active in all runs and are disabled while
``scan_en`` is high, when every clock gate passes the clock.

The testbench is built for revision A. With ``REVISION_B`` defined, the
reference model's head accept rule is revision B's. ``make revision-b`` writes
the define into the bench description of revision B's copy, which its sign-off
configuration reads. Every run is the same in both revisions, except for the
fill of two cases of ``+test=queue`` described below. In ``+test=head_accept``
the testbench follows each group through H from the ports. A group enters H two
cycles after ``rn_``, or in the cycle after the group ahead leaves, and the
``rf_`` pins must carry its sources in every cycle that it is there. The free
count is formed from the port events as `Wakeup and freeing`_ states, and the
group must leave in the first cycle in which the revision's rule lets it. Its
lane results must be on ``res_`` four cycles later.

The insert-meets-select and select-pair cases of ``+test=queue`` need a given
number of held queue entries, and the accept rule limits how many a group can
find. Waiting operations are sent in groups of three, and a group that finds
only the groups ahead of it in the queue or in R is accepted at once when it
starts at entry 13 or below in revision A, or at entry 11 or below in revision
B. In revision B the select pairs that end at entry 12 therefore form their
groups of three from the last operation instead of the first, so that the last
group starts at entry 10. Note that revision B writes a group only when at most
11 entries are held, so its operations reach entry 13 at most, and entries 14
and 15 are never allocated in revision B.

In the insert-meets-select case the consumer's group is at H while the
producer's group is in R. A fill of k waiting entries followed by the producer
alone reaches entry 12 in revision A but only entry 10 in revision B. Revision B
reaches entries 11 and 12 with nine waiting entries, then for entry 12 one
ready operation alone, then a group of a ready operation, a second operation
that depends on it, and the producer, which depends on the second. The ready
operations free their entries one cycle apart, so the consumer's group is
accepted as the second operation is selected and is written into the queue as
the producer is selected. Every entry of both cases is reached in both
revisions. The run checks that each producer and each pair issue from the
intended entries on ``iss_entry``, and it follows the groups through H as
``+test=head_accept`` does, to check that the consumer's group leaves H two
cycles before its producer is on ``iss_``.

The sign-off bench does not reach inside the partition, so the assertion that
the queue is empty whenever the head group holds the reorder head is also bound
into the RTL by ``tests/unit/run_revision.sh``. That checker also requires the
free count to equal ``QUEUE_DEPTH`` and the claimed count to be zero in those
cycles. The script runs every bench run with it for either revision, and with
``bad`` shows that revision B's testbench rejects revision A's RTL and that the
checker rejects queue entries freed two cycles late.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Run
     - Covers
   * - ``+test=workload``
     - the figures under `Performance`_, the multiply and load stream issue
       rates at L and at L+1, the counters before the first flush, a cycle
       counter read timed against its request, an ADD and a mispredicted
       branch each sent alone into the drained partition, which must be on
       ``rt_`` (the branch with ``rt_flush``) seven cycles after ``rn_``,
       mixed traffic for power
   * - ``+test=bypass``
     - each row of the bypass case table, with producer and consumer 0 to 4
       groups apart, the producer in X1 and in X2, every lane pair and both
       operands, and the consumer sent to the queue where no bypass reaches
       it, then the same cases read from a full front queue
   * - ``+test=queue``
     - load and multiply producers with lane and queue consumers 0 to 4 groups
       later, with the south at L, at L+1 and at L plus 1 to 3 cycles for
       some operations, one chain and two side-by-side chains of dependent
       single-cycle operations through the queue that must issue back to
       back, chains through loads and multiplies at L and L+1, two multiplies
       and two single-cycle operations whose completions fall due in one
       cycle, an insert meeting a select in entries 0 to 12, and the issue
       order of 55 pairs of entries 2 to 12 that wake together
   * - ``+test=capacity``
     - the issue queue and the front queue full behind a slow load, the
       reorder payload at 128 operations and its drain at three per cycle,
       two issues per cycle with one-cycle head stalls and the north
       streaming, with ready entries among entries that wait for multiplies,
       and with ready branches past entries that wait for a slow load,
       branches and stores retiring without a destination in all three slots
       with the north's map and free list checked
   * - ``+test=flush``
     - mispredicted branches in the lanes and from the queue, faulting loads,
       each in every slot and followed by 0 to 8 groups, at L, at L+1 and with
       longer latencies, a flush behind full queues, back-to-back flushes,
       random flushes, completions of squashed operations in F and F+1 and
       immediate reuse of flushed tags and ``rob_id`` values, branches executed
       by the south in every slot, mispredicted and correct, and a
       misprediction and a fault that restart at the same ``rob_id`` with
       different causes
   * - ``+test=core_reset``
     - a core reset alone in mid-traffic with a slow load outstanding in the
       south and ``lane_disable`` set, which the reset clears, the north
       released one cycle before and one and two cycles after the partition or
       not reset at all, a register read made during the reset and one in the
       first register-port cycle after it, then two rounds of mode ``shift``
       for 300 cycles with both clocks at 100 MHz, the queue full and the
       last group at H, each followed by both resets, a register read and
       random traffic
   * - ``+test=register_sweep``
     - a core reset swept in 24 steps across a read of a written counter, which
       must return the written value or zero
   * - ``+test=cfg_reset``
     - a register-port reset at ten points across a register read in random
       traffic, with accesses waiting for the first register-port cycle after
       it, and at least one access that meets the reset
   * - ``+test=random +seed=1``
     - random traffic with ``lane_disable`` set and cleared, counters written
       near their wrap, an unused address, then counters written while idle
       and checked through flush-free traffic
   * - ``+test=random +seed=2 +latency=1``
     - as ``+seed=1``, with the south at L+1
   * - ``+test=random +seed=3 +latency=2``
     - as ``+seed=1``, with 1 to 3 cycles added to the latency of some
       operations
   * - ``+test=head_accept``
     - a head group that meets 2, 3, 4 and 5 free entries after the claimed
       ones, with the group in R claiming none and three, in mid-traffic, from
       the first cycle after a flush and from the first cycle after a core
       reset, a register-port reset with its first access while the group is at
       H, and a head group that reaches H before, as and after the operation
       ahead of it retires, and the first groups after a flush and a core reset,
       which hold the reorder head

The runs cover all lines (624) and branches (178) of the RTL. Of 30 mutants,
29 are caught, and 19 of 20 in control logic. Both survivors change no output
and are listed in *Design review*, *Faults found since*.

Floorplan
=========

Size
----

The die is a rectangle of 4.5 to 1 with its long edges north and south, sized
for 48% utilization (cell and macro area over core area).

The synthesized cells with their scan flip-flops take 7,883 um2, and the ten
macros of 6.08 by 16.8 um take 1,021 um2. The core area is then
(7,883 + 1,021) / 0.48 = 18,550 um2, which is 233 rows of 0.27 um (62.91 um)
by 294.89 um. With a margin of 1.08 um, and the north core edge on a common
multiple of the row height and the M4 pitch, the die is 297.054 by 66.012 um.

Macro row
---------

The ten macros stand in one row, flush with the north core edge, in their
unrotated orientation so that the signal pins keep the M4 access that the macro
offers. All 152 signal pins of a macro lie on one long edge (16.8 um) on M4, at
a pitch of 0.096 um, and the macro blocks M1 to M3 over its whole area. Each
pin leaves the edge on M4 and turns south on M3 or M5 in a channel beside the
macro. M3 and M5 offer 48 vertical tracks per um, and with half of them taken
as usable beside the straps and via landings a pin edge needs about 6.3 um. The
macros are therefore placed in mirrored pairs whose pin edges face a common
channel of about 12.6 um, which carries a placement blockage. A pair then takes
about 25 um and the row about 125 um.

The six front-queue macros form three pairs at the centre, under the ``rn_``
pins, with the channel of the middle pair on the die's centre line. The four
reorder banks form two pairs directly east of them, under the ``rt_`` pins. The
front queue spans x = 112.1 to 184.9 um and the reorder banks 184.9 to
233.4 um. The macros' clock pins lie near the north end of their pin edges. The
north band west of the front queue holds standard cells.

Bands
-----

The middle band holds the N register, head register, ready check and scoreboard
under the front queue, and the reorder control between the head register and
the reorder banks. The south band holds the operand selects and the lanes as a
datapath along the operand and result pins. The issue queue fills the east end,
where no macro stands, over the full height. The west end holds the register
port, the counters, the synchronizers and the scan ports.

The lanes (about 3,300 um2 of cells with scan) and the middle band (about
2,000 um2 with the reorder control) would nearly fill the 5,400 um2 under the
macro row. The operand and result pins are therefore spread over the south edge
from 3% to 69% of the core length, and the lanes extend beyond the macro row
with them, mostly to the west.

The reorder control is the head pointer and the retirement registers of
``reorder_buffer`` (``rob_head``, ``record_read``, ``reset_hold``, ``flush``,
``flush_previous``, ``rt_valid``, ``rt_dst_valid``, ``rt_flush_rob_id`` and
``rt_flush_cause``). Revision B compares the head pointer with the head group's
``rob_id`` values on the accept path, which is held to one cycle (see `Head
accept`_). No net of revision A joins the control to the head register, and with
the reorder banks west of the front queue the head pointer lay about 140 um from
it.

The control registers are therefore held at one point during global placement
and released for legalization. The point is derived from the floorplan by
query. Its x lies halfway between the mean x of the front-queue macros'
read-data pins, which the head register follows, and the west edge of the
reorder banks. Its y lies 6 um (``placement(reserve_depth)``) below the macro
row. A fence region is not used, because the global placer charges every
placement blockage of the core (994 um2) to a region's own area and stops
(GPL-0301). The floorplan check (``make check-floorplan``) requires the medians
of the reorder control and of the head register to lie within 20 um of each
other in x. The placed positions are given in the run records.

Pins
----

.. list-table::
   :header-rows: 1
   :widths: 10 40 10 10 30

   * - Edge
     - Ports
     - Pins
     - Layer
     - Placement
   * - north
     - ``clk``, ``rn_``, ``rt_``
     - 352
     - M5
     - ``clk`` at the centre, ``rn_`` over the front queue, ``rt_`` spread
       over the reorder banks east of it
   * - south
     - ``rf_``, ``res_``, ``iss_``, ``wk_``
     - 891
     - M5
     - ``rf_`` and ``res_`` interleaved by bit across the lanes, ``iss_`` and
       ``wk_`` at the east end
   * - west
     - ``cfg_``, ``scan_``, ``rst_n``
     - 95
     - M4
     - register port, then scan, with each reset beside its domain

With the bits of ``rf_operand`` and ``res_data`` interleaved, the bypass for bit b
stays local to bit b. The south edge averages one pin per 0.33 um, about seven
M5 tracks. Signals and supplies stay on M1 to M7.

Every signal port other than ``clk`` and ``cfg_clk`` has a buffer of its own
(BUFx2, LVT) placed at its pin. The 5 fF port load of the constraints applies to
the signal ports only.

Clock tree and timing
=====================

Clock tree
----------

``clk`` enters at the centre of the north edge and drives a root buffer in the
middle band, at half the height of the standard-cell area below the macro row.
From the root a binary trunk runs along the strip. Each trunk buffer drives two
buffers at the centres of its two halves, for three levels, so that eight taps
stand at the centres of eight equal slices of the core, about 37 um apart.
Every tap is the same number of buffers and the same wire length from the root.
The root and trunk buffers are BUFx16f. The taps start as BUFx16f and are
sized by the balance below (BUFx5 to BUFx16f in release 1.3).

Each tap drives branch buffers, and each branch drives leaves. A leaf is one of
the following:

- a leaf buffer for up to 20 ungated registers within 30 um (half-perimeter),
- a clone of a clock gate for up to 6 of that gate's registers within 20 um,
- a buffer for the two clock pins of one macro.

Gate leaves have branches of their own with a stronger buffer. Every register
and macro clock pin is therefore the same number of cells below the port,
except those behind the pads that the balance puts ahead of a few early leaves
and clones (see below), which are one cell deeper. A
clock gate stands where an ungated register's leaf buffer stands, at the same
depth, inside the local tree of the registers that it gates. The macros hang on
the register tree.

The lanes' result copies are sliced by bit and follow their interleaved pins
over about 197 um, so the registers of one gate can span several taps. Such a
gate is cloned once per leaf group. A gate's registers are grouped over the
whole strip, and each group hangs on the tap nearest its centre; a group is
not cut for its diameter alone into parts of fewer than two registers. A
clone has the enable and test enable of the netlist's gate, which keeps its
own name and serves the first group, and is sized from ICGx1 to ICGx3 (LVT)
by the balance (928 clones in release 1.3: 372 ICGx1, 301 ICGx2 and 255
ICGx3). Equivalence checking accepts the clones. A clone whose registers see
more than 66 ps of slew at SS (about 56 ps at TT) is split in two.

Once the structure is placed, it is balanced level by level (taps, then
branches, then leaves with the clock gates and clones) towards the mean clock
arrival at SS over every register and macro clock pin of the core clock. Each
buffer or gate is judged by the mean arrival of all the clock pins below it,
and moves at most one size a pass (*int_issue flow*, *Core clock balance*).
No buffer is sized below the size that keeps its load within the slew limit.
A leaf or clone that stays more than 16 ps early at its smallest size gets a
BUFx2 pad ahead of it (37 pads in release 1.3). The port registers then lie
within 16.0 ps of the mean at SS (run 27), well inside the 53 ps that the
port budgets allow.

Release 1.0 sized the buffers towards the median register arrival, judged a
leaf that clocks port registers by those registers alone, and kept every
clone at ICGx1; release 1.1 replaced that balance with the one above.

``scan_en`` has a distribution of its own, built after the clock structure: the
port buffer at its pin, one BUFx16f trunk buffer per tap region, BUFx8 branches
for up to 8 leaves within 40 um, and BUFx4 leaves for up to 32 test-enable pins
within 26 um, each placed at the centre of its loads. Later repairs leave these
nets alone.

``cfg_clk`` enters on the west edge and drives a few dozen registers at the west
end through a tree built by the tree builder. The insertion delay and skew of
both clocks are given in the run records.

Budgets
-------

Port budgets count from the mean clock arrival at the registers, and the
minimum input and output delays are 0. The time left inside the partition is
the period less the outside delay and the 35 ps setup uncertainty. It covers
the wire to the pin and the register's setup or clock-to-output, with the 5%
late derate.

=====================================================  ========  =============
Path                                                   Outside   Left inside
=====================================================  ========  =============
``rn_`` to the N register                              425 ps    607 ps
``wk_`` to its input register                          535 ps    497 ps
``rf_operand`` to the operand register at R            535 ps    497 ps
register to ``rt_`` and ``rn_credit``                  425 ps    607 ps
register to ``rf_``, ``res_`` and ``iss_``             480 ps    552 ps
``cfg_`` and ``scan_`` (10 ns clock)                   4.5 ns    5.47 ns
=====================================================  ========  =============

``rf_operand`` is the one input used before a register, and its pins sit over the
bit of the lane that uses them. The accept path ends at the macro's address and
enable pins, whose derated setup is 55 ps. It has 1066.7 - 35 - 55 = 977 ps
less the clock-to-output of its source registers, and revision A keeps at least
100 ps of setup slack on it.

Setup is checked at SS, 0.63 V, 100 C, and hold at SS and FF. The clock
uncertainty is 35 ps for setup and 8 ps for hold. Cells and nets are derated by
5% early and late, and the macros by 10% because they have only a typical view.
Figures that rest on the macro timing are estimates. A port register may be
clocked up to 53 ps from the mean arrival. An input register clocked 53 ps late
needs about 60 ps of delay on its input path to meet hold at the 0 ps minimum
input delay, and hold repair adds it.

Power grid
==========

The supplies are VDD and VSS. Rails on M1 and M2 follow the rows. Straps on M5
(vertical), M6 (horizontal) and M7 (vertical) bring the supply down, and the M7
straps are the block's supply pins. The M5 straps cross the macros' M4 rails
and connect to them.

The static IR drop may be at most 2% of 0.70 V, which is 14 mV per rail,
measured from this level's M7 pins with 2.0 mW for each macro. Sign-off adds the
2.0 mW to the macro's Liberty power, and the kit's view already gives about
5.3 mW from its clock pins. Sign-off is therefore given a generated copy of the
macro view without internal and leakage power, so that each macro counts with
2.0 mW, 20 mW for the ten.

A macro draws 2.86 mA from 102 um2, about eight times the current density of the
logic if the cells take about 35 mW (the plan's estimate). Sign-off's
workload run reads 35.9 mW at TT for the whole block in release 1.3, of which
20.0 mW are the macros' (run 27), so the logic takes about 16 mW and the
macros' density stands higher still against it. The macros therefore set the
grid. Their M4 rails span 5.89 um of their 6.08-um
width, and a pair of M5 straps of 0.12 um with 0.072 um between them is 0.31 um
wide. M5 straps at a pitch of at most 5.5 um therefore put at least one pair
over each macro. With one pair and M6 straps 5.4 um apart, a macro's M5 strap
drops about 2.4 mV and the via from each of its M4 rails about 1.5 mV, which
leaves about 10 mV for M6, M7 and their vias. The M1 and M2 rails in parallel
have about 28 ohm per um, and at 1 uA per um of row a rail between M5 straps 5.4
um apart drops about 0.1 mV. These figures are estimates, and sign-off measures
the drop.
