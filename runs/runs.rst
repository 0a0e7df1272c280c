====
Runs
====

Each run is the flow of the commit named, at ``NUM_THREADS`` 8, read at SS with
5% OCV, the 10% macro derate and 35 ps of setup uncertainty. Timing before the
clock tree uses ideal clocks. Hold is the worst hold slack at SS with ideal
clocks, before any hold repair. Area is the standard-cell area after the stage.

=====  =======  ===============  ========  =========  ========  ========  =====  =========  =====================================
Run    Commit   Stage reached    WNS (ps)  TNS (ps)   Hold      Overflow  DRC    Area um2   Record
=====  =======  ===============  ========  =========  ========  ========  =====  =========  =====================================
01     305cf3c  synthesis        n/a       n/a        n/a       n/a       n/a    7,630      trial synthesis and queue depth
02     17f9983  placement        -69.0     -2,055.6   not read  0         n/a    8,767      first placement of the full design
03     01921c6  placement        -71.7     -1,268.7   not read  0         n/a    8,960      setup met on placement, missed on routes
04     3180744  placement        -77.7     -340.1     +8.6      0         n/a    9,007      repair to a margin, SLVT out
05     45713b3  placement        0.0       0.0        +8.9      0         n/a    9,475      lane result copies
06     45713b3  global route     0.0       0.0        -2.2      0         n/a    10,291     clock tree and global routing
07     5ab2192  sign-off         0.0       0.0        -10.0     0         0      10,276     first routed and signed pass
08     2484a01  placement        0.0       0.0        +7.4      0         n/a    9,497      reorder control beside the ready check
09     932a4b0  ECO route test   n/a       n/a        -10.0     n/a       0      n/a        ECO repair round (quarter, then whole die)
10     88dfcaf  sign-off         -0.3      -0.3       -3.8      0         0      8,874      reorder banks east and the designed clock tree
11     77b0227  sign-off         0.0       0.0        +3.6      0         0      8,881      flow timing matched to sign-off
12     2ccdc13  sign-off         -0.3      -0.3       -3.6      0         0      8,880      revision B by ECO on run 10
13     7f852f4  sign-off         0.0       0.0        +3.3      0         0      8,855      designed scan_en distribution
14     7f852f4  sign-off         0.0       0.0        +3.3      0         0      8,861      revision B by ECO on run 13
15     d855407  release          0.0       0.0        +3.3      0         0      8,855      release 1.0 from a clean checkout
16     aaf92c7  measurement      n/a       n/a        n/a       n/a       n/a    n/a        the core clock by leaf on release 1.0
17     b55b196  sign-off         0.0       0.0        +3.1      0         0      8,850      the core clock balanced to the mean
18     4c4e628  sign-off         0.0       0.0        +3.1      0         0      8,850      run 17 with the ECO round's 20 ps margin
19     5498228  release          0.0       0.0        +3.1      0         0      8,850      release 1.1 from a clean checkout
20     6876c26  global route     0.0       0.0        +5.0      0         n/a    10,022     spare cells, trial before routing
21     5616dac  sign-off         0.0       0.0        +3.3      0         0      8,933      revision A routed with spare cells
22     dd85ba5  sign-off         0.0       0.0        +3.3      0         0      8,933      spares from synthesis, metal-only B tries
23     3916473  sign-off         0.0       0.0        +3.3      0         0      8,937      tap buffers, metal-only B in rounds
24     16a2ce6  sign-off         0.0       0.0        +0.9      0         0      8,850      main's flow without spares, B's clock wires kept
25     9aae99d  release          0.0       0.0        +0.9      0         0      8,850      release 1.2 from a clean checkout
26     95dd2e0  sign-off         0.0       0.0        +3.4      0         0      8,881      lane completions at X2, macro setup derate
27     7ca44bd  release          0.0       0.0        +3.4      0         0      8,881      release 1.3 on run 26's build folder
=====  =======  ===============  ========  =========  ========  ========  =====  =========  =====================================

WNS and TNS of runs 03 to 05 are read on global-route parasitics at the end of
the placement stage; run 02 is read on placement parasitics. Run 06 is read on
global-route parasitics after the clock tree, with propagated clocks, and its
hold figure is the worst hold slack at FF after hold repair. Run 07 is read by
the full sign-off run on extracted parasitics: WNS at SS, hold at FF, and the
DRC count is the router's and the deck's. Run 08 is a placement experiment at
4 threads on the flow of 2484a01 with its own changes, read like run 05; it was
not taken into the flow. Run 09 routes the ECO stage's repair round on the east
quarter of run 07's routed database at 4 threads. Its hold figure is the worst
hold slack at FF before the round, and its DRC count is the router's on that
quarter. Run 10 is read like run 07, by the full sign-off run; its area is sign-off's
cell area, without taps and fill. Run 11 is read like run 10. Run 12 is revision B, built by the ECO stage on run 10's
final database and read like run 10 with revision B's sign-off configuration. Runs 13 and 14 are read like
runs 10 and 12; run 13 starts at the clock tree stage on run 10's placement, and
run 14 is revision B on run 13's final database. Run 15 is ``make release``
from a clean checkout: both revisions from synthesis, read like runs 13 and 14
with ``--release``; its row gives revision A, and revision B's figures equal
run 14's. Run 16 measures run 15's final database with ``make
clock-leaf-report`` and changes nothing. Run 17 is read like run 13, by the
full sign-off run on revision A; it is the flow of main at 00ad652 with the
settings of the mean clock balance turned on (commit b55b196 of a trial
branch), from the clock tree stage on a placement built by main's flow.
Run 18 is run 17's ECO round and finish stage again with the ECO round's
setup margin at 20 ps (commit 4c4e628 of a trial branch), whose settings
main took at d65d987.
Run 19 is ``make release`` from a clean checkout like run 15, on the flow of
main with the mean clock balance; its row gives revision A, and it
reproduces runs 17 and 18 figure for figure.
Run 20 is the flow of 6876c26 with ``spares(enable)`` set, from the spare
stage to the global route stage on run 18's global placement, at 4 threads,
read like run 06 with hold at FF after the stage's repair; its area is the
global route stage's design area, taps and spares included. It is not routed.
Run 21 routes run 20's global-route database with the detailed route, ECO
round and finish stages, which 5616dac leaves as they were, and is read like
run 17 on revision A; its tries of the metal-only revision B did not end in a
database.
Run 22 is the flow of dd85ba5 with ``spares(enable)`` set (commit fd282d6 of
a trial branch), from synthesis, read like run 17 on revision A; its
metal-only revision B tries and the placement form on it are in its record.
Run 23 is the flow of 3916473, which sets ``spares(enable)``, with run 22's
checkpoints up to global placement (the same by content stamp); its
metal-only revision B did not end in a database.
Run 24 is the flow of 16a2ce6, main without the spare stage, the tap buffers
and the metal-only flow, from synthesis, read like run 17 on revision A, with
revision B by ``make revision-b-eco``; both were signed off with
``--record`` for release 1.2. Its databases were read again after release
1.2 for the clock tree picture, ``make early`` and the cells' orientations
(run 24 record).
Run 25 is ``make release`` from a clean checkout like run 19, on the flow of
run 24; its row gives revision A, and it reproduces run 24 figure for figure.
Run 26 is the flow of run 24 on the RTL and constraints of 95dd2e0, from
synthesis, read like run 17 on revision A, with revision B by ``make
revision-b-eco`` at de603af; both were signed off with ``--record`` for
release 1.3. Run 27 is ``make release`` at 7ca44bd in a clean clone whose
build folder is run 26's: every stage was up to date by its content stamp,
the GDS of both revisions were written again, and both configurations were
signed off with ``--release``; its row gives revision A.
