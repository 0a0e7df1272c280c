===========================================================================
Run 26: lane completions at X2, assertions off in shift, macro setup derate
===========================================================================

Run 26 builds revision A from synthesis on the RTL and constraints of
95dd2e0, in an empty build folder at 8 threads and 12 for the routes, from
16:53 to 18:44 UTC on 23 December 2026. Three faults were mended there: a
lane operation now sets its reorder entry's done and fault bits at the end of
X2 (it was one cycle later, at the end of W), every RTL assertion is disabled
while ``scan_en`` is high, and the constraints derate the macros' setup
checks by 10% (``set_timing_derate -late -cell_check 1.10``, setup 50 to 55
ps, hold left at 50 ps, read on the placed database). The flow is that of
release 1.2.

The build was first driven by ``make release RELEASE=1.3`` in a clone at
95dd2e0 that did not stand beside the project's checkout, so its sign-off
runs found no locked limits to compare (lock not applicable) and were not
release runs; the target was stopped during revision B's sign-off. Revision
B's first ECO on this database missed setup (below), so ``make
revision-b-eco`` was run again at de603af on the same revision A. Both
configurations were then signed off with ``signoff run --record`` from
clones beside the checkout (revision A at 95dd2e0's flow, ``-j 7``; revision
B at de603af, ``-j 12``), whose rows renew ``runs/signoff.csv`` for release
1.3.

Verdicts
========

``signoff run signoff/int_issue.toml --record``::

    PASS  lock         3 of 3 items passed, 0 s
    SIGNOFF PASS int_issue: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

``signoff run signoff/int_issue_eco.toml --record`` on revision B's first
ECO (95dd2e0)::

    FAIL  slack        35 of 36 items passed, 176 s
            fail setup/func/SS: -0.022829 ns (at least 0), u_reorder_buffer.rob_head[0]$_SDFFE_PP0P_/QN to u_register_port.increment[10]$_SDFF_PP0_/D; 24 of 15586 endpoints miss, by 0.1739 ns in all
    SIGNOFF FAIL int_issue_eco (not signed off): 28 passed; failed: slack; not applicable: antenna, rebuilt, levels, faults, record

``signoff run signoff/int_issue_eco.toml --record`` on revision B's second
ECO (de603af)::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  slack        36 of 36 items passed, 145 s
    PASS  frozen       5 of 5 items passed, 208 s
    SIGNOFF PASS int_issue_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The record check reads not applicable in a run that writes the record.
``signoff/pending`` stays empty.

What moved against release 1.2
==============================

Synthesis. The RTL synthesizes to 63,247 cells (65,273 in release 1.2), of
which 7,023 are flip-flops (7,050): the 27 flip-flops are the lanes' three W
registers of done, ``rob_id`` and fault. The rest of the difference is the
mapping: the same script gives 65,283 cells on the RTL before the change
(synthesized again in this session for the comparison) and 63,257 after it,
with the same LVT share within 1.4 points, so the new netlist is 2.6%
smaller in area (8,190 against 8,410 um2 in synthesis).

Outline. The floorplan sizes the core for 48% utilization of the scanned
netlist (7,883 um2 with 1,021 um2 of macros), so the die shrinks from
300.510 x 66.780 um to 297.054 x 66.012 um (233 rows in place of 236), still
4.5 to 1 and inside the locked bound on the die area (19,609 against
20,068.1 um2). The macro row keeps its order and moves west by 1.7 um
(front queue x = 112.1 to 184.9 um, reorder banks 184.9 to 233.4 um).

Setup. The new path from the X2 branch compare to the reorder fault bits is
the worst path of revision A. It reads -2.2 ps at SS after the global route
stage's repair and -1.3 ps on the ECO round's first extraction, and the
round ends at +9.3 ps, short of its 20 ps setup margin (``still short of the
margins after round 1``). ``make worst-paths``::

    rank    slack   launch  capture     skew  startpoint -> endpoint
    1         9.3    309.6    264.8     44.9  lane_slot[1].u_lane.x2_select_x2[4]$_DFF_P_/QN -> u_reorder_buffer.fault[92]$_SDFFE_PP0P_/D
    2        10.1    309.6    269.7     40.0  lane_slot[1].u_lane.x2_select_x2[4]$_DFF_P_/QN -> u_reorder_buffer.fault[87]$_SDFFE_PP0P_/D
    3        11.0    309.6    267.4     42.2  lane_slot[1].u_lane.x2_select_x2[4]$_DFF_P_/QN -> u_reorder_buffer.fault[67]$_SDFFE_PP0P_/D
    4        11.3    309.6    267.5     42.2  lane_slot[1].u_lane.x2_select_x2[4]$_DFF_P_/QN -> u_reorder_buffer.fault[113]$_SDFFE_PP0P_/D
    5        11.6    309.6    267.9     41.8  lane_slot[1].u_lane.x2_select_x2[4]$_DFF_P_/QN -> u_reorder_buffer.fault[66]$_SDFFE_PP0P_/D

The path runs from lane 1's X2 operand select through the branch compare,
the decode of the entry by ``rob_id`` and a buffer tree of three stages to
the fault bits of 128 entries beside the reorder banks; the fault bits are
clocked 40 to 45 ps earlier than the lane's select register. Release 1.2's
worst path had +20.9 ps.

Hold. The ECO round starts at -0.4 ps at FF, puts a delay cell in front of
17 endpoints under its 3 ps margin and ends at +3.0 ps; sign-off reads +3.4
ps (release 1.2: +0.9 ps).

Clock. 928 clones (372 ICGx1, 301 ICGx2, 255 ICGx3; 926 with 334 / 374 / 218
in release 1.2) and 37 pads (16). Sign-off reads skew 37.3 ps (40.0), latency
289.6 ps (288.8) and clock power 5.17 mW (5.05), which is 0.03 mW over the
5.14 mW bound that the release 1.1 review set for the core clock (within 10%
of release 1.0's). The cause was not traced; the larger clones and the 21
more pads add input and switching load.

=====================================  ==========================  ==========================
Figure (sign-off, revision A)          Release 1.2 (run 25)        Run 26
=====================================  ==========================  ==========================
setup SS / TT / FF (ps)                +20.9 / +254.8 / +309.0     +9.3 / +188.5 / +264.6
hold FF / TT / SS (ps)                 +0.9 / +8.8 / +14.7         +3.4 / +8.8 / +15.9
shift setup SS, hold FF (ps)           +371.5, +0.9                +341.2, +3.4
clock latency, skew (ps)               288.8, 40.0                 289.6, 37.3
port registers from the mean (ps)      13.4                        16.0
clock slew at TT (ps)                  47.4                        48.1
clock power, power at TT (mW)          5.05, 36.0                  5.17, 35.9
IR drop                                1.19%                       1.32%
synthesized, placed cells              65,273, 71,074              63,247, 71,705
cell area (um2), utilization           8,850, 52.3%                8,881, 53.7%
die (um)                               300.510 x 66.780            297.054 x 66.012
wire length (um)                       586,192                     576,063
DRC markers, router violations         0, 0                        0, 0
=====================================  ==========================  ==========================

Revision B
==========

The first ECO added the change order's 35 logic cells with the three slots'
compares connected straight to each reorder head register's output, as
before, since every compare lay within ``revision_b(buffer_distance)`` (40
um). On this layout that load (fanout 2 to 5, 2.9 to 8.0 fF on
``rob_head[0]``) slowed the register's output by 29 ps, and its path through
retirement into the counters' increment, +17.2 ps in revision A, read -22.8
ps at SS (24 endpoints). ``flow/eco_revision_b.tcl`` now puts a buffer
(``revision_b(buffer)``, BUFx4) beside every reorder head register and hangs
the compares on it, with the repeaters beyond 40 um as before (de603af). The
second ECO adds 42 logic cells (the 35 and 7 buffers) and 45 fill and decap
cells, removes 60 fill cells, moves none and routes 81 nets again and 90
whose wires end inside a pin, with 0 violations (13.7 minutes).

Its worst setup path at SS is still the reorder head's path into the
counters' increment, at +5.2 ps.

=====================================  ==========================  ==========================
Figure (sign-off, revision B)          Release 1.2 B (run 25)      Run 26 B
=====================================  ==========================  ==========================
setup SS / TT / FF (ps)                +12.9 / +254.7 / +309.9     +5.2 / +187.0 / +264.0
hold FF / TT / SS (ps)                 +1.8 / +8.7 / +17.2         +3.3 / +7.4 / +13.7
clock latency, skew (ps)               288.8, 39.9                 289.6, 37.2
clock slew at TT (ps)                  48.3                        48.1
clock power, power at TT (mW)          5.03, 35.5                  5.15, 35.4
placed cells, cell area (um2)          71,109, 8,856               71,747, 8,887
ECO cells added, moved (sign-off)      35, 0                       42, 0
=====================================  ==========================  ==========================

Stage times
===========

Wall time and peak resident memory of the largest process. Revision A's
stages ran beside the bench, coverage and mutant runs of the new RTL at 4
threads during synthesis and placement.

==========================  ==========  =========  ========
Stage or run                Started     Minutes    Peak GB
==========================  ==========  =========  ========
A synthesis                 16:53       1.3        0.8
A scan, floorplan, grid     16:54       0.6        0.7
A global placement          16:55       6.9        0.9
A placement                 17:02       3.7        1.7
A clock tree                17:05       24.7       2.1
A global route              17:30       7.7        2.6
A detailed route            17:38       35.5       25.4
A ECO round                 18:13       27.1       28.4
A finish, GDS               18:40       4.1        4.7
B ECO, first                18:44       15.9       26.2
B ECO, second               19:46       14.4       26.5
B finish, GDS               20:01       3.9        4.7
==========================  ==========  =========  ========
