Seventh pass: make signoff of 0aebbbf (r79)
===========================================

``make signoff NUM_CORES=8`` ran from a fresh clone of commit 0aebbbf, in
``run9.log`` beside the clone. Its checkout was moved forward once, to
main, while the tile ran its ECO, so that the top's global route took the
SRAM ties beside their pins:

==========================  ==========  ======================================================
When                        Commit      What changed for the run
==========================  ==========  ======================================================
start, 17:35 UTC            0aebbbf     records only since the sixth pass
tile ECO, 18:42 UTC         e2cb2a7     the top's SRAM ties move beside their pins ahead of
                                        global routing (``flow/macro_ties.tcl``, top only)
==========================  ==========  ======================================================

The tile's layout and the rest of the top's therefore ran the scripts of the
sixth pass. Two further changes reached the run's checkout by hand, not by a
commit, and are committed with these records:

* ``signoff/pending`` lost the row ``tkl_top:record`` before the top's
  sign-off read it, since the figures were renewed (below).
* ``runs/signoff.csv`` took the top's figures from two ``signoff run
  --record`` runs on the finished top while the tile's sign-off ran: one of
  the checks that carry recorded figures, and one of power alone once the
  tile's own report (which the top's power reads for the tile) existed
  again. The first had read the top without the tiles' power (13.87 mW).

Tile r79
--------

The tile is r73's, to the digit, since its scripts and thread count did not
change:

::

    SIGNOFF PASS tkl_tile: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults
    figures: synth_cells=37476 ... power_mw=4.4652 period_ns=7.5 setup_slack_ns=0.10155 hold_slack_ns=0.072436

Top r79t
--------

With the SRAM ties beside their pins, the top's global route after the tree
ended with no overflow (r73: 602), and detailed routing ended with no
violation and no antenna violation in 33 minutes (r73: 56). Timed with the
flow's extraction, the routed top read -0.43 ns of setup (TNS -2.41 ns)
before its ECO; on sign-off's extraction the first round read -1.034 ns
(r73t: -2.125 ns, TNS -28.2 against -68.6 ns) and the second -0.254 ns of
setup and -0.376 ns of hold (r73t: -0.837 and -0.087 ns).

The top's sign-off run ended as follows:

::

    OPEN  electrical   11 of 19 items passed, 121 s
            fail slew/func/slow_1p08V_125C: 9 pins over; worst hold11957/A 3.288 ns (at most 2.507), ...
            fail capacitance/func/slow_1p08V_125C: 5 pins over; worst beat_data[37]$_DFF_PN0_/Q 488.9 fF (at most 300), ...
    OPEN  slack        38 of 39 items passed, 134 s
            fail setup/func/slow_1p08V_125C: -0.82601 ns (at least 0), u_feeder1.g_carry.carry_bits[3]$_DFF_PN0_/Q
                 to beat_data[52]$_DFF_PN0_/D; 23 of 7582 endpoints miss, by 6.514 ns in all
    PASS  drc          3 of 3 items passed, 1753 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF OPEN tkl_top (not signed off): 29 passed; open: slack, electrical; not applicable: frozen, rebuilt, faults

=====================================  ========================  ========================
Figure                                 r73t                      r79t
=====================================  ========================  ========================
global-route overflow after the tree   602                       0
wire length                            3.40 m                    2.51 m
cell area                              400,400 um2               389,120 um2
setup, slow corner                     -0.411 ns at 2            -0.826 ns at 23
                                       endpoints                 endpoints
hold                                   +0.040 ns                 +0.077 ns
port skew, slow corner                 0.246 ns                  0.498 ns (limit 0.5)
clock slew, typical corner             148 ps                    148.7 ps
slew and capacitance, slow corner      9 and 2 pins              9 and 5 pins
DRC, LVS, record                       pass, pass, fail          pass, pass, pass
power, workload                        32.58 mW                  31.73 mW
=====================================  ========================  ========================

The worst setup path runs through a fanout buffer that ``repair_design``
added in the first ECO round, an ``sg13g2_buf_1`` that drives 369 fF at
2.32 ns of slew (1.65 ns of delay). The second round's own estimate of the
changed nets read +0.203 ns. The capacitance misses are again
``beat_data[37]``'s register, now driving a hold buffer 905 um east over a
3,236 um route, and fanout buffers of the first round (``fanout11938``,
397 fF). The ``smp_strobe`` misses of r73t are gone: ``u_west``'s line took
eight buffers and the path met.

ECO trials
----------

Three trials changed the ECO itself. Each ran on a copy of a routed top with
that top's sign-off extraction, and was judged by sign-off's slack, clocks,
electrical and levels checks (the levels item fails in every such run, since
the tile's own run did not judge the copied GDS).

r78 is the ECO of branch ``eco-align`` on r73's routed top, two rounds at
five threads. It scaled the estimates of changed nets by the ratio of
sign-off's wire capacitance to the placement estimate on the routed two-pin
nets (1.63 at the slow corner, 1.28 at the fast one), capped each port-clock
move by the setup slack of the registers it moves plus 0.25 ns, sized the
nine buffers between the reset and the tiles' pins to ``sg13g2_buf_8``, and
gave long nets of new cells a strong driver. The caps took ``u_west``'s line
from seven buffers to four and left ``u_sort_south`` and ``u_feeder3``'s beat
gate in place. It ended worse than r73t:

=====================================  ========================  ========================
Figure                                 r73t                      r78
=====================================  ========================  ========================
setup, slow corner                     -0.411 ns at 2            -1.530 ns at 55
                                       endpoints                 endpoints
hold                                   +0.040 ns                 -0.361 ns at 12 (slow)
port skew, slow corner                 0.246 ns                  0.513 ns
slew and capacitance, slow corner      9 and 2 pins              10 and 4 pins
=====================================  ========================  ========================

Its worst setup path runs from ``u_trk_queue`` through four hold buffers
(``sg13g2_dlygate4sd3_1``, 1.0 to 1.1 ns each), two of them added by each
round, and its first round lost both hold buffers ahead of a slice's write
gate when a split of their net was rebuffered (-1.268 ns of hold at the
start of the second round). The long-net rule had also taken the round's
own chains, 70 nets. The branch then kept the new hold buffers untouched
through that split with a second hold pass after it, and limited the rule to
old drivers that gained a far load.

r80 is that branch without the scaling on r79's routed top, two rounds at
five threads beside r79's own ECO: setup -0.527 ns at 11 endpoints (r79t's
own ECO: -0.826 ns at 23), hold met, port skew and clock slew met, and 14
slew and 7 capacitance pins (r79t: 9 and 5). Its worst capacitance is a
fanout buffer of its first round's ``repair_design`` (``fanout11965``,
731 fF at the slow corner).

r81 is a third round on r79t's routed top with r79t's sign-off
extraction, at three threads, with the branch's rules, without the scaling,
and with ``sg13g2_buf_1`` and ``sg13g2_buf_2`` barred from its repairs
(``TKL_ECO_DONT_USE``, branch ``eco-strong-buffers``). It added 96 cells and
routed 178 nets again:

=====================================  ========================  ========================
Figure                                 r79t                      r81
=====================================  ========================  ========================
setup, slow corner                     -0.826 ns at 23           -0.032 ns at 1 endpoint
                                       endpoints                 (``u_merge.south_taken``
                                                                 to ``merge_word[14]``)
hold                                   +0.077 ns                 +0.079 ns
port skew and clock slew               pass                      pass
slew and capacitance, slow corner      9 and 5 pins              0 and 1 pin
                                                                 (``u_raw1``'s
                                                                 ``A_DOUT[62]``, 64.94 fF
                                                                 against 64)
=====================================  ========================  ========================

This is the nearest the top has come. DRC, LVS and the rest of sign-off
were not run on r81.

r82 is a fourth round of the same rules on r81, with r81's sign-off
extraction, at six threads. It added 73 cells and routed 112 nets again:

=====================================  ========================  ========================
Figure                                 r81                       r82
=====================================  ========================  ========================
setup, slow corner                     -0.032 ns                 +0.194 ns
hold                                   +0.079 ns                 +0.025 ns (fast)
port skew and clock slew               pass                      pass
slew and capacitance                   0 and 1 pin               0 and 1 pin (``u_raw1``'s
                                                                 ``A_DOUT[62]``, 65.64 fF
                                                                 against 64)
=====================================  ========================  ========================

The SRAM output is the one miss left, and the rounds do not see it: their
split of overloaded wires read no driver over its limit. ``repair_design``
in main's ECO now takes a 10% margin on slew and capacitance, and
``make eco-top`` runs four rounds with the new rules from the first one.
Neither has run in a whole run yet.

r83 is a fifth round on r82 with main's ECO of 7c3ebe1, whose
``repair_design`` takes the 10% margin. On r82's extraction the round's
split found the SRAM output over its limit and buffered it, and it added 13
cells and routed 35 nets again. Setup read +0.125 ns and hold +0.080 ns, the
SRAM output passed, and three slew pins (2.634 ns against 2.507) and one
capacitance pin (``u_sort_south.word[79]``'s register, 300.6 fF against
300) came up on nets the round had not changed.

r84 is a sixth round on r83 with r83's extraction. Its split found one
driver over its limit and one net with loads over slew, added 2 cells and
routed 6 nets again. Setup read +0.202 ns, hold +0.074 ns, clocks passed,
and the three slew pins passed, but ``u_sort_south.word[79]``'s register
still drove 300.6 fF against 300 at the slow corner. The round reported a
split buffer for an overloaded driver, but the routed top has none on that
register's net (a hold buffer and four gates load it). The ``repair_design``
after the split dropped the hold buffers of r78 in the same way, and the
rounds keep only hold buffers untouched there; whether it removed this
split buffer was not traced.

A whole sign-off run of r84 (``signoff run --record``, six threads, the
tile's report of r79 beside it for the levels check, and a pending list
without the slack row) ended one pin short of a pass:

::

    OPEN  electrical   17 of 19 items passed, 176 s
            fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_sort_south.word[79]$_DFF_PN0_/Q 300.6 fF (at most 300)
    PASS  slack        39 of 39 items passed, 178 s
    PASS  clocks       16 of 16 items passed, 456 s
    PASS  lvs          12 of 12 items passed, 774 s
    PASS  drc          3 of 3 items passed, 1690 s
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF OPEN tkl_top (not signed off): 29 passed; open: electrical; not applicable: frozen, rebuilt, faults, record

Port skew was 0.230 ns, clock slew 148.8 ps, power 31.81 mW and the wire
2.52 m. Its recorded figures stay in that copy, since r84 is not the
product of ``make signoff``.

r85 is a seventh round on r84 with the split's own buffers kept untouched
through that ``repair_design`` as well (commit 031d849). Its split found
nothing over a limit on r84's extraction, and the ``repair_design`` after
it stopped the round with RSZ-0074 (the incremental global route of
``net7425`` reached 4 of its 6 pins), so the change was taken back
(a7773df).

Why the rounds miss
-------------------

Every top so far ends its ECO with the same kind of miss: nets that the
round creates come out of detailed routing far longer than their pins'
distance. ``beat_data[37]``'s net in r79t runs 3,236 um (1,694 um of it on
Metal4) from its register at the west edge to a hold buffer 905 um east and
432 um south, since its global route goes round tile 1 instead of over it.
Over each Metal4 obstruction strip of a tile's abstract the global router
takes 9 of Metal5's 17 tracks a gcell, on top of about 4 for the tile's
straps (top_congestion_attempt3.rst),
so a net that a round adds finds the tracks over the tile taken. The
round's estimates see the pins' distance. The sizes that ``repair_design``
and the hold repair pick for the new nets (``sg13g2_buf_1`` fanout buffers,
the registers themselves) then drive 370 to 730 fF. Scaling the estimates
(r78) does not reach a detour of four times the distance. The next step is
to judge the round's nets on their incremental global route before detailed
routing, and to give the global router the tile's real Metal5 capacity.

Delay cells in the clock lines
------------------------------

A proc that replaces the top's clock delay lines above the gates by the
kit's delay cells was tried on r73t without routing (delay_cells.rst). It
lowers the no-event load by 0.53 to 0.67 mW (typical corner, estimate),
which would bring the no-event ratio from 17.5% to 15.6% to 16.0%, still
over 15%, and makes r73t's setup misses 50 to 64 ps worse through the trim's
residue. This is the third attempt at the no-event ratio. The proc stays on
branch ``top-delay-cells``.

Own checks
----------

After both sign-off runs, ``make signoff`` wrote the hand-off views of both
levels (one corner a session) and passed the scan shift (``SCAN SHIFT
PASS``), four-state (``FOUR STATE PASS``), gate-level (``GATE SIM PASS``)
and clock figure (``CLOCK PASS``) checks. Flat timing on sign-off's netlists
and extraction failed:

=====================  ==============================================================
Mode, corner           Result
=====================  ==============================================================
func, slow             setup -0.826 ns (the top's own miss), and -0.592 ns across tile
                       0 from ``smp_strobe`` to its strobe gate enable
func, fast             pass, hold +0.057 ns
shift, slow            setup -0.284 ns from ``rst_n`` into tile 0 (release build:
                       -1.082 ns)
shift, fast            pass
=====================  ==============================================================

The miss across tile 0 is flat timing's own: ``u_west``'s port-clock line of
eight buffers delays ``smp_strobe``, and the tile's view does not model the
path behind its pin into the gate. The ECO's caps on port-clock moves kept
that line at four buffers in r80.

``make power`` on r79's final netlists with their SPEF (typical corner,
estimates) failed both ratios:

===============================  ================  ================
Load                             r69 and r69t      r79 and r79t
===============================  ================  ================
full, mW                         30.378            29.401
25% occupancy, mW                24.450            23.579
no event, mW                     5.314             4.963
25% over full (limit 45%)        80.5%             80.2%
no event over full (limit 15%)   17.5%             16.9%
flip-flops behind gates          99.8%             99.8%
operand toggles while idle       none              none
===============================  ================  ================

Of the no-event load, 4.707 mW is clock power. ``make signoff`` ended after
4 h 33 min with exit status 2, failing flat timing and power.
