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

Revision A is built through placement (run 04, commit 3180744, with the supply connection of repair buffers added after it). Routing, the clock tree, GDS and the
full sign-off run have not been done, so nothing is signed off yet.

| Item | State |
|---|---|
| specification, interface, review table, integration notes | written (`doc/`) |
| RTL, every unit at full size, `QUEUE_DEPTH` 16 | written; passes the testbench |
| reference model and testbench, eleven runs | pass; 100% of lines and branches |
| mutants | 26 of 30 and 20 of 20 caught; four survivors listed in the review table |
| constraints, modes `func` and `shift` | written; `--early` passes |
| flow through placement, scan and clock gates in | runs in CI |
| placed timing at SS within 5% of the period | met on placement parasitics (WNS 0.0 ps); missed on global-route parasitics (WNS -77.7 ps, TNS -340.1 ps), in the lanes' X1 bypass and adder (run 04) |
| accept path slack of at least 100 ps | met: 180.4 ps through the read-enable fan-in on global-route parasitics (run 04) |
| reorder control beside the ready check | open: on run 03's placement the mean position of the reorder buffer's flip-flops lies 147 um west of the head register's |
| clock tree, routing, GDS, sign-off in both modes | open |
| change order (revision B) | open |
| issue rate of long operations | open: a multiply stream issues 1.80 per cycle at depth 16 (1.63 at L+1) |

## Targets and results

Figures come from the runs named; run records are in `runs/`.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| core clock | 937.5 MHz (1,066.667 ps) | WNS at SS after placement: 0.0 ps on placement parasitics, -77.7 ps on global-route parasitics | run 04, 3180744 |
| cells | about 50,000 (limit 150,000 synthesized) | 63,503 (57,738 without buffers and ties) | run 03 synthesis, 01921c6 |
| lane operations per cycle | at least 3 | 3.000 | bench in CI, 3180744 |
| retired operations per cycle | at least 3 | 3.000 | bench in CI, 3180744 |
| issues per cycle | at least 2 | 2.000 | bench in CI, 3180744 |
| empty-queue latency | at most 11 cycles | 6 | bench in CI, 3180744 |
| outline | 4.5:1, 48% utilization | 296.838 x 65.964 um, 48.0% | run 04, 3180744 |
| SLVT share | at most 25% | 0% (LVT 18,871, RVT 48,088 cells) | run 04, 3180744 |
| scan | eight chains | 8 chains of 761 to 762 flip-flops, 1 lockup latch | run 04, 3180744 |
| routing layers | M1 to M7 | signals M2 to M7; grid M1, M2 rails and M5, M6, M7 straps fed at M7 pins | run 04, 3180744 |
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
check rejects a faulty placement), and `signoff run --early` on the placed
database (`make early`).

## Tools

The project needs the `signoff` command, which is the project's sign-off: only
its SIGNOFF PASS counts as signed off. It also needs Yosys (with `read_slang`),
OpenROAD, Verilator, KLayout, GNU make, Python 3 and `jq`, and the ASAP7
platform under `$FLOW_HOME/platforms/asap7`.

## Flow

`make place` runs the stages below, each from its own script with a checkpoint
in `build/int_issue/`. A stage is redone when the content of its inputs changes.
The thread count is pinned by `NUM_THREADS` (8) so that runs repeat exactly.

| Stage | Script | Checkpoint |
|---|---|---|
| synthesis | `flow/synth.tcl` (Yosys) | `1_synth.v` |
| scan flop swap | `flow/scan.tcl` | `2_scan.odb` |
| floorplan, macros, pins, taps | `flow/floorplan.tcl` | `3_floorplan.odb` |
| power grid | `flow/pdn.tcl` | `4_pdn.odb` |
| global placement, scan stitch | `flow/global_place.tcl` | `5_1_global_place.odb` |
| repair, legalization, reports | `flow/place.tcl` | `5_place.odb` |

Settings are arranged by stage in `flow/settings.tcl`; constraints by mode in
`constraints/`.
