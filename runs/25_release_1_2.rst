======================
Run 25: release 1.2
======================

Run 25 is ``make release RELEASE=1.2 NUM_THREADS=8 ROUTE_THREADS=12`` from a
fresh clone of main at commit 9aae99d, taken beside the project's checkout,
with ``build/`` a link to an empty folder. It ran once through, from 01:11 to
03:34 UTC on 23 December 2026. The clone stayed at 9aae99d; the checkout
gained records and documents only while it ran. Beside it ran reports and
checks of run 24 at 4 threads and drawing; nothing else routed or signed off.
Before the clone was taken, ``runs/signoff.csv`` was renewed with ``signoff
run --record`` from run 24's final databases, so that the release's
``record`` check compares with the flow that it builds.

Release 1.2 is main's flow without spare cells (f3b9071), with revision B's
route keeping every clock wire (85a75a1) and the ECO round's hold delay cells
(3916473). Its RTL, constraints and locked testbench are release 1.1's.

Verdicts
========

``signoff run signoff/int_issue.toml --release --out build/release/int_issue``::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  record       24 of 24 items passed, 0 s
    SIGNOFF PASS int_issue: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

``signoff run signoff/int_issue_eco.toml --release --out build/release/int_issue_eco``::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  frozen       5 of 5 items passed, 181 s
    PASS  record       25 of 25 items passed, 0 s
    SIGNOFF PASS int_issue_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

Both reports read ``"release": true``. The target ended with ``release 1.2:
no miss``. ``signoff/pending`` and ``tb/pending`` stay empty.

Against run 24 and release 1.1
==============================

Every checkpoint of both revisions was compared with run 24's by checksum.
All are equal but the placement stage's (``5_place.odb`` and its
``5_place.def``): the synthesized netlists of both revisions, the scan,
floorplan, power grid, global placement, clock tree, global route, detailed
route and ECO databases, the final databases, DEF and netlists. The SPEF
files differ only in their ``*DATE`` line, and the GDS files only in the
date fields of the library and structure headers (compared with those
fields left out, by a scratch comparison that is not committed).

The placement difference is one cell's orientation. The two DEF files
differ in one line: ``_107943_`` (AND2x2, at 68.094, 15.930 um, the same
place) stands ``FS`` in run 24 and ``S`` in run 25. The placement stage's
``optimize_mirroring`` mirrored 26,058 cells in run 24 and 26,059 in run 25
(HPWL 457,497.9 and 457,497.7 um); its choice for that cell went the other
way, and why was not traced. The clock tree stage's legalization puts
every cell back in its row's orientation, so
``6_cts.odb`` and every later checkpoint are equal. Read on run 24's
databases, ``5_place.odb`` holds 12,760 cells in ``S`` and 13,064 in ``FN``
(mirrored), and ``6_cts.odb`` and ``9_final.odb`` hold none: the placement
stage's mirroring (HPWL -1.1%) does not reach the clock tree or the routed
design. The README lists this as open.

``flow/compare_reports.py`` on the release reports and run 24's reads
every figure equal for both revisions (only the RTL simulation's wall time
differs). So the figures of release 1.2 are run 24's.

The figures, and every difference against release 1.1 with its cause, are
those of run 24 (`run 24 record <24_flow_without_spares.rst>`_):

=====================================  ==========================  ==========================
Figure (sign-off)                      Release 1.1 (run 19)        Release 1.2 (run 25)
=====================================  ==========================  ==========================
setup SS / TT / FF (ps)                +20.7 / +255.9 / +309.9     +20.9 / +254.8 / +309.0
hold FF / TT / SS (ps)                 +3.1 / +9.9 / +14.8         +0.9 / +8.8 / +14.7
shift setup SS, hold FF (ps)           +371.5, +3.1                +371.5, +0.9
clock latency, skew (ps)               288.8, 40.0                 288.8, 40.0
port registers from the mean (ps)      13.3                        13.4
clock slew at TT (ps)                  47.4                        47.4
clock power, power at TT (mW)          5.05, 36.0                  5.05, 36.0
IR drop                                1.19%                       1.19%
placed cells, cell area (um2)          71,074, 8,850               71,074, 8,850
wire length (um)                       586,222                     586,192
DRC markers                            0                           0
=====================================  ==========================  ==========================

Revision B:

=====================================  ==========================  ==========================
Figure (sign-off)                      Release 1.1 B (run 19)      Release 1.2 B (run 25)
=====================================  ==========================  ==========================
setup SS / TT / FF (ps)                +11.8 / +253.4 / +310.6     +12.9 / +254.7 / +309.9
hold FF / TT / SS (ps)                 +3.1 / +7.4 / +14.6         +1.8 / +8.7 / +17.2
clock latency, skew (ps)               288.8, 39.9                 288.8, 39.9
clock slew at TT (ps)                  47.9                        48.3
clock power, power at TT (mW)          5.03, 35.5                  5.03, 35.5
placed cells, cell area (um2)          71,109, 8,856               71,109, 8,856
ECO cells added, moved (sign-off)      35, 0                       35, 0
accept path at SS (ps)                 +119.8                      +115.2
clock nets with changed wires          6 of 1,310                  0 of 1,310
=====================================  ==========================  ==========================

Hold at FF falls from +3.1 to +0.9 ps on revision A and from +3.1 to +1.8 ps
on revision B, still met at every corner: the ECO round's delay cells and its
route, which no longer unroutes clock nets, change the round's cells and
wires, and its one round ends at +1.8 ps on its own extraction, short of its
3 ps margin (run 24 record). Setup at SS gains 0.2 ps on revision A and 1.1
ps on revision B; revision B's accept path loses 4.6 ps, since its cells take
sites clear of clock wires up to 4.5 um from their targets.

Own checks and reports
======================

=======================================  ============================  ============================
Check or report                          Revision A                    Revision B
=======================================  ============================  ============================
scan shift (``make check-scan-shift``)   8 chains, 2,694 cycles, pass  8 chains, 2,694 cycles, pass
four-state reset                         pass, 402 samples             pass, 402 samples
SLVT share                               0.00%                         0.00%
port-clock window SS / TT / FF (ps)      25.3 / 18.3 / 18.5            25.2 / 18.3 / 18.5
clock slew at TT (own check, ps)         47.4                          48.3
ECO cells (``make check-eco-cells``)     n/a                           65 added (30 fill), 0 moved
macros, supply and clock wires           n/a                           equal to revision A: 10
                                                                       macros, 53,949 supply shapes,
                                                                       1,310 clock nets and 63,246
                                                                       clock shapes
accept path at SS (ps)                   +218.6                        +115.2
=======================================  ============================  ============================

The clock by leaf, the five worst setup paths of each revision, the hold
and delay cells by cause and the clear free-site area were read on run 24's
databases, whose final netlists this build reproduces (run 24 record); the
release target does not run them.

Gates of release 1.2
====================

=============================================  ==============================  ======
Gate                                           Figure                          Met
=============================================  ==============================  ======
SIGNOFF PASS with ``--release``, A and B       29 and 30 passed                yes
setup at SS at least +10.6 ps                  +20.9 (A), +12.9 (B)            yes
hold at every corner, both modes               +0.9 (A), +1.8 (B) ps worst     yes
                                               (FF)
skew over all core clock pins at SS            41.1 (A), 41.0 (B) ps, bound    yes
                                               45
port-clock window within 53 ps, SS/TT/FF       25.3 / 18.3 / 18.5 (A),         yes
                                               25.2 / 18.3 / 18.5 (B)
clock latency at most 327.3 ps                 288.8 ps                        yes
clock power at most 5.14 mW                    5.05 mW (A), 5.03 mW (B)        yes
outline                                        300.510 x 66.780 um, as 1.1     yes
eight chains within 10%                        881 to 882 flip-flops           yes
revision B adds or moves at most 300 cells     65 with fill (35 by sign-off)   yes
revision B accept path at least 100 ps at SS   +115.2 ps                       yes
every clock net's wires equal in revision B    1,310 of 1,310                  yes
=============================================  ==============================  ======

Every gate holds, so release 1.2 goes out.

Stage times
===========

Wall time and peak resident memory of the largest process, from the
``times.txt`` tables that ``flow/measure.py`` writes:

==========================  ==========  ===============  =========  ========
Stage or run                Started     Run 19, minutes  Minutes    Peak GB
==========================  ==========  ===============  =========  ========
A synthesis                 01:11       1.3              1.5        0.8
A scan                      01:12       0.1              0.1        0.6
A floorplan                 01:13       0.0              0.0        0.2
A power grid                01:13       0.5              0.6        0.7
A global placement          01:13       7.5              8.6        1.0
A placement                 01:22       2.1              2.3        1.6
A clock tree                01:24       17.5             17.7       2.0
A global route              01:42       2.7              2.6        2.6
A detailed route            01:44       26.5             25.9       25.5
A ECO round                 02:10       21.3             19.6       27.9
A finish                    02:30       3.4              3.1        4.7
A GDS                       02:33       0.2              0.2        0.9
B ECO                       02:33       11.5             11.2       25.5
B finish                    02:44       3.7              3.0        4.7
B GDS                       02:47       0.2              0.2        0.9
B synthesis                 02:48       1.8              1.3        0.8
sign-off A, --release       02:49       14.4             11.5       7.6
sign-off B, --release       03:00       12.5             12.3       9.5
own checks, ECO checks,     03:13       21               21         not read
accept path, hand-off
==========================  ==========  ===============  =========  ========

The whole target took 143 minutes against run 19's 148.

Hand-off
========

Each revision's folder (``build/int_issue/handoff/`` and
``build/int_issue_b/handoff/``, not committed) holds twelve files: the routed
database, GDS, LEF, Liberty of mode ``func`` at SS, TT and FF, netlist, SPEF,
the SDC of modes ``func`` and ``shift``, and the ``--release`` run's
``report.json`` with its verdict line. ``runs/handoff_revision_a.csv`` and
``runs/handoff_revision_b.csv`` list them with size and SHA-256, written by
``make manifest`` inside ``make release`` from a clean tree at 9aae99d (their
header reads ``run release 1.2`` and ``tree clean``), and were copied from the
clone into the checkout. ``make compare-views`` reads SAME: 1,342 LEF pins
and, at each corner, 1,374 Liberty pins and 2,094 arcs, with no difference
between the revisions.

The README's picture, ``runs/routed.png``, is revision A of this build,
drawn by ``flow/image.py build/int_issue/9_final.def runs/routed.png routed
width=1200``; the build does not run the script.

.. figure:: routed.png
   :alt: routed layout of release 1.2, revision A

   Release 1.2, revision A, routed.
