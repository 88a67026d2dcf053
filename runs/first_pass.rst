First pass to GDS
=================

This record follows the frozen RTL (commit b851c88) with the scan chains
stitched, from placement towards GDS at both levels. The top was built on
tile views written from the tile after its clock tree (``4_cts``), so that it
could start while the tile was routed, and its sign-off reads the views of
the routed tile.

Placement
---------

r18 placed the tile on its frozen outline (783.36 x 990.36 um) with the
Metal4 corridors and four chains of 689 flops. r19 placed the top on the
revised arrangement with the end strips and the wider middle channel.

==========================================  ==========  ==========
Figure                                      r18 tile    r19 top
==========================================  ==========  ==========
setup slack, slow, mode func (ns)           +0.080      +0.239
hold slack before the tree (ns)             +0.033      -0.711
global-route overflow, 3 iterations         --          24,386
==========================================  ==========  ==========

Clock tree
----------

The top's tree step stopped three times with DPL-0036 before it passed:

::

    [INFO DPL-0034] Detailed placement failed on the following 7 instances:
    [INFO DPL-0035]  clkbuf_3_2_0_clk_regs
    [ERROR DPL-0036] Detailed placement failed.

The tree placed its buffers where no row lies within the legalizer's reach:
the pclk root under the APB pins over tile 0, a gated branch whose sinks lie
both in the feeder strip and in the logic column, and 482 delay buffers of
the clock's latency balance in the two-row channel where the clock enters.
The APB and scan pins moved over the logic column, end strips of two rows and
a middle channel of 37.8 um were added with soft blockages over them, and the
tree is built obstruction-aware. After the tree, the repair's hold buffers at
the SRAMs' inputs (1,981) crowd the logic column, so the legalization after
the repair takes the placement step's reach.

The first tree that passed read -8.4 ns on 4,752 endpoints. Two constraints
caused it. The tile's views carried rst_n through the scan bypass to every
register, since they were written with scan_mode free, and the top's flow
constraints timed scan_en to every SCE pin and gate test enable within a core
cycle. The views now hold scan_mode at 0, and the flow gives scan_en the 30
ns that the shift clock leaves it. After that the repair started from 155
failing endpoints and ended at -0.739 ns on 93, all at gate enables.

The tile's incremental reroute after the repairs at global route did not
converge twice (small Metal3 overflows among the lanes, and over 20 minutes
spent relaxing the clock nets' wider rule). The tile's tree is now built
without that rule, Metal2 is adjusted to 0.35, and the repairs after global
routing are skipped. Its global route then had no overflow, and mode func
read -0.027 ns of setup and +0.077 ns of hold at the slow corner.

r21: the top's tree and its legalization
----------------------------------------

With the end strips at four rows, the tree and the repair after it passed
(-0.465 ns on 6 endpoints in the flow's own constraints, hold met with 702
buffers), but only with the placement step's reach in the legalization after
the repair. That reach hides the cause: the legalizer moved cells up to
971.6 um (34.9 um on average) and the top's wire grew by 25%:

::

    max displacement          971.6 u
    average displacement       34.9 u
    original HPWL         3458642.3 u
    legalized HPWL        4326573.2 u
    delta HPWL                   25 %

Timed in mode func at the slow corner afterwards (``make timing-top
REPORT_STAGE=4_cts``, placement parasitics), the top read -17.7 ns of setup
(TNS -1,647 ns), on merge paths whose cells had been pulled apart, and -2.9
ns of recovery at the merge registers. The design area reads 95% of the core
with the tiles and SRAMs. The logic column, 74 um wide at 52%, cannot take
the hold buffers at the SRAM inputs (1,981 in the first tree that passed, 702
in this one) and the repairs' cells, so the flow's legalizer has nowhere
near to put them. The diodes at the tile edges met the same limit ahead of
global routing. The run was stopped at global routing.

What the next pass needs is room in the logic column, not a wider reach: the
utilization rule counts the feeder strip, the channels and the end strips as
free area although the top's logic cannot use them. The figures to decide it
are the top's cell area after the tree (its placement area plus the hold
buffers) against the column's area, and the hold buffers that delay cells in
place of buffers would save at the SRAM inputs.

r20: the tile's detailed routing
--------------------------------

The tile's global route (Metal2 at 0.35, no repairs after it) had no
overflow, and detailed routing started at 01:12 on 8 threads. Its violation
count after each pass:

::

    13534 7522 6905 799 289 219 207 200 152 104 97 33 33 24 24 24 13 13 13 13 13 ...

It stayed at 13 for ten passes and then ended with no violation after
1 h 49 min, with no antenna violation after one repair. The final stage wrote
the GDS, netlist and SPEF in 2 minutes, and the views were written from the
routed tile (insertion delay 3.31 ns at the slow corner).

The routed tile then missed setup badly, although it read -0.027 ns at
global route. The flow's own final report and sign-off agree:

::

    fail setup/func/slow_1p08V_125C: -7.5148 ns (at least 0), bin[0]$_DFF_PN0_/Q
      to _66735_/GATE; 148 of 5654 endpoints miss, by 101.4 ns in all
    fail setup/func/typ_1p20V_25C: -1.039 ns (at least 0), ...; 3 of 5654 endpoints miss

On the worst path two-load nets carry 0.13 pF with the extracted
parasitics. The detailed routes beside the corridors are the likely cause,
but it is not yet diagnosed, and the next tile run needs it first: the
routed lengths of these nets against their global routes, and whether the
corridors or the crowded Metal2 force the detours.

Where the top's cells stand after the tree (r21, ``4_cts``, counted by cell
centre, fill excluded):

==========================  ==========  ==============  ==========================
Region                      Cells       Area (um2)      Share of its rows
==========================  ==========  ==============  ==========================
logic column                12,216      255,743         81% of 315,648 um2
feeder strip                6,821       127,142         about 84%
elsewhere (channels, ends)  2,091       25,471          --
of which hold and delay     3,014       39,547          --
==========================  ==========  ==============  ==========================

At 52% of the free area as the rule counts it, the two strips that hold the
top's logic stand above 80% once the tree and the hold repair are in.

The tile's whole sign-off run (``signoff run signoff/tkl_tile.toml``, 8
threads, 24 minutes, most of it DRC) ended in SIGNOFF FAIL. DRC, LVS,
routing, antennas, the grid, IR drop, equivalence, the RTL and gate-level
runs, crossings and every constraint check passed. It failed on setup as
above, on the port skew (0.326 ns against 0.3 at u_config.read_pending), on
28 constant outputs and 21 unread inputs not yet listed under ``[[allow]]``,
on unbuffered ``scan_out`` ports, and on the record, which needs a run with
``--record``. Its figures: 36,482 synthesized cells, 505,800 um2 of cells,
1.38 m of wire, 9.42 mW, hold slack +0.025 ns. The mutant bar stays one short,
as before.
