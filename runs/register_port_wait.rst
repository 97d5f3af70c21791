Register port wait
==================

Releases 1.5 (1.1 GHz) and 2.3 (1.2 GHz) carry the register port mend in its
present form (specification, section Register port mend) and are laid out
anew from their copies. This record holds the bench before and after the
change, the builds, the whole and release sign-off runs and the checks run
beside them.

The fault at the pins
---------------------

Releases 1.4 and 2.2 passed a new request on once the echo of the last one
had been seen high and then low, or once a scheduler reset had been seen. From
inside a ``sched_rst_n`` pulse on, a master that raises ``csr_req`` at every
other ``cfg_clk`` edge and lowers it at the next gets each request's wait
ended by the reset or by the echo of the request before. Once one of them, R,
is performed, a request held from the edge after R's fall is passed on while
R's acknowledge level is crossing, and takes it.

The bench's ``sched_reset`` run now ends with eight groups of this input, four
with a held read of ``THRESH5`` and four with a held write, each reset for 18
cycles at its own phase and each checked by a read-back (testbench README,
section Withdrawn requests and status clears). On the copies of releases 1.4
and 2.2, built from the patches of commit 937c320, ``sched_reset`` failed and
the other eleven runs passed:

====================  ===============================================
Copy, period          ``sched_rst_n`` groups
====================  ===============================================
Release 1.4, 0.909    6 of 8 groups failed, 14 errors
Release 2.2, 0.833    7 of 8 groups failed, 13 errors
====================  ===============================================

From ``tb/run_bench.sh --only test=sched_reset`` on release 1.4's copy::

    ERROR access 74 ( read 05): csr_ack at 6972.8 ns with csr_rdata 00000000, before its own perform (cycle 7673) allows, after requests toggled through a sched_rst_n reset
    ERROR access 75 ( read 05): csr_rdata expected 00000000 got 0001020e, the value of the read held after requests toggled through a sched_rst_n reset

and on release 2.2's::

    ERROR access 77 (write 05): csr_ack at 6807.8 ns with csr_rdata 00000000, before its own perform (cycle 8174) allows, ...

The read took the abandoned write's acknowledge with 0, and its read-back
found the write's value. The held write was acknowledged before its own
perform.

The change
----------

The port now passes a new request on only once its request flop has been low
at three ``cfg_clk`` edges, and while ``csr_ack`` and both returned levels
are low. The flop that marked an echo as owed is gone, and two flops keep the
request flop's last two values. A first version held those two flops high in
a ``cfg_clk`` reset, so that the port waited three edges after it too. The
``cfg_reset`` run then failed on release 2.3's copy at 0.833 ns, with a
write after the reset acknowledged too late for the next access::

    ERROR access 5 ( read 05): cannot reach its copy cycle 557, previous access too slow

A ``cfg_clk`` reset clears the returned levels and lowers the request flop,
and the scheduler side lets go before the next edge, so the two flops now
reset low and the port takes a request at once after such a reset.

With ``port/register_port.patch`` of commit 995c881 both copies passed all
twelve runs (release 1.5's at 0.909 ns in 21.0 s, release 2.3's at 0.833 ns in
19.5 s, ``sched_reset`` in 2.9 and 2.4 s), and every held access was
acknowledged after its own perform. The selftest (``tb/run_bench.sh
--selftest``) passed 44 of 44, the two new seeded faults and the new vector
edit among them. ``port/model_check.py`` passed on both copies' models. With
the previous figure of 13 cycles in the model it failed two checks (the
figure, and the refusal of a copy 15 cycles after a withdrawal) and then
stopped on the model's error, with exit 1.

Builds
------

Both grades were built from the changed copies in the working tree, side by
side on 8 threads each (``make grade11-source grade11-eco grade11-stages``
and the spare plan, layout, GDS and record, 1,179 s in all, and the same for
the 1.2 GHz grade, 1,136 s). The DEFs are those that the sign-off runs below
read. Flow figures (``stages.rpt``, slack in ps):

=====================  ================  ================
Stage                  Release 1.5       Release 2.3
=====================  ================  ================
Placed, setup at SS    +36.2             +20.6
Clock tree, setup      +6.2              +0.3
Detailed route, setup  -9.0              -31.0
Timing ECO, setup SS   +6.1              +3.1
Timing ECO, hold FF    +6.0              +5.9
Overflow at global     0                 2 single-track
route                                    edges
Router violations      0                 0
Cells after the ECO    120,101           121,678
=====================  ================  ================

The spare plans, from each ``7_eco.def``:

==============================  ===========  ===========
Spare plan                      Release 1.5  Release 2.3
==============================  ===========  ===========
Groups                          332          329
Cells                           5,976        5,922
Worst register reach            8.47 um      8.80 um
Groups within 15 um of flags    67           65
Registers beyond 10 um of a     1,507        1,425
group's centre
==============================  ===========  ===========

Every group was placed as planned. The goals of the spare stages were set
from these group counts (18 cells and nine nets a group) after the stages had
run and before sign-off ran.

Sign-off
--------

The whole runs (``signoff run signoff/bolan_sched_1g1.toml -j 4 --record``
and the same for ``bolan_sched_1g2.toml``) ran side by side in the working
tree with the bench of commit 937c320, as the builds were made before the
bench's new groups were merged. The first run of release 1.5 was stopped
by the kernel's out-of-memory killer after its grid check, while the
project's checks (equivalence, scan, the views for the abstracts) and the
bench's new groups ran beside the two runs. It was run
again from the start while release 2.3's run went on. Both renewed their rows of
``runs/signoff.csv``.

==============================  ====================  ====================
Figure                          Release 1.5           Release 2.3
==============================  ====================  ====================
Verdict                         SIGNOFF PASS, 29      SIGNOFF PASS, 29
Last check ended after          5,730 s               6,181 s
Setup slack, worst              +29.2 ps              +27.8 ps
Hold slack, worst               +4.3 ps (FF, scan     +2.8 ps (FF, scan
                                input)                input)
Drop, VDD and VSS               2.61%, 2.62%          2.59%, 2.61%
Power                           54.35 mW              57.62 mW
Synthesized cells               100,090               100,797
Cell area                       19,078 um2            19,218 um2
Wire length                     1.3468e+06 um         1.3437e+06 um
Spare cells added               5,976 (goal 5,976)    5,922 (goal 5,922)
Nets routed again               870 (goal 2,988)      899 (goal 2,961)
Mutants, all and control        29 of 30, 19 of 20    29 of 30, 19 of 20
Lines and branches covered      99.7%, 98.7%          99.7%, 98.7%
Bench throughput                281.63 Gb/s           307.32 Gb/s
==============================  ====================  ====================

Excerpts of the two whole runs::

    bolan_sched-1g1:
      pass drop/VSS: 2.6167 % (at most 3), 18.3 mV at clkbuf_leaf_5_sched_clk (32.67, 77.22)
      pass setup/func/SS: 0.029222 ns (at least 0), g_ingress[4].u_ingress.op_decrement$_DFF_P_/QN to g_ingress[4].u_ingress.sat_err$_DFF_P_/D
      pass hold/func/FF: 0.004278 ns (at least 0), u_csr_port.csr_rdata[11]$_DFFE_PP_/QN to u_csr_port.request_addr[2]$_DFF_P_/SI
      pass cells_added: 5976 (at most 5976)
      pass nets_rerouted: 870 (at most 2988)
      SIGNOFF PASS bolan_sched-1g1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    bolan_sched-1g2:
      pass drop/VSS: 2.6109 % (at most 3), 18.3 mV at clkbuf_leaf_178_sched_clk (2.754, 79.92)
      pass setup/func/SS: 0.027783 ns (at least 0), u_weights.column_open[27]$_DFF_P_/QN to u_diag_sum.chunk_sum[208]$_DFF_P_/D
      pass hold/func/FF: 0.002765 ns (at least 0), g_array[0].u_wavefront.result_row_output[149]$_DFF_P_/QN to u_merge.carried_kept[19]$_DFF_P_/SI
      pass cells_added: 5922 (at most 5922)
      pass nets_rerouted: 899 (at most 2961)
      SIGNOFF PASS bolan_sched-1g2: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The survivors are mutant 2 (a column limit of ``bolan_prepare``) and control
mutant 105 (the clock gate's reset term), the two that the bench README
argues no stimulus at the pins can tell from the design.

Project checks
--------------

The steps of ``make signoff`` after the whole runs, run one by one on the
same builds (``scripts/signoff.sh`` names them), all passed:

============================  ==========================================
Step                          Result
============================  ==========================================
Targets, layers, both         passed (floorplan, grid, chains, SLVT
                              share 14.9% and 17.9% of logic cells)
Bound, both                   22 cycles
Start-up from X, both         passed, no unknown output
Scan shift, both              16 chains of 1,323 to 1,324 flops, 256 of
                              256 bits right in every chain
Equivalence, both             EQUIV PASS, timing ECO's and spared netlists
Reset-state sweep, 2.3        0 of 200 offsets missed
Model check                   passed on both copies
Fit of 2.3 into 1.5's place   frozen 4 of 4
Abstracts                     outline 191.8 x 157.7 um and 1,043 pins
                              equal
============================  ==========================================

Merge paths
-----------

Setup slack at SS by the flow's extraction of each spared database (``make
grade11-triage`` and ``make grade-triage``, ``TRIAGE_STEM=9_spares``) into
the merge registers that a later metal-only change would join, against the
70 ps that such a change needs:

=========  ====  ================  ================
Registers  Ends  Release 1.5       Release 2.3
=========  ====  ================  ================
kept       32    +129.1, none      +91.7, none
                 below 70          below 70
used       32    +134.8, none      +65.7, 1 below
issue      192   +67.3, 1 below    +74.2, none
grant      192   +70.4, none       +57.5, 7 below
=========  ====  ================  ================

Below 70 ps: in release 1.5 ``u_merge.issue_output[42]`` (67.3 ps); in
release 2.3 ``u_merge.used[23]`` (65.7) and seven bits of
``u_merge.ig_gnt_output`` (57.5 to 68.7). Releases 1.4 and 2.2 had 3 and 22.

Views and clock arrivals
------------------------

``make grade11-views`` and ``make grade-views`` wrote both grades' views, and
their read-back measured the mean clock arrival at the registers:

=========  ======  ===========  ===========
Clock      Corner  Release 1.5  Release 2.3
=========  ======  ===========  ===========
sched_clk  SS      279.0 ps     236.9 ps
sched_clk  FF      170.7 ps     149.5 ps
cfg_clk    SS      90.5 ps      60.4 ps
cfg_clk    FF      52.7 ps      36.3 ps
=========  ======  ===========  ===========

The read-back of each release's views against its own configuration (``make
grade11-views-check VIEWS_CONFIG=signoff/bolan_sched_1g1.toml`` and ``make
grade-views-check VIEWS_CONFIG=signoff/bolan_sched_1g2.toml``) passed 47 of
47 for both, in 1,066 and 1,037 s. An earlier read-back of both with the
default configuration, whose port budgets are the 1.1 GHz grade's, also
passed 47 of 47 and gave the same arrivals.

The ``sched_clk`` tree of release 1.5 reaches its registers 44.7 ps later at
SS than release 1.4's; the integration notes give the chip's feed.

DRC at further seeds
--------------------

``scripts/grade_drc.sh`` ran the drc check with further seeds on release
2.3's spared GDS, on 3 threads a seed beside the sign-off runs. Seeds 1 to 6
passed (``PASS  drc  3 of 3 items passed``, 1,603 to 2,110 s a seed).
With the whole run as seed 0, the seeds that passed drew 245 of the die's
320 windows, and 75 were drawn by none (``spares/drc_windows.py --whole``).
Two streams of further seeds were stopped to leave memory and cores to the
sign-off runs, after the kernel had stopped sign-off runs for lack of memory
(sections Sign-off and Release runs), so the ten further seeds of the
specification were not all run.

Release runs
------------

The release runs ran in a clone of commit f94c13a (813864c for the first
attempt of release 2.3), whose record rows are the whole runs' above, with
copies of the working tree's ``build/grade11`` and ``build/grade`` folders and
each grade's copy made again there, so that the bench's new groups ran against
the same layouts.

The release run of release 1.5, ``signoff run signoff/bolan_sched_1g1.toml
--release -j 4``, took 5,245 s beside other runs::

    PASS  bench        16 of 16 items passed, 2522 s
    PASS  mutants      2 of 2 items passed, 5245 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS bolan_sched-1g1: 30 passed; not applicable: antenna, rebuilt, levels, faults

Every recorded figure equals release 1.5's row of ``runs/signoff.csv`` (setup
+29.2 ps, hold +4.3 ps, 54.346 mW, wire length 1.3468e+06 um). With the new
groups the function checks gave 12 of 12 bench runs, lines 99.7% and branches
98.7%, and mutants 29 of 30 and 19 of 20 control, with the same two
survivors.

The release run of release 2.3 did not complete. The first attempt, beside
the whole run of release 1.5, the bench and the merge-path triage, was killed
by the kernel's out-of-memory killer after 15 minutes, and the second, beside
release 1.5's release run and the DRC seeds, after 9 minutes, with 47 of the
machine's 47 GB in use (samples every 20 s). Each sign-off process
held 13 to 16 GB.

In its place, sign-off's function checks ran on release 2.3's copy with the
new groups: ``signoff run signoff/bolan_sched_1g2.toml --only bench,coverage
-j 8`` (SIGNOFF PARTIAL, as every ``--only`` run is)::

    PASS  bench        16 of 16 items passed, 132 s
    PASS  coverage     3 of 3 items passed, 204 s

``signoff run signoff/bolan_sched_1g2.toml --only mutants -j 12``, alone on
the machine, caught 29 of 30 and 19 of 20 control mutants in 522 s, with the
same two survivors. The record check and the other release bars did not run
for release 2.3 with the new bench.

Not run or not checked
----------------------

* ``make signoff`` did not run as one target on a clean clone; its steps ran
  one by one on the working tree's builds, whose patches are those of commit
  995c881. No clean-clone build was compared with them.
* The whole runs used the bench of commit 937c320; the new groups ran in the
  release runs and in ``tb/run_bench.sh``.
* Release 2.3 has no release run (section Release runs).
* DRC at further seeds: seeds 7 to 10 of release 2.3 were not run.
* No CI dry run was made of these commits.
