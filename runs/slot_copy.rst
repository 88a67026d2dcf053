The slices' copy of the write slot (r72)
========================================

The top's worst setup path in every run so far starts at ``raw_slot`` in
the slot control at mid-height and ends in a slice's write address, up to
2 mm away across the column (r63: -0.748 ns into slice 3; release run
r69t: -0.367 ns into slice 0). Branch ``top-slot`` (commit 90f4178) gives
that wire a cycle of its own: each slice copies the slot and the lost flag
one cycle late on the free clock (three flip-flops a slice, twelve in all),
and its writer works from the copy. This is the second attempt at
``tkl_top:slack``; the first was the ECO rounds on the routed top (r59,
r62, r67).

Proof
-----

The copy changes nothing if it equals the slot control's outputs in every
cycle with a beat, since the writer reads both only in terms that
``beat_valid`` enables. ``make proof-slot`` (``formal/slot_copy.sby``,
SymbiYosys with yices, the clock gate cell modelled as its latch) runs the
west control, one feeder and the slot control from reset with every input
free but ``scan_en``, and proves that equality by k-induction in a few
seconds. Its second task, with the copy two cycles late, must end in a
counterexample, and does at step 7; the target fails on any other outcome.
The branch's ``make ci`` calls it.

Function
--------

``make function-top`` on the branch (two threads): lock, design, bench,
coverage and mutants pass; the bench keeps 36 cycles of latency with spread
0 and a sample interval of 13; the survivors are those of the main branch
(13, 19 and 103).

Top run r72
-----------

The branch's top ran through ``make synth-top place-top route-top
final-top eco-top signoff-top`` at three threads beside the release run,
on the tile r53's views.

==========================================  ==============  =====================
Figure                                      r72             reference
==========================================  ==============  =====================
Worst write-address setup slack at          +4.31 ns        +0.84 ns (r48's
placement (ideal clocks, placement                          placement, same
estimates)                                                  script)
Worst setup slack at placement              +0.436 ns       +0.265 ns (r48)
Setup and hold at global route after        -0.668 ns,      -0.331 ns, -0.052 ns
the flow's repair                           -0.848 ns       (r69t); -0.103 ns,
                                                            +0.014 ns (r49)
Routed, before the ECO (sign-off's          -1.928 ns,      -1.395 ns, -0.127 ns
extraction, the ECO's timer)                -1.084 ns       (r69t)
After ECO round 1 (same)                    -1.542 ns,      -0.670 ns, -0.196 ns
                                            -0.765 ns       (r69t)
Round 2's own estimate                      -1.001 ns       -0.088 ns (r69t)
Sign-off, hold at the fast corner           -0.282 ns,      -0.032 ns (r69t)
                                            beat_data[27]
                                            to
                                            raw_write_data
==========================================  ==============  =====================

At placement the write addresses gained 3.5 ns, as the copy should give.
From the clock tree on, the run came out worse than the release's on other
paths: its worst setup at global route is the west control's clock gate
enable from ``adc_strobe``, and its hold misses sit on the beat registers'
paths into the slices' write data: the flow found 595 hold endpoints at
global route (609 in r69t), and its repair left -0.848 ns (r69t: -0.052
ns). The
two runs differ in their placement and tree, not only in the twelve
flip-flops, so one run does not judge the change; the branch is not merged.
Sign-off's layout checks of r72 fail inside the tile, since its folder has
no tile sign-off report (``signoff/tkl_tile``), which says nothing of the
top.
