=======================================================
Run 03: setup met on placement, missed on global routes
=======================================================

Run 03 took the commit that precomputes the reorder read addresses through
placement, with ``repair_timing`` after legalization (``make place
BUILD_DIR=build/run03``). Synthesis gave 63,503 cells, 6,091 flip-flops and a
die of 296.838 x 65.964 um at 48.0%.

On placement parasitics the timer found no setup violation, and
``repair_timing`` had nothing to do::

    [INFO RSZ-0098] No setup violations found
    tns max 0.0
    wns max 0.0

The congestion route that ends the stage (no overflow; M2 64%, M3 50%, M4 50%)
read the same netlist 71.7 ps short::

    lane_slot[1].u_lane.x1_result[34]$_DFF_P_/D   1004.9  1076.6  -71.7 (VIOLATED)
    lane_slot[1].u_lane.x1_taken$_DFF_P_/D        1001.4  1073.0  -71.5 (VIOLATED)
    tns max -1268.66

Every failing path starts at a lane's X1 result register and ends in the X1
result of the next lane: the bypass into the X1 select and the adder. The X1
result drives eleven loads through an INVx1 (the scan flop has only QN), with a
263 ps slew on 26 fF, and a NOR2x1 of the select drives six loads with 288 ps.
Those nets are long on global routes and short on the placement estimate, so
the repair never saw them.

Fix: the placement stage now repeats ``repair_timing`` on global-route
parasitics, legalizes again and reports on a fresh global route. Run 04 has the
result.

==============================  ==========  ==========
Figure                          Run 02      Run 03
==============================  ==========  ==========
WNS, placement parasitics       -69.0 ps    0.0 ps
WNS, global-route parasitics    -246.0 ps   -71.7 ps
TNS, global-route parasitics    -37,628 ps  -1,269 ps
Cells by Vt (L / R / SL)        n/a         23,811 / 42,519 / 0
==============================  ==========  ==========
