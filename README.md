# Blenheim-TKL tracklet processor

The tracklet processor is a hard macro in IHP SG13G2 for the readout and
trigger ASIC of a transition-radiation detector. It takes one 10-bit sample per
pad every 13 or more core cycles from the ADC array on its west edge, finds
clusters and straight-line tracklets in four identical tiles (`tkl_tile`),
orders the tracklets by position and sends them east within a fixed latency of
36 cycles. It keeps three events of raw samples in four SRAMs for readout on a
level-1 accept. The core clock is 133 MHz, and an APB slave on its own 25 MHz
clock configures it. `LANES` is 12, so the macro serves 48 pads.

![Routed tkl_top, run r49](runs/tkl_top_route.png)

The picture shows the routed top of run r49 at the outline fixed at RTL
freeze: the west feeder strip, the four tiles, the 74 um logic column against
their east edges and the SRAM column on the east edge. The placed top at the fixed outline (run r48) is in `runs/tkl_top_place.png`,
the routed tile after its ECO (run r50) in `runs/tkl_tile_route.png`.

**Status: not signed off.** Each figure below names the run and commit that made it; the tile's come
from r50 and r51 at commit a4bd726, the top's from r48, r49 and r52. The tile (run r50, sign-off run r51) passes every check but
setup, which misses by 0.121 ns at one endpoint. Its clock revision put every
register 1.12 to 2.14 ns after the clock pin (2.64 to 3.52 ns in r44) and
the port registers within 0.284 ns (0.52 ns in r45), so port skew and clock slew now pass. The top is rearranged
by tile slice and is back at the outline fixed at RTL freeze, 1046.40 x
4074.84 um: placed at 53.0% (r48) it routes globally with 305 overflow at the
tiles' edges (3,500 to 8,800 before), after its tree it read -0.40 ns of setup at
global route, and it routed in detail with no violation and no antenna
violation left by the flow's repair, at -1.10 ns and TNS -8.0 ns of setup with
the flow's extraction (r49; -2.07 ns and TNS -93 ns for the 1212 um top r41).
Sign-off run r52 of r49 (every check but the bench, coverage and mutants,
which ran apart on the RTL, and DRC and LVS: LVS passed all but the item
that needs the tile signed off first, and DRC had not ended when this was
written) passes the grid, routing, antennas, IR drop, the
gate-level runs on the final netlist and the RTL and equivalence comparisons,
and fails setup (-1.70 ns), hold (-0.08 ns), port skew (1.21 ns against 0.5),
slew and capacitance. `signoff/pending` lists every open item with its figure and
cause, and `runs/fourth_pass.rst` records this pass.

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
| Coverage, mutants (tile) | 90% lines and branches; 85% and 70% of mutants | 99.5% and 99.7%; 86.7% and 80% on the tile's own design bench | r51, a4bd726 |
| Cells a tile | about 17,000 | 30,262 logic cells (missed at every accepted lane count; planned size 30,100) | r51, a4bd726 |
| Cells of the top's own | about 14,000 | 11,412 logic cells (flow's synthesis; planned size 11,400) | `make unit-cells`, b147293 |
| Cells in all | about 82,000 | 131,928 logic cells (planned size 131,800) | `make unit-cells`, b147293 |
| Tile outline | 775,809 um2 (783.36 x 990.36 um) | 783.36 x 990.36 um, 63% after routing | r51, a4bd726 |
| Macro outline | 4,263,913 um2 (1046.40 x 4074.84 um) | 1046.40 x 4074.84 um | r48, 7f0a02c |
| Top utilization (own cells over core less tiles and SRAMs) | 52% | 53.0% at placement | r48, 7f0a02c |
| Nets across an east-west cut of the logic column | under 60% of its tracks (186) | 142 to 172 (west strip 78 to 84 against 100) | `make cut-nets`, 420f12d |
| Top global-route overflow | none | 305 after 30 rounds placed, 699 after the tree, on the tiles' east edges (missed; left to the detailed router) | r48, 7f0a02c; r49, 60ba788 |
| Tile global-route overflow | none | 0 | r46, 6cdec97 |
| Tile setup at global route, slow corner | met | -0.45 ns, TNS -6.37 ns (flow's parasitics) | r46, 6cdec97 |
| Top setup at global route, slow corner | met | -0.40 ns, TNS -1.86 ns (flow's parasitics) | r49, 60ba788 |
| Tile setup and hold, routed, slow and fast corners | met | setup -0.121 ns at 1 of 5,606 endpoints (missed), hold +0.016 ns | r51, a4bd726 |
| Tile detailed routing | no violation | 0 violations; the ECO's 309 nets routed clean in 13 minutes | r46, r50 |
| Tile insertion delay, slow corner | about 2.0 ns | 1.12 to 2.14 ns (flow's extraction; 2.64 to 3.52 ns in r44) | r50, a4bd726 |
| Tile port skew | at most 0.3 ns | 0.284 ns slow, 0.164 ns typical, 0.097 ns fast | r51, a4bd726 |
| Tile clock slew | at most 150 ps | 91 ps | r51, a4bd726 |
| Tile checks other than setup | pass | all pass, DRC and LVS among them; gate-level runs 24 of 24 | r51, a4bd726 |
| Top insertion delay and port skew | about the tile's pin latency; at most 0.5 ns | 2.83 to 5.12 ns after the first tree (placement estimate, missed); port skew last judged on the 1212 um top (1.27 ns, r43) | r49, 60ba788; r43, 9a2d2b3 |
| Top setup, routed, slow corner, flow extraction | met | -1.10 ns, TNS -8.00 ns, 20 hold misses (missed) | r49, 60ba788 |
| Top detailed routing and antennas | no violation | 0 violations in 45 minutes; 0 antenna violations after the flow's two rounds (flow's check) | r49, 60ba788 |
| Top setup and hold, routed, sign-off | met | setup -1.699 ns (105 endpoints), hold -0.076 ns, output hold -0.142 ns (missed) | r52 of r49, 88c603f |
| Top port skew, clock slew | at most 0.5 ns; 150 ps | 1.209 ns (mean arrival 4.26 ns); 198 ps at 5 pins (missed) | r52, 88c603f |
| Top slew and capacitance | no violation | 86 and 99 pins over at the slow corner (missed; r43: 282 and 230) | r52, 88c603f |
| Top antennas, grid, routing, IR drop, structure | pass | pass (IR drop 0.12%); structure once 21 unread APB inputs were listed with their reason | r52, 88c603f; 778fcb7 |
| Top sign-off at the fixed outline | SIGNOFF PASS | SIGNOFF FAIL on slack, clocks, electrical and levels (DRC and LVS run apart) | r52, 88c603f |
| Top gate-level runs | pass | 24 of 24, synthesized and final netlists from random starts | r52, 88c603f |
| Top RTL and equivalence comparisons | pass | pass on the final netlist | r52, 88c603f |
| Flat timing, top and four tiles | met | func slow setup -1.097 ns, hold -0.243 ns; fast hold -0.133 ns; every path across a tile's edge met (flow's parasitics, missed) | `make flat-timing` on r49 and r50, bd3c852 |
| Idle power | at most 15% of full load | 34.6% on the final netlists of r44 and r41 (estimate, missed: the clock spines 14.24 of 15.24 mW) | `make power-final`, fc266f6 |
| 25% occupancy power | at most 45% of full load | 86.2% on the same netlists (estimate, missed) | `make power-final`, fc266f6 |
| Flip-flops behind clock gates | at least 90% | 99.4% (final netlists of r22 and r37) | `power_loads.py`, r22 and r37 |
| Static IR drop | 1.5% tile, 1.5% top | tile 0.031% | r51, a4bd726 |
| Scan shift, every chain | pass | pass on the stitched top at the fixed outline with all 16 tile chains | `make scan-shift`, 15fcdff |
| `make signoff` from a clean checkout | both levels to GDS, judged whole | done at 2b0513d (r39, 4 h 58 min); not yet repeated for this pass | r39, 2b0513d |
| Sign-off | SIGNOFF PASS at both levels | tile: setup open (r51); top: not yet run at the fixed outline | r51 |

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
| `make eco-top` | one ECO round on the routed top: port register clocks at the mean arrival, long clock wires, macro ties, slow and overloaded wires, then timing repair |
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
| `make gate-sim` | the 12 bench runs on both synthesized netlists in Icarus, from an unknown start |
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

- The tile misses setup by 0.121 ns at one endpoint of a result divider
  (r51). A second ECO round stopped in the repair on a net whose global route
  the first round had left incomplete.
- The top at the fixed outline misses setup by 1.70 ns at sign-off (r52),
  with hold, port skew, slew and capacitance misses. A whole sign-off run
  with DRC and LVS has not been made on it. Its
  tree is not yet the spine with slice taps that the plan asks for. The top's
  registers come out 2.8 to 5.1 ns after the clock pin, and each RTL root
  gate drives its sub-tree over a long wire.
- The top's gate-level runs pass on both netlists now that every clock gate
  is held open through reset (r52), so that `tool:` row is closed.
- The 25% occupancy power is 86.2% of full load against 45% and idle 34.6%
  against 15% (estimates on r44 and r41). The clock spines above the gates
  take 14.24 mW at every load, and fit, result and position do nearly the
  same work at both loads because the occupancy run keeps eight tracklets an
  event. One attempt at the tile's RTL (lanes on their own hit, the fit block
  on its own gate) gained less than a point and is not merged.
- Flat timing of the top and four tiles misses setup by 1.10 ns and hold by
  0.24 ns inside the top; every path across a tile's edge meets.
- The cell counts are well above the estimates at every accepted lane count,
  and the specification's planned sizes now follow the measurement.
