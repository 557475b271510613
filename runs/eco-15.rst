eco-15: old guides for the nets that the ECO only unwires
=========================================================

In signoff-12 the router routed again 1,698 nets whose pins had not
changed, and 44 long ones came back on M2 and M3 with up to 2.8 times their
resistance (design review L22). Commit 02a965b saved every routed net's
guides before the repair and gave them back, after the incremental global
router closed, to each net that had lost its wires while its pins and
cells stayed the same. ``make eco THREADS=8`` ran it on signoff-10's routed
database in signoff-12's folder, with the pin without access already
listed::

    eco: 456 nets with unchanged pins and cells routed again on their old guides
    eco_route 1 4316.74 s, 40988096 kB
    after the ECO, extracted
      func  max   slow slack    -40.3 ps  tns     -6.76 ns  endpoints 714
      func  min   fast slack     -9.7 ps  tns     -0.01 ns  endpoints 6

The router's counts per pass were those of signoff-12 (5,680, 260, 137, 1,
0), and the extraction equals signoff-12's net for net: the same
capacitance and resistance on all 129,801 nets, the three nets of the worst
path among them (net22386 at 4,527 ohm). So the incremental router had
given those nets their guides unchanged, and the detailed router, not the
guides, put the long nets on M2 and M3: with the rest of the die routed,
the upper tracks inside their guides are taken.

The change is taken out again, since it changes nothing. The fix left open
is to keep the routed wires of those nets through the repair. The routing
took one session (the pin list kept by the Makefile worked) and 72 minutes,
peaking at 41.0 GB at six threads; this run was not taken to sign-off.
