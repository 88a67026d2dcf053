First synthesis and the lane count
==================================

The first synthesis of the full RTL at 16 lanes (commit 2423a87, flow
synthesis script with ABC's speed script and Yosys clock-gate inference) gave
these counts. Logic cells are all cells less buffers, SRAM macros and tiles.

==================  ==========  ========  ============  ==========
Level               All cells   Buffers   Logic cells   Estimate
==================  ==========  ========  ============  ==========
``tkl_tile``, 16    41,008      8,152     32,856        17,000
``tkl_top`` own     11,795      1,255     10,530        14,000
==================  ==========  ========  ============  ==========

A plain count of the tile alone (``synth -flatten``, ``abc -D 7500`` on the
slow corner, the same RTL) gave 31,307 cells at 16 lanes and 28,107 at 12,
about 800 cells a lane. The fit assignment, fit units, result stages and
tracklet stage take about 16,000 cells and do not scale with the lanes.

The requirements ask for the lane count that comes nearest the estimates of
17,000 a tile and 82,000 in all, within 12 to 20. Every accepted value lies
above both, and the count falls with the lanes, so ``LANES`` is 12 (commit
70e1b74). The macro then serves 48 pads with a 480-bit sample bus. No
function was removed, and no logic was added to reach a number.

At 12 lanes the flow's synthesis gave 36,924 cells in the tile, of which
7,271 are buffers (29,653 logic cells), and 14,188 at the top with 1,461
buffers and ten macros.

What stays open: the tile is about 74% above its estimate and the macro
about 60% above 82,000. The estimate of 20 um2 a cell was made before the
result stage had two multipliers and two dividers in each tile (design review
case S2), which alone adds about 4,000 cells a tile.
