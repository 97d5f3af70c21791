Synthesis and the array count
=============================

The first full-size synthesis ran at the planned ``N_ARRAYS = 4`` on the RTL of
commit 2523f91, at SS with LVT, RVT and SLVT cells and registers kept as
written. Cells are given to a unit by tracing which registers they feed.

==============================  ========  =========
Unit                            Cells     Area um2
==============================  ========  =========
Wavefront arrays (4)            42,102    5,245
Ingress units (32)              36,046    5,414
Merge                           31,475    3,866
Prepare                         28,607    4,693
Diagonal sums                   12,895    1,947
Live weights                    7,963     2,323
Register file and port          3,574     581
Top, slot timer, synchronizers  403       40
Total                           163,060   24,107
==============================  ========  =========

Unit-level counts of the same RTL at ``N_ARRAYS = 2`` (each unit synthesized
alone, RVT only) added up to about 157,500 cells. Sign-off fits about 110,000
synthesized cells in one level on this machine, so no value in the accepted
range of 2 to 6 fits.

Cause
-----

Three structures scale with the 1,024 crosspoints and dominate: the condition
bits (4 flops and three comparators each, about 30 cells), the live weights
(5 flops, a clock gate and the masks, about 13 cells) and each array (about 11
cells). The ingress units add 1,350 cells each, of which about 515 are the 14
threshold compares of the quantizer.

Fix
---

* The condition bits are now formed by one shared set of comparators in three
  row groups in cycles 13, 14 and 15, with the first two held in a staging
  register. The carried weights are taken in cycle 12 from the issue register
  and its by-output view, which now both load at the end of cycle 11. The
  update-to-condition-bit bound becomes 22 cycles, within the 24 required.
* ``N_ARRAYS`` is set to 1, below its range, as the requirements allow when
  synthesis exceeds one sign-off level. The merge then needs no matching
  weights or choice, and the parameters switch those parts off.

Result
------

=======================  =========  ============  ======================
Figure                   N = 4      N = 1         Change
=======================  =========  ============  ======================
Synthesized cells        163,060    99,269        -39%
Registers                21,478     21,132
Prepare                  28,607     23,658        condition comparators
                                                  cut, staging added
Arrays                   42,102     8,208
Merge                    31,475     12,217
Diagonal sums            12,895     8,351
Ingress units (32)       36,046     35,556
Cell area (um2)          24,107     16,803
=======================  =========  ============  ======================

The N = 1 figures come from the synthesis of the run in :doc:`placement_n1`
(RTL of commit c99e19b).
All twelve bench runs pass against the reference model at N = 1, as they did at
N = 4.
