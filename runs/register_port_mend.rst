Register port mend
==================

Releases 1.3 (1.1 GHz) and 2.1 (1.2 GHz) carry the register port mend
(specification, section Register port mend) and are laid out anew from their
copies. This record holds the bench before and after the mend, the working
builds that decided the layout settings, the release build of commit ce06ba4
(``RECORD=1 make signoff`` on a clean clone with an empty ``build/``), and
the checks run beside it.

The faults at the pins
----------------------

The bench's ``cfg_reset`` run ends with sixteen groups in which a ``THRESH5``
write is lowered after (or, in two groups, before) its perform, and its
``sched_reset`` run with nine ``CFG_STATUS`` clears, each overtaken by a
four-cycle ``sched_rst_n`` (testbench README, section Withdrawn requests and
status clears). Before the mend, both runs failed and the other ten passed:

================================  ========================  ========================
Copy, period                      ``cfg_reset``             ``sched_reset``
================================  ========================  ========================
``rtl/``, 0.909 ns                32 errors: 10 of 12       ``CFG_STATUS`` read 0
                                  followers took a stale    after 8 of 9 resets
                                  acknowledge, 22
                                  unexpected ``csr_ack``
1.2 GHz grade's copy, 0.833 ns    35 errors: 10 of 12,      7 of 9
                                  25 unexpected
================================  ========================  ========================

From ``tb/run_bench.sh --only test=cfg_reset`` and ``test=sched_reset`` on
``rtl/``::

    ERROR access 13 ( read 1f): csr_rdata expected 00000001 got 00000000
    ERROR access 29 ( read 05): csr_ack at 2007.8 ns, before its access (cycle 2211) could be acknowledged, after the withdrawal of access 27
    ERROR unexpected csr_ack at 2026.5 ns

The pairs and resets that passed are those whose withdrawal edge fell within
0.5 to 0.9 ns of the perform, where no stale acknowledge arises, and the
resets in cycle 0 or 1 after the perform, where the acknowledge got through
first. The bench spaces its accesses five slots apart, so the lost writes of
back-to-back requests do not show; the followers' early acknowledges do.

With ``port/register_port.patch`` all twelve runs passed on the 1.2 GHz
grade's copy at 0.833 ns, and ``cfg_reset`` and ``sched_reset`` also at 0.75,
0.909 and 1.0 ns; ``make grade11-bench`` passed twelve of twelve at 0.909 ns.
A follower is taken only once the port has let go of the withdrawn request,
so it is performed one slot later than the bench's plan, 24.3 to 29.1 ns after
the planned perform.

``port/model_check.py`` passed on both copies' models, and failed on the
unpatched model (no withdrawal rule) and on a copy whose perform ignores the
withdrawal (two of five checks).

Working builds
--------------

The first working build of release 1.3 (flow 7 minutes on 8 threads) closed
the flow at +3.8 ps setup at SS after the timing ECO, and its spare plan
failed::

    register reach to the nearest point: max 11.15 um, 4 registers beyond 10.0 um
    result: 4 registers lie beyond 10.0 um of every point

The four are ingress registers at the south edge of the ingress band (x 34 to
35 um, y 2.3 um) and one ``u_prepare`` register at the north edge. The dense
lattice point nearest them lay outside the dense region and the base point
nearest them inside it, so neither stood; the anchor of the next dense point
had moved 2.2 um away for fill. A base pitch of 11 or 10 um left three or four
beyond 10 um, since the hole is at the region's edge. With the lattice rule of
the specification (dense points one pitch beyond the region, base points where
no dense point lies within half a base pitch) the plan passed with 324 groups
and every register within 9.31 um; release 2.1's plan gave 323 groups and
9.43 um.

Sign-off's slack check (``--only slack``) on that layout failed hold by
0.5 ps at FF in both modes, on one memory input::

    fail hold/func/FF: -0.0005 ns (at least 0), g_ingress[5].u_ingress.write_inject$_DFF_P_/QN to g_ingress[5].u_ingress.u_ram.u_ram/wd_in[45]; 1 of 46288 endpoints miss

The memory's clock comes through its own gate, 58 ps after the launching
flop's, with a 50 ps hold time. The flow's extraction read the path above its
6 ps margin. The timing ECO now gives the 32 memory clock pins 14 ps of hold
uncertainty (``ECO_MEMORY_HOLD_UNCERTAINTY``), and both grades were built
again:

==================================  ===================  ===================
Sign-off slack check, worst         Before               After
==================================  ===================  ===================
Release 1.3, setup / hold           fail, hold -0.5 ps   +32.0 / +3.6 ps
Release 2.1, setup / hold           +35.3 / +0.3 ps      +35.3 / +2.7 ps
==================================  ===================  ===================

The ECO added 313 cells on release 1.3's layout and 488 on release 2.1's.
The floorplan plans of both builds are byte-identical to the plan that the
scripts of commit ca309e3 write from the same netlist, so the outline, memory
places and pins are those of releases 1.2 and 2.0.

Release build
-------------

``RECORD=1 make signoff`` on the clean clone of ce06ba4:

============================  ==========  =====================================
Step                          Time        Result
============================  ==========  =====================================
Release 1.3 flow to the ECO   444 s       passed
Release 1.3 spare stage       78 s        passed, 324 of 324 groups placed
Release 2.1 flow to the ECO   458 s       passed
Release 2.1 spare stage       90 s        passed, 323 of 323 groups placed
Whole run of release 1.3      3,382 s     SIGNOFF PASS, 29 passed
Whole run of release 2.1      3,314 s     SIGNOFF PASS, 29 passed
Own checks, release 1.3       92 s        targets, layers, bound (22 cycles),
                                          start-up, scan, equivalence passed
Own checks, release 2.1       73 s        the same, passed
Reset-state sweep, 2.1        4 s         passed, 200 of 200 phases
Model check                   0 s         passed on both copies
Fit of 2.1 into 1.3's place   226 s       frozen 4 of 4
Abstracts                     96 s        outline and 1,043 pins equal
============================  ==========  =====================================

The target ended ``22 passed, 0 failed`` after 138 minutes. The DEFs of both grades (``7_eco.def``, ``9_spares.def``) came
out byte-identical to those of the working builds.

Flow figures of the release build (``stages.rpt``, slack in ps):

=====================  ================  ================
Stage                  Release 1.3       Release 2.1
=====================  ================  ================
Placed, setup at SS    +17.1             +18.8
Clock tree, setup      +1.2              +7.9
Detailed route, setup  -12.5             +7.1
Timing ECO, setup SS   +3.5              +13.2
Timing ECO, hold FF    +4.8              +4.2
Overflow at global     0                 1 single-track
route                                    edge
Router violations      0                 0
Synthesized cells      99,753            100,431
=====================  ================  ================

The whole run of release 1.3::

    PASS  lock, size, design, placement, structure, grid, frozen (6 of 6), lvs,
          crossings, equiv, macros, bench (16 of 16), rtl, parasitics,
          electrical, slack (36 of 36), corners, power, coverage, ir, routing,
          exceptions, clocks, constrained, sdc, gatesim (24 of 24), drc,
          mutants, goals (7 of 7)
            pass drop/VDD: 2.5446 % (at most 3), 17.8 mV at clkbuf_1_0__f_sched_clk (89.964, 71.55)
            pass drop/VSS: 2.5104 % (at most 3), 17.6 mV at clkbuf_leaf_118_sched_clk (2.43, 83.16)
            pass cells_added: 5832 (at most 5832)
            pass nets_rerouted: 844 (at most 2916)
    figures: bench_port_gbps=281.63 synth_cells=99721 die_area_um2=30244
    cell_area_um2=18912 wire_length_um=1.3375e+06 power_mw=54.472 period_ns=0.909
    setup_slack_ns=0.031992 hold_slack_ns=0.003643
    SIGNOFF PASS bolan_sched-1g1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The whole run of release 2.1 passed the same 29 checks::

            pass drop/VDD: 2.9696 % (at most 3), 20.8 mV at spare_g252_invx1_2 (82.053, 65.61)
            pass drop/VSS: 2.6196 % (at most 3), 18.3 mV at _180868_ (37.314, 83.16)
            pass cells_added: 5814 (at most 5814)
            pass nets_rerouted: 1209 (at most 2907)
    figures: bench_port_gbps=307.32 synth_cells=1.004e+05 die_area_um2=30244
    cell_area_um2=19164 wire_length_um=1.3549e+06 power_mw=57.485 period_ns=0.833
    setup_slack_ns=0.035294 hold_slack_ns=0.002713
    SIGNOFF PASS bolan_sched-1g2: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Its drop on VDD is 0.03 points under the limit, at a spare inverter near the
middle of the die; release 2.0's was 2.65%.

Coverage of release 1.3's copy was 99.7% of lines and 98.7% of branches, the
lines not reached being the withdrawal of a readback access
(``bolan_csr.sv`` lines 150 and 151). The mutants check caught 29 of 30 and
19 of 20 in control logic; the survivors are numbers 2 and 105, the same
two as in every earlier release (testbench README, section Mutants that no
test can catch).

Against releases 1.2 and 2.0
----------------------------

Figures of the whole runs; releases 1.2 and 2.0 from their release builds
(commits 75ed8a1 and e9b49ed).

=================================  ============  ============  ============  ============
Figure                             Release 1.2   Release 1.3   Release 2.0   Release 2.1
=================================  ============  ============  ============  ============
``sched_clk`` period               0.909 ns      0.909 ns      0.833 ns      0.833 ns
Throughput per port (workload)     281.63 Gb/s   281.63 Gb/s   307.32 Gb/s   307.32 Gb/s
Setup, func, SS                    +31.5 ps      +32.0 ps      +19.9 ps      +35.3 ps
Hold, both modes, worst (FF)       +4.5 ps       +3.6 ps       +2.8 ps       +2.7 ps
Drop, VDD                          2.67%         2.54%         2.65%         2.97%
Drop, VSS                          2.60%         2.51%         2.56%         2.62%
Power at TT (workload)             54.77 mW      54.47 mW      57.54 mW      57.49 mW
Leakage                            4.41 mW       4.41 mW       4.52 mW       4.50 mW
Clock power                        6.11 mW       5.80 mW       6.24 mW       6.22 mW
SLVT share, logic cells            13.3%         14.4%         18.3%         18.4%
Synthesized cells                  100,403       99,721        100,615       100,399
Placed cells                       125,125       125,323       128,325       127,235
Cell area (um2)                    18,922        18,912        19,198        19,164
Wire length (um)                   1,330,633     1,337,470     1,351,243     1,354,896
Mean ``sched_clk`` arrival, SS     245.3 ps      252.3 ps      240.6 ps      238.4 ps
Mean ``sched_clk`` arrival, FF     153.8 ps      157.0 ps      149.3 ps      147.8 ps
Mean ``cfg_clk`` arrival, SS       61.4 ps       117.0 ps      61.6 ps       109.0 ps
Mean ``cfg_clk`` arrival, FF       37.0 ps       76.7 ps       37.4 ps       70.5 ps
=================================  ============  ============  ============  ============

The mean ``cfg_clk`` arrival grew by about 55 ps in both new layouts. The
``cfg_clk`` tree reaches the three new flops as well, and both trees were
built anew; the integration notes give the arrivals for the chip's clock
feed.

Merge paths
-----------

Setup slack at SS by the flow's extraction of each spared database (``make
grade11-triage`` and ``make grade-triage``, ``TRIAGE_STEM=9_spares``) into
the merge registers that a later metal-only change would join, against the
70 ps that such a change needs:

=========  ====  ================  ================
Registers  Ends  Release 1.3       Release 2.1
=========  ====  ================  ================
kept       32    +111.7, none      +75.8, none
                 below 70          below 70
used       32    +51.1, 1 below    +63.7, 2 below
issue      192   +75.0, none       +68.4, 3 below
grant      192   +76.4, none       +64.3, 3 below
=========  ====  ================  ================

Below 70 ps: in release 1.3 ``u_merge.used[1]`` (51.1 ps); in release 2.1
``u_merge.used[28]`` and ``used[8]`` (63.7, 66.7), ``u_merge.issue_output``
bits 128, 125 and 127 (68.4 to 69.3) and ``u_merge.ig_gnt_output`` bits 129,
132 and 156 (64.3 to 69.9). A metal-only change on those paths is a
base-layer fix. Release 2.0 had 23 such registers, release 2.1 has 8.

Spares
------

=====================================  ================  ================
Spare record                           Release 1.3       Release 2.1
=====================================  ================  ================
Groups placed of planned               324 of 324        323 of 323
Groups within 15 um of the flags       58 (bar 48)       73 (bar 48)
Cells beyond 3 um of their anchor      1,425, max        1,492, max
                                       23.5 um           34.7 um
Registers beyond 10 um of a group's    1,477 of 21,167,  1,529 of 21,167,
cell centre                            max 23.1 um       max 22.2 um
Nets routed again (sign-off)           844               1,209
=====================================  ================  ================

Every register lies within 9.31 um (1.3) and 9.43 um (2.1) of a lattice
point; the spread where fill is scarce is as in releases 1.2 and 2.0.

Views and fit
-------------

``make grade11-views``, ``make grade-views`` and their read-back (``make
grade11-views-check VIEWS_CONFIG=signoff/bolan_sched_1g1.toml``, and the same
for the grade with ``bolan_sched_1g2.toml``) on the working builds, whose DEFs
are the release build's, passed 47 of 47 each::

    release 1.3: slow mean clock arrival at the registers: cfg_clk 114.8 ps, sched_clk 254.1 ps
    release 1.3: fast mean clock arrival at the registers: cfg_clk 74.0 ps, sched_clk 157.0 ps
    release 2.1: slow mean clock arrival at the registers: cfg_clk 109.3 ps, sched_clk 243.0 ps
    release 2.1: fast mean clock arrival at the registers: cfg_clk 70.2 ps, sched_clk 149.5 ps

In the release build, ``signoff run signoff/bolan_sched_1g2_fit.toml --only
frozen`` compared release 2.1's spared DEF with release 1.3's::

    PASS  frozen       4 of 4 items passed, 222 s

and ``grade/lef_compare.py`` the two abstracts::

    lef_compare: pass, outline and 1043 pins equal in name, direction, use, layer and shape

DRC at further seeds
--------------------

``scripts/grade_drc.sh`` ran the drc check with seeds 1 to 10 on release
2.1's final GDS of the working build, two seeds side by side on 3 threads
each beside the release build (863 to 1,071 s a seed). Every seed passed (``PASS  drc  3 of 3 items
passed``). With the release build's whole run as seed 0, whose GDS comes from
the same DEF, the eleven draws took in 281 of the 320 windows, and 39 were
never drawn; ``runs/release_2_1_drc_windows.txt`` lists every window with the
seeds that drew it (written by ``spares/drc_windows.py --whole``).

Equivalence in CI
-----------------

CI now proves the timing ECO's netlist and the spared netlist of each grade
equal to its copy's RTL, through the synthesis netlist as before. On the
working build of release 1.3 each proof took 34 to 42 s on 4 threads::

    equiv: RTL to synthesis: verdict: EQUIVALENT (exit 0)
    equiv: synthesis to layout: verdict: EQUIVALENT (exit 0): ... instances dropped: 0 in the golden, 243894 in the candidate
    EQUIV PASS

In the CI dry run of ce06ba4 the four steps (timing ECO and spared netlists
of both grades) passed in 31 to 38 s each, and the dry run passed 38 of 38
steps in 2,285 s (run :doc:`ci_time`).

On a bad input, release 1.3's spared netlist against release 2.1's copy
(whose slot timer holds its reset state two cycles longer), the first job
ended ``NOT-EQUIVALENT (exit 1)`` after 354 s and the step failed.

Release run of release 1.3
--------------------------

``signoff run signoff/bolan_sched_1g1.toml --release -j 4`` on the release
build, after the CI dry run, took 3,402 s::

    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS bolan_sched-1g1: 30 passed; not applicable: antenna, rebuilt, levels, faults

Its figures equal those of the whole run.

What was not run
----------------

The release run of release 2.1 (``signoff run signoff/bolan_sched_1g2.toml
--release``) was not run: it would have ended after the time left for this
work. The DRC windows never drawn were not checked by the deck. The bench
checks a withdrawal at 14 phases a period and spaces its accesses, so a
stale acknowledge that arrived after a follower's planned perform but before
its real one would be seen only by the read data. The mend's crossing
argument (the echo falls with the acknowledge level) rests on reasoning and
on the bench; sign-off's crossings check judges the synchronizers' structure
only. The SRAMs are black boxes in DRC and LVS, and the power, the drop and
paths through them rest on their estimate and typical-only view.
