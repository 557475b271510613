route-01: first detailed routing
================================

Commit 8ffe2c0 flow, database of run grt-01, eight threads.

The first attempt ran at twelve threads with the fill cells placed before
routing. The router's memory rose with its progress, 19 GB at 10% of the
first pass and 38 GB at 30%, and the kernel stopped it at 40 GB::

    Out of memory: Killed process 28207 (openroad.bin) total-vm:40313732kB, anon-rss:39397380kB

The fill cells (201,724 of them) now go in after routing, in the final
stage. Routing uses no M1, so nothing is lost. At eight threads the first
pass peaked at 46 GB and ended after 44 minutes with::

    [INFO DRT-0199]   Number of violations = 54916.
    Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
    CutSpcTbl            0      0      0      0    460      0    138      0    115      0     18      0
    EOL                  0   3519      0    551      0    228      0      9      0     15      0      2
    Metal Spacing       68   1293      0   2576      0    503      0    157      0    204      0      5
    Recheck             41   8209      0   5668      0   1358      0    241      0     77      0      6
    Short                0   5668    212   1334     23    606     46    132     23    227      8      0
    eolKeepOut           0  17832      0   1948      0   1285      0     45      0     60      0      6
    Total wire length = 1275264 um.

Two thirds of the violations are on M2, where global routing put 51% of
the tracks in use against 12% on M5, 20% on M6 and almost nothing on M7.
Each later pass takes about 50 minutes at this size, so the stage now stops
after passes 0 and 1 (``-droute_end_iter 1``), and the whole sign-off ran on
that dirty layout to show every class of violation once. The second pass
took the count to 8,171::

    [INFO DRT-0199]   Number of violations = 8171.
    Viol/Layer          M1     M2     M3     V3     M4     V4     M5     V5     M6
    CutSpcTbl            0      0      0    131      0     20      0     36      0
    EOL                  0    741     71      0     44      0      4      0      1
    Metal Spacing       16    159   1047      0     73      0      9      0     11
    Recheck             29    770    646      0     91      0      1      0      0
    Short                0    305    165      1     72      0      4      0      0
    eolKeepOut           0   3129    331      0    241      0     19      0      3

The fill stage then placed 201,724 fill and decap cells and the GDS was
streamed in 21 s (206 MB, the fakeram macros as empty cells). Sign-off's own
layout trace finds 319 shorts between nets on this layout (check lvs), the
router's shorts above.

The next run should lower M2's capacity for the global router and let long
nets use M5 to M7, so that the router converges in a few passes. It also
needs a machine with more than 47 GB or fewer threads: the second pass
peaked at 47.7 GB, and it finished only because swap was added to the build
machine.

Clock report from this routed database with extracted parasitics (make
targets, late arrivals with the 5% derate):

======================  ===========  ===========
clk                     SS           FF
======================  ===========  ===========
insertion, largest      472.0 ps     334.4 ps
skew, flops and macros  168.3 ps     129.4 ps
flops around the mean   73.5 ps      --
macro pins vs mean      -94.8..+9.2  -68.9..-5.5
======================  ===========  ===========

``csr_clk`` has 88.1 ps of insertion and 3.2 ps of skew at SS.

=======================  ============
Figure                   route-01
=======================  ============
violations after pass 0  54,916
violations after pass 1  8,171
wire length              1.271 m
vias                     1,582,911
peak memory              47.7 GB
router time              97 minutes
=======================  ============
