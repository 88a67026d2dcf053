Bench runs on the synthesized netlists
======================================

``make gate-sim`` runs the twelve bench runs of ``design.json`` in Icarus on
the top's synthesized netlist with every tile bound to the tile's
synthesized netlist. It stands in for the sign-off command's gate-level run
of the top, which simulates each tile as its RTL. The cell and SRAM models
are the kit's own, read in place, and every register and SRAM word starts
unknown. A run passes only on its ``BENCH PASS`` line and a clean exit.

This record is its first run, with the script of commit ae24fd8, on these
netlists:

=========  ==============================================  ==============
Level      Netlist                                         sha256
=========  ==============================================  ==============
tkl_top    r41 ``1_2_yosys.v`` (synthesized from 2407a00)  3584f3a70a9d
tkl_tile   r44 ``1_2_yosys.v`` (synthesized from 2407a00)  f12ccee0f16c
=========  ==============================================  ==============

Both predate commit 5d77fbe, which holds the clock gates open through reset
and threads the tile scan chains in the top's RTL, so the run must be
repeated on netlists synthesized after it.

Result
------

All twelve runs pass. The compile took 19 s, and the runs took 431 s in all,
three at a time::

  run              verdict   wall s   sim us
  workload         PASS          82     55.6
  occupancy        PASS          53     40.9
  idle             PASS          18     48.2
  stall            PASS         394    798.0
  l1a              PASS          46     46.6
  west             PASS          31     28.7
  fit              PASS          36     46.4
  edges            PASS          23     35.0
  range            PASS          32     59.0
  apb_scan_mode1   PASS          19     77.3
  reset_seed1      PASS          34     52.5
  reset_seed6      PASS          41     52.5
  gate-sim: 12 of 12 runs pass, 431 s
  GATE SIM PASS

The workload run reports a latency of 36 cycles with a spread of 0, as on
the RTL.

Icarus 13 has no ``getc`` method of a string, so the script compiles a copy
of the bench in which the eleven ``getc`` calls are string indexing. The copy
is written to the work folder on every run and is otherwise the bench.

Failures
--------

Each way of failing was seen once:

===============================================  ===========================================  =======
Input                                            Outcome                                      Exit
===============================================  ===========================================  =======
``--bad-input``: D of ``trk_data[0]`` tied low   workload ``FAIL trk entry 2 (kind 0) in      1
                                                 cycle 965: expected 6901f0fd, seen
                                                 6901f0fc``; idle passes
a tile netlist that does not exist               ``GATE SIM ERROR: tile netlist not found``   2
``--timeout 20`` on the stall run                ``timed out after 20.0 s``                   1
===============================================  ===========================================  =======

Final netlists
--------------

On the final netlists (the top r62 and the tile r53, ``6_final.v``) the
workload run failed at its first tracklet in session 6, while sign-off's own
gate-level runs of the same netlists passed. A zero-delay run gives a clock
tree only delta cycles, so a register behind more tree buffers than its
driver can take the driver's new value in the same time step. The script now
compiles copies of the kit's flip-flop and SRAM core models in its work
folder whose outputs change 0.1 ns after the clock edge (``--q-delay``,
default 0.1; 0 reads the kit's models in place, as before). The copies name
their source and the count of delayed outputs in their first line, and the
run stops if an edit is not found (14 flip-flop outputs and the SRAM read
data).

With the script of the commit that added the delay, on the final netlists of
r62 and r53 (two runs at a time)::

  run              verdict   wall s   sim us
  workload         PASS         102     55.6
  occupancy        PASS          64     40.9
  stall            PASS         570    798.0
  l1a              PASS          57     46.6
  west             PASS          35     28.7
  fit              PASS          43     46.4
  edges            PASS          39     35.0
  range            PASS          49     59.0
  apb_scan_mode1   PASS          22     77.3
  reset_seed1      PASS          58     52.5
  raw_stall        PASS          88    265.7
  reset_start_seed6_core_reset_ns120_apb_reset_ns160 PASS          32    173.8
  gate-sim: 12 of 12 runs pass, 653 s
  GATE SIM PASS

With ``--bad-input`` on the same netlists the workload run fails as on the
synthesized ones (``FAIL trk entry 2 (kind 0) in cycle 965: expected
6901f0fd, seen 6901f0fc``, exit 1).

Not checked
-----------

The kit's models are simulated without their timing: Icarus ignores the
specify blocks unless asked, so the run is a zero-delay one but for the
0.1 ns output delay above, and checks no setup, hold or pulse width. The bench's own checks were not altered.
