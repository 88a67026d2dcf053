Top global-route congestion, third attempt (r73c)
=================================================

The top r73 routed globally with 602 of overflow after the tree and the
flow's 30 rounds, and most of it sat in one column of gcells over every tile.
This record reads where that overflow came from and shows the top's global
route on r73's tree again with the SRAM ties moved beside their pins (run
r73c). Every run of this record started from r73's own ``4_cts.odb``, which
was copied unchanged, and used three threads.

Reading r73
-----------

The congestion report that r73's stage left (``congestion.rpt``, written
by its last incremental route) lists 664 overflowing gcells. 536 of them are
horizontal and lie in the two gcell columns on either side of x = 820.8 um,
12.5 um inside the tiles' east edge (833.28 um), over the whole height of
all four tiles. Most have a capacity of 0 (204 gcells) or 7 (224 gcells),
against up to 15 on Metal5 elsewhere over a tile::

  violation type: Horizontal congestion
      comment: capacity:7 usage:8 overflow:1
      bbox = (813.6000, 3333.6000) - (820.8000, 3340.8000) on Layer -

The per-layer usage that the router stores in the database explains the
low capacity. Over a tile, Metal5 loses about 4 of its 17 tracks per gcell
to the tile's supply straps, before the flow's adjustment. Over each of the
tile's Metal4 obstruction strips it loses 9 more, and the last of these
strips (770.4 to 783.36 um in the tile, 820.32 to 833.28 um at the top) runs
along the whole east edge.
Removing every supply wire and keeping a single signal net left this loss
unchanged, so it comes from the router's model of a macro's obstructed
Metal4 and not from metal that the detailed router sees. The real Metal5
there holds only the tile's straps.

Few nets need to cross that strip to reach the tile. Of the 1,409 nets
whose guides cross it on Metal5, 55 run on to the tile's west side and
1,354 take a north-south leg on the tile's Metal4 corridors (median 461 um,
711 mm in all). These are the logic column's own north-south nets, which the
router moves over the tiles once the column is full. A global route of r73's
tree without rip-up rounds shows the shortage it starts from:

============  ===================
Layer         Overflow (0 rounds)
============  ===================
Metal2        2,410
Metal3        61
Metal4        6,237
Metal5        941
total         9,649
============  ===================

The largest single contributor is the SRAMs' tied pins. 1,066 tie cells
each drive one test or mask pin of an SRAM, and global placement left 1,061
of them more than 20 um from that pin, a median of 332 um. Nine in ten
stand 140 to 470 um south of their pin. They add 327 mm of wire, nearly all
of it north-south in the column, and at least 280 of the corridor nets above
are such tie nets. The 112 ties of tile pins and the 37 of flip-flops stand
within 18 um of their loads.

Change
------

``flow/macro_ties.tcl`` moves every tie whose single load is an SRAM pin to
5 um outside the SRAM edge nearest that pin, where the pin row faces the
logic column. It runs ahead of global routing (``flow/global_route_top.tcl``)
and before the antenna diodes, so that the flow's legalization places both.
This is the placement that the ECO round gives ties whose pin slew passes
0.3 ns, applied to all of them before any wire is drawn.

On r73's tree the move took 1,059 ties 325,503 um in all, and the
legalization that follows displaced no cell more than 47.4 um (1.3 um on
average). The first global route without rip-up rounds fell from 9,649 to
2,103 of overflow (Metal2 719, Metal3 11, Metal4 953, Metal5 420).

Result
------

``do-5_1_grt`` with the change (r73c) reached zero overflow in the 15th
round::

  Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
  Metal2          107406         65056           60.57%             0 /  0 /  0
  Metal3          139805         41685           29.82%             0 /  0 /  0
  Metal4          562084        165689           29.48%             0 /  0 /  0
  Metal5          761219         54932            7.22%             0 /  0 /  0
  Total          1570514        327362           20.84%             0 /  0 /  0

Slack is the worst over both corners from ``report_worst_slack`` after
``estimate_parasitics -global_routing`` on each stage's database, with one
script for both runs. The two repair rows are the final lines of the flow's
own repair tables in the stage log.

==========================================  ==============  ==============
Global route after the tree                 r73             r73c
==========================================  ==============  ==============
overflow Metal2                             31              0
overflow Metal3                             50              0
overflow Metal4                             136             0
overflow Metal5                             385             0
overflow total                              602             0
rounds used                                 30 of 30        15 of 30
wire length, first route                    3,951,237 um    2,808,576 um
nets with a leg over a tile's Metal4        1,354           799
worst setup slack                           -0.802 ns       -0.077 ns
setup TNS                                   -12.052 ns      -0.077 ns
worst hold slack                            -0.064 ns       -0.032 ns
hold TNS                                    -0.400 ns       -0.250 ns
setup repair, final WNS                     +0.026 ns       0.000 ns
hold repair, final WNS                      -0.065 ns       -0.039 ns
buffers from ``repair_design``              99              55
instances                                   20,452          20,157
standard cell area                          387,523 um2     382,212 um2
``global_route`` time                       10:47           1:21
stage time                                  36:33           8:21
==========================================  ==============  ==============

r73 ran at eight threads, r73c at three. r73c's worst setup endpoint is the
enable of the west control's clock gate (``u_west.u_gate.u_cell/GATE``),
where r73's setup repair also stopped. r73's worst was ``north_word[13]``
(-0.80 ns). The strip's Metal5 still shows the router's loss of 9 tracks,
but the average usage of its gcells fell from 17.3 to 15.7 of 17.1 tracks.

Detailed routing
----------------

To see whether about 1,000 ties beside the SRAMs' pin rows hinder pin
access, the detailed router ran its first two passes on r73c
(``DETAILED_ROUTE_END_ITERATION=1``, no antenna repair, 26:56 at three
threads). It left fewer violations than r73 after the same passes:

===========================  ========  ========
Violations after pass        r73       r73c
===========================  ========  ========
0                            20,945    13,073
1                            6,698     5,340
===========================  ========  ========

Of r73c's 5,340 (shorts and spacing, 4,764 of them on Metal2), 2,735 lie
in the logic column, 2,191 in the west strip beside the tiles' west pins,
345 in the 10 um between the column and the SRAMs, where the ties stand,
and 40 over the SRAMs. r73 wrote no report after its second pass, so these
places were not compared.

Not checked
-----------

The change was not run from placement. The ties move after the tree, and
the placement, the tree and their repairs are r73's. A full ``make`` places
from scratch and was not run. Detailed routing was stopped after two of its
30 passes, so whether r73c routes without violations is not known, and the
antenna repair, the ECO round and sign-off were not run on it. The router
writes no congestion report when nothing overflows, so r73c's
``congestion.rpt`` is r73's file until it is removed. The router's loss of
Metal5 over a tile's Metal4 obstruction was measured, not traced in its
source.
