route-06: routing markers by cause, grid vias and router memory
================================================================

The layout of signoff-06 was routed in route-05 (commit bfe52e0), with the
router stopped after its passes 0 and 1. We sorted the markers that it left
by cause on its own databases (``5_grt.odb``, ``5_route.odb`` and
``reports/5_route/drc.rpt``) and the results of signoff-06, fixed the power
grid where the markers pointed at it, measured the router's memory in three
probes of pass 0, and let the stage run the router to its end. Each probe
read grt-05's ``5_grt.odb``, the second and third with the grid of commit
c653b00 built again on it, and was stopped at 30% of pass 0.

Markers by cause
----------------

The router writes most eolKeepOut markers three times (the keep-out box and
its two edges), so its count of 5,280 holds 3,706 distinct markers. Each was
given one cause from the shapes and pins under it:

=======================================  =======  ==========  ===========================
Cause                                    Markers  eolKeepOut  Main other rules
=======================================  =======  ==========  ===========================
Two pins of one cell on one M2 track     963      519 (M2)    M2 end-of-line 273,
                                                              M2 short 81, M2 and M1
                                                              spacing 90
Signal wiring on M3 to M7, die centre    999      293 (M4     cut spacing V3 to V6 368,
                                                  168, M5     M4 end-of-line 129,
                                                  75, M3 33)  spacing 116, short 55
M2 to M5 stacks of the power grid        693      98 (M3 70,  M3 spacing 411, M4 short
                                                  M4 20)      59, M4 spacing 57
Other M2 wiring                          43       15          M2 spacing 20
Macro edges and die-edge pins            28       3           V5 cut spacing 13
Regions left unchecked (Recheck)         980      --          M2 549, M3 331
Total                                    3,706    928
=======================================  =======  ==========  ===========================

The M2 eolKeepOut markers are not congestion. 95% of them sit between two
pins of one cell, 0.054 um apart, that both reached the same M2 track
through V1. The V1 landing on M2 is 0.028 um long, so two landings on one
track leave 0.026 um, less than the 0.031 um that M2's rule (``EOLKEEPOUT
0.025 EXTENSION 0.0 0.0125 0.031 CORNERONLY`` in the technology LEF) keeps
clear beyond a line end. The input pins of the complex cells (AO221x1 B1 to
A2) are 0.094 um high and reach only three M2 tracks, for five pins at 0.054
um. Markers sat on 12.6% of the 1,763 AO221x1 cells in SLVT, 5.4% of AO222x2
and 1.3% of OA211x2, mostly in the west half of the die. Pass 0 left 11,202
M2 eolKeepOut markers (raw count) and pass 1 1,635, so the router clears
them pass by pass.

Most M4 eolKeepOut markers (168 of 188) and the cut-spacing markers on V3 to
V6 are signal wiring at the M3, M4 and M5 changes of layer in the busiest
part of the die (x 120 to 240 um, y 40 to 160 um). They are no closer to the
grid stacks than a random point would be.

The grid stacks were the one cause on the fixed shapes. Each crossing of an
M2 rail and an M5 strap of its net (31,674 of them) carried three V2 cuts
under a 0.09 by 0.034 um M3 pad across three M3 tracks, and an M4 pad of
0.092 by 0.034 um between two M4 tracks::

    VSS M3 (DRCFILL) 7.815 73.423 7.905 73.457
    VSS VIA34_1_2_58_52 7.814 73.423 7.906 73.457
    VSS VIA23_1_3_36_36 7.81 73.426 7.91 73.454
    net29924 VIA23 7.843 73.381 7.871 73.409     (Metal Spacing M3 with VSS)

Sign-off's routing check found the same markers (4,134 in 30 rules, nearly
the router's own without its Recheck boxes). Of the 237 markers of the kit's
deck, 81 lie on grid stacks (all 38 of M4.AUX.3 "M4 may not bend" and all 38
of M4.S.1), 154 on signal wiring (M4.S.2 73, V6 30, V4 19, V5 16, M5.S.2 14)
and 2 at a macro edge and die-edge pins.

Fixes
-----

Grid vias (commits ce9ddea and c653b00). The M2 to M5 stacks now take one
cut on each level, centred on an M3 track, so a stack blocks one M3 track
with a landing no wider than a signal via's. The M4 landing stays on the
rail, because with ``-ongrid M4`` pdngen joined the two cuts with an M3
patch 0.028 um wide. That patch keeps signal wires off the neighbouring M3
tracks, and the kit's deck flags it (903 markers of V2.M3.AUX.2 in a 40 um
window of the grid alone, a rule that sign-off leaves unjudged because stock
blocks break it too). The M1 and M2 rails are joined by one V1 cut every
0.18 um instead of on every 0.036 um track, 0.94 million cuts against 4.68
million. Pin access is unchanged (13,881 via access points, no pin without
access).

Router to the end (commit 3a18421). The stage no longer stops after pass 1.
The router runs until it finds no violation, or stops at its own limit of 64
passes, at six threads at most.

The cell pins need no change of their own if the router runs on. If the
AO221x1 markers were to stay after the last passes, the next step is to keep
AO221x1 out of synthesis, which is not a routing setting and was left as it
is.

Memory
------

The router logs its memory at each tenth of a pass. Against its threads, on
the same ``5_grt.odb`` and the old grid:

========  ==========  ==========  ==========  ========================
Threads   10% of      20%         30%         Peak, pass 0 and 1
          pass 0
========  ==========  ==========  ==========  ========================
8         17.6 GB     28.9 GB     35.7 GB     47.2 GB, 47.8 GB
          1:41 min    3:54 min    6:14 min    (route-05)
6         17.0 GB     25.7 GB     32.2 GB     not run (probe stopped
          2:40 min    6:10 min    10:37 min   at 30%)
========  ==========  ==========  ==========  ========================

Both runs counted 11,392 violations at 30%. The memory follows the area
routed so far much more than the thread count: six threads save 10% at 30%
and took 1.6 to 1.7 times as long, with other jobs on the machine. Scaled
from route-05's own rise (35.7 GB at 30%, 47.8 GB at the peak), six threads
on the old grid would peak at about 43 GB.

The V1 cuts of the rails were 5.08 million of the router's shapes, against
0.22 million on M2 and less on every other layer::

    [INFO DRT-0033] M1 shape region query size = 3014533.
    [INFO DRT-0033] V1 shape region query size = 5084479.
    [INFO DRT-0033] M2 shape region query size = 224377.

With the new grid the router holds 1.34 million V1 shapes:

===========================  =======  ==========  ==========  ==========  ==========
Grid vias                    Threads  10% of      20%         30%         Violations
                                      pass 0                              at 30%
===========================  =======  ==========  ==========  ==========  ==========
old, 5.08 million V1 shapes  6        17.0 GB     25.7 GB     32.2 GB     11,392
                                      2:40 min    6:10 min    10:37 min
new, 1.34 million            6        11.9 GB     19.3 GB     23.5 GB     11,065
                                      2:36 min    5:43 min    8:59 min
new, 1.34 million            4        11.4 GB     18.9 GB     23.2 GB     11,065
                                      3:47 min    8:11 min    12:31 min
===========================  =======  ==========  ==========  ==========  ==========

The stacks changed about 0.1 million shapes and the V1 cuts 3.7 million, so
nearly all of the 8.7 GB saved at 30% comes from the V1 cuts, about 2.3 GB
per million. The memory after pin access is the same in both (1.10 GB), so
the cost comes with the routing itself, most likely as each routing window
loads the fixed shapes around it. Four threads save only 0.3 GB against six
and take 1.4 times as long. Scaled from route-05's own rise, the new grid at
six threads should peak at about 32 GB. The violation count at 30%
fell by 3%, as expected at that point of pass 0, where the grid stacks are a
small share of the markers.

Grid check and IR drop
----------------------

The grid was rebuilt with each setting on the final database of signoff-06
(signal wiring unchanged), and ``signoff run --only grid,ir`` was run on it.
The grid check passed every time. The flow's own checks of CI also pass on
the placed database of signoff-06 with the committed grid, M4 to M5 cuts on
every macro included.

==============================================  ========  ========
Grid vias                                       VDD drop  VSS drop
==============================================  ========  ========
default (signoff-06)                            2.67%     2.11%
V1 every 0.54 um, stack on M3 and M4 tracks     2.83%     2.33%
V1 every 0.18 um, stack on M3 and M4 tracks     2.78%     2.28%
V1 every 0.18 um, stack on an M3 track          2.78%     2.29%
==============================================  ========  ========

The last row is the committed grid: 19.5 mV at ``wire40162`` (258.2, 200.6
um) and 16.0 mV at ``clkbuf_macro_2``, within 3% on both rails. Going from
0.54 to 0.18 um between V1 cuts gained back only 0.05%, so most of the 0.11%
is likely the single-cut stacks.

Expected time
-------------

In route-05 at eight threads pass 0 took 33 minutes and pass 1 47 minutes.
With the new grid at six threads the probe reached 30% of pass 0 in 8:59
against 6:14 at eight threads on the old grid, 1.44 times slower, so the
first two passes take about 1 hour 55 minutes. Later passes rework only the
7 by 7 gcell windows (4 um square) that hold a marker. After pass 1 of
route-05 these were 1,246 of 3,927 windows (32%), so pass 2 should take
about 22 minutes at six threads and each later pass less. We expect the
stage to take about 3 hours at six threads, against 1 hour 20 minutes for
the two passes at eight.

What was not checked
--------------------

No run has gone to zero violations, and the stage as committed was not run.
The effect of the grid on the markers after passes 0 and 1 is inferred from
the markers' positions above, not measured. The later passes' times and the
peak memory at six threads are estimates from 30% of pass 0, and eight
threads were not tried on the new grid. The kit's deck ran only on four 40
um windows of the grid alone. In them the macro grid's M4 to M5 vias showed
M4.W.3 ("M4 vertical width may not be an even multiple of its minimum
width") up to 4 times per window, because pdngen no longer reuses the core
stack's via there and draws the full 0.12 by 0.096 um crossing with the
macro pin, which the grid-only GDS does not contain. Whether sign-off's
deck, which draws the macros' LEF pins, judges them is open. The AO221x1
markers were not tried with the cell kept out of synthesis.
