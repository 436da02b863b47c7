.. ---------------------------------------------------------------------------
.. 07-top-route.rst
.. Top routed to GDS with FIFO entries grouped by pair
.. ---------------------------------------------------------------------------

=====================================
Run 07: top routed, FIFOs by pair
=====================================

The store FIFO entries, merge and spare registers of pairs 0 and 1 (whose
output registers lie in the upper half of the band) were placed at the
north-east corner for both rows, and those of pairs 2 and 3 at the
south-east corner. The doublewords bound for the far corner are registered
in the centre channel and cross one row of lanes on M7. Layout only: the
FIFO logic of each bit is independent in the RTL.

Several attempts were made on the way (runs A to G of the record).

===== =========================================== ==========================
Try   Change                                      Result
===== =========================================== ==========================
A     entries grouped by pair                     2,911 overflows after the
                                                  tree: repair buffers of the
                                                  cross-corner wires landed
                                                  in the east channel
B     cross-corner registers in the centre        the router's repair added
      channel                                     14,817 buffers against
                                                  crosstalk, 24,389 overflows
D     crosstalk cures off from the floorplan      55 overflows, +89 ps,
                                                  detailed route clean
F     port buffers kept (delivered)               60 overflows, +104 ps,
                                                  hold +15.8 ps, detailed
                                                  route clean
G     rst_n and apb_presetn buffered too          128 overflows, detailed
                                                  route failed, reverted
===== =========================================== ==========================

No limit asks for the crosstalk buffering, which the router adds by default
and which put 12,845 buffers into or over the lanes. It is turned off for the
top in its database settings.

============================================ ============== ==============
Figure                                       Run 06         Run 07 (F)
============================================ ============== ==============
Overflow at the placement estimate           854            37
Busiest east-channel cut (770 tracks)        698            612
Overflow at global route                     1,150          60
Share of the die over capacity               3.2%           2.0%
Setup at global route (SS)                   -155 ps        +104 ps
Hold at global route (FF)                    -43 ps         +15.8 ps
Router violations after detailed route       not routed     0
============================================ ============== ==============

The remaining 60 overflows are over the reserve-adjusted capacity. No edge
is short of physical tracks, and detailed routing finished with no
violation. The top took 5,358 hold buffers, mostly on the 512 ``ld_data``
inputs, whose paths start at a 500 ps clock tree.

The whole sign-off of this layout (48 minutes) passed drc, lvs, routing,
equiv, rtl, gatesim, bench, coverage, mutants, power and the func timing at
every corner (setup +123 ps at SS, hold +14.2 ps at FF). It failed these
items.

.. code-block:: text

   structure   8 constant outputs (scan_out), 38 unread inputs
   crossings   37 crossings with no [[crossing]] entry, func and shift
   ir          drop/VDD 5.13 % (at most 2), drop/VSS 14.6 % (at most 2)
   slack       hold/shift/SS -0.357 ns, u_apb.request to u_apb.u_request_sync.meta
   electrical  2 ports meet logic with no buffer: apb_presetn, rst_n
   record      runs/signoff.csv has no row for drumlin_fpu

The crossings, the unread free bits and the shift-mode hold are constraint
and configuration faults, addressed after this run (run 08). The scan
outputs are constant and the scan inputs unread because the top has no scan
chains yet. The port buffers on the two resets need a layout change that
broke routing in try G. The drop at the top comes from 307 mW on 0.078 mm2
(the eight lanes' own runs give 290 mW of it) fed from single points at the
bump sites, with no VSS bump in the east 50 um of the die.

.. image:: ../doc/images/drumlin_fpu_route.png
   :width: 600

The routed top of try F, with the primary row to the north and the east
channel at the right.

