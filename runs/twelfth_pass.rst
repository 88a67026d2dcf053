Twelfth pass: the port groups walked past their clock splits, then held (r120 to r124)
======================================================================================

The eleventh pass ended with the top's sign-off failing on port skew alone
(r115t, 0.655 ns against 0.5 ns at u_slice2.read_word[26]), and with one
round of branch eco-port-split (r119, on a copy of r115t's final level)
that passed port skew but missed hold by 0.260 ns. This pass found why
r119 missed hold, added the rounds that repair it, and ran them on copies
of r119's level (r120, r121); the whole sign-off of the result (r122)
passes.

Why r119 missed hold
--------------------

Round 7 of r119 walked u_slice2's read gate past the clock split ahead of
it and moved it 0.608 ns earlier (FLW-0994). The round's estimate after
its repairs read hold +0.037 ns; sign-off of the routed level read
-0.260 ns at the slow corner, 3 to 7 endpoints in both modes, the worst
from that group's read address into a raw write data register's scan
input:

::

    u_slice2.read_address[1]$_DFF_PN0_/CLK   3.3728  (launch, behind the moved gate)
    hold12360/X (sg13g2_dlygate4sd3_1)        4.2523
    raw_write_data[199]$_DFF_PN0_/SCD         4.2526  data arrival
    raw_write_data[199]$_DFF_PN0_/CLK         4.8872  (capture, behind u_slice3's write gate)
    clock uncertainty 0.0500, reconvergence pessimism -0.1717, library hold time -0.2526
    slack (VIOLATED)                          -0.2604

The flow's own timer, with the flow's constraints and sign-off's
extraction of r119's level read into an OpenROAD session, reads the same
path at -0.2604 ns (slow) and -0.2442 ns (fast), so the two timers agree
on the routed level: the miss comes from the round's estimate of the moved
clock wires, made before they were routed. The eleventh pass took the
+0.037 ns that the flow's timer read on the round-7 levels of r117 and r118
for its reading of r119's level; r119's round 7 came out otherwise from
the same start (its legalizer's largest moves differ by a few um, and its
routed level reads +0.015 ns of setup), so a round does not repeat exactly
on a copy.

The change (branch eco-settle-loop, merged as 2213ab5)
------------------------------------------------------

- The walk past clock splits (f2d8259) runs only in the rounds that the
  Makefile names, rounds 7 and 8 (``TKL_ECO_SPLIT_WALK``); rounds 1 to 6
  make r115t's edits.
- A round that walks a group past a split leaves the file
  ``eco_split_walked`` in the results; every later round of the loop then
  leaves the port clocks as they are (FLW-1029): it splits clock wires
  over the slew limit and repairs hold on the routed clocks, to the full
  margin unless the level is within the light round's bounds.
- ``make eco-top`` runs up to nine rounds.

r120 and r121: two rounds with the port clocks held, on r119's level
--------------------------------------------------------------------

Both ran on a copy of r119's routed level at 6 threads (``flow/eco.tcl``
with the port clocks held, then the final stages and sign-off's record
checks):

=====  ====================  ===========  ==========  ===========  =============  =====================
Run    Round                 Setup (ns)   Hold (ns)   Port skew    Cells added,   Sign-off's record
                             after        after       (ns)         largest move   checks
=====  ====================  ===========  ==========  ===========  =============  =====================
r119   7, walk past splits   +0.015       -0.260      0.459        126, 221 um    slack, electrical fail
r120   8, full hold margin   +0.190       +0.054      0.460        67, 268 um     electrical fails
r121   9, light              +0.025       +0.029      0.460        4, 177 um      all pass
=====  ====================  ===========  ==========  ===========  =============  =====================

(sign-off's figures at the worst mode and corner; port skew at the slow
corner in mode func, against 0.5 ns.) r120 met setup, hold and port skew;
one of its new hold buffers, hold12495, was legalized far from its load and
drove 332.7 fF (against 300) with 2.686 ns of slew at its own input and at
u_readout.buffer[232]'s data input (against 2.507 ns). r121, a light
round, split that wire and added 4 cells in all; 8 nets were routed again.

r122: the whole sign-off of r121's level
----------------------------------------

``signoff run signoff/tkl_top.toml`` on r121's level, with the tile's
sign-off of r115 beside it:

::

    PASS  electrical   19 of 19 items passed, 141 s
    PASS  slack        39 of 39 items passed, 143 s
    PASS  clocks       16 of 16 items passed, 290 s
    PASS  lvs          12 of 12 items passed, 748 s
    PASS  drc          3 of 3 items passed, 1667 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS tkl_top: 31 passed; not applicable: frozen, rebuilt, faults

The worst paths it reports:

::

    setup/func/slow_1p08V_125C   +0.024585 ns  u_merge.south_taken[0]$_DFF_PN0_/Q to merge_word[10]$_DFF_PN0_/D
    hold/func/fast_1p32V_m40C    +0.028762 ns  chain_data[67]$_DFF_PN0_/Q to raw_write_data[78]$_DFF_PN0_/SCD
    port_skew/func/slow/clk      0.46036 ns    u_slice3.rows_left[4]$_DFF_PN0_/CLK at 4.574, mean 4.114

This is the first ``SIGNOFF PASS`` of the top. It comes from a sequence of
runs on copies (r115's build, then r119, r120 and r121 by hand), not from
one ``make signoff`` of a clean checkout, which the closure asks for; the
record figures in ``runs/signoff.csv`` are r121's (renewed by its
``--record`` run). The routed top of r121 is in ``runs/tkl_top_r121.png``.

r124: the Makefile's rounds 7 to 9 on r115t's level
---------------------------------------------------

r124 ran rounds 7, 8, 9 and the measuring round as ``make eco-top`` of
e945498 runs them (``TKL_ECO_SPLIT_WALK`` in rounds 7 and 8, the file
``eco_split_walked``, the best level kept) on a fresh copy of r115t's final
level at 6 threads, then sign-off's record checks against the committed
record. Each round read the level that r119, r120 and r121 had read (round
7 started at +0.210 and +0.071 ns, round 8 at +0.015 and -0.260 ns, round 9
at +0.190 and +0.054 ns, and the measuring round at +0.025 and +0.029 ns, 0
pins over a limit, 1 port register outside the port clocks' 0.45 ns bound),
the measuring round's level ranked best and stood, and every record check
passed, the record among them (17 of 17 items):

::

    PASS  electrical   19 of 19 items passed, 72 s
    PASS  slack        39 of 39 items passed, 72 s
    PASS  clocks       16 of 16 items passed, 234 s
    PASS  record       17 of 17 items passed, 0 s

So from r115t's level the Makefile's loop reaches r121's level again, round
for round, at the same thread count.

The project's own checks of r121's level
----------------------------------------

``make flat-timing clock-figures power`` of e945498 on r121's build (r122's
sign-off netlists and extraction):

- Flat timing of the top and four tiles: FLAT PASS in both modes at both
  corners; func slow setup +0.025 ns and hold +0.204 ns, func fast hold
  +0.029 ns, shift slow setup +0.675 ns.
- Clock figures: CLOCK PASS; the top's insertion 1.550 to 4.778 ns at the
  slow corner and 0.727 to 2.330 ns at the fast one (the flow's
  extraction), the tile's as r115's.
- Power (typical corner, estimates): full load 30.085 mW, the 25% load
  24.157 mW (80.3%), idle 5.229 mW (17.4%); 99.8% of flip-flops behind
  clock gates; no operand register of a multiplier or divider toggles while
  idle. ``make power`` fails on the two ratios, as on r115.

r123: make signoff of 2213ab5 from a fresh clone
------------------------------------------------

r123 is ``make signoff NUM_CORES=8`` from a fresh clone of 631a8b4 (21:59
UTC), its checkout moved forward while the tile was being laid out: to
2213ab5 at about 22:50 (the tile in its routing; the merge of the rounds
above, which change only the top's ECO loop), and to e945498 at 23:25 (the
top in its placement; records, the pending list without the port skew
row, and r121's recorded figures). Its tile repeats r115's up to its
sign-off. The top's stages up to its first ECO round read what r115t's did
(-1.372 ns, -0.539 ns, 91 pins, 79 port registers outside the bound), but
the first round's legalization already went otherwise: the instances that
its bounded legalization could not place differ (DPL-0035 names hold12044
in r115t and hold11877 in r123, with equal counts), and from there the
rounds took another course:

=====  ============  ===========  ============  ==============  ===========  ============
Round  Setup before  Hold before  Pins over a   Port registers  Cells added  Legalizer's
       (ns)          (ns)         limit before  outside the     by it        largest move
                                                bound
=====  ============  ===========  ============  ==============  ===========  ============
1      -1.372        -0.539       91            79              434          340 um
2      -0.496        -0.271       13            1               183          426 um
3      +0.031        -0.139       11            1               65           420 um
4      -0.405        -0.500       5             2               222          430 um
5      -0.373        -0.017       27            2               44           148 um
6      -0.067        -0.012       1             2               8 (light)    134 um
7      +0.047        -0.012       0             2               185 (light)  355 um
8      -0.186        -0.012       9             2               29           417 um
9      -0.119        -0.019       0             2               --           --
last   -0.438        -0.019       1             2               --           --
=====  ============  ===========  ============  ==============  ===========  ============

(sign-off's extraction of each level, the flow's constraints.) Round 7
walked u_slice2's read gate 1.047 ns earlier and u_sort_south's 0.296 ns
(its router left 5 violations, which the reroute session cleared), and
round 8, with the port clocks held, started from -0.186 ns with 9 pins
over a limit and both groups still outside the bound: the walk took
u_slice2's read group from 5.514 ns, 1.2 ns after the mean, which r115t's
level never reached (4.978 ns there). Rounds 8 and 9 did not bring it back
(-0.119 ns and -0.438 ns at the starts of round 9 and the measuring
round), and the best level, the one that round 7 read (+0.047 ns, -0.012
ns, 0 pins, 2 port registers outside), was put back. The tile's sign-off
in r123 gives ``SIGNOFF PASS`` (29 checks, as r115). The top's sign-off
fails where the flow's timer said it would:

::

    FAIL  slack        37 of 39 items passed, 132 s
            fail hold/func/fast_1p32V_m40C: -0.012355 ns (at least 0), u_feeder1.beat_valid$_DFF_PN0_/Q to _17996_/GATE; 1 of 7550 endpoints miss
    FAIL  clocks       13 of 16 items passed, 304 s
            fail port_skew/func/slow_1p08V_125C/clk: 1.0871 ns (at most 0.5), u_slice2.read_word[26]$_DFF_PN0_/CLK at 5.251, mean 4.164; 2 of 622 port registers over

and its record check fails on the excepted endpoints (6,742 against r121's
6,754); the other 28 checks pass, DRC and LVS among them (``SIGNOFF FAIL
tkl_top: 28 passed; failed: slack, clocks, record``). After ``make views``
the run was stopped by hand in its scan-shift check at 04:48 UTC, ahead of
the session's end, so its own checks were not run. r115t's six rounds are thus not what a whole run
repeats, and the rounds 7 to 9 that mend r115t's level (r119 to r121, r124)
start here from another level.
