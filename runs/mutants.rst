Mutants and coverage
====================

``signoff run signoff/tkl_top.toml --only lock,design,bench,coverage,mutants``
on the RTL of commit af0d081 passed coverage and both mutant bars: 26 of 30 mutants over
all modules caught (86.7%, bar 85%, two more proved equivalent) and 16 of 20
in control logic (80%, bar 70%). The survivors below still need better tests.

=======  ====================================================  ==============================================
Mutant   Change                                                Test that it needs
=======  ====================================================  ==============================================
5        fit unit ``last_position`` bit 4 inverted              two-cluster bins whose distances differ by
                                                               less than 1/16 pad
10       lane gate's test enable stuck at 1                     none in mode func: the gate only stays open,
                                                               so only power changes
11       merge ``rank`` compare stuck at 0                      equal positions across three or more words of
                                                               one half
21       core-copy reset inverted in scan mode                  a scan-mode reset test (scan_mode is held low)
91       lane ``rising_before`` stuck at 1                      a falling pad after a flat run, where a false
                                                               peak is counted late
106      lane ``peak_seen`` inverted                           a first peak within the spacing of bin 0
107      lane ``!peak_seen`` stuck at 1                         the same case
109      tile reset stage bypassed in scan mode                 a scan-mode reset test
=======  ====================================================  ==============================================

Survivors 10, 21 and 109 show only with ``scan_mode`` or ``scan_en`` high,
which no functional run drives. They are answered by the scan shift
simulation, which does not exist yet.
