signoff-14: the layout of the mended RTL, from an empty folder
==============================================================

The RTL since release 1.0 mends the address map's lookup, the error log's
clear and two errors of one cycle (commits 47b1e5e and 6dc626e). Those
changes need a new layout, so main at 652cd36 was cloned into a new folder
with no build folder, and

    make signoff THREADS=8 SIGNOFF_FLAGS=--record

started the chain at 16:36. An earlier start at 6dc626e ran through the
clock tree and was stopped in global routing, because a new bench run in
the design description would have sent every stage through again: 652cd36
makes synthesis depend on the fields of the description that it reads, and
the restarted chain took the earlier stages' databases unchanged after
synthesis gave the same netlist. A sampler of ``free`` every 30 s ran
beside the chain.

**The run had not reached the GDS when this record was written**, so
the sign-off, the hand-off views and the target scripts have not run on
this layout. The stages that ran:

=====================================  ========  =========  ==========================================
Stage                                  Time (s)  Peak (GB)  Result
=====================================  ========  =========  ==========================================
synthesis                              240       1.9        114,223 cells, 28,709 um2 with the macros
floorplan, grid, scan                  32        0.7
global placement, stitching, place     595       2.0        setup +4.6 ps under ``func.sdc``
clock trunk and tree, tree repair      1,039     3.3
global route with repair               2,102     5.0        no overflow, 1.470 m of wire
detailed routing                       6,234     39.4       0 violations after seven passes, 1.236 m
ECO extraction                         86        1.3
=====================================  ========  =========  ==========================================

Global routing after its repair, with ``scan_en`` held, read -46.2 ps of
setup (TNS -31.7 ns) and -28.9 ps of hold at its estimate, against -35.1
and -21.4 ps in grt-09 on the RTL of release 1.0. The router went through
the same seven passes as in signoff-10 (47,564 violations after the first,
5,087 after the second, then 3,135, 34, 3, 3 and 0), in 1 h 44 min against
2 h 7 min in signoff-13, and the machine had at most 42.4 GB in use from
global routing on.

The ECO's extraction of the routed database reads::

    routed
      func  max   slow slack    -77.9 ps  tns    -82.87 ns  endpoints 2963
      func  min   fast slack    -27.4 ps  tns     -1.44 ns  endpoints 269
      shift max   slow slack    -77.9 ps  tns    -74.69 ns  endpoints 2295
      shift min   fast slack    -27.4 ps  tns     -0.18 ns  endpoints 44

This is worse than signoff-10's routed database (-63.3 ps over 1,108
endpoints, hold -15.4 ps over 123). A probe that read the same database
and SPEF at SS in ``func`` (not committed) groups the failing endpoints by
start and end unit. Most start at the write walker's queue, as the worst
paths of every earlier layout did at one of the walkers' queues:

========================================================  =========  ========
Start -> end                                              Endpoints  Worst ps
========================================================  =========  ========
``u_splitter.u_write_queue`` -> ``u_rob.u_drain``         1,201      -71.8
``u_splitter.u_read_queue`` -> ``u_egress``               646        -34.9
``u_splitter.u_write_queue`` -> ``u_rob.u_wtable``        437        -40.8
``u_splitter.u_write_queue`` -> ``u_splitter.u_slots``    162        -67.5
``u_splitter.u_write_queue`` -> read queue                92         -75.0
``u_splitter.u_write_queue`` -> ``u_rob.u_tracker``       80         -70.5
``u_splitter.u_write_queue`` -> tracker macro gates       19         -77.9
``u_addr_map`` -> ``u_addr_map``                          29         -37.4
========================================================  =========  ========

The worst path runs from ``u_splitter.u_write_queue.upper_q[0]`` to the
clock gate of a tracker macro's write data. The address map's 29
endpoints come from its compare stage, which now also selects the matched
region's granule and home table.

The ECO's repair (1,935 s, 6.4 GB) resized 1,257 cells, 1,144 of them by
a Vt swap in place, and added hold buffers, and estimates::

    repaired, routed nets extracted, new nets estimated
      func  max   slow slack    -34.7 ps  tns     -6.10 ns  endpoints 541
      func  min   fast slack      5.0 ps  tns      0.00 ns  endpoints 0

In run eco-14 the same repair estimated -8.0 ps and routed to -40.3 ps, so
this layout is not expected to close setup with the ECO alone. Its first
router session stopped after 2,171 s on a pin without access, as every
ECO routing since signoff-10 has, this time at another flop::

    [ERROR DRT-1231] Pin u_egress.g_entry\[15\].data_q\[72\]$_DFF_P_/D does not have access point
    eco route: no access to u_egress.g_entry\[15\].data_q\[72\]$_DFF_P_/D, the next attempt starts without the wires near it

The second session was in its second pass (8,533 violations after the
first, 2,374 at 80% of the second) when this record was written. The Vt
stage, fill and GDS, and the sign-off had not run. The chain's stages are
saved in its build folder, and ``make signoff`` in the same folder goes on
from the first stage that has not finished (the ECO runs again whole).
