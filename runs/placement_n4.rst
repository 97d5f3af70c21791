First placements at N_ARRAYS = 4
================================

The first full-size layouts ran the floorplan, scan swap, global placement,
chain stitching and detailed placement at ``N_ARRAYS = 4`` (RTL of commit
2523f91 and earlier drafts of it), on the M7 platform, with 8 threads.

Runs
----

=========  ======================================  =========  ========  =====================================
Run        Change                                  WNS (ps)   TNS (ns)  Congestion (share of die over 100%)
=========  ======================================  =========  ========  =====================================
1          baseline, early RTL draft               -147.1     -22.3     50%, 302k tracks over: will not route
2          crosspoint-row fences                   -155.5     -33.2     worse (HPWL 1.99 to 2.46 M um), reverted
4          baseline, 2523f91                       -171.8     -53.6     25%, 652 tracks over
r90        routability target 0.9                  -215.3     -90.8     12%, 338 tracks; rejected
rc85       target 0.85, inflation 4                -397.4     -560.7    7%, 1 track; rejected
final      baseline and setup repair after         -35.6      -1.08     22%, 26 tracks over 115%
           detailed placement
=========  ======================================  =========  ========  =====================================

Worst paths of the final run
----------------------------

=================================================  ==========  ======  ===============  ========
Start to end                                       Slack (ps)  Gates   Logic/wire (ps)  Distance
=================================================  ==========  ======  ===============  ========
diagonal sums, chunk sum to sum                    -35.6       13      680 / 94         89 um
ingress new count or threshold to weight bus       -25 to -13  16-21   630-735 / 22-83  140 um
ranking group order to held lead                   -24.6       16      721 / 41         17 um
merge partial sum to matching weight               -21.5       14      601 / 121        196 um
array column-dead flag to result column            -15.1       11+7    440 / 158        268 um
=================================================  ==========  ======  ===============  ========

Hold at FF was -130 ps on the ``csr_*`` inputs, whose minimum input delay of 0
meets ``cfg_clk``'s 150 ps hold uncertainty. The clock tree stage repairs it.

Static IR drop
--------------

The power-grid analysis of the placed layout fed each net only at the M7
strap ends on the north and south edges, with the flow's default activity::

    Corner           : slow
    Total power      : 2.80e-01 W
    Worstcase IR drop: 2.06e-01 V
    Percentage drop  : 32.77 %

The fast corner read 27.6% at 389 mW. A strap 0.544 um wide and about 200 um
long, fed at both ends, drops I R / 8 at its middle; at this power that alone
is several times the 3% allowed. The estimate is not the sign-off figure (that
uses the workload's activity at the typical corner), but the gap is too large
for any grid within the 30% track limit.

Diagnosis
---------

The design had 163,000 synthesized and 196,589 placed cells, above the
ceiling of 176,000 instances and above what one sign-off level fits (see
:doc:`synthesis_sizing`). Timing met the placed target of -45 ps only after a
repair step that resized about 148,000 cells and added 7,247 buffers.
Fences around crosspoint rows lengthened the wires, and stronger routability
settings traded congestion for far worse timing, so neither was kept.

Follow-up
---------

The condition bits were moved to row groups and ``N_ARRAYS`` set to 1; see
:doc:`placement_n1`.
