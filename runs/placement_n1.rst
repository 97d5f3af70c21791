Placement at N_ARRAYS = 1
=========================

The full-size flow ran from synthesis through detailed placement with the
condition bits in row groups and ``N_ARRAYS = 1`` (see
:doc:`synthesis_sizing`), with 8 threads, as the ``flow`` step of CI on a
clean checkout of commit 208e982 (RTL of commit c99e19b): ``make place report``
then ``make check``. It took 301 s.

Results
-------

==============================  ================  ====================
Figure                          N = 4 (final)     N = 1
==============================  ================  ====================
Synthesized cells               163,060           99,269
Placed standard cells           196,589           118,273
Cell area (um2)                 26,112            17,986
Core (um)                       198.3 x 200.9     168.5 x 170.6
Utilization at the floorplan    66.0%             66.0%
Setup WNS at SS (ps)            -35.6             +22.8
Setup TNS at SS (ns)            -1.08             0.0
Hold WNS at FF (ps)             -130.0            -136.4
SLVT share of cells             9.8%              8.3%
Scan chains                     16 of 1,342-1,343 16 of 1,320-1,321
==============================  ================  ====================

In an earlier run of the same flow on a draft of this RTL (106,381 cells),
the worst setup path was the quantizer of an ingress unit (new best-effort
count to weight bus, 24 cells deep, +25.9 ps). The placed target of -45 ps
is met with margin. Hold is the ``csr_*`` inputs before the clock tree, as
before.

The floorplan check passed every item: aspect 1.012, core as planned,
utilization 66.0% at the floorplan, all 32 macros facing their channel in the
tile row of their inputs, pins on their sides and layers, routing layers ending
at M7, and 16 chains within one flop of each other with every flop on a chain.

Congestion
----------

The routing-demand map shows the crosspoint grid east of the ingress band as
the crowded region, as the plan expected: the row and column lines of the
array and the condition-bit fan-in meet there. The ingress band and the port
strips are light. The placement report reads::

    [INFO GRT-9041] The design will route. The tightest area, (131.1, 43.3)
    (133.4, 45.6) um, asks for 115% of what detailed routing fills with ease;
    26% of the die asks for over 100%, and what passes 115% adds up to 58
    tracks.

Whether it routes is decided at global routing.

Not checked here
----------------

Clock tree, routing, parasitics, IR drop and the equivalence of the placed
netlist (its repair step rebuilt logic) are not part of this run.
