CI on a full disk, and its run time
===================================

The CI run of commit ad3e947 failed with exit code 1 after 1,063 s. Every step
from the route on failed, and the start-up and bound steps, which need no
layout, failed in under a second. The function and early checks, which had
started before, passed. Afterwards the disk had 4.7 GB free of about 130 GB,
because earlier clones and scratch builds of this project filled 115 GB of it.
The part of the CI output that was kept names the failed steps but not their
errors, so a full disk is the likely cause rather than one that was seen. The
scratch copies were deleted, which left 97 GB free.

CI now starts with a ``disk`` step that stops the run when ``build/`` has less
than 25 GB free (one run writes about 12 GB) and prints what it found. With
``CI_DISK_GB=100000`` the same test printed ``build/ has 96 GB free, 100000 GB
needed`` and exited 1.

Run time
--------

The dry run of commit 64ebb19 took 47 minutes beside the release run. Its
critical path was the flow with the GDS of the layout before the ECO, then
sign-off's routing check on 2 cores for 1,469 s. The changes, none of which
leaves a check out:

* ``make place`` writes the placed DEF, so the early check starts at once, and
  the placed timing report (18 s) runs beside the route.
* The ECO no longer waits for a GDS of the layout before it, which nothing
  reads. ``make eco-database`` writes the ECO's database, DEF, netlist and
  SPEF. The routing, placement, macro, grid and slack checks start then, while
  ``make eco`` streams the GDS.
* The routing check gets ``-j 4``. It checks its eight windows one after
  another, each on 4 threads, with ``-j 4`` as with ``-j 8``. Alone on the
  release build, with ``-j 8``, it took 1,151 s.

Dry run of commit 3808aab on a clean clone, with an empty home folder and the
locked limits beside it, alone on the machine::

    ci: place: passed in 218 s
    ci: route: passed in 601 s
    ci: gds: passed in 69 s
    ci: report: passed in 18 s, ended at 236 s
    ci: layout: passed in 688 s, ended at 1507 s
    ci: routing: passed in 880 s, ended at 1699 s
    ci: early: passed in 575 s, ended at 793 s
    ci: function: passed in 842 s, ended at 842 s
    ci: logs in build/ci, done in 1699 s
    17 passed, 0 failed

==================  ==============  ==============  ==============  ==============
Figure              64ebb19         3bb1f2a         3808aab         765fb04
==================  ==============  ==============  ==============  ==============
Other load          release run     routing check   none            none
                    throughout      run, first 4.5
                                    minutes
Place               281 s           255 s           218 s           221 s
Route               1,043 s (to     670 s (to the   601 s (to the   510 s (to the
                    both GDS)       ECO's           ECO's           ECO's
                                    database)       database)       database)
Routing check       1,469 s         1,049 s         880 s           1,033 s
Whole run           47 min          32.9 min        28.3 min        29.4 min
==================  ==============  ==============  ==============  ==============

The run of 3bb1f2a shared only its first 4.5 minutes with another run, yet
most of its steps took 10 to 20% longer than the same steps of 3808aab, and
that spread is not explained. The runs of 3808aab and 765fb04 (which changed
only documents) had the machine to themselves and met the aim of 30 minutes
with 1.7 and 0.6 minutes to spare. The critical path is now the place and
route steps and the routing check, which is more than half of the run, so the
aim holds only on a quiet machine.

The layout is unchanged: the routed DEF of 3808aab and of 765fb04 has the
same checksum as that of release 1.0, and the GDS of 3808aab is equal to the
release's record for record apart from its date stamps. The slack check read setup +31.8 ps and hold +4.4 ps, the
figures of the release build.

make signoff after the change
-----------------------------

Since the Makefile's stages changed, ``make signoff`` ran again on a clean
clone of commit c404201 with an empty home folder, alone on the machine. The
flow took 845 s and the whole sign-off run 5,855 s::

    SIGNOFF PASS bolan_sched: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    7 passed, 0 failed

Its routed DEF has release 1.0's checksum again, and its figures equal the
release's: setup +31.8 ps, hold +4.4 ps, static IR drop 2.67% on VDD
(18.7 mV), power 54.8 mW, 0 router violations, mutants 96.7%, lines 99.7% and
branches 98.7% covered. runs/signoff.csv was not rewritten.

Dry run of c423c09
------------------

The dry run of commit c423c09 (documents, scripts and the pending list changed
since c404201; RTL, constraints and flow unchanged) ran on a clean clone with an
empty home folder, alone on the machine of this checkout, and passed 17 of 17
steps in 861 s::

    ci: place: passed in 98 s
    ci: route: passed in 271 s
    ci: layout: passed in 381 s, ended at 750 s
    ci: routing: passed in 492 s, ended at 861 s
    ci: function: passed in 533 s, ended at 533 s
    ci: logs in build/ci, done in 861 s
    17 passed, 0 failed

The slack check read the figures of the release build (setup +31.8 ps, hold
+4.4 ps, cell area 18,461 um2). Each long step took about half the time that
it took in the runs above, on another machine, so the aim of 30 minutes was
met with 15 minutes to spare. The routing check is still the last step to end.

Release 1.1 dry runs
--------------------

With release 1.1, CI also runs the function checks on the patched copy, the
patched synthesis, the merge ECO, the own checks on the ECO's layout and
sign-off's routing, placement, frozen, slack, bench and goals checks on it.
Three dry runs were made from clean clones with an empty home folder and the
locked limits beside them:

* Commit c18feb8 failed. The ECO's scan step found no chain report, since it
  looked for one that only the sign-off target writes, and steps running side
  by side were killed for want of memory. The scan step now reads the flow's
  own chain report, and the ECO's two sign-off runs wait for release 1.0's.
* Commit 7969e28 passed 27 of 28 steps. The goals check failed for want of the
  bench's throughput figure, since the ECO's run left the bench out. The ECO's
  layout run now includes the bench.
* Commit 6c636c9, alone on the machine, passed 28 of 28 steps in 1,402 s
  (23.4 minutes). Times in seconds:

==================  ==========  ==========
Step                Took        Ended at
==================  ==========  ==========
place               137
route               351
early               307
function            597
eco_function        593
layout              349         841
routing             456         948
eco_layout          348         1,296
eco_routing         454         1,402
==================  ==========  ==========

The critical path is now the two routing checks, which run one after the
other so that the machine's memory holds them.

Commit 84ade3a (documents only since 6c636c9) ran on a clean clone with an
empty home folder on the machine of this checkout, which has 47 GB of memory
and no swap, alone on it. It passed 28 of 28 steps in 1,482 s (24.7 minutes):
place 112 s, route 351 s, the ECO 125 s, early 288 s, function 568 s,
eco_function 587 s, layout 408 s (ended at 874 s), routing 503 s (969 s),
eco_layout 428 s (1,397 s) and eco_routing 513 s (1,482 s). The memory in use,
sampled every 10 seconds, peaked at 35.9 GB. The ECO layout's slack check read
setup +31.7 ps and hold +4.4 ps, the release build's figures.

Commit 0129094 added the hand mutants of the two changed merge lines as a
step beside the ECO's two sign-off runs. Its dry run, on a clean clone with an
empty home folder, alone on the same machine, passed 29 of 29 steps in
1,596 s (26.6 minutes): place 129 s, route 432 s, the ECO 113 s, layout
ended at 978 s, routing at 1,067 s, eco_mutants took 361 s and ended at
1,428 s, eco_layout ended at 1,513 s and eco_routing at 1,596 s. The memory
was not sampled in this run.

Release 1.2 dry runs
--------------------

Release 1.2 adds to ``make ci`` the spare stage on release 1.1's database with
its record, the metal-only trial's two stages, the own checks on the spared
layout, sign-off's checks on the spared layout and the trial's frozen check:
36 steps. Each dry run ran on a clean clone with an empty home folder, alone on
this machine (47 GB, no swap), its memory in use sampled every 20 seconds.

* Commit f0ca8f8 passed 35 of 36 steps in 1,820 s. The spared layout's goals
  failed for want of the die-area figure, which sign-off's placement check
  measures and the step left out; frozen, bench and slack passed in it
  (setup +31.5 ps, hold +4.5 ps). Memory peaked at 35.2 GB. The step now
  includes the placement check. Times in seconds of that run: place 120,
  route 388, the ECO 123, the spare stage with its record 81, the trial's two
  stages 64; layout ended at 909, routing at 1,012, eco_mutants at 1,353,
  eco_layout at 1,426, eco_routing at 1,498, trial_frozen at 1,711 and
  spares_layout at 1,820.
* Commit 897d89d passed 36 of 36 steps in 2,179 s (36.3 minutes), against the
  aim of about 35. Memory peaked at 34.8 GB. Times in seconds: place 153,
  route 419, the ECO 134, the spare stage with its record 94, the trial's two
  stages 78; early ended at 520, function at 690, eco_function at 677, layout
  at 1,067, routing at 1,175, eco_mutants at 1,603, eco_layout at 1,697,
  eco_routing at 1,783, trial_frozen at 2,047 and spares_layout at 2,179. The
  spared layout's run read setup +31.5 ps, hold +4.5 ps, 5,346 cells added and
  879 nets routed again, and the trial's frozen check 822 nets routed again
  and no cell changed, the figures of the release build and the trial record.
  The release 1.2 steps add about 6 minutes to release 1.1's critical path,
  most of it the spared layout's sign-off run after release 1.1's.

Dry run with the 1.2 GHz grade
------------------------------

The dry run of commit 2b52b30 from a clean clone, with an empty home folder,
passed 49 of 49 steps in 2,039 s (34.0 minutes), with 35.6 GB of memory at its
peak by samples every 20 s. A first attempt stopped at its disk step (16 GB
free, 25 GB needed) until old clones were removed. Later commits change only
documents and records.

Dry run of releases 1.3 and 2.1
-------------------------------

With releases 1.3 and 2.1, CI runs both grades' flows in place of release
1.0's flow, release 1.1's ECO, release 1.2's spare stage and the metal-only
trial, and adds the equivalence of each grade's timing ECO netlist and spared
netlist with its copy's RTL and the model check: 38 steps. The dry run of
commit ce06ba4 on a clean clone, with an empty home folder and the locked
limits beside it, passed 38 of 38 steps in 2,285 s (38.1 minutes), with
33.3 GB of memory at its peak by samples every 10 s. It started while the
release build's last step (the abstracts, about 2 minutes) was still running.
Times in seconds: release 1.3's place 189, route 342, spares 89; release 2.1's
place 204, route 426, spares 87; the four equivalence steps 31 to 38 each;
grade11_routing ended at 1,278, grade11_layout at 1,485, eco_mutants at 1,889,
grade_routing at 2,066 and grade_layout at 2,285. The critical path is the two
flows one after the other, then release 2.1's sign-off layout run. Later
commits change only documents and records.

Dry run of releases 1.4 and 2.2
-------------------------------

The dry run of commit 3a81ee6 on a clean clone, with an empty home folder and
the locked limits beside it, passed 38 of 38 steps in 2,699 s (45 minutes),
with 34.7 GB of memory at its peak by samples every 10 s. Release 1.4's place
took 199 s, route 385 s and spares 120 s; release 2.2's place 208 s. The
sign-off function checks of both copies ended at 990 and 996 s, release 1.4's
routing run at 1,487 s and its layout run at 1,781 s. It ran alone on the
machine. Later commits change only documents.

Dry run of commit 3bbae41
-------------------------

The dry run of commit 3bbae41 on a clean clone, with an empty home folder and
no locked limits beside it (sign-off's ``lock`` check then has nothing to
compare), passed 38 of 38 steps in 3,793 s (63 minutes). For its first 26
minutes release 2.2's flow and spare stage ran beside it on 8 threads, so its
times are longer than the run of commit 3a81ee6 alone: release 1.4's place
took 329 s, route 822 s and spares 181 s; release 2.2's place 228 s, route
718 s and spares 176 s. The function checks of both copies ended at 1,207 and
1,209 s, release 1.4's layout run at 2,624 s and release 2.2's at 3,793 s.
Memory was not sampled in this run.
