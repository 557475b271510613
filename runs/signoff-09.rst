signoff-09: the ECO on honest estimates
=======================================

A fresh clone took the build folder of signoff-07 through detailed routing
(every stage before the ECO, unchanged inputs), and ``make signoff THREADS=8
SIGNOFF_FLAGS=--record`` was called in it with the ECO of commit 4205fc1
and later 4f5f91f, so the chain went on from the ECO. The ECO there
estimates every net from placement before the routed nets' extraction is
read, repairs with the incremental global router closed, and gives new
guides only to the nets whose pins changed (signoff-08 found why its
predecessor lost 110 ps once routed). Between the calls only the ECO's own
script and the records changed.

First call: unrouted new nets
-----------------------------

Commit 4205fc1, 03:17 to 04:34. The repair started from the routed figure
and met both modes on its estimate::

    routed
      func  max   slow slack    -89.0 ps  tns    -38.37 ns  endpoints 1709
    ...
      0* | ... |  -110.544 | ... | 2081 | u_egress.g_entry\[2\].u_data_gate.u_icg/ENA
    repaired, routed nets extracted, new nets estimated
      func  max   slow slack      0.1 ps  tns      0.00 ns  endpoints 0
      func  min   fast slack      5.0 ps  tns      0.00 ns  endpoints 0
    eco: 1336 new or resized cells, 110 swapped in place, 2827 changed nets (1459 with wires removed), 2733 nets without wires

After the long-wire repair the estimate read -110.5 ps, the figure that
signoff-08 measured after routing, so the estimate now sees the new wires.
The repair needed fewer changes than signoff-08's (193 cells resized, 35
buffers and 29 removed, against 418 resized). The router took 3,584 s to
zero violations (3,493, 133, 97, 6, 6, 0). The ECO check then failed::

    eco check: 1274 nets without wires, 0 open before
    FAIL eco nets without wires: 1274, first net42875 net42856 net42863 net42876 net42868

The 1,274 nets are exactly those that the repair created: of the 2,704
nets without wires in the ECO's placed database, 1,430 had guides (the
nets whose wires the ECO removed) and none of the new ones had. The
incremental global router gives guides to nets created or changed while it
is open, and it is now opened after the repair, so it never saw them. The
detailed router routes no net without guides and counts no violation for
it. The extracted figures of this call (setup -16.3 ps over 70 endpoints,
hold -19.6 ps over 24) are therefore not valid, since those nets had no
wire.

Commit 4f5f91f makes every changed net again inside the window, under its
own name, with its pins moved over. We tried this on the ECO's placed
database before the second call: 20 nets that had no guides each got 6 to
10 guides, and 20 old nets got new ones.

The router peaked at 42.0 GB. A global-routing experiment of 5 GB ran
beside it, the machine reached 44.8 GB in use, and up to 430 MB of swap
was in use.

Second call: routed and checked
-------------------------------

Commit 4f5f91f, from 04:35. The repair was the same as in the first call
(setup 0.1 ps and hold 5.0 ps on its estimate, 1,336 new or resized cells,
2,827 changed nets). The router reached zero violations in five passes
(6,138, 284, 166, 2, 0) in 51.6 minutes, the stage in 3,890 s at 40.1 GB,
and the ECO check passed: every net has wires and the router counts no
violation. The machine peaked at 45.3 GB in use with 1 MB of swap.

===============================  ==========  ==========  ==========  ==========
Figure, extracted after routing  before ECO  signoff-08  ECO est.    signoff-09
===============================  ==========  ==========  ==========  ==========
setup, SS, ``func`` (ps)         -89.0       -110.8      +0.1        **-70.1**
endpoints over                   1,709       1,806       0           1,425
TNS (ns)                         -38.4       -65.6       0           -29.3
hold, FF (ps)                    -24.7       -1.3        +5.0        **-12.3**
endpoints over                   495         4           0           3
===============================  ==========  ==========  ==========  ==========

The ECO now gains 19 ps of setup and 12 ps of hold over the routed database
instead of losing 22 ps of setup, but the routed figure is still 70 ps
below its estimate. Its first router pass covers the whole die again (6,138
violations on a database that had none), so nets that the ECO did not
change are routed again too. The worst path after routing (-70.1 ps, from
``u_splitter.beat_count_q[1]`` to ``u_rob.u_drain.g_stream[5].u_stream.ready_q``)
has no new cell but ten cells that the repair resized, whose nets were
estimated and then routed again, and 195 of the 300 worst endpoints pass
through a new cell. Whether the remaining 70 ps come from the estimate of
the changed nets or from new routes of unchanged ones is not yet traced.

The second call went on to fill, GDS and the sign-off command, started at
06:02. These checks had ended by 06:38: size, structure, placement, grid,
design, bench, equiv, crossings, coverage, mutants, macros, lvs,
electrical, parasitics, corners, power, gatesim and rtl pass; slack is open
(setup -70.1 ps at SS over 1,424 endpoints, hold -12.3 ps at FF over 4, the
worst from ``u_rob.g_bank[1].g_part[1].u_sram.u_port.macro_addr[5]`` into
its macro's address pin), drc is open on the same V1.S.2 marker as
signoff-08, and ir on the same VDD figure (3.88%), since grid and placement
are signoff-08's. The last checks ended at 06:51::

    SIGNOFF FAIL zander_ha (not signed off): 21 passed; failed: routing; open: ir, drc,
    slack, clocks, goals; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The routing check finds no violation on this layout: it fails only because
the pending row for signoff-08's 17 spacing violations beside the clock
trunk has nothing left under it, and the row is removed. The ECO that
renews its changed nets did not put signal wires next to the trunk. The
clocks check fails on slew at TT (111.9 ps on 373 pins), with the tree of
signoff-08. The figures are recorded in ``runs/signoff.csv``. The hand-off
views and target scripts of this call did not run.
