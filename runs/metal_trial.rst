Metal-only trial
================

This run tries the metal-only ECO stage of the specification (section Release
1.2 spare cells, Metal-only change) on release 1.1's own change: the spare
stage runs, with release 1.2's plan, on release 1.0's final database, and
release 1.1's merge change is then made on that layout from spares alone. It
is a run record, not a release. It shows whether the spare plan holds a change
of release 1.1's size at the merge (design review, findings S2 to S4).

The stages ran on the working build of commit 75ed8a1, on this machine
(``make trial-spares trial-metal trial-gds``), and the sign-off runs on the
same build (``make trial-signoff``, with 4 cores). Its release 1.0 database
(``7_eco.def``) is byte for byte the release build's. An earlier trial, on the
build of 464309e, whose spare stage put 696 spares off their planned places
(run :doc:`release_1_2`, section Earlier build), passed the same checks; its
figures are not used here. The trial's DEF came out byte for byte the same
when the metal stage ran a second time on that earlier build.

Spare stage on release 1.0
--------------------------

``8_trial_spares`` is release 1.0's ``7_eco`` with the 297 groups of the
plan: 5,346 cells added, 16,825 fill cells taken out and 1,147 put back in
the gaps, no start cell removed, resized or moved, 297 tie nets routed with no
router violation, in 23 s. Every spare stands at the place that the plan gives
it on release 1.1's layout, which is fill in release 1.0's layout too, since
release 1.1 only took fill out and put fill back.

Metal-only stage
----------------

``spares/metal_eco.tcl`` on ``8_trial_spares`` (``9_trial_metal``), from its
log::

    lookup: 125076 instances, 836 cells in Liberty
    lookup: block_bits: 32 nets found, 32 true and 0 inverted; candidates per bit [2, 3, 4, 5, 6]
    lookup: row_blocked: 32 nets found, 17 true and 15 inverted; candidates per bit [1, 2]
    metal: 5049 unused spares found
    metal: taken AND2x2_ASAP7_75t_R    32, distance to the fed cell min 0.65 mean 5.12 max 12.53 um
    metal: taken INVx1_ASAP7_75t_R     17, distance to the fed cell min 0.24 mean 0.73 max 2.40 um
    metal: taken OR2x2_ASAP7_75t_R     32, distance to the fed cell min 2.29 mean 8.38 max 17.28 um
    metal: 238 nets to route again
    metal: detailed routing left no violation
    metal: 81 spares taken, no cell added, removed, moved or resized
    metal: done in 30 s

The lookup found the same nets as release 1.1's ECO, so the change took the
same 32 AND2, 32 OR2 and 17 inverters, all from spares. Distances are
Manhattan, from the spare's centre to the centre of the cell that its output
feeds: the kept or used flag for an AND2 or OR2, the AND2 for an inverter.
The 81 spares came from 29 groups, 28 of them in the region within 15 um of
the kept and used flags and one in the rest of the dense region; no group near
the flags ran out of a kind that the change needed. The stage cleared
``dont_touch`` on each of the 81 spares and on the tie nets of their 29 groups
before it reconnected them (finding S3); no other spare was touched.

The 238 changed nets are the 64 flags' old D nets, which now feed the gates,
the 64 new gate outputs, the 17 inverter outputs, the lookup and block nets
that gained a gate input, and the 29 tie nets that lost pins. Their list is
the stage's report ``9_trial_metal_nets.rpt``, and the spares taken, with
their distances, ``9_trial_metal_taken.rpt``.

New paths
---------

From the stage's own extraction, slacks in ps through the gates' B inputs
(``9_trial_metal_new_paths.rpt``), beside release 1.1's ECO (run
:doc:`release_1_1`, section New paths):

=================================  ==========  =========  ==========  =========
Path                               Setup, SS   Hold, SS   Setup, FF   Hold, FF
=================================  ==========  =========  ==========  =========
Blocked lookup to ``kept[i]``      +206.5      +181.4     +522.1      +86.0
  release 1.1's ECO                +228.5      +176.8     +529.7      +83.8
Block bit to ``used[j]``           +424.9      +117.6     +628.0      +65.9
  release 1.1's ECO                +426.4      +113.8     +627.0      +60.7
=================================  ==========  =========  ==========  =========

The spares stand up to 17 um from their flags, against the ECO's cells beside
them, and cost at most 22.0 ps of setup on these paths (at ``kept[8]``); hold
grew on all four.

Sign-off checks
---------------

``signoff/bolan_sched_metal_trial.toml`` (``bolan_sched-metal-trial``)
includes the locked limits; its design is release 1.1's patched copy and its
synthesis that copy's, and its frozen table keeps base layers, ports, pins,
pin order, outline, clock tree and placement against ``8_trial_spares.def``.
``signoff run ... --only frozen,equiv,slack,routing,lvs,drc -j 4`` took
1,413 s::

    PASS  frozen       7 of 7 items passed, 269 s
    PASS  lvs          7 of 7 items passed, 371 s
    PASS  equiv        6 of 6 items passed, 544 s
    PASS  slack        36 of 36 items passed, 739 s
    PASS  routing      6 of 6 items passed, 1205 s
    PASS  drc          3 of 3 items passed, 1413 s
            note: the deck ran on 64 of the die's 320 windows; --seed draws others
            note: 78956 markers lie in 14 rules that stock blocks break too, and are not judged
    figures: cells_added=0 cells_removed=0 cells_resized=0 cells_moved=0
    nets_rerouted=822 setup_slack_ns=0.031504 hold_slack_ns=0.004475
    SIGNOFF PARTIAL bolan_sched-metal-trial (not signed off): 6 passed

The frozen check found no change to the base layers (every cell, fill too, in
its place) and 822 nets routed again: the 238 changed nets and the neighbours
whose wires the detailed router moved. Setup and hold at SS and FF, in both
modes, are those of the figures: worst setup +31.5 ps (SS, functional mode),
worst hold +4.5 ps (FF), against release 1.1's signed-off +31.7 and +4.4 ps.
Equivalence with the patched synthesis passed with the spares in the netlist.

DRC at further seeds
--------------------

Sign-off's DRC on ASAP7 runs the deck on 64 of the die's 320 windows (20 x 16
windows of 9.59 x 9.86 um), drawn by a seed. The trial's DRC ran with the
default seed 0 in the run above and again with seeds 1, 2 and 3 (``signoff run
... --only drc --seed N``, 653 to 722 s each); all four passed, with 75,192 to
82,924 markers in the 14 rules that stock blocks also break, which sign-off
does not judge. ``spares/drc_windows.py`` then laid the same grid over the
GDS, found the windows that a changed net's routed wiring touches (from the
DEF), and matched each drawn window's cut in the four DRC folders to its
window (finding S4). Its report is committed as
``runs/metal_trial_drc_windows.txt``:

==========  =================  ==============================
Seed        Windows drawn      Of them holding a changed net
==========  =================  ==============================
0           64                 9
1           64                 11
2           64                 10
3           64                 10
==========  =================  ==============================

The 238 changed nets lie in 42 windows, columns 8 to 12 (x 76.7 to 124.7 um)
and rows 0 to 9 (y 0 to 98.6 um), around the merge. 28 of them were drawn by
at least one seed and passed; 14 were never drawn: (8,4), (9,2), (9,3), (9,8),
(10,7), (11,7), (11,8), (11,9), (12,0), (12,2), (12,3), (12,4), (12,5) and
(12,6), among them (9,2) and (9,3), which hold 25 and 20 changed nets. The
deck did not see the changed wiring in those 14 windows.

The script was seen to fail: given a net name that the DEF does not route, and
given a DRC folder with no window cut, it stopped with an error and exit 1.

What failed or went unchecked
-----------------------------

* Nothing that ran failed.
* The trial ran with ``--only``: bench, coverage, mutants, gate simulation,
  power, IR drop, the electrical and constraint checks, the rtl check and the
  project's own checks did not run on the trial's layout. Its RTL is release
  1.1's, whose whole run passed them, but its netlist was not simulated.
* The DRC deck saw only the windows listed above; the changed wiring in the
  windows that no seed drew was not checked by the deck. The router's own
  check and sign-off's routing check cover every net.
* The change was release 1.1's, whose gates (AND2, OR2, INV) the plan was
  sized for; no change using the other kinds was tried.
