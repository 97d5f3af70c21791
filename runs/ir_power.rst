Power of the release build, read before the IR work
===================================================

The static drop follows the current, so the first attempt at the IR limit reads
where the power goes. The figures are sign-off's, from the whole sign-off run
on the CI build of d5e12ac (the release run of ``runs/signoff.csv``): the power
check at the typical corner with the activity of the sustained workload, and
its table of every instance's power. Nothing was run again for this record.

Figures
-------

========================  ========  ===========================================
Figure                    mW        Note
========================  ========  ===========================================
power_mw                  54.88     the sum that the IR check draws
macro_power_mw            39.47     32 SRAMs: 20.28 from the Liberty view, 19.20
                                    from the 0.6 mW estimate a macro
clock_power_mw            6.24      clock tree buffers and clock nets
sequential_power_mw       4.85      21,166 flip-flops and the scan lockup latches
combinational_power_mw    4.31      logic and repair buffers
internal_power_mw         24.38
switching_power_mw        6.91
leakage_power_mw          4.39      of which 4.13 in the SRAMs' Liberty view
========================  ========  ===========================================

The Liberty part of each SRAM (0.634 mW) splits into 0.506 mW of clock-pin
energy and 0.129 mW of leakage. The view charges 1.345 pJ on each clock edge,
and the macro's clock passes its own clock gate only on access cycles: the
clock pin toggled at 3.72e8 edges per second in the workload, so the macro is
clocked in 16.9% of the cycles (2.7 accesses in each 16-cycle slot), exactly
the reads and writes of the grant decrements and the backlog updates. Of the
reads, about one in 35 returns a word that the pending write replaces (the
forwarding flag toggled at 4.3e6 per second against 7.5e7 reads), 0.18 mW
over all macros.

The ten largest groups of the instance table (Liberty power only, without the
estimate):

=====  ===============================================  =======  =========
Rank   Group                                            Cells    mW
=====  ===============================================  =======  =========
1      SRAM macros                                      32       20.28
2      clock tree buffers                               1,852    5.55
3      logic and buffers without a unit's name          96,226   4.31
4      ingress flip-flops (g_ingress[*].u_ingress)      4,736    1.81
5      prepare flip-flops (condition bits, staging)     6,912    0.89
6      clock gates                                      1,277    0.69
7      merge flip-flops                                 1,341    0.55
8      wavefront array flip-flops                       549      0.50
9      diagonal sum flip-flops                          661      0.30
10     register file flip-flops                         435      0.22
=====  ===============================================  =======  =========

Where waste was looked for
--------------------------

* SRAM clocked without an access: none. The clock gate opens on the read and
  write cycles alone (``ram_ce``), and the edge rate above equals those.
* Two accesses where one serves: an update and a decrement are each a
  read-modify-write, as the requirements state. The reads that forwarding
  replaces could skip the macro, 0.18 mW in all.
* Registers clocked every cycle: 2,957 of the 22,475 clock pins see every
  edge. 1,024 of them are the weight rows' clock gates, whose clock pin must
  see the clock. The rest are mostly the ingress pin capture registers (480
  flops, 0.60 mW with their data, of which only the valid flag must sample
  every cycle), the grant pins of the merge (192 flops, 0.28 mW, loaded in
  cycle 11 and cleared in cycle 12) and the wavefront's row-column registers
  (160 flops, 0.20 mW, whose grant comes too late for a gate). Gating the
  first two would save at most about 0.6 mW after their own gates.
* Clock tree: 1,852 buffers for 22,475 sinks draw 5.55 mW, 3.61 of it in
  switching the clock nets' wire and pin load. The tree is bounded to 30 ps
  of skew, which the port budgets need.

Decision
--------

The waste found adds up to about 0.8 mW, 1.4% of the power and so of the
drop: 45.0 mW of the 54.9 are the SRAMs' estimate, their leakage and their
access energy, which the function fixes, and the clock tree, which the skew
bound fixes. The RTL stays frozen, because three new clock gates and a read
skip for 1.4% of the drop would reopen the bench, the mutants and the
equivalence after the freeze, while the outline and the grid move the drop by
tens of percent. The drop is taken on by the outline (run
:doc:`ir_wide_outline`) and the grid (run :doc:`ir_shaped_grid`).
