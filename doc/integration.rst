.. ---------------------------------------------------------------------------
.. integration.rst
.. Chip integration notes for both revisions of the top
.. ---------------------------------------------------------------------------

==============================
Drumlin-FPU integration notes
==============================

1 Design
========

Drumlin-FPU (``drumlin_fpu``) is a binary64 SIMD multiply-add coprocessor in
ASAP7, 382.05 x 203.04 um, closed for 900 MHz (1,111 ps) at the SS corner.
It holds eight hardened ``fpu_lane`` partitions in two rows of four, with
the top's own logic in the channels between them (the specification,
section 14).

The block is handed over in two revisions. The base revision has its store
bus in the north half of the east edge. The chip-top revision is an ECO on
the routed base. It moves the store bus pins to the south half of the east
edge and is closed to revised port budgets (the specification, section 18).
Function, lanes, clock tree, die, power grid and every other pin are those
of the base. The table lists what differs.

================================ ========================== ============================
Item                             Base                       Chip-top revision
================================ ========================== ============================
Store bus pins, east edge        113.488 to 201.936 um      11.984 to 100.432 um
Load return input budget         40% of the period          48% of the period
Store and completion out budget  42% of the period          52% of the period
Hand-off folder                  ``build/handoff/base``     ``build/handoff/eco``
Measured figures                 run 39                     run 39
================================ ========================== ============================

The block comes in two speed grades, 900 MHz (1,111 ps) and 1.0 GHz
(1,000 ps), with the same pins, die, function and cycle behaviour. Each
grade has both revisions and its own lane, and its views must not be mixed
with the other grade's: the lane's timing views differ, and so do the top's
layouts (section 10). The sections below give the 900 MHz grade's figures
unless they name the other.

Run 39 is the sign-off run of the present 900 MHz layouts. It rebuilt the
base and the revision with the mended APB unit in the working folder, from
the files of commit d1c775b, and signed off the lane, the base and the
revision with ``make signoff`` and ``--record``, which also built the
hand-off and ran the own checks. Every measured figure below is from run 39
and is for the base unless it says otherwise. The revision's figures are
given where they differ from the base's. The lane's layout and figures are
those of release 1.0 (runs 18 and 20). A figure from another run names it.

2 Pins
======

2.1 Signal pins
---------------

Every signal pin sits on the die edge. Pins on the west and east edges are
on M4 (0.084 x 0.024 um) or M6 (0.070 x 0.032 um), and those on the north
and south edges on M5 (0.024 x 0.084 um), the first figure being the depth
into the die. On the west edge consecutive pins alternate between M4 and M6.

The table gives the pins of the base by interface. Spans are pin centres
along the edge, measured from the south-west corner of the die (y on the
west and east edges, x on the north and south edges). Each row is listed
from south to north, or from west to east.

===== ====================== ====== ================== ============================ =====
Edge  Pins                   Layers Span (um)          Order                        Count
===== ====================== ====== ================== ============================ =====
west  ``ld_data``            M4, M6 1.164 to 94.524    bit 254 first, down to bit 0 255
west  ``ld_thread``,         M6, M4 94.864 to 95.244   as listed                    2
      ``ld_valid``
west  ``iss_credit``         M4, M6 95.580 to 95.888   bit 1, bit 0                 2
west  ``iss_thread``         M4     96.204                                          1
west  ``iss_instr``          M4, M6 96.528 to 101.196  bit 31 first, down to bit 16 16
west  ``clk``                M4     101.532                                         1
west  ``rst_n``              M4     101.820                                         1
west  ``iss_valid``          M6     102.160                                         1
west  ``iss_instr``          M4, M6 102.444 to 107.152 bit 0 first, up to bit 15    16
west  ``ld_data``            M4, M6 107.484 to 201.852 bit 255 first, up to bit 511 257
east  ``cmp_valid``          M4     3.708                                           1
east  ``cmp_thread``         M6     9.168                                           1
east  ``st_``, base          M6     113.488 to 201.936 ``st_ready``,                579
                                                       ``st_byte_en[63:0]``,
                                                       ``st_data[511:0]``,
                                                       ``st_thread``, ``st_valid``
east  ``st_``, revision      M6     11.984 to 100.432  the same                     579
north ``apb_``               M5     175.260 to 206.748 ``apb_pclk``,                83
                                                       ``apb_presetn``,
                                                       ``apb_psel``,
                                                       ``apb_penable``,
                                                       ``apb_pwrite``,
                                                       ``apb_paddr[0:11]``,
                                                       ``apb_pwdata[0:31]``,
                                                       ``apb_prdata[0:31]``,
                                                       ``apb_pready``,
                                                       ``apb_pslverr``
south ``scan_en``            M5     12.156                                          1
south ``scan_in``,           M5     34.524 to 369.852  ``scan_in[k]`` then          16
      ``scan_out``                                     ``scan_out[k]``, k from
                                                       0 to 7
===== ====================== ====== ================== ============================ =====

The west edge pins are 0.27 to 0.42 um apart, the APB pins 0.384 um, and
the scan pins about 22.4 um. Consecutive store bus pins are 0.128 or
0.192 um apart, that is two or three M6 tracks of 64 nm. The issue group
with ``clk`` and ``rst_n`` lies at the middle of the west edge, and the load
return bits fan out from it to both ends. The 1,233 signal pins and the two
supply pins make up the 1,235 pins of the block.

2.2 Store bus of the revision
-----------------------------

The revision moves the 579 store bus pins (``st_valid``, ``st_thread``,
``st_data``, ``st_byte_en`` and ``st_ready``) down the east edge by
101.504 um, which is 1,586 M6 tracks and half the die height rounded to
whole tracks. They keep their order, layer and spacing. The completion pins
stay below 10 um, under the moved bus. The table gives the ends of each
group in both revisions.

=================== ============= =============
Pin                 Base (um)     Revision (um)
=================== ============= =============
``st_valid``        201.936       100.432
``st_thread``       201.808       100.304
``st_data[0]``      201.680       100.176
``st_data[511]``    123.408       21.904
``st_byte_en[0]``   123.280       21.776
``st_byte_en[63]``  113.616       12.112
``st_ready``        113.488       11.984
=================== ============= =============

Each store output register, and the port buffer of ``st_ready``, stands in
the east channel halfway between the pin's two places. The wire from
register to pin is then about a quarter of the die height in both
revisions.

2.3 Abstract
------------

The abstract blocks M1 to M9 over the whole die, and no chip wire can
cross the block. The top routes signals on M1 to M7 and lays its supply
straps on M8 and M9 as densely as the rules allow.

3 Clocks
========

3.1 Clock ports
---------------

``clk`` enters on M4 at the middle of the west edge (y = 101.532 um, the
edge's middle being 101.52 um). Its tree runs a trunk along the centre
channel to the ``clk`` pin of each lane and balances the channel registers
to the lanes' own insertion. ``apb_pclk`` enters on M5 on the north edge
(x = 175.260 um) and clocks the APB unit only. The two clocks are
asynchronous in both modes and meet only at the synchronizers of the mode
and flag handshake.

The table gives the periods of each mode.

====== ============ ============ ===========================================
Mode   ``clk``      ``apb_pclk`` Held input
====== ============ ============ ===========================================
func   1,111 ps     10 ns        ``scan_en`` = 0
shift  10 ns        10 ns        ``scan_en`` = 1
====== ============ ============ ===========================================

3.2 Insertion delay and latency
-------------------------------

Every port budget of section 7 counts from the mean clock arrival at the
block's registers. The chip's clock tree must therefore clock the chip
registers that drive and capture the block's ports at that mean arrival,
which is the insertion from the ``clk`` pin given in the table. A chip
register clocked earlier or later than that moves the margin of its path
by the difference, out of the budget of its port.

The table gives the mean arrivals of the base in run 39, and the largest
distance of a port register from the mean. The budgets assume every port
register within 5% of the period of the mean, that is 55.6 ps for ``clk``
(1,658 port registers) and 500 ps for ``apb_pclk`` (57 port registers).

======= ================= ======================= ================= =================
Corner  ``clk`` mean      ``clk`` port register   ``apb_pclk`` mean ``apb_pclk`` port
        arrival (ps)      farthest from mean (ps) arrival (ps)      register (ps)
======= ================= ======================= ================= =================
SS      473.1             31.5 early              114.2             0.9
TT      337.7             28.3 early              80.7              0.7
FF      259.5             26.2 early              61.9              0.9
======= ================= ======================= ================= =================

The load return port registers and the lane data registers behind the swap
have a branch of their own, which the specification (section 15) places 20
to 40 ps ahead of the mean at SS. At every corner the farthest port
register is ``u_load.return_data[448]``, on that branch. The sign-off gives
a clock skew of 54.9 ps over the top's registers, and the slew at the
register clock pins is at most 25.3 ps at TT against 60 ps.

The arrivals were measured with ``clk`` driven by a ``BUFx2_ASAP7_75t_R``
cell, as sign-off drives every input, and they grow with the transition
at the pin. The clock pins must be driven at least that strongly (section
9). The
Liberty views carry the insertion as the clock tree path of ``clk`` and
``apb_pclk``, and are written with no source latency, which the chip sets
itself.

The revision keeps the clock tree of the base by construction. No clock
cell is added, moved or resized, which holds the register tree, the lane
trunk, the load return branch and their delay cells (483 cells in run 23),
and the clock nets keep their wires (the specification, section 18.3). Its
mean arrival at SS is 473.9 ps and its port registers lie within 29.6 ps of
the mean.

4 Resets
========

The block has one reset for each clock domain. Both are active low. The
table gives their handling.

================ ============ ================================ ==========================
Port             Domain       Release                          Timing
================ ============ ================================ ==========================
``rst_n``        ``clk``      2-flop synchronizer on ``clk``   at most 2,222 ps from the
                                                               pin, no hold check
``apb_presetn``  ``apb_pclk`` 2-flop synchronizer on           at most 10 ns from the
                              ``apb_pclk``                     pin, no hold check
================ ============ ================================ ==========================

Assertion is asynchronous and may come at any time. Release needs no timing
relation to the clock either, because the synchronizer retimes it. The two
synchronizers are the only registers with an asynchronous set. Every other
register has a synchronous reset or none, and the lanes take a registered
copy of the core reset one cycle later. In run 39 the recovery slack of
``rst_n`` at its synchronizer was +1,115.7 ps at SS.

The chip must guarantee the following.

* Each clock runs while its reset is asserted, and each reset lasts at
  least 8 cycles of its own clock. The four-state reset check (run 39)
  holds each reset low for 8 cycles and finds the control outputs known
  from the last of them.
* At power-on both resets are asserted together, so that the core domain
  drops the flags that it powered up with (the interface specification,
  section 6).
* The core's own interface to the block takes the same reset as
  ``rst_n``. It then holds no credits, outstanding loads or expected
  stores after the reset (the interface specification, section 6).
* ``apb_pclk`` runs and ``apb_presetn`` is released before credits are
  expected. After a core reset the core domain first receives both rounding
  modes through the handshake and only then returns its credits, and the
  handshake does not run while the APB domain is in reset.
* No load return is presented in the first four cycles after ``rst_n``
  rises, counting the cycle in which ``rst_n`` rises as the first, because
  the block drops it.
* During scan test ``apb_presetn`` is held low and ``rst_n`` high.

The register file is not cleared by any reset.

5 Scan
======

The block has eight scan chains, one for each lane, with their ports on
the south edge. Chain k passes through one top flip-flop, both chains of
its lane and the other core-domain top flip-flops of its part of the die
(the specification, section 11). The APB domain, the 2-flop synchronizers
and the reset synchronizers are on no chain.

``scan_en`` is on M5 at x = 12.156 um. It is 1 in shift mode and must be
held at 0 in func mode. It reaches every scan flip-flop through a buffer
tree. The table gives the pins of each chain, all on M5 on the south edge,
and the lane it serves (lane columns are counted from the west).

======= ================== =================== ============ ===============
Chain   ``scan_in`` x (um) ``scan_out`` x (um) Lane column  Row
======= ================== =================== ============ ===============
0       34.524             56.892              0            secondary
1       79.260             101.580             0            primary
2       123.948            146.316             1            secondary
3       168.684            191.004             1            primary
4       213.372            235.740             2            secondary
5       258.108            280.428             2            primary
6       302.796            325.164             3            secondary
7       347.532            369.852             3            primary
======= ================== =================== ============ ===============

In shift mode both clocks run at 10 ns and ``clk`` shifts every chain. In
run 39 the eight chains held 2,954 to 3,178 flip-flops each, and all
shifted.

Each scan output is driven through a buffer by the inverting output of the
last flip-flop of its chain, so a chain shifts out the complement of its
input after an odd number of stages. The stitch order is that of the
handed-over netlist. After a functional reset no scan output has a defined
value, because the chains are stitched by location and may end on a
flip-flop without reset. A scan output is known only once a known value
from its ``scan_in`` has been shifted to the end of the chain.

6 Supplies
==========

6.1 Supply pins and grid
------------------------

``VDD`` and ``VSS`` are pins on M9, with one shape for each strap of the
top's grid.
The straps are 1.6 um wide on a 5.2 um pitch for each rail, with 1.0 um
between a VDD and a VSS strap, and run the full height of the die (0.261 to
202.779 um). The table gives them.

====== ======= ========================================= ========================
Rail   Straps  Centres (um)                              Width and length (um)
====== ======= ========================================= ========================
VDD    73      3.67 + 5.2 n, from 3.67 to 378.07         1.6 x 202.518
VSS    74      1.07 + 5.2 n, from 1.07 to 380.67         1.6 x 202.518
====== ======= ========================================= ========================

Below M9 the grid steps down through M8 (1.6 um on 5.2 um), M7 (0.544 um
pairs over the lane middles, 11.448 um), M6 and M5 in the channels, to the
lanes' M6 supply pins and the channels' M1 and M2 rails (the specification,
section 16). Both revisions have the die and grid of the base.

6.2 Bump plan
-------------

The drop of the top was computed with supply fed at bump sites on M9,
each rail on a 50 um pitch and the VSS array half a pitch from the VDD
array in both directions. The table gives the plan that the sign-off took.

====================== ======================== ========================
Item                   VDD                      VSS
====================== ======================== ========================
Bump centres (um)      (16 + 50 i, 14 + 50 j)   (41 + 50 i, 39 + 50 j)
Bumps on the die       8 x 4                    7 x 4
Pad                    about 16 um across       about 16 um across
Straps fed by a pad    3                        3, or 4 at x = 191 um
Feed points            288                      264
====================== ======================== ========================

A pad feeds every M9 strap of its rail whose middle lies within 8 um of the
pad's centre, at three points 6 um apart along the strap (at the bump's y
and 6 um either side). The feed points were taken from the routed base's
straps, and both revisions use the same ones. If the chip's bumps are
sparser, or its path from bump to M9 adds resistance, the top's drop must
be computed again.

6.3 Static drop and power
-------------------------

The 3% static drop of the 0.7 V supply is shared out as 1.0% within a lane,
measured from the lane's M6 pins, and 2.0% at the top, measured from the
feed points. The table gives the drops of run 39 (the lane's of runs 18
and 20), which are estimates
(section 8.2).

======= ======== =========================== =========================================
Level   Share    VDD                         VSS
======= ======== =========================== =========================================
Lane    1.0%     0.489% (3.42 mV)            0.461% (3.23 mV)
Top     2.0%     1.464% (10.2 mV), in lane   1.235% (8.64 mV), in lane
                 ``gen_pair[2].u_primary``   ``gen_pair[0].u_primary``
======= ======== =========================== =========================================

The power of the base in run 39 is 308.52 mW at TT in func mode on the
testbench's workload, of which 291.8 mW is in the eight lanes (36.47 mW
each) and 16.73 mW in the top's own logic. Of a lane's 36.47 mW, 25.94 mW
is in its four register-file macros. The power is an estimate as well. The
revision draws 308.4 mW and drops 1.46% on VDD and 1.23% on VSS.

7 Port budgets
==============

Each budget is the share of the period taken outside the block, counted
from the mean clock arrival at the registers (section 3.2). The minimum
input and output delay of every port is 0. An input must therefore not
change before the mean arrival. The APB budgets are shares of the 10 ns
period of ``apb_pclk``, the others of the 1,111 ps period of ``clk``. The
time left inside is after 33 ps of setup uncertainty and before the 5%
derate. Where the revisions differ, the delays are given for the base and
then the revision. The table gives the budgets of func mode that each
revision is closed to.

============ ============================== ===== ======== ======== ============ ============
Group        Ports                          Dir   Base     Revision Outside (ps) Inside (ps)
============ ============================== ===== ======== ======== ============ ============
Issue        ``iss_valid``,                 in    45%      45%      500          578
             ``iss_instr``, ``iss_thread``
Credit       ``iss_credit``                 out   45%      45%      500          578
Load return  ``ld_valid``, ``ld_thread``,   in    40%      48%      444, 533     634, 545
             ``ld_data``
Store        ``st_valid``, ``st_thread``,   out   42%      52%      467, 578     611, 500
             ``st_data``, ``st_byte_en``
Completion   ``cmp_valid``, ``cmp_thread``  out   42%      52%      467, 578     611, 500
Store ready  ``st_ready``                   in    42%      42%      467          611
APB          ``apb_`` inputs                in    50%      50%      5,000        4,967
APB          ``apb_`` outputs               out   50%      50%      5,000        4,967
Scan         ``scan_en``, ``scan_in``       in    50%      50%      556          522
Scan         ``scan_out``                   out   50%      50%      556          522
============ ============================== ===== ======== ======== ============ ============

``rst_n`` and ``apb_presetn`` have no port budget and are bounded by the
maximum delays of section 4. In shift mode every port has 50% of the 10 ns
period outside. Sign-off timed the inputs with a ``BUFx2_ASAP7_75t_R``
driver, which gives about 11 ps of transition at the pin at SS, and the
outputs with a 5 fF load and a 320 ps transition limit.

Hold at the data inputs was closed for any input transition from 0 ps
upward. The layout repaired hold with every data input ideal (no driving
cell and a 0 ps transition), which is the earliest arrival a driver can
give, and the own checks ``flat-ideal`` and ``eco-flat-ideal`` time both
revisions that way at SS, TT and FF in both modes. The earliest change of
a data input must still come no sooner than the mean clock arrival, the
minimum input delay of 0. Setup was closed with the ``BUFx2``, so a driver
slower than that takes its extra delay out of the port's budget.

Every input except the clocks enters through a ``BUFx2_ASAP7_75t_R`` port
buffer fixed at its pin, so the chip's driver sees a pin net of under
0.6 um and the buffer's input (3.4 um for ``st_ready``, run 23), and every
output except the store bus and ``apb_pready`` leaves through a buffer or
inverter fixed at its pin (specification, section 14.4). The store bus
outputs are driven from beside their registers in the east channel, over up
to about 60 um of timed wire (run 23). ``st_ready`` drives the output
buffer's advance and the load enables of the store output registers in the
cycle it arrives. The load return registers lie up to about 140 um from
their pins, and the scan ports of the primary-row chains reach top
flip-flops in the north half of the die, up to about 110 um from their pins
(run 23).

8 Sign-off results and views
============================

8.1 Results of the base
-----------------------

Run 39 ended SIGNOFF PASS at both levels and for the revision. The table
gives the slack of the base at each corner.

============================== ============ ============ ============
Slack (ps)                     SS           TT           FF
============================== ============ ============ ============
Setup, func                    +94.2        +242.9       +320.0
Hold, func and shift           +28.4        +21.7        +14.4
Output setup, func             +167.7       +301.8       +373.8
Output hold, func and shift    +92.5        +59.5        +40.5
Setup, shift                   +4,350.9     +4,561.3     +4,676.0
Recovery of ``rst_n``, func    +1,115.7     +1,272.0     +1,366.6
============================== ============ ============ ============

The slack of paths that start or end at a register-file macro is an estimate
at SS and FF (section 8.2). The lane's own sign-off in run 39 gave +69.8 ps
of setup slack at SS and +13.2 ps of hold slack at FF, as in release 1.0.
Timed flat across both levels, the base had +72.4 ps of setup at SS and
+13.4 ps of hold at FF, with a clock skew of 65.9 ps at SS and 55.0 ps at
FF against 100 ps, and with ideal data inputs at least +13.4 ps of hold at
SS, TT and FF in both modes. The revision, at its revised budgets, has
+84.5 ps of setup and +13.8 ps of hold at sign-off, and +53.9 ps of setup
and +13.1 ps of hold flat, with 72.6 ps and 59.6 ps of skew, and at least
+13.1 ps of hold with ideal data inputs.

8.2 Hand-off views
------------------

``make handoff`` builds the views of both revisions and of the lane. Each
revision has the files below in its own folder, under the same names.

============================= ===================================================
File                          Contents
============================= ===================================================
``drumlin_fpu.gds``           layout, with the eight lane GDS merged
``drumlin_fpu.lef``           abstract
``drumlin_fpu_slow.lib``      timing model at SS, func mode
``drumlin_fpu_typical.lib``   timing model at TT, func mode
``drumlin_fpu_fast.lib``      timing model at FF, func mode
``drumlin_fpu.v``             final netlist, scan chains stitched
``drumlin_fpu_slow.spef``     parasitics at SS
``drumlin_fpu_typical.spef``  parasitics at TT
``drumlin_fpu_fast.spef``     parasitics at FF
``drumlin_fpu_func.sdc``      constraints of func mode
``drumlin_fpu_shift.sdc``     constraints of shift mode
============================= ===================================================

The lane's folder ``build/handoff/fpu_lane`` holds ``fpu_lane.gds``,
``fpu_lane.lef``, ``fpu_lane_slow.lib``, ``fpu_lane_typical.lib``,
``fpu_lane_fast.lib``, ``fpu_lane.v``, ``fpu_lane_slow.spef``,
``fpu_lane_typical.spef``, ``fpu_lane_fast.spef``, ``fpu_lane_func.sdc``
and ``fpu_lane_shift.sdc``, and ``build/handoff/contents.txt`` lists every
file.

The slow, typical and fast views use the ASAP7 SS, TT and FF libraries with
the lane's view of the same corner. The kit has one set of RC rules, so
the three parasitics files of a revision or of the lane are copies of one
extraction, each named for its corner. That extraction, and the timing
views written with it, are the router's own and not sign-off's. The
router's extraction leaves out the resistance of the vias, and on the
1.0 GHz base of run 39 it read the hold of one scan hop
(``u_load.lane_data[383]`` to ``u_load.lane_valid[4]``) 22 ps better than
sign-off's extraction. This is an open point of the hand-off. Each
timing model is written in its own session, with the source latency at 0
and without the constraints' driving cells, which the chip's own drivers
replace. The constraints of the top and of the lane are written out
resolved for each mode and keep the driving cells. Their port budgets
count from the clock pin of one named register, so they need neither the
mode variable nor the sign-off command's port budget procedures. The own
check ``handoff-sdc`` reads each of them in a plain timing session with
the kit's slow libraries and the netlist and lane view of the hand-off
alone, and fails on any error or warning.

The lane's views give its insertion from its ``clk`` pin. The table gives
the mean arrival of the lane's own sign-off in run 20 and the clock tree
paths of its views at a 0 ps input transition, which grow with the
transition.

======= =================== ========================== ==========================
Corner  Mean arrival (ps)   Minimum clock tree path    Maximum clock tree path
                            (ps)                       (ps)
======= =================== ========================== ==========================
SS      216.6               184.2                      220.4
TT      151.8               128.4                      157.0
FF      116.1               97.6                       122.5
======= =================== ========================== ==========================

The register-file macro ``fakeregfile_64x64`` has a typical timing view
only, and that view is used at every corner. The following figures rest on
it and are estimates.

* The timing at SS and FF of every path that starts or ends at a macro, in
  the lane and in its views.
* The macro's power, and with it the power of the lane and the top.
* The static drop at both levels, which is computed from that power.

The macro has no layout of its own in the kit. The lane's GDS and the
merged GDS of the top hold ``fakeregfile_64x64`` as an empty cell, four
instances in each lane, and the DRC and LVS checks took it as a box with
its abstract's pins.

9 Known limits
==============

The following limits are known. Each applies to both revisions unless it
names one.

* The clock pins must be driven at least as strongly as by a
  ``BUFx2_ASAP7_75t_R``. The timer credits no common clock path, so the
  delay of the clock driver counts early at launch and late at capture,
  6.5 ps apart at SS for the ``BUFx2`` (run 23). With a weaker ``HB1xp67``
  driver the scan hop from ``u_load.lane_valid[1]`` to
  ``u_load.lane_data[200]`` missed hold by 9.3 ps at SS in the base of
  run 23 (design review, DR-36). The data inputs may have any driver
  (section 7).
* Hold at the inputs counts the launch from the mean arrival with the
  minimum input delay of 0, so the chip must not change an input before
  the mean arrival. With that, the load return inputs hold by 14 ps or
  more with any driver (run 23). The worst hold of both revisions is a
  scan hop into a load return register,
  ``u_issue.gen_thread[0].u_queue.entry[2][26]`` to
  ``u_load.lane_data[67]``, at +14.4 ps at FF in the base and +13.8 ps in
  the revision, whose branch and tree share only the clock port (design
  review, DR-31).
* The store output band of the east channel needs nearly every vertical
  track at its upper end. Detailed routing of the base stopped with 298
  violations in runs 13 and 14 and needed the reroute step, one round of
  179 nets. In runs 16, 18, 20 and 23 it closed in its first call. The
  revision, whose store wires turn from north to south, needs most of the
  vertical tracks at the foot of the store band, so it routes every signal
  net again: routed alone around the base's wires, its changed nets kept
  1,283 violations or more in three trials (run 22). Any later change in
  the east channel should expect the same.
* The figures of section 8.2 that rest on the register file are estimates,
  and the macro's layout must come from outside the block.
* Sign-off times the top with the lanes' timing views, not flat. The flat
  timing of section 8.1 is from the project's own checks.
* Equivalence is proven with ``scan_en`` at 0 and does not compare the
  scan outputs. The chains are checked by shifting through each of them.
* The power figure leaves out glitch power, because its activity comes
  from a simulation without cell delays.
* DRC ran on a sample of windows, 164 of the top's 819 and 36 of the
  lane's 81. At the top it left out 176,360 markers in the base and
  177,775 in the revision, in 16 rules that the kit's stock blocks also
  break. The kit has no antenna rules and no LVS
  deck. LVS traced the metal and vias to the cells' pins and extracted no
  device, and at the top the lanes were traced to their pins only.
* The drop is static, with ideal supplies at the assumed feed points of
  section 6.2.
* ``rst_n`` and ``apb_presetn`` are timed only by their maximum delays.
* At most 1,500 top-level instances of the base may be added, moved or
  removed in the revision, and its netlist must be equal to the base's
  (the specification, sections 18.3 and 18.4). Run 39 added 42 and moved
  1, resized 7, and proved its netlist equal to the base's. It changes
  1,700 nets (run 23) and routes 17,166 again.

10 Speed grades
===============

The 1.0 GHz grade is built by ``make GRADE=1000`` in ``build/1000`` and
its hand-off by ``make GRADE=1000 handoff`` in ``build/handoff_1000``,
with the folders and file names of section 8.2. The 900 MHz grade's
hand-off stays in ``build/handoff``. The top's mode constraints choose
the ``-reference_pin`` of the port delays with the routed parasitics read
(run 28). The table lists what differs between the grades for chip
integration.

============================== ========================== ==========================
Item                           900 MHz grade              1.0 GHz grade
============================== ========================== ==========================
Core clock period              1,111 ps                   1,000 ps
Port budgets                   shares of section 7        the same shares of 1,000 ps
Hand-off folder                ``build/handoff``          ``build/handoff_1000``
Sign-off configurations        ``fpu_lane``,              ``fpu_lane_1000``,
                               ``drumlin_fpu``,           ``drumlin_fpu_1000``,
                               ``drumlin_fpu_eco``        ``drumlin_fpu_1000_eco``
Constraints                    ``drumlin_fpu.sdc``,       ``drumlin_fpu_1000.sdc``,
                               ``drumlin_fpu_eco.sdc``    ``drumlin_fpu_1000_eco.sdc``
SLVT cells                     none                       ``st_ready``'s port buffer
                                                          and relay; SLVT fillers
                                                          beside the revision's
                                                          moved port buffer
============================== ========================== ==========================

Run 40 is the sign-off run of the present 1.0 GHz layouts. It rebuilt the
base from its routing stage on the placement of run 39, and then the
metal-only and chip-top revisions, in the working folder from the files of
commit a9d8e07. It signed off the grade with
``make grade-signoff GRADE=1000`` and ``--record``, which also built the
hand-off and ran the own checks. The lane's layout is that of runs 36 and 37. Every 1.0 GHz
figure below is from run 40 unless it names another run.

The table gives the slack of each level at 1,000 ps, from sign-off with the
lanes' timing views and from the flat timing of both levels in the own
checks.

========================= ========== ========== ============ ============
Figure (ps)               Lane       Base       Metal-only   Chip-top
                                                revision     revision
========================= ========== ========== ============ ============
Setup at SS               +42.3      +56.9      +56.9        +37.6
Hold at FF                +10.7      +5.2       +5.0         +6.4
Setup at SS, flat         \-         +24.1      +24.2        +12.5
Hold at FF, flat          \-         +5.2       +5.0         +6.4
Clock skew at SS, flat    \-         79.7       79.7         71.8
========================= ========== ========== ============ ============

Flat setup is lower than sign-off's, and its worst paths end at store
registers of the top (``u_store.head_data[84]`` in the base and the
metal-only revision, ``u_store.spare_data[498]`` in the chip-top
revision). With ideal data inputs the flat hold of each top is no worse
than its hold at FF in the table, at SS, TT and FF in both modes. The
base draws 338.2 mW at TT on the workload with the register-file
estimates, against the 900 MHz power of section 6.3, and its static drop
is 1.60% on VDD and 1.35% on VSS. The metal-only revision draws 338.2 mW
and the chip-top revision 338.0 mW, with the same drops. Release 2.0's
base, which had no spares, had +89.7 ps and +6.1 ps (run 28), and the
README compares it with the base with spares.

The 1.0 GHz grade's lane is its own layout, so its GDS, abstract and timing
views belong to that grade alone, and the top of each grade merges and times
its own lane. A chip that takes the 1.0 GHz grade must read the SLVT
libraries and GDS of the kit as well.


11 Spare cells and the metal-only revision
==========================================

The 1.0 GHz grade's lane and top hold spare cell groups (specification,
section 20), so that a functional change can be taped out on metal and
via masks alone. The 900 MHz grade has none. The 1.0 GHz grade is taped
out as the base with spares, and takes a first change on metal, the ID register at APB offset 0x010 (interface
specification, section 5). The table says which hand-off folder of
``build/handoff_1000`` goes with each tapeout and what a read of 0x010
returns in each.

==================================== ================== ================================== ===========================
Tapeout                              Hand-off folder    Read of 0x010                      Masks
==================================== ================== ================================== ===========================
Base with spares                     ``base``           ``apb_pslverr``, read data 0       every mask
(``drumlin_fpu_1000``)
Metal-only revision                  ``metal``          0x00000A01, no ``apb_pslverr``     V1, M2, V2, M3, V3, M4,
(``drumlin_fpu_1000_metal``)                                                               V4, M5 of the base's set
Chip-top revision                    ``eco``            0x00000A01, no ``apb_pslverr``     every mask (its pins move)
(``drumlin_fpu_1000_eco``)
==================================== ================== ================================== ===========================

The metal-only revision takes 23 of the top's 532 spares (7 inverters,
8 NAND2 and 8 NOR2 gates) and leaves 509 of them, and every lane spare,
for a later change (run 40). Spare cells are ordinary cells in the
hand-off netlists, named ``spare_gNN_KIND``, with inputs on the group's
tie-low net and outputs unloaded unless a revision uses them.

The lane (``fpu_lane``, folder ``fpu_lane``) is the same in all three. A
write to 0x010 completes with ``apb_pslverr`` high and has no effect in
every revision. The ID reads 10 in bits 15:8, the grade in hundreds of
MHz, and the revision number 1 in bits 7:0.

The metal-only revision keeps every cell of the base with spares, fill
included, in its place and size. It changes the wires and vias of the
patch's nets on M2 to M5 and V1 to V4, and leaves M1, M6 to M9 and V5 to
V9 as they are, which the own check ``masks-metal`` confirms mask by mask
on the two GDS files. A chip that holds the base with spares takes the
revision by its eight changed masks alone. Its netlist differs from the
base's in the rewired spare cells only; its pins, abstract, pin order and
clock tree are those of the base. The chip-top revision starts from the
metal-only revision and moves the store pins as in release 2.0, so its
abstract and constraints differ from the base's as described in section
2.2.

The lane, the base with spares and the chip-top revision of the 1.0 GHz
grade are signed off (run 40). The metal-only revision is not. Every check
but one passes, and its frozen check reads the V1 vias that reach the
spares' M1 pins as 51 changes of M1, an open item of the
sign-off command (README, section 2.3), while the mask comparison above
finds M1 unchanged. A chip that takes the metal-only revision takes it as
not signed off.
