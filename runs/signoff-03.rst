signoff-03: sign-off of route-03, cut off
==========================================

Commit 392d576 (RTL of a228b0d, the database of runs grt-03 and route-03),
``make signoff THREADS=8 SIGNOFF_FLAGS=--record``, which went on from the
routed database of route-03 through fill and GDS into ``signoff run`` in
full with ``-j 12``. The machine stopped during the sign-off run, before
routing, clocks, sdc, exceptions and constrained had reported, and before
the hand-off views and the target scripts. Nothing was recorded in
``runs/signoff.csv`` (the command writes it at the end), and the reports
were lost with the build folder. The figures below are the check lines that
had been printed and read before the stop; this record has no verdict.

Passed: lock, size, placement, structure, design, grid, equiv, bench,
coverage, crossings, macros, parasitics, corners, mutants, power, gatesim
and ir.

=============  ==================================  ==================================
Check          signoff-02 (route-02)               signoff-03 (route-03)
=============  ==================================  ==================================
setup SS func  -178.5 ps, 3,690 endpoints,         -117.8 ps, 3,583 endpoints,
               TNS -309.7 ns                       TNS -171.7 ns
setup TT, FF   met                                 met
setup shift    -1.3 ps, 18 endpoints               -8.1 ps at SS, 29 endpoints,
                                                   all from ``rst_n``
hold SS        -21.9 ps                            -19.5 ps, 24 endpoints
hold TT        not read                            -26.4 ps, 217 endpoints
hold FF        -41.2 ps, 919 endpoints             -33.1 ps, 855 endpoints,
                                                   TNS -5.04 ns
electrical     16 slew pins, worst 533 ps          17 slew pins, worst 363 ps
drc            260 markers in 12 rules             229 markers in 8 rules
lvs            127 shorts                          122 shorts
rtl            1,010 differ, 3,913 not proved      2 differ, 5,202 unmatched,
                                                   9 undecided
routing        4,926 router violations             not reached
=============  ==================================  ==================================

The worst setup path ran from the read walker's queue head in the splitter to
the posted-write order unit: ``u_splitter.u_read_queue.upper_q[0]`` to
``u_pw_order.hold_entry_q[27]``. The worst SS hold path was an adapter input,
``adp_rsp_data[38]`` to ``u_adp_link.rsp_data[38]``; the FF hold misses were
scan inputs and the drain's stream registers, as in signoff-02.

The drc markers were M4.AUX.3 (26), M4.S.1 (32), M4.S.2 (110), M5.S.2 (10),
M6.S.2 (2), V4 (18), V5 (14) and V6 (17), all at the router's unfinished
violations.

In the rtl check, the number of registers that differ fell from 1,010 to 2
with the Icarus-readable RTL of a228b0d, but the check reported 5,204 of
26,864 registers unmatched or undecided, against 3,913 not proved in
signoff-02, and four outputs (``fab_rsp_hdr[27..29,31]``) and 120 macro
inputs that it could not prove equal.

Not done: the five checks named above, the hand-off views, the target
scripts and the time of ``make signoff``; run signoff-04 repeats them from an
empty build folder.
