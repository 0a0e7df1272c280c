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
   * - spare cells (``spares(enable)``, off on main)
     - ``flow/spares.tcl``
     - ``5_2_spares.odb``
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
the clock nets of run 13 over its placement, which release 1.0 reproduces.

.. figure:: ../runs/clock_tree.png
   :alt: core clock tree, run 13 (equal to release 1.0)

   Core clock tree of run 13, equal to release 1.0.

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
together with ``eco(setup_margin)`` 10. Run 18 is the routed and signed-off
result of the settings on main.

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

When the router stops with DRT-1231 on a pin, the nets of that pin's cell are
unrouted and the route is run again. A database that needs no repair is
copied unchanged. A round that leaves routing violations stops the stage
without a checkpoint and keeps its database as ``8_eco.failed.odb``.

For a test on another database, ``ECO_DATABASE``, ``ECO_SDC`` and
``ECO_SETTINGS`` (a file read after ``flow/settings.tcl``) replace the stage's
input, constraints and settings. ``FINISH_SDC`` replaces the constraints of
the finish stage, and ``BUILD_DIR`` names the folder of both.

Revision B
==========

Revision B is made from revision A's final database in one of two forms.
The placement form of ``make revision-b-eco`` (configuration
``signoff/int_issue_eco.toml``, folder ``build/int_issue_b/``) adds and places
the change's cells, and is the form that the releases sign. The metal-only
form of ``make revision-b-metal`` (configuration
``signoff/int_issue_eco_metal.toml``, folder ``build/int_issue_b_metal/``)
maps the change onto revision A's spare cells and needs ``spares(enable)``,
which stays off until that form meets its targets. Both take revision B's
resynthesized netlist from ``make revision-b-synth``, whose stamp follows the
content of the patched sources, ``flow/synth.tcl`` and the synthesis settings.

Spare cells and taps
--------------------

With ``spares(enable)`` set, the spare stage adds the spare groups of *int_issue
specification*, *Spare cells* to the global placement, and one tap buffer
(``spares(tap_cell)``) on the output of each register in
``spares(tap_registers)``, the reorder head bits. A tap's output is open and
the tap is ``dont_touch``. Its register's instance name and the box of the free
sites on its output side are kept as properties of the tap
(``flow/taps.tcl``). The placement stage, after legalization, and the global
route stage, after its repairs, stand each tap against its register's output
side in the same row and orientation and keep ``spares(tap_free_sites)`` sites
beyond its output free by a placement blockage. The pairs are placed one at a
time and held while the rest is legalized around them. Each repair from the
placement stage to the ECO stage is followed by a check that every tap still
reads its register's own output, and a tap behind a repair buffer stops the
stage. The blockages are lifted for fill, so the free sites hold fill only.
The report ``5_2_spares.rpt`` lists the groups, the taps, the head side's
count against the patch and the share of the standard-cell area, taps
included. Spare flops are stitched into the chains by the placement stage and
hung on the nearest buffer leaf by the clock structure.

``make spare-trial`` maps revision B onto the taps and spares of the
global-route database (``flow/spare_map.tcl``) and times both revisions on
placement and global-route estimates, setup at SS and hold at FF and SS. It
also times the accept path and the tapped registers with each size of
``metal(tap_trial_cells)`` on the taps (``7_spare_trial.rpt``).

Metal-only route
----------------

The mapping (``flow/eco_spares.tcl``) reads revision A's final database and
maps the change onto the nearest free spares, the reorder head bits from
their taps. It writes the mapped change as a DEF and lists the touched nets.
The route then runs in at most ``metal(rounds)`` rounds, each of two sessions.

1. The route (``flow/eco_spares_route.tcl``) reads the mapped DEF in round 0
   and the check's DEF after that. It holds every routed net, the clock nets
   among them, as special wires (``flow/wire_hold.tcl``), routes the nets
   without wires in at most ``metal(end_iteration)`` router passes, and
   attaches the held wires again.
2. The check (``flow/eco_spares_check.tcl``) runs the router's check over the
   touched nets' area on the routed database, with every wire ordinary,
   because the router does not check corner spacing against special wires.
   A miss counts when it recurs with global-route cells of 570, 500 and
   650 nm, since a via pad on a tile line reads as a shape of its own.

Each miss on a touched or released net is repaired at its cause, and only the
nets that the repairs unroute are routed in the next round. A miss at a pin
of a spare that the change uses moves that spare's connections to the nearest
free spare of its type and ties its inputs back to its group's tie. A miss
against an untouched signal net releases that net, which is then routed with
the touched net beside it as an ordinary net, at most ``metal(release_limit)``
a round. Any other miss, against a clock or supply wire or at a fixed cell's
pin, blocks its box on its layer, widened by ``metal(block_margin)``. Clock
and supply nets are never released. A round with no miss writes
``8_eco.odb`` with the blocks removed, and a miss in the last round stops the
stage. ``8_eco.rounds.txt`` lists each round's nets, misses and repairs. Any
cell added, removed, moved or resized stops the stage.

``make check-eco-metal`` checks that no cell was added or moved and compares
the macros, the supply wires, the clock wires and the wires of every net whose
pins the change kept with revision A, except the released nets, which it
lists. ``make check-eco-metal-bad`` shows it rejecting one such wire moved by
0.036 um, and a list of released nets that holds a clock net. ``make
revision-b-metal-accept`` reports the accept path of both revisions at SS on
their final extraction.

Placement form
--------------

``make revision-b-eco`` runs ``flow/eco_revision_b.tcl``, which finds the
three-entry compare by its function, adds the accept term in free sites
beside it and routes the changed nets by one incremental global and detailed
route of the whole die, with the procedures that the ECO stage uses
(``flow/eco_route.tcl``). The stage needs about 25 GB. ``make
revision-b-accept`` reports its accept path, and ``make check-eco-cells`` holds
its cell list to 300 and compares the macros, the supply wires and the clock
wires.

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

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Target
     - Output
   * - ``make hold-report``
     - hold buffers and delay cells of a final database by cause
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
   * - ``make image-clock``
     - the clock nets over the placement (``runs/clock_tree.png``)
   * - ``make image-routed``
     - the routed layout (``runs/routed.png``)
   * - ``make spare-trial``
     - revision B mapped onto the spares of the global-route database: the
       spare that serves each gate, its distance and wire, and both
       revisions' accept path, setup and hold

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
