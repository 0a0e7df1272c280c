======================
Run 27: release 1.3
======================

Run 27 is ``make release RELEASE=1.3 NUM_THREADS=8 ROUTE_THREADS=12`` in a
fresh clone of main at commit 7ca44bd, taken beside the project's checkout,
with ``build/`` a link to run 26's build folder. It ran once through, from
20:25 to 21:27 UTC on 23 December 2026. Every flow stage of both revisions
was up to date by its content stamp (7ca44bd changes no stage input against
95dd2e0 for revision A and de603af for revision B), so the target built
nothing but the two GDS files, whose rule follows the dates of
``flow/gds.py`` in the clone, and then ran every sign-off run, own check,
ECO check and hand-off step. The databases signed off are therefore run
26's (run 26 record), built from an empty folder. The release was not built
again from an empty folder: a first ``make release`` from an empty folder at
95dd2e0 (run 26) stood outside the checkout's parent, so its sign-off had no
locked limits to compare and was not a release run, and revision B's ECO
was then changed (de603af).

Verdicts
========

``signoff run signoff/int_issue.toml --release --out build/release/int_issue``::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  record       24 of 24 items passed, 0 s
    SIGNOFF PASS int_issue: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

``signoff run signoff/int_issue_eco.toml --release --out build/release/int_issue_eco``::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  frozen       5 of 5 items passed, 231 s
    PASS  record       25 of 25 items passed, 0 s
    SIGNOFF PASS int_issue_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

Both reports read ``"release": true``. The target ended with ``release 1.3:
no miss``; it fails on a sign-off verdict, an own check, an ECO check or a
hand-off step, and not on the accept path figure or clock power, which the
gates below judge. ``signoff/pending`` and ``tb/pending`` stay empty.

Figures
=======

Every figure of both reports equals that of run 26's ``--record`` run of
the same configuration, but the RTL simulation's wall time (run 26 record,
which gives each difference from release 1.2 and its cause):

=====================================  ==========================  ==========================
Figure (sign-off)                      Revision A                  Revision B
=====================================  ==========================  ==========================
setup SS / TT / FF (ps)                +9.3 / +188.5 / +264.6      +5.2 / +187.0 / +264.0
hold FF / TT / SS (ps)                 +3.4 / +8.8 / +15.9         +3.3 / +7.4 / +13.7
shift setup SS, hold FF (ps)           +341.2, +3.4                +341.2, +3.3
clock latency, skew (ps)               289.6, 37.3                 289.6, 37.2
port registers from the mean (ps)      16.0                        16.1
clock slew at TT (ps)                  48.1                        48.1
clock power, power at TT (mW)          5.17, 35.9                  5.15, 35.4
IR drop                                1.32%                       1.31%
synthesized, placed cells              63,247, 71,705              63,233, 71,747
cell area (um2)                        8,881                       8,887
wire length (um)                       576,063                     576,654
ECO cells added, moved (sign-off)      n/a                         42, 0
DRC markers                            0                           0
=====================================  ==========================  ==========================

Own checks and reports
======================

=======================================  ============================  ============================
Check or report                          Revision A                    Revision B
=======================================  ============================  ============================
scan shift (``make check-scan-shift``)   8 chains, 2,682 cycles, pass  8 chains, 2,682 cycles, pass
four-state reset                         pass, 402 samples             pass, 402 samples
SLVT share                               0.00%                         0.00%
port-clock window SS / TT / FF (ps)      23.9 / 24.0 / 26.8            23.9 / 24.0 / 26.8
ECO cells (``make check-eco-cells``)     n/a                           87 added (45 fill), 0 moved
macros, supply and clock wires           n/a                           equal to revision A: 10
                                                                       macros, 51,918 supply shapes,
                                                                       1,330 clock nets and 62,601
                                                                       clock shapes
accept path at SS (ps)                   +169.8                        +62.7
=======================================  ============================  ============================

Revision B's accept path falls from +115.2 ps in release 1.2 to +62.7 ps,
below the 100 ps bar that the review set for revision B in release 1.2 (the
specification asks 100 ps of revision A only). Its worst path::

     6   16.3  161.6  134.5  445.3 v u_reorder_buffer.rob_head[4]$_SDFFE_PP0P_/QN (SDFHx1_ASAP7_75t_L)
     3    6.8   33.9   76.4  521.6 v u_rob_head_buffer_4/Y (BUFx4_ASAP7_75t_L)
     1    3.7   30.3   57.7  579.4 ^ u_rob_differs_1_4/Y (XOR2x2_ASAP7_75t_L)
     1    4.3   31.1   33.5  612.9 ^ u_rob_differs_1_high/Y (OR3x2_ASAP7_75t_L)
     1    0.9   30.5   21.4  634.3 v u_head_holds_oldest_1/Y (NOR3x2_ASAP7_75t_L)
     1    1.5   19.2   45.2  679.5 v u_head_holds_oldest/Y (OR3x2_ASAP7_75t_L)
     2    1.8   18.5   33.8  713.4 v u_head_accept_entries_0/Y (AO21x2_ASAP7_75t_L)
     ...
               151.4   49.7 1142.9 v clk_gate_clone_340/ENA (ICGx1_ASAP7_75t_L)
                      -62.3 1205.6   library setup time
                              62.7   slack (MET)

``rob_head[4]``'s output carries 15.8 fF in revision A already (fanout 5;
16.3 fF with the buffer in revision B), so the buffer that keeps the
compares off it (de603af) starts from a 162 ps slew.
The five-entry compare's path to the same enable reads +154.9 ps. The clock
by leaf, the five worst paths and the hold report by cause were not run on
this build, except ``make worst-paths`` on revision A (run 26 record).

Gates of release 1.3
====================

=============================================  ==============================  ======
Gate                                           Figure                          Met
=============================================  ==============================  ======
SIGNOFF PASS with ``--release``, A and B       29 and 30 passed          yes
setup and hold at every corner, both modes     +5.2 ps setup (B, SS), +3.3     yes
                                               ps hold (B, FF) worst
port-clock window within 53 ps, SS/TT/FF       23.9 / 24.0 / 26.8 (A),              yes
                                               23.9 / 24.0 / 26.8 (B)
clock latency at most 327.3 ps                 289.6 ps                        yes
clock power at most 5.14 mW                    5.17 mW (A), 5.15 mW (B)        no
outline 4.5 to 1, 48% at the floorplan         297.054 x 66.012 um             yes
eight chains within 10%                        877 to 878 flip-flops           yes
revision B adds or moves at most 300 cells     87 with fill (42 by sign-off)   yes
revision B accept path at least 100 ps at SS   +62.7 ps                        no
every clock net's wires equal in revision B    1,330 of 1,330                      yes
=============================================  ==============================  ======

The clock power bound is the release 1.1 review's, not the specification's
(*Design review*, row 27); its miss is listed as open in the README, and
the release goes out with it stated.

Stage times
===========

======================================  ==========  =========  ========
Step                                    Started     Minutes    Peak GB
======================================  ==========  =========  ========
A and B GDS                             20:26       0.4        0.9
sign-off A, ``--release``               20:26       14.8       7.5
sign-off B, ``--release``               20:41       18.2       9.6
own checks, ECO checks, accept path,    20:59       28         not read
hand-off
======================================  ==========  =========  ========

Hand-off
========

Each revision's folder (``build/int_issue/handoff/`` and
``build/int_issue_b/handoff/``) holds the routed database, GDS, LEF, the
Liberty views of mode ``func`` at SS, TT and FF, the netlist, SPEF, the SDC
of modes ``func`` and ``shift``, and the ``--release`` report with its
verdict line. ``runs/handoff_revision_a.csv`` and
``runs/handoff_revision_b.csv`` list them with size and SHA-256, written by
``make manifest`` inside ``make release`` from a clean tree at 7ca44bd (their
header reads ``run release 1.3`` and ``tree clean``), and were copied from the
clone into the checkout. ``make compare-views`` reads SAME: 1,342 LEF pins
and, at each corner, 1,374 Liberty pins and 2,094 arcs, with no difference
between the revisions.

The README's picture, ``runs/routed.png``, is revision A of this build,
drawn by ``flow/image.py build/int_issue/9_final.def runs/routed.png routed
width=1200``; the build does not run the script.

.. figure:: routed.png
   :alt: routed layout of release 1.3, revision A

   Release 1.3, revision A (run 26's final database, signed off by run 27).
