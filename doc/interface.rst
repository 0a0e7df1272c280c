=====================
int_issue interfaces
=====================

The partition has four interfaces: the rename bus and retirement port on the
north edge, the operand, result, issue and completion ports on the south edge,
and the register port, scan and resets on the west edge. Every port except the
register port and scan is synchronous to ``clk`` (937.5 MHz, period 1066.667 ps).
A signal "in cycle c" is on the pins during cycle c and is sampled at the rising
edge of ``clk`` that ends it. Every output comes straight from a register. Every
south input except ``rf_operand`` is registered before it is used.

Conventions
===========

Tags are 7-bit physical register numbers (128 registers). ``rob_id`` values are
7 bits (128 reorder entries) and wrap. Multi-slot ports are packed vectors with
slot 0 in the low bits, so field ``f`` of slot ``k`` with width ``w`` is
``f[w*k+w-1 : w*k]``.

Rename slot
-----------

A rename slot is 92 bits. Bits 45 to 0 form the retirement record, which is
written unchanged into the reorder payload. Bits 91 to 46 carry the sources and
the immediate.

======  ===========  =====================================================
Bits    Field        Meaning
======  ===========  =====================================================
6:0     rob_id       reorder entry, allocated by rename in program order
7       dst_valid    the operation writes a register
14:8    dst_tag      destination tag (the new tag)
19:15   arch_dst     architectural destination register
26:20   freed_tag    tag that the destination mapped to before this operation
32:27   opcode       operation, see the opcode table
33      pred_taken   predicted direction of a branch
45:34   ext          execution-cluster field, carried to ``iss_op`` unchanged
46      src1_valid   the operation reads source 1
53:47   src1_tag     source 1 tag
54      src2_valid   the operation reads source 2
61:55   src2_tag     source 2 tag
62      use_imm      the second operand is the immediate, not source 2
91:63   imm          immediate, sign-extended to 64 bits
======  ===========  =====================================================

Opcodes
-------

The lane class is executed by the lanes when its operands are ready at H, and
otherwise by the south from the out-of-order queue. The south class is always
executed by the south. ``b`` is the second operand: the immediate when
``use_imm`` is set, else source 2. Shift amounts use ``b[5:0]``. A source with
its valid bit clear reads as zero.

======  ======  ======  ==============================================  =========
Code    Name    Class   Result or outcome                               Latency
======  ======  ======  ==============================================  =========
0x00    ADD     lane    a + b                                           1
0x01    SUB     lane    a - b                                           1
0x02    AND     lane    a & b                                           1
0x03    OR      lane    a | b                                           1
0x04    XOR     lane    a ^ b                                           1
0x05    SLL     lane    a << b[5:0]                                     1
0x06    SRL     lane    a >> b[5:0], logical                            1
0x07    SRA     lane    a >> b[5:0], arithmetic                         1
0x08    SLT     lane    1 if a < b signed, else 0                       1
0x09    SLTU    lane    1 if a < b unsigned, else 0                     1
0x10    BEQ     lane    taken if a == b                                 1
0x11    BNE     lane    taken if a != b                                 1
0x12    BLT     lane    taken if a < b signed                           1
0x13    BGE     lane    taken if a >= b signed                          1
0x14    BLTU    lane    taken if a < b unsigned                         1
0x15    BGEU    lane    taken if a >= b unsigned                        1
0x20    LOAD    south   memory word at a + imm                          4
0x21    STORE   south   no register result                              2
0x22    MUL     south   low 64 bits of a * b                            3
======  ======  ======  ==============================================  =========

A branch never writes a register (the north sends it with ``dst_valid`` clear).
It is mispredicted when its outcome differs from ``pred_taken``. The latency
column is the south's completion latency for an operation issued on ``iss_``
(see `Completion`_). The north sends no other opcode.

North edge
==========

The north pins are on M5. ``clk`` is at the centre of the edge, the ``rn_``
pins lie over the front queue at the centre, and the ``rt_`` pins are spread
over the reorder banks east of it, from x = 186.6 to 235.1 um (see *int_issue
specification*, *Pins*).

Rename bus
----------

=============  =====  ====  ===================================================
Port           Dir    Bits  Meaning
=============  =====  ====  ===================================================
rn_valid       in     3     slots that carry an operation, thermometer from 0
rn_slot0..2    in     92    rename slots, program order from slot 0
rn_credit      out    1     one front-queue row was freed
=============  =====  ====  ===================================================

A group is one to three operations on the bus in one cycle. ``rn_valid`` is
``001``, ``011`` or ``111``; the ``rob_id`` values of a group are consecutive
from slot 0. The north sends a group only when it holds a credit, and each group
uses one credit whatever its size. Its count is 32 after its own reset and is set
to 32 in every cycle in which ``rt_flush`` is high. Each cycle with ``rn_credit``
high returns one credit. ``rn_credit`` is low in every cycle in which ``rt_flush``
is high and in the cycle after it.

The partition discards the bus in every cycle in which ``rt_flush`` is high and
in the cycle after it, and throughout a core reset. The north must send nothing
in those cycles, and restarts after a flush at ``rt_flush_rob_id``.

Retirement
----------

===============  ====  ====  ====================================================
Port             Dir   Bits  Meaning
===============  ====  ====  ====================================================
rt_valid         out   3     retired operations, thermometer from slot 0
rt_dst_valid     out   3     the operation wrote a register
rt_arch_dst      out   15    architectural destination, 5 bits a slot
rt_new_tag       out   21    tag now committed for arch_dst, 7 bits a slot
rt_freed_tag     out   21    tag returned to the free list, 7 bits a slot
rt_flush         out   1     every unretired operation is squashed
rt_flush_rob_id  out   7     ``rob_id`` at which the north restarts
rt_flush_cause   out   2     reason for the flush, see the cause table
===============  ====  ====  ====================================================

Up to three operations retire per cycle, oldest in slot 0. The tag fields are
meaningful only with ``rt_dst_valid``. When ``rt_flush`` is high, the slots that
are valid in the same cycle are older than the flush and retire normally.

A flush is taken at retirement. A mispredicted branch retires, and
``rt_flush_rob_id`` is its ``rob_id`` plus one. A branch is mispredicted when a
lane finds its outcome different from ``pred_taken``, or when the south reports
it with ``wk_fault`` set. Any other operation reported with a fault on ``wk_``
does not retire, and ``rt_flush_rob_id`` is its own ``rob_id``. ``rt_flush`` is
high for one cycle per flush. It is also high throughout a core reset and for
four cycles after it, with ``rt_flush_rob_id`` equal to 0 and ``rt_valid`` low.

``rt_flush_cause`` is registered with ``rt_flush`` and is valid in the same
cycles. It is ``00`` in every cycle in which ``rt_flush`` is low.

=====  =============  ========================================================
Cause  Name           Flush
=====  =============  ========================================================
00     none           ``rt_flush`` is low
01     misprediction  a mispredicted branch retired, and the north restarts on
                      its other path at ``rt_flush_rob_id``
10     fault          the operation at ``rt_flush_rob_id`` faulted and did not
                      retire
11     reset          throughout a core reset and the four cycles after it
=====  =============  ========================================================

South edge
==========

Operand request and return
--------------------------

============  ====  ====  ========================================================
Port          Dir   Bits  Meaning
============  ====  ====  ========================================================
rf_src_valid  out   6     source i is requested
rf_src_tag    out   42    source tags, 7 bits each
rf_operand    in    384   register values, 64 bits each, one cycle after the request
============  ====  ====  ========================================================

Source i is source ``(i mod 2) + 1`` of slot ``i / 2`` of the head group. A
request made in cycle h is answered on ``rf_operand`` in cycle h+1, within
535 ps of the clock edge. The value is the register's value after every
``res_`` write made in cycle h or earlier and every completion reported on
``wk_`` in cycle h or earlier. The head group may stay at H for several cycles.
The partition requests its sources again in each of them and uses only the
answer to the last request. An answer for a tag that has no value yet is not
used. ``rf_src_valid`` is high for each source with its valid bit set of each
valid slot of the group at H, and low otherwise.

Lane results
------------

==========  ====  ====  ===========================================
Port        Dir   Bits  Meaning
==========  ====  ====  ===========================================
res_valid   out   3     lane k writes a register
res_tag     out   21    destination tags, 7 bits a lane
res_data    out   192   results, 64 bits a lane
==========  ====  ====  ===========================================

The south writes its register file at the end of the cycle. Lane k carries the
operation of slot k of a group.

Issue
-----

==========  ====  ====  ==================================================
Port        Dir   Bits  Meaning
==========  ====  ====  ==================================================
iss_valid   out   2     issue slot k carries an operation
iss_op      out   184   the operation's rename slot, 92 bits a slot
iss_entry   out   10    the operation's queue entry, 5 bits a slot
iss_flush   out   1     every operation issued earlier is squashed
==========  ====  ====  ==================================================

When both slots are valid, slot 0 holds the older operation. ``iss_valid`` is
never high together with ``iss_flush``. In the cycle after ``iss_flush``,
``iss_valid`` is low, and so are ``rt_valid``, ``res_valid`` and ``rn_credit``. ``iss_flush`` is high in the same cycles
as ``rt_flush``, including the core reset and the four cycles after it.

Completion
----------

==============  ====  ====  ========================================================
Port            Dir   Bits  Meaning
==============  ====  ====  ========================================================
wk_valid        in    2     completion k is reported
wk_entry_valid  in    2     the completion frees a queue entry
wk_entry        in    10    queue entry, 5 bits each
wk_tag_valid    in    2     the operation wrote a register
wk_tag          in    14    destination tag, 7 bits each
wk_rob_id       in    14    the operation's ``rob_id``, 7 bits each
wk_fault        in    2     fault, or a mispredicted branch
==============  ====  ====  ========================================================

Every operation issued on ``iss_`` completes exactly once on ``wk_``, except
those squashed by ``iss_flush``. An operation issued in cycle i completes in
cycle i+L or later, where L is its latency from the opcode table. The bench runs
the south at L and at L+1; the partition is correct for any latency of at least
L.

The latencies are minimums, and the partition reserves no completion slot. Two
issues a cycle at latencies of 1 to 4 can make eight completions due in one
cycle, and ``wk_`` carries two. The south accepts every issue and holds each
completion that finds no slot until a later cycle, oldest first. Over any W
cycles at most 2W+6 completions fall due, so the south must hold up to six
completions beyond the two that it reports in a cycle. A held completion of a
longer operation keeps its queue entry busy and its dependents waiting, which
slows issue but loses nothing. The value of a single-cycle operation reaches the
operations issued in the next cycle whether or not its completion is held.

Lane-class operations form the single-cycle class. The partition frees a
single-cycle operation's queue entry and wakes its dependents when it selects
it, so the south must provide the value of an operation issued in cycle i to
every operation issued in cycle i+1 or later. Its completion has
``wk_entry_valid`` low. Every other operation keeps its entry until its
completion, which names the entry with ``wk_entry_valid`` high, and wakes its
dependents then. A result reported on ``wk_`` in cycle c reaches every operation
issued in cycle c+1 or later and every ``rf_`` request made in cycle c or later.

A branch issued on ``iss_`` is executed by the south, which reports a
misprediction as a fault. A LOAD, or any other operation issued on ``iss_``,
may report a fault. ``wk_tag_valid`` of a faulting operation is free. The
partition discards
``wk_`` in every cycle in which ``iss_flush`` is high, in the cycle after, and
throughout a core reset. After ``iss_flush`` in cycle F the south may still
report squashed operations in cycles F and F+1 and must report none from F+2.
No two completions in one cycle name the same entry or ``rob_id``.

West edge
=========

Register port
-------------

==========  ====  ====  ====================================================
Port        Dir   Bits  Meaning
==========  ====  ====  ====================================================
cfg_clk     in    1     register-port clock, 100 MHz, asynchronous to clk
cfg_rst_n   in    1     register-port reset, asynchronous, active low
cfg_req     in    1     request, four-phase handshake
cfg_we      in    1     write
cfg_addr    in    8     byte address, bits 1:0 ignored
cfg_wdata   in    32    write data
cfg_ack     out   1     acknowledge
cfg_rdata   out   32    read data, valid while cfg_ack is high
==========  ====  ====  ====================================================

The port is synchronous to ``cfg_clk``. The requester raises ``cfg_req`` with
``cfg_we``, ``cfg_addr`` and ``cfg_wdata`` and holds all four until ``cfg_ack``
is high. It then lowers ``cfg_req``, and the partition lowers ``cfg_ack``. A
new request may start in the cycle after ``cfg_ack`` is seen low. The request
crosses into ``clk`` through a two-stage synchronizer, the access is made in the
core, and the acknowledge returns through a two-stage synchronizer. An access
takes at most eight ``cfg_clk`` cycles from request to acknowledge, unless a
core reset holds it. ``cfg_rdata``
is stable while ``cfg_ack`` is high, and reads zero after a write.

=======  ==============  ====  ================================================
Address  Register        Mode  Contents
=======  ==============  ====  ================================================
0x00     CONTROL         rw    bit 0 ``lane_disable``; other bits read zero
0x04     CYCLES          rw    core clock cycles since the core reset
0x08     LANE_OPS        rw    operations executed in a lane
0x0C     QUEUE_INSERTS   rw    operations written into the out-of-order queue
0x10     ISSUES          rw    operations issued on ``iss_``
0x14     RETIRED         rw    operations retired on ``rt_``
0x18     FLUSHES         rw    flushes taken at retirement
=======  ==============  ====  ================================================

Other addresses read zero and ignore writes. The counters are 32 bits, wrap,
and count once per core cycle by the number of events in that cycle. A lane
operation is counted in X2, also in a flush cycle. With ``lane_disable`` set, no operation
executes in a lane. The bit is read in the cycle in which a group leaves H, so a
change affects only groups that leave H after the write. Operations squashed by
a flush are counted at each point they reached, except that nothing is written
into the queue, and no insert is counted, in the flush cycle. A counter includes
an event at most two cycles after it.

Scan and test
-------------

==========  ====  ====  ==============================================
Port        Dir   Bits  Meaning
==========  ====  ====  ==============================================
scan_en     in    1     shift enable, also the clock gates' test enable
scan_in     in    8     chain inputs
scan_out    out   8     chain outputs
==========  ====  ====  ==============================================

In mode ``shift`` the tester drives ``clk`` and ``cfg_clk`` at 100 MHz from one
source. ``scan_en`` is low in mode ``func``.

Resets
------

``rst_n`` (core) and ``cfg_rst_n`` (register port) are asynchronous at the pins
and are synchronized into their own domains by two flip-flops, after which
they act synchronously. The clock of a domain must run while its reset is low.
``cfg_clk`` may stop while ``cfg_rst_n`` is high, and an access under way
completes when it runs again. After power-up both resets must be applied with
their clocks running, and the register-port reset must act before the core
reset ends.
The core reset begins and ends two ``clk`` cycles after ``rst_n`` falls and
rises, and the register-port reset two ``cfg_clk`` cycles after ``cfg_rst_n``.
A register-port reset lasts at least two ``cfg_clk`` periods.

A core reset clears every core register except the register port's read-data
register: the front queue, the issue queue, the lanes, the reorder state and
the counters are emptied or cleared, every scoreboard bit is set,
``lane_disable`` is cleared and the reorder head returns to ``rob_id`` 0. Its
outputs are held as in the table below until four cycles after the
synchronized reset ends: ``rt_flush`` is first low in the sixth cycle after the
one in which ``rst_n`` rises, or the seventh when the synchronizer's first stage
resolves late. A core reset must last at least four ``cfg_clk`` periods.

================================  =====================================
Output                            Value during and four cycles after
================================  =====================================
rt_flush, iss_flush               1
rt_flush_rob_id                   0
rn_credit, rt_valid, res_valid    0
rf_src_valid, iss_valid           0
================================  =====================================

A register-port reset acts on the ``cfg_clk`` side only. It clears the request
register and ``cfg_ack``, and sets the acknowledge synchronizer to busy, so that
the side starts no new request into the core until a low acknowledge from the
core has passed both stages.

No port accepts a transfer while the logic behind it is in reset. The core holds
a register-port request unacknowledged until the core reset ends. A read that
meets a core reset returns either the value from before the reset or the value
read after it, and never a mixture, because the read-data register is not reset.
A write that meets a core reset is either made after the reset, or made before
it and cleared by it. An access that meets a register-port reset is made once or
not at all, and its acknowledge is not seen. ``cfg_ack`` can stay high until the
register-port reset acts, and after that reset the requester starts a request
only once it has seen ``cfg_ack`` low.

Where requests meet
===================

=====================================================  ===============================================
Requests in one cycle                                  Outcome
=====================================================  ===============================================
scoreboard set and clear on one tag                    the clear wins, because the new allocation is younger
scoreboard set and flush                               every bit is set
queue insert and wakeup on one column                  the new row's bit for that column stays clear
queue insert and select                                a new entry is not selected in its insert cycle
select and ``wk_`` on one entry                        cannot occur: an entry is freed once
counter increment and register write                   the written value is kept, that cycle's count is lost
completion and flush decision on one reorder entry     the flush wins and the entry is cleared
completion and retirement on one reorder entry         cannot occur: only a done entry retires
write and read of one front-queue row                  the row is forwarded from the N register, the macro is not read
write and read of one reorder bank row                 the macro is not read, and retirement waits one cycle
write of ``lane_disable`` and a group leaving H        the group uses the old value
=====================================================  ===============================================

Timing budgets
==============

Budgets count from the mean clock arrival at the registers. Minimum input and
output delays are zero. Every input is driven by a ``BUFx2_ASAP7_75t_R``, and
every signal port is loaded with 5 fF.

=========================================  ============  ============
Ports                                      Input delay   Output delay
=========================================  ============  ============
``rn_``, ``rt_``                           425 ps        425 ps
``rf_``, ``res_``, ``iss_``, ``wk_``       535 ps        480 ps
``cfg_`` (to ``cfg_clk``)                  4.5 ns        4.5 ns
``scan_`` in mode ``shift``                4.5 ns        4.5 ns
=========================================  ============  ============

The resets are asynchronous and their paths are bounded by ``set_max_delay``.
