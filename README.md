# int_issue

`int_issue` is the integer issue and in-order execution partition of a mobile
application core, implemented in ASAP7 at 937.5 MHz. It takes three renamed
operations per cycle from the rename partition to the north, executes the ready
integer and branch operations in three two-stage lanes with full bypass, writes
the rest into a dependency-matrix queue that issues two operations per cycle to
the execution cluster to the south, and retires three operations per cycle from
a 128-entry reorder payload. The front queue and the reorder payload are held in
ten `fakeregfile_32x46` macros along the north edge.

![routed layout, run 07](runs/routed.png)

The design is described in [the specification](doc/specification.rst), its
ports in [the interface document](doc/interface.rst), the plan review in
[the review table](doc/design_review.rst) and chip-level obligations in
[the integration notes](doc/integration.rst). Runs are recorded in
[runs/](runs/runs.rst).

## Status

Revision A is routed, streamed and run through the full sign-off in modes
`func` and `shift` (run 07, commit 5ab2192, whose netlist and placement are
those of run 05). Its RTL is frozen at commit 29a1fe8. Sign-off reads SIGNOFF
FAIL, and nothing is signed off: every check passes except hold on scan links
and two electrical items, which stand with their figures in `signoff/pending`.
The figures of that run are recorded in `runs/signoff.csv`. A clean-clone run
of `.ci/run` at commit 3b686b8 passed and rebuilt the synthesized netlist and
the placement of run 07 byte for byte.

| Item | State |
|---|---|
| specification, interface, review table, integration notes | written (`doc/`), with the cases of the second review (20 to 23) |
| RTL, every unit at full size, `QUEUE_DEPTH` 16 | frozen at 29a1fe8; passes the testbench |
| reference model and testbench, eleven runs | pass; 100% of lines (628) and branches (178) |
| mutants | 29 of 30 and 19 of 20 caught; both survivors change no output (review table) |
| constraints, modes `func` and `shift` | written; `--early` passes; sdc, constrained and exceptions pass on the routed design (run 07) |
| flow through placement, scan and clock gates in | runs in CI |
| placed timing at SS within 5% of the period | met: worst setup slack +25.5 ps on global-route parasitics (run 05) |
| accept path slack of at least 100 ps | met: 180.3 ps on global-route parasitics (run 05) |
| reorder control beside the ready check | open: the reorder head register lies about 140 um west of the head register. A fence cannot serve (run 08 record); moving the reorder banks east of the front queue met it in placement but moves the `rt_` pins against the plan's macro order, and was not taken into the flow |
| clock tree | built by the tree builder, not as the trunk along the strip that the specification describes; port-register window 32.5 / 28.9 / 27.1 ps at SS / TT / FF on extracted wires (limit 53 ps); register clock pin slew 54.2 ps at TT (limit 60) |
| routing | global route without overflow; detailed route with 0 violations in six passes (run 07) |
| sign-off, both modes | run in full (run 07): setup met at every corner (+2.6 ps at SS), hold missed on scan links (-10.0 ps at FF), 23 pins over the slew limit at SS and 73 inputs without a port buffer; DRC, LVS, routing, IR drop, power, clocks and every other check pass |
| ECO stage after routing | written (`flow/eco.tcl`); its repair round stopped with DRT-1231 in run 07, so it measures only (`eco(rounds)` 0) |
| own checks (scan shift, four-state reset, SLVT share, port clocks) | pass on the final database of run 07, each shown to reject a bad input: 8 chains of 881 to 882 flip-flops shift, control outputs known after reset, SLVT 0% |
| hand-off views | `make handoff` builds LEF, Liberty at SS, TT and FF (one session each), SDC, GDS, netlist and SPEF from run 07 |
| change order (revision B) | open |
| issue rate of long operations | open: a multiply stream issues 1.80 per cycle at depth 16 (1.63 at L+1) |

## Targets and results

Figures come from the runs named; run records are in `runs/`. Sign-off
figures are those of the full run on run 07 (`runs/signoff.csv`).

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| core clock | 937.5 MHz (1,066.667 ps) | setup met at SS, TT and FF, extracted: worst slack +2.6 ps at SS | run 07, 5ab2192 |
| hold | no violation | missed on scan links: -10.0 ps at FF, -6.9 ps at TT, -7.5 ps at SS | run 07, 5ab2192 |
| cells | about 50,000 (limit 150,000 synthesized) | 65,273 synthesized (60,091 logic cells); 76,104 placed after the clock tree, repair and routing, without taps and fill | run 07, 5ab2192 |
| lane operations per cycle | at least 3 | 3.000 | bench, 29a1fe8 |
| retired operations per cycle | at least 3 | 3.000 | bench, 29a1fe8 |
| issues per cycle | at least 2 | 2.000 | bench, 29a1fe8 |
| empty-queue latency | at most 11 cycles | 6 | bench, 29a1fe8 |
| outline | 4.5:1, 48% utilization | 300.510 x 66.780 um, 48.0% at the floorplan, 54.1% routed | run 07, 5ab2192 |
| SLVT share | at most 25% | 0% | run 07, 5ab2192 |
| port-register clock window | 53 ps | 34.3 ps from the mean (sign-off); span 32.5 / 28.9 / 27.1 ps at SS / TT / FF | run 07, 5ab2192 |
| clock slew at TT | at most 60 ps | 54.2 ps at the worst register clock pin | run 07, 5ab2192 |
| scan | eight chains within 10% | 8 chains of 881 to 882 flip-flops, 1 lockup latch, shifted in simulation of the final netlist | run 07, 5ab2192 |
| routing layers | M1 to M7 | signals M2 to M7; grid M1, M2 rails and M5, M6, M7 straps fed at M7 pins | run 07 |
| power on the workload | reported | 34.7 mW at TT, of which 20.0 mW in the ten macros | run 07, 5ab2192 |
| static IR drop | at most 2% | 1.36% (9.5 mV) | run 07, 5ab2192 |
| DRC, LVS | clean | clean by sign-off (DRC on 44 of 217 windows; LVS traces metal to the cells' pins, the kit has no deck) | run 07, 5ab2192 |

## Test command

```
signoff run signoff/int_issue.toml --only lock,design,bench,coverage,mutants
```

`.ci/run` runs this, then the flow through placement (`make place`), the
flow's own checks (`make flow-check`), the floorplan and scan check
(`make check-floorplan`, and `make check-floorplan-bad`, which shows that the
check rejects a faulty placement), `signoff run --early` on the placed
database (`make early`), and two of the own checks with their bad inputs: the
four-state reset simulation of the synthesized netlist and the SLVT share of
the placed database.

## Tools

The project needs the `signoff` command, which is the project's sign-off: only
its SIGNOFF PASS counts as signed off. It also needs Yosys (with `read_slang`),
OpenROAD, Verilator, Icarus Verilog 13 (for the own checks), KLayout, GNU make,
Python 3 and `jq`, and the ASAP7
platform under `$FLOW_HOME/platforms/asap7`.

## Flow

`make finish` runs the stages below, each from its own script with a
checkpoint in `build/int_issue/`. A stage is redone when the content of its
inputs changes. The thread count is pinned by `NUM_THREADS` (8) so that runs
repeat exactly.

| Stage | Script | Checkpoint |
|---|---|---|
| synthesis | `flow/synth.tcl` (Yosys) | `1_synth.v` |
| scan flop swap | `flow/scan.tcl` | `2_scan.odb` |
| floorplan, macros, pins, taps | `flow/floorplan.tcl` | `3_floorplan.odb` |
| power grid | `flow/pdn.tcl` | `4_pdn.odb` |
| global placement | `flow/global_place.tcl` | `5_1_global_place.odb` |
| scan stitch, repair, legalization | `flow/place.tcl` | `5_place.odb` |
| clock tree, setup and hold repair | `flow/cts.tcl` | `6_cts.odb` |
| global route, repair, antennas | `flow/global_route.tcl` | `7_global_route.odb` |
| fill, detailed route | `flow/detail_route.tcl` | `8_detail_route.odb` |
| extraction, timing and clock slew repair (ECO) | `flow/eco.tcl` | `8_eco.odb` |
| extraction, netlist, GDS | `flow/finish.tcl`, `flow/gds.py` | `9_final.odb`, `9_final.gds` |

The ECO stage extracts the routed database and reads the worst setup slack at
SS, the worst hold slack at FF and the worst clock pin slew at TT. When one of
them misses its margin in `flow/settings.tcl` (group `eco`), a round of repair
follows: clock leaf buffers are sized up, setup is repaired by sizing and hold
by buffers, only the new and resized cells are legalized, and only the nets
that changed are routed again. The stage runs at most `eco(rounds)` rounds and
measures again after each, with the figures in `8_eco.rpt`. When the router
stops with DRT-1231 on a pin, the nets of that pin's cell are unrouted and the
route is run again. Rounds are off (`eco(rounds)` 0) since run 07. A database that
needs no repair is copied unchanged. A round that leaves routing violations
stops the stage without a checkpoint and keeps its database as
`8_eco.failed.odb`. For a test on another database, `ECO_DATABASE`, `ECO_SDC`
and `ECO_SETTINGS` (a file read after `flow/settings.tcl`) replace the stage's
input, constraints and settings, `FINISH_SDC` replaces the constraints of the
finish stage, and `BUILD_DIR` names the folder of both.

`make signoff` runs the flow to GDS, writes the macro's power view
(`make views`) and runs the full sign-off. `make handoff` writes the LEF, the
Liberty views at SS, TT and FF (one OpenROAD session each), the SDC, and copies
the GDS, netlist and SPEF into `build/int_issue/handoff/`. `make checks` runs
the project's own checks (`checks/README.rst`), and `make checks-bad` shows each
of them rejecting a bad input.

Settings are arranged by stage in `flow/settings.tcl`; constraints by mode in
`constraints/`.
