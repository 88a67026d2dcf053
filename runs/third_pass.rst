Third pass: a clean checkout end to end, and repair at global route
===================================================================

This record follows the second pass (second_pass.rst). r39 is ``make
signoff`` from a fresh clone of commit 2b0513d, the others are runs of the
flow from the tree step on copies of earlier results, with the commit that
took their settings.

r39: make signoff from a clean checkout
---------------------------------------

A fresh clone of 2b0513d, with no build folder, ran ``make signoff`` on four
threads: both levels from synthesis to GDS, the tile's views, ``signoff run``
on each level whole, then the scan shift, four-state, flat timing, clock
figure and power scripts. The two levels took 1 h 30 min (tile) and 1 h 20
min (top), most of it in detailed routing (70 and 58 minutes), the two
sign-off runs 28 and 50 minutes, and the whole target 4 h 58 min. The
tile's sign-off run returns success on an open verdict, so the target's own
list of failures names only the top.

The tile came out as r22 had: the same slack to the picosecond, since its
scan port buffers now take their bracket-free names in the stitcher rather
than in a later rename. The top was built on those views and differs from
r37 in its details.

::

    SIGNOFF OPEN tkl_tile (not signed off): 25 passed; open: mutants, slack
    SIGNOFF FAIL tkl_top (not signed off): 20 passed; failed: record; open: gatesim, equiv,
      rtl, routing, antenna, slack, clocks, electrical, levels
    SCAN SHIFT PASS
    FOUR STATE PASS
    FLAT FAIL
    CLOCK PASS
    POWER FAIL          (synthesized netlists: idle/full 7.9%, occupancy/full 76.1% against 45%)
    signoff: failed: signoff-top flat-timing power

==========================  ===================  ===================
Figure                      tile                 top
==========================  ===================  ===================
Flow, global route          -2.72 ns             -2.88 ns, 2 overflow
Flow, final                 -3.33 ns             -3.60 ns
Sign-off setup (func)       -4.143 ns            -4.726 ns
Sign-off hold               +0.031 ns            -0.478 ns
Detailed routing            0 violations, 70 min 0 violations, 58 min
Power (sign-off)            8.91 mW              54.0 mW
==========================  ===================  ===================

The top's ``record`` check fails because its figures differ from those that
r38 recorded for r37 (setup -4.726 against -5.954 ns, hold -0.478 against
-0.715 ns). Flat timing read -3.604 ns of setup and -0.884 ns of hold at the
slow corner, with hold misses from the tiles' tracklet outputs into the merge
(-0.551 ns from ``u_tile1``) and setup misses from ``smp_start`` into the
tiles' clock gates (-0.627 ns into ``u_tile3``).

Timing at global route was misread
----------------------------------

The project's ``make timing-tile REPORT_STAGE=5_1_grt`` read -0.031 ns for
r22 at global route (second_pass.rst), but it had taken placement estimates
because that stage has no SPEF. The flow's own report of the same stage, with
global-route parasitics, reads -2.72 ns (TNS -172.1 ns). The global router
had already taken the worst path's nets round the north-west corner, where
cells stood at 100-111% of their rows after the tree:

=========  =============  ==========  ===============  ================
Net        Driver         Pins apart  Global route     Detailed route
=========  =============  ==========  ===============  ================
_27556_    _66320_ xor2   158 um      guides to 628    486 um
_00046_    _66332_ a21oi  105 um      guides to 814    489 um
_27748_    _66521_ inv    113 um      guides to 562    389 um
=========  =============  ==========  ===============  ================

Its guides reach 150 um south of pins that lie within 40 um of the tile's
northern edge, beside the Metal4 corridor at x = 126-166 um, which the top
uses (107,000 um of the top's Metal4 in that corridor over the four tiles).
A third of the cell area in that corner was clock cells: 145 tree buffers, 49
delay buffers and 34 clock gates, nearly all sg13g2_buf_16, since the tree's
root buffer also roots the tree below every clock gate and makes the latency
balancer's delay buffers. The flow then skipped its repairs after global
routing, so nothing saw the longer nets before detailed routing. The report
script now stops on a routed stage without SPEF.

r40 and r41: repair at global route
-----------------------------------

Commit 2407a00 changed both levels:

- the tree's root and delay buffers are sg13g2_buf_8,
- after the tree, repair_design runs before timing repair and again after
  legalization, and chains of ``rebuffer`` cells are removed before a second
  repair by sizing alone (119 such cells at the top, none in the tile),
- the flow repairs slew, capacitance and timing after global routing with
  its parasitics, every global route leaving its last overflow to the
  detailed router,
- the top's detailed router takes Metal2 to Metal5 only.

r40 is the tile from r22's placement, r41 the top from r37's placement on
r22's views. The tile's tree with the committed scripts was run a second
time and wrote the same database (sha1 fd5800a2).

===========================  ===============  ===============  ===============  ===============
Figure                       r22 tile         r40 tile         r37 top          r41 top
===========================  ===============  ===============  ===============  ===============
Delay buffers in the tree    290              265              --               --
Hold buffers after the tree  199              127              2,131            2,133
Global route WNS, TNS        -2.72, -172.1    -0.13, -0.91     -3.36, -338.6    -1.19, -36.5
Global route time            4 min 52 s       10 min 36 s      9 min 30 s       42 min
===========================  ===============  ===============  ===============  ===============

The top's global route with repairs took 42 minutes, against 9.5 before.

Both routed without a violation. The tile's slack, with the flow's own
extraction, went from -3.33 ns (r22) to +0.14 ns, and its cell area fell by
3%. The top, still on r22's views, went from -4.83 ns to -2.07 ns, and no
net is routed above Metal5.

===========================  ===============  ===============  ===============  ===============
Figure                       r22 tile         r40 tile         r37 top          r41 top
===========================  ===============  ===============  ===============  ===============
Final WNS, TNS (flow)        -3.33, -41.55    +0.14, 0.00      -4.83, -470.9    -2.07, -93.02
Detailed routing             0, 46 min, 8 th  0, 61 min, 4 th  0, 17 min        0, 65 min, 4 th
Cell area                    497,250 um2      481,613 um2      --               --
Nets above Metal5            --               --               9                0
===========================  ===============  ===============  ===============  ===============

r40 started from r22's placement, whose stitcher had named its scan port
buffers with brackets, so the same rename as for r22 (``make names-tile``)
was applied before the final stage. The flow's ``do-finish`` writes no GDS:
the first sign-off runs of r40 and r41 read the GDS of r22 and r37, failed
LVS on it and were stopped, and ``do-gds`` then wrote both. On the stale
data the tile's setup already read -0.061 ns (2 endpoints) at sign-off.

Sign-off runs of r40 and r41 were started again with ``--record``. The top's
next run must take the views of r40.

r42 and r43: sign-off of r40 and r41
------------------------------------

::

    OPEN  slack   fail setup/func/slow_1p08V_125C: -0.060703 ns (at least 0),
          u_fit_block.g_unit[0].u_result.step[3]$_DFF_PN0_/Q to
          u_fit_block.u_tracklet_out.charge_picked[12]$_DFF_PN0_/D; 2 of 5654 endpoints miss
    FAIL  clocks  fail port_skew/func/slow_1p08V_125C/clk: 0.52773 ns (at most 0.3),
          g_lane[6].u_lane.pedestal[1]$_DFF_PN0_/CLK at 3.593, mean 3.065; 56 of 481 port registers over

The tile's setup went from -4.143 ns (151 endpoints) to -0.061 ns (2
endpoints), and every other check that passed in r34 passes again but port
skew, which rose from 0.29 to 0.53 ns with the lighter tree. The top, on
r22's views, reads -2.783 ns of setup (414 endpoints) and -0.460 ns of hold
(4 endpoints, from ``u_tile3/scan_out[1]``), against -5.954 and -0.715 ns in
r38; slew misses fell from 881 to 282 pins and capacitance misses from 372 to
230, and its routing check passes. Its IR drop check passed; its LVS and
DRC had not ended after 1 h 37 min on four threads beside other runs, so r43
has no verdict and wrote no record.

r44: timing ECO on r40
----------------------

``flow/eco.tcl`` on r40 with sign-off's parasitics from r42 and a setup
margin of 0.1 ns:

::

    eco: before: worst setup -0.148 ns, worst hold 0.053 ns, setup TNS -0.343 ns
    eco: after repair, estimated on changed nets: worst setup 0.045 ns, worst hold 0.080 ns, setup TNS 0.000 ns
    eco: 61 cells added, 13 resized or moved, 156 nets to route again

Detailed routing of the touched nets ended with no violation in about 13
minutes (267, 82, 88, then 0), and the flow's extraction reads +0.28 ns.

Sign-off's run r45 of r44 (``--record``, commit fc52983 with the tile bench
at its own ports) passes every check of the tile but port skew:

::

    FAIL  clocks   fail port_skew/func/slow_1p08V_125C/clk: 0.52077 ns (at most 0.3),
                   g_lane[6].u_lane.pedestal[1]$_DFF_PN0_/CLK at 3.586, mean 3.065; 56 of 481 port registers over
    PASS  mutants  2 of 2 items passed
    PASS  drc      3 of 3 items passed
    SIGNOFF FAIL tkl_tile (not signed off): 25 passed; failed: slack, clocks

Setup reads +0.085 ns and hold +0.071 ns at sign-off; the slack check fails
only because its pending row had nothing left under it, and the row is
removed. Power is 6.00 mW at the workload (8.91 mW in r34), cell area
482,719 um2.
