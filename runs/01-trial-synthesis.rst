.. ---------------------------------------------------------------------------
.. 01-trial-synthesis.rst
.. First full-size synthesis and the choice of LANES
.. ---------------------------------------------------------------------------

===================================
Run 01: trial synthesis and LANES
===================================

Both levels were synthesized at full size from the first complete RTL
(commit 46cf1e5), at the SS corner with RVT and LVT cells, the replicated
bypass-select registers kept, and the register-file macro as a black box.

============================ ============ ============
Figure                       ``fpu_lane`` ``drumlin_fpu``
============================ ============ ============
Cells                        14,495       18,955
Registers                    2,358        about 5,000
Cell area (um2)              2,141        not recorded
Macro area (um2)             936          8 lanes
LVT share of cells           9.2%         not recorded
SLVT share of cells          0%           0%
Worst setup slack, no wires  -101.7 ps    -197 ps
============================ ============ ============

The lane is about 14,500 cells against the plan's estimate of 27,000,
mostly because the multiply-add came out at about 12,000 cells. With
``LANES`` = 4 the design is 8 x 14,495 + 18,955, about 135,000 cells, and
with ``LANES`` = 3 about 106,000. The value 4 is nearer to the planned
228,000, and it keeps the throughput target of eight multiply-adds a cycle,
so ``LANES`` stays at 4. No logic was added to reach a size.

The lane outline follows from the synthesized area at 42% of the core plus
the macros, kept square: a core of 77.7 x 77.8 um. Later runs lowered the
synthesis utilization to 40% after the placed lane reached 48% (run 02).

The lane's worst path at synthesis was inside the multiply-add (the addend
register of AD into the normalization field). The top's was the APB path
from ``apb_paddr`` to ``apb_pready``, which the 50% + 50% APB budgets leave no
time for. It was fixed in the RTL by registering ``apb_pready``,
``apb_pslverr`` and ``apb_prdata`` one cycle ahead (commit c1ee385), keeping
zero wait states where the interface specification allows them.
