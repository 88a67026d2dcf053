Tile clock tree and routing
===========================

The first tile runs past placement used the RTL of commit 8b2545a (no scan
chains, the load changes of r11 not yet in), at 6 and 8 threads.

r16: no corridors
-----------------

The tile went through the clock tree, global and detailed routing with the
flow of commit 83eb303. Global routing needed no extra iterations:

::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    Metal2           67769         50216           74.10%             0 /  0 /  0
    Metal3          204125         59206           29.00%             0 /  0 /  0
    Metal4          166647         56817           34.09%             0 /  0 /  0

Detailed routing took 54 minutes at 6 threads and ended with no violation
after one antenna repair (2 antenna violations found at global route).
Utilization rose from 58% at placement to 67% with the tree, the repairs and
the hold buffers. The slack at the end of global routing was -0.033 ns.
Its database was overwritten by the next run before the final stage, so it
has no GDS or sign-off figures. The routed copy served the flat-timing
script's plumbing test.

r17: eleven Metal4 corridors
----------------------------

The corridors of commit cf6eab7 cut the tile's Metal4 resource to 40%:

::

    Metal2     Vertical       207442         67769          67.33%
    Metal4     Vertical        82614         66415          19.61%

At the Metal2 adjustment of 0.65, global routing ran over 120 rip-up
iterations without clearing the overflow and was stopped. With 0.45 on Metal2
(commit 21ae39c) it routed in seven iterations:

::

    Metal2          110025         76095           69.16%             0 /  0 /  0
    Metal3          204125         75590           37.03%             0 /  0 /  0
    Metal4           66415         35650           53.68%             0 /  0 /  0

After global routing and repair, mode ``func`` at the slow corner read
+0.299 ns of setup and +0.062 ns of hold (``make timing-tile`` on
``5_1_grt``, placement parasitics). Detailed routing was stopped at 40% of
its first pass to free the cores for the run with the scan chains and the
load changes, so its figures come from that run.
