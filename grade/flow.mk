# BOLAN-SCHED flow settings of the grades' layouts

# Floorplan
# Every wire that crosses the ingress band passes the back-to-back memory pair in the
# short rows between the memories, where M2, M4 and M6 run east to west. The grade's
# global route overflowed there alone, and cells in those rows take M2 tracks that the
# crossing needs (run *1.2 GHz grade closure*).
export FLOW_PAIR_KEEPOUT = 1

# Global routing
# With release 1.0's shares the same rows overflowed by up to 3 tracks an edge (255
# tracks); with 10% held back on M2 and none on M4 to M7, 6 single edges stayed over.
export GRT_M2_ADJUSTMENT = 0.10
export GRT_UPPER_ADJUSTMENT = 0.0

# Clock tree
# Left to itself the tree builder took RVT buffers for the grade (SLVT for release 1.0),
# and the tree arrived at 325 to 497 ps at SS against release 1.0's 215 to 372 ps. The
# grade's whole run then failed the drop (3.19% VDD, 3.43% VSS) at a clock leaf, with
# the clock buffers at 6.75 mW against release 1.2's 5.41 mW (run *1.2 GHz grade
# closure*, attempt 5).
export CTS_TREE_VT = SL

# Power grid
# With the SLVT tree the drop still reached 3.04% on VDD at a clock buffer just east of
# the ingress band, against about 2.8% over the rest of the middle of the die. M5 has no
# strap limit, so the grid's M5 straps take the channels' 0.216 um width in place of
# 0.12 um, about 3.5% more of M5's tracks (run *1.2 GHz grade closure*, attempt 6).
export PDN_GRID_M5_WIDTH = 0.216

# Timing ECO
# Sign-off read the hold of a memory write-data input of the 1.1 GHz grade's layout
# 0.5 ps under zero where the flow read more than its 6 ps margin: the memory's clock
# arrives through its own gate, late and with slow edges. The memories' clock pins
# take 14 ps of hold uncertainty in the ECO, the clock's 8 ps and 6 ps more.
export ECO_MEMORY_HOLD_UNCERTAINTY = 14
