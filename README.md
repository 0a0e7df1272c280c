# int_issue

`int_issue` is the integer issue and in-order execution partition of a mobile
application core, implemented in ASAP7 at 937.5 MHz. It takes three renamed
operations per cycle from the rename partition to the north, executes the ready
integer and branch operations in three two-stage lanes with full bypass, writes
the rest into a dependency-matrix queue that issues two operations per cycle to
the execution cluster to the south, and retires three operations per cycle from
a 128-entry reorder payload. The front queue and the reorder payload are held in
ten `fakeregfile_32x46` macros along the north edge.

The design is described in [the specification](doc/specification.rst), its
ports in [the interface document](doc/interface.rst), the plan review in
[the review table](doc/design_review.rst) and chip-level obligations in
[the integration notes](doc/integration.rst). The flow is described in
[the flow document](doc/flow.rst), and the full state of each item in
[the status document](doc/status.rst). Runs are recorded in
[runs/](runs/runs.rst).

![routed layout, release 1.3 (run 27)](runs/routed.png)

Release 1.3 is the current release: `make release RELEASE=1.3` at commit
7ca44bd (run 27) on the build folder of run 26, which laid out revision A from
synthesis on the RTL and constraints of 95dd2e0 and revision B by the ECO of
de603af; no stage's inputs differ between those commits and 7ca44bd, so the
target built only the GDS again before signing off. It is recorded by the
commit that adds [the run 27 record](runs/27_release_1_3.rst), and the
figures in this README are run 27's. Release 1.3 mends three faults of 1.2:
lane operations are marked done at the end of X2 (one cycle earlier), the RTL
assertions are disabled in mode `shift`, and the macros' setup checks carry
the specification's 10% derate. A tag may not travel with the repository, so
the commit is the reference. Release 1.2 is recorded by commit f318dcc (run
25, built at 9aae99d, tag `v1.2`), release 1.1 by 0ca743e (run 19, built at
5498228, tag `v1.1`), and release 1.0 by aaf92c7 (run 15, built at d855407).

## Targets and results

Sign-off figures are revision A's from `signoff run --release` (revision B's
in [the run 27 record](runs/27_release_1_3.rst)). [The run 26
record](runs/26_lane_done_at_x2.rst) explains each difference from release
1.2.

| Target | Specification | Release 1.3 (run 27) | Release 1.2 (run 25) |
|---|---|---|---|
| core clock | 937.5 MHz (1,066.667 ps) | met: +9.3 ps at SS, +188.5 at TT, +264.6 at FF | met: +20.9 ps at SS, +254.8 at TT, +309.0 at FF |
| hold | no violation | met: +3.4 ps at FF, +8.8 at TT, +15.9 at SS | met: +0.9 ps at FF, +8.8 at TT, +14.7 at SS |
| cells | about 50,000 (limit 150,000 synthesized) | 63,247 synthesized; 71,705 placed | 65,273; 71,074 |
| lane, retired, issued operations per cycle | at least 3, 3, 2 | 3.000, 3.000, 2.000 | same |
| empty-queue latency | at most 11 cycles | 6 | 6 |
| outline | 4.5:1, 48% utilization | 297.054 x 66.012 um, 48.0% at the floorplan, 53.7% routed | 300.510 x 66.780 um, 48.0%, 52.3% |
| SLVT share | at most 25% | 0% | 0% |
| port-register clock window | 53 ps | 16.0 ps from the mean (sign-off); own check 23.9 / 24.0 / 26.8 ps at SS / TT / FF | 13.4 ps; own check 25.3 / 18.3 / 18.5 ps |
| core clock skew, latency, power | skew at most 45 ps at SS, latency 327.3 ps, clock power 5.14 mW | 37.3 ps (sign-off); 289.6 ps; 5.17 mW, **over by 0.03 mW** | 40.0 ps, 41.1 ps over all clock pins; 288.8 ps; 5.05 mW |
| clock slew at TT | at most 60 ps | 48.1 ps | 47.4 ps |
| signal slew | at most 320 ps | met at every corner | met |
| scan | eight chains within 10% | 8 chains of 877 to 878 flip-flops, shifted in simulation of the final netlist | 8 chains of 881 to 882 flip-flops |
| power on the workload | reported | 35.9 mW at TT (5.17 mW clock, 20.0 mW macros) | 36.0 mW |
| static IR drop | at most 2% | 1.32% | 1.19% |
| DRC, LVS | clean | clean by sign-off (LVS traces metal to the cells' pins, the kit has no deck) | same |
| revision B | ECO of at most 300 cells, accept path at least 100 ps, clock tree frozen | 42 cells (87 with fill), accept path **+62.7 ps, missed**, setup +5.2 ps, every clock net's wires equal, SIGNOFF PASS | 35 cells (65 with fill), +115.2 ps, setup +12.9 ps, every clock net's wires equal |

## Closed and open

Closed in release 1.3 (details in [the status document](doc/status.rst)):

| Item | State |
|---|---|
| sign-off, revisions A and B, modes `func` and `shift` | SIGNOFF PASS with `--release`, lock and record checks included (run 27) |
| function | testbench passes on both revisions, 100% of lines and branches, 96.7% of mutants caught (run 27); a lane operation and a lane-resolved misprediction reach `rt_` seven cycles after `rn_`, and no assertion fires in mode `shift` |
| macro setup derate | the macros' setup checks are derated by 10% (55 ps) in both modes, their hold checks not (`constraints/common.sdc`) |
| port-clock window (own check) | 23.9 / 24.0 / 26.8 ps at SS / TT / FF on revision A (run 27) |
| revision B's clock wires | all clock nets' wires equal revision A's (`make check-eco-cells`, run 27) |
| hold margin after the ECO round | the round ends at +3.0 ps on its own extraction, at its margin, and sign-off reads +3.4 ps at FF (run 26); release 1.2 ended short at +1.8 and +0.9 ps. The flow is unchanged, so the cause traced then (coupling lost to the round's reroutes, the port budgets' reference register) can recur |
| own checks, hand-off | scan shift, four-state reset, SLVT share pass on both revisions; manifests written, views compare SAME (run 27) |

Open:

| Item | State |
|---|---|
| clock power | 5.17 mW on revision A and 5.15 mW on B at TT (run 27) against the 5.14 mW bound set for the core clock in release 1.1 (within 10% of release 1.0's): a miss of 0.03 mW. The balance of the new layout left 928 clones (255 ICGx3, against 218) and 37 pads (16). The cause was not traced and no fix was tried |
| revision B's accept path | +62.7 ps at SS (run 27), below the 100 ps bar that the review set for revision B in release 1.2 (+115.2 ps then); the specification asks 100 ps of revision A, which has +169.8 ps. The worst path runs from `rob_head[4]`, whose output already carries 15.8 fF in revision A and is slow with the buffer added (134.5 ps into 16.3 fF, 162 ps slew), through the BUFx4 beside it (76.4 ps), the compare and the accept gate into the front queue's logic, and ends at a clock gate clone's enable whose setup is 62.3 ps at 151 ps slew. Without the buffer (run 26's first ECO) the compares' load made revision B miss setup by 22.8 ps on the same register's path into the counters. Taking each compare from a faster copy of the reorder head, or another compare structure, was not tried |
| setup margin of the new fault path | the path from the X2 branch compare to the reorder fault bits, which the lane's completion at X2 adds, is revision A's worst path at +9.3 ps at SS; the ECO round ends short of its 20 ps margin on it. The fault bits are clocked 40 to 45 ps before the lane's select register. Revision B reads +5.2 ps at SS, on the reorder head's path into the counters. Both are met; no useful skew or restructuring was tried |
| outline | the die follows the floorplan's 48% rule and shrank from 300.510 x 66.780 um to 297.054 x 66.012 um with the smaller netlist (63,247 cells against 65,273): a chip top that placed release 1.2's outline needs release 1.3's LEF and pin positions (*int_issue integration notes*) |
| issue rate of long operations | multiply stream 1.80 per cycle in revision A and 1.50 in B, load stream 1.64 and 1.33 (steady rates; a 400-cycle window reads within 0.01; *int_issue specification*, *Depth*); awaiting the performance architects' decision on revision B |
| placement's mirroring | a weakness: the placement stage's `optimize_mirroring` mirrors about 26,000 cells (HPWL -1.1%), and the clock tree stage's legalization puts every cell back in its row's orientation, so the gain does not reach the routed design (run 25 record, read on run 24's databases). Its effect on timing and routing was not measured, and the flow is unchanged |
| metal-only revision B on spare cells | not made after three attempts (runs 21 to 23), and withdrawn with the spare cells: both revisions ship before masks, so revision B stays a placement change (f3b9071; 6d2424a is the last commit with the spare flow). Best figures (run 23): revision A with spares and BUFx4 taps SIGNOFF PASS (setup +20.6 ps at SS, hold +3.3 ps at FF); the metal-only revision B kept setup at +20.6 ps, but its three route rounds ended with 19, 18 and 11 corner spacing misses against held wires, which the router does not check, and its accept path read +97.9 ps against 100 ps |

## Test command

```
signoff run signoff/int_issue.toml --only lock,design,bench,coverage,mutants
```

CI (`.ci/run`) runs this beside the flow through placement and its checks,
which are listed in *int_issue flow*, *Continuous integration*.

## Tools

The project needs the `signoff` command, which is the project's sign-off: only
its SIGNOFF PASS counts as signed off. It also needs Yosys (with `read_slang`),
OpenROAD, Verilator, Icarus Verilog 13 (for the own checks), KLayout, GNU make,
Python 3 and `jq`, and the ASAP7 platform under `$FLOW_HOME/platforms/asap7`.
