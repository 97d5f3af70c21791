BOLAN-SCHED interface
=====================

This page gives what you see at the ports and in the registers of
``bolan_sched``, fully enough to verify the block from. Cycle numbering and
the scheduling rules are those of :doc:`plan`.

Ports
-----

A per-port field of width W for port p occupies bits [W*p+W-1 : W*p]. Every
functional input is captured by a flop at the pin, and every functional output
comes from a flop, with no logic between pin and flop.

==================  ===  =====  =========  ====================================
Port                Dir  Width  Clock      Meaning
==================  ===  =====  =========  ====================================
ig_upd_valid        in   32     sched_clk  Update offered by input i
ig_upd_ready        out  32     sched_clk  Input i can take an update this cycle
ig_upd_output       in   160    sched_clk  Output j of the update (5 bits)
ig_upd_class        in   32     sched_clk  1 for guaranteed, 0 for best effort
ig_upd_cells        in   256    sched_clk  Cells added (8 bits, 0 to 255)
ig_gnt_valid        out  32     sched_clk  One-cycle grant to input i
ig_gnt_output       out  160    sched_clk  Output of the grant (5 bits), else 0
xb_sel_valid        out  32     sched_clk  Output j is connected this slot
xb_sel_input        out  160    sched_clk  Input connected to output j, else 0
eg_bp               in   32     sched_clk  Backpressure from output j
csr_req             in   1      cfg_clk    Register access request (level)
csr_write           in   1      cfg_clk    1 for a write
csr_addr            in   8      cfg_clk    Register address
csr_wdata           in   32     cfg_clk    Write data
csr_ack             out  1      cfg_clk    Acknowledge (level)
csr_rdata           out  32     cfg_clk    Read data, valid while csr_ack is
                                           high for a read, free otherwise
sched_clk           in   1                 Scheduler clock, 1.1 GHz
cfg_clk             in   1                 Register port clock, 200 MHz
sched_rst_n         in   1                 Scheduler reset, active low
cfg_rst_n           in   1                 Register port reset, active low
scan_en             in   1                 Scan shift enable
test_mode           in   1                 Bypasses the reset synchronizers
scan_in             in   16                Scan chain inputs
scan_out            out  16                Scan chain outputs
==================  ===  =====  =========  ====================================

Ingress update port
~~~~~~~~~~~~~~~~~~~

An update transfers in cycle c when ``ig_upd_valid[i]`` and
``ig_upd_ready[i]`` are both high in cycle c. ``ig_upd_ready[i]`` is high in
cycles 1, 3, 5, 9, 11 and 13 of each slot while the block is active and low
in every other cycle, so it never depends on ``ig_upd_valid``. You may hold an
update offered for as long as you like; it moves in the next cycle with
``ig_upd_ready`` high. An update with 0 cells is performed like any other and
leaves the counts unchanged.

Grants and selects
~~~~~~~~~~~~~~~~~~

``ig_gnt_valid[i]`` is high only in cycle 12 of a slot, for one cycle, and
``ig_gnt_output[i]`` is 0 whenever ``ig_gnt_valid[i]`` is low. The select for
that grant is ``xb_sel_valid[j]`` with ``xb_sel_input[j] = i``, held for all 16
cycles of the next slot, starting four cycles after the grant. The grants of
one slot always form a matching, and the selects of a slot are exactly the
grants of cycle 12 in the slot before.

Every grant takes one envelope (8 cells) from its pair, guaranteed cells first.
No grant goes to a pair whose counts, after all decrements of earlier grants,
are zero: see the merge rule in :doc:`plan`.

Backpressure
~~~~~~~~~~~~

``eg_bp[j]`` may change in any cycle. An output whose ``eg_bp`` was sampled
high in cycles 15 of the previous slot through 10 of the current slot gets no
grant in cycle 12 of the current slot, and every pass merged or computed in
the next slot treats the output as weight zero. The response time is at most
21 cycles from the first cycle sampled high to the start of a slot without a
select to that output.

The two releases differ in which grants the slot in which ``eg_bp[j]`` rises
still gives to other pairs:

=============================  =============================================
Release                        ``eg_bp[j]`` sampled high in cycles 15 to 4
=============================  =============================================
1.0                            The input whose chosen edge goes to output j
                               gets no grant in this slot, and the fill may
                               have given output j to an input that then
                               gets none either.
1.1                            The input whose chosen edge goes to output j
                               is offered to the fill like any free input,
                               and the fill never gives it output j.
=============================  =============================================

A sample in cycles 5 to 10 only removes the grant to output j, in both
releases. Ports, timing, the ready rules and the registers do not change.

Registers
---------

Addresses are word addresses. Unlisted addresses read 0 and ignore writes.
Writes take effect from cycle 0 of the slot after the access is performed.

=======  ============  ======  =============  ===================================
Address  Name          Access  Reset          Contents
=======  ============  ======  =============  ===================================
0x00     THRESH0       RW      0x000008       [23:0] threshold T0
...      ...           ...     ...            ...
0x0D     THRESH13      RW      0x010000       [23:0] threshold T13 (Tn = 8*2^n)
0x10     IN_MASK       RW      0xFFFFFFFF     Bit i masks input i
0x11     OUT_MASK      RW      0xFFFFFFFF     Bit j masks output j
0x12     RB_ADDR       RW      0x000          [9:5] input, [4:0] output; a write
                                              reads that word back
0x13     RB_GUAR       RO      0              [19:0] g, [31] its stored parity
0x14     RB_BEST       RO      0              [23:0] b, [31] its stored parity
0x15     PAR_ERR       W1C     0              Bit i: parity error in input i
0x16     SAT_ERR       W1C     0              Bit i: a count of input i hit its
                                              maximum
0x17     PAR_INJ       RW      0              Bit i: next write of input i's
                                              SRAM stores inverted parity;
                                              clears when used
0x18     ISSUE_SLOTS   WC      0              Slots whose issued matching had at
                                              least one edge
0x19     ISSUE_EDGES   WC      0              Edges issued
0x1A     FILL_EDGES    WC      0              Edges added by the fill step
0x1B     SWEEP         RO      0              [0] a threshold sweep is running
0x1F     CFG_STATUS    W1C     0              [0] SCHED_RESET: the scheduler
                                              domain was reset
=======  ============  ======  =============  ===================================

Unused bits read 0. RO registers ignore writes. W1C bits clear where the
written data has a 1. WC counters are 32 bits, wrap, and return to 0 on a
write of any value to that counter. Reading a register never changes it.

``CFG_STATUS`` lives in the ``cfg_clk`` domain. Its access still goes through
the ``sched_clk`` side for the handshake, and the read data and the clear are
taken in ``cfg_clk`` when ``csr_ack`` rises. A clearing write that you abandon
before ``csr_ack`` therefore clears nothing.

``RB_GUAR`` and ``RB_BEST`` show the word as stored in the SRAM, with any
write in flight forwarded, and its parity bits as stored (or as they will be
written, when forwarded).

Access timing
~~~~~~~~~~~~~

1. ``csr_req`` is captured by a ``cfg_clk`` flop, then passes two ``sched_clk``
   flops. In the cycle x in which the synchronized request is first seen high,
   with no access pending, address, direction and data are copied (from the
   ``cfg_clk`` flops, which you hold stable).
2. The access is performed at the end of the first cycle 15 after cycle x
   (a copy made in cycle 15 waits for the next slot's cycle 15) in which the
   block is active. A write to ``RB_ADDR`` then reads the word in
   cycle 8 of the next slot and loads ``RB_GUAR`` and ``RB_BEST`` at the end of
   cycle 10.
3. Once performed (for ``RB_ADDR``, once the data are loaded), and while the
   synchronized request is still high, the acknowledge level rises, passes
   two ``cfg_clk`` flops and a third that drives ``csr_ack``. ``csr_ack``
   rises only on an edge at which both the request flop and ``csr_req`` are
   high, so it always answers a request that is still up. ``csr_rdata`` is
   loaded on the same edge. ``csr_ack`` rises once for each request and stays
   high until step 4, also when you lower ``csr_req`` just after that edge.
4. The scheduler side returns the synchronized request, one ``sched_clk``
   flop later, as the request echo. When the synchronized request falls, the
   acknowledge level and the echo fall on the same edge, at most four
   ``sched_clk`` cycles after the request flop falls, which is less than a
   ``cfg_clk`` period. The echo passes two ``cfg_clk`` flops of its own, and
   ``csr_ack`` falls three ``cfg_clk`` edges after both levels.
5. The request flop takes a new request only once it has been low at three
   ``cfg_clk`` edges, and only while ``csr_ack``, the synchronized
   acknowledge level and the synchronized echo are all low. The levels that
   the port reads then were sampled after the scheduler side let go of the
   last request, with or without a ``sched_clk`` reset in between, so an
   acknowledge of an abandoned access never reaches the next request. A
   request that you raise earlier is taken at the first edge that allows it.
6. You may lower ``csr_req`` before ``csr_ack`` to abandon an access. It is
   dropped if not yet performed, otherwise completed, and no ``csr_ack`` is
   given for it; the next request gets only its own acknowledge.

Where requests meet
-------------------

================================================  ==============================
Case                                              Outcome
================================================  ==============================
Update and decrement on one pair in one slot      In order of their read cycles:
                                                  the decrement (cycle 0) first,
                                                  updates after it
Two updates on one pair, two cycles apart         Applied in acceptance order;
                                                  the second takes the first's
                                                  result by forwarding
Readback while updates run on the same word       Shows every operation read
                                                  before cycle 8 of its slot
Sweep step and update on one word                 Ordered by read cycle; both
                                                  quantize with the same
                                                  thresholds
Clear and traffic                                 Cannot meet: ``ig_upd_ready``
                                                  is low until the block is
                                                  active
Threshold write during traffic                    New thresholds apply to every
                                                  quantization from cycle 0 of
                                                  the next slot; the sweep
                                                  restarts at address 0
Mask write during traffic                         Applies from cycle 0 of the
                                                  next slot to every we() read
Register access around ``sched_rst_n``            Not performed or acknowledged
                                                  until the block is active
                                                  again; a pending access that
                                                  was copied before the reset is
                                                  lost, and the request is
                                                  copied again once it is seen
                                                  rising after the reset
Register access around ``cfg_rst_n``              Dropped if not yet performed,
                                                  else completed unacknowledged
``csr_req`` lowered before ``csr_ack``            Dropped if not yet performed,
                                                  else completed; no ``csr_ack``
                                                  is given for it, and the next
                                                  request gets only its own
                                                  acknowledge
``CFG_STATUS`` clear around ``sched_rst_n``       A reset that begins after the
                                                  clearing write's ``csr_req``
                                                  rose stays recorded in
                                                  SCHED_RESET
Backpressure around the issue cycle               Sampled in cycle 10 or
                                                  earlier: no grant in this
                                                  slot; in 11 to 14: no edge in
                                                  the next merge
Decrement of an empty pair                        Counts stay at zero
Status bit set while a W1C write clears it        The bit stays set
``PAR_INJ`` used while a write changes it         The written value wins
Fill edge removed by the issue check              Still counted in
                                                  ``FILL_EDGES``
Readback in a sweep slot                          The readback takes the
                                                  cycle-8 read of every input;
                                                  the sweep step waits a slot.
                                                  A readback never quantizes.
                                                  A readback of (i, j) reads
                                                  word j of input i only, and
                                                  checks only its parity.
================================================  ==============================

``SWEEP`` reads 0 from the cycle after the last sweep read (address 31).
``CFG_STATUS.SCHED_RESET`` is set by the ``sched_clk`` domain's synchronized
reset, passed through a two-flop synchronizer into ``cfg_clk``, so it is set
within three ``sched_clk`` cycles and four ``cfg_clk`` cycles of the fall of
``sched_rst_n`` and stays set until it is cleared or ``cfg_rst_n`` resets it.
When both resets overlap, the bit is set if ``sched_rst_n`` rises three or
more ``cfg_clk`` cycles after ``cfg_rst_n``, and clear if it rises before
``cfg_rst_n``. In between it may read either. A ``sched_clk`` reset that
begins after the ``csr_req`` of a clearing write rose stays recorded in
SCHED_RESET.

The outputs of the ``sched_clk`` domain go low within three ``sched_clk``
cycles of the fall of ``sched_rst_n`` (two synchronizer flops and the output
flop). Hold ``csr_req`` low while ``cfg_rst_n`` is low; a request held high
through the reset is seen as a new request after it.

One case needs care. The ``sched_clk`` side copies a request only on a rising
edge of the synchronized request. After a reset of the ``sched_clk`` domain a
request that was already high when the reset ended is seen as rising, because
the synchronizer restarts from 0, and is performed once the block is active.
Where ``csr_ack`` was already given for it, ``csr_ack`` stays high and is not
given again.
