Release 1.2
===========

Release 1.2 is release 1.1's signed-off layout with spare cells added, as the
specification (section Release 1.2 spare cells) plans them, so that a later
fix of about release 1.1's size can be made in metal alone. This record holds
the plan, the spare stage, the whole sign-off run, the release run and the
views. The metal-only trial has a record of its own (:doc:`metal_trial`).

Spare plan
----------

``make spare-plan`` (``spares/spare_plan.py``) read release 1.1's final DEF
(``8_merge_eco.def``) of the working build, which is byte for byte the
release build's, and gave, at pitches of 12 um (base) and 9 um (dense)::

    core 2.160 2.160 189.648 155.520 um, row area 25679 um2, free fill 7030 um2
    registers: kept 32, used 32, issue 192, grant 192, register file 773, all 21164
    base pitch 12.0 um, dense pitch 9.0 um, reach 15.0 um
    groups: flags 57 (needed 48), merge and register file 154, base 86, total 297
    cells: 18 a group, 5346 in all; area 1.5309 um2 a group, 454.7 um2 in all, 6.5% of the free fill
    register reach to the nearest point: max 9.60 um, 0 registers beyond 10.0 um
    anchors: at most 2.41 um from their lattice point; cell centres at most 23.68 um from their anchor, 68 groups beyond 3.0 um
    result: passed

The pitches were set from the same script's counts before the stage ran with
them: at a 10 um dense pitch the region near the kept and used flags held 44
groups and at 9.5 um 48, and with anchors a 13.5 um base pitch left one
register 10.18 um from every group. The first plan (285 groups) was run once
by the stage; the specification says what that run showed and why the plan
changed.

Spare stage
-----------

``RECORD=1 make signoff`` ran on a clean clone of commit 75ed8a1 with an
empty ``build/`` and an empty home folder. It rebuilt release 1.0 (453 s), the
patched copy, its synthesis and release 1.1's ECO (126 s), and then the spare
plan, stage, GDS and record (82 s). The final DEFs of releases 1.0, 1.1 and
1.2 (``7_eco.def``, ``8_merge_eco.def``, ``9_spares.def``) came out byte for
byte as in the working build, and so did the record. The stage on
``8_merge_eco.odb``, from its log in the release build::

    spares: 297 groups planned
    spares: 5346 cells added in 297 groups, 16825 fill cells taken out
    spares: every cell stands at the plan's place
    spares: 297 tie nets to route
    spares: detailed routing left no violation
    spares: 5346 cells added, 16825 fill cells removed and 1145 added, 0 start cells removed, 0 resized, 0 moved, 297 nets added
    spares: done in 29 s

Every spare stands at the place that the plan gives it. The stage's flow
report of ``9_spares`` reads setup +12.1 ps at SS and hold +6.2 ps at FF, as
release 1.1's ``8_merge_eco`` (+12.2 and +6.2 ps).

``make spare-record`` counted, from the spared DEF::

    Spares of 9_spares.def, plan spare_plan.tcl
    groups: 297 placed of 297 planned; 5346 cells
    region flags: 57 groups, 1026 cells
    region merge: 154 groups, 2772 cells
    region base: 86 groups, 1548 cells
    by type: AND2x2_ASAP7_75t_R 594, AOI22x1_ASAP7_75t_R 297, BUFx2_ASAP7_75t_R 594, INVx1_ASAP7_75t_R 1188, NAND2x1_ASAP7_75t_R 594, NOR2x1_ASAP7_75t_R 594, OAI22x1_ASAP7_75t_R 297, OR2x2_ASAP7_75t_R 594, TIELOx1_ASAP7_75t_R 297, XOR2x1_ASAP7_75t_R 297
    within 15.0 um of the kept and used flags: 59 groups (bar 48), AND2x2 118 (3 x 32 = 96), OR2x2 118 (96), INVx1 236 (3 x 17 = 51)
    cell centres from their group's anchor: max 23.68 um, 950 cells beyond 3 um; group centres max 21.62 um
    register reach to the nearest group centre: max 19.83 um, 534 of 21164 registers beyond 10.0 um
    result: passed

.. image:: ../doc/images/spares_layout.png
   :width: 720

The spare groups, each group's cells marked in its region's colour and a
frame at the centre of its cells: red within 15 um of the kept and used
flags, orange in the rest of the region within 15 um of the issue, grant and
register-file registers, blue on the base lattice (``make spare-images``).
Where the fill is scarce, in the crosspoint grid east of the merge, in the
merge and along the west port strip, a group's cells spread along the rows.

Against the bars of the specification:

======================================  ===========  ====================================
Figure                                  Bar          Measured
======================================  ===========  ====================================
Groups within 15 um of the kept and     >= 48        59 (by the centre of their cells)
used flags
AND2, OR2, INV there                    96, 96, 51   118, 118, 236
Every register within 10 um of a group  all          all within 9.60 um of an anchor; 534
                                                     of 21,164 beyond 10 um of the centre
                                                     of a group's cells, up to 19.8 um
Cells within about 3 um of the anchor   all          4,396 of 5,346; 950 beyond, in 68
                                                     groups, up to 23.7 um
======================================  ===========  ====================================

The last two rows are not met where the fill is scarce: the spares there are
usable but spread.

Earlier build
-------------

The first release build, of commit 464309e, did not become the release. Its
spare stage kept a run of fill only down to the edge of the last whole fill
cell beside each spare, while the plan counts free space down to the spare's
own edge, so 696 of the 5,346 spares could not stand at their planned places
and went to the nearest other fill, some 13 um away; the stage then only
counted them. Its whole sign-off run was stopped 83 s in by a command meant
for another run, and a second whole run on the same build gave SIGNOFF PASS
with 29 checks passed (nets routed again 854; setup +31.5 ps, hold +4.5 ps).
Its release run was stopped once the misplaced spares were found. Commit
75ed8a1 made the stage keep the plan's free space and stop on any spare off
its place, and the release build below is of that commit.

Sign-off
--------

Whole run
~~~~~~~~~

``RECORD=1 make signoff`` then ran the whole sign-off command with
``signoff/bolan_sched_spares.toml`` on 4 cores (2,980 s, beside the trial's
DRC runs and, from its 15th minute, the release run below), and the project's
own checks on the spared layout. Its lines::

    PASS  frozen       6 of 6 items passed
            pass ports, pins, pin_order, outline, clock_tree, placement: 0 changes
    PASS  equiv        6 of 6 items passed, 1181 s
    PASS  ir           2 of 2 items passed, 1538 s
            pass drop/VDD: 2.6654 % (at most 3), 18.7 mV at clkbuf_leaf_0_sched_clk
            pass drop/VSS: 2.6031 % (at most 3), 18.2 mV
    PASS  gatesim      24 of 24 items passed, 2490 s
    PASS  drc          3 of 3 items passed, 2625 s
            note: the deck ran on 64 of the die's 320 windows; --seed draws others
            note: 78970 markers lie in 14 rules that stock blocks break too, and are not judged
    PASS  mutants      2 of 2 items passed, 2973 s
    PASS  goals        7 of 7 items passed, 0 s
            pass cells_added: 5346 (at most 5346)
            pass cells_removed, cells_resized, cells_moved: 0 (at most 0)
            pass nets_rerouted: 879 (at most 31000)
            pass bench_port_gbps: 281.63 (at least 281.6)
            pass die_area_um2: 30244 (at most 30252)
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    figures: synth_cells=1.004e+05 die_area_um2=30244 cell_area_um2=18922
    wire_length_um=1.3306e+06 power_mw=54.773 setup_slack_ns=0.031532
    hold_slack_ns=0.004479
    SIGNOFF PASS bolan_sched-spares: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The 29 passed checks are lock, size, placement, structure, design, grid,
crossings, frozen, lvs, macros, equiv, electrical, parasitics, slack, corners,
coverage, power, rtl, ir, bench, constrained, clocks, exceptions, sdc,
routing, gatesim, drc, mutants and goals. The own checks then passed: the
floorplan and grid targets on ``9_spares.def`` (M6 straps 23.8%, M7 29.0%,
SLVT 15.0% of all standard cells and 13.3% without taps and fill, 16 chains of
1,322 to 1,323 flops, every one of the 21,164 flops on a chain), nothing above
M7 in the GDS, the condition-bit bound (22 cycles) and start-up from X on the
patched RTL, and the scan shift through all 16 chains of the spared netlist;
the target ended ``9 passed, 0 failed``.

The spares hold no flop, so the chains and the clock tree are release 1.1's
(finding S1). Of the 879 nets routed again, 297 are the new tie nets and the
rest neighbours whose wires the detailed router moved. The target of 31,000
came from release 1.1's rate of 2.6 moved neighbours a routed pin; the tie
nets' short, local pins moved 0.06 a pin, so the target is far looser than the
stage needs and would not have caught a stage that disturbed ten times as
many nets.

Against release 1.1 (its whole run, run :doc:`release_1_1`; its leakage from
``signoff run signoff/bolan_sched_eco.toml --only power`` on the working
build, whose ``8_merge_eco.def`` is byte for byte the release build's):

=====================================  =================  =================
Figure                                 Release 1.1        Release 1.2
=====================================  =================  =================
Setup slack, signed off                +31.7 ps           +31.5 ps
Hold slack, signed off                 +4.4 ps            +4.5 ps
Static IR drop, VDD                    2.6653%            2.6654%
Power at the workload, TT              54.769 mW          54.773 mW
Leakage at the workload, TT            4.4113 mW          4.4118 mW
Cells placed (without fill and taps)   119,779            125,125
Cell area                              18,467 um2         18,922 um2
Wire length                            1,326,406 um       1,330,633 um
Mutants caught, all and control        29 of 30, 19/20    29 of 30, 19/20
Lines and branches covered             99.7%, 98.7%       99.7%, 98.7%
=====================================  =================  =================

The spares add 454.7 um2 of cells, the difference in cell area within the
rounding of release 1.1's recorded figure, and 0.5 uW of leakage at TT, since their inputs are held and they never switch; the tie
nets add 4,227 um of wire. Setup lost 0.2 ps and hold gained 0.1 ps, from the
neighbours' new wires. Sign-off's power corner is TT; at SS the leakage is
about seven times as much.


Release run
~~~~~~~~~~~

``signoff run signoff/bolan_sched_spares.toml --release -j 3`` on the same
build, started once the whole run above had reached its 15th minute and run
beside it and then alone, took 3,856 s::

    PASS  lock, size, design, structure, placement, frozen, grid, lvs, equiv,
          crossings, macros, electrical, parasitics, slack, corners, bench,
          rtl, coverage, power, ir, routing, gatesim, drc, constrained,
          clocks, exceptions, sdc, mutants, goals
    PASS  record       17 of 17 items passed, 0 s
    figures: cell_area_um2=18922 power_mw=54.773 setup_slack_ns=0.031532
    hold_slack_ns=0.004479
    SIGNOFF PASS bolan_sched-spares: 30 passed; not applicable: antenna, rebuilt, levels, faults

The record check compares the run's figures with ``runs/signoff.csv`` as the
whole run wrote it (its ``bolan_sched-spares`` rows, committed beside this
record). The two mutant survivors are the same two as in releases 1.0 and 1.1
(numbers 2 and 105). Release 1.2 is signed off with nothing open.

While both runs went on beside the trial's DRC runs, the machine's used memory
reached 48.3 GB of its 48.3 GB at one sample (02:13); nothing was stopped.

Views
-----

``make views`` and ``make views-check`` then ran on the release build. The ten
views come from ``9_spares`` and all 47 read-back checks passed
(``views_check: 47 passed, 0 failed in 508 s``). The netlist lists the 5,346
spares and their 297 tie nets. The abstract and both constraint files are the
same files, byte for byte, as the ones that ``VIEWS_STEM=8_merge_eco make
views`` wrote from release 1.1's database on the working build; the timing
models, netlists, parasitics and GDS differ, since they are written from the
spared database.

Not checked
-----------

* The DRC deck runs on a sample of the die's windows, as sign-off draws them;
  the windows were not chosen to hold the spares.
* A spare's function is checked only where the metal-only trial used one
  (81 AND2, OR2 and inverter spares of release 1.0's spared layout); the
  other kinds stand in the netlist with their inputs tied and take part in
  equivalence, LVS and DRC only as cells with constant inputs.
