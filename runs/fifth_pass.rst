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
