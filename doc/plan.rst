BOLAN-SCHED specification
=========================

BOLAN-SCHED is the crossbar scheduler of a 32-port core-router fabric chip.
Every 16 cycles of ``sched_clk`` it computes one 32x32 matching of inputs to
outputs, weighted by the backlog that each input reports for each output, and
issues it as grants to the inputs and as selects to the crossbar. The matching
follows the backlog-aware wrapped wavefront of *Backlog Aware Scheduling for
Large Buffered Crossbar Switches* (section "Input Scheduling", on BA-WWFA),
run in ``N_ARRAYS`` parallel arrays that start from different leading waves and
are seeded with the matching carried from earlier slots.

The block is one flat level, ``bolan_sched``, built on ASAP7 with M8 and M9
removed, at 1.1 GHz (period 0.909 ns). This page is the specification that the
reference model (``model/``), the RTL and the testbench are written from.
Ports and registers are listed in :doc:`interface`, and what the chip
integrator needs in :doc:`integration`.

Conventions
-----------

Cycle *t* of a slot is the ``sched_clk`` cycle in which the slot counter reads
*t* (0 to 15). A register *loaded at the end of cycle t* shows its new value
from cycle *t+1*. An output pin *in cycle t* carries the value of its output
flop during cycle *t*. An input pin *sampled in cycle t* is the value at the
pin during cycle *t*; its boundary flop captures it at the end of that cycle,
so the logic sees it from cycle *t+1*.

Crosspoint (i, j) joins input i (row) to output j (column). Diagonal d holds the
crosspoints (i, (i+d) mod 32). A matching is a set of crosspoints with at most
one per row and one per column. Pass k is the run of the arrays in slot k.

Backlog and weights
-------------------

Backlog RAM word
~~~~~~~~~~~~~~~~

Each input i owns one 32x46 SRAM, addressed by output j. A word holds:

============  ======  ===============================================
Bits          Field   Meaning
============  ======  ===============================================
[19:0]        g       guaranteed cell count, 0 to 1,048,575
[20]          gp      parity of g (XOR of g and gp is 0)
[44:21]       b       best-effort cell count, 0 to 16,777,215
[45]          bp      parity of b (XOR of b and bp is 0)
============  ======  ===============================================

A cell is 64 bytes and an envelope is 512 bytes, so one envelope is 8 cells.
The pair (i, j) is empty when g + b is 0.

Operations
~~~~~~~~~~

=============  ==============================================================
Operation      Effect on word (i, j)
=============  ==============================================================
update         class 1: g = min(g + cells, 1,048,575); class 0:
               b = min(b + cells, 16,777,215). A sum at or above the maximum sets
               ``SAT_ERR[i]``.
decrement      one envelope: if g >= 8 then g = g - 8, else b = max(0,
               b - (8 - g)) and g = 0.
readback       none; the word goes to ``RB_GUAR`` and ``RB_BEST``.
sweep          none; the word is quantized again with the current thresholds.
clear          the word is written as all zeros (both parities 0).
=============  ==============================================================

Every operation that reads the SRAM checks both parity bits of the word read.
A mismatch sets ``PAR_ERR[i]``, and the operation goes on with the word as
read. When ``PAR_INJ[i]`` is set, the next write of input i's SRAM by an update
or a decrement stores both parity bits inverted, also when that operation took
forwarded data, and ``PAR_INJ[i]`` clears.

Quantizer
~~~~~~~~~

After every update, decrement, sweep and clear of word (i, j), the quantizer
computes the weight w and the one-envelope flag f of crosspoint (i, j) from
the word's new counts and the 14 thresholds T0 to T13 (``THRESH0`` to
``THRESH13``):

* w = 15 when g > 0;
* otherwise w = 0 when b = 0;
* otherwise w is the number of n in 0..13 with b >= Tn, raised to 1 if that
  number is 0;
* f = 1 when g + b <= 8 (the pair holds at most one envelope), else 0.

Thresholds are meant to ascend, but the rule above is exact for any values.
The reset values are Tn = 8 * 2^n.

RAM port schedule
~~~~~~~~~~~~~~~~~

The SRAM is single-ported with a registered read, so each operation reads in
one cycle and, if it writes, writes three cycles later. Every input follows
the same fixed schedule, with reads in even cycles and writes in odd cycles:

========  =================================================================
Read in   Used by
========  =================================================================
cycle 0   the decrement for the grant issued to this input in cycle 12 of
          the previous slot (no read when there was none)
cycle 2   an update accepted in cycle 1
cycle 4   an update accepted in cycle 3
cycle 6   an update accepted in cycle 5
cycle 8   maintenance: a readback if one is due, else a sweep step if a
          sweep is running, else no read. A readback of (i, j) reads word j
          of input i only, and checks only its parity.
cycle 10  an update accepted in cycle 9
cycle 12  an update accepted in cycle 11
cycle 14  an update accepted in cycle 13
========  =================================================================

``ig_upd_ready[i]`` is high in cycles 1, 3, 5, 9, 11 and 13 of every slot once
the block is active (see `Reset and start-up`_), and low otherwise. An update
is accepted in cycle c when ``ig_upd_valid[i]`` and ``ig_upd_ready[i]`` are
both high in cycle c. An input accepts at most six updates a slot.

An operation that reads in cycle r goes through these stages:

=======  ======================================================================
Cycle    Stage
=======  ======================================================================
r        SRAM read of address j.
r+1      Read data. If the operation of cycle r-2 writes the same address,
         its new counts replace the read data (forwarding) and no parity
         check is made; otherwise the parity is checked.
r+2      New counts: saturating add, decrement, or unchanged.
r+3      SRAM write of the new word (update and decrement only). The
         quantizer result is loaded into the weight bus at the end of r+3.
r+4      The live weight and flag of crosspoint (i, j) are loaded from the
         bus at the end of r+4 and show from cycle r+5.
=======  ======================================================================

Operations on one word therefore take effect in the order of their read
cycles, which is the order of acceptance for updates. ``PAR_ERR`` and
``SAT_ERR`` are set at the end of cycle r+3. A word with injected bad parity
is reported by the next operation that reads it from the SRAM. An operation
that takes forwarded data writes fresh parity without reporting, so an
injected error can be overwritten unseen when the next operation on that word
follows two cycles later.

An update accepted in cycle c (odd) reaches its live weight in cycle c + 6. A
decrement reaches it in cycle 5 of the slot after its grant.

Live and effective weights
~~~~~~~~~~~~~~~~~~~~~~~~~~

The live weights w(i, j) and flags f(i, j) are 1,024 registers loaded only
from the weight buses. Every consumer uses the effective weight

    we(i, j) = 0 when ``IN_MASK[i]``, ``OUT_MASK[j]`` or ``BPM[j]`` is set,
    else w(i, j),

with the masks as seen in the same cycle. ``BPM`` is the backpressure mask of
the current slot (see `Backpressure`_). Mask registers and ``BPM`` change only
at slot boundaries, so we() changes inside a slot only when a live weight does.

Slot pipeline
-------------

A free-running slot counter divides ``sched_clk`` into slots of 16 cycles.
Pass k runs in slot k. Its leading waves are ranked in slot k-1, it is merged,
filled and issued in slot k+1, and its selects hold through slot k+2. The
matching carried into pass k is the one issued in slot k-1, which is the
result of pass k-2.

=============================  ================================================
When                           What happens
=============================  ================================================
slot k-1, cycle 5              Diagonal sums of we() as seen in cycle 5.
slot k-1, cycles 7 to 6+N      Ranking: one leading wave a cycle.
slot k-1, cycle 12             Carried weights and the drop rule, from we()
                               and f() as seen in cycle 12.
slot k-1, cycles 13 to 15      Condition bits, rows 0-10 from we() as seen in
                               cycle 13, rows 11-21 in cycle 14, rows 22-31
                               in cycle 15; all loaded at the end of cycle 15
                               with the leading waves and the carried
                               matching of pass k.
slot k, cycles 0 to 15         Each array decides two diagonals a cycle.
slot k+1, cycles 5 and 6       Merge: matching weights of every array.
slot k+1, cycle 7              Choice of the heaviest array.
slot k+1, cycles 8 and 9       Fill of up to two free pairs; chosen(k) is
                               loaded at the end of cycle 9.
slot k+1, cycle 11             Issue check; grants and the issued matching
                               are loaded at the end of cycle 11.
slot k+1, cycle 12             ``ig_gnt_valid`` pulses on every issued input.
slot k+1, cycle 15             Selects loaded at the end of cycle 15.
slot k+2, cycle 0              Decrements read; they land by cycle 5.
slot k+2, cycles 0 to 15       ``xb_sel`` holds the issued matching, which is
                               also the carried matching of pass k+2.
=============================  ================================================

Diagonal sums and leading waves
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

In slot k-1 the 32 diagonal sums S(d), the sum of we(i, (i+d) mod 32) over all
i as seen in cycle 5, are formed at once. From cycle 7 on, one leading wave is
picked a cycle: L0 is the diagonal with the largest sum, L1 the largest of the
rest, and so on to L(N-1), ties going to the lower diagonal index. Array a
starts pass k from diagonal La.

Carried matching and condition bits
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The carried matching of pass k is the issued matching I(k-2), held in the
issue register from cycle 12 of slot k-1. Row i has carried edge (i, c(i))
when I(k-2) matches input i to output c(i).

In cycle 12 of slot k-1, for every carried edge (i, c(i)):

* the edge is dropped when f(i, c(i)) = 1 or we(i, c(i)) = 0, both as seen in
  cycle 12, because the grant already issued for it will empty the pair;
* otherwise it is kept, and its carried weight is cw = we(i, c(i)).

For row i, cr(i) is the carried weight of its kept edge, or 0 when it has no
kept edge; for column j, cc(j) likewise. Kept edges start the pass alive.

Each crosspoint that is not a carried edge (kept or dropped) computes four
condition bits from v = we(i, j), in three row groups: rows 0 to 10 with v as
seen in cycle 13, rows 11 to 21 in cycle 14 and rows 22 to 31 in cycle 15.
The groups share one set of comparators, so the first two groups are held in a
staging register until the end of cycle 15.

====  ===========================  ==========================================
Bit   Condition                    Used when
====  ===========================  ==========================================
b0    v > 0                        neither carried edge of row i nor of
                                   column j is alive
b1    v > cr(i)                    only row i's carried edge is alive
b2    v > cc(j)                    only column j's carried edge is alive
b3    v > cr(i) + cc(j)            both are alive (they are two edges)
====  ===========================  ==========================================

A carried crosspoint has all four bits 0, so it is never granted as a new edge.
The bits, the leading waves and the carried matching are loaded at the end of
cycle 15 and hold through pass k. All arrays share them.

Wavefront arrays
~~~~~~~~~~~~~~~~

Each array holds, for pass k, a row-granted flag per row with the granted
column, a column-granted flag per column, and an alive flag per kept carried
edge (kept in two copies, by row and by column). At the start of the pass no
row or column is granted and every kept carried edge is alive.

In cycle t of the pass, array a decides diagonals D1 = (La + 2t) mod 32 and
then D2 = (La + 2t + 1) mod 32. A crosspoint (i, j) on D1 is granted when

* row i and column j are not granted, and
* its condition bit picked by the alive flags of row i's and column j's
  carried edges, as seen in this cycle, is 1.

A crosspoint (i, j) on D2 is granted under the same rule, and also only when
neither (i, j-1) nor (i+1, j) (indices mod 32), the D1 crosspoints that share
its row and its column, was granted in this cycle.

At the end of cycle t the grants of cycle t set their rows' and columns'
granted flags and record the granted column. The alive flags are updated from
the granted flags as they were during cycle t: a carried edge (i, c) is no
longer alive from cycle t+1 when row i or column c showed granted in cycle t.
A carried edge displaced by a grant in cycle t therefore still counts as alive
in cycle t+1 and is dead from cycle t+2. While it still counts, a crosspoint
in its row or column must outweigh it.

After cycle 15 each array's result is:

* (i, g(i)) for every row i granted in the pass, with its granted column g(i);
* every kept carried edge (i, c) whose row i and column c were both not
  granted at the end of the pass.

The result is always a matching.

Merge, fill and issue
~~~~~~~~~~~~~~~~~~~~~

The merge works in slot k+1 on the results of pass k and the kept carried
edges of pass k. It reads we() live, so every decrement of the grants issued
in slot k has landed (cycle 5).

* Cycles 5 and 6: for each array a and each edge (i, j) of its result,
  with rows 0 to 15 in cycle 5 and rows 16 to 31 in cycle 6, the edge is
  kept when we(i, j), as seen in that cycle, is not 0. The array's matching
  weight is the sum of we(i, j) over its kept edges.
* Cycle 7: the array with the largest matching weight is chosen, ties going to
  the lower array index. Its kept edges, less every edge to a blocked output
  (see below), form the base matching.
* Cycle 8: fill. Among inputs and outputs that the base matching leaves free,
  blocked outputs excepted, take the lowest input i that has a free output j
  with we(i, j) > 0 as seen in cycle 8, with the lowest such j, and add (i, j).
* Cycle 9: the same once more, with the matching after cycle 8 and we() as seen
  in cycle 9. The result, chosen(k), is loaded at the end of cycle 9.
* Cycle 11: issue check. Every edge of chosen(k) to an output j with
  ``OUT_MASK[j]`` set, or with ``eg_bp[j]`` sampled high in any cycle from
  cycle 15 of slot k through cycle 10 of slot k+1, is removed. What is left is
  the issued matching I(k). It is loaded at the end of cycle 11 into the issue
  register and into the grant outputs.
* Cycle 12: ``ig_gnt_valid[i]`` is high for one cycle on every input i of I(k),
  with ``ig_gnt_output[i]`` naming its output. Both are 0 on other inputs and
  in other cycles.
* End of cycle 15: ``xb_sel_valid[j]`` and ``xb_sel_input[j]`` are loaded with
  I(k) seen by output, and hold through slot k+2. I(k) seen by output is
  formed with the issue register: the chosen matching's inverse is registered
  at the end of cycle 10, and the same issue check loads it at the end of
  cycle 11. Outputs not in I(k) show
  valid 0 and input 0.
* Slot k+2, cycle 0: each input of I(k) reads its pair for the decrement.

A grant therefore leads its select by four cycles.

An output j is *blocked* in the merge of slot k+1 when ``OUT_MASK[j]`` is set
or ``eg_bp[j]`` was sampled high in any cycle from cycle 15 of slot k through
cycle 4 of slot k+1. The window is given in sample cycles and is the same for
all 32 rows, for both merge cycles and for both fills. A sample in cycles 5 to
10 does not change the base matching or the fill. It removes the edge at the
issue check only. Blocked outputs are defined from release 1.1 on. Release 1.0
has no such set, and its merge and fill differ as follows:

==========================================  ==========================  ==========================
Case                                        Release 1.0                 Release 1.1
==========================================  ==========================  ==========================
Kept edge (i, j), ``eg_bp[j]`` sampled      (i, j) stays in the base    (i, j) leaves the base
high in cycles 15 to 4                      matching, so input i and    matching, so input i is
                                            output j stay closed to     open to the fill, and
                                            the fill. The issue check   output j stays closed to
                                            removes it, and input i     it.
                                            gets no grant.
Free output j, ``eg_bp[j]`` sampled high    The fill may take j, and    The fill never takes j.
in cycles 15 to 4                           the issue check then
                                            removes that edge.
``eg_bp[j]`` first sampled high in cycles   The issue check removes     The same.
5 to 10                                     any edge to j.
==========================================  ==========================  ==========================

Grant timing (cycle 12), the select four cycles later, the issue check and its
window, ``BPM``, the response time to ``eg_bp``, the ready rules and the bounds
below are the same in both releases. So is the merge's choice: with more than
one array, edges to blocked outputs still count in the matching weights.

The RTL loads the kept and used flags of all 32 rows at the end of cycle 5,
when its block vector holds the samples of cycles 15 to 4. The model merges
rows 0 to 15 in cycle 5 and rows 16 to 31 in cycle 6 and fills in cycles 8 and
9. For weights the two are the same, because no weight changes between cycles
5 and 6. The fills read we() in their own cycles 8 and 9. ``eg_bp`` can
change, so the window is fixed in sample cycles and the model uses the samples
up to cycle 4 in all four of its cycles.

Backpressure
~~~~~~~~~~~~

``eg_bp`` acts in two ways.

* Issue check: an output whose ``eg_bp`` was sampled high in cycles 15 of the
  previous slot through 10 of this slot gets no grant at cycle 12 of this slot.
* Merge (release 1.1): an output whose ``eg_bp`` was sampled high in cycles 15
  of the previous slot through 4 of this slot is blocked, so the base matching
  drops its edge and the fill leaves it out (`Merge, fill and issue`_).
* Backpressure mask: ``BPM[j]`` is loaded at the end of cycle 15 of every slot
  with 1 when ``eg_bp[j]`` was sampled high in any cycle from cycle 15 of the
  previous slot through cycle 14 of this slot. It holds through the next slot
  and zeroes column j of we() there, in the diagonal sums, condition bits,
  merge and fill.

So an output whose ``eg_bp`` is held high gets no edge in any pass, and a
one-cycle pulse in any cycle removes the output from the next issue or the
next merge. When ``eg_bp[j]`` is sampled high in cycle p, exactly one slot
starts 6 to 21 cycles after cycle p, and it has no select to output j. For p
= 0 to 10 that is the next slot; for p = 11 to 15 it is the slot after, and
the next slot may still carry a select issued before cycle p. A select already
issued is never withdrawn, because its envelope is in flight.

Bounds
~~~~~~

* Update to condition bits: an update accepted in cycle c shows in the live
  weight in cycle c+6. Its crosspoint's condition bits take it in the first
  cycle of its row group (13, 14 or 15 of a slot) at or after c+6 and are
  loaded at the end of that slot's cycle 15. The longest case is c = 9 on
  rows 0 to 21: the weight shows in cycle 15, after the groups of cycles 13
  and 14, so the bits that include it load at the end of cycle 15 of the next
  slot, 22 cycles after acceptance. The requirement is 24. The bound
  measurement (``make bound``) applies one update at every acceptance cycle
  on rows of each group and reports the worst.
* Decrement: lands in cycle 5 of the slot after the grant, before the merge of
  that slot reads it.
* Sweep: a write of any threshold restarts the sweep at address 0. Each slot's
  cycle-8 read that no readback takes requantizes one address in all 32
  inputs, so the sweep ends within 32 slots plus one slot for each readback
  in between. ``SWEEP_BUSY`` is set meanwhile.
* Readback: the data show in ``RB_GUAR`` and ``RB_BEST`` at cycle 11 of the
  slot after the write of ``RB_ADDR`` is performed.

Register port
-------------

The register file lives in the ``sched_clk`` domain and is reached over a
four-phase request/acknowledge port in the ``cfg_clk`` domain: you raise
``csr_req`` with ``csr_addr``, ``csr_write`` and ``csr_wdata`` held, wait for
``csr_ack``, read ``csr_rdata`` while ``csr_ack`` is high, lower ``csr_req``,
and wait for ``csr_ack`` to fall before the next request. You may lower
``csr_req`` before ``csr_ack`` to abandon an access. It is dropped if not yet
performed, otherwise completed, and no ``csr_ack`` is given for it; the next
request gets only its own acknowledge.

``csr_req`` passes through a two-flop synchronizer into ``sched_clk``. On the
rising edge of the synchronized request, while no access is pending, the
``sched_clk`` side copies address, direction and write data. The copy is
performed at the end of cycle 15 of the first slot in which the block is active
at that cycle: a write changes its register from cycle 0 of the next slot, and
a read takes the register's value as it is in cycle 15. A write of ``RB_ADDR``
is complete when its readback data have been loaded. The acknowledge level
then rises in ``sched_clk``, crosses back through a two-flop synchronizer, and
``csr_ack`` and ``csr_rdata`` change on the same ``cfg_clk`` edge, once for
each request and only on an edge at which that request is still up, both at
``csr_req`` and at the request flop. The synchronized request returns to
``cfg_clk`` as an echo through a two-flop synchronizer of its own. The echo
and the acknowledge level fall together within a ``cfg_clk`` period after the
request flop falls. ``csr_ack`` stays high until the request has fallen and
both returned levels are seen low. A new request is passed to the
``sched_clk`` side only once the request flop has been low at three
``cfg_clk`` edges, and while ``csr_ack`` and both returned levels are low.

If the synchronized request falls before the copy has been performed, the
access is dropped and never performed. If it falls after that, the access
completes and no acknowledge is given for it. A new request is copied only
after the previous access has been performed or dropped and its request has
fallen, so an acknowledge always belongs to the request that it answers.

A ``sched_clk`` reset that begins after the ``csr_req`` of a clearing write
rose stays recorded in SCHED_RESET.

Because every access is performed at a slot boundary, the masks, thresholds
and readback address change only there, and the slot in which an access takes
effect follows from the ``sched_clk`` cycle in which its request was copied.

Reset and start-up
------------------

Both resets are active low and asynchronous at the pin. Each leaves through a
two-flop synchronizer as a synchronous reset of its own domain, so it needs its
clock running. Hold each reset low for at least four cycles of its own clock.
While ``test_mode`` is high the synchronizers are bypassed and the pin acts as
the synchronous reset directly. Every clock gate is open while its domain is in
reset, so every gated register takes its reset value. SRAM contents, live
weights and condition bits have no reset: the clear and the first passes
rewrite them.

``sched_rst_n``
~~~~~~~~~~~~~~~

When ``sched_rst_n`` rises between two ``sched_clk`` edges, the second edge
after it is the last one in reset. The cycle that follows is cycle 0 of slot 0.

* Slots 0 and 1 (cycles 0 to 31): the clear. In cycle n every input writes
  word n of its SRAM as zeros, and the weight bus loads (n, w = 0, f = 1), so
  every live weight is 0 from cycle 33.
* Slot 2: the diagonal sums and condition bits of pass 3 are the first formed
  after the clear.
* Slot 3: pass 3, the first pass, with no carried matching.
* Slot 4, end of cycle 11: I(3) is issued and the block becomes active.

Until the block is active, ``ig_upd_ready``, ``ig_gnt_valid`` and
``xb_sel_valid`` are low, and no register access is performed or acknowledged;
a request that arrives meanwhile waits. The issue register and the carried
matching come out of reset empty, so passes 3 and 4 start with no carried
edges. Every register takes its reset value: thresholds Tn = 8 * 2^n, every
input and output masked, status, counters and ``PAR_INJ`` 0. So after a reset
you must write the masks before any grant can be issued.

A reset of ``sched_clk`` alone does not disturb the ``cfg_clk`` side, but the
sticky bit ``CFG_STATUS.SCHED_RESET`` records it there. Since register
contents are lost, check this bit after a long wait for an acknowledge.

``cfg_rst_n``
~~~~~~~~~~~~~

A reset of ``cfg_clk`` alone returns the register port to idle: the request
flop, the synchronizers and ``csr_ack`` go low, ``csr_rdata`` goes to 0 and
``CFG_STATUS.SCHED_RESET`` clears. The scheduler runs on. An access whose
request it withdraws is handled as in `Register port`_: dropped if not yet
performed, otherwise completed without an acknowledge. A request raised in the
first ``cfg_clk`` cycle after the reset is handled normally.

Units
-----

=====================  ======  ================================================
Unit                   Count   Function
=====================  ======  ================================================
bolan_sched            1       Top level: port wiring, scan ports
bolan_slot_timer       1       Slot counter, clear sequence, active flag
bolan_ingress          32      Update port, SRAM schedule and read-modify-write,
                               parity, saturation, quantizer, weight bus
bolan_backlog_ram      32      fakeram_32x46 with its own clock gate
bolan_weights          1       Live weights and flags, effective weights
bolan_diag_sum         1       Diagonal sums and ranking of leading waves
bolan_prepare          1       Carried matching, drop rule, carried weights,
                               condition bits
bolan_wavefront        N       One wavefront array
bolan_merge            1       Matching weights, choice, fill, issue, selects,
                               backpressure, counters
bolan_csr              1       Register file and access sequencing
bolan_csr_port         1       Register port in ``cfg_clk``
bolan_sync             many    Two-flop synchronizer
bolan_reset_sync       2       Reset synchronizer with test bypass
bolan_clock_gate       many    Clock gate: opens on enable, reset or scan_en
=====================  ======  ================================================

Timing budgets
--------------

All paths are timed at SS (0.63 V, 100 C) with 5% derates, early and late, on
cells and nets (10% on the SRAM, which has only a typical view).

=====================================  ==========================================
Path                                   Budget
=====================================  ==========================================
Register to register                   909 ps less 30 ps uncertainty, about 40 ps
                                       of setup and 5% derate: about 790 ps of
                                       logic and wire
``ig_*`` input to flop, flop to        909 - 410 - 30 = 469 ps, one flop at the
output                                 pin
Flop to ``xb_*`` output                909 - 320 - 30 = 559 ps
``eg_bp`` input to flop                909 - 365 - 30 = 514 ps
``csr_*``                              5,000 - 2,500 - 150 = 2,350 ps
Hold                                   8 ps at SS and FF; about 50 ps into the
                                       SRAM inputs, repaired with buffers at
                                       the macro pins
=====================================  ==========================================

The register port crossings are bounded to one ``sched_clk`` period with
``set_max_delay -ignore_clock_latency`` and have no hold check, because the
handshake holds the data stable for at least two destination cycles.

Floorplan
---------

The outline follows from the synthesized area of the frozen RTL (see RTL
freeze below). With every flop counted as its scan flop, the 99,262 cells take
16,806.0 um2 and the 32 SRAMs 32 x 6.08 x 11.2 = 2,179.1 um2 (floorplan report
of the full-size flow at the freeze, run *First full pass*). At 66%
utilization the core is (16,806.0 + 2,179.1) / 0.66 = 28,765.3 um2.

The supply reaches the block only at the north and south ends of its M7
straps (section Power grid), so the drop at a point grows with its distance
from those edges. The core is therefore laid out wider than high, and as low
as the aspect limit of 1.25 allows: eight tile rows of 71 cell rows (19.17 um)
give a height of 153.36 um, and the width follows from the area as 187.57 um.
A margin of 2.16 um on each side for the pins and the strap ends would make
the die 30,257 um2, over the outline's goal of 30,252 um2, so the width is
trimmed to 187.488 um: a die of 191.808 x 157.680 um (30,244 um2), a core
aspect of 1.223 and a utilization of 66.0%. The first routed layout had a tall
outline of the same area (168.59 x 170.64 um core); the wide one shortens the
path from the feed by a tenth (run *IR drop: wide outline*). The data flow runs
from west to east.

=========================  =============================================================
Region                     Content and size
=========================  =============================================================
West port strip, 4 um      Update input, ready and grant output flops, each port at the
                           height of its tile row, with its own taps
Ingress band, 73.7 um      8 tile rows of 19.17 um, one for ports 4r to 4r+3. In each row
                           two facing pairs of SRAMs: one mirrored (MY, pins east) and
                           one unmirrored (R0, pins west) face a shared channel, and the
                           second pair stands back to back with the first. In the four
                           southern rows the SRAMs stand at the foot of the row, in the
                           four northern ones at its head, nearer the edge that feeds them
Ingress channels, 24.7 um  Each holds two inputs' logic (752 um2 a tile row with the
                           hold buffers, 5 for each of a macro's 53 inputs), which would
                           need about 15.6 um at 66%; the 24 um minimum leaves room for
                           the hold buffers and the macro pin escape
Crosspoint grid            The live weights, condition bits and the array, with row i at
                           the height of input i
Grid east side             Diagonal sums, merge and fill
East strip                 Select and backpressure flops, each output at its height
South middle               Register file, register port, synchronizers, clock and reset
                           entry
=========================  =============================================================

Pins are placed by script from the port table: 704 on the west edge and 224
on the east on M4, 113 on the south on M5, in port order, port 0 to the
south. Every row segment between macros, or between a macro and the core edge,
gets its own taps, so every cell lies within 30 um of a tap.

Power grid
----------

The M7 straps are the block's supply pins and run to the north and south die
edges, because the chip has no M8 over the block and reaches them only there.
The static drop is therefore judged with the supply fed at the strap ends
alone, and the grid is sized for that feed and for where the current is drawn.

For a column of the core fed from both ends and loaded evenly, the drop at
mid-height is J H / (8 g): J is the current that the column draws for each um
of its width, H the die height (157.7 um) and g the vertical conductance of
one rail's M5 and M7 straps for each um of width (the sum of width over sheet
resistance and pitch, with 0.401 ohm per square on M7 and 0.463 on M5). The
workload's power at the typical corner is 55 mW, of which the ingress band,
with the SRAMs and their inputs' logic, draws 47 mW on its 77.7 um, and the
rest of the core 8 mW on 110 um (sign-off's power table of the whole sign-off
run on the CI build of d5e12ac, the last with the earlier grid). That is
J = 0.87 mA/um in the band and 0.10 mA/um east of it. Held to 21 mV (3% of
0.7 V) on its own, the band needs g = 0.87 mA/um x 157.7 um / (8 x 21 mV) =
0.81.

=========  =====================================  ======  =====================
Layer      Straps (VDD and VSS pairs)             g       Track share
=========  =====================================  ======  =====================
M7, band   0.544 um, pairs every 40 tracks        0.53    29.0% of M7 over the
           (2.56 um)                                      core (limit 30%)
M7, grid   0.544 um, pairs every 160 tracks       0.13
           (10.24 um)
M5, band   two pairs of 0.984 um over each SRAM   0.22    no limit
           column, 1 um clear of its pin edge;    0.07
           0.216 um every 5.4 um in the channels
M5, grid   0.12 um every 5.4 um                   0.05
M6         0.416 um every 4.48 um, horizontal     -       23.8% of M6 (limit 30%)
=========  =====================================  ======  =====================

M7 can give the band no more than it has, since a pair of its widest straps
blocks 21 tracks and the 41 pairs already take 29.0% of the tracks; the grid
keeps a pair every 160 tracks for its own current. M5 makes up the rest where
signals need it least: over the SRAMs it carries only the wires that cross
them. The M2 to M5 via stacks have at most four cut columns, so that M3 and M4
stay open under the wide M5 straps. The M6 straps spread the band's current
sideways onto the grid's M7 straps, on which the grid's own current would
drop only about 11 mV. M5 also crosses each SRAM's M4 supply stripes, and
the SRAMs stand at the edge of their tile row nearer the feed (section
Floorplan). No signal or shape goes above M7.

Sign-off's static analysis of the routed layout read 2.88% on VDD and 2.83%
on VSS when the grid was first built, even across the width, with the worst
point at the band's east edge (run *IR drop: a grid shaped to the current*),
and 2.67% and 2.60% on the release build (run *Release 1.0*). The same
outline with the earlier uniform grid (M7 pairs every 71 tracks, 0.12 um M5,
0.288 um M6) read 5.43%, and the first, taller outline 6.39%. The figures rest
on the SRAM power estimate of 0.6 mW a macro, which is 35% of the block's
power, so the release build's margin of 2.3 mV holds up to about 0.8 mW a
macro.

Clocking and test
-----------------

``sched_clk`` clocks everything but the register port's own side, which runs on
``cfg_clk``. The two are asynchronous. Clock gates sit on register groups: each
SRAM (open only in cycles that access it, because the macro's Liberty charges
1.3 pJ on every clock edge), the live-weight crosspoints, the condition bits,
the array result registers, the ingress pipeline stages and the register file.

Every flop becomes a scan flop in 16 chains whose lengths differ by at most
one. The flow swaps the flops after the floorplan and stitches the chains by
location after the first global placement. The ASAP7 scan flop has only an
inverted output, so chains invert. The ``cfg_clk`` flops sit in one chain,
entered and left through a lockup latch each, so that every chain ends on a
``sched_clk`` flop, and no chain ends on a synchronizer's first stage.
``scan_en`` opens every clock gate. ``test_mode`` bypasses both reset
synchronizers. The SRAMs are not in the chains.

RTL freeze
----------

The RTL is frozen at commit 5bab2b9. The first full pass through routing and
sign-off (run *First full pass*) called for no change to it: setup and hold
closed in the flow, and the two sign-off misses that concerned the design, a
scan output in the ``cfg_clk`` domain and the lockup latch's path in the
functional mode, were settled in the scan stitching and the constraints. The
outline above is derived from that RTL. From now on an RTL change needs a
reason from a report, a review or a failing test, and the outline is a goal of
the sign-off configuration.


Release 1.1 ECO
---------------

Release 1.1 is release 1.0 with the blocked outputs of `Merge, fill and
issue`_, made as a functional ECO on release 1.0's signed-off layout. The RTL,
the model, the bench vectors and the flow scripts of release 1.0 stay as they
are, so that ``make`` still rebuilds release 1.0's database from commit
fdde6cd's sources. The change is kept as patches in ``eco/``, which ``make
eco-source`` applies to a copy of the sources in ``build/eco/src``.

In the RTL the change is two lines of the merge. At the end of cycle 5, each
row's kept flag is loaded with its kept edge and not blocked, and each
output's used flag with its used edge or blocked. The blocked lookup of each
row, through its result edge's output, already feeds the issue check of cycle
11, and the block bit of each output already feeds the selects and ``BPM``.
The netlist keeps neither by name, so the ECO finds both by their function in
the routed netlist (``eco/lookup_nets.py``) and adds one gate at each of the
64 flags' D pins:

==========================  =====  ==============================================
Gate                        Count  Function
==========================  =====  ==============================================
AND2 at ``kept[i]``         32     kept edge and not blocked
OR2 at ``used[j]``          32     used edge or blocked
Inverter                    0-32   for a row whose lookup net is found only in
                                   its true form
==========================  =====  ==============================================

No flop is added, so the clock tree and every start cell stay where they are.
Sampling in the fill cycles instead would put the 32-to-1 lookup ahead of the
fill's priority pick, or need new flops, and is not done. The new paths run
from the backpressure registers and the result registers through the lookup
to the flags, within one cycle.

The ECO stage (``eco/merge_block_eco.tcl``) starts from release 1.0's final
database (``7_eco.odb``) and its extracted parasitics. It places each new gate
in the nearest run of fill cells beside the register that it feeds, taking out
only the fill cells that it covers, routes again the nets whose pins changed
(incremental global route, then detailed route), fills the rest of the gaps,
and writes ``8_merge_eco`` (database, DEF, netlist, parasitics, and the GDS
from ``make eco-gds``). Timing is repaired only where the new paths miss, on
the new gates and their nets.

The ECO's targets are goals of its sign-off configuration
(``signoff/bolan_sched_eco.toml``), beside every limit of release 1.0:

=====================  =========  ====================================================
Figure                 Target     Reason
=====================  =========  ====================================================
Cells added            96 max     64 gates and at most 32 inverters
Cells removed          0          nothing of release 1.0 serves no more
Start cells moved      0          only new cells are placed
Start cells resized    0          the new paths need no repair of old cells
Nets routed again      1,200 max  the 64 flags' D nets, the lookup and block nets and
                                  the new nets, about 210, and the neighbours whose
                                  wires the detailed router moves to make room
=====================  =========  ====================================================

Fill cells are not counted. The clock tree, pins, pin order, outline and the
placement of every start cell are held by the configuration's frozen table.


Release 1.2 spare cells
-----------------------

Release 1.2 is release 1.1's signed-off layout with spare cells added, so that
a later functional fix of about release 1.1's size can be made in M1 to M7 and
their vias alone. Its function, RTL (``rtl/`` with the patches in ``eco/``),
clock tree, scan chains and every start cell are release 1.1's.

Spare set
~~~~~~~~~

A spare group is 18 RVT cells, every input tied low by the group's tie cell
and every output open:

==================  =====  ==========================================
Cell                Count  Use
==================  =====  ==========================================
``INVx1``           4      inversions, as in release 1.1's change
``BUFx2``           2      a buffer on a lengthened net
``NAND2x1``         2      gated conditions
``NOR2x1``          2      gated conditions
``AND2x2``          2      release 1.1's kept-flag gate
``OR2x2``           2      release 1.1's used-flag gate
``AOI22x1``         1      a mux, with an ``OAI22x1`` or an inverter
``OAI22x1``         1      a mux
``XOR2x1``          1      a parity bit
``TIELOx1``         1      drives the group's tie net
==================  =====  ==========================================

One group is 1.531 um2 of cells on 5.67 um of row. Every spare cell and every
tie net is ``dont_touch``, so that no repair or fill step takes them; the
metal-only stage clears ``dont_touch`` on each spare that it takes, and on that
spare's tie net.

The group holds no flop. A spare flop would stand outside the 16 chains, so
the own check that every flop is on a chain would fail, sign-off's frozen
clock tree would count it as an added sink, and once used it would be
unscanned and need its clock pin moved onto a ``sched_clk`` leaf, where hold
has a few picoseconds to spare. **A change that needs a new register stays a
base-layer ECO**, as release 1.1 was; the spares serve changes of
combinational logic only.

Lattices
~~~~~~~~

The groups stand on two square lattices over the rows, each centred on the
core; ``spares/spare_plan.py`` sets them out from the layout and places every
spare cell in the fill. A point over a memory moves to the nearest row within
half a pitch (the west port strip and the channels keep their groups), and is
dropped where another point of its lattice lies within half a pitch.

- The dense lattice covers the region within 15 um of the merge's kept, used,
  issue and grant registers (``u_merge.kept``, ``u_merge.used``,
  ``u_merge.issue_valid``, ``u_merge.issue_output``,
  ``u_merge.ig_gnt_valid``, ``u_merge.ig_gnt_output``) and of the register
  file (every ``u_csr`` flop), found from those registers' places, point by
  point, and not as their bounding box: the grant registers stand in the west
  port strip and the issue registers along the grid's east side. Its pitch is
  set by the bar that the region within 15 um of the kept and used flags holds
  at least three times release 1.1's change, 96 AND2, 96 OR2 and 51 inverters:
  with two AND2 and two OR2 a group that is at least 48 groups. At 10 um the
  region holds 44 groups and at 9.5 um exactly 48, so the pitch is 9 um, with
  57 groups there.
- The base lattice covers the rest at 12 um. A square lattice of pitch p
  leaves a register at most p / 1.41 from a point, and a group's anchor may
  stand up to 3 um from its point (below), so 14 um is too wide: with the
  anchors, 13.5 um left one register 10.18 um from every group and 12 um
  leaves none beyond 9.60 um.

Each group's cells go into the fill around an anchor: the nearest place to the
lattice point, within 3 um of it (on a grid of four rows), at which every cell
of the group, the widest first, finds a run of fill within 3 um of the anchor.
Where no such place exists the anchor is the lattice point itself and the
cells go to the nearest fill that is wide enough, however far. The first plan
(285 groups at 14 and 9 um pitches, each cell put into the nearest fill to the
lattice point without an anchor) was run once by the stage, on the working
build: it left 1,151 cells more than 3 um from their point and some 30 um
away, in the crowded grid, the merge and the west port strip, and 526
registers more than 10 um from a group's centre. That run led to the anchors
and the 12 um base pitch; its cells-added target (5,130) and nets-routed
target (30,000) were replaced by the ones below, derived in the same way,
before the stage ran again. No sign-off check ran on the first run's layout.

Derived by ``make spare-plan`` from release 1.1's final DEF
(``8_merge_eco.def``, 119,779 cells; run *Spare plan*):

=====================================  ======  ======  ========
Region                                 Pitch   Groups  Cells
=====================================  ======  ======  ========
Within 15 um of the kept and used      9 um    57      1,026
flags
Rest of the region within 15 um of     9 um    154     2,772
the issue, grant and register-file
registers
Rest of the core                       12 um   86      1,548
Total                                          297     5,346
=====================================  ======  ======  ========

The 5,346 cells are 454.7 um2, 6.5% of the 7,030 um2 of fill in release 1.1's
layout and 1.8% of the 25,679 um2 of rows; they add 4.5% to the cell count.
Within 15 um of the flags the plan holds 114 AND2, 114 OR2 and 228 inverters.
Anchors stand at most 2.41 um from their lattice point. In 68 groups, where
the fill is scarce, some cells stand more than 3 um from the anchor, up to
23.7 um: those spares are usable but not clustered, and the record counts a
group near the flags by the centre of its cells, not by its lattice point.

Stage
~~~~~

``make spare-layout`` runs ``spares/spare_stage.tcl`` on release 1.1's final
routed database (``8_merge_eco.odb``) and writes ``9_spares`` (database, DEF,
netlist, parasitics; ``make spare-gds`` the GDS). Release 1.0's and 1.1's
files stay as they are. Each cell goes into the run of fill that holds the
plan's place for it, and only the fill cells that it covers are taken out, so
no start cell moves; the stage stops with an error if any spare cannot stand
at its planned place.
The tie nets are routed by incremental global routing and then detailed
routing, which must leave no violation; the gaps are filled again. ``make
spare-record`` counts the spares by type and region from the DEF, the groups
whose centre lies within 15 um of the kept and used flags (bar: 48) and the
reach of every register to the nearest group centre, and draws the layout with
the groups marked.

Targets of the spare stage, goals of ``signoff/bolan_sched_spares.toml``:

=====================  ==========  ================================================
Figure                 Target      Derivation
=====================  ==========  ================================================
Cells added            5,346 max   297 groups of 18 cells
Cells removed          0           only fill is taken out, and fill is not counted
Start cells moved      0           only spares are placed
Start cells resized    0           nothing is repaired
Nets routed again      31,000 max  the 297 tie nets, which are new, and the
                                   neighbours whose wires the detailed router
                                   moves for pin access: release 1.1's ECO moved
                                   584 neighbours for its 226 routed pins (2.6 a
                                   pin), and a group has 33 routed pins (32 inputs
                                   and the tie output), so 297 x 33 x 2.6 = 25,480
                                   neighbours and the tie nets, about 25,800, with
                                   a fifth more for the spread of that rate
=====================  ==========  ================================================

Timing, hold, IR drop, straps, layers, the threshold mix, scan shift, the
bound and the outline hold as in release 1.1. Ports, pins, pin order, outline,
clock tree and the placement of every start cell are held by the frozen table
of the sign-off configuration, against release 1.1's final DEF.

Metal-only change
~~~~~~~~~~~~~~~~~

``spares/metal_eco.tcl`` makes a functional change from the spares alone. It
finds the unused spares by query (cells whose every input is on a net driven
by a tie cell and whose outputs are open), and for each gate that the change
needs takes the nearest unused spare of that kind, clears its
``dont_touch`` and its tie net's, moves its inputs from the tie net to the
functional nets and its output to the pin that it feeds, and routes again only
the changed nets (incremental global route, detailed route with no
violation). No cell is added, removed, moved or resized, and the fill stays,
so the base layers are unchanged; the stage stops with an error otherwise.

It is tried on release 1.1's own change: ``make trial-spares`` runs the spare
stage, with the same plan, on release 1.0's final database (``7_eco.odb``,
giving ``8_trial_spares``), and ``make trial-metal`` makes release 1.1's merge
change on it from spares (``9_trial_metal``), finding the nets by function as
release 1.1's ECO does. The trial is judged by the sign-off configuration
``signoff/bolan_sched_metal_trial.toml`` (frozen base layers against the
spared release 1.0 layout, equivalence with the patched synthesis, setup and
hold at SS and FF, routing, LVS and DRC, and DRC again with three further
seeds). It is a run record, not a release.

1.2 GHz grade
-------------

The 1.2 GHz grade is release 1.1's function at ``sched_clk`` 0.833 ns, for a
faster fabric: one matching per 16-cycle slot then carries 307.2 Gb/s per
fabric port. It keeps release 1.2's outline, memory places and orientations,
pins, pin order and M7 supply straps, so the chip's floorplan and power feed
take it unchanged, and it is a new implementation on every layer from
synthesis on, with its own timing models. It carries spare groups placed by
release 1.2's method, in LVT. Its sign-off level is ``bolan_sched-1g2``
(``signoff/bolan_sched_1g2.toml``, with the locked
``signoff/bolan_sched_1g2.limits.toml``), and its signed-off spared database
is release 2.0.

Limits and budgets
~~~~~~~~~~~~~~~~~~

The grade's limits are the 1.1 GHz grade's with two changes: ``sched_clk`` is
0.833 ns in the functional mode, and the bench's throughput figure must be at
least 307.2 Gb/s. The uncertainties (30 ps setup, 8 ps hold), hold at FF, the
5% derates, ``cfg_clk`` at 200 MHz with 150 ps, the shift mode at 100 MHz, the
port delays in absolute ps, the drop of 3% a rail, M1 to M7, the strap shares,
SLVT at most 28% and the die of at most 30,252 um2 are unchanged. No period,
budget or bar is relaxed, and there is no fallback grade.

=====================================  ==============  ==============
Path at SS                             1.1 GHz         1.2 GHz
=====================================  ==============  ==============
Register to register, logic and wire   about 790 ps    about 725 ps
``ig_*`` input to flop, flop to        469 ps          393 ps
output
Flop to ``xb_*`` output                559 ps          483 ps
``eg_bp`` input to flop                514 ps          438 ps
``csr_*`` on ``cfg_clk``               2,350 ps        2,350 ps
=====================================  ==============  ==============

The register-to-register figure is 833 ps less 30 ps of uncertainty, about
35 ps of setup and clock-to-output margin and the 5% late derate on the data
path. The grade's constraints, ``constraints/bolan_sched_1g2_func.sdc`` and
``_shift.sdc``, are written from the 1.1 GHz files by ``make
grade-constraints`` with 833 ps in ``create_clock`` and in every bound of one
``sched_clk`` period: the two reset synchronizers, the register port's
request, copy, acknowledge, read-data and reset-state crossings and the
lockup latches, nine figures in the functional file and five in the shift
file. The grade's design file (``grade/design.json``) gives the bench, the
gate simulation and the throughput figure the same period.

Where it starts
~~~~~~~~~~~~~~~

Release 1.2 signed off at +31.5 ps of setup at 0.909 ns, so by sign-off it is
44.5 ps short of 0.833 ns. The flow's own extracted timing of release 1.2 is
+12.1 ps, so by the flow it is about 64 ps short. The worst paths of release
1.2 lie within a few ps of one another in four families:

* the ingress quantizer, from the new best-effort count and from the
  thresholds of the register file into the weight (about 16 AND-OR levels),
* the weight rows' and columns' flags into the chunk adders of the diagonal
  sums (eight full adders deep),
* the wavefront result into the merge's slot count,
* the live weights into the merge's column pick.

The grade therefore needs 45 to 65 ps on a wide front of paths. On the worst
routed path of release 1.2 the launch clock arrives 38 ps after the capture
clock, and the 5% derate on a tree of about 290 ps of insertion delay costs
about 17 ps more once clock reconvergence pessimism is removed. SLVT is 13.3%
of the logic cells, against the limit of 28%.

Levers
~~~~~~

The levers are judged in this order, each on the path reports of the attempt
before it:

1. The clock tree. A lower insertion delay shrinks the derate on the tree, and
   skew towards the families' capture registers recovers the skew that now
   stands against them. The port registers keep the skew bound that the port
   budgets need.
2. The threshold voltage. SLVT on the critical families, within the 28% that
   the flow's own floorplan check counts. Hold at FF then needs more buffers.
3. RTL depth. Where the path reports show that a family's logic alone exceeds
   about 725 ps, its logic is restructured at the same cycle: a flatter adder
   tree for the chunk sums, a parallel compare for the quantizer. No pipeline
   stage is added and the cycle behaviour at the ports stays as it is, so the
   reference model and the bench stand unchanged and the update-to-condition-bit
   bound stays at 22 cycles. Main's ``rtl/`` stays release 1.0's: each grade
   change is a patch in ``grade/``, applied after the patches in ``eco/`` to a
   copy in ``build/grade/src/``, with the path report that calls for it.

Each attempt is judged at placement and global route at SS, with scan flops,
clock gates, derates and uncertainty in. Detailed routing starts only once
the placed design is within 5% of the period (-42 ps). Each attempt has a
run record with the failing families, what changed and why, and WNS, TNS,
failing endpoints by family, SLVT share, hold at FF, congestion and
synthesized cells before and after.

The grade's synthesis must stay below the about 110,000 cells that one
sign-off level fits on this machine; release 1.1's patched copy synthesizes to
100,403 at 0.909 ns.

Clock feed
~~~~~~~~~~

The chip's tree reaches ``sched_clk`` and ``cfg_clk`` early by the block's
mean insertion delay (integration notes, section Port timing), and every port
budget counts from that mean arrival. A grade with a shorter tree changes the
figure: 40 ps less at SS, for example, would cut the ``ig_*`` input budget
from 393 to 353 ps if the chip kept release 1.2's feed, and 25 ps less at FF
would make the outputs change early, into the receivers' hold margin. The
grade is a drop-in in outline, pins and supply straps only. Its integration
notes give the mean insertion delay of both clocks at SS and FF beside
release 1.2's, and the difference is a change that the chip's clock tree must
make.

Reset state at 1.2 GHz
~~~~~~~~~~~~~~~~~~~~~~

The scheduler's reset state reaches the register port through a two-flop
synchronizer on ``cfg_clk``, and the slot timer holds it (``reset_hold``) for
a few cycles after the reset ends. With the shortest ``sched_rst_n`` of four
cycles the pulse is about six ``sched_clk`` cycles: 5.45 ns at 1.1 GHz but
5.00 ns at 1.2 GHz, which a 5.0 ns ``cfg_clk`` with 150 ps of uncertainty can
miss entirely. ``CFG_STATUS.SCHED_RESET`` then stays clear although the
thresholds and masks have returned to their reset values.

A four-cycle pulse whose edges meet ``sched_clk`` edges can give three cycles
of reset, and ``reset_hold`` lasts the reset plus three cycles, so the
shortest pulse is six cycles. It must be longer than one ``cfg_clk`` period
plus its uncertainty and the synchronizer flop's setup, 5.0 + 0.15 + 0.03 =
5.18 ns, or 6.2 cycles of 0.833 ns. The grade keeps the shortest reset at
four cycles and holds the reset state two cycles longer instead, to the end
of cycle 5 of slot 0 (``grade/reset_hold.patch``), so that a user of the
register port needs no new rule. The shortest pulse is then eight cycles,
6.66 ns, which still clears 5.18 ns when the crossing's bound of one
``sched_clk`` period skews its two edges by 0.833 ns. Nothing at the ports or
in the other registers changes. ``make grade-reset-state`` sweeps the
shortest reset over the phases of ``cfg_clk`` and reads ``CFG_STATUS`` after
each. It fails on the unchanged copy at 0.833 ns and passes on the grade's
(run *Reset state at 1.2 GHz*).

Power and IR drop
~~~~~~~~~~~~~~~~~

Every power but the SRAM estimate and the leakage grows with the clock: about
57.6 mW at TT against release 1.2's 54.8 mW. The drop, 2.67% on VDD in
release 1.2, comes to about 2.80% by scaling and to about 2.91% if the worst
point, a clock leaf buffer, scales with the clock alone, before any added
SLVT leakage. That leaves 0.6 to 1.4 mV of the 3% limit. The M7 straps are
the chip's supply pins and stay as release 1.2 has them (29.0% of M7). The M6
straps only spread current between M7 straps, so the levers for the drop are
the M5 straps over the ingress band, where no strap limit applies, and power:
the clock tree and the waste found in the power record of release 1.0 (about
0.8 mW).

What the grade keeps
~~~~~~~~~~~~~~~~~~~~

=====================================  ==========================================
Release 1.2's                          The grade's own
=====================================  ==========================================
Outline, core, tile rows               Synthesis, from the grade's copy
Memory places and orientations         Standard-cell placement and scan chains
Pin places and order                   Clock tree
M7 straps, the block's supply pins     Timing repair, routing and the timing ECO
Function (release 1.1's RTL)           Spare plan and spare stage, in LVT
Reference model, bench and vectors     Constraints at 0.833 ns, timing models
=====================================  ==========================================

The grade's plan comes from release 1.0's netlist by the same floorplan
script, so its outline, memories, pins and straps are release 1.2's; the
floorplan, grid and placement scripts take the grade's settings
(``grade/flow.mk``) by parameter, and release 1.0's build is unchanged.

Spares and metal-only changes
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The spare stage runs on the grade's final routed database with the plan
derived again from that layout by release 1.2's method and bars: at least 48
groups within 15 um of the kept and used flags, base pitch at most 14 um, and
every register within 10 um of a group. Its targets are written before the
stage first runs. The grade's spares are LVT, so that a later metal-only gate
is not the slowest cell on its path.

``make grade-spare-plan`` derives the plan from the grade's ``7_eco.def``
with release 1.2's pitches (9 um dense, 12 um base) and reach (15 um). The
12 um base lattice keeps every register of the grade's layout within 9.8 um of
a lattice point; 14 um would leave seven registers beyond 10 um.

=====================================  ======  ======  ========
Region                                 Pitch   Groups  Cells
=====================================  ======  ======  ========
Within 15 um of the kept and used      9 um    64      1,152
flags
Rest of the region within 15 um of     9 um    163     2,934
the issue, grant and register-file
registers
Rest of the core                       12 um   80      1,440
Total                                          307     5,526
=====================================  ======  ======  ========

The 5,526 LVT cells are 470.0 um2, 6.9% of the 6,769 um2 of fill in the
grade's layout. The fill is scarcer than in release 1.1's layout, so in 97
groups some cells stand more than 3 um from the anchor, up to 40.5 um.

Targets of the grade's spare stage, goals of ``signoff/bolan_sched_1g2.toml``:

=====================  ==========  ================================================
Figure                 Target      Derivation
=====================  ==========  ================================================
Cells added            5,526 max   307 groups of 18 cells
Cells removed          0           only fill is taken out
Start cells moved      0           only spares are placed
Start cells resized    0           nothing is repaired
Nets routed again      2,750 max   release 1.2's stage routed 879 nets again for
                                   297 groups, 2.96 a group; the grade's fill is
                                   scarcer, so three times that rate:
                                   307 x 2.96 x 3 = 2,726, rounded up
=====================  ==========  ================================================

At 0.833 ns a metal-only change near the merge needs about 70 ps of slack on
the path that it joins: about 50 ps for the gate, as release 1.1's OR2 took,
and up to about 20 ps for the wire to a spare 17 um away, as the metal-only
trial measured. The grade's record gives the setup slack of the paths into
the kept, used, issue and grant registers after the spare stage, and a change
on a path below 70 ps is a base-layer fix.

Sign-off set-up
~~~~~~~~~~~~~~~

``signoff/bolan_sched_1g2.toml`` names the grade's copy as its design and
that copy's synthesis as ``files.synth``. Its frozen table starts from the
grade's own routed database before the spare stage (``7_eco.def`` of the
grade's build) and keeps ports, pins, pin order, outline, clock tree and
placement, with the spare stage's targets as goals, as release 1.2's does. A
frozen table against release 1.2's DEF could not judge the spares, since
nearly every cell and net of the grade differs from release 1.2's. The fit
into release 1.2's place is judged on its own: sign-off's frozen check alone
(``--only frozen``) in a small configuration whose start is release 1.2's
final DEF and which keeps ports, pins, pin order and outline, and the grade's
abstract compared with release 1.2's.

The whole run in both modes must give SIGNOFF PASS, and the project's own
checks pass on the spared layout: floorplan and grid targets, layers, scan
shift through all 16 chains with every flop on a chain, start-up from X, the
bound, and the reset-state run. For the hand-off the drc check runs again with
at least ten further seeds on the grade's final GDS, and the record lists the
windows drawn and never drawn.


Register port mend
------------------

Releases 1.5 (1.1 GHz) and 2.3 (1.2 GHz) carry one change to the register
port, so that the rules of `Register port`_ hold for a request that is
lowered before its acknowledge, also around a ``sched_clk`` reset, and for a
clearing write of ``CFG_STATUS`` around a ``sched_clk`` reset. The change is
``port/register_port.patch``, applied to both grades' copies after their own
patches. ``rtl/`` stays release 1.0's.

==================  ============================================================
Module              Change
==================  ============================================================
``bolan_csr``       Returns the synchronized request one flop later
                    (``request_last``) as the request echo, which falls on the
                    edge that lowers the acknowledge level
``bolan_csr_port``  A two-flop synchronizer for the echo, and two flops that
                    keep the request flop's last two values. The request flop
                    takes a new request only once it has been low at three
                    ``cfg_clk`` edges and while ``csr_ack`` and both returned
                    levels are low. ``csr_ack`` rises only on an edge at which
                    ``csr_req`` and the request flop are high, once for each
                    request, and falls once the request has fallen and both
                    returned levels read low. A flop marks a scheduler reset
                    seen since the request rose, and a marked request clears
                    no SCHED_RESET.
``bolan_sched``     Wiring of the echo
==================  ============================================================

The change adds five flops. The ``sched_clk`` side sees the request flop fall
through its two-flop synchronizer and, on the next edge, lowers the
acknowledge level and the echo and leaves the access. That takes at most three
``sched_clk`` cycles after the fall, or four if the first synchronizer flop
resolves late: 3.6 ns at 1.1 GHz and 3.3 ns at 1.2 GHz, inside the 5.0 ns
``cfg_clk`` period. At the third ``cfg_clk`` edge after the fall, the
synchronized levels show what the first ``cfg_clk`` flops took at the first
edge after the fall, which was after the scheduler side let go. Any
acknowledge of the last request has by then either been seen while the
request flop was low, which raises no ``csr_ack``, or was never given. This
does not depend on the echo having risen or on a ``sched_clk`` reset, so the
port never waits for an echo, and a run of requests each abandoned after one
edge is slowed to one request in four edges rather than let through. A
``cfg_clk`` reset clears the returned levels and lowers the request flop, and
the scheduler side lets go before the next edge, so the port takes a request
at once after it.

Tying ``csr_ack`` to ``csr_req`` at the edge keeps an acknowledge from rising
on the edge at which the request flop takes the fall of an abandoned request,
after the master has sampled ``csr_ack`` low and may raise its next request.
A master that waits for ``csr_ack`` to fall is never held back, since
``csr_ack`` falls three edges after the request flop at the earliest. A
request that is up through a ``sched_clk`` reset is still copied and performed
again after it, as before, but ``csr_ack`` once given stays high until the
request falls.

The model takes the rules for withdrawn accesses (``port/model.patch``). A
withdrawn access is performed only before its withdrawal is seen and is never
acknowledged, and the next access is copied no sooner than 16 ``sched_clk``
cycles after the withdrawal is seen. The withdrawal and the next request pass
the same two ``sched_clk`` flops, three 5.0 ns ``cfg_clk`` periods apart at
least, which is 16.5 cycles at 1.1 GHz. ``port/model_check.py`` checks these
rules on each copy.

Layouts
~~~~~~~

The mend's flops need clock, scan and placement, which an ECO on the routed
databases would have to add outside the 16 chains. Both grades
are therefore laid out again from their copies by the whole flow, each at its
own constraints and limits and with the 1.2 GHz grade's layout settings
(``grade/flow.mk``). The 1.1 GHz grade's build (``port/port.mk``, ``make
grade11-<target>``) plans from release 1.0's netlist, as the 1.2 GHz grade's
does, so both keep release 1.2's outline, memories, pins and M7 straps. Their
targets are those of releases 1.2 and 2.0: slack in both modes at every
corner, at most five single-track edges of global-route overflow, no router
violation, the drop at most 3%, and SIGNOFF PASS.

Each layout gets a spare stage by release 1.2's method, RVT for the 1.1 GHz
grade and LVT for the 1.2 GHz grade, with one change to the lattice. The dense
lattice reaches one dense pitch beyond its region. A base point is left out
only where the dense points come within 6.36 um (the dense pitch over the root
of two, the dense lattice's own worst case) of every row location of its
12 um cell, sampled at 1 um. Release 1.2's rule, dense points inside the
region and base points outside it, left holes at the region's edge, and so
did leaving out every base point within half a base pitch of a dense point,
near the core's edge (design review, items P3 and P7). Derived by ``make
grade11-spare-plan`` and ``make grade-spare-plan`` from the two
``7_eco.def``:

=====================================  ===========  ===========
Groups                                 Release 1.5  Release 2.3
=====================================  ===========  ===========
Within 15 um of the kept and used      64           60
flags, 9 um pitch
Rest of the dense region, 9 um         162          159
Base lattice and the dense fringe      106          110
Total groups                           332          329
Cells                                  5,976        5,922
Share of the free fill                 7.3%         7.4%
Register reach to the nearest point    8.47 um      8.80 um
=====================================  ===========  ===========

Targets of the spare stages, goals of ``signoff/bolan_sched_1g1.toml`` and
``signoff/bolan_sched_1g2.toml``, set from the plans' group counts before
sign-off ran:

=====================  ==============  ============================================
Figure                 Target          Derivation
=====================  ==============  ============================================
Cells added            5,976 / 5,922   18 cells a group
Cells removed          0               only fill is taken out
Start cells moved      0               only spares are placed
Start cells resized    0               nothing is repaired
Nets routed again      2,988 / 2,961   nine a group, three times release 1.2's
                                       rate of 2.96 a group (879 nets for 297)
=====================  ==============  ============================================

Sign-off set-up
~~~~~~~~~~~~~~~

``signoff/bolan_sched_1g1.toml`` (``bolan_sched-1g1``) signs off release 1.5
with release 1.2's locked limits, and ``signoff/bolan_sched_1g2.toml``
(``bolan_sched-1g2``) release 2.3 with the 1.2 GHz grade's. Each names its
grade's copy as the design, that copy's synthesis as ``files.synth`` and its
spared DEF and GDS, with a frozen table against its own ``7_eco.def`` that
keeps ports, pins, pin order, outline, clock tree and placement. The two
grades must be interchangeable in the chip: sign-off's frozen check alone
compares release 2.3's spared DEF with release 1.5's (ports, pins, pin order,
outline), and the two abstracts must have the same outline and pins.
