Eighth pass: the split's limits and the tiles' inputs (r86 to r89)
=================================================================

The seventh pass left the top one capacitance pin short of a pass in r84, a
copy of r79t taken through four more ECO rounds by hand, and flat timing
unrun there. This pass timed r84 flat, traced the missing split, changed
the ECO and the flow's constraints, and ran ``make signoff`` again.

Flat timing of r84 (r86)
------------------------

``make flat-timing`` read the netlists and per-corner extraction of r84's
whole sign-off run (the tile's of r79 beside it):

::

    setup  WNS   -0.040 ns  TNS     -0.040 ns
    setup  across u_tile0   -0.040 ns  smp_strobe$_DFF_PN0_/Q -> u_tile0/u_strobe_gate.u_cell/GATE
    FLAT FAIL func slow
    FLAT PASS func fast
    FLAT PASS shift slow
    FLAT PASS shift fast

==========================================  ==================  ==================
Figure                                      r79 and r79t        r84
==========================================  ==================  ==================
func, slow corner, setup                    -0.826 ns           -0.040 ns
across tile 0, ``smp_strobe`` to its        -0.592 ns           -0.040 ns
strobe gate enable
func, fast corner, hold                     +0.057 ns           +0.072 ns
shift, slow corner, setup (``rst_n`` into   -0.284 ns           +0.116 ns
tile 0's resets)
==========================================  ==================  ==================

The rounds' sizing of the nine reset buffers to ``sg13g2_buf_8`` cleared the
shift miss. The one miss left is the strobe gate of tile 0, which the top
reads through the tile's view at +0.306 ns on the same data:

::

    place9222/X (sg13g2_buf_1)       0.559    7.009 ^
    u_tile0/smp_strobe (tkl_tile)    0.018    7.027 ^
    ...
    u_tile0/clk (tkl_tile)                    9.014 ^
    library setup time              -1.681    7.333
    slack (MET)                                0.306

The view holds each input's setup as one figure from an ideal edge at the
pin (1.681 ns rising), while the top's last buffer reaches the pin with
0.45 ns of slew and the view carries neither the derates nor the slew into
the tile's input buffer. The difference is 0.346 ns.

The fix is a margin in the flow's own constraints: a setup uncertainty of
0.55 ns on the tiles' clock pins (0.2 ns for every register plus 0.35 ns)
in ``flow/sdc/tkl_top.flow.sdc``, which every stage of the top's flow and
its ECO rounds read. On r84 the top's timer then reads -0.044 ns at that
pin, against flat timing's -0.040 ns, and no other path moved below it.
Sign-off's constraints are unchanged.

The missing split buffer (r87, r88)
-----------------------------------

r84's one open item, ``u_sort_south.word[79]``'s register at 300.6 fF
against 300, was never split. The split of overloaded wires read
``report_check_types -max_slew -max_capacitance -violators``, and with both
corners' parasitics loaded that report lists no capacitance pin at all. On
r83's extraction:

::

    report_check_types -max_capacitance -max_count 3 -digits 4
    u_sort_south.word[79]$_DFF_PN0_/Q       0.3000    0.3006   -0.0006 (VIOLATED)
    u_raw1.u_macro/A_DOUT[56]               0.0640    0.0643   -0.0003 (VIOLATED)
    u_raw1.u_macro/A_DOUT[45]               0.0640    0.0625    0.0015 (MET)

    report_check_types -max_slew -max_capacitance -violators
    (slew pins only)

Every driver that the split had taken before came from the slew section.
The split now reads the ranked report of each limit (2,000 pins each) and
takes every pin within 3% of its limit (``TKL_ECO_SPLIT_MARGIN``), since a
round's new wires are routed after its timer has read them. A row whose
limit or value does not parse stops the round.

Trial rounds (``TKL_ECO_TRIAL=1``, four threads, nothing written):

==========================  ======================  ======================
Trial                       Old split               Ranked split, 3%
==========================  ======================  ======================
r87, on r83 with r83's      1 driver (slew), 1      11 pins: 6 drivers, 4
extraction                  buffer                  nets of far loads, 9
                                                    buffers
r88, on r79t with r79t's    --                      31 pins: 14 drivers, 8
extraction                                          nets of far loads, 18
                                                    buffers
==========================  ======================  ======================

Both trials ended estimated at +0.20 ns of setup and +0.08 ns of hold, as
the old rounds did. A first trial on r83 with the old split and a count of
the top's split buffers after each step found all 93 standing after
``repair_design``, both hold repairs and the second split, so nothing had
removed the register's buffer: it was never inserted.

Rounds until clean
------------------

Each round now reads the same ranked reports with no margin before it edits
anything. With setup and hold met and no pin at or over a limit, it leaves
the level as it stands and ``make eco-top`` ends its loop there; otherwise
it goes on, up to six rounds (four before). The tile's routed r79 with its
sign-off extraction reads clean under that test, and r84 reads -0.044 ns at
tile 0's ``smp_strobe`` (the flow's new margin) and 2 pins over, so a round
would run on it.

make signoff of 5021d08 (r89, r89t)
-----------------------------------

``make signoff NUM_CORES=8`` ran from a fresh clone of 5021d08, in
``run10.log`` beside the clone, and its checkout was moved forward twice:

==========================  ==========  ======================================================
When                        Commit      What changed for the run
==========================  ==========  ======================================================
start, 22:52 UTC            5021d08     records only since the seventh pass
tile route, 23:12 UTC       0a93e65     the ranked split and the flow's margin at the tiles'
                                        inputs (top only)
tile views, 00:10 UTC       d9aa3af     up to six ECO rounds, ending at a clean one
==========================  ==========  ======================================================

The tile's scripts did not change, so the tile is r79's again. The top's
global route after the tree ended with no overflow, at -0.200 ns of setup
(``u_west``'s gate enable) and -0.187 ns of hold on the flow's parasitics,
and detailed routing ended with no violation in 30 minutes.

The first ECO round read -1.277 ns of setup, -0.129 ns of hold and 93 pins
over a limit on sign-off's extraction, and estimated -0.373 ns after its
edits. Routed, it read worse, -1.464 ns and -0.300 ns. Its worst paths ran
through delay cells that ``repair_design`` had used as fanout buffers, since
``sg13g2_buf_1`` and ``sg13g2_buf_2`` were barred and the delay cells were
the smallest buffers left:

::

    tkl_eco_drive12262/X (sg13g2_buf_8)        0.449 pF  0.279   0.219    5.455 ^
    fanout12032/X (sg13g2_dlygate4sd1_1)       0.444 pF  2.796   2.082    7.538 ^
    ...
    north_word[12]$_DFF_PN0_/D                                            13.088 ^
    slack (VIOLATED)                                                      -1.464

Two more, ``sg13g2_dlygate4sd2_1`` and ``sd3_1``, stood on the reset tree
into ``u_feeder2``'s carries and missed recovery by 0.50 ns. The rounds now
bar the delay cells everywhere but in the hold repairs, and make every
delay cell that is not a hold buffer an ``sg13g2_buf_4`` again (commit
02c49ae); a trial on the round's top replaced 12 and the reset paths met at
+0.683 ns.

The second round stopped in its antenna repair: the three repairs found 20,
1 and 1 nets over the ratios, and 2 remained (FLW-0963), so ``make eco-top``
and with it ``make signoff`` ended at 01:49 UTC, after 2 h 56 min. The
rounds now make up to six repairs (commit 95995ed).

The run went on from the first round's routed top in the same clone, moved
to 95995ed, with the rest of ``make signoff`` by a script beside it
(``make eco-top`` with up to five rounds, the tile's sign-off run beside the
rounds since nothing in them changes the tile, the top's ``--record`` run,
the top's sign-off run, then the project's own checks in three groups side
by side). The stages before the top's ECO were not run again.

The resumed rounds read as follows at their start, each on the extraction
of the round before (the flow's constraints, so with the tiles' 0.35 ns):

=======  =============  ===========  =====================  ==========================
Round    Setup          Hold         Pins over a limit      Edits
=======  =============  ===========  =====================  ==========================
1        -1.464 ns      -0.300 ns    29                     12 delay cells made
                                                            buffers, 223 cells added
2        +0.036 ns      +0.014 ns    32                     49 cells added
3        -0.079 ns      +0.068 ns    24                     18 cells added
4        -0.128 ns      +0.081 ns    5 (and 4 on a port's   6 cells added
                                     net)
5        -0.088 ns      +0.081 ns    0 (and 4)              stopped
=======  =============  ===========  =====================  ==========================

Two causes showed in them. Four pins read 2.8 ns of slew in every round on
``scan_mode``'s net, 0.86 pF driven from its port, which no round can buffer
and which sign-off does not flag, so no round could read clean: the clean
test now leaves out nets that ports drive (commit 7ca2133). After round 2 a
register drove 592 fF and a hold buffer's input saw 4.1 ns of slew, since
the round's last hold pass put its buffers at the far end of detours after
the long-net rule had run; the rule now runs once more after that pass
(commit 62f43c3, from round 4 on).

Round 5 stopped in the ``repair_design`` after the split, as r85 had:

::

    [ERROR RSZ-0074] Failed to build tree from global routes for pin 'place7417/X' and
    net 'net7416' at grid (860400, 2408400): found route to 2 pins, expected 8

A trial of that round on the same top stopped there with pin swaps off as
well. With the repair caught and left out (FLW-0974, commit 36d1b0d) the
trial went on to an estimate of +0.022 ns of setup and +0.081 ns of hold.
The run then went on again from round 4's routed top, with two more rounds
at most, the top's ``--record`` run, its sign-off run and the own checks.

The first of those rounds read -0.088 ns, caught RSZ-0074 in the repair
after the split and resized seven cells. The second read -0.000 ns of setup
at ``u_trk_queue.waiting[8]`` (the flow's constraints), +0.081 ns of hold
and no pin over a limit apart from ``scan_mode``'s, and stopped in the
setup repair itself:

::

    [ERROR RSZ-0074] Failed to build tree from global routes for pin '_10796_/Y' and
    net '_05244_' at grid (846000, 2286000): found route to 1 pins, expected 2

The setup repair now sizes alone when its rebuffering stops so (FLW-0975,
commit c925587); a trial on the same top resized one cell and estimated
+0.026 ns. The run went on once more from that top with two rounds at
most.

That round resized one cell after its rebuffering stopped on RSZ-0074 and
routed two nets again, and the next read +0.016 ns of setup, +0.081 ns of
hold and no pin over a limit apart from ``scan_mode``'s, so the ECO ended
there (FLW-0971).

Sign-off of r89 and r89t
------------------------

The tile's sign-off run, beside the top's rounds, gave r79's verdict and
figures:

::

    SIGNOFF PASS tkl_tile: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults

The top's ``--record`` run renewed its figures in ``runs/signoff.csv``
(setup +0.0155 ns, hold +0.0777 ns, 32.33 mW, 2.67 m of wire) and found
nothing failing under the pending row ``tkl_top:slack``. The script that
was to drop such rows took the row's name only up to its colon and dropped
nothing, and the row was taken out by hand 40 seconds after the top's
sign-off run had started, too late for it:

::

    OPEN  electrical   17 of 19 items passed, 130 s
            fail slew/func/slow_1p08V_125C: 4 pins over; worst _17740_/A 2.792 ns (at most 2.507), _17210_/B 2.792 ns (at most 2.507)
            fail slew/shift/slow_1p08V_125C: 4 pins over; worst _17740_/A 2.792 ns (at most 2.507), _17210_/B 2.792 ns (at most 2.507)
    FAIL  slack        39 of 40 items passed, 133 s
            fail pending/*: nothing fails under the pending row tkl_top:slack: remove the row
    PASS  drc          3 of 3 items passed, 1546 s
    PASS  lvs          12 of 12 items passed, 695 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF FAIL tkl_top (not signed off): 29 passed; failed: slack; open: electrical; not applicable: frozen, rebuilt, faults

=====================================  ========================  ========================
Figure                                 r79t                      r89t
=====================================  ========================  ========================
setup, slow corner                     -0.826 ns at 23           +0.016 ns
                                       endpoints
hold                                   +0.077 ns                 +0.078 ns
port skew, slow corner                 0.498 ns                  0.352 ns
clock slew, typical corner             148.7 ps                  133.1 ps
slew and capacitance, slow corner      9 and 5 pins              4 and 0 pins (one port's
                                                                 net)
DRC, LVS, record                       pass, pass, pass          pass, pass, pass
cell area                              389,123 um2               400,928 um2
wire length                            2.51 m                    2.67 m
power, workload                        31.73 mW                  32.33 mW
=====================================  ========================  ========================

The four slew pins lie on ``scan_mode``'s net, 0.86 pF from its port at the
south edge to the scan logic at the north end and the four tiles' pins,
which the flow's port buffering had left alone. No cell drives it, so the
split could not buffer it, and the clean test of commit 7ca2133 had left
such nets out on the belief that sign-off does not flag a constant net,
which this run disproved. The split now puts an ``sg13g2_buf_16`` beside
the port for all of a port net's loads, and a round with such pins is not
clean (commit 75c7d16).

Own checks of r89
-----------------

The project's checks ran on r89 in three groups side by side after the
top's sign-off run: views, clock figures, scan shift and four-state; the
gate-level runs and flat timing; power.

==============================  ==============================================
Check                           r89 and r89t
==============================  ==============================================
views                           written
clock figures                   tile 1.098 to 2.122 ns slow (as r79), top's
                                registers and SRAMs 1.882 to 5.289 ns slow;
                                top utilization 67.4% after routing
scan shift, four-state          SCAN SHIFT PASS, FOUR STATE PASS
gate-level runs                 GATE SIM PASS
flat timing                     setup met in both modes and corners; hold
                                -0.042 ns (slow) and -0.034 ns (fast) in mode
                                func on ``trk_ready`` into ``u_trk_queue``
power (estimates)               idle 17.1% (5.137 of 30.021 mW), 25% load
                                80.3% (24.115 mW), 99.8% of flip-flops
                                behind gates; POWER FAIL on both ratios
==============================  ==============================================

Correction (written in the ninth pass): the table above and the next
paragraph misread r89's flat summary. Mode shift did not meet: at the slow
corner setup read -0.203 ns from ``rst_n`` into tile 1's reset pins and
hold -0.098 ns, at the fast corner hold -0.057 ns. Setup in mode func is as
written. The ninth pass (ninth_pass.rst) times r89 again with the port
budgets counted from the top's own registers.

Flat timing now meets setup in mode func: across tile 0, ``smp_strobe``
into the strobe gate reads +0.512 ns (r79: -0.592 ns), and the worst setup
is +0.102 ns. Its one miss is the hold
of an input port. In the flat view the port budgets of the top's
constraints count from the register nearest the mean arrival of every
register, which is now a tile's (``u_tile2``'s multiplier register), while
sign-off of the top counts from the top's own ``samples[40]``, 0.8 ns
later; sign-off reads that path at +0.078 ns or more. Reading the
resolved constraints of the top's sign-off run (``effective.sdc``) in the
flat view instead was tried once on r89 and read -258 ns of setup, so that
file leaves out something the flat view needs; the change was not kept and
the cause was not traced.

A port's net (r91)
------------------

r91 is two ECO rounds of 75c7d16 on a copy of r89t's routed top, with the
split putting an ``sg13g2_buf_16`` beside ``scan_mode``'s port for all the
net's loads, then the top's ``--record`` run. The first round added that
buffer, the second read -0.008 ns and 7 pins over on the buffered net and
added a buffer halfway along it. Sign-off's ``--record`` run then read:

::

    PASS  slack        39 of 39 items passed, 98 s      (setup +0.117 ns, hold +0.081 ns)
    OPEN  electrical   15 of 19 items passed, 98 s
            fail slew/func/slow_1p08V_125C: 14 pins over; worst tile_antenna_923/A 3.197 ns (at most 2.507), tile_antenna_66/A 2.668 ns (at most 2.507)

The net runs 0.86 pF from the south edge to the scan logic at the north end
and to the four tiles' pins along the west side, so one buffer at its root
and one halfway leave its far ends slower than the port did (14 pins
against 4). The change was reverted (2443291); such a net needs a buffer
near each group of its loads. The whole sign-off run of r91 was left
running at landing, and its other checks are not recorded here.
