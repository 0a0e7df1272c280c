===========================================
Run 20: spare cells, trial before routing
===========================================

Run 20 adds the spare cells of *int_issue specification*, *Spare cells* to a
placement of main's flow and maps revision B onto them before anything is
routed, as the plan asks before revision A's base is released. It starts from
run 18's global placement (the flow of main at d65d987, whose global placement
the release 1.1 build repeats), and runs the spare stage, placement, clock
tree and global route stages with ``spares(enable)`` set, at 4 threads
beside the release 1.1 build, then ``flow/spare_trial.tcl`` (``make
spare-trial``). It was run twice: first with the head-side groups in two-input
x1 types (the flow of 1d6ad1b), then in the change order's own types at x2
(the flow of 6876c26). Both ran the stage scripts directly in a build folder
of their own, not through make.

The spare stage, the tap buffers, the spare trial and the metal-only flow
left main after commit 6d2424a, the last commit that holds them; the scripts
and targets named in this record are read there.

Spares
======

The spare stage adds 55 groups: 38 grid groups in three rows 20 um apart
(the row at 54.2 um stops at the macro row and its channels), the accept and
free-count groups, twelve compare groups at the ``rob_id`` bit pairs of the
three head slots and a reduction group at the middle of each slot. With the
change order's types the head side holds:

=====================  =====  ====  =========
Type                   Patch  Need  Head side
=====================  =====  ====  =========
``XOR2x2``             21     32    36
``OR4x2``              3      5     6
``OR3x2``              4      6     8
``NOR3x2``             3      5     6
``OA21x2``             1      2     2
``AO22x2``             1      2     2
``AO211x2``            1      2     2
``AO21x2``             1      2     2
=====================  =====  ====  =========

The spares are 584 cells and 55 ties, 75.6 um\ :sup:`2`, 0.92% of the other
standard cells at global placement (8,214 um\ :sup:`2`), against the bound of
2%. The 40 spare flops joined buffer leaves of the core clock, so the clock
tree stage balanced 7,033 clock pins (run 18: 6,993) to the same mean::

    clock balance, after, placement wires: 7033 clock pins 300.8 to 334.7 ps at SS, skew 33.9 ps, mean 317.6 ps, 15 pads

Two faults showed on the way. The clock tree stage's scan restitch removed
buffers without loads, and stopped at the first spare BUFx2 (ODB-0362, a
``dont_touch`` instance); it now keeps ``dont_touch`` buffers.
``global_connect`` skips ``dont_touch`` instances, so the spare stage connects
the supplies before it sets ``dont_touch``.

Revision B on the spares
========================

``flow/spare_map.tcl`` maps each gate of the change order onto the nearest
free spare of its type, checks the five-entry compare and each slot's match
by their truth tables, and global-routes the touched nets. Both revisions are
then timed with the same estimates.

First, with the head side in two-input x1 types (2 XOR2, 2 NOR2 and a NAND2
in each compare group), the change order became 51 gates: 21 XOR2, 17 NOR2,
7 NAND2, 2 INV, 2 OAI21, an AOI22 and the accept AO21. Six levels follow the
XOR on the path from the reorder head to the accept gate, against four in the
placement ECO, and the reorder head's flip-flop drives its XOR through 18 um.
Second, with the head side in the change order's own types at x2, the gates
are those of the placement ECO, 35 in all, each within 0.1 to 14.8 um of the
mean of its sources:

==================================  =======  =======  ==========  ==========
Slack, ps                           A place  B place  A groute    B groute
==================================  =======  =======  ==========  ==========
x1 two-input types: accept path     222.5    71.0     193.6       35.2
x1 two-input types: worst setup     52.8     30.9     8.5         0.3
x2 patch types: accept path         221.9    135.6    188.0       98.4
x2 patch types: worst setup SS      52.8     44.2     13.4        5.5
x2 patch types: worst hold FF       4.0      4.0      1.5         1.5
x2 patch types: worst hold SS       10.4     10.4     6.8         6.8
==================================  =======  =======  ==========  ==========

The worst setup here is before the global route stage's repair of revision
A, which ended at +20.4 ps at SS. Hold does not move: the new gates lie on no
shortest path. The accept path of revision B with the x2 types, on
global-route estimates::

     8   20.8  199.7  155.7  477.6 v u_reorder_buffer.rob_head[6]$_SDFFE_PP0P_/QN (SDFHx1_ASAP7_75t_L)
     1    0.7   19.4   75.5  553.1 ^ spare_compare_0_2_1/Y (XOR2x2_ASAP7_75t_L)
     1    2.8   21.2   27.4  580.5 ^ spare_compare_2_reduction_2/Y (OR3x2_ASAP7_75t_L)
     1    2.4   47.8   21.1  601.6 v spare_compare_0_reduction_4/Y (NOR3x2_ASAP7_75t_L)
     1    2.5   24.4   51.4  653.0 v spare_compare_1_reduction_3/Y (OR3x2_ASAP7_75t_L)
     3    4.7   30.3   43.3  696.3 v spare_accept_14/Y (AO21x2_ASAP7_75t_L)
    ...
                            1180.0   data arrival time
                              98.4   slack (MET)

The head's OR3 reads its three slot matches from the reduction groups and
drives 12 um to the accept group. Revision A's accept path reads +188.0 ps
here on global-route estimates and read +218.6 ps on run 18's extraction. If
revision B gains as much from extraction, it ends near +129 ps, where the
placement ECO read +119.8 ps. That is not measured yet: the metal-only
revision B on a routed base with spares is the next run.

What was not run
================

Nothing of run 20 is routed. Its figures are placement and global-route
estimates, the accept path against the 100 ps bound on extraction is still
to be read, and sign-off, the own checks, the five worst paths and the hold
report need the routed base. The spare setting stays off on main.

.. figure:: 20_spares.png
   :alt: spare groups of run 20 over its placement

   Run 20's placement: spare groups framed in orange, and the 35 spares that
   revision B uses with the change order's types filled in black.
