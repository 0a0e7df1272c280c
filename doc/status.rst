================
int_issue status
================

Release 1.3 of int_issue was made by ``make release`` at commit 7ca44bd
(run 27) on the build folder of run 26, which laid out revision A from
synthesis on the RTL and constraints of 95dd2e0 and revision B by the ECO of
de603af; no stage's inputs differ between those commits and 7ca44bd, so the
release target built nothing but the GDS again. The commit that adds the
run 27 record records it. Release 1.2 was made at 9aae99d (run 25) and is recorded by
commit f318dcc, tagged ``v1.2``. Release 1.1 was made at 5498228 (run 19)
and is recorded by commit 0ca743e, tagged ``v1.1``. Release 1.0 is recorded
by commit aaf92c7, built at d855407 in run 15, and no tag marks it.

Release 1.3
===========

Release 1.3 mends three faults of release 1.2: a lane operation sets its
reorder entry's done and fault bits at the end of X2 (it was one cycle
late), every RTL assertion is disabled while ``scan_en`` is high, and the
macros' setup checks carry the specification's 10% derate (55 ps). Revision
A was laid out again from its RTL, and revision B's ECO hangs its reorder
head compares on a buffer beside each register. ``signoff run --release``
reads SIGNOFF PASS on both configurations with the lock and record checks,
and nothing pending:

==============================  ===========
Configuration                   Checks
==============================  ===========
``signoff/int_issue.toml``      29 passed
``signoff/int_issue_eco.toml``  30 passed
==============================  ===========

Revision A reads setup +9.3 ps at SS and hold +3.4 ps at FF, clock skew 37.3
ps, latency 289.6 ps and clock power 5.17 mW, and the own port-clock check
passes at every corner (23.9 ps at SS). Revision B reads setup +5.2 ps
at SS and hold +3.3 ps at FF with 42 cells (87 with fill) and an accept path
of +62.7 ps, below the review's 100 ps bar for it, and every clock net's
wires equal revision A's. Setup at SS
falls from +20.9 ps, since the new path from the X2 branch compare to the
reorder fault bits is the worst path; clock power is 0.03 mW over the 5.14
mW bound (README, open). The run 26 record explains each difference from
release 1.2.

Items at release 1.3
====================

The open items, with their figures and causes, are listed in the README. The
rest stand as follows at release 1.3. Run 26 built the databases and run 27
signed them off with ``--release``; a figure that only run 26 measured holds
for the release, whose databases are run 26's.

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - Item
     - State at release 1.3
   * - specification, interface, review table, integration notes
     - written (``doc/``). The review table holds rows 1 to 47; the
       integration notes give revision B as released (run 27).
   * - RTL, every unit at full size, ``QUEUE_DEPTH`` 16
     - frozen at 95dd2e0, 63,247 cells synthesized, 7,023 flip-flops;
       passes the testbench on both revisions (run 27)
   * - reference model and testbench, twelve runs
     - pass on both revisions, with 100% of lines (624 of 624) and branches
       (178 of 178) (run 27 sign-off). The workload run checks a lane
       operation and a mispredicted lane branch on ``rt_`` seven cycles after
       ``rn_``, and the core reset run two rounds of mode ``shift`` with the
       assertions on; both fail on release 1.2's RTL.
   * - mutants
     - 96.7% caught (29 of 30), 95% of control mutants (19 of 20) (run 27
       sign-off). The two survivors change no output (*Design review*,
       *Faults found since*, rows 18 and 19).
   * - constraints, modes ``func`` and ``shift``
     - written, with the macros' setup checks derated by 10% and their hold
       checks not. The sdc, constrained and exceptions checks pass on the
       routed design, with each of the 14 exceptions matching a path and
       giving its reason (run 27). ``--early`` passes on the placed database
       in CI.
   * - flow through placement, scan and clock gates in
     - runs in CI (``.ci/run``, 10 steps; clean-clone trial at the recording
       commit, 10 passed)
   * - accept path slack of at least 100 ps
     - met in revision A: +169.8 ps at SS on extracted wires. Revision B reads
       +62.7 ps, below the 100 ps bar that the review set for it in release
       1.2 (README, open) (run 27, ``make revision-b-accept``).
   * - reorder control beside the ready check
     - met: the control's median lies 5.1 um from the head register's in x
       (``make check-floorplan`` on run 26's placement; limit 20 um)
   * - outline
     - 297.054 x 66.012 um, 4.5 to 1, sized for 48% utilization of the
       synthesized netlist (release 1.2: 300.510 x 66.780 um); the locked
       bound on the die area (20,068.1 um2) holds (run 26)
   * - clock tree
     - the designed structure, built by ``flow/clock_structure.tcl`` and
       balanced to the mean by ``flow/clock_balance.tcl``: latency 289.6 ps
       at SS, skew 37.3 ps, port registers 16.0 ps from the mean, clock slew
       48.1 ps at TT, 928 clones and 37 pads (run 27). The picture in
       *int_issue flow*, *Clock tree*, is this tree (run 26).
   * - scan
     - 8 chains of 877 to 878 flip-flops, cut again by clock leaf after the
       tree; shift simulation of
       the final netlist passes on both revisions, 2,682 cycles (run 27).
   * - routing
     - global route without overflow, detailed route, ECO round and revision
       B's route with 0 violations (run 26); sign-off's routing check and
       deck pass (run 27)
   * - sign-off of revision A, both modes
     - SIGNOFF PASS with ``--release`` (run 27). The figures are recorded in
       ``runs/signoff.csv`` (run 26, equal).
   * - ECO stage after routing
     - one repair round on the stage's own extraction. On run 26 the round
       started from -1.3 ps of setup and -0.4 ps of hold, put delay cells in
       front of 17 endpoints, changed 50 cells, routed 140 nets again and 147
       with wires cut inside a pin with 0 violations, and ended at +9.3 ps of
       setup, short of its 20 ps margin, and +3.0 ps of hold, where sign-off
       reads +9.3 and +3.4 ps.
   * - own checks (scan shift, four-state reset, SLVT share, port clocks)
     - pass on both revisions (run 27): port-clock window 23.9 / 24.0 / 26.8 ps
       at SS, TT and FF on revision A.
   * - hand-off views
     - ``make release`` built both revisions' hand-off into
       ``build/int_issue/handoff/`` and ``build/int_issue_b/handoff/`` (not
       committed): routed database, GDS, LEF, Liberty of mode ``func`` at
       SS, TT and FF, netlist, SPEF, the SDC of modes ``func`` and ``shift``,
       and the ``--release`` sign-off report with its verdict line. The
       manifests ``runs/handoff_revision_a.csv`` and
       ``runs/handoff_revision_b.csv`` were written from a clean tree at
       7ca44bd, and ``make compare-views`` reads SAME (run 27).
   * - change order (revision B)
     - ``make revision-b-eco`` on revision A's final database (run 26): 42
       logic cells (the change order's 35 and a BUFx4 beside each of the
       seven reorder head registers) and 45 fill and decap cells added, 60
       fill cells removed, none moved, on free sites clear of clock wires,
       81 nets routed again and 90 with wires cut inside a pin, equivalent
       to the revision B RTL, macros, supply wires and all clock nets' wires
       equal to revision A's (``make check-eco-cells``: 10 macros, 51,918 supply shapes, 1,330 clock nets and 62,601 clock shapes, run 27). SIGNOFF PASS with
       ``--release`` in both modes, own checks as revision A.
   * - release 1.3
     - made by ``make release`` at 7ca44bd (run 27) on run 26's build
       folder, with SIGNOFF PASS with ``--release`` on both configurations.
   * - release 1.2
     - made by ``make release`` at 9aae99d (run 25) and tagged ``v1.2``
       (history below).
   * - release 1.1
     - made by ``make release`` at 5498228 (run 19) and recorded by commit
       0ca743e, tagged ``v1.1`` (history below).
   * - release 1.0
     - made by ``make release`` at d855407 (run 15) and recorded by commit
       aaf92c7, with SIGNOFF PASS with ``--release`` on both configurations;
       its own port-clock window at SS (63.0 ps) missed, and was closed in
       release 1.1 (history below).

The sections below give the state of earlier releases as it was when each
was made. They are kept as history, and their figures are not release 1.3's.

History: release 1.2
====================

Release 1.2 is main's flow without spare cells: the spare stage, the tap
buffers and the metal-only flow left main (f3b9071). Revision B's route keeps
every clock wire (85a75a1), and the ECO round puts a delay cell in front of
each extracted hold endpoint under its margin (3916473). RTL, constraints and
the locked testbench are release 1.1's. ``signoff run --release`` reads
SIGNOFF PASS on both configurations with the lock and record checks, and
nothing pending:

==============================  ===========
Configuration                   Checks
==============================  ===========
``signoff/int_issue.toml``      29 passed
``signoff/int_issue_eco.toml``  30 passed
==============================  ===========

Revision A reads setup +20.9 ps at SS and hold +0.9 ps at FF, clock skew 40.0
ps, latency 288.8 ps and clock power 5.05 mW, and the own port-clock check
passes at every corner (25.3 ps at SS). Revision B reads setup +12.9 ps at SS
and hold +1.8 ps at FF with 35 cells (65 with fill) and an accept path of
+115.2 ps, and every clock net's wires equal revision A's. Run 25 reproduces
run 24 figure for figure, with equal final netlists; the run 24 record
explains each difference from release 1.1. Hold at FF is met with less
room than in release 1.1 (+0.9 against +3.1 ps): the ECO round's single
round ends at +1.8 ps on its own extraction, short of its 3 ps margin.

History: release 1.1
====================

Release 1.1 builds the core clock balanced to the mean of every clock pin at
the clock tree stage, with each gate's registers grouped over the whole strip,
clones sized from ICGx1 to ICGx3, and the ECO round's setup repair to a 20 ps
margin (flow of d65d987). ``signoff run --release`` reads SIGNOFF PASS on both
configurations with the lock and record checks, and nothing pending:

==============================  ===========
Configuration                   Checks
==============================  ===========
``signoff/int_issue.toml``      29 passed
``signoff/int_issue_eco.toml``  30 passed
==============================  ===========

Revision A reads setup +20.7 ps at SS and hold +3.1 ps at FF, clock skew 40.0
ps, latency 288.8 ps and clock power 5.05 mW, and the own port-clock check
passes at every corner (25.3 ps at SS). Revision B reads setup +11.8 ps at SS
and hold +3.1 ps at FF with 35 cells (57 with fill) and an accept path of
+119.8 ps. Run 19 reproduces runs 17 and 18 figure for figure, with equal
final netlists. Commit 0ca743e differs from 5498228 only in records and
documents and in ``flow/image.py``, which gained a width option for the
README's picture and which the build does not run.

History: release 1.0
====================

``make release`` was run from a fresh clone of main at commit d855407 with the
build folder empty (run 15). It built revision A from synthesis and revision B
by its ECO on revision A's final database, and ``signoff run --release`` reads
SIGNOFF PASS on both configurations, with nothing pending:

==============================  ===========
Configuration                   Checks
==============================  ===========
``signoff/int_issue.toml``      29 passed
``signoff/int_issue_eco.toml``  30 passed
==============================  ===========

Commit aaf92c7 records run 15. It differs from the build's commit d855407 only
in records and documents: the run 15 record, its table script
``flow/compare_reports.py`` (which the build does not run), the manifests, the
README and the checks' notes. Run 15 reproduces runs 13 and 14 figure for
figure, with netlists, SPEF and GDS equal but for time stamps, so the figures
of release 1.0 are run 15's and equal those of runs 13 and 14.

Release 1.0, revision A
-----------------------

Revision A reads setup +10.6 ps at SS and hold +3.3 ps at FF, with 71,345
cells, 35.7 mW, 1.11% IR drop, and a clock latency of 297.5 ps and skew of
72.3 ps at SS. The reorder banks stand east of the front queue, with the
reorder control held beside the head register. Every signal port has a buffer
at its pin. The core clock is the designed structure of *int_issue
specification*, *Clock tree* (trunk, eight taps, branches, leaves, and the
clock gates cloned into the leaves), and ``scan_en`` is a designed
distribution of its own.

Release 1.0, revision B
-----------------------

Revision B is an ECO on revision A's final database. It adds 35 logic cells in
free sites, moves or resizes no cell and routes 74 nets again with 0
violations. The routed netlist is proved equivalent to the resynthesized
revision B RTL. Its accept path reads +146.6 ps at SS against +215.2 ps in
revision A, and it reads setup +10.6 ps at SS and hold +3.3 ps at FF.

