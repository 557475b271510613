grt-01: global routing of the clock-tree database
=================================================

Commit b6d1d04 and successors, database of run cts-01, eight threads. Signals
on M2 to M7 with the platform's 0.25 capacity adjustment, clock nets on M5 and
M6.

The router converged after 15 extra iterations with no overflow::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2             1199934        614855           51.24%             0 /  0 /  0
    M3             1693331        677952           40.04%             0 /  0 /  0
    M4             1300156        502100           38.62%             0 /  0 /  0
    M5             1375502        164829           11.98%             0 /  0 /  0
    M6             1006444        196478           19.52%             0 /  0 /  0
    M7             1017761          4634            0.46%             0 /  0 /  0
    Total          7593128       2160848           28.46%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 1520256 um

The congestion picture (``runs/congestion.png``, the mean of the router's
per-cell usage in 2 um bins, blue below 50%, red at 100%) shows the macro
rows as full, since their obstructions take every track, and the logic band
between them at 60 to 80%, highest over the reorder buffer's bank logic in
the middle. M7 is almost unused and M5 and M6 carry little, so there is room
to pull long nets up in a later run.

Repair with global-route parasitics inserted 258 buffers on 158 nets with
slew or capacitance misses and worked on setup with ``scan_en`` held at 0::

    final | 3 | 353 | 15 | 0 | 14 | +0.0% | -131.260 | ... | 2069 | u_egress.g_entry\[8\].u_data_gate.u_icg/ENA

The worst setup paths all end at clock gate enables: after the tree a gate's
clock arrives 90 to 130 ps ahead of its registers', and the ICG's setup time
is about 180 ps at the slow corner. The egress entry data gates' enables
come from the splitter's walker queues, which leaves about 600 ps for
the enable logic against about 880 ps that it takes. This needs an RTL
change (an enable registered one cycle ahead, or gating only where the
enable comes from a register), listed in signoff/pending.

Hold repair at this stage made no progress in 12 minutes on 1,764 endpoints
(worst -53 ps) and was taken out: every inserted buffer waited for the
router's incremental update. Hold is repaired after the tree with placement
parasitics and left for the ECO stage on the routed database.

Scan and reset nets held by case analysis were not repaired here, so some
``scan_mode`` and ``scan_en`` buffers kept slews up to 1.15 ns; the ECO
script releases them for its repair_design.

=====================  ==========
Figure                 grt-01
=====================  ==========
overflow               0
wire length            1.520 m
setup, scan_en held    -131.3 ps
hold, flow SDC         -53.1 ps (not repaired here)
stage time             1,238 s
=====================  ==========
