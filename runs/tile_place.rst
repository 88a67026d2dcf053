Tile placement
==============

r01 placed the tile at 16 lanes (commit 2423a87). Every violating endpoint
was a bit of the configuration read data.

::

    cfg_rdata[0]$_DFF_PN0_/D (sg13g2_sdfrbpq_1)    6.92    7.74   -0.82 (VIOLATED)
    cfg_rdata[10]$_DFF_PN0_/D (sg13g2_sdfrbpq_1)   6.93    7.72   -0.79 (VIOLATED)
    worst slack max -0.817
    tns max -16.837

The path started at ``cfg_addr`` with the tile's 3.0 ns input budget, then
decoded the address and selected one of 18 pedestals or a global field into
``cfg_rdata`` in the same cycle. The fix registers the read address, so that
decode and selection get a cycle of their own. Read data now come two cycles
after ``cfg_read``, and the top's register block waits for them.

r02 placed the tile at 12 lanes with that fix (commit 70e1b74).

=============================  ==========  ==========
Figure                         r01         r02
=============================  ==========  ==========
LANES                          16          12
cells after synthesis          41,008      36,924
worst setup slack (ns)         -0.817      -0.038
total negative slack (ns)      -16.84      -0.098
worst hold slack (ns)          0.023       0.035
die (um)                       836 x 990   783 x 990
utilization                    58%         58%
=============================  ==========  ==========

r08 placed the tile with its reset retimed beside the pin (commit af0d081):
worst setup slack +0.159 ns, no negative slack, hold +0.077 ns, 37,321
cells of which 7,292 are buffers.

The remaining r02 misses are SRAM-facing pins of the top's timing view and a
few lane enables, within 40 ps, which the clock tree and repair after it are
expected to take. The tile's views for the top were written from r02, one
corner a session.
