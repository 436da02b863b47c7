.. ---------------------------------------------------------------------------
.. 25-grade-trial.rst
.. Trial of the 1.0 GHz grade and the trace of the hold excess
.. ---------------------------------------------------------------------------

=====================================================
Run 25: trial of the 1.0 GHz grade, hold excess
=====================================================

Run 25 is the first look at the 1.0 GHz grade, at commit b97f979. It has
three parts: both levels synthesized and placed at 1,000 ps with the 900 MHz
grade's settings (``make GRADE=1000 place-lane place-top`` with the 900 MHz
lane's views), release 1.1's routed layouts of run 24 timed at 1,000 ps with
their extracted parasitics (``scripts/worst_paths.tcl``, each level alone),
and a flat timing of those layouts at 1,000 ps. A trace of the hold
buffers on release 1.1's worst base setup path follows.

Synthesis
=========

Synthesis at 1,000 ps gave 14,605 lane cells (14,495 at 1,111 ps) and
17,484 top cells. Its estimate of the layout put the lane 109 ps short on
the same path as at 1,111 ps (``byp_c_copy`` to ``xop_c_out``), which the
estimate's port loads make long, and the top 2 ps inside the period.

Placement
=========

With ideal clocks and placement estimates, the placed lane's worst path at
SS is +22.2 ps (+72.0 ps at 1,111 ps), and the placed top's +0.6 ps (+18.8
ps). The slowest paths by class:

.. code-block:: text

   lane   +22.2  u_fma.ad_top_exponent[9] -> u_fma.nm_count[0]     (AD to NM)
   lane   +38.9  operand_c[12] -> xop_c_out[12]                    (cross operand)
   lane   +44.8  byp_c_copy[2] -> xop_c_out[23]                    (bypass select)
   top     +0.6  u_load.g_thread[0].read_pointer[0] -> u_load.lane_data[95]
   top     +9.8  u_issue.in_instr[2] -> u_issue.gen_lane[3].enable_s
   top    +30.0  st_ready -> u_store.head_data[171]

Release 1.1 at 1,000 ps
=======================

Timed at 1,000 ps, run 24's lane misses by 52.5 ps and its base meets with
+16.3 ps. The lane's twenty worst paths are all inside the multiply-add
pipe: M1 into the multiplier tree's ``hold`` registers (-52.5 ps), NM to RN
(``nm_count[5]`` to ``rn_field[11]``, -48.7 ps) and AD to NM (``ad_sum[3]``
to ``nm_magnitude[78]``, -46.2 ps). The base's worst are input paths:

.. code-block:: text

   slack   cells  hold  path
    16.3       9     8  scan_in[6] -> u_store.primary_row[0][243]/SI
    19.0      11     0  st_ready -> u_store.head_data[130]/D
    20.4       7     5  u_load.lane_data[412] -> scan_out[2]

The flat run (both netlists, eight lane copies with the lane's extraction)
gives -52.5 ps inside the lanes, 1,674 failing endpoints and 52.3 ps of
skew. Across the boundary every class meets:

.. code-block:: text

   top to lanes            +99.3 ps  gen_pair[3].u_secondary/u_fma.m1_negative[19]
   lanes to top            +95.5 ps  u_apb.gathered[3]
   primary to secondary   +245.5 ps
   secondary to primary   +235.7 ps

The lane must therefore be repaired at its own period, and the top's input
paths lose their margin to hold buffers.

Hold excess on scan_in[6]
=========================

In run 24's base the path from ``scan_in[6]`` to
``u_store.primary_row[0][243]/SI`` carries eight hold buffers. Five of them
(``hold10489`` to ``hold10493``, 89.4 ps at FF) came from the clock tree
step's repair, which put in 2,457 buffers at 759 endpoints, and three
(``hold13189`` to ``hold13191``, 49.3 ps) from the repair at global route,
which put in 2,484 more at 343 endpoints. The path was timed at FF on each
stage's database under the layout's conditions (ideal inputs and the 15 ps
input margin), in a session with both corners, as the flow times, and in one
with the fast corner alone, as sign-off times. Slack in ps:

================================== ============ =========== =========
Database and wires                 Both corners Fast alone  Aim
================================== ============ =========== =========
Clock tree step, placement         +32.5        +41.9       +15
Global route (with its three),     +15.8        +37.8       +15
global-route estimate
Global route, placement estimate   +80.1        +91.2       \-
Routed, extraction                 \-           +68.9       \-
================================== ============ =========== =========

On the global-route estimate the register is clocked at 400.8 ps and the
budget's reference at 289.9 ps (both corners) or 311.9 ps (fast alone). On
the extraction they are 306.7 ps and 249.2 ps. The estimate thus clocks the
whole tree about 63 ps late and this register, at the foot of the store
band, about 31 ps later still against the reference. The reference itself
is the register nearest the mean arrival at both corners together, which
at FF lies 22 ps ahead of the fast corner's own mean on the global-route
estimate (9.4 ps on the placement estimate). Without the three buffers of
global route the routed path holds by about +19.6 ps at the layout's
conditions. At sign-off's conditions (``BUFx2`` driver, no input margin)
the routed path holds by +86.1 ps at FF, +135.8 ps at TT and +215.1 ps at SS.

The repair at global route is thus the cause of the excess: it pads hold
against an estimate whose clock arrivals at the far store registers are
too late, in a session whose reference register sits early at FF. The
1.0 GHz grade repairs setup alone at global route (run 26).

Not checked
===========

The trace covers one path. The other 342 endpoints that global route
padded were not timed one by one. The placed trial used the 900 MHz lane's
views at the top.
