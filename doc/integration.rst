===========================
int_issue integration notes
===========================

int_issue is the integer issue and in-order execution partition of the
application core, one in each of the six cores. It is a hardened block that
stands as a strip between the rename partition to the north and the register
file and execution cluster to the south. It is delivered in two revisions with
the same outline, pins, power grid and clock tree, each as GDS, LEF, Liberty,
netlist, SPEF and SDC with its sign-off reports. Revision B differs from
revision A only in the head accept term (see *int_issue specification*, *Head
accept*), so either can be placed without a change at the top.

The ports and their timing are specified in *int_issue interfaces*. The
behaviour behind them is specified in *int_issue specification*.

Outline and pins
================

The outline is a rectangle of 297.054 by 66.012 um (4.5 to 1) with its long
edges north and south. The rename bus and retirement port are on the north
edge, the operand, result, issue and completion ports on the south edge, and
the register port, scan and resets on the west edge. On the north edge the
``rn_`` pins lie over the front queue at the centre and the ``rt_`` pins over
the reorder banks east of it (x = 185.2 to 233.1 um), and the north partition
places its own pins to match. The order and layers of the pins are given in
*int_issue specification*, *Floorplan*. The bits of ``rf_operand`` and
``res_data`` are interleaved across the lanes, and the south partition keeps
wires short by placing its pins in the same order. Every signal pin other than
the two clocks has a buffer of its own placed at the pin.

The block uses M1 to M7 for signals and supplies. The top may route over it on M8
and above.

Clocks and budgets
==================

``clk`` (937.5 MHz) enters at the centre of the north edge and ``cfg_clk``
(100 MHz, asynchronous to ``clk``) on the west edge. In mode ``shift`` both are
driven at 100 MHz from one source. Inside the block ``clk`` drives a balanced
trunk along the strip with eight taps, and every register and macro clock pin
is the same number of cells below the pin, but for those behind 16 pads that
balance early leaves and clones, one cell deeper (see *int_issue
specification*, *Clock tree*). The input and output delays, drivers and loads that the block is
closed against are given in *int_issue interfaces*, *Timing budgets*. They
count from the mean clock arrival at the block's port registers, which are not
clock gated and lie within 53 ps of that mean at every corner. The Liberty view
carries the clock latency from the ``clk`` pin to those registers, and the top
balances its clock to the block and its neighbours with that latency included.

The resets are asynchronous at the pins and need only a ``set_max_delay`` bound
at the top.

Power
=====

VDD and VSS are brought in over the block's M7 straps, which are its supply
pins along their whole length. The top grid drops onto them from M8.

The block is held to a static IR drop of 2% of 0.70 V, 14 mV per rail, from
its M7 pins to every cell and macro, with 2.0 mW for each of its ten macros.
This is the block's share only. The top grid's drop from the bumps to the
block's M7 pins adds to it, so a cell in the block sees the top's drop at the
pin above it plus up to 14 mV. The top grid must therefore keep its own drop at
the block's pins within the chip's limit less 14 mV, for all six copies.

Scan
====

``scan_en``, ``scan_in[7:0]`` and ``scan_out[7:0]`` are on the west edge. Chain i
runs from ``scan_in[i]`` to ``scan_out[i]``, and the eight chains are balanced
within 10%. Their lengths are given with the hand-off netlist. Each chain may
hold flip-flops of both clocks, with a lockup latch inside the block where it
passes from ``cfg_clk`` to ``clk``, so the top needs no lockup element of its own
at the block's scan ports. ``scan_en`` is also the test enable of the block's
clock gates and must be low in functional operation. The scan ports are timed
at 45% of the 10 ns shift period.

Resets
======

``rst_n`` resets the core and ``cfg_rst_n`` the register port. Each is
synchronized inside by two flip-flops, so the block enters and leaves reset two
cycles of the domain's clock after the pin. The clock of a domain must run
while its reset is low. A core reset lasts at least four ``cfg_clk`` periods
(40 ns). Either reset may be applied alone, and what each does is given in
*int_issue specification*, *Resets*. The requester on ``cfg_`` is reset with
``cfg_rst_n`` and starts its next request after that reset.

The block's core reset is asserted together with those of the north and south
partitions. They may be released in any order, provided the north and the
south leave reset no later than four ``clk`` cycles after the block. The block
holds ``rt_flush`` and ``iss_flush`` high throughout its reset and for four
cycles after it, and its first ``rf_`` request is on the pins no earlier than
the eighth cycle after it leaves reset. A neighbour released before the block
sees the flush and waits. One released within the four cycles starts from its
own reset state, which equals the state after a flush.

Obligations of the neighbours
=============================

The north:

- keeps a count of front-queue credits, which is 32 after its own reset and in
  every cycle in which ``rt_flush`` is high, falls by one for each group sent
  and rises by one for each cycle with ``rn_credit`` high,
- sends a group of one to three operations only with a credit, with
  consecutive ``rob_id`` values in program order,
- sends nothing in a cycle with ``rt_flush`` high or in the cycle after, and
  restarts at ``rt_flush_rob_id``,
- keeps no more than 128 operations unretired, counting retirements on ``rt_``,
  and reuses a tag only after it has been returned on ``rt_freed_tag``, or
  after its operation was squashed by a flush.

The south:

- answers each ``rf_`` request in the next cycle, within 535 ps, with every
  ``res_`` write and completion of the request's cycle or earlier,
- writes ``res_`` into its register file at the end of the cycle,
- completes every issued operation exactly once on ``wk_``, no earlier than its
  latency in *int_issue interfaces*, *Opcodes*, and provides a single-cycle
  operation's value to every operation issued in the next cycle or later,
- reports no two completions in one cycle with the same entry or ``rob_id``,
- drops all work issued before ``iss_flush`` and reports none of it from the
  second cycle after ``iss_flush``.

Revisions
=========

The two revisions differ in the rule by which the head group enters the
out-of-order queue. Revision A accepts the group when at least three entries
are free after those claimed by the group in R. Revision B requires five,
unless the head group holds the oldest unretired operation (see *int_issue
specification*, *Head accept*). Revision B is made from the routed database of
revision A by an ECO that changes only the accept term beside the front
queue's read-enable logic and keeps the rest of the layout. In release 1.3
(runs 26 and 27) the ECO added 42 logic cells (the change order's 35 and a
buffer beside each of the seven reorder head registers, which keeps the
compares off the registers' own paths) and 45 fill and decap cells in free
sites, removed 60 fill cells, moved and resized none, added no flip-flop, and
routed 81 nets again and 90 whose wires end inside a pin, with 0
violations. The accept path reads +169.8 ps of setup at SS on extracted
parasitics in revision A, from the free count to the enable of a clock gate
in the front queue's read logic, and +62.7 ps in revision B, from the
reorder head through the oldest-operation compare to the same enable (run
27). The run 26 and 27 records give the release's figures, and the run
records of the revision B ECO give the paths' stages (see *Runs*).

Everything that the top sees is the same in both revisions: the outline, the
ports, the pins with their directions, layers and positions, the power grid
with its M7 supply pins, the clock tree, and the timing arcs of the Liberty
views, of which only the values differ. Revision B's sign-off configuration
holds the ports, pins, pin order, outline and clock tree of revision A's
database, and ``make compare-views`` compares the views of the two revisions
(see `Hand-off views`_).

Revision B is a placement change: it adds its cells in free sites of
revision A, so the GDS of the two revisions differ in the base layers at those
cells and in the metal of the nets that the change touches. Revision A carries
no spare cells (see *int_issue specification*, *Spare cells and clock
wires*). The clock tree is frozen: revision B places its cells only where
their pin access is clear of clock wires, its route keeps every clock net's
wires, and ``make check-eco-cells`` compares them with revision A's.

Revision B holds two more entries back from the accept, so streams of long
operations issue more slowly. The workload run of the testbench measures, with
the south at its stated latency L (see *int_issue specification*, *Depth*), the
steady rates below to two decimals; a window of 400 cycles reads within 0.01 of
them:

=======================  ==========  ==========
Stream, issues a cycle   Revision A  Revision B
=======================  ==========  ==========
multiplies (L = 3)       1.80        1.50
loads (L = 4)            1.64        1.33
=======================  ==========  ==========

Single-cycle operations issue at two per cycle in both revisions, and both
meet the throughput targets of the specification. Both revisions are
delivered, and the choice between them awaits approval on customer traces.

Hand-off views
--------------

``make handoff`` writes the views of both revisions, those of revision A into
``build/int_issue/handoff/`` and those of revision B into
``build/int_issue_b/handoff/``. ``make handoff-a`` and ``make handoff-b`` write
one revision. Each view is written from the revision's final database in an
OpenROAD session of its own, and each Liberty corner in its own session.

====================================  ==================================================
File                                  Contents
====================================  ==================================================
``int_issue.odb``                     routed database (OpenROAD)
``int_issue.gds``                     layout
``int_issue.lef``                     abstract: outline, signal pins, M7 supply pins,
                                      obstructions on M1 to M7
``int_issue_SS.lib``,                 timing model of mode ``func`` at SS, TT and FF on
``int_issue_TT.lib``,                 extracted parasitics, with the clock latency to
``int_issue_FF.lib``                  the port registers
``int_issue.v``                       netlist
``int_issue.spef``                    extracted parasitics
``int_issue_func.sdc``                constraints of mode ``func``
``int_issue_shift.sdc``               constraints of mode ``shift``
``int_issue_signoff_report.json``     the sign-off report of the revision's
                                      configuration (``signoff/int_issue.toml`` for
                                      revision A, ``signoff/int_issue_eco.toml`` for
                                      revision B)
``int_issue_signoff_verdict.txt``     that run's verdict line
====================================  ==================================================

The Liberty views describe mode ``func`` only: they are written from the
functional constraints with ``scan_en`` held at 0, so that scan shift paths are
not in them. Shift timing is closed inside the block and is given by
``int_issue_shift.sdc``. Both SDC files are written with the port budgets
resolved to numbers against the reference registers that the extracted clock
tree gives.

The sign-off report is taken from the run named by ``SIGNOFF_OUT_A`` and
``SIGNOFF_OUT_B`` (by default the folders of ``make signoff``); ``make
release`` takes it from its ``--release`` runs.

``make manifest RUN_A=name RUN_B=name`` lists each folder in
``runs/handoff_revision_a.csv`` and ``runs/handoff_revision_b.csv``: every file
with its size and SHA-256, the run that built it, and the commit checked out
when the manifest is written, with a note whether tracked files other than the manifests were modified.
A manifest is therefore written right after its views are built. The script
refuses a folder with a file missing (the database and the sign-off report
included), an empty file or a file that is not a view, and then writes nothing.

``make compare-views`` reads the LEF and the three Liberty views of both
revisions. It compares the macro size and each pin's name, direction, use and
shapes in the LEF, and each pin's name, direction, clock and bus attributes and
every timing arc (pin, related pin, timing type and sense) in the Liberty
views. It prints SAME, or every difference, and fails on a difference or on a
view that it cannot read.
