.. ---------------------------------------------------------------------------
.. runs.rst
.. Table of the implementation runs
.. ---------------------------------------------------------------------------

==============
Run table
==============

Every run that decided something is listed below, with the stage it
reached. Setup figures are at SS with 5% derate and 33 ps of uncertainty,
hold at FF. Area is the standard-cell area without fill. A dash means the
figure was not measured in that run. Each run has its record beside this
file, and runs 14 and 15 share one.

==== ============ ============= =========== ========== ========= ========== ===== ==========
Run  Level        Stage         WNS (ps)    TNS (ps)   Hold (ps) Overflow   DRC   Area (um2)
==== ============ ============= =========== ========== ========= ========== ===== ==========
01   lane         synthesis     -101.7      \-         \-        \-         \-    2,141
01   top          synthesis     -197        \-         \-        \-         \-    \-
02   lane         placement     +79.6       0          -9.7      \-         \-    \-
03   top          placement     -119.1      -1,051     -20       \-         \-    \-
04   lane         GDS           +17.9       0          +12.9     0          0     2,540
05   lane         sign-off      +32.1       0          +12.5     0          0     2,540
06   top          global route  -155        -7,180     -43       1,150      \-    \-
07   top          GDS           +104        0          +15.8     60         0     3,911
07   top          sign-off      +123        0          +14.2     60         0     3,911
09   top          sign-off      +123        0          +14.2     60         0     3,911
11   top          sign-off      +123        0          +14.2     60         0     3,911
12   top          sign-off      +25.9       0          +4.4      270        0     4,446
13   top          route         \-          \-         \-        218        298   \-
14   top          GDS           \-          \-         \-        218        0     \-
15   top          GDS           +119.7      0          \-        186        0     \-
16   lane         sign-off      +32.1       0          +12.5     0          0     2,540
16   top          sign-off      +109        0          +13.9     186        0     4,430
17   top          global route  +101.7      0          \-        131        \-    \-
17   top          sign-off      +93.7       0          +2.2      117        0     \-
18   lane         sign-off      +69.8       0          +13.2     0          0     2,553
18   top          sign-off      +93.7       0          +2.2      117        0     4,302
19   revision     sign-off      +47.2       0          +9.3      \-         0     4,307
20   lane         sign-off      +69.8       0          +13.2     \-         0     2,553
20   top          sign-off      +93.7       0          +2.2      \-         0     4,302
20   revision     sign-off      +47.2       0          +9.3      \-         0     4,307
21   top          GDS           +67.7       \-         +5.8      \-         0     \-
22   revision     route         \-          \-         \-        \-         1,283 \-
23   lane         sign-off      +69.8       0          +13.2     \-         0     2,553
23   top          sign-off      +64.4       0          +10.1     \-         0     4,487
23   revision     sign-off      +54.9       0          +10.5     \-         0     4,489
24   lane         sign-off      +69.8       0          +13.2     \-         0     2,553
24   top          sign-off      +64.4       0          +10.1     \-         0     4,487
24   revision     sign-off      +54.9       0          +10.5     \-         0     4,489
25   lane 1.0     placement     +22.2       0          \-        \-         \-    \-
25   top 1.0      placement     +0.6        0          \-        \-         \-    \-
26   lane 1.0     sign-off      +32.1       0          +13.5     \-         0     2,568
26   top 1.0      sign-off      +58.3       0          +6.0      \-         0     4,216
26   top 1.0      GDS           +65.2       0          +6.0      \-         \-    \-
26   revision 1.0 GDS           +83.0       0          +6.0      \-         \-    \-
26   top 1.0      sign-off      +89.7       0          +6.1      \-         0     4,236
26   revision 1.0 sign-off      +83.5       0          +6.1      \-         0     4,260
27   lane         sign-off      +69.8       0          +13.2     \-         0     2,553
27   lane 1.0     sign-off      +38.8       0          +13.5     \-         0     2,560
28   lane         sign-off      +69.8       0          +13.2     \-         0     2,553
28   top          sign-off      +64.4       0          +10.1     \-         0     4,487
28   revision     sign-off      +54.9       0          +10.5     \-         0     4,489
28   lane 1.0     sign-off      +38.8       0          +13.5     \-         0     2,560
28   top 1.0      sign-off      +89.7       0          +6.1      \-         0     4,236
28   revision 1.0 sign-off      +83.5       0          +6.1      \-         0     4,260
29   lane         sign-off      +69.8       0          +13.2     \-         0     2,553
29   top          sign-off      +64.4       0          +10.1     \-         0     4,487
29   revision     sign-off      +54.9       0          +10.5     \-         0     4,489
29   lane 1.0     sign-off      +38.8       0          +13.5     \-         0     2,560
29   top 1.0      sign-off      +89.7       0          +6.1      \-         0     4,236
29   revision 1.0 sign-off      +83.5       0          +6.1      \-         0     4,260
30   lane         sign-off      +69.8       0          +13.2     \-         0     2,553
30   top          sign-off      +64.4       0          +10.1     \-         0     4,487
30   revision     sign-off      +54.9       0          +10.5     \-         0     4,489
30   lane 1.0     sign-off      +38.8       0          +13.5     \-         0     2,560
30   top 1.0      sign-off      +89.7       0          +6.1      \-         0     4,236
30   revision 1.0 sign-off      +83.5       0          +6.1      \-         0     4,260
31   lane 1.0     sign-off      +42.3       0          +10.7     \-         0     2,579
31   top 1.0      sign-off      +77.0       0          -8.2      \-         0     4,267
32   top 1.0      sign-off      +77.0       0          +3.1      \-         \-    \-
33   metal 1.0    route         \-          \-         \-        \-         12    \-
33   metal 1.0    route         \-          \-         \-        \-         0     \-
34   revision 1.0 global route  \-          \-         \-        \-         \-    \-
35   metal 1.0    sign-off      \-          \-         \-        \-         \-    \-
35   revision 1.0 sign-off      \-          \-         \-        \-         \-    \-
36   lane         sign-off      +69.8       0          +13.2     \-         0     2,553
36   top          sign-off      +64.4       0          +10.1     \-         0     4,487
36   revision     sign-off      +54.9       0          +10.5     \-         0     4,489
36   lane 1.0     sign-off      +42.3       0          +10.7     \-         0     2,579
36   top 1.0      sign-off      +77.0       0          +3.1      \-         0     4,268
36   metal 1.0    sign-off      +77.0       0          +3.1      \-         0     4,268
36   revision 1.0 sign-off      +68.4       0          +2.3      \-         0     4,298
37   lane         sign-off      +69.8       0          +13.2     \-         0     2,553
37   top          sign-off      +64.4       0          +10.1     \-         0     4,487
37   revision     sign-off      +54.9       0          +10.5     \-         0     4,489
37   lane 1.0     sign-off      +42.3       0          +10.7     \-         0     2,579
37   top 1.0      sign-off      +77.0       0          +3.1      \-         0     4,268
37   metal 1.0    sign-off      +77.0       0          +3.1      \-         0     4,268
37   revision 1.0 sign-off      +68.4       0          +2.3      \-         0     4,298
38   lane 1.0     GDS           \-          \-         \-        \-         \-    2,560
38   top 1.0      GDS           \-          \-         \-        \-         \-    4,236
39   lane         sign-off      +69.8       0          +13.2     \-         0     2,553
39   top          sign-off      +94.2       0          +14.4     \-         0     4,352
39   revision     sign-off      +84.5       0          +13.8     \-         0     4,355
39   lane 1.0     sign-off      +42.3       0          +10.7     \-         0     2,579
39   top 1.0      sign-off      +56.9       0          -5.2      \-         0     4,289
39   metal 1.0    sign-off      +56.9       0          -5.2      \-         0     4,289
39   revision 1.0 sign-off      +36.5       0          -2.0      \-         0     4,403
40   lane 1.0     sign-off      +42.3       0          +10.7     \-         0     2,579
40   top 1.0      sign-off      +56.9       0          +5.2      \-         0     4,289
40   metal 1.0    sign-off      +56.9       0          +5.0      \-         0     4,289
40   revision 1.0 sign-off      +37.6       0          +6.4      \-         0     4,318
==== ============ ============= =========== ========== ========= ========== ===== ==========

Run 07's sign-off hold figure is for func mode, and shift mode missed by
357 ps until run 09. Overflow is over the reserve-adjusted capacity. Run 08
(own checks) is not a layout run and has no row. Run 13 stopped in detailed
routing with 298 violations, and run 14 closed them with the reroute step;
run 15's setup figure is the flow's own final report, since its sign-off
run was stopped early. Runs 12 to 18 carry top scan chains. Run 17's
sign-off rows are timing-only runs of the kept layout, and its hold figure
is at SS, the worst corner; run 18 is the whole sign-off of both levels
from a clean checkout, whose top layout is the same as run 17's kept one.
Run 19 is the chip-top revision, at its own budgets (52% and 48%), built by
make on run 18's base layout. Run 20 is the release run of every level
and both revisions from a clean checkout of commit a2deeeb, with the
figures of runs 18 and 19; its rows give the sign-off figures only, with
the tops' hold at SS, the worst corner.

Runs 21 and 22 are series of layouts in a working folder. Run 21's row
gives the layout with the 25 ps hold margin and a port buffer on
``apb_pready``, timed on the flow's parasitics, and its record gives the
others. Run 22's row gives the fewest violations that any of its trials
of routing only the revision's changed nets left. Run 23 is the sign-off
of every level from a clean checkout of commit 865219d, with ``--record``,
and its hold figures are at the worst corner. Run 24 is the release run of
release 1.1 from a clean checkout of commit 07d08fc, with ``--release``; its
figures and layouts equal run 23's.

Runs 25 and 26 are the 1.0 GHz grade (levels marked 1.0), built in a
working folder. Run 25's rows are the trial's placements at 1,000 ps with
the 900 MHz grade's settings and ideal clocks. Run 26's sign-off rows are
its step 3 lane and step 5 top, which failed only the record check, and
its GDS rows are step 6, timed on the flow's extraction at SS with hold at
FF; its last sign-off rows are step 8, which failed only the record check
and the levels check that reads the lane's run. Run 27 is the first
clean-checkout run of both grades (commit ff90c5c, ``--record``), stopped
after both lanes passed; its 900 MHz DEF files equal run 24's. Run 28 is
the sign-off of both grades from a clean checkout of commit bb52275, with
``--record``; its 900 MHz DEF files equal run 24's, and its hold figures
are at FF, the worst corner of every level. Run 29 is the release run of
release 2.0: ``--release`` on a clean checkout of commit 976e09b, with the
figures of run 28 and DEF files equal to run 24's (900 MHz) and run 28's
(1.0 GHz). Run 30 repeats run 29 on a replacement machine, with the same
figures.

Runs 31 to 34 were made in the working folder at seven threads on this
machine, on commit 9afba6f with uncommitted work. Run 31 adds spare cells
to the 1.0 GHz lane and top, and its top failed only the slack check, on
one scan hop at FF. Run 32's row is the slack check alone, on the base with
hold buffer chains on its routed wires. Runs 33 and 34 are the metal-only
revision (``drumlin_fpu_1000_metal``, level metal 1.0) and the chip-top
revision started from it. Run 33's rows were built on the base before run
32, and their DRC figures are the router's violations on the patch's nets
alone, before and after 14 nearby nets were released. Run 34 stopped in
global route with 6% of the die over capacity.

Run 35 is a series of ``--only`` sign-off runs of the metal-only and
chip-top revisions in the working folder; its rows give no figures, and
its record gives the checks. Run 36 is the sign-off of both grades from a
clean checkout of commit 8cc591d, with ``--record``; its 1.0 GHz chip-top
revision failed the grid check, and its row gives the revision rebuilt
and signed off again in the same folder after commit 0a32560. Its hold
figures are at FF, the worst corner of every level. Run 37 is the release
run of release 2.1: ``--release`` on a clean checkout of commit ecfcf9a,
with the figures and hold corners of run 36. Run 38 rebuilt release 2.0's
1.0 GHz lane and base from a clean checkout of commit 976e09b, to the DEF
files that run 30 recorded, for their placement counts and the split of
their skew; only the placement and parasitics checks and the skew report
were run on them.

Run 39 rebuilt every top of both grades with the mended mode and flag
handshake of the APB unit, in the working folder, and signed them off with
``--record``; the lanes were unchanged. The 1.0 GHz tops miss hold at FF on
one scan hop, and the chip-top revision also its limit of added
instances.

Run 40 rebuilt the 1.0 GHz base from routing on, then its metal-only and
chip-top revisions, with hold on routed wires read on OpenROAD's
extraction, and signed off the grade with ``--record`` in the working
folder. The metal-only revision stays open on sign-off's M1 count alone.

Figures of the lane's recorded sign-off run are kept in ``signoff.csv``,
which the sign-off command compares on every later run.
