CI run of the placed design
===========================

``bash .ci/run`` ran on a clean clone of commit 9bdd79e, with an empty home
folder, 15 cores and the shared lock beside the clone. It ended
``8 passed, 0 failed`` in about 20 minutes.

Steps
-----

=============  ========  ==================================================
Step           Time      Result
=============  ========  ==================================================
function       1,169 s   lock, design, bench and mutants pass (beside the
                         flow, on 4 cores)
flow           402 s     synthesis to detailed placement; WNS +22.8 ps at SS
early          676 s     early sign-off on the placed DEF passes
floorplan      16 s      every floorplan and scan item passes
equivalence    63 s      RTL to synthesis netlist, and synthesis netlist to
                         the placed netlist: both equivalent
scan           10 s      256 bits through each of the 16 chains
startup        2 s       no unknown control output after each reset
=============  ========  ==================================================

Sign-off excerpts
-----------------

Function checks::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 16 s
    PASS  bench        16 of 16 items passed, 231 s
    PASS  mutants      2 of 2 items passed, 831 s
    figures: bench_port_gbps=281.63 bench_mean_matching=32

The mutant draw leaves three survivors, which need better tests: a stuck
column-free term in one condition comparator of prepare, an inverted clock
into one live-weight clock gate, and the reset term of the merge's base clock
gate (the last shows only from a random or all-ones start).

Early check on the placed DEF::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  placement    2 of 2 items passed, 25 s
            note: only taps were judged, by the rows and by the 112113 of
            112113 cells that lie on one
    PASS  exceptions   3 of 3 items passed, 673 s
    PASS  constrained  19 of 19 items passed, 674 s
    PASS  sdc          21 of 21 items passed, 675 s
    figures: timed_endpoints=92427 exceptions=29 excepted_endpoints=309
    max_delays_ns=0.909

A first CI run on the commit before failed only the early step: the sign-off
configuration lacked the port drivers and loads, the scan ports' budgets and
the shift-mode budgets (``sdc``, 13 of 21 items). They were added, and the
run above passed.

Equivalence ran with ``scan_en`` and ``test_mode`` held at 0 and registers
compared free rather than paired, so scan mode is covered by the scan-shift
simulation alone, and glitches on clocks and resets were not looked for.
