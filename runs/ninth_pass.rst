Ninth pass: scan_mode's net, the flat view's reference and the reset path (r92 to r94)
=====================================================================================

The eighth pass left the top r89t one check short of a pass in sign-off:
electrical, with four pins of ``scan_mode``'s net at 2.792 ns of slew
against 2.507 ns. This pass found why no repair had touched that net,
changed the top's placement step, timed r89 flat again with the port
budgets that sign-off uses, and ran ``make signoff`` from a fresh clone
(r92).

scan_mode's net (r93)
---------------------

``scan_mode`` enters at the south edge (863, 0 um) and drives the four
tiles' west pins (x = 50 um, from y = 106 to 3145 um) and three gates of the
top's reset block in the north (877, 3910 um): 0.99 pF in r89t's global
placement, all wire. Case analysis holds it at 0 in the flow's constraints,
so ``buffer_ports`` leaves its port alone, and a trial on r89t's global
placement showed that ``repair_design`` leaves its net alone too: with a
buffer put beside the port by ``insert_buffer``, the net behind it kept all
seven loads after ``repair_design``, at 8.76 ns of estimated slew. One
strong buffer at the port is not enough either (r91: 14 pins over), since
the wire's own resistance sets the slew at the far end.

``flow/port_repeaters.tcl`` now runs before ``repair_design`` in the top's
placement (PRE_RESIZE_TCL) on the ports listed in TKL_CONSTANT_PORTS. It
groups the loads (within 200 um of each other), chains the groups from the
port nearest first, puts an ``sg13g2_buf_4`` beside each group and a
repeater on every hop of up to 600 um, and moves any location over a macro
or a tile to its nearest edge. On r89t's global placement:

::

    [INFO FLW-1007] port repeaters: scan_mode stage 1 at (456.9, 17.68) for 7 loads
    [INFO FLW-1007] port repeaters: scan_mode stage 2 at (44.92, 106.26) for 7 loads
    ...
    [INFO FLW-1007] port repeaters: scan_mode stage 10 at (838.28, 3655.787) for 3 loads
    [INFO FLW-1007] port repeaters: scan_mode stage 11 at (879.566, 3910.991) for 3 loads
    [INFO FLW-1008] port repeaters: 11 buffers on 1 constant ports

The placement estimate then gave at most 0.165 ns of slew at a load (tile
3's pin) and 0.046 ns at the northern gates. r93 ran the top's
``do-3_4_place_resized`` and ``do-3_5_place_dp`` of 4c7b0b4 from r89t's
global placement: all eleven legalized within 5 um of their places.

Flat timing of r89 from the top's own registers (r94)
-----------------------------------------------------

The SDC counts each port budget from the register nearest the mean clock
arrival (``at_mean_arrival``). At sign-off of the top the tiles are macros,
so the mean takes in the top's registers alone; in the flat view it took in
the tiles' registers as well and chose ``u_tile2``'s multiplier register,
0.8 ns ahead of the top's own reference. ``scripts/flat_timing.tcl`` now
leaves registers inside a tile out of the list that the mean reads, and
fails when a chosen reference lies inside a tile; the former script fails
that check on r89 (``port budget reference u_tile2/...low_partial[26]...
lies inside u_tile2``). Both reference ``u_west.window_open`` (clk) and
``request_toggle`` (pclk) now.

==============================  ===================  ====================
Figure, r89 and r89t            tile register         top's own registers
                                (as recorded)        (r94)
==============================  ===================  ====================
func, slow, setup               +0.102 ns            +0.017 ns
func, slow, hold                -0.042 ns            +0.137 ns
func, fast, hold                -0.034 ns            +0.066 ns
shift, slow, setup              -0.203 ns            -0.203 ns
shift, slow, hold               -0.098 ns            +0.137 ns
shift, fast, hold               -0.057 ns            +0.066 ns
==============================  ===================  ====================

Func setup now reads as sign-off of the top does (+0.016 ns there). The
records of r89 had said mode shift met; its summary shows it did not (see
the correction in eighth_pass.rst). The one miss left is a bound, not a
budget: ``rst_n`` must reach every register within 7.5 ns in mode shift,
whatever the clock latency, and tile 1's deepest reset pin took 7.345 ns
against 7.142 ns:

::

    0.289    0.289 ^ rst_n (in)
    0.325    0.614 ^ wire4496/X (sg13g2_buf_8)
    0.436    1.050 ^ place9206/X (sg13g2_buf_1)
    0.121    1.172 v _17210_/Y (sg13g2_nand2_1)
    0.210    1.381 ^ _17211_/Y (sg13g2_inv_1)
    ...
    0.356    1.827 v tkl_eco_wire11911/X (sg13g2_buf_4)
    ...
    0.131    4.438 ^ u_tile1/input71/X (sg13g2_buf_1)
    ...
    0.008    7.345 ^ u_tile1/u_fit_block.g_unit[0].u_fit.swx[10]$_DFF_PN0_/RESET_B
    -0.203   slack (VIOLATED)

The ECO's reset sizing walked back from the tiles' pins through buffers
alone and stopped at the reset block's bypass gates, so it never reached
the ``sg13g2_buf_1`` near the port. It now sizes every cell that ``rst_n``
reaches on its way to the tiles' reset pins (26 cells in r89t; buffers to
``sg13g2_buf_8``, inverters to ``sg13g2_inv_4``, other drive-1 cells to
drive 2). With sta's ``replace_cell`` on r89t's netlist and extraction the
four cells below those sizes took the path from -0.203 to +0.15 ns, and
the other tiles to +0.48 to +0.58 ns (before legalization and routing).

Whole run r92
-------------

r92 (the tile) and r92t (the top) are ``make signoff NUM_CORES=8`` from a
fresh clone of 53ab876, started at 05:15. Its checkout was moved forward
twice while the tile was built, to b026ec8 (the repeaters) at 05:18 and to
4c7b0b4 (the flat reference and the reset sizing) at 05:38; neither touches
a file that the tile's stages read, and the tile's netlist came out equal to
r89's (same checksum of ``6_final.v``).

- Tile r92: ``SIGNOFF PASS`` (setup +0.102 ns, hold +0.072 ns, 29 checks,
  the recorded figures within their bounds), as r89. Its sign-off run went
  on beside the top's ECO after the stop below.
- Top r92t, placement: the repeaters stood as in r93 (FLW-1008, 11 buffers).
  Global route: no overflow (2.83 m of wire, r89t: 2.86 m). Detailed
  routing clean. The flow's own final report read -0.77 ns of setup.
- First ECO round, on sign-off's extraction: before -1.372 ns setup and
  -0.539 ns hold, 91 pins over a slew or capacitance limit and none on a
  net that a port drives (r89t: 93 and 4). The reset sizing took 15 of the
  25 cells between ``rst_n`` and the tiles; after the edits the round's
  estimate read +0.051 ns and +0.081 ns.

The round stopped at 08:00 (2 h 45 min into the run) with FLW-0963. Its
detailed routing had ended on one short that no pass cleared:

::

    violation type: Short
        srcs: net:tile_trk_data\[152\] net:net11940
        bbox = (945.2800, 1142.7200) - (945.4800, 1142.9200) on Layer Metal5

and one net (a flip-flop's output into its output port's buffer,
``output1795/A``, 248.70 against 200 on Metal2) stayed over the antenna
limit while four repairs each added a diode (39, 8, 1, 1, 1, 1 nets). Both
nets of the short run from beside tile 2's east edge (x = 835 to 852 um)
and their global guides take them 100 to 150 um east and back, so the short
lies far from their pins.

9953fa6 routed the nets of such violations again and routed a net that a
repair leaves over the antenna limit again rather than add a diode. On a
copy of the round's routed top in a new session at four threads one try
cleared the short. The same clone then went on by script at 9953fa6
(``run11_resume.sh``): the tile's sign-off run beside the top's ECO, the
rounds, the top's sign-off run and the project's checks. In that session,
at eight threads, three tries found the same short again, since the two
nets kept their old guides; the run was stopped at 08:45 before its
antenna rounds, so r92t has no sign-off run.

The short, on copies of the round (r95 to r99)
----------------------------------------------

Each trial starts from r92t's state before or after the first round's
detailed routing, at eight threads unless marked; the round repeats
exactly (same estimate, same short).

====  ===========================================  ===================================
Run   What                                         Result
====  ===========================================  ===================================
r95   the whole round again, in its own session:    the same short after each try
      the two nets routed again with new global
      guides (each taken off a load and put back
      between the global router's incremental
      calls), then the 10 and the 63 signal nets
      whose guides come within 10 and 30 um
r96   a new session on the saved routed level: the  no violation, 3 min
      two nets' wires destroyed, detailed routing
      alone
r97   the whole round again, in its own session,    the same short after the first
      with r96's step (no global router calls)      try; stopped in the second
r98   a new session, every signal wire destroyed    18 violations after 32 passes;
      and routed again on the old guides (six       stopped
      threads)
r99   ``flow/eco_reroute.tcl`` on the saved level   short cleared by the first try;
      (new session): the violation's nets routed    antenna nets 40, 8, 8, 8, 7:
      again, then the antenna rounds, where a net   stopped, the rule dropped
      left over the limit by a repair was routed
      again in place of a further repair
====  ===========================================  ===================================

The earlier four-thread trial had also routed the two nets clean in a new
session. So what clears the short is a new session of the detailed router
on the saved level, not new guides or a wider rip-up; the cause inside the
router was not traced. ``flow/eco.tcl`` now saves the routed level and
stops when its routing leaves a violation (FLW-1016, marker
``eco_reroute``), and ``flow/eco_reroute.tcl`` goes on from there in a new
session: the violations' nets routed again (up to three tries, the last two
wider), then the antenna rounds, the checks and the fill that ``eco.tcl``
would have run (``flow/eco_route_end.tcl``, shared by both). ``make
eco-top`` and ``make eco-tile`` call it when the marker stands. The
antenna rounds repair as before: routing a net again in place of a repair
(r99) left 7 of 8 nets over the limit after three rounds.

With the short cleared and the plain repairs (r100, 94af845) the antenna
rounds read 40, 8, 1, 1 nets: the same net as in r92t, ``net1794`` into
the output port buffer ``output1795`` (an ``sg13g2_buf_1``), kept 248.70
against 200 on Metal2 however many diodes were added, so the diodes do not
reach that wire. ddc1c8a gives a pin that stays over the limit after a
repair a stronger cell (buffers and inverters drive 4, other cells drive 2),
legalizes it alone and routes its nets again before the round's repair. On
the same saved level (r101) the rounds read 40 and 8 nets, then
``output1795`` was made ``sg13g2_buf_4`` and the next check found none; the
router left no violation, and the round wrote its filled level
(``eco_reroute.tcl`` ran 17 minutes). The round's timing after those
changes was not read, and the later rounds and sign-off of r92t were not
run.
