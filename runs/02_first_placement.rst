==========================================
Run 02: first placement of the full design
==========================================

The full netlist at ``QUEUE_DEPTH`` 16 (59,649 cells before scan) was taken
through the floorplan, grid and timing-driven global placement, then scan
stitching, ``repair_design`` and legalization, with 8 threads.

The first attempt stopped in ``repair_design`` right after scan stitching::

    Signal 11 received
     2# odb::dbITerm::getInst() const
     5# rsz::RepairDesign::repairDriver(...)

The stitch rewires about 6,100 scan inputs and removes the tie cells of the
scan outputs, and the timer of the same session still held the old
connections. Global placement now writes its own checkpoint, and stitching,
repair and legalization run in a new session that reads it. The same database
then repaired without error.

The second attempt finished. Figures at SS with 5% OCV, the 10% macro derate
and 35 ps of setup uncertainty, from placement parasitics, before any setup
repair:

========================  ================
Die                       287.1 x 63.8 um
Utilization (floorplan)   48.0%
Utilization (placed)      50%
Scan                      8 chains of 761 to 762 flops, 1 lockup latch
WNS / TNS                 -69.0 ps / -2,055.6 ps
Global route overflow     0 (M2 at 67%, M3 at 53%, M4 at 54%)
WNS after global route    -246.0 ps
========================  ================

The worst placed paths were the reorder buffer's head register to the read
enable of its north-edge macros (-69.0 ps) and a lane's X2 result through the
next lane's X1 select and adder (-62.5 ps). The first was fixed in the RTL: the
read address of every possible retire count is now formed from the head
register, so the retire decision only selects one. The second is left to
sizing, and ``repair_timing`` was added after legalization. The figure after
global route is not yet understood; it is read again after the next run.
