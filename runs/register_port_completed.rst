Register port mend completed
============================

Releases 1.4 (1.1 GHz) and 2.2 (1.2 GHz) carry the whole register port mend
(specification, section Register port mend) and are laid out anew from their
copies. This record holds the bench before and after the change, the working
builds, the release build of commit 9d7595a (``RECORD=1 make signoff`` on a
clean clone with an empty ``build/``) and the checks run beside it.

The faults at the pins
----------------------

The bench's ``cfg_reset`` run now ends with 24 more withdrawal groups: ten
hold a ``THRESH5`` write high at one ``cfg_clk`` edge only, in cycle 12, so
that it is copied in cycle 14 and performed at the end of cycle 15, and
fourteen lower it 0 to 6 edges after its capture, up to just after the second
edge after its acknowledge level rises. A read of ``THRESH5`` or a write of
``THRESH6`` follows at once, and both are read back (testbench README). On
the copies of releases 1.3 and 2.1, built from the patches of commit ce06ba4,
``cfg_reset`` failed and the other eleven runs passed:

==========================  =============================================
Copy, period                ``cfg_reset``
==========================  =============================================
Release 1.3, 0.909 ns       8 errors shown; the early acknowledge check
                            failed 22 times, and 3 writes were lost
Release 2.1, 0.833 ns       9 errors shown; 23 early acknowledges, one
                            ``csr_ack`` high before the request, 4 writes
                            lost
==========================  =============================================

From ``tb/run_bench.sh`` on release 1.3's copy::

    ERROR access 130 ( read 05): csr_ack at 7927.8 ns, before its own perform (cycle 8723) allows, after the withdrawal of access 128
    ERROR access 205 ( read 06): csr_rdata expected 00004411 got 00006611
    bench: check 13 failed 22 times, the first 5 shown

The first is the one-edge case: the read took the abandoned write's
acknowledge. The second is a write of ``THRESH6`` that followed an access
lowered just after the second edge. It was acknowledged and never performed,
so the read-back found the old value.

With the changed ``port/register_port.patch`` both copies passed all twelve
runs (release 1.4's at 0.909 ns, release 2.2's at 0.833 ns), ``cfg_reset`` in
2.0 and 2.7 s. The selftest passed 39 of 39, the two new seeded faults and the
two new vector edits among them. ``port/model_check.py`` passed on both
copies' models and failed on the previous model with two of eight checks
(no refusal of a copy 6 cycles after a withdrawal, no let-go figure).

A unit testbench of ``bolan_csr`` and ``bolan_csr_port`` alone, run while the
change was written and not kept, showed the same: both timings failed on the
old port (16 of 16 pairs in the second timing) and passed on the new one at
0.909 and 0.833 ns.

Working builds
--------------

Both grades were built from the changed copies in the working tree (flow 8.2
and 6.4 minutes on 8 threads). Release 2.2's spare plan then failed::

    register reach to the nearest point: max 11.56 um, 12 registers beyond 10.0 um
    result: 12 registers lie beyond 10.0 um of every point

Eleven of them lie at the core's south edge (x 125.2 to 126.7 um, y 2.3 to
3.9 um) and one at the north edge. The base point at (125.9, 6.8) that would
serve them had been left out because a dense fringe point lay 5.4 um away, on
the far side of its cell, and the dense point at the edge itself lay outside
the fringe. A base point is now left out only where the dense points cover
the rows of its whole cell within the dense lattice's own worst distance
(design review, item P7). The plans then passed:

==============================  ===========  ===========  ===========
Spare plan                      Release 2.2  Release 2.2  Release 1.4
                                old rule     new rule     new rule
==============================  ===========  ===========  ===========
Groups                          335          347          348
Cells                           6,030        6,246        6,264
Worst register reach            11.56 um     8.47 um      8.41 um
==============================  ===========  ===========  ===========

On release 1.3's layout the new rule gives 343 groups (324 before) and a worst
reach of 8.59 um (9.31 before).

Sign-off's whole run on release 2.2's working build (``signoff run
signoff/bolan_sched_1g2.toml -j 4``, 3,512 s) passed 29 checks and failed
only ``record``, since the committed row of ``runs/signoff.csv`` was release
2.1's and the wire length had grown by 2.5%::

    fail wire_length_um: 1.3885e+06, recorded as 1.3549e+06 (within 2.71e+04)

Its mutation check left one mutant of the port alive beside the two known
ones::

    note: survivor 106 (control): ../../build/grade/src/rtl/bolan_csr_port.sv:88: 'ack_sync && request_level && csr_req' stuck at 1 in 'ack_sync && request_level && csr_req && !csr_ack', in the logic of u_csr_port.ack_rise

With it the clear of ``CFG_STATUS`` is taken while a clearing write waits at
the port with ``csr_ack`` low, not on the edge that raises ``csr_ack``. The
``sched_reset`` run now ends with abandoned clears, which must leave
SCHED_RESET set, and a clearing write left on the idle pins (commit 7b5dea2).
On a copy of release 1.4 with the mutant the run fails three times::

    ERROR access 62 ( read 1f): CFG_STATUS 00000000, expected 00000001, cleared without a csr_ack after the withdrawal of access 60 (write 1f)

Sign-off's ``bench``, ``coverage`` and ``mutants`` checks with that bench on
release 1.4's build (``--only bench,coverage,mutants``, the same draw) caught
29 of 30 and 19 of 20 mutants, the two survivors being the known ones, where
the release build's own run, with the bench of commit 9d7595a, caught 29 and
18. Release 2.2's function checks ran with the new bench in its release run
(section Release run) and caught 29 of 30 and 19 of 20.

Release build
-------------

``RECORD=1 make signoff`` on the clean clone of 9d7595a:

============================  ==========  =====================================
Step                          Time        Result
============================  ==========  =====================================
Release 1.4 flow to the ECO   542 s       passed
Release 1.4 spare stage       93 s        passed, 348 of 348 groups placed
Release 2.2 flow to the ECO   589 s       passed
Release 2.2 spare stage       91 s        passed, 347 of 347 groups placed
Whole run of release 1.4      3,324 s     SIGNOFF PASS, 29 passed
Whole run of release 2.2      3,211 s     SIGNOFF PASS, 29 passed
Own checks, release 1.4       63 s        targets, layers, bound (22 cycles),
                                          start-up, scan, equivalence passed
Own checks, release 2.2       61 s        the same, passed
Reset-state sweep, 2.2        4 s         passed, 200 of 200 offsets
Model check                   0 s         passed on both copies
Fit of 2.2 into 1.4's place   179 s       frozen 4 of 4
Abstracts                     62 s        outline and 1,043 pins equal
============================  ==========  =====================================

The target ended ``22 passed, 0 failed`` after 137 minutes, beside other
runs. The DEFs of both grades (``7_eco.def``, ``9_spares.def``) came out
byte-identical to those of the working builds, and the GDS files differ only
in their date stamps.

Flow figures of the release build (``stages.rpt``, slack in ps):

=====================  ================  ================
Stage                  Release 1.4       Release 2.2
=====================  ================  ================
Placed, setup at SS    +42.3             +16.1
Clock tree, setup      +12.3             +12.8
Detailed route, setup  +4.0              -3.0
Timing ECO, setup SS   +6.8              +10.0
Timing ECO, hold FF    +4.8              +6.0
Overflow at global     0                 2 single-track
route                                    edges
Router violations      0                 0
Cells after the ECO    119,884           122,035
=====================  ================  ================

Sign-off's figures (``runs/signoff.csv``, renewed by this build):

==============================  ====================  ====================
Figure                          Release 1.4           Release 2.2
==============================  ====================  ====================
Setup slack, worst              +37.3 ps              +25.2 ps
Hold slack, worst               +1.7 ps (FF, input    +3.2 ps (FF)
                                ``ig_upd_output``)
Drop, VDD and VSS               2.75%, 2.51%          2.80%, 2.65%
Power                           54.72 mW              58.01 mW
Synthesized cells               99,423                100,320
Cell area                       18,999 um2            19,236 um2
Spare cells added               6,264 (goal 6,264)    6,246 (goal 6,246)
Nets routed again               1,156 (goal 3,132)    1,295 (goal 3,123)
Mutants, all and control        29 of 30, 18 of 20    29 of 30, 18 of 20
Bench throughput                281.63 Gb/s           307.32 Gb/s
==============================  ====================  ====================

Excerpts of the two whole runs::

    bolan_sched-1g1:
      pass drop/VDD: 2.7547 % (at most 3), 19.3 mV at clkbuf_leaf_108_sched_clk (82.296, 68.85)
      pass hold/func/FF: 0.001724 ns (at least 0), ig_upd_output[67] to g_ingress[13].u_ingress.pin_output[2]$_DFF_P_/D
      pass cells_added: 6264 (at most 6264)
      pass nets_rerouted: 1156 (at most 3132)
      SIGNOFF PASS bolan_sched-1g1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    bolan_sched-1g2:
      pass drop/VDD: 2.8014 % (at most 3), 19.6 mV at clkbuf_7_1__f_sched_clk (81.378, 68.85)
      pass setup/func/SS: 0.025238 ns (at least 0), u_csr.g_threshold[11].threshold[5]$_DFF_P_/QN to g_ingress[14].u_ingress.wb_weight[1]$_DFF_P_/D
      pass cells_added: 6246 (at most 6246)
      pass nets_rerouted: 1295 (at most 3123)
      SIGNOFF PASS bolan_sched-1g2: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Scan: 16 chains of 1,323 flops in each grade, 256 of 256 bits right in
every chain. SLVT share: 14.5% of logic cells (17.0% with fill and taps) in
release 1.4, 20.3% (23.5%) in release 2.2. Equivalence of the timing ECO's
and the spared netlists with each copy's RTL: EQUIV PASS.

DRC at further seeds
--------------------

``scripts/grade_drc.sh`` ran the drc check with seeds 1 to 10 on release
2.2's spared GDS of the working build, which matches the release build's but
for the date stamps, in two streams of five seeds on 3 threads each beside
the release build (858 to 1,001 s a seed). Every seed passed (``PASS  drc  3
of 3 items passed``). With the working build's whole run as seed 0, 278 of
the die's 320 windows were drawn by some seed and 42 by none
(``spares/drc_windows.py --whole``).

Merge paths
-----------

Setup slack at SS by the flow's extraction of each spared database (``make
grade11-triage`` and ``make grade-triage``, ``TRIAGE_STEM=9_spares``, on the
working builds) into the merge registers that a later metal-only change would
join, against the 70 ps that such a change needs:

=========  ====  ================  ================
Registers  Ends  Release 1.4       Release 2.2
=========  ====  ================  ================
kept       32    +113.0, none      +88.5, none
                 below 70          below 70
used       32    +118.3, none      +65.5, 1 below
issue      192   +66.8, 1 below    +63.4, 2 below
grant      192   +42.6, 2 below    +55.8, 19 below
=========  ====  ================  ================

Below 70 ps: in release 1.4 ``u_merge.issue_valid[0]`` (66.8 ps) and
``u_merge.ig_gnt_valid[0]`` and ``[7]`` (42.6, 61.2); in release 2.2
``u_merge.used[27]`` (65.5), ``u_merge.issue_output`` bits 138 and 139
(63.4, 67.7) and 19 bits of ``u_merge.ig_gnt_output`` (55.8 to 69.5). A
metal-only change on those paths is a base-layer fix. Releases 1.3 and 2.1
had 1 and 8 such registers; the new layouts have 3 and 22.

Views and clock arrivals
------------------------

``make grade11-views-check VIEWS_CONFIG=signoff/bolan_sched_1g1.toml`` and
``make grade-views-check VIEWS_CONFIG=signoff/bolan_sched_1g2.toml`` on the
release build read every view back (47 passed, 0 failed in 628 and 672 s)::

    release 1.4: slow mean clock arrival at the registers: cfg_clk 96.7 ps, sched_clk 234.3 ps
    release 1.4: fast mean clock arrival at the registers: cfg_clk 60.3 ps, sched_clk 146.3 ps
    release 2.2: slow mean clock arrival at the registers: cfg_clk 115.8 ps, sched_clk 238.5 ps
    release 2.2: fast mean clock arrival at the registers: cfg_clk 76.4 ps, sched_clk 150.0 ps

Both trees were built anew, so the arrivals moved against releases 1.3 and
2.1, by up to 19.8 ps. The integration notes give the chip's feed.

Release run
-----------

The release run of release 1.4, ``signoff run signoff/bolan_sched_1g1.toml
--release -j 4`` on the release build after it, took about 3,570 s::

    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS bolan_sched-1g1: 30 passed; not applicable: antenna, rebuilt, levels, faults

The release run of release 2.2 ran on a build of commit 3bbae41, whose
layout files are those of 9d7595a and whose bench holds the abandoned
``CFG_STATUS`` clears of commit 7b5dea2. On a clean clone with an empty
``build/`` and the locked limits beside it, ``make grade-source grade-eco
grade-stages`` (23.0 minutes, beside CI's dry run) and ``make grade-spare-plan
grade-spare-layout grade-spare-gds grade-spare-record`` (3.5 minutes) built
release 2.2's spared layout. Its ``7_eco.def`` and ``9_spares.def`` are
byte-identical to those of CI's dry run of the same commit, and its flow
figures (``stages.rpt``) are those of the release build above. Then
``signoff run signoff/bolan_sched_1g2.toml --release -j 4`` took 5,573 s
alone on the machine::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  bench        16 of 16 items passed, 2109 s
    PASS  mutants      2 of 2 items passed, 5560 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS bolan_sched-1g2: 30 passed; not applicable: antenna, rebuilt, levels, faults

Every recorded figure equals release 2.2's row of ``runs/signoff.csv`` (setup
+25.2 ps, hold +3.2 ps, 58.007 mW, wire length 1.3885e+06 um). The function
checks with the new bench: 12 of 12 bench runs, lines 99.7% and branches
98.7%, mutants 29 of 30 and 19 of 20 control, the survivors being mutant 2
(a column limit of ``bolan_prepare``) and control mutant 105 (the clock
gate's reset term).

Not run or not checked
----------------------

* Release 1.4's function checks with the bench of commit 7b5dea2 ran with
  ``--only bench,coverage,mutants``, not in a whole or release run.
* The bench's new groups reach the one-edge timing only at the phases that
  the clocks give; a run fails if it reaches none, but the phases between are
  not swept.
* The unit testbench used while the change was written is not kept.
