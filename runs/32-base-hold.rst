.. ---------------------------------------------------------------------------
.. 32-base-hold.rst
.. Hold of the 1.0 GHz base on its routed wires
.. ---------------------------------------------------------------------------

=================================================
Run 32: hold of the 1.0 GHz base on routed wires
=================================================

Run 32 repairs the hold miss that run 31's sign-off read on the top with
spares, 8.15 ps at FF on the scan hop from ``u_load.lane_data[136]`` to
``u_issue.gen_lane[0].addr_c[5]/SI``. The grade pads hold at the clock tree
step alone (run 26), so nothing looked at hold on the routed wires. Both
tries were made in the working folder at seven threads on this machine, on
commit 9afba6f with uncommitted work, in the repair on routed wires
(``flow/drumlin_fpu/route_post_1000.tcl``), which runs on extracted
parasitics with every placed cell held.

Repair's own hold step
======================

The first try added the repair's own hold step there (``repair_timing
-hold -hold_margin 5``). It found 20 ends and buffered them far beyond
their need with 954 hold buffers (the repair's lines stand in the
implementation tools' README, section 7), and 1,630 nets were routed
again:

.. code-block:: text

   [INFO FLW-7903] Slew and hold repair on routed wires: 1630 nets routed again.

The chip-top revision built on this base then stopped in global route (run
34), and the step was taken out.

Buffer chains
=============

The second try reads each end under 5 ps at FF in the same session and
puts a chain of ``BUFx2`` cells before its pin, one for each 7 ps it lacks.
It found the same 20 ends: 18 load return inputs
(``u_load.return_data[*]/D``), which the session reads under the layout's
extra input hold margin, and two scan inputs,
``u_issue.gen_lane[0].addr_c[5]/SI`` and ``u_store.landed_data[241]/SI``.
It put 25 buffers on them, and 50 nets were routed again:

.. code-block:: text

   [INFO FLW-7904] Hold on routed wires: u_load.return_data[503]$_DFF_P_/D at -3.9 ps, 2 buffers.
   [INFO FLW-7904] Hold on routed wires: u_issue.gen_lane[0].addr_c[5]$_DFF_P_/SI at -1.4 ps, 1 buffers.
   [INFO FLW-7904] Hold on routed wires: u_store.landed_data[241]$_DFF_P_/SI at 4.9 ps, 1 buffers.
   [INFO FLW-7905] Hold on routed wires: 25 buffers.
   [INFO FLW-7903] Slew and hold repair on routed wires: 50 nets routed again.

The end that sign-off read 8.15 ps short is among them. The session read it
at -1.4 ps and put one buffer before its pin, ``hold_routed11141``. Sign-off's
slack check (``--only slack``) then passed:

.. code-block:: text

   PASS  slack        42 of 42 items passed, 82 s
   figures: period_ns=1 setup_slack_ns=0.077009 hold_slack_ns=0.003113
   hold/func/FF  0.003113 ns, u_load.lane_data[136]$_DFF_P_/QN to u_issue.gen_lane[0].addr_c[5]$_DFF_P_/SI

The worst hold path is still the same hop, now through that buffer, which
adds 11.5 ps at FF. The miss was therefore cleared by a buffer on its own
path, with the 50 nets routed again.

The table gives the three states of the base. Hold is sign-off's at FF.

=========================== ========== ========== ============ ==========
Base                        Hold ends  Buffers    Nets routed  Sign-off
                                       added      again        hold
=========================== ========== ========== ============ ==========
Run 31, no hold repair      \-         0          \-           -8.2 ps
Repair's own hold step      20         954        1,630        \-
Buffer chains               20         25         50           +3.1 ps
=========================== ========== ========== ============ ==========

Setup at SS stayed +77.0 ps at sign-off.

Weak points
===========

The session and sign-off disagree by about 7 ps on this scan hop (-1.4 ps
against -8.15 ps before the buffer), so the 5 ps margin left only 3.1 ps
at sign-off. Another end that the session reads a little over 5 ps could
still miss at sign-off. The base's other sign-off checks were not run again
after this change.
