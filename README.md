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

![routed layout, run 13 (equal to release 1.0)](runs/routed.png)

## Targets and results

Figures come from the runs named, whose records are in `runs/`. Release 1.0's
sign-off figures of revision A are those of run 15, the release 1.0 build at
d855407 (`signoff run --release`), equal to the recorded run 13 in every
figure (`runs/signoff.csv`, recorded at c39b882). The flow of main balances
the core clock to the mean since d65d987. Run 18 is that flow, routed and
signed off on revision A with `signoff run` (not `--release`); it is not a
release.

| Target | Specification | Release 1.0 (run 15, d855407) | Main (run 18, d65d987) |
|---|---|---|---|
| core clock | 937.5 MHz (1,066.667 ps) | met: +10.6 ps at SS, +262.6 ps at TT, +310.7 ps at FF | met: +20.7 ps at SS, +255.9 ps at TT, +309.9 ps at FF |
| hold | no violation | met: +3.3 ps at FF, +7.8 ps at TT, +11.7 ps at SS | met: +3.1 ps at FF, +9.9 ps at TT, +14.8 ps at SS |
| cells | about 50,000 (limit 150,000 synthesized) | 65,273 synthesized (60,091 logic cells); 71,345 placed after the clock tree, repair and routing, without taps and fill | 65,273 synthesized; 71,074 placed |
| lane operations per cycle | at least 3 | 3.000 (RTL 29a1fe8) | 3.000 |
| retired operations per cycle | at least 3 | 3.000 (RTL 29a1fe8) | 3.000 |
| issues per cycle | at least 2 | 2.000 (RTL 29a1fe8) | 2.000 |
| empty-queue latency | at most 11 cycles | 6 (RTL 29a1fe8) | 6 |
| outline | 4.5:1, 48% utilization | 300.510 x 66.780 um (20,068 um2), 48.0% at the floorplan, 52.3% routed | same outline; cell area 8,850 um2 (8,855 in release 1.0) |
| SLVT share | at most 25% | 0% | 0% |
| port-register clock window | 53 ps from the mean | 35.1 ps (sign-off); own check: span 63.0 ps at SS, over its 53 ps window (46.6 at TT, 37.4 at FF) | 13.3 ps (sign-off); own check: span 25.3 ps at SS, 18.4 at TT, 18.7 at FF |
| core clock skew, latency | (release 1.1: skew at most 45 ps at SS, latency and clock power within 10% of 1.0) | skew 72.3 ps, latency 297.5 ps (sign-off); 75.6 ps at SS over all clock pins (own report) | skew 40.0 ps, latency 288.8 ps (sign-off); 41.2 ps at SS, 31.3 at TT, 30.7 at FF (own report) |
| clock slew at TT | at most 60 ps | 58.3 ps at the worst register clock pin (sign-off) | 47.4 ps (sign-off) |
| signal slew | at most 320 ps | met at every corner (sign-off); `scan_en` 156.5 ps at SS on global routes | met at every corner (sign-off) |
| port buffers | every signal port | every port but the two unread `cfg_addr` bits | as release 1.0 (sign-off passes) |
| scan | eight chains within 10% | 8 chains of 881 to 882 flip-flops, 1 lockup latch, shifted in simulation of the final netlist | shifted in simulation of the final netlist, 8 chains |
| routing layers | M1 to M7 | signals M2 to M7; grid M1, M2 rails and M5, M6, M7 straps fed at M7 pins | as release 1.0 |
| power on the workload | reported | 35.7 mW at TT, of which 20.0 mW in the ten macros and 4.67 mW in the clock | 36.0 mW at TT, of which 5.05 mW in the clock |
| static IR drop | at most 2% | 1.11% (7.8 mV) | 1.19% (8.3 mV) |
| DRC, LVS | clean | clean by sign-off (LVS traces metal to the cells' pins, the kit has no deck) | clean by sign-off |

## Closed and open

Release 1.0 is recorded by commit aaf92c7 (built at d855407, run 15). No git
tag marks it, so the commit is its reference. `make release` from a fresh
clone with the build folder empty gave SIGNOFF PASS with `--release` on both
configurations, revision A and revision B by its ECO. Release 1.1 is not made
yet.

Closed in release 1.0 (details in [the status document](doc/status.rst)):

| Item | State |
|---|---|
| sign-off, revisions A and B, modes `func` and `shift` | SIGNOFF PASS with `--release` (run 15) |
| function | testbench passes on both revisions, 100% of lines and branches, 96.7% of mutants caught (run 15) |
| accept path slack of at least 100 ps | +215.2 ps in revision A, +146.6 ps in revision B at SS (run 14 record) |
| reorder control beside the ready check | 9.7 um from the head register, limit 20 um (floorplan check) |
| clock tree, `scan_en`, scan, routing | built as specified, 0 routing violations (run 15) |
| own checks: scan shift, four-state reset, SLVT share | pass on both revisions (run 15) |
| hand-off views and manifests | written for both revisions, `make compare-views` reads SAME (run 15) |

Open:

| Item | State |
|---|---|
| port-clock window (own check) | release 1.0 fails at SS on both revisions: the port registers' clock arrivals span 63.0 ps against the check's 53 ps window (specification, *Clock gating*), while 46.6 ps at TT and 37.4 ps at FF pass, and sign-off's bound passes (35.1 ps from the mean, limit 53). Release 1.0 goes out with this miss listed. The flow of main passes it on revision A: 25.3 ps at SS, 18.4 at TT, 18.7 at FF (run 18). It closes with release 1.1. |
| issue rate of long operations | measured by the workload run (specification, *Depth*): multiply stream 1.80 per cycle in revision A and 1.50 in revision B, load stream 1.64 and 1.34 (1.64, 1.50, 1.34 and 1.20 at L+1); awaiting the performance architects' decision on revision B |
| core clock balance (release 1.1) | release 1.0's clock spreads 75.6 ps at SS over all clock pins (run 16 record, four causes measured). The flow of main (d65d987) balances it to the mean at the clock tree stage (`flow/clock_balance.tcl`, *int_issue flow*, *Core clock balance*). Run 18, that flow routed and signed off on revision A: skew 40.0 ps (sign-off) and 41.2/31.3/30.7 ps at SS/TT/FF on the final extraction, latency 288.8 ps, clock power 5.05 mW, 16 pad buffers, setup +20.7 ps at SS, hold +3.1 ps at FF (runs 17 and 18 record). Revision B, made again by `make revision-b-eco` on run 18's database, reads SIGNOFF PASS (57 cells with fill, frozen macros, grid, pins and clock tree; setup +11.8 ps at SS, hold +3.1 ps at FF, accept path +119.8 ps) and passes the own checks, the port-clock window included. Release 1.1 itself is not made: it needs `make release` from a clean checkout (about 220 minutes, run 15), which has not been run on d65d987. |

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
