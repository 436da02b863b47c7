.. ---------------------------------------------------------------------------
.. 12-top-scan.rst
.. Top scan chains, dense top grid and a whole sign-off
.. ---------------------------------------------------------------------------

=====================================
Run 12: top scan chains and top grid
=====================================

The top was taken from its floorplan to GDS again (commit 71613ce) with
three changes: its core-domain flip-flops swapped for scan flip-flops and
stitched into eight chains through the lanes, M8 and M9 laid as dense
straps, and port buffers on ``rst_n`` and ``apb_presetn``. The whole sign-off
run ended SIGNOFF FAIL with four failed and two open checks.

Scan and routing
================

Scan raised the east channel's density in the store output band from
65-69% to 72-75%, since ``SDFHx1`` is 25% wider than ``DFFHQNx1``. The
repair after the clock tree then rebuilt about 1,000 buffers on paths that
already met, and many of the new ones landed tens of microns from their
loads. The table gives global route overflow over the reserve-adjusted
capacity for the variants that were placed and routed globally, each from
the same floorplan.

============================================================== ========
Variant                                                        Overflow
============================================================== ========
No scan (as run 07)                                            75
Scan flops, chains not stitched                                753
Chains in bands of 20 rows across each slab                    727
Chains by nearest neighbour                                    892
Rows in the east channel, columns elsewhere, lane pin last     735
As above, setup repair without buffer removal                  1,018
As above, setup repair aiming 30 ps short of zero              875
Chains with a top flop next to each scan port                  1,229
As above, setup repair by sizing and swaps only                270
============================================================== ========

With the lane's scan output last, ``scan_out`` missed its func-mode budget
by 74 ps, and every such miss set off the broad rebuffering. With one top
flop between each scan input and its lane, and a top flop last, no scan
path misses in func mode, and the sizing-only repair gave 270 tracks of
overflow with setup slack of +99.6 ps at global route. Detailed routing
ended with no violation. The scan shift check passed on all eight chains
(2,967 to 3,164 flip-flops each).

Power grid
==========

M8 and M9 were laid as 1.6 um straps with the rails alternating at the
1.0 um spacing of wide metal, a pitch of 5.2 um for each rail, in place of
one strap of each rail every 25 um. Each bump of the staggered array feeds
the three M9 straps of its rail under the pad.

============ ================ ================
Rail         Run 10           Run 12
============ ================ ================
VDD          4.89%            2.16%
VSS          9.95%            1.93%
============ ================ ================

A probe on run 07's layout with the new grid had read 0.61% and 0.75%, but
that run took only the channels' 17 mW, because the lanes' power comes from
the power check, which it left out. It is not counted as a result. Each lane
is taken as one load at its middle, and the drops fall in two classes by
lane column: 2.01-2.16% on VDD for columns 1 and 3, 1.63-1.70% for columns
0 and 2, and the reverse on VSS. Lane middles sit 91.584 um apart, which is
close to 8.5 times the 10.8 um M7 pitch, so alternate columns had their
nearest M7 strap on alternate rails.

Sign-off
========

.. code-block:: text

   FAIL  structure    7 of 9 items passed
           fail pending/constant_output, pending/unread_input: nothing fails under
                the pending row: remove the row
   FAIL  electrical   8 of 13 items passed
           fail slew/func/SS: 42 pins over; worst rebuffer3562/Y 0.57 ns (at most 0.32)
           fail port_buffers: 4 ports meet logic with no buffer or pad between:
                scan_out[0], scan_out[2], scan_out[4], scan_out[6]
   FAIL  equiv        5 of 6 items passed
           fail macros: 16 of 2008 macro inputs differ from the synthesised netlist:
                gen_pair[3].u_secondary/scan_in[0], ...
   FAIL  rtl          5 of 6 items passed   (the same 16 lane scan inputs)
   OPEN  ir           1 of 2 items passed
           fail drop/VDD: 2.1567 % (at most 2), 15.1 mV at gen_pair[1].u_primary
   PASS  slack        42 of 42 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   figures: setup_slack_ns=0.025945 hold_slack_ns=0.004399 cell_area_um2=4445.8
            ir_drop_pct=2.1567 clock_skew_ns=0.034465 power_mw=307.46
   SIGNOFF FAIL drumlin_fpu (not signed off): 24 passed; failed: equiv, rtl,
            structure, electrical; open: ir, record

The structure items now pass, so their pending rows were removed. The slew
misses are the inverters that drive the store ports over about 50 um of
wire, which the repairs did not size because the output ports carried no
slew limit of their own. The four scan outputs whose chains end close to
their pins had no buffer. The lanes' scan inputs moved from tie cells onto
the chains, which the equivalence checks compare unless they are held. Each
of these is addressed for run 13. Setup slack fell from +123 ps to +26 ps,
and hold from +14.2 ps to +4.4 ps, with the scan flip-flops and the
sizing-only repair.
