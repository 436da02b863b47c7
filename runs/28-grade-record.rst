.. ---------------------------------------------------------------------------
.. 28-grade-record.rst
.. Clean-checkout sign-off of both grades, figures recorded
.. ---------------------------------------------------------------------------

=================================================
Run 28: both grades signed off, figures recorded
=================================================

Run 28 is ``make check-tools`` and ``make signoff SIGNOFF_OPTIONS=--record``
in a fresh clone of commit bb52275 with an empty build folder and the
locked limits beside the clone. Make built both grades side by side, the
900 MHz grade at 8 threads and the 1.0 GHz grade at 7, signed off each
grade's lane, base and revision with ``--record``, built each grade's
hand-off and ran each grade's own checks. It took 132 minutes and exited
with status 0. The 1.0 GHz rows of the top and the revision were added to
``signoff.csv`` (commit 6e1afaf); every other row was written
with the value it had.

Sign-off
========

All six configurations passed:

.. code-block:: text

   SIGNOFF PASS fpu_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS drumlin_fpu: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS drumlin_fpu_eco: 30 passed; not applicable: antenna, rebuilt, faults, record
   SIGNOFF PASS fpu_lane_1000: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS drumlin_fpu_1000: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS drumlin_fpu_1000_eco: 30 passed; not applicable: antenna, rebuilt, faults, record

The 1.0 GHz top and revision:

.. code-block:: text

   drumlin_fpu_1000
   setup/func/SS 0.089653 ns, st_ready to u_store.head_data[239]$_DFFE_PP_/D
   hold/func/FF  0.006131 ns, u_load.lane_slot[2]$_DFF_P_/QN to u_issue.gen_thread[0].u_arrival.tail[1]$_DFFE_PP_/SI
   port_buffers  0 ports meet logic with no buffer or pad between
   power         each fpu_lane counts with the 39.89 mW of its own run
   figures: cell_area_um2=4235.8 power_mw=337.43 ir_drop_pct=1.603 setup_slack_ns=0.089653 hold_slack_ns=0.006131

   drumlin_fpu_1000_eco
   setup/func/SS 0.08352 ns, st_ready to u_store.head_data[241]$_DFFE_PP_/D
   hold/func/FF  0.006119 ns, u_load.lane_slot[2]$_DFF_P_/QN to u_issue.gen_thread[0].u_arrival.tail[1]$_DFFE_PP_/SI
   frozen        clock_tree, logic, pin_order, outline: 0 changes
                 cells_added 276, cells_resized 14, cells_moved 5, nets_rerouted 20955
   goals         eco_instances 281 (at most 1500)
   figures: cell_area_um2=4260.1 power_mw=337.24 setup_slack_ns=0.08352 hold_slack_ns=0.006119

   FLW-8003  Instances added 276, moved 5, removed 0.      (revision's script)

The 900 MHz figures are those of runs 23 and 24, and its lane, base and
revision DEF files compare byte-equal with run 24's:

.. code-block:: text

   fpu_lane          equal
   drumlin_fpu       equal
   drumlin_fpu_eco   equal

The 1.0 GHz lane, base and revision DEF files compare byte-equal with
those of run 26's last build (step 8, with the lane rebuilt at 7 threads),
so run 26's layout figures stand for this run's layouts.

The 1.0 GHz top's power and static drop now count the lanes at their own
run's power (39.89 mW each): 337.43 mW at TT on the workload, VDD 1.60%
and VSS 1.35% (11.2 and 9.4 mV), against 308.55 mW, 1.46% and 1.23% at
900 MHz. The levels check read the 1.0 GHz lane's run and passed.

Own checks
==========

Both grades passed 19 of 19 own checks. The 1.0 GHz flat checks:

.. code-block:: text

   flat-slow       PASS setup WNS 38.8 ps, skew clk 73.3 ps against 100 ps
   flat-fast       PASS hold WNS 6.1 ps, skew clk 51.7 ps
   flat-ideal      PASS 6 of 6 runs, hold WNS slow 23.5, typical 12.9, fast 6.1 ps
   eco-flat-slow   PASS setup WNS 38.8 ps, skew clk 62.9 ps
   eco-flat-fast   PASS hold WNS 6.1 ps, skew clk 44.7 ps
   eco-flat-ideal  PASS 6 of 6 runs, hold WNS slow 23.4, typical 12.9, fast 6.1 ps
   scan-top        PASS 8 of 8 chains of 3174/2957/2933/3198/3108/3023/2987/3145 flops
   vt-top          PASS SLVT drumlin_fpu 0.0%, fpu_lane 0.0% against 25%
   handoff-sdc     PASS 6 of 6 hand-off SDC files read, 0 errors, 0 warnings

The flat setup of both revisions is now the lane's own worst path
(``u_fma.m1_b[34]`` into the multiplier tree's ``hold[64]`` register,
+38.8 ps), and nothing across the lane boundary is worse. Run 26's flat
figures (+27.9 ps, skew 69.1 ps) were read with the lane that the lane's
sign-off folder then held, an earlier layout (the step 3 lane, 7,005.7
um2, +32.1 ps), the same cause that failed its levels check; they are replaced
by this run's.

Grades compared
===============

Hold buffers are the cells named by the repairs' hold step in the final
netlists. The east channel's overflow is the sum of the global router's
overflow over the gcell edges from x 370.062 um to the die's east edge
(``scripts/channel_overflow.py`` on the base's congestion report and the
revision's). Power is at TT on the workload, with the register-file
macros at their estimates.

=============================== ====================== ======================
Figure                          900 MHz (run 28)       1.0 GHz (run 28)
=============================== ====================== ======================
Lane setup, SS / hold, FF       +69.8 / +13.2 ps       +38.8 / +13.5 ps
Base setup, SS / hold, FF       +64.4 / +10.1 ps       +89.7 / +6.1 ps
Revision setup, SS / hold, FF   +54.9 / +10.5 ps       +83.5 / +6.1 ps
Flat setup, base / revision     +51.3 / +44.4 ps       +38.8 / +38.8 ps
Flat hold, base / revision      +10.1 / +10.5 ps       +6.1 / +6.1 ps
Flat hold, ideal inputs         +10.1 / +10.5 ps       +6.1 / +6.1 ps
SLVT share                      0% at each level       2 top cells, lane 0
Top cell area, base / revision  4,486.6 / 4,489.5 um2  4,235.8 / 4,260.1 um2
Hold buffers, lane / top /      1,338 / 4,941 / 4,943  1,229 / 1,958 / 2,207
revision
Lane power                      36.47 mW               39.89 mW
Top power, base                 308.55 mW              337.43 mW
Skew across hierarchy, SS / FF  52.2 / 58.1 ps (base)  73.3 / 51.7 ps (base)
                                55.4 / 60.0 ps (rev.)  62.9 / 44.7 ps (rev.)
Static drop, lane               0.49%                  0.53%
Static drop, top VDD / VSS      1.46% / 1.23%          1.60% / 1.35%
East channel overflow, base /   21 / 171 tracks        12 / 30 tracks
revision
Revision instances              40                     281
=============================== ====================== ======================

900 MHz hand-off against run 24's
==================================

After the run, the 46 files of the 900 MHz hand-off were compared with
run 24's by content. The netlists, parasitics, abstracts, timing views and
the lane's mode constraints are byte-equal. The three GDS files differ in
their header dates only: a layout comparison (KLayout's ``LayoutDiff`` on
the whole hierarchy) found the geometry identical. The top's mode
constraints differ in the ``-reference_pin`` of the port delays alone,
since the views script now reads the parasitics before the constraints
and so chooses the reference register on routed wires, as in the 1.0 GHz
grade. The views' logs differ.

Not checked
===========

The SLVT share of the 1.0 GHz revision's fill cells is not counted by
``vt-top``.
