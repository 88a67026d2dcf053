RTL freeze
==========

The RTL is frozen as it stands at commit b851c88 (last changed in f7d016a).
From here on an RTL change needs a reason from a report, a review case or a
failing test, and each such change names it in its commit.

The freeze takes in the scan ports of both levels, which the flow stitches
after placement, and the load changes of r11 (a strobe gate over each tile's
hit bits and samples, fit loads only for found clusters, the raw word filled
by halves). Both function checks passed on the frozen RTL: the top with 16 of
16 bench runs, coverage and both mutant bars, and the tile with 15 of 15 bench
runs and coverage, its mutants staying one short of the 85% bar
(runs/mutants.rst).

Outline
-------

The outline follows from the measured standard-cell areas in
``flow/measured_area.mk``, which ``make outline-measure`` wrote from the
placed databases of the frozen RTL with the scan chains stitched.

==================  ================  ===================  ================  ============
Level               Cell area (um2)   Rule                 Die (um)          Utilization
==================  ================  ===================  ================  ============
``tkl_tile``        440,930           58% of the core      783.36 x 990.36   58.0%
``tkl_top``         308,837           52% of the core      1046.40 x         51.9%
                                      less tiles and       4074.84
                                      SRAMs
==================  ================  ===================  ================  ============

The top's figure lies a little under 52% because the core width is rounded
up to whole sites. The die areas are 0.776 mm2 for the tile and 4.264 mm2 for
the macro. End strips of four rows (15.12 um) above the first tile and below
the last, and a middle channel of 37.8 um where the clock enters, hold the
clock tree's buffers, which could not be legalized over a tile. Soft
blockages keep the placer's cells out of them.

The arrangement at freeze is the one of runs/top_arrangement.rst: the feeder
strip, the four tiles in R0 with their Metal4 corridors, the logic column
against the tiles, and the SRAM column turned R270 against the east edge.
