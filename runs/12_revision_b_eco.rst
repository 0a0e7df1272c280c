===================================
Run 12: revision B by ECO on run 10
===================================

Run 12 builds revision B as an engineering change on revision A's final
database, run 10's ``9_final.odb`` (flow of commit 88dfcaf). The stage is
``make revision-b-eco`` with the flow of commit 2ccdc13, at 4 threads and at 6
for the session that holds the detailed route, followed by the finish stage
and the GDS as for revision A. Revision B's RTL is the patch in ``eco/``,
synthesized with the flow's settings (``make revision-b-synth``).

Change
======

The stage finds the three-entry compare by its function, not by name. It
evaluates the fan-out of the five ``free_count`` and two ``claimed_by_r``
registers over all 128 values and looks for a net equal to ``free_count >=
claimed + 3`` with loads outside that logic. On run 10 one net carries it::

    three-entry compare _008404_ enters the accept logic at 3 pins

``_008404_`` is the output of the OR4 ``_060069_``. Its three loads move to a
new AO21 that computes ``five_free || (head_holds_oldest && three_free)``.
The five-entry compare reuses the inverters that synthesis hangs on the
``free_count`` outputs and is checked against ``free_count >= claimed + 5``
over the same 128 values before placement. The reorder head lies within
40 um of every head register bit, so no buffer or repeater was needed.

=====================================  ===========================================
New logic                              Cells
=====================================  ===========================================
``rob_head`` against three ``rob_id``  21 XOR2, 3 OR4, 3 OR3, 3 NOR3, 1 OR3
five free entries after the claimed    OA21, AO22, AO211
accept gate                            1 AO21
=====================================  ===========================================

Every new cell sits in a run of fill cells near its target (at most 2.7 um
away), so no standard cell moved or changed size. 58 fill and decap cells were
removed under the new cells, and the refill put 23 back in the remainders of
cut runs. The stage's list therefore holds 58 added instances, 35 logic and 23
fill, and none moved::

    eco_cells: 58 added, 0 moved, 58 in all against a limit of 300
    eco_cells: PASS

The change adds no flip-flop, so the clock leaves and the eight scan chains
are revision A's. The scan shift simulation of revision B's final netlist
(``make check-scan-shift CHECK_DATABASE=build/int_issue_b/9_final.odb``)
passes::

    chain 0:  882 flops 1 latches inverted 0 ok
    chain 2:  881 flops 0 latches inverted 1 ok
    PASS: 8 chains shift 2694 cycles

Route
=====

The stage routes as the repair round of the ECO stage does, on the whole die:
incremental global route around the edit, wires removed from every net whose
pins changed, refill and ``global_connect`` before the detailed route, and the
procedures of ``flow/eco_route.tcl``, now shared by both stages, for wires cut
inside a pin and for the clock root nets' non-default rule. An earlier try
that routed the new nets in crops of the database stopped with DRT-0255 and is
not part of the flow. The global route rerouted 74 nets (1,200 um), and 116
nets whose kept wire ended on a gcell line inside a pin were routed again with
them. The detailed route read::

    [INFO DRT-0199]   Number of violations = 909.
    [INFO DRT-0199]   Number of violations = 71.
    [INFO DRT-0199]   Number of violations = 34.
    [INFO DRT-0199]   Number of violations = 0.
    [INFO DRT-0267] cpu time = 02:04:10, elapsed time = 00:23:14, memory = 22251.21 (MB), peak = 24142.52 (MB)

Pin access took 4 min 12 s before the first pass, so the stage reports 28.3 min
for the detailed route. The whole stage took 29 min 19 s with a peak resident
size of 24.7 GB, and ``check_antennas`` found no violation. The finish stage
placed no more fill and renamed no net.

Accept path
===========

The accept path was timed at SS on each revision's final database and the
finish stage's SPEF, in one OpenROAD session per revision with the slow corner
alone (``make revision-b-accept``). Both end at ``raddr_in[1]`` of the front
queue macro ``bank[2].part[1]``, and from ``_060070_`` onwards they share
their stages.

======================================  =============  =============
Stage                                   Revision A     Revision B
======================================  =============  =============
start                                   free_count[0]  rob_head[6]
clock arrival at the start, ps          329.9          310.3
register output, ps                     457.6          471.6
at ``_060070_/Y``, ps                   625.4          708.7
data arrival, ps                        1,085.2        1,167.1
data required, ps                       1,290.0        1,297.4
setup slack, ps                         +204.8         +130.3
worst path through the five-entry       n/a            +134.1
compare, ps
worst setup slack of the design, ps     -0.3           -0.3
======================================  =============  =============

The revision B path runs::

    u_reorder_buffer.rob_head[6]/QN   SDFHx1   161.3 ps, 8 loads
    u_rob_differs_0_6                 XOR2x2    80.6 ps
    u_rob_differs_0_high              OR3x2     35.8 ps
    u_head_holds_oldest_0             NOR3x2    25.3 ps
    u_head_holds_oldest               OR3x2     40.9 ps
    u_head_accept_entries_0           AO21x2    37.3 ps
    _060070_ NOR2, place7491 BUF, _091539_ NOR2, _091627_ INV,
    _092187_ OR3, _092188_ OA21, place5906 BUF to raddr_in[1]

The term costs 74.5 ps of the accept path's slack, and the path keeps
130.3 ps. The worst setup path of the design is revision A's lane 0 path
(-0.3 ps), which the change does not touch. Both sessions report 106 drivers
without parasitics, the same in both revisions.

Checks
======

=================================================  ====================================
Check                                              Result
=================================================  ====================================
``signoff run ... --only equiv`` on the routed     PASS, 6 of 6 items, 46 s (compared
netlist against the resynthesized revision B RTL   with ``scan_en`` = 0)
``make check-eco-cells``: cell list                PASS, 58 added, 0 moved
``make check-eco-cells``: macros and supply        PASS, 10 macros and 53,949 supply
wires against revision A                           shapes equal
``make check-eco-cells-bad``                       rejects 310 cells with a moved macro,
                                                   a macro moved by one site, and an M5
                                                   strap of VDD moved by 0.108 um
``make check-slvt`` on the final database          PASS, 0.00% SLVT
``make check-reset-xstate`` on the resynthesized   PASS, control outputs known in 402
revision B netlist                                 samples
``make check-port-clocks`` on the final database   FAIL at SS, window 61.9 ps against
                                                   53 ps; 45.7 ps at TT and 36.7 ps at
                                                   FF pass (as revision A in run 10)
=================================================  ====================================

Sign-off
========

The full sign-off run of revision B in modes ``func`` and ``shift``
(``signoff run signoff/int_issue_eco.toml -j 4``) read SIGNOFF FAIL. Its
frozen check passes on ports, pins, pin order, outline and the clock tree,
and it counts the change as follows::

    cells_added 35, cells_removed 0, cells_resized 0, cells_moved 0, nets_rerouted 122

The fill cells of the stage's list are not counted there, and the 300-cell
goals pass at 35. Placement, grid, macros, routing (0 violations, 0 shorts,
0 opens), DRC (0 violations), LVS, IR drop (1.30%, 9.07 mV), power
(35.18 mW), equiv, rtl, structure, crossings, clocks, sdc, constrained,
exceptions, corners and parasitics pass. The failures are:

==============  ==============================================================
Check           Figure
==============  ==============================================================
slack           setup -0.26 ps at SS in ``func`` (1 endpoint, lane 0
                ``x2_select_x2[11]`` to ``x2_copy[58]``); hold -3.6 ps at FF
                (9 endpoints, from ``rn_slot0[12]``) and -2.8 ps at TT (2,
                from ``rf_operand[130]``) in both modes
electrical      17 ``SE`` pins of clock-gate clones over 320 ps at SS (5 at TT
                and FF), worst ``clk_gate_clone_713/SE`` at 340.5 ps
bench           ``test=queue`` (listed as open) and ``test=head_accept``:
                the bench of revision B is built without ``REVISION_B``, so
                the head accept case checks revision A's three-entry rule
gatesim         the same two runs, on the synthesized and the final netlist
coverage,       could not run, because ``test=queue`` fails with no mutant
mutants         on
record          ``runs/signoff.csv`` has no row for ``int_issue_eco``
==============  ==============================================================

The slack and electrical misses are revision A's. Run 10 read setup -0.3 ps
on the same endpoint, the same 17 pins, and hold on input-port paths of -3.8 ps
at FF (9 endpoints) and -1.3 ps at TT (2). The setup endpoint and the slew
pins are not on the change's nets. The hold figures moved by up to 1.5 ps,
which the 116 nets routed again for wires cut inside a pin may explain; this
was not traced. The misses now stand in ``signoff/pending`` for revision B
too. The bench, gate simulation, coverage
and mutant failures come from the bench build of revision B, not from the
ECO netlist, which equiv and rtl prove against the RTL.

Not done
========

Revision B's hand-off views are not written. Sign-off was not
run with ``--record``. The ``lock`` check read N/A, because the run was made
in a checkout without the locked copies beside it.
