=================================================
Run 04: repair to a margin, SLVT out of placement
=================================================

Run 03 met setup on placement parasitics and missed by 71.7 ps on global
routes. Two ways of closing that gap were tried on the global-placement
checkpoint of commit ae4115c before run 04.

Repair on global-route parasitics, in the same session as the congestion
route, stopped in the incremental router::

    [ERROR GRT-0228] Horizontal edge usage exceeds the maximum allowed. (39, 12) usage=65535 limit=3300

Repair on placement parasitics to a 100 ps margin finished (267 endpoints,
104 cells swapped to SLVT, 12 upsized), but the global route that follows
stopped the same way, and it did so again when the repaired database was
written and routed in a new session::

    [ERROR GRT-0229] Vertical edge usage exceeds the maximum allowed. (251, 3) usage=65535 limit=3400

With SLVT cells kept out of placement (``placement(dont_use)``), the same
repair swapped 53 cells to LVT and upsized 91, and the global route finished
with no overflow. SLVT is therefore not used before routing; where it is
needed later, the global router must first be shown to accept it.

Run 04 is the flow of commit 3180744 as ``.ci/run`` runs it from a clean
clone.

=================================  ==========  ==========
Figure                             Run 03      Run 04
=================================  ==========  ==========
WNS, placement parasitics          0.0 ps      0.0 ps
WNS, global-route parasitics       -71.7 ps    -77.7 ps
TNS, global-route parasitics       -1,269 ps   -340 ps
Worst hold slack, ideal clocks     not read    +8.6 ps
Accept path slack                  not read    180.4 ps
Global route overflow              0           0
Standard-cell area                 8,960 um2   9,007 um2
Cells by Vt (L / R / SL)           23,811 /    18,871 /
                                   42,519 / 0  48,088 / 0
=================================  ==========  ==========

The flow's own check (``make flow-check``) then failed run 04::

    FAIL supplies: rebuffer11307/VDD is not on a POWER net

The repair's new buffers were added after the supplies were connected.
``global_connect`` now follows ``repair_timing``; the fix changes no cell or
position, so the figures above stand.

The lanes' X1 stage still misses on global routes: the worst paths run from a
lane's X1 or X2 result register through the next lane's X1 select, adder and
branch compare. The placement estimate sees these nets about 70 to 100 ps
faster than the global router, and sizing on that estimate does not close
them. The next fix belongs in the RTL or the floorplan of the lanes (the bypass
buses cross all three lanes in every bit), not in more repair.
