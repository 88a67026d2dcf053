Fourteenth pass: the last misses of the current RTL's top by edits alone (r131 to r135)
========================================================================================

r128e, the best level of ``make eco-top`` on the top of f93e403 with
repeaters on long wires at placement, met every limit but setup by
0.241 ns and hold by 0.004 ns (thirteenth pass). A light round with its
repairs (r130) mended the setup misses and moved cells on the core reset's
enable net, which then missed by 0.712 ns into u_regs' clock gate. This pass
mends the last misses by rounds that change only the cells that they name,
signs the level off, and records the whole run of the same flow from a clean
checkout.

Repeaters at placement and the round of edits alone
---------------------------------------------------

29fa05d puts r128's repeaters into the flow (``flow/long_wires_top.tcl`` as
POST_RESIZE_TCL, ``repair_design -max_wire_length 1000``) and adds
``make eco-top-misses`` after ``make eco-top``: unless the rounds ended
clean, one round of ``flow/eco.tcl`` with ``TKL_ECO_REPAIR=0`` and the edits
of ``flow/eco_last_misses.tcl``, then the measuring round, and the better
level stands (``flow/eco_best.py``). The edits:

- each hold buffer on a path that misses setup becomes the next faster delay
  cell where the fast corner keeps 0.05 ns of hold at its output, and goes
  back where it does not;
- the cells of the paths that still miss setup are sized up, with no
  buffering, buffer removal, cloning or pin swap;
- each endpoint under 0.01 ns of hold with at least 1 ns of setup slack gets
  an sg13g2_dlygate4sd1_1 ahead of it, named ``hold_eco``.

Rounds on r128e's level
-----------------------

Both rounds ran on the copy of r128's build (NUM_CORES=8 on seven cores),
each on sign-off's extraction of the level before it.

- r131 (the edits of 29fa05d without the sizing, which was added to the file
  while r131 ran): hold12340 and hold12336, the sg13g2_dlygate4sd3_1 on the
  ``adc_start`` paths into tile 0's feeder gate, became sg13g2_dlygate4sd2_1
  (hold at their outputs 0.456 to 0.334 ns and 0.431 to 0.311 ns), and a
  delay cell went ahead of samples[15]'s scan input (-0.004 ns). The round's
  estimate after the edits read -0.030 ns of setup and +0.011 ns of hold.
  Bounded legalization failed (DPL-0036) and the legalizer's own bounds
  moved the delay cell 116 um; 6 nets were routed again, with 0 violations
  after the router's fourth pass.
- r132 read r131's routed level at -0.030 ns of setup (raw_slot[1] into a
  clock gate of the raw slots, through an sg13g2_buf_1 and two sg13g2_inv_1
  driving 24 to 85 fF) and +0.011 ns of hold. Its first try stopped in the
  sizing on RSZ-0074 (buffer removal needs the global routes of the nets
  it joins), and 1f4f002 leaves buffer removal out. Sizing then made 4 cells
  larger and estimated +0.062 ns, the core reset's enable into u_regs' gate
  now the worst endpoint. The round also made r131's delay cell an
  sg13g2_buf_4, since a round turns every delay cell whose name does not
  start with hold into a buffer (1f4f002 names them ``hold_eco``); hold at
  that input stayed positive. 10 nets were routed again, 0 violations.

The top's sign-off of r132's level (copy, lock not compared there) gives
``SIGNOFF FAIL`` with 29 checks passing and only the record failing:

::

    FAIL  record       16 of 18 items passed, 0 s
            fail excepted_endpoints: 6672, recorded as 6754 (within 0.02)
            fail wire_length_um: 2.6079e+06, recorded as 2.7097e+06 (within 5.42e+04)
    SIGNOFF FAIL tkl_top (not signed off): 29 passed; failed: record; not applicable: lock, frozen, rebuilt, faults

Its figures: setup +0.062 ns and hold +0.011 ns (mode func, slow and fast
corners), port skew 0.309 ns, clock slew 115 ps, IR drop 0.0975%, DRC 0,
LVS, crossings 8 of 8, gate-level runs 24 of 24, mutants 96.7% and 95%,
power 31.95 mW (typical corner, estimate). The new layout moved the recorded
excepted endpoints and wire length, so r133, a whole sign-off run of the
level with ``--record``, renewed the top's figures in ``runs/signoff.csv``.

Sign-off of both levels (r135)
------------------------------

``make signoff-tile`` and ``make signoff-top`` from the project's checkout
at 38c427f, on the build that holds r125's tile and r132's top, seven
threads:

::

    SIGNOFF PASS tkl_tile: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults
    SIGNOFF PASS tkl_top: 31 passed; not applicable: frozen, rebuilt, faults

The top's figures: setup +0.062317 ns, hold +0.011099 ns, 21,776 timed
endpoints, 6,672 excepted, cell area 399,115 um2, wire 2.608 m, power
31.954 mW (typical corner, estimate). The tile's: setup +0.10155 ns, hold
+0.072436 ns, 4.465 mW, as r125. r132's level was made outside ``make
signoff``; r134 lays out the same flow from a clean checkout.
