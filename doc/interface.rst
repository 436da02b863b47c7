.. ---------------------------------------------------------------------------
.. interface.rst
.. Drumlin-FPU ports, transfers and registers
.. ---------------------------------------------------------------------------

=============================
Drumlin-FPU interface
=============================

1 Ports
=======

The top level's ports are listed below with ``LANES`` = 4. Inputs are
sampled and outputs change on the rising edge of their clock.

=================== ===== ====== ========== ==============================================
Port                Dir   Width  Clock      Meaning
=================== ===== ====== ========== ==============================================
``clk``             in    1                 core clock
``rst_n``           in    1                 core domain reset, active low
``iss_valid``       in    1      clk        an instruction is presented
``iss_instr``       in    32     clk        instruction (section 3.1)
``iss_thread``      in    1      clk        its thread
``iss_credit``      out   2      clk        one credit returned, bit t for thread t
``ld_valid``        in    1      clk        a load return is presented
``ld_thread``       in    1      clk        its thread
``ld_data``         in    512    clk        doublewords 0 to 7
``st_valid``        out   1      clk        a store is presented
``st_thread``       out   1      clk        its thread
``st_data``         out   512    clk        doublewords 0 to 7
``st_byte_en``      out   64     clk        byte enables
``st_ready``        in    1      clk        the store queue accepts
``cmp_valid``       out   1      clk        a multiply-add has completed
``cmp_thread``      out   1      clk        its thread
``apb_pclk``        in    1                 APB clock
``apb_presetn``     in    1                 APB domain reset, active low
``apb_psel``        in    1      apb_pclk   APB3 select
``apb_penable``     in    1      apb_pclk   APB3 enable
``apb_pwrite``      in    1      apb_pclk   APB3 write
``apb_paddr``       in    12     apb_pclk   byte address
``apb_pwdata``      in    32     apb_pclk   write data
``apb_prdata``      out   32     apb_pclk   read data
``apb_pready``      out   1      apb_pclk   transfer done
``apb_pslverr``     out   1      apb_pclk   transfer error
``scan_en``         in    1                 scan enable
``scan_in``         in    8                 scan chain inputs
``scan_out``        out   8                 scan chain outputs
=================== ===== ====== ========== ==============================================

2 Issue, credits and completion
===============================

The core holds credits for each thread and may present an instruction only
with a credit of its thread. After reset the core holds none. The unit
returns four credits for each thread once it has the rounding modes (section 6), one pulse of ``iss_credit[t]`` per credit and at most one a cycle for each
thread. A multiply-add, a store and a reserved instruction return their credit
when they issue at DEC. A load returns its credit when its data is written to
the register file. The pulse comes in the cycle after the event, or later
when another credit of the same thread is being returned.

``cmp_valid`` pulses once for each multiply-add, in DEC order, with the
instruction's thread on ``cmp_thread``. Loads, stores and reserved
instructions give no completion. A multiply-add's flags are in the sticky
flag register, as seen by APB, no later than its completion (section 5).

3 Load return
=============

A load return carries the 512 bits of one load of the thread named by
``ld_thread``. Returns of one thread come in the order in which its loads were
presented at ``iss_instr``, and the data goes to the registers that the load's
kind names (specification, section 3.3). A load is outstanding from the cycle
after it is presented until its data is presented, so its data may be
presented in the cycle after the load at the earliest. A return for a thread
with no load outstanding is dropped and sets that thread's dropped-return bit
in STATUS.

4 Store bus
===========

The store bus is valid/ready. A store is accepted on a rising edge of ``clk``
at which ``st_valid`` and ``st_ready`` are both high. While ``st_valid`` is
high and ``st_ready`` is low, ``st_valid``, ``st_thread``, ``st_data`` and
``st_byte_en`` hold their values. Stores leave in DEC order.

A store's data and byte enables follow its kind (specification, section 3.4).
Doublewords that a store does not drive are zero with their byte enables
clear. An unstalled store presented in cycle 0 gives ``st_valid`` in cycle 6
when the bus is idle and ``st_ready`` is high.

5 APB registers
===============

The APB3 slave has a 12-bit byte address and 32-bit data. It inserts wait
states only where this section says so. An access to any other address, or
with ``apb_paddr[1:0]`` not zero, completes with ``apb_pslverr`` high, reads
zero and has no effect.

======= ======== ====== =========================================================
Offset  Name     Access Fields
======= ======== ====== =========================================================
0x000   MODE     RW     [1:0] rounding mode of thread 0, [3:2] of thread 1
0x004   FLAGS0   RW1C   [4:0] sticky flags of thread 0
0x008   FLAGS1   RW1C   [4:0] sticky flags of thread 1
0x00C   STATUS   RW1C   [0] dropped return, thread 0; [1] dropped return,
                        thread 1; [8] core ready (read only)
0x010   ID       RO     [15:8] speed grade, [7:0] revision (revisions with
                        ID only)
======= ======== ====== =========================================================

Bits outside the fields read as zero and ignore writes. All fields but those
of ID reset to zero. Core ready is set while the core domain is out of reset
and holds the rounding modes.

ID is a constant that identifies the revision. Its fields are given in the
following table.

======= ======== ================================================================
Bits    Value    Meaning
======= ======== ================================================================
[31:16] 0        reserved
[15:8]  0x0A     speed grade in hundreds of MHz (10 for 1.0 GHz)
[7:0]   0x01     revision number
======= ======== ================================================================

A read of ID needs no round trip. It completes without a wait state and
with ``apb_pslverr`` low, also while the core domain is in reset. A write to
ID completes with ``apb_pslverr`` high and has no effect. The revisions that
have the register are marked in the following table. In the others, 0x010 is
an unmapped address.

=========================== ============ ==========================================
Revision                    Grade        Access to 0x010
=========================== ============ ==========================================
``drumlin_fpu``             900 MHz      unmapped
``drumlin_fpu_eco``         900 MHz      unmapped
``drumlin_fpu_1000``        1.0 GHz      unmapped
``drumlin_fpu_1000_eco``    1.0 GHz      ID, 0x00000A01
``drumlin_fpu_1000_metal``  1.0 GHz      ID, 0x00000A01
=========================== ============ ==========================================

The rounding modes and the flags cross between the APB and core domains
through a four-phase handshake with 2-flop synchronizers. The handshake runs
continuously: each round trip carries both modes to the core domain and
brings back the flags and dropped-return bits that the core domain has
gathered since the previous round trip.

An access begins at the rising edge of ``apb_pclk`` that samples its setup
phase.

* A write to MODE, and every access to FLAGS0, FLAGS1 and STATUS, holds
  ``apb_pready`` low until a round trip that started after the access began
  has completed. The wait lasts 4 to 9 ``apb_pclk`` cycles with ``clk`` at
  its rated period. A MODE write has then reached the core domain, and a
  flag read sees the flags of every multiply-add that completed before the
  access began. A STATUS read sees the dropped-return bit of every return
  presented at least two ``clk`` cycles before the access began.
* While the core domain is in reset, these accesses complete without that
  wait, with the APB domain's own values. This holds for an access that
  begins 9 or more ``apb_pclk`` cycles after ``rst_n`` falls. One that
  begins earlier in the reset may still wait for a round trip, which the
  handshake completes during the reset. After ``rst_n`` rises, an access
  can complete without the wait until the third rising edge of ``apb_pclk``
  after the core domain leaves reset, which it does 2 ``clk`` cycles after
  ``rst_n`` rises.
* A write of ones to FLAGS0, FLAGS1 or STATUS clears those bits after the
  flags of its round trip have been merged, so no flag of a multiply-add that
  completed before the access began survives the clear. A flag raised while
  the access is in progress may be cleared or kept. A flag raised after the
  access has completed is always kept.

A multiply-add uses the rounding mode that its thread had in the core domain
when it issued at DEC. An instruction presented at ``iss_instr`` after a MODE
write has completed uses the new mode. One presented before that may use
either mode.

6 Resets
========

``rst_n`` resets the core domain and ``apb_presetn`` the APB domain. Both are
active low, asserted asynchronously and released through a 2-flop
synchronizer in their own domain. The lanes take a registered synchronous
reset from the top.

A core reset alone clears the queues, credits, scoreboards, pipelines, load
and store buffers, the load and store FIFOs, completion and the core domain's
copy of the rounding modes. It does not clear the register file or any APB
register. Each register of the register file that instructions in flight at
the reset would write keeps its value or takes the result of one of them. The
core's own FPU interface takes the same reset, so the core holds no credits,
outstanding loads or expected stores afterwards. From the first rising edge of
``clk`` after ``rst_n`` falls until the core domain leaves reset,
``iss_credit``, ``st_valid`` and ``cmp_valid`` are low and ``iss_valid`` and
``ld_valid`` are ignored. After release the core domain first receives both
rounding modes through the handshake and only then returns its credits. The
modes it receives include every MODE write that began no later than the
first rising edge of ``apb_pclk`` after ``rst_n`` rises.

A core reset alone keeps the flags and dropped-return bits raised before it.
Those not yet carried across stay in the core domain, and the handshake
delivers them to FLAGS0, FLAGS1 and STATUS during the reset or after it.

A load return presented in the first four cycles after ``rst_n`` rises,
counting the cycle in which ``rst_n`` rises as the first, is dropped. Whether
it sets its dropped-return bit is free. A later return with no load
outstanding is dropped and sets the bit.

An APB reset alone sets MODE, FLAGS0, FLAGS1 and STATUS to zero. The core
domain keeps running and takes the reset rounding modes through the next round
trip, as after a write. Flags gathered in the core domain and not yet carried
across are delivered after the APB domain leaves reset. ``apb_pready`` is low
from the first rising edge of ``apb_pclk`` after ``apb_presetn`` falls until
the APB domain leaves reset, so an access that starts in the first cycle after
``apb_presetn`` rises is held until the domain has left reset and then
completes normally.

Both resets together lose the flags and dropped-return bits raised before
them. The APB reset clears the registers, and the core domain drops what it
has gathered once it sees both domains in reset at once. Where the two
resets overlap by less than 3 ``clk`` cycles, the core domain may not see
this, and bits that it gathered before them may then be delivered after the
APB domain leaves reset. After power-on, with both resets asserted together,
no flag or dropped-return bit is set until a multiply-add or a load return
raises it.

7 Requests that meet
====================

Requests that meet on one register, resource or address have the outcomes
below. Within a thread, "earlier" means presented earlier at ``iss_instr``.
Threads have their own registers, so requests of different threads never
meet on a register.

==================================== =========================================================
Requests                             Outcome
==================================== =========================================================
A multiply-add and a later load of   The register holds the load data. Writes keep DEC order,
the same register and pipe           which is the thread's order.
A load and a later multiply-add      The register holds the multiply-add result. The
writing the same register            multiply-add stalls until the load's write slot is set.
A load and a later store of the      The store sends the loaded data. It stalls until its read
same register                        follows the load's write.
A store and a later load of the      The store sends the value before the load.
same register
A primary-only write and a later     The secondary lane reads its own older value.
secondary read of that register
Two stores of different threads      They leave in DEC order. Each thread's stores keep its
                                     own order, and the order between threads is free.
A store with ``st_ready`` low        The bus holds the store until ``st_ready`` is high.
                                     Later stores wait in the FIFOs, and DEC stalls stores
                                     once six are waiting.
A MODE write and instructions in     Instructions presented after the write completes use the
flight                               new mode. Those presented before may use either.
A flag raised and a FLAGS read       A read that begins after the instruction's completion
                                     returns the flag.
A flag raised and a FLAGS clear      A flag of an instruction completed before the clear
                                     began is cleared. One raised during the clear may be
                                     cleared or kept. One raised after it is kept.
A load return and a core reset       A return during the reset, or in the first four cycles
                                     after ``rst_n`` rises, counting the cycle in which
                                     ``rst_n`` rises as the first, is dropped. Its
                                     dropped-return bit is free in those four cycles.
An APB access and an APB reset       ``apb_pready`` stays low in the reset. An access that
                                     starts in the first cycle after release completes once
                                     the domain is out of reset.
A FLAGS or STATUS access and a core  The access completes without waiting for a round trip
reset                                as section 5 gives, with the APB domain's own values, so
                                     a clear may leave bits that were still in the core
                                     domain.
==================================== =========================================================
