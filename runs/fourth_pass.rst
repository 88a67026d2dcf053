Fourth pass: the tile's clock tree and the top by tile slice
============================================================

This record follows the third pass (third_pass.rst). It covers the tile's
clock revision (r46, its sign-off r47, its ECO r50 and sign-off r51) and the
top rearranged by tile slice at the outline fixed at RTL freeze (r48, r49).

r46: the tile with two gate levels and an ungated branch
---------------------------------------------------------

The tile of r44 had a clock insertion delay of 2.64 to 3.52 ns at the slow
corner and 0.52 ns of port skew. Tracing every register's clock path in its
routed database showed why. The tree builder balanced every gated branch to
the deepest one, 432 lane registers behind three gates (root gate, lane gate
and an inferred gate), by chains of up to 26 delay buffers, and its estimate
of each gate's sub-tree left the port registers 0.4 to 0.6 ns apart.

::

    528 3.07-3.17 buf_8x3 slgcp_1 buf_8x11 slgcp_1 buf_8x5
    230 3.40-3.65 buf_8x26 slgcp_1 buf_8x2
    147 2.91-3.03 buf_8x3 slgcp_1 buf_8x8 slgcp_1 buf_8x2 slgcp_1 buf_8x2

(registers, arrival range in ns, clock path from the pin; r44, sign-off
parasitics at the slow corner)

Three changes went into r46 (commit 6cdec97, RTL of 5d77fbe with every RTL
gate held open through reset):

* Synthesis keeps the enable of a register behind two RTL gates as a
  multiplexer, so no register sits behind three gates (444 registers, 95
  gates against 143, 1% more cell area).
* The tree is built without the builder's latency balancing
  (``-no_insertion_delay``) and with buffers every 300 um instead of 100. The
  registers that run while the root gate is shut hang on one buffer of their
  own beside the clock pin.
* After the tree, every port register that arrives early gets a line of
  delay buffers on its own leaf, up to the latest port register less 0.08 ns
  (flow/clock_branch_tile.tcl).

Experiments on r46's placement, with placement parasitics, judged the
choices before the run:

=====================================  ===============  ===============
Tree                                   every register   port registers
=====================================  ===============  ===============
builder's balancing, buffers at 100 um 2.46 to 2.89 ns  0.31 ns apart
builder's balancing, buffers at 300 um 1.98 to 2.53 ns  0.42 ns apart
no balancing, buffers at 300 um        0.62 to 2.25 ns  1.32 ns apart
no balancing, own branch and leaves    1.07 to 1.97 ns  0.19 ns apart
=====================================  ===============  ===============

Hold misses after the tree fell from 6,152 (r40) to 1,547, and the tree step
inserted 353 hold buffers. At global route the flow's repair started at -1.98
ns on the result dividers and ended at -0.33 ns (report -0.45 ns, TNS -6.37
ns). The router found no overflow and detailed routing ended with no
violation. With the flow's extraction the routed tile met setup and hold
(6_finish.rpt: worst slack 0.00 ns, no hold miss).

r47: sign-off of r46
--------------------

``signoff run --record`` on r46 (commit 315c4d0) passed 26 checks and failed
two::

    FAIL  slack   -0.1953 ns (at least 0), u_fit_block.g_unit[0].u_result.step[1]$_DFF_PN0_/Q
                  to u_fit_block.u_tracklet_out.charge_picked[12]$_DFF_PN0_/D; 11 of 5606 endpoints miss
    OPEN  clocks  port_skew 0.7168 ns (at most 0.3), reset_stage$_DFF_PN0_/CLK at 1.178, mean 1.895;
                  1 of 482 port registers over
                  slew 159.38 ps (at most 150), g_lane[6].u_lane.hit$_DFF_PN0_/CLK; 7 of 2756 pins over

Every port register but one lies within the window. The one is the tile's
reset retiming stage, whose reset comes from ``rst_n`` and which the flow's
own alignment had left out. The seven slew misses sit behind the
sg13g2_buf_2 that ends a leaf's delay line. Both are now mended in the flow
and in the timing ECO (commit a4bd726): the stage counts as a port register
of ``rst_n``, and the buffer next to the registers is an sg13g2_buf_4.

==========================  ===================  ===================
Figure (sign-off)           r45 (ECO of r40)     r47 (r46)
==========================  ===================  ===================
Setup, slow corner          +0.085 ns            -0.195 ns (11 endpoints)
Hold, fast corner           +0.071 ns            +0.040 ns
Mean port-register arrival  3.07 ns              1.895 ns
Port skew, slow corner      0.521 ns             0.717 ns (481 of 482 within 0.3)
Clock power (typical)       --                   1.99 mW
Power, workload (typical)   6.00 mW (r42)        4.37 mW
Cell area                   481,613 um2 (r40)    478,884 um2
Gate-level runs             pass                 24 of 24
Mutants, design bench       25 of 30             26 of 30, control 16 of 20
==========================  ===================  ===================

r50 and r51: the tile's timing ECO and its sign-off
---------------------------------------------------

The ECO (flow/eco.tcl, 0.1 ns of setup margin, sign-off's parasitics of
r47) first ran the clock touch-up of commit a4bd726 and then the timing
repair. Its own report::

    eco: before: worst setup -0.359 ns, worst hold 0.048 ns, setup TNS -3.167 ns
    clock_branch: 89 leaf delay buffers made sg13g2_buf_4
    clock_branch: reset_stage$_DFF_PN0_ at 1.237 ns against a mean of 2.052 ns, 8 buffers
    eco: after repair, estimated on changed nets: worst setup 0.103 ns, worst hold 0.080 ns
    eco: 34 cells added, 123 resized or moved, 309 nets to route again

Detailed routing of the 309 nets ended with no violation in 13 minutes. The
first attempt's final stage was started through ``make finish`` on a
worktree whose RTL files had just been merged, so make began the tile again
from synthesis; it was stopped in global placement, the synthesized netlist
was written again with the synthesis script of r46 (95 clock gates, as
before), and the ECO was run again to the same figures. Sign-off run r51
(commit a4bd726) passed 26 checks::

    FAIL  slack   -0.12124 ns (at least 0), u_fit_block.g_unit[0].u_result.d[1]$_DFF_PN0_/Q
                  to u_fit_block.g_unit[0].u_result.u_slope_divider.remainder[22]$_DFF_PN0_/D;
                  1 of 5606 endpoints miss
    FAIL  clocks  pending/*: nothing fails under the pending row tkl_tile:clocks: remove the row

==========================  ===================  ===================
Figure (sign-off)           r47 (r46)            r51 (r50)
==========================  ===================  ===================
Setup, slow corner          -0.195 ns, 11 endpts -0.121 ns, 1 endpoint
Hold, fast corner           +0.040 ns            +0.016 ns
Port skew, slow corner      0.717 ns             0.284 ns
Port skew, typical, fast    0.457, 0.306 ns      0.164, 0.097 ns
Clock slew                  159 ps               91 ps
Mean port-register arrival  1.895 ns             1.896 ns
Power, workload (typical)   4.37 mW              4.42 mW
==========================  ===================  ===================

With the flow's extraction the tile's registers arrive 1.12 to 2.14 ns
after the clock pin at the slow corner (``scripts/clock_figures.tcl`` on r50;
2.64 to 3.52 ns on r44).

Port skew and clock slew now pass at every corner. A second ECO round with
0.3 ns of margin stopped in the repair on a net whose global route the first
round had left incomplete (RSZ-0074, ``_14537_``), also after a fresh global
route of the routed tile, so the 0.121 ns stays open.

r48 and r49: the top by tile slice at the fixed outline
-------------------------------------------------------

The top's RTL was rearranged by tile slice (commits f3ab956 to 496295c):
each tile's raw writer, SRAM control and read register in a slice beside its
SRAM, two readout chains on credits meeting at mid-height, the tracklets
sorted in two halves and streamed one word a cycle into a two-input merge,
and the configuration broadcast and its OR-combined read chain in the west
strip. The bench figures stayed at 36 cycles of latency with spread 0. The
outline went back to the one fixed at RTL freeze (commit 7f0a02c).

=========================================  ======================  ======================
Figure                                     r41 (1212 um wide)      r48, r49 (1046.40 um)
=========================================  ======================  ======================
Busiest east-west cut, synthesized netlist 688 nets (r41's RTL)    172 nets (limit 186)
Utilization at placement                   24.4%                   53.0% (target 52%)
Global-route overflow, placed              --                      305 after 30 rounds
Global-route overflow after the tree       163                     699 after 30 rounds
Setup at global route (flow)               -1.19 ns, TNS -36.5     -0.40 ns, TNS -1.86
Hold buffers of the tree step              --                      1,348
=========================================  ======================  ======================

At r41's width the same placement method had left 3,500 to 8,800 overflow
(r28, r29, r31). 217 of r48's 261 overflowing gcells are horizontal, in the
tiles' eastern 20 um, where the column's nets turn off Metal5 onto the pins.
The first run of r49 stopped after 85 minutes in global routing, which
restarted its 30 rounds each time it relaxed the wider clock-net rule on a
few more clock nets. The tree was then rebuilt without that rule and with
buffers every 300 um (commit 60ba788), and global routing took 35 minutes.

After the first tree the top's registers arrived 2.83 to 5.12 ns after the
clock pin (placement estimate). Tracing the latest showed six buffers to the
south-west, an RTL root gate of the top (sg13g2_slgcp_1) driving its
sub-tree's root over a long wire with 0.9 ns of delay, and a second gate.
Moving each gate to the centre of its loads, or beside its sub-tree's root,
did not change the latest arrival in experiments on r48's placement, so the
spine with slice taps that the plan asks for is still to be built.

The rebuilt tree's top routed in detail with no violation in 45 minutes,
from 21,904 violations in the first pass through 7,219, 6,722 and 5 to none.
The flow's antenna repair after routing then found 137 violations, inserted
diodes and routed again, and a second round found 6 (9 diodes).
After the second round the flow's check found no antenna violation, and the
final stage read, with the flow's extraction::

    finish report_wns   wns max -1.10
    finish report_tns   tns max -8.00
    hold violation count 20

The worst path starts at ``u_sort_south.high[8]``, whose clock passes five
delay buffers, the sort's root gate and an inferred gate (3.92 ns at the
slow corner) and whose output takes 1.47 ns to switch its load, and ends at
``south_word[3]``: the top's tree, not yet the planned spine, is the next
thing to revise. The layout picture is ``runs/tkl_top_route.png``.

=========================================  ======================  ======================
Figure (flow's extraction)                 r41 (1212 um wide)      r49 (1046.40 um)
=========================================  ======================  ======================
Setup, routed                              -2.07 ns, TNS -93.0     -1.10 ns, TNS -8.00
Detailed routing                           0 violations            0 violations, 45 min
Antenna violations after the flow          not repaired (462)      0 (two rounds)
=========================================  ======================  ======================

r52: sign-off of the top at the fixed outline
---------------------------------------------

``signoff run`` on r49 (commit 88c603f, the tile's views and GDS from r50),
with every check but the bench, coverage, mutants, DRC and LVS, which were
run apart::

    FAIL  structure  21 unread inputs not listed under [[allow]] what = "unread_input":
                     apb_paddr[0], apb_paddr[1], apb_pwdata[13], ...
    FAIL  antenna    pending/*: nothing fails under the pending row tkl_top:antenna: remove the row
    OPEN  slack      setup -1.6989 ns, u_sort_south.high[8] to south_word[3]; 105 of 7582 endpoints miss
                     hold -0.075774 ns, u_raw_slots.tag_event[3] to chain_data[109]/SCD; 1 of 7550
                     output_hold -0.14225 ns, beat_data[124] to scan_out[6]
    OPEN  clocks     port_skew 1.2088 ns (at most 0.5), u_west.window_open at 3.055, mean 4.264
    OPEN  electrical slew 86 pins over at the slow corner, capacitance 99 pins over
    PASS  gatesim    24 of 24 items passed
    PASS  equiv, rtl, grid, routing, ir, macros, crossings, power

The gate-level runs pass on the synthesized and the final netlist from
random starts, so the ``tool:`` row on them is closed, and no antenna
violation is left. The 21 unread inputs are the APB byte-address bits and
write data above bit 12, which no register holds; they are now listed with
that reason (commit 778fcb7), and the structure check passes with the list.
Sign-off's power figure for the workload is 15.2 mW at the typical corner,
of which the top's clock tree 7.0 mW (estimate). The goals check reported
the bench figures as missing because the bench did not run in this run.

``make flat-timing`` on the top r49 and the tile r50 (the flow's SPEF)::

    func slow   setup WNS -1.097 ns TNS -8.122 ns   hold WNS -0.243 ns
    func fast   setup WNS  2.276 ns                 hold WNS -0.133 ns
    shift slow  setup WNS -0.437 ns TNS -46.46 ns   hold WNS -0.243 ns

Every path across a tile's edge meets in mode func at the slow corner (the
least 0.246 ns of hold into ``u_tile3``'s samples), against -0.551 ns of hold
into the merge in r39. The tiles' registers arrive 3.3 to 4.7 ns after the
macro's clock pin and the top's own 3.0 to 4.9 ns.

DRC and LVS of r52 ran apart (``signoff run --only drc,lvs``). LVS passed 12
of 13 items; the last is an error because the tile inside has not yet been
signed off on its own::

    ERROR lvs  12 of 13 items passed, 710 s
               error inside/tkl_tile: nothing shows that this macro is clean: give its SPICE as
               netlist, or give its gds and sign that off first

DRC had not ended after 1 h 48 min, when this was written, and has no verdict.

