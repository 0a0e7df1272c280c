=============================================================
Run 23: tap buffers, and the metal-only route repaired in place
=============================================================

Run 23 builds revision A with spares and tap buffers on the flow of 3916473
(``spares(enable)`` set), at 8 threads and 12 for the routes, and runs the
metal-only revision B on it. Synthesis, scan, floorplan, power grid and global
placement are run 22's checkpoints, whose stage inputs are the same by content
stamp; every stage from the spare stage on was run again. Revision A reads
SIGNOFF PASS. The metal-only revision B ends its three route rounds with 11
corner spacing misses on the change, so it was not signed off, the spare
setting is off again on main (175aee2) and release 1.2 was not made.

The spare stage, the tap buffers, the spare trial and the metal-only flow
left main after commit 6d2424a, the last commit that holds them; the scripts
and targets named in this record are read there.

Tap buffers
===========

The spare stage adds 55 groups, 584 spare cells, 7 taps and 55 ties, 76.3
um\ :sup:`2` or 0.93% of the other standard cells. Each ``rob_head`` register
carries one BUFx4 (LVT) on its QN, against its output side and with two free
sites beyond the tap's output. The taps' report reads the same at placement,
at global route and in the final database::

  spare_tap_rob_head_2  BUFx4_ASAP7_75t_L  against u_reorder_buffer.rob_head\[2\]$_SDFFE_PP0P_
                        gap 0.000 um, same row 1, in its free sites: fill only

Every repair from placement to the ECO round was followed by the tap check,
which read all 7 taps on their registers' own outputs each time. Placement
timing equals run 22's line for line.

Two flow faults showed on the way and were fixed: the clock tree stage's scan
restitch followed the taps' open outputs and stopped, and the taps' free-site
blockages, kept over the fill, made ``check_placement`` count 7 fill cells as
off the rows.

BUFx4 was chosen before the trial, for its BUFx2 input load and its lower
delay into the 23 fF that run 22's register outputs drove. ``make
spare-trial`` then timed every size on the taps at global route (setup at SS,
revision B):

=================  ===========  =============  ========================
Tap                Accept (ps)  Worst (ps)     Tapped registers (ps)
=================  ===========  =============  ========================
BUFx2              +103.5       +20.3          +50.4
BUFx3              +111.3       +20.3          +49.5
BUFx4 (built)      +95.8        +20.3          +50.3
BUFx5              +104.4       +20.3          +49.5
=================  ===========  =============  ========================

A tap drives only 6 fF (three XOR inputs within about 15 um), and at that
load BUFx4 is the slowest of the four. The accept path gained only 2.1 ps
from global route to extraction here (+95.8 to +97.9 ps), against the 24 ps
of runs 20 and 22, so BUFx4 does not hold the 100 ps bound. BUFx3, with 0.61
fF of input load, is the smallest size that would: the base keeps BUFx4 in
this run, since changing the tap means building it again from the spare
stage. The registers keep their slack: the worst tapped register path is
+50.3 ps at global route, and the register paths that fell to +0.9 ps in run
22 are no longer among the worst.

Revision A with spares and taps
===============================

The first sign-off FAILED on one hold endpoint at FF (-1.9 ps at a macro data
pin, ``wdata_in[5]``), which ``repair_timing -hold`` had counted as mended.
The ECO round now puts a delay cell (HB1xp67) in front of every endpoint
under the hold margin on the extracted wires before its repair (43 endpoints
in this run), and the round read +20.6 ps setup and +2.7 ps hold. Sign-off
then read SIGNOFF PASS, 28 passed (frozen, antenna, rebuilt, levels, faults
and record not applicable):

=====================================  ==========================  ==========================
Figure                                 Run 22 (spares)             Run 23 (spares and taps)
=====================================  ==========================  ==========================
setup SS / TT / FF (ps)                +20.9 / +262.0 / +315.1     +20.6 / +267.4 / +316.9
hold FF / TT / SS (ps)                 +3.3 / +7.1 / +15.1         +3.3 / +8.3 / +16.5
clock latency, skew (ps)               289.2, 34.9                 284.9, 41.5
clock slew at TT (ps)                  50.8                        46.9
clock power, power at TT (mW)          5.11, 36.1                  5.09, 36.1
placed cells, cell area (um2)          71,773, 8,933               71,852, 8,937
hold buffers (input port, register)    730, 395                    696, 505
scan link delay cells                  911                         919
=====================================  ==========================  ==========================

The five worst SS paths are lane bypass paths at +20.6 to +24.3 ps with 40.7
to 45.9 ps of skew against them (``flow/worst_paths.tcl``). The own checks
pass on a copy of the final database (``make checks``): eight chains of 886
flip-flops shift 2,709 cycles, the control outputs are known in 402 samples
after reset, the SLVT share is 0%, and the port register window is 35.2,
30.1 and 28.3 ps at SS, TT and FF (limit 53 ps; run 22: 26.0, 24.3 and
25.4 ps).

Metal-only route
================

The change maps onto 42 spares and taps (7 taps, 35 gates), with every
reorder head bit read from its tap. The route held 72,372 nets (1,293 clock
nets) and routed the 87 touched nets in 1.8 minutes with no router
violation. The router's check, kept to misses that recur with cells of 570,
500 and 650 nm, then read:

=====  ===========  ========================  =====================================
Round  Nets routed  Misses on the change      Repairs
=====  ===========  ========================  =====================================
0      87           19                        8 spares moved, 7 nets released,
                                              3 access points blocked
1      48           18                        6 spares moved, 7 nets released,
                                              5 access points blocked
2      46           11                        stopped, the last of three rounds
=====  ===========  ========================  =====================================

Every miss is corner spacing on M2 or M3 between a wire that the round routed
and a held wire. Each repair routes about 45 nets again, and the router leaves
about one corner miss for every four nets that it routes among held wires,
so three rounds do not reach zero. The first form of the rounds, which mapped
and routed the whole change afresh each round, read 27, 16 and 15 misses on
run 23's first base.

The failed database, put through the finish stage's script in a scratch
folder, reads setup +20.6 ps at SS, as revision A, and +2.7 ps hold at FF.
The accept path reads +97.9 ps at SS against revision A's +224.1 ps, from
``rob_head[6]`` (134.5 ps into 15.6 fF on its SDFHx1), its tap (72.0 ps),
an XOR2x2 and the reduction, where round 1 had moved one OR3x2 to the accept
group's spare 11.5 um away.

.. figure:: 23_routed_metal_b.png

   Revision B on run 23 after round 2 (not signed off): spare groups in
   orange, the taps and spares that the change uses in black.

Checks
======

``checks/eco_frozen.tcl`` with revision A against itself passes with an empty
list of released nets (1,293 clock nets, 71,231 other nets and 1,562,093
shapes equal) and fails with ``cfg_clk`` listed as released::

  eco_frozen: FAIL clock net cfg_clk is released

The router's four corner markers in run 22's revision A were read against
the technology LEF, the sign-off deck and the design rule manual (*ASAP7
design rule manual*, sections 3.12 and 3.14). None is a corner miss. Each
marker takes a via pad on a line of the check's tiles as a shape of its own,
and none returns with cells of 500 or 650 nm. With the whole wire, the shapes
overlap in projection at 18 nm, which the side spacing rule allows, so the
deck's Euclidean reading is the right one. One of the four places (M4, x
177.58 um, y 51.87 um) breaks M4.S.5, a 1 nm parallel run against 44 nm, which
sign-off counts among the stock markers that it does not judge. This is why
the route's check keeps only misses that recur with three cell sizes.

What was not run
================

Revision B's metal-only form has no 8_eco.odb and was not signed off. The
placement form was not judged on this base, and ``runs/signoff.csv`` was not
renewed. A ``make spare-trial``
started at 3 threads changed the content stamps of the first stages and ran
scan, floorplan and power grid again before it was stopped; run 22's
checkpoints and stamps were put back. A routing experiment beside the ECO
round took the memory that the round needed and stopped it, and the round
was run again.
