Sixteenth pass: diodes at the SRAMs' inputs and the stricter antenna check (r142)
=================================================================================

The GDS of 31846f9's layout breaks the kit's antenna rule on two nets once
the wire and gates inside the macros are counted: u_raw3.u_macro/A_ADDR[5]
(net7783) at 259 and u_tile2/rst_n (tkl_tile_reset_net12604) at 223 on
Metal4, against 200. Those figures were found outside the project's runs.
fe31c99 puts a diode beside each SRAM input that no tie drives, keeps the
diodes at the tiles' inputs and at the gates that the tiles drive, adds any
that a top ECO round's edits leave missing (``flow/macro_antennas.tcl``),
and adds ``make antennas`` (``scripts/antenna_strict.py``), a copy of the
kit's deck made at run time in which a diode or driver counts at a metal
only once that metal joins it.

Self-test
---------

``make antennas-selftest`` (part of ``make ci``): an sg13g2_inv_1 behind a
Metal2 strip of 249 times its gate area gives ANTENNA FAIL (12 items over
1.1 times the limit); a strip of 207 times gives ANTENNA PASS with the items
listed as standing; the 249 strip with an sg13g2_antennanp joined through
Via1 gives ANTENNA PASS with no item. CI passed on fe31c99 from a fresh
clone with an empty HOME: 10 passed, 0 failed.

r142
----

``make`` of the layout stages at ``NUM_CORES=8`` (cores 0 to 7) in the
project's checkout with an empty build, started at 14:16 on Dec 28: the
tile from synthesis to its views by 14:55, the top routed and finished by
15:38 (fe31c99's flow; the top's global route read its working tree, which
the commit changed only in comments and two error numbers).

- Global route: 1,409 spots at 10 blocks' edges, 1,356 diodes added (676
  tile inputs, 364 SRAM inputs, 316 gates a tile drives; 53 spots shared a
  diode within 50 um on their net); no overflow; setup +0.008 ns after the
  flow's repair (its estimate).
- Detailed route: 9 violations left, check_antennas 0 after its repair;
  the flow's final report -0.740 ns of setup (-3.13 ns total), before the
  ECO rounds.
- ``make antennas``'s check on that GDS (copied before the ECO rounds,
  seven threads, 19 minutes; two of its 16 item lines shown):

  ::

      strict antenna check of /work/main/build/antennas/r142_route/tkl_top.gds (top cell tkl_top): 16 items, 0 over 1.1 times the limit, 16 between the limit and that
        standing: Ant.b_Metal4 ratio 202.0 against 200 at gate (890.54,3574.87;890.54,3575.29;890.67,3575.29;890.67,3574.87)
        standing: Ant.b_Metal4 ratio 200.5 against 200 at gate (899.38,792.47;899.38,793.21;899.51,793.21;899.51,792.47)
      ANTENNA PASS

  Its items are two gate polygons at each of two places, x 890.5 um and
  899.4 um, on Metal4 and every metal above; they stand within 1.1 times the
  limit, so the check passes on this level.
- ``make eco-top``'s rounds 1 to 3 each added diodes where none stood
  within 50 um of a spot (159, 74 and 31, most at SRAM inputs, after the
  rounds' repairs and legalization), and round 2's level read -0.577 ns of
  setup and -0.182 ns of hold. The run was stopped in round 3 at 16:17 to
  land the pass; the ECO rounds, ``make eco-top-misses``, sign-off and
  ``make antennas`` on the final level have not run.

Open
----

- The stricter check has not run on a level that ``signoff`` has judged
  (``signoff/pending``, antennas_macros).
- Clock pins of the tiles and SRAMs get no diode; a fault there would show
  only in ``make antennas``.
- Each ECO round adds diodes at SRAM inputs where its repairs or
  legalization leave none within 50 um, so their number grows from round to
  round; the diodes left on upstream nets stay.
