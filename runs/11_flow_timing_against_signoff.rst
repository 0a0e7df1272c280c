======================================================
Run 11: the flow's timing matched to sign-off's timing
======================================================

Run 10's ECO stage read +22.1 ps of setup at SS and +7.6 ps of hold at FF
after its round, where sign-off read -0.3 ps and -3.8 ps on the same
database. A round cannot close anything with a reading that is 8 to 22 ps
optimistic, so the two worst paths were read in the stage's own way and in
sign-off's way, one term at a time, before anything else was changed.

Correlation on run 10's database
================================

The probes read run 10's final database in one OpenROAD session each, with
the flow's corners, Liberty and constraints, and changed one thing at a time:
the SPEF (the stage's own, the finish stage's, or sign-off's), the number of
corners loaded, and whether the constraints were read before or after the
SPEF. The paths are the worst setup path at SS (lane 0, ``x2_select_x2[11]``
to ``for_lane[1].x2_copy[58]``) and the worst input-port hold path at FF
(``rn_slot0[12]`` to ``u_rename_input.n_slot[12]``).

==============================================  ========  =======  =======  =======
Reading                                         setup SS  hold FF  hold TT  hold SS
==============================================  ========  =======  =======  =======
sign-off, run 10 (one corner a session)         -0.3      -3.8     -1.3     +3.6
ECO stage after its round (own SPEF)            +22.1     +7.6     n/a      n/a
ECO's SPEF, SS and FF, SPEF first               +22.1     +7.6     n/a      +21.6
finish SPEF, one corner, constraints first      -0.3      +1.7     n/a      n/a
sign-off's SPEF, one corner, constraints first  -0.3      +1.7     n/a      n/a
finish SPEF, one corner, SPEF first             -0.3      -3.8     n/a      n/a
finish SPEF, three corners, SPEF first          -0.3      -5.3     -2.9     +0.3
==============================================  ========  =======  =======  =======

Two terms differ, and the extraction is not one of them: the finish stage's
SPEF and sign-off's give the same slack to 0.1 ps, and an extraction with
sign-off's via resistances set on the cut layers gives the same figures too.

*Net names.* The clock structure named each of its 329 nets after the buffer
that drives it. The SPEF that the ECO stage writes and reads back then leaves
those drivers partly unannotated::

    Found 106 unannotated drivers.
    Found 329 partially unannotated drivers.

so the clock tree's own wires were missing from the stage's timing, and both
clock arrivals of a path moved. The finish stage renamed those nets before
it wrote its SPEF, which is why sign-off and the finish stage agreed while the
ECO stage did not. The structure now names each net ``net_`` and its
buffer's name where it builds it (``flow/clock_structure.tcl``), and the
finish stage only checks that no net is named like an instance. On run 10's
ECO database that check stops the stage::

    329 nets are named like instances, such as clk_trunk_0

*Order of the constraints and the wires.* The port budgets count from the
register nearest the mean clock arrival, which ``at_mean_arrival`` picks when
the constraints are read. Sign-off reads the SPEF first. Read before the
wires, the constraints picked another register, and hold on the input ports
read 5.5 ps better. The global-route, ECO and finish stages, the clock report
and the timing views now read the constraints after the parasitics and the
parasitics again after the constraints (their loads are set there); the clock
tree stage reads them on estimated wires after the structure is built and
again after its balance.

What remains is the choice of one reference register for three corners where
sign-off chooses one for each: with three corners loaded the flow reads hold
on input ports 1.5 ps (FF), 1.6 ps (TT) and 3.3 ps (SS) worse than sign-off,
and setup within 1.5 ps at every corner. The round's margins are set from
that residual: setup 10 ps and hold 3 ps, which cover the round's new nets
until they are routed (``flow/settings.tcl``, engineering change).

Run 11
======

Run 11 is the flow of commit 77b0227 from the clock tree stage on run 10's
placement, at 8 threads and at 12 for detailed routing, followed by the full
sign-off run in modes ``func`` and ``shift``. Besides the two fixes above, the
clock tree stage keeps every signal port net (1,338) from repair, so that
hold repair puts its delay behind the port buffer, and the ECO round repairs
slew and capacitance on extracted wires before timing. Its scan_en buffering
is still run 10's, by repair on estimates.

The ECO stage read its database as sign-off then did::

    figures before any round
      worst setup slack at the slow corner     -29.7 ps
      worst hold slack at the fast corner       -1.2 ps
    round 1
      cells added or changed                41
      nets routed again                     89 of 72282
      wires cut inside a pin, rerouted      179
      detailed route violations             0
    figures after round 1
      worst setup slack at the slow corner      12.0 ps
      worst hold slack at the fast corner        3.0 ps

Five upsized cells closed 34 setup endpoints and 35 hold buffers closed 34
hold endpoints. Sign-off read +12.0 ps of setup at SS and +3.6 ps of hold at
FF, so the stage's reading and sign-off's now differ by 0.0 ps and 0.6 ps.

==========================================  ======================  =======================
Figure                                      Run 10                  Run 11
==========================================  ======================  =======================
ECO stage, setup SS after the round (ps)    +22.1                   +12.0
sign-off setup SS / TT / FF (ps)            -0.3 / +263.5 / +311.5  +12.0 / +267.8 / +317.0
ECO stage, hold FF after the round (ps)     +7.6                    +3.0
sign-off hold FF / TT / SS (ps)             -3.8 / -1.3 / +3.6      +3.6 / +6.9 / +16.2
hold buffers: input port / scan link / reg  815 / 1 / 411           933 / 0 / 384
link delay cells on scan links              892                     892
SE pins over 320 ps at SS (worst, ps)       17 (340.4)              24 (359.9)
port-clock window at SS, own check (ps)     61.9                    61.8
placed cells                                71,076                  71,164
power at TT (mW)                            35.7                    35.7
static IR drop                              1.30%                   1.11%
==========================================  ======================  =======================

Sign-off read SIGNOFF FAIL only because the pending row for slack had
nothing left under it; the electrical check stayed open on the ``SE`` pins of
clock-gate clones, now 24 pins at up to 359.9 ps at SS. The ECO round's slew
repair found one violation on its extracted wires, so it did not reach those
pins; the designed ``scan_en`` distribution (run 13) is the fix. Every other
check passed: DRC, LVS, routing, IR drop, power, clocks (latency 292.0 ps at
SS, skew 72.0 ps, port registers 35.8 ps from the mean, clock slew 59.1 ps at
TT), equiv, gatesim, bench, coverage and mutants.

The own port-clock check still fails at SS: the port registers span 61.8 ps
(265.9 ps at ``lane_slot[1].u_lane.x2_result[3]`` to 327.7 ps at
``lane_slot[1].u_lane.x1_operand[77]``) against its 53 ps window, and passes
at TT (45.9 ps). Judging the 104 leaves that clock port registers by those
registers alone moved the span by 0.1 ps. Both extremes hang on leaf buffers
of the smallest size, BUFx2: ``clk_leaf_59`` clocks one register and is
early with no smaller size to step to, and ``clk_leaf_243`` clocks ten and
is late on extracted wires, where the balance on placement estimates left it.
