Fourteenth pass: the last misses of the current RTL's top by edits alone (r131 to r135)
========================================================================================

r128e, the best level of ``make eco-top`` on the top of f93e403 with
repeaters on long wires at placement, met every limit but setup by
0.241 ns and hold by 0.004 ns (thirteenth pass). A light round with its
repairs (r130) mended the setup misses and moved cells on the core reset's
enable net, which then missed by 0.712 ns into u_regs' clock gate. This pass
mends the last misses by rounds that change only the cells that they name,
signs the level off, and records the whole run of the same flow from a clean
checkout.

Repeaters at placement and the round of edits alone
---------------------------------------------------

29fa05d puts r128's repeaters into the flow (``flow/long_wires_top.tcl`` as
POST_RESIZE_TCL, ``repair_design -max_wire_length 1000``) and adds
``make eco-top-misses`` after ``make eco-top``: unless the rounds ended
clean, one round of ``flow/eco.tcl`` with ``TKL_ECO_REPAIR=0`` and the edits
of ``flow/eco_last_misses.tcl``, then the measuring round, and the better
level stands (``flow/eco_best.py``). The edits:

- each hold buffer on a path that misses setup becomes the next faster delay
  cell where the fast corner keeps 0.05 ns of hold at its output, and goes
  back where it does not;
- the cells of the paths that still miss setup are sized up, with no
  buffering, buffer removal, cloning or pin swap;
- each endpoint under 0.01 ns of hold with at least 1 ns of setup slack gets
  an sg13g2_dlygate4sd1_1 ahead of it, named ``hold_eco``.

Rounds on r128e's level
-----------------------

Both rounds ran on the copy of r128's build (NUM_CORES=8 on seven cores),
each on sign-off's extraction of the level before it.

- r131 (the edits of 29fa05d without the sizing, which was added to the file
  while r131 ran): hold12340 and hold12336, the sg13g2_dlygate4sd3_1 on the
  ``adc_start`` paths into tile 0's feeder gate, became sg13g2_dlygate4sd2_1
  (hold at their outputs 0.456 to 0.334 ns and 0.431 to 0.311 ns), and a
  delay cell went ahead of samples[15]'s scan input (-0.004 ns). The round's
  estimate after the edits read -0.030 ns of setup and +0.011 ns of hold.
  Bounded legalization failed (DPL-0036) and the legalizer's own bounds
  moved the delay cell 116 um; 6 nets were routed again, with 0 violations
  after the router's fourth pass.
- r132 read r131's routed level at -0.030 ns of setup (raw_slot[1] into a
  clock gate of the raw slots, through an sg13g2_buf_1 and two sg13g2_inv_1
  driving 24 to 85 fF) and +0.011 ns of hold. Its first try stopped in the
  sizing on RSZ-0074 (buffer removal needs the global routes of the nets
  it joins), and 1f4f002 leaves buffer removal out. Sizing then made 4 cells
  larger and estimated +0.062 ns, the core reset's enable into u_regs' gate
  now the worst endpoint. The round also made r131's delay cell an
  sg13g2_buf_4, since a round turns every delay cell whose name does not
  start with hold into a buffer (1f4f002 names them ``hold_eco``); hold at
  that input stayed positive. 10 nets were routed again, 0 violations.

The top's sign-off of r132's level (copy, lock not compared there) gives
``SIGNOFF FAIL`` with 29 checks passing and only the record failing:

::

    FAIL  record       16 of 18 items passed, 0 s
            fail excepted_endpoints: 6672, recorded as 6754 (within 0.02)
            fail wire_length_um: 2.6079e+06, recorded as 2.7097e+06 (within 5.42e+04)
    SIGNOFF FAIL tkl_top (not signed off): 29 passed; failed: record; not applicable: lock, frozen, rebuilt, faults

Its figures: setup +0.062 ns and hold +0.011 ns (mode func, slow and fast
corners), port skew 0.309 ns, clock slew 115 ps, IR drop 0.0975%, DRC 0,
LVS, crossings 8 of 8, gate-level runs 24 of 24, mutants 96.7% and 95%,
power 31.95 mW (typical corner, estimate). The new layout moved the recorded
excepted endpoints and wire length, so r133, a whole sign-off run of the
level with ``--record``, renewed the top's figures in ``runs/signoff.csv``.

Sign-off of both levels (r135)
------------------------------

``make signoff-tile`` and ``make signoff-top`` from the project's checkout
at 38c427f, on the build that holds r125's tile and r132's top, seven
threads:

::

    SIGNOFF PASS tkl_tile: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults
    SIGNOFF PASS tkl_top: 31 passed; not applicable: frozen, rebuilt, faults

The top's figures: setup +0.062317 ns, hold +0.011099 ns, 21,776 timed
endpoints, 6,672 excepted, cell area 399,115 um2, wire 2.608 m, power
31.954 mW (typical corner, estimate). The tile's: setup +0.10155 ns, hold
+0.072436 ns, 4.465 mW, as r125. r132's level was made outside ``make
signoff``; r134 lays out the same flow from a clean checkout.

The project's own checks on r132's level
----------------------------------------

On the same build, after r135 (seven threads, the scripts' own caps):

- ``make clock-figures``: CLOCK PASS; the top's clk insertion 1.618 to
  4.773 ns at the slow corner, 0.733 to 2.048 ns at the fast one, top
  utilization 67.1%.
- ``make scan-shift``: SCAN SHIFT PASS. ``make four-state``: FOUR STATE
  PASS. ``make gate-sim``: GATE SIM PASS.
- ``make power``: POWER FAIL on its two ratios, as before: full load
  29.615 mW, 25% load 23.721 mW (80.1%), idle 5.094 mW (17.2%), typical
  corner, estimates; 14,229 of 14,259 flip-flops behind clock gates
  (99.8%), and no operand of a multiplier or divider toggles while idle.
- ``make views``: written.
- ``make flat-timing``: FLAT FAIL in mode shift at the slow corner; modes
  func at both corners and shift at the fast one pass (func slow setup
  +0.062 ns, hold +0.147 ns; func fast hold +0.011 ns):

::

    FAIL: setup across u_tile0: slack -0.347 ns from rst_n to u_tile0/u_fit_block.g_unit[0].u_fit.swx[10]$_DFF_PN0_/RESET_B
    FLAT FAIL shift slow

In mode shift ``rst_n`` reaches the tiles' registers straight from the port
within the 7.5 ns of its set_max_delay. The path reached tile 0's pin after
4.58 ns and its fit registers 2.9 ns later: from the port (west edge,
y = 2036 um) to the reset block's bypass gate at the north end of the logic
column (871, 3943 um), 2.7 mm south to the inverter at the root of the
core reset's tree (864, 1183 um), west over tile 2 to the west strip and
2.4 mm north again to tile 0's pin (50, 3558 um). The tile's view is
written in mode func, where ``rst_n`` goes only to the tile's own reset
register, so the top's sign-off in mode shift does not see the path; r121's
level read +0.675 ns there.

The tiles' reset chain (r136, r137)
-----------------------------------

1b9c6f9 adds an edit to the round of edits alone (``TKL_ECO_TILE_RESETS``):
the four tiles' reset pins leave the tree for a chain of their own, eight
sg13g2_buf_16 from the reset block to the logic column beside tile 0's pin,
over tile 0 to the west strip, and down the strip beside each pin with one
halfway between, taken from the tree near its gate with an inverter where
the tree inverts. ``make eco-top-misses`` now runs whatever the rounds ended
with, and its edited level stands unless it ranks worse (``eco_best.py keep
--ties``).

- r136, on r132's level: the chain taken after the sg13g2_buf_8 next to the
  gate, with an sg13g2_inv_4 (a first try with an sg13g2_inv_16 on the gate's
  own output estimated -0.162 ns into u_regs' gate and was stopped). The
  round estimated +0.062 ns; its routed level, in sign-off, read -0.062 ns
  from the core reset into u_regs' gate enable and -0.035 ns into
  u_feeder1's beat gate, every gate enable from that reset about 0.12 ns
  later than on r132, since the buffer's net now carried 161 fF against
  108 (``SIGNOFF FAIL`` on slack alone).
- r137, on r132's level again: the chain taken after the first
  sg13g2_buf_16 past the gate (place9222, 422 fF, 8e0d5b8). The round
  estimated +0.062 ns, but the 1.5 mm net it tapped was routed again, and
  sign-off read -0.745 ns into u_regs' gate (13 endpoints) and -0.322 ns
  of recovery into beat_data (``SIGNOFF FAIL`` on slack and record). Its
  flat timing shows what the chain does for mode shift: the paths from
  ``rst_n`` into the tiles read +1.587, +1.182, +0.767 and +0.393 ns
  (r132: -0.347 ns into tile 0), and mode func fails on the -0.745 ns.
- r138, on r132's level again: the chain starts at a copy of the gate on
  the gate's own inputs (``tkl_tile_reset_gate``, an sg13g2_a21oi_2, then
  an sg13g2_inv_4), so that no net of the tree gains a load or a new route;
  10 cells added, 17 nets routed again (the gate's three input nets, the
  tree's four leaf nets that lost a tile pin, the chain). Estimated
  +0.053 ns; sign-off read -0.022 ns into u_regs' gate, one endpoint (the
  run was stopped after its slack check).
- r139, a second round of edits alone on r138's level, on r138's
  extraction: sizing made 3 cells larger (rebuffer12573 among them, moved
  44 um), estimated +0.065 ns, 10 nets routed again, 0 violations.

6c91db4 makes the copy of the gate the flow's chain and gives ``make
eco-top-misses`` two rounds of edits (misses, misses2) before its
measuring round (misses_last), since each first round's estimate missed its
routed level by 0.075 to 0.12 ns on the core reset's enables into the
gates (r134, r136, r138) and a second round's sizing on the routed level
mended it (r132, r139).

Sign-off and own checks of r139's level
---------------------------------------

The top's sign-off of r139's level from the project's checkout (8e0d5b8,
seven threads), with r135's tile sign-off:

::

    SIGNOFF PASS tkl_top: 31 passed; not applicable: frozen, rebuilt, faults

Setup +0.065 ns and hold +0.011 ns (mode func, slow and fast corners),
mode shift setup +0.963 ns, port skew 0.308 ns, clock slew 115 ps, IR drop
0.0975%, 21,304 placed cells, 1,916 cells named hold*, wire 2.614 m, power
31.957 mW (typical corner, estimate); the record check passes against
r133's figures. ``make flat-timing`` on its netlists and extraction:

::

    FLAT PASS func slow      setup +0.071 ns, hold +0.147 ns
    FLAT PASS func fast      hold +0.011 ns
    FLAT PASS shift slow     setup +0.718 ns (rst_n into tile 3; tile 0 +1.919 ns)
    FLAT PASS shift fast
    FLAT PASS

The layout picture is ``runs/tkl_top_r139.png``.

The whole run r134
------------------

r134 is ``make signoff NUM_CORES=8`` from a fresh clone of 29fa05d,
started at 16:42 and moved to 1f4f002 during the tile's synthesis and to
1b9c6f9 before ``make eco-top-misses`` (flow files only). Its tile equals
r125's (the same netlist), and its top repeats r128 round for round: -1.591,
-0.331, -0.297, -0.241, -0.359 and -0.381 ns before rounds 1 to 6, -0.381 ns
before rounds 7 to 9, and round 4's level kept. One round of edits (1b9c6f9:
the chain after the sg13g2_buf_8 next to the gate, two hold buffers made
faster, 7 cells sized, a delay cell ahead of samples[15]'s scan input)
estimated +0.053 ns and read -0.039 ns routed. Its checks:

::

    SIGNOFF PASS tkl_tile: 28 passed; not applicable: lock, frozen, macros, rebuilt, levels, faults
    FAIL  slack        38 of 39 items passed, 61 s
            fail setup/func/slow_1p08V_125C: -0.03934 ns (at least 0), u_reset.core_sync$_DFF_PN0_/Q to u_regs.u_gate.u_cell/GATE; 1 of 7585 endpoints miss, by 0.03934 ns in all
    SIGNOFF FAIL tkl_top (not signed off): 29 passed; failed: slack; not applicable: lock, frozen, rebuilt, faults

Views were written, and SCAN SHIFT, FOUR STATE, GATE SIM and CLOCK PASS;
flat timing passes in mode shift at both corners (the chain) and fails in
mode func at the slow corner on the same -0.039 ns. ``make power`` fails on
its two ratios as on r132 (idle 17.2%, 25% load 80.1%, estimates), and the
run ended at 19:05 with ``signoff: failed: signoff-top flat-timing power``,
2 h 23 min after its start. Sign-off's lock check had nothing to compare in
that clone (not applicable). r140 runs the same with 6c91db4's two rounds of
edits.
