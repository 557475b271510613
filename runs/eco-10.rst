eco-10: the ECO's estimate of the nets that it changes
=======================================================

The ECO of signoff-09 met both modes on its own estimate (setup +0.1 ps)
and read -70.1 ps once its change was routed and extracted. This run finds
where the 70 ps go, changes the ECO's estimate and its slew repair, and
judges the change by running the ECO's repair again on signoff-09's routed
database. The change was not routed in this run.

Estimate against extraction on one netlist
------------------------------------------

We read signoff-09's final routed database (after its ECO) in OpenSTA,
once with its extracted parasitics and then with every net estimated from
placement, at SS with ``scan_en`` and ``scan_mode`` held low. The netlist
is the same in each row, so the rows differ only in their wires:

===========================================  ==========  =========  =========
Parasitics                                   WNS (ps)    TNS (ns)   endpoints
===========================================  ==========  =========  =========
extracted (the ECO check's SPEF)             -70.1       -29.30     1,425
placement, platform signal values            -5.9        -0.01      3
placement, wire resistance x 1.5             -88.3       -56.51     1,734
placement, resistance x 1.5, capacitance x 1.1  -118.7   -119.34    2,750
placement, signal wires as M2 to M4          -17.1       -0.68      110
placement, signal wires as M2 and M3         -74.1       -38.49     1,412
===========================================  ==========  =========  =========

The platform's signal values read the whole design 64 ps better than its
extraction. On the worst path (``u_splitter.beat_count_q[1]`` to
``u_rob.u_drain.g_stream[5].u_stream.ready_q``) the data part takes 888.5
ps extracted and 800.9 ps estimated. The net loads agree (21.2 against
17.7 fF on the longest net, and over 247 sampled nets the extracted wire
capacitance is 1.06 times the estimate, median 1.015), so the difference
is in the wires' delay, which is what run grt-05 found for the global
route's estimate (1.37 times its wire delay at the same capacitance). With
signal wires estimated as M2 and M3 the placement estimate lands within
4 ps of the extraction at the worst endpoint and within 13 endpoints of its
count.

An ECO that moves a path's nets from their extraction to this estimate
therefore reads them faster than they will route. On signoff-09's worst
path the ECO had resized ten cells, and every net of a resized cell is
estimated again.

The ECO's long-wire buffers
---------------------------

The ECO's slew repair used the flow's 60 um wire length limit, which stands
in for slew before routing. On the extracted wires it buffered 254 routed
nets. With the M2 and M3 estimate those buffers took the ECO's own figure
from -89.0 ps (routed) to -119.6 ps over 2,235 endpoints before any setup
repair::

    [INFO RSZ-0037] Found 253 long wires.
    [INFO RSZ-0038] Inserted 255 buffers in 254 nets.
       0* | ... |  -119.598 |   -59823.5 |   -82469.4 |   2235 | u_egress.g_entry\[2\].u_data_gate.u_icg/ENA

Without the limit, the resizer keeps its own length at which a buffer
lowers the delay, and the slew repair inserts 2 buffers on one net.

The change and its repair
-------------------------

``flow/eco.tcl`` now estimates signal wires as M2 and M3 and runs
``repair_design`` without the flow's length limit. Its repair ran on
signoff-09's routed database (the same input as signoff-09's ECO), at four
threads beside another run's detailed routing:

===============================  ================  ================
Figure, ECO's own estimate       signoff-09's ECO  this run
===============================  ================  ================
routed, before repair, setup     -89.0 ps          -89.0 ps
long-wire buffers                255               2
setup, SS, after repair          +0.1 ps           **-28.5 ps**
endpoints over                   0                 336 (TNS -2.59 ns)
hold, FF, after repair           +5.0 ps           +5.0 ps
hold buffers                     54                867
new or resized cells             1,336             1,474
changed nets                     2,827             3,080
stage time                       978 s             5,397 s
===============================  ================  ================

Each of the two setup calls (``func``, then ``shift``) ends with
RSZ-0062, unable to repair every endpoint: the first from -89.0 to -38.6
ps, the second to -28.5 ps. That estimate is honest by the table above,
where signoff-09's +0.1 ps was not. The stage takes 90 minutes instead of
16, since the repair now works on paths that are really slow.

Not done here: the change was not routed or extracted, so how close its
routed figure comes to -28.5 ps is not measured. The placement stages
still estimate signal wires with the platform's values; only the global
route stage and now the ECO carry a calibrated wire delay.

V1 corners at cell cuts
-----------------------

The sign-off's drc marker (V1.S.2 at 277.23, 116.27 um in signoff-08 and
signoff-09) is a router V1 18.4 nm corner to corner from a V1 cut inside a
clock gate cell, against the deck's 23 nm. The technology LEF gives the
router only the 18 nm edge spacing of V1, so it cannot see the rule. The
ECO now lists every VIA12 of a signal or clock net whose cut lies under
23 nm corner to corner from a V1 cut of a cell (pin or obstruction), puts a
V1 obstruction 5 nm wider than the cell cut on every side, adds the net to
those that are routed again, and removes the obstructions after routing.
Run on the final database of signoff-09, the search finds three such cuts,
the marker among them; the deck had read 131 of its 651 windows::

    eco: 3 cell V1 cuts with a router V1 under 23 nm corner to corner
    changed nets: clknet_leaf_21_clknet_trunk_trunk_tap3 clknet_leaf_11_clknet_trunk_trunk_tap7 clknet_leaf_23_clknet_trunk_trunk_tap7
    obs 277209 116239 277237 116267

On signoff-10's detailed routing it finds four, each at the clock pin of a
clock gate copy (20.6 nm). Whether the router keeps clear of the
obstructions was not yet seen in a routed ECO.

The repair on signoff-10's routed database
------------------------------------------

The same repair was then run on signoff-10's routed database (commit
6051c5a and later, six threads). It stopped at its first move in the
resizer, in the global router's callbacks, each time the slew repair had
changed nothing before the setup repair::

    0* | ... |  -63.291 |   -56091.5 |   -17296.6 |   1107 | u_rob.u_drain.g_stream\[6\]...
    Signal 11 received
     2# grt::GlobalRouter::getPinGridPositions(odb::dbNet*)
     3# rsz::Resizer::makeBufferedNetGroute(sta::Pin const*, sta::Scene const*)

==========================================  =================================
Variant                                     Result
==========================================  =================================
as committed in 6051c5a                     signal 11 in a pin swap (addDirtyNet)
without pin swaps, six threads              signal 11 in a buffer move
the same, four threads                      signal 11 in a buffer move
routing capacity set after the repair       signal 11 in a buffer move
without buffer moves                        signal 11 in a resize (swapMaster, addDirtyNet)
parasitics source set back to placement     signal 11 in a buffer move
with the flow's 60 um wire length limit     the slew repair buffers 299 nets, and
                                            the setup repair runs on from -107.6 ps
==========================================  =================================

With the limit, the first setup call (``func``) took about an hour and ended
at -40.7 ps over 699 endpoints, with no crash (65 buffers removed, 1,114
cells resized, of which 765 Vt swaps, 144 buffers inserted, 22 clones)::

    final |      65 |    1114 |      144 |     22 |     0 |    +0.1% |  -40.742 | ... |    699 | u_rob.u_drain.g_stream\[8\]...
    [WARNING RSZ-0062] Unable to repair all setup violations.

The repair session (``flow/eco.tcl``, run eco-12 in the runs table) ran
to its end in 82 minutes at six threads, as committed (the script of this
run and main's differ only in comments)::

    repaired, routed nets extracted, new nets estimated
      func  max   slow slack    -22.7 ps  tns     -1.56 ns  endpoints 248
      func  min   fast slack      5.0 ps  tns      0.00 ns  endpoints 0
      shift max   slow slack    -22.7 ps  tns     -1.54 ns  endpoints 241
      shift min   fast slack      5.1 ps  tns      0.00 ns  endpoints 0
    eco: 4 cell V1 cuts with a router V1 under 23 nm corner to corner
    eco: 1485 new or resized cells, 962 swapped in place, 2978 changed nets (1681 with wires removed), 2887 nets without wires

The second setup call (``shift``) took the figure from -40.7 to -22.7 ps,
and hold repair inserted 163 buffers for the 681 hold misses (-15.4 ps at
the macros' write-data inputs). This placed database was not routed in
this session, so its routed figure, the router's restart on DRT-1231 and
the V1 obstructions remain untried.

On signoff-09's database the slew repair without the limit had buffered
one net, and the repair ran to its end. The ECO therefore keeps the length
limit and leaves pin swaps out. The cause inside the resizer is not traced.

Why M2 and M3
-------------

The routing check of signoff-10 counts the routed length per layer: M2
125 mm, M3 204 mm, M4 284 mm, M5 108 mm, M6 349 mm and M7 205 mm, with
1.85 million vias. Most signal length is on M4 to M7, whose resistance is
below the platform's average, so M2 and M3 are not where the wires run.
They stand in for the via stacks that every upper-layer route climbs at
each pin, which a per-micron estimate leaves out. The choice is a
calibration against this design's extraction, checked on one netlist, and
not a model of the routes.
