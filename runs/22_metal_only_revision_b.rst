=======================================================
Run 22: revision A with spares, and revision B in metal
=======================================================

Run 22 builds revision A with ``spares(enable)`` set from synthesis, on the
flow of dd85ba5 (commit fd282d6 of a trial branch sets the spares on), at 8
threads and 12 for the routes, and then makes revision B on it three ways:
the metal-only form with every untouched net held (dd85ba5's route), the
metal-only form with the compare sources and the check rounds of 2143ef4 and
d047b8b, and the placement form of ``make revision-b-eco``, judged once. The
trial's checkout lies outside the project's folder, so sign-off's lock check
reads not applicable. The trial built the metal-only form into
``build/int_issue_b/`` under ``signoff/int_issue_eco.toml``, and the
placement form into ``build/int_issue_b_placed/`` under a configuration of
its own; on main those are ``build/int_issue_b_metal/`` with
``signoff/int_issue_eco_metal.toml``, and ``build/int_issue_b/`` with
``signoff/int_issue_eco.toml``, until the spare setting is turned on. The
configurations differ only in their paths and in ``base_layers``.

The spare stage, the tap buffers, the spare trial and the metal-only flow
left main after commit 6d2424a, the last commit that holds them; the scripts
and targets named in this record are read there.

Revision A with spares
======================

``signoff run signoff/int_issue.toml --record`` reads SIGNOFF PASS, 27
passed (lock, frozen, antenna, rebuilt, levels, faults and record not
applicable), and repeats run 21 figure for figure, although run 21's
placement and global route were built at 4 threads:

=====================================  ==========================  ==========================
Figure                                 Run 21                      Run 22
=====================================  ==========================  ==========================
setup SS / TT / FF (ps)                +20.9 / +262.0 / +315.1     +20.9 / +262.0 / +315.1
hold FF / TT / SS (ps)                 +3.3 / +7.2 / +15.1         +3.3 / +7.1 / +15.1
clock latency, skew (ps)               289.2, 34.9                 289.2, 34.9
own port-clock window SS/TT/FF (ps)    26.0 / 24.3 / 25.4          26.0 / 24.3 / 25.4
clock slew at TT (ps)                  50.8                        50.8
clock power, power at TT (mW)          5.11, 36.1                  5.11, 36.1
placed cells, cell area (um2)          71,773, 8,933               71,773, 8,933
hold buffers (input port, register)    730, 395                    730, 395
scan link delay cells                  911                         911
=====================================  ==========================  ==========================

The spare stage adds 55 groups, 584 spares and 55 ties, 75.6 um\ :sup:`2`,
0.92% of the other standard cells. The own checks pass: eight chains shift
2,709 cycles, control outputs are known in 402 samples, SLVT share 0%, port
register window 26.0 / 24.3 / 25.4 ps. ``make worst-paths``: the five worst
SS paths are lane bypass paths at +20.9 to +22.2 ps, with 45.5 to 53.0 ps of
skew against them. ``make hold-report``: 730 input-port and 395 register
hold buffers, 911 scan link delay cells. Stage times: synthesis to placement
10 minutes, clock tree 15.6, global route 2.2, detailed route 23.3 (25.3
GB), ECO round 18.6 (27.7 GB), finish and GDS 3.0.

Revision B, metal-only, first try
=================================

The mapping took 35 spares (every XOR of the compare on the reorder head
bits' register outputs), checked the five-entry compare and the three slot
matches by their truth tables, and cut 89 nets. The route held 72,293 nets
as special wires, 1,307 of them clock nets, and routed the 87 touched nets
with two or more pins in 1.3 minutes with no router violation and no
antenna violation. For the first time the metal-only form ended in a
database:

* ``make check-eco-metal``: 0 cells added or moved; macros, supply wires and
  all 1,307 clock nets' 63,339 shapes equal; 71,092 other nets whose pins
  the change kept, with 1,560,699 shapes, equal. ``make check-eco-metal-bad``
  rejects one such wire (``_000000_``, M4) moved by 0.036 um, and only that
  net.
* Accept path at SS on extraction: revision A +226.1 ps, revision B +122.7
  ps (bound 100 ps), from ``rob_head[6]`` through a spare XOR2x2, OR3x2,
  NOR3x2, OR3x2 and the accept AO21x2; the reorder head bit's register output
  drives 22.4 fF there, 157.5 ps.
* ``signoff run signoff/int_issue_eco.toml`` (the metal-only
  configuration, ``base_layers`` kept): SIGNOFF FAIL, 26 passed, failed
  ``routing`` and ``drc``. Setup at SS +0.9 ps (bound +10.6 ps), hold at FF
  +3.0 ps, ``cells_added_or_moved`` 0, frozen passes with ``base_layers``.
  ``routing``: 14 corner spacing misses on M3 and one on M4; ``drc``: 4 of
  M3.S.6, corner-to-corner spacing, at the same places.

Setup at SS fell from +26.2 ps to +0.9 ps on the path from ``rob_head[2]``
through ``place9131`` (BUFx6f) and the reorder allocation to
``allocated[84]``: three spare XORs on the register's QN raised its load from
5.4 to 8.6 fF and its delay by 17.6 ps, and the slower slew cost ``place9131``
7.7 ps more. ``rob_head[3]`` fell from +50.5 to +5.1 ps in the same way;
every other path stays above +15 ps. Each corner spacing miss lies between a
touched net and a held one: the router does not check corner-to-corner
spacing against special wires, and its own check in a session of its own on
the routed database, with every wire in place, finds 20 (revision A has 4 in
the same area, none on touched nets).

Revision B, metal-only, second try
==================================

The flow of 2143ef4 and d047b8b maps the change again with the compare
sources of ``metal(tap_slack)``: the reorder head bits 0 to 3, whose
registers had +26.2 to +50.5 ps, feed their XORs from buffered copies
(BUFx2 copies ``place9145``, ``place9133`` and ``place9129`` for bits 0,
1 and 3, the BUFx6f ``place9131`` for bit 2), and bit 0's copy reaches slot 1 through a
spare BUFx2, so 36 spares are used. The route then ran in rounds, each route
and each check in a session of its own:

=====  ===========  ===========  ==========  =========================================
Round  Nets routed  Route (min)  Router      Router's check, misses on touched nets
=====  ===========  ===========  ==========  =========================================
0      87           8.1          1           20: 19 corner spacing, 1 short at a spare
                                             XOR's M2 pin against a held scan-enable
                                             leaf net
1      17           15.6         3           7
2      7            22.4         11          16, most of them shorts against the
                                             round's own blockages at the spare XORs'
                                             M2 pins
=====  ===========  ===========  ==========  =========================================

The rounds did not converge: a blockage at a miss next to a spare's pin
leaves the net no legal access, and the router spends each round up to its
64th pass on the misses that remain. The run was stopped in round 3, so no
8_eco.odb was written and this form was not signed off.

Round 2's routed database was put through the finish stage's script in a
scratch folder (extraction and timing, misses included). Setup at SS is
+17.7 ps (``place9131``'s path, +26.2 ps in revision A), so the buffered
copies clear the register paths, but the accept path reads +26.7 ps against
the 100 ps bound: it now starts at ``rob_head[3]`` and runs through
``place9129``, a BUFx2 that drives 23.1 fF after the change, 135.0 ps with a
185 ps slew, before the XOR. Choosing the copy by slack alone took a weak
buffer onto the accept path; the choice has to weigh the copy's drive and
the accept path too.

Placement form, judged once
===========================

``make signoff-placed`` (``make revision-b-eco`` on run 22's revision A, then
the placement form's own configuration, without ``base_layers``): the ECO
added 60 cells, 25 of them fill, removed 57 fill cells, routed 74 nets again
and 114 with wires cut inside a pin in 10.2 minutes with no violation.
SIGNOFF FAIL, 27 passed: ``slack`` (setup at SS -1.6 ps, the same
``rob_head[2]`` path to ``allocated[84]``, +26.2 ps in revision A) and
``record`` (``runs/signoff.csv`` has no row for the placement form's
configuration). The own checks pass (scan shift, four-state reset, SLVT 0%,
port register window 26.0 / 24.3 / 25.4 ps) and the ECO cell check passes
(60 of 300), but the clock wire comparison fails: the route changed the wires
of 4 clock nets (``net_clk_branch_2_7``, ``net_clk_gated_414``,
``net_clk_gated_697``, ``net_clk_leaf_583``). On release 1.1's base, without
spares, the same form read +11.8 ps; the spare cells took the slack of the
``rob_head[2]`` path in revision A from a figure that the record of run 19
does not give to +26.2 ps.

What was not run
================

Revision B's metal-only form has no SIGNOFF PASS: the first try misses setup
at SS (+0.9 ps against +10.6 ps) and 15 corner spacing rules, and the second
try did not end in a database and misses the accept path (+26.7 ps). The
spare setting therefore stays off on main and release 1.2 was not made. The
own checks on revision B's metal-only form (scan shift, reset, SLVT, port
clocks) were not run.

.. figure:: 22_routed_metal_b.png
   :alt: routed layout of run 22's first metal-only revision B

   Run 22's first metal-only revision B: the 55 spare groups framed in
   orange, the 35 spares that it uses filled.
