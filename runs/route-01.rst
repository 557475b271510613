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
The next run should lower M2's capacity for the global router and let long
nets use M5 to M7, and it needs a machine with more than 47 GB or fewer
threads. Each later pass of the router takes about half an hour at this
size, so the run did not reach a clean database in this pass.

=======================  ============
Figure                   route-01
=======================  ============
violations after pass 0  54,916
wire length              1.275 m
vias                     1,616,265
peak memory              46 GB
first pass               44 minutes
=======================  ============
