=====================================================
Runs 17 and 18: the core clock balanced to the mean
=====================================================

Run 17 builds the core clock with the balance of ``flow/clock_balance.tcl``
and routes it to sign-off. The flow of main at 00ad652 holds that balance
behind settings that are off, so main still builds release 1.0. The run
turns them on in a build folder of its own (commit b55b196 on a trial
branch, settings only) and starts at the clock tree stage on a placement
that the flow of main built from synthesis at 8 threads beside it. Two
earlier trials at the clock tree and global route stages decided the
settings. All three are at ``NUM_THREADS`` 8, detailed route and ECO at
``ROUTE_THREADS`` 12.

The settings of the run:

===================================  ============================================
Setting                              Run 17
===================================  ============================================
``clock_tree(balance)``              ``mean``
``clock_tree(gate_grouping)``        ``strip``
``clock_tree(gate_smallest)``        2
``clock_tree(gate_sizes)``           ``ICGx1``, ``ICGx2``, ``ICGx3`` (LVT)
``clock_tree(pad_threshold)``        16 ps
``clock_tree(pad_max)``              2
``routing(clock_balance)``           empty
===================================  ============================================

Trials at the clock tree stage
==============================

The first trial (strip grouping, clones sized, pads past 12 ps, balance again
on global-route wires over taps, branches and leaves) read at the end of its
clock tree balance::

    clock balance, before, placement wires: 6993 clock pins 275.7 to 359.8 ps at SS, skew 84.1 ps, mean 323.7 ps, 0 pads
    clock balance, after, placement wires: 6993 clock pins 301.3 to 339.5 ps at SS, skew 38.2 ps, mean 317.6 ps, 151 pads

The clock by leaf on its clock tree database (``flow/clock_leaf_report.tcl``
on placement estimates) showed two faults. Strip grouping still left 66
one-register clones: a group of up to six registers whose bounding box
exceeds ``clock_tree(gate_diameter)`` is cut in two however few registers
it holds, so groups of two and three registers left single ones. And a BUFx2 pad added
about 30 ps ahead of a one-register clone (its input from 284 ps to 315 ps
at SS), so a clone 12 to 15 ps early came out 15 ps late. The tap level also
ended after its first pass when every late tap was already at the largest
size, so early taps were never slowed.

The second trial cut no group for its diameter alone into parts of fewer than
two registers (``gate_smallest`` 2), padded only past 16 ps, and gave the tap
level its later passes::

    clock balance, before, placement wires: 6993 clock pins 281.1 to 358.7 ps at SS, skew 77.6 ps, mean 322.7 ps, 0 pads
    clock balance, after, placement wires: 6993 clock pins 301.0 to 334.4 ps at SS, skew 33.4 ps, mean 317.6 ps, 9 pads
    clock balance, after, placement wires: 6993 clock pins 300.9 to 334.4 ps at SS, skew 33.5 ps, mean 317.6 ps, 16 pads

The second line is the balance after the structure, the third the balance
again after the hold repair.

Global route and EST-0104
=========================

The first trial's global route stage stopped inside the balance, at its first
pad after the resizing passes::

    [ERROR EST-0104] inconsistent parasitics state
    Error: global_route.tcl, 29 EST-0104

The same error was reproduced on the global-route database of the rebuilt
release 1.0 flow: three leaf buffers resized by ``replace_cell`` after an
estimate from global routes, then an estimate from global routes again, and
the next ``insert_buffer`` or ``repair_design`` stopped with EST-0104, with
or without an incremental global route around the resizing. With an estimate
from placement ahead of the estimate from global routes, both ran through.
The estimate from global routes leaves the nets that the edits marked as
invalid, and only the estimate from placement clears them. The balance now
does so before each estimate on global-route wires (91b9119), and the second
trial's global route stage ran through its balance, pads, repairs and
antenna repair.

The balance on global-route wires did not pay. The second trial read::

    clock balance, before, global-routing wires: 6993 clock pins 303.6 to 337.2 ps at SS, skew 33.6 ps, mean 321.0 ps, 0 pads
    clock balance, after, global-routing wires: 6993 clock pins 303.0 to 343.1 ps at SS, skew 40.1 ps, mean 320.2 ps, 12 pads

The clock tree stage's balance already reads the same on global-route wires
as on its estimates (33.6 against 33.5 ps), while the balance there moves
each item by a whole size step against a 3 ps tolerance and spreads the
pins. Run 17 therefore balances at the clock tree stage only, and the
settings of the balance on global-route wires moved to the routing group
(``routing(clock_balance)``), so that they no longer redo the clock tree
stage.

Routed and signed off
=====================

Run 17 (the third trial) then ran the global route stage without a balance
there, detailed routing, the ECO round and the finish stage, and
``signoff run`` on revision A::

    clock balance, after, placement wires: 6993 clock pins 300.9 to 334.4 ps at SS, skew 33.5 ps, mean 317.6 ps, 16 pads
    detailed route violations: 0
    figures after round 1
      worst setup slack at the slow corner       9.7 ps
      worst hold slack at the fast corner        3.1 ps
      clock pins over 58 ps                      0
    SIGNOFF PASS int_issue: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

The lock check reads not applicable only because the run's checkout lay
outside the project's folder; the locked limits are unchanged on the branch.

The core clock by leaf (``make clock-leaf-report``) on the final extraction,
late arrivals over all 6,993 clock pins:

==================================  =======================  =======================
Figure                              Release 1.0 (run 15)     Run 17
==================================  =======================  =======================
skew at SS / TT / FF (ps)           75.6 / 54.6 / 43.3       41.1 / 31.3 / 30.7
mean arrival at SS (ps)             320.7                    311.2
skew at SS on placement estimates   74.1                     33.5
port registers' span at SS (ps)     68.3                     26.0
one-register clones                 67                       17
pad buffers                         0                        16
==================================  =======================  =======================

The remaining one-register clones come from the clock tree stage's split of
clones whose registers see too much slew, which the strip grouping does not
govern. Extraction still reads the pins 7.6 ps wider than the placement
estimates on the same database (41.1 against 33.5 ps), against 1.5 ps in
release 1.0, since the balance now closes what the estimates show and leaves
what they miss.

Sign-off and the project's own checks:

==================================  =======================  =======================
Figure                              Release 1.0 (run 15)     Run 17
==================================  =======================  =======================
verdict                             PASS                     PASS
setup SS / TT / FF (ps)             +10.6 / +262.6 / +310.7  +9.7 / +254.8 / +309.9
hold FF / TT / SS (ps)              +3.3 / +7.8 / +11.7      +3.1 / +8.8 / +14.3
clock latency (ps)                  297.5                    288.8
clock skew (ps)                     72.3                     40.0
port registers from the mean (ps)   35.1                     13.3
clock slew at TT (ps)               58.3                     47.4
clock power at TT (mW)              4.67                     5.05
power at TT (mW)                    35.7                     36.0
IR drop                             1.11%                    1.19%
placed cells, cell area (um2)       71,345, 8,855            71,074, 8,850
own port-clock window SS/TT/FF      63.0 / 46.6 / 37.4       25.3 / 18.4 / 18.7
scan shift, reset, SLVT share       pass, pass, 0%           pass, pass, 0%
==================================  =======================  =======================

The clock power rose by 8.1%, within the 10% allowed, mostly from leaf buffers
sized up to reach the mean (32 at BUFx16f) and clones at ICGx2 and ICGx3 (391
and 222 of 961). The 16 pad buffers take 30 uW at TT in OpenROAD's
``report_power`` on run 18's extraction with the default switching activity,
0.6% of the clock group's 5.44 mW in the same report (sign-off's 5.05 mW uses
the workload's activity). The latency fell by 8.7 ps.

Hold and delay cells by cause (``make hold-report``):

====================  ================================  ================================
Cells                 Release 1.0 (run 13 record)       Run 17
====================  ================================  ================================
hold buffers          924 input port, 383 register      722 input port, 341 register
scan link delay       892                               914
====================  ================================  ================================

The five worst setup paths at SS (``make worst-paths``). Launch is the late
arrival at the launching register's clock pin, capture the capture clock's
network delay with the early derate, and their difference the skew that
works against the path:

====  ======  ======  =======  ====  =============================================================
Rank  Slack   Launch  Capture  Skew  Path
====  ======  ======  =======  ====  =============================================================
1     +9.7    318.1   263.5    54.7  lane 0 ``x2_select_x2[11]`` to ``x2_result[58]``
2     +11.2   315.7   268.4    47.3  lane 2 ``x1_select_x1[12]`` to ``for_lane[0].x1_copy[45]``
3     +11.3   315.7   261.5    54.2  lane 2 ``x1_select_x1[12]`` to ``for_lane[0].x1_copy[48]``
4     +14.7   315.7   260.4    55.3  lane 2 ``x1_select_x1[12]`` to ``for_lane[2].x1_copy[45]``
5     +14.9   315.7   269.9    45.7  lane 2 ``x1_select_x1[12]`` to ``for_lane[0].x1_copy[56]``
====  ======  ======  =======  ====  =============================================================

In release 1.0 the same kind of lane bypass paths were the five worst, at
+10.6 to +13.1 ps, the worst launched at 350 ps and captured at 264 ps (86 ps
of skew, run 13 record). Its other four paths' skews were not recorded, and
release 1.0's database was not rebuilt to read them. The skew against the
worst path fell by 31 ps, but the slack did not follow: the data paths came
out slower, and the ECO round, which repairs to a 10 ps margin by sizing
alone, ended 0.9 ps short of release 1.0's figure. Why the data paths are
slower was not traced. The clock tree stage ended at +39.0 ps on placement
estimates (+15.3 ps in release 1.0), so its setup repair had less to do.

Run 17 meets every clock target of release 1.1: skew, port window, latency,
clock power and slew. It misses the setup bar of +10.6 ps at SS by 0.9 ps, so
it cannot be released as it stands.

Run 18: the ECO round's setup margin
====================================

The ECO round sizes cells on the setup paths up to its margin,
``eco(setup_margin)``, and run 17 showed the routed result about 0.3 ps
below that margin, as in release 1.0. Run 18 repeats run 17's ECO round and
finish stage on its detailed route with the margin at 20 ps (commit 4c4e628
of a trial branch, the settings that main took at d65d987)::

    figures before any round
      worst setup slack at the slow corner      -0.9 ps
      worst hold slack at the fast corner        0.8 ps
      worst clock pin slew at typical           50.2 ps at clk_gate_clone_923/CLK
    round 1
      cells added or changed                62
      nets routed again                     150 of 72192
      detailed route violations             0
    figures after round 1
      worst setup slack at the slow corner      20.7 ps
      worst hold slack at the fast corner        3.1 ps
    SIGNOFF PASS int_issue: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

===================================  =========================  =========================  =========================
Figure (sign-off)                    Release 1.0 (run 15)       Run 17                     Run 18
===================================  =========================  =========================  =========================
setup SS / TT / FF (ps)              +10.6 / +262.6 / +310.7    +9.7 / +254.8 / +309.9     +20.7 / +255.9 / +309.9
hold FF / TT / SS (ps)               +3.3 / +7.8 / +11.7        +3.1 / +8.8 / +14.3        +3.1 / +9.9 / +14.8
clock latency, skew (ps)             297.5, 72.3                288.8, 40.0                288.8, 40.0
port registers from the mean (ps)    35.1                       13.3                       13.3
clock slew at TT (ps)                58.3                       47.4                       47.4
clock power, power at TT (mW)        4.67, 35.7                 5.05, 36.0                 5.05, 36.0
placed cells, cell area (um2)        71,345, 8,855              71,074, 8,850              71,074, 8,850
===================================  =========================  =========================  =========================

The round only resized cells, so the clock, the cell count and the area are
run 17's. Setup at SS gains 11.0 ps and hold keeps its figures.

The five worst setup paths at SS after run 18's round, read as above:

====  ======  ======  =======  ====  ======================================================================
Rank  Slack   Launch  Capture  Skew  Path
====  ======  ======  =======  ====  ======================================================================
1     +20.7   319.2   260.4    58.8  lane 0 ``for_lane[2].x1_copy[41]`` to lane 2 ``for_lane[2].x1_copy[45]``
2     +21.0   315.3   260.0    55.3  lane 2 ``x2_select_x2[0]`` to ``for_lane[1].x2_copy[55]``
3     +21.3   318.1   263.5    54.7  lane 0 ``x2_select_x2[11]`` to ``x2_result[58]``
4     +21.8   315.3   271.0    44.3  lane 2 ``x2_select_x2[0]`` to ``for_lane[0].x2_copy[55]``
5     +22.3   315.3   268.9    46.4  lane 2 ``x2_select_x2[0]`` to ``for_lane[1].x2_copy[14]``
====  ======  ======  =======  ====  ======================================================================

Hold and delay cells by cause after run 18's round are run 17's: 722 hold
buffers behind input ports, 341 between registers and 914 delay cells on scan
links. The own checks on run 18's final database pass: scan shift on all
eight chains (2,694 cycles), four-state reset, SLVT share 0%, and the
port-clock window at 25.3, 18.4 and 18.7 ps at SS, TT and FF (clock slew 47.4
ps at TT). The clock by leaf reads 41.2, 31.3 and 30.7 ps of skew at SS, TT
and FF, mean 311.2 ps at SS.

Revision B on run 18
====================

Revision B was made again by ``make revision-b-eco`` on run 18's final
database, then signed off with its own configuration::

    eco_cells: 57 added, 0 moved, 57 in all against a limit of 300
    eco_frozen: PASS
    SIGNOFF PASS int_issue_eco: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults

=================================  =========================  =========================
Figure                             Revision A (run 18)        Revision B on run 18
=================================  =========================  =========================
setup at SS (ps)                   +20.7                      +11.8
hold FF / TT / SS (ps)             +3.1 / +9.9 / +14.8        +3.1 / +7.4 / +14.6
clock latency, skew (ps)           288.8, 40.0                288.8, 39.9
clock power, power at TT (mW)      5.05, 36.0                 5.03, 35.5
accept path at SS (ps)             +218.6                     +119.8
own port-clock window SS/TT/FF     25.3 / 18.4 / 18.7         25.2 / 18.4 / 18.7
=================================  =========================  =========================

Release 1.0's revision B read an accept path of +146.6 ps (run 14 record);
the 100 ps bound holds on both. The own checks on revision B pass: scan shift,
four-state reset, SLVT share and the port-clock window.

What was not run
================

Release 1.1 is not made. It needs ``make release`` from a clean checkout
of main with the build folder empty (220 minutes in run 15), which was not run
on d65d987. The runs here started at the clock tree stage on a placement of
main's flow, with the trial settings in their own branches, and were signed
off without ``--release``. The lock check of sign-off read not applicable in
these runs for the reason given above. Release 1.0's database was not rebuilt,
so its four other worst paths have no skew figure.
