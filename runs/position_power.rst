Position unit power at 25% occupancy
====================================

This is the third attempt at the 25% load, on branch
``tile-position-power``, which is not merged: it gains 0.7 points and
leaves the ratio far above its limit. The 25% occupancy load must take at
most 45% of the full load's standard-cell power. On the synthesized netlists of main (0a93e65) it takes
73.4%, and the position block 68.1% of its own full-load power. Every power
figure in this record comes from ``make power-synth NUM_CORES=3`` at the typical
corner on synthesized netlists without wires, so all of them are estimates.
The top's netlist is the same in every run (sha256 f6222c442c8d), and only
the tile was synthesized again after each change.

Cause
-----

The occupancy run keeps two tracks a tile over all 30 bins, so each tile
chooses two clusters and starts both position dividers in nearly every bin,
as at full load. Only the leaves scale with the pads, since they load only
for a pair with an open lane. The block was split by register name with the
classification of ``scripts/power_loads.py`` and a finer block table in the
build folder (not committed). On main the dividers were the largest part and
kept 79% of their full-load power:

==================================  ===========  ===========  ========
Position block, mW (4 tiles)        Full         25%          25%/full
==================================  ===========  ===========  ========
Leaves and three-pad logic          0.848        0.375        44%
Held rankings                       0.384        0.313        82%
Chosen clusters (1)                 0.300        0.270        90%
Dividers and position registers     0.906        0.717        79%
South neighbor's value (2)          0.034        0.007        22%
==================================  ===========  ===========  ========

(1) The block table's pattern ``cluster*`` also takes the tile control's
``cluster_valid``, ``cluster_first`` and ``cluster_last``, about 0.06 mW in
both loads. (2) The south neighbor lane's ``value`` register is named
``u_position.value`` after its output and falls into the position block.

In the model's events of the two runs, 994 of the 2,880 chosen clusters at
25% occupancy have equal side pads, against 6 of 3,840 at full load. The
narrow tracks of the occupancy run often light one pad alone.

Change
------

A cluster with equal side pads has offset zero. Its divider now gets no
start or step, so the remainder and quotient registers and the partial
remainder stay still, and only the position register loads at the finish.
The divide bit loads at stage 5 beside the found bit, so start and step
are still one register and one stage bit. The divider masks its stale
quotient when the dividend is zero (8f50143, 3cf8486).

Bit 7 of the offset (``half``) was a register with an enable of its own,
which synthesis does not gate for a single flip-flop, so it took a clock
edge in every cycle. It is now compared from the chosen operands, which
hold from stage 5 to the next choice, when the position register loads.

The latency stays at 36 cycles. Both loads still choose and divide two
clusters a tile in nearly every bin, so the position block cannot fall to
a quarter of its full-load power with these workloads.

Results
-------

======================  ============  ============  ============  ============  ============
Load, mW (estimates)    0a93e65       8f50143       60be746       3cf8486       ba797d7
======================  ============  ============  ============  ============  ============
Full                    14.822        14.781        14.529        14.802        14.707
25% occupancy           10.874        10.741        10.729        10.761        10.658
No event                0.490         0.491         0.491         0.491         0.491
25%/full (limit 45%)    73.4%         72.7%         73.8%         72.7%         72.5%
Idle/full (limit 15%)   3.3%          3.3%          3.4%          3.3%          3.3%
Position block, full    2.471         2.421         2.141         2.422         2.329
Position block, 25%     1.682         1.545         1.501         1.545         1.450
Position 25%/full       68.1%         63.8%         70.1%         63.8%         62.3%
Tile netlist, sha256    382e11986fce  ac8045df3e5c  16778b110686  9871ee91f457  80f01f75f861
======================  ============  ============  ============  ============  ============

At 3cf8486 the dividers and position registers take 0.852 mW at full load
and 0.577 mW at 25% (67.7%), of which their flip-flops 0.381 and 0.259 mW
(main: 0.433 and 0.383 mW). The other parts of the position block moved by
at most 0.005 mW. The tile's flip-flops in ``u_position`` take a clock edge
in 5.7% of the cycles at 25% occupancy (main: 7.0%). Gating stays at 14,233
of 14,261 flip-flops behind clock gates, and every position register sits
behind the root gate and one inferred gate.

The leaf trial (60be746) loaded a pair's sum, difference and pad only when
the pair holds a local maximum, and the found bits in every bin. At full
load every pair is open in every bin but only about 37% hold a local
maximum, against 48% and 33% at 25% occupancy, so it saved 0.280 mW at
full load and 0.044 mW at 25%, and the ratio rose to 73.8%. It was
reverted (2f4182f).

The held-ranking trial (ba797d7) reloaded the second candidate of each
held ranking only when two of its four leaves held a cluster, or to clear
it. In the model's events that is 15% of the bins for the ranking of pads 0
to 7 and none for that of pads 8 to 11 at 25% occupancy, and 26% and 13% at
full load. The held rankings' flip-flops fell from 0.277 to 0.179 mW at
full load and from 0.248 to 0.144 mW at 25%, and the macro's ratio to
72.5%. The tile's mutant run then drew a mutant in the new enable
(``below - 4'd0``), which only adds loads and which no bench can see, and
caught 25 of 30 (83.3%, bar 85%). The change was reverted (0a6e5b1), so the
branch ends at the RTL of 3cf8486.

Bench runs, cells and timing
----------------------------

After each change ``signoff run --only design,bench`` passed at both
levels: 15 of 15 items on the tile and 16 of 16 on the top, with
``FIGURE latency_cycles 36``, ``FIGURE latency_spread_cycles 0`` and
``FIGURE sample_interval_cycles 13``. With the zero-dividend mask removed
as a check, the tile bench failed in ``tile_settings`` and ``tile_flags``,
and with the clearing term of the held-ranking trial removed, in every run.

============================================  =========  =========
Synthesized tile (slow corner)                0a93e65    3cf8486
============================================  =========  =========
Logic cells, flat flow synthesis              30,129     30,530
Position unit alone (``make unit-cells``)     5,427      5,403
Position unit flip-flops                      378        378
Worst arrival into the divider registers      4.655 ns   4.431 ns
Worst arrival into the position registers     4.170 ns   4.140 ns
============================================  =========  =========

The flat count moves by up to 400 cells between these runs while the unit
alone shrinks, because ABC maps the flat tile anew after any change (the
result block, unchanged, varied between 60,996 and 62,796 cells over the
four tiles). The arrivals are from OpenSTA on the synthesized netlist with
ideal clocks, 0.2 ns of uncertainty and the reset net cut, since synthesis
leaves it as one net of about 2,800 pins. The flow's own synthesis report
times that net as well and gives no usable figure.

Coverage and mutants
--------------------

``signoff run --only coverage,mutants`` on the tile at the final RTL
(0a6e5b1, equal to 3cf8486) passed: 99.4% of lines and 99.7% of branches,
26 of 30 mutants caught (86.7%, bar 85%) and 16 of 20 in control logic
(80.0%, bar 70%), as on 3cf8486 before the held-ranking trial. One survivor
lies in the position divider::

    survivor 28 (all): rtl/tkl_position_divider.sv:83: u_position.g_cluster[1].u_divider.position[12]
    inverted in 'position <= bit_high ? placed[1] : placed[0];'

Bit 12 of a position is set only for a negative offset at pad 0, where the
pad field borrows, so the tile's benches never give cluster 1 that case
with that last quotient bit.

Not run
-------

Placement, routing and the final netlists were not run, so ``make
power-final`` was not run either. The top was synthesized once with the
tile views of an earlier run, since the tile's ports did not change.
Gate-level simulation, equivalence, the top's coverage and mutants and the
other sign-off groups were not run. The sign-off's ``power`` check and
``doc/power.rst`` were not brought up to date. The operand group
``position-divider`` of ``scripts/power_blocks.map`` still names
``u_divider.half``, which no longer exists, so it counts 224 bits instead
of 232.
