Second pass: tile closure and a routable top
============================================

This record follows the first pass (first_pass.rst) from the same frozen RTL
(commit b851c88). Each run below names what it changed; figures are from the
flow's logs, the project's reports (``make timing-tile``/``timing-top``,
mode func, slow corner for setup and fast for hold) or sign-off's own lines.

The tile's slack after routing (r20 diagnosed)
----------------------------------------------

r20 read -0.027 ns at global route (placement estimates, see
third_pass.rst) and -7.515 ns after routing. Reading the
routed wires of the worst path (``bin[0]`` to the gate enable ``_66735_``):
two- and three-pin nets whose pins lie 110 to 120 um apart were routed over
445 to 695 um, mostly on Metal4, around the Metal4 corridor at x = 126-166 um.
Of 32,755 signal nets, 103 took over 200 um more than their half-perimeter,
41 of them in one 100 um square (x 100-200, y 900-1000) where cells stood at
90-107% of the rows after the tree and repairs. The router's last 13
violations sat there for ten passes and its rip-up made the detours.

Two causes fed that density:

- The tree builder used sg13g2_buf_16 for every buffer: 978 tree buffers and
  281 delay buffers (57,000 um2, 11% of the tile's cells), 22 of them in that
  square's column.
- Gate enables are captured by clock gates that the tree clocks 1.2 ns before
  the registers that launch them (2.55 against 3.76 ns at the slow corner),
  so those paths have a period less 1.2 ns in which to cross the tile.

r22: the tile with sg13g2_buf_8 trees
-------------------------------------

Placement again from global placement (with a buffer at each scan output, see
below), the tree from sg13g2_buf_8 with an sg13g2_buf_16 root. 290 delay
buffers, repair after the tree at +0.014 ns with 199 hold buffers (405 in
r20), no global-route overflow, -0.031 ns in mode func at global route by
the project's report, which took placement estimates there (the flow's own
global-route report read -2.72 ns, third_pass.rst).
Detailed routing ended with no violation in 46 minutes on 8 threads (1 h 49
min in r20), and antennas were repaired in one round.

After routing the flow's own report read -3.331 ns (TNS -41.5 ns), hold
+0.035 ns, on the same path: ``bin[0]`` to ``_66735_/GATE`` with the gate
clocked 1.2 ns early and 0.09-0.14 pF on single-strength gates.

Sign-off's parasitics check on r22 found 8 of 34,181 nets without
parasitics: the stitcher had named its new port buffers and nets with
unescaped brackets (``scan_out_buf[0]``), which the SPEF reads as bus bits.
The stitcher now names them without brackets, and the ECO renames the ones
in r22's database.

r30: timing ECO on the routed tile
----------------------------------

``make eco-tile`` (flow/eco.tcl): sign-off's extracted parasitics for each
corner, setup repair by sizing with 0.2 ns of margin, hold repair, the other
cells locked during legalization, and only the touched nets routed again.

::

    eco: before: worst setup -4.143 ns, worst hold 0.031 ns, setup TNS -85.844 ns
    Resized 255 instances: 255 up
    Inserted 78 hold buffers.
    eco: after repair, estimated on changed nets: worst setup -0.404 ns, worst hold 0.080 ns, setup TNS -0.756 ns
    eco: 80 cells added, 224 resized or moved, 718 nets to route again

The top's tree (r23 to r28)
---------------------------

From the same placement each time, the top's tree step failed its
legalization until four causes were removed (commit ff21a30):

===  =============================================  ==============  =========================
Run  Change                                         Hold buffers    Legalization after repair
===  =============================================  ==============  =========================
r23  sg13g2_buf_8 tree buffers, reach 400 x 100 um  1,700 and more  132 cells without a place
r24  SRAM clock pins on the register tree           2,242           DPL-0036
r25  a buffer of its own at each SRAM clock pin     2,072           50 cells without a place
r26  SRAMs above the gate; sg13g2_buf_8 root        1,389           49 cells without a place
r27  placement without routability mode             926             2 flops without a place
r28  reach along the column, 300 x 250 um           926             passed, 5.2 um mean
===  =============================================  ==============  =========================

In r23 to r26 the logic column's ends stood at 92-112% of their rows: the
placer in routability mode had raised its target density to 0.87 and packed
the cells beside the raw SRAMs and the northern merge, while the column's
middle stood near 50%. Without that mode the column stood at 61-76% in every
200 um band before the tree. The SRAMs had been clocked on the tiles' tree,
up to 1.65 ns after the registers that drive them; each now hangs, through
a buffer beside its pin, on the register tree above the clock gate of those
registers. r28 read -0.483 ns of setup (a scan input that drove a tile
through 0.7 pF alone) and +0.064 ns of hold after the tree.

The top's global route at 52% (r28, r29, r31)
---------------------------------------------

Three attempts on the arrangement that the 52% rule gives (logic column 74.4
um wide):

==========  ==============================================  ===============================
Run         Layer adjustments (Metal2, Metal3, above)        Congested cells, overflow
==========  ==============================================  ===============================
r28         0.65, 0.5, 0.15                                  9,778 cells after 15 rounds
r29         0.35, 0.3, 0.1; scan input buffers; clock        3,971 cells, 8,845 after 15
            buffers split to 8 loads
r31         0.15, 0.15, 0.05; 50 rounds                      1,451 cells, 3,118 after 15
==========  ==============================================  ===============================

The overflow stood in the logic column and over the tiles' east edges, and
in r28 it spilled into the SRAM column, where no vertical layer is free. The
cause is demand: 15,277 of the top's nets lie wholly east of x = 760 um, and
1,000 to 1,180 of them cross each east-west cut at mid-height, while the
column's Metal2 and Metal4 and the nearest tile corridor offer about 350
tracks. No adjustment closes a factor of three.

r32: a logic column as wide as its buses
----------------------------------------

The plan sets the logic column's width by its north-south buses. At 240 um
(flow/outline.py) the top is 1212.00 x 4074.84 um (16% more die area) and its
utilization as the plan defines it falls to 24.4%, against 52%. From the same
netlist the tree passed (1,888 hold buffers, 264.7 um largest displacement),
and global routing fell from 447 overflow after 5 rounds to 6 after 30, on
three nets at the tiles' east edges; the flow now gives it 50 rounds. The 52%
figure stays open in signoff/pending with these three attempts.

r33 to r37: the top to GDS
--------------------------

r33 took the same outline from synthesis again on the views of the routed
tile r22 (the views' LEF changed, so the flow started over). Its tree passed
with 2,131 hold buffers; after it, mode func read -1.459 ns (placement
parasitics) on ``u_feeder1.step[1]`` to ``u_feeder1.emitting``, where the
repair had strung about 40 ``rebuffer`` cells of sg13g2_buf_1 in series.
Global routing left 186 overflow after 30 rounds and 177 after 50, all in
cells that straddle the tiles' east and west edges, where a tile leaves only
Metal5 and its pins' Metal3.

The flow passes ``-allow_congestion`` to its first global route only, and its
later incremental calls stopped on the remaining overflow (r33). Every global
route call at the top now takes it (flow/global_route_top.tcl). The flow's
antenna repair after global routing then inserted 375 diodes, and its
incremental reroute among the overflow had not ended after 15 minutes, twice
(r35, r36); the top now leaves antennas to the diodes at the tiles' edges.

r37: global routing left 184 overflow after 30 rounds, and detailed routing
took it all, with no violation after 17 minutes on 12 threads:

::

    18506 ... 47 9 9 9 0

The final stage wrote the GDS (88.7 MB), netlist and SPEF. Without a repair
after global routing, the flow's own report read -4.83 ns of setup on merge
paths, where an sg13g2_nand4_1 drives 0.28 pF (slew 4.9 ns at the slow
corner).

r38: the top's first whole sign-off run
---------------------------------------

``signoff run signoff/tkl_top.toml -j 8 --record`` on r37 with the tile's
views from r22, 1 h 0 min on 8 threads (DRC 47 min of it). DRC (0
violations, tiles and SRAMs as black boxes), LVS, IR drop, the grid,
placement, parasitics, structure, power (55.0 mW at the workload), the
constraint checks and, with the bridge's crossings listed since, crossings
pass. Open: setup -5.954 ns and hold -0.715 ns, port skew 1.198 ns, clock
slew, slew and capacitance, 462 antenna nets, 9 nets on TopMetal1, the RTL
and gate-level comparisons, and the tile's own verdict. Its figures are the
top's rows in runs/signoff.csv. The project's own
scripts ran on the same final netlists and parasitics:

- ``make scan-shift``: every chain of both levels traced and shifted (tile 4
  x 689 flops in 116 s; top 8 chains, chain 7 of 81 pclk flops, in 346 s):
  SCAN SHIFT PASS.
- ``four_state.py --variant netlist`` on the final netlists of both levels:
  no control output unknown after reset, FOUR STATE PASS.
- ``make flat-timing``: the top and its four tiles from their final netlists
  and parasitics; in mode func at the fast corner hold fails across the tiles
  (-0.701 ns from ``u_tile3/tile_trk_data[17]`` to the southern merge), as
  sign-off reads it through the tile's view (-0.715 ns).
- ``power_loads.py`` on the final netlists first stopped: it found the
  SRAMs by instance lines that end in an open bracket, and the final netlist
  writes the first connection on the same line. With that mended it ran the
  three loads (typical corner, activity from the bench, SAIF on every pin;
  estimates):

::

    load           total  internal switching   leakage     clock
    full          45.934    37.836     8.064     0.035    35.214
    occupancy     40.394    33.404     6.955     0.035    32.534
    idle          16.884    14.061     2.788     0.035    16.283
    idle/full   36.8%  limit 15%  FAIL
    occupancy/full   87.9%  limit 45%  FAIL
    macro            13671 of  13760   99.4%  limit 90%  PASS

  The clock trees, absent from the synthesized netlists of r11, take 16.3 mW
  of the idle load's 16.9 mW, so idle rose from 7.9% to 36.8% of full load.
