==========================================
Run 06: clock tree and global routing
==========================================

Run 06 continues from the placement of run 05 with the clock-tree, global-route,
detailed-route and finish stages of commit 45713b3, at 8 threads.

The clock tree is the tree builder's, with the platform's clock wire estimate
replaced by M5 (the platform's 51 ohm/um against M5's 19). The macros' clock
pins are taken off the clock before the tree is built, and each macro then
gets a BUFx12 of its own fed from the net above its nearest register leaf, so
that the macros sit at the registers' depth. Repair after the tree works at
the slow corner for setup and the fast corner for hold. Almost every scan link
runs straight from one flip-flop's output to the next SI pin and misses hold at
the fast corner by a few ps once the clock is propagated, so a buffer is put in
front of each such SI pin before the hold repair (2,364 links); the repair then
inserted 5,370 hold buffers, most of them on input ports, whose minimum delay
of 0 ps counts from the mean clock arrival.

======================================  ===============  ================
Figure                                  Clock tree       Global route
======================================  ===============  ================
Parasitics                              placement        global routes
WNS at SS                               0.0 ps           0.0 ps
Worst setup slack at SS                 +50.0 ps         +20.0 ps
Worst hold slack at FF                  +3.7 ps          -2.2 ps
Clock arrival, all registers, SS        338 to 414 ps    342 to 430 ps
Port registers, window at SS            33.9 ps          40.6 ps
Port registers, window at FF            26.5 ps          32.0 ps
Macro clock pins, SS                    406 to 422 ps    419 to 440 ps
Worst clock pin slew at SS              77.2 ps          71.5 ps
Overflow                                n/a              0 (M2 64%)
Antenna violations                      n/a              0
Standard-cell area                      10,195 um2       10,291 um2
Cells by Vt (L / R / SL)                18,820 /         18,848 /
                                        58,598 / 0       59,846 / 0
======================================  ===============  ================

Before its repair, the global route read WNS -14.4 ps and TNS -113.5 ps at SS
and -19.5 ps of hold at FF. The clock gates are clocked about 200 ps before the
registers they feed, because the tree builder puts them on a branch of their
own, and their enable paths are the worst setup paths after the tree. The
window at the port registers stays inside the 53 ps of the specification at
both corners. The clock slew limit of 60 ps applies at TT; the slow corner's
71.5 ps is not that figure, and the own check of the port clocks reads TT.

SLVT cells stay out of placement and repair. In a separate session on an
earlier placement the global-route stage ran with SLVT allowed, and the global
router did not stop (292 SLVT cells, 0.4%), so the stop seen in run 04 does not
recur there. The flow keeps SLVT out until a run needs it.

Detailed routing started from this global route and did not finish. Each pass
took 37 to 51 minutes at 8 threads and peaked at 26 GB, and the count fell
slowly after the second pass::

    pass 0   23,540 violations   (9,411 end-of-line keep-outs on M2)
    pass 1    5,014
    pass 2    4,439   (1,944 end-of-line keep-outs on M2, 457 spacing on M3)

The run was stopped with the session during the fourth pass, so there is no
routed database, GDS or extraction yet. Most of what remains sits on M2, where
the global route used 64% of the capacity with an adjustment of 0.5. The next
run must read where the M2 violations cluster before changing anything; the
fill placed ahead of the router and the density under the macro row are the
first suspects.

The signoff checks that need no routed wires ran on this database
(``-D layout=7_global_route``): lock, design, bench, coverage, mutants, gate
simulation of the synthesized and global-routed netlists, size, equivalence,
structure, crossings, placement, macros, grid and goals passed. The checks of
constraints (sdc, constrained, exceptions) stop without routed nets to
extract, and the layout, timing and deck checks were not run.
