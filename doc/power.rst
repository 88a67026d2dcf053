Power
=====

Every register of the macro sits behind a clock gate, and with no event only
the clock spine, the root gates, the synchronizers and the ``pclk`` side are
clocked. The specification holds standard-cell power at most 15% of full
load with no event and at most 45% at 25% pad occupancy, asks for at least
90% of the flip-flops behind clock gates, and keeps the multiplier and
divider operands in registers that load only when their unit starts. This
guide shows how you estimate these figures on the final netlists and what
the last estimate gave.

The figures rest on the typical corner alone, since no other corner has a
power model, so every figure here is an estimate.

Loads
-----

Each load is one run of the testbench ``tb/tkl_tb.sv``, with the stimulus
that ``model/make_cases.py`` writes to ``tests/cases``. Its power window
runs from the first sample record to the END record of the run, and the
script reads every fact below from the same case files.

=========  =============  ======  ========================  =========  =========  ===========
Load       Bench run      Events  Pad-bins with a hit       Tracklets  Level-1    Window,
                                                            an event   accepts    cycles
=========  =============  ======  ========================  =========  =========  ===========
Full       ``workload``   16      23,040 of 23,040 (100%)   8          16         550 to 7,375
25%        ``occupancy``  12      4,766 of 17,280 (27.6%)   8          12         150 to 5,415
No event   ``idle``       none    none (461 strobes, no     none       none       100 to 6,391
                                  start)
=========  =============  ======  ========================  =========  =========  ===========

An event is 30 samples 13 cycles apart, and the events follow each other
with no gap, so the full and 25% loads run at one event every 390 cycles
(342 kHz at 133 MHz). A hit is a corrected sample at or above the hit
threshold, which stays at its reset value of 16. The full load writes eight
pedestals, and a base line of 60 keeps every pad above threshold. The 25%
load draws two narrow tracks a tile on a base line of 5, so only the pads
under a track are hit, and it still gives eight tracklets an event. The
level-1 accept of every event comes 10 cycles after its bin 29, and
``trk_ready`` and ``raw_ready`` are held high from cycle 20, so neither
stream stalls. The no-event load strobes noise samples with no start, so no
drift window opens.

Running the estimate
--------------------

``make power`` takes the final netlist and SPEF of each level from
``TILE_RESULTS`` and ``TOP_RESULTS``. Point them at the runs that you want
to estimate:

.. code-block:: sh

   make power TILE_RESULTS=<tile run>/results/ihp-sg13g2/tkl_tile/base \
              TOP_RESULTS=<top run>/results/ihp-sg13g2/tkl_top/base

The target runs ``scripts/power_loads.py`` with ``NUM_CORES`` threads and
works in ``build/power``. It copies both netlists there first, builds the
testbench with both netlists in Verilator (cell models from the typical
Liberty, clock gates, latches and the set-type scan flip-flop from the
script's own models, the kit's SRAM models) and runs each load twice with
these plusargs, and up to three more times to other stop times for the
operand check below:

==================================  ============================================
Plusarg                             Use
==================================  ============================================
``+test=workload``, ``occupancy``,  the bench run of the load
``idle``
``+period_ns=7.5``                  the ``clk`` period of ``design.json``
``+saif=FILE``                      SAIF of the design below ``+scope``
``+scope=tkl_tb.dut``               traced scope
``+stop_ps=T``                      end of the first run, at the window's start
==================================  ============================================

The window's activity is the second run's less the first run's. A load
counts only when its bench run prints ``BENCH PASS`` on the netlists. OpenSTA
then reads the typical Liberty of the cells and SRAMs
(``sg13g2_stdcell_typ_1p20V_25C``, ``typ_1p20V_25C``), both netlists, the
top's SPEF and the tile's SPEF into each of the four tiles, the top's
constraints in mode ``func`` and the window's SAIF, and reports the power of
every instance.

Every instance is given a block by ``scripts/power_blocks.map``. The clock
spine is every buffer and inverter from ``clk`` or ``pclk`` up to the first
clock gate, register or SRAM clock pin. Named registers and pins take the
block of their name, and cells that synthesis or the flow named take the
block of the named pins that their output reaches. The blocks must add up
to the report's own totals. ``POWER_BLOCKS`` names another table.

The run stops with exit status 2 when a tool, file or report line is
missing or cannot be read, when an instance matches no block, or when a
block of the table gets no cell. It ends with ``POWER FAIL`` and exit status
1 when a limit is missed, an operand register moves while its unit is idle
or a bench run fails on the netlists, and with ``POWER PASS`` otherwise.
Its result lines go to ``build/power/summary.txt``. ``make power-synth``
runs the same loads on the synthesized netlists, with no parasitics.

Figures of release 1.0
----------------------

The release run ``make signoff NUM_CORES=12`` from a clean checkout of
commit f0e06b5 built the tile r69 and the top r69t. Its call of the power
script stopped at the script's thread limit of four, so ``make power
NUM_CORES=4`` ran again on the same build (22 min), on the final netlists
with the SPEF that the flow extracted. Every load printed ``BENCH PASS`` on
the netlists, and all 522,647 pins were annotated from the SAIF. From its
summary::

  load           total  internal switching   leakage     clock   4 tiles   top own      SRAM  window ns
  full          30.378    18.074    12.272     0.032    14.834    17.172    13.206     2.525    51187.5
  occupancy     24.450    14.480     9.938     0.032    13.230    12.404    12.045     2.319    39487.5
  idle           5.314     2.973     2.310     0.031     5.045     1.744     3.570     0.001    47182.5

  Ratios to full load
    idle/full   17.5%  limit 15%  FAIL
    occupancy/full   80.5%  limit 45%  FAIL

  macro            14229 of  14257   99.8%  limit 90%  PASS

Both ratios miss their limits, as in r65 below; the gated share meets its
limit, and no operand register moved while its unit was idle. The
breakdown by block that follows is that of r65.

Figures of run r65
------------------

Run r65 is ``make power`` at commit 46010b1 on the final netlists of the
tile r53 (its second ECO round) and the top r62 (its second ECO round),
each with the SPEF that the flow extracted. Every load printed ``BENCH
PASS`` on the netlists, and all 521,211 pins were annotated from the SAIF.
The lines below are from its ``summary.txt``::

  load           total  internal switching   leakage     clock   4 tiles   top own      SRAM  window ns
  full          30.113    17.896    12.185     0.032    14.627    16.997    13.116     2.525    51187.5
  occupancy     24.214    14.309     9.874     0.031    13.070    12.258    11.956     2.319    39487.5
  idle           5.420     2.936     2.453     0.031     5.152     1.852     3.568     0.001    47182.5

  Ratios to full load
    idle/full   18.0%  limit 15%  FAIL
    occupancy/full   80.4%  limit 45%  FAIL

  macro            14209 of  14237   99.8%  limit 90%  PASS

=================  ==============  ==========  ==========  ================
Figure             Limit           Full        25%         No event
=================  ==============  ==========  ==========  ================
Standard cells     none            30.113 mW   24.214 mW   5.420 mW
Ratio to full      45% at 25%,     100%        80.4%,      18.0%, missed
                   15% no event                missed
SRAM macros        none            2.525 mW    2.319 mW    0.001 mW
=================  ==============  ==========  ==========  ================

Both ratios miss their limits. The share of gated flip-flops, 99.8%, meets
its limit of 90%, and no operand register moved while its unit was idle.
Run r56 on the tile r50 and the top r49 gave 30.616, 24.751 and 5.823 mW
(80.8% and 19.0%). The top's ECO rounds made 207 of the tree's 402 delay
buffers ``sg13g2_buf_2``, which took the top's clock spine from 3.711 to
3.309 mW.

Power by block
~~~~~~~~~~~~~~

==========================================  ======  ======  ======  ======  ========  =========
Block, mW                                   Cells   Full    25%     Idle    25%/full  Idle/full
==========================================  ======  ======  ======  ======  ========  =========
Lanes (4 tiles)                             29,092  5.859   2.739   0.144   46.7%     2.5%
Position (4 tiles)                          22,672  3.522   2.531   0.004   71.9%     0.1%
Fit (4 tiles)                               28,276  3.518   3.116   0.005   88.6%     0.1%
Result (4 tiles)                            58,164  2.034   1.827   0.010   89.8%     0.5%
Tile control (4 tiles)                      2,800   0.537   0.517   0.161   96.2%     30.0%
Tile clock spine and trees above the gates  164     1.528   1.528   1.528   100.0%    100.0%
Feeders                                     6,737   3.620   3.142   0.161   86.8%     4.4%
Raw path                                    2,340   1.688   1.503   0.009   89.0%     0.5%
Merge and queues                            6,451   0.197   0.184   0.012   93.6%     6.0%
Readout                                     3,117   4.207   3.727   0.015   88.6%     0.4%
APB                                         1,113   0.097   0.091   0.063   94.0%     64.6%
Top clock spine and trees above the gates   237     3.309   3.309   3.309   100.0%    100.0%
==========================================  ======  ======  ======  ======  ========  =========

The clock spines above the gates of the tiles and the top take 4.837 mW at
every load, because nothing gates them. That is 89% of the no-event power.
Without them the no-event load would be 0.583 mW, or 1.9% of full load. On
the synthesized netlists, which hold no clock tree and no wires, ``make
power-synth`` at commit c98d5ab gave 14.720, 10.773 and 0.490 mW (73.2% and
3.3%). The readout holds the read side of the four slices and their chain
registers, and the raw path their write side.

At 25% occupancy only the lanes and the position units scale with the hits.
The run keeps eight tracklets an event, so the fit and result blocks do
almost the work of full load, and the feeders, raw path and readout store
and read out every sample whatever its value. These blocks stay at 87% to
90% of full load.

The split of each block into internal, switching and leakage power, in mW:

==========================================  =====================  =====================  =====================
Block                                       Full                   25%                    No event
==========================================  =====================  =====================  =====================
Lanes (4 tiles)                             3.784, 2.068, 0.006    1.649, 1.084, 0.006    0.138, 0.000, 0.006
Position (4 tiles)                          2.103, 1.415, 0.004    1.564, 0.964, 0.004    0.000, 0.000, 0.004
Fit (4 tiles)                               2.269, 1.244, 0.005    2.048, 1.063, 0.005    0.000, 0.000, 0.005
Result (4 tiles)                            1.226, 0.797, 0.010    1.072, 0.745, 0.010    0.000, 0.000, 0.010
Tile control (4 tiles)                      0.421, 0.115, 0.001    0.405, 0.111, 0.001    0.160, 0.000, 0.001
Tile clock spine and trees above the gates  0.765, 0.763, 0.000    0.765, 0.763, 0.000    0.765, 0.763, 0.000
Feeders                                     1.963, 1.655, 0.002    1.752, 1.389, 0.002    0.135, 0.024, 0.002
Raw path                                    0.985, 0.702, 0.001    0.888, 0.614, 0.001    0.008, 0.000, 0.001
Merge and queues                            0.137, 0.058, 0.002    0.126, 0.057, 0.002    0.010, 0.000, 0.002
Readout                                     2.517, 1.689, 0.001    2.315, 1.411, 0.001    0.014, 0.000, 0.001
APB                                         0.083, 0.014, 0.000    0.081, 0.010, 0.000    0.062, 0.001, 0.000
Top clock spine and trees above the gates   1.643, 1.665, 0.000    1.643, 1.665, 0.000    1.643, 1.665, 0.000
==========================================  =====================  =====================  =====================

Clock gating
~~~~~~~~~~~~

A flip-flop counts as gated when a clock gate (``sg13g2_slgcp_1``) drives
its clock pin through buffers and inverters alone. Of the 14,237 flip-flops,
14,209 are gated (99.8%). The rest are three in each tile on ``clk``
(``reset_stage``, ``root_enable`` and ``u_config.read_pending``) and 16 of
the top's own in the APB slave, the bridge and the reset synchronizers, 10
of them on ``pclk`` and 6 on ``clk``.

Multiplier and divider operands
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The script counts the output toggles of the operand registers, summed over
the four tiles, in windows where their units have nothing to do. In bins 5
to 28 of the middle event no result unit runs, since the result steps of the
previous event end 20 cycles after its last cluster, ahead of bin 5. From
100 cycles after the last bin 29 to the end of the run no unit runs at all,
and the no-event load has no unit start in its whole window. A toggle in such a
window fails the run. The position dividers work in every bin that has a
cluster, so only the tail and the no-event load judge them.

========================================  =====  ===========  ==========  ===========  ==========  ==========
Registers                                 Bits   Full, bins   Full, tail  25%, bins    25%, tail   No event
========================================  =====  ===========  ==========  ===========  ==========  ==========
Result multiplier operands                344    0            0           0            0           0
Result multiplier partial products        440    0            0           0            0           0
Result divider operands and remainders    1,104  0            0           0            0           0
Position divider operands and remainders  232    4,817        0           3,195        0           0
                                                 (working)                (working)
========================================  =====  ===========  ==========  ===========  ==========  ==========

The windows are cycles 3,735 to 4,034 and 6,877 to 7,375 at full load, and
2,555 to 2,854 and 4,917 to 5,415 at 25%. Over the whole full-load window the
result operands toggle 4.0 to 5.1 times a bit every thousand cycles and the
position divider's 64 times. The groups of registers are the ``operands``
lines of ``scripts/power_blocks.map``.

What the estimate leaves out
----------------------------

* Every figure comes from the typical corner.
* The simulation has no delays, so glitches in the logic are not counted and
  the switching power of deep logic is low.
* The root nets ``clk`` and ``pclk`` are driven by ports, so their switching
  is in no figure (0.009 and 0.001 mW of pin load).
* The SPEF names 37 antenna diodes in the tile and 1,337 at the top that the
  final netlists do not hold. Their pin capacitance of about 1.1 fF each,
  1.6 pF in all, is missing from their nets.
* SRAM power is reported apart and is in no ratio.
