grt-09: the grid of pdn-01 and the tree of cts-06 through global routing
=========================================================================

A fresh clone of the flow with the power grid of pdn-01 (commit f9506ba),
the gate groups and slew repair of cts-06 (commits 030aee1 and ab557eb) and
the ECO of signoff-09, built with ``make`` stage by stage at eight threads.
Synthesis was taken from signoff-07's folder, whose inputs are the same.
Every stage from the floorplan on ran again, since the grid changes the
power grid stage's output. The run judges the three changes together at
global routing, before the next full ``make signoff``.

Stages
------

=====================  ========  ==========  ====================================
Stage                  Time (s)  Peak (GB)   Result
=====================  ========  ==========  ====================================
floorplan, grid,       27        0.7         19 row-end pairs on M5
scan swap
global placement       392       2.1
stitching              11        0.6
placement              154       1.4         setup at SS +22.6 ps (func)
tree                   328       3.6         38 buffers to BUFx24, 22 split
tree repair            529       3.6         4,817 hold buffers (5,807 in
                                             signoff-07)
global routing         2,622     5.3         no overflow, 1.515 m
=====================  ========  ==========  ====================================

Global routing ran beside the ECO's detailed routing of signoff-09, with up
to 430 MB of swap in use, so its time is not comparable with signoff-07's
1,930 s.

Global routing
--------------

=====================================  ==============  ==============
Figure, repair table of the stage      grt-08          grt-09
                                       (signoff-07)
=====================================  ==============  ==============
overflow                               0               0
wire length                            1.497 m         1.515 m
setup at SS, ``scan_en`` held (ps)     -57.5           -35.1
TNS, ``scan_en`` held (ns)             -15.2           -1.40
hold, flow constraints (ps)            -34.1           -21.4
shift constraints, setup / hold (ps)   -- / -29.3      +1.4 / -13.6
=====================================  ==============  ==============

The layers are 53.6% (M2), 44.3% (M3), 45.4% (M4), 15.4% (M5), 25.0% (M6)
and 5.1% (M7) used, with no overflow on any, so the 19 new M5 pairs cost no
overflow.

Clock report at the global-route estimate
-----------------------------------------

``scripts/clock_report.tcl`` on the global-routed database, with the
parasitics estimated from the global routes (late arrivals with the 5%
derate, as on a routed database):

======  ==============  ==============  ==============  ==============
Corner  insertion (ps)  skew (ps)       grt-08          signoff-08,
                                        (signoff-07)    routed
======  ==============  ==============  ==============  ==============
SS      **355.0**       76.4            436.0 / 148.1   464.9 / 138.3
FF      256.2           55.4            326.8 / 121.5   369.3 / 115.3
======  ==============  ==============  ==============  ==============

At SS the flops lie within 55.2 ps of their mean (87.2 ps routed in
signoff-08) and 14 of the 20 macro pins within the window of 25 to 5 ps
before it (34.0 ps before to 2.2 ps before). Skew passes at both corners
and insertion at FF. Insertion at SS misses by 5 ps on this estimate; in
signoff-07 and -08 the routed figure came out 29 ps above the global-route
estimate at SS.

Not done
--------

Detailed routing, the ECO and the sign-off of this layout have not run.
