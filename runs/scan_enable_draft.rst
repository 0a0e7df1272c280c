==============================
Designed scan_en distribution
==============================

This section records the clock tree and global route stages of the flow at
96f6632, run at 4 threads on run 10's placed database, against the same two
stages of run 10. The stages after global routing were not run, so no figure
here is read on extracted wires.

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

Not run
=======

Detailed routing, the ECO round, the finish stage and sign-off were not run,
so the 320 ps limit has not been checked on extracted wires. With run 10's
ratio between sign-off and global-route estimates on this net (340.4 against
241.5 ps, mostly wire), the new tree would read about 220 ps at SS. Its slew is
now set more by the cells than by the wires, so the ratio is expected to be
smaller. ``make scan-enable-report`` was not run on a bad input.
