Runs
====

One row per run that decided something, newest last. WNS and TNS are setup at
the slow corner with the functional SDC unless the record says otherwise.
Hold, overflow and DRC are not measured before routing. route-01 stopped after
the router's second pass by design; its DRC column is the router's count.
signoff-01 is the sign-off command on route-01's layout: WNS and TNS from
its extracted SS timing, hold at FF, DRC its deck's markers in the rules
that stock blocks do not break.
After global routing, TNS is the repair table's endpoint figure (EnTNS);
grt-02's row first showed the start-point figure (StTNS, -59.1 ns) and
now shows the endpoint figure, -85.7 ns. From grt-05 on, the row shows the
figures after the last legalisation with ``scan_en`` held. eco-04 ran from a
version of the stage that was not committed. signoff-05's layout had 3,466
open nets from the ECO, so its setup figures are left out. grt-06 was
stopped in hold repair: its WNS and TNS are those at the end of setup repair,
before the last legalisation, and its hold is that after the first route.
route-06 is a probe of the router's first pass on the database of grt-05 with
the grid of c653b00 built again on it, stopped at 30% of the pass; its DRC
column is the router's count at that point.
grt-08, route-08 and eco-07 are the stages of signoff-07, the clean
rebuild: route-08's setup and hold are the extraction of the routed
database before the ECO, eco-07's the extraction after its single router
pass, and both DRC columns the router's count. eco-08 is the ECO of
signoff-08 on the same routed database, routed to zero; its DRC column is
the router's count, and the sign-off's routing check found 17. eco-09 is
the fixed ECO on that database in signoff-09, its DRC column the router's
count.
route-10 is the detailed routing of signoff-10 on grt-09's database, its
figures the extraction before the ECO. eco-11 is that chain's ECO, whose
router stopped on DRT-1231; its figures are the repair's estimate. signoff-10
is the sign-off command and make targets on route-10's database with fill and
GDS and no ECO. eco-10 is the ECO's repair on signoff-09's routed database
with the estimate of its record, and eco-12 the committed ECO's repair on
route-10's database; neither was routed.
pdn-01 rebuilt the stages from the power grid through placement at four
threads. Its static IR figures are an estimate, given in the record.
cts-06 is the tree stage and its repair on signoff-07's placement, timed
in the functional mode with the placement estimate.
eco-13 is the ECO of signoff-11 routed with the router started again in the same
session: its DRC column is the router's count, which the ECO's check failed.
signoff-11's row is the ECO routed again in a new session, its DRC column the
deck's markers.
eco-14 is the in-place repair (Vt swaps and upsizing with the incremental
global router open, then hold) probed on route-10's database, with the
estimate of its record. signoff-12's row is that repair routed on the same
database, its DRC column the deck's markers.
eco-15 is the same ECO with the old guides given back, routed but not signed
off; its DRC column is the router's count.
signoff-13 is release 1.0, built from an empty folder; its final database
is signoff-12's, byte for byte, and its sign-off ran with the release bars.
eco-16 is the Vt stage on signoff-12's routed ECO, timed on that ECO's
extraction (the wires are unchanged); it needs no routing and was not
signed off.
grt-10 and route-11 are the global and detailed routing of signoff-14 on
the mended RTL; route-11's figures are the ECO's extraction of the routed
database and its DRC column the router's count. eco-17 is signoff-14's
ECO repair, whose routing did not finish.
grt-11, route-12 and eco-18 are the same stages of signoff-15, the mended
RTL's layout built again from an empty folder on a new machine; route-12's
figures are again the ECO's extraction of the routed database.
grt-12, route-13, eco-19 and eco-20 are the global routing, detailed
routing, routed ECO and Vt stage of signoff-16, the mended RTL's layout
built to the GDS in one command; route-13's figures are the ECO's
extraction of the routed database, eco-19's the extraction after its
routing, eco-20's the Vt stage's extraction, and signoff-16's row the
sign-off command on its GDS (hold at FF, DRC its deck's judged markers).
bench-02 and bench-03 are the testbench on the RTL alone; their figures
are rates and latencies, given in their records.

==========  ========  =============  ==========  ==========  ========  ========  ======  ==========  ==============
Run         Commit    Stage reached  WNS (ps)    TNS (ns)    Hold      Overflow  DRC     Area (um2)  Record
==========  ========  =============  ==========  ==========  ========  ========  ======  ==========  ==============
place-01    deb6150+  global place   -176        -124.6      --        --        --      31,660      place-01.rst
place-02    3600799+  placement      -67.4       -0.379      --        --        --      31,751      place-05.rst
place-04    ee1ff7e+  placement      -40.5       -24.0       --        --        --      --          place-05.rst
place-05    b332b94+  placement      +3.5        0           --        --        --      31,440      place-05.rst
place-06    2283157   placement      +2.6        0           --        --        --      31,366      place-06.rst
place-07    ec33f3c   placement      +26.3       0           --        --        --      31,379      cts-01.rst
cts-01      b6d1d04   clock tree     -52.2       -8.7        +3.0      --        --      --          cts-01.rst
grt-01      b6d1d04+  global route   -131.3      -47.8       -53.1     0         --      --          grt-01.rst
route-01    aa8ba9a   GDS            --          --          --        --        8,171   --          route-01.rst
cts-02      2c09d37+  clock tree     --          --          --        --        --      --          cts-02.rst
signoff-01  aa8ba9a   sign-off       -418.8      -808.8      -40.8     --        117     --          signoff-01.rst
grt-02      0a35a01   global route   -63.3       -85.7       -56.2     0         --      --          grt-02.rst
route-02    0a35a01   GDS            --          --          --        --        4,926   --          route-02.rst
signoff-02  0a35a01   sign-off       -178.5      -309.7      -41.2     --        260     20,099      signoff-02.rst
cts-03      340885c   clock tree     --          --          --        --        --      --          cts-03.rst
grt-03      88e5c7d   global route   -15.0       -0.929      -21.9     0         --      --          grt-03.rst
eco-01      88e5c7d   ECO repair     -61.6 est   --          +3.0      --        --      --          eco-01.rst
eco-02      392d576   ECO repair     -105.5 est  --          --        --        --      --          eco-02.rst
route-03    392d576   routed         --          --          --        --        4,624   --          route-03.rst
signoff-03  392d576   sign-off, cut  -117.8      -171.7      -33.1     --        229     --          signoff-03.rst
grt-04      ec48f52   global route   -27.7       -3.79       -29.0     0         --      --          signoff-04.rst
route-04    ec48f52   GDS            --          --          --        --        4,748   --          signoff-04.rst
signoff-04  ec48f52   sign-off       -194.2      -309.9      -26.3     --        235     20,017      signoff-04.rst
eco-03      ec48f52   ECO repair     -83.7 est   -24.2 est   +3.0 est  --        --      --          eco-03.rst
rtl-01      afcc1f5   synthesis      --          --          --        --        --      --          rtl-01.rst
grt-05      d020503   global route   -37.9       -14.0       -43.0     0         --      --          grt-05.rst
eco-04      --        ECO routing    --          --          --        --        --      --          eco-04.rst
eco-05      bfe52e0   ECO repair     -161.5 est  -213.8 est  -26.3     --        --      --          eco-05.rst
route-05    bfe52e0   GDS            --          --          --        --        5,280   --          signoff-05.rst
signoff-05  bfe52e0   sign-off       --          --          -29.9     --        --      20,261      signoff-05.rst
signoff-06  110f78f   sign-off       -49.3       -8.79       -29.9     --        237     20,261      signoff-06.rst
rtl-02      110f78f   every stage    --          --          --        --        --      --          rtl-02.rst
eco-06      ca88f1d   routing, cut   +0.2 est    0 est       +5.0 est  --        4,447   --          eco-06.rst
grt-06      2826e86   global route   -41.0       -22.4       -67.1     0         --      --          grt-06.rst
route-06    c653b00+  pass 0, 30%    --          --          --        --        11,065  --          route-06.rst
cts-04      8bfc0bd+  clock tree     --          --          --        --        --      --          cts-04.rst
grt-07      8bfc0bd+  global route   -38.8       -8.52       -25.3     0         --      --          cts-04.rst
route-07    8bfc0bd+  two passes     --          --          --        --        5,377   --          cts-04.rst
rtl-03      110f78f   final, scan    --          --          --        --        --      --          rtl-03.rst
cts-05      efea6c6+  clock tree     --          --          --        --        --      --          cts-05.rst
grt-08      e6d40de   global route   -57.5       -15.2       -34.1     0         --      --          signoff-07.rst
route-08    e6d40de   routed         -89.0       -38.4       -24.7     --        0       --          signoff-07.rst
eco-07      aca0417   ECO, failed    -133.1      -92.1       -0.4      --        8,616   --          signoff-07.rst
pdn-01      f9506ba   placement      +22.6       0           --        --        --      32,150      pdn-01.rst
eco-08      f589cb5   ECO, routed    -110.8      -65.6       -1.3      --        0       --          signoff-08.rst
signoff-08  f589cb5   sign-off       -110.8      -65.6       -1.3      --        1       20,568      signoff-08.rst
cts-06      f589cb5+  tree repair    -16.3       -0.65       -0.6      --        --      20,605      cts-06.rst
grt-09      f9e4db1   global route   -35.1       -1.40       -21.4     0         --      --          grt-09.rst
eco-09      4f5f91f   ECO, routed    -70.1       -29.3       -12.3     --        0       --          signoff-09.rst
signoff-09  4f5f91f   sign-off       -70.1       -29.3       -12.3     --        1       --          signoff-09.rst
eco-10      ed6e962+  ECO repair     -28.5 est   -2.59 est   +5.0 est  --        --      --          eco-10.rst
route-10    ed6e962   routed         -63.3       -17.3       -15.4     --        0       --          signoff-10.rst
eco-11      ed6e962   ECO, stopped   -1.4 est    0 est       +5.0 est  --        --      --          signoff-10.rst
signoff-10  6051c5a   sign-off       -63.3       -17.32      -15.4     --        2       20,834      signoff-10.rst
eco-12      1d4bd0b   ECO repair     -22.7 est   -1.56 est   +5.0 est  --        --      --          eco-10.rst
rtl-04      6051c5a   final          --          --          --        --        --      --          rtl-03.rst
eco-13      8fcdf20   ECO, failed    -102.3      -45.58      -5.9      --        8,116   --          signoff-11.rst
signoff-11  1d3e2a1   sign-off       -103.2      -44.58      -6.1      --        0       20,973      signoff-11.rst
eco-14      6dd5517+  ECO repair     -8.1 est    -0.03 est   +5.0 est  --        --      --          eco-14.rst
signoff-12  1490ba0   sign-off       -40.3       -6.76       -9.7      --        0       20,890      signoff-12.rst
eco-15      02a965b   ECO, routed    -40.3       -6.76       -9.7      --        0       --          eco-15.rst
eco-16      a62079d+  Vt swaps       -13.0       -0.14       +0.3      --        --      --          eco-16.rst
rtl-05      2e31e60   final          --          --          --        --        --      --          rtl-03.rst
signoff-13  67a5bbc   release        -40.3       -6.76       -9.7      --        0       20,890      signoff-13.rst
bench-02    718bf5b   RTL bench      --          --          --        --        --      --          bench-02.rst
grt-10      652cd36   global route   -46.2       -31.7       -28.9     0         --      --          signoff-14.rst
route-11    652cd36   routed         -77.9       -82.87      -27.4     --        0       --          signoff-14.rst
eco-17      652cd36   ECO repair     -34.7 est   -6.10 est   +5.0 est  --        --      --          signoff-14.rst
grt-11      5988f95   global route   -46.2       -31.7       -28.9     0         --      --          signoff-15.rst
route-12    5988f95   routed         -81.6       -88.91      -26.9     --        0       --          signoff-15.rst
eco-18      9e6ac2c   ECO repair     -38.2 est   -7.03 est   +5.0 est  --        --      --          signoff-15.rst
bench-03    88ad912   RTL bench      --          --          --        --        --      --          bench-03.rst
grt-12      b28c0cf   global route   -46.2       -31.7       -28.9     0         --      --          signoff-16.rst
route-13    b28c0cf   routed         -81.6       -88.91      -26.9     --        0       --          signoff-16.rst
eco-19      b28c0cf   ECO, routed    -44.4       -14.26      -9.5      --        0       --          signoff-16.rst
eco-20      b28c0cf   Vt swaps, GDS  -20.2       -0.59       -5.4      --        --      --          signoff-16.rst
signoff-16  b28c0cf   sign-off       -20.2       -0.59       -5.7      --        0       20,758      signoff-16.rst
==========  ========  =============  ==========  ==========  ========  ========  ======  ==========  ==============
