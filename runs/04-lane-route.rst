.. ---------------------------------------------------------------------------
.. 04-lane-route.rst
.. Lane from placement to GDS and its first sign-off
.. ---------------------------------------------------------------------------

==================================
Run 04: lane routed and signed off
==================================

The lane was taken from placement to GDS at commit 20eaf5c with the
synthesis utilization at 40%, repair at the slow and fast corners, and a
clock tree bounded to 30 ps of skew with its wire estimate on M5.

The register-file macros load the clock with about 50 fF on their two clock
pins. Hung on an ordinary leaf, they were clocked about 40 ps late and took
1,159 hold buffers. Each macro now gets its own copy of the nearest leaf
buffer, driven one level above the leaf, which clocks it about 35 ps early
(181 ps against 237 ps at SS) and took 948 hold buffers, most of them on
scan inputs.

================================== =========== =========== ==================
Stage                              Setup WNS   Hold WNS    Other
================================== =========== =========== ==================
Detailed placement                 +81 ps                  45.7% free area
Clock tree and repair              +24.7 ps    +15.0 ps    948 hold buffers
Global route and repair            +12.6 ps    +15.0 ps    overflow 0
Detailed route, extracted          +17.9 ps    +12.9 ps    router DRC 0
Sign-off (SS setup, FF hold)       +32.1 ps    +12.5 ps    27 of 28 checks
================================== =========== =========== ==================

Sign-off reported 11.5 ps of clock skew, a mean latency of 212 ps, 6.6 ps of
port skew against 55 ps, 25.6 ps of clock slew, 0.49% of IR drop against
1.0%, and 36.3 mW. DRC and LVS passed. The lane has 17,935 cells after
routing (923 taps, 130 clock buffers, 1,965 repair buffers) and 47.9% of the
area free of macros is used, against the 50% target.

The first sign-off run failed ``equiv`` on 130 registers because the
netlist beside the layout was a stale copy from an earlier synthesis. The
make rule now refreshes it with the final stage. The second run failed only
``record``, since no figures had been recorded yet.
