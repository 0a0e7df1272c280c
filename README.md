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

![routed layout, release 1.2 (run 25)](runs/routed.png)

Release 1.2 is the current release: `make release RELEASE=1.2` from a fresh
clone of main at 9aae99d with the build folder empty (run 25), recorded by
commit f318dcc, which adds [the run 25 record](runs/25_release_1_2.rst), and
tagged `v1.2`. The figures in this README are run 25's. The commits after
f318dcc change documents and pictures, add the report script
`flow/hold_trace.tcl` and relabel the legend of `flow/clock_image.py`; the
build runs neither script. Release 1.2 is main's flow without spare cells,
with revision B's route keeping every clock wire. A tag may not travel with the repository, so the commit is
the reference. Release 1.1 is recorded by commit 0ca743e (run 19, built at
5498228, tag `v1.1`), and release 1.0 by commit aaf92c7 (run 15, built at
d855407).

## Targets and results

Sign-off figures are revision A's from `signoff run --release` (revision B's
in [the run 25 record](runs/25_release_1_2.rst)). Release 1.2's figures equal
run 24's, whose record explains each difference from release 1.1.

| Target | Specification | Release 1.2 (run 25) | Release 1.1 (run 19) |
|---|---|---|---|
| core clock | 937.5 MHz (1,066.667 ps) | met: +20.9 ps at SS, +254.8 at TT, +309.0 at FF | met: +20.7 ps at SS, +255.9 at TT, +309.9 at FF |
| hold | no violation | met: +0.9 ps at FF, +8.8 at TT, +14.7 at SS | met: +3.1 ps at FF, +9.9 at TT, +14.8 at SS |
| cells | about 50,000 (limit 150,000 synthesized) | 65,273 synthesized; 71,074 placed | 65,273; 71,074 |
| lane, retired, issued operations per cycle | at least 3, 3, 2 | 3.000, 3.000, 2.000 | same |
| empty-queue latency | at most 11 cycles | 6 | 6 |
| outline | 4.5:1, 48% utilization | 300.510 x 66.780 um, 48.0% at the floorplan, 52.3% routed | same |
| SLVT share | at most 25% | 0% | 0% |
| port-register clock window | 53 ps | 13.4 ps from the mean (sign-off); own check 25.3 / 18.3 / 18.5 ps at SS / TT / FF | 13.3 ps; own check 25.3 / 18.4 / 18.7 ps |
| core clock skew, latency, power | skew at most 45 ps at SS, latency 327.3 ps, clock power 5.14 mW | 40.0 ps (sign-off), 41.1 ps over all clock pins; 288.8 ps; 5.05 mW | 40.0 ps, 41.2 ps; 288.8 ps; 5.05 mW |
| clock slew at TT | at most 60 ps | 47.4 ps | 47.4 ps |
| signal slew | at most 320 ps | met at every corner | met |
| scan | eight chains within 10% | 8 chains of 881 to 882 flip-flops, shifted in simulation of the final netlist | same |
| power on the workload | reported | 36.0 mW at TT (5.05 mW clock, 20.0 mW macros) | 36.0 mW |
| static IR drop | at most 2% | 1.19% | 1.19% |
| DRC, LVS | clean | clean by sign-off (LVS traces metal to the cells' pins, the kit has no deck) | same |
| revision B | ECO of at most 300 cells, accept path at least 100 ps, clock tree frozen | 35 cells (65 with fill), +115.2 ps, setup +12.9 ps, every clock net's wires equal, SIGNOFF PASS | 35 cells (57 with fill), +119.8 ps, setup +11.8 ps, 6 of 1,310 clock nets' wires changed |

## Closed and open

Closed in release 1.2 (details in [the status document](doc/status.rst)):

| Item | State |
|---|---|
| sign-off, revisions A and B, modes `func` and `shift` | SIGNOFF PASS with `--release`, lock and record checks included (run 25) |
| function | testbench passes on both revisions, 100% of lines and branches, 96.7% of mutants caught (run 25) |
| core clock balance | skew 41.1 ps at SS over all clock pins, latency and clock power within the bounds (run 24, reproduced by run 25) |
| port-clock window (own check) | 25.3 / 18.3 / 18.5 ps at SS / TT / FF on revision A, 25.2 / 18.3 / 18.5 on B (run 25) |
| revision B's clock wires | all 1,310 clock nets' wires equal revision A's (`make check-eco-cells`, run 25); release 1.1 changed 6 |
| spare cells | none in the release; the spare stage, tap buffers and metal-only flow left main (f3b9071) |
| own checks, hand-off | scan shift, four-state reset, SLVT share pass on both revisions; manifests written, views compare SAME (run 25) |

Open:

| Item | State |
|---|---|
| issue rate of long operations | multiply stream 1.80 per cycle in revision A and 1.50 in B, load stream 1.64 and 1.33 (steady rates; a 400-cycle window reads within 0.01; *int_issue specification*, *Depth*); awaiting the performance architects' decision on revision B |
| hold margin after the ECO round | a weakness: hold at FF is met with +0.9 ps on revision A and +1.8 ps on B (run 25), against +3.1 ps in release 1.1. The ECO round's one round (`eco(rounds)` 1) starts at +0.8 ps on its own extraction, puts delay cells in front of the 21 endpoints under its 3 ps margin, repairs, and ends at +1.8 ps, short of that margin; sign-off reads 0.9 ps less. Sign-off's worst hold path, input port `rn_slot1[7]` to `u_rename_input.n_slot[99]`, was not under the margin at the round's start (+3.0 ps). Traced after the release (run 24 record, `flow/hold_trace.tcl`): the round's delay cells moved the wires of two neighbouring nets off the tracks beside this path's 10 um M5 run, taking 1.13 fF of coupling off it (1.2 ps of hold), and after the round sign-off's port budgets count from another reference register that arrives 1.0 ps earlier at FF, which the round's three-corner session does not pick (it reads +1.8 ps). A second round, or a margin that allows for both, was not tried; the flow is unchanged |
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
