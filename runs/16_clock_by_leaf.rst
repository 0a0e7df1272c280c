=================================================
Run 16: the core clock by leaf on release 1.0
=================================================

Run 16 measures the core clock of release 1.0's final database with ``make
clock-leaf-report`` (``flow/clock_leaf_report.tcl``): every register and
macro clock pin of ``clk`` under the leaf that drives it, each leaf with its
cell, fanout, pin and wire capacitance, span and arrivals, each under its
branch and tap. It is read at SS, TT and FF on the final extraction, one
corner a session, and at SS on placement estimates, the parasitics that the
clock tree stage balances on. Arrivals are late and rising, in ps.
The database is revision A of the release 1.0 build (run 15), whose netlist,
extraction and GDS equal run 13's but for time stamps, so these figures hold
for run 13 too.

A leaf is one of four kinds: an ungated leaf buffer, a leaf buffer with at
least one port register (port), a clock gate or gate clone (clone), or a
leaf buffer of macro clock pins (macro).

By kind of leaf
===============

At SS on the final extraction:

=======  ======  =====  ======  ======  =======  =====  =====  ========  =========  ========
Kind     Leaves  Sinks  Fanout  Pin fF  Wire fF  Input  Delay  Sink min  Sink mean  Sink max
=======  ======  =====  ======  ======  =======  =====  =====  ========  =========  ========
ungated  74      1,271  17.2    7.94    4.72     270.7  49.3   295.6     321.6      347.1
port     104     1,690  16.2    7.51    4.69     272.5  49.8   288.0     323.7      356.3
clone    1,013   4,012  4.0     1.83    1.96     277.6  38.4   280.7     316.4      343.2
macro    10      20     2.0     50.00   0.30     269.9  56.0   319.5     332.3      352.4
=======  ======  =====  ======  ======  =======  =====  =====  ========  =========  ========

Input is the mean arrival at the leaf's clock input, Delay the mean delay of
the leaf cell, Fanout, Pin fF and Wire fF the means per leaf.

=======  ==========  =====  ========  ===========  ===========  ==============
Corner   Clock pins  Skew   Mean      Port min     Port max     Port span
=======  ==========  =====  ========  ===========  ===========  ==============
SS       6,993       75.6   320.7     288.0        356.3        68.3
TT       6,993       54.6   230.7     206.3        256.6        50.3
FF       6,993       43.3   181.2     161.0        201.5        40.5
=======  ==========  =====  ========  ===========  ===========  ==============

These are late arrivals over every register and macro clock pin. Sign-off
reads 72.3 ps of skew at SS on the same database, and the own port-clock
check 63.0 ps of span at SS (its own extraction, port registers found by
tracing the port nets).

The kinds differ little in their means (316.4 to 332.3 ps); the skew lies
inside each kind, and it has four causes.

Causes
======

1. Trunk and tap wires, judged on placement estimates. The arrival at the
   branch inputs, by tap, on both parasitics:

   =====  ========  =================  =================  ====================
   Tap    Branches  Extracted          Placement est.     Registers, mean ext.
   =====  ========  =================  =================  ====================
   0      8         218.5 to 222.5     223.7 to 228.4     309.7
   1      19        221.3 to 229.9     224.0 to 229.3     326.5
   2      14        222.4 to 226.6     222.2 to 226.2     315.8
   3      15        220.6 to 224.8     222.9 to 226.2     318.0
   4      13        209.8 to 212.8     219.5 to 223.1     306.2
   5      5         212.6 to 214.1     222.9 to 224.2     312.7
   6      24        217.7 to 224.4     225.8 to 232.0     317.4
   7      28        225.4 to 233.5     233.9 to 240.2     319.7
   =====  ========  =================  =================  ====================

   The east taps 4 to 7 arrive 5 to 10 ps earlier on extracted wires than on
   the estimates, taps 1 to 3 within 3 ps. Over all leaves the estimate's
   error at the leaf input ranges from -12.5 to +4.3 ps (standard deviation
   4.4), against -5.2 to +4.0 (1.2) for the leaf cell's own delay and -5.3
   to +3.7 for the branch delay. This is the term that the balance
   misjudges: the tap means spread 20.3 ps on extracted wires and 12.9 ps on
   the estimates it balanced.

2. Clone loads. Clones keep their cell (ICGx1), so their delay follows their
   fanout: 21.0 ps for the 67 clones of one register, 31.4 ps for two, 45.1
   ps for six. The 67 one-register clones arrive at 298.5 ps on average, 22
   ps before the mean. All 67 come from 20 gates whose registers cross a tap
   edge: the structure groups a gate's registers by tap first, so a tap edge
   leaves a remnant group. The branch balance judges a branch by the mean of
   all its clones, so the spread of clone fanout under one branch is not
   corrected.

3. The smallest size. Leaf buffers of one register stay early at BUFx2, the
   smallest size: three port leaves of one register at the west edge
   (``clk_leaf_59``, ``_60``, ``_62`` on ``clk_branch_0_6``) at 288.0 to
   288.4 ps, and three ungated ones at 301.6 ps on average. The balance can
   only step a buffer down, so it has no means to delay these further.

4. The balance's own stopping rules. The clock tree stage's log shows the
   branch level still resizing 86 buffers in its fourth and last pass, and
   the leaf level 16. A buffer that turned back kept its size however far
   off it was. ``clk_leaf_243`` (ten port registers) was stepped down from
   BUFx4 to BUFx2, while its sibling ``clk_leaf_241`` on ``clk_branch_1_18``
   was stepped up to BUFx10 and loads that branch; at the end of the stage
   ``clk_leaf_243`` reads 351.9 ps on the estimates, 27 ps after the mean,
   and it is the late end of the port window (356.3 ps extracted). After the
   hold repair, 51 branch buffers were upsized for slew, and nothing balanced
   them again.

What a fix must change
======================

The balance, not the structure's depth, sets the skew: each of the four
causes needs a change to the clock tree stage's build or sizing, and none is
reached by stock balancing.

- Size the trunk, taps and branches on wires that read as extraction does
  (global-route wires), not on placement estimates.
- Group a gate's registers over the whole strip, so that no clone is left
  with one register at a tap edge, or count each clone's own delay.
- Delay leaves and clones that stay early at the smallest size, since
  stepping down cannot.
- Balance to convergence, let a buffer that its siblings moved step again,
  and balance again after the repairs that resize clock buffers.

This record measures release 1.0; the flow on main is unchanged by it.

First trial of a reworked balance
=================================

A reworked balance was tried at the clock tree stage on release 1.0's
placement, at 8 threads, from scripts kept outside the flow (commit 85b427a
of the branch ``clock-balance``, not merged). It balances to the mean of
every clock pin taken at each level, up to ten passes a level with the branch
and leaf levels twice, lets a buffer that its siblings moved turn back once,
puts a BUFx2 pad ahead of a leaf, branch or clone still over 12 ps early at
its smallest allowed size (two at most), balances the branches and leaves
again after the hold repair, and groups a gate's registers over the whole
strip. The global route stage balances once more on its wires (there with
commit dd1687c, which counts the macro clock pins once in the target).

A first attempt, with the target fixed once for all levels and turning back
allowed without limit, was stopped at the clock tree stage: the branch level
did not settle in ten passes and the leaf level padded 799 cells in its first
pass.

The clock tree stage's own report (placement estimates, arrivals midway
between early and late, as the port budgets count them):

=============================  ==============  ==============
At the end of the stage        Release 1.0     Trial
=============================  ==============  ==============
arrival at SS, min to max      268.7 to 332.4  305.1 to 341.0
spread at SS                   63.7            35.9
mean at SS                     301.2           318.4
port registers' span at SS     51.0            32.9
spread at FF                   37.9            22.4
port registers' span at FF     31.3            22.4
worst setup slack              +15.3           +33.6
worst hold slack               0.0             -7.6
scan link delay cells          892             943
hold buffers                   1,118           1,148
pad buffers                    0               792
=============================  ==============  ==============

On late arrivals at SS the balance's own summary reads a skew of 41.5 ps
after its first call and 37.7 ps after the second, against 74.1 ps for
release 1.0 on the same estimates. The 792 pads (637 in the first call, 155
after the repairs) are the cost: they add to clock power and raise the mean
arrival by 17 ps, and the hold misses left at the end of the stage come from
the balance after the hold repair. The global route stage's balance, four routed passes a level, then read
6,993 clock pins from 337.6 to 376.3 ps at SS on global-route wires (skew
38.7 ps, mean 350.7 ps), port registers spanning 36.0 ps, with 278 more pads
(1,070 in all). Right after it the stage stopped with EST-0104 (inconsistent
parasitics state) where it estimates the wires again for its report, so the
trial has no routed database. Whether the extracted skew follows, and what the
pads cost in clock power, is therefore not known; the stage's error comes
first, and the next step is to pad only what the structure cannot fix (one-register leaves
and clones) and to count the pads' power against the 10% bound on clock power.
