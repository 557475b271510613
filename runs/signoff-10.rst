signoff-10: the new grid and tree, routed
=========================================

``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` ran in the folder that
grt-09 had built through global routing (commit f9e4db1: the power grid of
pdn-01 and the tree of cts-06), pulled to ed6e962, so the chain went on
from detailed routing. Only the ECO's script differs between those commits,
and no stage before the ECO reads it.

Detailed routing
----------------

The router reached zero violations in seven passes (49,160, 5,452, 3,051,
46, 2, 2, 0) in 6,885 s, peaking at 38.9 GB at six threads (the stage caps it) with no swap.
Pin access took 8 minutes, the first pass 36 and the second 41. The routed
database, extracted by the ECO's first session, reads::

    routed
      func  max   slow slack    -63.3 ps  tns    -17.30 ns  endpoints 1107
      func  min   fast slack    -15.4 ps  tns     -0.28 ns  endpoints 125
      shift max   slow slack    -63.3 ps  tns    -17.25 ns  endpoints 1101
      shift min   fast slack     -7.3 ps  tns     -0.05 ns  endpoints 18

against -89.0 ps and -24.7 ps on signoff-07's routing with the old grid and
tree.

The ECO stopped
---------------

The ECO of ed6e962 repaired to -1.4 ps of setup and +5.0 ps of hold on its
estimate (1,077 new or resized cells, 2,337 changed nets, 1,046 s). Its
router stopped 24 minutes in, at 90% of its first pass::

    [ERROR DRT-1231] Pin u_egress.g_entry\[12\].data_q\[42\]$_DFF_P_/D does not have access point
    make: *** [Makefile:169: build/flow/5_eco.odb] Error 1

The flop and its D net are untouched by the ECO. Three other nets' M3
wires (``_017766_``, ``net30447``, ``net40578``) cross its M2 pin on the
tracks at x = 191.493, 191.529 and 191.601 um, and the net's own M3 wire
takes the fourth. ``flow/eco_route.tcl`` now starts the router again when
it names such a pin, with the wires of the pin's net and of every net that
crosses the pin removed (their guides stay). That was tried with a stand-in
for the router's call on this ECO's database, where it cleared 10 nets;
it has not yet met the real router.

Sign-off of the routed database
-------------------------------

So that the grid and tree are judged on a routed layout, the routed
database (before any ECO) was taken through fill, the final database and
GDS by the flow's own scripts in a clone at commit 6051c5a, whose stages
through detailed routing have the same content as ed6e962's (``make -o
build/flow/5_eco.odb build/flow/6_final.gds``, with ``5_eco.odb`` a copy of
``5_route.odb``). ``signoff run signoff/zander_ha.toml --record`` and ``make
targets`` then ran on it, from 10:11 to 11:05::

    SIGNOFF FAIL zander_ha (not signed off): 21 passed; failed: rtl, ir, clocks;
    open: drc, slack, goals; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

=================================  ===================  ===================
Check                              signoff-08           this run
=================================  ===================  ===================
IR drop, VDD                       3.88% (27.2 mV)      **2.19%** (15.3 mV)
IR drop, VSS                       2.88%                2.02% (14.1 mV)
clock slew at TT                   111.6 ps, 379 pins   **41.5 ps, none over**
clock skew (sign-off's figure)     --                   78.7 ps
routing                            17 violations        0 violations, 0 open
setup, SS, ``func``                -110.8 ps (ECO'd)    -63.3 ps, 1,108 ep
hold, FF                           -1.3 ps (ECO'd)      -15.4 ps, 123 ep
DRC (V1.S.2)                       1 marker             2 markers
=================================  ===================  ===================

ir and clocks fail only because their pending rows have nothing left under
them, and the rows are removed. The power grid of pdn-01 and the tree of
cts-06 therefore meet their targets on a routed layout. The worst IR point
is now a clock leaf buffer at the south edge (172.96, 5.67 um).

The two DRC markers are at (218.44, 58.49) and (292.42, 139.15) um, in the
131 of 651 windows that the deck read. Both are among the four router V1
cuts that the ECO's new search finds on this routing (run eco-10), each at
the clock pin of a clock gate copy, 20.6 nm corner to corner from a cut
inside the cell.

The worst setup path runs from ``u_adp_link.rsp_hdr[7]`` to
``u_rob.u_drain.g_stream[6].u_stream.head_entry[3]``. The worst hold
misses (123 endpoints, -15.4 ps at FF) are macro write-data inputs fed
from the write staging flops beside them (``u_sram.u_port.macro_wdata``),
the hold risk that the requirements name. No ECO has repaired either on
this database.

The rtl check fails as it did in run rtl-02 on the scan and routed
databases: four outputs (``fab_rsp_hdr[31:27]`` minus bit 30) and 641
registers, with ``u_rob.entry_slot`` the one named as differing and the
merged tracker and drain registers left without partner, while equiv
proves the netlist equal to the synthesized one and the check had passed
on signoff-08's final database. The sign-off lists it under a ``tool:``
row now.

``make targets`` on the same database (the clock report, hold buffers, Vt
shares and chains) follows below.

Recorded figures (runs/signoff.csv): setup -0.0633 ns, hold -0.0154 ns,
power 181.8 mW, wire 1.276 m, cell area 20,834 um2.

Not run
-------

No ECO ran to its end on this routing, so this layout is not signed off
and is not the release. The hand-off views were not built from it.
