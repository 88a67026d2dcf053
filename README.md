# Blenheim-TKL tracklet processor

The tracklet processor is a hard macro in IHP SG13G2 for the readout and
trigger ASIC of a transition-radiation detector. It takes one 10-bit sample per
pad every 13 or more core cycles from the ADC array on its west edge, finds
clusters and straight-line tracklets in four identical tiles (`tkl_tile`),
orders the tracklets by position and sends them east within a fixed latency of
36 cycles. It keeps three events of raw samples in four SRAMs for readout on a
level-1 accept. The core clock is 133 MHz, and an APB slave on its own 25 MHz
clock configures it. `LANES` is 12, so the macro serves 48 pads.

![Routed tkl_top of run r102](runs/tkl_top_r102.png)

The picture shows the routed top of run r102 (r92t after its sixth ECO
round) at the outline fixed at RTL freeze: the west feeder strip, the four
tiles, the 74 um logic column against their east edges and the SRAM column
on the east edge. The routed tile of r79, equal to r89's, is in
`runs/tkl_tile_r79.png`; the pictures of earlier runs
(`runs/tkl_top_r89.png` of r89t, `runs/tkl_top_r79.png` of r79t, `runs/tkl_top_r73.png` and `runs/tkl_tile_r73.png` of r73,
`runs/tkl_top_release.png` and `runs/tkl_tile_release.png` of the
release, `runs/tkl_top_route.png` of r62, `runs/tkl_tile_route.png` of r53)
stay for their records.

**Status: the tile is signed off; the top is not.** The last judged
whole run of the tile, r92 (`make signoff NUM_CORES=8` from a fresh clone of
53ab876, `runs/ninth_pass.rst`), gives `SIGNOFF PASS` (setup +0.102 ns,
hold +0.072 ns). The best judged top is r102 (`runs/tenth_pass.rst`): r92t's
first ECO round, carried on a copy through a new router session (r101), then
rounds 2 to 6 of `make eco-top`. Its whole sign-off passes 28 checks, DRC,
LVS, antennas, IR drop, the gate-level runs, the electrical limits (first
time at the top) and the recorded figures among them, and fails on hold by
0.018 and 0.021 ns at two endpoints and on port skew by 0.26 ns at one
register (`SIGNOFF FAIL`; both are pending rows). Flat timing of r102 (r108)
misses only that hold path; mode shift's reset path, 0.203 ns short in r89,
has 0.419 ns to spare. The ECO rounds do not settle: the cells that a round
adds find no free site beside their pins in the logic column and are
legalized 130 to 490 um away, and their detours are the next round's misses
(r102, r106, r107, r110, r111). The ECO now keeps the best level of its
rounds, makes light rounds near every limit, no longer stacks clock splits
beside their drivers (the cause of the port skew miss), legalizes within
bounds first, keeps registers out of the antenna loop's sizing and stops on
a failed extraction (b4212f7 to e70f362); none of this has yet run in a
whole `make signoff`. `make signoff` of e064daa (r107, moved to 25d1759 for
pending rows alone) ran meanwhile: its reroute session left a clock net
open, which its unchecked extractions carried through the rounds: its tile
gives `SIGNOFF PASS` again (setup +0.102 ns, hold +0.072 ns), its top
`SIGNOFF FAIL` on that net (routing, LVS, extraction), the recorded setup
figure, and, open, setup -0.960 ns at `read_start`, hold -0.016 ns and port
skew 0.809 ns; its flat timing fails on the open net's missing wire too,
with mode shift's reset path met (+0.495 ns) (`runs/tenth_pass.rst`). Release 1.0 (runs r69 to r71,
`runs/release.rst`) is `make signoff` of f0e06b5; its figures stay in the
table below where no later run replaced them. `signoff/pending` lists every
open item with its figure and cause.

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
| Coverage, mutants (top) | 90% lines and branches; 85% and 70% of mutants | 99.8% and 99.7%; 93.3% and 95% on the design's own bench | r79t, e2cb2a7 |
| Coverage, mutants (tile) | 90% lines and branches; 85% and 70% of mutants | 99.5% and 99.7%; 86.7% and 80% on the tile's own design bench | r79, e2cb2a7 |
| Cells a tile | about 17,000 | 30,129 logic cells (missed at every accepted lane count; planned size 30,100) | r69, f0e06b5 |
| Cells of the top's own | about 14,000 | 11,412 logic cells (planned size 11,400) | r69t, f0e06b5 |
| Cells in all | about 82,000 | 131,928 logic cells (planned size 131,800) | r69t, f0e06b5 |
| Tile outline | 775,809 um2 (783.36 x 990.36 um) | 783.36 x 990.36 um, 63.8% after routing | r69, f0e06b5 |
| Macro outline | 4,263,913 um2 (1046.40 x 4074.84 um) | 1046.40 x 4074.84 um (goal passes) | r69t, f0e06b5 |
| Top utilization (own cells over core less tiles and SRAMs) | 52% | 53.0% at placement (r48); 65.4% after routing and two ECO rounds (r79t; 66.7% in r69t) | r48, 7f0a02c; r79t, e2cb2a7 |
| Nets across an east-west cut of the logic column | under 60% of its tracks (186) | 142 to 172 (west strip 78 to 84 against 100) | `make cut-nets`, 420f12d |
| Top global-route overflow | none | 0 after the tree (r92t, as r89t and r79t; r73t: 602, r69t: 723) | r92t, 4c7b0b4 |
| Tile global-route overflow | none | 0 | r69, f0e06b5 |
| Tile setup at global route, slow corner | met | -0.231 ns after the flow's repair (flow's parasitics) | r69, f0e06b5 |
| Top setup at global route, slow corner | met | -0.200 ns at `u_west`'s gate enable and -0.187 ns of hold after the flow's repair (flow's parasitics, with the tiles' inputs held 0.35 ns tighter; r79t: 0.000 ns) | r89t, c925587 |
| Tile setup and hold, routed, slow and fast corners | met | setup +0.102 ns, hold +0.072 ns (r69 of f0e06b5: hold -0.005 ns at one input, fixed by the ECO's new order) | r79, e2cb2a7 (as r73) |
| Tile detailed routing | no violation | 0 violations; the ECO rounds' 33 and 21 nets routed clean | r73, a025a96 |
| Tile insertion delay, slow corner | about 2.0 ns | 1.098 to 2.122 ns (0.478 to 0.931 ns fast; `make clock-figures`, flow's SPEF) | r79, e2cb2a7 |
| Tile port skew | at most 0.3 ns | 0.259 ns slow, 0.124 ns typical, 0.088 ns fast | r73, a025a96 |
| Tile clock slew | at most 150 ps | 118 ps | r73, a025a96 |
| Tile sign-off | SIGNOFF PASS | SIGNOFF PASS: 29 checks pass, DRC and LVS among them; gate-level runs 24 of 24; 4.47 mW (r107: setup +0.102 ns, hold +0.072 ns, record within bounds, from a fresh clone) | r107, e064daa (as r92, r89 and r73) |
| Top insertion delay and port skew | about the tile's pin latency; at most 0.5 ns | port skew 0.352 ns slow, 0.222 ns typical, 0.144 ns fast in sign-off (r79t: 0.498 ns slow); insertion 1.607 to 4.820 ns slow in r79t (`make clock-figures`, flow's SPEF) | r89t, c925587; r79t, e2cb2a7 |
| Top setup, routed, after the ECO rounds | met | the rounds of r102 read -0.522, -0.237, -0.732, -0.012 and -0.898 ns of setup at the starts of rounds 2 to 6 and +0.096 ns after the sixth (sign-off's extraction, the flow's constraints), so the last level need not be the best; the ECO now keeps the best level (b4212f7; r103 put r102's level back after a worse seventh round); the rounds' new cells are legalized 130 to 490 um from their pins in every round (no free site beside the SRAMs' pins), which is why they do not settle | r102, ddc1c8a; r103, 963d0ca; r111, 916ff0a |
| Top detailed routing and antennas | no violation | 0 violations and antenna check pass in r102's sign-off: the first round's short cleared in a new router session (`flow/eco_reroute.tcl`), its stuck antenna net by a stronger gate (r101) | r102, ddc1c8a |
| Top setup and hold, routed, sign-off | met | setup +0.096 ns; hold -0.018 ns at the slow corner (`u_tile3/scan_out[0]` into `samples[479]`'s scan input) and -0.021 ns at the fast corner (`beat_data[59]` into `raw_write_data[123]`), one endpoint each (missed; r89t: +0.016 and +0.078 ns) | r102, ddc1c8a |
| Top port skew, clock slew | at most 0.5 ns; 150 ps | 0.760 ns at `u_sort_north.word[125]`, the register ahead of `scan_out[1]`, behind three clock splits beside their drivers (missed; 0.445 ns typical, 0.270 ns fast); clock slew 148.5 ps (pass). r89t: 0.352 ns and 133.1 ps | r102, ddc1c8a |
| Top slew and capacitance | no violation | none (pass; first time at the top): the repeaters on `scan_mode`'s net from placement (b026ec8) and the rounds left no pin over a limit. r89t: 4 pins of `scan_mode`'s net at 2.792 ns against 2.507 | r102, ddc1c8a |
| Top DRC, LVS, antennas, grid, routing, IR drop, structure, levels | pass | pass, levels with the tile r92; IR drop 0.133% | r102, ddc1c8a |
| Top sign-off at the fixed outline | SIGNOFF PASS | SIGNOFF FAIL: 28 checks passed, DRC, LVS, electrical limits, antennas and the recorded figures among them; slack (hold, two endpoints) and clocks (port skew, one register) failed, and electrical on its pending row, which nothing failed under (removed in 25d1759) | r102, ddc1c8a |
| Top gate-level runs | pass | 24 of 24, synthesized and final netlists from random starts | r102, ddc1c8a |
| Top RTL and equivalence comparisons | pass | pass on the final netlist (3213 of 3213 registers proved equal) | r102, ddc1c8a |
| Flat timing, top and four tiles | met | on sign-off's netlists and extraction, port budgets from the top's own registers: setup met in both modes (func slow +0.100 ns, shift slow +0.419 ns: the reset path into the tiles, -0.203 ns in r89, met with the ECO's reset sizing), hold +0.131 ns at the slow corner; hold -0.021 ns at the fast corner at the top's own path `beat_data[59]` into `raw_write_data[123]` (missed, as in sign-off); no path across a tile misses | `make flat-timing` on r102 (r108) |
| Idle power | at most 15% of full load | 17.1% (5.137 of 30.021 mW; estimate, missed; 16.9% in r79) | `make power` in r89, c925587 |
| 25% occupancy power | at most 45% of full load | 80.3% (24.115 mW; estimate, missed; 72.7% against 73.4% on synthesized netlists with the position change of branch tile-position-power, not merged) | `make power` in r89, c925587; r90 |
| Flip-flops behind clock gates | at least 90% | 99.8% (14,229 of 14,257) | `make power` in r89, c925587 |
| Multiplier and divider operands still while idle | no toggle | none in any idle window | `make power` in r79, e2cb2a7 |
| Hand-off views and read-back | written, read back | views of r79 and r79t written, one corner a session; read-back last run on the release views (1,298 of 1,309 port checks agree with r69t at each corner) | `make views` in r79, e2cb2a7; `make views-readback`, f0e06b5 |
| Static IR drop | 1.5% tile, 1.5% top | tile 0.027%, top 0.134% | r69, f0e06b5; r69t |
| Scan shift, every chain | pass | SCAN SHIFT PASS on both levels; four-state and gate-level checks pass too | `make scan-shift four-state gate-sim` in r89, c925587 |
| `make signoff` from a clean checkout | both levels to GDS, judged whole | r107 from a fresh clone of e064daa ran the tile and the top through six ECO rounds without a stop (the first round went on in a new router session by itself), but the reroute session left one clock net open and the rounds went on past the failed extraction, so the top cannot pass (fixed in e70f362, not yet run); r89 had stopped three times in the ECO | r107, e064daa (moved to 25d1759) |
| Sign-off | SIGNOFF PASS at both levels | tile: SIGNOFF PASS (r92); top: SIGNOFF FAIL on hold (0.018 and 0.021 ns, two endpoints) and port skew (0.26 ns over, one register) | r92, 53ab876; r102, ddc1c8a |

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
| `make eco-top` | up to nine ECO rounds on the routed top with sign-off's parasitics (`TOP_ECO_ROUNDS`), until a round reads every limit met and every port register within the port clocks' bound: port register clocks toward the mean arrival within their registers' slack (in rounds 7 and 8 also past the clock splits ahead of a late group's gate, after which the port clocks stay as they are), long clock wires, macro ties, the tiles' reset buffers, slow and overloaded wires, then repair without `sg13g2_buf_1` or `sg13g2_buf_2` and hold repair; a light round near every limit; a router violation's nets routed again in a new session; the best level of the rounds kept (`flow/eco_best.py`, `runs/tenth_pass.rst`) |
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

- The top r102 (r92t after its sixth ECO round, on a copy) misses hold by
  0.018 ns (slow) and 0.021 ns (fast) at one endpoint each, and port skew
  by 0.26 ns at `u_sort_north.word[125]`; every other check of sign-off
  passes, the electrical limits among them for the first time at the top
  (`runs/tenth_pass.rst`). The rounds do not settle: each round's timer
  reads +0.19 ns of setup and +0.08 ns of hold after its edits, and the
  routing of its new cells moves other paths (r102's rounds read -0.522,
  -0.237, -0.732, -0.012 and -0.898 ns of setup at their starts). The ECO
  now keeps the best level of its rounds, and a level within 0.1 ns and five
  pins of every limit gets a light round (b4212f7, 8857a5b). The late port
  register sat behind three clock splits that the ECO had put beside their
  drivers; such splits are now taken out and replaced by a stronger driver
  (r105 moved it from 5.29 to under 4.94 ns). None of this has yet run in a
  whole `make signoff`. The cells that the rounds add are legalized 130 to
  490 um from their pins in every round, since the logic column has no free
  site beside the SRAMs' data inputs, the raw write registers and the
  sorters; room there (placement padding or a density limit along the
  SRAMs' west edges) is the next attempt.
- `make signoff` has not yet run through in one go with the top's ECO. In
  r89 the ECO stopped on an antenna repair and twice on RSZ-0074; in r92 it
  stopped on a short that the detailed router left in the round's own
  session, which a new session clears (94af845 hands the round over to
  `flow/eco_reroute.tcl` there), and on an antenna net that a stronger gate
  cleared (ddc1c8a, r101). r107 (`make signoff` of e064daa) ran through
  the rounds, but the reroute session's sizing of a register left its clock
  net open, and the loop did not stop on the failed extraction (both fixed
  in e70f362).
- `make signoff` does not renew the recorded figures of `runs/signoff.csv`;
  a change that moves them beyond their bounds needs a `--record` run and a
  commit of the file before sign-off passes. In r79 and r89 that was done
  by hand beside the run, and in r89 a script's misread of a pending row's
  name failed the top's slack check.
- Attempts at the top's timing on record: ECO rounds on the routed top, the
  slices' copy of the write slot (branch top-slot, r72), the plan's clock
  spine with balanced branches (branch top-spine-slot, r76), the scaled
  estimates (r78), the stronger rounds (r81 to r84) and the rounds of r89t
  with the ranked split, delay cells kept for hold and rounds until clean,
  which met setup and hold.
- Idle power is 17.1% of full load against 15%, and the 25% load 80.3%
  against 45% (`make power` in r89, estimates). The top's tree above its
  gates takes about 3.2 mW whatever the gates do (r73t, typical, estimate).
  Delay cells in place of its delay lines (branch `top-delay-cells`,
  `runs/delay_cells.rst`) would save 0.53 to 0.67 mW; the proc is not in
  the flow. The 25% load keeps eight tracklets an event, so fit, result,
  position and the raw path do nearly full work in both loads; a third
  attempt, the position dividers held still for clusters of offset zero
  (branch tile-position-power, `runs/position_power.rst`), gained 0.7 points
  on synthesized netlists and is not merged.
- Flat timing of r102 (r108) meets setup in both modes and hold at the
  slow corner, and misses hold at the fast corner by 0.021 ns on the top's
  own path `beat_data[59]` into `raw_write_data[123]`, the same miss as in
  sign-off. Mode shift's setup from `rst_n` into the tiles' reset pins,
  0.203 ns short in r89 (r94), now has 0.419 ns to spare, since the ECO
  sizes every cell between `rst_n` and the tiles' reset pins (4c7b0b4; 15
  of 25 sized in r92t's first round).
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
