# Blenheim-TKL tracklet processor

The tracklet processor is a hard macro in IHP SG13G2 for the readout and
trigger ASIC of a transition-radiation detector. It takes one 10-bit sample per
pad every 13 or more core cycles from the ADC array on its west edge, finds
clusters and straight-line tracklets in four identical tiles (`tkl_tile`),
orders the tracklets by position and sends them east within a fixed latency of
36 cycles. It keeps three events of raw samples in four SRAMs for readout on a
level-1 accept. The core clock is 133 MHz, and an APB slave on its own 25 MHz
clock configures it. `LANES` is 12, so the macro serves 48 pads.

![Routed tkl_top, run r41](runs/tkl_top_route.png)

The picture shows the routed top (run r41): the west feeder strip, the four
tiles, the 240 um logic column against their east edges and the SRAM column
on the east edge. The routed tile (run r40) is in `runs/tkl_tile_route.png`, the earlier
placements in `runs/tkl_top_place.png` and `runs/tkl_tile_place.png`.

**Status: not signed off.** Both levels are routed to GDS and each has been
judged whole by `signoff run`. The tile after its timing ECO (run r44,
sign-off run r45) passes every check but port skew (0.52 ns against 0.3),
with setup +0.085 ns and hold +0.071 ns. The top (run r41 on the views of the earlier tile r22,
sign-off run r43) passes IR drop, the grid, routing, structure, crossings
and the constraint checks (its LVS and DRC had not ended after 1 h 37 min,
when this was written), and fails setup (-2.78 ns), hold (-0.46
ns), port skew, slew and capacitance, antennas and the RTL and gate-level
comparisons. The top's logic column was widened to 240 um so that its buses
route. `signoff/pending` lists every open item with its figure and cause.

`make signoff` has taken both levels from a fresh clone (commit 2b0513d,
run r39) to GDS, judged each whole and run the project's own checks in one
go. The tile came out exactly as r22, and the top on its views reads -4.73 ns
of setup and -0.48 ns of hold. Repair at global route, with its parasitics,
then took the tile from -2.72 to -0.13 ns there (r40) and the top from -3.36
to -1.19 ns (r41). Both routed without a violation: the tile meets setup
with the flow's extraction (+0.14 ns, r40) and the top, still on the views of
r22, reads -2.07 ns (r41); sign-off's figures are in the status above
(runs/third_pass.rst).

## RTL freeze

The RTL is frozen as it stands at commit b851c88. A later RTL change needs a
reason from a report, a review case or a failing test. The outline at freeze,
from the measured cell areas, is 783.36 x 990.36 um for the tile (58.0%) and
1046.40 x 4074.84 um for the macro (51.9% of the core less tiles and SRAMs),
as `runs/rtl_freeze.rst` records. The macro's outline changed after the
freeze without an RTL change: at 52% its global route did not converge in
three attempts, so its logic column is now as wide as its buses (240 um) and
the macro is 1212.00 x 4074.84 um, 24.4% by the same rule (runs r28 to r33).

## Targets

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Latency, bin 29 to first word | at most 40 cycles, identical for every event | 36 cycles, spread 0 | bench `workload`, d10d764 |
| Sample interval without stall | 13 cycles | 13 cycles | bench `workload`, d10d764 |
| Bench runs | all pass | 12 of 12 on RTL, both levels | `signoff --only bench`, e778bb7 |
| Coverage, mutants (top) | 90% lines and branches; 85% and 70% of mutants | 99.7% and 99.7%; 96.7% and 100% of mutants | `signoff --only coverage,mutants`, e778bb7 |
| Coverage, mutants (tile) | 90% lines and branches; 85% and 70% of mutants | 99.5% and 99.7%; 86.7% and 85% of mutants with the tile bench at its own ports (the design's own bench alone, which binds at a release: 83.3%, missed) | `signoff --only coverage,mutants`, 6c168cf |
| Cells a tile | about 17,000 | 29,373 logic cells | r11, f7d016a |
| Cells of the top's own | about 14,000 | 12,111 logic cells | r11, f7d016a |
| Cells in all | about 82,000 | about 129,600 logic cells | r11, f7d016a |
| Tile utilization | 58% | 58.0% | r18, b851c88 |
| Top utilization (own cells over core less tiles and SRAMs) | 52% | 24.4% by the outline (missed: at 51.9% global routing did not converge in three attempts) | r28, r29, r31 at 51.9%; r32, e53310d |
| Tile setup slack at placement, slow corner | within 5% of 7.5 ns | +0.080 ns | r18, b851c88 |
| Tile setup and hold at global route, slow corner | met | -0.13 ns setup, TNS -0.91 ns (missed; -2.72 ns in r22, which the project's report had read from placement estimates as -0.031 ns) | r40, 2407a00 |
| Top setup at global route, slow corner | met | -1.19 ns, TNS -36.5 ns (missed; -3.36 ns in r37) | r41, 2407a00 |
| Top setup slack at placement, slow corner | within 5% of 7.5 ns | +0.239 ns (at the 52% outline) | r19, b851c88 |
| Top setup after the clock tree, slow corner | met | -1.459 ns on a chain of about 40 rebuffer cells that the repair strung; hold -0.058 ns (placement parasitics) | r33, e53310d |
| Top global-route overflow | none | 177 after 50 rounds, in the cells on the tiles' edges (missed; left to the detailed router) | r33, e53310d |
| Tile global-route overflow | none | 0 | r22, b015504 |
| Idle power | at most 15% of full load | 36.8% on the final netlists (estimate, missed: the clock trees take 16.3 of 16.9 mW); 7.9% on the synthesized netlists | `power_loads.py` on r22 and r37; r11 |
| 25% occupancy power | at most 45% of full load | 87.9% on the final netlists (estimate, missed); 76.1% on the synthesized netlists | `power_loads.py` on r22 and r37; r11 |
| Flip-flops behind clock gates | at least 90% | 99.4% (13,671 of 13,760, final netlists) | `power_loads.py` on r22 and r37 |
| Static IR drop | 1.5% tile, 1.5% top | tile 0.11% (sign-off, ideal supplies at its Metal5 pins) | r34, 51c6428 |
| Tile detailed routing | no violation | 0 violations in 46 min, 0 antenna violations | r22, b015504 |
| Tile setup, routed, slow corner, flow extraction | met | +0.14 ns after repair at global route (r40); +0.28 ns after the timing ECO (r44, sign-off not yet run) | r40, 2407a00; r44, fc52983 |
| Top setup, routed, slow corner, flow extraction | met | -2.07 ns, TNS -93.0 ns (missed; on r22's views) | r41, 2407a00 |
| Tile setup and hold, routed, slow corner | met | setup +0.085 ns, hold +0.071 ns after the timing ECO (sign-off; -0.061 ns in r42, -4.143 ns in r34) | r45 of r44, fc52983 |
| Tile sign-off checks other than timing | pass | all pass but port skew, 0.521 ns against 0.3 (0.29 ns in r34); mutants pass with the tile bench at its own ports | r45 of r44, fc52983 |
| Top detailed routing | no violation | 0 violations in 17 min after 184 global-route overflow; 9 nets on TopMetal1 (sign-off) | r37, fc220a4; r38 |
| Top setup and hold, routed | met | setup -2.783 ns (414 endpoints), hold -0.460 ns (4 endpoints), sign-off on r22's views (r38: -5.954 and -0.715 ns) | r43 of r41, 9a2d2b3 |
| Top DRC, LVS, IR drop, grid, structure, crossings, constraints | pass | pass (DRC 0 violations with the tiles and SRAMs as black boxes; power 55.0 mW at the workload, typical corner) | r38, fc220a4 |
| Top antennas, slew, capacitance | no violation | antennas still open; 282 pins over slew, 230 over capacitance at the slow corner (r38: 881 and 372) | r43 of r41, 9a2d2b3 |
| Flat timing, top and four tiles | met | func slow setup -4.833 ns, hold -0.989 ns; fast hold -0.701 ns across tile 3 (flow parasitics) | `make flat-timing` on r22 and r37 |
| Clock insertion and skew, slow corner | -- | tile 3.01 to 3.61 ns, skew 0.60 ns; top 1.68 to 7.08 ns, skew 1.79 ns | `make clock-figures` on r22 and r37 |
| Scan shift, every chain | pass | pass at both levels (final netlists) | `make scan-shift` on r22 and r37 |
| No unknown control output after reset | pass | pass (final netlists, Icarus) | `four_state.py` on r22 and r37 |
| `make signoff` from a clean checkout | both levels to GDS, judged whole | done in one go: tile SIGNOFF OPEN (setup -4.143 ns, mutants), top SIGNOFF FAIL (its record check compares with r38's figures; setup -4.726 ns, hold -0.478 ns); scan shift and four-state pass, flat timing fails (-3.604 ns, hold -0.884 ns) | r39, 2b0513d |
| Sign-off | SIGNOFF PASS at both levels | tile: open items setup and mutants (r34); top: see `signoff/pending` (r38) | r34, r38 |

Power figures rest on the typical corner and on synthesized netlists without
wires, so they are estimates. `runs/runs.rst` has the table of runs and a
record of each run that decided something.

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
| `make eco-tile eco-top` | one timing ECO round on a routed level with sign-off's parasitics (did not converge on r22) |
| `make names-tile` | scan port names of a tile routed before r22's fix, then its final stage |
| `make timing-tile timing-top` | setup and hold of a level at a stage (`REPORT_STAGE`, default `3_place`) |
| `make congestion-top` | global-route congestion of the placed top |
| `make early` | `signoff --early` on both placed levels |
| `make check-floorplan` | floorplan and scan targets of both placed levels |
| `make scan-shift` | a pattern shifted through every scan chain of both levels |
| `make four-state` | no unknown control output after reset, in Icarus |
| `make flat-timing` | the top and its four tiles timed flat, each mode and corner |
| `make clock-figures` | utilization, insertion delay and skew of each level |
| `make power` | power of the three loads on the synthesized netlists, or on others named by `--tile-netlist` and `--top-netlist` |
| `make signoff` | `make layout`, then `signoff run` on each level and every check above |

`build/` is a work folder outside the repository's content, and every result
can be rebuilt from the committed files.

## Documents

- `doc/specification.rst`: the function, pipeline, floorplan and clocking.
- `doc/interface.rst`: ports, word layouts, registers, resets and the
  outcome wherever requests meet.
- `doc/design_review.rst`: the review table of the plan.
- `runs/`: the table of runs, their records and the layout pictures.

## Open

- The top misses setup and hold. On r22's views, with repair after global
  routing, the rebuffer chains removed and the detailed router held to
  Metal5, the routed top reads -2.07 ns with the flow's extraction (r41, -4.83
  ns in r37); its sign-off run and a run on the views of the tile r40 are
  next. The top's registers wait for the tiles' insertion through long
  chains of delay buffers, which sets its port skew.
- The top's gate-level runs fail (r38, r39): the sign-off command simulates
  the tile as its RTL from a random start, and a tile whose internal reset
  starts low sees no reset edge and keeps its fit block's step counter. This
  is a `tool:` row in `signoff/pending`. Both synthesized netlists pass all
  12 bench runs together in Icarus with the kit's models, but that run is
  not yet a committed check of the project.
- The top's RTL comparison fails on registers that synthesis merged or holds
  inverted (2 outputs and 43 registers, r38). Holding the merging off has
  not been tried.
- The tile's port skew is 0.52 ns against 0.3 since its tree took
  sg13g2_buf_8 roots (r45; 0.29 ns in r34). Not yet diagnosed. Its timing
  is met at sign-off after repair at global route and one ECO round.
- Antennas at the top: the flow's repair stalls in its reroute among the
  remaining overflow, so only the diodes at the tiles' edges stand.
- The top's utilization is 24.4% against 52%, since the logic column at the
  52% width could not route (three attempts, `runs/second_pass.rst`).
- The 25% occupancy power is 87.9% of full load against 45% (estimate). The
  occupancy load keeps eight tracklets an event, so the fit blocks and the raw
  path, about 54% of full load, do not scale with it. On the final netlists
  the clock trees take most of the idle load: idle 36.8% and occupancy 87.9%
  of full load (estimates).
- The cell counts are well above the estimates at every accepted lane count.
- The tile's mutant bar over all modules is met with its own-port bench
  (86.7%) but not by the design's own bench alone (83.3%), which binds at a
  release.
