signoff-08: the ECO routed to zero on the clean rebuild, and its sign-off
=========================================================================

The folder of signoff-07 (every stage through detailed routing, built from
an empty folder) was brought to commit f589cb5 and ``make signoff THREADS=8
SIGNOFF_FLAGS=--record`` was called in it again. Only the ECO's inputs had
changed, so the chain went on from the ECO: extraction, repair, the ECO's
routing in a session of its own, the ECO check, fill, GDS, the sign-off
command, the hand-off views and the target scripts. The ECO routed to zero
violations and the layout reached the sign-off for the first time with the
current flow::

    SIGNOFF FAIL zander_ha (not signed off): 20 passed; failed: routing, electrical;
    open: ir, drc, slack, clocks, goals; not applicable: lock, frozen, antenna,
    rebuilt, levels, faults, record

electrical fails only because its pending row has nothing left under it
(the ECO's repair cleared the nine slew pins of the probe), and the row is
removed.

Stages
------

=====================  ========  ==========  ====================================
Stage                  Time (s)  Peak (GB)   Result
=====================  ========  ==========  ====================================
ECO extraction         86        1.3
ECO repair             1,026     6.0         255 long-wire buffers, 418 resized,
                                             16 clones, 1,085 hold buffers
ECO routing            3,604     40.0        0 violations after five passes
ECO check              8         1.5         passes
fill, GDS              31        1.2
sign-off command       3,150                 SIGNOFF FAIL (above)
=====================  ========  ==========  ====================================

The router's passes left 8,616, 359, 209, 2 and 0 violations, in 48.3
minutes at six threads. Its first pass covers the whole die again and takes
22 minutes, as in signoff-07. A sampler of ``free`` every 30 s saw at most
42.1 GB in use on the machine and 1 MB of swap, with two experiments of up
to 3.5 GB each beside the router.

Timing
------

================================  ===========  ========  ==============
Figure                            before ECO   ECO est.  after, routed
================================  ===========  ========  ==============
setup, SS, ``func`` (ps)          -89.0        0.0       -110.8
endpoints over                    1,709        0         1,806
TNS (ns)                          -38.4        0         -65.6
hold, FF (ps)                     -24.7        5.0       -1.3 (4 ep.)
================================  ===========  ========  ==============

The sign-off agrees with the ECO's own extraction (setup -110.8 ps at SS
over 1,806 endpoints, hold -1.3 ps at FF over 4). Setup at TT and FF and
every figure in ``shift`` pass.

The worst path runs from ``u_splitter.beat_count_q[1]`` to the enable of
egress entry 4's data gate. We timed it on the routed database before and
after the ECO, each with its own extraction. Two buffers that the ECO's
slew and wire-length repair had put on it are small and drive long wires:

=====================================  ===============  ============  ===========
Stage on the path                      before (ps)      after (ps)    cell after
=====================================  ===============  ============  ===========
``wire41526`` output                   34.8             28.9          BUFx12f
``wire42627`` (new), wire to the next  --               45.5 + 23.7   BUFx2, 97 ps slew
``load_slew35494``                     46.6 + 18.9      58.6          BUFx16f
``wire42612`` (new), wire to the gate  --               38.5 + 19.5   BUFx2, 82 ps slew
arrival at the gate                    1,183.3          1,254.4
=====================================  ===============  ============  ===========

The ECO's estimate had seen neither wire. It read the extracted parasitics
of the routed nets and estimated nothing else, and the log says so::

    [WARNING EST-0027] no estimated parasitics. Using wire load models.

The kit's wire-load model adds no wire, so every net that the repair created
or changed was timed with its pin loads alone. The new buffers looked fast
and setup repair had no reason to size them. Each of the 300 worst failing
endpoints (the worst path to each, down to -62.0 ps) passes through two to
six cells that the ECO added. Commit 4205fc1 estimates every net from
placement before the routed parasitics are read, so that the routed nets
keep their extraction and every net that the repair touches is estimated
again. The global router's incremental mode then stopped the resizer at its
first change (GRT-0703, no segment connects to the pin position), because
with estimates on, the resizer took the changed nets' parasitics from the
global routes of this detailed-routed database. The incremental mode now
opens only after the repair and its legalisation: the nets whose pins
changed, the new nets and the nets on legalised cells are found by
comparison with the routed netlist, stripped of their wires and given new
guides. On this run's routed database the repair then starts from -110.5
ps (the routed figure, so the estimate is honest) and meets both modes on
its estimate (setup 0.1 ps, hold 5.0 ps) with 35 buffers, 193 cells resized
and 1,336 new or resized cells in all, and 2,827 nets to route again. It has
not been routed yet on this database (see signoff-09).

Routing
-------

The ECO's router reported zero violations, but the sign-off's routing check
finds 17, all metal spacing between the clock trunk's 0.16 um wires and
signal nets::

    Metal Spacing/M7: clknet_trunk_trunk_h0 and net41488 at 77.424 69.808 um
    Metal Spacing/M6: clknet_trunk_trunk_h1_v1 and net25627 at 213.372 151.344 um
    ... 15 more, on the trunk's horizontal runs at y 101.4 to 101.7 and 151.2 to 151.3 um

The note of the check says that nets with a non-default rule are held to the
technology's spacing, which for a 0.16 um M6 wire is the 0.072 um of the
trunk's own rule. The routing before the ECO passed this check (the probe
of signoff-07), so the ECO's router put these wires there. The cause is not
traced yet. The router's first pass covers the whole die again and routed
signal nets beside the trunk that the detailed routing stage had kept clear.

Layout checks
-------------

=========  ===============================================================
Check      Result
=========  ===============================================================
lvs        passes
drc        1 marker, V1.S.2 at 277.23, 116.27 um (131 of 651 windows read)
ir         VDD 3.88% (27.2 mV) at ``clkbuf_leaf_10_clknet_trunk_trunk_tap6``,
           VSS within the limit
rtl        passes, 7 of 7 items (1,265 s)
=========  ===============================================================

The DRC marker is the one of signoff-07's probe. We read the GDS at that
point: a V1 cut of the router (``VIA12`` at 277.236 to 277.254, 116.280 to
116.298 um) lies 4 nm to the side and 18 nm above a V1 cut inside the clock
gate ``ICGx8DC_ASAP7_75t_SL`` (277.214 to 277.232, 116.244 to 116.262 um),
18.4 nm corner to corner against the deck's 23 nm. The kit's technology LEF
has no corner spacing rule for V1, so the router can't see it. The IR drop
is that of signoff-07's grid, traced in run pdn-01, whose grid change is not
in this layout. The rtl check passes on this final database, as on the
probe's, so its pending row is removed. It still fails on the scan,
stitched and placed databases (runs rtl-02 and rtl-03), which the sign-off
does not judge.

Clocks
------

The clocks check fails only on slew at TT: 111.6 ps against 60 ps on 379 of
26,747 clock pins, worst at ``u_rob.g_bank[2].g_part[3].u_sram.u_port.rd_data[31]``
(112.4 ps on 390 in the probe). Port skew passes for both clocks at every
corner. The clock report of the target scripts is in the README's targets
table.

Hand-off views and target scripts
---------------------------------

``make handoff`` built every view from this final database in 49 minutes
(03:10 to 04:00, one session at a time) and its check passed on every
item: netlists with 1,440 ports and 128,947 cells (337,336 with supplies
and physical cells), the abstract with its pins, supply straps (all 130
feed points on an M8 and an M9 strap) and obstructions, the pin order of
every edge (west 679, east 641, north 82, south 38), the twelve SDC files,
the Liberty models of both modes at SS, TT and FF (worst difference to the
flat timing 0.002 ps against a 5 ps tolerance), the three SPEF files and
the GDS (337,336 instances in 203 masters, no layer outside the map).

The target scripts then ran for 8 minutes. Every scan chain shifts in the
simulation of the final netlist (17 chains, 26,741 flops), hold buffers
take 2.46% of the standard-cell area (6,939 cells), SLVT 10.4% of 128,927
cells, utilisation was 52.0% before placement, the pins per edge and the
feed points pass, and the clock report fails:

======  ==============  ==============  =================================
Corner  insertion (ps)  skew (ps)       flops around their mean
======  ==============  ==============  =================================
SS      464.9           138.3           within 87.2 ps
FF      369.3           115.3
======  ==============  ==============  =================================

At SS the macro pins lie 51.1 ps before to 35.3 ps after the flop mean,
4 of 20 within the window of 25 to 5 ps before it. The latest flops are
gated egress registers (``u_egress.g_entry[5].data_q[511]`` at 464.9 ps),
as in cts-05. ``csr_clk`` passes (87.4 ps and 4.5 ps at SS).

This call of ``make signoff`` took 11,371 s (3 h 10 min) from the ECO to
the end, so the chain from an empty folder took 9,320 s of stage time to
the end of detailed routing (signoff-07) and 11,371 s after it, 5 h 49 min
in all, of which detailed routing (98.6 min), the ECO's routing (60.1 min)
and the sign-off command (52.5 min) are the long stages.

Not done
--------

The fixed ECO was not routed on this database within this run. The routing
check's 17 spacing violations are not traced. The grid of pdn-01 and any
tree change need the chain from the power grid on.
