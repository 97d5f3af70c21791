IR drop: a grid shaped to the current
=====================================

On the wide outline (run :doc:`ir_wide_outline`) the drop was still 5.43%,
and it was largest in the ingress band: 33 mV at mid-height in the west,
against 10 mV in the east. The band holds the 32 SRAMs and their inputs'
logic, 86% of the power on 41% of the width, while the grid gave every part
of the width the same vertical metal. This run shares the metal out by the
current beneath it.

Change
------

The derivation is in the specification, section Power grid. In short, for a
column of the core fed from both ends, the mid-height drop is J H / (8 g),
with J the current that the column draws for each um of its width, H the die
height and g the vertical conductance of one rail's straps for each um of
width. The band draws J = 0.87 mA/um; 21 mV (3%) at H = 157.7 um needs
g = 0.81 in the band without help from the east. The east draws 0.10 mA/um.

=========  ========================================  ========================================
Layer      Release grid                              This run
=========  ========================================  ========================================
M7         0.544 um pairs every 71 tracks (4.544     0.544 um pairs every 40 tracks (2.56 um)
           um), 37 pairs, 29.5% of the tracks        over the band, every 160 (10.24 um) over
                                                     the grid: 41 pairs, 29.0% of the tracks
M5         0.12 um pairs every 5.4 um                two pairs of 0.984 um over each memory
                                                     column, 1 um clear of its pin edge; 0.216
                                                     um pairs every 5.4 um in the band's
                                                     channels and strip; 0.12 um in the grid
M6         0.288 um pairs every 4.48 um, 18.4%       0.416 um pairs every 4.48 um, 23.8%
M2 to M5   full via stacks                           at most 4 cut columns, so that M3 and M4
                                                     stay open under the wide M5 straps
=========  ========================================  ========================================

That gives g = 0.53 (M7) + 0.22 (M5 over the memories, averaged over the
band) + 0.06 (M5 in the channels) = 0.81 in the band, and 0.18 in the grid.
The M6 straps spread what the band cannot carry onto the grid's straps.

Run
---

A copy of the project at commit 47cc37c with this grid (committed as
d6ffcc9), the flow from synthesis to the timing ECO on 8 cores, ``make check``
on the ECO's DEF, and ``signoff run signoff/bolan_sched.toml --only power,ir``.
Sign-off's lines (the third item only asks to remove the pending row, which
the same commit does)::

    PASS  power        4 of 4 items passed
    FAIL  ir           2 of 3 items passed
            pass drop/VDD: 2.8781 % (at most 3), 20.1 mV at
            clkbuf_leaf_24_sched_clk (81.81, 112.59)
            pass drop/VSS: 2.8316 % (at most 3), 19.8 mV at
            clkbuf_leaf_24_sched_clk (81.81, 112.32)
            fail pending/*: nothing fails under the pending row
            bolan_sched:ir: remove the row
    figures: power_mw=54.463

The floorplan check of the routed DEF::

    pass  M6 straps at most 30% of the M6 tracks: 23.8% (571.0 of 2396 tracks)
    pass  M7 straps at most 30% of the M7 tracks: 29.0% (850.0 of 2930 tracks)

Mean drop on VDD in mV by position:

=========  =======  ========  =========  ==========  ==========
y (um)     x 0-40   x 40-80   x 80-120   x 120-160   x 160-192
=========  =======  ========  =========  ==========  ==========
0-20       5.0      5.4       5.0        3.8         3.4
29-49      12.2     12.4      12.1       11.7        11.0
68-88      16.4     16.8      16.1       15.5        14.8
108-128    12.8     12.9      13.3       12.2        11.4
137-157    5.7      6.2       6.0        4.7         4.5
=========  =======  ========  =========  ==========  ==========

Result
------

===========================  =====================  =====================
Figure                       Uniform grid           Shaped grid
                             (wide outline)         (this run)
===========================  =====================  =====================
IR drop, VDD                 5.43% (38.0 mV)        2.88% (20.1 mV)
IR drop, VSS                 5.40%                  2.83%
Worst point                  ingress SRAM, band     clock buffer at the
                             at mid-height          band's east edge
Power (workload, TT)         54.3 mW                54.5 mW
Global routing overflow      2 tracks               4 tracks
Router violations            0                      0
Setup WNS at SS, flow, ECO   +11.4 ps               +17.3 ps
Hold WNS at FF, flow, ECO    +5.6 ps                +6.0 ps
M7 / M6 strap share          29.5% / 18.4%          29.0% / 23.8%
===========================  =====================  =====================

The drop is now nearly even across the width, and its worst point has moved
from the SRAMs to the band's east edge, where the M7 pitch changes. It meets
the 3% limit with 0.9 mV to spare on VDD. The margin rests on the SRAM power
estimate of 0.6 mW a macro: with the drop this even, it scales with the power,
so each 0.1 mW more per macro (3.2 mW in all) would add about 1.2 mV and use
up the margin. The global router's first pass overflowed more than with the
uniform grid (24,884 tracks against 14,797), since the wide M5 straps and
the denser M7 take tracks in the band, but it converged to 4 single-track
edges, within the flow's gate of 5. The grid stays in the release.
