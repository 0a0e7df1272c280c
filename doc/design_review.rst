=============
Design review
=============

The architecture was reviewed against the requirements before design work
began. Each finding below was shown with a concrete failing case, and the
architecture was corrected for every accepted one before the specification was
written. A finding reached twice is listed once. The runs named are those of
the testbench (see *int_issue specification*, *Testbench*) and the checks of
sign-off.

Findings of the architecture review
===================================

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 30 22

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - 1
     - ``add p20`` executes in X1 in group G0, and ``add p21 <- p20`` in G3 is
       at H while G0 is in X2. The ``rf_`` read of G3 is answered before G0
       writes ``res_``, and with a select at R alone no lane result register
       holds p20 in time, so G3 uses a stale value. Producers one, two and
       three cycles ahead sit in three different stages.
     - high
     - The X1 and X2 result registers of each lane are the six lane results.
       Seven-input selects stand at R and in front of both ALU stages. The
       specification gives the bypass case table for every distance and
       producer stage.
     - ``+test=bypass``, producer and consumer 0 to 4 groups apart, producer
       in X1 and X2, every lane pair, both operands, against the reference
       model
   * - 2
     - ``load p40`` in G0 passes the lanes as an empty slot. ``add p41 <-
       p40`` in G2 is taken as ready because G0 is in X1, and executes on the
       empty slot's result.
     - high
     - The ready check counts only producers that execute in a lane.
     - ``+test=queue``, load and multiply producers followed by lane and queue
       consumers 0 to 4 groups later
   * - 3
     - A single-cycle producer P is selected in cycle s and is on ``iss_`` in
       s+1, and its dependent C is on ``iss_`` in s+2. The interface promised
       P's value only from the cycle after P's completion on ``wk_``, s+3 at
       the earliest.
     - high
     - The interface names the single-cycle class and states that an
       operation issued as single-cycle in cycle i reaches every operation
       issued in i+1 or later.
     - ``+test=queue``, with the south model built from the interface's
       completion rules and chains of dependent single-cycle operations that
       must issue back to back
   * - 4
     - An entry held from R until a registered completion is busy for 5+L
       cycles, so two issues per cycle need up to 15+2L entries in revision A
       and 17+2L in revision B. At L = 4 the figure for revision B is 25,
       above the planned 24, and 16 entries fall short in both revisions.
     - high
     - Single-cycle operations free their entry at selection, and only
       operations with a lane producer in flight wait for their group to reach
       W. ``QUEUE_DEPTH`` is never set below the depth at which the workload
       sustains two issues per cycle in both revisions at the stated south
       latencies.
     - ``+test=workload`` at the chosen depth of 16, two issues per cycle of
       single-cycle operations in both revisions (run 27 sign-off, on
       revision A's and revision B's configurations). This is not the
       coverage asked for: the workload's issue phase runs at L only, and the
       random runs at L+1 and with longer latencies check function but give
       no throughput figure. A multiply stream at 16 entries stays below two
       issues per cycle, as listed under `Faults found since`_.
   * - 5
     - A flush is on the pins in F while the completion of a squashed load is
       on ``wk_`` in F and F+1. The partition marks the reused ``rob_id`` done,
       frees a live queue entry and sets the scoreboard bit of a reused tag.
     - high
     - ``rn_`` and ``wk_`` are discarded in every flush cycle and the one
       after. The south reports no squashed operation from F+2. No issue is
       made with ``iss_flush``. Done and fault bits are cleared at allocation,
       and the free count follows the valid bits.
     - ``+test=flush``, with the south completing long operations in F and
       F+1 and the north reusing flushed tags and ``rob_id`` values at once
   * - 6
     - The partition and the north leave the core reset one cycle apart. The
       single-cycle ``rt_flush`` that sets the north's credits falls in the
       north's last reset cycle, and the north never sends.
     - high
     - The north's credit count is 32 after its own reset. ``rt_flush`` and
       ``iss_flush`` are high throughout the core reset and for four cycles
       after it, and the north sends nothing in a flush cycle or the one after.
     - ``+test=core_reset``, with the north released one cycle before and one
       and two cycles after the partition
   * - 7
     - A core reset alone in mid-traffic while the south holds a load in
       flight. After the reset its completion names a reused queue entry and
       ``rob_id``, and a new operation retires without executing.
     - high
     - As for 6. ``iss_flush`` is high through the reset and after it, and
       ``wk_`` is discarded then.
     - ``+test=core_reset``, core reset alone in mid-traffic with a slow load
       outstanding in the south model
   * - 8
     - A core reset clears the register port's read-data register while the
       ``cfg_clk`` side samples it, so a read returns mixed bits with a normal
       acknowledge.
     - medium
     - The read-data register is not reset, and a core reset lasts at least
       four ``cfg_clk`` periods. Such a read returns the value from before the
       reset or from after it.
     - RTL assertion that the read data is stable while the acknowledge is
       high, and ``+test=register_sweep`` with a core reset swept across a
       counter read
   * - 9
     - Sign-off adds the specified macro power to the macro's Liberty power,
       and the kit's view already gives about 5.3 mW per macro from its clock
       pins. The IR drop would be judged at 7.3 mW per macro, not the specified
       2.0 mW.
     - medium
     - Sign-off is given a generated copy of the macro view without internal
       and leakage power, so each macro counts with 2.0 mW. The 2% limit
       applies to this level from its M7 pins, as *int_issue integration
       notes* state.
     - the power and ir checks of every full sign-off run, with the
       generated macro view and 2.0 mW a macro: 1.32% static drop and 20.0
       mW for the ten macros in release 1.3 (run 27)
   * - 10
     - Port registers behind ICGx1 clock gates on a hand-built trunk. The
       gate's delay moves by 10 to 20 ps between corners, against the 53 ps
       allowed around the mean arrival.
     - medium
     - Registers that face a port are not clock gated.
     - sign-off's port skew at every corner (port registers at most 16.0 ps
       from the mean at SS in release 1.3) and the own port-clock check
       (span 23.9, 24.0 and 26.8 ps at SS, TT and FF, run 27)
   * - 11
     - The exception of revision B (the head group holds the oldest unretired
       operation) can never change the accept decision, because every queue
       entry belongs to an older unretired operation.
     - low
     - The term is built as ordered. The invariant is stated in the
       specification and checked by an assertion.
     - the assertion in every testbench run, and ``make revision-b-accept``,
       which times revision B's accept path through the oldest-operation
       compare (+62.7 ps at SS in release 1.3, run 27)
   * - 12
     - A group written into the tail row while the head stalls cannot be read
       at the same edge, so the head idles for one cycle after the stall.
     - low
     - The front queue forwards the group from the N register into the
       prefetch register when the row written is the next one to read.
     - ``+test=capacity``, two issues per cycle with one-cycle head stalls
       and the north streaming, and the idle head cycles counted
   * - 13
     - A ceiling of 100,000 cells lets the synthesized netlist reach 150,000
       cells, three times the requirement's estimate.
     - rejected
     - The ceiling is twice the planned size because synthesis settings alone
       move the count by half. The planned size is held by setting
       ``QUEUE_DEPTH`` to bring the count nearest 50,000, and the README
       reports the count.
     - the trial synthesis run record (66,168 cells at 24 entries and 59,649
       at 16, so ``QUEUE_DEPTH`` is 16) and the README
   * - 14
     - The 2% IR limit should be split between this partition and the
       application processor's top grid.
     - rejected in part
     - The requirement's 2% belongs to this partition, with its grid fed at
       its M7 pins, and the project has no other level. *int_issue integration
       notes* state the figure at the pins and how it adds to the top grid's.
     - as for 9

Faults found since
==================

The first row was found by the workload run. The others are mutants that
survived every testbench run. With the tests added since, 29 of 30 mutants
and 19 of 20 in control logic are caught, and both survivors change no output.

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 30 22

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - 15
     - At ``QUEUE_DEPTH`` 16 a stream of independent multiplies (L = 3) with
       ready operands issues 1.80 operations per cycle with the south at its
       stated latency and 1.63 at L+1. An entry of a long operation is held
       until its completion is registered, and the depth rule asks for 21
       entries at L = 3.
     - medium
     - No fix in revision A. The depth rule is met for single-cycle
       operations, which the workload measures, and the specification states
       the limit on streams of long operations (*int_issue specification*,
       *Depth*).
     - the multiply issue rates printed by ``+test=workload``
   * - 16
     - Two mutations of the issue queue's select ranking change no port value
       in any test written so far.
     - low
     - Caught by new tests. A mutated rank lets a younger entry issue ahead
       of an older ready one, or delays an entry inserted in the cycle of a
       select.
     - ``+test=queue``, an insert meeting a select for entries 0 to 12, and
       55 pairs of ready entries whose issue order is checked
   * - 17
     - A mutation of the register port's request path was thought to differ
       from the RTL only on a register-port reset. It makes the captured
       request a pulse that starts again while ``cfg_req`` is held, so every
       access is made twice, about two ``cfg_clk`` periods apart.
     - low
     - Caught by a new test. A counter read must be made within six core
       cycles of the request's capture.
     - ``+test=workload``, a read of the cycle counter checked against the
       cycles since the request
   * - 18
     - The test enable of an event counter's clock gate stuck at 1 is not
       detected. The gate then stays open, and the counter adds zero in the
       cycles in which it would have been closed, so only power changes.
     - low
     - None needed. The mutant changes no output: where the gate would be
       closed the counter's next value equals its own. ``scan_en`` is held
       low in functional operation, so no legal test shows the gate.
     - none; equivalent, listed as a survivor
   * - 19
     - In lane 1 the X1 branch flag's test ``opcode <= BGEU`` stuck at 1 is
       not detected.
     - low
     - None needed. Only lane-class operations run in a lane, and for them
       ``opcode >= BEQ`` alone already means a branch, so the mutant changes
       no output.
     - none; equivalent, listed as a survivor

Findings of the second review
=============================

A second reading of the plan against the requirements gave four more cases.
Each held for the plan as written. The design had already settled two of them,
and the other two were settled in the interface and the RTL.

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 30 22

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - 20
     - A branch waits for a queue-bound producer, enters the queue and is
       executed by the south, which finds it mispredicted. The plan's ``wk_``
       completion has only a fault bit, and a faulting operation is flushed
       without retiring, so the branch itself would be squashed and the north
       would restart at the branch.
     - high
     - Already handled. Each reorder entry has a branch flag written at
       allocation. A branch reported with ``wk_fault`` is a misprediction: it
       retires, and the flush restarts at its ``rob_id`` plus one.
     - ``+test=flush``, branches executed by the south, mispredicted and
       correct, against the reference model
   * - 21
     - A retired mispredicted branch 10 and a correct branch 10 followed by a
       faulting operation 11 give the same retirement slots, ``rt_flush`` and
       ``rt_flush_rob_id`` 11. The north cannot tell whether to restart on
       the other path or to take the fault.
     - high
     - Fixed. ``rt_flush_cause`` gives misprediction, fault or reset with
       every flush (*int_issue interfaces*, *Retirement*).
     - ``+test=flush``, the cause checked on every flush and the north
       model's restart chosen by it, and the directed pair of cases
   * - 22
     - Two multiplies issued in cycle c and two single-cycle operations issued
       in c+2 are all due in c+3, and ``wk_`` has two slots. The plan gives a
       latency per class and does not say who resolves the collision, so a
       south with fixed pipelines loses completions and retirement hangs.
     - medium
     - Settled in the interface. The latencies are minimums, the partition
       reserves no completion slot, and the south holds up to six completions
       beyond the two reported in a cycle (*int_issue interfaces*,
       *Completion*). The partition is correct for any latency at or above
       the minimum.
     - ``+test=queue``, the collision forced and shown to defer completions,
       and the backlog figure of the random runs
   * - 23
     - A branch retires with ``rt_valid`` high, and its slot shows a
       destination, a new tag and a freed tag with nothing marking them
       unused. A north that acts on ``rt_valid`` frees a live register.
     - high
     - Already handled. ``rt_dst_valid`` marks the slots whose tag fields are
       meaningful, and branches and stores retire with it low.
     - ``+test=capacity``, branches and stores retiring in all three slots,
       with the north model's map and free list checked

Findings of the floorplan and clock review
==========================================

After the first routed pass the plan changed in three places. The reorder
banks moved east of the front queue, the clock structure was given in full, and
``QUEUE_DEPTH`` was set at 16 with the planned size corrected to the measured
one. The changed plan was reviewed once more against the requirements and the
run records, and was corrected for rows 24 and 25. Row 28 records the
floorplan change itself and the checks that cover it.

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 30 22

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - 24
     - The gate of a lane's X2 result copies clocks registers whose bits
       follow their interleaved pins over about 197 um, so they fit in no one
       local tree. With all of them on one ICGx1 the gate's output slew is
       several times the limit, buffers go in below the gate, and the gated
       registers sit two levels deeper than the ungated registers of the same
       bit. The worst hold path of run 07 (``x2_control[8]`` to
       ``x2_copy[10]``, captured 40 ps late) has this shape.
     - high
     - Such a gate is cloned once per leaf group, each clone an ICGx1 with no
       more registers than it drives within the slew limit, and the clone
       stands at leaf depth inside the local tree of its registers. The taps
       stand about 37 um apart.
     - run 10 (its record's clock by tap: gated registers 8 to 12 ps after
       the ungated ones of their tap at TT, clock-gate clock pins at 38.4 ps
       at TT; no hold miss between gated and ungated registers at FF in its
       sign-off run, which also proves the routed netlist equivalent)
   * - 25
     - Chains stitched before the tree cannot follow its leaves. In run 07,
       4,692 of the 6,266 scan inputs within 25 ps of a hold miss were fed
       from another leaf, the 14 ps buffer put on each such link lost about
       17 ps to extraction, and the post-route repair (191 buffers) stopped
       in detailed routing. Misses left open would use up most of the 300
       cells of revision B.
     - high
     - The chains are cut again by leaf after the tree is built. A link
       between leaves gets delay cells for the leaf skew, the 8 ps hold
       uncertainty and the measured difference between placement estimates
       and extraction. Hold is closed in revision A by a post-route repair
       that routes clean.
     - hold at SS, TT and FF in both modes in the run 10 sign-off (no scan
       link misses; ten input ports still miss by up to 3.8 ps at FF),
       ``make check-scan-shift`` through all eight chains of run 10's
       netlist, and the post-route repair record (run 09), whose round has
       routed clean on a quarter of run 07's die only
   * - 26
     - The core was sized from the trial netlist of 59,649 cells, so the
       RTL-freeze netlist of 65,273 cells would start near 53% utilization
       instead of 48%.
     - rejected
     - The floorplan script sizes the core from the area of the netlist that
       it is given, and the outline of the RTL-freeze floorplan is the one
       frozen.
     - ``make check-floorplan``, which reads 48.0% for the RTL-freeze
       netlist, and the die area and aspect goals of every sign-off run
   * - 27
     - At 16 entries a stream of independent loads (L = 4, each entry busy for
       nine cycles) issues at most 16/9 = 1.78 operations per cycle in
       revision A and 14/9 = 1.56 in revision B, while the workload's issue
       figure counts single-cycle operations only.
     - rejected in part
     - Two issues per cycle is the queue's issue bandwidth, and the workload
       figure shows it. The requirement accepts 16 to 32 entries, and 16 is
       the depth nearest the planned size. The limit on streams of long
       operations is measured instead, and the load and multiply stream rates
       of both revisions are stated in the specification and the README.
     - the load-stream and multiply-stream issue rates that
       ``+test=workload`` prints for revisions A and B, stated in the
       specification (*Depth*) and the README
   * - 28
     - With the reorder banks west of the front queue, the reorder head
       pointer lay about 140 um from the head register, which revision B's
       compare must reach on the one-cycle accept path.
     - high
     - The reorder banks stand directly east of the front queue, and the
       ``rt_`` pins move east with them. The reorder control is held between
       the head register and the banks during global placement (*int_issue
       specification*, *Bands*).
     - the reorder distance of ``make check-floorplan`` (9.7 um in run 10,
       limit 20 um), and the accept path's setup slack at SS on global
       routes in the placement report (223.7 ps in run 10, at least 100 ps)
   * - 29
     - ``scan_en`` reaches 7,050 scan flip-flops and 1,013 clock-gate clones
       through buffers that repair placed on estimates, in chains of BUFx24
       with nets of up to 119 loads and 125 um. Sign-off read 17 clock-gate
       ``SE`` pins over the 320 ps slew limit at SS in run 10 (340.4 ps), and
       24 in run 11 (360 ps).
     - medium
     - The clock tree stage builds the distribution after the clock
       structure: the port buffer, one trunk buffer per tap region, branches,
       and leaves of at most 32 ``SE`` pins within 26 um, sized for 180 ps at
       SS on estimates and kept from later repair.
     - the stage's ``scan_en`` report, ``make scan-enable-report`` and the
       slew of sign-off's electrical check
   * - 30
     - The clock structure named each of its 329 nets after the buffer that
       drives it. The ECO stage's own SPEF then left those drivers partly
       unannotated, and the stage read setup 22.4 ps and hold 11.4 ps better
       than sign-off on run 10's database, so its repair round stopped short.
     - high
     - Each structure net takes the prefix ``net_`` where it is built, and
       the finish stage stops on any net named like an instance.
     - the correlation table of run 11's record; run 11's ECO stage read
       +12.0 ps of setup and +3.0 ps of hold, sign-off +12.0 ps and +3.6 ps
   * - 31
     - The port budgets count from the register nearest the mean clock
       arrival, chosen when the constraints are read. The flow read them
       before the wires, so it chose another register than sign-off, and
       input-port hold read 5.5 ps better than sign-off at FF.
     - medium
     - Every stage after the clock tree reads the constraints after the
       parasitics and the parasitics again after the constraints; the clock
       tree stage reads them on estimated wires after the structure and
       after its balance.
     - the correlation table of run 11's record (hold at FF within 1.5 ps
       of sign-off with three corners loaded, equal with one)
   * - 32
     - Hold repair put its delay between an input pin and the port's buffer
       (``hold12896`` ahead of ``input10043`` on ``rn_slot0[12]`` in run 10),
       so the port's buffer no longer stood at its pin.
     - low
     - Signal port nets are kept from repair from the clock tree stage on,
       and hold repair puts its delay between the port buffer and the
       register.
     - ``make hold-report`` (hold buffers by cause) and sign-off's hold at
       FF on input ports (+3.6 ps in run 11)

Findings of the spare cell review
=================================

Revision B can arrive after the base masks of revision A, so revision A
carries spare cells and revision B becomes a metal-only change on them (see
*int_issue specification*, *Spare cells*). The plan for the spares was read
against the requirements, revision B's accept path and the routed figures of
run 18. Count, cell types, area and clock power held. Four cases were found.

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 30 22

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - 33
     - Revision B keeps +119.8 ps on its accept path with new cells placed
       within 2.7 um of their targets (run 18). Spares 25 um away add about
       4.3 fF per net, 16 to 23 ps per stage at SS, so the path would end
       near +81 ps against the 100 ps bound, and a metal-only change cannot
       add or resize a cell to win it back.
     - high
     - A complete group stands at the accept gate and one at the free
       count, and compare groups stand along the head register's ``rob_id``
       bits and the reorder head. The patch is mapped onto the placed spares
       and timed before the base is released.
     - ``make spare-trial`` on the global-route database with spares (run
       20 record): revision B's accept path read +35.2 ps at SS on
       global-route estimates with two-input x1 spares and +98.4 ps with the
       change order's own x2 types, against +188.0 ps for revision A there.
       On extraction the first metal-only revision B read +122.7 ps
       against +226.1 ps for revision A (run 22), but the compare's XORs on
       the reorder head's register outputs took ``rob_head[2]``'s path to
       the reorder allocation from +26.2 to +0.9 ps, under the +10.6 ps
       target; the mapping now feeds them from buffered copies where the
       register has little slack (run 22 record).
   * - 34
     - The placement form of ``make revision-b-eco`` adds 35 cells and
       removes fill, which a configuration that keeps ``base_layers`` fails,
       so that form could not be signed off where it is needed.
     - medium
     - The placement form keeps a configuration and build folder of its own,
       and the sign-off names say which form a release signs.
     - the placement form on run 22's base, judged once by a configuration
       without ``base_layers``: 60 cells, SIGNOFF FAIL on setup (-1.6 ps on
       ``rob_head[2]``'s path) and on the missing record row, and 4 clock
       nets' wires changed (run 22 record). The configurations are renamed
       when the spare setting is turned on.
   * - 35
     - Spares carry ``dont_touch``, and the database refuses to disconnect or
       connect a pin of a ``dont_touch`` instance or net, so the change would
       stop at the first spare that it cuts from its tie.
     - medium
     - The change lifts ``dont_touch`` from each spare that it uses, and from
       the tie net for the moment of the disconnect.
     - ``make spare-trial`` (run 20 record), which mapped all 51 gates of
       the two-input form and all 35 of the change order's own types onto
       spares
   * - 36
     - The incremental router moves neighbouring wires and clock trunks.
       ``[frozen] clock_tree`` compares cells, places and sinks only, and the
       project's ECO check compared macros and supply wires only, so a moved
       trunk passed every check although the clock tree is frozen.
     - medium
     - The metal-only change holds every net that it does not touch, the
       clock nets among them, as special wires during its route and attaches
       their own wires again afterwards. The ECO check compares the clock
       nets' wires too, and on the metal-only form every untouched net's.
     - ``make check-eco-cells-bad`` (a clock wire moved by 0.036 um is
       rejected); the check fails the placement form on run 18, whose route
       changed the wires of 6 of 1,310 clock nets; the hold and release of
       all clock wires on run 18's final database leaves every shape equal.
       With every untouched net held, the metal-only route ended in a
       database, and ``make check-eco-metal`` found all 1,307 clock nets and
       71,092 other untouched nets equal (run 22); ``make
       check-eco-metal-bad`` rejects one signal wire moved by 0.036 um.

Findings of the tap buffer and metal-only route review
======================================================

After run 22's metal-only revision B failed on setup, on its accept path and
on corner spacing misses against held wires, the plan gained tap buffers on
the reorder head and a repair order for the route. The revised plan was read
against the technology LEF, the SS library and runs 20 and 22. Six cases were
found.

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 30 22

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - 37
     - A non-default spacing rule on the touched nets would not cover the
       corner rule (20 nm on M2 and M3, 40 nm on M4 to M7, on the larger
       axis gap): a wire end 18 nm across and 10 nm along passes a 20 nm
       spacing rule and fails the corner rule, and covering it needs both
       neighbouring tracks empty.
     - high
     - No spacing rule. The router's check runs after each round with every
       wire ordinary, kept to misses that recur with three cell sizes, and
       each miss is repaired by another spare, a released neighbour or a
       blocked access point.
     - run 23: rounds of 19, 18 and 11 misses on the change; the route
       does not yet converge in three rounds (open)
   * - 38
     - The trial of the change stops at global route, so it cannot show what
       fails on the routed base, and the base could be committed before the
       change is known to route.
     - high
     - The whole metal-only flow runs on the routed release candidate, and
       the base is released only when it passes.
     - run 23: the trial read +95.8 ps at global route, the routed base
       failed the route, and the spare setting stayed off
   * - 39
     - A tap placed against its register can have a flop's clock pin within
       0.1 um of its output pin, where a miss can be neither remapped nor
       released.
     - medium
     - Two free sites beyond each tap's output (one would leave a clock
       buffer's input pin 0.093 um away), held by a placement blockage until
       fill; a miss at a fixed pin blocks only its access point.
     - the taps' report at placement, global route and finish (run 23):
       every tap against its register, fill only in its free sites
   * - 40
     - A released net routed by default rules among held special wires is
       the very case in which the router misses corner spacing, so each
       release feeds the next round.
     - medium
     - Released nets route as ordinary nets with the touched net beside
       them, go through the same check, and are bounded per round
       (``metal(release_limit)``). ``make check-eco-metal`` lists them and
       fails on a released clock net.
     - run 23: 14 nets released in two rounds; ``checks/eco_frozen.tcl``
       fails on ``cfg_clk`` listed as released and passes with the list
       empty
   * - 41
     - A tap chosen for accept slack alone goes to the largest drive, whose
       input load costs its register about 19 ps.
     - medium
     - The tap has BUFx2's input load, and every repair is followed by a
       check that no buffer stands between tap and register. The trial
       times each size on the taps.
     - run 23: the tapped registers keep +50.3 ps at global route and the
       check passed after every repair, but BUFx4 is the slowest size at
       the taps' 6 fF and the accept path reads +97.9 ps; BUFx3 read 15.5
       ps better in the trial (open)
   * - 42
     - The revision B synthesis stamp followed the settings file by date, so
       a metal-only setting reran revision B's synthesis.
     - low
     - The stamp follows the content of the patched sources, the script and
       the synthesis settings.
     - ``make revision-b-synth`` after touching ``flow/settings.tcl`` runs
       nothing (run 23)

Findings of the spare withdrawal and clock wire review
======================================================

After three metal-only attempts (runs 21 to 23), the plan withdrew the spare
cells: both revisions ship before masks are made, so revision B stays a
placement change, and its route must keep every clock wire (see *int_issue
specification*, *Spare cells and clock wires*). The revised plan was read
against runs 19 to 23. Five cases were found; three are withdrawn with the
spares. Rows 33 to 42 stand as written for the spare trials, whose flow
commit 6d2424a holds.

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 30 22

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - 43
     - On a spare base, revision B's worst path (``rob_head[2]`` through the
       new compare) reads -1.6 ps at SS against +11.8 ps without spares, and
       the spares serve neither shipped revision's function while both
       revisions ship before masks.
     - high
     - No spare cells in the release. The spare stage, the tap buffers, the
       spare trial and the metal-only flow leave main (f3b9071); the run
       records 20 to 23 name 6d2424a as the commit that holds them.
     - run 24 (flow of 16a2ce6, no spares): revision B SIGNOFF PASS with
       setup +12.9 ps at SS on the ``rob_head`` paths and an accept path
       of +115.2 ps; revision A +20.9 ps
   * - 44
     - The planned buffer on each ``rob_head`` bit has no site: the
       registers sit in the reorder control, east of the free sites kept for
       revision B, so the buffer either pushes the register's neighbours
       (moving flops and their clock wires) or stands away from it and
       brings the wire load back, and the failing path runs through the
       buffer, which no run had timed.
     - high
     - Withdrawn with the spares: without them revision B's path read +11.8
       ps in release 1.1 and needs no buffer.
     - run 24: revision B's worst path, ``rob_head[3]`` to a reorder bank's
       read enable, reads +12.9 ps at SS with no buffer, over the +10.6 ps
       target
   * - 45
     - Spare flops were left movable, so revision B's legalization could
       shift one, move its clock pin and reroute its leaf, breaking the
       clock wire check; a spare flop on a gated clone would also take an
       unrelated enable.
     - medium
     - Withdrawn with the spares: revision A carries no spare flop.
     - the flow of f3b9071 has no spare stage; revision A of run 24 holds
       no cell named ``spare_``
   * - 46
     - A placement blockage over clock wires would forbid exactly the kept
       free sites in which release 1.1's revision B placed cells beside two
       clock nets, so the room on the head's tight path falls by an unknown
       share.
     - high
     - No blockage. ``make clock-clear-report`` gives revision A's free
       sites whose pin access is clear of clock wires on M1 to M3 (no clock
       shape within ``revision_b(clock_clearance)``, 0.072 um), and revision
       B takes only such sites. Revision A keeps clock wires off the kept
       sites only if that area cannot hold revision B's cells.
     - run 24: 6,760.8 um\ :sup:`2` of revision A's 8,561.1 um\ :sup:`2` of
       free sites are clear (79.0%; 167.2 of 219.3 um\ :sup:`2` in the kept
       strips), revision B's 35 cells stand on clear sites 0.1 to 4.5 um from
       their targets, and ``make check-eco-cells`` finds all 1,310 clock
       nets' wires equal. With the ECO route no longer unrouting clock nets
       whose wires end inside a pin (21 such nets on run 24's revision A),
       no clock wire changes; release 1.1 changed 6.
   * - 47
     - The planned group (13 spares) and pitch (at most 45 positions) do not
       match the trial that signed off (55 groups, 584 spares), and the tie
       rule was stated for flop clock and scan pins too.
     - low
     - Withdrawn with the spares.
     - nothing to cover: the plan's section and the specification no longer
       describe spare groups
