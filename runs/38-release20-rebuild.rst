.. ---------------------------------------------------------------------------
.. 38-release20-rebuild.rst
.. Release 2.0's 1.0 GHz base rebuilt, for the comparison with spares
.. ---------------------------------------------------------------------------

===============================================================
Run 38: release 2.0's 1.0 GHz base rebuilt for the comparison
===============================================================

Release 2.0's build folders went with the machine of runs 29 and 30, and
its placed cell counts and top utilization had not been recorded. Its
skew of 73.3 ps at SS had not been split either, as ``make skew-report``
came later. Run 38 rebuilds its 1.0 GHz lane and base from a fresh clone
of commit 976e09b, release 2.0's commit, with an empty build folder, on
the machine of run 37 after that run had ended:

.. code-block:: text

   make final-lane views-lane final-top GRADE=1000 THREADS=7
   signoff run signoff/fpu_lane_1000.toml -j 4 --only placement,parasitics
   signoff run signoff/drumlin_fpu_1000.toml -j 8 --only placement,parasitics

The layouts are release 2.0's: their DEF files hash as run 30 recorded.

.. code-block:: text

   0e488c10e00f64cddb42000f672a9e3904483d7bc40f1b668b94cb50d6d384ce  1000/fpu_lane/results/asap7/fpu_lane/base/6_final.def
   a7ca44132d8535cb2b7f8798abbe3ec62b2d6f38802045d94120cb45041d3854  1000/drumlin_fpu/results/asap7/drumlin_fpu/base/6_final.def
   PASS  placement    4 of 4 items passed          (fpu_lane_1000)
   PASS  parasitics   3 of 3 items passed
   figures: die_area_um2=7001.2 core_area_um2=6296.9 cell_area_um2=2560.3
   PASS  placement    4 of 4 items passed          (drumlin_fpu_1000)
   PASS  parasitics   3 of 3 items passed
   figures: die_area_um2=77571 core_area_um2=77256 cell_area_um2=4235.8

The placement check counts 17,344 placed cells in the lane (55.96% of its
core, macros included) and 25,738 in the top (78.12%), where run 37 counts
17,502 and 26,208 with spares (56.26% and 78.16%). Without their 182 and
546 spares the lane and the top of the base with spares place 17,320 and
25,662 cells, 24 and 76 fewer than release 2.0.

Skew at SS
==========

``make skew-report GRADE=1000`` at commit e6baf20 was run on these sign-off
outputs (``SIGNOFF_OUT`` and ``OWN_DIR`` set to the run's folders; the
1.0 GHz constraints are the same at both commits). Its flat setup session
gave release 2.0's figures, setup +38.8 ps and skew 73.3 ps:

.. code-block:: text

   part       regs  earliest    latest      mean  spread  ahead of mean
   branch     1024     426.8     480.3     430.4    53.5           49.7
   lanes     18864     471.0     500.1     485.9    29.1           -5.8
   top        4641     427.8     483.2     467.5    55.4           12.6
   all       24529     426.8     500.1     480.1    73.3
   skew 73.3 ps from u_load.lane_data[78]$_DFF_P_/CLK (branch, 426.8 ps) to gen_pair[0].u_secondary/operand_c[49]$_DFF_P_/CLK (lanes, 500.1 ps)

The earliest register is on the load return registers' early branch, as in
the base with spares: it lies 53.3 ps ahead of the mean of all registers,
and the 512 ``u_load.return_data`` registers 49.6 ps ahead on average. The
latest register, in a lane, lies 20.0 ps after the mean. Against the
900 MHz base (38.0 ps and 14.2 ps, run 36), 15.3 ps of the 21.1 ps rise
come from the early branch and 5.8 ps from the late end. The base with
spares (49.0 ps and 19.6 ps) lies between them.

Not checked
===========

No other check was run on these layouts: they are release 2.0's, which
runs 29 and 30 signed off.
