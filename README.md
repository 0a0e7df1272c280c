# int_issue

`int_issue` is the integer issue and in-order execution partition of a mobile
application core, implemented in ASAP7 at 937.5 MHz. It takes three renamed
operations per cycle from the rename partition to the north, executes the ready
integer and branch operations in three two-stage lanes with full bypass, writes
the rest into a dependency-matrix queue that issues two operations per cycle to
the execution cluster to the south, and retires three operations per cycle from
a 128-entry reorder payload. The front queue and the reorder payload are held in
ten `fakeregfile_32x46` macros along the north edge.

![routed layout, run 13 (equal to release 1.0)](runs/routed.png)

The design is described in [the specification](doc/specification.rst), its
ports in [the interface document](doc/interface.rst), the plan review in
[the review table](doc/design_review.rst) and chip-level obligations in
[the integration notes](doc/integration.rst). Runs are recorded in
[runs/](runs/runs.rst).

## Status

Release 1.0 is made. `make release` from a fresh clone of main at commit
d855407, with the build folder empty (run 15), built revision A from synthesis
and revision B by its ECO on revision A's final database, and
`signoff run --release` reads SIGNOFF PASS on both configurations
(`signoff/int_issue.toml`: 29 passed; `signoff/int_issue_eco.toml`: 30
passed; nothing pending). Release 1.0 is tagged `v1.0` on commit aaf92c7,
which records run 15 and differs from the build's commit d855407 only in
records and documents (the run 15 record, its table script `flow/compare_reports.py`,
which the build does not run, the manifests, this README and the checks'
notes). Run 15 reproduces runs 13 and 14 figure for figure (equal netlists,
SPEF and GDS but for time stamps), so the figures below are run 15's and
equal those of runs 13 and 14.

Revision A: setup +10.6 ps at SS, hold +3.3 ps at FF, 71,345 cells, 35.7 mW,
1.11% IR drop, clock latency 297.5 ps and skew 72.3 ps at SS. The reorder
banks stand east of the front queue with the reorder control held beside the
head register, every signal port has a buffer at its pin, the core clock is
the designed structure of the specification (trunk, eight taps, branches,
leaves, and the clock gates cloned into the leaves, picture below), and
`scan_en` is a designed distribution of its own.

Revision B is an ECO on revision A's final database: 35 logic cells added in
free sites, no cell moved or resized, 74 nets routed again with 0 violations,
the routed netlist proved equivalent to the resynthesized revision B RTL, and
its accept path reads +146.6 ps at SS against +215.2 ps in revision A; setup
+10.6 ps at SS and hold +3.3 ps at FF.

Open: one of the project's own checks fails on both revisions. The
port-clock window reads 63.0 ps at SS against its 53 ps (46.6 at TT and 37.4
at FF pass); sign-off's own port-register bound passes (35.1 ps from the
mean, limit 53). Its two extremes are smallest-size (BUFx2) leaf buffers: one
with a single port register, early at the west edge, and one with ten port
registers, late under a branch that a sibling leaf's upsizing loads; the
clock tree stage balances them on placement estimates, which read the east
taps up to 10 ps late. Release 1.0 goes out with this miss listed.

![core clock tree, run 13 (equal to release 1.0)](runs/clock_tree.png)

| Item | State |
|---|---|
| specification, interface, review table, integration notes | written (`doc/`), with the review cases of the floorplan, clock, timing correlation and `scan_en` (24 to 32) and the two revisions |
| RTL, every unit at full size, `QUEUE_DEPTH` 16 | frozen at 29a1fe8; passes the testbench |
| reference model and testbench, twelve runs | pass on both revisions; 100% of lines and branches (run 15 sign-off) |
| mutants | 96.7% caught, 95% of control mutants (run 15 sign-off); the survivors change no output (review table) |
| constraints, modes `func` and `shift` | written; `--early` passes; sdc, constrained and exceptions pass on the routed design (run 15) |
| flow through placement, scan and clock gates in | runs in CI |
| accept path slack of at least 100 ps | met: +215.2 ps in revision A and +146.6 ps in revision B at SS on extracted wires (run 14 record) |
| reorder control beside the ready check | met: reorder banks east of the front queue, control held during global placement at a point derived from the macros, 9.7 um from the head register (floorplan check, limit 20 um) |
| clock tree | the designed structure, built by `flow/clock_structure.tcl` and sized by `flow/cts.tcl`: 1,013 clock gates at leaf depth, latency 297.5 ps at SS, skew 72.3 ps, port registers 35.1 ps from the mean, clock slew 58.3 ps at TT (run 15 sign-off) |
| `scan_en` | a designed distribution (`flow/scan_enable_structure.tcl`): 8 trunk, 47 branch and 283 leaf buffers, 156.5 ps at SS on global routes; no pin over 320 ps in sign-off (run 15) |
| scan | 8 chains of 881 to 882 flip-flops, cut again by clock leaf after the tree (892 delay cells on links between leaves); shift simulation of the final netlist passes (run 15) |
| routing | global route without overflow; detailed route and the ECO round with 0 violations (run 15) |
| sign-off of revision A, both modes | SIGNOFF PASS with `--release` (run 15); figures recorded in `runs/signoff.csv` (run 13, equal) |
| ECO stage after routing | one repair round on the stage's own extraction, which now reads setup as sign-off does and hold within 1 ps (run 11 record); on run 15 it changed 34 cells and routed 71 nets again with 0 violations |
| own checks (scan shift, four-state reset, SLVT share, port clocks) | scan shift, reset and SLVT pass on both revisions (run 15); the port-clock check fails at SS: port register arrivals span 63.0 ps against its 53 ps window, and pass at TT (46.6 ps) and FF (37.4 ps) |
| hand-off views | `make release` built both revisions' hand-off into `build/int_issue/handoff/` and `build/int_issue_b/handoff/` (not committed): routed database, GDS, LEF, Liberty of mode `func` at SS, TT and FF, netlist, SPEF, the SDC of modes `func` and `shift`, and the `--release` sign-off report with its verdict line; manifests `runs/handoff_revision_a.csv` and `runs/handoff_revision_b.csv` written from a clean tree at d855407; `make compare-views` reads SAME (run 15) |
| change order (revision B) | `make revision-b-eco` on revision A's final database (run 15, as run 14): 35 logic cells added, none moved, 74 nets routed again with 0 violations, equivalent to the revision B RTL, macros and supply wires equal to revision A's; SIGNOFF PASS with `--release` in both modes; own checks as revision A |
| issue rate of long operations | measured by the workload run (specification, *Depth*): multiply stream 1.80 per cycle in revision A and 1.50 in revision B, load stream 1.64 and 1.34 (1.64, 1.50, 1.34 and 1.20 at L+1); awaiting the performance architects' decision on revision B |
| core clock balance (release 1.1) | open. Measured on release 1.0 (run 16): skew over all clock pins 75.6 ps at SS on late arrivals (sign-off 72.3), 54.6 at TT, 43.3 at FF; four causes: trunk and tap wires misjudged by placement estimates (east taps 5 to 10 ps), 67 one-register gate clones at tap edges 22 ps early, one-register leaves early at the smallest size, and a balance that stopped before converging. A reworked balance, kept outside the flow, halved the spread at the clock tree stage (63.7 to 35.9 ps at SS on estimates) and read 38.7 ps on global-route wires, with 1,070 pad buffers, and its global route stage then stopped on EST-0104; nothing routed (run 16 record) |
| release 1.0 | made by `make release` at d855407 (run 15): SIGNOFF PASS with `--release` on both configurations; tagged `v1.0` on aaf92c7; the own port-clock window at SS is listed open |

## Targets and results

Figures come from the runs named; run records are in `runs/`. Sign-off
figures of revision A are those of run 15, the release 1.0 build at d855407
(`signoff run --release`), which equal the recorded run 13 in every figure
(`runs/signoff.csv`, recorded at c39b882; run 15 record).

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| core clock | 937.5 MHz (1,066.667 ps) | met: +10.6 ps at SS, +262.6 ps at TT, +310.7 ps at FF | run 15, d855407 |
| hold | no violation | met: +3.3 ps at FF, +7.8 ps at TT, +11.7 ps at SS | run 15, d855407 |
| cells | about 50,000 (limit 150,000 synthesized) | 65,273 synthesized (60,091 logic cells); 71,345 placed after the clock tree, repair and routing, without taps and fill | run 15, d855407 |
| lane operations per cycle | at least 3 | 3.000 | run 15 sign-off, RTL 29a1fe8 |
| retired operations per cycle | at least 3 | 3.000 | run 15 sign-off, RTL 29a1fe8 |
| issues per cycle | at least 2 | 2.000 | run 15 sign-off, RTL 29a1fe8 |
| empty-queue latency | at most 11 cycles | 6 | run 15 sign-off, RTL 29a1fe8 |
| outline | 4.5:1, 48% utilization | 300.510 x 66.780 um (20,068 um2), 48.0% at the floorplan, 52.3% routed | run 15, d855407 |
| SLVT share | at most 25% | 0% | run 15, d855407 |
| port-register clock window | 53 ps from the mean | 35.1 ps (sign-off); own check: span 63.0 ps at SS, over its 53 ps window (46.6 at TT, 37.4 at FF) | run 15, d855407 |
| clock slew at TT | at most 60 ps | 58.3 ps at the worst register clock pin (sign-off) | run 15, d855407 |
| signal slew | at most 320 ps | met at every corner (sign-off); `scan_en` 156.5 ps at SS on global routes | run 15, d855407 |
| port buffers | every signal port | every port but the two unread `cfg_addr` bits | run 15, d855407 |
| scan | eight chains within 10% | 8 chains of 881 to 882 flip-flops, 1 lockup latch, shifted in simulation of the final netlist | run 15, d855407 |
| routing layers | M1 to M7 | signals M2 to M7; grid M1, M2 rails and M5, M6, M7 straps fed at M7 pins | run 15 |
| power on the workload | reported | 35.7 mW at TT, of which 20.0 mW in the ten macros and 4.7 mW in the clock | run 15, d855407 |
| static IR drop | at most 2% | 1.11% (7.8 mV) | run 15, d855407 |
| DRC, LVS | clean | clean by sign-off (LVS traces metal to the cells' pins, the kit has no deck) | run 15, d855407 |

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
| clock structure, scan_en tree, scan chains by leaf, setup and hold repair | `flow/cts.tcl`, `flow/clock_structure.tcl`, `flow/scan_enable_structure.tcl`, `flow/scan_restitch.tcl` | `6_cts.odb` |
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
route is run again. The stage runs one round (`eco(rounds)` 1). A database that
needs no repair is copied unchanged. A round that leaves routing violations
stops the stage without a checkpoint and keeps its database as
`8_eco.failed.odb`. For a test on another database, `ECO_DATABASE`, `ECO_SDC`
and `ECO_SETTINGS` (a file read after `flow/settings.tcl`) replace the stage's
input, constraints and settings, `FINISH_SDC` replaces the constraints of the
finish stage, and `BUILD_DIR` names the folder of both.

Revision B is built from revision A's final database. `make revision-b-eco`
runs `flow/eco_revision_b.tcl`, which finds the three-entry compare by its
function, adds the accept term in free sites beside it and routes the changed
nets by one incremental global and detailed route of the whole die, with the
procedures that the ECO stage uses (`flow/eco_route.tcl`). The stage needs
about 25 GB. Its checkpoint, `8_eco.odb`, and its list of added and moved
cells, `8_eco.cells`, are written to `build/int_issue_b/`, where the finish
stage then writes the views and the GDS. `make revision-b-accept` reports the
accept path of both revisions at SS on their final extraction, and
`make check-eco-cells` holds the cell list to 300 and compares the macros and
the supply wires of both final databases.

`make signoff` runs the flow to GDS for revision A and by its ECO for revision
B, writes the macro's power view (`make views`), runs the full sign-off of
both configurations and the own checks on both final databases, and fails at
the end on any miss (`make signoff-a` signs off revision A alone).
`make hold-report` counts the hold buffers and delay cells by cause. `make handoff` writes the LEF, the
Liberty views of mode `func` at SS, TT and FF (one OpenROAD session each), the
SDC of each mode, and copies the routed database, GDS, netlist, SPEF and the
sign-off report and verdict line of revision A into `build/int_issue/handoff/`
and those of revision B into `build/int_issue_b/handoff/` (`make handoff-a` and
`make handoff-b` for one revision). `make manifest RUN_A=name RUN_B=name`
lists every file with its size and SHA-256, the run and the commit in
`runs/handoff_revision_a.csv` and `runs/handoff_revision_b.csv`, and
`make compare-views` checks that the two revisions' LEF and Liberty views have
the same pins and timing arcs (integration notes, *Hand-off views*).

`make release` makes a release from one checkout with `build/` empty: both
revisions built as `make signoff` builds them, `signoff run --release` on both
configurations (folders `build/release/int_issue` and
`build/release/int_issue_eco`), the own checks on both revisions, the ECO
checks and the accept path, then the hand-off with the release runs' reports,
the manifests and the view comparison. A miss does not stop the steps after
it; the target prints every miss at its end (`build/release/misses.txt`) and
fails. Each stage and sign-off run appends its wall time and peak memory to
`times.txt` in its build folder (`flow/measure.py`).
`make checks` runs the project's own checks (`checks/README.rst`), and
`make checks-bad` shows each of them rejecting a bad input.

`make clock-leaf-report` lists every register and macro clock pin of the core
clock under its leaf (ungated, port-register, gate clone or macro leaf) with
each leaf's cell, load, wire and arrival, each under its branch and tap, at
SS, TT and FF on the final extraction and at SS on placement estimates
(run 16 record). `make clock-report` writes the core clock's arrival by tap, gated against
ungated registers, and the slew at register, clock-gate and macro clock pins,
from the final database's extracted wires at SS, TT and FF. `make image-clock`
draws the clock nets over the placement (`runs/clock_tree.png`), and
`make image-routed` the routed layout (`runs/routed.png`).
`make scan-enable-report` writes the `scan_en` tree by level and its worst
slews at SS, TT and FF on the global-route database (`SCAN_ENABLE_DATABASE`
names another one).

Settings are arranged by stage in `flow/settings.tcl`; constraints by mode in
`constraints/`.
