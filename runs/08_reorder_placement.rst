================================================
Run 08: reorder control beside the ready check
================================================

The change order compares the reorder head pointer with the ``rob_id`` of each
slot of the head group, so revision A must place the reorder control beside the
ready check (*int_issue specification*, *Head accept*). No net of revision A
joins the two. In run 05 the head pointer lay at x = 27 to 56 um, with the
entry state at the west end of the strip, and the median of the head register
was at 199 um.

The global placer builds a placer for each region besides the top level. A
region's placer treats every site of the core as free, turns every placement
blockage of the core into fixed area, a partial blockage in proportion to the
sites it blocks, whether or not the blockage touches the region, and divides
the region's cells by the region's area less that fixed area. The ten escape
blockages of the floorplan and the ten density screens of
``flow/global_place.tcl`` come to 68,166 sites, which is exactly the 993.86 um2
of the message. Rows and taps play no part, because a region's placer ignores
rows and the taps are not members of the group. The fence of run 05, repeated
on its power-grid checkpoint with the same 86 x 14 um box (5,925 cells and
696 um2, counted here from the reorder flip-flops and their private fan-in)::

    [INFO GPL-0015] Region area:                  1204.000 um^2
    [INFO GPL-0017] Fixed instances area:          993.860 um^2
    [INFO GPL-0018] Movable instances area:        786.936 um^2
    [ERROR GPL-0301] Utilization 374.482 % exceeds 100%.

With the twenty blockages removed, the same fence starts at 65.4%. With them,
a fence of 86 x 21 um starts at 96.9%. A fence must therefore be larger than
about 994 um2 plus its own cells, and the placer also takes the whole region
away from every other cell, which the middle band cannot spare. No region is
used.

Two simpler arrangements were placed first, each through ``make place``. With
the macros as in run 05 and the control registers held beside the head register
during global placement (x = 199 um), the control lay within 3 um of the head
register. The 512 entry-state flip-flops (allocated, done, fault and branch
bits) and their read logic followed it from the west end into the lanes at
x = 99 to 160 um, and lane paths missed setup on global routes by 5.0 ps, or by
49.7 ps with the block held at y = 52 um instead of 40 um. With the reorder
banks east of the front queue and nothing held, setup was met (+34.4 ps), but
the reorder logic moved to the free east end, with the head pointer at 245 um
and the head register at 154 um.

Run 08 combines the two. The four reorder banks stand east of the front queue,
at x = 186.6 to 235.1 um instead of 65.3 to 113.8 um, and the ``rt_`` pins,
which are spread over the banks, move east with them. The die, the front-queue
macros, the other pins and the 48% utilization are unchanged. The 30 control
registers (``rob_head``, ``record_read``, ``reset_hold``, ``flush``,
``flush_previous``, ``rt_valid``, ``rt_dst_valid``, ``rt_flush_rob_id`` and
``rt_flush_cause``) are held FIRM in a block of six by five at x = 170 um,
y = 44 um while global placement runs, and are then released to legalization
and repair. That point lies between the head register and the reorder banks,
and was taken from the placement with the banks moved and nothing held. The
entry state now lies south of the reorder banks, next to the control. The
floorplan check reads the distance of the medians::

    ok   reorder: reorder control 10.9 um from the head register in x (medians at 169.9 and 159.0 um)

Both columns are read at the end of ``flow/place.tcl`` at ``NUM_THREADS`` 4, on the flow of commit 2484a01 with the changes described here.
The flow of commit 45713b3 at 4 threads gave reports identical to those of
run 05.

===================================  ===============  ===============
Figure                               Run 05           Run 08
===================================  ===============  ===============
Reorder banks, x                     65.3 to 113.8    186.6 to 235.1
                                     um               um
Reorder control, median x            59.7 um          169.9 um
Head pointer, x                      27.6 to 56.7 um  166.3 to 173.6
                                                      um
Head register, median x              199.1 um         159.0 um
Entry state, x                       1.9 to 56.8 um   184.3 to 236.7
                                                      um
WNS, global-route parasitics         0.0 ps           0.0 ps
Worst setup slack, global routes     +25.5 ps         +41.5 ps
TNS, global-route parasitics         0.0 ps           0.0 ps
Worst hold slack, ideal clocks       +8.9 ps          +7.4 ps
Accept path slack                    180.3 ps         204.5 ps
Worst path from the head pointer     +62.7 ps         +45.7 ps
Global route overflow                0 (M2 62%)       0 (M2 64%)
Standard-cell area                   9,475 um2        9,497 um2
Placed cells, without taps           66,648           66,875
Cells by Vt (L / R / SL)             17,947 /         19,175 /
                                     51,083 / 0       50,082 / 0
Global placement, 4 threads          10 min 30 s      7 min 49 s
Placement stage, 4 threads           2 min 46 s       2 min 45 s
===================================  ===============  ===============

The worst path on global routes is still a lane path, from the X2 select
register of lane 2. The worst path from the head pointer now ends at the read
enable of a reorder bank. The runtimes were taken on a shared machine and show
no effect of the change. ``make check-floorplan``, ``make flow-check``,
``make check-floorplan-bad`` (with a new fault that moves the control to the
west end) pass, and ``make early`` passes its four checks. The placement of run 05 fails the new
check (139.4 um).

The clock tree, global routing and detailed routing were not run on this
placement. The change was not taken into the flow: the plan puts the reorder
banks west of centre under the ``rt_`` pins, and moving them east changes the
pin plan that the north partition is built to, which needs the plan's review
first. Run 07 was routed and signed on the placement of run 05. The run
was not repeated at 8 threads. The held point is a fixed setting and does not
follow the head register if the netlist changes; the experiment's floorplan
check reports such a drift.
