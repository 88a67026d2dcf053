# Blenheim-TKL tracklet processor

The tracklet processor is a hard macro in IHP SG13G2 for the readout and
trigger ASIC of a transition-radiation detector. It takes one 10-bit sample per
pad every 13 or more core cycles from the ADC array on its west edge, finds
clusters and straight-line tracklets in four identical tiles (`tkl_tile`),
orders the tracklets by position and sends them east within a fixed latency of
36 cycles. It keeps three events of raw samples in four SRAMs for readout on a
level-1 accept. The core clock is 133 MHz, and an APB slave on its own 25 MHz
clock configures it. `LANES` is 12, so the macro serves 48 pads.

![Routed tkl_top of run r141](runs/tkl_top_r141.png)

The picture shows the routed top of run r141, the last level on which both
levels give `SIGNOFF PASS` (its GDS breaks the kit's antenna limit on two
nets; see the Status), at the outline fixed at RTL freeze: the west feeder strip,
the four tiles, the 74 um logic column against their east edges and the SRAM
column on the east edge. The routed tile of r79, equal to r125's, is in
`runs/tkl_tile_r79.png`; the pictures of earlier runs
(`runs/tkl_top_r143.png` of r143, `runs/tkl_top_r139.png` of r139, `runs/tkl_top_r132.png` of r132, `runs/tkl_top_r125.png` of r125t, `runs/tkl_top_r121.png` of r121,
`runs/tkl_top_r115.png` of r115t, `runs/tkl_top_r102.png` of r102,
`runs/tkl_top_r89.png` of r89t, `runs/tkl_top_r79.png` of r79t,
`runs/tkl_top_r73.png` and `runs/tkl_tile_r73.png` of r73,
`runs/tkl_top_release.png` and `runs/tkl_tile_release.png` of the release,
`runs/tkl_top_route.png` of r62, `runs/tkl_tile_route.png` of r53) stay for
their records.

**Status: Not signed off.** No level of the current flow gives `SIGNOFF
PASS`. r143, the layout of e756ab3's flow from an empty build through the
ECO rounds, meets the kit's antenna limit on its final GDS with the wire and
gates inside the tiles and SRAMs counted (`make antennas`: ANTENNA PASS, 0
items), and its tile gives `SIGNOFF PASS`, but its top gives `SIGNOFF FAIL`:
slew at two SRAM data inputs (1.781 ns against 0.595 ns), one net carrying
five antenna diodes that the ECO rounds added again and again, the other a
global route round the SRAM where its pins meet the full logic column, port skew at two registers
of u_sort_south (0.700 ns against 0.5 ns), and the record, which holds
r141's level's figures (`runs/seventeenth_pass.rst`). e749a5b mends the
repeated diodes and has not been laid out; `make eco-top-sram-diodes`
(5ed5462), a round of edits on r143's level, made that level worse (r143e). The last `SIGNOFF PASS` of both
levels is r141 (c45a7f2, `runs/fifteenth_pass.rst`), whose GDS breaks the
kit's antenna limit on two nets once the macros' insides are counted: an
SRAM address input at 259 and a tile's reset input at 223 on Metal4,
against 200. Targets that the project's own scripts measure are missed too:
the two power ratios (idle and 25% occupancy), the cell counts of the tile
and the macro, the top's hold buffers and the Metal5 level of the top's
grid. Each open item has its figure and cause in `signoff/pending`, which
also lists the mutant survivors that have no test. `make flat-timing`,
`make clock-figures` and `make power` have not run on r143's level. The
bench, the bridge and reset testbench, coverage and mutants pass on the
current RTL.

## RTL freeze

The RTL was frozen at commit b851c88, and a later RTL change needs a reason
from a report, a review case or a failing test. The outline at freeze, from
the measured cell areas, is 783.36 x 990.36 um for the tile (58.0%) and
1046.40 x 4074.84 um for the macro (51.9% of the core less tiles and SRAMs,
`runs/rtl_freeze.rst`), and both die areas are now goals of sign-off. At that
outline about 1,000 of the top's nets crossed each east-west cut and three
global routes failed (r28, r29, r31), so the top's RTL was rearranged by tile
slice (commit f3ab956): the busiest cut now carries 172 nets against 186
(`make cut-nets`, `runs/cut_nets.rst`). Every clock gate written in the RTL
is held open through reset, and the tile scan chains are threaded in the
top's RTL (commit 5d77fbe).

## Targets

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Latency, bin 29 to first word | at most 40 cycles, identical for every event | 36 cycles, spread 0 | bench `workload` in sign-off, r69t, f0e06b5 |
| Sample interval without stall | 13 cycles | 13 cycles | bench `workload` in sign-off, r69t, f0e06b5 |
| Bench runs | all pass | 12 of 12 at the top with the level-1 and presetn-alone sections in `l1a` and `reset`, and the extra runs; 12 of 12 at the tile | `signoff run --only lock,design,bench` on ff563a8 and in r125t (top); r125 (tile) |
| Coverage, mutants (top) | 90% lines and branches; 85% and 70% of mutants | 99.8% and 99.7%; 96.7% and 95% on the design's own bench (survivors 13 and 103, clock-gating changes that reach no port) | `signoff run --only lock,design,bench,coverage,mutants` on ff563a8 |
| Coverage, mutants (tile) | 90% lines and branches; 85% and 70% of mutants | 99.5% and 99.7%; 86.7% and 80% on the tile's own design bench | r79, e2cb2a7 |
| Cells a tile | about 17,000 | 30,129 logic cells (missed at every accepted lane count; planned size 30,100) | r69, f0e06b5 |
| Cells of the top's own | about 14,000 | 11,412 logic cells (planned size 11,400) | r69t, f0e06b5 |
| Cells in all | about 82,000 | 131,928 logic cells (planned size 131,800) | r69t, f0e06b5 |
| Tile outline | 775,809 um2 (783.36 x 990.36 um) | 783.36 x 990.36 um, 63.8% after routing | r69, f0e06b5 |
| Macro outline | 4,263,913 um2 (1046.40 x 4074.84 um) | 1046.40 x 4074.84 um (goal passes) | r69t, f0e06b5 |
| Top utilization (own cells over core less tiles and SRAMs) | 52% | 53.0% at placement (r48); 67.2% on r121's level (`make clock-figures`; 66.6% after r115t's six rounds, 65.4% in r79t) | r48, 7f0a02c; r121, e945498; r115t, 3236300 |
| Nets across an east-west cut of the logic column | under 60% of its tracks (186) | 142 to 172 (west strip 78 to 84 against 100) | `make cut-nets`, 420f12d |
| Top global-route overflow | none | 0 after the tree (r115t, as r92t, r89t and r79t; r73t: 602, r69t: 723) | r115t, 3236300 |
| Tile global-route overflow | none | 0 | r69, f0e06b5 |
| Tile setup at global route, slow corner | met | -0.231 ns after the flow's repair (flow's parasitics) | r69, f0e06b5 |
| Top setup at global route, slow corner | met | -0.200 ns at `u_west`'s gate enable and -0.187 ns of hold after the flow's repair (flow's parasitics, with the tiles' inputs held 0.35 ns tighter; r79t: 0.000 ns) | r89t, c925587 |
| Tile setup and hold, routed, slow and fast corners | met | setup +0.102 ns, hold +0.072 ns (r69 of f0e06b5: hold -0.005 ns at one input, fixed by the ECO's new order) | r79, e2cb2a7 (as r73) |
| Tile detailed routing | no violation | 0 violations; the ECO rounds' 33 and 21 nets routed clean | r73, a025a96 |
| Tile insertion delay, slow corner | about 2.0 ns | 1.098 to 2.122 ns (0.478 to 0.931 ns fast; `make clock-figures`, flow's SPEF) | r79, e2cb2a7 |
| Tile port skew | at most 0.3 ns | 0.259 ns slow, 0.124 ns typical, 0.088 ns fast | r73, a025a96 |
| Tile clock slew | at most 150 ps | 118 ps | r73, a025a96 |
| Tile sign-off | SIGNOFF PASS | SIGNOFF PASS on r143's tile (e756ab3, empty build; setup +0.102 ns, hold +0.072 ns, 4.465 mW); SIGNOFF PASS: 29 checks pass, the lock, DRC and LVS among them; gate-level runs 24 of 24; 4.47 mW (setup +0.102 ns, hold +0.072 ns; r141 from an empty build, r125 from a fresh clone, as r115, r107, r92, r89 and r73) | r143, e756ab3; r141, c45a7f2; r135 on r125's tile, f93e403 |
| Top insertion delay and port skew | about the tile's pin latency; at most 0.5 ns | port skew 0.460 ns slow at `u_slice3.rows_left[4]` (sign-off, pass; r115t: 0.655 ns, missed); insertion 1.550 to 4.703 ns slow, 0.727 to 2.175 ns fast on r115t (`make clock-figures`, flow's SPEF; not run on r121) | r122 on r121, 2213ab5; r115t, 3236300 |
| Top setup, routed, after the ECO rounds | met | r143's rounds read -1.301, -0.480, +0.077, -0.036, -3.107, +0.015, -0.257, -1.086 and -1.042 ns before rounds 1 to 9 and kept round 6's level (+0.015 ns, hold +0.079 ns, 2 pins over the slew limit, 2 port registers outside the bound); its two rounds of edits read -0.390 and -2.428 ns and were not kept; r141's rounds read -1.591, -0.331, -0.297, -0.241, -0.359 and -0.381 ns before rounds 1 to 6, as r128's and r134's, kept round 4's level, and its two rounds of edits read -0.019 and +0.057 ns; r128's rounds (repeaters at placement) read -0.331, -0.297, -0.241, -0.359 and -0.381 ns before rounds 2 to 6 and kept r128e's level (-0.241 ns, hold -0.004 ns, every limit met); two rounds of edits alone then read -0.030 ns and +0.062 ns (r131, r132), and with the tiles' reset chain -0.022 and +0.065 ns (r138, r139); r125t's rounds read -1.310, -0.592, -0.453, -1.293, -0.960, -1.051 and -1.219 ns at their starts (hold -0.527 ns, then +0.005 to +0.016 ns), the legalizer moving cells up to 390 um; the rounds put buffers in a row beside long hops' drivers and did not shorten the hops (sign-off's extraction, the flow's constraints); r115t's six rounds on the RTL before 7d061ca reached +0.210 ns | r143, e756ab3; r141, c45a7f2; r128e, r132, r139, f93e403 with 6c91db4's flow; r125t, 8533eca; r115t, 3236300 |
| Top detailed routing and antennas | no violation | 0 violations and antenna check pass; no round needed a reroute session | r115t, 3236300 |
| Top setup and hold, routed, sign-off | met | setup +0.015 ns and hold +0.079 ns on r143's level (pass); setup +0.057 ns and hold +0.010 ns on r141's level, both modes, every corner (pass; r139: +0.065 and +0.011 ns; r132: +0.062 and +0.011 ns); a whole run's top: -0.039 ns into u_regs' clock gate and +0.010 ns (r134t); r128e before the edits: -0.241 ns and -0.004 ns | r143s, e756ab3; r141t, c45a7f2; r139, f93e403 with 6c91db4's flow; r134t, 29fa05d*; r128e |
| Top port skew, clock slew | at most 0.5 ns; 150 ps | port skew 0.700 ns at `u_sort_south.sorted[120]` on r143's level (missed, pending); 0.308 ns and 115 ps on r141's level, as on r139's (pass); 0.691 ns at `u_sort_south.sorted[120]` on r125t (missed) | r143s, e756ab3; r141t, c45a7f2; r139; r125t, 8533eca |
| Top slew and capacitance | no violation | 2 pins over the slew limit on r143's level, u_raw2.u_macro/A_DIN[31] at 1.781 ns (a global route round the SRAM) and A_DIN[29] at 0.717 ns (five antenna diodes, mended by e749a5b, not laid out) against 0.595 ns (missed, pending); none on r141's level, nor on r139's (pass); 10 pins over the slew limit on r125t, the worst tile_antenna_791/A at 3.531 ns against 2.507 ns | r143s, e756ab3; r141t, c45a7f2; r139; r125t, 8533eca |
| Top hold buffers | a small fraction of the first pass's 2,131 | 1,916 on r141's level, as on r139's and r132's (cells named hold*; missed, pending); 2,078 on r121's level; r115t: 1,923 (31,398 um2) after the ECO rounds, 1,275 after the tree; of r102's 2,096, about 1,000 had more hold slack than their own delay plus 0.08 ns at both corners (`runs/eleventh_pass.rst`) | r141t, r139, r132; r121, 2213ab5; r115t, 3236300; r102 |
| Top grid layers | a Metal5 and TopMetal1 grid (requirement 8) | Metal1 rails and TopMetal1 straps, no Metal5 level (`make check-floorplan`: grid layers, missing Metal5; missed, pending); IR drop 0.0975% without it (r141t, r139; r125t: 0.165%) | r141t, c45a7f2; r139; r125t, 8533eca |
| Top DRC, LVS, antennas, grid, routing, IR drop, structure, levels | pass | pass on r143's level; pass on r141's level, levels with r141's tile sign-off, IR drop 0.0975%; sign-off's antenna check does not count the wire and gates inside the tiles and SRAMs, and r141's GDS breaks the kit's limit on two nets once they are counted (next row) | r143s, e756ab3; r141t, c45a7f2 |
| Top antennas with the macros' insides counted (`make antennas`) | no gate over the kit's limits (200 on metal without a diode), a diode judged a layer at a time | ANTENNA PASS, 0 items, on r143's final GDS, whose top fails sign-off (missed on a signed-off level, pending); 2 nets over on r143's routed top before the ECO rounds (203.2 and 238.1, mended in round 1) and on r142's (202.0 and 200.5 on Metal4, the top's own gates); on the GDS of 31846f9's layout, the last signed-off level, u_raw3.u_macro/A_ADDR[5] at 259 and u_tile2/rst_n at 223 on Metal4 | r143s, r143t, e756ab3; r142t, fe31c99; 31846f9's layout, found outside the project's runs |
| Top sign-off at the fixed outline | SIGNOFF PASS | SIGNOFF FAIL on r143's level (slew, port skew, record; 28 checks pass, DRC, LVS and antenna among them); SIGNOFF PASS on r141's level, made by `make signoff` from an empty build, 31 checks with the lock, levels, DRC, LVS, gate-level runs, equivalence, mutants and record among them; SIGNOFF PASS on r139's level, 31 checks with the lock, levels, DRC, LVS, gate-level runs, equivalence, mutants and record among them (r132's level too, r135); a whole run's top: SIGNOFF FAIL on slack alone, -0.039 ns (r134t) | r143s, e756ab3; r141t, c45a7f2; r139, f93e403 with 6c91db4's flow; r135; r134t, 29fa05d* |
| Top gate-level runs | pass | 24 of 24, synthesized and final netlists from random starts | r141t, r139 |
| Top RTL and equivalence comparisons | pass | pass on the final netlist | r141t, r139 |
| Flat timing, top and four tiles | met | FLAT PASS in both modes at both corners on sign-off's netlists and extraction of r141: func slow setup +0.059 ns, hold +0.147 ns; func fast hold +0.010 ns; shift slow setup +0.429 ns (rst_n into tile 3); of r139: func slow setup +0.071 ns, hold +0.147 ns; func fast hold +0.011 ns; shift slow setup +0.718 ns (rst_n into tile 3, over the tiles' reset chain); r132 without the chain: FLAT FAIL, shift slow -0.347 ns into tile 0 | `make flat-timing` on r141's sign-off runs, c45a7f2; on r139, 6c91db4's flow; on r132 |
| Idle power | at most 15% of full load | 17.4% (5.229 of 30.085 mW on r121's level; 5.182 of 29.816 mW on r115's; estimates, missed; 17.1% in r89) | `make power` on r121's build, e945498; on r115's, f495d29 |
| 25% occupancy power | at most 45% of full load | 80.3% (24.157 mW on r121's level, 23.943 mW on r115's; estimate, missed; 72.7% against 73.4% on synthesized netlists with the position change of branch tile-position-power, not merged) | `make power` on r115's build, f495d29; r90 |
| Flip-flops behind clock gates | at least 90% | 99.8% (14,229 of 14,257) | `make power` on r121's build, e945498; on r115's, f495d29 |
| Multiplier and divider operands still while idle | no toggle | none in any idle window | `make power` on r121's build, e945498; on r115's, f495d29 |
| Hand-off views and read-back | written, read back | views of r79 and r79t written, one corner a session; read-back last run on the release views (1,298 of 1,309 port checks agree with r69t at each corner) | `make views` in r79, e2cb2a7; `make views-readback`, f0e06b5 |
| Static IR drop | 1.5% tile, 1.5% top | tile 0.027%, top 0.134% | r69, f0e06b5; r69t |
| Scan shift, every chain | pass | SCAN SHIFT PASS on both levels; four-state and gate-level checks pass too | `make scan-shift four-state gate-sim` in r115, 3236300 |
| `make signoff` from a clean checkout | both levels to GDS, judged whole | r143 (e756ab3, empty build; layout, sign-off of both levels and `make antennas` only): tile SIGNOFF PASS, top SIGNOFF FAIL on slew, port skew and record, ANTENNA PASS; r141 (c45a7f2, empty build): both levels to GDS, tile and top SIGNOFF PASS, flat timing passes; views, scan shift, four-state and gate-level runs pass; the session's end stopped it in its clock figures, before power (`runs/fifteenth_pass.rst`); r134 (29fa05d moved to 1b9c6f9): top SIGNOFF FAIL on slack alone (-0.039 ns into u_regs' clock gate after one round of edits), power fails its two ratios; views, scan shift, four-state, gate-level runs and clock figures pass; earlier whole runs: r125 (stopped in round 7), r123 (top hold -0.012 ns, port skew 1.087 ns), r115 (port skew 0.655 ns) | r143, e756ab3; r141, c45a7f2; r134, 29fa05d*; r125, 8533eca; r123, 2213ab5; r115, 3236300 |
| Sign-off | SIGNOFF PASS at both levels | r143: tile SIGNOFF PASS, top SIGNOFF FAIL (missed); last pass at both levels: tile: SIGNOFF PASS; top: SIGNOFF PASS, both on the layout of `make signoff` from an empty build | r143, e756ab3; r141, r141t, c45a7f2 |

Power figures rest on the typical corner and are estimates. `runs/runs.rst`
has the table of runs and a record of each run that decided something.

## Tools

The build needs the tools of this machine: Yosys with `read_slang`, Verilator,
Icarus Verilog 13, OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`), KLayout, the IHP SG13G2
kit (`$PDK_ROOT`), Python 3 with numpy and pytest, and the `signoff` command,
which is the project's sign-off. Only `SIGNOFF PASS` from `signoff` counts as
signed off. The layout picture needs `xvfb-run`; where it is missing, `QT_QPA_PLATFORM=offscreen` in front of the same `openroad` command serves.

## Use

The test command is `make ci` (`.ci/run` installs what it needs and calls it).
It runs the model's tests, checks that the committed cases equal what the
generator writes, runs the bridge and reset testbench (`make bridge-check`),
runs the stricter antenna check on four small layouts (`make
antennas-selftest`: gates behind 249 and 207 times their area must fail, the
second with a diode joined only through Metal3 must fail on Metal2 alone, and
the first with a diode must pass), runs `signoff` on both levels for lock, design, bench,
coverage and mutants, takes the tile through global placement with the flow
check, runs `signoff --early` on both levels, and holds the placed tile to the
floorplan and scan targets.

| Command | What it does |
|---|---|
| `make cases` | writes `tests/cases/` from the reference model |
| `make test-model` | the model's own tests |
| `make function-tile function-top` | `signoff` lock, design, bench, coverage and mutants of each level |
| `make layout` | both levels from synthesis to GDS, the tile's views between them |
| `make synth-tile place-tile route-tile final-tile abstract-tile` | the tile's stages, then its views, one corner a session |
| `make synth-top place-top route-top final-top` | the top's stages on the tile's views |
| `make eco-tile` | two ECO rounds on the routed tile with sign-off's parasitics: timing repair (r50), then buffers on the slow wires of its failing paths (r53) |
| `make eco-top-misses` | after `make eco-top`: two rounds of edits alone (`flow/eco_last_misses.tcl`: the tiles' reset pins on a chain of their own from a copy of the reset's gate, faster delay cells on hold buffers of failing setup paths, sizing of the paths still failing, a delay cell ahead of endpoints under 0.01 ns of hold), then the measuring round; a level from them stands unless it ranks worse |
| `make eco-top` | up to nine ECO rounds on the routed top with sign-off's parasitics (`TOP_ECO_ROUNDS`), until a round reads every limit met and every port register within the port clocks' bound: port register clocks toward the mean arrival within their registers' slack (in rounds 7 and 8 also past the clock splits ahead of a late group's gate, after which the port clocks stay as they are), long clock wires, macro ties, the tiles' reset buffers, slow and overloaded wires, then repair without `sg13g2_buf_1` or `sg13g2_buf_2` and hold repair; a light round near every limit; a router violation's nets routed again in a new session; the best level of the rounds kept (`flow/eco_best.py`, `runs/tenth_pass.rst`) |
| `make eco-top-sram-diodes` | on r143's routed top alone (5ed5462): one macro diode kept at each SRAM input and A_DIN[31]'s net routed again (`flow/eco_sram_diodes.tcl`), then the final stage; outside `make signoff` and CI, since a layout at e749a5b or later adds no second diode; on r143 it made the level worse (r143e, `runs/seventeenth_pass.rst`) |
| `make names-tile` | scan port names of a tile routed before the stitcher's fix of e53310d (r22), then its final stage; outside `make signoff` and CI, since a tile laid out at e53310d or later does not need it |
| `make timing-tile timing-top` | setup and hold of a level at a stage (`REPORT_STAGE`, default `3_place`) |
| `make congestion-top` | global-route congestion of the placed top |
| `make early` | `signoff --early` on both placed levels |
| `make antennas` | the stricter antenna check of the top's GDS, with the wire and gates inside the tiles and SRAMs (`scripts/antenna_strict.py`: a copy of the kit's deck, made at run time, that judges protection a layer at a time, a diode or driver counting at a metal only once the metal up to it joins it); every item over the kit's limits fails; part of `make signoff`, over half an hour |
| `make antennas-selftest` | that check on four small layouts from `scripts/antenna_test_gds.py`; part of `make ci` |
| `make check-floorplan` | floorplan and scan targets of both placed levels |
| `make bridge-check` | the APB bridge and the reset synchronizers in Icarus, with synchronizers that resolve a late input or reset release at random, under either reset at random offsets (`runs/bridge_check.rst`) |
| `make scan-shift` | a pattern shifted through every scan chain of both levels |
| `make four-state` | no unknown control output after reset, in Icarus |
| `make flat-timing` | the top and its four tiles timed flat, each mode and corner |
| `make clock-figures` | utilization, insertion delay and skew of each level |
| `make power` | power of the three loads on the final netlists with their parasitics, by block, with the gating share and the operand check (`doc/power.rst`) |
| `make power-synth` | the same loads on the synthesized netlists, without parasitics |
| `make views` | hand-off views of both levels in `build/views/` (`doc/integration.rst`), after both sign-off runs |
| `make views-readback` | the macro's abstract and timing views read into an empty die and timed against its sign-off run |
| `make cut-nets` | nets across the top's east-west cuts by group, against 60% of the tracks (`CUT_NETLIST`) |
| `make gate-sim` | the 12 bench runs on both synthesized netlists in Icarus, from an unknown start (`GATE_TILE`, `GATE_TOP` take the final ones) |
| `make unit-cells` | logic cells and flip-flops of every unit of both levels |
| `make signoff` | `make layout`, then `signoff run` on each level, the views and the scan shift, four-state, gate-level, flat timing, clock figure and power checks |

`build/` is a work folder outside the repository's content, and every result
can be rebuilt from the committed files.

## Documents

- `doc/specification.rst`: the function, pipeline, floorplan and clocking.
- `doc/interface.rst`: ports, word layouts, registers, resets and the
  outcome wherever requests meet.
- `doc/design_review.rst`: the review table of the plan.
- `doc/power.rst`: the three power loads, how to estimate them and the last figures.
- `doc/integration.rst`: the hand-off views and what the chip must provide.
- `runs/`: the table of runs, their records and the layout pictures.

## Open

- The current RTL's top signs off on the level that `make signoff` made
  from an empty build (r141), and on r139, made by the same rounds on copies
  of r128's build; its setup margin is small (+0.057 ns). r125's rounds (8533eca, a whole run) met hold and every limit but
  setup, which stayed 0.45 to 1.3 ns short from round 3 on: control nets
  that run between the slices, such as `read_start` and the core reset's
  enable, reached far loads over single hops of 1 to 2 mm (0.9 to 1.4 ns of
  wire), and the rounds' slow-wire rule put buffers beside their drivers
  without shortening the hops. Splitting such hops halfway on a copy (r126)
  and repeaters at 1,000 um in a round (r127) did not mend it; repeaters at
  placement (r128, in the flow since 29fa05d) let the rounds meet every
  limit from round 4 on, short of setup by 0.241 ns, and the edits of `make
  eco-top-misses` mended the rest (`runs/fourteenth_pass.rst`,
  `runs/fifteenth_pass.rst`). The core reset's enables into the top's early
  clock gates are among the worst endpoints (+0.065 ns into u_regs' gate on
  r139; on r141 the worst is adc_start into tile 0's feeder gate at
  +0.057 ns): `u_reset.core_sync` sits at the
  north end, its tree's root 2.7 mm south, and each round that gives one of
  the tree's nets a new route moves them by 0.1 to 0.8 ns (r130, r136,
  r137); r134's single round of edits ended at -0.039 ns there.
- The ECO rounds repeat at a fixed thread count when they start from the
  same level: r134 and r141 read r128's figures round for round. The rounds
  of edits after them do not: r141's legalized its new cells on another
  course than r138's and r139's from the same level. From a different
  level they take another course (r123 against r115t, DPL-0035 on other
  cells).
- The rounds' cells are still legalized up to 430 um from their pins, since
  the logic column beside the SRAMs is 80 to 88% full; 1,923 of its cells
  are hold buffers (31,398 um2, r115t), against the aim of a small
  fraction of the first pass's 2,131. Taking out the hold buffers that
  sign-off's extraction shows unneeded at the start of each round (branch
  eco-hold-recovery, r112 to r114) freed 277 to 534 a round, mostly in the
  west strip beside the ADC inputs, and did not help the rounds settle
  (r114 read -0.555 ns before its fifth round, r115t +0.079 ns); not
  merged.
- `make signoff` does not renew the recorded figures of `runs/signoff.csv`;
  a change that moves them beyond their bounds needs a `--record` run and a
  commit of the file before sign-off passes. In r79 and r89 that was done
  by hand beside the run, and in r89 a script's misread of a pending row's
  name failed the top's slack check. r115t's better setup slack moved them
  again; a `--record` run of the record checks on r115t renewed them,
  r121's record checks renewed them for its level, and r133's whole run
  with `--record` for r132's (`runs/signoff.csv`).
- Attempts at the top's timing on record: ECO rounds on the routed top, the
  slices' copy of the write slot (branch top-slot, r72), the plan's clock
  spine with balanced branches (branch top-spine-slot, r76), the scaled
  estimates (r78), the stronger rounds (r81 to r84) and the rounds of r89t
  with the ranked split, delay cells kept for hold and rounds until clean,
  which met setup and hold; the rounds of r115t, which keep the best level
  and end on light rounds, met them in a whole run.
- Idle power is 17.4% of full load against 15%, and the 25% load 80.3%
  against 45% (`make power` on r115's build, estimates). The top's tree above its
  gates takes about 3.2 mW whatever the gates do (r73t, typical, estimate).
  Delay cells in place of its delay lines (branch `top-delay-cells`,
  `runs/delay_cells.rst`) would save 0.53 to 0.67 mW; the proc is not in
  the flow. The 25% load keeps eight tracklets an event, so fit, result,
  position and the raw path do nearly full work in both loads; a third
  attempt, the position dividers held still for clusters of offset zero
  (branch tile-position-power, `runs/position_power.rst`), gained 0.7 points
  on synthesized netlists and is not merged.
- Flat timing of the top and four tiles passes in every mode and corner
  on r141 (func slow setup +0.059 ns, hold +0.010 ns at the fast corner,
  mode shift's reset path into the tiles +0.429 ns) and on r139. Without the tiles'
  reset chain it failed in mode shift (r132: -0.347 ns into tile 0), a path
  that the top's sign-off does not see, since the tile's view is written in
  mode func.
- The top's grid has no Metal5 level, against requirement 8's Metal5 and
  TopMetal1 grid: its TopMetal1 straps land on the Metal1 rails, the tiles'
  Metal5 straps and the SRAMs' Metal4 bars, and the top's signals use 7.4% of
  Metal5's global-route resource (r125t). Its static IR drop is 0.0975%
  (r141t, r139, r132; r125t: 0.165%) against 1.5%. A trial
  of Metal5 stripe pairs at a 151.2 um pitch stopped the grid generator
  (PDN-0179: Metal1 rails beside the pairs without a path to TopMetal1;
  `signoff/pending`, `top_grid_metal5`).
- The top's global route now has no overflow (r79t), since the SRAM ties
  stand beside their pins before it (`runs/top_congestion_attempt3.rst`).
- Seven mutant survivors of the tile's and top's draws are clock-gating
  changes that reach no port; a watch of the gates caught them all, but a
  design bench may not reach inside the design (`runs/mutants.rst`).
- The release run passed twelve threads to the scan-shift, gate-level and
  power scripts, which take one to four, so those three stopped at their
  argument check; each was run again on the same build with
  `NUM_CORES=4` (`runs/release.rst`). The Makefile caps them at four since
  9cdc131, after the release.
- `make gate-sim` passes on the synthesized netlists and, since its flip-flop
  and SRAM outputs change 0.1 ns after the edge (after the release), on the
  final netlists of r62 and r53 too (12 of 12, `runs/gate_sim.rst`); before
  that the workload run failed there at its first tracklet, a race behind
  the clock tree of a zero-delay run.
- The cell counts are well above the estimates at every accepted lane count,
  and the specification's planned sizes now follow the measurement.
