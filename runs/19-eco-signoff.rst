.. ---------------------------------------------------------------------------
.. 19-eco-signoff.rst
.. Chip-top revision built by make and signed off
.. ---------------------------------------------------------------------------

====================================================
Run 19: the chip-top revision, built and signed off
====================================================

Run 19 is ``make signoff THREADS=8 SIGNOFF_OPTIONS=--record`` in a fresh
clone of commit 4591261 with an empty build folder. Make synthesized both
levels, built the lane, the base top and the revision to GDS, and signed
off the lane (SIGNOFF PASS, with the figures of run 18). The base top's
sign-off run, the same layout as run 18's, was stopped as it started, and
the revision was signed off in its place. The revision's own checks then
ran on its layout, and ``make handoff`` built every view of both revisions
from the same build.

.. image:: ../doc/images/drumlin_fpu_eco_route.png
   :width: 400

The revision built from the base's routed database as section 18 of the
specification says. Its pins moved by 101.504 um with the two ``st_ready``
inverters, the repairs of failing paths found nothing to repair, and the
slew repairs on global routes and on extracted parasitics added buffers.
Detailed routing of every signal net closed in its first call.

.. code-block:: text

   FLW-8001  477 clock cells held.
   FLW-8002  Store pins moved down by 101.504 um with 581 nets and 2 cells (rebuffer7128 rebuffer7129).
   RSZ-0098  No setup violations found          RSZ-0033 No hold violations found.
   RSZ-0034  Found 22 slew violations.          RSZ-0038 Inserted 22 buffers in 21 nets.
   DRT-0199  Number of violations = 8911, 4244, 1717, 757, 0
   FLW-8003  Instances added 67, moved 18, removed 0.

   PASS  frozen       4 of 4 items passed   (clock_tree, logic, pin_order, outline: 0 changes)
   PASS  equiv        6 of 6 items passed
   PASS  electrical   19 of 19 items passed
   PASS  slack        42 of 42 items passed
   PASS  ir           2 of 2 items passed   (VDD 1.4646 %, VSS 1.232 % at most 2)
   PASS  drc          3 of 3 items passed
   PASS  goals        3 of 3 items passed   (eco_instances 85 at most 1500, die_area_um2 77571)
   figures: cell_area_um2=4307.2 power_mw=307.87 setup_slack_ns=0.047237 hold_slack_ns=0.009306
            eco_instances=85
   SIGNOFF PASS drumlin_fpu_eco: 29 passed; not applicable: lock, antenna, rebuilt, faults, record

   check channels       PASS  (base)
   check eco-pins       PASS  579 store pins moved down by 101.504 um, from 100.432 to 11.984 um
   check eco-lanes      PASS  8 lanes equal to the base's
   check eco-channels   PASS
   check eco-equiv      PASS  revision netlist equal to the base's, registers paired, no input held
   check eco-flat-slow  PASS  setup WNS 31.5 ps, skew clk 63.4 ps against 100 ps
   check eco-flat-fast  PASS  hold WNS 11.0 ps, skew clk 62.6 ps against 100 ps

The table compares the two revisions. The revision's setup slack is at the
revised budgets.

============================== ================== ==================
Figure                         Base (run 18)      Revision (run 19)
============================== ================== ==================
Setup slack, SS                +93.7 ps           +47.2 ps
Hold slack, worst corner       +2.2 ps (SS)       +9.3 ps (SS)
Mean clock arrival, SS         472.8 ps           472.4 ps
Port registers from the mean   27.7 ps            31.2 ps
Static drop VDD / VSS          1.46% / 1.23%      1.46% / 1.23%
Power (TT, workload)           307.95 mW          307.87 mW
Cell area                      4,302.0 um2        4,307.2 um2
Instances added / moved        \-                 67 / 18
Flat setup / hold              +72.4 / +8.2 ps    +31.5 / +11.0 ps
Flat skew SS / FF              61.7 / 57.4 ps     63.4 / 62.6 ps
============================== ================== ==================

The revision's budgets were checked by a sign-off run of its configuration
with the base's constraints in place of its own (a scratch copy of the
configuration, ``--only sdc``). Its ``sdc`` check failed on exactly the
ports whose budgets the revision changes, at the revision's bars, and left
``st_ready`` at 42%:

.. code-block:: text

   FAIL  sdc          19 of 21 items passed
     fail input_delay/func: ld_data[0], ld_data[100], ld_data[101] and 511 more: [0, 0.444] ns
          against the mean clock arrival at SS (min at most 0, max at least 0.53328)
     fail output_delay/func: cmp_thread, cmp_valid, st_byte_en[0] and 577 more: [0, 0.467] ns
          against the mean clock arrival at SS (min at most 0, max at least 0.57772)

Not done in this run: the base top's own sign-off (run 18 covers the same
layout), the base's flat timing own checks (run 18), and the release runs.
``make signoff`` now runs every level and the revision in one call, which
has not yet been run end to end in one go.
