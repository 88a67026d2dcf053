Design review
=============

The plan was reviewed against the requirements before design work started,
by working concrete cases through it and recomputing its budgets. A second
reading of the plan added cases S1 and S2, and a review of its revision
after the first full pass added R14 to R18. Each row gives the failing case, its
severity, the fix now in the specification, and the test or run that covers
it. Runs are the testbench's ``+test=`` runs and the flow's stages.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Back-to-back events put bin 0 of the next event into the lanes about 18
       cycles after bin 29, while the electron flag of the event read the
       late-bin counts about 24 cycles after it.
     - high
     - At the end of bin 29 the fit sums, point counts, late-bin counts and
       charges are copied into the result stage, which the flag and the
       minimum-points test read.
     - ``workload`` (back-to-back events with electron candidates, against
       the model)
   * - R2
     - Track A at pad 12 alone for bins 0 to 9, then track B at pad 3: the
       pad-order rule moved B into unit 0 and lost it. A delta-electron
       cluster at pad 2 in bin 20 of a track at pad 8 split the track.
     - high
     - Assignment by distance to each unit's last position, the smaller-total
       pairing in two-cluster bins, pad order only while both units are
       empty, and an open distance beyond which a single cluster opens the
       empty unit.
     - ``fit``
   * - R3
     - With ``trk_ready`` low, 256 words fill after 32 full events, and event
       33 can neither stall nor be stored.
     - high
     - Every frame ends with a trailer. With too little room the trailer is
       stored alone with a loss flag, with none the event is counted and the
       next trailer carries the count. An ``l1a`` that finds the descriptor
       queue full is counted and ignored.
     - ``stall``
   * - R4
     - Four 840 um tiles and three channels needed 3,450 um against a 3,380
       um outline, and the first outline gave the top 32% utilization.
     - high
     - Height set by the six turned SRAMs in one column, channels of 15 um,
       the logic column sized by its buses. The first placement measures the
       top's utilization.
     - first top placement (runs table)
   * - R5
     - About 3,260 flip-flops loaded on every strobe whatever the occupancy
       put the 25% load near 48 to 53% of full load.
     - high
     - No feeder copy of the samples, a hit bit per pad in the tile's input
       stage, and lane registers clocked only for pads with a hit or a
       neighbor's hit.
     - power estimate on the first netlist with ``workload``, ``occupancy``
       and ``idle`` activity
   * - R6
     - With a hit threshold of 30 and charges 40, 200, 25 across a tile edge,
       the neighbor copy kept the 25. At the macro ends a zero-tied neighbor
       minus its pedestal read -50.
     - medium
     - Neighbor lanes get the same threshold as own lanes, a neighbor beyond
       the macro end is forced to zero after subtraction, and a pedestal write
       reaches the owner and the copy in the same core cycle.
     - ``edges``
   * - R7
     - An undershoot of -150 on a neighbor gave an offset of 1.67 pads. Two
       points at pads 0 and 15 in adjacent bins gave a slope of 15 pads a bin.
     - medium
     - The hit threshold keeps every value non-negative, so every offset lies
       within half a pad. Each numerator is checked against the output range
       times the determinant, and an out-of-range result saturates with a
       range flag.
     - ``range``
   * - R8
     - Six products through one multiplier in three cycles, an 8 ns product
       and a 15-cycle divider gave about 42 cycles of latency.
     - medium
     - A two-stage multiplier, dividers retiring two bits a cycle, two cycles
       each for the bin update and the cluster choice, and no feeder register.
     - ``workload`` latency figure, slow-corner timing at placement
   * - R9
     - Reading the tiles one after another took 373 cycles at 16 lanes and
       435 at 18, against 390 between events.
     - medium
     - Whole 64-bit writes, all four SRAMs read in every free cycle into a
       buffer, tiles interleaved word by word. The RTL rejects ``LANES`` above
       18.
     - ``l1a`` (every event accepted at the end of its window)
   * - R10
     - After ``presetn`` rose, an unregistered setup phase and a ready reset
       value of 1 accepted a transfer in reset. A ``presetn`` alone during a
       pedestal write cleared the held data while the core sampled it.
     - medium
     - ``apb_pready`` low while the APB side is in reset, each reset's copy
       asserted through the other domain's synchronizer, held address and
       data without reset, and minimum lengths of three and four ``pclk``
       periods.
     - ``reset``
   * - R11
     - Nothing read the per-pad charge, so synthesis would remove the
       accumulators.
     - medium
     - The tracklet word carries a charge class from the accumulated charge
       of its pads.
     - ``workload`` (charge class checked in every tracklet)
   * - R12
     - Beside a queue SRAM in the logic column about 235 tracks remained
       against 220 to 284 nets.
     - medium
     - Queue SRAMs moved into the SRAM column, the merge built as a tree near
       the tiles' rows, and the raw read registers chained.
     - global-route congestion of the first top placement
   * - R13
     - ``adc_strobe`` is not periodic and the east outputs depend on the ready
       inputs, so those gates cannot be enabled a cycle ahead.
     - medium
     - The input gates take their enable from ``adc_strobe`` with
       ``adc_start`` and the window, one gate a tile at its height, and the
       east gates from the ready inputs, within the budgeted port paths.
     - slow-corner timing of these enables at placement, idle power
   * - S1
     - Track A at pad 10 in bins 0 to 29, track B at pad 3 from bin 10: with
       unit 1 empty, the lower-pad rule sent B to unit 0 and A to unit 1, and
       unit 0 fitted both tracks (slope -0.31 pad a bin).
     - high
     - The lower-pad rule applies only while both units are empty. With one
       unit occupied, the nearer cluster joins it and the other opens the
       empty unit.
     - ``fit``
   * - S2
     - One result-stage multiplier per tile serves only one fit in the
       budget, so a tile with two tracklets reached the port in cycle 41.
     - high
     - Each fit unit has its own result stage with its own multiplier and
       dividers.
     - ``workload`` latency figure (two tracklets a tile)
   * - R14
     - With fit and raw path at their measured ratios of 25% load to full
       load (0.88 and 0.875), the blocks that do not scale take about 27% of
       full load, and with about half the lanes clocked by the rule "that pad
       or a neighbor holds a hit" the 25% load comes to about 54%.
     - high
     - A lane stage is clocked only on its own hit or its own return to rest;
       the non-scaling blocks are held under about 25% of full load; the split
       is taken from each block's ratio in a per-block breakdown.
     - ``make power`` by block on the final netlists of both loads
       (``doc/power.rst``); the budget in the specification
   * - R15
     - One sorted half as four parallel words, one readout chain returning
       through a half and the engine's control give about 274 nets at the cut
       beside mid-height, 78% of its vertical tracks, and a configuration bus
       on the east side adds about 78.
     - high
     - Each half streams its sorted words one a cycle into a two-input merge
       at mid-height, the readout runs as two chains meeting at the output
       stage, and the configuration bus runs in the west strip.
     - ``make cut-nets`` on the synthesized top (``runs/cut_nets.rst``);
       global route of the top at the fixed outline (r48, r49)
   * - R16
     - The register that opens the root gate runs while the gate is shut, so
       it sits on the ungated branch, clocked a few hundred picoseconds after
       the pin, while output registers behind two gate levels arrive near 2
       ns: over 1 ns of port skew against 0.3 ns.
     - medium
     - The ungated branch has its own buffer, and every early port register
       gets delay on its own leaf after the tree (specification, Clock tree).
     - sign-off's port-skew check of the tile; ``make clock-figures``
   * - R17
     - The enables that a level first sees in the cycle it must load
       (``smp_strobe``, ``smp_start``, ``tile_trk_valid`` at the merge, the
       ready inputs) cannot be registered a cycle ahead, and a readout chain
       run on registered copies of ``raw_ready`` loses a word at every stall.
     - medium
     - The enables are listed as cross-level or port-driven paths and timed in
       flat timing; the readout chains run on credits from an output buffer
       sized for their round trip.
     - ``raw_stall`` (every stall pattern of a full record, against the
       model); ``make flat-timing``
   * - R18
     - With only the root gates held open in reset, registers behind a leaf
       gate see no edge during the minimum reset length, and a register with
       a synchronous clear keeps a value written before the reset.
     - medium
     - Every register that must clear has an asynchronous reset, and every
       gate written in the RTL is held open while its domain's reset is
       asserted.
     - ``reset_start`` (a threshold and every register written, then
       ``rst_n`` at its minimum length from a random start, every register
       read back at its reset value); sign-off's gate-level runs at both
       levels
