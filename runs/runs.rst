Runs
====

Each row is one run of the flow or of the project's own scripts, with the
commit of the RTL and scripts that it used. Slack is at the slow corner in
mode ``func`` with ideal clocks at placement and the built tree after it, 5%
derates and 0.2 ns of setup uncertainty. Hold before the clock tree is not
judged. Overflow is the global router's total overflow with the flow's layer
adjustments, after the flow's 30 rip-up iterations or, where marked (3),
after three, which is how arrangements were compared.

=====  ========  ==============  =====  ========  ========  ==========  ============  ==========  =======================
Run    Commit    Level, stage    LANES  WNS (ns)  TNS (ns)  Hold (ns)   Overflow      DRC         Area
=====  ========  ==============  =====  ========  ========  ==========  ============  ==========  =======================
r01    2423a87   tile, place     16     -0.817    -16.84    0.023       not run       --          836 x 990 um, 58%
r02    70e1b74   tile, place     12     -0.038    -0.098    0.035       not run       --          783 x 990 um, 58%
r03    70e1b74   top, place      12     -2.124    -203.4    -0.618      not run       --          1071 x 4022 um
r04    70e1b74   top, groute     12     --        --        --          310,166       --          1071 x 4022 um
r05    70e1b74   top, groute     12     --        --        --          225,197       --          1071 x 4022 um
r06    d10d764   top, place      12     +0.044    0.000     -0.658      not run       --          1071 x 4022 um
r07    70e1b74   power, synth    12     --        --        --          --            --          see power_estimate.rst
r08    af0d081   tile, place     12     +0.159    0.000     0.077       not run       --          783 x 990 um, 58%
r08t   af0d081   top, place      12     -1.169    -24.49    -0.612      not run       --          1071 x 4022 um
r09    e039b90   top, place      12     +0.115    0.000     -0.640      not run       --          1071 x 4022 um
r10    af0d081   power, synth    12     --        --        --          --            --          see power_estimate.rst
r11    f7d016a   power, synth    12     --        --        --          --            --          see power_estimate.rst
r12    8b2545a   top, groute     12     --        --        --          189,916 (3)   --          1071 x 4022 um
r13    8b2545a   top, groute     12     --        --        --          104,570 (3)   --          1071 x 4022 um
r14    8b2545a   top, groute     12     --        --        --          62,305 (3)    --          1071 x 4022 um
r15    46a1ef5   top, groute     12     --        --        --          33,751 (3)    --          1071 x 4022 um
r16    83eb303   tile, route     12     -0.033    --        --          0             0           783 x 990 um, 67%
r17    21ae39c   tile, groute    12     +0.299    0.000     +0.062      0             --          783 x 990 um
r18    b851c88   tile, place     12     +0.080    0.000     +0.033      --            --          783 x 990 um, 58.0%
r19    b851c88   top, place      12     +0.239    0.000     -0.711      24,386 (3)    --          1050 x 4060 um, 51.9%
r20    b851c88   tile, GDS       12     -7.515    -101.4    +0.025      0             0 (router)  783 x 990 um, 67%
r21    b851c88   top, cts        12     -17.725   -1646.7   -0.130      not run       --          1046 x 4075 um
r22    b015504   tile, GDS       12     -3.331    -41.45    +0.035      0             0 (router)  783 x 990 um, 65%
r23    ff21a30*  top, cts        12     --        --        --          not run       --          1046 x 4075 um
r24    ff21a30*  top, cts        12     --        --        --          not run       --          1046 x 4075 um
r25    ff21a30*  top, cts        12     --        --        --          not run       --          1046 x 4075 um
r26    ff21a30*  top, cts        12     --        --        --          not run       --          1046 x 4075 um
r27    ff21a30*  top, cts        12     --        --        --          not run       --          1046 x 4075 um
r28    ff21a30   top, groute     12     -0.483    -10.91    +0.064      9,778 c (15)  --          1046 x 4075 um, 51.9%
r29    e53310d*  top, groute     12     --        --        --          8,845 (15)    --          1046 x 4075 um, 51.9%
r30    e53310d   tile, ECO       12     -0.404 e  -0.756 e  +0.080 e    --            not ended   783 x 990 um
r31    e53310d*  top, groute     12     --        --        --          3,118 (15)    --          1046 x 4075 um, 51.9%
r32    e53310d   top, groute     12     --        --        --          6             --          1212 x 4075 um, 24.4%
r33    e53310d   top, groute     12     -1.459    -13.76    -0.058      177 (50)      --          1212 x 4075 um, 24.4%
r34    51c6428   tile, sign-off  12     -4.143    -79.29    +0.031      0             0           783 x 990 um, 65.4%
r35    fc220a4*  top, groute     12     --        --        --          177 (50)      --          1212 x 4075 um, 24.4%
r36    fc220a4*  top, groute     12     --        --        --          177 (50)      --          1212 x 4075 um, 24.4%
r37    fc220a4   top, GDS        12     -4.833    -470.9    -0.653      184 (30)      0 (router)  1212 x 4075 um, 31.6%
r38    fc220a4   top, sign-off   12     -5.954    -778.6    -0.715      184 (30)      0           1212 x 4075 um, 31.6%
r39    2b0513d   tile, sign-off  12     -4.143    -79.29    +0.031      0             0           783 x 990 um, 65.4%
r39t   2b0513d   top, sign-off   12     -4.726    -539.1    -0.478      2 (30)        0           1212 x 4075 um
r40    2407a00   tile, groute    12     -0.13     -0.91     --          0             --          783 x 990 um
r40    2407a00   tile, GDS       12     +0.14     0.000     --          0             0 (router)  783 x 990 um, 63%
r41    2407a00   top, groute     12     -1.19     -36.51    --          163 (30)      --          1212 x 4075 um
r41    2407a00   top, GDS        12     -2.07     -93.02    --          163 (30)      0 (router)  1212 x 4075 um
r42    9a2d2b3   tile, sign-off  12     -0.061    -0.082    --          0             --          783 x 990 um, 63%
r43    9a2d2b3   top, sign-off   12     -2.783    -256.4    -0.460      163 (30)      --          1212 x 4075 um
r44    fc52983   tile, ECO       12     +0.28     0.000     --          --            0 (router)  783 x 990 um
r45    fc52983   tile, sign-off  12     +0.085    0.000     +0.071      --            0           783 x 990 um, 63%
r46    6cdec97   tile, CTS       12     -0.08     -0.20     +0.080      --            --          783 x 990 um
r46    6cdec97   tile, groute    12     -0.45     -6.37     --          0             --          783 x 990 um
r46    6cdec97   tile, GDS       12     0.00      0.000     --          0             0 (router)  783 x 990 um, 63%
r47    315c4d0   tile, sign-off  12     -0.195    -0.689    +0.040      --            0           783 x 990 um, 63%
r48    7f0a02c   top, place      12     0.00      0.000     --          305 (30)      --          1046 x 4075 um, 53.0%
r49    60ba788   top, groute     12     -0.40     -1.86     --          699 (30)      --          1046 x 4075 um
r49    60ba788   top, GDS        12     -1.10     -8.00     20 misses   699 (30)      0 (router)  1046 x 4075 um
r50    a4bd726   tile, ECO       12     0.00      0.000     --          --            0 (router)  783 x 990 um
r51    a4bd726   tile, sign-off  12     -0.121    -0.121    +0.016      --            0           783 x 990 um, 63%
r52    88c603f   top, sign-off   12     -1.699    -37.91    -0.142      699 (30)      not run     1046 x 4075 um
r53    a2ee075   tile, ECO       12     -0.074 e  -0.243 e  +0.081 e    --            0 (router)  783 x 990 um
r54    a2ee075   tile, sign-off  12     +0.064    0.000     +0.017      --            stopped     783 x 990 um, 63%
r55    d394d0a   tile, sign-off  12     +0.064    0.000     +0.017      --            0           783 x 990 um, 63%
r56    ff17a7f   power           12     --        --        --          --            --          r50 and r49, make power
r57    fe36901   views           12     --        --        --          --            --          r50 and r49, make views
r58    74338c7*  top, ECO        12     -0.069 e  -0.069 e  +0.081 e    --            1, stopped  1046 x 4075 um
r59    74338c7   top, ECO        12     -0.30     -0.80     134 misses  --            0 (router)  1046 x 4075 um
r60    74338c7   top, sign-off   12     -0.794    -4.66     -0.440      --            not run     1046 x 4075 um
r61    dcf8f40   top, sign-off   12     -0.794    -4.66     -0.440      --            0           1046 x 4075 um
r62    46010b1   top, ECO        12     -0.30     -1.38     4 misses    --            0 (router)  1046 x 4075 um
r63    46010b1   top, sign-off   12     -0.748    -8.08     +0.008      --            not run     1046 x 4075 um
r64    d4eddd9   top, sign-off   12     -0.748    -8.08     +0.008      --            0           1046 x 4075 um
r65    46010b1   power           12     --        --        --          --            --          r53 and r62, make power
r66    d4eddd9   views           12     --        --        --          --            --          r53 and r62, make views
r67    d4eddd9   top, ECO        12     -0.98     -3.97     3 misses    --            0 (router)  1046 x 4075 um
r68    b671ab9   top, sign-off   12     -1.516    -11.64    -0.056      --            not run     1046 x 4075 um
r69    f0e06b5   tile, sign-off  12     +0.100    0.000     -0.005      0             0           783 x 990 um, 63.8%
r69t   f0e06b5   top, sign-off   12     -0.367    -0.39     -0.032      723 (30)      0           1046 x 4075 um
r70    f0e06b5   tile, record    12     +0.100    0.000     -0.005      --            0           783 x 990 um, 63.8%
r70t   f0e06b5   top, record     12     -0.367    -0.39     -0.032      --            0           1046 x 4075 um
r71    f0e06b5   tile, release   12     +0.100    0.000     -0.005      --            0           783 x 990 um, 63.8%
r71t   f0e06b5   top, release    12     -0.367    -0.39     -0.032      --            0           1046 x 4075 um
r72    90f4178   top, sign-off   12     -1.54 e   --        -0.282      --            0 (router)  1046 x 4075 um
r73    a025a96*  tile, sign-off  12     +0.102    0.000     +0.072      0             0           783 x 990 um, 63.8%
r73t   a025a96*  top, sign-off   12     -0.411    -0.50     met         602 (30)      see text    1046 x 4075 um
r74    9b341b8   top, cts        12     -0.14     --        -0.01       not run       --          1046 x 4075 um
r75    9b341b8   top, groute     12     -0.121    --        -0.581      737 (30)      --          1046 x 4075 um
r76    7e59dc2   top, groute     12     +0.017    0.000     -0.348      390 (30)      --          1046 x 4075 um
r76    7e59dc2   top, ECO        12     -1.487 e  -41.65 e  -0.328 e    --            not ended   1046 x 4075 um
r77    0bf59b4   top, sign-off   12     -0.718    -1.19     +0.067      --            not run     1046 x 4075 um
r73c   4b91659   top, groute     12     -0.077    -0.08     -0.032      0 (30)        --          1046 x 4075 um
r78    f9a7385*  top, sign-off   12     -1.530    -35.16    -0.361      --            not run     1046 x 4075 um
r79    e2cb2a7*  tile, sign-off  12     +0.102    0.000     +0.072      0             0           783 x 990 um, 63.8%
r79t   e2cb2a7*  top, sign-off   12     -0.826    -6.51     +0.077      0 (30)        0           1046 x 4075 um
r80    f9a7385   top, sign-off   12     -0.527    -2.46     met         --            not run     1046 x 4075 um
r81    521330e   top, sign-off   12     -0.032    -0.03     +0.079      --            not run     1046 x 4075 um
r82    521330e   top, sign-off   12     +0.194    0.000     +0.025      --            not run     1046 x 4075 um
r83    7c3ebe1   top, sign-off   12     +0.125    0.000     +0.080      --            not run     1046 x 4075 um
r84    7c3ebe1   top, sign-off   12     +0.202    0.000     +0.074      --            see text    1046 x 4075 um
r85    031d849   top, ECO        12     --        --        --          --            stopped     1046 x 4075 um
r86    5021d08   flat, sign-off  12     -0.040    -0.04     +0.072      --            --          1046 x 4075 um
r87    0a93e65   top, ECO trial  12     +0.202 e  0.000 e   +0.080 e    --            --          1046 x 4075 um
r88    0a93e65   top, ECO trial  12     +0.203 e  0.000 e   +0.080 e    --            --          1046 x 4075 um
r89    5021d08*  tile, sign-off  12     +0.102    0.000     +0.072      0             0           783 x 990 um, 63.8%
r89t   c925587*  top, sign-off   12     +0.016    0.000     +0.078      0 (30)        0           1046 x 4075 um
r90    3cf8486   power, synth    12     --        --        --          --            --          see position_power.rst
r91    75c7d16   top, sign-off   12     +0.117    0.000     +0.081      --            not run     1046 x 4075 um
r92    53ab876*  tile, sign-off  12     +0.102    0.000     +0.072      0             0           783 x 990 um, 63.8%
r92t   9953fa6*  top, ECO 1      12     -1.372    -20.84    -0.539      0             1 (stop)    1046 x 4075 um
r93    4c7b0b4   top, place      12     --        --        --          --            --          1046 x 4075 um
r94    4c7b0b4   flat, sign-off  12     +0.017    0.000     +0.137      --            --          1046 x 4075 um
r95    9953fa6+  top, ECO trial  12     -1.372    -20.84    -0.539      --            1           1046 x 4075 um
r96    9953fa6   top, reroute    12     --        --        --          --            0           1046 x 4075 um
r97    9953fa6+  top, ECO trial  12     -1.372    -20.84    -0.539      --            see record  1046 x 4075 um
r98    9953fa6   top, reroute    12     --        --        --          --            see record  1046 x 4075 um
r99    9953fa6+  top, reroute    12     --        --        --          --            see record  1046 x 4075 um
r100   94af845   top, reroute    12     --        --        --          --            see record  1046 x 4075 um
r101   ddc1c8a   top, reroute    12     --        --        --          --            see record  1046 x 4075 um
r102   ddc1c8a   top, ECO 2-6    12     +0.096    0.000     -0.021      --            0           1046 x 4075 um
r103   963d0ca   top, ECO trial  12     +0.041    0.000     -0.031      --            0           1046 x 4075 um
r104   963d0ca   top, ECO trial  12     -1.372    -20.84    -0.539      --            --          1046 x 4075 um
r105   871874c   top, ECO trial  12     +0.054    0.000     -0.031      --            --          1046 x 4075 um
r106   871874c   top, ECO 7-9    12     -1.079    -21.69    -0.018      --            0           1046 x 4075 um
r108   ddc1c8a   flat, sign-off  12     +0.100    0.000     -0.021      --            --          1046 x 4075 um
r109   8857a5b   top, ECO trial  12     +0.109    0.000     -0.018      --            --          1046 x 4075 um
r107   e064daa*  tile, sign-off  12     +0.102    0.000     +0.072      0             0           783 x 990 um, 63.6%
r107t  e064daa*  top, sign-off   12     -0.960    -4.381    -0.016      0             0 (1 open)  1046 x 4075 um
r110   a6ca00d   top, ECO 7      12     +0.095    0.000     -0.021      --            --          1046 x 4075 um
r111   916ff0a   top, ECO 7-9    12     -0.850    -7.770    -0.018      --            0           1046 x 4075 um
r112   3236300+  top, ECO trial  12     +0.095    0.000     -0.021      --            --          1046 x 4075 um
r113   3236300+  top, ECO 7-8    12     +0.038    0.000     -0.094      --            0           1046 x 4075 um
r115   3236300   tile, sign-off  12     +0.102    0.000     +0.072      0             0           783 x 990 um, 63.6%
r115t  3236300   top, sign-off   12     +0.210    0.000     +0.071      0             0           1046 x 4075 um
r114   5c09e9a   top, ECO 1-4    12     -0.555    -2.460    +0.015      --            0           1046 x 4075 um
r116   f2d8259   top, ECO trial  12     +0.095    0.000     -0.021      --            --          1046 x 4075 um
r117   faa2b09   top, ECO 7      12     +0.207    0.000     +0.037      --            0           1046 x 4075 um
r118   faa2b09   top, ECO 7-8    12     -0.646    -2.946    -0.310      --            0           1046 x 4075 um
r119   faa2b09   top, ECO 7      12     +0.015    0.000     -0.260      --            0           1046 x 4075 um
r120   faa2b09+  top, ECO 8      12     +0.190    0.000     +0.054      --            0           1046 x 4075 um
r121   faa2b09+  top, ECO 9      12     +0.025    0.000     +0.029      --            0           1046 x 4075 um
r122   faa2b09+  top, sign-off   12     +0.025    0.000     +0.029      --            0           1046 x 4075 um
r124   e945498   top, ECO 7-9    12     +0.025    0.000     +0.029      --            0           1046 x 4075 um
r123t  2213ab5   top, ECO 1-9    12     +0.047    0.000     -0.012      --            --          1046 x 4075 um
r125   8533eca   tile, sign-off  12     +0.102    0.000     +0.072      0             0           783 x 990 um
r125t  8533eca   top, sign-off   12     -0.453    -1.628    +0.005      0             0           1046 x 4075 um
r126   8533eca+  top, ECO copy   12     -1.331    -75.37    +0.004      --            --          1046 x 4075 um
r127   8533eca+  top, ECO copy   12     --        --        --          --            --          1046 x 4075 um
r128   f93e403+  top, route      12     -1.591    -55.08    -0.283      0             --          1046 x 4075 um
r128e  f93e403+  top, ECO 1-9    12     -0.241    -0.271    -0.004      --            --          1046 x 4075 um
r129   f93e403+  top, ECO copy   12     -1.746    -67.18    -0.004      --            --          1046 x 4075 um
r130   f93e403+  top, ECO copy   12     -0.712    -0.713    -0.004      --            --          1046 x 4075 um
r131   29fa05d+  top, ECO edits  12     -0.030    -0.030    +0.011      --            0 (router)  1046 x 4075 um
r132   1f4f002   top, ECO edits  12     +0.062    0.000     +0.011      --            0           1046 x 4075 um
r133   1f4f002   top, record     12     +0.062    0.000     +0.011      --            0           1046 x 4075 um
r135   38c427f   tile, sign-off  12     +0.102    0.000     +0.072      0             0           783 x 990 um
r135t  38c427f   top, sign-off   12     +0.062    0.000     +0.011      --            0           1046 x 4075 um
r134   29fa05d*  tile, sign-off  12     +0.102    0.000     +0.072      0             0           783 x 990 um
r134t  29fa05d*  top, sign-off   12     -0.039    -0.039    +0.010      --            0           1046 x 4075 um
r136   1b9c6f9   top, ECO edits  12     -0.062    -0.097    +0.011      --            0           1046 x 4075 um
r137   8e0d5b8   top, ECO edits  12     -0.745    -4.615    +0.011      --            0           1046 x 4075 um
r138   6c91db4   top, ECO edits  12     -0.022    -0.022    +0.010      --            0           1046 x 4075 um
r139   6c91db4   top, sign-off   12     +0.065    0.000     +0.011      --            0           1046 x 4075 um
r140   6c91db4   whole run       12     --        --        --          --            --          --
r141   c45a7f2   tile, sign-off  12     +0.102    0.000     +0.072      0             0           783 x 990 um
r141t  c45a7f2   top, sign-off   12     +0.057    0.000     +0.010      0             0           1046 x 4075 um
r142   fe31c99*  tile, route     12     +0.240    0.000     --          --            0           783 x 990 um
r142t  fe31c99*  top, route      12     -0.740    -3.130    --          0             9           1046 x 4075 um
r143   e756ab3   tile, sign-off  12     +0.102    0.000     +0.072      0             0           783 x 990 um
r143t  e756ab3   top, route      12     -0.770    -2.910    --          0             4           1046 x 4075 um
r143s  e756ab3   top, sign-off   12     +0.015    0.000     +0.079      0             0           1046 x 4075 um
r143e  5ed5462   top, ECO edits  12     -0.668    -1.318    +0.073      --            0           1046 x 4075 um
=====  ========  ==============  =====  ========  ========  ==========  ============  ==========  =======================

r01 to r06 ran with the flow as first committed in 0330e86 (the flow scripts
were written alongside and committed after these runs). r05 differs from r04
only in the global router's layer settings (Metal5 left open over the tiles
and SRAMs). No run has reached the clock tree, routing or DRC yet.

r08 and r08t are the first runs with the reset retimed in each tile and the
tiles' constant output bits dropped at the top. r09 adds the STATUS decode
from the held address.

r22 to r38 follow the second pass (second_pass.rst). A commit marked * is
the one that took the run's settings after it ran with them uncommitted;
r23 to r27 each stopped in the tree step's legalization (DPL-0036), r29 and
r31 were stopped at the 15th global-route round, whose congestion report
gives the figure, and "c" counts congested cells rather than overflow. Slack
marked e is the ECO's estimate before its routing, which did not end. r22 is
timed with the flow's extraction; r34 is sign-off's run of r22 with its scan
port names mended. r33 is timed after the tree, with placement parasitics.
r35 and r36 were stopped in the flow's antenna repair after global routing.
r37 is timed with the flow's extraction, r38 is sign-off's run of r37; the
top's area column gives its cells over the core less tiles and SRAMs.

r39 and r39t are ``make signoff`` from a fresh clone (third_pass.rst), timed
by sign-off. r40 and r41 are timed with the flow's global-route parasitics
at global route and with its extraction at GDS. r42 and r43 are sign-off's
runs of r40 and r41, r44 is the timing ECO on r40, and r45 is sign-off's
run of r44.

r69 to r71 are release 1.0 (release.rst): r69 and r69t are ``make signoff
NUM_CORES=12`` from a fresh clone of f0e06b5, timed by its sign-off runs
(TNS as sign-off's sum of the misses), r70 and r70t ``signoff run
--record`` and r71 and r71t ``signoff run --release`` on the same build.

r72 is the top of branch top-slot (slot_copy.rst) after its two ECO rounds,
at three threads: its slack is the ECO's reading of round 1 on sign-off's
extraction (e), its hold sign-off's at the fast corner; its slow-corner
sign-off had not ended when this row was written.

r73 and r73t are ``make signoff NUM_CORES=8`` from a fresh clone of
886199e (sixth_pass.rst), timed by its sign-off runs; * marks a checkout
moved forward during the run (to 9871d6b before the top's layout and to
a025a96 before the sign-off runs), which sixth_pass.rst lists. r74 to r76
are the top's clock spine (clock_spine.rst): r74 the trials of the tree and
its balance on r69t's placement (placement estimates after the tree's
repair, the balanced trial shown), r75 the global routes of the spine with
the balance on placement estimates, stopped in the hold repair (main's RTL
shown; the slot copy's stopped at -0.83 ns), and r76 the slot copy with the
spine balanced on a quick global route, at six threads, its ECO row the
first round's reading of the routed top on sign-off's extraction (e). r77
is a third ECO round on r73t's routed top with its sign-off extraction, timed
by sign-off's slack, clocks, electrical and levels checks only
(sixth_pass.rst).

r73c is the top's global route on r73's tree with the SRAM ties beside
their pins (top_congestion_attempt3.rst), timed after ``estimate_parasitics
-global_routing``. r79 and r79t are ``make signoff NUM_CORES=8`` from a
fresh clone of 0aebbbf, moved to e2cb2a7 while the tile ran its ECO
(seventh_pass.rst). r78 (two ECO rounds on r73's routed top with the
estimate scaling; its * marks scripts that were changed again before their
commit), r80 (two rounds of f9a7385 without the scaling on r79's routed top),
r81 (a third round on r79t with the weakest buffers barred), r82 (a
fourth, on r81), r83 (a fifth, on r82, with the design margin) and r84 (a
sixth, on r83) were judged by sign-off's slack, clocks, electrical and
levels checks alone.

r112 to r119 follow the eleventh pass (eleventh_pass.rst). r115 and r115t
are ``make signoff NUM_CORES=8`` from a fresh clone of 3236300, the top's
row its sign-off (its ``make power`` was run again on the same build with
the block map's two changes). r112 and r113 are trials of the hold buffer
step on copies of r102's level with changes not yet committed (the +
marks them): r112's row the level it read, stopped in its first round;
r113's the level after its eighth round. r114 is 5c09e9a's rounds on a
copy of r115t's routed top before its first round, its row the level
before its fifth round, where it was stopped. r116 to r118 are the port
clock changes on copies: r116 on r102's level (stopped in its first
round, its row the level it read), r117 and r118 on r115t's final level
(rows: the level after round 7, and after round 8), and r119 round 7
alone on a fresh copy with sign-off's record checks (its row: sign-off's
figures; until the twelfth pass its setup read +0.207 ns, the figure of
r117's round-7 level).

r120 to r122 follow the twelfth pass (twelfth_pass.rst): rounds 8 and 9
with the port clocks held (the + marks the change, committed as bb9e2ee)
on the copy of r119's level, each with sign-off's record checks, and r122
the whole top sign-off of r121's level (``SIGNOFF PASS``). Their rows are
sign-off's figures. r124 is rounds 7 to 9 of e945498's ``make eco-top``
on a fresh copy of r115t's final level, with sign-off's record checks
(its row: sign-off's figures). r123 is ``make signoff NUM_CORES=8`` of
631a8b4 from a fresh clone, moved forward to 2213ab5 and e945498 before
the top's stages; r123t's row is the best level of its nine ECO rounds (the
one that round 7 read), put back by the loop, as the flow's timer reads it.

r125 to r127 follow the thirteenth pass (thirteenth_pass.rst). r125 is
``make signoff NUM_CORES=8`` of 3768ccf, moved to the RTL mends while it ran
and stopped by hand in the top's seventh ECO round; its tile row is sign-off's
(``SIGNOFF PASS``) and r125t's the sign-off of the level that round 3 read
(``SIGNOFF FAIL``). r126 and r127 are rounds on copies of that level; r126's
row is the level it left (sign-off's extraction, the flow's constraints), and
r127 stopped in its legalization (DPL-0036). r128 is the top of f93e403 with
repeaters on long wires at placement, on r125's tile; its row is its routed
level before any ECO round, r128e the best level of ``make eco-top`` on it, r129 one round with the long hops split on that level, and r130 one light
round with faster hold buffers on it (its row: sign-off's slack check).

r131 to r135 follow the fourteenth pass (fourteenth_pass.rst). r131 and
r132 are rounds of edits alone on the copy of r128's build, r131's row the
level it left as r132's timer read it on sign-off's extraction (the + marks
that the sizing was added to its file while it ran), r132's row its
sign-off (``SIGNOFF FAIL`` on the record alone), r133 the whole top sign-off
of that level with ``--record``, and r135 and r135t ``make signoff-tile``
and ``make signoff-top`` from the project's checkout on that build (r125's
tile, r132's top). r134 and r134t are ``make signoff NUM_CORES=8`` of
29fa05d from a fresh clone, moved to 1f4f002 and 1b9c6f9 while it ran (the *
marks that), their rows sign-off's. r136 to r139 are rounds of edits alone
on copies of r132's level (r139 on r138's), their rows sign-off's slack
check (r138's run stopped after it) and r139's whole top sign-off
(``SIGNOFF PASS``).

r140 and r141 follow the fifteenth pass (fifteenth_pass.rst). r140, ``make
signoff NUM_CORES=8`` of 6c91db4 from a fresh clone, was ended by the
machine's shutdown with no result. r141 and r141t are ``make signoff
NUM_CORES=8`` of c45a7f2 in the project's checkout with an empty build,
their rows sign-off's (tile and top, each also run into a folder of its own
on the same build) and their overflow the flow's global route.

r142 follows the sixteenth pass (sixteenth_pass.rst): the layout of
fe31c99's flow (* its working tree before the commit, which changed only
comments and two error numbers after the top's global route had read it)
in the project's checkout with an empty build, tile to GDS and top to its
routed level before ``make eco-top``; their rows the flow's final report
(tile eco-tile's level, top before the ECO rounds) and the detailed router's
violations, not sign-off's.

r143 follows the seventeenth pass (seventeenth_pass.rst): the layout of
e756ab3's flow in the project's checkout with an empty build, through the
ECO rounds and ``make signoff-tile``, ``make signoff-top`` and ``make
antennas``; r143 is the tile's sign-off, r143t the top's routed level before
the ECO rounds (the flow's final report; its violations the detailed
router's before the antenna repairs), r143s the top's sign-off (SIGNOFF
FAIL on slew, port skew and record); r143e is ``make eco-top-sram-diodes``
on a copy of r143's level, its row sign-off's (SIGNOFF FAIL).

r102 to r110 follow the tenth pass (tenth_pass.rst). r102 is rounds 2 to
6 of ``make eco-top`` at six threads on the copy of r92t that r101 left,
with the top's record checks and whole sign-off; its row is sign-off's. r103
is round 7 and the measuring round of 963d0ca on a copy of r102's level
(its row the level after round 7, which was not kept), r104 and r105 trials
of a round (nothing written; r104 on r92t's level before the ECO, r105 on
r102's level with r103's extraction of the level after its round 7), r108
``make flat-timing`` on r102's sign-off netlists and extraction (setup of
mode func at the slow corner, hold of both modes at the fast corner). r106
is rounds 7 to 9 of 871874c's loop on r102's level, its row the level
before round 10, where it was stopped; r109 a trial of a round on that
level before round 8. r110 is a6ca00d's loop on r102's level, stopped in
its seventh round's routing (its row the level it read). r107 and r107t
are ``make signoff NUM_CORES=8`` from a fresh clone of e064daa, moved to
25d1759 (pending rows alone, * marks it) before the top's sign-off; the
top's row is its sign-off, whose routing and LVS checks found one clock net
open. r111 is 916ff0a's loop on r102's level, its row the level before its
ninth round, where it was stopped.

r92 to r101 follow the ninth pass (ninth_pass.rst). r92 and r92t are
``make signoff NUM_CORES=8`` from a fresh clone of 53ab876, its checkout
moved to b026ec8 and 4c7b0b4 while the tile was built and to 9953fa6 when
the top's first ECO round was started again by script after its stop (the
* marks that run); r92t's row is that round's start on sign-off's
extraction, and its DRC column the short that stopped it. r95 and r97 are
that round again on a copy, with changes to the ECO not yet committed (the
+ marks them), r96 and r98 the detailed router alone in a new session on
the round's routed top: the short's two nets, and every wire. r99 to
r101 are ``flow/eco_reroute.tcl`` on that routed top, at the commits
named.
r93 and r94 also follow the ninth pass. r93 is the top's
placement of 4c7b0b4 from r89t's global placement (the repeaters on
``scan_mode``'s net placed and legalized), r94 ``make flat-timing`` of
4c7b0b4 on r89's and r89t's sign-off netlists and extraction, with the
port budgets counted from the top's own registers (mode shift misses
setup by 0.203 ns at the slow corner; the figures in the row are mode
func's).

r86 to r90 follow the eighth pass (eighth_pass.rst). r86 is ``make
flat-timing`` on the netlists and extraction of r84's whole sign-off run,
r87 and r88 trial ECO rounds with the ranked split on r83 and on r79t
(their estimates, marked e; nothing was routed), and r90 ``make
power-synth`` of branch tile-position-power (position_power.rst). r91 is
two ECO rounds of 75c7d16 on a copy of r89t, judged by sign-off's
``--record`` run of its timing, electrical and clock checks. r89 and
r89t are ``make signoff NUM_CORES=8`` from a fresh clone of 5021d08, whose
checkout was moved to d9aa3af before the top's synthesis and whose top ECO
went on from its last routed top after each of three stops, at 95995ed,
36d1b0d and c925587 (the * marks that run); the tile's figures are r79's.

r53 to r68 follow the fifth pass (fifth_pass.rst). Slack marked e is the
ECO's own estimate before its routing. r54 was stopped in DRC once its
timing had passed, and r55 is the whole run that gave SIGNOFF PASS. r58
routed to one violation and stopped in its antenna repair (DRT-0352); its *
marks the run of 2166d0d's scripts, committed with their fix in 74338c7.
r59 is timed with the flow's extraction (hold as the count of misses), and
r60 is sign-off's run of r59 with slack, clocks, electrical and levels
only, and r61 the whole run of r59 (SIGNOFF OPEN). r62 is the second ECO
round on r59, r63 its run of the same four checks and r64 its whole run
(SIGNOFF OPEN). r56 (power) and r57 (views) ran the project's scripts on
r50 and r49, r65 ``make power`` and r66 ``make views`` on r53 and r62.
r67 is a third ECO round on r62 and r68 its run of the four checks, set
aside since it read worse than r63.

r46 to r51 follow the fourth pass (fourth_pass.rst). r46 is timed with the
flow's own parasitics at each stage (its CTS row after the tree's repair),
r48 is the placed top with the global-route overflow of ``make
congestion-top``, r49 the top's global route after its tree and its routed
GDS timed with the flow's extraction (hold as the count of misses), and r47 and r51
are sign-off's runs of r46 and of its ECO r50. r52 is sign-off's run of
r49 without the bench, coverage, mutants, DRC and LVS checks, which ran
apart.

Records: first_synthesis.rst (r01, r02 and the lane count), tile_place.rst
(r01, r02, r08), top_place.rst (r03 to r06, r08t, r09), power_estimate.rst
(r07, r10, r11), mutants.rst (mutants and coverage), top_arrangement.rst
(r12 to r15), tile_route.rst (r16, r17), rtl_freeze.rst, first_pass.rst
(r18 to r21), second_pass.rst (r22 to r38), third_pass.rst (r39 to r41), fourth_pass.rst (r46 to r51), fifth_pass.rst
(r53 to r68), power_report.rst (r56), views.rst (r57, r66), release.rst
(r69 to r71), slot_copy.rst (r72), sixth_pass.rst (r73), clock_spine.rst
(r74 to r76), top_congestion_attempt3.rst (r73c), seventh_pass.rst (r78 to
r85), delay_cells.rst (a trial on r73t), eighth_pass.rst (r86 to r89, r91), ninth_pass.rst (r92 to r101),
tenth_pass.rst (r102 to r110), eleventh_pass.rst (r112 to r119),
twelfth_pass.rst (r120 to r124),
thirteenth_pass.rst (r125 to r127),
position_power.rst (r90).
