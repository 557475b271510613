signoff-12: the in-place ECO routed on signoff-10's layout
==========================================================

``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` ran in signoff-10's
folder at 1490ba0. No stage before the ECO had changed, so the chain
started at the ECO's extraction, on signoff-10's routed database (setup
-63.3 ps over 1,107 endpoints, hold -15.4 ps at FF).

The ECO's repair
----------------

The repair of run eco-14 (Vt swaps and upsizing with the global router
open, no buffer added or taken out in the setup repair, hold buffers as
before) took 940 s at eight threads::

    [INFO RSZ-0051] Resized 336 instances: 132 up, 0 up match, 0 down, 204 VT
    [INFO RSZ-0032] Inserted 164 hold buffers.
    repaired, routed nets extracted, new nets estimated
      func  max   slow slack     -8.0 ps  tns     -0.02 ns  endpoints 6
      func  min   fast slack      5.0 ps  tns      0.00 ns  endpoints 0
    eco: 792 new or resized cells, 175 swapped in place, 1715 changed nets (4 with wires removed), 2077 nets without wires

The resizer's summary counts 164 hold buffers, but the database holds 688
new ones (all named ``hold*``, against signoff-10's routed database), and
104 cells changed width; the hold-buffer share below is counted from the
database. The global router's incremental mode took the wires off every net
of a changed cell as the repair went, so 2,077 nets were routed again, not only
the nets whose pins changed. The legalisation moved cells by at most
11.1 um.

Routing
-------

The first session stopped at 90% of its first pass on the same pin as in
signoff-10 and signoff-11 (DRT-1231 on
``u_egress.g_entry[12].data_q[42]/D``), after 1,733 s. The second session,
with the nine nets at that pin cleared, routed to zero in five passes
(5,680, 260, 137, 1, 0) in 3,585 s, peaking at 40.6 GB at six threads, with
no swap. The 43 nets with a non-default rule lost their wires first and
were routed from their guides::

    eco route: wires removed from 43 nets with a non-default rule
    eco_route 2 3585.15 s, 40602584 kB
    after the ECO, extracted
      func  max   slow slack    -40.3 ps  tns     -6.76 ns  endpoints 714
      func  min   fast slack     -9.7 ps  tns     -0.01 ns  endpoints 6
      shift max   slow slack    -40.3 ps  tns     -6.68 ns  endpoints 694
      shift min   fast slack     -2.2 ps  tns     -0.00 ns  endpoints 1

The same repair first lost 29 minutes to the pin without access. The
Makefile now keeps the list of such pins until the routed database is
built again, so a later ECO on the same database starts without those
wires.

Sign-off
--------

=================================  ===================  ===================  ===================
Check                              signoff-10 (no ECO)  signoff-11           this run
=================================  ===================  ===================  ===================
setup, SS, ``func``                -63.3 ps, 1,108 ep   -103.2 ps, 2,298 ep  **-40.3 ps, 716 ep**
setup TNS                          -17.3 ns             -44.6 ns             -6.76 ns
hold, FF                           -15.4 ps, 123 ep     -6.1 ps, 8 ep        -9.7 ps, 4 ep
DRC                                2 markers            0                    0
LVS                                pass                 1 open net           pass
parasitics                         pass                 1 net partial        pass
slew (limit 320 ps)                pass                 8 pins over          pass
IR drop                            pass                 pass                 pass
=================================  ===================  ===================  ===================

The trunk is whole and the slew misses of signoff-11's long-wire buffers
are gone. The sign-off command ended::

    FAIL  routing      6 of 7 items passed, 3390 s
            fail pending/*: nothing fails under the pending row zander_ha:routing: remove the row
    SIGNOFF FAIL zander_ha (not signed off): 20 passed; failed: routing, lvs, parasitics, electrical; open: rtl, slack, goals

routing, lvs, parasitics and electrical failed only on their pending rows
from signoff-11, which are removed. slack stays open (-40.3 ps setup, -9.7
ps hold at FF on ``u_rob.g_bank[0].g_part[3].u_sram.u_macro/wd_in[39]`` and
three more), rtl fails item for item as in rtl-04 (its ``tool:`` row
stands), and goals keeps the request rate of 2.021. Setup passes at TT
(+126.4 ps) and FF (+188.7 ps), shift at SS (+94.2 ps), hold at TT and SS.

Beside it, ``make handoff`` built every view from this layout and its
check passed all 46 items (timing models within 0.002 ps of the flat
timing), and ``make targets`` passed everything but the clock report at SS:
hold buffers 1.93% of standard-cell area, SLVT 10.9% of 128,111 cells,
utilisation 56.3% at the end, chains and the shift simulation. The whole
``make signoff`` took 9,789 s from the ECO's extraction on. The layout
pictures in ``runs/`` (``routed.png``, ``routed_m2_m4.png``,
``routed_m5_m7.png``, ``clock_tree_routed.png``) are of this layout,
drawn by ``flow/route_picture.py`` and ``flow/clock_picture.tcl``.

Why the routed change reads 32 ps worse than its estimate
---------------------------------------------------------

Timed with signoff-10's extraction on every net, this final database reads
-8.0 ps, the repair's own figure. With its own extraction it reads -40.3
ps. On the worst path (``upper_q[0]`` to ``head_tag[5]``) 50 ps of the
difference sit in three nets whose pins did not change but which the
router routed again::

    net        driver        R before   R after   stage delay
    net22386   place22390    2,233      4,527     61.4 -> 89.1 ps (_128687_)
    net31731   wire31735     767        1,935     27.1 -> 35.1 ps (wire31734)
    net40513   wire40517     2,062      3,377     43.5 -> 51.0 ps (wire31073)

Of the 1,698 nets with unchanged pins that were routed again, R*C stays
within 1% in sum, but 44 nets over 8 fF came back with 1.5 to 2.8 times
their resistance and less capacitance: long nets that had run on the upper
layers now run on M2 and M3. The nets of a swapped or upsized cell need no
new path. Giving them their old guides back changed nothing (run eco-15),
so their wires must be kept through the repair.

The clock report reads 412.5 ps of insertion and 89.2 ps of skew at SS,
8 ps more than signoff-10, since the trunk nets were routed again; at FF
319.3 and 62.6 ps pass.

Not done in this run: no layout was built from an empty folder (the chain
started at the ECO), and the ECO's check still traces no connections; the
sign-off's lvs did.
