The top's clock spine (r74 to r76)
==================================

The stock tree builder takes the top's clock as one net. On the release
run's placement (r69t) it built one tree over the four tiles' clock pins and
the top's 31 root gates across the whole 1 x 4 mm die and balanced every
branch to the latest one: the tiles' pins came 2.3 to 2.5 ns after the port
behind 15 to 17 buffers, the root gates 1.7 to 4.1 ns, and the registers 3.3
to 4.7 ns, 1,688 clock buffers in all (placement estimates after the tree's
repair). The plan's revision asks for a spine with a tap for each tile slice
instead. Branch ``top-spine`` builds it (``flow/clock_spine_top.tcl``), and
branch ``top-spine-slot`` adds the slices' copy of the write slot of branch
``top-slot`` (``runs/slot_copy.rst``). This is the third attempt at
``tkl_top:clocks`` and ``tkl_top:slack``.

Spine and taps
--------------

One root buffer beside the clock port at mid-height in the west strip drives
two fishbones of ``sg13g2_buf_16`` at most 340 um apart: one along the west
strip and one that crosses the middle gap between tiles 1 and 2 and runs
along the logic column. Each fishbone has the same number of buffers from
the root to each of its four taps, one at the height of each tile's clock
pin (7 to a west tap, 9 to a column tap). Every clock sink of the top moves
to the tap of its side nearest in height, and each tile's clock pin to a
tap of its own beside its west tap. The tree builder then builds a tree on
every tap net and below every clock gate (``-clk_nets``, 137 nets), and
nothing above the taps.

With the taps named, the tree builder balances no branch against another.
Unbalanced on r69t's placement (r74, first trial), the tiles' pins came at
1.4 to 1.6 ns and the registers at 1.9 to 3.9 ns, with 1,327 clock buffers:
registers behind a root gate and a leaf gate came up to 1.4 ns after those
behind a root gate alone.

Balance
-------

A pass from the taps down then delays each early branch by a line of
``sg13g2_buf_2`` ahead of it, first a line ahead of all loads of a net for
what every one of them lacks, then one ahead of each load for the rest,
until its latest leaf meets the tree's latest. A tile's clock pin counts
with its view's latest clock tree path (2.02 ns at the slow corner), and an
SRAM's 0.4 ns late, so that it is clocked that much ahead of the registers
that drive it, since its data inputs ask for 0.8 ns of hold at the slow
corner. The target stays that of the first pass, so that no pass chases the
lines of the one before it.

The trials on r69t's placement (r74) showed three faults of the first
versions, each fixed in the next:

=========================================  ==========================================
Trial                                      Seen
=========================================  ==========================================
target taken again after each pass         the target rose from 3.91 to 4.52 ns and
                                           four passes added 1,326 buffers
SRAMs balanced with their registers        238 SRAM input pins took hold buffers (8 on
                                           the stock tree, which clocked the SRAMs 0.7
                                           to 1.3 ns ahead)
a tile's line at the tile's corner         its last ``sg13g2_buf_2`` drove the 497 um
                                           to the clock pin, and the global route's
                                           hold repair stood at -0.58 ns on tile 3's
                                           outputs into the southern sort for 900
                                           rounds, when it was stopped (r75)
=========================================  ==========================================

Balanced on placement estimates, the registers spread over 3.74 to 3.98 ns
(r74). Timed on a quick global route, the same tree put the column's
registers 0.45 to 0.65 ns after the west strip's, and the global route's
hold repair of the slot copy stood at -0.83 ns on the beat registers'
paths into the slices (r75). Each pass now times the tree on a global route
of two rounds with the flow's layer settings, and the tree's own repair
fixes setup only, leaving hold to the global route's repair.

Results at the tree and the global route
----------------------------------------

r76 is branch ``top-spine-slot`` at commit 7e59dc2 (slot copy, spine, the
balance on a quick global route), run from synthesis with six threads on the
tile r53's views. Its reference is the release run r69t at f0e06b5.

=====================================  =====================  =====================
Figure                                 r69t (stock tree)      r76 (spine)
=====================================  =====================  =====================
clock buffers after the tree           1,688                  2,562
registers, global route parasitics     3.21 to 5.08 ns        4.35 to 5.18 ns
(slow, after the global route's
repair)
the same, 5% to 95%                    3.95 to 4.99 ns        4.40 to 5.03 ns
hold buffers after the global route    1,473                  1,892
setup at global route, after repair    -0.331 ns              +0.017 ns
hold at global route, after repair     -0.052 ns              -0.348 ns (TNS
                                                              -12.9 ns)
global-route overflow                  723                    390
=====================================  =====================  =====================

The spine cuts the spread of the registers' arrivals at the global route by
0.4 ns, but not their latency: the tiles' views ask for their pins 2.02 ns
ahead of the registers, and the branches behind two gates take 2.3 ns below
a tap, so every other branch waits behind a line. The balance is exact only
at the slow corner: a tile's internal tree and the lines of
``sg13g2_buf_2`` scale differently to the fast corner, and the tile's
clock-to-output delay falls with the sharper slew at its pin (0.93 ns
against 1.18 ns behind the stock tree), so the tiles' outputs into the two
sorts miss hold there (-0.163 ns at ``u_sort_south.word[124]`` on the quick
global route).

Routed
------

r76 routed with 4 violations left to the ECO. Timed on sign-off's
extraction, the routed top read -1.487 ns of setup (TNS -41.65 ns) and
-0.328 ns of hold before its first ECO round (r69t: -1.395 and -0.127 ns;
r73t: -2.125 and -0.183 ns). The round split six long clock wires, moved the
port registers of three groups within 0.45 ns of the mean, estimated setup
+0.064 ns and hold +0.080 ns on the changed nets, and routed 1,034 nets
again, but stopped after three antenna repairs with one violation left
(FLW-0963). A continuation of the antenna repairs in a session of its own
(not committed) still left that violation after its first round and was
stopped for the session's end, so r76 has no sign-off figures.

The spine is the third attempt at the top's timing. It meets the plan's
structure and narrows the spread of the arrivals, but at the fixed outline
it does not shorten the latency that the tiles' views ask for, and it moves
hold misses to the fast corner on the tiles' outputs. Neither branch is
merged.
