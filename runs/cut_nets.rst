Nets across the top's east-west cuts
====================================

``make cut-nets`` counts the nets of the flat synthesized top that cross each
east-west cut between two adjacent bands of the floorplan, and holds each
count under 60% of the vertical tracks there. This record is its first run,
on the synthesized netlist of run r41 (``1_2_yosys.v``, synthesized from
commit 2407a00, sha256 3584f3a70a9d), which is also the top's synthesized
netlist on main. The script and its map are those of commit d7382be.

Bands and tracks
----------------

The bands, north to south, are ``slice0``, ``slice1``, ``middle``,
``slice2`` and ``slice3``. Each slice holds one tile with its feeder and raw
writer, and ``middle`` is the channel between ``u_tile1`` and ``u_tile2``,
where ``adc_strobe``, ``adc_start``, ``clk``, ``rst_n`` and the east streams
enter. The specification has no band table yet, so ``scripts/top_bands.map``
places the top's blocks beside the tile or SRAM that they serve, and names
its source. Once the specification gives the bands, that file is the one to
replace, and the script needs no change for the sliced top.

Named instances take their band from the map by prefix. Cells that Yosys and
ABC name (``_12345_``) take the median band of the named pins that their
output reaches, and are then moved, as a placer would, to the band that
shortens their nets. A net's group comes from its driver, and a net that
clocks a register or leaves a clock gate is a clock net.

The tracks are those of the logic column at the outline of the RTL freeze,
which the sliced top returns to:

========================================  ==========
Quantity                                  Value
========================================  ==========
Die width                                 1046.40 um
Less two core margins                     19.20 um
Less the feeder strip                     40.32 um
Less the tile                             783.36 um
Less the SRAM halo                        10.08 um
Less the SRAM depth (R270, LEF height)    118.78 um
Logic column                              74.66 um
Metal2 tracks at 0.48 um                  155
Metal4 tracks at 0.48 um                  155
Limit, 60% of 310 tracks                  186 nets
========================================  ==========

The feeder strip's tracks and the tiles' Metal4 corridors are not counted,
so the limit is that of the logic column alone.

Result
------

Every cut is above the limit, and the check fails (exit 1)::

  cut (north | south) raw write   readout tracklets configura    queues clock and     other  total  limit  verdict
  slice0 | slice1        20        70        59        65         1         5        34    254    186  FAIL
  slice1 | middle        21       138       367        78        42         6        36    688    186  FAIL
  middle | slice2        21       239       138        72        14         5        33    522    186  FAIL
  slice2 | slice3        18       312        59        59        11         4        25    488    186  FAIL

The largest drivers across the cuts are these:

==================  ==============================================================
Cut                 Largest drivers
==================  ==============================================================
slice0 | slice1     ``u_writer0`` read word 66, ``u_tile0`` results 58,
                    ``cfg_wdata`` 32, neighbor samples 20
slice1 | middle     ``merge_data`` 224, ``u_merge`` 137, ``u_writer0`` and
                    ``u_writer1`` 66 each, ``cfg_wdata`` 32, ``trk_data`` 32
middle | slice2     ``u_merge`` 137, ``u_writer0`` and ``u_writer1`` 66 each,
                    ``raw_data`` 64, ``cfg_wdata`` 32, ``u_raw_slots`` 27
slice2 | slice3     ``u_writer0`` to ``u_writer2`` 66 each, ``raw_data`` 64,
                    ``u_tile3`` results 58, ``cfg_wdata`` 32
==================  ==============================================================

The read chain of the raw writers does not survive synthesis. In the RTL
each writer ORs its read word into the chain, but the flat netlist joins the
four read words in one AND-OR tree at the readout, so every writer north of
it sends its 64 bits across every cut between. The merge's final stage and
its 224-bit output register at mid-height send their words north to the
tracklet queue, which stands beside its SRAM in ``slice1``. Neither can be
fixed by placement, so the sliced top must keep these buses within a slice
or register them at each cut.

Bad input
---------

With ``--bad-input`` the place of ``u_writer2`` is dropped from the map, as
an unknown prefix would be. The check stops before counting (exit 2)::

  82 named instances without a band, the first: u_writer2.chain_select$_DFF_PN0_, ...
  31 generic cells that reach and are reached by no placed pin without a band, ...
  CUT ERROR: 113 instances or port bits have no band in scripts/top_bands.map
  CUT FAIL

Not checked
-----------

The bands of the top's own blocks are a plan of this map and not a placement.
The generic cells' bands come from a placement in one dimension, so the
counts are estimates of what a placer would leave, and a net is counted once
at each cut it spans, whatever its route.
