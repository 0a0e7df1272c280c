====================================
Run 07: first routed and signed pass
====================================

Run 07 is the flow of commit 5ab2192 from synthesis to GDS, at 8 threads and
at 12 for detailed routing, followed by the full sign-off run in modes
``func`` and ``shift``. Its netlist and placement are those of run 05 byte for
byte. The clock tree differs from run 06 in one place: a leaf whose sinks read
more than 66 ps at SS on placement parasitics gets the next larger buffer, and
one leaf was upsized. That loop reads the slews without forcing a timing
update first, so its choice may rest on slews from before the macros were hung
on the tree.

Detailed routing converged in six passes and 59 minutes, with a peak of
27.8 GB. Run 06 had been stopped during its fourth pass, after the three
passes that route every worker, so the slow fall seen there was not a failure
to converge. The violations of the early passes were spread over the whole
strip, denser in the lanes and at the issue queue, with no cluster at the
macros or the pins::

    pass 0   23,863 violations   14 min 25 s   (9,243 end-of-line keep-outs on M2)
    pass 1    4,910              18 min 53 s
    pass 2    4,130              15 min 23 s
    pass 3      130               8 min 23 s
    pass 4        5               1 min 56 s
    pass 5        0

The ECO stage then extracted the routed database. Setup was met at SS
(+2.6 ps), hold missed at FF by up to 10.0 ps, and two clock-gate clock pins
read up to 76.0 ps at TT. Of the 112 endpoints within 3 ps of a hold miss, 111
are scan inputs. Each scan link crosses between two gated branches of the
tree, and the capturing register is clocked up to 40 ps after the launching
one, which the 14 ps buffer put on each link at the clock-tree stage does not
cover::

    lane_slot[1].u_lane.x2_control[8]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)   230.8 v
    scan_hold_95111293/Y (BUFx2_ASAP7_75t_R)                            244.9 v
    lane_slot[2].u_lane.for_lane[1].x2_copy[10]$_DFF_P_/SI              244.9 v
    ...
    slack (VIOLATED)                                                    -10.0

The repair round put 191 hold buffers on those links and split the two slow
clock-gate pins off their leaves. Its incremental detailed route reached 331
violations after two passes, then stopped in the third::

    [ERROR DRT-1231] Pin lane_slot\[1\].u_lane.r_slot\[55\]$_DFF_P_/D does not have access point

The round was switched off (``eco(rounds)`` 0), and the stage passed the
routed database on unchanged. A later trial of the same round, with a retry
that unroutes the named flop's nets and routes again, got past that pass but
ended its 64 passes with 331 violations (181 M2 and 101 M1 spacing, most of
them between signal wires, clock nets among them, and the VDD and VSS rails). A hold repair by threshold-voltage swaps
(launching flip-flops from L to R, which keeps every shape) was tried in a
separate session; it left setup unreadable (-1,001.7 ps after the swaps) and
was dropped. The two misses stand in ``signoff/pending``.

=====================================  ===============  ================  ===============
Figure                                 Clock tree       Global route      Extracted
=====================================  ===============  ================  ===============
WNS at SS                              0.0 ps           -5.9 ps           0.0 ps
Worst setup slack at SS                +50.0 ps         -5.9 ps           +2.6 ps
Worst hold slack at FF                 +3.7 ps          -0.5 ps           -10.0 ps
Port registers, window at SS           33.9 ps          36.7 ps           32.5 ps
Port registers, window at TT           not read         not read          28.9 ps
Port registers, window at FF           26.5 ps          29.0 ps           27.1 ps
Worst register clock pin slew          66.8 ps at SS    79.4 ps at SS     54.2 ps at TT
Overflow                               n/a              0 (M2 64%)        n/a
Routing violations                     n/a              n/a               0
Standard-cell area                     10,194 um2       10,276 um2        10,276 um2
Cells, without taps and fill           75,031           76,104            76,104
=====================================  ===============  ================  ===============

Before its repair, the global route read WNS -27.3 ps and -19.0 ps of hold.
The registers' clock pins read 54.2 ps at TT on extracted wires against 79.4 ps
at SS on global routes; the clock-gate pins, which the finish report does not
list, read 76.0 ps at TT in the ECO stage.

The sign-off run (all checks, both modes, SS, TT and FF on its own
extraction) reads SIGNOFF FAIL. Setup is met at every corner, and DRC, LVS,
routing, IR drop, power, clocks, constraints and the logic checks pass::

    OPEN  slack        30 of 36 items passed
          fail hold/func/FF: -0.010008 ns (at least 0), lane_slot[1].u_lane.x2_control[8]$_DFF_P_/QN
          to lane_slot[2].u_lane.for_lane[1].x2_copy[10]$_DFF_P_/SI; 112 of 14708 endpoints miss
    OPEN  electrical   10 of 13 items passed
          fail slew/func/SS: 23 pins over; worst lane_slot[0].u_lane.x2_result_gate.gate/ENA 0.392 ns (at most 0.32)
          fail port_buffers: 73 ports meet logic with no buffer or pad between: cfg_req, cfg_rst_n, ...

=====================================  ==========================
Sign-off figure                        Run 07
=====================================  ==========================
Worst setup slack, SS / TT / FF        +2.6 / +204.8 / +282.9 ps
Worst hold slack, SS / TT / FF         -7.5 / -6.9 / -10.0 ps
Clock latency at SS, skew              368.9 ps, 81.0 ps
Port registers from the mean           34.3 ps (limit 53 ps)
Clock slew at TT                       54.2 ps (limit 60 ps)
Power on the workload, TT              34.7 mW (20.0 mW macros)
Static IR drop                         1.36% (9.5 mV)
Wire length, vias                      578,702 um, 836,555
Routing and DRC violations             0 and 0
Utilization                            54.1%
=====================================  ==========================

The clock-gate pins that the ECO stage read at 76.0 ps are not among the
clock pins that sign-off limits, and sign-off's clock slew is 54.2 ps. The 73
inputs without a buffer are the ``cfg_`` inputs, 36 ``rf_operand`` bits,
``rst_n`` and ``scan_en``. Their nets go straight to flip-flops or logic,
because the flow buffers no port and only some inputs got hold buffers. The
23 slew misses at SS are on nets that global-route repair left just under the
limit on its estimate (317 ps at the worst pin).

The own checks pass on the final database: eight chains of 881 to 882
flip-flops shift in simulation of the final netlist, control outputs are
known after reset, SLVT is 0%, and the port-register window is 32.5, 28.9 and
27.1 ps at SS, TT and FF with a worst register clock slew of 54.2 ps at TT.
The hand-off views (LEF, Liberty at SS, TT and FF in a session each, SDC, GDS,
netlist, SPEF) were built from this database.

What failed or was not done: the hold repair after routing, the 73 port
buffers and the 23 slew misses, and the trunk along the strip that the
specification describes (the tree is the tree builder's). On global routes the three worst
scan links read +7.4 to +9.1 ps and after extraction -8.6 to -10.0 ps, a
difference of about 17 ps, and 6,266 scan inputs lie within 25 ps on global
routes, 4,692 of them between different leaves. A blanket margin at global
routing would add thousands of buffers, so the next run must give the scan
links more delay where the clock tree stage buffers them (a delay cell in
place of BUFx2), buffer the inputs, and repair slew with a margin.
