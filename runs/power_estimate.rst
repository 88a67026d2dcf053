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
