.. ---------------------------------------------------------------------------
.. 40-routed-hold.rst
.. 1.0 GHz hold on routed wires, grade signed off again
.. ---------------------------------------------------------------------------

==========================================================
Run 40: 1.0 GHz hold on routed wires, grade signed off
==========================================================

In run 39 the 1.0 GHz base, metal-only revision and chip-top revision
missed hold at FF on the scan hop ``u_load.lane_data[383]`` to
``u_load.lane_valid[4]/SI``, and the chip-top revision added or moved
1,657 instances against 1,500.

1 Cause
=======

The base's repair on routed wires pads every end that it reads under
5 ps. It read this hop at +16.8 ps and left it. Timed on run 39's base in
one session with each SPEF in turn, the hop reads as follows.

=============================================== ===========
Parasitics                                      Hold at FF
=============================================== ===========
The router's extraction (the flow's final SPEF) +16.8 ps
The same with the cut layers' resistance set    +16.9 ps
OpenROAD's extraction of the DEF, no via R      +4.0 ps
OpenROAD's extraction with the platform's via R -5.2 ps
Sign-off's own parasitics                       -5.2 ps
=============================================== ===========

The router's extraction takes no resistance from the cut layers, even
when the database sets it, and reads the register tree's long branches
lighter. The capture clock of this hop runs through the main register
tree, about 90 ps longer than the launch clock's load return branch, and
reads 20 ps later on sign-off's parasitics. OpenROAD's extraction with the
platform's via resistance (``setRC.tcl``, 17.2 ohm on V1 to V3, 11.8 on V4
and V5, 8.2 on V6 and V7, 6.3 on V8) gives a SPEF equal to sign-off's
but for its date line. Loading both corners or one made no difference.

The chip-top revision repaired hold on global-route estimates after the
pin move. These read 443 ends short (worst -53.6 ps) on a metal-only
revision whose routed wires sign-off read short at one end only, and the
repair added 1,041 buffers for them.

2 Fix
=====

Commit e0db77a. The repairs on routed wires of the grade write the layout
as DEF and read OpenROAD's extraction of it with the via resistance
(``flow/extract_routed.tcl``, ``flow/drumlin_fpu/routed_hold.tcl``), about
15 s on one thread. The base pads hold there as before. The chip-top
revision of the grade (``ECO_ROUTED_HOLD = 1``) no longer repairs hold on
estimates, and pads it on the same extraction after its routing. The
900 MHz revision keeps its path. Rebuilt, its DEF file hashed as run 39's
(``3ee92515...``), and ``make own-defs-900`` passed on it afterwards.

.. code-block:: text

   [INFO FLW-7904] Hold on routed wires: gen_pair[0].u_secondary/scan_en at -13.8 ps, 3 buffers.
   [INFO FLW-7904] Hold on routed wires: u_load.lane_valid[4]$_DFF_P_/SI at -5.2 ps, 2 buffers.
   [INFO FLW-7904] Hold on routed wires: u_store.primary_row[2][0]$_DFFE_PP_/SI at 4.6 ps, 1 buffers.
   [INFO FLW-7905] Hold on routed wires: 6 buffers on 3 ends.
   [INFO FLW-7903] Slew and hold repair on routed wires: 9 nets routed again.

   chip-top revision
   [INFO FLW-7905] Hold on routed wires: 0 buffers on 0 ends.
   [INFO FLW-8003] Instances added 597, moved 6, removed 0.

After the run, the via resistance step was folded into
``flow/extract_routed.tcl`` (commit a6aa894). The base and both
revisions rebuilt from it gave DEF files byte-equal to this run's and GDS
files equal to them but for the date records.

The base was rebuilt from its routing stage and the metal-only and
chip-top revisions after it, at 7 threads. The metal-only stage mapped the
patch onto the same 23 spares as in run 39 and routed 53 nets again. The
lane was unchanged.

3 Results
=========

``make grade-signoff GRADE=1000 THREADS=7 SIGNOFF_OPTIONS=--record`` on
the files of commit a9d8e07, with the seven hold and instance rows of run
39 taken out of ``tb/pending``:

.. code-block:: text

   SIGNOFF PASS fpu_lane_1000: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS drumlin_fpu_1000: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF OPEN drumlin_fpu_1000_metal (not signed off): 30 passed; open: frozen; not applicable: antenna, rebuilt, record
           fail layer/M1: 51 changes: _05039_ (VIA12 new at 295.569 199.953), ... [open: tool: ...]
   SIGNOFF PASS drumlin_fpu_1000_eco: 30 passed; not applicable: antenna, rebuilt, faults, record
   31 passed, 0 failed                                    (own checks, 1.0 GHz)

The metal-only revision stays open on the pending tool row alone. Its own
check ``masks-metal`` holds M1 and M6 to M9 and V5 to V9 mask by mask.

The table compares this run with run 39.

=============================== ==================== ====================
Figure                          Run 39               Run 40
=============================== ==================== ====================
Base setup / hold               +56.9 / -5.2 ps      +56.9 / +5.2 ps
Metal-only setup / hold         +56.9 / -5.2 ps      +56.9 / +5.0 ps
Chip-top revision setup / hold  +36.5 / -2.0 ps      +37.6 / +6.4 ps
Instances added or moved        1,657                603
Chip-top revision cell area     4,402.6 um2          4,317.6 um2
Chip-top revision power         338.37 mW            337.97 mW
Flat setup, base / revision     +24.1 / \-           +24.1 / +12.5 ps
Flat hold FF, base / revision   failed / failed      +5.2 / +6.4 ps
Metal-only M1 count (tool)      49                   51
=============================== ==================== ====================

The chip-top revision's flat setup of +12.5 ps (own check
``eco-flat-slow``) is well under the +37.6 ps that sign-off reads with the
lane's timing views. The hand-off's parasitics and timing views still come
from the router's extraction, which reads hold up to 22 ps better than
sign-off's. That is open.
