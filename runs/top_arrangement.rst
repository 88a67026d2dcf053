Top arrangement for routing
===========================

The first top placements on the planned arrangement could not be routed
(r04, r05). This record covers the runs that revised the arrangement before
RTL freeze. Every run below used the RTL of commit 8b2545a, the tile views of
the placed tile (r08's flow, rebuilt), and three rip-up iterations of the
global router (``TKL_CONGESTION_ITERATIONS=3``), so that arrangements compare
on the same footing. The flow itself runs 30 iterations.

Cause
-----

The placed top of r12 has 2.69 m of vertical half-perimeter wire and 0.60 m
of horizontal. Over the tiles the top has no Metal1 to Metal4, so its
north-south wires had only the feeder strip, the gap east of the tiles and
the east logic column, about 170 um of width in all:

::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    Metal2           62533         75232          120.31%             1 /  7 / 19839
    Metal4          154604        299925          194.00%             1 / 18 / 163469
    Metal5          486968        180685           37.10%             7 /  2 / 4753
    Total           815441        621522           76.22%            13 / 29 / 189916

Traced back through the placer's buffers, the largest shares of vertical wire
were the raw path (SRAM read data, the read-word chain and the write data,
about 30%), the merge tree's halves and the tile results (about 22%), and the
configuration bus with the tiles' read data (about 8%). The tile itself used
only 34% of its Metal4 and 29% of its Metal3 in global route (r16).

Fix
---

Two changes, each judged at global route:

1. Each tile keeps Metal4 corridors free of its own wires over its whole
   height, and its abstract leaves them open. A trial with seven corridors
   spread evenly (r13) moved the overflow to the tiles' eastern part, where
   the top's logic lies, so the corridors fill every strap gap of the eastern
   60% (r14), with two in the west for the configuration bus (added after r15
   showed 12,700 of overflow there). r13 and r14 used a hand-edited copy of
   the abstract; the tile's floorplan and abstract scripts make them from
   commit cf6eab7 on.
2. The logic column moves against the tiles' east edges and the SRAM column
   to the core's east edge, turned R270 with its pins facing west into the
   logic column (r15). The logic then sits next to the tiles' result pins and
   to the eastern corridors, and the east streams cross the SRAMs on Metal5.

The outline stays as the utilization rule gives it: 1071.36 x 4021.92 um at
52.0%.

==========================================  ==========  ==========  ==========  ==========
Figure                                      r12         r13         r14         r15
==========================================  ==========  ==========  ==========  ==========
corridors (of 39.6 um)                      none        7 even      9 east      9 east
logic column                                east        east        east        beside tiles
Metal4 resource                             154,604     395,831     464,753     467,941
Metal4 overflow                             163,469     71,545      41,325      22,475
Metal2 overflow                             19,839      18,186      4,149       1,652
total overflow                              189,916     104,570     62,305      33,751
==========================================  ==========  ==========  ==========  ==========

After r15 the remaining overflow lay over the western part of the tiles
(configuration bus and tile read data, 12,700) and at the tiles' east edge on
Metal5 (6,700). The two western corridors answer the first. Whether the
flow's 30 iterations and the placement after the clock tree clear the rest is
judged in the full run.
