IR drop: wide outline
=====================

The supply enters the M7 straps only at the north and south die edges, so the
static drop at a point grows with its distance from them. The first outline
(core 168.59 x 170.64 um) was slightly taller than wide. This run lays the
same area out as wide as the aspect limit of 1.25 allows, and moves each SRAM
to the edge of its tile row that lies nearer the feed: at a point fed from
both ends the drop grows with y(H - y), so an SRAM 4 um nearer its edge costs
less. Nothing else changed: the power grid is the release grid (M7 pairs
every 71 tracks, M5 0.12 um straps, M6 0.288 um straps).

Run
---

A copy of the project at commit 47cc37c with the grid of commit a037c04, the
flow from synthesis to the timing ECO on 4 cores, and then ``signoff run
signoff/bolan_sched.toml --only power,ir`` on the result. The floorplan
report::

    die: 191.808 x 157.680 um = 30244.3 um2 (goal at most 30252)
    core: 187.488 x 153.360 um, aspect 1.223, utilization 0.660
    tile rows: 8 x 19.170 um, memories 0.54 um above the row's foot in the
    south half and 7.29 um in the north half

Sign-off's lines::

    PASS  power        4 of 4 items passed
    OPEN  ir           0 of 2 items passed
            fail drop/VDD: 5.434 % (at most 3), 38 mV at
            g_ingress[16].u_ingress.u_ram.u_ram (9.25, 91.584)
            fail drop/VSS: 5.4036 % (at most 3), 37.8 mV at
            g_ingress[16].u_ingress.u_ram.u_ram (9.25, 91.584)
    figures: power_mw=54.268

Mean drop on VDD in mV by position, from sign-off's voltage map (rows at the
edges, the quarters and the middle of the height):

=========  =======  ========  =========  ==========  ==========
y (um)     x 0-40   x 40-80   x 80-120   x 120-160   x 160-192
=========  =======  ========  =========  ==========  ==========
0-20       9.6      9.6       4.9        2.7         2.0
29-49      24.9     22.1      13.2       9.0         7.0
68-88      33.2     29.8      18.1       12.1        9.5
108-128    25.1     22.4      13.7       9.0         7.1
137-157    10.6     10.1      5.3        3.1         2.6
=========  =======  ========  =========  ==========  ==========

Result
------

===========================  =====================  =====================
Figure                       Tall outline (d5e12ac) Wide outline (this run)
===========================  =====================  =====================
Die                          172.908 x 174.960 um   191.808 x 157.680 um
IR drop, VDD                 6.39% (44.7 mV)        5.43% (38.0 mV)
IR drop, VSS                 6.34%                  5.40%
Power (workload, TT)         54.9 mW                54.3 mW
Macro / clock power          39.47 / 6.24 mW        39.47 / 5.64 mW
Global routing overflow      1 track                2 tracks
Router violations            0                      0
Setup WNS at SS, flow, ECO   +9.5 ps                +11.4 ps
Hold WNS at FF, flow, ECO    +5.9 ps                +5.6 ps
===========================  =====================  =====================

The outline takes 15% off the drop. The ingress band draws most of the
current and keeps its width, so the drop there falls with the height (10%)
rather than with its square, and the rest comes from the SRAMs standing
nearer their feed. The worst point is still an ingress SRAM at mid-height,
so the outline alone does not meet 3%. It stays in the release, under the
grid of run :doc:`ir_shaped_grid`. The power report was not rerun on the
release build for this figure: the ECO's slack and the power are this run's.
