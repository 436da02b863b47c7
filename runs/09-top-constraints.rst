.. ---------------------------------------------------------------------------
.. 09-top-constraints.rst
.. Top crossings, shift-mode hold and structure entries
.. ---------------------------------------------------------------------------

======================================
Run 09: top constraints and crossings
======================================

Three of the failures of run 07 were in the constraints and the sign-off
configuration, not in the layout, so they were fixed on the same routed
database (commit 2bf9da1) and checked with the sign-off command's
crossings, structure, slack, sdc, constrained and exceptions checks.

* The hold misses in shift mode (-357 ps at SS, ``u_apb.request`` into the
  request synchronizer) came from the crossing exceptions, which the
  constraints applied in func only. The two clocks come from separate pins
  in shift mode as well, so the crossings are bounded and free of hold
  checks in both modes.
* The 37 crossings are listed with their schemes: the handshake's request,
  acknowledge and core-ready synchronizers, the two reset synchronizers and
  the synchronized core reset, and the mode and response payloads as data
  qualified by the synchronized handshake.
* The free bits of the instruction (22 to 20) and of the APB write data (31
  to 5) are allowed as unread inputs, with their reasons.

============================= =============================== ====================
Check                         Run 07                          Run 09
============================= =============================== ====================
slack                         hold/shift -357 ps at SS        42 of 42 items
crossings                     37 crossings with no entry      10 of 10 items
structure                     8 constant outputs, 38 unread   8 constant outputs,
                              inputs                          8 unread inputs
sdc, constrained, exceptions  pass                            pass
============================= =============================== ====================

What remains in ``structure`` is the scan ports, which are constant or
unread because the top has no scan chains yet. The early run on the
synthesized top passed sdc, constrained and exceptions with the new
constraints.
