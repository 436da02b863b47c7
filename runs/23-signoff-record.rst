.. ---------------------------------------------------------------------------
.. 23-signoff-record.rst
.. Clean-checkout sign-off of both revisions, figures recorded
.. ---------------------------------------------------------------------------

=========================================================
Run 23: both revisions signed off, figures recorded
=========================================================

Run 23 is ``make signoff THREADS=8 SIGNOFF_OPTIONS=--record`` in a fresh
clone of commit 865219d with an empty build folder and the locked limits
beside the clone. Make synthesized both levels, built the lane, the base
and the chip-top revision to GDS, ran the sign-off command on each with
``--record``, built the hand-off and ran the own checks. It took 121
minutes and exited with status 0. The base and the revision it built are
the same layouts as the last ones of runs 21 and 22 (their DEF files
compare equal), and the lane is release 1.0's.

.. image:: ../doc/images/drumlin_fpu_eco_route.png
   :width: 400

.. code-block:: text

   SIGNOFF PASS fpu_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   figures: setup_slack_ns=0.069752 hold_slack_ns=0.01324 power_mw=36.474 cell_area_um2=2553.3

   SIGNOFF PASS drumlin_fpu: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   hold/func/SS  0.01076 ns, u_load.lane_valid[1]$_DFF_P_/QN to u_load.lane_data[200]$_DFF_P_/SI
   hold/func/FF  0.01014 ns, u_issue.gen_lane[4].bypass_c[0]$_DFF_P_/QN to u_load.lane_data[387]$_DFF_P_/SI
   setup/func/SS 0.064412 ns, scan_in[6] to u_store.primary_row[0][243]$_DFFE_PP_/SI
   port_buffers  0 ports meet logic with no buffer or pad between
   figures: cell_area_um2=4486.6 power_mw=308.55 setup_slack_ns=0.064412 hold_slack_ns=0.01014

   SIGNOFF PASS drumlin_fpu_eco: 30 passed; not applicable: antenna, rebuilt, faults, record
   frozen        clock_tree, logic, pin_order, outline: 0 changes
                 cells_added 39, cells_resized 7, cells_moved 1, nets_rerouted 21981
   hold/func/SS  0.013788 ns, u_load.lane_valid[1]$_DFF_P_/QN to u_load.lane_data[200]$_DFF_P_/SI
   goals         eco_instances 40 (at most 1500)
   figures: cell_area_um2=4489.5 power_mw=308.4 setup_slack_ns=0.054906 hold_slack_ns=0.01045

   FLW-8003  Instances added 39, moved 1, removed 0.      (revision's script; nets_changed 1700)

The own checks passed 19 of 19, the three new ones among them:

.. code-block:: text

   flat-slow       PASS setup WNS 51.3 ps, skew clk 52.2 ps against 100 ps
   flat-fast       PASS hold WNS 10.1 ps, skew clk 58.1 ps against 100 ps
   flat-ideal      PASS 6 of 6 runs, hold WNS in ps with ideal data inputs: slow/func 10.6
                        slow/shift 10.6 typical/func 10.1 typical/shift 10.1 fast/func 10.1 fast/shift 10.1
   eco-flat-slow   PASS setup WNS 44.4 ps, skew clk 55.4 ps against 100 ps
   eco-flat-fast   PASS hold WNS 10.5 ps, skew clk 60.0 ps against 100 ps
   eco-flat-ideal  PASS 6 of 6 runs, hold WNS in ps with ideal data inputs: slow/func 13.7
                        slow/shift 13.7 typical/func 11.8 typical/shift 11.8 fast/func 10.5 fast/shift 10.5
   scan-top        PASS 8 of 8 chains of 3133/2998/2961/3170/3115/3016/2983/3149 flops
   handoff-sdc     PASS 6 of 6 hand-off SDC files read, 0 errors, 0 warnings

The worst hold of both revisions, with either driver, is now a scan hop
into a load return register at about +10 ps. The load return inputs hold
by 14 ps or more with ideal inputs, where release 1.0 missed by 12.9 ps.

The table compares release 1.0 (run 20) with this run. Release 1.0's
ideal-input figures come from the new own checks run on run 20's sign-off
outputs. The hold buffers are the cells named by the repairs' hold step in
the final netlist. The east channel's overflow is the sum of the global
router's congestion markers east of the lanes (``scripts/channel_overflow.py``
with the region 370.062 0 382.05 203.04), from the base's global route and
from the revision's.

=============================== ====================== ======================
Figure                          Release 1.0 (run 20)   Run 23
=============================== ====================== ======================
Base hold, BUFx2, SS / FF       +2.2 / +6.9 ps         +10.8 / +10.1 ps
Base hold, ideal inputs, SS/FF  -12.9 / +0.9 ps        +10.6 / +10.1 ps
Revision hold, BUFx2, SS / FF   +9.3 / +10.9 ps        +13.8 / +10.5 ps
Revision hold, ideal, SS / FF   -9.7 / +2.2 ps         +13.7 / +10.5 ps
Base setup, SS                  +93.7 ps               +64.4 ps
Revision setup, SS              +47.2 ps               +54.9 ps
Hold buffers at the top         2,567                  4,941
Top cell area                   4,302.0 um2            4,486.6 um2
Top power (TT, workload)        307.95 mW              308.55 mW
Skew across hierarchy, SS / FF  61.7 / 57.4 ps         52.2 / 58.1 ps
East channel overflow, base     4 tracks on 4 edges    21 tracks on 21 edges
East channel overflow, revision 189 tracks             171 tracks
Largest input pin to cell       126.8 um               3.40 um
Revision instances added/moved  67 / 18                39 / 1
Revision nets routed again      17,945                 21,981 (1,700 changed)
=============================== ====================== ======================

The base's setup slack fell from +93.7 to +64.4 ps. Its worst path is now
``scan_in[6]`` to the first flop of its chain, in func mode at the scan
ports' 50% budget, where the fixed port buffer drives about 9 fF of wire
and eight hold buffers follow (``hold10489`` to ``hold10493`` from the
clock tree step's repair, ``hold13189`` to ``hold13191`` from the global
route step's). A later reading of this run's base layout at FF, with its
parasitics and the ``BUFx2`` driver, gives the cause of most of them: the
chain's first flop, ``u_store.primary_row[0][243]``, is clocked at 306.7
ps, 57.5 ps after the budget's reference register at 249.2 ps, so the path
needs about 73 ps from the pin (with 8 ps of uncertainty and 8.4 ps of
hold time) and about 103 ps with the layout's 30 ps of hold margin. The
eight buffers give 138.8 ps, and the path holds by 86.1 ps in both modes.
Why the repairs put in about 56 ps more than the margins ask was not
traced.

The run recorded the new figures of both tops in ``runs/signoff.csv`` and
the lane's unchanged ones. The ``--release`` run of a commit that holds
them is run 24 (commit 07d08fc), which gave the same figures and layouts.
