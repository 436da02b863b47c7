.. ---------------------------------------------------------------------------
.. 39-handshake.rst
.. Both grades rebuilt with the mended mode and flag handshake
.. ---------------------------------------------------------------------------

==============================================================
Run 39: both grades rebuilt with the mended mode and handshake
==============================================================

The APB unit's mode and flag handshake had three faults around resets,
each where one domain acted on its delayed view of the other's reset:

* A MODE write whose setup phase came as the core domain left reset could
  complete without a round trip, because the APB domain still saw the core
  reset, while the core domain had already taken a round trip raised
  before the write as valid modes. Instructions presented after the
  completion used the old mode until the next round trip.
* A core reset alone cleared the flags and dropped-return bits gathered in
  the core domain, so those raised up to one round trip before the reset
  were lost.
* A half-finished round trip at power-up could put its power-up response
  into the gathered flags after a short core reset, and from there into
  FLAGS0, FLAGS1 and STATUS.

The mend (commit 881e005) lets an access skip the round trip only while
the newest round trip was raised with the core reset seen, lets a round
trip make the modes valid only if its request is seen at least three
``clk`` edges after the release, keeps the gathered flags in a core reset
alone, and clears them and the response's valid bit while the core domain
sees both domains in reset, through a second bit of the request's
synchronizer that carries the APB reset. The top bench gained the
``handshake`` run (commit 385a2ec) and the project the own check
``power-on`` (commit 402efeb).

On the RTL before the mend:

.. code-block:: text

   flags_reset: flags or dropped returns lost with the core reset at cycles: 0 1 2 3 4 5 8 9 10 11 12 16 17 18 19 24 25 26 32 33 40
   mode_release: 240 MODE writes with clk at 1.111 ns; wrong mode at edge/release offset (ns): 4/0.00 4/0.25 4/0.50
   test handshake: 87785 cycles, 56 errors
   check power-on FAIL 6 of 40 random power-up states failed the power_on run

With the mend the ``handshake`` run passes at 1.111 ns and 1.0 ns, and
``power-on`` passes 40 of 40. The bench's ``power_on`` part starts from
the zero state that sign-off's simulator gives and passes on both RTL
versions, so ``power-on`` carries that part of the fault. A first form of
the check failed 6 of 40 states with the mend as well: the bench held
both resets low from time 0 without an edge, and the reset synchronizers'
models, which set on the falling edge, kept their power-up values until
the first clock edge, where the flip-flops set on the level. A power-on
run now gives both resets a falling edge before the first clock edge.

The figures of section 5 of the interface specification for an access
around a core reset (without the wait from 9 ``apb_pclk`` cycles after
``rst_n`` falls, and until the third ``apb_pclk`` edge after the release)
were derived from the RTL's synchronizer and handshake delays and were
not measured by a test.

1 Layouts
=========

The lanes do not hold the APB unit, and both grades' lane DEF files hash
as before (runs 24 and 37). Every top was rebuilt in the working folder,
at 8 threads (900 MHz) and 7 threads (1.0 GHz), with the sign-off command
1.6d. The 900 MHz grade was signed off with ``make signoff
SIGNOFF_OPTIONS=--record`` on the files of commit d1c775b. The 1.0 GHz
grade failed there at once, on the metal-only revision's bench patch,
which the bench change had moved, and was started again with ``make
grade-signoff GRADE=1000 THREADS=7 SIGNOFF_OPTIONS=--record`` on the files
of commit ccc6611.

The metal-only revision's held route failed on the new base at spare
group g29, whose four adjacent NAND2 and NOR2 spares had one free M2
track over their pins under four held M2 wires that also reach M1 and M6.
Those nets could not be released:

.. code-block:: text

   [INFO FLW-8113] 28029 nets held, 45 to route on M2 to M5 (0 released).
   [INFO FLW-8116] 19 violations on the patch's nets.
   [INFO FLW-8113] 28021 nets held, 53 to route on M2 to M5 (8 released).
   [INFO FLW-8116] 13 violations on the patch's nets.

The stage now maps the patch once more without the spares beside the
faults (commit ab018e4). With 10 spares left out, groups g00, g05, g12,
g24 and g27 take the 23 gates, and the route closes with 8 nearby nets
released:

.. code-block:: text

   [INFO FLW-8109] 10 spares left out after a failed route.
   [INFO FLW-8116] 3 violations on the patch's nets.
   [INFO FLW-8113] 28021 nets held, 53 to route on M2 to M5 (8 released).
   [INFO FLW-8116] 0 violations on the patch's nets.

2 Results
=========

.. code-block:: text

   SIGNOFF PASS fpu_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS drumlin_fpu: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS drumlin_fpu_eco: 30 passed; not applicable: antenna, rebuilt, faults, record
   20 passed, 1 failed                                    (own checks, 900 MHz; defs-900 below)

   SIGNOFF PASS fpu_lane_1000: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF FAIL drumlin_fpu_1000 (not signed off): 28 passed; failed: slack; not applicable: frozen, antenna, rebuilt, faults, record
   FAIL  slack        40 of 42 items passed
           fail hold/func/FF: -0.00519 ns (at least 0), u_load.lane_data[383]$_DFF_P_/QN to u_load.lane_valid[4]$_DFF_P_/SI; 1 of 13361 endpoints miss
           fail hold/shift/FF: -0.00519 ns (at least 0), the same path
   SIGNOFF FAIL drumlin_fpu_1000_metal (not signed off): 28 passed; failed: slack, faults; open: frozen; not applicable: antenna, rebuilt, record
   OPEN  frozen       15 of 16 items passed
           fail layer/M1: 49 changes: _05039_ (VIA12 new at 295.569 199.953), ...

The own check ``defs-900`` failed because the 900 MHz layouts changed, as
they must with the mend. ``make defs-900-record`` wrote
``runs/defs-900.sha256`` from this run's DEF files, and ``make
own-defs-900`` then passed:

.. code-block:: text

   54dc15103f103fdb99178aa929cbd52d62ba2abb4d7b01720ba0c1b2a35c1204  fpu_lane/results/asap7/fpu_lane/base/6_final.def
   e4fc0809e435b9fd68b913daf2d125ab023a7eb748fb1a442dd2e8cf8d22ef43  drumlin_fpu/results/asap7/drumlin_fpu/base/6_final.def
   3ee925152ba54ed6e6959863fce676091ff256f0f25aab1d042fe0162cb5d499  drumlin_fpu_eco/results/asap7/drumlin_fpu/base/6_final.def
   check defs-900 PASS 3 DEF files of the lane, base and revision hash as runs/defs-900.sha256 lists

The metal-only revision's ``faults`` check failed because the
write-decode fault's own patch of the APB unit no longer applied to the
mended RTL. The patch was moved (commit f0c7493) and the check run again
alone (``--only faults``).

The 1.0 GHz chip-top revision, started from the metal-only revision, has
the same scan hop 2.0 ps short at FF and adds or moves 1,657 instances
against the limit of 1,500 (623 in run 36); why its repair added so many
more was not read in this run:

.. code-block:: text

   SIGNOFF FAIL drumlin_fpu_1000_eco (not signed off): 28 passed; failed: slack, goals; not applicable: antenna, rebuilt, faults, record
           fail hold/func/FF: -0.002032 ns (at least 0), u_load.lane_data[383]$_DFF_P_/QN to u_load.lane_valid[4]$_DFF_P_/SI
           fail eco_instances: 1657 (at most 1500)
   25 passed, 6 failed                                    (own checks, 1.0 GHz: the flat hold checks at FF, same path)
   PASS  faults       1 of 1 items passed                 (metal-only revision, --only faults, after commit f0c7493)

The 1.0 GHz base misses hold at FF by 5.2 ps on one scan hop inside the
load unit. The repair on routed wires pads only the ends that its own
timing reads under 5 ps, and it read this end above that, so the
difference between its timing and sign-off's exceeds the 6.8 ps seen in
run 32. The metal-only revision holds the base's cells and has the same
miss. These misses are rows of ``tb/pending``. Mending it changes the base,
so the metal-only and chip-top revisions must be built and signed off
again after it; this was not done in this run.

3 Figures
=========

The table compares this run with run 36 (900 MHz figures as in run 23).

=========================== ====================== ======================
Figure                      Run 36                 Run 39
=========================== ====================== ======================
900 MHz top setup / hold    +64.4 / +10.1 ps       +94.2 / +14.4 ps
900 MHz revision            +54.9 / +10.5 ps       +84.5 / +13.8 ps
setup / hold
900 MHz flat skew, top /    52.2 / 55.4 ps         65.9 / 72.6 ps
revision (SS)
900 MHz top cells,          17,513 / 4,486.6 um2   17,529 / 4,351.8 um2
synthesized / area
900 MHz top power           308.55 mW              308.52 mW
1.0 GHz top setup / hold    +77.0 / +3.1 ps        +56.9 / -5.2 ps
1.0 GHz flat skew (SS)      68.6 ps                79.7 ps
1.0 GHz top cells,          17,476 / 4,268.4 um2   17,523 / 4,289.5 um2
synthesized / area
1.0 GHz top power           337.71 mW              338.18 mW
Metal-only revision, nets   81                     53
routed again
Metal-only revision, M1     70                     49
read as changes (tool)
=========================== ====================== ======================
