Two arrays: trial synthesis and area recovery
=============================================

Release 1.0 has one wavefront array. The requirements accept 2 to 6 and allow
fewer only when trial synthesis exceeds what sign-off fits in one level on this
machine, about 110,000 synthesized cells. This run synthesized the RTL of
release 1.0 (commit 5bab2b9, unchanged up to 4b6c173) at ``N_ARRAYS = 2`` with
nothing else changed, and then tried three changes to recover area.

Synthesis ran as in the flow: SS Liberty with LVT, RVT and SLVT cells, registers
kept as written, eight threads. ``scripts/unit_cells.py`` gives each register,
clock gate and SRAM to the unit that its name gives, and every other cell to the
unit of the registers that it feeds. Totals include the 32 SRAMs, which
sign-off's synthesized-cell figure leaves out (99,262 for release 1.0 is 99,294
less 32).

Trial synthesis
---------------

==============================  ==============  ==============  ==============  ==============
Unit                            Cells, N = 1    Area um2        Cells, N = 2    Area um2
==============================  ==============  ==============  ==============  ==============
Wavefront arrays                8,189           996.5           16,834          2,051.8
Ingress units (32)              35,997          7,001.2         35,594          6,959.2
Merge                           11,825          1,458.7         23,260          2,833.2
Prepare                         23,607          4,174.1         23,719          4,172.0
Diagonal sums                   8,419           1,160.6         8,409           1,211.2
Live weights                    7,714           1,906.5         7,699           1,907.3
Register file and port          3,138           504.7           3,376           521.7
Top, slot timer, synchronizers  405             38.9            405             38.8
Total                           99,294          17,241.1        119,296         19,695.1
Registers                       21,164                          22,088
==============================  ==============  ==============  ==============  ==============

The second array adds 8,645 cells and the merge 11,435. In the merge, the
weight sums of the two matchings are new (5,063 cells), and each array has its
own edge decode, kept flags, used outputs and owners (owners and their decode
grow by 2,727, edge checks by 920, kept flags by 656). The grant, select and
fill registers grow by about 1,700, because every one of them now reads the
chosen array through a selection. The diagonal sums stay the same size: the
ranking of two leading waves takes the place of the single maximum.

The largest groups of cells by the register that they feed, at ``N = 2``:

====================================================  ======
Register group                                        Cells
====================================================  ======
Weight bus of the ingress units (quantizer)           14,178
Condition bits staged for rows 0 to 21                11,661
Diagonal chunk sums                                   5,964
Merge owners                                          5,585
SRAM read words of the ingress units                  5,559
Best-effort counts of the ingress units               5,162
Merge weight sums                                     5,063
Guaranteed counts of the ingress units                4,118
Live weights                                          4,096
====================================================  ======

Recovery attempts
-----------------

Each attempt is a patch in ``runs/area_recovery/``, applied on top of the one
before. Each was run on the bench at ``N = 2``, with vectors that the model
writes at that count, and each passed 12 of 12 runs, as did the release RTL at
``N = 2``. In those runs another array than the first is issued in 361 slots,
and the two matchings differ with equal weights in 156 (``scripts/choice_stats.py
--arrays 2``), so the bench sees the choice and its tie rule.

1. **The chosen view loaded at the choice.** The merge loaded each array's kept
   flags, used outputs and owners at the end of cycle 5 and the index of the
   heaviest array at the end of cycle 6, and every consumer from cycle 7 on read
   the chosen array through that index. The attempt loads the chosen array's
   view into registers at the end of cycle 6, so that the fill, the issue check
   and the grants read registers as at one array. It applies to two arrays or
   more only.
2. **The issue check by the chosen output.** The issue check found whether the
   output of each base edge was blocked by a decode of each array's result, and
   those of the two fills separately. The attempt looks the blocked flag up once,
   by the output of the chosen matching. It applies at every array count, so it
   was also run at ``N = 1`` (bench 12 of 12).
3. **The weight sums by lookup.** Each row's weight in the sums was the OR of its
   32 weights gated by the decoded kept edge. The attempt looks the weight up
   by the row's result output and gates it by the row's kept flag.

==============================  ===========  ===========  ===========  ===========
Unit (cells at N = 2)           Release RTL  Attempt 1    Attempts     Attempts
                                                          1 and 2      1 to 3
==============================  ===========  ===========  ===========  ===========
Wavefront arrays                16,834       17,456       17,615       17,582
Ingress units (32)              35,594       35,590       35,369       35,643
Merge                           23,260       22,411       21,658       22,257
Prepare                         23,719       23,690       23,355       23,162
Diagonal sums                   8,409        8,277        8,378        8,439
Live weights                    7,699        7,713        7,713        7,696
Register file and port          3,376        3,270        3,104        2,903
Top, slot timer, synchronizers  405          406          405          410
Total                           119,296      118,813      117,597      118,092
Registers                       22,088       22,472       22,470       22,470
Area um2                        19,695.1     19,779.7     19,630.5     19,699.7
==============================  ===========  ===========  ===========  ===========

Attempt 1 took 849 cells out of the merge and added 384 registers. Attempt 2
took another 753 out of the merge. Attempt 3 added 599 to the merge and is not
kept. At ``N = 1`` attempt 2 gave 100,179 cells against 99,294: the merge grew
by 18 and the arrays by 560, with their RTL unchanged.

None of the attempts was placed. In synthesis's timing estimate the worst path
had -102.8 ps of slack for the release RTL at ``N = 2``, -243.6 ps after
attempt 1 (a path into the weight sums of cycle 5, whose RTL the attempt did not
change) and -93.5 ps after attempts 1 and 2, where the new chosen-view
registers had -73.6 ps at worst.

Synthesis restructures the whole flat netlist on every run, so units whose RTL
did not change moved between these runs too, by up to 781 cells (the arrays,
16,834 to 17,615). A change smaller than that cannot be told from this
variation by one run.

What holds the figure
---------------------

The best result is 117,597 cells (117,565 without the SRAMs), 6.9% above
110,000. The gap of about 7,600 cells is the second array itself and its share
of the merge: its own edge decode, kept flags and weight sums, which the choice
needs for both arrays in cycle 5. Two larger changes were read and not tried,
because each changes when an update is seen at one array as well:

* The quantizer (14,178 cells, 14 compares in each ingress unit). An update's
  compares run in the odd cycle after its count stage, and the comparators are
  idle in even cycles. The count is held in no even cycle before the weight bus
  loads: the cycle before is the count stage, whose path from the operation
  flags to the new count has 0.6 ps of slack in synthesis's estimate, and the
  cycle after is the one in which the live weights load. Compares shared over
  two cycles would load the weight bus a cycle later and, because live weights
  load only at the ends of even cycles, show every update two cycles later.
  The update-to-condition-bit bound would reach 24 cycles, and the matchings
  at one array would change. Half of the compares is about 7,000 cells, an
  estimate from the table above.
* The condition-bit comparators in four groups of eight rows in place of three
  of eleven. The first group would run in cycle 12, before the carried column
  weights load, and would see the weights of cycle 12, so an update that lands
  at the end of cycle 12 would wait a slot longer for rows 0 to 7.

Three attempts did not reach 110,000 cells. Release 1.0 at ``N_ARRAYS = 1``
stands under the requirements' rule, and the RTL of main stays that of
release 1.0. Nothing of the derivative after the area recovery was built: the
merge change for backpressured outputs, the new bench cases, the outline, the
layout and the sign-off at two arrays.

Rebuilding the figures
----------------------

From the repository root, each line in a copy of the committed tree under
``build/trial/``, about a minute each::

    scripts/trial_synth.sh n1_base 1
    scripts/trial_synth.sh n2_base 2
    scripts/trial_synth.sh n2_a1 2 runs/area_recovery/attempt1_view_at_choice.patch
    scripts/trial_synth.sh n2_a2 2 runs/area_recovery/attempt1_view_at_choice.patch \
        runs/area_recovery/attempt2_issue_check_lookup.patch
    scripts/trial_synth.sh n2_a3 2 runs/area_recovery/attempt1_view_at_choice.patch \
        runs/area_recovery/attempt2_issue_check_lookup.patch \
        runs/area_recovery/attempt3_sums_by_lookup.patch
    scripts/trial_synth.sh n1_a2 1 runs/area_recovery/attempt1_view_at_choice.patch \
        runs/area_recovery/attempt2_issue_check_lookup.patch

``TRIAL_BENCH=1`` runs the bench on the copy first. ``TRIAL_DETAIL=40`` lists
the register groups. The figures above come from these commands on commit
cc86d26, with the synthesis version that ``tools/README.rst`` gives.
