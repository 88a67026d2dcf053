# Blenheim-TKL tracklet processor

The tracklet processor is a hard macro in IHP SG13G2 for the readout and
trigger ASIC of a transition-radiation detector. It takes one 10-bit sample per
pad every 13 or more core cycles from the ADC array on its west edge, finds
clusters and straight-line tracklets in four identical tiles (`tkl_tile`),
orders the tracklets by position and sends them east within a fixed latency of
36 cycles. It keeps three events of raw samples in four SRAMs for readout on a
level-1 accept. The core clock is 133 MHz, and an APB slave on its own 25 MHz
clock configures it. `LANES` is 12, so the macro serves 48 pads.

![Routed tkl_top, run r62](runs/tkl_top_route.png)

The picture shows the routed top of run r62 at the outline fixed at RTL
freeze: the west feeder strip, the four tiles, the 74 um logic column against
their east edges and the SRAM column on the east edge. The placed top (run
r48) is in `runs/tkl_top_place.png`, the routed tile (run r53) in
`runs/tkl_tile_route.png`.

**Status: the tile is signed off, the macro is not.** Each figure below
names the run and commit that made it. The tile r53 (its second ECO round,
which buffered the slow wire behind the last failing divider path) gives
`SIGNOFF PASS` in sign-off run r55 at commit d394d0a, with +0.064 ns of
setup and +0.017 ns of hold. The top is the r49 layout at the outline fixed
at RTL freeze with two ECO rounds (r59, r62) that bring its port registers
to the mean clock arrival, move the SRAM test-pin ties, buffer or split the
slow and overloaded wires and repair what is left on sign-off's extraction.
Sign-off run r61 of the first round gave `SIGNOFF OPEN`: every check passes,
DRC, LVS, the gate-level runs, power, IR drop and levels among them, but
slack, clocks and electrical. Run r63 of the second round (those checks
only) meets hold and port skew and misses setup by 0.748 ns at 34 endpoints,
clock slew by 5 ps at one pin, and slew and capacitance at 19 and 6 pins.
The whole sign-off run r64 of the second round gives `SIGNOFF OPEN` too,
with the same three checks open and the rest passing.
`signoff/pending` lists every open item with its figure and cause, and
`runs/fifth_pass.rst` records this pass.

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
| Latency, bin 29 to first word | at most 40 cycles, identical for every event | 36 cycles, spread 0 | bench `workload`, 0ee1d94 |
| Sample interval without stall | 13 cycles | 13 cycles | bench `workload`, 0ee1d94 |
| Bench runs | all pass | 12 of 12 at each level, with `raw_stall` and `reset_start` | `signoff --only bench`, 0ee1d94 |
| Coverage, mutants (top) | 90% lines and branches; 85% and 70% of mutants | 99.8% and 99.7%; 93.3% and 95% on the design's own bench | `signoff --only coverage,mutants`, 2272603 |
| Coverage, mutants (tile) | 90% lines and branches; 85% and 70% of mutants | 99.5% and 99.7%; 86.7% and 80% on the tile's own design bench | r55, d394d0a |
| Cells a tile | about 17,000 | 30,262 logic cells (missed at every accepted lane count; planned size 30,100) | r51, a4bd726 |
| Cells of the top's own | about 14,000 | 11,412 logic cells (flow's synthesis; planned size 11,400) | `make unit-cells`, b147293 |
| Cells in all | about 82,000 | 131,928 logic cells (planned size 131,800) | `make unit-cells`, b147293 |
| Tile outline | 775,809 um2 (783.36 x 990.36 um) | 783.36 x 990.36 um, 63% after routing | r55, d394d0a |
| Macro outline | 4,263,913 um2 (1046.40 x 4074.84 um) | 1046.40 x 4074.84 um (goal passes) | r64, d4eddd9 |
| Top utilization (own cells over core less tiles and SRAMs) | 52% | 53.0% at placement | r48, 7f0a02c |
| Nets across an east-west cut of the logic column | under 60% of its tracks (186) | 142 to 172 (west strip 78 to 84 against 100) | `make cut-nets`, 420f12d |
| Top global-route overflow | none | 305 after 30 rounds placed, 699 after the tree, on the tiles' east edges (missed; left to the detailed router) | r48, 7f0a02c; r49, 60ba788 |
| Tile global-route overflow | none | 0 | r46, 6cdec97 |
| Tile setup at global route, slow corner | met | -0.45 ns, TNS -6.37 ns (flow's parasitics) | r46, 6cdec97 |
| Top setup at global route, slow corner | met | -0.40 ns, TNS -1.86 ns (flow's parasitics) | r49, 60ba788 |
| Tile setup and hold, routed, slow and fast corners | met | setup +0.064 ns, hold +0.017 ns | r55, d394d0a |
| Tile detailed routing | no violation | 0 violations; the ECO's 309 nets routed clean in 13 minutes (r50), the second round's 6 nets (r53) | r46, r50, r53 |
| Tile insertion delay, slow corner | about 2.0 ns | 1.12 to 2.14 ns (flow's extraction; 2.64 to 3.52 ns in r44) | r50, a4bd726 |
| Tile port skew | at most 0.3 ns | 0.284 ns slow, 0.164 ns typical, 0.097 ns fast | r51, a4bd726 (r55 passes) |
| Tile clock slew | at most 150 ps | 91 ps | r51, a4bd726 (r55 passes) |
| Tile sign-off | SIGNOFF PASS | SIGNOFF PASS: every check, DRC and LVS among them; gate-level runs 24 of 24; 4.42 mW | r55, d394d0a |
| Top insertion delay and port skew | about the tile's pin latency; at most 0.5 ns | 2.38 to 5.42 ns at the slow corner, 1.04 to 2.46 ns at the fast one (`make clock-figures`, flow's SPEF); port skew 0.417 ns slow, 0.222 ns typical, 0.161 ns fast | r62, d4eddd9; r63 |
| Top setup, routed, slow corner, flow extraction | met | -0.30 ns, TNS -1.38 ns, 4 hold misses (missed) | r62, 46010b1 |
| Top detailed routing and antennas | no violation | 0 violations after each ECO round (1,255 nets in 29 minutes, then 515 in 26); 0 antenna violations | r59, r62 |
| Top setup and hold, routed, sign-off | met | setup -0.748 ns at 34 endpoints (missed); hold +0.008 ns | r63 of r62, 46010b1 |
| Top port skew, clock slew | at most 0.5 ns; 150 ps | 0.417 ns; 155 ps at one pin (missed) | r63 of r62, 46010b1 |
| Top slew and capacitance | no violation | 19 and 6 pins over at the slow corner (missed; r52: 86 and 99) | r63 of r62, 46010b1 |
| Top DRC, LVS, antennas, grid, routing, IR drop, structure, levels | pass | pass | r64 of r62, d4eddd9 (r61 of r59 too) |
| Top sign-off at the fixed outline | SIGNOFF PASS | SIGNOFF OPEN on slack, clocks and electrical, every other check passed | r64 of r62, d4eddd9 |
| Top gate-level runs | pass | 24 of 24, synthesized and final netlists from random starts | r64, d4eddd9 |
| Top RTL and equivalence comparisons | pass | pass on the final netlist | r64, d4eddd9 |
| Flat timing, top and four tiles | met | func slow setup -0.298 ns, hold +0.169 ns; fast hold -0.034 ns; shift slow setup -0.479 ns; across a tile's edge only u_tile0's threshold misses, by 0.003 ns at the fast corner (flow's parasitics, missed) | `make flat-timing` on r62 and r53, d4eddd9 |
| Idle power | at most 15% of full load | 18.0% on the final netlists of r53 and r62 (estimate, missed; 19.0% on r50 and r49 in r56) | `make power`, r65, 46010b1 |
| 25% occupancy power | at most 45% of full load | 80.4% on the same netlists (estimate, missed) | `make power`, r65, 46010b1 |
| Flip-flops behind clock gates | at least 90% | 99.8% (14,209 of 14,237) | `make power`, r65, 46010b1 |
| Multiplier and divider operands still while idle | no toggle | none in any idle window | `make power`, r65, 46010b1 |
| Hand-off views and read-back | written, read back | views of r50 and r49 written one corner a session; 1,296 of 1,307 port checks agree with r52 at the slow corner | `make views`, `make views-readback`, r57, fe36901 |
| Static IR drop | 1.5% tile, 1.5% top | tile 0.031% (r51); top passes | r51; r64 |
| Scan shift, every chain | pass | pass on the stitched top at the fixed outline with all 16 tile chains | `make scan-shift`, 15fcdff |
| `make signoff` from a clean checkout | both levels to GDS, judged whole | done at 2b0513d (r39, 4 h 58 min); not yet repeated with the ECO rounds of this pass | r39, 2b0513d |
| Sign-off | SIGNOFF PASS at both levels | tile: SIGNOFF PASS (r55); top: SIGNOFF OPEN (r64) | r55, r64 |

Power figures rest on the typical corner and are estimates. `runs/runs.rst`
has the table of runs and a record of each run that decided something.

## Tools

The build needs the tools of this machine: Yosys with `read_slang`, Verilator,
OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`), KLayout, the IHP SG13G2
kit (`$PDK_ROOT`), Python 3 with numpy and pytest, and the `signoff` command,
which is the project's sign-off. Only `SIGNOFF PASS` from `signoff` counts as
signed off. The layout picture needs `xvfb-run`.

## Use

The test command is `make ci` (`.ci/run` installs what it needs and calls it).
It runs the model's tests, checks that the committed cases equal what the
generator writes, runs `signoff` on both levels for lock, design, bench,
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
| `make eco-top` | two ECO rounds on the routed top with sign-off's parasitics: port register clocks at the mean arrival, long clock wires, macro ties, slow and overloaded wires, then timing repair (r59, r62) |
| `make names-tile` | scan port names of a tile routed before r22's fix, then its final stage |
| `make timing-tile timing-top` | setup and hold of a level at a stage (`REPORT_STAGE`, default `3_place`) |
| `make congestion-top` | global-route congestion of the placed top |
| `make early` | `signoff --early` on both placed levels |
| `make check-floorplan` | floorplan and scan targets of both placed levels |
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

- The top misses setup by 0.748 ns at 34 endpoints (r63 of its second ECO
  round r62). The worst paths cross the top over long wires, one of them
  through a hold buffer of 0.67 ns that the first round placed. Clock slew
  misses by 5 ps at one clock pin, and slew and capacitance at 19 and 6
  pins, mostly SRAM input pins and registers that drive long wires. A third
  ECO round read worse (-1.516 ns, r68) and was set aside; its repair
  loaded the worst path's buffer more on estimated wires. A new clock tree
  for the top has not been tried.
- The top's tree still reaches its registers through delay buffers that
  balance its groups to the tiles' pin latency (4.44 ns on average). The
  plan's spine with a tap for each slice is not built; the ECO rounds move
  the groups' root gates instead, which brought port skew within its limit.
- Idle power is 18.0% of full load against 15%, and the 25% load 80.4%
  against 45% (r65 on r53 and r62, estimates). The clock spines above the
  gates take most of the no-event power; shrinking the top tree's delay
  buffers gained one point. The 25% load keeps eight tracklets an event, so
  fit, result and the raw path do nearly full work.
- Flat timing of the top r62 and four tiles r53 misses setup by 0.30 ns
  inside the top and hold by 0.034 ns at the fast corner; across a tile's
  edge only one tile's threshold misses hold, by 0.003 ns. Mode shift misses
  setup by 0.48 ns at the slow corner, which was not looked into.
- `make gate-sim` passes on the synthesized netlists and, since its flip-flop
  and SRAM outputs change 0.1 ns after the edge, on the final netlists of
  r62 and r53 too (12 of 12, `runs/gate_sim.rst`); before that the workload
  run failed there at its first tracklet, a race behind the clock tree of a
  zero-delay run.
- `make signoff` has not been run from a clean checkout with this pass's
  ECO rounds, so release 1.0 is not yet tagged.
- The cell counts are well above the estimates at every accepted lane count,
  and the specification's planned sizes now follow the measurement.
