Delay cells in the top's clock lines (trial on r73t)
====================================================

With no event the top's clock tree above its clock gates takes most of the
macro's power, since it toggles in every cycle whatever the gates do. The
tree builder delays the top's groups to the tiles' insertion delay with
lines of ``sg13g2_buf_2`` and ``sg13g2_buf_8`` (``delaybuf_*``), and the
ECO's port-register alignment adds lines of its own (``tkl_port_delay*``).
The kit's delay cells ``sg13g2_dlygate4sd1_1`` to ``sd3_1`` give the same
delay for far less energy, so a proc (``flow/clock_delay_cells.tcl`` on
branch ``top-delay-cells``) replaces runs of those buffers by delay cells.
This record is the trial of that proc on
the routed top r73t. Nothing was routed, and every power figure is an
estimate at the typical corner.

The lines as built
------------------

The routed database of r73t was read with sign-off's extraction of each
corner (slow, fast and typical) and the flow's constraints, and
``report_power`` gave each cell's power at the typical corner with the
clock toggling in every cycle. The cells above the gates toggle at that
rate whether the gates are open or closed, so the figures hold for the
no-event load. The gates' own power is not in them.

======================================================  =========  ==========
Cells of ``clk`` above every clock gate                 Cells      Power, mW
======================================================  =========  ==========
All buffers and inverters                               226        3.155
Delay buffers (``delaybuf_*``, ``tkl_port_delay*``)     149 + 36   2.074
Inner buffers of the 30 lines, where each drives        163        1.561
the next one alone
======================================================  =========  ==========

The 3.155 mW splits into 1.620 mW internal and 1.534 mW switching power.
Of the 363 ``delaybuf_*`` cells in the top, 214 sit below a root gate and
toggle only with their group. The 163 inner buffers delay the clock by
21.56 ns in all at the slow corner and 8.86 ns at the fast one (a ratio of
0.41). The tiles' views give their internal tree 0.99 to 2.01 ns slow
and 0.44 to 0.89 ns fast (a ratio of 0.44).

The saving that the idle limit asks for follows from the release figures
(``make power`` on r69 and r69t): idle 5.314 mW against 30.378 mW at full
load. The spine above the gates costs the same in every load, so a saving
of S meets 15% when (5.314 - S) / (30.378 - S) is at most 0.15, that is S
of at least 0.891 mW.

The change
----------

``tkl_clock_delay_cells`` walks ``clk`` from its port through buffers and
inverters down to the first gate, register or macro. A run is a string of
``delaybuf_*`` or ``tkl_port_delay*`` buffers in which each drives one
buffer within 50 um. Each run of at least two buffers is replaced by the
chain of delay cells and ``sg13g2_buf_2`` with the least energy that
matches its slow delay within 25 ps, placed where the run stood. The buffer
after the run and every buffer that drives a long wire or a branch stay.
Up to three passes then trim each run, upstream first, where the slow
arrival at the buffer after it has moved by more than 20 ps, by trying the
neighbouring chains and keeping the nearest.

Lines below a gate are left alone. They toggle only with their group, so
a saving there lowers the full load alone and raises the idle ratio.

Measured in the trial below, each buffer or cell that drives the next one
within 50 um adds this much on average:

========================  =========  =========  ============  ===============
Cell                      Slow, ns   Fast, ns   Fast / slow   uW per slow ns
========================  =========  =========  ============  ===============
``sg13g2_buf_8``          0.124      0.051      0.41          99.5
``sg13g2_buf_2``          0.126      0.051      0.41          29.8
``sg13g2_dlygate4sd1_1``  0.233      0.092      0.39          17.1
``sg13g2_dlygate4sd2_1``  0.310      0.129      0.42          14.3
``sg13g2_dlygate4sd3_1``  0.621      0.263      0.42          9.4
========================  =========  =========  ============  ===============

With sign-off's extraction the buffers and the delay cells scale nearly
alike to the fast corner, and all of them faster than the tiles' trees.
Mixing buffers into a run therefore cannot bring its ratio nearer the
tiles', and ``sd2_1`` and ``sd3_1`` come only 0.01 nearer than a buffer.

Trial
-----

The trial read r73t's ``6_final.odb`` and the per-corner SPEF of its
sign-off run, set the parasitics of changed nets to placement estimates,
called the proc, legalized the new cells with every other cell locked and
measured again. From its log::

  [INFO FLW-0951] delay cells: 25 runs, 124 buffers replaced by 54 cells, 0 antenna diodes removed
  [INFO FLW-0952] delay cells: pass 1 trimmed 10 runs
  [INFO FLW-0952] delay cells: pass 2 trimmed 0 runs

=============================================  ==============  ==============
Figure                                         r73t            after the proc
=============================================  ==============  ==============
Cells of ``clk`` above every gate              226             158
Delay cells (``sd1``, ``sd2``, ``sd3``)        0               21, 15, 8
Power of the cells above every gate, mW        3.155           2.483
Power of the delay lines, mW                   2.074           1.415
Registers and SRAM clock pins, slow, ns        2.812 to 5.813  2.799 to 5.836
Registers and SRAM clock pins, fast, ns        1.169 to 2.299  1.163 to 2.307
Change of arrival at a register, slow          --              -31 to +69 ps
Change of arrival at a register, fast          --              -29 to +33 ps
Tiles' clock pins, slow, ns                    2.099 to 2.324  2.126 to 2.370
Tiles' clock pins, fast, ns                    0.853 to 0.976  0.857 to 0.973
Worst setup, ``u_feeder1.u_beat_gate``         -0.411 ns       -0.475 ns
Setup at ``u_tile0/smp_strobe``                -0.084 ns       -0.134 ns
Worst hold                                     +0.040 ns       +0.022 ns
Worst clock slew at a register, typical        148.4 ps        148.4 ps
Register clock pins over 150 ps, slow          36              36
=============================================  ==============  ==============

The saving is 0.672 mW, 21% of the spine above the gates. Placement
estimates read the lines as built 9% lower than sign-off's extraction
(1.897 against 2.074 mW, switching 0.727 against 0.901 mW), so the changed
nets are read low. With every net estimated from placement on both sides,
in a session of its own, the spine fell from 2.899 to 2.369 mW, a saving
of 0.531 mW (18%). The saving therefore lies between about 0.53 and
0.67 mW. Applied to the release figures, the idle load would come to 15.6%
to 16.0% of full load, against 17.5%.

The arrival of each group moves with the residue of its runs' trim. Against
the tiles' mean pin arrival the groups moved by -41 to +45 ps at the slow
corner and by -35 to +27 ps at the fast one, the largest being:

==============================  =============  =============
Group (root gate)               Slow           Fast
==============================  =============  =============
``u_sort_south.u_gate``         -40 ps         -35 ps
``u_feeder2.u_gate``            -25 ps         -30 ps
``u_slice3.u_write_gate``       -41 ps         -29 ps
``u_readout.u_gate`` and four   -2 ps          -27 ps
others on the same line
``u_feeder3.u_beat_gate``       +1 ps          +27 ps
``u_feeder1.u_beat_gate``       -46 ps         -17 ps
``u_cfg_link0.u_gate``          +45 ps         -1 ps
==============================  =============  =============

A trim step is at least 0.07 ns at the slow corner (``sd2_1`` for
``sd1_1``), so runs of one or two cells keep up to 48 ps of their error.
The two setup misses are those of r73t, 64 and 50 ps worse, since the
trim left ``u_feeder1.u_beat_gate`` 46 ps early at the slow corner. Hold
stays met, the worst path being ``beat_data[58]`` into
``raw_write_data[122]`` at the fast corner. No delay cell drives a register
or a gate, and the slowest pin that one drives sees 118 ps at the slow
corner.

A wider reach of 150 um, which lets delay cells drive longer wires, was
tried with an earlier version of the trim (single swaps only). It replaced
144 buffers by 60 cells and took the spine to 2.264 mW with the same mix
of extraction and estimates (a saving of 0.891 mW, an idle ratio of
15.0%, right at the limit), but three hold paths from
``beat_data[58]`` into ``raw_write_data`` missed at the fast corner (-0.026
ns), and the registers' fast arrivals moved by -64 to +56 ps. The proc
keeps 50 um.

Result
------

Delay cells lower the no-event power by 0.53 to 0.67 mW with no new
failing endpoint, but alone they leave the idle ratio at 15.6% to 16.0%,
and the trim's residue makes the two setup misses of r73t worse. Most of what remains
above the gates is the switching of long wires (1.31 mW) and the
``sg13g2_buf_8`` cells that drive them and branch the tree (75 cells),
which no choice of delay cell removes. The proc stays on its branch and is
not part of the flow.

Not checked
-----------

* Nothing was routed, and the new and changed nets carry placement
  estimates.
* No ``make power`` ran on the change, and r73t itself has no ``make
  power`` figures, so the ratio above combines the trial's saving with the
  release build's loads.
* The trial's setup and hold come from the flow's timer with the ECO's
  estimates, not from a sign-off run, and the ECO's own repair did not run
  after the change.
* The shift mode and on-chip variation of the delay cells were not looked
  at.
