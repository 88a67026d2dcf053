Own checks seen to fail
=======================

Each check that the project writes was run once on a bad input and failed.

=============================  ==================================================  ===========================
Check                          Bad input                                           Outcome
=============================  ==================================================  ===========================
``make check-cases``           one digit changed in a committed expected file      ``diff`` shows it, exit 2
``scripts/check_floorplan.py`` the tile's placed database given as ``tkl_top``     17 items fail, exit 1
``scripts/check_flow.py``      5,654 supply pins of placement buffers unconnected  supply pins fail
``scripts/check_flow.py``      an SDC naming a port that does not exist            constraint fails
``scripts/power_loads.py``     a missing netlist                                   exit 2
``scripts/power_loads.py``     the 25% load of r10 against its limit               ``POWER FAIL``, exit 1
testbench ``tkl_tb``           a wrong, missing or extra word, a broken hold of    ``BENCH FAIL`` with the
                               valid, a wrong latency, a bad case file, and more   reason, each seen once on
                                                                                   a port-level stand-in
=============================  ==================================================  ===========================

The stand-in for the testbench's checks was a scripted model of the ports,
outside the repository. The checks of ``signoff`` are its own and are not
tested here.
