Power on the final netlists (r56)
=================================

Run r56 is ``make power`` at commit ff17a7f on the final netlists of
the tile r50 (commit a4bd726, sha256 7e7c69c81056) and the top r49 (commit
60ba788, sha256 3f4f4c18fecd), each with its own SPEF from the flow, the
tile's read into all four tiles. It started at 2026-12-25 01:24 by the
machine's clock and took 1,473 s with
four threads: 1,008 s for the Verilator build, 263 s for the simulations and
about 90 s for each of the three power sessions, which ran side by side.
Every load printed ``BENCH PASS`` on the netlists, and every pin was
annotated from the SAIF. The figures rest on the typical corner, so they are
estimates.

Causes and fixes
----------------

The first run on these netlists stopped at the block table, because 254 port
delay buffers of the tile (``tkl_port_delay*``) and 1,124 instances of the
top's arrangement by slice (``u_slice*``, ``u_sort_*``, ``chain_*``,
``link_*``, ``u_cfg_link*``, ``north_*``, ``south_*``) matched no name of
``scripts/power_blocks.map``. The run used a copy of the table with these
names added: the delay buffers as cells named by the flow, the slices' write
side to the raw path, their read side and chain registers to the readout,
the sorts and their outputs to the merge and queues, and the configuration
links to APB (sha256 70dc403d1fac, given with ``POWER_BLOCKS``).
``scripts/power_blocks.map`` itself does not hold them yet, so
``make power`` with its default table still stops with exit status 2.

With the table fixed, the workload and occupancy runs failed on the
netlists::

  BENCH FAIL trk entry 35 (kind 0) in cycle 2141: expected 81c00000, seen 81c20000

The raw stream stopped after its first header, so the slots filled and the
fourth event's trailer carried the raw-lost flag. ``u_readout.select[0]``
never left 0. It is one of the seven set-type flip-flops of the top
(``sg13g2_sdfbbp_1``, the only such cell in either netlist), and its clock
comes from a leaf clock gate that is not in the RTL, with
``u_readout.word_go`` as its enable, so it gets no clock edge during reset.
The Yosys model from Liberty applies the set on an edge of ``SET_B``, and
Verilator sees none for a signal that is low from time 0. The script now
models this cell itself and applies a set or clear that is already active
at 1 ps. A small case with the set held from time 0 and no clock
gave 0 after the release on the Yosys model and 1 on the new one. With it
all three loads pass.

Results
-------

From ``build/power/summary.txt``::

  load           total  internal switching   leakage     clock   4 tiles   top own      SRAM  window ns
  full          30.616    18.538    12.047     0.031    15.323    16.996    13.620     2.525    51187.5
  occupancy     24.751    14.963     9.757     0.031    13.757    12.257    12.494     2.319    39487.5
  idle           5.823     3.422     2.370     0.031     5.555     1.852     3.971     0.001    47182.5
    idle/full   19.0%  limit 15%  FAIL
    occupancy/full   80.8%  limit 45%  FAIL
  macro            14209 of  14237   99.8%  limit 90%  PASS
  POWER FAIL

==========================================  ===============  ==============
Figure                                      r44 and r41      r56
==========================================  ===============  ==============
Full load, mW                               44.074           30.616
25% occupancy, mW                           37.982           24.751
No event, mW                                15.238           5.823
25% over full (limit 45%)                   86.2%            80.8%
No event over full (limit 15%)              34.6%            19.0%
Clock spines above the gates, mW            14.238           5.239
Flip-flops behind clock gates (limit 90%)   99.4%            99.8%
Operand toggles while the unit is idle      0 (no event)     0
==========================================  ===============  ==============

The left column is the record of power by block on the final netlists of
the tile r44 and the top r41. The gating share there is from r22 and r37.
The clock spines fell from 5.736 to 1.528 mW in the four tiles and from
8.502 to 3.711 mW at the top, with the tile's clock revision and the top's
new tree. They still take 90% of the no-event power, and both ratios miss
their limits. The power of each block and its split are in the section
"Figures of run r56" of the document "Power".

``make power-synth`` at commit c98d5ab, on the synthesized netlists in the
same run folders and without parasitics, took 1,139 s and gave::

  full          14.720    11.910     2.785     0.026     1.838    10.445     4.275     2.525    51187.5
  occupancy     10.773     8.734     2.013     0.025     1.608     6.912     3.861     2.319    39487.5
  idle           0.490     0.465     0.001     0.025     0.294     0.342     0.148     0.001    47182.5
    idle/full    3.3%  limit 15%  PASS
    occupancy/full   73.2%  limit 45%  FAIL

These netlists hold no clock tree, so both spine rows were reported absent,
and every load passed the bench. The no-event load meets its limit there and
misses it on the final netlists only through the clock tree above the gates.

Checks seen to fail
-------------------

* A copy of the block table with every APB line moved to the readout
  stopped the run with exit status 2: ``no cell in block top apb``.
* The operand check with ``--quiet-bins 0:28``, a window that takes in the
  previous event's result steps, failed the run with exit status 1::

    full      bins   cycles  3670 to  4034  result-multiplier          344 bits     693 toggles  FAIL
    occupancy bins   cycles  2490 to  2854  result-divider            1104 bits    1766 toggles  FAIL

  Its power figures were those of r56 to the last digit.

Not checked
-----------

The figures are from the typical corner only, and the simulation has no
delays, so glitch power is not counted. The SPEF names 37 antenna diodes in
the tile and 1,337 at the top that the final netlists do not hold, and
their pin capacitance is missing. ``make gate-sim`` with the same two final
netlists in Icarus, on the kit's models, failed the workload run at its first
tracklet (``expected 60016c02, seen 45047cfe``). Its cause was not looked
into. That run has no delays either, and the same netlists pass in
Verilator, whose flip-flop models update through non-blocking assignments.
