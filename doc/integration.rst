Integration notes
=================

``bolan_sched`` is one flat hard block. You place it with its west edge
toward the ingress ports, its east edge toward the crossbar datapath and its
south edge toward the register bus and the clock entry. This page lists what
the chip level must provide and what it can rely on. Ports and registers are
in :doc:`interface`.

Clocks
------

=============  ========  ===============  =======================================
Clock          Period    Uncertainty      Notes
=============  ========  ===============  =======================================
sched_clk      0.909 ns  30 ps setup,     Enters at the middle of the south edge.
                         8 ps hold        Every register of the scheduler.
cfg_clk        5.0 ns    150 ps           Register port side only. Asynchronous
                                          to sched_clk.
=============  ========  ===============  =======================================

In scan shift both clock pins carry one 100 MHz shift clock, in phase within
the skew that the shift constraints time. Only in functional operation do the
two clocks need no defined phase: every crossing goes through a two-flop
synchronizer, and the data that cross with it are held stable by the handshake.

``cfg_clk`` may stop while ``csr_req`` and ``csr_ack`` are low. The scheduler
does not need it, but ``CFG_STATUS`` records a ``sched_clk`` reset only while
``cfg_clk`` runs.

Resets
------

Both resets are active low and may be asserted and released at any time
relative to their clock. Each must stay low for at least four cycles of its own
clock, with that clock running, because the reset is synchronized before use.

* ``sched_rst_n`` resets the scheduler. The block clears its backlog memories
  and weights in the first 32 cycles after release and becomes active 76
  cycles after release (cycle 12 of slot 4). Until then ``ig_upd_ready``,
  ``ig_gnt_valid`` and ``xb_sel_valid`` stay low and register accesses wait.
  All registers return to their reset values, with every input and output
  masked, so software must write the masks again.
* ``cfg_rst_n`` resets only the register port. The scheduler keeps running.
  An access in flight is dropped if the scheduler side has not performed it,
  otherwise it completes without an acknowledge.

Port timing
-----------

Every functional input goes straight to a flop at the pin and every output
comes straight from one, so the chip level sees one flop and the pin wire.

=================  ==========  ==================================================
Ports              Budget      Meaning
=================  ==========  ==================================================
ig_* in and out    410 ps      External delay; the ports are across the die
xb_* out           320 ps      The crossbar datapath is adjacent
eg_bp in           365 ps
csr_* in and out   2.5 ns      On cfg_clk
=================  ==========  ==================================================

The delays count from the mean clock arrival at the block's registers.

Grant lead
----------

A grant in cycle 12 of a slot is followed by its select for the 16 cycles of
the next slot, starting four cycles after the grant. An ingress port must put
the granted envelope on its fabric link so that it reaches the crossbar in that
window. ``eg_bp`` stops new selects to an output within 21 cycles; a select
already issued is never withdrawn.

Power
-----

The block's supply pins are its vertical M7 straps, 41 pairs of 0.544 um
VDD and VSS straps that run from the south die edge to the north one: a pair
every 2.56 um over the ingress band (the west 80 um) and every 10.24 um over
the rest. The chip has no M8 or M9 over the block, so the top level must
connect on M7 to the strap ends at the north and south edges, where the pin
shapes lie between the die edge and the core (2.16 um). Feed every strap at
both ends: the grid is sized for current entering at all of them.

======================================  =====================================
Figure                                  Value
======================================  =====================================
Static IR drop, VDD, fed at the ends    2.67% (18.7 mV at 0.7 V)
Static IR drop, VSS                     2.60%
Share of the 3% the block uses          89%
Power at the workload, typical corner   54.8 mW, 39.5 mW of it in the SRAMs
M7 straps                               29.0% of the M7 tracks
M6 straps                               23.8% of the M6 tracks
======================================  =====================================

The figures are sign-off's, with ideal supplies at the strap ends, on the
release build (run *Release 1.0*), so the chip's own drop up to those ends
adds to them, and its share of the rail's budget must fit the remaining 0.33%.
They rest on an estimate of the SRAM power (0.6 mW per macro over its
Liberty figure, which is a typical-corner view only) until a characterized
view exists; at about 0.8 mW a macro the block alone would reach 3%.

Pins and layers
---------------

=======  ==========================================================  =====
Edge     Ports                                                       Layer
=======  ==========================================================  =====
West     ig_upd_valid, ig_upd_ready, ig_upd_output, ig_upd_class,    M4
         ig_upd_cells, ig_gnt_valid, ig_gnt_output
East     xb_sel_valid, xb_sel_input, eg_bp                           M4
South    csr_*, sched_clk, cfg_clk, sched_rst_n, cfg_rst_n,          M5
         scan_en, test_mode, scan_in, scan_out
=======  ==========================================================  =====

Pins stand in port order along their edge, input and output 0 at the south.
The block uses M1 to M7 only and has no shape on M8, M9, V7 or V8.

Test
----

``scan_en`` opens every clock gate and selects the scan path of the 16 chains
(``scan_in[n]`` to ``scan_out[n]``). The chains invert, because the kit's scan
flop has only an inverted output. ``test_mode`` bypasses both reset
synchronizers so that the pins reset the block directly. Hold ``scan_en`` and
``test_mode`` low in functional operation. The SRAMs are not in the chains.

Views
-----

``make views`` writes the hand-off views of the routed block into
``build/views/`` from release 1.1's database (the ECO's, ``8_merge_eco``),
and ``make views-check`` reads each one back in the tool that consumes it and
times the ports from the models against the budgets above. No view is kept in
the repository, because ``make views`` rebuilds them. ``VIEWS_STEM=7_eco``
gives release 1.0's views from its own database.

=====================  ============================  ======================
View                   File                          Target
=====================  ============================  ======================
Layout, M1 to M7       ``bolan_sched.gds``           ``make views``
Abstract               ``bolan_sched.lef``           ``make views``
Timing models          ``bolan_sched_slow.lib``,     ``make views``
                       ``bolan_sched_fast.lib``
Netlist                ``bolan_sched.v``             ``make views``
Netlist with supplies  ``bolan_sched_pg.v``          ``make views``
Parasitics             ``bolan_sched_slow.spef``,    ``make views``
                       ``bolan_sched_fast.spef``
Constraints            ``bolan_sched_func.sdc``,     ``make views``
                       ``bolan_sched_shift.sdc``
Read-back record       ``check/views_check.log``     ``make views-check``
=====================  ============================  ======================

The models hold the functional mode at SS (0.63 V, 100 C) and FF (0.77 V,
0 C), with no driving cell on the ports. Their arcs count from the clock pins
and include the block's clock tree, while the budgets count from the mean
clock arrival at the registers. Your tree must therefore reach ``sched_clk``
and ``cfg_clk`` early by the block's mean insertion delay, which the read-back
prints for each corner (run *Hand-off views of the routed block*). Both SPEF
files hold the same extraction, because the kit has one set of extraction
rules. The constraints name inner pins of the netlist and serve flat timing
with it. In the layout the SRAMs are empty cells, as they are in sign-off.

Release 1.1
-----------

Release 1.1 is release 1.0 with a change to the merge, made as an ECO on
release 1.0's routed layout (see the *BOLAN-SCHED specification*, section
Release 1.1 ECO). For the chip level:

* Pins, pin order, outline and the abstract do not change. The abstract that
  ``make views`` writes from release 1.1's database is the same file, line for
  line, as release 1.0's, and the constraints are the same too.
* The timing models, netlists and parasitics are written again from the ECO's
  database and replace release 1.0's. The ports' flops and the clock tree
  are untouched, so the port timing changes only within the extraction.
* At an ``eg_bp`` onset, the input whose chosen edge goes to the output
  that rises may now be granted another output in the same slot, and the
  fill no longer offers an input an output whose ``eg_bp`` was sampled high
  from cycle 15 through cycle 4 (see :doc:`interface`, section
  Backpressure). Ready rules, grant and select timing and the response time
  do not change.

Release 1.2
-----------

Release 1.2 is release 1.1's layout with spare cells added, so that a later
functional fix of about release 1.1's size can be made in M1 to M7 and their
vias alone (see the *BOLAN-SCHED specification*, section Release 1.2 spare
cells). Function, ports, pin order, outline, clock tree, scan chains and
every start cell are release 1.1's. For the chip level:

* Spare set. 297 groups of 18 RVT cells, 5,346 cells in all: in each group
  four ``INVx1``, two ``BUFx2``, two ``NAND2x1``, two ``NOR2x1``, two
  ``AND2x2``, two ``OR2x2``, one ``AOI22x1``, one ``OAI22x1``, one
  ``XOR2x1`` and one ``TIELOx1`` that ties every input of the group low. The
  outputs are open. No group holds a flop: a fix that needs a register needs
  new base layers.
* Places. A dense lattice at a 9 um pitch covers the region within 15 um of
  the merge's kept, used, issue and grant registers and the register file,
  57 groups of it near the kept and used flags and 154 in the rest; a lattice
  at 12 um covers the rest of the core with 86 groups. Each spare is named
  ``spare_gNNN_<cell>_<k>`` and its tie net ``spare_gNNN_tie``; the spare
  stage's record lists them by region, and ``9_spares.def`` holds their
  places.
* Views. The netlist now lists the spares and their tie nets. The abstract,
  the pins and the constraints are release 1.1's; the timing models and
  parasitics are written again from the spared database.
* A metal-only change. Run a script such as ``spares/metal_eco.tcl`` on the
  spared database: for each gate it takes the nearest unused spare of its
  kind (a cell whose inputs are all on a tie net and whose outputs are open),
  clears its ``dont_touch`` and its tie net's, moves its inputs to the
  functional nets and its output to the pin that it feeds, and routes again
  only the changed nets. No cell is added, removed, moved or resized, and the
  fill stays. Sign it off with ``keep = ["base_layers", ...]`` in the frozen
  table against the spared layout, equivalence against the new RTL's
  synthesis, timing at SS and FF, routing, LVS and DRC, with the DRC run
  again at further seeds over the changed nets' windows (the run record
  *Metal-only trial* shows this for release 1.1's own change).

1.2 GHz grade
-------------

The 1.2 GHz grade (release 2.0) runs ``sched_clk`` at 0.833 ns with release
1.1's function, for a fabric that needs 307.2 Gb/s per port (see the
*BOLAN-SCHED specification*, section 1.2 GHz grade). It takes release 1.2's
place in the chip: the outline, the memory places, the pins and their order
and the M7 supply straps are release 1.2's. Everything inside is new, so the
chip level takes the grade's own views and re-times its top at 1.2 GHz with
them. For the chip level:

* Clocks. ``sched_clk`` is 0.833 ns with the same 30 ps and 8 ps of
  uncertainty. ``cfg_clk``, the scan shift and the resets are unchanged, and
  the shortest reset stays four cycles of its own clock.
* Port budgets. The external delays stay 410, 320, 365 ps and 2.5 ns in
  absolute terms, so the block's own share of each port path is 76 ps
  shorter than at 1.1 GHz. They still count from the mean clock arrival at
  the block's registers.
* Clock feed. The chip's tree reaches the clock pins early by the block's
  mean insertion delay. The grade's tree is its own, so its mean insertion
  delay differs from release 1.2's, and the chip's clock tree must take the
  difference at SS and at FF, which the table below gives beside release
  1.2's. A chip that keeps release 1.2's feed moves every port budget of the
  grade by that difference.
* Spares. The spare groups are placed by release 1.2's method on the grade's
  own layout, in LVT, so their places and names are the grade's.

Mean clock arrival at the registers, as the read-back of each release's views
measures it (``make views-check``; release 1.2's views from its spared
database, the grade's from commit e9b49ed's):

=========  ======  ===========  ===========  ==========
Clock      Corner  Release 1.2  1.2 GHz      Difference
                                grade
=========  ======  ===========  ===========  ==========
sched_clk  SS      248.3 ps     245.5 ps     -2.8 ps
sched_clk  FF      154.9 ps     151.5 ps     -3.4 ps
cfg_clk    SS      62.6 ps      62.8 ps      +0.2 ps
cfg_clk    FF      37.6 ps      37.9 ps      +0.3 ps
=========  ======  ===========  ===========  ==========

The grade's ``sched_clk`` tree arrives 2.8 ps earlier at SS and 3.4 ps
earlier at FF than release 1.2's. The chip's clock tree must reach the
grade's ``sched_clk`` pin that much later than it reaches release 1.2's, so
that the mean arrival at the registers stays where the port budgets count
from; ``cfg_clk`` moves by less than half a ps. A chip that keeps release
1.2's feed shifts every ``sched_clk`` port budget of the grade by those few ps.

Releases 1.5 and 2.3
--------------------

Releases 1.5 (1.1 GHz) and 2.3 (1.2 GHz) carry the register port mend (see the
*BOLAN-SCHED specification*, section Register port mend). Their pins, port
timing, clocks and resets are those of releases 1.2 and 2.0, and the register
port's protocol is unchanged for a master that waits for ``csr_ack`` to fall
before its next request. A request raised sooner after the previous one fell
may wait up to three ``cfg_clk`` edges before the port takes it. Both are laid
out anew in release 1.2's outline, memory places, pins and M7 straps, so each
takes the place of its grade's earlier release and the chip level takes the
new views. The spares are new too, so their places and names are each
release's own.

Both trees are new. Mean clock arrival at the registers, as the read-back of
each release's views measures it (``make grade11-views-check`` and ``make
grade-views-check`` on the layouts of run *Register port wait*), beside the
releases that they replace:

=========  ======  ===========  ===========  ===========  ===========
Clock      Corner  Release 1.4  Release 1.5  Release 2.2  Release 2.3
=========  ======  ===========  ===========  ===========  ===========
sched_clk  SS      234.3 ps     279.0 ps     238.5 ps     236.9 ps
sched_clk  FF      146.3 ps     170.7 ps     150.0 ps     149.5 ps
cfg_clk    SS      96.7 ps      90.5 ps      115.8 ps     60.4 ps
cfg_clk    FF      60.3 ps      52.7 ps      76.4 ps      36.3 ps
=========  ======  ===========  ===========  ===========  ===========

The chip's clock tree must reach each clock pin earlier or later by the
difference to the release that it replaces, so that the mean arrival at the
registers stays where the port budgets count from. For release 1.5 that is
44.7 ps earlier at SS and 24.4 ps earlier at FF on ``sched_clk``, and 6.2 and
7.6 ps later on ``cfg_clk``. For release 2.3 it is 1.6 ps later at SS and
0.5 ps later at FF on ``sched_clk``, and 55.4 and 40.1 ps later on
``cfg_clk``. A chip that keeps the earlier feed moves every port budget of
the clock by that difference, which for the ``csr_*`` ports is small against
their 2.5 ns but for release 1.5's ``sched_clk`` ports is 44.7 ps at SS.

Estimates
---------

Two figures rest on an estimate until the SRAM has a characterized view. The
SRAM's Liberty view is a typical-corner view only, so every path into or out
of the 32 SRAMs is timed with typical delays at SS and FF alike, derated by
10% either way in place of the 5% of the other cells. The power and
the IR drop take the view's own figures plus 0.6 mW for each SRAM, which is
35% of the block's power. The SRAMs also have no layout in the GDS and stand
as their LEF pins in DRC and LVS.
