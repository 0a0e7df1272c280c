==========================================
Run 13: the designed scan_en distribution
==========================================

Run 13 is the flow of commit 7f852f4 from the clock tree stage on run 10's
placement, at 8 threads and at 12 for detailed routing, followed by the full
sign-off run. It adds the designed ``scan_en`` distribution to the flow of
run 11. The distribution was first tried in the clock tree and global route
stages alone, at 4 threads, on the flow of 96f6632; the sections up to
*Run 13* record that trial against run 10, and their figures are read on
global-route estimates.

Cause
=====

In run 10, ``scan_en`` reaches 7,050 scan flops and the 1,013 clock gates and
clones through the port buffer and a tree built by repair: by the placement
stage with the case analysis lifted, again by the clock tree stage for the
new clones, and once more at global routing with a 20% slew margin. The tree
is chains of BUFx24, up to 32 deep, whose nets reach 119 loads and 125 um of
half-perimeter. On global-route estimates its worst pin read 241.5 ps at SS
and about the same at TT and FF, so the slew is set by the wires and not by
the cells. Extraction reads such nets slower still, and sign-off found 17
clock gate SE pins over the 320 ps limit, the worst at 340.4 ps.

Fix
===

``flow/scan_enable_structure.tcl`` rebuilds the distribution in the clock tree
stage, after the clock structure and its gate clones are placed and before the
stage's repair. It traces the tree from the port buffer, removes the buffers
of earlier stages (125 in this run), and builds:

=======  =====================================================  ===========
Level    Loads                                                  Cell
=======  =====================================================  ===========
port     the port buffer, kept at the pin                       BUFx12 (R)
trunk    one buffer per clock tap region, each driving the      BUFx16f
         next one to the east and its region's branches
branch   up to 8 leaves within 40 um (half-perimeter)           BUFx8
leaf     up to 32 SE pins within 26 um (half-perimeter)         BUFx4
=======  =====================================================  ===========

The buffers are placed at the centroid of their loads and legalized. A buffer
whose loads read more than 180 ps at SS on placement estimates takes the next
size (none did in this run). The structure's nets are marked dont_touch, so
the later repairs leave them alone. The database then refuses new connections
to them, so the mark is lifted while the stage splits gate clones at its end.

The first version had leaves of up to 56 SE pins within 36 um and a 220 ps
sizing target (758b032). It read 219.8 ps at SS on placement estimates but
267.3 ps on global routes, and 223.9 ps at FF. The worst leaves carried
55 SE pins of about 1 fF each and 16 to 21 fF of wire. A BUFx6f leaf whose
output read 181 ps reached its far pins at 262 ps, so 80 to 90 ps was lost on
the leaf wire (falling edge shown)::

    Net net_scan_enable_leaf_98
     Pin capacitance: 44.0-57.9
     Wire capacitance: 21.3-21.3
     55   79.2  135.5   48.1 1236.2 v scan_enable_leaf_98/Y (BUFx6f_ASAP7_75t_L)
                222.1   65.2 1301.4 v lane_slot[2].u_lane.r_slot[51]$_DFF_P_/SE

The leaves were then cut to 32 pins within 26 um and the target lowered to
180 ps (96f6632), and the two stages were run again.

Results
=======

The clock tree stage log reads::

    scan_en buffers removed: 125
    scan_en structure: 8 trunk, 47 branch and 283 leaf buffers for 8059 SE pins
    scan_en buffers upsized for slew, pass 0: 0

and ``make scan-enable-report`` on the global-route database::

    scan_en distribution, global-route parasitics
      level   buffers  max_fanout   max_span_um  widest
      port          1           1          41.1  input10320
      trunk         8           8         105.9  scan_enable_trunk_0
      branch       47           8          39.7  scan_enable_branch_25
      leaf        283          33          25.3  scan_enable_leaf_17
      SE loads: 8063
      corner   pins           worst_ps  pin
      slow     scan_en           156.9  u_scoreboard.ready[74]$_SDFF_PP1_/SE
      slow     gate_SE           152.1  clk_gate_clone_428/SE
      slow     gate_ENA          228.9  lane_slot[0].u_lane.x2_operand_gate.gate/ENA
      typical  scan_en           113.5  u_scoreboard.ready[89]$_SDFF_PP1_/SE
      fast     scan_en            96.8  u_scoreboard.ready[89]$_SDFF_PP1_/SE

The four SE pins added by the clone split at the end of the stage raise one
leaf to 33 loads. The slew now falls from SS to FF as a cell's does, which
shows that the leaf wires no longer set it.

=============================================  =================  =================
Figure                                         Run 10             96f6632
=============================================  =================  =================
``scan_en`` buffers after global route         148 (BUFx24)       338
Largest fanout, span of one buffer             119, 125.5 um      33 (leaf),
                                                                  105.9 um (trunk)
Worst ``scan_en`` slew, global route, SS       241.5 ps           156.9 ps
Same at TT and FF                              239.0, 243.6 ps    113.5, 96.8 ps
Worst clock gate SE slew, global route, SS     241.5 ps           152.1 ps
Worst clock gate ENA slew, global route, SS    230.7 ps           228.9 ps
Port to latest SE pin at SS, global route      about 3.65 ns      562.5 ps
Setup, hold WNS after the clock tree stage     +15.3, 0.0 ps      +15.3, 0.0 ps
Setup, hold WNS after global route             +20.2, +5.0 ps     +20.0, +5.1 ps
Global route slew repair                       29 buffers,        9 buffers,
                                               17 nets            5 nets
Hold buffers at global route                   21                 28
Cells after the clock tree stage               73,346             73,556
Cells after global route, cell area            73,402, 9,961 um2  73,597, 9,936 um2
Global route overflow                          0                  0
=============================================  =================  =================

The cells are all standard cells of the stage's database, taps included, and
the area is the stage's design area. Run 10's ``scan_en`` figures were read by
the same report on run 10's global-route database. Its port-to-pin time is
read on a later rebuild of the same flow on the same placement (147 buffers,
241.5 ps became 237.4 ps there), since run 10's database had been replaced by
then. Both modes hold ``scan_en`` by case analysis, so that time is not a
timed path, but the new tree settles in well under the 10 ns shift clock.

In the trial, detailed routing, the ECO round, the finish stage and sign-off
were not run, so the 320 ps limit was first checked on extracted wires in run
13. ``make scan-enable-report`` is a report, not a check, and was not run on
a bad input.

Run 13
======

The clock tree stage of run 13 removed the 125 repair buffers of the
placement stage and built 8 trunk, 47 branch and 283 leaf buffers for the
``scan_en`` loads; the same report on run 13's global-route database reads
156.5 ps at SS, 113.5 ps at TT and 96.8 ps at FF at the worst ``SE`` pin, and
151.4 ps at SS at the worst clock-gate ``SE`` pin::

      corner   pins           worst_ps  pin
      slow     scan_en           156.5  u_scoreboard.ready[74]$_SDFF_PP1_/SE
      slow     gate_SE           151.4  clk_gate_clone_428/SE
      slow     gate_ENA          229.3  lane_slot[0].u_lane.x2_operand_gate.gate/ENA
      typical  scan_en           113.5  u_scoreboard.ready[89]$_SDFF_PP1_/SE
      typical  gate_SE           105.1  clk_gate_clone_423/SE
      typical  gate_ENA          152.1  lane_slot[0].u_lane.x2_operand_gate.gate/ENA
      fast     scan_en            96.8  u_scoreboard.ready[89]$_SDFF_PP1_/SE
      fast     gate_SE            85.9  clk_gate_clone_423/SE
      fast     gate_ENA          116.8  clk_gate_clone_10/ENA

The clock-gate enables (``ENA``) are functional nets, buffered by repair, and
stay under the limit. The ECO round then read::

    figures before any round
      worst setup slack at the slow corner      -6.6 ps
      worst hold slack at the fast corner       -2.3 ps
    round 1
      cells added or changed                34
      nets routed again                     71 of 72463
      detailed route violations             0
    figures after round 1
      worst setup slack at the slow corner      10.6 ps
      worst hold slack at the fast corner        3.3 ps

The first full sign-off run read SIGNOFF FAIL only because the pending rows
of slack and electrical had nothing left under them. With the rows removed,
the sign-off run in both modes, recorded with ``--record``, read::

    SIGNOFF PASS int_issue: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every electrical item passes: no pin is over the 320 ps slew limit at any
corner.

=================================  =======================  =======================
Figure (sign-off)                  Run 11                   Run 13
=================================  =======================  =======================
verdict                            FAIL (stale pending)     PASS
SE pins over 320 ps at SS          24 (359.9 ps)            0
setup SS / TT / FF (ps)            +12.0 / +267.8 / +317.0  +10.6 / +262.6 / +310.7
hold FF / TT / SS (ps)             +3.6 / +6.9 / +16.2      +3.3 / +7.8 / +11.7
clock latency SS, skew (ps)        292.0, 72.0              297.5, 72.3
port registers from the mean (ps)  35.8                     35.1
clock slew at TT (ps)              59.1                     58.3
placed cells, cell area (um2)      71,164, 8,881            71,345, 8,855
power at TT (mW), IR drop          35.7, 1.11%              35.7, 1.11%
=================================  =======================  =======================

The five worst setup paths at SS, all in ``func``, are bypass paths of the
lanes from a select register to a result copy: lane 1 ``x1_select_x1[6]`` to
``for_lane[0].x1_copy[58]`` (+10.6 ps), lane 2 ``x1_select_x1[12]`` to
``for_lane[0].x1_copy[53]`` (+10.8 ps), lane 0 ``x2_select_x2[11]`` to
``for_lane[2].x2_copy[38]`` (+12.4 ps), lane 0 ``x1_select_x1[12]`` to
``for_lane[2].x1_copy[39]`` (+13.1 ps) and lane 0 ``x2_select_x2[11]`` to
``x2_result[60]`` (+13.1 ps). The worst has 20 cell stages (934 ps from the
clock pin to D) and is launched from an ungated leaf at 350 ps and captured
at a clock-gate clone of another branch at 264 ps, so 86 ps of clock skew
works against it. Such a path is limited by the select fanout and the
operand mux of the bypass, and by the skew between gated and ungated leaves
of different branches, which the balance does not judge path by path.

The own checks on run 13's final database: the scan shift simulation passes
on all eight chains (2,694 cycles), the four-state reset simulation and the
SLVT share (0%) pass, and the port-clock check fails at SS (63.0 ps against
its 53 ps window; 46.6 ps at TT and 37.4 ps at FF pass). Hold and delay cells
by cause (``make hold-report``): 924 hold buffers behind input ports, none
on scan links and 383 between registers, and 892 delay cells on scan links
between leaves.
