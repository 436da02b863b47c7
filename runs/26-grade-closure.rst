.. ---------------------------------------------------------------------------
.. 26-grade-closure.rst
.. Closure steps and sign-off of the 1.0 GHz grade
.. ---------------------------------------------------------------------------

=============================================
Run 26: closure of the 1.0 GHz grade
=============================================

Run 26 builds the 1.0 GHz grade from the lane up in five steps, each with
``make GRADE=1000`` at seven threads, and signs off the last one. Timing
figures of the steps are at SS with the flow's extraction, read by
``scripts/worst_paths.tcl`` and by one timing session for each corner and
mode, with the parasitics read before the constraints as sign-off reads
them. Hold is the worst of both modes, with either input driver.

Steps
=====

1. The 900 MHz grade's settings at 1,000 ps (commit b97f979). The lane
   meets at +22.8 ps with RVT and LVT cells; the top at +21.9 ps
   (``st_ready``), with 3,458 hold buffers (2,258 from the clock tree
   step, 1,200 from global route).
2. Setup alone repaired at global route. Hold buffers fall to 2,320, but
   setup falls to +8.7 ps. The repair put a buffer between ``st_ready``'s
   port buffer and relay, and the revision's pin move then carried it off
   the die (GRT-0076), so the revision did not build.
3. ``st_ready``'s port buffer and relay in SLVT, the wire between them kept,
   and the port cells' search in whole rows with ``apb_pready``'s loads
   moved ahead of its buffer (commit b285270). Setup +15.0 ps, revision
   +14.6 ps, but the setup repair at global route padded hold again (242
   buffers), one of them 38.9 ps on the worst path.
4. A negative hold margin for that repair changed nothing: the router's
   setup repair ignores it and pads to the clock tree step's margin.
5. The hold buffers that the setup repair adds at global route are taken
   out again, and the base's fill and decap cells are RVT and LVT (commit
   e77b1c9). The revision then stopped in its fill (DPL-0050, no SLVT
   filler beside the moved SLVT port buffer), so it keeps the platform's
   list (commit 39ceb42).
6. The lane keeps the 900 MHz grade's outline, 83.646 x 83.700 um: the
   outline rule had widened it by one site at 1,000 ps, and the top to
   382.104 um (commit ff90c5c).

================= ========= ========= ========= ========= ========= =========
Step              Lane      Top       Top hold  Top hold  Hold      Revision
                  setup     setup     FF        SS        buffers   setup
================= ========= ========= ========= ========= ========= =========
1 900 MHz         +22.8     +21.9     +10.3     +26.4     3,458     \-
settings
2 setup only at   +22.8     +8.7      +7.4      +26.1     2,320     failed
global route
3 SLVT st_ready   +22.8     +15.0     +4.1      +7.5      2,488     +14.6
5 no hold at      +22.8     +53.0     +3.9      +7.1      2,246     +53.5
global route
6 900 MHz         +22.9     +65.2     +6.0      +23.2     1,958     +83.0
outline
================= ========= ========= ========= ========= ========= =========

The revision of step 5 added 249 instances and moved 3, that of step 6
added 296 and moved 2. Its script repairs hold to just below 0 ps on the
global routes, which put back 215 and 266 of the hold buffers that the
base leaves out.

The step-5 top's worst paths:

.. code-block:: text

   slack_ps  cells  hold  startpoint -> endpoint
       53.0     10     0  st_ready -> u_store.head_data[473]/D
       62.6     10     1  st_ready -> u_store.spare_data[212]/D

The thinnest hold at FF is on scan paths into the load return branch's
lane data registers (``u_load.lane_data[452]/SI``, +3.9 ps), which the
clock tree step padded on placement estimates. They are not on the paths
whose global-route buffers were taken out.

Sign-off of the steps
=====================

The sign-off command ran on step 3's lane and step 5's top. Both passed
every check but ``record``, which has no rows for the grade's names before
the first ``--record`` run, and the top's ``levels``, which reads the
lane's run and fails while that says FAIL.

.. code-block:: text

   SIGNOFF FAIL fpu_lane_1000 (not signed off): 28 passed; failed: record
   figures: synth_cells=14601 die_area_um2=7005.7 cell_area_um2=2568.1 power_mw=39.857
            period_ns=1 setup_slack_ns=0.032099 hold_slack_ns=0.013481
   SIGNOFF FAIL drumlin_fpu_1000 (not signed off): 28 passed; failed: levels, record
   figures: bench_fma_per_cycle=8 synth_cells=17476 die_area_um2=77582 cell_area_um2=4216.3
            power_mw=337.37 period_ns=1 setup_slack_ns=0.058347 hold_slack_ns=0.005962

The own checks of the grade passed 15 of 15 on step 5 (the revision's flat
timing and the hand-off constraints were left to run 27, since the
revision's sign-off had not run):

.. code-block:: text

   vt-top      PASS SLVT drumlin_fpu 0.0%, fpu_lane 0.0% against 25%
   flat-slow   PASS setup WNS 21.1 ps, skew clk 73.1 ps against 100 ps
   flat-fast   PASS hold WNS 6.0 ps, skew clk 56.5 ps
   flat-ideal  PASS 6 of 6 runs, hold WNS fast/func 6.0 ps, slow/func 12.0 ps
   eco-equiv   PASS revision netlist equal to the base's, registers paired, no input held

Step 6 changed the outline after these runs, so run 27 signs off its
layouts. The closure plan was reviewed on step 3's layouts, and its
findings (DR-G5 to DR-G11) led to steps 5 and 6.

Not checked
===========

Steps 1, 2 and 4 were not signed off. The flat timing of step 3 was run by
the review alone (-14.0 ps on ``st_ready``, mended in step 5).
