.. ---------------------------------------------------------------------------
.. 33-metal-trials.rst
.. Trials of the metal-only revision of the 1.0 GHz grade
.. ---------------------------------------------------------------------------

=================================================
Run 33: trials of the metal-only revision
=================================================

Run 33 builds the metal-only revision ``drumlin_fpu_1000_metal``, which
adds the read-only ID register at APB offset 0x010 (0x00000A01) on the
spare cells of run 31's top. Its trials were made in the working folder at
seven threads on this machine, on commit 9afba6f with uncommitted work, and
on the base as it stood before run 32. Their figures are to be read again
on the final base in the sign-off run.

Rewiring
========

The patch logic (``eco/metal/id_patch.v``) was synthesized onto the spare
types alone, into 23 gates: 7 ``INVx1``, 8 ``NAND2x1`` and 8 ``NOR2x1``.
The decode is made from the APB address and write ports, not from the
base's own decode, so it needs more gates than the 8 to 10 that the plan
assumed. Each gate took the free spare of its type nearest the APB
read registers, so the patch took spares of four or five groups, as the
base varied.

The base's netlist was compared with that of the patched RTL before any
wire was drawn. The registers whose next state differs are exactly those
whose D pins the patch takes over:

.. code-block:: text

   metal_registers: 4 registers differ, each taken by the patch: u_apb.error$_SDFF_PP0_, u_apb.read_data_q[0]$_DFF_P_, u_apb.read_data_q[11]$_DFF_P_, u_apb.read_data_q[9]$_DFF_P_

Held route
==========

The first route took the wires of the 44 nets whose pins changed and
routed only those, on M2 to M5, with every other wire held. It left 12
violations on the patch's nets, end-of-line spacing against held wires
where a spare's pins were walled in (the router's own line stands in the
implementation tools' README, section 7), and the stage failed:

.. code-block:: text

   [INFO FLW-8117] 12 violations on the patch's nets.
   [ERROR FLW-8116] 12 violations (in .../patch/routed.def.drc.rpt) and 0 nets open or off their layers.

On failure the route now lists the held nets beside the faults whose wires
lie on M2 to M5 alone, and the stage routes once more with them released.
With the 14 nearby nets released, 58 nets were routed and the route was
clean. The comparison of the wiring with the base's found changes on M2 to
M5 and V1 to V4 alone. Make built the stage again on run 32's base, where
the held route left 6 violations and the second try again routed 58 nets
with 14 released:

.. code-block:: text

   nets rerouted: 0
   layers changed: none
   excepted nets rerouted: 58 of 58, on M2 M3 M4 M5 V1 V2 V3 V4
   held layers changed: none

Sign-off of the frozen parts
============================

Sign-off ran with ``--only frozen,equiv`` on the revision. The equivalence
check passed. The frozen check passed 15 of its 16 items and counted no
cell added, removed, resized or moved, and 58 nets routed again. It failed
``layer/M1``:

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 40 s
   FAIL  frozen       15 of 16 items passed, 49 s
         fail layer/M1: 54 changes: _00041_ (VIA12 new at 183.033 198.873), _06732_ (VIA12 new at 188.487 192.735), ... and 49 more

Every change it names is a new ``VIA12``. The check counts each via on its
metal layers, net by net, so a V1 via that reaches a spare's M1 pin reads
as a change of M1, although no M1 shape is drawn. The two GDS files were
then compared mask by mask, each mask the XOR of the merged shapes of the
whole hierarchy (``scripts/mask_diff.py``, 7 minutes). M1 differs by 0 um2.
The changed masks are V1, M2, V2, M3, V3, M4, V4 and M5, and the held masks
M1, M6 to M9 and V5 to V9 are unchanged.

Trials
======

======================== ========== ============== ====================
Trial                    Nets       Violations on  Held layers
                         routed     patch nets     changed
======================== ========== ============== ====================
Held route               44         12             \-
14 nets released         58         0              none
======================== ========== ============== ====================

Not checked
===========

The frozen check still fails on ``layer/M1``, because it reads vias. The
own check ``masks-metal`` answers that item at the mask level
(specification, section 20.3). Sign-off's other checks, timing and the
testbench on the patched netlist among them, were not run on the trials,
and the masks were compared on the base before run 32 only.
