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
7. After run 27, which stopped at a slew of 341.6 ps on the top, the slew
   and load repair at global route runs after the setup repair. Sign-off
   still read four pins up to 339.6 ps over the 320 ps limit, and a margin
   of 50% there buffered 830 nets and slowed detailed routing (stopped).
8. The slew and load repair is made once more on the routed wires
   (``route_post_1000.tcl``): one net was repaired and two routed again
   (commit ed82b5f). Sign-off's electrical check then passed.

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
8 slew on routed  +22.9     +89.7     +6.1      +23.5     1,958     +83.5
wires
================= ========= ========= ========= ========= ========= =========

Step 8's top and revision figures are sign-off's, the others the flow's
extraction.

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

The sign-off command ran on step 3's lane, step 5's top and step 8's top
and revision. Each passed every check but ``record``, which has no rows
for the grade's names before the first ``--record`` run, and the tops'
``levels``, which reads the lane's own run: on step 8 that run had judged
the lane of step 3, whose outline step 6 changed, so the lane counted at
its Liberty power there (18.3 mW for the top, where step 5 read 337.37 mW
with the lane's 39.86 mW). Step 8:

.. code-block:: text

   SIGNOFF FAIL drumlin_fpu_1000 (not signed off): 28 passed; failed: levels, record
   figures: bench_fma_per_cycle=8 synth_cells=17476 die_area_um2=77571 cell_area_um2=4235.8
            period_ns=1 setup_slack_ns=0.089653 hold_slack_ns=0.006131
   SIGNOFF FAIL drumlin_fpu_1000_eco (not signed off): 29 passed; failed: levels, record
   figures: cell_area_um2=4260.1 period_ns=1 setup_slack_ns=0.08352 hold_slack_ns=0.006119
            eco_instances=281
   PASS  frozen       4 of 4 items passed
   PASS  equiv        6 of 6 items passed

The lane, signed off again at commit 18b906f against the rows that run 27
recorded, passed whole:

.. code-block:: text

   SIGNOFF PASS fpu_lane_1000: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The own checks of step 8 (``make GRADE=1000 own-checks`` after ``make
GRADE=1000 handoff``) passed 17 of 19 at first. ``scan-lane`` and
``scan-top`` failed, because the setup repair had put a ``CKINVDCx20``
behind the scan output of ``u_fma.m1_times_one[3]`` and the chain trace
followed only cells named ``BUF``, ``HB`` and ``INV``. With the trace
following ``CKINV`` cells (commit 0099e22) both passed, with the shift
simulation through every chain, and the 900 MHz lane's chains still pass:

.. code-block:: text

   scan-lane       PASS 2 of 2 chains of 1179/1179 flops match the netlist and pass the shift test
   scan-top        PASS 8 of 8 chains of 3174/2957/2933/3198/3108/3023/2987/3145 flops
   flat-slow       PASS setup WNS 27.9 ps, skew clk 69.1 ps against 100 ps
   flat-fast       PASS hold WNS 6.1 ps, skew clk 55.8 ps
   flat-ideal      PASS 6 of 6 runs, hold WNS slow 23.5, typical 12.9, fast 6.1 ps
   eco-flat-slow   PASS setup WNS 27.9 ps, skew clk 58.7 ps
   eco-flat-ideal  PASS 6 of 6 runs, hold WNS slow 23.4, typical 12.9, fast 6.1 ps
   eco-equiv       PASS revision netlist equal to the base's, registers paired, no input held
   vt-top          PASS SLVT drumlin_fpu 0.0%, fpu_lane 0.0% against 25%
   handoff-sdc     PASS 6 of 6 hand-off SDC files read, 0 errors, 0 warnings

Grades compared
===============

The table compares the 900 MHz grade (run 23) with the 1.0 GHz grade
(step 8, its lane from run 27). Hold buffers are the cells named by the
repairs' hold step in the final netlists. The east channel's overflow is
not given for the 1.0 GHz grade, since its global routes were not summed.

=============================== ====================== ======================
Figure                          900 MHz (run 23)       1.0 GHz (run 26)
=============================== ====================== ======================
Lane setup, SS / hold, FF       +69.8 / +13.2 ps       +38.8 / +13.5 ps
Base setup, SS / hold           +64.4 / +10.1 ps       +89.7 / +6.1 ps
Revision setup, SS / hold       +54.9 / +10.5 ps       +83.5 / +6.1 ps
Flat setup, base / revision     +51.3 / +44.4 ps       +27.9 / +27.9 ps
Flat hold, ideal inputs         +10.1 / +10.5 ps       +6.1 / +6.1 ps
SLVT share                      0% at each level       2 top cells, lane 0
Top cell area, base             4,486.6 um2            4,235.8 um2
Hold buffers, lane / top /      1,338 / 4,941 / 4,943  1,229 / 1,958 / 2,207
revision
Lane power                      36.47 mW               39.89 mW
Skew across hierarchy, SS / FF  52.2 / 58.1 ps         69.1 / 55.8 ps
Lane static drop                0.49%                  0.53%
Revision instances              40                     281
=============================== ====================== ======================

Not checked
===========

Steps 1, 2, 4, 6 and 7 were not signed off whole. The flat timing of step
3 was run by the review alone (-14.0 ps on ``st_ready``, mended in step 5).
The top's power and static drop with the lanes' own power, and the east
channel's overflow, were not measured for step 8. The flat checks of step
8 read the lane that the lane's sign-off folder held then, the step 3
lane, so their figures (+27.9 ps, skew 69.1 and 55.8 ps) are not those of
the final lane; run 28 gives those. The grade's figures are
not recorded in ``signoff.csv`` but for the lane's.
