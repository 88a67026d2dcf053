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
``scripts/flat_timing.tcl``     the top's slow SPEF without the nets ``_00000_``     2 unannotated drivers with a
                                and ``trk_valid`` (one load pin, one output port)    load, ``FLAT FAIL``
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

Flat timing on sign-off's extraction
------------------------------------

On the release build (r69 and r69t) ``make flat-timing`` failed every mode
and corner on 1,165 drivers without annotation and 93 partly annotated. The
1,165 have no other pin on their net, so the extractor writes no net for
them: 1,067 dummy clock loads of the trees, 55 open ``Q_N`` outputs, 22
unused SRAM outputs (``u_descq`` data bits 10 to 31) and 21 unused APB
inputs. The old count of loads saw only leaf inputs, so a driver whose only
load is an output port would have passed. The check now lists each such
driver and passes it only if no pin of its net, across the tile edges, is a
leaf input or an output port and it has no wire arc; anything else fails.

The 93 partial drivers came from antenna diodes. The flow's ``6_final.v``
leaves out the diodes (1,385 in the top, 30 in the tile), while its SPEF keeps
their pins as nodes, so the reader dropped those lines (9,720 warnings) and
cut 85 top nets and 2 nets of each tile in two. The flow's SPEF is also the
typical extraction, with the same body as sign-off's ``typ_1p20V_25C.spef``,
so the slow and fast sessions had been timed with typical capacitance.
``make flat-timing`` now reads sign-off's netlist (``layout/final.v``, with
the diodes) and its SPEF of each corner from ``FLAT_SIGNOFF`` (default
``build/signoff``), and fails on any SPEF warning (commits bb569fb and
6e4430b).

=============================  ==============================  ==============================
Release build, flat            before (flow's SPEF)            after (sign-off's SPEF)
=============================  ==============================  ==============================
annotation                     1,165 without a load, 93        1,165 without a load, 0
                               partial, 9,720 warnings         partial, 0 warnings
func, slow, setup              +0.168 ns                       -0.367 ns (``raw_slot[1]`` to
                                                               ``u_slice0``'s write address)
func, fast, hold               -0.095 ns (TNS -0.196 ns)       -0.032 ns (``beat_data[38]``)
shift, slow, setup             -0.610 ns (TNS -61.0 ns)        -1.082 ns (TNS -373.4 ns)
verdict                        ``FLAT FAIL``                   ``FLAT FAIL``
=============================  ==============================  ==============================

Both misses in mode ``func`` now equal the top's own sign-off (r69t). The
shift miss is the reset: the top's constraints bound ``rst_n`` to 7.5 ns from
the port, but the top's own check ends at the tile pin, where the tile's
view allows up to 8.3 ns, and the tile gives ``rst_n`` 10 ns outside a
40 ns period. Flat, the path takes 4.0 to 5.2 ns in the top (weak
``sg13g2_buf_1`` stages of the placement's repair on the reset net) and
3.37 ns inside a tile, recovery included. A split that each level's own
sign-off can hold is 4.1 ns to the tile pins and 3.4 ns inside the tile;
the tiles meet their part by 0.02 to 0.035 ns and the top misses its part
by up to 1.12 ns (u_tile3), so the split is not yet in the constraints.
