signoff-05: the kept registers, the correlated global route and the ECO
=======================================================================

One build folder, started empty on the machine of signoff-04, taken from
synthesis to sign-off at eight threads in three ``make`` calls as the flow
changed during the run: ``make cts`` at commit 8f1ddb2 (the RTL of afcc1f5
with the kept registers), ``make global-route`` at d020503 (run grt-05) and
``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` at bfe52e0 (the ECO stage
of run eco-05 in the chain). Each call rebuilt only the stages whose inputs
had changed, and no stage before global routing changed between the calls.

Flow
----

==========================  ==========  ==========
Figure                      route-04    route-05
==========================  ==========  ==========
synthesis cells             113,255     115,310
placed standard cells       116,805     119,255
placed setup, func          +18.2 ps    +21.8 ps
GRT setup, scan_en held     -27.7 ps    -37.9 ps (after legalising; grt-05)
GRT wire length             1.475 m     1.518 m
violations after pass 0     46,462      49,032
violations after pass 1     4,748       5,280
wire length                 1.243 m     1.279 m
vias                        1,864,445   1,843,495
router time, peak memory    86 min      85 min, 47.8 GB
==========================  ==========  ==========

Stage times: synthesis 237 s, placement stages 729 s with placement 175 s,
tree 51 s, repair after the tree 551 s, global route 2,425 s, detailed
route 5,090 s, ECO 633 s, fill 12 s, GDS 17 s.

The ECO read the routed wires at -76.4 ps (``scan_en`` held, flow SDC,
extracted), against -194.2 ps on route-04, so the correlated global route
took 118 ps off the extracted setup miss. Its 1,519 Vt swaps took the
estimate to -49.3 ps on 651 endpoints.

Sign-off
--------

The verdict was SIGNOFF FAIL: 18 checks pass, parasitics and electrical
fail, and rtl, routing, drc, lvs, slack, clocks and goals are open. The
lock check does not apply in a build folder outside the project's usual
place, since it finds no lock to compare; it passes in the checkout (see
signoff-06). The run took 4,495 s, the routing check last.

The parasitics check failed on 3,466 nets without parasitics, and the
routing and lvs checks found the same 3,466 nets open::

    fail opens: 3466 of 128512 signal nets open: net22134 (place22138/Y on M1 at
      72.424 76.644 um does not reach _145111_/A1), ...

Read back, ``5_route.odb`` had no signal net without wires and ``5_eco.odb``
had 3,466, about the nets of the 1,519 swapped cells. The same swaps made
in a session without the global router lose no wire (signoff-06), so the
router's callback, which the resizer registers and which marks the nets of
a swapped cell, removed the wires. In run
eco-05 this went unseen, because the stage read the extraction of the wires
from before the swaps back in. The ECO stage was split in two the same hour
(commit 110f78f): the resizer picks the swaps, and a second session without
the router makes them on the routed database and fails if any net loses
its wires. Run signoff-06 signs off that layout. This run's timing is not
used: with the opens its setup figure (-27.0 ps) rests on missing wires.

The electrical check failed because nothing fails under its pending row any
more, and the rtl check is the same as in signoff-06. The hand-off views
and the target scripts were stopped, as signoff-06 replaced the layout.
