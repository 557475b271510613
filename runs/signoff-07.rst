signoff-07: make signoff from an empty build folder
===================================================

A fresh clone of commit efea6c6 under ``/var/cache``, an empty build folder
and ``make signoff THREADS=8``, started alone on the 15-core, 48 GB machine
(a 32 GB swap file was present but never used, see Memory). The run is the
first from an empty folder since signoff-04, and the first with the clock
structure of cts-04, the shift repair of grt-06, the power grid of route-06,
detailed routing to zero violations and the ECO of eco-06.

The first call stopped in global routing after 1,818 s::

    [ERROR GRT-0229] Vertical edge usage exceeds the maximum allowed. (461, 266) usage=65438 limit=3400
    Error: global_route.tcl, 42 GRT-0229

Gcell (461, 266) lies at (262.8, 151.6) um, beside the trunk tap of region
7. We ran the stage's commands up to the router on the same database four
ways. The router stops with the detailed router's pin access run ahead of
it, the clock nets' non-default rules and the clock nets held to M6 and M7
(the stage as it was, with or without resistance-aware layer assignment).
Without any one of the three it routes with no overflow. Commit e6d40de
drops the pin access from the stage. The same ``make signoff`` was then
called again in the same folder: every stage through the tree repair had
unchanged inputs and was kept, and the run went on from global routing.
Commit aca0417, pulled into the folder while detailed routing ran, caps the
ECO's router pass at six threads (see ECO); no stage before the ECO reads
that file.

Stages
------

=================  ========  ==========  ==========================================
Stage              Time (s)  Peak (GB)   Result
=================  ========  ==========  ==========================================
synthesis          241       1.9         115,310 cells
floorplan, grid,   28        0.7
scan swap
global placement   374       2.1
stitching          10        0.6
placement          130       1.4         119,270 cells, 19,213 um2, 54%; SLVT 8.7%
placed timing      44        1.1         func setup at SS +17.3 ps
tree               201       3.5
tree repair        444       3.5
global routing     1,930     5.1         no overflow, 1.497 m
detailed routing   5,918     39.1        0 violations after seven passes
ECO extraction     75        1.3
ECO repair and     2,988     42.5        8,616 router violations left
one router pass
ECO check          8         1.5         fails: 8,616 violations against 0
=================  ========  ==========  ==========================================

The times are those of ``/usr/bin/time`` for each stage, the peak its
largest resident set. The first call's 1,818 s included the global
routing that failed. Up to the end of detailed routing the chain took
9,320 s of stage time. The second call ended after 10,921 s, when the ECO
check failed, so the chain has not yet reached fill, GDS, the sign-off
command, the hand-off views or the target scripts.

Global routing
--------------

After repair, with ``scan_en`` held, setup at SS reads -57.5 ps with a TNS
of -15.2 ns, against -38.8 ps and -8.52 ns in grt-07 on the placement of
signoff-06. Hold under the flow constraints reads -34.1 ps, and under the
shift constraints -29.3 ps, with shift setup met (+10.5 ps). The clock
report on this database (global-route estimate, late arrivals with the
derate) gives:

=======  ============  =========  ========  ==========
Corner   Flops (ps)    Max (ps)   Skew      Limit
=======  ============  =========  ========  ==========
SS       288.0-436.0   436.0      148.1     350 / 80
FF       205.3-326.8   326.8      121.5     350 / 80
=======  ============  =========  ========  ==========

On this placement the tree builder's result is 36 ps later at its latest
register than on signoff-06's (run cts-05), and the latest registers are
the egress entries' gated data registers.

Detailed routing
----------------

The router ran until it found no violation, at six threads:

=====  ===========  ==========  =========
Pass   Violations   Time (min)  Peak (GB)
=====  ===========  ==========  =========
0      47,134       32.2        36.3
1      5,395        34.4        38.2
2      3,185        17.1        38.2
3      46           6.1         38.2
4      3            0.8         38.2
5      3            0.0         38.2
6      0            0.5         38.2
=====  ===========  ==========  =========

Against route-07 (the old grid, the same thread count), the first two
passes took 66.6 minutes in place of 81.9, and memory peaked at 38.2 GB by
the router's count (39.1 GB resident) in place of 47.8 GB (48.9 GB
resident and 2.5 GB in swap). The
five passes after the second took 24.5 minutes, so the whole stage took
98.6 minutes, close to the 91 minutes of route-07's two passes alone.

Memory
------

A sampler read ``free`` every 30 s through the run. The machine's used
memory peaked at 40.6 GB during the router's third pass (with a 3.5 GB
tree experiment beside it), and swap stayed at 0 in every one of the
samples.

The router's largest resident set in the ECO session was 42.5 GB, and the
sampler saw 1.0 GB of swap in use from 22:59, while CI (``.ci/run`` on
b040879, 1,119 s) ran beside it. The routing stage alone stayed out of swap.

ECO
---

The extraction of the routed database and the ECO's own report::

    routed
      func  max   slow slack    -89.0 ps  tns    -38.37 ns  endpoints 1709
      func  min   fast slack    -24.7 ps  tns     -4.02 ns  endpoints 495
      shift max   slow slack    -89.0 ps  tns    -37.97 ns  endpoints 1668
      shift min   fast slack    -20.1 ps  tns     -0.26 ns  endpoints 26
    repaired, routed nets extracted, new nets estimated
      func  max   slow slack      0.0 ps  tns      0.00 ns  endpoints 0
      func  min   fast slack      5.0 ps  tns      0.00 ns  endpoints 0
    eco: 1486 new or resized cells, 190 swapped in place, 3494 nets without wires (1594 on moved cells)
    after the ECO, extracted
      func  max   slow slack   -133.1 ps  tns    -92.09 ns  endpoints 2102
      func  min   fast slack     -0.4 ps  tns     -0.00 ns  endpoints 1
      shift max   slow slack   -133.1 ps  tns    -91.93 ns  endpoints 2080
      shift min   fast slack      0.5 ps  tns      0.00 ns  endpoints 0
    eco check: 8616 router violations, 0 before
    FAIL eco router violations: 8616, more than the 0 of the routed database

The repair added 1,085 hold buffers and 255 long-wire buffers and resized
418 cells, and met both modes on its estimate. The router's single pass
over the whole die (21.7 minutes) then left 8,616 violations, and setup
read -133.1 ps once extracted, 44 ps worse than before the ECO. Hold is met
but for one endpoint at -0.4 ps. How much of the setup loss comes from the
new nets' estimate and how much from wires that run around the unfinished
violations was not traced: the extraction reads a layout that still has
them.

``eco_check.tcl`` failed the stage as it should: the routed database had no
violation left, so the ECO may leave none either. Commit 0843b8f moves the
routing of the change into a session of its own (``flow/eco_route.tcl``),
which runs the router until it finds no violation and reads the constraints
and parasitics only after the routed database is written. Its loading and
its report were tried on the routed database of this run, the router
between them left out, and the report gave the same figures as the ECO's
``routed`` lines above. The full stage has not run yet.

What was not run
----------------

Fill, the GDS, ``signoff run``, the hand-off views and the target scripts
did not run on this chain, since the ECO failed. A probe stands in for part
of it below: the routed database without the ECO, taken through fill and
GDS by hand.

Probe: sign-off of the routed database without the ECO
------------------------------------------------------

To see what routing to zero does to the layout checks, the routed database
of this run was copied as the ECO's result into a clone of b040879, taken
through ``flow/final.tcl`` (fill) and the Makefile's GDS rule by hand, and
judged by ``signoff run`` in full (``-j 12``, no ``--record``). This is not
the chain's layout: it has no ECO, so its timing is that of the routed
database.

=============  ============================  ====================================
Check          signoff-06 (route-05 + ECO)   probe (signoff-07 routed, no ECO)
=============  ============================  ====================================
setup SS func  -49.3 ps, 657 endpoints,      -89.0 ps, 1,702 endpoints,
               TNS -8.79 ns                  TNS -38.27 ns
hold FF        -29.9 ps, 516 endpoints       -24.7 ps, 518 endpoints, TNS -4.13 ns
hold TT        -21.1 ps, 69 endpoints        -10.2 ps, 4 endpoints
lvs            135 shorts                    passes (nothing under its row)
drc            237 markers in 10 rules       1 marker (V1.S.2 at 277.23, 116.27)
rtl            fails ('tool:' row)           passes, 7 of 7 items
ir, VDD        2.67%                         3.89% (fails)
electrical     passes                        9 pins over the 320 ps slew limit
                                             at SS (338.4 ps)
clock slew TT  76.3 ps, 158 pins             112.4 ps, 390 pins
routing        4,134 violations in 30 rules  passes (nothing under its row)
=============  ============================  ====================================

The verdict was SIGNOFF FAIL after 2,788 s: 19 checks pass; routing and
lvs fail only on their pending rows, which are now removed; ir and
electrical fail; record fails because the figures differ from the recorded
ones of signoff-06 (setup -89.0 against -49.3 ps, power 176.9 against
172.7 mW), as a probe without ``--record`` must; drc, slack, clocks and
goals are open under their rows. The goals check passes the outline's area
(61,838 um2) and misses only the request rate.

The setup and hold figures equal the ECO's own ``routed`` lines above, so
the flow's extraction and the sign-off's agree on this database.

The drop on VDD is local. The 25 rail points over 3% lie in three spots
in the north half, each at a row's end beside a macro (the rows' edge
cells ``PHY_EDGE_ROW_735_6_Right``, ``PHY_EDGE_ROW_713_10_Left`` and
``PHY_EDGE_ROW_691_4_Left``), and in each the worst cell is a clock leaf
buffer, which switches every cycle: ``clkbuf_leaf_10_clknet_trunk_trunk_tap6``
at (189.70, 200.61), 3.89%, ``clkbuf_leaf_1_clknet_trunk_trunk_tap7`` at
(258.44, 194.67) and ``clkbuf_leaf_6_clknet_trunk_trunk_tap5`` at
(146.29, 188.73), 3.46% and 3.44%. Every other point is under 3%, and the grid
passes the grid check. We take it that these short rail pieces between a
macro and the next strap are fed from one side only, and that the tree
builder put a leaf buffer on each; this was not traced further.
