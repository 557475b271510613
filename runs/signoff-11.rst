signoff-11: the ECO routed on signoff-10's layout
=================================================

``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` ran again in signoff-10's
folder, pulled to 8fcdf20. No stage before the ECO had changed, so the chain
started at the ECO's extraction, on signoff-10's routed database (setup
-63.3 ps over 1,107 endpoints, hold -15.4 ps at FF).

The ECO's repair
----------------

The repair took 4,483 s at eight threads and gave the same change as run
eco-12: 300 long-wire buffers, two setup calls (1,114 and 677 cells resized,
188 buffers inserted, 34 gates cloned), 163 hold buffers, four cell V1 cuts
obstructed, 1,485 new or resized cells and 2,978 changed nets. By its
estimate (routed nets extracted, changed nets as M2 and M3)::

    repaired, routed nets extracted, new nets estimated
      func  max   slow slack    -22.7 ps  tns     -1.56 ns  endpoints 248
      func  min   fast slack      5.0 ps  tns      0.00 ns  endpoints 0

Routing, first in one session
-----------------------------

The router stopped 22 minutes in, at 90% of its first pass, on the same pin
as in signoff-10::

    [ERROR DRT-1231] Pin u_egress.g_entry\[12\].data_q\[42\]$_DFF_P_/D does not have access point
    eco route: no access to u_egress.g_entry\[12\].data_q\[42\]$_DFF_P_/D, wires removed from 9 nets

The restart in the same session (commit ceafcc6) passed that pin, but its
violation count began at the first attempt's 8,116 and stayed there from the
fourth pass to the 64th. Those are the first attempt's markers, which the
second call did not clear. The ECO's check failed on it, as it should::

    eco check: 8116 router violations, 0 before
    FAIL eco router violations: 8116, more than the 0 of the routed database

Its extraction read -102.3 ps over 2,319 endpoints. The routing stage now
stops at such a pin, writes it to ``no_access.txt`` and starts a new
session from the placed database with the wires near that pin removed
before the router runs (commit 1d3e2a1, at most four sessions).

Routing in a new session
------------------------

We ran that new script by hand in the same folder, with the pin from the
first attempt already listed, then the ECO's check, then ``make -o
build/flow/5_eco.odb signoff THREADS=8 SIGNOFF_FLAGS=--record``. The router
went through the pin and reached zero in twelve passes (9,967, 519, 279, 7,
1, ..., 0)::

    eco route: u_egress.g_entry\[12\].data_q\[42\]$_DFF_P_/D had no access before, wires removed from 9 nets
    eco_route 1 4288.46 s, 40754144 kB
    eco check: 0 nets without wires, 0 open before
    eco check: 0 router violations, 0 before

Pin access took 7.5 minutes and routing 58 minutes, peaking at 39.8 GB at
six threads, with no swap. The nine nets were the flop's D net and eight
signal nets whose wires cross the pin, none of them a clock net.

The extraction after routing reads::

    after the ECO, extracted
      func  max   slow slack   -103.2 ps  tns    -44.55 ns  endpoints 2296
      func  min   fast slack     -6.1 ps  tns     -0.22 ns  endpoints 101
      shift max   slow slack   -103.2 ps  tns    -27.73 ns  endpoints 1526
      shift min   fast slack     -1.5 ps  tns     -0.00 ns  endpoints 1

So the routed ECO lost 40 ps of setup against the database that it started
from, and 80 ps against its own estimate. Hold improved from -15.4 to
-6.1 ps.

Sign-off
--------

=================================  ===================  ===================
Check                              signoff-10 (no ECO)  this run
=================================  ===================  ===================
setup, SS, ``func``                -63.3 ps, 1,108 ep   -103.2 ps, 2,298 ep
hold, FF                           -15.4 ps, 123 ep     -6.1 ps, 8 ep
DRC (V1.S.2)                       2 markers            **0 markers**
LVS                                pass                 1 open net
parasitics                         pass                 1 net partial
slew (limit 320 ps)                pass                 8 pins over, 357 ps
IR drop                            pass                 pass
=================================  ===================  ===================

The sign-off's drc check finds no marker, so the V1 obstructions of the
ECO (run eco-10) fix V1.S.2 at its cause, and the drc pending row is
removed.

The router broke a trunk net that the ECO had not touched::

    FAIL  lvs          6 of 7 items passed, 627 s
            fail opens: 1 of 130315 nets open: clknet_trunk_trunk_h1_v0 (trunk_tap2/A on M1 at 190.243 51.975 um does not reach trunk_tap3/A)

``clknet_trunk_trunk_h1_v0`` has the same pins and a wire in the ECO's
placed database, and it is not among the nine nets that lost their wires,
so the router's own passes cut it. The ECO's check counts only nets
without wires and did not see it. The parasitics check fails on the same
net.

Eight pins break the 320 ps slew limit, the ECO's long-wire buffer
``wire40573`` (357 ps) and the enables of egress clock gate copies
(``u_egress.g_entry[8].u_data_gate.u_icg_leaf4/ENA``, 355 ps).

The worst setup path runs from ``u_splitter.u_read_queue.upper_q[0]`` to
``u_splitter.u_write_queue.head_tag[8]``, 973 ps from clock pin to D
with four long-wire buffers in it, two of them the ECO's (``wire40510``,
``wire40544``). Launch and capture sit under taps 6 and 7, and
reconvergence pessimism removal gives back 58 ps of their 79 ps. The cause
of the 80 ps between the estimate and the extraction is not traced.

``make targets`` on the final database: clock report at SS 404.0 ps of
insertion and 86.2 ps of skew (FAIL), at FF 311.8 and 60.7 ps (pass);
hold buffers 1.92% of standard-cell area; SLVT 11.6% of 128,529 cells;
pins per edge, chains and the shift simulation pass.

A probe that tried Vt swaps alone on signoff-10's routed database
(``repair_timing -sequence vt_swap``), which would leave every wire as it
is, crashed at its first swap (signal 11 in
``grt::GlobalRouter::addDirtyNet`` from ``dbInst::swapMaster``), as the
ECO's repair did in run eco-10 without long-wire buffers first.

Not run, and what went wrong in this run
----------------------------------------

``make -o`` keeps the ECO's database only in the top make. The hand-off
views ran in a make of their own, saw the ECO's changed script and started
the ECO again. That was stopped in its repair; the views were then built
with ``make handoff HANDOFF_DB=...`` on copies of this run's final
database and GDS. A clean build has no such gap.

This layout is worse than signoff-10's routed database in setup and has an
open net, so it is not the release, and signoff-10's routed database stays
the best one.
