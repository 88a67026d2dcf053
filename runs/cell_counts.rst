Cell counts by unit
===================

``make unit-cells`` (``scripts/unit_cells.tcl``, commit 4b7fc15, RTL as frozen)
synthesizes each level with the flow's own steps, the slow library and ABC's
area script, but keeps every module instance apart, so that each unit is
counted by itself. Only the clock gate wrappers are folded into their
parents. Logic cells leave out buffers, delay cells, ties and fill, as the
sign-off figure ``logic_cells`` does, and flip-flops include the set and scan
flops. The tile's 444 lane registers behind two clock gates keep their
enables as multiplexers, as in the flow. The flat figures come from the
flow's synthesis at commit b147293 in the same work folder (``1_2_yosys.v``).
For the tile, ``signoff run --only size`` on that netlist gives the same
30,129 logic cells and 2,761 registers. The sign-off run r47 of the routed
tile read 30,262 logic cells on its own synthesis.

Tile
----

======================  =========  ===========  ==========
Unit                    Instances  Logic cells  Flip-flops
======================  =========  ===========  ==========
Own lanes               12         6,492        588
Neighbor lanes          2          420          44
Position unit           1          5,427        378
Fit assignment          1          4,968        299
Fit units               2          1,842        220
Result stages, own      2          3,264        270
Result multipliers      2          5,864        188
Result dividers         4          3,564        146
Tracklet output         1          1,151        351
Control                 1          79           24
Configuration           1          617          238
Fit block, own          1          47           20
Tile, own               1          14           1
Sum of the units                   33,749       2,767
Flat flow synthesis                30,129       2,761
======================  =========  ===========  ==========

Top (tile as a black box)
-------------------------

======================  =========  ===========  ==========
Unit                    Instances  Logic cells  Flip-flops
======================  =========  ===========  ==========
Feeders                 4          3,948        800
Slices                  4          1,670        788
Sorts                   2          3,406        588
Merge                   1          1,065        310
Tracklet queue          1          475          131
Descriptor queue        1          156          37
Raw slots               1          149          33
Level-1 accept          1          26           14
Readout                 1          775          355
APB slave               1          155          84
APB bridge              1          56           37
Registers               1          286          98
West control            1          101          31
Configuration links     4          119          58
Reset                   1          29           8
SRAM wrappers           6          12           0
Top, own                1          0            0
Sum of the units                   12,428       3,372
Flat flow synthesis                11,412       3,217
======================  =========  ===========  ==========

Units against the flat count
----------------------------

The units add up to 3,620 logic cells (12.0%) more than the flat tile and
1,016 (8.9%) more than the flat top. Flat synthesis carries constants and
unused outputs across the units' ports, shares logic between them and lets
ABC map whole paths. With every unit folded back into its level the script
reads 30,253 for the tile (+124 on the flow, +0.4%) and 11,366 for the top
(-46, -0.4%), so the method itself adds little and the rest is what the
boundaries cost. Folding groups of units in turn (``UNIT_MERGE``) places it
in the tile:

===========================================  =======  ======  ======
Folded together                              By unit  Folded  Shared
===========================================  =======  ======  ======
Result stages with multipliers and dividers  12,692   11,754  938
Whole fit block                              20,700   18,917  1,783
Lanes, neighbor lanes, position, tile own    12,353   11,019  1,334
===========================================  =======  ======  ======

The fit block and the lanes with the position unit account for about 3,100
of the tile's 3,620. In the top the flat count also has 155 fewer registers,
since flat synthesis removes registers that a constant reaches across the
units' ports. A unit's count is therefore an upper bound of its share in the
flat level, and the level counts are the flat ones.

What was not checked: the top's flat figure is the script's count of the
flow's report, because ``signoff --only size`` at the top needs the tile's
views, which this work folder lacks. The script fails (exit 1) on an unknown
level, a missing RTL file and a unit with fewer instances than listed, each
tried once on a changed copy.
