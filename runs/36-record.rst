.. ---------------------------------------------------------------------------
.. 36-record.rst
.. Sign-off of both grades with the 1.0 GHz grade's spares and revisions
.. ---------------------------------------------------------------------------

================================================================
Run 36: sign-off of both grades, spares and metal-only revision
================================================================

Run 36 is ``make check-tools`` and then ``make signoff
SIGNOFF_OPTIONS=--record`` in a fresh clone of commit 8cc591d with an empty
build folder and the locked limits beside the clone, on a replacement
machine of the same kind, with the sign-off command 1.6d. It took 114
minutes and exited with status 2: the 900 MHz grade passed, and the 1.0 GHz
grade failed on its chip-top revision alone.

.. code-block:: text

   SIGNOFF PASS fpu_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS drumlin_fpu: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS drumlin_fpu_eco: 30 passed; not applicable: antenna, rebuilt, faults, record
   defs-900          PASS 3 DEF files of the lane, base and revision hash as runs/defs-900.sha256 lists
   20 passed, 0 failed                                    (own checks, 900 MHz)

   SIGNOFF PASS fpu_lane_1000: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS drumlin_fpu_1000: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF OPEN drumlin_fpu_1000_metal (not signed off): 30 passed; open: frozen; not applicable: antenna, rebuilt, record
   SIGNOFF FAIL drumlin_fpu_1000_eco (not signed off): 29 passed; failed: grid; not applicable: antenna, rebuilt, faults, record
   30 passed, 0 failed                                    (own checks, 1.0 GHz)

The 900 MHz grade gave run 23's figures again, and its three DEF files
hash as run 30 recorded.

Base with spares
================

The lane and the top of the 1.0 GHz grade passed every check with their
spares in place, the top's routed hold buffers included (run 32): lane
setup +42.3 ps and hold +10.7 ps, top setup +77.0 ps at SS and hold
+3.1 ps at FF (+29.9 ps at SS, +14.8 ps at TT).

.. code-block:: text

   spares-lane       PASS 13 groups, farthest register 16.1 um from g06 (u_fma.u_multiply.u_tree.hold[309].flop.held$_DFF_P_) against 20 um, 0 untied inputs, 0 loaded outputs, spare flip-flops 13 on clk, 0 on a scan chain
   spares-top        PASS 39 groups, farthest register 24.3 um from g03 (u_store.secondary_row[3][253]$_DFFE_PP_) against 30 um, 0 untied inputs, 0 loaded outputs, spare flip-flops 2 on apb_pclk, 37 on clk, 0 on a scan chain
   channels          widest channel 11.988 um (east), against 12.0 um

Metal-only revision
===================

The revision passed 30 checks, among them equiv against the synthesized
patched RTL, bench and gatesim with the patched bench, electrical, slack,
drc, lvs and the goals ``metal_only_cells`` (0) and ``nets_rerouted``
(81, at most 300). Its frozen check failed on one item, the tool item of
``tb/pending``, tried again here with the sign-off command 1.6d. It stays
open with 70 changes. The five that its report names are new V1 vias
(``VIA12``) on patch nets, and the project's wiring comparison below finds
no change outside the 81 patch nets:

.. code-block:: text

   pass base_layers 0 changes      pass clock_tree 0 changes     pass pins 0 changes
   pass pin_order 0 changes        pass outline 0 changes
   fail layer/M1 70 changes: _04275_ (VIA12 new at 293.895 200.799), _06732_ (VIA12 new at 188.487 192.735), ... and 65 more
   pass layer/M6 to M9, V5 to V9, Pad: 0 changes each

The project's wiring comparison of the stage (``scripts/compare_wiring.py``)
and the own check ``masks-metal`` read the change at their levels:

.. code-block:: text

   nets rerouted: 0   layers changed: none   fill changed: none
   excepted nets rerouted: 81 of 81, on M2 M3 M4 M5 V1 V2 V3 V4
   held layers changed: none
   masks-metal       PASS changed masks V1 M2 V2 M3 V3 M4 V4 M5; held M1 M6 M7 M8 M9 V5 V6 V7 V8 V9
   spares-metal      PASS 23 of 546 spares used (inv 7 of 78, nand 8 of 78, nor 8 of 78), 0 of the base's 546 moved, resized, added or removed
   metal-patch-slow  PASS setup slack 4239.6 ps at worst over 4 endpoints through the 23 gates of the patch
   metal-patch-fast  PASS hold slack 62.6 ps at worst over 4 endpoints through the 23 gates of the patch

Chip-top revision: cause and fix
================================

The chip-top revision failed the grid check:

.. code-block:: text

   fail pins: 104004 supply pins are on no net of their kind (global_connect ties cells that were added late): FILLER_0_1014/VDD, FILLER_0_1014/VSS, ...

The revision starts from the metal-only revision's database, which is
written from its routed DEF. A DEF carries no global connection rules, so
the revision's ``global_connect`` after its fill found none, and the fill
cells it placed stayed off VDD and VSS. Run 35 had signed this revision off
with ``--only`` and had not run the grid check. The database now gets the
top grid's two rules when it is written (commit 0a32560); every pin of the
metal-only revision is already connected, and its final DEF and netlist
hash as before.

In the same folder, after pulling that commit, make rebuilt the metal-only
revision and the chip-top revision, and the chip-top revision was signed
off again with ``--record``, followed by the 1.0 GHz hand-off and own
checks:

.. code-block:: text

   PASS  grid         7 of 7 items passed
   PASS  frozen       4 of 4 items passed   (clock_tree, logic, pin_order, outline: 0 changes)
   PASS  equiv        6 of 6 items passed   (5772 of 5772 registers, 616 of 616 outputs, against the metal-only revision)
   PASS  goals        4 of 4 items passed   (eco_instances 623 at most 1500)
   SIGNOFF PASS drumlin_fpu_1000_eco: 30 passed; not applicable: antenna, rebuilt, faults, record
   figures: setup_slack_ns=0.068397 hold_slack_ns=0.002285 eco_instances=623 cell_area_um2=4298.4 power_mw=337.61
   eco-flat-slow     PASS setup WNS 42.3 ps, skew clk 64.7 ps
   eco-flat-fast     PASS hold WNS 2.2 ps, skew clk 47.3 ps
   eco-flat-ideal    PASS 6 of 6 runs, fast/func 2.2 fast/shift 2.2
   30 passed, 0 failed                                    (own checks, 1.0 GHz, again)

The revision added 622 instances and moved one, against 281 in release
2.0. Counted by name in the final netlists against the metal-only
revision's, 530 are tie-low cells (``spare_gNN_KIND_N``), 59 hold buffers
and 33 slew buffers. The shared script's repair finds each spare group's
tie-low net, which ties 23 inputs, too large for one tie cell, and
gives the inputs tie cells of their own (the router's line stands in the
implementation tools' README, section 7). The spares stay tied, each input
now to its own cell. Its hold at FF is +2.3 ps, against +6.1 ps in release
2.0.

Skew at SS
==========

The skew across the hierarchy at SS rose from 52.2 ps (900 MHz) to 73.3 ps
in release 2.0's 1.0 GHz base (run 28) and is 68.6 ps in the base with
spares. ``make skew-report`` (commit 86b0457) was run on this run's
sign-off outputs of both grades. It times the flat design at SS, as the
own check ``flat-slow`` does, writes every register's clock arrival, and
splits the core clock's registers:

.. code-block:: text

   900 MHz   part       regs  earliest    latest      mean  spread  ahead of mean
             branch     1024     472.6     502.8     477.0    30.2           33.6
             lanes     18864     501.1     523.6     513.6    22.5           -3.1
             top        4641     478.3     524.8     505.5    46.5            5.1
             all       24529     472.6     524.8     510.6    52.2
   1.0 GHz   branch     1024     426.2     477.4     431.7    51.2           43.4
             lanes     18968     466.3     494.8     479.6    28.5           -4.4
             top        4678     437.8     478.6     466.8    40.8            8.4
             all       24670     426.2     494.8     475.2    68.6

The earliest register of both grades is on the load return registers'
early branch (``u_load.return_data``, ``u_load.lane_data``), which the
flow clocks ahead of the mean arrival on purpose so that the load return
inputs hold (specification, section 15; ``flow/drumlin_fpu/port_clock.tcl``).
Its lead is set in whole delay cells of about 20 ps against a target of
40 ps, so it lands 20 to 40 ps early on the tree step's estimate. In the
routed 900 MHz base the branch's mean lies 33.6 ps ahead of the mean of
all registers and its earliest register 38.0 ps ahead; in the 1.0 GHz
base 43.4 and 49.0 ps. The 512 return registers alone lie 33.3 ps ahead at
900 MHz and 44.2 ps at 1.0 GHz. At the late end, the latest register lies
14.2 ps after the mean at 900 MHz (a top register of the store rows) and
19.6 ps after it at 1.0 GHz (a lane register). Of the 16.4 ps by which
the 1.0 GHz skew exceeds the 900 MHz one, 11.0 ps come from the early
branch and 5.4 ps from the late end. Run 28's layout was not rebuilt, so
its 73.3 ps was not split by this report.

Before and after spares
=======================

=============================== ====================== ======================
Figure                          Release 2.0 (run 28)   With spares (run 36)
=============================== ====================== ======================
Top setup, SS / hold, FF        +89.7 / +6.1 ps        +77.0 / +3.1 ps
Lane setup, SS / hold, FF       +38.8 / +13.5 ps       +42.3 / +10.7 ps
Hold buffers, lane / top        1,229 / 1,958          1,197 / 1,946
Top cells placed, with /        not recorded           26,208 / 25,662
without spares
Lane cells placed, with /       not recorded           17,502 / 17,320
without spares
Top / lane cell area            4,235.8 / 2,560.3 um2  4,268.4 / 2,579.2 um2
Lane utilization                48.3%                  48.6%
Skew, SS / FF                   73.3 / 51.7 ps         68.6 / 50.5 ps
Top / lane power (TT)           337.43 / 39.89 mW      337.71 / 39.91 mW
Static drop, lane / top VDD,    0.53% / 1.60%, 1.35%   0.53% / 1.60%, 1.35%
VSS
=============================== ====================== ======================

Hold buffers are counted by name (``hold*``) in the final netlists; 25 of
the top's are the routed ones of run 32 (``hold_routed*``).

Noticed and left
================

The top of the 1.0 GHz base holds one ``HB1xp67`` slew buffer in SLVT,
``load_slew11115``, which the repair on routed wires
(``flow/drumlin_fpu/route_post_1000.tcl``) chose although the flow's
list of cells to leave out bars both ``*xp*`` cells and SLVT: that stage
does not apply the list. The SLVT share stays 0.0% (three cells, the two
of ``st_ready`` being on purpose), and sign-off's electrical and slack
checks pass with it; the list is applied there in a later release.

The chip-top revision's repair splits the spare groups' tie nets (530 of
its 623 instances, above). The limit of 1,500 is met, and the script,
shared with the frozen 900 MHz grade, is left as it is (DR-M3); the own
spare check is not run on the chip-top revision.

Not checked
===========

The figures of release 2.0's placed cells and top utilization: its build
folder is gone, and its layout was not rebuilt in this run. Run 38 rebuilt
it later and gives them, with the split of its skew.
