.. ---------------------------------------------------------------------------
.. 17-top-hold-and-scan-enable.rst
.. Hold buffers, scan enable tree and room for the revised store pins
.. ---------------------------------------------------------------------------

==========================================================
Run 17: hold buffers, scan enable and the moved store pins
==========================================================

Run 17 rebuilt the top at 8 threads from commit 31b0292 (dont-use list at
the floorplan, content stamps) and then tried the clock changes below, each
judged at global route, before three timing-only sign-off runs of the
kept layout. It also routed the chip-top revision's pin move on that layout.

Hold at the load return ports
-----------------------------

The worst ``ld_data`` hold path of run 16 at FF (sign-off's parasitics) was
split into its parts. Sign-off times an input from the mean-arrival register
``u_issue.gen_lane[0].enable_c`` and credits no common clock path to a port
path, so both clock paths carry their derate in full.

============================================================ ==========
Part of the hold requirement, ``ld_data[240]``, FF           ps
============================================================ ==========
Port register clocked after the mean (309.9 against 287.2)   +22.7
5% derate on both clock paths (325.4 and 272.9 ps)           +30.0
Hold uncertainty                                             +8.0
Library hold time                                            +5.9
Port delay and wire without hold buffers                     -16.8
Needed from hold buffers                                     49.8
Given by its 5 hold buffers                                  86
============================================================ ==========

The derate follows the insertion, which the lanes set: the lane trunk and
the lane's own tree reach its registers at 481 ps at SS before any balance,
and the channel registers are balanced to them, so a shorter register tree
gains nothing. The late arrival of the port registers and the flow's own
surplus (the repairs see about 13 ps more spread at global route than
extraction gives, and keep a 15 ps margin) are what can be removed. Of the
5,201 hold buffers at global route (after the dont-use change), 3,440 stood
in front of ``u_load.return_data``, about seven a bit.

============================================== ========= ============== ========== ==========
Variant at global route                        Hold bufs return_data    Setup (ps) Overflow
============================================== ========= ============== ========== ==========
a  common tree (dont-use at the floorplan)     5,201     3,440          +82.2      80
b  hold repaired at global route only          5,360     \-             \-         \-
c  load return port registers on own branch    7,941     2,688          +9.6       \-
   (lane data stage 1,773 + 600 on scan)
d  port and lane data registers, branch by     3,026     1,259          +87.6      113
   height only (arrivals 372 to 571 ps)
e  same, root buffer before the tree           \-        \-             \-         \-
   (the tree builder took it in, no lead)
f  same, own tree below a root buffer, lead    3,248     1,202          +101.7     131
   37 ps at SS (kept)
============================================== ========= ============== ========== ==========

Moving the port registers alone moved the hold buffers to the swap stage
behind them, which has only a multiplexer between the two registers. Moving
both stages moves the check to the wires into the lanes, which had 67 ps of
hold slack. Variant e showed that a buffer in front of part of the sinks is
balanced with the rest by the tree builder. Variant f builds the branch with
a second call of the tree builder on the branch's net alone, then puts
``BUFx4f`` delay cells in front of its root until the branch is 20 to 40 ps
ahead of the mean at SS (kept as ``flow/drumlin_fpu/port_clock.tcl``).

Sign-off of the kept layout
---------------------------

A timing-only sign-off of variant f found three faults that the earlier
runs had not shown.

.. code-block:: text

   FAIL  electrical   6 of 13 items passed
     fail slew/func/SS: 460 pins over; worst u_store.head_data[159]$_DFFE_PP_/SE 1.056 ns (at most 0.32)
     fail port_buffers: 2 ports meet logic with no buffer or pad between: ld_data[439], ld_data[477]
   FAIL  slack        40 of 42 items passed
     fail hold/func/SS: -0.002142 ns (at least 0), ld_data[505] to u_load.return_data[505]$_DFF_P_/D
   PASS  clocks       16 of 16 items passed

The placer's own buffering had left one ``CKINVDCx16`` driving 443 scan
enables. The timer gives a net that case analysis holds no slew, so no
repair saw it. The SDC now bounds fanout at 64, and the slew repair after
global route lifts the case analysis on ``scan_en`` for its run (47 pins up
to 457 ps before that, none after). Two load return ports had lost their
last hold buffer, and sign-off counts a register's data pin as logic, so
every switching input now gets a port buffer (570 ports). The port buffer of
``st_ready`` was also fixed halfway between its pin and the pin's revised
place (see below).

================================== ============ ============ ============ ============
Sign-off figure (timing only)      Run 16       f            f + buffers  kept
================================== ============ ============ ============ ============
Setup, SS (ps)                     +109         +90.0        \-           +93.7
Hold, worst corner (ps)            +13.9        -2.1         \-           +2.2
Clock latency, mean at SS (ps)     523          473          \-           473
Port registers from the mean (ps)  22           37           \-           28
Slew misses                        0            460          47           0
Hold buffers in the netlist        4,970        3,248        2,567        2,567
================================== ============ ============ ============ ============

The kept layout's worst hold path is ``ld_data[241]`` at 2.2 ps (SS), 6.3 ps
(TT) and 6.9 ps (FF). The flow's repair at global route saw it above its
15 ps margin, and its own final report after extraction reads 4.2 ps at the
slow corner, so the loss comes with detailed routing of the branch and is
left as it is.

Store pins moved on the base
----------------------------

On a copy of the routed base the store pins were moved down by half the die
height and the whole design was routed globally at the revised budgets
(52% and 48%). Before the ``st_ready`` change the moved pin was about
100 um from its port buffer and that path read 47 ps short. With the
buffer halfway (run 17's layout before the port buffers) the trial read:

.. code-block:: text

   pins unmoved  39 gcell edges over the adjusted capacity by 39 tracks
                 worst slack max 41.96 (cmp_thread), st_ready 75.0
   pins moved    64 gcell edges over the adjusted capacity by 64 tracks
                 worst slack max 5.42 (cmp_thread), st_ready 68.6

The revision itself (specification, section 18) was then built on the kept
layout in a copy of the project, and each attempt was timed with the
sign-off command's slack, electrical, frozen and equivalence checks.

==== ============================================== ============================================
Try  Change                                         Result
==== ============================================== ============================================
1    store nets routed around the base's wires      about 3,000 violations after seven passes;
     (pins moved by 101.52 um, off their tracks)    880 cells resized by the default repair
2    pins on M6 tracks (101.504 um), the st_ready   setup +60.9 ps at global route (+0.7 with the
     inverters moved with the pin, every signal     inverters left at the old pin); 839
     net routed again                               violations, cleared by one reroute of 412
                                                    nets; 2 pins 7 ps over the slew limit
3    slew repair on the new global routes, as in    216 violations, one reroute of 166 nets; 2
     the base                                       pins 85 ps over the slew limit and
                                                    ``st_data[349]`` 16 ps over at sign-off
4    slew repair again on extracted parasitics,     electrical, slack, frozen and equivalence
     store port drivers free to grow                pass; 77 instances added and 118 moved
==== ============================================== ============================================

The fourth try is the revision's script as committed, but that copy of the
project lacked the tool setting that keeps the repairs to failing paths,
so its repair also resized cells on paths that met and moved 118 cells in
legalization. Built by make from the committed sources (run 19), the
revision added 67 instances and moved 18.

Not checked here: power, drop, DRC and LVS of the kept layout, which the
whole sign-off of run 18 covers.
