Hand-off views of r49 and r50
=============================

``make views`` wrote the views of the tile r50 and the top r49 at commit
fe36901, with ``TILE_RESULTS`` and ``TOP_RESULTS`` set to the two routed
result folders and four threads. It took 8 min 4 s while other jobs shared
the machine (7 min 0 s and 9 min 26 s in the two runs before the fix below).
``make views-readback`` then read the macro's views against the top's
sign-off run r52 in 18 s. Neither level is signed off, so these views carry
the misses of r51 and r52.

Views written
-------------

Each level got its GDS and final netlist (copied from the flow), an abstract,
a timing view and a SPEF at the slow, typical and fast corners, and the SDC
of modes ``func`` and ``shift``. Each corner was characterized in an
OpenROAD session of its own, the tile first, and each top session loaded the
tile's view of its own corner. The platform has one set of OpenRCX rules
(``rcx_patterns.rules``, typical), so the three SPEF files of a level hold the
same extraction, each written in its corner's session. For the tile this
extraction gave the same view as the flow's ``6_final.spef``.

The fast views carry fast delays. The clock-to-output arc at 1 fF reads:

====================================  ========  ========  ========
Arc                                   slow      typ       fast
====================================  ========  ========  ========
``tile_done``, r50 views of the flow  2.223 ns  1.414 ns  0.965 ns
``tile_done``, these views            2.223 ns  1.414 ns  0.965 ns
``trk_data[0]``, the top's view       4.978 ns  3.225 ns  2.242 ns
``raw_data[0]``, the top's view       4.746 ns  3.026 ns  2.042 ns
====================================  ========  ========  ========

The views were written from the flow's constraints with every
``set_driving_cell`` left out (one command at each level, which at the top
also drove ``clk`` and ``pclk``) and ``scan_mode`` held at 0. Against the
tile views of r50, which kept ``sg13g2_buf_4`` on the data inputs, every
output arc is unchanged and the input arcs moved by at most 0.086 ns at the
slow corner (``scan_in[3]``), 0.051 ns at the typical and 0.030 ns at the
fast one. ``abstract-tile`` shares the writer, so its views change the same
way. A tile view written with an extra late derate of 1.5 came out the same,
so ``write_timing_model`` leaves every derate out.

A timing update before the view
-------------------------------

The first two runs measured the mean clock arrival for the library's comment
before ``write_timing_model``. That timing update reduced each output's
parasitics with the SDC's ``set_load`` in place, and the view kept the load
in its clock-to-output although the writer sets port loads aside. Measuring
after the view is written (fe36901) restores the view that the flow's own
``abstract-tile`` writes.

====================================================  ==========  ==========
Figure, slow corner                                   Before      After
====================================================  ==========  ==========
``tile_done`` clock-to-output at 1 fF (load 10 fF)    2.267 ns    2.223 ns
``trk_data[0]`` clock-to-output at 1 fF (load 50 fF)  5.200 ns    4.978 ns
read-back ``trk_data`` setup, views less sign-off     -0.42 ns    -0.19 ns
====================================================  ==========  ==========

Clock latency of the views
--------------------------

Each view states the mean clock arrival at the registers in its comment and
gives each clock's shortest and longest path to a register as
``min_clock_tree_path`` and ``max_clock_tree_path``. Sign-off's mean (r52)
is larger at the slow corner because its SDC drives ``clk`` with
``sg13g2_buf_4`` and its slow wires are about 11% slower than the one rule
set.

======  ======  ============  ==============  =================
Level   Clock   Corner        Mean arrival    Path to register
======  ======  ============  ==============  =================
top     clk     slow          4.028 ns        2.698 to 4.866 ns
top     clk     typ           2.596 ns        1.783 to 3.233 ns
top     clk     fast          1.784 ns        1.273 to 2.267 ns
top     pclk    slow          0.617 ns        0.601 to 0.663 ns
top     pclk    fast          0.272 ns        0.263 to 0.290 ns
tile    clk     slow          1.704 ns        0.961 to 2.018 ns
tile    clk     typ           1.099 ns        0.623 to 1.312 ns
tile    clk     fast          0.745 ns        0.426 to 0.896 ns
======  ======  ============  ==============  =================

Sign-off's mean arrival of ``clk`` is 4.264 ns at the slow corner, 2.657 ns
at the typical and 1.761 ns at the fast one.

Read-back
---------

The read-back read ``tkl_top.lef`` with the kit's technology and cell LEFs
and ``tkl_top_slow.lib`` or ``tkl_top_fast.lib`` with the kit's cell library
of the same corner. It found 686 signal pins, the same set and directions as
the timing view, and ``VDD`` and ``VSS`` on TopMetal1. It wired a wrapper
around the macro in an empty die, placed the die's pins with ``place_pins``
and timed the ports with propagated clocks, the sign-off budgets turned into
delays with the view's mean arrival, 5% derates and sign-off's drivers and
loads. Each port's worst setup and hold slack was then set against r52's
worst slack at the endpoints whose worst path starts at that input, or at
the output's own check. The bound is 20% of the view's longest clock tree
path (0.973 ns slow, 0.453 ns fast), since sign-off derates cells and nets by
5% each way and the view carries none.

Both corners passed. At the slow corner 1,296 of 1,307 port checks agreed,
and the other 11 are APB inputs (``apb_paddr``, ``apb_penable``,
``apb_pwrite``) whose sign-off figure is not their worst path, so the view
reads up to 1.52 ns less there. At the fast corner 1,296 of 1,306 agreed and
10 are the same kind. The differences, views less sign-off, in ns, leave out
those inputs:

================================  =================  =================  =================  =================
Ports                             Setup, slow        Hold, slow         Setup, fast        Hold, fast
================================  =================  =================  =================  =================
``adc_data`` (480)                +0.512 to +0.600   +0.411 to +0.523   +0.191 to +0.241   +0.195 to +0.231
``adc_strobe``, ``adc_start``     +0.651, +0.652     no figure          +0.075, +0.125     no figure
``trk_ready``, ``raw_ready``      +0.789, +0.787     +0.398, +0.303     +0.160, +0.196     +0.205, +0.208
``l1a``                           +0.554             +0.432             +0.141             +0.238
``scan_in`` (8)                   +0.247 to +0.748   -0.003 to +0.205   -0.046 to +0.124   +0.141 to +0.256
``apb_pwdata`` (13)               +0.115 to +0.149   +0.041 to +0.066   +0.040 to +0.054   +0.026 to +0.039
``apb_psel``, ``apb_penable``,    +0.256 (one)       -0.039 to +0.052   -0.419, +0.047     +0.026 to +0.033
``apb_pwrite``, ``apb_paddr``
``trk_data``, ``trk_valid``       -0.189 to -0.145   -0.243 to -0.210   -0.112 to -0.099   -0.081 to -0.070
``raw_data``, ``raw_valid``       -0.153 to +0.039   -0.389 to -0.242   -0.167 to -0.103   -0.080 to -0.030
``apb_prdata``, ``pready``,       -0.026 to -0.009   -0.049 to -0.035   -0.023 to -0.016   -0.012 to -0.006
``pslverr``
``scan_out`` (8)                  -0.221 to +0.108   -0.368 to -0.143   -0.194 to -0.079   -0.099 to +0.053
``rst_n``, ``presetn``            +0.340, +0.387     no check           +0.053, +0.174     no check
================================  =================  =================  =================  =================

The ``clk`` inputs read better in the view at both checks. Sign-off derates
the capture clock early for setup and late for hold, on a tree of 2.7 to
4.9 ns, and its slow wires are slower, while the view's check values are
nominal. The outputs read a little worse, since the read-back derates the
whole clock-to-output arc, tree included, and counts the budget from the
view's smaller mean arrival. The ``pclk`` ports, on a 0.6 ns tree, agree
within 0.26 ns at the slow corner, apart from the 11 inputs above, and within
0.42 ns at the fast one, where ``apb_penable`` reads worse in the view. The
``scan_in`` paths of chains 0 to 6 enter ``u_tile0`` to ``u_tile3``
directly, so they also carry the tile views' change of inputs above against
the views that r52 used.

Bad inputs
----------

The read-back was run twice more on bad inputs. With ``trk_valid`` removed
from the abstract (``READBACK_LEF``) it failed at both corners with "port
trk_valid of the timing view has no pin in the abstract". With the slow view
read at the fast corner (``READBACK_LIB``) the slow corner passed and the
fast one failed on 207 port checks, from ``adc_data[102]`` hold at 1.449 ns
against 0.363 ns at sign-off to ``raw_data[33]`` setup 1.96 ns worse. A
missing routed database stopped ``make views`` before any session
(``views: build/test/nothing/6_final.odb is missing``), and a missing library
stopped its session with FLW-0951.

The top's ``func`` SDC was read once by hand in ``sta`` with the final
netlist, the tile's and SRAMs' slow views and the slow SPEF. It read
without an error and gave -1.097 ns of setup, TNS -8.07 ns and -0.192 ns of
hold, where the flow's own extraction of r49 read -1.10 ns.

Not checked
-----------

* The tile's views and the typical views were not read back, and the
  ``shift`` SDC files were not read in a session of their own.
* The GDS was checked only for the ``tkl_tile`` cell (361,106 instances) and
  the SRAM cells in the top's layout. No DRC or LVS was run on the views, and
  the abstract's pins were not compared with the GDS.
* The final netlist leaves out the 1,337 antenna diodes, taps and fill, and
  the SPEF still names the diodes' pins, which ``sta`` reported as 8,520
  warnings of pins and nets not found.
* The view gives each output only its late clock-to-output, which the chip's
  hold check also uses. The read-back found those hold slacks no better than
  sign-off's at either corner, but no earliest arc is carried.
* ``views-readback`` is not part of ``make signoff``, and it compares with a
  sign-off run whose tile views still had the input drivers.

Views of r53 and r62 (r66)
--------------------------

``make views`` and ``make views-readback`` ran again in the top's second
ECO round's build (commit d4eddd9, four threads), on the tile r53 and the
top r62, with each corner's SPEF and timing view from the sign-off
extraction of r55 (tile) and r64 (top). The views took 3 min 55 s and the
read-back 6 s:

::

    views: tkl_top slow mean clock arrival clk 4.267 ns
    readback: 1309 port checks compared, 1299 within 1.088 ns of sign-off, 10 inputs below a sign-off figure that is not their worst path
    readback: PASS at corner slow
    readback: 1308 port checks compared, 1298 within 0.464 ns of sign-off, 10 inputs below a sign-off figure that is not their worst path
    readback: PASS at corner fast

With sign-off's extraction in the views, the outputs read about 0.21 ns
worse than sign-off at the slow corner (0.39 ns in r57), since the view
still leaves out sign-off's derates. The typical views and the shift
constraints were not read back.
