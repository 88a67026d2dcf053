Scan shift and four-state simulations
=====================================

Two simulations check the netlists beyond the function bench.
``make scan-shift`` shifts a pseudo-random pattern through every scan chain
of the tile and the top, and ``make four-state`` checks in Icarus that no
control output of the top is unknown after reset. Each script prints its
progress and ends with one ``SCAN SHIFT PASS`` or ``FAIL`` line, or one
``FOUR STATE PASS`` or ``FAIL`` line.

Scan shift
----------

The chain lengths come from the netlist itself. ``scripts/scan_shift.py``
follows each chain from its ``scan_in`` port through the SCD and Q pins of
every scan flop, across buffers, inverters and latches, to a ``scan_out``
port. At the top it passes through the tiles' chains, which are traced in the
tile netlist first. A chain fails the trace when it breaks, forks, loops or
ends on another chain's ``scan_out``. It also fails when it mixes clocks
(chains 0 to 6 and the tile chains on ``clk``, chain 7 on ``pclk``), when a
scan flop is on no chain, or when a tile chain is on no top chain.

Verilator then shifts every traced chain of a level at once, with
``scan_en`` and ``scan_mode`` high and ``rst_n`` and ``presetn`` held high.
``clk`` and ``pclk`` both run at 40 ns, ``pclk`` 5 ns after ``clk``. Each
chain takes its own random sequence for the longest chain's length plus 512
cycles, and ``scan_out`` is compared bit by bit once the first bit has
arrived. A mismatch is reported with the likeliest cause: an output that
stays constant, inverted data, a different shift length, or data of another
chain. The cell models are written from the typical Liberty through the
functions of ``scripts/power_loads.py``, with its own models of the clock gate
and latches, and the SRAMs use the kit's behavioral models.

You can give either level as a Verilog netlist or as an OpenROAD database, from
which the script writes Verilog with ``write_verilog``::

    make scan-shift NUM_CORES=2 SCAN_TILE=<tile .v or .odb> SCAN_TOP=<top .v or .odb>

Without ``SCAN_TILE`` and ``SCAN_TOP`` the script takes ``6_final.v``,
``6_final.odb`` or ``3_place.odb`` of each level under ``build/``, in that
order.

=====================================  =============================  ===================
Netlists                               Chains, flops                  Result
=====================================  =============================  ===================
stitched placed tile (3_place,         4 chains of 689                ``SCAN SHIFT PASS``
sha256 708fde4fda79)
stitched placed top (3_place, sha256   chains 0 to 2 of 1,909, 3 and  ``SCAN SHIFT PASS``
50613cfdb3b9, then 0e91aaf4f1de) on    6 of 2,068, 4 and 5 of 1,908,
that tile                              7 of 81
unstitched placed tile (3_place,       none traces                    ``SCAN SHIFT FAIL``
sha256 3f75f9b8e09a)
=====================================  =============================  ===================

The top's chains 0 to 6 hold all 2,655 of its ``clk`` flops and the 16 tile
chains (two or three each), and chain 7 holds its 81 ``pclk`` flops. Every
chain matched bit for bit, from 513 bits on the longest chains to 2,500 on
chain 7::

    chain 3: scan_in[3] to scan_out[3], 2068 flops (2068 on clk, 3 tile chains)
    chain 7: scan_in[7] to scan_out[7], 81 flops (81 on pclk, through sg13g2_buf_8)
    2736 of 2736 scan flops of tkl_top itself on the traced chains
    16 of 16 tile chains on the top's chains
    chain 3: 513 of 513 bits match after 2068 shifts
    SCAN SHIFT PASS

The stitched databases came from a flow run that stitches the chains after
global placement, a step that is not yet on this branch. Both top databases
gave the same chains. The scan runs used ``scripts/scan_shift.py`` of 28f9ad8,
and the last top run that of ef9ee8a. The unstitched tile is the bad input.
Every chain breaks at its port, since ``scan_in`` has no load there::

    chain 0: breaks after scan_in[0]: its net reaches no scan input, tile chain or scan_out (0 flops traced)
    0 of 2756 scan flops of tkl_tile itself on the traced chains
    SCAN SHIFT FAIL

Before the stitched databases existed, the script was tried on copies of the
placed tile and the synthesized top that a scratch script outside the
repository had stitched. They passed at both levels (4 chains of 689, and 7
chains of 1,757 to 2,447 with chain 7 of 81). A tile copy with one clock gate
held closed and an inverter before ``scan_out[2]`` failed in simulation, while
its trace was clean::

    chain 1: 236 of 513 bits differ, the first in cycle 690; scan_out[1] stays at 0
    chain 2: 270 of 513 bits differ, the first in cycle 688; scan_out[2] stays at 1

A top copy with one ``pclk`` flop moved into chain 0 failed both the trace and
the shift. Its ``pclk`` edge comes 5 ns after the ``clk`` edge, so it takes the
bit that the flop before it has just launched, and the chain loses a shift::

    FAIL: top chain 0 mixes clocks: 1 flops on pclk, only clk expected
    FAIL: top chain 0: 576 of 1202 bits differ (the data arrive after 1757 shifts, not 1758)

A run while the top's database was being rewritten failed on the missing
file, as it should::

    FAIL: netlist of top not found: .../tkl_top/results/ihp-sg13g2/tkl_top/base/3_place.odb
    SCAN SHIFT FAIL

Verilator builds the tile in about 3 minutes and the top in about 6 minutes
with two threads, and the shift itself takes seconds.

Four-state simulation
---------------------

``tb/tkl_four_state_tb.sv`` holds both resets low for 300 ns with both clocks
running and every input at a known value. It releases ``presetn`` first and,
from five ``clk`` cycles later, checks at every falling edge of ``clk`` and of
``pclk`` that 16 outputs are 0 or 1: ``trk_valid``, ``raw_valid``,
``apb_pready``, ``apb_pslverr``, and ``tile_done`` and ``tile_trk_valid`` of
each tile. A read of HIT while the core is still in reset ends with
``apb_pslverr``, and ``rst_n`` is released after it, at 481.6 ns. Every SRAM
word and read register starts unknown. The bench then plays six more APB
transfers (ID, HIT written and read back, and reads of EVENT, a pedestal and
STATUS while the event runs), one event of 30 bins with two tracks in tile 0
and one in tile 2, an ``l1a`` five cycles after bin 29, and 250 more cycles.
The run ends at 5.8 us, since the event alone takes 390 cycles.

Icarus 13 cannot read the RTL (it stops on a packed array in
``tkl_position.sv``), so the RTL variant runs on the elaboration by Yosys:
``read_slang``, ``proc`` and no optimization beyond the removal of unused
wires. Its multiplexers pass an unknown select on as x, where an RTL ``if``
takes the else branch, so it is more pessimistic than the RTL. The netlist
variant uses the kit's Verilog cell models, copied into ``build/`` with a
0.1 ns delay on every flip-flop and latch output. Without the delay, a flop
behind a clock gate sees its edge a delta later than its driver and takes the
new value of its D.

``--bad-input`` writes a copy of the design in which the APB slave's ``busy``
flag has no reset, in the RTL or as ``RESET_B`` tied high in the netlist. The
runs below used the scripts and bench of f4d7ce7 (``make four-state`` and
``scripts/four_state.py --bad-input``).

========================  ==========================================  ===================
Variant                   Design                                      Result
========================  ==========================================  ===================
RTL                       RTL of 8b2545a                              ``FOUR STATE PASS``
netlist                   ``1_2_yosys.v`` of 8b2545a, tile sha256     ``FOUR STATE PASS``
                          833b786f8cb1, top cd0874e9fc30
RTL, bad input            ``busy`` without reset                      ``FOUR STATE FAIL``
netlist, bad input        ``RESET_B`` of ``u_apb.busy`` tied high     ``FOUR STATE FAIL``
========================  ==========================================  ===================

Both good runs made 860 checks with no unknown value, and each output was
high as often in the netlist as in the RTL (``trk_valid`` 4, ``raw_valid``
272, ``apb_pready`` 43, ``apb_pslverr`` 26). Both bad inputs fail in the same
way::

    unknown: apb_pready = x at 405.000 ns (clk)
    FAIL: netlist: 2546 unknown control output values, the first apb_pready = x at 405.000 ns (clk)
    FAIL: netlist: FOUR_STATE error: APB read of 0x004 had no apb_pready for 200 pclk cycles
    FOUR STATE FAIL

A compile error was also seen to fail the script, on a wrong SRAM path in an
early version of the bench.

Not checked
-----------

* No level has a final netlist yet, so neither script has run on
  ``6_final``. The four-state run is on netlists without scan stitching.
* The shift runs in two-state Verilator with zero delays. It shows neither
  an unknown at ``scan_out`` nor hold time on the scan paths, and no capture
  cycle is simulated.
* Tiles 1 and 3 made no tracklet, so their ``tile_trk_valid`` stayed at 0.
  The tiles are identical, and tile 0 raised both bits.
