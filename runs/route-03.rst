route-03: detailed routing of grt-03
====================================

Commit 392d576 flow (the database of run grt-03), eight threads, the
router's passes 0 and 1 as before. The stage was started by hand with the
flow's own command, because the working tree then held a later macro clock
attach (run cts-03) that would have sent ``make`` back to the clock tree.
The stage's input digest was written by hand afterwards, so ``make signoff``
went on from this database.

The first pass ended with 45,691 violations after 41 minutes (45,114 after
52 in route-02), and the second with 4,624::

    [INFO DRT-0199]   Number of violations = 4624.
    Viol/Layer          M1     M2     M3     V3     M4     V4     M5     V5     M6     V6     M7
    Metal Spacing       52     53    423      0     94      0     23      0     25      0      1
    Short                0     64     43      1     96      0     10      0     13      0      1
    eolKeepOut           0   1485    113      0    567      0     78      0     54      0      3
    [INFO DRT-0267] cpu time = 07:36:43, elapsed time = 01:01:12, memory = 44447.94 (MB), peak = 47776.98 (MB)

==========================  ==========  ==========
Figure                      route-02    route-03
==========================  ==========  ==========
violations after pass 0     45,114      45,691
violations after pass 1     4,926       4,624
wire length                 1.266 m     1.241 m
vias                        1,883,385   1,844,694
peak memory                 47.7 GB     47.8 GB
router time                 118 min     109 min
==========================  ==========  ==========

Nothing else ran during most of the second pass, and the stage took 109
minutes. eolKeepOut on M2 and M4 is still most of what is left.

The router's memory still rises through each pass to the machine's size.
One lead, not yet followed: its region query holds 5.08 million V1 shapes,
the cut arrays that join the M1 and M2 rails over their full length, against
about 0.2 million shapes on any signal layer.
