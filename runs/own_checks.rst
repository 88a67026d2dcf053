Own checks seen to fail
=======================

Each check that the project writes was run once on a bad input and failed.

==============================  ===================================================  =============================
Check                           Bad input                                            Outcome
==============================  ===================================================  =============================
``make check-cases``            one digit changed in a committed expected file       ``diff`` shows it, exit 2
``scripts/check_floorplan.py``  the tile's placed database given as ``tkl_top``      17 items fail, exit 1
``scripts/check_flow.py``       5,654 supply pins of placement buffers unconnected   supply pins fail
``scripts/check_flow.py``       an SDC naming a port that does not exist             constraint fails
``scripts/power_loads.py``      a missing netlist                                    exit 2
``scripts/power_loads.py``      the 25% load of r10 against its limit                ``POWER FAIL``, exit 1
``scripts/power_loads.py``      a block table without ``u_position``                 326 tile instances without a
                                                                                     block, exit 2
``scripts/gate_sim.py``         ``--bad-input``, D of ``trk_data[0]`` tied low       the workload run fails on trk
                                                                                     entry 2, exit 1
``scripts/gate_sim.py``         a tile netlist that does not exist                   ``GATE SIM ERROR``, exit 2
``scripts/cut_nets.py``         ``--bad-input``, the place of ``u_slice2`` dropped   135 instances without a band,
                                                                                     ``CUT FAIL``, exit 2
``scripts/cut_nets.py``         the feeder strip narrowed to 20.16 um in the map     4 west cuts above 50 nets,
                                                                                     ``CUT FAIL``, exit 1
testbench ``tkl_tb``            a wrong, missing or extra word, a broken hold of     ``BENCH FAIL`` with the
                                valid, a wrong latency, a bad case file, and more    reason, each seen once on a
                                                                                     port-level stand-in
==============================  ===================================================  =============================

The stand-in for the testbench's checks was a scripted model of the ports,
outside the repository. The rows of the block table and of
``scripts/gate_sim.py`` (``make gate-sim``) are the runs in the records Power
by block on the final netlists and Bench runs on the synthesized netlists.
The rows of ``scripts/cut_nets.py`` (``make cut-nets``) were run on the
synthesized top of commit 263d5ad, as the record Nets across the top's
east-west cuts describes. The exit codes are those of the scripts, and
``make`` itself stops with 2 on either. The checks of ``signoff`` are its own and are not
tested here.
