eco-06: the extraction rewrote the wires that the incremental router read
=========================================================================

Every ECO that edited route-02 or route-04 and routed again exploded in the
first pass of the detailed router, at about two million violations (eco-01,
eco-03 and its probe, eco-04). We traced it on route-05's database
(signoff-06, commit 110f78f) at six threads, and ran the new stage of commit
ca88f1d on it with ``make eco THREADS=6``.

Cause
-----

The stage extracted parasitics in the session that then edited the database
and ran the router. OpenROAD's extraction first puts every wire of the block
in order, which re-encodes it. We wrote the DEF of route-05 before and after
``extract_parasitics`` in one session:

==================================  ============  ============
Nets section of the DEF             before        after
==================================  ============  ============
size                                190 MB        81 MB
patch shapes (``RECT``)             398,311       0
tapered segments (``TAPER``)        2,912         750
==================================  ============  ============

The router's own checker (``drt::check_drc``) on one box of 25 by 25 um
(140 to 165 um by 90 to 115 um) read these violations on the same database,
without and with the extraction before it::

    without:  70 (35 Lef58EolKeepOut, 11 Metal Spacing, 8 Lef58SpacingEndOfLine, ...)
    with:     45,448 (10,000 Short, 10,000 Rect Only, 10,000 Min Area,
              5,118 Lef58EolKeepOut, 4,160 Metal Spacing, 2,897 Lef58SpacingEndOfLine,
              2,412 Lef58Enclosure, 854 Corner Spacing, 7 Lef58CutSpacingTable)

Three types stop at the checker's cap of 10,000, so the true count is
higher. Most shorts are between signal nets on M3 to M7. Spread over the
die, this is the order of the two million that eco-01, eco-03 and eco-04 saw
at the first report of pass 0. It does not depend on the edits: the eco-03 probe
with Vt swaps alone exploded as much as eco-04 with buffers alone. The eco-01
probe with nothing changed, which stayed at 1,792 at 40%, was a separate
script, and its record does not say that it extracted.

Two more things came out of the probes. ``global_route -end_incremental``
removes the wires of every net that the global router marked during the
edits, and a Vt swap marks the nets on the cell (a swap of ``hold37894``
left both of its nets without wires and with new guides). That is the loss
that signoff-05 put down to the resizer's callback. And the extraction takes
its wire resistance from the layer values that ``set_parasitics`` sets: run
without them, the same wires read -99.0 ps of setup against -76.4 ps.

Fix
---

The stage now has three sessions, which ``make eco`` runs in turn:

- ``flow/eco_extract.tcl`` extracts the routed database and writes only the
  SPEF, never the database.
- ``flow/eco.tcl`` reads the routed database and that SPEF for both corners,
  starts the incremental global route, and repairs slew and capacitance
  (with the held inputs released), setup in ``func`` (``scan_en`` at 0),
  setup with shift's case values (``scan_en`` and ``scan_mode`` at 1) and
  hold with ``scan_en`` free. Every cell whose width did not change is locked
  while ``detailed_placement`` legalises the new and resized cells, the wires
  of their nets are removed, the incremental global route ends and the
  detailed router runs one pass in the same session. The database is
  written, and only then extracted again for the report.
- ``flow/eco_check.tcl`` reads the result and the routed database and fails
  if a net that had wires has none, or if the router's report holds more
  violations than route-05's (5,280).

The resizer may now insert, resize and clone cells as well as swap Vt. We
did not copy the installed flow's ``grt::have_routes`` ahead of the
incremental route: with the guides loaded, ending it rewrote the guides of
13,157 nets that no edit touched, against only the two edited nets without.

Result
------

The repair, on the extracted wires of every net it did not touch, from the
stage's own report (``reports/5_eco/eco.txt``). Shift is read with its case
values under the functional clocks. The figures after repair rest on nets
without parasitics for the new cells (EST-0027), so they are estimates::

    [INFO RSZ-0038] Inserted 261 buffers in 261 nets.
        final |       0 |     326 |        2 |      7 |    46 |    +0.0% |    0.243 |   -55508.3 |        0.0 |      0 |
    [INFO RSZ-0051] Resized 326 instances: 136 up, 0 up match, 0 down, 190 VT
    [INFO RSZ-0046] Found 1286 endpoints with hold violations.
        final |       0 |     307 |            0 |    +0.3% |   5.001 |   0.000 | u_egress.g_entry[9].data_q[453]$_DFF_P_/SI
    [INFO RSZ-0032] Inserted 307 hold buffers.
    eco: 1890 new or resized cells, 142 swapped in place, 4098 nets without wires (1918 on moved cells)

==========================  ===========================  =====================
Check (flow SDC)            route-05, extracted          after repair, estimate
==========================  ===========================  =====================
setup, func, SS             -76.4 ps, TNS -28.74 ns,     +0.2 ps, none failing
                            1,640 endpoints
setup, shift values, SS     -69.0 ps, TNS -22.95 ns      +0.2 ps
hold, func, FF              -29.9 ps, TNS -3.40 ns,      +5.0 ps
                            597 endpoints
hold, shift values, FF      -8.3 ps, 12 endpoints        +5.0 ps
==========================  ===========================  =====================

The database then holds 1,780 cells under names that route-05 does not
have: 1,510 hold buffers (``BUFx2`` RVT), 261 long-wire buffers, 7 clones
and 2 buffers that split loads. The hold buffers are far more than the 307
that the resizer reports. We think the rest are buffers that setup repair
took out and put back under new names, but did not trace it. The stage
treats every new name as a new cell, so they were legalised and rerouted
too. Legalisation moved 1,890 cells by at most 18.2 um.

The router then ran its first pass over the whole die as before, but the
count stayed at the level of the violations that route-05 had left::

    [INFO DRT-0195] Start 0th optimization iteration.
        Completing 10% with 0 violations.
        elapsed time = 00:02:26, memory = 28089.63 (MB).
        Completing 20% with 0 violations.
        elapsed time = 00:08:51, memory = 30154.63 (MB).
        Completing 30% with 4447 violations.
        elapsed time = 00:19:37, memory = 32764.73 (MB).
        Completing 50% with 4447 violations.
        elapsed time = 00:29:04, memory = 32008.12 (MB).

===========================  ================  ================  ===============
Router pass 0                eco-03 probe      eco-04            eco-06
===========================  ================  ================  ===============
edits                        3,723 Vt swaps    1,033 buffers     1,780 new,
                                                                 110 resized,
                                                                 142 swapped
extraction in the session    yes               yes               no
violations at 30%            2,062,583         2,185,714         4,447
violations at 50%            --                --                4,447
===========================  ================  ================  ===============

==============================  =================================================
Session                         time and peak memory (``/usr/bin/time``)
==============================  =================================================
``eco_extract.tcl``             84.8 s, 1.34 GB
``eco.tcl``                     3,265 s to the kill at 50% of pass 0, 35.6 GB
                                resident and about 24 GB more in swap; repair and
                                legalisation took about 15 minutes of it
``eco.tcl`` to routing, alone   1,130 s on one core, 5.1 GB
==============================  =================================================

What failed or went unchecked
-----------------------------

The kernel killed the stage for memory at 50% of the router's pass 0,
while other jobs on the machine held about 20 GB and the swap was full. So there
is no ECO database, no extraction after routing and no run of
``eco_check.tcl`` on a real result, and the stage's time to the end is not
known. An earlier probe of one hold buffer with the extraction in the session
was killed the same way at 20% of pass 0, before the first count, so the
explosion was not reproduced with one buffer. The router's checker on one
box stands in for it above.

On a small scratch database the router ran pass 0 alone with
``-droute_end_iter 0`` and passes 0 and 1 with 1, so the stage runs one
pass. Whether one pass leaves fewer than route-05's 5,280 violations was not
seen. If not, ``eco_check.tcl`` fails the stage, and a second pass is needed
(about 45 minutes at this size). The shift figures are read under the functional
clocks, where OpenSTA leaves the registers behind clock gates with their
enable held untimed. Sign-off has not seen an ECO layout from this stage.
``eco_check.tcl`` was seen to fail on its bad inputs (own checks).
