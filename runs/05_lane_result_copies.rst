======================================================
Run 05: lane result copies and X2 branch resolution
======================================================

Run 04 missed setup on global-route parasitics by 77.7 ps. Its worst paths
all started at a lane's X1 result register. Each bit of that register fed the
R, X1 and X2 operand selects of all three lanes, 18 loads spread along the
datapath, through a buffer tree of two stages::

     6   20.0   75.3   74.2  162.9 ^ place9285/Y (BUFx5_ASAP7_75t_R)
     3   22.1  174.0  126.3  289.2 ^ place9284/Y (BUFx2_ASAP7_75t_R)
     ...
     2   25.0  310.1  124.6  511.3 ^ _071375_/Y (NOR2x1_ASAP7_75t_L)

Two nets of the path, the second buffer's output and the select's output,
carry 22 and 25 fF on global routes against 15 and 11 fF on the placement
estimate. Together they account for about 130 ps of the 170 ps between the
two readings of that path. On a sample of 1,642 nets the global router's wire
capacitance was 1.19 times the placement estimate overall, and 1.09 to 1.16
times for nets above 1 fF, so a scaled wire estimate would not have shown
these two nets either.

The RTL was changed in two ways. Each lane now has one copy of its X1 result
register and one of its W result register for each consuming lane, so that a
copy drives only the selects inside one lane (1,152 flip-flops, kept apart in
synthesis by a keep attribute on their processes). A branch executed in X1
now carries its operands into X2 and resolves there, so the branch compare
left the X1 bypass loop. The ports behave as before, cycle for cycle, with
valid data. The same change set added the ``rt_flush_cause`` output.

=================================  ==========  ==========
Figure                             Run 04      Run 05
=================================  ==========  ==========
Cells after synthesis              63,503      65,273
Flip-flops                         6,091       7,050
Die                                296.838 x   300.510 x
                                   65.964 um   66.780 um
WNS, placement parasitics          0.0 ps      0.0 ps
WNS, global-route parasitics       -77.7 ps    0.0 ps
Worst setup slack, global routes   -77.7 ps    +25.5 ps
TNS, global-route parasitics       -340.1 ps   0.0 ps
Worst hold slack, ideal clocks     +8.6 ps     +8.9 ps
Accept path slack                  180.4 ps    180.3 ps
Global route overflow              0           0 (M2 62%)
Standard-cell area                 9,007 um2   9,475 um2
Cells by Vt (L / R / SL)           18,871 /    17,947 /
                                   48,088 / 0  51,083 / 0
=================================  ==========  ==========

The worst path on global routes now runs from a lane's X2 select register
through the X2 adder and branch compare to ``done_fault`` (+25.5 ps). Three
wire buffers on the scan enable tree miss the slew limit by up to 10.5 ps at
placement; the clock-tree stage repairs slew again.

The reorder control is still not beside the ready check. The reorder head
register lies at x = 27 to 56 um and the head register's median at 199 um.
A fence region for the reorder buffer's flip-flops and their private fan-in
(5,472 cells, 663 um2, in an 86 x 14 um region at the boundary of the reorder
and front-queue macros) stopped global placement::

    [INFO GPL-0017] Fixed instances area:          993.860 um^2
    [INFO GPL-0019] Utilization:                   347.934 %
    [ERROR GPL-0301] Utilization 347.934 % exceeds 100%.

The region holds no fixed cell, so the placer's count of 994 um2 is not
understood. The fence was taken out again, and run 05 places as run 04 did.
