Top placement and congestion
============================

r03 placed the top at 12 lanes (commit 70e1b74) on the planned arrangement:
the west feeder strip, the four tiles in R0, the six SRAMs turned R90 in one
column, and the east logic column. Only the final merge failed, on 164
flip-flops of its output register.

::

    Startpoint: u_merge.south_data[104]$_DFF_PN0_
    Endpoint: merge_data[94]$_DFF_PN0_
        1    0.146    1.868    1.956    7.637 ^ _14169_/Y (sg13g2_nor2_1)
                                        -2.124   slack (VIOLATED)
    worst slack max -2.124
    tns max -203.382

The sorted halves come from the rows of tiles 0 and 1 and of tiles 2 and 3,
about 1 mm from the final merge at mid-height, and the comparison, the place
count and the word placement then ran in one cycle. Commit d10d764 registers
the comparison and the places and places the words in the next cycle, from
the halves' registers, which hold until the next event. Latency rose from 35
to 36 cycles, within the limit of 40. r06 placed that RTL and met setup
(worst slack +0.044 ns, no negative slack) with the same outline.

Utilization. The outline is derived so that the top's own cells fill 52% of
its core less the tiles and the SRAMs (``flow/outline.py report``: 1071 x
4022 um, 52.0%). The placer reports 92% for all cells, macros included.

Congestion. Global routing of r03 overflowed badly (r04), and with Metal5
opened over the macros (r05) it still did:

::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    Metal2           62533         66206          105.87%             1 /  7 / 9066
    Metal3          111336        100424           90.20%             4 /  2 / 3311
    Metal4          154604        346449          224.09%             2 / 14 / 203817
    Metal5          486968        312704           64.21%             6 /  3 / 9003
    Total           815441        825783          101.27%            13 / 26 / 225197

Metal4 carries the north-south wires east of the tiles, and the strips that
the 52% rule leaves (about 50 um in the west, 90 um east of the SRAMs) hold
too few tracks for the sample fan-out, the raw beats and the merge buses. This
is design review case R12 at full size. The arrangement has to be revised
before RTL freeze, and until then the top is not routable. It stands in the
pending list.

r08t placed the top after two changes found by the flow's own repair and by
the early sign-off run: each tile now retimes its reset on one register beside
its pin (``u_tile3/rst_n`` had missed recovery by 1.97 ns after repair), and
the top takes the tiles' constant output bits as zero (88 endpoints had no
arc in the tile's views). Its worst paths then ran from the broadcast
``cfg_addr`` through the STATUS decode:

::

    u_regs.lost_total[5]$_DFF_PN0_/D (sg13g2_sdfrbpq_1)    6.88    8.05   -1.17 (VIOLATED)
    worst slack max -1.169
    tns max -24.491

Commit e039b90 decodes the clear and the local reads from the bridge's held
address, registered beside ``cfg_write`` and ``cfg_read``. r09 then met setup
at placement.

==========================  ==========  ==========  ==========  ==========
Figure                      r03         r06         r08t        r09
==========================  ==========  ==========  ==========  ==========
worst setup slack (ns)      -2.124      +0.044      -1.169      +0.115
total negative slack (ns)   -203.4      0.000       -24.49      0.000
==========================  ==========  ==========  ==========  ==========

Hold before the clock tree reads -0.64 ns, on SRAM inputs, which need about
0.4 ns of hold at the fast corner. It is left to the repair after the tree.
