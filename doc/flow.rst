==============
int_issue flow
==============

The flow builds int_issue from its RTL to GDS in the ASAP7 kit. ``make finish``
runs the stages below, each from its own script with a checkpoint in
``build/int_issue/``. A stage is redone when the content of its inputs changes.
The thread count is pinned by ``NUM_THREADS`` (8) so that runs repeat exactly.
Settings are arranged by stage in ``flow/settings.tcl``, and constraints by
mode in ``constraints/``.

Stages
======

.. list-table::
   :header-rows: 1
   :widths: 34 40 26

   * - Stage
     - Script
     - Checkpoint
   * - synthesis
     - ``flow/synth.tcl`` (Yosys)
     - ``1_synth.v``
   * - scan flop swap
     - ``flow/scan.tcl``
     - ``2_scan.odb``
   * - floorplan, macros, pins, taps
     - ``flow/floorplan.tcl``
     - ``3_floorplan.odb``
   * - power grid
     - ``flow/pdn.tcl``
     - ``4_pdn.odb``
   * - global placement
     - ``flow/global_place.tcl``
     - ``5_1_global_place.odb``
   * - scan stitch, repair, legalization
     - ``flow/place.tcl``
     - ``5_place.odb``
   * - clock structure, ``scan_en`` tree, scan chains by leaf, setup and
       hold repair
     - ``flow/cts.tcl``, ``flow/clock_structure.tcl``,
       ``flow/scan_enable_structure.tcl``, ``flow/scan_restitch.tcl``
     - ``6_cts.odb``
   * - global route, repair, antennas
     - ``flow/global_route.tcl``
     - ``7_global_route.odb``
   * - fill, detailed route
     - ``flow/detail_route.tcl``
     - ``8_detail_route.odb``
   * - extraction, timing and clock slew repair (ECO)
     - ``flow/eco.tcl``
     - ``8_eco.odb``
   * - extraction, netlist, GDS
     - ``flow/finish.tcl``, ``flow/gds.py``
     - ``9_final.odb``, ``9_final.gds``

Clock tree
==========

The clock tree stage builds the core clock structure of *int_issue
specification*, *Clock tree* (trunk, eight taps, branches, leaves and the clock
gates cloned into the leaves) and then sizes its buffers. The picture shows
the clock nets of release 1.3 over its placement: it is drawn by ``make
image-clock`` from run 26's final database, which release 1.3 (run 27)
signs off. Its legend names the levels; "pad or other" marks the 37 pads of
the balance.

.. figure:: ../runs/clock_tree.png
   :alt: core clock tree of release 1.3 (run 26, signed off as run 27)

   Core clock tree of release 1.3, from run 26's final database. The gates are grouped over the whole strip and the clones
   sized from ICGx1 to ICGx3, as the mean balance leaves them.

Core clock balance
------------------

The balance is chosen by the settings of the clock tree group in
``flow/settings.tcl`` under "Balance of the core clock structure". Two
balances are available.

The legacy balance is release 1.0's and lives in ``flow/cts.tcl``. It steps the
tap, branch and leaf buffers one size at a time towards the median register
arrival at SS on placement estimates, taken once at the start of each level.
Each buffer is judged by the mean arrival of a sample of the registers below
it (``clock_tree(balance_samples)``), and a leaf that clocks port registers by
its port registers alone. Each level runs at most four passes
(``clock_tree(balance_passes)``), and a buffer that turns back keeps its size.

The mean balance is ``flow/clock_balance.tcl``. Its target is the mean late
arrival at SS over every register and macro clock pin of the core clock, and
the target is taken again at each pass. The items of a level are its tap,
branch or leaf buffers, and at the leaf level also the clock gates and clones
when ``gate_sizes`` is set. Each item is judged by the mean arrival of all the
clock pins below it, through leaves, clones and pads. A level is balanced as
follows:

- In the first pass only items later than the target by more than
  ``clock_tree(balance_tolerance)`` are made faster. Early items are slowed
  from the second pass on.
- An item moves at most one size a pass, and the level ends after
  ``mean_passes`` passes at the clock tree stage or
  ``routing(clock_balance_passes)`` at the
  global route stage, or sooner when a pass changes nothing.
- An item whose loads see more slew than ``clock_tree(leaf_slew)`` at SS is
  sized up, and that size becomes its floor.
- An item that turns back stays at its size, unless it is still more than
  ``turn_back`` off the target. It may turn back only once.
- Clock gates and clones on the branches are sized through ``gate_sizes``.
  When that list is empty they keep ``clock_tree(gate_cell)``.
- Once the levels are done, a ``pad_cell`` is placed ahead of every leaf or
  clone that stays more than ``pad_threshold`` early at its smallest allowed
  size. This is repeated up to ``pad_max`` times.

At the clock tree stage the mean balance runs over the taps, branches and
leaves and then over the branches and leaves again. After the hold repair and
the branch upsizing for slew it balances the branches and leaves once more,
and hold is repaired again. At the global route stage it balances the levels
listed in ``routing(clock_balance)`` on global-route wires. There the edits of each
pass are legalized and routed incrementally before the wires are estimated
again. Each estimate from global routes is preceded by one from placement:
the estimate from global routes leaves the nets that resizing marked invalid,
and the next ``insert_buffer`` or repair then stops with EST-0104, while the
estimate from placement clears them. The balance writes its summaries to ``6_cts.balance.rpt`` and
``7_global_route.balance.rpt``.

``gate_grouping`` sets how ``flow/clock_structure.tcl`` groups a gate's
registers into clones. ``tap`` groups them tap by tap, as in release 1.0.
``strip`` groups them over the whole strip and hangs each group on the tap of
its centroid, so that no clone is left with one register at a tap edge.
There a group is not cut for its diameter alone into parts of fewer than
``gate_smallest`` registers.

=================================  ======================  =====================================
Setting                            On main                 Sets
=================================  ======================  =====================================
``clock_tree(balance)``            ``mean``                the balance, ``legacy`` or ``mean``
``clock_tree(gate_grouping)``      ``strip``               clone grouping, ``tap`` or ``strip``
``clock_tree(gate_smallest)``      2                       smallest part of a diameter cut
``routing(clock_balance)``         empty                   levels balanced on global-route wires
``clock_tree(mean_passes)``        10                      passes a level at the clock tree stage
``routing(clock_balance_passes)``  4                       passes a level at the global route
                                                           stage
``clock_tree(turn_back)``          8 ps                    error beyond which an item turns
                                                           back once
``clock_tree(gate_sizes)``         ICGx1 to ICGx3 (LVT)    sizes of clock gates and clones
``clock_tree(pad_cell)``           ``BUFx2_ASAP7_75t_L``   pad buffer
``clock_tree(pad_threshold)``      16 ps                   how early a leaf or clone is padded
``clock_tree(pad_max)``            2                       rounds of pads
=================================  ======================  =====================================

On main the mean balance is on at the clock tree stage and off on
global-route wires (``routing(clock_balance)`` empty), where it widened the
spread of the clock pins in its trial (run 17 record). The settings
``legacy``, ``tap``, 1, empty, 12 ps and 0 rebuild release 1.0's clock
together with ``eco(setup_margin)`` 10. Run 18 was the first routed and
signed-off result of the settings on main; releases 1.1 (run 19), 1.2
(run 25) and 1.3 (runs 26 and 27) are built with them.

ECO stage
=========

The ECO stage extracts the routed database and reads the worst setup slack at
SS, the worst hold slack at FF and the worst clock pin slew at TT. When one of
them misses its margin in ``flow/settings.tcl`` (group ``eco``), a round of
repair follows. Clock leaf buffers are sized up, setup is repaired by sizing
and hold by buffers, only the new and resized cells are legalized, and only
the nets that changed are routed again. The stage runs at most
``eco(rounds)`` rounds, set to 1, and measures again after each, with the
figures in ``8_eco.rpt``.

Before the route, the wires of signal nets that end inside a pin on a gcell
line are destroyed and routed again with the changed nets, since the router
can stop with DRT-1231 on such a pin. Clock nets are left out, so that their
wires stay as they are. When the router stops with DRT-1231 on a pin, the
signal nets of that pin's cell are unrouted and the route is run again; a
clock net is unrouted only where the named pin is its clock pin, and is then
named in the log. A database that needs no repair is
copied unchanged. A round that leaves routing violations stops the stage
without a checkpoint and keeps its database as ``8_eco.failed.odb``.

For a test on another database, ``ECO_DATABASE``, ``ECO_SDC`` and
``ECO_SETTINGS`` (a file read after ``flow/settings.tcl``) replace the stage's
input, constraints and settings. ``FINISH_SDC`` replaces the constraints of
the finish stage, and ``BUILD_DIR`` names the folder of both.

Revision B
==========

Revision B is made from revision A's final database by a placement change:
``make revision-b-eco`` (configuration ``signoff/int_issue_eco.toml``, folder
``build/int_issue_b/``) runs ``flow/eco_revision_b.tcl``, which finds the
three-entry compare by its function, adds the accept term in free sites
beside it and routes the changed nets by one incremental global and detailed
route of the whole die, with the procedures that the ECO stage uses
(``flow/eco_route.tcl``). It takes revision B's resynthesized netlist from
``make revision-b-synth``, whose stamp follows the content of the patched
sources, ``flow/synth.tcl`` and the synthesis settings. The stage needs about
25 GB.

The clock tree is frozen, so the change must leave every clock net's wires as
revision A has them. A new cell takes only free sites whose pin access is
clear of clock wires: no clock shape on M1, M2 or M3, nor via with its lower
layer there, within ``revision_b(clock_clearance)`` um of the cell
(``flow/clock_clear.tcl``). The route keeps the clock nets' wires that end
inside a pin (see `ECO stage`_). ``make clock-clear-report`` counts the free
sites of a final database, over the core and over the kept strips below the
macro channels, that are clear in this sense.

``make revision-b-accept`` reports the accept path of both revisions at SS on
their final extraction, and ``make check-eco-cells`` holds the change's cell
list to 300 and compares the macros, the supply wires and every clock net's
wires of both revisions (``make check-eco-cells-bad`` shows it rejecting a
moved macro, a moved strap and a clock wire moved by 0.036 um).

Spare cells, tap buffers and a metal-only form of revision B on them were
tried in runs 20 to 23 and left main; commit 6d2424a is the last that holds
them (its flow document describes them).

Sign-off, hand-off and release
==============================

``make signoff`` runs the flow to GDS for revision A and the placement form
for revision B, writes the macro's power view (``make views``), runs the full
sign-off of both configurations and the own checks on both final databases,
and fails at the end on any miss. ``make signoff-a`` signs off revision A
alone. ``make checks`` runs the project's own checks (*int_issue own checks*),
and ``make checks-bad`` shows each of them rejecting a bad input.

``make handoff`` writes the LEF, the Liberty views of mode ``func`` at SS, TT
and FF (one OpenROAD session each) and the SDC of each mode. It copies the
routed database, GDS, netlist, SPEF and the sign-off report and verdict line
of revision A into ``build/int_issue/handoff/`` and those of revision B into
``build/int_issue_b/handoff/``. ``make handoff-a`` and ``make handoff-b``
write one revision. ``make manifest RUN_A=name RUN_B=name`` lists every file
with its size and SHA-256, the run and the commit in
``runs/handoff_revision_a.csv`` and ``runs/handoff_revision_b.csv``.
``make compare-views`` checks that the two revisions' LEF and Liberty views
have the same pins and timing arcs (*int_issue integration notes*, *Hand-off
views*).

``make release`` makes a release from one checkout with ``build/`` empty. It
builds both revisions as ``make signoff`` does and runs ``signoff run
--release`` on both configurations (folders ``build/release/int_issue`` and
``build/release/int_issue_eco``), the own checks on both revisions, the ECO
checks and the accept path. It then writes the hand-off with the release
runs' reports, the manifests and the view comparison. A miss does not stop
the steps after it. The target prints every miss at its end
(``build/release/misses.txt``) and fails. Each stage and sign-off run appends
its wall time and peak memory to ``times.txt`` in its build folder
(``flow/measure.py``).

Reports and pictures
====================

A report, like the own checks, reads the database that exists and builds
nothing; a missing database fails it. A report may therefore run at any
thread count, whereas a stage's own target asked for at another thread count
would find its stamp changed and run the flow again from there.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Target
     - Output
   * - ``make hold-report``
     - hold buffers and delay cells of a final database by cause
   * - ``make clock-clear-report``
     - the free sites of the final database, over the core and the kept
       strips, whose pin access is clear of clock wires on M1 to M3, by the
       run of clear sites that they lie in
   * - ``make clock-leaf-report``
     - every register and macro clock pin of the core clock under its leaf
       (ungated, port-register, gate clone or macro leaf), with each leaf's
       cell, load, wire and arrival, each under its branch and tap, at SS, TT
       and FF on the final extraction and at SS on placement estimates
   * - ``make clock-report``
     - the core clock's arrival by tap, gated against ungated registers, and
       the slew at register, clock-gate and macro clock pins, from the final
       database's extracted wires at SS, TT and FF
   * - ``make scan-enable-report``
     - the ``scan_en`` tree by level and its worst slews at SS, TT and FF on
       the global-route database (``SCAN_ENABLE_DATABASE`` names another)
   * - ``flow/hold_trace.tcl``
     - hold paths at FF to the endpoints named in ``HOLD_ENDPOINTS``, on
       ``HOLD_DATABASE`` with ``HOLD_SPEF`` (or extracted in the session),
       with the corners of ``HOLD_CORNERS`` loaded, so that the ECO round's
       three-corner reading and sign-off's one-corner reading can be
       compared; run by ``openroad`` directly, with no make target
   * - ``make image-clock``
     - the clock nets over the placement of the final database
       (``9_final_clock.png`` in the build folder; ``runs/clock_tree.png``
       is a copy of run 26's)
   * - ``make image-routed``
     - the routed layout (``9_final.png`` in the build folder; the README's
       ``runs/routed.png`` is drawn by ``flow/image.py`` at a width of 1,200
       pixels, run 27 record)

Continuous integration
======================

``.ci/run`` runs the test command of the README beside the flow through
placement (``make place``) and the flow's own checks (``make flow-check``).
It then runs the floorplan and scan check (``make check-floorplan``, and
``make check-floorplan-bad``, which shows that the check rejects a faulty
placement) and ``signoff run --early`` on the placed database (``make
early``). Two of the own checks run with their bad inputs: the four-state
reset simulation of the synthesized netlist and the SLVT share of the placed
database.
