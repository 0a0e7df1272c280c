================
int_issue status
================

Release 1.2 of int_issue was made by ``make release`` from a fresh clone of
main at commit 9aae99d (run 25) and is recorded by commit f318dcc, tagged
``v1.2``. Release 1.1 was made at 5498228 (run 19) and
is recorded by commit 0ca743e, tagged ``v1.1``. Release 1.0 is recorded by
commit aaf92c7, built at d855407 in run 15, and no tag marks it.

Release 1.2
===========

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

Items at release 1.2
====================

The open items, with their figures and causes, are listed in the README. The
rest stand as follows at release 1.2. Run 25 is the release build. Run 24 is
the same flow, from synthesis in an empty folder, and its final databases
equal run 25's byte for byte, so a figure that only run 24 measured holds for
the release (run 25 record). An item last measured by an earlier run says so.

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - Item
     - State at release 1.2
   * - specification, interface, review table, integration notes
     - written (``doc/``). The review table holds rows 1 to 47; the
       integration notes give revision B as released (run 25).
   * - RTL, every unit at full size, ``QUEUE_DEPTH`` 16
     - frozen at 29a1fe8 (no RTL change since), 65,273 cells synthesized,
       7,050 flip-flops; passes the testbench on both revisions (run 25)
   * - reference model and testbench, twelve runs
     - pass on both revisions, with 100% of lines (628 of 628) and branches
       (178 of 178) (run 25 sign-off)
   * - mutants
     - 96.7% caught (29 of 30), 95% of control mutants (19 of 20) (run 25
       sign-off). The two survivors change no output (*Design review*,
       *Faults found since*, rows 18 and 19).
   * - constraints, modes ``func`` and ``shift``
     - written. The sdc, constrained and exceptions checks pass on the routed
       design, with each of the 14 exceptions matching a path and giving its
       reason (run 25). ``--early`` passes on the placed database in CI and on
       run 24's (``make early``).
   * - flow through placement, scan and clock gates in
     - runs in CI (clean clone of f318dcc, 10 passed)
   * - accept path slack of at least 100 ps
     - met: +218.6 ps in revision A and +115.2 ps in revision B at SS on
       extracted wires (run 25, ``make revision-b-accept``). Revision B's
       worst accept path runs through the oldest-operation compare; through
       the five-entry compare it reads +148.2 ps.
   * - reorder control beside the ready check
     - met. The reorder banks stand east of the front queue, and the control
       is held during global placement at a point derived from the macros,
       9.7 um from the head register by the medians (placement stage of runs
       24 and 25; floorplan check limit 20 um).
   * - clock tree
     - the designed structure, built by ``flow/clock_structure.tcl`` and
       balanced to the mean by ``flow/clock_balance.tcl``: latency 288.8 ps
       at SS, skew 40.0 ps (41.1 ps over all 6,993 clock pins), port
       registers 13.4 ps from the mean, clock slew 47.4 ps at TT (run 25;
       clock pins by ``make clock-leaf-report`` on run 24). The picture in
       *int_issue flow*, *Clock tree*, is this tree (run 24).
   * - ``scan_en``
     - a designed distribution (``flow/scan_enable_structure.tcl``) of a
       port buffer, 8 trunk, 46 branch and 283 leaf buffers over 8,011
       ``SE`` loads, 159.6 ps at SS on global routes (run 24; run 25's
       global-route database is equal by checksum). Sign-off finds no pin
       over 320 ps at any corner; the worst signal slew is 303.5 ps at SS,
       on a logic pin (run 25).
   * - scan
     - 8 chains of 881 to 882 flip-flops, cut again by clock leaf after the
       tree, with 914 delay cells on links between leaves (run 24, ``make
       hold-report``). Shift simulation of the final netlist passes on both
       revisions, 2,694 cycles (run 25).
   * - routing
     - global route without overflow (run 24), detailed route, ECO round and
       revision B's route with 0 violations; sign-off's routing check reads 0
       violations and 0 opens over 72,298 signal nets, and its deck 0
       judged markers (run 25)
   * - sign-off of revision A, both modes
     - SIGNOFF PASS with ``--release`` (run 25). The figures are recorded in
       ``runs/signoff.csv`` (run 24, equal).
   * - ECO stage after routing
     - one repair round on the stage's own extraction. A delay cell goes in
       front of each extracted hold endpoint under the margin first. On run
       24 the round started from -0.9 ps of setup and +0.8 ps of hold, put in
       21 delay cells, changed 62 cells, routed 150 nets again and 158 with
       wires cut inside a pin with 0 violations, and ended at +20.9 ps of
       setup and +1.8 ps of hold on its own extraction, where sign-off reads
       +20.9 and +0.9 ps. Hold ends short of the round's 3 ps margin (README,
       open): the round's own route took 1.13 fF of coupling off the worst
       endpoint's net, and sign-off's port budgets then count from a
       reference register 1.0 ps earlier at FF (traced with
       ``flow/hold_trace.tcl``, run 24 record).
   * - own checks (scan shift, four-state reset, SLVT share, port clocks)
     - pass on both revisions (run 25): port-clock window 25.3, 18.3 and
       18.5 ps at SS, TT and FF on revision A. Release 1.0 failed the window
       at SS (63.0 ps).
   * - hand-off views
     - ``make release`` built both revisions' hand-off into
       ``build/int_issue/handoff/`` and ``build/int_issue_b/handoff/`` (not
       committed): routed database, GDS, LEF, Liberty of mode ``func`` at
       SS, TT and FF, netlist, SPEF, the SDC of modes ``func`` and ``shift``,
       and the ``--release`` sign-off report with its verdict line. The
       manifests ``runs/handoff_revision_a.csv`` and
       ``runs/handoff_revision_b.csv`` were written from a clean tree at
       9aae99d, and ``make compare-views`` reads SAME (run 25).
   * - change order (revision B)
     - ``make revision-b-eco`` on revision A's final database (run 25): 35
       logic cells and 30 fill and decap cells added, 53 fill cells removed,
       none moved, on free sites clear of clock wires, 74 nets routed again
       and 107 with wires cut inside a pin, equivalent to the revision B
       RTL, macros, supply wires and all 1,310 clock nets' wires equal to
       revision A's, accept path +115.2 ps. SIGNOFF PASS with ``--release``
       in both modes, own checks as revision A. Release 1.1's route changed
       the wires of 6 of 1,310 clock nets (run 19 record).
   * - revision B's clock wires
     - kept: the ECO route no longer unroutes clock nets whose wires end
       inside a pin (21 such nets on run 24's revision A; release 1.1's
       route gave 4 of them other wires), and new cells take only free sites
       whose pin access is clear of clock wires on M1 to M3 (79.0% of the
       free sites, ``make clock-clear-report`` on run 24). ``make
       check-eco-cells`` finds all 1,310 clock nets' wires equal (runs 24
       and 25), and is seen to fail on a clock wire moved by 0.036 um
       (``make check-eco-cells-bad``, run 24).
   * - spare cells and metal-only revision B
     - not made after three attempts (runs 21 to 23), and withdrawn:
       revision A carries no spare cells, and the spare stage, tap buffers,
       spare trial and metal-only flow left main (f3b9071; 6d2424a is the
       last commit that holds them). Best figures (run 23): revision A with
       spares and BUFx4 taps SIGNOFF PASS (setup +20.6 ps at SS, hold +3.3
       ps at FF, 0.93% of the cell area); the metal-only revision B kept
       setup at +20.6 ps but ended its three route rounds with 19, 18 and 11
       corner spacing misses against held wires, which the router does not
       check, and its accept path read +97.9 ps against 100 ps.
   * - release 1.2
     - made by ``make release`` at 9aae99d (run 25) and tagged ``v1.2``,
       with SIGNOFF PASS with ``--release`` on both configurations and every
       gate of the release met, revision B's clock wires among them.
   * - release 1.1
     - made by ``make release`` at 5498228 (run 19) and recorded by commit
       0ca743e, tagged ``v1.1``, with SIGNOFF PASS with ``--release`` on both
       configurations and every gate of the release met (history below).
   * - release 1.0
     - made by ``make release`` at d855407 (run 15) and recorded by commit
       aaf92c7, with SIGNOFF PASS with ``--release`` on both configurations;
       its own port-clock window at SS (63.0 ps) missed, and was closed in
       release 1.1 (history below).

The sections below give the state of earlier releases as it was when each
was made. They are kept as history, and their figures are not release 1.2's.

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

