grt-02: frozen RTL, long nets buffered, M2 and M3 capacity cut
================================================================

Commit 0a35a01 (the frozen RTL), ``make signoff`` from an empty build folder
at eight threads; this record covers the stages through global routing. The
changes against grt-01 follow from signoff-01:

- the egress entries' clock gates open from flops (design review L5),
- register arrays are packed, so synthesis keeps every flop's name,
- repair_design buffers every net longer than 60 um (placement and global
  routing),
- the global router gets adjustments of 0.5 on M2, 0.4 on M3 and 0.2 above,
  in place of 0.25 everywhere, and assigns layers with ``-resistance_aware``.

Synthesis gave 114,534 cells, placement 118,278 (3,000 more than place-07,
mostly the new long-wire buffers). The placement estimate now reads worse,
because it gives an unbuffered 100 um wire about 40 ps while the extracted
route-01 layout showed 160 to 260 ps::

    Setup under func.sdc: worst slack -18.0 ps, total negative slack -5511 ps, failing endpoints 751

The router needed 15 extra iterations and ended with no overflow. Demand
moved up from M2 and M3 as intended:

=======  ==================  ==================
Layer    grt-01 demand       grt-02 demand
=======  ==================  ==================
M2       614,855 (51.2%)     427,408 (53.7%)
M3       677,952 (40.0%)     576,301 (44.4%)
M4       502,100 (38.6%)     591,654 (45.0%)
M5       164,829 (12.0%)     221,813 (16.0%)
M6       196,478 (19.5%)     265,082 (23.2%)
M7       4,634 (0.5%)        42,692 (3.7%)
=======  ==================  ==================

Usage is against each layer's capacity after its adjustment, so M2 carries
30% fewer tracks than before at about the same share. Repair inserted 1,287
buffers on 1,153 long or slow nets and then reached, with ``scan_en`` held::

    final |      27 |     320 |       19 |      2 |    25 |    -0.0% |  -63.269 |   -59071.6 |   -85716.1 |   3123 | u_rob.u_drain.g_stream\[2\].u_stream.head_entry\[5\]$_DFFE_PP_/D

No clock gate enable is among the worst paths any more. The -420 ps in the
stage report is the path from ``scan_en`` to the clock gates' test enables
under the flow SDC, which leaves ``scan_en`` free. Both sign-off modes hold
``scan_en`` constant, so that path exists in neither.

=======================  ==========  ==========
Figure                   grt-01      grt-02
=======================  ==========  ==========
overflow                 0           0
wire length              1.520 m     1.498 m
setup, scan_en held      -131.3 ps   -63.3 ps
failing endpoints        2,069       3,123
hold, flow SDC           -53.1 ps    -56.2 ps (not repaired here)
stage time               1,238 s     2,583 s
=======================  ==========  ==========

Not checked here: the congestion picture was not redrawn for this run, and
setup after extraction is judged by the sign-off run on the routed layout.
