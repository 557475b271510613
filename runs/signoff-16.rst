signoff-16: the layout of the mended RTL, built to the GDS in one command
========================================================================

Main at b28c0cf was cloned into a new folder with an empty build folder on
a new machine (15 cores, 48 GB, a 32 GB swap file added before the start),
and

    make signoff THREADS=12 SIGNOFF_FLAGS=--record

built the chain from synthesis to the GDS and started the sign-off command,
the hand-off views and the target scripts side by side. The only change
from signoff-15's inputs is the thread count: detailed routing and the
ECO's routing now run at up to twelve threads (six and eight before). A
sampler of ``free`` every 60 s ran beside the chain, and a CI run shared the
cores during the tree repair and global routing.

An earlier start of the same chain at eight threads on 53eab9f, on another
machine, was stopped with that machine in the third pass of detailed
routing. Its placement read +7.5 ps under ``func.sdc`` against +4.6 ps
here and in signoff-15, and its global routing -45.4 ps with ``scan_en``
held, hold -33.8 ps and 1,470,714 um of wire; its figures are not used
below.

Stages
------

=====================================  ========  =========  ==========================================
Stage                                  Time (s)  Peak (GB)  Result
=====================================  ========  =========  ==========================================
synthesis                              301       1.9        114,223 cells, 28,709 um2 with the macros
floorplan, grid, scan                  38        0.7
global placement, stitching, place     864       2.0        setup +4.6 ps under ``func.sdc``
clock trunk and tree, tree repair      1,297     3.3
global route with repair               2,421     5.0        no overflow, -46.2 ps, hold -28.9 ps
detailed routing                       4,913     41.3       0 violations after seven passes, 1.236 m
ECO extraction                         105       1.3        -81.6 ps, hold -26.9 ps
ECO repair                             1,650     6.4        -38.2 ps, hold +5.0 ps by its estimate
ECO routing, first session             2,323     42.8       stopped on DRT-1231 (below)
ECO routing, second session            3,301     42.3       0 violations after five passes
ECO check                              15        1.5
Vt stage                               5,668     11.0       -20.2 ps, hold -5.4 ps, extracted
Vt check, fill, GDS                    38        1.2        only Vt changed
=====================================  ========  =========  ==========================================

The times are the stages' own (``build/flow/logs/*.time``); the GDS was
written at 14:32, 6 h 24 min after the start. Through the ECO's repair the
chain gave signoff-15's figures exactly: the same cell count, +4.6 ps after
placement, -46.17 ps with ``scan_en`` held (TNS -31.7 ns) and hold
-28.86 ps after global routing with 1,470,336 um of wire and no overflow,
and the router's violations after each pass (47,652, 5,101, 3,012, 49, 17,
17, 0), now at twelve threads against six. Detailed routing took 1 h 22 min
against 2 h 29 min, at 41.3 GB against 39.4. The ECO's repair swapped
1,214 cells in place, added or resized 1,109 and changed 2,297 nets, as in
signoff-15.

ECO routing
-----------

The first session started without the wires near the two pins of
signoff-14 and signoff-15 (9 and 19 nets) and of the 41 nets with a
non-default rule. Its first pass left 8,915 violations, and it stopped on a
third pin::

    [ERROR DRT-1231] Pin u_splitter.u_slots.reserve1_q\[123\]$_SDFFE_PP0P_/SE does not have access point

The second session, from the placed database without the wires near all
three pins, routed to zero in five passes (8,960, 647, 294, 23, 0) and
reads, extracted::

    after the ECO, extracted
      func  max   slow slack    -44.4 ps  tns    -14.26 ns  endpoints 1219
      func  min   fast slack     -9.5 ps  tns     -0.05 ns  endpoints 12
      shift max   slow slack    -44.4 ps  tns    -13.85 ns  endpoints 1147
      shift min   fast slack     -7.3 ps  tns     -0.01 ns  endpoints 2

Vt stage
--------

The Vt stage (``make vt``) ran for the first time in a chain. On the
routed ECO's extraction it swapped 354 cells (235 capture flops, 54 leaf
clock buffers, 13 for hold) and kept all 128,588 wires::

    setup swaps, extracted
      func  max   slow slack    -20.2 ps  tns     -0.59 ns  endpoints 86
    hold swaps, extracted
      func  max   slow slack    -20.2 ps  tns     -0.59 ns  endpoints 86
      func  min   fast slack     -5.4 ps  tns     -0.01 ns  endpoints 4
      shift min   fast slack     -2.8 ps  tns     -0.00 ns  endpoints 1

``flow/vt_check.tcl`` passes (only Vt changed). The stage took 1 h 34 min,
longer than any stage but detailed routing; its time was not traced.

Target scripts on the final database
------------------------------------

``make targets`` (beside the sign-off) fails on the clock report at SS, as
on release 1.0, and passes the rest:

- scan: 17 chains, 26,759 of 26,759 scan flops reached, and every chain
  shifts a walking one through in simulation of the final netlist;
- clock at SS: ``clk`` insertion 410.4 ps (limit 350) and skew 99.0 ps
  (limit 80), flops within 66.1 ps of their mean, macro pins 40.5 ps before
  to 1.6 ps after it; at FF 320.4 ps and 74.0 ps; ``csr_clk`` 88.1 ps and
  5.0 ps at SS;
- hold buffers 1.94% of the standard-cell area (5,523 cells) on the final
  database, 1.73% after the tree;
- SLVT 12.0% of 126,888 standard cells; starting utilisation 51.8%;
  pins per edge 679, 641, 82 and 38, every port on its edge;
- IR feed points every 30 um on M9 (60 VDD, 70 VSS).

Sign-off
--------

The sign-off command first started at 14:32 with ``--record``, beside the
hand-off views and the target scripts, and was left about 20 minutes in,
when it had passed fourteen checks. It was started again on the same
database, from the same clone at cc404a6 (whose later commits change only
documents and ``signoff/pending``; every stage digest matched), with the
specification's limits compared::

    signoff run signoff/zander_ha.toml --out build/signoff -j 12 --record

and ``make handoff`` beside it. The run took 3,975 s and ends::

    SIGNOFF OPEN zander_ha (not signed off): 25 passed; open: rtl, slack, goals;
    not applicable: frozen, antenna, rebuilt, levels, faults, record

=============  =======  ====================================================================
Check          Time(s)  Result
=============  =======  ====================================================================
lock           0        pass, 2 of 2
bench          224      pass, 16 of 16
equiv          249      pass, 6 of 6
lvs            638      pass, 7 of 7 (no short, no open of 128,682 nets)
electrical     1,087    pass, 13 of 13, worst slew 0.303 ns at SS against 0.32
slack          1,096    open, 33 of 36 (below)
power          1,386    pass, 182.5 mW at TT on the workload run (macros 120.3 mW)
gatesim        1,551    pass, 24 of 24 (synthesized and final netlists, twelve runs each)
ir             1,587    pass, VDD 2.12% (14.8 mV), VSS 1.89% (13.2 mV)
drc            1,613    pass, 0 markers in judged rules on 131 of 651 windows
mutants        1,650    pass, 2 of 2
rtl            2,273    open on its ``tool:`` row: 4 outputs and 640 registers
clocks         3,549    pass, 16 of 16, clock-pin slew 43.0 ps at TT, port skew 30.0 ps at SS
routing        3,975    pass, 0 violations, 0 opens of 128,680 nets, 1.236 m of wire
goals          --       open, 1 of 3: the two sustained rates (2.228 and 2.282)
=============  =======  ====================================================================

The other checks (size, placement, design, grid, structure, crossings,
coverage, parasitics, corners, macros, exceptions, constrained, sdc) pass as
well. The rtl check, tried again on this layout, reports item for item what
it reported on signoff-10 to signoff-12 (now 640 registers for 641), so its
``tool:`` row stands. The record wrote 19 figures to ``runs/signoff.csv``.

Slack is open on three items::

    fail setup/func/SS: -0.020235 ns (at least 0), u_splitter.u_write_queue.upper_q[0]$_SDFFCE_PP0P_/QN
         to u_rob.u_drain.g_stream[12].u_stream.entry_q[39]$_DFF_P_/D; 86 of 55877 endpoints miss, by 0.594 ns
    fail hold/func/FF: -0.005733 ns (at least 0), adp_crd_pw[3] to u_egress.credit_pw_q[18]$_SDFFE_PP0P_/D;
         62 of 55870 endpoints miss, by 0.1029 ns in all
    fail hold/shift/FF: the same path and figures

(lines wrapped here). The setup path is 26 cells deep, every one of them
SLVT after the Vt stage, from the write queue's upper page through the
reorder drain's entry select. Closing it needs more than cell swaps on the
routed database.

The 62 hold endpoints were listed in a session of our own on the sign-off's
FF parasitics and ``func.sdc``, which reproduces its -5.733 ps and its
count: 57 start at inputs of the east edge (40 ``adp_rsp_data``, 7
``adp_crd_pw``, 4 ``adp_crd_rsp``, 3 ``adp_cpl_hdr``, 2 ``adp_crd_req``,
1 ``adp_rsp_hdr``), one at ``scan_in``, and four are macro write-data
inputs of the reorder banks, the kind that the flow's own extraction also
shows. The input delays count from the reference clock pin that the SDC takes
for the mean arrival (``u_egress.g_entry[3].data_q[256]``, reached at
224 ps on the early path at FF), while the capture flops of the credit
counters hang on a leaf reached at 291 ps, so a zero minimum input delay
and a short path lose against that skew. The Vt stage, whose session loads
both corners, saw the worst of these paths, from ``adp_crd_pw[3]``, at
-0.2 ps (it swapped the path's ``_130921_`` to LVT for it), 5.5 ps better
than the sign-off does, and read 4 hold endpoints in all. The cause of
that difference was not traced. A next ECO should time hold with the fast
corner alone loaded, as the sign-off does.

A probe in the same session swapped every non-sequential cell on the
failing paths to the next slower Vt (71 cells in one round, none left to
swap in the second) and timed hold again at FF::

    round 1: 62 hold endpoints, worst -5.73 ps
    final: 19 hold endpoints, worst -5.41 ps

The 19 left are the four macro inputs (worst ``macro_wdata[61]``, whose
flop the Vt stage had to keep at LVT for setup) and 15 inputs of the east
edge whose paths run through hold buffers that are already RVT (such as
``hold39497`` and ``hold35679`` on ``adp_rsp_data[151]``), so Vt swaps
alone cannot close hold here. Delay cells need new wires and
therefore another routed ECO. The probe did not time setup and was not
written back.

Hand-off views and pictures
---------------------------

``make handoff`` rebuilt the views of this layout, and its check passes all
40 items, with the timing models within 0.002 ps of the flat timing in
every mode and corner. ``make routed-picture``, ``make tree-picture`` and
``make congestion`` drew ``runs/routed.png``, ``routed_m2_m4.png``,
``routed_m5_m7.png`` and ``clock_tree_routed.png`` from this layout.

**This layout is not signed off**: the sign-off ends SIGNOFF OPEN on setup
(-20.2 ps) and hold (-5.7 ps), the sustained-rate goals and the rtl check's
``tool:`` row, and the target script's clock report fails at SS.
