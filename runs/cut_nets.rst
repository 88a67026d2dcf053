Nets across the top's east-west cuts
====================================

``make cut-nets`` counts the nets of the flat synthesized top that cross each
east-west cut between two adjacent bands of the floorplan, and holds each
count under 60% of the vertical tracks there. A net is counted in the logic
column east of the tiles or in the west feeder strip, each against its own
limit. This record has two runs. The first is on the synthesized netlist of
run r41, whose top was placed as one block. The second is on the top
arranged by tile slice.

Running the count
-----------------

You run it on a synthesized top with::

  make cut-nets CUT_NETLIST=<path>/1_2_yosys.v

The script exits with 0 when every cut is within its limit, 1 when a cut is
above it, and 2 when an instance has no band or a file cannot be read.
``make`` stops with an error on either failure.

Bands and columns
-----------------

The bands, north to south, are ``slice0``, ``slice1``, ``middle``,
``slice2`` and ``slice3``. ``scripts/top_bands.map`` takes every place from
the placement table of the Tracklet processor specification (section
Floorplan). Each region of that table is a band in one of two columns:

========================  ============  ===================
Region                    Band          Column
========================  ============  ===================
slice ``t``               ``slice<t>``  east (logic column)
north end                 ``slice0``    east
mid-height                ``middle``    east
west strip at tile ``t``  ``slice<t>``  west (feeder strip)
west strip at mid-height  ``middle``    west
========================  ============  ===================

Registers that Yosys names after a top-level net (``samples``,
``chain_data``, ``link_data`` and others) take the place of the instance
that drives the net. The tiles' pins follow their pin placement. Samples,
configuration, clock, reset, strobes and scan inputs are west pins, and the
results and scan outputs are east pins. Cells that Yosys and ABC name
(``_12345_``) take the median band of the named pins that their output
reaches, and the column that holds most of those pins. They are then moved,
as a placer would, to the band that shortens their nets. A net's group comes
from its driver, and a net that clocks a register or leaves a clock gate is
a clock net.

A net crosses a cut in each column whose own pins lie on both sides of it,
so the clock, the resets and the scan enables count in both. When only a
west pin lies on one side and an east pin on the other, the crossing is
counted in the west strip, since the strip carries the configuration
broadcast and the west edge's status to and from the north end. A feeder's
beats to its slice stay within one band and cross no cut.

Tracks
------

The tracks are those of the outline fixed at RTL freeze, 1046.40 x 4074.84
um:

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
Logic column limit, 60% of 310 tracks     186 nets
Feeder strip                              40.32 um
Metal2 tracks at 0.48 um                  84
Metal4 tracks at 0.48 um                  84
Feeder strip limit, 60% of 168 tracks     100 nets
========================================  ==========

The placed run below has its logic column between x = 833.28 and 907.68
um, 74.40 um, which also gives 155 tracks a layer. The tiles' Metal4
corridors are not counted, so each limit is that of its strip alone, and the
tracks that the strip's own cells use are not taken off. The
specification's figure of about 210 nets a cut includes the nearest tile
corridor. Note that ``flow/outline.py`` on main sets a logic column of at
least 240 um (a die 1212 um wide), which these limits do not follow.

Result on the sliced top
------------------------

The run used the script and map of commit 91e8c73 on the synthesized top of
commit 263d5ad (branch ``top-fixed``, sha256 f6222c442c8d), whose ``rtl``
and ``flow`` folders are those of main. Every cut is within its limit, and
the check passes (exit 0) in 3 s::

  cut (north | south) column raw write   readout tracklets configura    queues clock and     other  total  limit  verdict
  slice0 | slice1 east          22        74        58         7         4         6         1    172    186  PASS
  slice0 | slice1 west          23         1         1        41         1         7         7     81    100  PASS
  slice1 | middle east          21        80        33         7         4         9         1    155    186  PASS
  slice1 | middle west          22         1         1        41         2        10         7     84    100  PASS
  middle | slice2 east          20        78        33         0         2         9         0    142    186  PASS
  middle | slice2 west          22         1         1        40         2         9         3     78    100  PASS
  slice2 | slice3 east          20        76        58         0         2        10         0    166    186  PASS
  slice2 | slice3 west          22         1         1        40         2        11         3     80    100  PASS

Of 13,631 nets, 670 span two or more bands. 517 of them cross a cut in the
logic column and 160 in the west strip, and 54 have pins in both columns.

In the logic column the readout chain (``chain_data``, 64 bits) and a tile's
58 result nets cross between slices, and a sorted half (``north_word`` or
``south_word`` with its count and start, 32 nets) crosses next to
mid-height. The engine's control (``read_start``, ``read_slot``,
``raw_slot`` and ``done_raw_lost``) takes 23 to 28 nets at each cut,
although the RTL sends six. Synthesis buffers ``read_start`` into seven nets
that cross every cut, and decodes ``read_slot`` and ``raw_slot`` once for
all four slices, so the copies and the decoded selects cross instead of the
six bits. In all, 19 to 23 of the nets in the logic column are driven by
synthesis buffers. North of mid-height seven configuration nets cross in the
logic column: four inverted bits of ``next_event``, the west edge's error,
``lost_event`` and ``l1a_error``. The event number and the error also reach
cells of the logic column at mid-height, so the rule above counts them there
and not in the strip.

In the west strip a cut carries the configuration broadcast (25 nets), the
configuration read chain (13 data bits, its valid and one control net), the
neighbor pads of the adjacent tiles (20), the strobes, the other four bits
of the event number north of mid-height, and the scan links to the tiles'
inputs, besides the clock, reset and scan enables.

Before and after
----------------

==================  ===================  =============================
Cut                 r41, one block       Sliced top, east and west
==================  ===================  =============================
slice0 | slice1     254                  172 and 81
slice1 | middle     688                  155 and 84
middle | slice2     522                  142 and 78
slice2 | slice3     488                  166 and 80
Limit               186                  186 and 100
==================  ===================  =============================

The r41 counts were made with the map of commit d7382be, which placed the
old blocks beside the tile or SRAM they served and counted every net in the
logic column.

Against the specification and the placed top
---------------------------------------------

The specification's cut table gives 106 to 133 nets between bands in the
logic column and at most 71 in the west strip. The counts here are higher
by the synthesis copies of the engine's control, the event number to the
core registers and the clock, reset and scan nets, which that table leaves
out.

The same netlist, placed at the outline of RTL freeze and global routed,
left 305 of overflow (the congestion report after placement)::

  Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
  Metal2          107401         68853           64.11%             0 /  1 / 15
  Metal3          139805         58718           42.00%             1 /  0 / 49
  Metal4          562084        193023           34.34%             1 /  1 / 23
  Metal5          761219         96072           12.62%             3 /  1 / 218
  Total          1570509        416666           26.53%             5 /  3 / 305

Of its 261 overflowing gcells, 217 (261 of the overflow) are horizontal ones
in the tiles' eastern 20 um, where beats, chain bits and tile results turn
into the logic column. Only 25 vertical gcells in the logic column overflow.
The north-south cuts that this check counts are therefore not what is left
to fix, and the east edge of the tiles, which the check does not model, is.

Bad input
---------

With ``--bad-input`` the place of ``u_slice2`` is dropped from the map, as
an unknown prefix would be. The check stops before counting (exit 2)::

  103 named instances without a band, the first: u_slice2.chain_held$_DFF_PN0_, ...
  32 generic cells that reach and are reached by no placed pin without a band, ...
  CUT ERROR: 135 instances or port bits have no band in scripts/top_bands.map
  CUT FAIL

A copy of the map with the feeder strip narrowed to 20.16 um fails every
west cut against its limit of 50 nets (exit 1), and a place line with a
column other than ``east`` or ``west`` stops the run as unreadable (exit 2).

Earlier run on r41
------------------

The first run, with the script and map of commit d7382be, was on the
synthesized netlist of r41 (synthesized from commit 2407a00, sha256
3584f3a70a9d). Every cut was above the limit, and the check failed (exit 1)::

  cut (north | south) raw write   readout tracklets configura    queues clock and     other  total  limit  verdict
  slice0 | slice1        20        70        59        65         1         5        34    254    186  FAIL
  slice1 | middle        21       138       367        78        42         6        36    688    186  FAIL
  middle | slice2        21       239       138        72        14         5        33    522    186  FAIL
  slice2 | slice3        18       312        59        59        11         4        25    488    186  FAIL

The read chain of the raw writers did not survive synthesis. In the RTL
each writer ORed its read word into the chain, but the flat netlist joined
the four read words in one AND-OR tree at the readout, so every writer north
of it sent its 64 bits across every cut between. The merge's final stage
and its 224-bit output register at mid-height sent their words north to the
tracklet queue. The sliced top registers the chain in each slice and keeps
the merge beside the tracklet queue, which removes both.

Not checked
-----------

The bands are those of the placement table and not of a placement. The
generic cells' bands come from a placement in one dimension, so the counts
are estimates of what a placer would leave, and a net is counted once at
each cut it spans in a column, whatever its route. The flow's floorplan
step can give each constant load its own tie cell and remove or rework the
synthesis buffers, so the buffer nets and the two tie nets, which cross
every cut here, may not cross in the layout. Which of these the top's
settings enable was not checked. The band edges of the west strip (the
tiles' heights) and of the logic column (the SRAMs' heights) are taken as
equal, although the mid-height band of the logic column reaches over parts
of ``u_tile1`` and ``u_tile2``.
