Release 1.0
===========

Release 1.0 is the block built from commit fdde6cd with the wide outline and
the shaped power grid of the IR runs (:doc:`ir_wide_outline`,
:doc:`ir_shaped_grid`). This record holds the whole sign-off run that signs it
off, the release run, the hand-off views and the earlier whole run whose one
failure led to the last fix.

First whole run, commit b0310a9
-------------------------------

``RECORD=1 make signoff`` on a clean clone of b0310a9 rebuilt the block (the
same layout as run :doc:`ir_shaped_grid`, figure for figure) and started the
whole sign-off run. One check failed::

    FAIL  crossings    6 of 7 items passed
            fail reset/sched_rst_n: cfg_rst_n to u_cfg_reset.stage1: stage 1
            of 2 (u_cfg_reset.stage1) must feed one flip-flop of its own clock
            and nothing else, and feeds scan_lockup_5_1, u_cfg_reset.stage2

On the wide outline the scan stitching had put the ``cfg_clk`` reset
synchronizer's first stage last among the ``cfg_clk`` flops, so its output
also fed the lockup latch that leads back to ``sched_clk``. The stitch now
finds the flop that each synchronizer's first stage drives and puts it right
behind that stage (commit fdde6cd); five synchronizers were reordered, and the
chains kept their lengths and their two lockup latches. Of the checks that
the first run finished, all others passed (lock, design, size, placement,
structure, lvs, grid, equiv, macros, bench, electrical, parasitics, slack,
corners, coverage, power, ir, rtl, routing, drc, gatesim, constrained, clocks,
exceptions, sdc); it was stopped during the mutants to free the machine.

Release build, commit fdde6cd
-----------------------------

``RECORD=1 make signoff`` on a clean clone of fdde6cd, with an empty
``build/`` and an empty home folder, beside the release run below and a CI dry
run. The flow took 1,181 s, the whole sign-off run 6,169 s on 4 cores, and
the project's own checks under two minutes. Its stage table (slacks in ps,
functional mode)::

             stage  setup WNS ss  hold WNS ss  hold WNS ff  cells   util %  overflow  DRC
             place          29.5            -       -138.1  118482       -         -    -
               cts          14.9         10.0          1.1  119671    72.4         -    -
      global route           8.6         10.5         -8.8  119671    72.4     5 / 5    -
    detailed route           8.6         10.4         -8.8  119671    72.4         -    0
             final          12.2          7.5          0.9  119671    72.4         -    -
               eco          12.2         12.9          6.2  119698    72.4         -    0

Sign-off, with every check of both modes::

    PASS  lock, size, design, placement, structure, grid, crossings (7 of 7),
          lvs, macros, electrical, parasitics, slack (36 of 36), corners,
          coverage, equiv, power, bench, ir, rtl, routing, exceptions,
          constrained, clocks, sdc, gatesim (24 of 24), drc, mutants, goals
            pass drop/VDD: 2.6651 % (at most 3), 18.7 mV at
            clkbuf_leaf_0_sched_clk (103.788, 78.57)
            pass drop/VSS: 2.6029 % (at most 3), 18.2 mV
            pass 96.667 % (at least 85), 29 of 30 caught (1 others proved
            equivalent)
            pass 95 % (at least 70), 19 of 20 caught (0 others proved
            equivalent, 1 set aside)
    figures: die_area_um2=30244 core_area_um2=28753 cell_area_um2=18461
    power_mw=54.768 setup_slack_ns=0.031778 hold_slack_ns=0.004401
    SIGNOFF PASS bolan_sched: 28 passed; not applicable: frozen, antenna,
    rebuilt, levels, faults, record

The project's own checks then passed: the floorplan and grid targets on the
routed DEF (M7 straps 29.0%, M6 23.8%, SLVT 13.9% of logic cells, 16 chains
of 1,322 to 1,323), no shape above M7 in the GDS, the condition-bit bound (22
cycles), start-up from X and the scan shift (256 bits through each chain).
The target ended ``7 passed, 0 failed``. The README's figures are this run's;
they were compared with it item by item when it was written.

The two mutant survivors (numbers 2 and 105) are the two that the bench README
argues equivalent. The DRC deck ran on 65 of the die's 324 windows, as
sign-off draws them, with 78,474 markers in the rules that stock blocks break
too and none in any other.

Release run
-----------

``signoff run signoff/bolan_sched.toml --release -j 3`` on the same build,
started once the flow had finished and run beside the whole sign-off run
above, took 132 minutes::

    PASS  lock, size, placement, design, structure, grid, crossings, lvs,
          equiv, electrical, parasitics, slack, corners, macros, power, ir,
          bench, routing, rtl, coverage, gatesim, drc, mutants, constrained,
          exceptions, clocks, sdc, goals
    PASS  record       17 of 17 items passed
    SIGNOFF PASS bolan_sched: 29 passed; not applicable: frozen, antenna,
    rebuilt, levels, faults

The record check compares the run's figures with ``runs/signoff.csv`` as the
first run wrote it. Release 1.0 is signed off with nothing open.

CI dry run
----------

``bash .ci/run`` on a clean clone of commit 64ebb19 (the release's flow and
checks, with the views' make rules), with an empty home folder and the locked
limits beside it, while the release run shared the machine::

    ci: place: passed in 281 s
    ci: route: passed in 1043 s
    ci: layout: passed in 818 s
    ci: routing: passed in 1469 s
    ci: early: passed in 2512 s
    ci: function: passed in 2793 s
    14 passed, 0 failed

It took 47 minutes. The routing check, now a run of its own beside the
placement, macro, grid and slack checks and the project's own checks, is the
longest step after the flow; with a shared machine each step took longer than
it would alone, so the aim of 30 minutes is not shown to be met. The CI
changes after the release brought the dry run to 28.3 minutes on a quiet
machine with the same routed layout (:doc:`ci_time`).

Views
-----

``make views`` wrote the ten views of the release build into ``build/views/``
in 102 s, and ``make views-check`` read them back in 285 s (4 cores, beside
the other runs)::

    views_check: pass LEF supply pins at the strap ends: VDD 41 straps, VSS 41
    straps on M7, each with a pin at both ends
    views_check: pass func constraints and slow parasitics: read clean, every
    loaded net annotated, flat worst setup slack +12.4 ps, hold +12.8 ps
    views_check: pass slow ig_* outputs on sched_clk: 224 ports, budget 410,
    worst clock to output 340.3 at ig_gnt_output[10], slack +128.7; from the
    clock pin 588.2, slack -119.2 at ig_gnt_output[10]
    views_check: 47 passed, 0 failed in 285 s

Every port meets its budget counted from the mean clock arrival, as the
specification counts it. Counted from the clock pin, the grant outputs miss by
119 ps at SS, because the models' arcs include the block's clock tree: the top
must bring the clock early by the block's insertion delay, as the integration
notes say (section Views). Run :doc:`views` describes the checks.

Not run or not checked
----------------------

* The SRAMs have no layout, no characterized timing and an estimated power;
  DRC and LVS see their LEF pins only.
* The DRC deck covers the windows that sign-off draws, not the whole die.
* The runs above shared the machine, so their times are longer than a run
  alone would take.
