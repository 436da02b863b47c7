.. ---------------------------------------------------------------------------
.. 34-revision-on-metal.rst
.. Chip-top revision on the metal-only revision
.. ---------------------------------------------------------------------------

=====================================================
Run 34: chip-top revision on the metal-only revision
=====================================================

From this run the chip-top revision of the 1.0 GHz grade,
``drumlin_fpu_1000_eco``, starts from the metal-only revision rather than
from the base, and takes its design description, so that it keeps the ID
register (review finding DR-M2). It was built in the working folder at
seven threads on this machine, on commit 9afba6f with uncommitted work.

Cause
=====

The first build stopped in the revision's global route with 6% of the die
over capacity, up to 624% near (367.1, 66.1) um, after the repair had put
12,903 buffers on 11,529 nets, 9,785 of them nets into or over the lanes
(the tools' lines stand in the implementation tools' README, section 7).

The metal-only revision's database is written from its routed DEF. A DEF
does not carry the settings that the router keeps in its database, among
them the top's setting that turns the crosstalk cures off
(``tools/top_pnr.tcl``). The revision read that database, so its repairs
sharpened the edges of every net into or over the lanes against crosstalk,
as the top's first global routes did before the setting, and their buffers
filled the routing.

Fix
===

``eco/metal_load.tcl`` sources the top's settings file
(``tools/top_pnr.tcl``) after it reads the DEF and before it writes the
database.

================================= ============= ==================================
Revision's start                  Crosstalk     Global route
                                  cures
================================= ============= ==================================
Metal-only revision, DEF alone    on            stopped, GRT-0232, 6% of the die
                                                over, up to 624%
Same, with the top's settings     off           rebuilt, see run 35
================================= ============= ==================================

Result
======

Rebuilt, see run 35.

Not checked
===========

Nothing of the first build was signed off. The fix restores the settings
of ``tools/top_pnr.tcl`` alone. A setting that another step leaves in the
router's database would be lost the same way.
