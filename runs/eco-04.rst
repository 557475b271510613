eco-04: hold and slew buffers alone, routed incrementally
=========================================================

Run eco-03 had pointed at the Vt swaps as the trigger of the router's
explosion. This run tested that by taking the swaps out of the incremental
global route. ``flow/eco.tcl`` was changed (not committed in this form) to
insert the hold and slew buffers first, remove the wires of every net on a
new or changed cell, route incrementally, and only then swap Vt on the
extracted, routed wires. It ran at eight threads on a copy of route-04's
routed database (commit ec48f52).

The first attempt, with the swaps before the incremental global route,
stopped at the first swap::

    Signal 11 received
     2# grt::GlobalRouter::addDirtyNet(odb::dbNet*)
     3# grt::GRouteDbCbk::instItermsDirty(odb::dbInst*)
     4# odb::dbInst::swapMaster(odb::dbMaster*)
     5# rsz::BaseMove::replaceCell(...)

The resizer registers the global router's callback, which crashes while the
router holds no routes. A swap after one incremental start and end of the
global router with nothing to route runs cleanly (a probe of two passes on
the same database).

The second attempt made no swap before routing. Repair inserted the same
buffers as eco-03, no cell changed its Vt, and 993 nets lost their wires::

    [INFO RSZ-0038] Inserted 194 buffers in 187 nets.
    [INFO RSZ-0032] Inserted 839 hold buffers.
    eco: 1033 new or changed cells, 1033 of them free to move
    eco: wires of 993 nets removed
        Completing 20% with 0 violations.
        elapsed time = 00:06:00, memory = 45293.87 (MB).
        Completing 30% with 2185714 violations.
        elapsed time = 00:14:06, memory = 40789.70 (MB).

It was stopped at 40%. So the explosion does not need the swaps: every
incremental route that followed a change exploded (eco-01 with moved cells,
eco-03 with swaps and buffers, its probe with swaps alone, and this run with
buffers alone), and only the probe with nothing changed did not (1,792 at
40%). The cause inside the router was not traced.

=========================  ==============  ==============  ==============
Figure                     eco-03 probe    eco-04          unchanged
=========================  ==============  ==============  ==============
Vt swaps before routing    3,723           0               0
new cells                  0               1,033           0
nets without wires         0               993             0
violations at 30 to 40%    2,062,583       2,185,714       1,792
=========================  ==============  ==============  ==============

The stage was then cut down to Vt swaps with no router pass (run eco-05).
Hold and slew buffers stay out of it. Not done: no layout from this run.
