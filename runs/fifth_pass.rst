Fifth pass: the last tile path and the top's ECO
================================================

This record follows the fourth pass (fourth_pass.rst). It covers the tile's
second ECO round (r53) and its sign-off runs (r54, r55), the power report
(r56), the hand-off views (r57) and the top's ECO round on r49 (r58) with its
sign-off run (r59).

r53: the tile's second ECO round
--------------------------------

Sign-off run r51 of the tile r50 failed setup at one endpoint, a remainder bit
of the first fit unit's slope divider. Its path ended in a single
``sg13g2_nand3_1`` that drove a 77 fF wire to the divider:

::

    1   77.0136    1.0641    0.8824    8.6993 v _53859_/Y (sg13g2_nand3_1)
    1    5.1248    0.2056    0.2734    8.9728 ^ _53860_/Y (sg13g2_o21ai_1)
                                       -0.1212   slack (VIOLATED)

The kit has no stronger ``nand3``. A second round of the flow's repair had
stopped on this very net (``RSZ-0074 Failed to build tree from global routes
for pin '_53090_/Y'``), since the first round's incremental route had left
its global route incomplete. The second round therefore makes no use of the
repair. It buffers only the drivers on paths within 0.1 ns of failing whose
output slew passes 0.6 ns, with an ``sg13g2_buf_4`` beside the driver
(``make eco-tile``, second half). Three wires qualified:

::

    eco: _53859_/Y (sg13g2_nand3_1) at 1.064 ns of slew, buffer tkl_eco_wire10186
    eco: fanout10164/X (sg13g2_buf_1) at 1.053 ns of slew, buffer tkl_eco_wire10187
    eco: _59964_/Y (sg13g2_inv_1) at 0.627 ns of slew, buffer tkl_eco_wire10188

The first try of this round gave each buffer and its new net the same name,
and sign-off's netlist check stopped on it (Yosys: ``Cannot add cell
`\tkl_eco_wire10186' because a signal with the same name was already
created``). The nets now carry ``_net``, and the round was made again from
r50.

The ECO's own estimate first read -0.254 ns after the edit. The timer kept
the extracted 77 fF wire on the driver, whose only load was now the buffer,
and gave the new net no wire. With ``est::set_parasitics_src placement``
the changed nets are estimated from placement, and the same edit then read
-0.074 ns on other endpoints, which sign-off later timed at +0.064 ns or
better (r55). Why the ECO's session, with the flow's constraints and
sign-off's parasitics, reads those paths worse was not looked into. The six
nets routed clean.

r54 and r55: sign-off of r53
----------------------------

r54, sign-off's run of r53 with the pending row of the tile's setup still
listed, passed every check it reached, slack among them, and failed only the
row itself: ``nothing fails under the pending row tkl_tile:slack: remove the
row``. It was stopped in DRC once that was seen. r55 is the whole run after
the row was removed, with ``--record`` (commit d394d0a, 23 minutes on four
threads beside other runs):

::

    PASS  slack        42 of 42 items passed, 500 s
    PASS  gatesim      24 of 24 items passed, 1388 s
    figures: synth_cells=37503 ... power_mw=4.4224 period_ns=7.5 setup_slack_ns=0.06381 hold_slack_ns=0.016613
    SIGNOFF PASS tkl_tile: 28 passed; not applicable: frozen, macros, rebuilt, levels, faults, record

=====================================  ===========  ===========
Figure, slow corner unless named       r51          r55
=====================================  ===========  ===========
Setup slack                            -0.121 ns    +0.064 ns
Hold slack (fast corner)               +0.016 ns    +0.017 ns
Failing endpoints                      1            0
Power, design's workload               4.42 mW      4.42 mW
Verdict                                FAIL         PASS
=====================================  ===========  ===========

The tile's views were written again from r53 with ``make abstract-tile``,
now without driving cells on the data inputs. The abstract is unchanged, and
the slow view's input arcs moved by up to 0.027 ns.

r56: power on the final netlists
--------------------------------

``make power`` now estimates the three loads on the final netlists with the
flow's SPEF, by block (``doc/power.rst``, record power_report.rst). On the
tile r50 and the top r49 it gave 30.616 mW at full load, 80.8% of it at 25%
occupancy and 19.0% with no event, against 45% and 15% (typical corner,
estimates). The clock spines above the gates took 5.239 mW at every load,
90% of the no-event power. 99.8% of the flip-flops sit behind clock gates,
and no multiplier or divider operand moved while its unit was idle.

r57: hand-off views
-------------------

``make views`` wrote the views of the tile r50 and the top r49, one OpenROAD
session a corner, and ``make views-readback`` read the macro's abstract and
timing view back against sign-off run r52 (record views.rst). The fast views
carry fast delays (``tile_done`` 2.223, 1.414 and 0.965 ns at the slow,
typical and fast corners). Since that run the views take each corner's SPEF
from the level's sign-off extraction, which scales the wires by corner.

r58: the top's ECO round on r49
-------------------------------

Sign-off run r52 of the top r49 failed setup (-1.699 ns), hold, port skew
(1.209 ns against 0.5), clock slew at five pins, and slew and capacitance at
86 and 99 pins. Its worst setup path was not a clock problem: a register
drove 306 fF with 1.93 ns of slew and an ``a22oi_1`` drove 219 fF with 2.80
ns, on wires that the flow's repair had left.

::

     6  305.8560    1.9257    1.5973    5.6495 ^ u_sort_south.high[8]$_DFF_PN0_/Q (sg13g2_sdfrbpq_1)
     1  219.3954    2.8042    2.1832   12.4155 ^ _15284_/Y (sg13g2_a22oi_1)
                                       -1.6989   slack (VIOLATED)

The tree gives the port registers late arrivals from 3.21 to 5.16 ns at the
slow corner, while sign-off counts port skew from the mean of every
register's arrival (4.48 ns late, 4.26 ns midway between early and late).
The builder had balanced the top's groups to the tiles' pin latency with
402 ``sg13g2_buf_8`` delay buffers, strung above the root gates, and the
west control's gate and the feeders' gates ended up 1.5 ns early and 0.6 ns
late.

The round (``make eco-top``) makes these edits on the routed top, in order,
and then runs the flow's repair for what is left:

* The delay buffers that drive a single buffer less than 30 um away become
  ``sg13g2_buf_2`` (207 of 402), for their power.
* Groups whose port registers are all late move their root gate up the
  tree (the feeders 0.43 to 0.58 ns, the readout 0.30 ns, the tracklet queue
  0.44 ns), and the west control's gate gets eleven buffers ahead of it.
* Clock wires whose far pins pass 0.22 ns of slew get a buffer halfway.
* SRAM test-pin ties whose pin slew passes 0.3 ns move beside their pins.
* Drivers of 0.8 ns of slew or more on paths within 0.2 ns of failing get a
  buffer beside them, and every wire over its slew or capacitance limit is
  split.

Trials stopped before legalization judged each step with the changed nets
estimated from placement:

===================================================  =========  =========  ===============
Trial on r49                                         Setup      Hold       Port registers
===================================================  =========  =========  ===============
before                                               -1.699 ns  -0.401 ns  3.21 to 5.10 ns
port clocks below the latest, extracted wires kept   -1.039 ns  +0.080 ns  4.71 to 5.10 ns
the same, changed nets estimated from placement      +0.053 ns  +0.080 ns  4.71 to 5.10 ns
port clocks at the mean, every edit                  -0.051 ns  +0.080 ns  4.19 to 4.73 ns
===================================================  =========  =========  ===============

(late arrivals; the mean of every register was 4.39 ns in the last trial)

Three tries of the round stopped before it wrote anything. The first read
the files while they were edited (``STA-0341 incomplete command``). The
second, aimed below the latest port register rather than at the mean, and
the third, with the router's default layer capacities, spent over 15 and 25
minutes in the incremental global route and were stopped. r58 then routed,
with all 1,000 SRAM ties moved into the pin rows: detailed routing started
from 29,057 violations and ended with one after 45 minutes. Its antenna
repair found 13 nets, and the detailed routing after it stopped with
``DRT-0352 Input route guides are congested``, since the repair's own
global route had marked the guides. Nothing was written.

r59 and r60: the routed round and its sign-off
----------------------------------------------

r59 is the same round with the two fixes: the antenna repair takes
``-allow_congestion``, and only the 15 ties whose pin slew passed 0.3 ns
moved. Its detailed routing of 1,255 nets went from 14,206 violations to
none, the antenna repair then found 15 nets and mended them, and the
round took 29 minutes. The flow's extraction read -0.30 ns of setup (TNS
-0.80 ns) and 134 hold misses.

r60 is sign-off's run of r59 for slack, clocks, electrical and levels. The
tile's PASS run r55 made levels pass:

=====================================  ===============  ===============
Figure                                 r52 (r49)        r60 (r59)
=====================================  ===============  ===============
Setup, slow corner                     -1.699 ns, 105   -0.794 ns, 18
Hold, worst corner                     -0.076 ns, 1     -0.440 ns, 29 (slow); -0.262 ns, 132 (fast)
Port skew, slow corner                 1.209 ns         1.009 ns
Clock slew, typical corner             198 ps, 5 pins   158 ps, 8 pins
Slew and capacitance, slow corner      86 and 99 pins   16 and 13 pins
Levels                                 open             pass
=====================================  ===============  ===============

Three causes remained, each seen in the reports:

* The round had made the delay buffer above both feeders' root gates an
  ``sg13g2_buf_2`` (it drove one buffer 24 um away), and then moved both
  gates onto its output. It drove them over a long wire, 0.66 ns, so the
  samples of feeders 0 and 1 stayed at 4.95 to 5.03 ns against a mean of
  4.38 ns: 240 of the 242 port registers over.
* The edits made through the database (a gate moved up the tree, a tie
  moved) left the nets' extracted wires in the timer, and new nets were
  timed from placement. The round's repair therefore missed the hold paths
  from the feeders' ``beat_data``, now earlier, to the slices'
  ``raw_write_data``, and repair_timing's buffer removal undid some wire
  splits (``u_sort_north.key[30]`` again at 366 fF).
* The last register of each scan chain drives a scan output, and sign-off
  counts it as a port register (``u_slice1.read_word[43]`` at 5.39 ns).
  The round had left the scan ports out.

``make flat-timing`` on r59 and the tile r53, with the flow's SPEF, read
setup -0.299 ns and hold -0.372 ns in mode ``func`` at the slow corner and
hold -0.247 ns at the fast corner. The only path across a tile's edge that
failed was the configuration read from ``u_tile1/cfg_rdata[9]`` into
``link_data[22]`` (-0.296 ns slow, -0.143 ns fast) and ``u_tile0``'s
threshold by 0.008 ns at the fast corner.

r62 and r63: a second round
---------------------------

The second round (``make eco-top``, round 2, commit 46010b1) ran the same
edits on r59 with sign-off's extraction of r59 (from r60), and with three
changes from what r60 showed: a shrunk delay buffer that drives more than a
single short buffer gets its ``sg13g2_buf_8`` back, the last register of
each scan chain counts as a port register, and the timing repair keeps the
edits' buffers (``-skip_buffer_removal``). A first try also estimated each
net edited through the database with ``est::estimate_parasitic_net``, which
crashed (signal 11 in ``computeAverageCutResistance``); that call is gone.

::

    port clocks: group u_slice1.u_read_gate.u_cell at 5.447 to 5.447 ns, 0.772 ns earlier
    port clocks: group u_feeder3.u_beat_gate.u_cell at 3.778 to 3.778 ns, 6 buffers ahead of its gate
    port clocks: 4 groups moved, 0 leaves delayed; mean of every register 4.507 ns, 0 port registers more than 0.45 ns from it
    eco: 247 cells added, 13 resized or moved, 515 nets to route again

It took 26 minutes, and the 515 nets routed from 6,664 violations to none.
r63 is sign-off's run of r62 for slack, clocks, electrical and levels:

=====================================  ===============  ===============
Figure                                 r60 (r59)        r63 (r62)
=====================================  ===============  ===============
Setup, slow corner                     -0.794 ns, 18    -0.748 ns, 34
Setup TNS                              -4.66 ns         -8.08 ns
Hold, worst corner                     -0.440 ns, 29    +0.008 ns
Port skew, slow, typical, fast         1.009 ns         0.417, 0.222, 0.161 ns
Clock slew, typical corner             158 ps, 8 pins   155 ps, 1 pin
Slew and capacitance, slow corner      16 and 13 pins   19 and 6 pins
=====================================  ===============  ===============

Hold and port skew now pass. The worst setup path runs from ``raw_slot[1]``
to the third slice's write address, across the top over two wires of 314
and 376 fF, and through a 0.67 ns hold buffer (``hold12309``,
``sg13g2_dlygate4sd3_1``) that the first round's repair placed on it. A
third round was not run in this pass.

r61 and r64: whole sign-off runs of the top
-------------------------------------------

r61 (of r59, commit dcf8f40, 28 minutes on six threads) and r64 (of r62,
commit d4eddd9, 33 minutes on eight) ran every check with ``--record``.
Both ended ``SIGNOFF OPEN``: slack, clocks and electrical are open and
listed in pending, and the other 27 checks pass, DRC among them for the
first time at the top (1,693 s in r61), with LVS, the gate-level runs,
power (32.2 and 32.4 mW on the design's workload), IR drop and levels on the
tile's PASS run r55.

::

    SIGNOFF OPEN tkl_top (not signed off): 27 passed; open: slack, clocks, electrical; not applicable: frozen, rebuilt, faults, record

r65: power of r53 and r62
-------------------------

``make power`` on the final netlists of the tile r53 and the top r62 gave
30.113 mW at full load, 80.4% of it at 25% occupancy and 18.0% with no
event (typical corner, estimates; ``doc/power.rst`` has the split by
block). The top's clock spine above its gates fell from 3.711 mW (r56) to
3.309 mW with the shrunk delay buffers, which moved the no-event ratio from
19.0% to 18.0%. The clock spines of both levels still take 89% of the
no-event power.

r67 and r68: a third round, set aside
-------------------------------------

A third round (r67, commit d4eddd9 scripts, on r62 with the extraction of
r63) estimated -0.095 ns after its edits and routed 202 nets clean in 37
minutes with its antenna rounds. Sign-off's run of slack, clocks,
electrical and levels (r68) read worse than r63:

::

    fail setup/func/slow_1p08V_125C: -1.5159 ns (at least 0), raw_slot[1]$_DFF_PN1_/Q to u_slice3.u_writer.write_address[7]$_DFF_PN0_/D; 24 of 7582 endpoints miss
    fail hold/func/fast_1p32V_m40C: -0.04635 ns (at least 0), u_feeder1.g_carry.carry[28]$_DFF_PN0_/Q to samples[196]$_DFF_PN0_/SCD; 3 of 7550 endpoints miss

On the same worst path the round's repair had put more load on
``rebuffer11416`` (495 fF against 187 fF), and the inverter after it took
0.87 ns instead of 0.35 ns. The round is set aside, r62 stays the top's
best layout, and ``make eco-top`` runs two rounds. Each round repairs on
estimates for the nets it changes, and on this path they were wrong by more
than the round gained. A round that is routed and extracted again before
its repair is judged, or a new clock tree for the top, is what remains to
try.

Flat timing and clock figures of r62
------------------------------------

``make flat-timing`` on the top r62 and four tiles r53 (flow's SPEF, commit
d4eddd9) read setup -0.298 ns and hold +0.169 ns in mode ``func`` at the
slow corner, hold -0.034 ns at the fast corner (r59: -0.372 and -0.247 ns),
and setup -0.479 ns in mode ``shift`` at the slow corner, whose cause was
not looked into. Across a tile's edge only ``cfg_wdata[9]`` into
``u_tile0``'s threshold missed hold, by 0.003 ns at the fast corner. ``make
clock-figures`` gave the top's registers 2.38 to 5.42 ns at the slow corner
and the tile's 1.12 to 2.14 ns.
