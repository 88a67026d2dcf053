Power estimate on the first netlists
====================================

``scripts/power_loads.py`` runs the testbench on the synthesized netlists in
Verilator, with cell models that Yosys writes from the typical Liberty, takes
SAIF from the simulator over the window from the first sample to the end of
the run, and reads it in OpenSTA at the typical corner with no parasitics.
Every pin was annotated, and every run printed BENCH PASS on the netlists.
The figures rest on a typical-only model and on netlists without wires, so
they are estimates. The root clock net, which a port drives, is not in any
figure (about 0.25 mW of pin load), so the idle ratio is optimistic.

r07 ran on the netlists of commit 70e1b74 and r10 on those of commit
af0d081 (merge in two cycles, reset retimed in each tile).

==========  ==========  =============  ==========  ==================
Load        Run         r07 mW         r10 mW      r10 ratio
==========  ==========  =============  ==========  ==================
full        workload    12.93          13.00       100%
25%         occupancy   10.13          10.20       78.5% (limit 45%)
no event    idle        0.94           0.98        7.6% (limit 15%)
==========  ==========  =============  ==========  ==================

Flip-flops behind clock gates in r10: 13,669 of 13,757 (99.4%, limit 90%).
The rest are 3 a tile clocked straight from ``clk`` and 76 of the top's own.

The no-event load and the gating share meet their limits. The 25% load does
not. The script also prints how often the flip-flops of each block take a
clock edge. In the tile this falls only from 5.0% at full load to 4.0% at 25%
occupancy, and the fit block stays at 3.7% against 3.6%. Most registers load
once per bin or per event whatever the occupancy, so the part that does not
scale with occupancy is far above the 27% of full load that the plan allows
for. At 12 lanes a pad or a neighbor is also active in about 61% of the
pad-bins of the occupancy run. This needs an RTL change and stays open in
the pending list.

Loads gated by their use (r11)
------------------------------

r11 ran the same script on the netlists of commit f7d016a, with
``--threads 3``. A repeat on the unchanged RTL of commit 8b2545a gave the r10
figures exactly (13.006, 10.204 and 0.991 mW), so the change below is the
effect of the RTL alone. Every load printed BENCH PASS on the netlists, and
every pin was annotated. On the RTL of the same commit, ``signoff`` passed
lock, design and bench at both levels (12 of 12 runs, latency 36 cycles)
and coverage and mutants at the top (26 of 30 and 16 of 20 caught, the same
survivors as in the mutants record).

The split by block below comes from ``report_power -instances`` on the same
SAIF, with each logic cell counted in the block of the first register that
its output reaches. This split was a one-off analysis and is not in the
repository. At 25% occupancy it showed that most of the power does not
depend on the pads at all.

=================================  ==============  ==============
Block (repeat of r10), mW           full            25%
=================================  ==============  ==============
Tile fit blocks (4)                 3.37            2.97
Top raw path and output registers   3.18            2.84
Tile lanes (4 x 14)                 2.67            1.37
Tile position units (4)             2.45            1.70
Tile control and root clocks        0.68            0.66
Top, the rest                       0.63            0.63
=================================  ==============  ==============

The occupancy run carries eight tracklets an event, as full load does, so
the fit blocks and the cluster half of the position units do the same work
in both. The raw path stores and reads out every sample whatever its value.
These parts alone came to 7.10 mW, or 55% of full load, before any lane or
position leaf is counted.

Three changes remove loads that nothing reads:

* A lane holds its sample only with a hit, because its corrected value is
  read only behind one. The hit bits and samples sit behind a strobe gate
  that ``smp_strobe`` opens, so the samples' own gates are clocked once a
  sample. Held on ``clk``, those gates first cost more than they saved.
* The fit assignment loads a bin's cluster data only for a found cluster,
  and each unit's point only when the unit takes it.
* The raw writer fills each 64-bit word by halves instead of shifting it,
  so a beat loads 32 flip-flops.

==========  ==========  ==========  =============  ==========
Load        r10 mW      r11 mW      r11 ratio      Limit
==========  ==========  ==========  =============  ==========
full        13.006      12.690      100%
25%         10.204      9.656       76.1%          45%, FAIL
no event    0.991       1.006       7.9%           15%, pass
==========  ==========  ==========  =============  ==========

Flip-flops behind clock gates in r11: 13,671 of 13,760 (99.4%, limit 90%).
The tile has 143 clock gates against 126, and 14 of them run on the strobe
clock. In the r11 split at 25% occupancy the lanes fall to 1.14 mW and the
raw path to 2.55 mW. The fit blocks (2.96 mW), the raw path, the control
(0.65 mW) and the rest of the top (0.63 mW) add to 6.79 mW, or 53.5% of full
load, so the limit cannot be reached by gating the lanes and position units,
even with both at zero.

Logic cells (all cells less buffers, SRAM macros and tiles) from the flow's
synthesis:

==========  ==========  ==========
Level       r10         r11
==========  ==========  ==========
tile        30,029      29,373
top own     12,072      12,111
==========  ==========  ==========

The tile's count varies by a few hundred cells with ABC's mapping (30,322
after the first three changes, 29,373 after the fourth), so the fall is not
a saving of the change.

The 25% load still fails. The limit assumes that the part which does not
scale with occupancy stays under about 27% of full load. It is about 54%,
because the occupancy run keeps full load's eight tracklets an event and the
raw path does not depend on the pads. Reaching 45% needs the limit or the
definition of the 25% load to be revisited, or a fit block and raw path that
cost about half of what they do now. The root clock net (0.26 mW in r11) is
still in no figure. Timing after the change has not been run, and the
strobe gate's enable path from the tile's ``smp_strobe`` pin is not yet
checked at placement.
