.. ---------------------------------------------------------------------------
.. 31-spares.rst
.. Spare cell groups in the 1.0 GHz lane and top
.. ---------------------------------------------------------------------------

=============================================
Run 31: spare cells in the 1.0 GHz grade
=============================================

Run 31 adds the spare cell groups of specification section 20 to the lane
and the top of the 1.0 GHz grade and signs both off whole. It was built in
the working folder with ``make GRADE=1000`` at seven threads on this
machine, on commit 9afba6f with uncommitted work.

The groups are placed after global placement, on sites chosen among the
register centres so that every register lies within 0.8 times the reach of
a site. The detailed placer can then move a group's cells off its site and
every register still finds a group within 20 um in the lane and 30 um at
the top.

Lane
====

The lane holds 13 groups, 182 cells or 0.99% of its 18,425 cells, and
every register lies within 16.0 um of a site. Its whole sign-off passed:

.. code-block:: text

   [INFO FLW-7711] Placed 13 spare groups of 14 cells, every register within 16.0 um of a site.
   figures: ... cell_area_um2=2579.2 ... power_mw=39.91 period_ns=1 setup_slack_ns=0.042316 hold_slack_ns=0.010684
   SIGNOFF PASS fpu_lane_1000: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Its utilization is 56.3% in the sign-off report. An earlier lane, placed
with the first site rule below, read +40.1 ps of setup and +11.6 ps of hold
in a sign-off of some of the checks.

Top
===

The first site rule chose sites for all registers together and took each
group's flip-flop clock from the register nearest to its site. No spare
flip-flop came to sit on ``apb_pclk``, so a change in the APB unit could
not have used one. The rule now covers the registers of each clock apart
(``scripts/spare_sites.py``). The top then holds 39 groups, 37 clocked from
``clk`` and 2 from ``apb_pclk``, and every register lies within 24.0 um of
a site.

With the groups in place the top's fill stopped, because the base filled
with RVT and LVT cells alone (run 26, step 5) and found no SLVT filler to
put beside an SLVT cell. The base now fills with the platform's whole list,
SLVT fillers included, as the chip-top revision already did.

.. code-block:: text

   [INFO FLW-7711] Placed 39 spare groups of 14 cells, every register within 24.0 um of a site.

The fill step's error, that no filler was found for SLVT cells, stands in
the implementation tools' README, section 7.

The whole sign-off of the top then failed only its slack check, on one
scan hop at FF:

.. code-block:: text

   FAIL  slack        40 of 42 items passed, 172 s
         fail hold/func/FF: -0.00815 ns (at least 0), u_load.lane_data[136]$_DFF_P_/QN to u_issue.gen_lane[0].addr_c[5]$_DFF_P_/SI; 1 of 13354 endpoints miss, by 0.00815 ns in all
   figures: ... cell_area_um2=4266.6 ... power_mw=337.7 period_ns=1 setup_slack_ns=0.07704 hold_slack_ns=-0.00815 ...
   SIGNOFF FAIL drumlin_fpu_1000 (not signed off): 29 passed; failed: slack; not applicable: frozen, antenna, rebuilt, faults

The same hop failed ``hold/shift/FF`` by the same 8.15 ps. Run 32 repairs
it.

Figures
=======

The table compares the grade's recorded figures (run 28) with this run's.
Setup is at SS and hold at FF.

=============================== ====================== ======================
Figure                          Run 28                 Run 31
=============================== ====================== ======================
Lane setup / hold               +38.8 / +13.5 ps       +42.3 / +10.7 ps
Lane cell area                  2,560.3 um2            2,579.2 um2
Lane utilization                \-                     56.3%
Lane power                      39.89 mW               39.91 mW
Top setup / hold                +89.7 / +6.1 ps        +77.0 / -8.2 ps
Top cell area                   4,235.8 um2            4,266.6 um2
Top power                       337.43 mW              337.7 mW
Spare groups, lane / top        none                   13 / 39
Spare flip-flops on apb_pclk    none                   2
=============================== ====================== ======================

Not checked
===========

The top's hold miss was left to run 32, and the top was not signed off
whole again after it. The lane's utilization before the spares was not
read.
