.. ---------------------------------------------------------------------------
.. runs.rst
.. Table of the implementation runs
.. ---------------------------------------------------------------------------

==============
Run table
==============

Every run that decided something is listed below, with the stage it
reached. Setup figures are at SS with 5% derate and 33 ps of uncertainty,
hold at FF. Area is the standard-cell area without fill. A dash means the
figure was not measured in that run. Each run has its record beside this
file.

==== ============ ============= =========== ========== ========= ========== ===== ==========
Run  Level        Stage         WNS (ps)    TNS (ps)   Hold (ps) Overflow   DRC   Area (um2)
==== ============ ============= =========== ========== ========= ========== ===== ==========
01   lane         synthesis     -101.7      \-         \-        \-         \-    2,141
01   top          synthesis     -197        \-         \-        \-         \-    \-
02   lane         placement     +79.6       0          -9.7      \-         \-    \-
03   top          placement     -119.1      -1,051     -20       \-         \-    \-
04   lane         GDS           +17.9       0          +12.9     0          0     2,540
05   lane         sign-off      +32.1       0          +12.5     0          0     2,540
TOP_ROWS_PLACEHOLDER
==== ============ ============= =========== ========== ========= ========== ===== ==========

Figures of the lane's recorded sign-off run are kept in ``signoff.csv``,
which the sign-off command compares on every later run.
