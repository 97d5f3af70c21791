Design review
=============

The plan was read against the requirements and broken where possible before
any design work: concrete cases were worked through it step by step, and its
budgets were recomputed. A second set of cases came later, again from reading
alone. The table keeps every finding, its fix in the specification
(:doc:`plan`) and the test or run that covers it. A test named as pending
has not run yet.

Severity: S is serious (wrong grants, lost throughput, a block that cannot be
built), M is minor.

Findings on the plan
--------------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 4 30 26

   * - Item
     - Failing case
     - Sev.
     - Fix or reason for none
     - Covered by
   * - R1
     - A pair holding one envelope is granted in pass m, again in pass m+1
       (its weight was captured before chosen(m) existed) and again as a
       carried edge in pass m+2: two empty envelopes per draining queue.
     - S
     - One-envelope flag per crosspoint; a carried edge of a pair with at most
       one envelope is dropped and counts as weight zero; decrements land by
       cycle 5; the merge reads live weights then and drops zero-weight edges.
     - Bench run ``small_queues``, and the bench's check on every run that no
       grant goes to an empty pair.
   * - R2
     - Grant and select in the same cycle: the envelope cannot reach the
       crossbar before its select changes (14 of 16 beats).
     - S
     - ``ig_gnt_valid`` pulses in cycle 12 of the slot before the select slot,
       four cycles ahead.
     - The bench's grant-lead check on every run.
   * - R3
     - Displacing two carried edges can leave an input and an output idle with
       backlog between them (31-edge matching at saturation).
     - S
     - The merge fills up to two free pairs of non-zero weight.
     - Bench run ``displacement``; mean matching size of ``workload``.
   * - R4
     - After ``sched_rst_n`` alone, the first matchings came from stale
       condition bits and weights.
     - S
     - The clear writes every live weight to zero; issue and carried valid
       bits reset; outputs stay off until pass 3 is issued.
     - Bench run ``sched_reset``; four-state start-up simulation.
   * - R5
     - A synchronous reset never reaches flops behind a closed clock gate.
     - S
     - Every clock gate opens while its domain is in reset.
     - Gate-level runs of the bench from all ones and random starts (sign-off
       gatesim).
   * - R6
     - Backpressure sampled once a slot: a 15-cycle pulse is missed.
     - S
     - Sticky window for the issue check and a backpressure mask for the next
       slot; response time stated (21 cycles).
     - Bench run ``backpressure`` (one-cycle pulses at every slot phase, with
       the response-time assertion).
   * - R7
     - Compact arrays cannot take in 4,096 shared condition bits.
     - S
     - One interleaved 32x32 crosspoint grid; the alive update is kept out of
       the two chained diagonals; the second diagonal is chained to its
       neighbours only.
     - Placed timing run with the two-diagonal path and congestion map
       (runs/).
   * - R8
     - The cell budget was 10,000 to 20,000 short; 88,000 is reached at no
       array count.
     - S
     - Units re-budgeted; ``N_ARRAYS`` set from the first synthesis.
     - First synthesis count per unit (runs/).
   * - R9
     - Ingress channels overfull, west strip nearly empty.
     - S
     - Channels of at least 24 um sized from the ingress area; 4 um port strip.
     - Floorplan check script and placement density map.
   * - R10
     - The SRAM Liberty charges 1.345 pJ an edge, about 3 mW a macro ungated.
     - S
     - Each macro's clock is gated to its access cycles; straps over the
       ingress band sized for the macros' current.
     - Sign-off power and IR on the workload run: power passes; IR drop 6.4%
       per rail on the first layout (run *First full pass*), 2.88% with the
       wide outline and the grid shaped to the band's current (run *IR drop:
       a grid shaped to the current*).
   * - M1
     - Diagonal sums read a snapshot that changed under them.
     - M
     - All 32 sums are formed at once from the weights of cycle 5.
     - Exact comparison with the reference model on every bench run.
   * - M2
     - The carried matching changed under a pass.
     - M
     - Prepare keeps its own copy, loaded with the condition bits.
     - Exact comparison with the reference model.
   * - M3
     - The 24-cycle bound had no end point.
     - M
     - Measured to the condition bits loaded at the slot edge; 22 cycles at
       most by construction.
     - Model assertion on every run; bench check of the first grant after an
       update.
   * - M4
     - A read-to-write distance of two collides with the next read.
     - M
     - Reads in even cycles, writes three cycles later in odd cycles, with
       forwarding.
     - Bench runs ``random`` and ``saturation`` (back-to-back updates on one
       pair).
   * - M5
     - Counts saturated silently.
     - M
     - ``SAT_ERR`` sticky per input.
     - Bench run ``saturation``.
   * - M6
     - A reset of ``sched_clk`` alone erased status and thresholds unseen.
     - M
     - ``CFG_STATUS.SCHED_RESET`` in the ``cfg_clk`` domain; masks reset to all
       masked.
     - Bench run ``sched_reset``.
   * - M7
     - The kit's SRAM model ORs writes into the old word.
     - M
     - The project's own model of the macro, named in the sign-off
       configuration.
     - Every bench run (counts go down as well as up).
   * - M8
     - A synchronous reset needs a running clock.
     - M
     - Minimum width of four cycles of the domain's clock, stated in
       :doc:`integration`.
     - Bench runs ``sched_reset`` and ``cfg_reset`` (four-cycle pulses).
   * - M9
     - A threshold write left stored weights stale.
     - M
     - A sweep requantizes every pair in the cycle-8 slots, bound stated.
     - Bench run ``sweep``.
   * - M10
     - A ``cfg_clk`` reset during a waiting access could perform a corrupted
       write.
     - M
     - The access is copied on the synchronized request and performed from the
       copy, or dropped.
     - Bench run ``cfg_reset``.

Second set of cases
-------------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 4 30 26

   * - Item
     - Failing case
     - Sev.
     - Fix or reason for none
     - Covered by
   * - C1
     - An output held in backpressure keeps winning the merge with a heavy
       edge, so its input never gets the free output it also has backlog
       for.
     - S
     - The backpressure mask zeroes the output's column in the diagonal sums,
       condition bits, merge and fill from the next slot on; the issue check
       stays.
     - Bench run ``backpressure`` (input 0 with guaranteed backlog to a
       backpressured output 0 and best-effort backlog to output 1).
   * - C2
     - With no M8, current reaches the M7 straps only at their north and south
       ends; an IR analysis fed along the straps shows almost no M7 drop.
     - S
     - M7 straps run to the north and south core edges; sign-off's IR sources
       are placed at those ends only, and the straps are sized from that.
     - Sign-off IR check on the routed layout, fed over the strap-end pin
       shapes on M7 alone: 6.4% per rail at the workload's activity on the
       first layout (run *First full pass*); 2.88% on VDD and 2.83% on VSS
       with the wide outline and the shaped grid, fed over 164 pin shapes
       (run *IR drop: a grid shaped to the current*).
   * - C3
     - After a ``sched_clk`` reset, write A waits; a ``cfg_clk`` reset
       withdraws it; write B follows at once and is acknowledged by A's late
       acknowledge.
     - S
     - A withdrawn access that has not been performed is dropped; a new
       request is copied only on a fresh rising edge after the previous access
       ended; acknowledges follow the synchronized request.
     - Bench run ``cfg_reset`` (the sequence above, checked by read-back).

Two-array derivative
--------------------

A derivative with two wavefront arrays was read against the requirements, the
plan and the figures of release 1.0. The derivative stopped after its area
recovery (run *Two arrays: trial synthesis and area recovery*), so only D1 has
been tested. D2, D4 and D5 are closed with it, untested, because no two-array
design exists. D3 applies at one array too and is fixed by release 1.1.

.. list-table::
   :header-rows: 1
   :widths: 6 34 4 30 26

   * - Item
     - Failing case
     - Sev.
     - Fix or reason for none
     - Covered by
   * - D1
     - Two arrays at about 115,000 to 118,600 cells exceed the one-level fit of
       about 110,000. A split into levels would divide the 3% IR drop limit,
       with 2.3 mV of flat margin.
     - S
     - Trial synthesis, then area recovery at the causes, with no hierarchy.
       Three attempts left 117,597 cells at best, so ``N_ARRAYS`` stays 1 under
       the requirements' rule.
     - Run *Two arrays: trial synthesis and area recovery*: 119,296 cells for
       the release RTL at two arrays, 117,597 after attempts 1 and 2.
   * - D2
     - The locked outline goal is release 1.0's, about 5 to 12% short of a 66%
       outline at two arrays.
     - S
     - A new outline at two arrays, listed as pending until the limits take
       it. Not made, because no two-array design was built.
     - Closed with the derivative, untested. Release 1.0 and 1.1 meet their
       own goal (30,244 um2 against 30,252).
   * - D3
     - The merge chose by weights that included edges to a backpressured
       output and dropped them at cycle 12, issuing S where S + 8 was offered,
       for one slot per onset. With one array the merge makes no choice, but a
       base edge to such an output still keeps its input from the fill.
     - M
     - Fixed at one array by release 1.1: an edge to a blocked output leaves
       the base matching and the fill never takes a blocked output (E1 to E3
       below). The sums and the choice of a two-array design are not changed.
     - The D3 onset case of the release 1.1 bench, at one array: ``eg_bp``
       rises in cycle 2 and is held for 60 slots, and the freed input is
       granted a free output in the onset slot. The two-array case lapsed.
   * - D4
     - The two-diagonal budget assumed column lines of 155 um, and a legal core
       at two arrays is about 160 um high.
     - M
     - Derive the budget again at the new height. Not made, because no
       two-array outline was drawn.
     - Closed with the derivative, untested.
   * - D5
     - CI scaled by cells takes about 35 minutes against its aim of 30.
     - M
     - Give routing and the routing check all of the machine's cores. Not
       made at two arrays. At one array the dry runs took 28.3 and 29.4
       minutes on the machine of release 1.0, and 14.4 minutes on the present
       one (run *CI on a full disk, and its run time*).
     - Closed with the derivative, untested at two arrays.

Functional ECO (release 1.1)
----------------------------

The release 1.1 change to the merge (D3) was read against the requirements,
the plan and release 1.0's merge, interface, specification and model, through
ordinary slots, ``eg_bp`` edges at each cycle, and the ECO's sign-off checks.

.. list-table::
   :header-rows: 1
   :widths: 6 34 4 30 26

   * - Item
     - Failing case
     - Sev.
     - Fix or reason for none
     - Covered by
   * - E1
     - Base matching (0,5) with inputs 3 and up taken, inputs 1 and 2 and
       outputs 9 and 11 free, input 0 backlogged only to 5, input 1 only to 9,
       input 2 only to 11, ``eg_bp[5]`` sampled high in cycle 2. If the used
       flag of the blocked edge is cleared with its kept flag, the fill takes
       (0,5) and then (1,9), the issue check drops (0,5), and input 2 loses its
       grant.
     - S
     - Clear the kept flag of a row whose output is blocked, and set the used
       flag of every blocked output, so the fill never takes one.
     - The E1 case of the release 1.1 bench, checked against the model: (1,9)
       and (2,11) are granted and (0,5) is not.
   * - E2
     - A window named in merge cycles is not the model's: the model merges
       rows 0 to 15 in cycle 5 and 16 to 31 in cycle 6 and fills in cycles 8
       and 9, while the RTL's block vector at its cycle-5 load holds the
       samples of cycles 15 to 4. A pulse only in cycle 5 on a base edge
       then frees the input in the model and not in the RTL.
     - S
     - The specification, the interface and the model give the window in
       sample cycles, cycle 15 of the previous slot through cycle 4, with the
       output mask, for all rows and both fills.
     - The E2 cases of the release 1.1 bench: single pulses in cycles 15, 4,
       5, 6 and 7 on base edges of rows below 16 and of rows 16 and above.
   * - E3
     - Sampling at the fill cycles puts the 32-to-1 lookup ahead of the fill's
       priority pick, or needs new flops, which the frozen clock tree does not
       allow.
     - M
     - Load at cycle 5, as above. The new paths are the block bit to an OR at
       each used flag and the existing lookup to an AND at each kept flag.
     - The ECO's timing: setup and hold of the new paths at SS and FF in run
       *Release 1.1*.

Spare cells (release 1.2)
-------------------------

The release 1.2 plan for spare cells was read against the requirements, the
plan, sign-off's notes and release 1.1's layout record, through the spare
stage, its sign-off, spare flops and the metal-only trial.

.. list-table::
   :header-rows: 1
   :widths: 6 34 4 30 26

   * - Item
     - Failing case
     - Sev.
     - Fix or reason for none
     - Covered by
   * - S1
     - A flop in each spare group puts 130 to 390 flops outside the 16 chains:
       the own check that every flop is on a chain fails, sign-off's frozen
       clock tree counts added sinks, and a spare flop put to use later is
       unscanned and needs its clock moved onto a ``sched_clk`` leaf, an
       unbalanced sink where hold has 4.4 ps to spare.
     - S
     - The spare group holds no flop; a change that needs a register stays a
       base-layer ECO, and the specification says so (section Release 1.2
       spare cells).
     - The own scan check (every flop on a chain, shift through all 16
       chains) and sign-off's frozen clock tree on the spared layout, in run
       *Release 1.2*.
   * - S2
     - The spare count did not follow from the pitches: 2% of the cells is
       about 133 groups, which the 14 um lattice alone needs; a half-pitch
       lattice over the merge's bounding box adds about 386 groups, and a
       count held at 2% leaves only about 36 groups near the kept and used
       flags, 72 AND2 against the 96 that three times release 1.1's change
       needs.
     - S
     - The dense lattice covers the region within 15 um of the named
       registers, found point by point from their places; its pitch (9 um) is
       set by the bar of 48 groups near the flags, and the total (297 groups,
       5,346 cells) is what the two lattices give, derived in the
       specification before the stage ran with it.
     - The plan's count by region (run *Spare plan*), the stage's record by
       the centres of the placed groups, and the metal-only trial (run
       *Metal-only trial*).
   * - S3
     - OpenROAD refuses to change a ``dont_touch`` instance's connections, so
       the metal-only stage would stop at its first spare.
     - M
     - The stage clears ``dont_touch`` on each spare that it takes, and on
       that spare's tie net, and its record says so.
     - The metal-only trial: 81 spares taken and reconnected (run
       *Metal-only trial*).
   * - S4
     - On ASAP7 sign-off's DRC draws a fifth of the die's 10 um windows, so
       the trial's new wiring may not be in the sample, as release 1.1's new
       cells were not.
     - M
     - The trial's DRC runs again with three further seeds, and its record
       lists the windows that hold a changed net, drawn and never drawn.
     - The trial's DRC with seeds 0 to 3 (run *Metal-only trial*).

1.2 GHz grade (release 2.0)
---------------------------

The plan of the 1.2 GHz grade was read against the requirements, the plan,
the locked limits of the 1.1 GHz grade, the specification, the integration
notes, the constraints, the bench and the routed timing reports of a build of
release 1.2, through the grade's clocking, resets, budgets, IR drop, spares
and sign-off.

.. list-table::
   :header-rows: 1
   :widths: 6 34 4 30 26

   * - Item
     - Failing case
     - Sev.
     - Fix or reason for none
     - Covered by
   * - G1
     - The integration notes count every port budget from the mean clock
       arrival, and the chip's tree reaches the clock pins early by the
       block's mean insertion delay (232.9 ps at SS and 145.6 ps at FF in one
       build). A grade whose tree is 40 ps shorter at SS and 25 ps at FF,
       fed as release 1.2, loses 40 ps of the 393 ps ``ig_*`` input budget
       and changes its outputs 25 ps early at FF, into the receivers' hold
       margin. The grade's own sign-off counts from its own mean and cannot
       see it.
     - S
     - The grade is a drop-in in outline, pins and supply straps only. Its
       integration notes give the mean insertion delay of both clocks at SS
       and FF beside release 1.2's, and the difference is a change for the
       chip's clock tree (specification, section 1.2 GHz grade).
     - The read-back of the grade's views, with both insertion delays in its
       record (run *Release 2.0*).
   * - G2
     - A four-cycle ``sched_rst_n`` gives about six cycles of reset state at
       the register port's synchronizer: 5.45 ns at 1.1 GHz but 5.00 ns at
       1.2 GHz, which a 5.0 ns ``cfg_clk`` with 150 ps of uncertainty can
       miss, leaving ``CFG_STATUS.SCHED_RESET`` clear after the registers have
       returned to their reset values. The bench resets for 60 cycles and
       does not see it.
     - S
     - The slot timer holds the reset state longer in the grade
       (``grade/reset_hold.patch``), derived against 5.0 ns plus 150 ps and
       the synchronizer's setup; the shortest reset stays four cycles.
     - A directed simulation of the shortest reset swept over the phases of
       ``cfg_clk``, failing on the unchanged copy at 0.833 ns and passing on
       the grade's (run *Reset state at 1.2 GHz*).
   * - G3
     - Sign-off measures cells added, removed, resized and moved and nets
       routed again only against the frozen start. Against release 1.2's DEF
       nearly every cell and net of the grade differs, so spare goals fail
       every run or are left out, and nothing shows that the spare stage
       moved no cell.
     - S
     - The grade's frozen table starts from its own routed database before
       the spare stage, keeps ports, pins, pin order, outline, clock tree and
       placement and carries the spare targets as goals. The fit into release
       1.2's place is a configuration of its own, run with ``--only frozen``
       against release 1.2's final DEF (ports, pins, pin order, outline), with
       the grade's abstract compared with release 1.2's.
     - Both runs in run *Release 2.0*.
   * - G4
     - Release 1.1's OR2 on the used path took about 50 ps, and the worst
       path through it was +38.3 ps at 0.909 ns, -37.7 ps at 0.833 ns; the
       metal-only trial's spares, up to 17 um away, cost up to 22 ps more. A
       metal-only change there cannot close, and RVT spares are the slowest
       kind.
     - S
     - The grade's spares are LVT, the specification states the slack that a
       metal-only change near the merge needs at 0.833 ns (about 70 ps), and
       the record gives the slack of the paths into the kept, used, issue and
       grant registers after the spare stage, naming those below it as
       base-layer fixes.
     - The spare stage's record of those paths (run *Release 2.0*).

The minor points were folded into the specification: the tree's derate is
partly returned by clock reconvergence pessimism removal, so about 40 to
45 ps is the tree's realistic share; the gap is 44.5 ps by sign-off and about
64 ps by the flow's extracted timing; every one-period bound of the
constraints and the design file's period move to 0.833 ns; leakage does not
scale with the clock, so the IR estimate is 2.80% to 2.91%, and M6 only
spreads current; every DRC window takes about 28 seeds at even odds, so the
hand-off runs at least ten further seeds; the grade's synthesis must stay
below about 110,000 cells.

Register port mend (releases 1.3 and 2.1)
-----------------------------------------

Two faults of the register port were found after release 2.0, in the RTL of
every release, and the layout work for the mend found two more points.

.. list-table::
   :header-rows: 1
   :widths: 6 34 4 30 26

   * - Item
     - Failing case
     - Sev.
     - Fix or reason for none
     - Covered by
   * - P1
     - A write is performed in cycle 15 and its ``csr_req`` is lowered in
       the next ``sched_clk`` cycle, before ``csr_ack``. The acknowledge level
       still rises, since the synchronized request is still high, and the
       ``cfg_clk`` side raises ``csr_ack`` from it while the next request is
       up: a read takes 0 and is dropped, a write is acknowledged and lost.
     - S
     - The ``cfg_clk`` side takes a new request only once ``csr_ack``, the
       synchronized acknowledge and a returned echo of the synchronized
       request are all low, and raises ``csr_ack`` once a request and only
       while it is up (specification, section Register port mend).
     - Bench run ``cfg_reset``, sixteen withdrawal groups, failing on
       ``rtl/`` and passing on both copies with the mend (run *Register port
       mend*).
   * - P2
     - A ``CFG_STATUS`` clear is overtaken by a four-cycle ``sched_rst_n``.
       The request, still high, is copied again after the reset, and its
       acknowledge clears the bit that the reset set: software finds no
       reset and never writes the masks again.
     - S
     - A flop marks a scheduler reset seen since the request rose, and a
       marked request clears nothing. ``csr_ack``, once given, stays high
       until the request falls, so a re-performed access is not acknowledged
       twice.
     - Bench run ``sched_reset``, nine clears in three phases, failing on
       ``rtl/`` and passing with the mend (run *Register port mend*).
   * - P3
     - The spare plan keeps dense points only inside the dense region and
       base points only outside it. At the region's edge four ingress
       registers of the 1.1 GHz grade's new layout lay 10.1 to 11.2 um from
       every group, and the plan failed its 10 um bar.
     - M
     - The dense lattice reaches one pitch beyond the region, and a base
       point stands wherever no dense point lies within half a base pitch.
     - The plans of both grades' layouts (run *Register port mend*).
   * - P4
     - Sign-off read the hold of a memory write-data input of the 1.1 GHz
       grade's layout 0.5 ps under zero, where the flow's estimate read more
       than its 6 ps margin. The memory's clock comes late through its own
       gate with slow edges.
     - M
     - The timing ECO gives the memories' clock pins 14 ps of hold
       uncertainty (the clock's 8 ps and 6 ps more) for both grades.
     - Sign-off's slack check on both layouts (run *Register port mend*).

Register port mend completed (releases 1.4 and 2.2)
---------------------------------------------------

Two more timings of item P1's fault remained in releases 1.3 and 2.1, and the
new layouts' spare plans found one more hole in the lattice.

.. list-table::
   :header-rows: 1
   :widths: 6 34 4 30 26

   * - Item
     - Failing case
     - Sev.
     - Fix or reason for none
     - Covered by
   * - P5
     - A write whose ``csr_req`` is high at one ``cfg_clk`` edge only, in
       cycle 12, is copied in cycle 14 and performed at the end of cycle 15.
       Its echo has not risen when the port looks at it, so a read raised
       after the next edge is passed on while the acknowledge is crossing,
       and takes it with 0.
     - S
     - The port takes a new request only once its request flop has been
       low at three ``cfg_clk`` edges, so the levels that it reads were
       sampled after the scheduler side let go (specification, section
       Register port mend). Releases 1.4 and 2.2 waited for the echo
       instead, which item P8 breaks.
     - Bench run ``cfg_reset``, ten one-edge groups, failing on the copies
       of releases 1.3 and 2.1 and passing on 1.4 and 2.2 (run *Register
       port mend completed*).
   * - P6
     - A request lowered just after the second ``cfg_clk`` edge after its
       acknowledge level rose: ``csr_ack`` rises on the edge at which the
       request flop takes the fall, after the master sampled it low and
       raised its next request. A read takes 0, and a write is acknowledged
       and never performed.
     - S
     - ``csr_ack`` rises only on an edge at which ``csr_req`` is still high.
     - Bench run ``cfg_reset``, fourteen groups lowered 0 to 6 edges after
       their capture, failing on releases 1.3 and 2.1 and passing on 1.4
       and 2.2 (run *Register port mend completed*).
   * - P7
     - The spare plan left out every base point within half a base pitch of
       a dense point. On release 2.2's layout that left twelve registers at
       the core's south and north edges 10.1 to 11.6 um from every group,
       and the plan failed its 10 um bar.
     - M
     - A base point is left out only where the dense points cover the rows
       of its whole cell within the dense lattice's own worst distance.
     - The plans of both grades' layouts (run *Register port mend
       completed*).

Register port wait around a scheduler reset (releases 1.5 and 2.3)
-------------------------------------------------------------------

The wait for the echo of releases 1.4 and 2.2 could be ended by a scheduler
reset or by the echo of an earlier request.

.. list-table::
   :header-rows: 1
   :widths: 6 34 4 30 26

   * - Item
     - Failing case
     - Sev.
     - Fix or reason for none
     - Covered by
   * - P8
     - From inside a ``sched_rst_n`` pulse on, ``csr_req`` is high at every
       other ``cfg_clk`` edge, each high a new ``THRESH5`` write abandoned at
       the next edge. The reset seen ends the wait of a request taken just
       after it, and each later request's wait is ended by the echo of the
       one before. Once one of them is performed, a read raised after its
       fall is passed on while its acknowledge is crossing, and takes it
       with 0.
     - S
     - The port takes a new request only once its request flop has been
       low at three ``cfg_clk`` edges, and waits for no echo (specification,
       section Register port mend).
     - Bench run ``sched_reset``, runs of abandoned requests around a reset
       with a held read or write, failing on the copies of releases 1.4 and
       2.2 and passing on 1.5 and 2.3 (run *Register port wait*).
