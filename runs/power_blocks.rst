Power by block on the final netlists
====================================

``scripts/power_loads.py`` now splits the standard-cell power of each load
into the blocks of ``scripts/power_blocks.map``. This record is its run with
commit 134b3a2 (``make power-final``) on the final netlists of the tile r44
(sha256 8ea78296c872) and the top r41 (sha256 2e558bcccf2c), each with its
own SPEF from the flow, the tile's read into all four tiles. The activity
comes from the bench on the same netlists in Verilator, and every load
printed ``BENCH PASS``. Every pin was annotated from the SAIF. All figures
rest on the typical corner, so they are estimates.

A block holds the named instances of its prefixes. The clock spine is every
buffer and inverter from ``clk`` or ``pclk`` up to the first clock gate or
register, in the tile and in the top. Cells named by Yosys, ABC and the flow
take the block of the named registers and pins that their output reaches,
and cells that reach none, such as clock tree loads, take their drivers'
block. The feeders include the west edge control, the readout the level-1
accept and raw slots, and APB the bridge, registers and resets. A name that
matches no pattern stops the run (exit 2), as a table without
``u_position`` showed (326 tile instances without a block). The blocks must
add up to the report's own totals, and they did at every load.

Power by block
--------------

==========================================  =======  =========  ======  =========  =========
Block, mW                                   Full     25%        Idle    25%/full   Idle/full
==========================================  =======  =========  ======  =========  =========
Lanes (4 tiles)                             5.950    3.029      0.145   50.9%      2.4%
Position (4 tiles)                          4.680    3.650      0.004   78.0%      0.1%
Fit (4 tiles)                               5.889    5.426      0.005   92.1%      0.1%
Result (4 tiles)                            3.397    3.160      0.010   93.0%      0.3%
Tile control (4 tiles)                      0.523    0.502      0.161   96.0%      30.8%
Tile clock spine and trees above the gates  5.736    5.736      5.736   100.0%     100.0%
Feeders                                     4.544    3.763      0.251   82.8%      5.5%
Raw path                                    2.581    2.318      0.082   89.8%      3.2%
Merge and queues                            0.285    0.269      0.129   94.6%      45.2%
Readout                                     1.839    1.481      0.110   80.5%      6.0%
APB                                         0.149    0.146      0.103   97.9%      69.0%
Top clock spine and trees above the gates   8.502    8.502      8.502   100.0%     100.0%
Standard cells in all                       44.074   37.982     15.238  86.2%      34.6%
SRAM macros (apart)                         2.525    2.319      0.001   91.8%      0.0%
==========================================  =======  =========  ======  =========  =========

The final netlists hold no fill, tap or antenna cells, so those rows of the
script's table are zero. The flow's SPEF names 18 antenna diodes in the tile
and 2 at the top that the final netlists do not hold, and OpenSTA warned of
each. Their pin capacitance is missing from their nets.

The idle load is 34.6% of full load against the limit of 15%, and 25%
occupancy 86.2% against 45% (on r22 and r37 without parasitics: 36.8% and
87.9%). The clock spines above the gates take 14.24 of the 15.24 mW at idle,
93%, and the same 14.24 mW at every load, since nothing gates them. Without
them idle would be 1.00 mW, 3.4% of full load. At 25% occupancy the fit,
result, position and raw path blocks stay within 78% to 93% of full load,
because the occupancy run keeps eight tracklets an event, and only the
lanes scale with the pads.

Split into internal, switching and leakage
------------------------------------------

==========================================  ==============  ==============  ==============
Block, mW (internal, switching, leakage)    Full            25%             Idle
==========================================  ==============  ==============  ==============
Lanes (4 tiles)                             4.143, 1.801,   2.100, 0.923,   0.138, 0.000,
                                            0.006           0.006           0.006
Position (4 tiles)                          3.085, 1.591,   2.516, 1.130,   0.000, 0.000,
                                            0.004           0.004           0.004
Fit (4 tiles)                               4.121, 1.763,   3.852, 1.570,   0.000, 0.000,
                                            0.005           0.005           0.005
Result (4 tiles)                            2.410, 0.977,   2.228, 0.922,   0.000, 0.000,
                                            0.010           0.010           0.010
Tile control (4 tiles)                      0.412, 0.111,   0.395, 0.107,   0.160, 0.000,
                                            0.001           0.001           0.001
Tile clock spine above the gates            4.169, 1.566,   4.169, 1.566,   4.169, 1.566,
                                            0.000           0.000           0.000
Feeders                                     2.030, 2.512,   1.775, 1.985,   0.231, 0.018,
                                            0.002           0.002           0.002
Raw path                                    1.485, 1.095,   1.356, 0.961,   0.081, 0.000,
                                            0.001           0.001           0.001
Merge and queues                            0.227, 0.055,   0.214, 0.053,   0.126, 0.000,
                                            0.002           0.002           0.002
Readout                                     0.687, 1.152,   0.624, 0.856,   0.109, 0.000,
                                            0.000           0.000           0.000
APB                                         0.120, 0.029,   0.118, 0.028,   0.102, 0.000,
                                            0.000           0.000           0.000
Top clock spine above the gates             5.070, 3.431,   5.070, 3.431,   5.070, 3.431,
                                            0.000           0.000           0.000
==========================================  ==============  ==============  ==============

Leakage is 0.033 mW at every load.

Operand registers of the multipliers and dividers
-------------------------------------------------

The specification holds the operands of every multiplier and divider in
registers that load only when their unit starts. The same SAIF windows give
the toggles of these registers' outputs, summed over the four tiles:

==========================================  =====  =============  =============  ==========
Registers                                   Bits   Full           25%            Idle
==========================================  =====  =============  =============  ==========
Result multiplier operands                  344    11,246 (4.79)  7,645 (4.22)   0 (0.00)
Result multiplier partial products          440    15,263 (5.08)  10,447 (4.51)  0 (0.00)
Result divider operands and remainders      1,104  30,128 (4.00)  20,584 (3.54)  0 (0.00)
Position divider operands and remainders    232    102,031        46,289         0 (0.00)
                                                   (64.44)        (37.90)
==========================================  =====  =============  =============  ==========

Figures in parentheses are toggles a bit a thousand cycles. The result
multiplier's operands are ``multiplicand`` and ``multiplier`` of each
``u_result``, and its dividers' are ``d``, ``d_triple``, ``numerator`` and
the remainders of ``u_offset_divider`` and ``u_slope_divider``. The position
divider's are ``chosen_magnitude`` and the remainder, quotient and half bit
of each cluster's divider. No operand register moved in the idle window of
6,291 cycles. The windows were not split by bin, so the toggles between the
bins of an event are not separated from those at the units' starts: this
evidence covers the idle period only.

Synthesized netlists
--------------------

The same script on the synthesized netlists of r44 and r41, without
parasitics, gave 12.690, 9.656 and 1.006 mW, exactly the figures of r11 on
the same RTL, so the breakdown leaves the totals as they were. There the
spines hold no buffer, and the root net ``clk`` (0.259 mW of pin load) is in
no block:

==========================  =======  =======  ======  =========  =========
Block, mW                   Full     25%      Idle    25%/full   Idle/full
==========================  =======  =======  ======  =========  =========
Lanes (4 tiles)             2.641    1.128    0.142   42.7%      5.4%
Position (4 tiles)          2.476    1.678    0.004   67.8%      0.1%
Fit (4 tiles)               2.459    2.144    0.005   87.2%      0.2%
Result (4 tiles)            0.948    0.864    0.009   91.2%      1.0%
Tile control (4 tiles)      0.651    0.638    0.182   98.1%      27.9%
Feeders                     1.455    1.299    0.167   89.3%      11.5%
Raw path                    1.061    0.979    0.092   92.3%      8.7%
Merge and queues            0.187    0.186    0.146   99.6%      78.2%
Readout                     0.682    0.608    0.131   89.1%      19.2%
APB                         0.132    0.132    0.129   100.1%     97.3%
==========================  =======  =======  ======  =========  =========

The operand toggles are the same as on the final netlists.

Run times
---------

With three threads the Verilator build took 1,033 s, the three simulations
101 s and the three power sessions, side by side, about 100 s each, 1,296 s
in all. An earlier run of the same figures with four threads took 1,057 s.
