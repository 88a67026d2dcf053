# Blenheim-TKL tracklet processor

The tracklet processor is a hard macro in IHP SG13G2 for the readout and
trigger ASIC of a transition-radiation detector. It takes one 10-bit sample per
pad every 13 or more core cycles from the ADC array on its west edge, finds
clusters and straight-line tracklets in four identical tiles (`tkl_tile`),
orders the tracklets by position and sends them east within a fixed latency of
36 cycles. It keeps three events of raw samples in four SRAMs for readout on a
level-1 accept. The core clock is 133 MHz, and an APB slave on its own 25 MHz
clock configures it. `LANES` is 12, so the macro serves 48 pads.

![Routed tkl_top of run r73t](runs/tkl_top_r73.png)

The picture shows the routed top of run r73t at the outline fixed at RTL
freeze: the west feeder strip, the four tiles, the 74 um logic column
against their east edges and the SRAM column on the east edge. The routed
tile of the same run is in `runs/tkl_tile_r73.png`; the pictures of earlier
runs (`runs/tkl_top_release.png` and `runs/tkl_tile_release.png` of the
release, `runs/tkl_top_route.png` of r62, `runs/tkl_tile_route.png` of r53)
stay for their records.

**Status: the tile is signed off; the top is not.** The last whole run,
r73, is `make signoff NUM_CORES=8` from a fresh clone of 886199e, whose
checkout was moved forward to main during the run (to 9871d6b before the
top's layout, and to a025a96 and 523b7fe before the sign-off runs, which
changed `signoff/pending` and the flat-timing script;
`runs/sixth_pass.rst`). The tile r73 gives `SIGNOFF PASS` (setup +0.102 ns,
hold +0.072 ns, every check passing, DRC and LVS among them), since its ECO
now reads sign-off's parasitics before the constraints. The top r73t passes
port skew and clock slew for the first time, since the ECO splits long
clock wires beside their pins, and misses setup by 0.411 and 0.084 ns
at two endpoints fed by `smp_strobe`, whose clock the ECO's port-register
alignment delayed by two lines of buffers, and slew and capacitance at 9
and 2 pins (hold buffers' inputs and one feeder beat register). The top's clock spine with a
tap for each slice was built and run as a third attempt on the top's
timing (branches `top-spine` and `top-spine-slot`, `runs/clock_spine.rst`,
r74 to r76); it narrowed the spread of the registers' clock arrivals but
left their latency and added hold buffers, and is not merged. Release 1.0
(runs r69 to r71, `runs/release.rst`) is `make signoff` of f0e06b5; its
figures stay in the table below where no later run replaced them.
`signoff/pending` lists every open item with its figure and cause.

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
| Bench runs | all pass | 12 of 12 at each level, with `raw_stall` and `reset_start` | r69 and r69t, f0e06b5 |
| Coverage, mutants (top) | 90% lines and branches; 85% and 70% of mutants | 99.8% and 99.7%; 93.3% and 95% on the design's own bench | r69t, f0e06b5 |
| Coverage, mutants (tile) | 90% lines and branches; 85% and 70% of mutants | 99.5% and 99.7%; 86.7% and 80% on the tile's own design bench | r73, a025a96 |
| Cells a tile | about 17,000 | 30,129 logic cells (missed at every accepted lane count; planned size 30,100) | r69, f0e06b5 |
| Cells of the top's own | about 14,000 | 11,412 logic cells (planned size 11,400) | r69t, f0e06b5 |
| Cells in all | about 82,000 | 131,928 logic cells (planned size 131,800) | r69t, f0e06b5 |
| Tile outline | 775,809 um2 (783.36 x 990.36 um) | 783.36 x 990.36 um, 63.8% after routing | r69, f0e06b5 |
| Macro outline | 4,263,913 um2 (1046.40 x 4074.84 um) | 1046.40 x 4074.84 um (goal passes) | r69t, f0e06b5 |
| Top utilization (own cells over core less tiles and SRAMs) | 52% | 53.0% at placement (r48); 66.7% after routing and two ECO rounds (r69t) | r48, 7f0a02c; r69t, f0e06b5 |
| Nets across an east-west cut of the logic column | under 60% of its tracks (186) | 142 to 172 (west strip 78 to 84 against 100) | `make cut-nets`, 420f12d |
| Top global-route overflow | none | 602 after the tree, on the tiles' east edges (missed; left to the detailed router; 723 in r69t, 390 with the spine in r76) | r73t, 9871d6b |
| Tile global-route overflow | none | 0 | r69, f0e06b5 |
| Tile setup at global route, slow corner | met | -0.231 ns after the flow's repair (flow's parasitics) | r69, f0e06b5 |
| Top setup at global route, slow corner | met | +0.026 ns after the flow's repair, hold -0.065 ns (flow's parasitics; r69t: -0.331 and -0.052 ns) | r73t, 9871d6b |
| Tile setup and hold, routed, slow and fast corners | met | setup +0.102 ns, hold +0.072 ns (r69 of f0e06b5: hold -0.005 ns at one input, fixed by the ECO's new order) | r73, a025a96 |
| Tile detailed routing | no violation | 0 violations; the ECO rounds' 33 and 21 nets routed clean | r73, a025a96 |
| Tile insertion delay, slow corner | about 2.0 ns | 1.102 to 2.127 ns (0.480 to 0.933 ns fast; `make clock-figures`, flow's SPEF) | r69, f0e06b5 |
| Tile port skew | at most 0.3 ns | 0.259 ns slow, 0.124 ns typical, 0.088 ns fast | r73, a025a96 |
| Tile clock slew | at most 150 ps | 118 ps | r73, a025a96 |
| Tile sign-off | SIGNOFF PASS | SIGNOFF PASS: 29 checks pass, DRC and LVS among them; gate-level runs 24 of 24; 4.47 mW | r73, a025a96 |
| Top insertion delay and port skew | about the tile's pin latency; at most 0.5 ns | 2.161 to 4.973 ns at the slow corner, 0.950 to 2.181 ns at the fast one (`make clock-figures`, flow's SPEF); port skew 0.577 ns slow there (missed), 0.246 ns in r73t (sign-off) | r69t, f0e06b5; r73t, 523b7fe |
| Top setup, routed, after the ECO rounds | met | round 1 read -2.125 ns and -0.183 ns of hold, round 2 -0.837 and -0.087 ns, each estimated met after its edits (sign-off's extraction, placement estimates of the changed nets) | r73t, 9871d6b |
| Top detailed routing and antennas | no violation | 2 violations after the first detailed route, 0 after each ECO round (1,360 and 397 nets routed again); antenna check passes | r69t, f0e06b5 |
| Top setup and hold, routed, sign-off | met | setup -0.411 ns at 2 endpoints fed by `smp_strobe`, hold met (missed; r69t: -0.367 ns at 2, hold -0.032 ns) | r73t, 523b7fe |
| Top port skew, clock slew | at most 0.5 ns; 150 ps | 0.246 ns; 148 ps (pass; the check failed only on its pending row, now removed; r69t: 0.577 ns and 726 ps at 10 pins) | r73t, 523b7fe |
| Top slew and capacitance | no violation | 9 and 2 pins over at the slow corner, none at the SRAM test pins (missed; r69t: 23 and 5, and 4 test pins) | r73t, 523b7fe |
| Top DRC, LVS, antennas, grid, routing, IR drop, structure, levels | pass | pass, levels with the tile r73 | r73t, 523b7fe |
| Top sign-off at the fixed outline | SIGNOFF PASS | SIGNOFF FAIL: slack and electrical open, clocks failed on its pending row alone, and the record check on one figure (excepted endpoints 6,726 against 6,724 recorded); 27 checks passed | r73t, 523b7fe |
| Top gate-level runs | pass | 24 of 24, synthesized and final netlists from random starts | r73t, 523b7fe |
| Top RTL and equivalence comparisons | pass | pass on the final netlist | r73t, 523b7fe |
| Flat timing, top and four tiles | met | on sign-off's netlists and extraction: func slow setup -0.367 ns (the top's raw_slot path), fast hold -0.032 ns (beat_data[38]); shift slow setup -1.082 ns from rst_n into the tiles (4.0 to 5.2 ns in the top, 3.37 ns in a tile, against 7.5); 1,165 load-less drivers proved load-less; every path across a tile's edge in mode func passes (missed) | `make flat-timing` at edc4fcc on the release build r69 and r69t |
| Idle power | at most 15% of full load | 17.5% (5.314 of 30.378 mW; estimate, missed; 18.0% on r53 and r62 in r65) | `make power` on r69 and r69t (run again at four threads), f0e06b5 |
| 25% occupancy power | at most 45% of full load | 80.5% (24.450 mW; estimate, missed) | `make power` on r69 and r69t (run again at four threads), f0e06b5 |
| Flip-flops behind clock gates | at least 90% | 99.8% (14,229 of 14,257) | `make power` on r69 and r69t (run again at four threads), f0e06b5 |
| Multiplier and divider operands still while idle | no toggle | none in any idle window | `make power` on r69 and r69t (run again at four threads), f0e06b5 |
| Hand-off views and read-back | written, read back | views of r69 and r69t written, one corner a session; 1,298 of 1,309 port checks agree with r69t at each corner | `make views` in the release run, `make views-readback` after it, f0e06b5 |
| Static IR drop | 1.5% tile, 1.5% top | tile 0.027%, top 0.134% | r69, f0e06b5; r69t |
| Scan shift, every chain | pass | pass on both levels (run again at four threads: the release run's call passed twelve, which the script refuses) | `make scan-shift`, r69, f0e06b5 and r69t |
| `make signoff` from a clean checkout | both levels to GDS, judged whole | both levels to GDS and both sign-off runs in 4 h 51 min with eight threads, from a clone of 886199e moved forward during the run (`runs/sixth_pass.rst`); the views and own checks had not ended at landing (release run at f0e06b5: 4 h 15 min 54 s in all, twelve threads) | r73, 523b7fe |
| Sign-off | SIGNOFF PASS at both levels | tile: SIGNOFF PASS; top: SIGNOFF FAIL, slack and electrical open | r73 and r73t, 523b7fe |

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

- The top r73t misses setup by 0.411 ns at two endpoints fed by the
  register `smp_strobe`. The ECO's port-register alignment put that
  register 4.68 ns after the port, behind a line of seven buffers ahead of
  `u_west`'s gate and one of two on its leaf, and its path into
  `u_feeder1`'s beat gate enable, whose clock arrives early, then misses.
  The alignment does not yet weigh the setup of the paths that leave the
  registers it delays.
- A third ECO round on r73t (r77) cleared those two misses but rerouted the
  read path into -0.718 ns at five endpoints and put one clock pin 0.08 ps
  over the slew limit, so it is not carried further.
- Slew and capacitance miss at 9 and 2 pins of r73t: inputs of hold
  buffers on long wires (3.98 ns against 2.51), the output of the feeder
  beat register `beat_data[37]` (583 fF against 300) and one SRAM output
  (65.4 fF against 64). The feeders' beat registers drive their slices
  across the tiles unbuffered.
- Three attempts at the top's timing are on record: ECO rounds on the
  routed top, the slices' copy of the write slot (branch top-slot, r72) and
  the plan's clock spine with balanced branches (branch top-spine-slot,
  r76). The spine gave setup at global route (+0.017 ns) but more hold
  buffers and -0.348 ns of hold there, since a tile's internal tree and the
  balance lines scale differently from the slow to the fast corner; neither
  branch is merged (`runs/clock_spine.rst`).
- Idle power is 17.5% of full load against 15%, and the 25% load 80.5%
  against 45% (`make power` on the release build, estimates). The clock
  spines above the gates take most of the no-event power (5.045 of 5.314 mW
  is clock power). The 25% load keeps eight tracklets an event, so fit, result
  and the raw path do nearly full work. The spine was not carried to a final
  netlist, so its power is not measured.
- Flat timing now reads sign-off's netlists and extraction of each corner
  (`runs/own_checks.rst`). On the release build it misses setup by 0.367 ns
  and hold by 0.032 ns in mode func, as the top's own sign-off, and setup
  by 1.082 ns in mode shift from `rst_n` into the tiles' reset pins: 4.0 to
  5.2 ns in the top and 3.37 ns in a tile against the bound of one core
  period from the port, which the top's own sign-off applies only up to the
  tile pin. Splitting the bound at the pin was tried, but with the view's
  check disabled OpenSTA found no endpoint at the pin.
- The top's global route still overflows (602 in r73t, 390 in r76), on the
  tiles' east edges; the detailed router clears it.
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
