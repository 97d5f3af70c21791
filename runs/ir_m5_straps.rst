Wider M5 straps against the IR drop
===================================

The static drop is 6.4% per rail against 3% (run :doc:`first_full_pass` and
the release run in the README). It follows the distance from the north and
south edges, where the supply enters the M7 straps, and M7 is at 29.5% of its
tracks against a 30% cap. M5 runs north-south as well and has no cap, but its
straps were only 0.12 um wide at a 5.4 um pitch. This trial asks how much of
the gap M5 can take.

Run
---

A copy of the project at commit 26a9f27 with one change in the power grid:
M5 straps of 0.408 um (the next width that the grid generator accepts above
0.36) at the same 5.4 um pitch. The flow ran from the floorplan to the ECO on
8 cores. The global routing gate was raised to 50 tracks for this trial only,
because the route ended with 15 single-track edges over; detailed routing then
left no violation. Sign-off ran only ``--only power,ir`` on the result.

Result
------

==========================  ===========================  ==========================
Figure                      M5 straps 0.12 um (release)  M5 straps 0.408 um (trial)
==========================  ===========================  ==========================
IR drop, VDD                6.39% (44.7 mV)              4.89% (34.2 mV)
IR drop, VSS                6.34%                        4.82%
Power (workload, TT)        54.9 mW                      54.6 mW
Global routing overflow     1 track                      15 tracks
Router violations           0                            0
Setup WNS at SS, after ECO  +9.5 ps (flow)               +5.7 ps (flow)
Hold WNS at FF, after ECO   +5.9 ps (flow)               +6.1 ps (flow)
==========================  ===========================  ==========================

The worst point stays at an ingress SRAM at mid-height (g_ingress[16], at
9.25, 98.06 um). Wider M5 straps take about a quarter of the drop, at the cost
of M5 tracks that the global router then misses. The limit is still not met,
so the grid of the release stays as it is; a grid that meets 3% needs either
more feed points from the chip or M5 straps well beyond this width, with the
routing that they displace going elsewhere.
