Integration notes
=================

These notes are for you if you place the tracklet processor in the chip. The
ports, registers and their timing rules are in the interface specification.
The hand-off views are not built yet, because no level has been routed.

Placement and pins
------------------

The macro is a rectangle of about 1,070 x 4,020 um, placed in R0. Its west
edge abuts the ADC array and carries ``adc_data`` in pad order, pad 0 at the
north end, with ``adc_strobe``, ``adc_start``, ``clk`` and ``rst_n`` at the
middle of the edge. The east edge carries the tracklet and raw streams and
``l1a``, the north edge the APB port with ``pclk`` and ``presetn``, and the
south edge the scan ports.

Signal wires stay on Metal1 to Metal5. The supply grid uses Metal5 and
TopMetal1, and TopMetal2 is left to you. The static IR drop budget of the
macro is 1.5% of the supply, so the chip's grid above it has the other 1.5% of
the 3% allowed.

Clocks and budgets
------------------

============  ========  =================================================
Clock         Period    Note
============  ========  =================================================
``clk``       7.5 ns    core, 133 MHz, 40 ns in scan shift
``pclk``      40 ns     APB, asynchronous to ``clk``
============  ========  =================================================

========================  ==================  ==========================
Ports                     Budget              Reference
========================  ==================  ==========================
west inputs               3.0 ns input delay  ``clk``
east outputs              3.4 ns output delay ``clk``
east inputs, ``l1a``      3.4 ns input delay  ``clk``
APB inputs and outputs    20 ns               ``pclk``
all ports in scan shift   10 ns               their clock, 40 ns
========================  ==================  ==========================

Budgets count from the mean clock arrival at the macro's registers, and the
timing views give the arcs from the pins. Drive every input with a buffer no
stronger than ``sg13g2_buf_4`` in timing, and expect 50 fF on the east
outputs. ``rst_n`` and ``presetn`` are asynchronous and must stay low for at
least 120 ns and 160 ns.

Scan
----

``scan_en`` opens every clock gate and selects the shift path. ``scan_mode``
takes both resets straight from the ports. There are eight chains, and chain 7
holds the ``pclk`` registers alone. Chains 0 to 6 pass through the tiles'
chains and shift on ``clk``. The order of every chain is written to
``scan_chains.rpt`` in each level's reports folder.
