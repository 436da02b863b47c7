.. ---------------------------------------------------------------------------
.. 30-release-repeat.rst
.. Release run of release 2.0 repeated on a replacement machine
.. ---------------------------------------------------------------------------

==========================================================
Run 30: release 2.0 repeated on a replacement machine
==========================================================

The machine of run 29 was replaced after that run, and its build folders
went with it. Run 30 repeats run 29 on the replacement (Debian 13, the
same four implementation tools at the versions of the tools' README and
the sign-off command 1.6d): ``make check-tools`` and then ``make signoff
SIGNOFF_OPTIONS=--release`` in a fresh clone of commit 976e09b with an
empty build folder, an empty home folder and the locked limits beside the
clone (``signoff lock`` passed first). It took 75 minutes and exited with
status 0. Run 24's and run 28's build folders are gone, so its DEF files
could not be compared with theirs; every figure that the ``--release``
runs compare with ``signoff.csv`` (the figures of runs 23, 24 and 28)
matched, and the own checks gave the figures of runs 28 and 29.

.. code-block:: text

   [INFO FLW-8003] Instances added 39, moved 1, removed 0.
   SIGNOFF PASS fpu_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS drumlin_fpu: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS drumlin_fpu_eco: 31 passed; not applicable: antenna, rebuilt, faults
   [INFO FLW-8003] Instances added 276, moved 5, removed 0.
   SIGNOFF PASS fpu_lane_1000: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS drumlin_fpu_1000: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS drumlin_fpu_1000_eco: 31 passed; not applicable: antenna, rebuilt, faults
   PASS  record  14 of 14 (each lane), 17 of 17 (each base), 18 of 18 (each revision)

Own checks, 19 of 19 in each grade (excerpt, paths cut):

.. code-block:: text

   900 MHz
   vt-top            PASS SLVT drumlin_fpu 0.0%, fpu_lane 0.0% against 25%, all 167259 cells SLVT 0.0%, LVT 8.7%, RVT 91.3%
   scan-top          PASS 8 of 8 chains of 3133/2998/2961/3170/3115/3016/2983/3149 flops match the netlist and pass the shift test
   flat-slow         PASS setup WNS 51.3 ps, TNS 0.0 ps, 0 failing endpoints, skew clk 52.2 ps
   flat-fast         PASS hold WNS 10.1 ps, TNS 0.0 ps, 0 failing endpoints, skew clk 58.1 ps
   flat-ideal        PASS 6 of 6 runs, hold WNS (ps), ideal inputs: slow/func 10.6 slow/shift 10.6 typical/func 10.1 typical/shift 10.1 fast/func 10.1 fast/shift 10.1
   eco-flat-slow     PASS setup WNS 44.4 ps, TNS 0.0 ps, 0 failing endpoints, skew clk 55.4 ps
   eco-flat-fast     PASS hold WNS 10.5 ps, TNS 0.0 ps, 0 failing endpoints, skew clk 60.0 ps
   eco-flat-ideal    PASS 6 of 6 runs, hold WNS (ps), ideal inputs: slow/func 13.7 slow/shift 13.7 typical/func 11.8 typical/shift 11.8 fast/func 10.5 fast/shift 10.5
   handoff-sdc       PASS 6 of 6 hand-off SDC files read, 0 errors, 0 warnings
   1.0 GHz
   vt-top            PASS SLVT drumlin_fpu 0.0%, fpu_lane 0.0% against 25%, all 164490 cells SLVT 0.0%, LVT 15.7%, RVT 84.3%
   scan-top          PASS 8 of 8 chains of 3174/2957/2933/3198/3108/3023/2987/3145 flops match the netlist and pass the shift test
   flat-slow         PASS setup WNS 38.8 ps, TNS 0.0 ps, 0 failing endpoints, skew clk 73.3 ps
   flat-fast         PASS hold WNS 6.1 ps, TNS 0.0 ps, 0 failing endpoints, skew clk 51.7 ps
   flat-ideal        PASS 6 of 6 runs, hold WNS (ps), ideal inputs: slow/func 23.5 slow/shift 23.5 typical/func 12.9 typical/shift 12.9 fast/func 6.1 fast/shift 6.1
   eco-flat-slow     PASS setup WNS 38.8 ps, TNS 0.0 ps, 0 failing endpoints, skew clk 62.9 ps
   eco-flat-fast     PASS hold WNS 6.1 ps, TNS 0.0 ps, 0 failing endpoints, skew clk 44.7 ps
   eco-flat-ideal    PASS 6 of 6 runs, hold WNS (ps), ideal inputs: slow/func 23.4 slow/shift 23.4 typical/func 12.9 typical/shift 12.9 fast/func 6.1 fast/shift 6.1
   handoff-sdc       PASS 6 of 6 hand-off SDC files read, 0 errors, 0 warnings

SHA-256 of the DEF files this run wrote, for comparing a later build:

.. code-block:: text

   54dc15103f103fdb99178aa929cbd52d62ba2abb4d7b01720ba0c1b2a35c1204  fpu_lane/results/asap7/fpu_lane/base/6_final.def
   849e0be04f98adfd9ff06d69d1858ce7ab9e3ce10abcb6794209b75161d4e7bd  drumlin_fpu/results/asap7/drumlin_fpu/base/6_final.def
   65e536e4ae6fbfb1e83ecaa736c975b19202b7e40569bbf35a54d07e4061c29d  drumlin_fpu_eco/results/asap7/drumlin_fpu/base/6_final.def
   0e488c10e00f64cddb42000f672a9e3904483d7bc40f1b668b94cb50d6d384ce  1000/fpu_lane/results/asap7/fpu_lane/base/6_final.def
   a7ca44132d8535cb2b7f8798abbe3ec62b2d6f38802045d94120cb45041d3854  1000/drumlin_fpu/results/asap7/drumlin_fpu/base/6_final.def
   69361af4254379ef0b0328ac3533abea532c58ef3c3426ba0d9847859a11e4e3  1000/drumlin_fpu_eco/results/asap7/drumlin_fpu/base/6_final.def
