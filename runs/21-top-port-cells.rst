.. ---------------------------------------------------------------------------
.. 21-top-port-cells.rst
.. Top port cells fixed at their pins and hold for any driver
.. ---------------------------------------------------------------------------

=====================================================
Run 21: port cells at their pins, hold for any driver
=====================================================

Run 21 is the series of top layouts built in a working folder with
``make final-top THREADS=8`` while the port cells were moved to their pins.
In release 1.0 the port buffers were placed, not fixed, and 211 inputs
reached their nearest cell more than 10 um from the pin (the pin distance
script on run 20's layout; ``scan_in[5]`` 126.8 um to a hold buffer,
``ld_data[241]`` 95.8 um to its port buffer). Hold at those inputs then
rested on the constraints' BUFx2 driver, which the long pin net slowed.

Every input but the clocks now has a port buffer, and every output other
than the store bus a buffer or inverter, placed on the free sites nearest
its pin and fixed before global placement. Their pin nets are kept from
the repairs. The layout takes the data inputs as ideal (no driving cell,
0 ps transition) through the constraints' ``IDEAL_INPUTS`` switch, and the
new own checks ``flat-ideal`` and ``eco-flat-ideal`` time the routed
layouts that way at SS, TT and FF in both modes.

The new check was first run on release 1.0's sign-off outputs (run 20's
build), where it fails as it must:

.. code-block:: text

   check flat-ideal FAIL 2 of 6 runs, hold WNS in ps with ideal data inputs: slow/func -12.9
         slow/shift -12.9 typical/func -4.4 typical/shift -4.4 fast/func 0.9 fast/shift 0.9

The layouts of the series were timed in a plain timing session on the
flow's own parasitics, each corner in a session of its own, with the
constraints' BUFx2 and with ideal data inputs. The worst hold slack of
func mode is given (shift mode gave the same figures).

============================================= ========= ========= ========= =========
Layout                                        SS BUFx2  SS ideal  TT ideal  FF ideal
============================================= ========= ========= ========= =========
Ideal clocks too, hold margin 15 ps           -2.6      +11.3     +9.2      +6.4
Clocks on BUFx2, hold margin 15 ps            +4.7      +0.4      -2.2      -1.0
Clocks on BUFx2, hold margin 25 ps            +15.0     +10.6     +5.6      +1.0
Same, port buffer for ``apb_pready``          +5.1      +0.8      +6.5      +5.8
15 ps, inputs 15 ps more (the last layout)    +1.1      +1.1      +1.2      +2.6
============================================= ========= ========= ========= =========

In the first layout the clock pins were ideal as well. The clock roots'
transition then differed from sign-off's, and a scan hop from
``in_instr[11]`` into a load return register, whose branch is clocked
60 ps after the tree, missed hold by 2.6 ps with the BUFx2. The clock
pins keep the BUFx2 since. With a 15 ps hold margin the load return
inputs came out up to 2.2 ps short once routed: their registers are
clocked 25 to 38 ps after the mean arrival, and the routed wires and
branch were slower than the global routes. A 25 ps margin everywhere
closed them, with 3,706 hold buffers put in at the clock tree step and
1,049 at global route, against 1,416 and 1,151 in release 1.0. It also put
231 more hold buffers into the foot of the store band (306 against 75 in
the east channel from y 55 to 105 um), and there the chip-top revision's
route of every net stood at 5,708 violations after nine rounds, where
release 1.0's had closed in five. The last layout keeps the 15 ps margin
for every path and takes the input paths 15 ps more, through an earlier
minimum input delay in the layout's constraints (``INPUT_HOLD_MARGIN``),
which sign-off and the flat timing runs leave out. Its worst hold is a scan
hop from ``u_load.lane_valid[1]`` to ``u_load.lane_data[200]`` at every
corner, and its input paths hold by 14 ps or more with ideal inputs. It
has 2,457 hold buffers from the clock tree step and 2,484 from global
route, and 99 in the foot of the store band. Run 23 built the same layout
from a clean checkout.

``apb_pready`` also feeds the APB block's own logic, so its net had two
loads and no output buffer, and its inverter stood 26 um from the pin. It
has a port buffer now, which drives both and is left to the placer. A
layout that left the block's own load ahead of that buffer, so that the
buffer could be fixed too, routed with three pairs of M7 wires on shared
tracks along a lane's west edge: detailed routing stood at 508 violations
for four rounds, ended at 11, and the reroute step took them to 175 before
it was stopped. That change was taken back, and ``apb_pready`` is listed
as open.

The largest distances from a pin to its nearest cell, by the pin distance
script:

=================== ===================== ==========================
Pins                Release 1.0 (run 20)  Last layout of run 21
=================== ===================== ==========================
Inputs              126.8 um              3.40 um (``st_ready``)
Outputs             67.0 um               25.69 um (``apb_pready``)
Store bus outputs   59.1 um               60.09 um
Clock pins          12.0 um               17.45 um (``apb_pclk``)
=================== ===================== ==========================

``st_ready``'s port buffer is 3.4 um from its pin because the store output
registers fill the rows next to it. The store bus outputs keep their
drivers beside their registers by design (specification, section 14.4).
