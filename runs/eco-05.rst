eco-05: Vt swaps on the routed wires, no router pass
====================================================

``flow/eco.tcl`` of commit bfe52e0 at four threads on a copy of route-04's
routed database (commit ec48f52). The stage extracts the routed wires with
the platform's rules, reads them at both corners, starts and ends the global
router once so that it holds routes, repairs setup by Vt swaps with
``scan_en`` held, reads the same extraction back and writes ``5_eco.odb``.
Every Vt of a cell has the same pin shapes, so the wires stay connected and
no router pass follows. The stage stops with an error if a new cell
appears::

       0* | ... | -194.153 |   -62595.5 |  -309917.8 |   3806 | u_rob.u_drain.g_stream\[7\].u_stream.entry_q\[43\]$_DFF_P_/D
    final | ... | -161.549 |   -60398.9 |  -213771.0 |   3759 | u_rob.u_drain.g_stream\[7\].u_stream.entry_q\[43\]$_DFF_P_/D
    [INFO RSZ-0051] Resized 3723 instances: 0 up, 0 up match, 0 down, 3723 VT
    eco: 3723 Vt swaps
    eco 519.22 s, 6645504 kB

==================================  ================  ================
Figure (flow SDC, extracted)        route-04          eco-05
==================================  ================  ================
setup WNS, ``scan_en`` held         -194.2 ps         -161.5 ps
setup endpoint TNS                  -309.9 ns         -213.8 ns
failing setup endpoints             3,806             3,759
hold WNS, ``scan_en`` free          -26.3 ps          -26.3 ps
hold TNS                            -2.54 ns          -2.61 ns
slew violations at SS               17 pins           17 pins, worst 391 ps
Vt swaps                            --                3,723
stage time, memory                  --                519 s, 6.6 GB
==================================  ================  ================

The worst path gains little, because its loss is in two long wires and the
clock skew between two leaves, not in cells that a faster Vt speeds up. The
many paths behind it gain more (TNS down by a third). The fill stage read
the result and placed its fillers without error.

The stage now sits between detailed routing and the fill stage in ``make
signoff``. Hold and slew are not repaired on the routed database. Not
checked on this run: sign-off of the swapped layout; signoff-05 runs it.

Found later (run signoff-05): the database that this stage wrote had lost
the wires of every net on a swapped cell, removed by the global router's
callback during the swaps. The figures above rest on the extraction from
before the swaps, which is what the same swaps give when the wires stay; the
stage now makes its swaps in a second session without the router (commit
110f78f, run signoff-06).
