RTL freeze
==========

The RTL is frozen at commit 3e599b4. The last change before the freeze merged each read bus of the crossbar by
macro column (run r14), which changed no function. Later RTL changes need a reason from a report, a review finding or
a failing test, named in their commit.

Function at the freeze (commit 3e599b4): bench 16 of 16 items, coverage 100% of lines and 99.58% of branches,
mutants 93.3% and 100% of the control set.

Outline
-------

The outline was sized at 48% starting utilization from the first full synthesis and has not changed since.

=====================  ======================================================================
die                    312.12 um wide, 156.06 um tall (2:1), origin at the lower left corner
core                   inset 1.08 um on every side (1.08 to 311.04 um, 1.08 to 154.98 um)
utilization            46.9% of the core at floorplan, 47.3% with the tap cells (run r09)
macros                 eight fakeram7_64x256, two rows, pins facing the pair channels
=====================  ======================================================================

Bump landing points
-------------------

Each bump lands on a 20 by 20 um area of its own rail on M9, centred on the 50 um grid.

========  ==========================  ====================
rail      centres x (um)              centres y (um)
========  ==========================  ====================
VDD       25, 125, 225                25, 75, 125
VSS       75, 175, 275                25, 75, 125
========  ==========================  ====================

The sign-off configuration feeds each rail only at these areas (``[power]`` in ``signoff/kewanee_trf.toml``,
written by ``scripts/bump_sources.tcl``).
