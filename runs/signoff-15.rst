signoff-15: the layout of the mended RTL, rebuilt from an empty folder
======================================================================

Run signoff-14 built the layout of the mended RTL (commits 47b1e5e and
6dc626e) as far as the ECO's routing, on a machine whose build folder was
lost with it. This run builds the same layout again on a new machine with an
empty build folder:

    make signoff THREADS=8 SIGNOFF_FLAGS=--record

started at 21:40 in a fresh clone of main at 5988f95, the inputs of
signoff-14. Before the chain reached the ECO, the clone was brought to
9e6ac2c, which changes only ``flow/eco_route.tcl`` (below). The machine has
15 cores and 48 GB, and a 32 GB swap file was added before the start. A
sampler of ``free`` every 30 s ran beside the chain.

**The run was stopped in the ECO's routing, before the GDS, when the
session ended.**

Stages
------

=====================================  ========  =========  ==========================================
Stage                                  Time (s)  Peak (GB)  Result
=====================================  ========  =========  ==========================================
synthesis                              265       1.9        114,223 cells, 28,709 um2 with the macros
floorplan, grid, scan                  38        0.7
global placement, stitching, place     722       2.0        setup +4.6 ps under ``func.sdc``
clock trunk and tree, tree repair      1,018     3.3
global route with repair               1,972     5.0        no overflow, -46.2 ps and hold -28.9 ps
detailed routing                       8,915     39.4       0 violations after seven passes, 1.236 m
ECO extraction                         115       1.3
ECO repair                             2,093     6.4        -38.2 ps and hold +5.0 ps by its estimate
ECO routing, first session             3,738     40.9       stopped on DRT-1231 in the third pass
=====================================  ========  =========  ==========================================

Through global routing every stage gave signoff-14's figures (the same
cell count, +4.6 ps after placement, and -46.2 ps of setup with
``scan_en`` held, TNS -31.7 ns, -28.9 ps of hold and 1,470,336 um of wire
after global routing). Detailed routing did not repeat exactly. It went
through seven passes as before, but with 47,652 violations after the first
against 47,564, then 5,101, 3,012, 49, 17, 17 and 0, and it took 2 h 29 min
against 1 h 44 min. The ECO's extraction of the routed database reads::

    routed
      func  max   slow slack    -81.6 ps  tns    -88.91 ns  endpoints 3094
      func  min   fast slack    -26.9 ps  tns     -0.86 ns  endpoints 211
      shift max   slow slack    -81.6 ps  tns    -79.65 ns  endpoints 2375
      shift min   fast slack    -26.9 ps  tns     -0.10 ns  endpoints 28

against -77.9 ps over 2,963 endpoints and -27.4 ps of hold over 269 in
signoff-14.

The ECO's repair swapped 1,214 cells in place (same width, Vt swaps among
them), added or resized 1,109 more (hold buffers and upsized cells), changed
2,297 nets, and estimates::

    repaired, routed nets extracted, new nets estimated
      func  max   slow slack    -38.2 ps  tns     -7.03 ns  endpoints 594
      func  min   fast slack      5.0 ps  tns      0.00 ns  endpoints 0

against -34.7 ps over 541 endpoints in signoff-14. Its worst endpoint is
``u_rob.u_drain.g_stream[12].u_stream.entry_q[39]/D``.

Changes to the ECO's routing
----------------------------

Every ECO routing since signoff-10 has lost its first router session to a
pin without access (DRT-1231), after 29 to 40 minutes, and the stage's next
session then starts from the placed database without the wires near that
pin. In signoff-14 the pin was ``u_egress.g_entry[15].data_q[72]/D``.
Since this run was to repeat signoff-14's stages, ``flow/eco_route.tcl``
now starts every session with that pin on its list (commit 21d7850), which
is what the second session of signoff-14 did. The routing turned out
slightly different from signoff-14's (above), but its router session met no
pin without access. The session removed the wires of the pin's net and of
the nets that cross the pin, and of the nets with a non-default rule as
before::

    eco route: u_egress.g_entry\[15\].data_q\[72\]$_DFF_P_/D had no access before, wires removed from 9 nets
    eco route: wires removed from 41 nets with a non-default rule

Its first pass left 8,752 violations and its second 655 (8,533 after the
first in signoff-14's second session). In the third pass, after 3,738 s and
at 40.9 GB, it stopped on another pin::

    [ERROR DRT-1231] Pin u_egress.g_entry\[8\].hdr_q\[47\]$_DFF_P_/SE does not have access point
    eco route: no access to u_egress.g_entry\[8\].hdr_q\[47\]$_DFF_P_/SE, the next attempt starts without the wires near it

so the listed pin spared this session nothing: the layout was not
signoff-14's, and its own pin stopped the router, later than before. The
stage's second attempt started at 03:08 without the wires near both pins.
It was stopped with the session, so the ECO stage will run again whole,
and the Vt stage, fill, the GDS, the sign-off, the hand-off views and the
target scripts have not run on this layout.

A probe (not committed) read the ECO's placed database, ran the router's
pin access alone (``pin_access``, 772 s at six threads) and counted the
preferred access points of every signal pin. Both pins that stopped a
session, ``data_q[72]/D`` and ``hdr_q[47]/SE``, have one, so a check of pin
access ahead of the router would not have found them. Most likely the
router meets them when it routes their nets again and finds the wires of
other nets over that one access point, as signoff-10's record found for its
pin, but this was not traced.
The probe found 2,532 signal pins without a preferred access point and
printed only the first 39, all pins of an order-queue macro; the rest were
not listed. Commit 4a89471 adds the second pin to the stage's list.

The ECO's router now runs at eight threads rather than six (9e6ac2c). Its
session holds no timing while it routes, and run route-06 found that the
router's memory follows the area routed much more than its thread count
(eight threads held 10% more than six at 30% of pass 0). signoff-13's ECO
router peaked at 40.9 GB at six threads, and this run's first session at
40.9 GB at eight. The machine had at most 40.8 GB in use at any sample, and
no swap was used.
