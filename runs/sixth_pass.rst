Sixth pass: make signoff of 886199e (r73)
=========================================

``make signoff NUM_CORES=8`` ran from a fresh clone of commit 886199e (main
after release 1.0), in ``run8.log`` beside the clone. Its checkout was moved
forward twice while it ran, each time to main, and each move changed only
what later stages read:

==========================  ==========  ======================================================
When                        Commit      What changed for the run
==========================  ==========  ======================================================
start, 11:54 UTC            886199e     the ECO reads sign-off's SPEF before the constraints
tile routing, 12:34 UTC     9871d6b     the top's ECO: clock splits beside their pins with
                                        repeaters, ties beside the nearest SRAM edge, a last
                                        split after the hold repair (top only; the tile's
                                        ECO does not split wires)
top routing, 14:16 UTC      a025a96     ``signoff/pending`` without the rows
                                        ``tkl_tile:slack`` and ``tkl_top:levels``, and
                                        flat timing on sign-off's extraction
top sign-off, 16:31 UTC     523b7fe     ``signoff/pending`` without ``tkl_top:clocks``
                                        (after the top's sign-off had read it)
==========================  ==========  ======================================================

The tile's layout and its ECO therefore ran the scripts of 886199e, and the
top's layout those of 9871d6b. A sign-off run of the tile beside the flow
(``tkl_tile.early``, three threads) had shown that the tile fails only on its
own pending row:

::

    FAIL  slack        42 of 43 items passed, 1155 s
            fail pending/*: nothing fails under the pending row tkl_tile:slack: remove the row

Tile r73
--------

The tile is the release's tile (r69) but for its ECO, which now reads
sign-off's parasitics before the constraints, so that the port budgets take
the same reference register as sign-off. The first round buffered 33 nets
and the second 21, and both routed clean.

::

    SIGNOFF PASS tkl_tile: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults
    figures: synth_cells=37476 ... power_mw=4.4652 period_ns=7.5 setup_slack_ns=0.10155 hold_slack_ns=0.072436

=====================================  ========================  ========================
Figure                                 r69 (release)             r73
=====================================  ========================  ========================
setup, slow corner                     +0.100 ns                 +0.102 ns
hold                                   -0.005 ns (fast, input    +0.072 ns
                                       ``smp_data[10]``)
port skew, slow, typical, fast         0.254, 0.126, 0.090 ns    0.259, 0.124, 0.088 ns
clock slew                             118 ps                    118 ps
mutants, all and control               86.7% and 80%             86.7% and 80%
DRC, LVS, gate-level runs              pass, pass, 24 of 24      pass, pass, 24 of 24
sign-off                               SIGNOFF FAIL              SIGNOFF PASS (21 min at
                                                                 eight threads)
=====================================  ========================  ========================

Top r73t
--------

The top's layout is that of the release but for the ECO of 9871d6b. Its
placement and tree came out differently at eight threads: after the flow's
repair at global route it met setup (+0.026 ns) and missed hold by 0.065 ns
(release: -0.331 and -0.052 ns), with 602 overflow (723), and the router
left 3 violations. Timed on sign-off's extraction, the first ECO round read
-2.125 ns of setup and -0.183 ns of hold, the second -0.837 and -0.087 ns.
The first round split four long clock wires, one of 1,030 um by a buffer
beside its pins and three repeaters, moved the port registers of six groups within
0.45 ns of the mean, and moved sixteen SRAM ties beside their pins.

=====================================  ========================  ========================
Figure                                 r69t (release)            r73t
=====================================  ========================  ========================
setup, slow corner                     -0.367 ns at 2            -0.411 ns at 2 endpoints
                                       endpoints (raw_slot       (``smp_strobe`` to
                                       path)                     ``u_feeder1``'s beat
                                                                 gate enable)
hold, fast corner                      -0.032 ns                 met
port skew, clock slew                  0.577 ns; 726 ps at 10    pass (the pending row
                                       pins                      stood, so the check
                                                                 failed on it alone)
slew, capacitance, slow corner         23 and 5 pins             9 and 2 pins
slew at SRAM test pins, typ and fast   4 pins                    none
=====================================  ========================  ========================

The slew misses are the inputs of hold buffers (``hold12631/A``, 3.98 ns
against 2.51 ns), the capacitance misses ``beat_data[37]``'s output (583 fF
against 300) and one SRAM output, 65 fF against 64. The clocks check failed
only on its pending row, so the row ``tkl_top:clocks`` is removed.

The top's sign-off run ended as follows:

::

    PASS  drc          3 of 3 items passed, 1835 s
    PASS  levels       1 of 1 items passed, 0 s
    FAIL  record       17 of 18 items passed, 0 s
            fail excepted_endpoints: 6726, recorded as 6724 (within 0.02)
    SIGNOFF FAIL tkl_top (not signed off): 27 passed; failed: clocks, record; open: slack, electrical

Port skew was 0.246 ns at the slow corner (0 of 623 port registers over)
and clock slew 148 ps at the typical corner. The recorded figures in
``runs/signoff.csv`` are still those of the release run (r70t), so the top
needs a ``signoff run --record`` on its final build before the next release
run.

Timing of the failing paths
---------------------------

Both setup misses start at ``smp_strobe``. The first ECO round delayed
``u_west``'s gate by a line of seven buffers and the second put two more on
the register's leaf, to bring the port registers within 0.45 ns of the
mean, so the register's clock arrives 4.68 ns after the port:

::

    tkl_port_delay11898/X (sg13g2_buf_4)          3.0874
    u_west.u_gate.u_cell/GCLK (sg13g2_slgcp_1)    3.3869
    tkl_port_delay12564/X (sg13g2_buf_4)          4.6797
    smp_strobe$_DFF_PN0_/CLK (sg13g2_sdfrbpq_2)   4.6813
                                                 -0.4114   slack (VIOLATED)

Its load, the enable of ``u_feeder1``'s beat gate, is clocked by the gate's
earlier clock, and the alignment does not weigh the setup of the paths that
leave the registers it delays. The second round's own estimate of the
changed nets read +0.106 ns.

A third ECO round (r77)
-----------------------

A third round of the same ECO on a copy of r73t, with r73t's sign-off
extraction, at six threads, buffered and resized 30 cells and routed 58 nets
again. Sign-off's slack, clocks, electrical and levels checks then read:

=====================================  ========================  ========================
Figure                                 r73t                      r77
=====================================  ========================  ========================
setup, slow corner                     -0.411 ns at 2            -0.718 ns at 5 endpoints
                                       endpoints                 (``read_start`` to
                                                                 ``u_raw2``'s address)
hold                                   +0.040 ns                 +0.067 ns
slew, capacitance, slow corner         9 and 2 pins              4 and 2 pins
clock slew, typical corner             148 ps                    150.08 ps at one pin
                                                                 (``chain_data[217]``)
=====================================  ========================  ========================

The round cleared the ``smp_strobe`` misses but rerouted nets of the read
path into a new miss, and its clock slew passed the limit by 0.08 ps, so it
is not carried further; DRC and LVS were not run on it.

CI
--

``.ci/run`` passed on commit 0bf59b4 in a fresh clone with an empty HOME,
in 12 min 54 s beside the runs above (``ci: 8 passed, 0 failed``).

Own checks
----------

After both sign-off runs, ``make signoff`` wrote the hand-off views of both
levels (one corner a session) and passed the scan shift (``SCAN SHIFT
PASS``), four-state (``FOUR STATE PASS``) and gate-level (``GATE SIM PASS``)
checks. Flat timing, now on sign-off's extraction, failed mode func at the
slow corner (the top's setup miss) and passed it at the fast corner. The
rest of flat timing and the clock figure and power checks had not ended
when these records were written; the release run's figures stand for them.
