route-02: detailed routing after the capacity cut
=================================================

Commit 0a35a01, database of run grt-02, eight threads, part of one
``make signoff`` from an empty build folder. The stage still stops after the
router's passes 0 and 1.

With 30% less demand on M2 the first pass ended with 45,114 violations
(54,916 in route-01) and only a third of them on M2. More now sit on the
upper layers, shorts on M6 and cut spacing on V5 and V6 most of all::

    [INFO DRT-0199]   Number of violations = 45114.
    Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
    CutSpcTbl            0      0      0      0    374      0    373      0    968      0    839      0
    Short                0    644     28    125     15   1043    180    400    237   2810     96    641
    eolKeepOut           0  10272      0    249      0   3316      0   1029      0    624      0    123

The second pass took the count to 4,926 (8,171 in route-01). The router
peaked at 47.7 GB again and used up to 15 GB of swap while the bench and
mutants ran beside it, so the stage took 118 minutes against 97.

The fill stage placed 200,610 fill and decap cells, and the GDS was streamed
as before. The layout picture in ``runs/routed.png`` is this run's, with M7
now carrying many of the long vertical nets.

==========================  ==========  ==========
Figure                      route-01    route-02
==========================  ==========  ==========
violations after pass 0     54,916      45,114
violations after pass 1     8,171       4,926
wire length                 1.271 m     1.266 m
vias                        1,582,911   1,883,385
peak memory                 47.7 GB     47.7 GB
router time                 97 min      118 min
==========================  ==========  ==========

More vias come with the move to the upper layers. The router has not been run
to the end at this size, so whether it converges is still open. Its memory,
about 45 GB for 118,000 cells, is far above the 19 GB seen for a 59,000-cell
block, and was not investigated in this run.
