Runs
====

One row for each run that decided something, newest last. WNS and TNS are
setup at SS (0.63 V, 100 C) with derates and uncertainty; hold is at FF. Area
is the standard-cell area without fill, taps or macros. A dash means the stage
did not produce the figure. Each run has a record beside this file.

.. list-table::
   :header-rows: 1

   * - Run
     - RTL
     - Stage reached
     - WNS (ps)
     - TNS (ns)
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Cells / area (um2)
   * - :doc:`synthesis_sizing` (N_ARRAYS = 4)
     - 2523f91
     - synthesis
     - (estimate +4)
     - -
     - -
     - -
     - -
     - 163,060 / 24,107
   * - :doc:`placement_n4` baseline
     - 2523f91
     - placement
     - -171.8
     - -53.6
     - -
     - 25% of bins over 100%
     - -
     - 196,589 placed
   * - :doc:`placement_n4` with repair after placement
     - 2523f91
     - placement
     - -35.6
     - -1.08
     - -130.0
     - 22% of bins over 100%
     - -
     - 196,589 / 26,112
   * - :doc:`placement_n1`
     - c99e19b
     - placement
     - +22.8
     - 0.0
     - -136.4
     - 26% of die over 100%, 58 tracks over 115%
     - -
     - 118,273 / 17,986
   * - :doc:`ci_placed`
     - c99e19b
     - placement (CI)
     - +22.8
     - 0.0
     - -136.4
     - as :doc:`placement_n1`
     - -
     - 118,273 / 17,986
   * - :doc:`first_full_pass`
     - 5bab2b9
     - GDS, ECO, whole sign-off
     - +4.2
     - 0.0
     - +6.0 (flow), -4.2 before the ECO
     - 3 tracks, then 0
     - 0
     - 118,759 / 18,474
   * - :doc:`ci_routed`
     - 5bab2b9
     - GDS, ECO (CI)
     - +9.5
     - 0.0
     - +5.9 (flow)
     - 1 track
     - 0
     - 120,519 / 18,501
   * - :doc:`ir_m5_straps` (trial, M5 straps 0.408 um)
     - 5bab2b9
     - GDS, ECO, power and IR only
     - +5.7
     - 0.0
     - +6.1 (flow)
     - 15 tracks
     - 0
     - 120,297 / 18,489
   * - :doc:`ir_power` (power of the release build, read only)
     - 5bab2b9
     - sign-off's power table
     - -
     - -
     - -
     - -
     - -
     - -
   * - :doc:`ir_wide_outline` (wide outline, uniform grid)
     - 5bab2b9
     - GDS, ECO, power and IR only
     - +11.4
     - 0.0
     - +5.6 (flow)
     - 2 tracks
     - 0
     - 118,336 / 18,343
   * - :doc:`ir_shaped_grid` (wide outline, shaped grid)
     - 5bab2b9
     - GDS, ECO, power and IR only
     - +17.3
     - 0.0
     - +6.0 (flow)
     - 4 tracks
     - 0
     - 117,686 / 18,366
   * - :doc:`release_1_0` first whole run (b0310a9)
     - 5bab2b9
     - whole sign-off, stopped in the mutants; crossings failed
     - +17.3 (flow)
     - 0.0
     - +6.0 (flow)
     - 4 tracks
     - 0
     - 117,686 / 18,366
   * - :doc:`release_1_0` (fdde6cd, release 1.0)
     - 5bab2b9
     - GDS, ECO, whole sign-off: SIGNOFF PASS
     - +12.2 (flow), +31.8 (sign-off)
     - 0.0
     - +6.2 (flow), +4.4 (sign-off)
     - 5 tracks
     - 0
     - 119,698 / 18,461
   * - :doc:`views` (hand-off views, read back)
     - 5bab2b9
     - views from the ECO's database
     - -
     - -
     - -
     - -
     - -
     - -
   * - :doc:`ci_time` (CI dry run, 3808aab)
     - 5bab2b9
     - GDS, ECO (CI): 17 of 17 steps, 28.3 minutes
     - +31.8 (sign-off slack check)
     - 0.0
     - +4.4 (sign-off slack check)
     - 5 tracks
     - 0
     - 119,698 / 18,461
   * - :doc:`two_arrays` (N_ARRAYS = 2, trial synthesis and three recovery
       attempts, cc86d26)
     - 5bab2b9, and patches
     - synthesis
     - -
     - -
     - -
     - -
     - -
     - 119,296 / 19,695 (release RTL), 117,597 / 19,631 (best)
   * - :doc:`release_1_1` (merge ECO on release 1.0's database, build of
       41f276d)
     - 5bab2b9 and ``eco/merge_block.patch``
     - ECO, sign-off and release run: SIGNOFF PASS
     - +12.2 (flow), +31.7 (sign-off)
     - 0.0
     - +6.2 (flow), +4.4 (sign-off)
     - -
     - 0
     - 119,779 / 18,467
   * - :doc:`ci_time` (CI dry run of release 1.1, 84ade3a)
     - 5bab2b9 and ``eco/merge_block.patch``
     - ECO (CI): 28 of 28 steps, 24.7 minutes
     - +31.7 (sign-off slack check)
     - 0.0
     - +4.4 (sign-off slack check)
     - -
     - 0
     - -
   * - :doc:`ci_time` (CI dry run with the hand mutants, 0129094)
     - 5bab2b9 and ``eco/merge_block.patch``
     - ECO (CI): 29 of 29 steps, 26.6 minutes; hand mutants 4 of 4 caught
     - +31.7 (sign-off slack check)
     - 0.0
     - +4.4 (sign-off slack check)
     - -
     - 0
     - -
   * - Spare plan (:doc:`release_1_2`, section Spare plan; release 1.1's
       ``8_merge_eco.def``)
     - 5bab2b9 and ``eco/*.patch``
     - spare plan: 297 groups, 5,346 cells, 57 near the flags (bar 48)
     - -
     - -
     - -
     - -
     - -
     - -
   * - :doc:`release_1_2` (spare cells on release 1.1's database, build of
       75ed8a1)
     - 5bab2b9 and ``eco/*.patch``
     - spare stage and sign-off: SIGNOFF PASS
     - +12.1 (flow), +31.5 (sign-off)
     - 0.0
     - +6.2 (flow), +4.5 (sign-off)
     - -
     - 0
     - 125,125 / 18,922
   * - :doc:`metal_trial` (release 1.1's change from spares on the spared
       release 1.0 layout, working build of 75ed8a1)
     - 5bab2b9 and ``eco/*.patch``
     - metal-only stage; frozen, equiv, slack, routing, LVS, DRC at 4 seeds
       passed
     - +31.5 (sign-off slack check)
     - 0.0
     - +4.5 (sign-off slack check)
     - -
     - 0
     - -
   * - :doc:`ci_time` (CI dry run of release 1.2, 897d89d)
     - 5bab2b9 and ``eco/*.patch``
     - spares (CI): 36 of 36 steps, 36.3 minutes
     - +31.5 (sign-off slack check)
     - 0.0
     - +4.5 (sign-off slack check)
     - -
     - 0
     - -
   * - :doc:`reset_state_1g2` (shortest reset over 200 ``cfg_clk`` phases
       at 0.833 ns)
     - 5bab2b9, ``eco/*.patch`` and ``grade/reset_hold.patch``
     - simulation: 7 of 200 phases missed unchanged, 0 with the patch
     - -
     - -
     - -
     - -
     - -
     - -
   * - :doc:`grade_closure` start: release 1.2's ``9_spares`` against the
       grade's constraints
     - 5bab2b9 and ``eco/*.patch``
     - timing only
     - -63.9
     - -11.97
     - -
     - -
     - -
     - -
   * - :doc:`grade_closure` attempt 1 (flow at 0.833 ns)
     - 5bab2b9, ``eco/*.patch`` and ``grade/reset_hold.patch``
     - global route: stopped, overflow
     - +6.6 (placed), +10.5 (clock tree)
     - 0.0
     - -
     - 255 tracks on 250 edges
     - -
     - 127,217 / 19,290
   * - :doc:`grade_closure` attempt 2 (M2 region share over the memory
       column)
     - 5bab2b9, ``eco/*.patch`` and ``grade/reset_hold.patch``
     - global route: stopped, overflow
     - +10.5 (clock tree)
     - 0.0
     - -
     - 852 tracks
     - -
     - -
   * - :doc:`grade_closure` attempt 3 (M2 0.10, M4 to M7 0)
     - 5bab2b9, ``eco/*.patch`` and ``grade/reset_hold.patch``
     - global route: stopped, overflow
     - +1.7 (clock tree)
     - 0.0
     - -
     - 6 single edges
     - -
     - -
   * - :doc:`grade_closure` attempt 4 (memory column kept free, commit
       9d7b80a)
     - 5bab2b9, ``eco/*.patch`` and ``grade/reset_hold.patch``
     - timing ECO, GDS, spare stage
     - +6.4 (flow)
     - 0.0
     - +5.3 (flow)
     - 2 single edges
     - 0
     - 123,356 / 18,888
   * - :doc:`grade_closure` attempt 5 (SLVT clock tree, commit 4fbe4ca)
     - 5bab2b9, ``eco/*.patch`` and ``grade/reset_hold.patch``
     - timing ECO, spare stage; drop 3.04% VDD
     - +1.3 (flow)
     - 0.0
     - +6.0 (flow)
     - 0
     - 0
     - 121,824 / 18,648
   * - :doc:`grade_closure` attempt 6 (grid M5 straps 0.216 um, commit
       e9b49ed)
     - 5bab2b9, ``eco/*.patch`` and ``grade/reset_hold.patch``
     - timing ECO, spare stage; drop 2.65% VDD
     - +4.7 (flow)
     - 0.0
     - +6.0 (flow)
     - 1 single edge
     - 0
     - 122,799 / 18,728
   * - :doc:`release_2_0` (1.2 GHz grade, release build of e9b49ed)
     - 5bab2b9, ``eco/*.patch`` and ``grade/reset_hold.patch``
     - spare stage and sign-off: SIGNOFF PASS
     - +4.6 (flow), +19.9 (sign-off)
     - 0.0
     - +6.0 (flow), +2.8 (sign-off)
     - 1 single edge
     - 0
     - 128,325 / 19,198
   * - :doc:`register_port_mend` release 1.3, first working build
     - 5bab2b9, ``eco/*.patch`` and ``port/*.patch``
     - timing ECO; spare plan failed (4 registers beyond 10 um), sign-off
       hold -0.5 ps
     - +3.8 (flow)
     - 0.0
     - +5.1 (flow), -0.5 (sign-off)
     - 0
     - 0
     - 119,384 / 18,410
   * - :doc:`register_port_mend` release 1.3 (1.1 GHz), release build of
       ce06ba4
     - 5bab2b9, ``eco/*.patch`` and ``port/*.patch``
     - spare stage and sign-off: SIGNOFF PASS
     - +3.5 (flow), +32.0 (sign-off)
     - 0.0
     - +4.8 (flow), +3.6 (sign-off)
     - 0
     - 0
     - 125,323 / 18,912
   * - :doc:`register_port_mend` release 2.1 (1.2 GHz), release build of
       ce06ba4
     - 5bab2b9, ``eco/*.patch``, ``grade/reset_hold.patch`` and
       ``port/*.patch``
     - spare stage and sign-off: SIGNOFF PASS
     - +13.2 (flow), +35.3 (sign-off)
     - 0.0
     - +4.2 (flow), +2.7 (sign-off)
     - 1 single edge
     - 0
     - 127,235 / 19,164
   * - :doc:`register_port_completed` release 2.2, first working build
     - 5bab2b9, ``eco/*.patch``, ``grade/reset_hold.patch`` and
       ``port/*.patch``
     - timing ECO; spare plan failed (12 registers beyond 10 um)
     - +10.0 (flow)
     - 0.0
     - +6.0 (flow)
     - 2 single edges
     - 0
     - 122,035 / 18,704
   * - :doc:`register_port_completed` release 1.4 (1.1 GHz), release build
       of 9d7595a
     - 5bab2b9, ``eco/*.patch`` and ``port/*.patch``
     - spare stage and sign-off: SIGNOFF PASS
     - +6.8 (flow), +37.3 (sign-off)
     - 0.0
     - +4.8 (flow), +1.7 (sign-off)
     - 0
     - 0
     - 126,148 / 18,999
   * - :doc:`register_port_completed` release 2.2 (1.2 GHz), release build
       of 9d7595a
     - 5bab2b9, ``eco/*.patch``, ``grade/reset_hold.patch`` and
       ``port/*.patch``
     - spare stage and sign-off: SIGNOFF PASS
     - +10.0 (flow), +25.2 (sign-off)
     - 0.0
     - +6.0 (flow), +3.2 (sign-off)
     - 2 single edges
     - 0
     - 128,281 / 19,236
   * - :doc:`register_port_completed` release 2.2 (1.2 GHz), build of
       3bbae41 and release run
     - 5bab2b9, ``eco/*.patch``, ``grade/reset_hold.patch`` and
       ``port/*.patch``
     - spare stage and release run: SIGNOFF PASS
     - +10.0 (flow), +25.2 (sign-off)
     - 0.0
     - +6.0 (flow), +3.2 (sign-off)
     - 2 single edges
     - 0
     - 128,281 / 19,236
   * - :doc:`register_port_wait` release 1.5 (1.1 GHz), build of the
       working tree at 995c881's patches
     - 5bab2b9, ``eco/*.patch`` and ``port/*.patch``
     - spare stage and sign-off: SIGNOFF PASS
     - +6.1 (flow), +29.2 (sign-off)
     - 0.0
     - +6.0 (flow), +4.3 (sign-off)
     - 0
     - 0
     - 126,077 / 19,078
   * - :doc:`register_port_wait` release 2.3 (1.2 GHz), build of the
       working tree at 995c881's patches
     - 5bab2b9, ``eco/*.patch``, ``grade/reset_hold.patch`` and
       ``port/*.patch``
     - spare stage and sign-off: SIGNOFF PASS
     - +3.1 (flow), +27.8 (sign-off)
     - 0.0
     - +5.9 (flow), +2.8 (sign-off)
     - 2 single edges
     - 0
     - 127,600 / 19,218
   * - :doc:`register_port_wait` release 1.5 (1.1 GHz), release run on the
       same build
     - 5bab2b9, ``eco/*.patch`` and ``port/*.patch``
     - release run: SIGNOFF PASS, 30 checks
     - +6.1 (flow), +29.2 (sign-off)
     - 0.0
     - +6.0 (flow), +4.3 (sign-off)
     - 0
     - 0
     - 126,077 / 19,078
