.. ---------------------------------------------------------------------------
.. specification.rst
.. Drumlin-FPU functional and physical specification
.. ---------------------------------------------------------------------------

==========================
Drumlin-FPU specification
==========================

1 Overview
==========

Drumlin-FPU is a binary64 SIMD multiply-add coprocessor that serves one core
of a 64-core compute-node processor. It has two fused multiply-add pipes,
primary and secondary, each ``LANES`` lanes wide (default 4, accepted range
3 to 4). Lane *i* of the primary pipe and lane *i* of the secondary pipe form
partner pair *i*. One instruction a cycle issues to all lanes of both pipes,
so the sustained rate on register operands is 2 x ``LANES`` multiply-adds a
cycle (8 at the default).

The design has two levels. The top level, ``drumlin_fpu``, holds issue,
hazard tracking, the operand crossbar between partners, load swap, store
merge, completion and the APB registers. Each lane is one hardened partition,
``fpu_lane``, placed 2 x ``LANES`` times. A lane holds a binary64 fused
multiply-add pipeline, its 64-bit slice of the register file and the operand
bypass.

The pairing of primary and secondary pipes and the operand crossbar follow
"IBM PowerPC 440 FPU with complex-arithmetic extensions", sections
"Architecture" and "Operand hazards". The forms of section 3.2, the encoding
and the pipeline are this design's own.

2 Architectural state
=====================

Each of the two threads has 32 registers in each lane, so a register is
named by thread, pipe, lane and register number (0 to 31). Each thread also
has a rounding mode and five sticky exception flags, which are held in the
APB registers (interface specification, section 5).

The register file is not cleared by any reset. A register holds an
unknown value until it is written by a load or a multiply-add.

The rounding modes are encoded as follows.

====== ====== ==================================
Code   Name   Rounding
====== ====== ==================================
0      RNE    to nearest, ties to even
1      RTZ    toward zero
2      RDN    toward negative infinity
3      RUP    toward positive infinity
====== ====== ==================================

The flag bits are ordered as follows in every register and lane output that
holds flags.

===== ====== =========================================
Bit   Name   Raised by
===== ====== =========================================
4     NV     invalid operation
3     DZ     divide by zero (never raised, no divide)
2     OF     overflow
1     UF     underflow
0     NX     inexact
===== ====== =========================================

3 Instructions
==============

3.1 Encoding
------------

Every instruction is 32 bits. Bits 31 and 30 give the class. Bits that the
table marks as free are ignored.

========= ======================================================================
Class     Fields
========= ======================================================================
00 FMA    [29:27] form, [26:25] pipes, [24] negate product, [23] negate addend,
          [22:20] free, [19:15] T, [14:10] A, [9:5] B, [4:0] C
01 LOAD   [29:28] kind, [27:20] free, [19:15] T, [14:0] free
10 STORE  [29:28] kind, [27:20] free, [19:15] S, [14:0] free
11        reserved
========= ======================================================================

The pipes field of a multiply-add selects the lanes that write their result.

====== ==================================================
Pipes  Lanes written
====== ==================================================
00     both pipes
01     primary pipe only
10     secondary pipe only
11     reserved
====== ==================================================

An instruction of class 11, a multiply-add with form 6 or 7, and a
multiply-add with pipes 11 are reserved. A reserved instruction takes its
issue slot, returns its credit and has no other effect. It gives no
completion.

3.2 Multiply-add forms
----------------------

Every lane reads registers A, B and C of its own register file. The A and C
operands of a lane can be taken from its partner, after the partner's bypass,
through the crossbar. B never crosses. The table gives the operation of pair
*i*, where X\ :sub:`P` is register X in the primary lane and X\ :sub:`S` the
same register in the secondary lane.

===== ================ ========================== ==========================
Form  Name             Primary lane result        Secondary lane result
===== ================ ========================== ==========================
0     parallel         A\ :sub:`P` B\ :sub:`P` +  A\ :sub:`S` B\ :sub:`S` +
                       C\ :sub:`P`                C\ :sub:`S`
1     cross            A\ :sub:`S` B\ :sub:`P` +  A\ :sub:`P` B\ :sub:`S` +
                       C\ :sub:`S`                C\ :sub:`P`
2     copy-primary     A\ :sub:`P` B\ :sub:`P` +  A\ :sub:`P` B\ :sub:`S` +
                       C\ :sub:`P`                C\ :sub:`S`
3     copy-secondary   A\ :sub:`S` B\ :sub:`P` +  A\ :sub:`S` B\ :sub:`S` +
                       C\ :sub:`P`                C\ :sub:`S`
4     asymmetric       -(A\ :sub:`P` B\ :sub:`P`) A\ :sub:`S` B\ :sub:`S` +
                       + C\ :sub:`P`              C\ :sub:`S`
5     complex          -(A\ :sub:`S` B\ :sub:`P`) A\ :sub:`S` B\ :sub:`S` +
                       + C\ :sub:`P`              C\ :sub:`S`
===== ================ ========================== ==========================

The negate-product bit then negates the product term in both lanes (so an
asymmetric form with the bit set negates the secondary product and restores
the primary one), and the negate-addend bit negates the addend in both lanes.
Each lane rounds once, in its thread's rounding mode, and writes register T
of its own file if its pipe is selected.

A complex multiply-add (x + iy)(u + iv) + (e + if), with x and y in the
primary and secondary halves of one register, u and v in another, and the
same pair loaded swapped (v, u) by a cross load, takes two instructions: a
copy-primary form with A = (x, y), B = (u, v), C = (e, f), then a complex form
with A = (x, y), B = (v, u) and C the first result.

3.3 Loads
---------

A load names a kind and a target register T. Its data arrives later on the
load return port as 512 bits, doublewords 0 to 7 (doubleword *j* is
``ld_data[64j+63:64j]``). Load data returns in the order in which the thread's
loads were presented at ``iss_instr``.

====== ================ ============================= =============================
Kind   Name             Primary lane *i* receives     Secondary lane *i* receives
====== ================ ============================= =============================
0      parallel         doubleword 2i                 doubleword 2i+1
1      cross            doubleword 2i+1               doubleword 2i
2      primary-only     doubleword 2i                 not written
3      secondary-only   not written                   doubleword 2i
====== ================ ============================= =============================

With ``LANES`` = 3, doublewords 6 and 7 are not used.

3.4 Stores
----------

A store names a kind and a source register S. It drives 512 bits of data and
64 byte enables on the store bus (doubleword *j* is ``st_data[64j+63:64j]``,
with byte enables ``st_byte_en[8j+7:8j]``). Doublewords that a store does not
drive are zero, with their byte enables clear.

====== ================ ================================ ==========================
Kind   Name             Doubleword 2i                    Doubleword 2i+1
====== ================ ================================ ==========================
0      parallel         S of primary lane *i*            S of secondary lane *i*
1      cross            S of secondary lane *i*          S of primary lane *i*
2      primary-only     S of primary lane *i*            not driven
3      secondary-only   S of secondary lane *i*          not driven
====== ================ ================================ ==========================

4 Arithmetic
============

Each lane computes an IEEE 754-2008 binary64 fused multiply-add with default
exception handling and the four rounding modes of section 2. The result is
round((-1)\ :sup:`np` (a x b) + (-1)\ :sup:`na` c), rounded once, where np and
na are the lane's negations after the form (section 3.2) is applied.
Subnormal operands and results are handled in full.

The rules that the standard leaves open, or that the default handling fixes,
are these.

* Every NaN result is the default NaN, 0x7FF8000000000000. Payloads do not
  propagate.
* NV is raised for a signalling NaN operand, for infinity times zero in either
  order whatever the addend is (a quiet NaN addend included), and for the sum
  of infinities of opposite sign. A quiet NaN operand otherwise gives the
  default NaN with no flag.
* Tininess is detected after rounding, that is, when the result rounded to
  53 bits with an unbounded exponent range is below 2\ :sup:`-1022` in
  magnitude. UF is raised only when the result is tiny and inexact, so UF
  always comes with NX.
* Overflow is judged on the result rounded with an unbounded exponent range.
  It gives infinity or the largest finite number by the rounding mode, with
  OF and NX. In a directed mode a sum beyond the largest finite number that
  rounds back to it raises NX only.
* An exact zero sum of a zero product and a zero addend of the same sign has
  that sign. Every other exact zero sum is +0, or -0 in RDN. The signs are
  taken after the negations.
* A lane whose pipe is not selected by the instruction raises no flags.

5 Pipeline
==========

5.1 Stages
----------

Cycle 0 is the cycle in which an instruction is presented with ``iss_valid``.
The stages of a multiply-add that meets no stall are these. Every stage ends
in a register.

===== ===== ========================= ==========================================
Cycle Stage Where                     Work
===== ===== ========================= ==========================================
0     IN    top, west channel         port registers, predecode
1     DEC   top, west channel         decode, hazard check, issue select,
                                      bypass codes
2     DST   top to lanes              controls cross the die; read addresses
                                      reach the macros unregistered
3     RD    lane                      macro read data into operand registers
4     X1    lane, crossbar, partner   bypass, cross select, Booth recoding
5, 6  M1,M2 lane                      partial products, addend alignment
7     AD    lane                      164-bit add, leading-zero anticipation
8     NM    lane                      normalization
9     RN    lane                      rounding, flags, write-data register
10    WB    lane, top east            register-file write, completion register
11          east edge                 ``cmp_valid``
===== ===== ========================= ==========================================

An instruction that stalls in the queue or at DEC moves every later cycle by
the length of the stall. The limits set by the core's scheduler are 12 cycles
from issue to completion and 6 from issue of a store to its data, without
contention. The unstalled figures are 11 and 6. The store path uses its
spare cycle for a register on each row's doublewords on their way to the east
channel, because the far lanes are about 370 um of wire from the store
merge.

5.2 Register file and bypass
----------------------------

Each lane holds four ``fakeregfile_64x64`` macros, one for each of the read
ports A, B, C and store, all written together at address {thread, register}.
The macro latches its read address at the edge that ends DST and returns the
old word when a read and a write of one address fall on the same edge.

A result, or load data, is written from the lane's write-data register. The
write happens at the edge that ends the cycle after the register is loaded.
The write-data register is followed by two delay registers, and the X1
bypass multiplexer selects among the register file and these three.

For an instruction that issues at DEC *d* cycles after its producer, the
consumer operand is taken as the table shows. A distance below 6 stalls the
consumer at DEC.

========= =======================
Distance  Operand source at X1
========= =======================
1 to 5    stall
6         write-data register
7         first delay register
8         second delay register
9 or more register file
========= =======================

A store reads through its own macro and has no bypass, so a store issues
at least 9 cycles after the DEC of the last instruction that writes its source
register.

5.3 Hazards
-----------

The issue unit tracks, for each pipe and thread, the youngest scheduled
writer of each register and the cycle of its write. It does so by comparing
the candidate's registers with the write addresses of the eight slots in
flight from DST to RN, and with the thread's loads that still wait for a write
slot. Writes to the register file happen in DEC order, loads included (section
6.2), so only the youngest writer matters.

* A multiply-add stalls until every operand register that its lanes read
  (A, B and C in both pipes) is at distance 6 or more from its writer.
* A store stalls until its source register in both pipes is at distance 9
  or more.
* Any instruction that reads or writes a register whose youngest writer is a
  load with no write cycle yet stalls until that cycle is set.

A write that targets one pipe sets only that pipe's scoreboard entry, so a
primary-only write never steers a secondary bypass.

5.4 Issue
---------

Each thread has a 4-entry instruction queue behind the IN registers. DEC
issues at most one instruction a cycle, the oldest of one thread. When the
oldest instructions of both threads can issue, the thread that did not issue
last is chosen. A load-write slot (section 6.2) does not count as an issue,
and it takes precedence over issue.

6 Loads
=======

6.1 Load return
---------------

Loads and stores are predecoded at IN into a FIFO for each thread that holds
their kind and target. A load return (``ld_valid``, ``ld_thread``,
``ld_data``) is registered, matched with the oldest load of its thread whose
data has not arrived, swapped by that load's kind, and sent to each lane's
8-entry load buffer. A return with no load outstanding is dropped
(interface specification, section 3).

6.2 Load write slot
-------------------

A load takes an issue slot at DEC whether or not its data has arrived. If
the data has arrived, the load is written in that slot, exactly as a
multiply-add issued in it would be. Otherwise its write cycle is left open,
and when the data arrives the issue unit inserts a load-write slot at DEC, in
which no instruction issues, and writes the load there. Because every write
is tied to a DEC slot, writes to the register file keep DEC order, and a load
can never be overwritten by an older multiply-add.

A load returns its credit when its data is written. This bounds the loads in
flight by the eight credits of both threads together, which the 8-entry load
buffer matches.

7 Stores
========

A store reads its source register at DST, holds the data in the lane's store
register and sends it to the store merge in the east channel, through one
register on the way. The store merge
has a 4-entry FIFO for each row of lanes and a 2-entry output buffer on the
store bus. The issue unit counts six store entries from DEC until the bus
accepts the store, and a store stalls at DEC while all six are taken. An
entry that the bus gave back in the previous cycle counts as free. With
``st_ready`` high, stores sustain one a cycle. The byte enables come from
port registers, like the data.

The store bus protocol is in the interface specification, section 4.

8 Credits and completion
========================

Each thread has four credits. A multiply-add, a store and a reserved
instruction return theirs at DEC, and a load when its data is written, which
bounds the loads in flight to the eight entries of a lane's load buffer. The
completion register in the east channel gives one pulse for each multiply-add.
The port rules are in the interface specification, section 2.

9 APB registers
===============

The APB unit in the north channel holds the rounding modes, the sticky flags
and the status of both threads, and in some revisions of the 1.0 GHz grade a
read-only identification register (section 19.6). A four-phase handshake
with 2-flop synchronizers runs continuously between the APB and core
domains, carrying the modes to the core domain and the gathered flags and
dropped-return bits back. The register map and the rules on wait states and
ordering are in the interface specification, section 5.

10 Resets
=========

``rst_n`` resets the core domain and ``apb_presetn`` the APB domain. Both are
active low, asserted asynchronously and released through a 2-flop
synchronizer in their own domain. The lanes take a registered synchronous
reset from the top. What each reset alone does at the ports is specified in
the interface specification, section 6.

11 Modes
========

The design has two modes. In ``func`` the core clock ``clk`` runs at
1.111 ns (a quarter of the node's 3.6 GHz memory clock) and ``apb_pclk`` at
10 ns, asynchronous to it. In ``shift`` both clocks run at 10 ns and
``scan_en`` is 1. Scan uses ASAP7 ``SDFHx1`` flip-flops inserted after the
floorplan. Each lane has its own scan ports. Clock gates are ``ICGx1`` cells
behind one wrapper, with their test enable on ``scan_en``.

The top has eight scan chains, one for each lane. Chain k of ``scan_in`` and
``scan_out`` passes through one top flip-flop, both chains of its lane, and
the other top flip-flops of its part of the die, as the table shows. Lane
column c (0 to 3, west to east) serves chains 2c (secondary row) and 2c + 1
(primary row). The SDFH flip-flop has an inverting output only, so each
chain shifts out the complement of its input after an odd number of stages.

========================= ===================================================
Flip-flops                On a chain
========================= ===================================================
Core domain, top          yes, those of the chain's column slab and half
Lanes                     yes, both lane chains in their top chain
APB domain                no, so that no chain crosses between clocks
2-flop synchronizers      no, each first stage feeds its second stage only
Reset synchronizers       no, they have an asynchronous set
========================= ===================================================

The shift clock is ``clk``. Of the top's 5,733 flip-flops, 5,661 are on
chains. The 66 of the APB domain, the 2 of the core domain's request
synchronizer and the 4 of the reset synchronizers are not. During scan
test, ``apb_presetn`` is held low and ``rst_n`` high, so the APB domain
stays in reset and the request synchronizer settles to a known value two
cycles into the shift. ``clk`` and ``apb_pclk`` are asynchronous in both
modes.

Each scan output is driven by the QN output of the last flip-flop on its
chain, through a buffer. The chains are stitched by location after placement,
so the last flip-flop is chosen at layout by its position and not by its
function. Each lane chain takes half of the lane's scan flip-flops, chain 0
the western half and chain 1 the eastern half. It runs north through the
west part of its half and back south through the east part, in bands of 20
rows. The table gives the last flip-flop of each chain and what the scan
output shows after a reset in ``func`` mode (``scan_en`` = 0). Lane
positions are those of the lane master.

======= ================== ============================================ ==================
Level   Scan output        Last flip-flop on the chain                  After reset
======= ================== ============================================ ==================
Lane    ``scan_out[0]``    one in the southmost band of the east part   unknown
                           of the western half
Lane    ``scan_out[1]``    the same in the eastern half                 unknown
Top     ``scan_out[2c]``   the core-domain top flip-flop of column c's  unknown
                           slab in the south half nearest to the pin
Top     ``scan_out[2c+1]`` the same in the north half                   unknown
======= ================== ============================================ ==================

No scan output has a defined value after a functional reset, because the
stitch does not look for a reset register to end a chain, and most
flip-flops at both levels hold data and have no reset. A chain that happens
to end on a reset register, or on one loaded from known values in every
cycle, shows a known value, but the layout does not guarantee it. A scan
output is known only once a known value from its ``scan_in`` has been
shifted to the end of the chain. In the RTL both levels drive their scan
outputs low, since the chains exist only in the stitched netlist.

12 Lane partition
=================

12.1 Lane ports
---------------

The lane's ports are listed below. Cycle names are those of section 5.1 for
the instruction that uses the port. Every control input is registered at the
lane's pin, except the read addresses and read enables, which run
unregistered into the macros and are latched by them at the edge that ends
DST.

=================== ===== ====== ======== ==================================================
Port                Dir   Width  Cycle    Meaning
=================== ===== ====== ======== ==================================================
``clk``             in    1               core clock
``rst``             in    1               synchronous reset, active high, registered in the top
``ctl_rd_addr_a``   in    6      DST      read address {thread, register} of port A
``ctl_rd_addr_b``   in    6      DST      read address of port B
``ctl_rd_addr_c``   in    6      DST      read address of port C
``ctl_rd_addr_s``   in    6      DST      read address of the store port
``ctl_rd_en_a``     in    1      DST      read enable of port A (and likewise _b, _c, _s)
``ctl_valid``       in    1      DST      a multiply-add executes in this lane and writes T
``ctl_load``        in    1      DST      this slot writes load data to T
``ctl_ld_slot``     in    3      DST      load buffer entry that holds that data
``ctl_wr_addr``     in    6      DST      write address {thread, T}
``ctl_neg_prod``    in    1      DST      negate the product (form applied)
``ctl_neg_add``     in    1      DST      negate the addend
``ctl_rnd``         in    2      DST      rounding mode
``ctl_byp_a``       in    2      DST      X1 source of operand A (and likewise _b, _c)
``ctl_store``       in    1      DST      load the store register at the end of RD
``xop_a_out``       out   64     X1       operand A after the bypass, to the crossbar
``xop_c_out``       out   64     X1       operand C after the bypass, to the crossbar
``xop_a_in``        in    64     X1       multiplier from the crossbar
``xop_c_in``        in    64     X1       addend from the crossbar
``ld_valid``        in    1      any      write ``ld_data`` into load buffer entry ``ld_slot``
``ld_slot``         in    3      any      load buffer entry
``ld_data``         in    64     any      load doubleword
``st_data``         out   64     from X1  store register, held until the next store
``flg_raised``      out   5      WB       flags of the result being written, else zero
``scan_en``         in    1               scan enable
``scan_in``         in    2               scan chain inputs
``scan_out``        out   2               scan chain outputs
=================== ===== ====== ======== ==================================================

The bypass codes select the X1 operand as follows.

===== =========================
Code  Source
===== =========================
0     register file (operand register)
1     write-data register
2     first delay register
3     second delay register
===== =========================

12.2 Lane operation
-------------------

At the end of RN the write-data register is loaded with the multiply-add
result when ``ctl_valid`` was set for the slot, or with the load buffer entry
``ctl_ld_slot`` when ``ctl_load`` was set, together with its write address and
enable. In WB the four macros are written from it. The write-data register
shifts into the first and then the second delay register every cycle, so the
bypass sources always hold the last three write slots. ``flg_raised`` shows the
flags of a multiply-add result during WB, and zero in a load-write slot or an
empty one.

The lane copies each bypass code into one register for each 16-bit group of
its operand at the end of RD, so the 1,536 select bits of the eight lanes are
driven locally.

A load buffer entry is written at the end of the cycle in which ``ld_valid``
is high. The top never reuses an entry before its data has been loaded into
the write-data register.

The store register is loaded at the end of RD of a store and holds its value
until the next store.

13 Top-level ports
==================

The top-level ports are listed in the interface specification, section 1.

14 Floorplan
============

14.1 Arrangement
----------------

The die is about twice as wide as it is tall. The lanes stand in two rows of
``LANES``, the primary lanes in the north row and the secondary lanes in the
south row, so each partner pair faces across the centre channel. The north
row is the lane master mirrored about the x axis (MX), which turns the inner
edges of both rows toward the centre channel, so the crossbar wires run
straight across it.

The channels hold the top's logic as follows. Every channel is at most
12 um wide.

================== ========= ===================================================
Region             Width     Contents
================== ========= ===================================================
West channel       12 um     issue, hazard, load port registers and swap
North channel      12 um     primary-row load and store doublewords, the store
                             FIFO entries of pairs 0 and 1 of both rows at its
                             east end, APB unit
Centre channel     12 um     crossbar, control distribution, clock trunk, the
                             store doublewords on their way to the far corner
South channel      12 um     secondary-row load and store doublewords, the
                             store FIFO entries of pairs 2 and 3 of both rows at
                             its east end, scan pins
East channel       12 um     store merge, output buffer and registers,
                             completion
Between columns    8 um      router access to the lane abstracts, no logic
================== ========= ===================================================

The pins of the top are placed by interface: clock, reset, issue and load
return on the west edge (clock, reset and issue at its centre), store bus in
the north half of the east edge, completion at the south end of the east
edge, APB on the north edge and scan on the south edge. Each store output
register is placed in the east channel halfway between its pin in the north
half and the pin that the same bit takes in the south half after the
revised chip-top floorplan, in pin order. Every output wire is then about a
quarter of the die height in both revisions.

The store FIFO entries are grouped by partner pair rather than by row. The
output registers of pairs 0 and 1 lie in the upper half of the output band,
so those pairs' entries of both rows sit at the north-east corner, and those
of pairs 2 and 3 at the south-east corner. No FIFO wire then crosses the
middle of the band. The doublewords bound for the far corner are registered
in the centre channel and cross one row of lanes on M7. With entries grouped
by row, every output pair needed one doubleword from each corner, and the
busiest horizontal cut of the east channel carried 698 wires against 770
vertical tracks on M3, M5 and M7, which global routing could not resolve
(1,150 overflows). Grouped by pair, the busiest cut carries 612 wires.

A lane has its ``xop_``, ``ctl_`` and ``clk`` pins on its inner edge (north
in the master), with ``clk`` at the middle, and its ``ld_``, ``st_``,
``flg_`` and ``scan_`` pins on its outer edge, so the 512-bit buses never use
the centre channel. Its four macros stand in two stacks of two against its
west and east edges near the inner edge, with their pins facing inward to the
operand registers. The multiply-add pipeline runs toward the outer edge and
folds back, so the result register lies near the register file.

Lanes route on M1 to M6. The top routes on M1 to M7 and crosses the lanes
only on M7, which runs north to south.

14.2 Size
---------

The requirement estimated the number of cells of a lane and of the top.
The first synthesis at full size (run 01, "Run 01: trial synthesis and
LANES") came out smaller in the lane and larger at the top, and its figures
replace the estimate as the planned size. The design is neither padded nor
cut to meet the estimate. The table gives both, with four lanes in each
pipe.

========================= ================== ========================
Cells                     Estimate           Planned size (run 01)
========================= ================== ========================
Lane                      27,000             14,495
Top, own logic            12,000             18,955
Design, eight lanes       about 228,000      about 135,000
========================= ================== ========================

14.3 Lane utilization and outline
---------------------------------

Lane utilization is the standard-cell area, taps included and fill and decap
cells left out, divided by the core area that the macros do not cover. It
must be at most 50% in the routed lane. Utilization is reported as this
figure, with the area of cells and macros together over the whole core
beside it.

The outline is computed from the synthesized netlist at the start of the
floorplan. The cell area is divided by 40%, the area of the four macros
(4 x 234.1 um2) is added, and the core is made a square of that area,
79.31 um a side. Its width is then rounded up to whole 0.054 um sites and
its height to an even number of 0.27 um rows, so that the north and south
rails carry the same net and the outline stays alike when the north row is
mirrored. A margin of 2.16 um on every side gives the die. The 40% leaves
room for scan, taps, the clock tree, hold buffers and repair, which added
20% to the cell area between synthesis and the routed lane (run 18). The
table gives the figures of both.

================================== ===================== =====================
Figure                             Synthesis             Routed (run 18)
================================== ===================== =====================
Standard-cell area, taps included  2,141.3 um2           2,580.2 um2
Taps among the cells               none                  26.9 um2
Macro area                         936.3 um2             936.3 um2
Core                               79.326 x 79.380 um    79.326 x 79.380 um
Core area free of macros           5,360.6 um2           5,360.6 um2
Die                                83.646 x 83.700 um    83.646 x 83.700 um
Utilization                        39.9%                 48.1%
Cells and macros over whole core   48.9%                 55.8%
================================== ===================== =====================

14.4 Port cells
---------------

Every input other than the two clocks enters the block through a
``BUFx2_ASAP7_75t_R`` port buffer, and every output that is not part of the
store bus leaves it through a buffer or inverter. Before global placement
each of these cells is placed on the free sites nearest the centre of its
pin, found from the pin's position in the database, and fixed there. The
net between the pin and the cell is kept from the repairs, so no hold or
slew buffer can lengthen it, and the hold delay of an input path is carried
by the block's own cells behind the port buffer. The scan ports get the
same buffers when the chains are stitched after global placement.

``st_ready`` has its port buffer at its pin and a relay buffer behind it in
the east channel, halfway between the pin and the pin's place in the
chip-top revision (section 18.2). ``apb_pready`` also feeds the APB block's
own logic, so its port buffer drives both and is left to the placer. The
store bus outputs are the other exception: each is driven by a size-4
inverter or buffer beside its store output register in the east channel,
because those registers stand halfway between the pin's two places and
must keep their wires short in both revisions. Their pin wires, up to
about 60 um, are part of the timed path and repaired for slew.

The layout is repaired with ideal data inputs, that is with no driving cell
and a 0 ps transition, which give the earliest arrival of any driver. The
constraints' ``BUFx2_ASAP7_75t_R`` driver is the one sign-off times, and a
flat timing run of the routed layout with ideal data inputs must show no
negative hold at SS, TT and FF in both modes. The clock pins keep the
``BUFx2_ASAP7_75t_R`` in both. The timer credits no common path at the
clock pins, so a clock driver's delay counts early at launch and late at
capture, 6.5 ps apart at SS for the ``BUFx2``. A weaker clock driver
widens that gap and a stronger one narrows it, so the clocks must be
driven at least as strongly as by a ``BUFx2_ASAP7_75t_R``, while the data
inputs may have any driver. Hold
is repaired 15 ps past zero at SS and FF, as in the lane, and the input
paths 15 ps more, since the load return inputs came out up to 24 ps below
their global-route estimate once routed. Their hold checks see the
capture 52 ps after the launch reference at SS, which is the difference of
the early and late derates over the clock paths, not a late branch. The extra margin is an earlier
minimum input delay in the layout's constraints alone; sign-off and the
flat timing runs take the specification's budgets.

The following table gives the distance from the centre of each pin to the
centre of the nearest cell on its net in the routed base, measured on the
layouts of run 23 and, for comparison, of release 1.0 (run 20).

=========================== ====== ============================ ===========================
Pins                        Count  Largest distance (run 23)    Release 1.0 (run 20)
=========================== ====== ============================ ===========================
Inputs other than clocks    577    3.40 um (``st_ready``),      126.8 um (``scan_in[5]``)
                                   0.61 um for the others
Outputs, store bus aside    46     25.69 um (``apb_pready``),   67.0 um (``cmp_thread``)
                                   0.55 um for the others
Store bus outputs           578    60.09 um (``st_data[146]``)  59.1 um (``st_data[169]``)
Clock pins                  2      17.45 um (``apb_pclk``)      12.0 um (``apb_pclk``)
=========================== ====== ============================ ===========================

15 Clocks
=========

``clk`` enters at the centre of the west edge. The top's tree runs a trunk
along the centre channel to each lane's ``clk`` pin and balances the channel
registers to the lanes' own insertion delay. Skew is held to 100 ps across
the hierarchy. ``apb_pclk`` enters on the north edge and clocks only the APB
unit. Every register outside the reset synchronizers has a synchronous reset
or none, because the ASAP7 scan flip-flop has no asynchronous reset.

The load return port registers and the lane data registers behind the swap
are clocked by a branch of their own, ahead of the mean arrival (the flow
aims at 20 to 40 ps at the slow corner, and the routed branch of run 18 is
17.8 ps ahead at SS and 19.3 ps at FF). A hold check at an input port counts the launch from the
mean arrival and the capture at the port register, each with its own 5%
derate over the whole tree, so on the common tree each load return bit
needed about seven hold buffers. Both stages move together because only the
swap multiplexer lies between them, and the wires from the lane data
registers to the lanes have the hold margin to spare. Sign-off holds every
port register within 5% of the period (55 ps) of the mean arrival.

16 Power
========

Lanes use M1 and M2 rails with M5 and M6 straps, and bring VDD and VSS out as
M6 pins. Each macro's M4 supply stripes are joined to the lane straps by a
macro grid. The top has M8 and M9 straps over the whole die, stacked down to
the lanes' M6 pins through M7 and to the channels' own M5 and M6 straps. IR
analysis takes 1.5 mW for each macro. The 3% static drop is shared out as
1.0% within a lane, measured from its pins, and 2.0% at the top, measured
from feed points at bump sites on M9, each rail on a 50 um pitch.

The static drop analysis takes M8 and M9 at 0.4 ohm a square, as M7, so
they are laid as densely as the deck allows. The table gives the
top's straps.

====== ========= ======================== ====================================
Layer  Width     Pitch for each rail      Joins
====== ========= ======================== ====================================
M5     0.12 um   5.4 um                   channel rails, through M2
M6     0.288 um  5.4 um                   M5
M7     0.544 um  11.448 um, in pairs      M6 in the channels, lane M6 pins
M8     1.6 um    5.2 um (1.0 um spacing)  M7
M9     1.6 um    5.2 um (1.0 um spacing)  M8, bump sites
====== ========= ======================== ====================================

The M7 straps come in VDD and VSS pairs 1.4 um apart, eight pairs to a lane
column of 91.584 um, with a pair over the middle of every lane. The VDD
bumps sit at (16 + 50i, 14 + 50j) um and the VSS bumps at
(41 + 50i, 39 + 50j) um, so every point of the die is within 41 um of a bump
of each rail in x. A pad of about 16 um feeds the M9 straps of its rail
whose middles lie within 8 um of its centre, three or four of them.

17 Timing budgets
=================

The period is 1,111 ps. With 33 ps of setup uncertainty and the 5% late
derate, a register-to-register path has about 1,020 ps of cell and wire
delay. Port budgets are shares of the period taken outside the block,
measured from the mean clock arrival at the registers.

================================= =============== =====================
Path                              Outside share   Left inside
================================= =============== =====================
``iss_`` inputs, ``iss_credit``   45%             578 ps
``ld_`` inputs                    40%             634 ps
``st_``, ``cmp_`` outputs         42%             611 ps
``st_ready`` input                42%             611 ps
``apb_`` inputs and outputs       50% of 10 ns    4,967 ps
other ports                       50%             522 ps
================================= =============== =====================

The inside figures are after the 33 ps of uncertainty and before derate.

Every port connects to its registers through a port cell fixed at the pin
(section 14.4), and most registers stand beside their pins. The load
return registers lie up to about 140 um in (``ld_data[139]`` 139.3 um in
run 23), which the 40% budget covers. ``st_ready`` must act in the cycle
it arrives. It drives the output buffer's advance and the load
enables of the roughly 580 store output registers through a buffer tree
inside its budget, and only a registered copy returns store entries to the
issue unit. Behind its port buffer, a relay buffer stands in the east
channel halfway between its pin and the pin's place after the chip-top
revision, as the store output registers do. The scan ports of the
primary-row chains are the other exception: their first and last top
flip-flops lie in the north half of the die, up to about 110 um from their
pins on the south edge, which the 50% budget covers. ``scan_en`` reaches
every scan flip-flop through a buffer tree and is held by case analysis in
both modes (0 in func, 1 in shift), so it has no budget. Its tree takes
about 1.9 ns at SS, well inside the 10 ns shift period.

The lane's ports are budgeted inside the top's cycles. The control inputs
that are registered at the lane pin have the rest of DST. The read
addresses run from the DEC registers to the macros' input latches in about
480 ps, the macro's 50 ps of setup included. The cross operand leaves one
lane from its operand register and bypass multiplexer, passes the crossbar
and enters the partner's Booth recoding in one cycle of about 600 ps in RVT.
The load and store doublewords have a full cycle each for up to about 540 um
of wire, repeated every 80 to 100 um.

18 Chip-top revision
====================

The chip top's revised floorplan puts the store queue farther from the unit.
The revision is made as an ECO on the routed base layout and is handed over as
a second revision of the block, with the function, the lanes and the clock
tree of the base. Only the port budgets and the place of the store pins
change.

18.1 Budgets
------------

The revised budgets are given in the following table with the time left
inside the block after the 33 ps of setup uncertainty and before derate. The
last column is the slack of the slowest path of each group at the revised
budget, timed on the routed base at SS with extracted parasitics before any
change (run 17).

=============================== ======= ======= ============= ===============
Path                            Base    Revised Left inside   Slack on base
=============================== ======= ======= ============= ===============
``st_`` outputs, ``cmp_``       42%     52%     500 ps        +168 ps
``ld_`` inputs                  40%     48%     545 ps        +81 ps
``st_ready`` input              42%     42%     611 ps        +105 ps
=============================== ======= ======= ============= ===============

The slowest store data output is ``st_data[285]`` (+210 ps at 52%), the
completion output ``cmp_thread`` is slower still, and the slowest load return
path ends at a load return register about 100 um from its pin. All meet the
revised budgets without change, so the repair of the revision only has to
recover what the moved pins cost.

18.2 Pins
---------

``st_valid``, ``st_thread``, ``st_data``, ``st_byte_en`` and ``st_ready``
(579 pins) move down the east edge by 1,586 M6 tracks of 64 nm
(101.504 um, half the die height rounded to whole tracks), in the same
order, on the same layer (M6) and at the same spacing. Their centres then
run from 100.432 um down to 11.984 um above the south edge, in place of
201.936 um down to 113.488 um. The ``cmp_`` pins stay below 10 um. Each
store output register, and the relay buffer of ``st_ready``, stands
halfway between the pin's two places, so its wire keeps about its length
and turns from north to south. A few store wires detour round the foot of
the store band in either revision, up to about three times their length
(``st_data[350]`` 167.5 um for 54.0 um in the revision), and the slew
repair on extracted wires sizes their drivers, so sign-off's slew check
bounds them. The port buffer of ``st_ready``, fixed at its pin in the base,
moves down with the pin and is placed again there, so that its pin net
stays a few microns long.

18.3 Start, frozen parts and changes
------------------------------------

The revision starts from the routed base database that make builds from the
base's sources. The lanes' views and GDS are read unchanged and nothing of
the lane is built again. No clock cell is added, moved or resized, which
holds the register tree, the lane trunk, the load return branch and their
delay cells (483 cells in run 23), and the clock nets keep their wires.
The outline, the pin order along each edge and the logic stay as they
are. Cells of failing paths may be sized and buffers added on the top's
data paths. Hold is repaired to just below 0 ps on the global-route
estimates, without the inputs' extra margin of the base's layout, because
the routed base holds every path that the revision keeps by 15 ps or more.
New, resized and moved cells are legalized with every other cell of the
base held in place. Every signal net is then routed again, and the nets that
detailed routing leaves in violation are routed once more, as in the base.

The revision changes far fewer nets than it routes: the nets of the moved
pins and those on the cells that the repairs add, size or move, 1,700 in
run 23, against the 21,981 nets that the sign-off frozen check counts as
routed again. Routing those alone around the base's wires was tried
three times on the layouts of run 21 (with hold margins of 15 and 25 ps,
not the base that is kept), and detailed routing did not close in any of
them, as the following table shows. In each, the violations stood at the foot of the
store band in the east channel (x from 360 to 400 um, y from 60 to 120 um).
There the moved store wires run south from their registers to the revised
pins, about 330 of them across one cut, and need most of the channel's
770 vertical tracks, which the base's own wires of the band already hold.
Only a route of every net can move those wires aside. A fourth trial, in
which the base kept 45% of the vertical tracks of that part of the channel
free at global routing, left the base itself 11.7 ps short of setup and
12.9 ps short of hold at SS and still did not close the revision's route,
so the base keeps its full capacity.

================================== ============ ============= ==============
Trial                              Nets routed  Detailed      Left in
                                   again        route start   violation
================================== ============ ============= ==============
Changed nets, all nets globally    3,687        13,345        1,283
Changed nets, touched nets         1,393        11,150        4,632
globally
Changed nets, all nets globally,   2,320        8,732         2,722
moved store nets first, 30 min
================================== ============ ============= ==============


At most 1,500 top-level instances are added, moved or removed, counted by
name against the base database. A moved instance has a new location or
orientation. Fill and decap cells are left out of the count, because they
are taken out before the changes and placed again after them.

18.4 Equivalence
----------------

The revision's netlist must be equal to the base's final netlist. The
project's equivalence step proves it with the registers paired one to one
and no input held, so the scan paths are compared as well: with
``scan_en`` held at 0, two swapped scan inputs would pass. The sign-off
command compares the revision with the base's final netlist in functional
mode, and its frozen check compares the two layouts' clock tree, logic
(only sizes, buffers and inverter pairs may differ), pin order and outline.

19 The 1.0 GHz grade
====================

A second speed grade serves compute nodes with DDR5-8000 memory, whose
4.0 GHz memory clock gives a 1.0 GHz core clock. It is the same design:
function, cycle behaviour, latencies, outlines, pins, partitions, macros,
modes and scan are those of the 900 MHz grade, and every target of this
specification applies at a period of 1,000 ps, the port budgets as the same
shares of the period. The 900 MHz grade stays as release 1.1 built it. The
1.0 GHz grade is built from the same RTL and scripts, with constraints and
settings of its own for each level and stage (files named ``*_1000``), in
its own build folder. No RTL change was needed, so no patch is applied.
The lane keeps the 900 MHz grade's outline of 83.646 x 83.700 um, and the
top with it that of 382.05 x 203.04 um. Synthesized at 1,000 ps the lane
has 0.2% more cell area, which the outline rule of section 14.3 would have
turned into one more site of width.

19.1 Budgets
------------

At 1,000 ps, with 33 ps of setup uncertainty and the 5% late derate, a
register-to-register path has about 920 ps of cell and wire delay, about
100 ps less than at 900 MHz. The port budgets then leave the following time
inside the block, after the uncertainty and before derate.

=============================== ============= =========== ===========
Path                            Outside share Base        Revision
=============================== ============= =========== ===========
``iss_`` inputs, ``iss_credit`` 45%           517 ps      517 ps
``ld_`` inputs                  40% (48%)     567 ps      487 ps
``st_``, ``cmp_`` outputs       42% (52%)     547 ps      447 ps
``st_ready`` input              42%           547 ps      547 ps
``apb_`` inputs and outputs     50% of 10 ns  4,967 ps    4,967 ps
other ports                     50%           467 ps      467 ps
=============================== ============= =========== ===========

These figures are upper bounds. An input path also pays the capture
register's setup time and the derate over both clock paths, since the
budget's reference register launches at its late arrival and the capture
register takes its early one. On ``st_ready``'s worst path the two took
32.5 ps and 61.3 ps, which left 453.2 ps for cells and wire.

19.2 Paths
----------

A trial synthesized and placed both levels at 1,000 ps with the 900 MHz
grade's settings, and release 1.1's routed layouts were timed at 1,000 ps
with their extracted parasitics, each level alone and both flat (run 25).
The table groups the slowest paths at SS by their cause.

============================= ================================ ========== ========== ================================
Class                         Slowest path                     Placed     Release    Cause and fix
                                                               trial      1.1 at
                                                                          1,000 ps
============================= ================================ ========== ========== ================================
Lane pipeline stages          M1 to the multiplier tree's      +22.2 ps   -52.5 ps   Release 1.1's lane was repaired
                              ``hold`` registers, AD to NM                            to 1,111 ps. Built and repaired
                              (``ad_sum`` to                                          against 1,000 ps it meets with
                              ``nm_magnitude``), NM to RN                             RVT and LVT cells.
                              (``nm_count`` to ``rn_field``)
Cross operand                 ``operand_c`` to ``xop_c_out``   +38.9 ps   met        None: 70% of the cycle stays
                              (lane output budget 70%)                                outside the lane.
Bypass select fan-out         ``byp_c_copy`` to ``xop_c_out``  +44.8 ps   met        None: one select copy drives
                                                                                      each 16-bit group.
Across the lane boundary      top to lanes, lanes to top,      \-         +95.5 ps   None: every crossing is a
                              primary to secondary                        lowest     register at the pin.
Load return and issue         ``read_pointer`` to              +0.6 ps    met        None after the clock tree
                              ``lane_data``, ``in_instr`` to                          (ideal clocks at placement).
                              ``enable_s``
``st_ready``                  ``st_ready`` to the store        +30.0 ps   +19.0 ps   The derate over both clock paths
                              registers' enables                                      (about 61 ps), and the fixed port
                                                                                      buffer and relay, ``BUFx2``
                                                                                      cells that no repair may size.
                                                                                      Both become SLVT (section 19.3),
                                                                                      and no hold buffer is added at
                                                                                      global route (section 19.4).
Scan in func mode             ``scan_in[6]`` to                \-         +16.3 ps   Hold buffers beyond the need
                              ``primary_row[0][243]``, 8 hold                         (section 19.4).
                              buffers; ``lane_data`` to
                              ``scan_out``, 5
============================= ================================ ========== ========== ================================

Release 1.1's lane misses by 52.5 ps at 1,000 ps. The flat run finds the
same paths inside the lanes and nothing worse across the boundary, so the
lane closes on its own constraints.

A flat run counts the port budgets from a reference register chosen among
all registers, the lanes' included, while sign-off of the top and the
hand-off views choose it among the top's own. The lanes' registers are
clocked later, so the flat reference lies about 29 ps later at SS (run
26), and an input path reads that much tighter there. Both readings must
be met: the own flat checks keep the stricter one.

19.3 SLVT
---------

SLVT cells are read with the others at both levels and are kept from
synthesis and from every repair, which use RVT and LVT only. The layout
assigns SLVT by name, at placement and before any repair, to two cells
of the top: the port buffer of ``st_ready`` and its relay buffer, which
are fixed cells of the same footprint. They took these two stages from
about 109 ps to 78 ps at SS. The wire between them is kept from the
repairs, so the chip-top revision's pin move takes the port buffer alone.
The base's fill and decap cells are RVT and LVT. The revision's fill
takes SLVT fillers beside the moved port buffer, where the router's filler
placement needs them. The lane has no SLVT cell, and the top has two among
about 26,000 logic cells, far under the 25% of each level. The own check
``vt-top`` counts them. The repair on routed wires
(``route_post_1000.tcl``) does not apply the list of cells to leave out,
so it can choose an SLVT cell. It put one ``HB1xp67`` slew buffer in SLVT
in run 36 and none in run 40. This is listed open in the README. At FF the two cells bring
``st_ready`` earlier to the store registers' enables, and its hold there
rests on the buffers that the clock tree step puts on the enable tree.

19.4 Hold repair
----------------

The worst setup path of release 1.1's base, ``scan_in[6]`` to
``u_store.primary_row[0][243]``, carries eight hold buffers giving
138.8 ps at FF, where the path needs about 85 ps at the layout's margins.
The clock tree step put in five of them (89.4 ps) on placement estimates.
Global routing then put in three more (49.3 ps), because its estimate
clocks that register, at the foot of the store band, 89 to 111 ps after the
budget's reference register, where extraction gives 57.5 ps (run 25). The
global-route repair is thus the cause of the excess. A second, smaller
effect in release 1.1's base is the choice of the reference register, which
the flow makes for both corners together and which lay 22 ps ahead of the
fast corner's own mean on the global routes. In the 1.0 GHz base it lies
within 3 ps of it, so it is left as it is.

The 1.0 GHz grade pads hold at the clock tree step alone. At global route
the flow's own repair is left out and setup is repaired by
``grt_post_1000.tcl``. That repair pads hold again on its own, because the
tree has skew on purpose, and ignores a hold margin, so the hold buffers it
adds are taken out again (259 in run 26's last build). The slew and load
repair of that stage follows them, and a second one on the routed wires
mends what the global routes read short. The top then had 1,958 hold
buffers in release 2.0 (run 28), against 4,941 in release 1.1, and
``st_ready``'s worst path gained 38 ps when the global route's buffers
were taken out. With spares the top had 1,946 (run 36). The last hold
repair is made on the routed wires: every end under 5 ps of hold at FF
gets a chain of ``BUFx2`` cells before its pin, one for each 7 ps it
lacks. These wires are extracted by OpenROAD from the layout's DEF, with
the platform's via resistance on the cut layers. The router's own
extraction leaves out the vias' resistance and read one scan hop 22 ps
better than sign-off did (run 39). In run 40 the base took 6 buffers on 3
ends there. The chip-top revision of this grade pads hold in the same way
once it is routed, and does not repair hold on the global routes, whose
estimates read 443 ends short after the pin move that the routed wires
hold (run 39). It added or moved 603 instances in run 40. The 900 MHz
revision repairs hold to just below 0 ps on the global routes.

19.5 Chip-top revision
----------------------

The revision of the 1.0 GHz grade is the same ECO, with the revised shares
of section 18.1 at 1,000 ps. It starts from the metal-only revision of
section 19.6, the grade's latest base, rather than from the routed base. It
holds the same frozen parts and the same limit of 1,500 instances added or
moved, counted from that start, and is proved equal to the metal-only
revision's final netlist.

19.6 Metal-only revision
------------------------

The metal-only revision ``drumlin_fpu_1000_metal`` adds one function to
the 1.0 GHz grade, the read-only ID register at offset 0x010 (interface
specification, section 5). The chip-top revision ``drumlin_fpu_1000_eco``
has the register as well, because it starts from the metal-only revision
and takes its design description (section 19.5). The base of either grade
and the 900 MHz revision leave 0x010 unmapped, so every access to it
completes with ``apb_pslverr`` high.

The change is made on the top's spare cells (section 20), so it adds no
flip-flop and keeps the decode small. The decode of a read of 0x010 is
ORed into the next state of bits 11, 9 and 0 of the registered read data
and masks the next state of the error register. A write to 0x010 still
decodes as unmapped, and no other logic of the APB unit changes.

The frozen RTL and the testbench are not edited. The revision's sources are
copies under ``build/1000/metal_src``, made with the patches in
``eco/metal``, and its design description names them. The patched
testbench expects the ID from a read of 0x010, also in core reset and in
the first APB cycle after each reset, and still expects a write to 0x010 to
fail and leave MODE unchanged.

20 Spare cells
==============

The lane and the top of the 1.0 GHz grade hold groups of spare cells, so
that a later functional change can be made on the metal and via masks
alone. The 900 MHz grade has none.

20.1 Groups
-----------

Every group holds the fourteen RVT cells of the following table. The
library has no two-input multiplexer, so the AO22 gate and one of the
inverters serve as one. A cell is named ``spare_gNN_KIND``, where NN is the
group's number in two or three digits and KIND its kind in the table. The
group's tie nets are ``spare_gNN_lo`` and ``spare_gNN_hi``.

=============== ============================== ======================= ====================
Kind            Cell                           Inputs                  Output
=============== ============================== ======================= ====================
inv0, inv1      ``INVx1_ASAP7_75t_R``          A tied low              Y open
buf0, buf1      ``BUFx2_ASAP7_75t_R``          A tied low              Y open
nand0, nand1    ``NAND2x1_ASAP7_75t_R``        A, B tied low           Y open
nor0, nor1      ``NOR2x1_ASAP7_75t_R``         A, B tied low           Y open
aoi0            ``AOI21x1_ASAP7_75t_R``        A1, A2, B tied low      Y open
oai0            ``OAI21x1_ASAP7_75t_R``        A1, A2, B tied low      Y open
ao0             ``AO22x1_ASAP7_75t_R``         A1, A2, B1, B2 tied low Y open
dff0            ``DFFHQNx1_ASAP7_75t_R``       D tied low, CLK on a    QN open
                                               clock leaf
tiehi           ``TIEHIx1_ASAP7_75t_R``        none                    H on ``spare_gNN_hi``
tielo           ``TIELOx1_ASAP7_75t_R``        none                    L on ``spare_gNN_lo``
=============== ============================== ======================= ====================

Every gate input and the flip-flop's D input are tied to the group's
tie-low net. The tie-high net has no load and is there for a change to
take. An open output is either unconnected or on a net without a load.
The gates and tie cells are marked dont_touch, so that no repair sizes,
buffers or removes them. The flip-flop is not, because the clock tree step
stops at a dont_touch flip-flop. It is clocked from the local leaf of its
region's clock (``clk``, or ``apb_pclk`` beside the APB registers), so that
a change that uses it adds no clock sink, and it is a plain flip-flop
outside the scan chains. A group holds no antenna diode, since the kit has
no antenna rules.

20.2 Placement
--------------

Groups are placed after global placement, on sites chosen among the
registers so that their number follows the density of the logic. The cells
of a group start side by side in one row, about 4.9 um long, and the
detailed placer may move them a few microns apart. Every register must lie
within the reach of the following table, measured from its centre to the
centre of the nearest group, which is the mean of its cells' centres.
Registers are the flip-flops and latches of the level. Clock gates, the
register-file macros and the spare flip-flops are not counted.

======= ======== ================================================ ==========================
Level   Reach    Groups (run 40)                                  Farthest register (run 40)
======= ======== ================================================ ==========================
Lane    20 um    13 (182 cells)                                   16.1 um
Top     30 um    38 (532 cells; 36 clocked from ``clk``, 2 from   24.2 um
                 ``apb_pclk``)
======= ======== ================================================ ==========================

Spares are counted among each level's cells and in its utilization
(section 14.3).

20.3 Changes on metal
---------------------

A change made on spares keeps every cell of the base, spares included, with
its master, place and orientation, and changes wires and vias alone. A
spare is used when one of its inputs leaves the group's tie-low net or its
output gains a load, and a tie cell is used when it feeds an input of a
used spare. The masks that such a change may alter are given in the
following table.

==================== =========== ===============================================
Masks                Changed     Reason
==================== =========== ===============================================
M1                   never       cell pins and rails
V1                   may         a spare's M1 pins are reached through V1 from M2
M2 to M7, V2 to V6   may         signal routing
V7, M8, V8, M9       never       power grid of the top
==================== =========== ===============================================

The metal-only revision of section 19.6 takes 23 of the top's 532 spares
(7 inverters, 8 NAND2 and 8 NOR2 gates) and leaves 509 of them and every
lane spare free. It routes 53 nets again, the 45 of the patch and 8
neighbours released for them (run 40). It is routed on M2 to M5 alone. It
changes the masks V1, M2, V2, M3, V3, M4, V4 and M5, and holds M1, M6 to
M9 and V5 to V9. Sign-off's frozen check reads the V1 vias that reach the
spares' M1 pins as changes of M1, because its layer check counts a via on
each of its metal layers, net by net. The own check ``masks-metal``
answers this at the mask level. It compares the revision's GDS with the
base's mask by mask and fails when a held mask differs.

The own checks ``spares-lane`` and ``spares-top`` check the groups of the
routed layouts against sections 20.1 and 20.2. The own check
``spares-metal`` lists the spares that the metal-only revision uses and
holds every spare to its master and place in the base.
