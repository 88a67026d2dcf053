Fifteenth pass: the whole flow from an empty build (r140, r141)
================================================================

The fourteenth pass signed off the current RTL's top on r139, a level made
by ``make eco-top`` and rounds of edits on copies of r128's build, outside
``make signoff``. 6c91db4 puts those rounds into ``make eco-top-misses``.
This pass runs the whole flow of that commit from an empty build.

r140
----

r140 was ``make signoff NUM_CORES=8`` of 6c91db4 from a fresh clone,
started at 18:56 on Dec 27. The machine was shut down while it ran, which
ended it with no result, and its build, r139's level among the rest, was
lost with the machine.

r141
----

r141 is ``make signoff NUM_CORES=8`` of c45a7f2 (the flow of 6c91db4; later
commits change records only) in the project's checkout, with ``build/``
a new, empty folder, pinned to cores 0 to 7 and started at 19:25 on Dec 27.
Nothing in the checkout changed while it ran up to the top's sign-off.

- Tile: routed by 20:37. Sign-off, run on the same build into a folder of
  its own (seven threads, cores 8 to 14) while the top was laid out, and
  again by ``make signoff``:

  ::

      SIGNOFF PASS tkl_tile: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults

  setup +0.102 ns, hold +0.072 ns, 4.465 mW (typical corner, estimate),
  the same figures as r125 and r135.
- Top: routed at 21:45 with setup -1.591 ns, and ``make eco-top``'s rounds
  read -1.591, -0.331, -0.297, -0.241, -0.359 and -0.381 ns before rounds
  1 to 6 and -0.381 ns before rounds 7 to 9 and the last, so round 4's level
  (setup -0.241 ns, hold -0.004 ns, every other limit met) was put back:
  r128's and r134's rounds, round for round, for the third time.
- ``make eco-top-misses``: round ``misses`` made the tiles' reset chain
  (from a copy of the reset's gate ``_16978_``, an sg13g2_a21oi_2, 8
  buffers), made hold12340 and hold12336 sg13g2_dlygate4sd2_1, sized 7
  cells up and put a delay cell ahead of samples[15]'s scan input; bounded
  legalization failed (DPL-0036) and the legalizer's own bounds moved
  hold_eco12608 116 um, 31 nets routed again. Its level read -0.019 ns of
  setup and +0.010 ns of hold on sign-off's extraction. Round ``misses2``
  sized 2 cells up, and the measuring round read +0.057 ns and +0.010 ns:
  that level stands. As in r138 and r139 (-0.022 ns, then +0.065 ns), but
  not the same cells: the rounds of edits start from the same level and
  legalize differently.

The top's sign-off of r141's level, run on the build into a folder of its
own (seven threads, cores 8 to 14) while ``make signoff`` ran its own:

::

    PASS  slack        39 of 39 items passed, 119 s
    PASS  clocks       16 of 16 items passed, 370 s
    PASS  ir           2 of 2 items passed, 548 s
    PASS  lvs          12 of 12 items passed, 768 s
    PASS  drc          3 of 3 items passed, 1570 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS tkl_top: 31 passed; not applicable: frozen, rebuilt, faults

Setup +0.057 ns (adc_start into u_feeder0's gate) and hold +0.010 ns
(u_feeder1.beat_valid into u_raw1.write), mode func, slow and fast corners;
mode shift setup +1.515 ns; port skew 0.308 ns, clock slew 115 ps, IR drop
0.0975%, 1,916 cells named hold*, wire 2.615 m, power 31.957 mW (typical
corner, estimate), gate-level runs 24 of 24, mutants 96.7% and 95%.

``make flat-timing`` on the netlists and extraction of those two sign-off
runs (``FLAT_SIGNOFF`` pointing at them):

::

    FLAT PASS func slow      setup +0.059 ns, hold +0.147 ns
    FLAT PASS func fast      hold +0.010 ns
    FLAT PASS shift slow     setup +0.429 ns (rst_n into tile 3; tile 0 +1.915 ns)
    FLAT PASS shift fast
    FLAT PASS

The layout picture is ``runs/tkl_top_r141.png``, drawn with
``QT_QPA_PLATFORM=offscreen``, since this machine has no ``xvfb-run``.

``make signoff``'s own steps
----------------------------

Its own sign-off runs of the two levels, after the layout, gave the same
verdicts as the runs above:

::

    SIGNOFF PASS tkl_tile: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults
    SIGNOFF PASS tkl_top: 31 passed; not applicable: frozen, rebuilt, faults

Then views were written, and SCAN SHIFT PASS, FOUR STATE PASS and GATE SIM
PASS; ``make flat-timing`` gave FLAT PASS in both modes at both corners, on
the extraction of its own sign-off runs. The session's end stopped the run in ``make clock-figures`` and before ``make power``; those were
not run on r141's level. ``make power`` failed its two ratios in every
earlier run (power_idle and power_occupancy in the open items).

Timing views
------------

The sign-off tool's guide now asks that a block's timing view be written in
a session a corner, since with several corners loaded the fast view takes
the slow corner's clock-to-output. ``make abstract-tile`` and ``make views``
already write each corner in a run of their own (``CORNERS`` and
``VIEWS_CORNER`` one at a time), so nothing changed.
