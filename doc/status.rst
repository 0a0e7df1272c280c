================
int_issue status
================

Release 1.0 of int_issue is recorded by commit aaf92c7, built at commit d855407
in run 15. The repository holds no tag for it, so the commit identifies it.
Release 1.1 is not made yet.

Flow of main after release 1.0
==============================

Since commit d65d987 the flow of main balances the core clock to the mean of
every clock pin at the clock tree stage, groups each gate's registers over the
whole strip, sizes clones from ICGx1 to ICGx3, and repairs setup in the ECO
round to a 20 ps margin. Run 18 built that flow from the clock tree stage on a
placement of main's flow, and ``signoff run`` (not ``--release``) reads
SIGNOFF PASS on revision A with setup +20.7 ps at SS, hold +3.1 ps at FF,
clock skew 40.0 ps, latency 288.8 ps and clock power 5.05 mW. The own
port-clock check passes at every corner (25.3 ps at SS). Revision B, made again by ``make revision-b-eco`` on run 18's final database with 57 cells (22 of them fill), reads SIGNOFF PASS too, with setup +11.8 ps at SS and hold +3.1 ps at FF, and passes the own checks.
Release 1.0's figures below are not those of main's flow any more; release
1.0 stays buildable from its commit.

Release 1.0
===========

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

Revision A
==========

Revision A reads setup +10.6 ps at SS and hold +3.3 ps at FF, with 71,345
cells, 35.7 mW, 1.11% IR drop, and a clock latency of 297.5 ps and skew of
72.3 ps at SS. The reorder banks stand east of the front queue, with the
reorder control held beside the head register. Every signal port has a buffer
at its pin. The core clock is the designed structure of *int_issue
specification*, *Clock tree* (trunk, eight taps, branches, leaves, and the
clock gates cloned into the leaves), and ``scan_en`` is a designed
distribution of its own.

Revision B
==========

Revision B is an ECO on revision A's final database. It adds 35 logic cells in
free sites, moves or resizes no cell and routes 74 nets again with 0
violations. The routed netlist is proved equivalent to the resynthesized
revision B RTL. Its accept path reads +146.6 ps at SS against +215.2 ps in
revision A, and it reads setup +10.6 ps at SS and hold +3.3 ps at FF.

Items
=====

The open items, with their figures and causes, are listed in the README. The
rest stand as follows.

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - Item
     - State
   * - specification, interface, review table, integration notes
     - written (``doc/``), with the review cases of the floorplan, clock,
       timing correlation and ``scan_en`` (24 to 32) and the two revisions
   * - RTL, every unit at full size, ``QUEUE_DEPTH`` 16
     - frozen at 29a1fe8, passes the testbench
   * - reference model and testbench, twelve runs
     - pass on both revisions, with 100% of lines and branches (run 15
       sign-off)
   * - mutants
     - 96.7% caught, 95% of control mutants (run 15 sign-off). The survivors
       change no output (*Design review*, *Faults found since*).
   * - constraints, modes ``func`` and ``shift``
     - written. ``--early`` passes, and the sdc, constrained and exceptions
       checks pass on the routed design (run 15).
   * - flow through placement, scan and clock gates in
     - runs in CI
   * - accept path slack of at least 100 ps
     - met: +215.2 ps in revision A and +146.6 ps in revision B at SS on
       extracted wires (run 14 record)
   * - reorder control beside the ready check
     - met. The reorder banks stand east of the front queue, and the control
       is held during global placement at a point derived from the macros,
       9.7 um from the head register (floorplan check, limit 20 um).
   * - clock tree
     - the designed structure, built by ``flow/clock_structure.tcl`` and sized
       by ``flow/cts.tcl``: 1,013 clock gates at leaf depth, latency 297.5 ps
       at SS, skew 72.3 ps, port registers 35.1 ps from the mean, clock slew
       58.3 ps at TT (run 15 sign-off)
   * - ``scan_en``
     - a designed distribution (``flow/scan_enable_structure.tcl``) of 8
       trunk, 47 branch and 283 leaf buffers, 156.5 ps at SS on global
       routes, and no pin over 320 ps in sign-off (run 15)
   * - scan
     - 8 chains of 881 to 882 flip-flops, cut again by clock leaf after the
       tree (892 delay cells on links between leaves). Shift simulation of
       the final netlist passes (run 15).
   * - routing
     - global route without overflow, detailed route and the ECO round with
       0 violations (run 15)
   * - sign-off of revision A, both modes
     - SIGNOFF PASS with ``--release`` (run 15). The figures are recorded in
       ``runs/signoff.csv`` (run 13, equal).
   * - ECO stage after routing
     - one repair round on the stage's own extraction, which reads setup as
       sign-off does and hold within 1 ps (run 11 record). On run 15 it
       changed 34 cells and routed 71 nets again with 0 violations.
   * - own checks (scan shift, four-state reset, SLVT share, port clocks)
     - scan shift, reset and SLVT pass on both revisions (run 15). The
       port-clock check fails at SS and is listed open.
   * - hand-off views
     - ``make release`` built both revisions' hand-off into
       ``build/int_issue/handoff/`` and ``build/int_issue_b/handoff/`` (not
       committed): routed database, GDS, LEF, Liberty of mode ``func`` at
       SS, TT and FF, netlist, SPEF, the SDC of modes ``func`` and ``shift``,
       and the ``--release`` sign-off report with its verdict line. The
       manifests ``runs/handoff_revision_a.csv`` and
       ``runs/handoff_revision_b.csv`` were written from a clean tree at
       d855407, and ``make compare-views`` reads SAME (run 15).
   * - change order (revision B)
     - ``make revision-b-eco`` on revision A's final database (run 15, as run
       14): 35 logic cells added, none moved, 74 nets routed again with 0
       violations, equivalent to the revision B RTL, macros and supply wires
       equal to revision A's. SIGNOFF PASS with ``--release`` in both modes,
       own checks as revision A.
   * - release 1.0
     - made by ``make release`` at d855407 (run 15) and recorded by commit
       aaf92c7, with SIGNOFF PASS with ``--release`` on both configurations.
       The own port-clock window at SS is listed open.
