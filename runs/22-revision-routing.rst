.. ---------------------------------------------------------------------------
.. 22-revision-routing.rst
.. Chip-top revision routed as an ECO, four trials
.. ---------------------------------------------------------------------------

==============================================
Run 22: routing only the revision's own nets
==============================================

The chip-top revision takes the wires off every signal net of the base and
routes the whole top again. Run 22 tried to keep the base's wires on every
net that the revision does not change, in a working folder with
``make eco-top THREADS=8`` on the bases of run 21. The revision's script
counts the nets it changes: those of the moved pins and those on every
cell that its repairs add, remove, size, move or reconnect.

Trial 1 took the wires off only those nets, routed every net globally and
then routed the changed nets in detail around the base's wires. Trial 2
routed only the touched nets globally, within the session of edits, so
that the kept wires were not counted twice. Trial 3 went back to the global
route of trial 1, routed the moved store nets first, letting them give way
last, and gave the detailed router 30 minutes of new starts. Trials 1 and
3 were made on the layouts of run 21 with the 15 ps and 25 ps hold margins,
trial 2 on the 25 ps one.

.. code-block:: text

   trial 1  FLW-8004  Slew repair on global routes: 1927 nets changed and lose their wires, 3687 so far.
            router    violations 13345, 3552, 2143, 1857, 1776, 1401, 1283
            FLW-7902  1037 nets are still in violation after 3 reroutes.
   trial 2  router    incremental global route of 207 nets, overflow 1918
            router    violations 11150, 7307, 6256, 5702, 4993, 4532, 4318, 4632
            FLW-7902  1780 nets are still in violation after 3 reroutes.
   trial 3  router    violations 3127, 2832, 2722 after its last new starts

The router's own lines of these trials, with its reasons for stopping,
stand in the implementation tools' README, section 7.

The router's reroutes of the nets left in violation did nothing after the
first call of each trial, since the router rests once two starts end on the
same cells. In every trial the violations stood at the foot of the store
band in the east channel, x from 360 to 400 um and y from 60 to 120 um
(trial 2's report: 3,635 of 6,905 in the 20 um square at 360, 80). The
moved store wires run south there from their registers, about 330 across
one cut, where in the base they run north, and the base's own wires of the
band hold the vertical tracks they need.

Trial 4 made room in the base instead: its global route kept 45% of M3, M5
and M7 free in the east channel from the south lane row to half the die
height. The base's global route then ended with an overflow of 1,529
against 48, its detailed route closed, but its timing did not (setup
-11.7 ps, hold -12.9 ps at SS with the BUFx2, on the flow's parasitics), and
the revision on it still started detailed routing at 7,999 violations and
stood at 1,687 after five rounds when it was stopped.

============== ============ ============= ============== ==========================
Trial          Nets routed  Detailed      Left in        Cause
               again        route start   violation
============== ============ ============= ============== ==========================
1              3,687        13,345        1,283          vertical tracks at the
                                                         foot of the store band
2              1,393        11,150        4,632          same, guides less spread
3              2,320        8,732         2,722          same, router out of gain
4 (room kept)  1,024        7,999         1,687, stopped base misses timing
============== ============ ============= ============== ==========================

The revision therefore keeps the route of every signal net, with the clock
nets' wires kept, and its script now reports the number of nets it changes
beside the instance counts. The specification's section on the revision
gives the reason.

On the last base of run 21 the route of every net closed, but the
revision's hold repair, still at a 15 ps margin on global-route estimates,
put 137 hold buffers on 101 endpoints that the routed base held by 15.6 ps
or more (design review, DR-37). That took the setup slack of ``scan_in[6]``
from +65.8 to +8.3 ps, and sign-off's slack check (``--only
slack,electrical``) read +5.7 ps. At 0 ps the repair still padded the
endpoints that meet hold narrowly, so the revision now repairs
to just below 0 ps. It then added 39 instances and moved one, and
sign-off's slack check read +54.9 ps of setup and +10.5 ps of hold.

.. code-block:: text

   margin 15 ps     FLW-8003  Instances added 166, moved 63, removed 0.   nets changed 2,851
                    slack     setup_slack_ns=0.005709 hold_slack_ns=0.011357
   margin -0.1 ps   FLW-8003  Instances added 39, moved 1, removed 0.     nets changed 1,700
                    router    violations 24428, 44421, 15774, 3894, 1826, ... 0
                    slack     setup_slack_ns=0.054906 hold_slack_ns=0.01045
                    frozen    4 of 4 items passed, nets_rerouted 21981

The trials were stopped by hand. Stopping the make left the router's
process to finish its script, and once such a process wrote its result
over a later run's (a revision with 682 instances added). That result was
discarded and the revision built again from an empty result folder.
