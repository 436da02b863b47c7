.. ---------------------------------------------------------------------------
.. 08-own-checks.rst
.. The project's own checks on the routed lane and top
.. ---------------------------------------------------------------------------

=============================
Run 08: own checks
=============================

``make own-checks`` ran on the routed lane of run 05 and the routed top of
run 07 (commit 58cba0f), with the netlists and parasitics that the two
sign-off runs exported. Each check was first seen to fail on a bad input
(SLVT cells swapped in, a broken scan-in connection, a scan enable tied
low, an unknown flag output, extra clock skew, a missing parasitics file).

.. code-block:: text

   vt-lane           PASS SLVT fpu_lane 0.0% against 25%, LVT 1.6%, RVT 98.4% of 17012 cells
   vt-top            PASS SLVT drumlin_fpu 0.0%, fpu_lane 0.0% against 25%, all 163813 cells
   utilization-lane  PASS 47.9% against 50%
   scan-lane         PASS 2 of 2 chains of 1179/1179 flops match the netlist and pass the shift test
   scan-top          FAIL 8 chains of 0/0/0/0/0/0/0/0 flops
   xstate-lane       PASS flg_raised known in all 9 cycles from the last of 4 reset cycles
   xstate-top        PASS iss_credit, st_valid, cmp_valid, apb_pready, apb_pslverr known
   flat-slow         PASS setup WNS 31.7 ps, skew clk 31.7 ps against 100 ps over 24597 registers
   flat-fast         PASS hold WNS 12.5 ps, skew clk 24.7 ps against 100 ps over 24597 registers
   8 passed, 1 failed

The flat timing reads both levels' netlists with each lane copy's
parasitics by path, at SS for setup and FF for hold. Its worst setup path
lies inside a lane, so the top adds nothing to it. 65 tie-cell drivers have
no parasitics. The four-state reset check of the lane judges only
``flg_raised``, which the top gathers into the sticky flags. ``scan_out[0]``
of the lane stays unknown after a functional reset, because its chain ends
on a load-buffer data flip-flop, which has no reset.

The top scan check fails because the top flow does not yet swap its
flip-flops for scan flip-flops or join the lanes' chains.
