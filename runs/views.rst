Hand-off views of the routed block
==================================

``make views`` writes ten views of the block into ``build/views/`` from the
timing ECO's database, and ``make views-check`` reads each one back in the tool
that consumes it and times the ports from the models against the port budgets.
Both ran first on a complete routed build of commit 764c84f (RTL of 5bab2b9)
in a scratch folder, then on the wide outline with the shaped power grid
(section `Wide outline and shaped grid`_).

Views
-----

The layout tool loads the routed database with both modes at both corners, as
the flow's final report does, and writes the constraints of each mode, the
abstract and the netlist with supply pins. The constraints keep the port
budgets as the flow resolved them, against a register at the mean clock
arrival. The writer names the slow library in each of the 576 driving cells of
a mode, which a session with only the fast Liberty cannot find, so that name is
dropped. Each timing model is then written in a session of its own, with the
Liberty of one corner and the functional constraints less the driving cells.
The GDS, the netlist and the parasitics are copies of the flow's files. Both
SPEF files hold the one extraction, because the kit has one set of rules.

=====================  ==========================  ===========  ===========================
View                   File                        Bytes        Contents
=====================  ==========================  ===========  ===========================
GDS                    ``bolan_sched.gds``         212,125,518  merged layout, M1 to M7
LEF                    ``bolan_sched.lef``             183,038  1,041 signal pins, VDD and
                                                                VSS at 37 strap ends each,
                                                                M1 to M7 blocked
Liberty, slow          ``bolan_sched_slow.lib``      2,685,277  SS, 0.63 V, 100 C
Liberty, fast          ``bolan_sched_fast.lib``      2,719,267  FF, 0.77 V, 0 C
Netlist                ``bolan_sched.v``            16,415,579  120,551 instances
Netlist with supplies  ``bolan_sched_pg.v``         20,032,100  with VDD and VSS
SPEF, slow and fast    ``bolan_sched_slow.spef``,  236,270,903  the same extraction
                       ``bolan_sched_fast.spef``                each
SDC, func and shift    ``bolan_sched_func.sdc``,       512,548  as the flow applied them
                       ``bolan_sched_shift.sdc``       513,501
=====================  ==========================  ===========  ===========================

``make views`` took 72 seconds on 4 threads, 18 of them for the flow's own
check that its stages are current. When the views are current it ends after
those 18 seconds. Note that the views depend on the whole flow, so in a
checkout whose build is not current ``make views`` runs the flow to the ECO
first.

Read-back
---------

Each view is read once, in a session of its own:

* Every view must exist, hold data and match the hashes that ``make views``
  wrote beside them.
* KLayout's Python module reads the GDS. It must have one top cell of the
  routed die's outline, and each of the 1,043 pins of the routed DEF must have
  a label of its name inside its own shape.
* OpenROAD reads the kit's LEF, the abstract and the netlist into a fresh
  database. The abstract's outline, pin shapes and pin directions must equal
  those of the routed DEF. Each signal pin must touch one edge, every M7 strap
  of the DEF must end in a supply pin at both edges, and every routing layer up
  to the top pin layer must be blocked. The netlist's ports must equal the
  abstract's pins. The netlist with supplies is linked in a second database,
  where no supply pin may stay open.
* OpenSTA inside OpenROAD reads the netlist with one corner's Liberty, one
  mode's constraints and that corner's parasitics, in four sessions. The
  constraints must read without a warning, and every net with a load must be
  annotated.
* OpenSTA inside OpenROAD then places the block, by its abstract and one
  model, in a top of its own and times the ports (next section).

The run ended as follows (excerpt)::

    views_check: pass GDS outline: top cell bolan_sched, 172.908 x 174.960 um from (0, 0)
    views_check: pass GDS pin labels: 1043 pins labelled in place
    views_check: GDS cells without shapes (black boxes): fakeram_32x46 x32
    views_check: pass LEF pins against the routed DEF: 1043 pins, every shape and direction as placed
    views_check: pass LEF signal pins on one edge each: east M4 224, south M5 113, west M4 704
    views_check: pass LEF supply pins at the strap ends: VDD 37 straps, VSS 37 straps on M7, each with a pin at both ends
    views_check: pass LEF obstructions: M1 to M7 blocked
    views_check: pass netlist against the LEF: 1041 ports as in the LEF, 120,551 instances linked to the kit
    views_check: pass netlist with supplies: 1043 ports with VDD, VSS, 120,551 instances, 0 with a supply pin open
    views_check: pass slow model arcs and capacitances: 2,086 timing groups, every input loaded, clock pins cfg_clk, sched_clk, no arcs only on test_mode (held by the mode's case analysis)
    views_check: pass func constraints and slow parasitics: read clean, every loaded net annotated, flat worst setup slack +9.9 ps, hold +13.2 ps
    views_check: slow mean clock arrival at the registers: cfg_clk 106.0 ps, sched_clk 259.5 ps
    views_check: fast mean clock arrival at the registers: cfg_clk 67.5 ps, sched_clk 159.5 ps
    views_check: pass fast model faster than slow: worst clock to output from the clock pin below the slow model's for every output budget
    views_check: 47 passed, 0 failed in 340 s
    views_check: PASS

The flat timing of the views repeats the flow's own figures of this build to
within 7.5 ps. The flow times both modes in one session with the layout tool's
timer, the read-back one mode and corner a session with OpenSTA.

===========================  ======================  ====================
Worst slack (ps)             Flow, ECO stage report  Views, read back
===========================  ======================  ====================
Setup, func, SS              +9.5                    +9.9
Hold, func, SS               +13.3                   +13.2
Setup, func, FF              +294.5                  +302.0
Hold, func, FF               +5.9                    +5.8
Setup, shift, SS             +333.9                  +333.9
Hold, shift, SS              +13.3                   +19.1
Setup, shift, FF             +650.4                  +650.4
Hold, shift, FF              +5.9                    +6.1
===========================  ======================  ====================

The slow model's minimum period of ``sched_clk`` is 899.5 ps, which leaves
the same 9.5 ps of the 909 ps period as the flow's setup slack.

Port timing
-----------

The budgets and clocks come from the specification's limits (func mode), a
2 fF load sits on each output, and the inputs switch with no slew. The model's
arcs count from the clock pin and include the block's clock tree, but the
budgets count from the mean clock arrival at the registers (integration notes,
section Port timing). The top's clock therefore reaches the block's pin early
by the mean insertion delay that the flat timing of the same views finds, and
delays outside the block refer to a copy of the clock that stays on the edge.
A port passes when its setup time or clock to output, plus its budget, fits in
the period less the setup uncertainty (30 ps on ``sched_clk``, 150 ps on
``cfg_clk``).

==================  =====  ======  ====================  ====================
Ports               Clock  Budget  SS: worst, slack      FF: worst, slack
==================  =====  ======  ====================  ====================
ig_* inputs, 480    sched  410     263.4, +205.6         121.5, +347.5
ig_* outputs, 224   sched  410     313.6, +155.4         147.9, +321.1
xb_* outputs, 192   sched  320     376.2, +182.8         169.5, +389.5
eg_* inputs, 32     sched  365     340.2, +173.8         174.5, +339.5
csr_* inputs, 42    cfg    2,500   565.6, +1,784.4       256.6, +2,093.4
csr_* outputs, 33   cfg    2,500   827.2, +1,522.8       366.2, +1,983.8
scan_* inputs, 16   sched  300     210.1, +368.9         99.5, +479.5
scan_* outputs, 16  sched  300     373.9, +205.1         163.2, +415.8
==================  =====  ======  ====================  ====================

Figures are in ps. Each is the worst setup time of an input group or the
worst clock to output of an output group, with its slack. Every port passes at
both corners. The worst hold slack on the same terms, which is shown but not
judged, is +3.8 ps at FF (``ig_upd_output[125]``) and +9.7 ps at SS.

Timed from the clock pin instead, with the clock on the edge there, three
output groups miss at SS: ``ig_*`` by 104.1 ps (clock to output 573.1 ps at
``ig_gnt_output[36]``), ``xb_*`` by 76.7 ps and ``scan_out`` by 54.4 ps. The
inputs then gain the same insertion delay and pass. The slow model puts the
tree of ``sched_clk`` at 228.5 to 345.3 ps, and the top must feed the pin
early by the mean of it, 259.5 ps at SS and 159.5 ps at FF, for the budgets to
hold.

``scan_en`` matches the budget of ``scan_*`` but has no delay in the
functional constraints, and it is held low in functional use, so it is not
timed. ``test_mode`` has no arcs in the models, because the functional mode
holds it at 0.

``make views-check`` took 4.2 to 5.7 minutes in the five full runs of this
record, on 4 threads beside other layout runs. The four flat sessions, side by side on
one thread each, take most of it.

Failures seen
-------------

Three copies of the views, each with one view spoiled, were checked with
``make views-check VIEWS=FOLDER``. Each run failed and ``make`` ended with
exit 2:

* An emptied abstract. The sessions that read it did not run::

      views_check: FAIL LEF bolan_sched.lef: empty
      views_check: 20 passed, 1 failed in 248 s

* An abstract without the pin ``eg_bp[5]``::

      views_check: FAIL LEF bolan_sched.lef: 182,889 bytes, differs from the manifest
      views_check: FAIL LEF pins against the routed DEF: 1042 pins; missing ['eg_bp[5]'], extra [], other shapes [], other direction []
      views_check: FAIL netlist against the LEF: ports that differ: ['eg_bp[5]']
      views_check: FAIL slow ports with a budget timed: no arc or no slack at ['eg_bp[5] from the mean', 'eg_bp[5] from the pin']
      views_check: FAIL fast ports with a budget timed: no arc or no slack at ['eg_bp[5] from the mean', 'eg_bp[5] from the pin']
      views_check: 42 passed, 5 failed in 287 s

* The slow model copied in place of the fast one::

      views_check: FAIL Liberty, fast bolan_sched_fast.lib: 2,685,277 bytes, differs from the manifest
      views_check: FAIL fast model faster than slow: clock to output not below the slow model's: [('csr_*', 'output', 'cfg_clk'), ('ig_*', 'output', 'sched_clk'), ('scan_*', 'output', 'sched_clk'), ('xb_*', 'output', 'sched_clk')]
      views_check: 45 passed, 2 failed in 284 s

A run with a 20 s limit on each session ended all four flat sessions at the
limit and failed with them.

Two further models were written to see what the rules for the models change
on this build. A fast model from a session with both corners loaded equals the
one of its own session but for the minimum period of ``cfg_clk``, which takes
the slow corner's 1,639.7 ps in place of 845.7 ps. A slow model from the
constraints with their driving cells equals the one without, byte for byte.

Wide outline and shaped grid
----------------------------

The same scripts ran on the wide outline (191.808 x 157.680 um) with the power
grid shaped to the current, from a fresh scratch checkout of commit f80093c.
Its build was not current, so ``make views`` ran the flow from synthesis to the
ECO first, in 17.5 minutes on the flow's 8 threads.
The routed netlist and DEF came out byte for byte equal to those of another
build of commit b0310a9, whose flow files are the same. ``make views-check``
then passed 47 checks in 292 s, with nothing in its scripts changed for the new
outline, pins or straps::

    views_check: pass GDS outline: top cell bolan_sched, 191.808 x 157.680 um from (0, 0)
    views_check: pass LEF pins against the routed DEF: 1043 pins, every shape and direction as placed
    views_check: pass LEF supply pins at the strap ends: VDD 41 straps, VSS 41 straps on M7, each with a pin at both ends
    views_check: pass func constraints and slow parasitics: read clean, every loaded net annotated, flat worst setup slack +17.8 ps, hold +9.2 ps
    views_check: slow mean clock arrival at the registers: cfg_clk 62.4 ps, sched_clk 232.9 ps
    views_check: fast mean clock arrival at the registers: cfg_clk 37.4 ps, sched_clk 145.6 ps
    views_check: 47 passed, 0 failed in 292 s

==================  ======  ================  ================  ===================
Ports               Budget  SS: worst, slack  FF: worst, slack  SS from the clock
                                                                pin, slack
==================  ======  ================  ================  ===================
ig_* inputs, 480    410     310.2, +158.8     137.8, +331.2     +391.6
ig_* outputs, 224   410     355.4, +113.6     173.6, +295.4     -119.3
xb_* outputs, 192   320     298.1, +260.9     129.6, +429.4     +28.1
eg_* inputs, 32     365     347.0, +167.0     170.3, +343.7     +399.9
csr_* inputs, 42    2,500   561.5, +1,788.5   255.1, +2,094.9   +1,850.9
csr_* outputs, 33   2,500   567.0, +1,783.0   255.7, +2,094.3   +1,720.6
scan_* inputs, 16   300     264.3, +314.7     121.0, +458.0     +547.6
scan_* outputs, 16  300     365.0, +214.0     168.1, +410.9     -18.8
==================  ======  ================  ================  ===================

Every port passes from the mean clock arrival at both corners. The worst hold
slack on the same terms is +1.4 ps at FF (``ig_upd_output[0]``), not judged.

Release build
-------------

On the release build of commit fdde6cd (run :doc:`release_1_0`), ``make
views`` took 102 s and ``make views-check`` passed 47 of 47 checks in 285 s.
The abstract holds 41 VDD and 41 VSS straps, each with a pin at both ends.
Every port passes from the mean clock arrival at both corners; the worst at
SS are the grant outputs, clock to output 340.3 ps and +128.7 ps of slack.
From the clock pin they miss by 119.2 ps, for the reason given above.

Not checked
-----------

* The abstract blocks each of M1 to M7 over the whole outline, over the pins
  too. No top has routed to it yet.
* The 32 SRAMs are empty cells in the GDS, as they are in sign-off, and the
  netlist with supplies has not been through LVS.
* The layout tool warns that the models leave out path exceptions with a
  ``-to`` or ``-through``. The reset inputs therefore carry plain setup and hold
  arcs to their clocks, where the block's constraints bound the path and waive
  hold. These arcs are tighter than the block's own timing.
* The models hold the functional mode only, with ``scan_en`` free as the flow
  times it. No model of the shift mode is written.
* The port timing judges setup from the mean clock arrival. Hold is only
  reported, the inputs switch with no slew and the top's own drivers are not
  modelled.
* Both SPEF files hold one extraction, which the kit's single set of rules
  gives for both corners.
