======================
Run 15: release 1.0
======================

Run 15 is ``make release`` from a fresh clone of main at commit d855407, with
``build/`` a link to an empty folder, at ``NUM_THREADS`` 8 and
``ROUTE_THREADS`` 12. It ran once through, from 05:40 to 09:21 UTC on
21 December 2026, with nothing else beside it that routed, signed off or
needed more than 12 GB; make was not started again. The checkout stayed at
d855407 until the build ended.

The target built revision A through every stage from synthesis, revision B by
``make revision-b-eco`` on revision A's final database, ran ``signoff run
--release`` on both configurations, the own checks on both revisions, the ECO
checks and the accept path, then the hand-off of both revisions with the
release runs' reports, their manifests and the view comparison.

Verdicts
========

``signoff run signoff/int_issue.toml --release --out build/release/int_issue``::

    SIGNOFF PASS int_issue: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

``signoff run signoff/int_issue_eco.toml --release --out build/release/int_issue_eco``::

    SIGNOFF PASS int_issue_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

Both reports read ``"release": true`` with no check left out. The ``record``
check, not applicable in runs 13 and 14 before ``runs/signoff.csv`` held
their figures, passes in both: every recorded figure lies within its 2%. No
figure moved, so ``runs/signoff.csv`` is not renewed. No ``--release`` bar
failed where the plain runs passed, and ``signoff/pending`` stays empty.

Against runs 13 and 14
======================

The build reproduces runs 13 and 14, although run 13 restarted at the clock
tree stage on run 10's placement: the stage reports of placement, clock tree,
global route, detailed route and finish equal run 13's, the final netlists are
equal, the SPEF files equal but for their date line, and the GDS files equal
but for the time stamps of their library and structure records (compared
record by record with those fields cleared). Revision B's list of added and
moved cells equals run 14's.

Revision A, run 13's recorded sign-off against the release run (table written
by ``flow/compare_reports.py``):

================================  ==================  ========  ==========
figure                            run 13              run 15    difference
================================  ==================  ========  ==========
verdict                           PASS                PASS      equal
setup SS, ps                      10.6                10.6      equal
setup TT, ps                      262.6               262.6     equal
setup FF, ps                      310.7               310.7     equal
hold SS, ps                       11.7                11.7      equal
hold TT, ps                       7.83                7.83      equal
hold FF, ps                       3.32                3.32      equal
shift setup SS, ps                371.2               371.2     equal
shift hold FF, ps                 3.32                3.32      equal
cells                             71,345              71,345    equal
cell area, um2                    8855.1              8855.1    equal
utilization, %                    52.3                52.3      equal
power, mW                         35.7                35.7      equal
clock power, mW                   4.67                4.67      equal
IR drop, %                        1.11                1.11      equal
clock latency, ps                 297.5               297.5     equal
clock skew, ps                    72.3                72.3      equal
port registers from the mean, ps  35.1                35.1      equal
clock slew, ps                    58.3                58.3      equal
wire length, um                   586056.2            586056.2  equal
vias                              828,987             828,987   equal
DRC markers                       0                   0         equal
bench cycles                      8,149               8,149     equal
line coverage, %                  100.0               100.0     equal
mutants caught, %                 96.7                96.7      equal
control mutants caught, %         95.0                95.0      equal
rtl_simulation_s                  0.9059999999999999  1.017     differs
================================  ==================  ========  ==========

Revision B, run 14's recorded sign-off against the release run:

================================  ========  ==================  ==========
figure                            run 14    run 15              difference
================================  ========  ==================  ==========
verdict                           PASS      PASS                equal
setup SS, ps                      10.6      10.6                equal
setup TT, ps                      264.1     264.1               equal
setup FF, ps                      310.5     310.5               equal
hold SS, ps                       13.5      13.5                equal
hold TT, ps                       9.44      9.44                equal
hold FF, ps                       3.25      3.25                equal
shift setup SS, ps                371.2     371.2               equal
shift hold FF, ps                 3.25      3.25                equal
cells                             71,380    71,380              equal
cell area, um2                    8860.7    8860.7              equal
utilization, %                    52.3      52.3                equal
power, mW                         35.2      35.2                equal
clock power, mW                   4.66      4.66                equal
IR drop, %                        1.11      1.11                equal
clock latency, ps                 297.5     297.5               equal
clock skew, ps                    72.2      72.2                equal
port registers from the mean, ps  35.1      35.1                equal
clock slew, ps                    58.3      58.3                equal
wire length, um                   586555.4  586555.4            equal
vias                              829,826   829,826             equal
DRC markers                       0         0                   equal
ECO cells added                   35.0      35.0                equal
ECO cells moved                   0         0                   equal
bench cycles                      8,693     8,693               equal
line coverage, %                  100.0     100.0               equal
mutants caught, %                 96.7      96.7                equal
control mutants caught, %         85.0      85.0                equal
rtl_simulation_s                  0.964     0.9390000000000001  differs
================================  ========  ==================  ==========

The RTL simulation time is the bench's wall time, the only figure that
differs.

===============================  ======================  ======================
Figure                           Revision A              Revision B
===============================  ======================  ======================
accept path slack at SS          +215.2 ps               +146.6 ps (five-entry
                                                         compare), +153.2 ps
                                                         (head-holds-oldest)
ECO                              n/a                     35 logic cells added
                                                         (61 with 26 fill), 0
                                                         moved, 74 nets routed
                                                         again and 126 with
                                                         wires cut inside a pin,
                                                         0 violations
bench                            8,149 cycles; 3.0       8,693 cycles; 3.0
                                 lane, 3.0 retired and   lane, 3.0 retired and
                                 2.0 issued a cycle      2.0 issued a cycle
coverage, mutants                100% lines and          100% lines and
                                 branches; 96.7%, 95%    branches; 96.7%, 85%
                                 of control              of control
===============================  ======================  ======================

All as in runs 13 and 14.

Own checks
==========

=====================  ===============================  ===============================
Check                  Revision A                       Revision B
=====================  ===============================  ===============================
scan shift             PASS: 8 chains shift 2694        PASS: 8 chains shift 2694
                       cycles                           cycles
four-state reset       PASS: control outputs known in   PASS: as revision A
                       402 samples
SLVT share             PASS: 0.00%, limit 25%           PASS: 0.00%, limit 25%
port-clock window      FAIL at SS: 63.0 ps, limit       FAIL at SS: 63.0 ps; TT 46.6,
                       53.0; TT 46.6 and FF 37.4 pass   FF 37.4 pass
ECO cells              n/a                              PASS: 61 added (35 logic),
                                                        0 moved, limit 300
macros, supply wires   n/a                              PASS: 10 macros and 53,949
                                                        supply shapes equal
=====================  ===============================  ===============================

``build/release/misses.txt`` lists the two port-clock misses, and the target
ended with exit status 2 after the hand-off, as it is written to do. The
port-clock window stays open; the README gives its figure and cause.

Stage times
===========

Wall time and peak resident memory of the largest process, from the
``times.txt`` tables that ``flow/measure.py`` writes:

==========================  ==========  =========  ========
Stage or run                Started     Minutes    Peak GB
==========================  ==========  =========  ========
A synthesis                 05:40       2.1        0.8
A scan                      05:43       0.2        0.6
A floorplan                 05:43       0.0        0.2
A power grid                05:43       0.7        0.7
A global placement          05:43       10.3       1.0
A placement                 05:54       2.8        1.6
A clock tree                05:57       13.7       2.0
A global route              06:10       4.6        2.6
A detailed route            06:15       38.3       25.3
A ECO round                 06:53       35.1       27.7
A finish                    07:28       5.9        4.7
A GDS                       07:34       0.3        0.9
B ECO                       07:34       19.2       25.7
B finish                    07:54       6.0        4.7
B GDS                       08:00       0.3        0.9
B synthesis                 08:00       2.4        0.8
sign-off A, --release       08:02       19.5       7.3
sign-off B, --release       08:22       19.6       8.5
own checks, ECO checks,     08:42       38.5       not read
accept path, hand-off
==========================  ==========  =========  ========

The whole target took 220 minutes (3 h 40 min) of wall time. The detailed
route and the two ECO routes are the only steps over 9 GB; the sign-off runs
peak at 7.3 and 8.5 GB.

Hand-off
========

Each revision's folder (``build/int_issue/handoff/`` and
``build/int_issue_b/handoff/``, not committed) holds twelve files: the routed
database, GDS, LEF, Liberty of mode ``func`` at SS, TT and FF, netlist, SPEF,
the SDC of modes ``func`` and ``shift``, and the ``--release`` run's
``report.json`` with its verdict line. ``runs/handoff_revision_a.csv`` and
``runs/handoff_revision_b.csv`` list them with size and SHA-256, written by
``make manifest`` inside ``make release`` from a clean tree at d855407
(their header reads ``tree clean``). ``make compare-views`` reads SAME: 1,342
LEF pins and, at each corner, 1,374 Liberty pins and 2,094 arcs, with no
difference between the revisions.

``make manifest-bad`` was run on run 13's folder with the rules of d855407
before the build: with the TT Liberty view, the routed database and the
sign-off report removed and the ``func`` SDC emptied, the script named all
four and wrote no file.
