cts-02: tree builder settings against the insertion delay
==========================================================

Commit 2c09d37 flow, placed database of run place-07, three threads. Each
variant rebuilt the tree from the placed database, joined the macro clock
pins with ``flow/macro_clock.tcl``, and was measured like the clock report
(late rising arrival with the SDC derates) with placement parasitics and
clock wires on M5 and M6, both corners loaded. The repository's settings
reproduced cts-01 exactly (flop mean 378.8 ps at SS before the macro attach).

No setting of the tree builder brings the latest arrival near 350 ps. It
stayed between 436 and 565 ps at SS in every variant.

============================================================  =================  =================
Variant                                                       SS insertion/skew  FF insertion/skew
============================================================  =================  =================
v0 repository settings                                        441.8 / 114.7      299.4 / 81.9
v1 ``-delay_buffer_derate 0``                                 441.8 / 114.7      299.4 / 81.9
v3 ``-tree_buf BUFx24``                                       435.6 / 111.1      305.6 / 87.2
v4 v3, its 27 delay buffers removed afterwards                436.2 / 109.2      319.1 / 99.5
v5 v3, clock gates clustered two within 30 um                 502.4 / 167.8      338.4 / 115.3
v6 v3, BUFx24 leaf buffers                                    444.9 / 120.9      317.3 / 96.2
v7 v3, buffers every 60 um, branch points 20 um               565.2 / 208.5      393.5 / 156.7
v8 v3, leaves of 20 sinks within 40 um                        461.2 / 135.9      322.9 / 104.1
v9 v3, pin-to-root wire repeated in BUFx24 only               493.7 / 123.7      344.2 / 99.7
v11 v3, ``-no_insertion_delay``                               559.8 / 207.0      384.2 / 148.8
v12 v0, ``-sink_clustering_levels 2``                         453.7 / 126.9      313.5 / 96.3
============================================================  =================  =================

Where the latest flop's 441.8 ps go in v0 at SS:

=====================================================================  ========
Part of the path                                                       Delay
=====================================================================  ========
port (BUFx2 driving cell) and the first repeater                       45 ps
two more BUFx12f over the 250 um from the pin to the sinks' centre     69 ps
three BUFx24 at the centre, one a delay buffer for the gated branch    84 ps
five levels, one with a repeater inside, doubling back in x            176 ps
leaf buffer and wire                                                   68 ps
=====================================================================  ========

The repeaters on the pin wire come from ``-repair_clock_nets``, not from
placement. The delay buffers come from the builder's latency balancing
against the clock gates' branch, and neither the derate option nor removing
them afterwards helps, because the gated flops then set the latest arrival.
The flops alone span 79 ps at SS, and the macro attach lands the macro pins
80 ps before to 20 ps after the flop mean, against the specification's 25 to
5 ps before.

``-balance_levels`` is ignored by this OpenROAD (CTS-0132) and was taken out
of ``flow/cts.tcl``. Every other setting stays.

This is the third well-founded attempt at the insertion delay (SLVT tree in
cts-01, leaf clusters in cts-01, these variants), so the miss stays listed
with its routed figure. What would move it is outside the tree builder: a
smaller die, which needs fewer cells (design review L6), a clock driver at
the pin stronger than the BUFx2 that the constraints assume for every input
(about 10 to 20 ps, not run), and a macro attach that can reach its window.

Not checked: every figure here is a placement estimate (route-01 read 30 ps
more insertion and 54 ps more skew than its placement estimate); hold, slew
and repair after these trees were not run.
