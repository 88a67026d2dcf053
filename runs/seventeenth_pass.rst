Seventeenth pass: the kit's antenna limit on the final GDS (r143)
=================================================================

The sixteenth pass's stricter check let every item up to 1.1 times the
kit's limit stand, and held the deck's diode flag at 0, so a gate protected
from some metal up was still judged against the limit without a diode there.
dcd4291 makes ``make antennas`` judge protection a layer at a time: each
layer's ratio is taken, as in the kit's deck, with the layers up to it
joined, with a flag of whether a diode or driver area over 0.16 um2 is
joined at that layer; each cumulative ratio is held to the limit without a
diode (Ant.b, Ant.d) where its layer's flag is 0 and to the limit with one
(Ant.e, Ant.f) where it is 1, and every item fails.

Self-test
---------

``make antennas-selftest`` (part of ``make ci``), on four small layouts of
``scripts/antenna_test_gds.py``: a gate behind 249 times its area of Metal2
gives ANTENNA FAIL, one behind 207 times ANTENNA FAIL (12 items, 207.2 on
Metal2 to TopMetal2), the 249 strip with an sg13g2_antennanp joined through
Via1 ANTENNA PASS, and the 207 strip with that diode joined only through a
Metal3 jumper ANTENNA FAIL with the two Metal2 items alone (207.2), since
the diode protects the gate from Metal3 up. The script of 6573189, run on
the 207 layout and on the jumper layout, gave ANTENNA PASS on both (items
listed as standing), so the new self-test fails on it. CI passed on c75f3fe
from a fresh clone with an empty HOME: 10 passed, 0 failed, 567 s.

r142's routed top again
-----------------------

The new check on r142's routed GDS (before its ECO rounds, seven threads,
20 minutes):

::

    strict antenna check of .../r142_route/tkl_top.gds (top cell tkl_top): 4 items over the kit's limits
      over: Ant.b_Metal4 ratio 202.0 against 200 at gate polygon: (890.54,3574.87;...)
      over: Ant.b_Metal4 ratio 202.0 against 200 at gate polygon: (890.54,3572.905;...)
      over: Ant.b_Metal4 ratio 200.5 against 200 at gate polygon: (899.38,792.47;...)
      over: Ant.b_Metal4 ratio 200.5 against 200 at gate polygon: (900.265,790.74;...)
    ANTENNA FAIL

The items on Metal5 and above are gone, since the driver joins both nets on
Metal5. The gates are hold11925/A (net beat_data[17]) and _16692_/A0 and
A1 of the top's own logic, not inside a macro. check_antennas read 198.16
on Metal4 for hold11925/A against the 202.0 of the kit's deck: the LEF's
model leaves out the cells' own Metal1 and pin shapes.

Margin in the flow
------------------

``repair_antennas -ratio_margin`` scales only the partial ratios, and the
kit's LEF gives its metals cumulative limits alone, so on r142's routed top
it found nothing with a margin of 10. e756ab3 lowers every layer's
cumulative limit by ``TKL_ANTENNA_MARGIN`` (10%) for the top's repairs after
detailed routing and in each ECO round, and sets the limits back after them
(``flow/antenna_margin.tcl``). On r142's routed top, 17 nets lay within the
margin, both nets above among them, and one repair gave them 32 diodes.

r143
----

The layout of e756ab3's flow (later commits up to c75f3fe change the
README alone) in the project's checkout with ``build/`` a new, empty
folder, at ``NUM_CORES=8`` on cores 0 to 7, from 16:36 on Dec 28. The tile's
synthesis and placement started on 6573189, whose tile inputs e756ab3 does
not change; the tile's ECO read e756ab3's ``flow/eco_route_end.tcl``, whose
new part runs only where ``TKL_ANTENNA_MARGIN`` is set (the top).

- Tile: to its views by 17:15; ``make signoff-tile`` (seven threads, cores
  8 to 14): ``SIGNOFF PASS tkl_tile: 29 passed``, setup +0.102 ns, hold
  +0.072 ns, 4.465 mW (typical corner, estimate), as r141.
- Top global route: 1,356 macro diodes (676 tile inputs, 364 SRAM inputs,
  316 gates a tile drives). Detailed routing ended with 4 violations; the
  two repairs with the margin found 119 and 10 nets and added 170 and 10
  diodes; the stage's check_antennas at the kit's limits then still found
  2 nets (202.50 and 237.14). The flow's final report: setup -0.77 ns, TNS
  -2.91 ns.
- ``make antennas``'s check on that routed GDS (copied before the ECO
  rounds): ANTENNA FAIL on the same two nets, Ant.b_Metal2 203.2 at x
  905.8 um and Ant.b_Metal4 238.1 at x 899.0 um, no item inside a macro.
  Round 1's repairs mended both (check_antennas 0 at its end).
- ``make eco-top``: rounds read setup -1.301, -0.480, +0.077, -0.036,
  -3.107, +0.015, -0.257, -1.086, -1.042 ns before rounds 1 to 9 and -0.989
  ns before the last; round 6's level stood (setup +0.015 ns, hold +0.079
  ns, 2 pins over a limit, 2 port registers outside the port skew bound).
  Each round's macro diodes: 125, 94, 70, 37, then 31 to 34 a round, 28 to
  32 of them at SRAM inputs.
- ``make eco-top-misses``: its rounds read -0.390 ns (after the tiles'
  reset chain and 34 more macro diodes) and -2.428 ns, so round 6's level
  was put back; the level has no tiles' reset chain.
- ``make signoff-top`` on that level (eight threads, 16 minutes):

  ::

      FAIL  electrical   13 of 19 items passed
              fail slew/func/slow_1p08V_125C: 2 pins over; worst u_raw2.u_macro/A_DIN[31] 1.781 ns (at most 0.5952), u_raw2.u_macro/A_DIN[29] 0.7167 ns (at most 0.5952)
      FAIL  clocks       15 of 16 items passed
              fail port_skew/func/slow_1p08V_125C/clk: 0.69983 ns (at most 0.5), u_sort_south.sorted[120]$_DFF_PN0_/CLK at 4.747, mean 4.047; 2 of 622 port registers over
      FAIL  record       15 of 18 items passed
              fail cell_area_um2: 4.0913e+05, recorded as 3.9912e+05 (within 7.98e+03)
              fail excepted_endpoints: 6682, recorded as 6672 (within 0.02)
              fail wire_length_um: 2.7762e+06, recorded as 2.6079e+06 (within 5.22e+04)
      SIGNOFF FAIL tkl_top (not signed off): 28 passed; failed: clocks, electrical, record; not applicable: frozen, rebuilt, faults

  Setup +0.015 ns and hold +0.079 ns (both modes, every corner), power
  32.261 mW (typical corner, estimate). The slew fails in all six mode and
  corner items. The record's figures are r141's level's.
- ``make antennas`` on the final GDS (seven threads, 26 minutes):

  ::

      strict antenna check of .../6_final.gds (top cell tkl_top): 0 items over the kit's limits
      ANTENNA PASS

  So on this level every gate, those inside the tiles and SRAMs and on the
  clock nets into them included, meets the kit's limits with a diode judged
  a layer at a time.

The layout picture is ``runs/tkl_top_r143.png``.

Cause of the slew misses
------------------------

On r143's final level, 1,950 diodes stand; of the SRAM inputs with a macro
diode, 339 nets have one and 25 have 2 to 6 (A_DIN[29] of u_raw2 five,
54 to 112 um from its pin). The SRAMs' pins face the logic column,
and the legalizer moved a diode placed at a pin's spot up to 200 um along
the crowded edge; ``tkl_macro_diodes`` took a diode more than 50 um from its
spot as missing and added another in the next round, on the same pins
round after round. The wire to the extra diodes loads the nets: A_DIN[29]'s
net has 1,303 um of wire (0.233 pF in sign-off's slow extraction) against
471 um and 0.096 pF for A_DIN[30] beside it with one diode. A_DIN[31]'s net
has one diode but 3,934 um of wire (0.664 pF): its global route goes round
the SRAM (below). e749a5b tags each diode with the pin it was added for and
takes a net that holds that pin's diode as served; on r143's routed level,
a second call then adds none. No layout has run with it.

r143e: the extra diodes taken off r143's level
----------------------------------------------

``make eco-top-sram-diodes`` (5ed5462, outside ``make layout`` and CI) on a
copy of r143's level: a round of edits alone that keeps at each SRAM input
the diode nearest its pin and routes again the nets it changes and
A_DIN[31]'s. It took 83 diodes off 25 SRAM inputs (the kept ones 47 to 180
um from their pins), and routed the 26 nets clean. A_DIN[29]'s net fell from
1,303 to 457 um of wire; A_DIN[31]'s came back at 3,930 um: it has one
diode, and its global route (353 guides over x 648 to 1046 um, y 1008 to
2023 um) goes round the SRAM, whose pins face a logic column filled to the
brim beside them (cells cover the 40 x 40 um west of the pin). The nets
routed again came out worse:

::

    FAIL  electrical   5 pins over; worst u_raw2.u_macro/A_DIN[31] 1.784 ns (at most 0.5952), u_raw2.u_macro/A_ADDR[1] 1.621 ns
    FAIL  slack        setup/func/slow_1p08V_125C: -0.66841 ns, read_start$_DFF_PN0_/Q to u_raw2.u_macro/A_ADDR[1]; 3 of 7586 endpoints miss
    FAIL  clocks       port_skew/func/slow_1p08V_125C/clk: 0.69607 ns (at most 0.5), u_sort_south.sorted[120]$_DFF_PN0_/CLK
    FAIL  record       cell area, excepted endpoints, setup slack, wire length
    SIGNOFF FAIL tkl_top (not signed off): 27 passed; failed: slack, clocks, electrical, record

``make antennas`` on r143e's GDS gives ANTENNA PASS with 0 items: one
diode at each SRAM input, the nearest, keeps every gate within the kit's
limits there.

So the slew misses at the SRAM inputs come from the repeated diodes
(A_DIN[29]) and from global routes that go round the SRAM where its pins meet
the full logic column (A_DIN[31], and A_ADDR[1] once routed again); e749a5b
answers the first alone. r143's level, kept beside the build, stays the
better one.

The port skew miss is at u_sort_south's group, as on r125t (0.691 ns):
the ECO rounds' port clocks found it at 4.788 to 4.985 ns with 0.272 ns of
capture slack and moved it 0.000 ns earlier. Whether the extra SRAM-input
wire had a part in it is not known.

Open
----

- No level of the current flow gives ``SIGNOFF PASS``: r143's top fails
  slew at two SRAM inputs, the port skew at two registers, and the record
  (``signoff/pending``: top_slew_sram_inputs, top_port_skew). r141's
  ``SIGNOFF PASS`` stands for 31846f9's layout, which breaks the kit's
  antenna limit on two nets.
- The flow of e749a5b has not been laid out.
- ``make flat-timing`` has not run on r143's level; without the tiles'
  reset chain, r132's level failed it in mode shift.
- The tiles' and SRAMs' clock pins get no diode; ``make antennas`` found no
  item on them on r143's final GDS.
- The tile's own nets get no margin in their antenna repair; ``make
  antennas`` found no item inside the tiles on r142's or r143's GDS.
