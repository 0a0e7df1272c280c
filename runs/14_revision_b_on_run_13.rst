=====================================
Run 14: revision B by ECO on run 13
=====================================

Run 14 builds revision B with ``make revision-b-eco`` on run 13's final
database, the signed-off revision A (flow of commit 7f852f4 for both), at 12
threads for the stage that holds the detailed route and 8 for the finish
stage, and runs the full sign-off of ``signoff/int_issue_eco.toml`` in both
modes. The change itself is the one of run 12 (see that record).

The stage's report reads::

    revision B by engineering change on build/int_issue/9_final.odb
      three-entry compare _008404_, 3 loads moved to the accept gate
      cells added                            61, of them 26 fill
      cells moved                            0
      fill cells removed                     56
      nets routed again                      74, and 126 with wires cut inside a pin
      detailed route                         18.1 min
      detailed route violations              0

35 logic cells were added, none moved or resized, and no flip-flop was added,
so the clock tree and the scan chains are those of revision A. The stage's
list counts the 26 fill cells put back as added; sign-off's frozen check,
which leaves fill out, counts the 35 logic cells.

Accept path
===========

``make revision-b-accept`` reads the accept path of each revision at SS on
its own final extraction, one session each with the slow corner alone:

========  =================  ===============================  ==========
Revision  Start              Through                          Slack (ps)
========  =================  ===============================  ==========
A         ``free_count[0]``  three-entry compare              +215.2
B         ``free_count[0]``  five-entry compare, accept AO21  +146.6
B         ``rob_head[6]``    head-holds-oldest compare        +153.2
========  =================  ===============================  ==========

Both end at ``raddr_in[1]`` of a front-queue macro. In revision B the worst
path runs ``free_count[0]``, an inverter, ``u_accept_five_low`` (OA21),
``u_accept_five_bits`` (AO22), ``u_accept_entries_free`` (AO211),
``u_head_accept_entries_0`` (AO21) and then revision A's cells from the NOR2
``_060070_`` to the read address, 809.6 ps from the clock pin to the macro
pin, against 1,066.7 ps of period.

Sign-off
========

The first full run of ``signoff/int_issue_eco.toml`` passed every check but
``record``, since ``runs/signoff.csv`` held no row for revision B yet; the
run recorded with ``--record`` then gave the verdict below.

::

    SIGNOFF PASS int_issue_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

======================================  ===========================
Figure (sign-off)                       Run 14
======================================  ===========================
setup SS / TT / FF (ps)                 +10.6 / +264.1 / +310.5
hold FF / TT / SS (ps)                  +3.3 / +9.4 / +13.5
cells added, moved (frozen check)       35, 0
nets rerouted (frozen check)            125
clock latency SS, skew (ps)             297.5, 72.2
port registers from the mean (ps)       35.1
placed cells, cell area (um2)           71,380, 8,861
power at TT (mW), IR drop               35.2, 1.11%
lines, branches covered                 100%, 100%
mutants, control mutants caught         96.7%, 85%
======================================  ===========================

The worst setup and hold paths are revision A's; the change adds none. The
own checks on revision B's final database and netlist: the scan shift
simulation passes on all eight chains (2,694 cycles), the four-state reset
simulation and the SLVT share (0%) pass, and the port-clock check fails at
SS as in revision A (63.0 ps against its 53 ps window; TT and FF pass).
``make check-eco-cells`` reads::

    eco_cells: 61 added, 0 moved, 61 in all against a limit of 300
    eco_cells: PASS
    eco_frozen: 10 macros and 53949 supply shapes of build/int_issue/9_final.odb compared with build/int_issue_b/9_final.odb
    eco_frozen: PASS
