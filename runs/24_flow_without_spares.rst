==================================================================
Run 24: main's flow without spares, and revision B's clock wires
==================================================================

Run 24 builds revision A from synthesis on main's flow without the spare
stage, the tap buffers and the metal-only flow (f3b9071), with revision B's
route keeping every clock wire (85a75a1), in an empty build folder at 8
threads and 12 for the routes, from 23:09 to 00:33 UTC on 22 and 23 December
2026. Commit 16a2ce6 adds run records only, so run 24 is the flow of 16a2ce6.
Revision B was then made by ``make revision-b-synth`` and ``make
revision-b-eco``, and both configurations were signed off with ``signoff run
--record`` (revision A at ``-j 4``, revision B at ``-j 6``), whose rows
renewed ``runs/signoff.csv`` (commit 9aae99d) for release 1.2. A trial of
revision B's placement change on run 23's database (described below) ran
beside revision A's placement and clock tree stages, and a CI trial beside
the two sign-off runs.

Verdicts
========

``signoff run signoff/int_issue.toml --record``::

    SIGNOFF PASS int_issue: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

``signoff run signoff/int_issue_eco.toml --record``::

    SIGNOFF PASS int_issue_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The record check reads not applicable in a run that writes the record.
``signoff/pending`` stays empty.

Revision B's clock wires
========================

Release 1.1's revision B changed the wires of 6 of 1,310 clock nets (run 19
record): four whose wires end inside a pin, and two beside new cells.

The four. Before its route, the ECO route (``flow/eco_route.tcl``) destroys
the wire of every net whose kept wire ends inside one of its pins on a gcell
line, because the router stopped with DRT-1231 on such a pin in run 07. The
step took in clock nets too. Release 1.1's revision B log reads ``nets routed
again 74, and 114 with wires cut inside a pin`` on run 22's base, and the
step's own procedure, as it stood at 5498228, finds 128 nets on run 24's
revision A, 21 of them clock nets (``clknet_0_cfg_clk``, ``net_clk_tap_7``,
17 branch nets, ``net_clk_leaf_66`` and ``net_clk_gated_643``). Each such
clock net was unrouted and routed again although none of its pins changed,
and the router gave some of them other wires. The step now leaves clock nets
out, and a DRT-1231 retry unroutes a clock net only where the named pin is
its own clock pin (none did in this run). Revision B's log reads ``nets
routed again 74, and 107 with wires cut inside a pin``: 128 less the 21 clock
nets.

The two. A new cell now takes only free sites whose pin access is clear of
clock wires: no clock shape on M1, M2 or M3, nor via with its lower layer
there, within ``revision_b(clock_clearance)`` (0.072 um, two M2 pitches) of
the cell (``flow/clock_clear.tcl``). ``make clock-clear-report`` on revision
A::

    free sites clear of clock wires on M1 to M3 (build/int_issue/9_final.odb)
      clearance 0.072 um, site 0.054 x 0.270 um, 5 kept strips of 6.0 um below the macro channels
      core         free   587183 sites    8561.1 um2, clear   463707 sites    6760.8 um2 (79.0%)
      core         clear sites in runs of 1-3: 25184, 4-7: 69416, 8-15: 161998, 16 or more: 207109
      kept strips  free    15043 sites     219.3 um2, clear    11471 sites     167.2 um2 (76.3%)
      kept strips  clear sites in runs of 1-3: 270, 4-7: 797, 8-15: 2791, 16 or more: 7613

Revision B's 35 logic cells need about 4 um\ :sup:`2` in runs of 4 to 10
sites, so the clear area holds them many times over, and revision A keeps its
clock wires where they are: no change to revision A was needed. The cells
stand 0.1 to 4.5 um from their targets (mean 2.3 um), against at most 2.7 um
in release 1.1 (review row 33), and 34 of them lie outside the kept strips,
beside the head register and the read-enable logic, as in release 1.1. The
search passed over 2,502 free runs near a clock wire, counted over every
window that it tried. After legalization no new cell lies within the
clearance of a clock shape.

``make check-eco-cells``::

    eco_cells: 65 added, 0 moved, 65 in all against a limit of 300
    eco_cells: PASS
    eco_frozen: 10 macros, 53949 supply shapes, 1310 clock nets and 63246 clock shapes of build/int_issue/9_final.odb compared with build/int_issue_b/9_final.odb
    eco_frozen: PASS

Every clock net's wires of revision B equal revision A's. ``make
check-eco-cells-bad`` on run 24's databases rejects the moved macro, the
moved strap and the clock wire moved by 0.036 um; on the last, the counts
read exactly one changed clock net (``cfg_clk``), where on release 1.1's
databases they also took in the clock nets that revision B's route had
changed. The 65 cells are
the 35 logic cells and 30 fill and decap cells; 53 fill cells were removed.
The route took 11.3 minutes with no violation.

Trial on run 23's database. Before run 24's revision A existed, the same
revision B script ran on run 23's final database (spares and taps, flow of
3916473) at 6 threads, in a scratch folder: 35 cells on clear sites, 110 nets
with wires cut inside a pin, a clean route in 19.4 minutes, and
``checks/eco_frozen.tcl`` found all 1,293 clock nets and 63,073 clock shapes
equal. It was not signed off.

Against release 1.1
===================

The flow differs from release 1.1's (5498228) in two places that change
revision A: the ECO round puts a delay cell (HB1xp67) in front of each
extracted hold endpoint under ``eco(hold_margin)`` before its repair
(3916473, kept from run 23), and its route no longer unroutes clock nets. Every
stage before the ECO round is release 1.1's by content. Revision B also takes
clear sites only.

=====================================  ==========================  ==========================
Figure (sign-off)                      Release 1.1 (run 19)        Run 24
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
=====================================  ==========================  ==========================

Revision B:

=====================================  ==========================  ==========================
Figure (sign-off)                      Release 1.1 B (run 19)      Run 24 B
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

The differences, by cause:

* Hold at FF falls from +3.1 to +0.9 ps on revision A, still met. The ECO
  round started from +0.8 ps on its own extraction, put delay cells in front
  of the 21 endpoints under its 3 ps margin, repaired, and read +1.8 ps after
  its one round (``eco(rounds)`` is 1), short of its margin; release 1.1's
  round reached +3.1 ps at sign-off with repair alone. Sign-off's worst hold
  path now runs from the input port ``rn_slot1[7]`` to
  ``u_rename_input.n_slot[99]``, which was not among the 21 at the round's
  start: the round's 62 cells and the 150 nets and 158 nets with wires cut
  inside a pin that it routed again changed its neighbours' wires. The cause
  was traced after release 1.2 (`Hold at the worst endpoint`_ below).
  Revision B's hold (+1.8 ps) follows revision A's.
* Setup at SS gains 0.2 ps on revision A (+20.9 ps), from the same round.
  The cell count and area are equal; the round changed 62 cells here.
* Revision B gains 1.1 ps of setup at SS (+12.9 ps) and loses 4.6 ps on the
  accept path (+115.2 ps, bound 100 ps): its cells stand on clear sites up to
  4.5 um from their targets, against 2.7 um, which moves the compare's XORs
  and lengthens the accept gates' wires.
* No clock net of revision B changes (6 in release 1.1).

Own checks and reports
======================

=======================================  ============================  ============================
Check or report                          Revision A                    Revision B
=======================================  ============================  ============================
scan shift (``make check-scan-shift``)   8 chains, 2,694 cycles, pass  8 chains, 2,694 cycles, pass
four-state reset                         pass, 402 samples             pass, 402 samples
SLVT share                               0.00%                         0.00%
port-clock window SS / TT / FF (ps)      25.3 / 18.3 / 18.5            25.2 / 18.3 / 18.5
ECO cells, clock wires                   n/a                           65 added (30 fill), 0 moved;
                                                                       1,310 clock nets equal
accept path at SS (ps)                   +218.6                        +115.2
=======================================  ============================  ============================

The core clock by leaf (``make clock-leaf-report``) on revision A's final
extraction, over all 6,993 core clock pins at SS::

    clock pins 6993: 289.7 to 330.8 ps, skew 41.1 ps, mean 311.2 ps; port registers 1241: 297.2 to 323.3 ps, span 26.0 ps

The five worst setup paths at SS (``make worst-paths``), revision A::

    rank    slack   launch  capture     skew  startpoint -> endpoint
    1        20.9    315.2    260.0     55.2  lane_slot[2].u_lane.x2_select_x2[0]$_DFF_P_/QN -> lane_slot[2].u_lane.for_lane[1].x2_copy[55]$_DFF_P_/D
    2        21.2    318.8    260.4     58.4  lane_slot[0].u_lane.for_lane[2].x1_copy[41]$_DFF_P_/QN -> lane_slot[2].u_lane.for_lane[2].x1_copy[45]$_DFF_P_/D
    3        21.7    315.2    271.0     44.1  lane_slot[2].u_lane.x2_select_x2[0]$_DFF_P_/QN -> lane_slot[2].u_lane.for_lane[0].x2_copy[55]$_DFF_P_/D
    4        22.3    316.4    268.1     48.3  lane_slot[2].u_lane.x1_select_x1[3]$_DFF_P_/QN -> lane_slot[2].u_lane.for_lane[0].x1_copy[45]$_DFF_P_/D
    5        22.6    315.2    268.9     46.3  lane_slot[2].u_lane.x2_select_x2[0]$_DFF_P_/QN -> lane_slot[2].u_lane.for_lane[1].x2_copy[14]$_DFF_P_/D

Revision B::

    rank    slack   launch  capture     skew  startpoint -> endpoint
    1        12.9    304.0    276.5     27.5  u_reorder_buffer.rob_head[3]$_SDFFE_PP0P_/QN -> u_reorder_buffer.bank_memory[1].memory.macro/ren_in
    2        12.9    305.4    261.9     43.5  u_reorder_buffer.rob_head[2]$_SDFFE_PP0P_/QN -> u_reorder_buffer.allocated[96]$_SDFF_PP0_/D
    3        13.4    305.4    262.8     42.6  u_reorder_buffer.rob_head[2]$_SDFFE_PP0P_/QN -> u_reorder_buffer.allocated[85]$_SDFF_PP0_/D
    4        13.6    305.4    262.7     42.6  u_reorder_buffer.rob_head[2]$_SDFFE_PP0P_/QN -> u_reorder_buffer.allocated[84]$_SDFF_PP0_/D
    5        13.7    304.0    261.5     42.5  u_reorder_buffer.rob_head[3]$_SDFFE_PP0P_/QN -> u_reorder_buffer.allocated[45]$_SDFF_PP0_/D

As in release 1.1, revision A's worst paths are lane bypass paths with 44 to
58 ps of skew against them, and revision B's run from the reorder head
pointer, whose registers each gain three compare loads.

Hold and delay cells by cause (``make hold-report``), both revisions::

    cells                input port    scan link     register
    hold buffers                713            0          350
    link delay cells              0          914            0

Release 1.1 had 722 behind input ports and 341 between registers; the ECO
round's delay cells are counted among them. ``make hold-report
NUM_THREADS=4`` ran the report alone and no stage, where before this flow
the stage stamps would have differed and the flow rerun from scan.

Stage times
===========

==========================  ==========  =========  ========
Stage or run                Started     Minutes    Peak GB
==========================  ==========  =========  ========
A synthesis                 23:09       1.4        0.8
A global placement          23:11       7.4        1.0
A placement                 23:19       2.2        1.6
A clock tree                23:21       18.3       2.0
A global route              23:39       2.9        2.7
A detailed route            23:42       27.3       25.4
A ECO round                 00:10       20.2       27.8
A finish and GDS            00:30       3.3        4.7
B synthesis                 23:41       1.6        0.8
B ECO                       00:36       11.9       25.9
B finish and GDS            00:48       3.6        4.7
==========================  ==========  =========  ========

Read after release 1.2
======================

On 23 December 2026, after release 1.2, run 24's databases were read again
(nothing was built):

* ``make image-clock`` drew the clock nets of revision A's final database,
  which equals run 25's byte for byte; the picture is
  ``runs/clock_tree.png``, shown in *int_issue flow*, *Clock tree*.
* ``make early NUM_THREADS=4`` on the placed database: lock, placement,
  constrained (19 of 19), exceptions (3 of 3) and sdc (21 of 21) pass, with
  14 exceptions over 1,066 of 30,572 timed endpoints. An early run ends
  SIGNOFF PARTIAL by design, the other checks not run.
* Orientations of revision A's cells of LEF class CORE, counted with
  ``getOrient`` in a scratch OpenROAD session: ``5_place.odb`` holds 20,763
  cells in ``R0``, 20,470 in ``MX``, 13,064 in ``MY`` and 12,760 in
  ``R180``; ``6_cts.odb`` holds
  35,568 and 34,991 in ``R0`` and ``MX`` and none mirrored, and
  ``9_final.odb`` 35,589 and 35,019. The placement stage's
  ``optimize_mirroring`` (26,058 cells, HPWL -1.1%) is undone by the clock
  tree stage's legalization (run 25 record).

Hold at the worst endpoint
--------------------------

Sign-off's worst hold path at FF, from ``rn_slot1[7]`` to
``u_rename_input.n_slot[99]``, was read with ``flow/hold_trace.tcl`` on the
detailed-route database (before the ECO round, extracted in the session) and
on the final database, with SS, TT and FF loaded in one session as the ECO
round measures, and with FF alone as each sign-off session does::

    HOLD_DATABASE=build/int_issue/9_final.odb HOLD_SPEF=build/int_issue/9_final.spef \
    HOLD_CORNERS=fast HOLD_ENDPOINTS='u_rename_input.n_slot[99]$_DFF_P_/D' \
    openroad -no_init -threads 2 -exit flow/hold_trace.tcl

with ``DESIGN``, ``QUEUE_DEPTH``, ``PLATFORM_DIR`` and ``BUILD_DIR`` set as
``flow/config.mk`` exports them (``HOLD_SPEF=extract`` and
``HOLD_EXTRACTED`` for the detailed-route database).

==========================  ==========  =======================  ===========  =========  ========
Database, parasitics        Corners     Reference register,      Load of      Hold time  Slack
                                        arrival at FF (ps)       hold12545    (ps)       (ps)
                                                                 (fF)
==========================  ==========  =======================  ===========  =========  ========
detailed route, extracted   SS, TT, FF  ``head_slot[70]``,       3.93         6.09       +3.02
                                        153.14
detailed route, extracted   FF          ``x1_copy[5]``, 153.20   3.93         6.09       +3.09
final, finish stage's SPEF  SS, TT, FF  ``r_slot[66]``, 153.10   3.19         6.34       +1.76
final, finish stage's SPEF  FF          ``payload[44]``, 152.22  3.19         6.34       +0.87
final, sign-off's FF SPEF   FF          ``payload[44]``, 152.22  3.19         6.34       +0.87
==========================  ==========  =======================  ===========  =========  ========

The worst endpoint before the round was ``n_slot[100]``, +0.76 ps with three
corners loaded (+0.82 with FF alone), the round's ``+0.8 ps``. The finish
stage's SPEF and sign-off's FF SPEF give the same figures. The path lost
2.2 ps in two ways, each of about 1 ps:

* Coupling. ``n_slot[99]`` read +3.02 ps at the round's start, over the 3
  ps margin, so it got no delay cell. The net from ``hold12545`` to it
  (``net12539``, unchanged by the round) runs 10.3 um on M5 at x = 145.644
  um, between the M5 runs of the nets into ``n_slot[100]`` (x = 145.740 um)
  and ``n_slot[105]`` (x = 145.596 um). Both of those were under the
  margin; the round put delay cells behind them and routed them again on
  other tracks. ``net12539`` lost their 1.13 fF of coupling (3.35 to 2.61
  fF in the SPEF), so ``hold12545`` and its wire became 0.97 ps faster,
  and the register's hold time rose by 0.25 ps with the sharper slew.
* Reference register. The port budgets count from the register nearest the
  mean clock arrival, which the constraints pick when they are read, in
  each session. On the final database a session with FF alone picks
  ``u_issue_queue.payload_bank[0].payload[44]``, 152.22 ps at FF, where
  before the round it picked
  ``lane_slot[1].u_lane.for_lane[2].x1_copy[5]``, 153.20 ps: every input
  port's hold path at FF starts 0.98 ps earlier. The round's own session,
  with three corners loaded, picks ``lane_slot[0].u_lane.r_slot[66]``
  (153.10 ps at FF), so it reads +1.76 ps where sign-off reads +0.87 ps.

A single round cannot see either: its repair is judged before its route,
which takes coupling off the neighbours of the nets that it changes, and its
three-corner reading does not pick the reference register that a one-corner
reading picks. ``make hold-report`` and the flow are unchanged.
``flow/hold_trace.tcl`` stops on a pin that does not exist (seen with
``HOLD_ENDPOINTS=no_such_cell/D``).

.. figure:: 24_routed_b.png
   :alt: routed layout of run 24's revision B

   Revision B of run 24, routed (``flow/image.py build/int_issue_b/9_final.def
   runs/24_routed_b.png routed width=1200``).
