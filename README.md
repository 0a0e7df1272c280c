# int_issue

`int_issue` is the integer issue and in-order execution partition of a mobile
application core, implemented in ASAP7 at 937.5 MHz. It takes three renamed
operations per cycle from the rename partition to the north, executes the ready
integer and branch operations in three two-stage lanes with full bypass, writes
the rest into a dependency-matrix queue that issues two operations per cycle to
the execution cluster to the south, and retires three operations per cycle from
a 128-entry reorder payload. The front queue and the reorder payload are held in
ten `fakeregfile_32x46` macros along the north edge.

![placed layout](runs/placed.png)

The design is described in [the specification](doc/specification.rst), its
ports in [the interface document](doc/interface.rst), the plan review in
[the review table](doc/design_review.rst) and chip-level obligations in
[the integration notes](doc/integration.rst). Runs are recorded in
[runs/](runs/runs.rst).

## Status

Revision A is built through the clock tree and global routing (run 06, commit
45713b3, on the placement of run 05). Its RTL is frozen at commit 29a1fe8.
Detailed routing did not converge within the session, so GDS and the full
sign-off run in both modes are not yet done, and nothing is signed off. The
checks that are not yet met stand in `signoff/pending`. A clean-clone run of
`.ci/run` at commit cdc1c8a rebuilt the placement of run 05 byte for byte.

| Item | State |
|---|---|
| specification, interface, review table, integration notes | written (`doc/`), with the cases of the second review (20 to 23) |
| RTL, every unit at full size, `QUEUE_DEPTH` 16 | frozen at 29a1fe8; passes the testbench |
| reference model and testbench, eleven runs | pass; 100% of lines (628) and branches (178) |
| mutants | 29 of 30 and 19 of 20 caught; both survivors change no output (review table) |
| constraints, modes `func` and `shift` | written; `--early` passes |
| flow through placement, scan and clock gates in | runs in CI |
| placed timing at SS within 5% of the period | met: worst setup slack +25.5 ps on global-route parasitics (run 05) |
| accept path slack of at least 100 ps | met: 180.3 ps on global-route parasitics (run 05) |
| reorder control beside the ready check | open: the reorder head register lies about 150 um west of the head register; a fence stopped global placement (run 05 record) |
| clock tree | built: port-register window 40.6 ps at SS and 32.0 ps at FF on global routes (limit 53 ps) |
| global routing | no overflow; setup WNS 0.0 ps, worst hold slack -2.2 ps at FF (run 06) |
| detailed routing, GDS, sign-off in both modes | open: detailed routing of run 06 left 4,439 violations after its third pass (mostly M2 end-of-line keep-outs) and was stopped with the session; no GDS or full sign-off run yet |
| own checks (scan shift, four-state reset, SLVT share, port clocks) | written, each shown to reject a bad input. On run 06: four-state reset passes on the synthesized netlist, SLVT 0%, port-register window 33.9 / 29.2 / 26.5 ps at SS / TT / FF; clock slew at TT misses (65.2 ps against 60 ps at one leaf). scan shift passes through all eight chains (881 to 882 flip-flops, one lockup latch) of the global-routed netlist |
| hand-off views | make targets written (`make handoff`); LEF and SDC tried on the global-routed database, Liberty not yet, since no extracted database exists |
| change order (revision B) | open |
| issue rate of long operations | open: a multiply stream issues 1.80 per cycle at depth 16 (1.63 at L+1) |

## Targets and results

Figures come from the runs named; run records are in `runs/`.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| core clock | 937.5 MHz (1,066.667 ps) | after global routing at SS: WNS 0.0 ps, worst setup slack +20.0 ps | run 06, 45713b3 |
| hold | no violation at FF | -2.2 ps at FF on global-route parasitics | run 06, 45713b3 |
| cells | about 50,000 (limit 150,000 synthesized) | 65,273 synthesized (60,091 without buffers and ties); 76,312 after the clock tree, hold repair and global routing, without taps | run 05 and 06, 45713b3 |
| lane operations per cycle | at least 3 | 3.000 | bench, 29a1fe8 |
| retired operations per cycle | at least 3 | 3.000 | bench, 29a1fe8 |
| issues per cycle | at least 2 | 2.000 | bench, 29a1fe8 |
| empty-queue latency | at most 11 cycles | 6 | bench, 29a1fe8 |
| outline | 4.5:1, 48% utilization | 300.510 x 66.780 um, 48.0% | run 05, 45713b3 |
| SLVT share | at most 25% | 0% | run 06, 45713b3 |
| port-register clock window | 53 ps | 40.6 ps at SS, 32.0 ps at FF (global routes) | run 06, 45713b3 |
| scan | eight chains within 10% | 8 chains of 881 to 882 flip-flops, 1 lockup latch, shifted in simulation | run 06, 45713b3 |
| routing layers | M1 to M7 | signals M2 to M7; grid M1, M2 rails and M5, M6, M7 straps fed at M7 pins | run 06 |
| setup and hold at SS and FF, extracted | no violation | not run | |
| static IR drop | at most 2% | not run | |
| DRC, LVS | clean | not run | |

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
measures again after each, with the figures in `8_eco.rpt`. A database that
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
