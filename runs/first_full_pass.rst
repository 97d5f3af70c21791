First full pass
===============

The RTL of commit 5bab2b9 (``N_ARRAYS = 1``) went through the whole flow at
full size for the first time, from synthesis to the GDS and the timing ECO,
with the flow of commit 57353fb, on 8 cores. The whole sign-off command then
ran on it in both modes on 4 cores (``signoff run signoff/bolan_sched.toml -j 4``).
A second build with the three fixes below (trial build) was judged by
sign-off's slack, constraint and crossing checks.

Flow
----

The stage table of the build (``make stages``), slacks in ps::

             stage  setup WNS ss  hold WNS ss  hold WNS ff  hold WNS shift  limits   cells  util %  overflow  DRC  minutes
    --------------  ------------  -----------  -----------  --------------  ------  ------  ------  --------  ---  -------
             place          19.2            -       -136.6               -       -  118478       -         -    -      3.4
               cts           1.1          5.3          5.4             5.3       0  118543    72.4         -    -      7.1
      global route          -4.1          6.2          0.3             0.3       0  118543    72.4     0 / 0    -      0.8
    detailed route          -4.1          6.2         -2.4            -2.4       0  118543    72.4         -    0      0.9
             final           4.5         -3.3         -4.2            -4.2       0  118543    72.4         -    -      0.8
               eco           4.2          6.5          6.0             6.0       0  118759    72.4         -    0      1.1

Placement to the ECO took 14.3 minutes, synthesis and the floorplan about
five more. The ECO added or resized 216 cells for hold at FF and routed 639
nets again without a violation.

The first attempt stopped at global routing with three edges one track over
(one each on M3, M4 and M6, after 18 rounds of the router). The reserve for
the detailed router was 15% on M3 and 10% on M4 to M7, where the stage
before had shown that detailed routing closes with far more overflow than
that. With 12% on M3 and 5% above, global routing left no overflow and
detailed routing no violation.

Sign-off
--------

Every check ran; the run took 118 minutes beside other work. Its verdict was
SIGNOFF FAIL only because the pending list still held rows for checks that now
passed, which sign-off fails until they are removed. Excerpts of the report,
with those rows shortened::

    PASS  lock, size, design, bench, coverage, mutants, exceptions, constrained,
          sdc, goals
    all items but the pending row: placement, macros, grid, routing, antenna,
          structure, equiv, rtl, drc, lvs, corners, parasitics, clocks,
          electrical, power
    OPEN  crossings    6 of 7 items passed
            fail qualified/u_csr_port.request_addr*: scan_out[4] takes
            u_csr_port.request_wdata with no select, enable or clock gate that
            follows from a listed synchroniser out of cfg_clk
    OPEN  slack        33 of 36 items passed
            fail setup/func/SS: -0.55162 ns, scan_lockup_4_0/Q to
            u_csr_port.request_wdata[27]$_DFF_P_/SI; 1 of 46326 endpoints miss
    OPEN  ir           0 of 2 items passed
            fail drop/VDD: 6.365 % (at most 3), 44.6 mV at
            g_ingress[12].u_ingress.u_ram.u_ram (9.25, 76.704)
            fail drop/VSS: 6.3137 % (at most 3), 44.2 mV
            note: static, with ideal supplies: VDD over its 152 pin shapes on M7
    OPEN  gatesim      23 of 24 items passed
            fail final/test=random,seed=1: BENCH FAIL ... ERROR unparsed input record
    figures: synth_cells=99262 die_area_um2=30252 core_area_um2=28768
    cell_area_um2=18474 power_mw=55.306 hold_slack_ns=0.001613
    coverage: lines 99.70%, branches 98.69%
    mutants: survivors 2 and 105 (both argued equivalent in the bench README)
    drc: the deck ran on 65 of the die's 324 windows

The one gate-level miss is not the design's: the vector files of the bench
were being generated again in the same folder while the run read them, and
the bench stopped on a half-written record of ``random_1.vec``. The other 23
gate-level runs, the random starts and the all-ones start among them, passed.

Both misses besides IR come from the one scan chain that holds the ``cfg_clk``
flops. That chain ended on a ``cfg_clk`` flop, whose output the functional
mode times on ``sched_clk``, and its lockup latch into the ``cfg_clk`` flops
was a crossing that nothing bounded in the functional mode.

IR drop
-------

The workload's activity at the typical corner gives 55 mW on VDD. The drop
grows with the distance from the north and south edges, where the M7 straps
are fed, and is largest in the ingress band. Mean drop in mV by position,
read from the sign-off's voltage map:

=========  =======  ========  =========  ==========  ==========
y (um)     x 0-40   x 40-80   x 80-120   x 120-160   x 160-169
=========  =======  ========  =========  ==========  ==========
0-20       8.9      8.0       4.9        3.1         2.9
40-60      31.8     28.3      18.1       13.5        11.5
80-100     39.5     35.3      22.7       16.4        14.3
120-140    30.1     27.3      17.6       12.6        11.1
160-175    7.5      6.8       4.5        3.1         2.5
=========  =======  ========  =========  ==========  ==========

Spread evenly over the width, the mid-height drop would still be about 26 mV
(3.7%), so more M6 does not close the gap while M7 stays within 30% of its
tracks. It stays open.

Fixes
-----

=====================  ====================================  ==============================
Item                   Change                                Result
=====================  ====================================  ==============================
Crossings              The ``cfg_clk`` flops go ahead of     trial build: every item passes
                       the chain's last ``sched_clk`` flop,
                       with a lockup latch each way
Slack, setup           Paths from the lockup latches         trial build: worst func setup
                       bounded at 909 ps, no hold, as the    +317 ps (a register port
                       register port's crossings are         crossing)
Slack, hold            The ECO repairs hold under the        trial build (ECO left it alone
                       flow's 6 ps margin, not only under    at +0.5 ps): 2 ends at -2.2 ps
                       zero                                  at FF in sign-off; see
                                                             :doc:`ci_routed` for the fix
M7 strap share         Strap pitch 4.48 to 4.544 um          29.5% (was 30.3%, 38 pairs)
                       (37 pairs)
=====================  ====================================  ==============================

No RTL change was called for, and the RTL was frozen at 5bab2b9.
