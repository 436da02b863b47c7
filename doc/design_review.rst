.. ---------------------------------------------------------------------------
.. design_review.rst
.. Findings of the plan review and their coverage
.. ---------------------------------------------------------------------------

==============================
Drumlin-FPU design review
==============================

1 Method
========

The plan was reviewed against the requirements by reading only, with
concrete cases worked through it step by step: ordinary operation, limits,
errors and resets, and the budgets of area, pins, timing, clocks and power.
Each finding below has a failing case that was shown on the plan as it stood,
and the fix that the specification now carries. A later change to the
architecture is reviewed the same way.

2 Findings
==========

The table lists every finding with its severity, the fix, and the testbench
run or flow run that covers it. Bench runs are named as the testbench names
them (``tb`` is the top testbench, ``lane`` the lane testbench).

======= ======== ====================================== ====================================== ===========================================
ID      Severity Failing case                           Fix                                    Covered by
======= ======== ====================================== ====================================== ===========================================
DR-1    high     A consumer whose read falls on the     One write-data register for results    ``tb`` run ``bypass`` (distances 1 to 12,
                 edge that writes its producer's        and loads with two delay registers,    A, B and C, both pipes, load-use and
                 result reads the old word (issue       all three bypass sources at X1. A      stores at each distance); ``lane`` run
                 distance 8, as in an 8-accumulator     store waits until its read edge        ``bypass`` (same-edge read returns the
                 loop). Loads had the same hole.        follows the write edge. The macro      old word)
                                                        model returns the old word.
DR-2    high     A registered ``st_ready`` takes a      ``st_ready`` drives the output         ``tb`` run ``stores`` (ready toggled every
                 store twice and shifts every later     buffer's advance and the output        cycle and at random, each store checked
                 store by one.                          registers' enables directly. Only a    once and in order); sign-off timing of
                                                        registered copy returns entries.       ``st_ready``
DR-3    high     A 2-entry store buffer held from       Six store entries counted from DEC     ``tb`` runs ``stores`` and ``bypass``
                 issue to acceptance puts the third     to acceptance, a 4-entry FIFO for      (issue-to-data cycles of unstalled
                 of three stores at cycle 10.           each row and a 2-entry output buffer.  stores at most 6, sustained rate)
DR-4    high     WAW stalls and one shared queue hold   In-order writes, a youngest-writer     ``tb`` runs ``workload`` (figure
                 two threads repeating one target to    scoreboard, a queue and four credits   ``fma_per_cycle``) and ``threads``
                 about 1.8 multiply-adds a cycle.       for each thread.                       (second thread's rate beside a
                                                                                               dependent one)
DR-5    medium   Load data that arrives before its      Loads are predecoded at IN into a      ``tb`` run ``loads`` (returns one cycle
                 load reaches DEC has no kind, and an   FIFO for each thread. A load's write   after issue, long after, and while the
                 early write breaks an older reader.    is tied to a DEC slot.                 load is held behind a hazard)
DR-6    high     A core reset alone leaves a load       ``rst_n`` also resets the core's FPU   ``tb`` run ``core_reset`` (reset in
                 return in flight, and every later      interface. A return with no load       mid-traffic, ``ld_valid`` in the first
                 load takes the previous one's data.    outstanding is dropped and recorded.   cycle after release)
DR-7    high     After a core reset alone the core      After release the core domain takes    ``tb`` run ``core_reset`` (mode RTZ,
                 domain has no rounding mode while      both modes through the handshake and   reset, first instruction after release
                 APB still shows the old one.           only then returns credits.             checked for RTZ)
DR-8    medium   A read address registered at the       Read addresses and enables run         ``tb`` runs ``bypass`` and ``stores``
                 lane moves completion to cycle 12      unregistered from the DEC registers    (latencies 11 and 6); placed timing of
                 and store data to cycle 6.             to the macro pins.                     the DEC-to-macro path (runs/)
DR-9    high     A lane sized to 50% at synthesis       The outline is sized for 50% after     Floorplan check of the placed and
                 ends at 54 to 61% after scan, taps,    routing, about 42% at synthesis.       routed lane (utilization)
                 hold buffers and repair.
DR-10   medium   With ``LANES`` = 3 and square lanes    The lane outline is chosen together    Trial synthesis record in runs/ with
                 the die is 1.4 to 1, and the           with ``LANES``, and the throughput     the cell count and the choice of
                 throughput goal is missed.             target is 2 x ``LANES``.               ``LANES``
DR-11   high     Store output registers all at          Each output register sits halfway      Global route of the top in the east
                 mid-height need about 800 wires        between its base and ECO pins, in      channel (runs 06 and 07: 698 wires
                 across a 12 um channel of about 770    pin order. FIFO entries are grouped    at the busiest cut with entries by
                 tracks.                                by pair, so the busiest cut carries    row, 612 by pair, 60 overflows
                                                        about 610.                             left over the reserve, none over the
                                                                                               tracks, detailed route clean); the ECO
                                                                                               pin set is not routed yet
DR-12   high     A load to R5 issued right after a      Every register-file write, a load's    ``tb`` run ``loads`` (a multiply-add
                 multiply-add to R5 could take an       included, is tied to a DEC slot, so    writing R5 followed at once by a load
                 earlier free write-back cycle, and     writes keep DEC order.                 to R5 with its data already returned,
                 the older multiply-add would then                                             and the reverse order, each result
                 overwrite the loaded value.                                                   stored)
DR-13   medium   A flag read started after a            Flag and status accesses hold          ``tb`` run ``apb`` (a flag read right
                 completion can return before the       ``apb_pready`` low until a round trip  after ``cmp_valid`` of a flag-raising
                 flag has crossed to the APB domain,    that began after the access has        instruction, and a clear against a
                 and a later clear can be undone.       completed, except in core reset.       flag raised during the access)
======= ======== ====================================== ====================================== ===========================================

The review also worked through these and found them sound: the 11-cycle
completion and 5-cycle store latencies, the port budgets of 578, 634 and 611
ps (545 and 500 ps after the ECO), about 260 wires against about 430 tracks
in the north and south channels, the crossbar wires straight across the
centre channel, the 1,536 bypass select bits, the cross-operand cycle at 600
to 650 ps in RVT, the ECO's instance count (about 580 port buffers and their
repeaters), and the size of each level for sign-off.

3 Review of later changes
=========================

Three changes after the first review were reviewed the same way, from the
requirements and the specification alone: the store FIFO entries grouped by
partner pair (section 14), the top scan chains (section 11) and the top
power grid (section 16). The table lists what that review showed.

======= ======== ====================================== ====================================== ===========================================
ID      Severity Failing case                           Fix                                    Covered by
======= ======== ====================================== ====================================== ===========================================
DR-14   medium   If the placer puts the merge of a      No change. The layout keeps each       Run 16: detailed routing closed in its
                 pair group in the output band, the     bit's merge and hold cells beside its  first call; the cut is not counted on
                 band's top cut carries about 800       head register; the FIFO read logic is  the routed design
                 wires against 770 tracks.              not fixed to its corner.
DR-15   medium   A far-corner doubleword from a         No change. The path is timed at        Run 16 sign-off: setup +109 ps at SS
                 column 0 lane runs about 546 um in     sign-off with extracted wires.         over every path in func mode
                 its first store cycle, past the
                 plan's 540 um reach.
DR-16   medium   The east channel's 770 tracks are      No change to the plan's figure. A      Runs 12 to 14: 298 violations left by
                 raw; the channel's own M5 and M7       reroute step after detailed routing    detailed routing in run 13, cleared by
                 straps and vias leave about 715, so    stands in reserve, and the store port  one reroute in run 14; run 16 routed
                 612 to 640 wires use 86 to 90%.        drivers are sized for detours.         in its first call
DR-17   medium   During scan test the unscanned APB     In test ``apb_presetn`` is held low    Not covered: no capture test exists;
                 and synchronizer flip-flops capture    and ``rst_n`` high, and the clocks     the shift check covers the chains, and
                 values that no chain set.              are asynchronous in both modes         sign-off's crossings check the modes
                                                        (section 11).
DR-18   low      Flip-flops behind a top-level clock    No change. The top has no clock        Synthesized top: 5,733 flip-flops, all
                 gate would be left off the chains.     gate; the swap counts 68 plain         on ``clk`` or ``apb_pclk``; swap log of
                                                        flip-flops, all accounted for.         run 16
DR-19   low      The primary-row scan ports meet        Section 17 names the scan ports as an  Run 16 sign-off: func-mode slack and
                 flip-flops about 110 um away, not      exception; ``scan_en`` is held at 0    port budgets pass
                 beside their pins.                     in func mode.
DR-20   low      A 16 um bump pad holds three 1.6 um    Section 16 says that a bump feeds the  Run 16 sign-off: static drop 1.46%
                 straps in full only in some columns.   straps whose middles lie within 8 um   and 1.23% with 288 and 264 feed
                                                        of its centre, three or four.          points
======= ======== ====================================== ====================================== ===========================================

The review also worked through these and found them sound: the 6-cycle
store latency and the order of store data with the pair grouping, the ECO's
output wires (about a quarter of the die height in both revisions), the M7
share over the lanes with the paired straps (about 11% per 11.448 um), the
alignment of a strap pair to every lane's middle in both rows, the M8 and
M9 pitch of 5.2 um for each rail, the split of the 3% drop, and that no
chain can start, end or pass through a synchronizer or reset flip-flop.


4 Review of the chip-top revision
=================================

The plan of the chip-top revision (specification, section 18) was reviewed
once in the same way, by working its cases on the routed base with
extracted parasitics: the slowest store and load return paths at 52% and
48%, the store pins' tracks in the south half, the count of instances added
or moved, and each of the 477 clock cells. The table lists the findings and
what was changed.

======= ======== ====================================== ====================================== ===========================================
ID      Severity Failing case                           Fix                                    Covered by
======= ======== ====================================== ====================================== ===========================================
DR-21   high     Two inverters sit between the          They move down with the pin (two       Run 17: the revision's route of the base
                 ``st_ready`` pin and its halfway port  moves); section 18.2 says so.          reads +79 ps setup after repair; run 19
                 buffer, beside the old pin. Moved                                             sign-off
                 pins leave the path +5.5 ps instead
                 of +105 ps.
DR-22   medium   The global-route trial ran on an       The revision itself was routed on the  Run 17: revision routed clean after one
                 earlier copy without the inverters,    kept base layout, detailed routing     reroute; run 19 sign-off
                 rerouted clock nets and stopped at     and repairs included.
                 global route.
DR-23   medium   The east channel's busiest cut moves   Every signal net is routed again, and  Run 17: 216 violations after the first
                 to about 77 um with 633 wires, 86%     nets left in violation take the base's detailed route, none after one reroute
                 of its usable vertical tracks, where   reroute step (section 18.3).           of 166 nets; run 19
                 cells fill 73 to 87% of the band.
DR-24   medium   The frozen netlist and pin-shape       The frozen check keeps clock tree,     Run 19 sign-off, frozen check
                 items must fail on any added buffer    logic, pin order and outline only.
                 and on the moved pins.
DR-25   medium   With ``scan_en`` held at 0, a netlist  The project's equivalence step pairs   Own check ``eco-equiv``; a netlist with
                 with two scan inputs swapped proves    registers with no input held           the scan inputs of two store registers
                 equal to the base.                     (section 18.4).                        swapped fails it
DR-26   medium   "Added or moved" is undefined; fill    Count by name against the base: added, Run 17: 466 added, 118 moved, 0
                 removal alone touches 52,575 cells,    moved (place or orientation) and       removed; run 19 sign-off goal
                 and legalization shifts and re-orients removed, fill left out; base cells
                 base cells.                            held during legalization.
DR-27   low      Clock cells are placed, not fixed, and Clock cells are held and their nets    Run 19 sign-off, frozen check of the
                 30 stand in the band that the moved    keep their wires.                      clock tree
                 wires cross.
DR-28   low      101.52 um is not a whole number of M6  Pins move by 1,586 tracks              Own check ``eco-pins`` (one shift,
                 tracks, so no moved pin would lie on   (101.504 um).                          within a track of half the die height)
                 a track.
DR-29   low      Section 18.1 called ``cmp_thread`` a   Sentence corrected; the figures are    Run 17 record
                 store output, and cited a run that had from run 17.
                 no record.
======= ======== ====================================== ====================================== ===========================================

The review found these sound: the time left inside at the revised budgets
(500, 545 and 611 ps) and the base slack figures of section 18.1, the fit of
the 579 store pins (74.1 um of the 88.6 um band, the lowest 2.8 um above
``cmp_thread``), hold at FF on every moved path after the move, and that no
clock change is needed.

5 Review of the load return clock branch and port buffers
==========================================================

The changes of run 17 (specification, sections 15 and 17) were reviewed the
same way on the layout of run 18: the load return registers' own clock
branch, a port buffer on every switching input, the ``st_ready`` buffer
halfway between its pins and the fanout bound of 64. Every path class into
and out of the branch was timed at SS, TT and FF in both modes. The table
lists the findings. None fails sign-off as constrained, and the base layout
is not changed after run 18, so each stands as a known limit.

======= ======== ====================================== ====================================== ===========================================
ID      Severity Failing case                           Fix                                    Covered by
======= ======== ====================================== ====================================== ===========================================
DR-30   medium   Port buffers are placed, not fixed,    Every input's port buffer is fixed at  Run 23 sign-off with the BUFx2, and the own
                 and 212 of 609 inputs reach their      its pin before placement, with its pin checks flat-ideal and eco-flat-ideal (no
                 first cell more than 10 um from the    net kept from the repairs, and the     driving cell, 0 ps transition, SS, TT and
                 pin (``port_buffer267`` 95.6 um). With layout closes hold for ideal data      FF in both modes)
                 a BUFx4f driver ``ld_data[241]``       inputs (specification, section 14.4).
                 misses hold by 14.7 ps at SS.          The largest pin to cell distance of an
                                                        input is 3.40 um.
DR-31   low      Branch and tree share only the clock   None. A branch taken from a node of    Run 18 sign-off (hold passes); the worst
                 port, so no common path is credited:   the register tree would share more.    such hop was timed at 3.5 ps (SS)
                 the scan hop ``lane_valid[5]`` to
                 ``lane_data[386]`` has 3.5 ps of hold
                 at SS.
DR-32   low      The routed lead is 17.8 ps at SS       Section 15 gives the routed figure.    Run 18 layout, timed at SS, TT and FF
                 (19.3 ps at FF), below the 20 to
                 40 ps that the flow aims at.
DR-33   low      ``return_data[359]``,                  None. Their paths pass (setup          Run 18 sign-off
                 ``return_data[369]`` and               169.8 ps, hold 58.8 ps at SS).
                 ``return_valid`` stay on the register
                 tree: their pin paths have six cells,
                 and the branch follows two.
DR-34   low      The three roots on the ``clk`` port    None. Sign-off's 60 ps limit holds at  Run 18 sign-off, clock slew 26.8 ps at
                 net see 71 to 74 ps of slew at TT.     every register clock pin.              the registers
DR-35   low      The scan enable tree (21 buffers,      Section 17 says ``scan_en`` is held    Own scan shift checks at 10 ns; run 18
                 1,916 ps at SS) is timed in neither    by case analysis in both modes; it     sign-off
                 mode.                                  fits the 10 ns shift period.
======= ======== ====================================== ====================================== ===========================================

The review found these sound: the branch's advance at every corner against
the 55 ps window (worst port register 26.2 to 27.7 ps from the mean), the lanes
against the branch within 70 ps, hold and setup on every path class into
and out of the branch in both modes, the delay cells' slew, the
``st_ready`` buffer (fixed 50.8 um below its pin, +105.2 ps), and the
nets at the fanout bound.


6 Review of the port cells and the revision's routing
======================================================

Two changes to the layout plan were reviewed the same way, the port cells
fixed at their pins with ideal data inputs (specification, sections 14.4, 17
and 18.2) and the revision's route of every signal net (section 18.3). Their
cases were worked on the routed base of run 23 and on the revision built on
it while the revision still repaired hold with a 15 ps margin (run 22),
ahead of their sign-off. Each corner was timed in a session of its own at
the top level, with the lanes' timing views and the parasitics that the
flow extracted from each layout. The table lists the findings, and the
fix column gives what was done about each.

======= ======== ====================================== ====================================== ===========================================
ID      Severity Failing case                           Fix                                    Covered by
======= ======== ====================================== ====================================== ===========================================
DR-36   medium   The ``BUFx2`` kept on the clock pins   Section 14.4 says that the BUFx2 on    Run 23 sign-off with the BUFx2 on the
                 costs hold through pessimism, not      the clocks stands for this uncredited  clocks; open as a limit on the chip's clock
                 skew. The timer credits no             delay, and the integration notes       drivers
                 reconvergence at the ``clk`` port, so  (sections 3.2 and 9) require the clock
                 the driver's delay counts early at     pins to be driven at least as strongly
                 launch and late at capture, 6.5 ps     as by a ``BUFx2_ASAP7_75t_R``, while
                 apart at SS. A 100 ps transition       the data inputs may have any driver.
                 without a driving cell, near the 95 ps The layout is not changed.
                 that the ``BUFx2`` gives, leaves the
                 scan hop ``u_load.lane_valid[1]`` to
                 ``u_load.lane_data[200]`` +8.6 ps at
                 SS in place of +1.1 ps. A weaker chip
                 driver widens the gap. With a
                 ``HB1xp67`` (19.6 ps apart) the hop
                 misses hold by 9.3 ps at SS, 4.4 ps at
                 TT and 1.5 ps at FF, and by 9.7 ps at
                 SS in the revision, where
                 ``ld_data[244]`` misses by 1.4 ps. The
                 integration notes allow any driver no
                 harder than a ``BUFx2``.
DR-37   medium   The revision repairs hold on           The revision repairs hold to just      Run 23 sign-off (setup and hold of the
                 global-route estimates of every net,   below 0 ps on the estimates, which the revision at SS, TT and FF)
                 not on the base's extracted wires. It  routed base's paths meet by 15 ps or
                 added 137 hold buffers at 101          more (section 18.3). Reading the
                 endpoints, each of which held by 15.6  base's extracted parasitics for the
                 ps or more (median 38.7 ps) at SS and  nets it keeps would be the fuller
                 FF in the routed base. Two of them     cure.
                 take the setup of ``scan_in[6]`` from
                 +65.8 to +8.3 ps at SS with the
                 ``BUFx2``, the revision's worst. Three
                 more on the path from ``st_ready`` to
                 ``u_store.head_data[212]`` take its
                 setup from +117.1 to +15.4 ps, now the
                 worst of ``st_ready`` (+77.5 ps in the
                 base).
DR-38   low      The ideal data inputs also take the    None. Sign-off times setup with the    Run 23 sign-off (setup with the ``BUFx2``)
                 driver out of setup, so the layout     BUFx2 on every input, and the layout's
                 repairs input paths 5.5 to 8.7 ps too  setup margin covers the difference.
                 optimistically at SS. In the base
                 ``st_ready`` reads +86.2 ps against
                 +77.5 ps with the ``BUFx2``. In the
                 revision ``scan_in[6]`` reads +14.1 ps
                 against +8.3 ps.
DR-39   low      Ten moved store wires detour in the    Section 18.2 says that a few store     Run 23 sign-off (slew at the store pins)
                 revision. ``st_data[350]`` runs 167.5  wires detour round the foot of the
                 um, 94.8 um of it on M7 over the east  band, up to about three times their
                 secondary lane, where its driver and   length, and that the slew repair on
                 pin are 54.0 um apart. It passes its   extracted wires sizes their drivers.
                 pin to about 7 um above the south edge
                 and comes back north along the east
                 edge. Its ``INVx4`` reads 276.5 ps of
                 slew at SS against 320 ps, with 81.0
                 ps of wire delay and +208.7 ps of
                 slack. Section 18.2 says each wire
                 keeps its length, 54.2 um in the base.
                 The base has four such nets too,
                 ``st_data[149]`` with 183.9 um and
                 186.4 ps.
DR-40   low      ``pin_cells::fix`` searches the 81 row Count whole rows, skip pieces farther  Open in the 900 MHz grade (every cell of
                 pieces nearest the pin, not 40 rows    in x than the reach, and stop with     run 23 within 3.40 um of its pin,
                 each way. In the lane bands each row   FLW-7711 when the best site lies more  FLW-7712). Fixed in the 1.0 GHz grade
                 has a west and an east piece, so the   than 10 um from the pin.               (``pin_cells_1000.tcl``, run 26)
                 search reaches 5.4 um up and down
                 there, against 10.3 um in the north
                 channel. If those sites are taken on
                 the pin's side, the cell goes to the
                 far channel's piece, which has room,
                 and FLW-7711 does not fire.
DR-41   low      ``apb_pready`` is the one output whose Feed the block's own load from ahead   Open in the 900 MHz grade (run 23,
                 cell is not fixed. ``port_buffer70``   of the buffer and fix the buffer at    25.69 um). Fixed in the 1.0 GHz grade:
                 stands 25.69 um from the pin, and its  the pin, once the route along the      FLW-7713, and 607 port cells fixed
                 27.0 um pin net also feeds the APB     lane's west edge is mended.            within 3.40 um (run 26)
                 block's ``_21890_``. That net is not
                 kept from the repairs, and the chip's
                 load on the pin is part of an internal
                 path.
DR-42   low      Section 14.4 says the load return      Section 14.4 names that gap as the     Specification, section 14.4
                 registers are clocked 25 to 55 ps      difference of the early and late
                 after the mean arrival, and section 15 derates over the clock paths.
                 that their branch runs ahead of it. In
                 the base the 514 load return port
                 registers lie 15.9 ps ahead to 3.8 ps
                 behind the mean at SS and 22.0 to 0.1
                 ps ahead at FF. The 52.4 ps at SS and
                 16.1 ps at FF that the hold check of
                 ``ld_data[254]`` sees come from the
                 early derate on the launch reference
                 and the late derate on the capture.
DR-43   low      The pin table of section 14.4 does not The table takes its figures and counts Run 23 (``make pin-distances``)
                 match run 23's layouts. Its three pin  from the pin distance report of run
                 groups hold 577, 46 and 578 pins       23's layouts.
                 there, not 578, 47 and 579, since the
                 579 store pins of section 18.2 include
                 ``st_ready``. Its store row reads
                 60.09 um (``st_data[146]``) in the
                 base and 60.89 um in the revision, not
                 60.74 um (``st_data[415]``).
DR-44   low      Section 18.3 does not say that its     Section 18.3 names run 21's layouts as Run 22 (trials); run 23 sign-off (route of
                 three trials were made on run 21's     the bases of the trials.               every net on the kept base)
                 layouts with 15 and 25 ps hold
                 margins, not on the base that is kept,
                 nor that the route of every net on the
                 25 ps base also stood at 5,708
                 violations after nine rounds. On run
                 23's base the revision changed 2,851
                 nets, with 166 instances added, 63
                 moved and none removed, and its route
                 of every net left no net unrouted and
                 no routing violation in its database.
DR-45   low      Section 17 says every port reaches a   Section 17 says that the port cell     Specification, section 17; run 23 sign-off
                 register beside its pin. In the base   stands at the pin and that a load
                 208 of the 512 ``ld_data`` inputs      return register may lie up to about
                 reach their register more than 20 um   140 um in, which the 40% budget
                 from the pin, ``ld_data[139]`` 139.3   covers.
                 um. The worst input hold path runs
                 from the port buffer of
                 ``ld_data[254]`` through a ``BUFx3``
                 and 93.9 um of wire, 77.7 um of it on
                 M2, to ``u_load.return_data[254]``.
======= ======== ====================================== ====================================== ===========================================

The review found these sound: the worst input hold path with ideal data
inputs, ``ld_data[254]`` to ``u_load.return_data[254]``, at +14.1 ps (SS),
+14.2 ps (TT) and +15.9 ps (FF) in both modes, launched from a reference at
454.8 ps and captured at 507.3 ps at SS, and the ideal driver as its
earliest case, since transitions of 5 to 150 ps gave +15.7 to +52.0 ps at SS
and eight driving cells +16.5 to +22.0 ps. The revision holds its inputs
without the extra margin (``ld_data[244]`` at +11.9, +11.5 and +12.9 ps).
Every one of the 577 input port cells is fixed on a site of its row, in the
row's orientation and without overlap, within 0.61 um of its pin but for
``st_ready``'s at 3.40 um (3.42 um at its revised pin). This holds at
the corner pins ``ld_data[254]`` and ``ld_data[511]`` (0.52 and 0.50 um), at
``scan_in[7]`` near the south-east corner and ``apb_pwdata[4]`` on the north
edge (0.38 um each), all with pin wires under 0.5 um. The relay of
``st_ready`` has 51.5 um of wire in the base and 52.1 um in the revision,
the reset synchronizers stand within 2 um of their pins, and the port buffer
of ``scan_in[5]`` drives a load 123 um away at 151 ps of slew at SS. The
lowest store register's wire, ``st_data[510]``, is 53.2 um long for 53.4 um
between driver and pin, with 80.7 ps of slew and +286.8 ps at SS. The
layout's extra input margin and ideal inputs reach neither sign-off nor the
hand-off views.

7 Review of the 1.0 GHz grade
=============================

7.1 The grade's plan
--------------------

The plan of the 1.0 GHz grade (specification, section 19) was reviewed
before any of it was built. The table lists the findings, what was done
and the run that covers each.

======= ======== ====================================== ====================================== ===========================================
ID      Severity Failing case                           Fix                                    Covered by
======= ======== ====================================== ====================================== ===========================================
DR-G1   high     An RTL or shared-script change made    The 900 MHz grade is frozen at         Run 26: the 900 MHz stamps hash as at
                 for 1.0 GHz rebuilds the 900 MHz       release 1.1. The 1.0 GHz grade's       release 1.1. Runs 28 and 29: the 900 MHz
                 lanes, clock tree and base, so the     settings stand in files of its own,    lane, base and revision DEF files equal
                 900 MHz revision no longer stands on   and an RTL change would be a patch     run 24's; runs 30, 36 and 37: they hash
                 the base that the chip top holds.      applied to a copy for the 1.0 GHz      as run 30 recorded (own check
                 Against release 1.1's base it changes  build alone (none was needed).         ``defs-900``)
                 all 8 lanes, the clock cells and about
                 29,000 top instances, while its own
                 frozen check still passes.
DR-G2   medium   The lock check makes a configuration   ``drumlin_fpu_1000_eco.toml``          Run 26: each 1.0 GHz configuration
                 include the locked limits of its own   includes the 1.0 GHz limits, every     reports ``period_ns`` 1 against its goal
                 name only. A 1.0 GHz revision          1.0 GHz configuration has a goal of    of at most 1.0
                 configuration copied from the 900 MHz  ``period_ns`` at most 1.0, and the
                 one includes the 900 MHz limits and    grade has constraints of its own.
                 sources the 1,111 ps SDC, and every
                 check passes at the wrong period.
DR-G3   medium   The design descriptions and the top's  Every 1.0 GHz configuration has its    Run 28: the 1.0 GHz top at 337.4 mW and
                 common configuration carry the 900     own design description at 1.000 ns     1.60% drop against 308.6 mW and 1.46%,
                 MHz clock and lane views. The 1.0 GHz  and its own lane macro entry, with     its levels check passing on the 1.0 GHz
                 grade then reports 308.6 mW and 1.46%  the lef, gds, lib and report of the    lane's run
                 drop where about 340 mW and 1.6% are   1.0 GHz lane.
                 expected, and its levels check and
                 merge read the 900 MHz lane.
DR-G4   low      The hold excess on ``scan_in[6]`` was  Figures corrected. The excess is       Runs 25 and 26: the path's buffers and
                 stated as 138.8 ps of buffers against  traced in section 19.4 of the          slack, and the top's hold buffers, in
                 about 103 ps needed. 103 ps is the     specification.                         each grade
                 whole path's need, of which the port
                 buffer and wire give about 20 ps, so
                 the buffers needed about 83 ps. At
                 1.0 GHz the path would fall from
                 +64.4 ps to about +9 ps.
======= ======== ====================================== ====================================== ===========================================

7.2 The grade's closure plan
----------------------------

The closure plan (specification, section 19) was reviewed once, on the
grade's built lane, base and revision, by working five cases with extracted
parasitics: the worst lane path at SS, the worst flat path across the lane
boundary, the revision's worst store output at 52%, a hold path at FF
through the SLVT cells, and the SLVT share of each level. These held: the
lane meets alone by +22.8 ps with no SLVT cell, every crossing of the lane
boundary meets by 150 ps or more, the revision's worst store output
(``st_valid``) meets by +75.1 ps, hold from ``st_ready`` through the SLVT
cells is +52.3 ps or more at FF in both revisions and with either driver,
and the SLVT share is 0 in the lane and 2 cells at the top. The budget
arithmetic of section 19.1 is right. The table lists the findings.

======= ======== ====================================== ====================================== ===========================================
ID      Severity Failing case                           Fix                                    Covered by
======= ======== ====================================== ====================================== ===========================================
DR-G5   high     Global route still padded hold: the    The buffers that the setup repair      Run 26: FLW-7731 names 242 buffers taken
                 setup repair there added 242 hold      adds at global route are taken out     out; top hold buffers 2,488 -> 2,246
                 buffers (it repairs hold again on its  again (section 19.4).
                 own once the tree has skew on
                 purpose). Each sat on a path with 24
                 to 104 ps of routed hold slack;
                 ``hold11238`` took 38.9 ps of the
                 top's worst setup path.
DR-G6   high     The own flat setup check failed at SS  With the global-route buffers gone,    Runs 26 and 28: own checks ``flat-slow``
                 by 14.0 ps on the base and 16.2 ps on  ``st_ready``'s worst path gains 38 ps  and ``eco-flat-slow``
                 the revision, all from ``st_ready``,   at the top. Section 19.2 states both
                 which met by +15.0 ps alone. The flat  references, and the flat checks keep
                 reference register is chosen among     the stricter one.
                 the lanes' registers too and lies
                 29.1 ps later.
DR-G7   medium   Section 19.2 put the store registers   Cause restated as the clock-path       Specification, section 19.2
                 60 to 70 ps before the mean. They are  derate.
                 5 to 12 ps after it; the 61 ps on the
                 path is the 5% derate over both clock
                 paths.
DR-G8   medium   ``st_ready``'s enable tree carried     Taken out with DR-G5. Section 19.3     Run 26: the top's worst ``st_ready`` path
                 five hold buffers, three from global   no longer counts them.                 has no hold buffer
                 route, at +52.3 ps of hold against a
                 30 ps aim.
DR-G9   low      Section 19.4 quoted release 1.1's      The grade's figure quoted: within      Specification, section 19.4
                 22 ps reference offset and 31 ps of    3 ps.
                 lateness for this grade, which has 0
                 to 3 ps and 8 to 16 ps.
DR-G10  low      Section 19.3 counted about 20,000      Count corrected. The base fills with   Run 26: own check ``vt-top``; the
                 top cells (26,145), and the            RVT and LVT cells. The revision's      revision's fill
                 revision's fill put three SLVT decap   fill needs SLVT fillers beside the
                 cells beside the moved port buffer,    moved buffer (DPL-0050 without them),
                 which ``vt-top`` cannot see.           which section 19.3 states. Its port
                                                        buffer is placed, not fixed, after
                                                        the pin move, as in the 900 MHz
                                                        grade (open).
DR-G11  low      Section 19.1's inside figures leave    Section 19.1 names both and gives the  Specification, section 19.1
                 out the capture register's setup time  measured room.
                 and the clock-path derate: on
                 ``st_ready`` 453.2 ps remain, not 547.
======= ======== ====================================== ====================================== ===========================================

8 Review of the spare cells and the metal-only revision
=======================================================

The spare cells of the 1.0 GHz grade (specification, section 20) and the
metal-only revision that adds the ID register on them (section 19.6) were
reviewed from the plan before they were built, by working the change
through the APB unit, the clock tree step, the sign-off checks and the
testbench. The review found these sound: the ID register needs no new
flip-flop and no round trip to the core domain, so a read of it has no wait
state, in core reset too, and a minimal patch of 8 to 10 two-input spares
would route 45 to 60 nets, well inside the limit of 300. V1 reaches the
spares' M1 pins, a group takes about 4 to 5 um of one row, and neither the
scan chains nor the chip-top revision's budget of 1,500 instances is
affected. The build differed in the size of the patch, which took 23 gates
because its decode is made from the ports and not from the base's own
decode, and routed 58 nets once 14 nearby nets were released (run 33).
With its gates mapped from the outputs back, each nearest its loads, it
routes 81 nets, 45 of the patch and 36 released (runs 35 and 36). The
table lists the findings, what was done and the run that covers each.

======= ======== ====================================== ====================================== ===========================================
ID      Severity Failing case                           Fix                                    Covered by
======= ======== ====================================== ====================================== ===========================================
DR-M1   high     Every spare was to be dont_touch, the  Spare flip-flops are not dont_touch.   Run 31: the clock tree step of lane and top
                 flip-flops included. The clock tree    Each is clocked from the leaf of its   with spares, and the own checks
                 step stops at a dont_touch flip-flop   region's clock (``clk``, or            ``spares-lane`` and ``spares-top``, which
                 (ODB-0370), and a flip-flop freed      ``apb_pclk`` beside the APB            list each flop's clock (37 on ``clk`` and 2
                 later adds a clock sink, which the     registers), has its D input tied low   on ``apb_pclk`` at the top); run 33: frozen
                 frozen ``clock_tree`` item of the      and stands outside the scan chains     ``clock_tree`` of the metal-only revision
                 metal-only revision refuses.           (specification, section 20.1).
DR-M2   medium   The chip-top revision kept the base's  The chip-top revision starts from the  Sign-off of ``drumlin_fpu_1000_eco``
                 design description and stood on the    metal-only revision and takes its      (``bench``, ``gatesim``, ``rtl``, ``equiv``
                 base, so it would lose the ID register design description and final netlist   and ``frozen``) in the sign-off run
                 of the metal-only revision while its   (section 19.6).
                 checks still passed against the base's
                 register map.
DR-M3   medium   A sentence of the plan moved the       Sentence struck. The 900 MHz revision  Own check ``defs-900`` (the 900 MHz DEF
                 revision's hold policy into the        keeps its hold policy. The 1.0 GHz     files hash as run 39 recorded, also after
                 revision script that both grades       revision pads hold on its routed wires the setting was added); hold of the 1.0 GHz
                 share, which would rebuild the frozen  by a setting of its grade              revision at every corner in the sign-off
                 900 MHz revision under another policy. (specification, section 19.4).         run
DR-M4   medium   With the decode widened for 0x010, a   A write to 0x010 completes with        The patched testbench on the patched RTL
                 write to 0x010 set MODE, and the       ``apb_pslverr`` and has no effect. The and on the metal-only netlist
                 testbench still passed.                testbench keeps 0x010 among its        (``gatesim``); the sign-off fault
                                                        unmapped writes, reads MODE back after ``metal_id_write_decode``, whose mutant
                                                        them and adds the read of the ID.      fails the testbench's ``apb`` run
DR-M5   low      The plan's group held a two-input      An AO22 gate with one of the inverters Own checks ``spares-lane`` and
                 multiplexer and an antenna diode. The  serves as the multiplexer, and a group ``spares-top``, which list each group's
                 library has no such multiplexer, and   holds no diode (section 20.1).         cell types
                 the kit has no antenna rules.
======= ======== ====================================== ====================================== ===========================================
