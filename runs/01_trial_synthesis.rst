=======================================
Run 01: trial synthesis and queue depth
=======================================

The first synthesis of the full RTL, flat, mapped to LVT and RVT at the SS
corner with flops on DFFHQNx1, was run at the planned ``QUEUE_DEPTH`` of 24
(``make synth``, commit 305cf3c) and again at 16 (``make synth
BUILD_DIR=build/q16 QUEUE_DEPTH=16``, same RTL). Cells are assigned to a unit
by the registers and macros they feed; logic that feeds several units is
counted as shared, which is where most of the ready check lands.

==========================  ===============  ===============
Unit                        Cells, depth 24  Cells, depth 16
==========================  ===============  ===============
lane 0                      8,413            8,558
lane 1                      8,689            8,723
lane 2                      9,101            9,464
issue_queue                 22,031           14,612
reorder_buffer              5,092            5,169
front_queue                 2,365            2,362
register_port               1,843            1,872
scoreboard                  1,559            1,559
rename_input                284              284
ready_check                 15               14
reset synchronizers         6                6
top (wk registers, ties)    539              539
shared                      6,231            6,487
total                       66,168           59,649
without buffers and ties    59,652           54,230
flip-flops                  7,209            5,963
==========================  ===============  ===============

The issue queue costs about 920 cells per entry, against the plan's 710, and
the lanes come out close to their estimate. Both depths stand above the
specification's 50,000 cells, so ``QUEUE_DEPTH`` is set to 16, the depth of
the range nearest 50,000. The workload run of the testbench must still show two
issues per cycle at this depth; the specification explains why it does, since
single-cycle operations free their entry when they are selected.

Synthesis maps for least delay (ABC's classic mapper without a target). A run
with a 1,066 ps target gave 56,100 cells but 173 ps of negative slack before any
wire was placed, against 129 ps of positive slack for the chosen script, so the
cells saved would have come back as repair buffers and SLVT.

Post-synthesis timing at SS with no wires (depth 24) had 121 ps of slack. The
worst path ran from the reorder macros' read data through the retirement
decision back to the same macros' read enable. The retirement decision now
reads a branch flag kept beside the done bits instead of the record's opcode,
so the macro data no longer closes that loop.

SLVT share: 0% (LVT 25.1%, RVT 74.9% at depth 16).
