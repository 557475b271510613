signoff-04: sign-off from one clean rebuild on a new machine
============================================================

Commit ec48f52 (the RTL of a228b0d, macro clock attach D of run cts-03),
``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` from an empty build folder
on a machine that had none of the earlier runs' files: synthesis to GDS,
``signoff run`` in full with ``-j 12``, the hand-off views and the own target
scripts. The flow's stages are recorded here as grt-04 and route-04.

Flow
----

Synthesis, placement and the tree came out as in grt-03, which started from
the same RTL: 113,255 cells after synthesis, 116,805 standard cells
(18,858 um2) after placement, setup met under the functional constraints
(+18.2 ps). The macro clock attach D put the 20 macro clock pins between
349.3 and 414.9 ps at SS against a flop mean of 383.4 ps (232.5 to 282.9 ps
at FF, mean 272.0 ps), as run cts-03 had estimated on this tree.

Global routing ended with no overflow after 5 extra iterations, and repair
left setup at -27.7 ps with ``scan_en`` held (grt-03: -15.0 ps)::

    [INFO GRT-0018] Total wirelength: 1474505 um
       Iter   | Removed | Resized | Inserted | Cloned |  Pin  |   Area   |    WNS   |   StTNS    |   EnTNS    |  Viol  |  Worst
        final |      15 |     353 |       14 |      0 |    12 |    -0.0% |  -27.678 |   -59562.3 |    -3789.0 |    506 | u_rob.g_bank\[0\].g_part\[3\].u_sram.u_port.u_wdata_gate.u_icg/ENA

Detailed routing ran the router's two passes, as before::

    [INFO DRT-0199]   Number of violations = 4748.
    Viol/Layer          M1     M2     M3     V3     M4     V4     M5     V5     M6     V6     M7
    CutSpcTbl            0      0      0    155      0     85      0     39      0     69      0
    EOL                  0    266     19      0    156      0     16      0      7      0      1
    Metal Spacing       40     52    469      0    107      0     18      0     23      0      1
    Recheck             10    290    273      0     56      0      3      0      0      0      0
    Short                0     90     37      0    100      0      9      0     18      0      0
    eolKeepOut           0   1452    121      0    639      0     93      0     30      0      3

==========================  ==========  ==========  ==========
Figure                      route-02    route-03    route-04
==========================  ==========  ==========  ==========
GRT setup, scan_en held     -63.3 ps    -15.0 ps    -27.7 ps
GRT wire length             1.498 m     1.465 m     1.475 m
violations after pass 0     45,114      45,691      46,462
violations after pass 1     4,926       4,624       4,748
wire length                 1.266 m     1.241 m     1.243 m
vias                        1,883,385   1,844,694   1,864,445
router time                 118 min     109 min     86 min
==========================  ==========  ==========  ==========

The router's peak was 47.8 GB (49.0 GB for the whole stage); nothing else ran
beside it except short probes.

Stage times (``make flow-times``): synthesis 305 s, floorplan, grid, scan
and global placement with stitching 449 s, placement 208 s, tree 49 s, repair after the tree 578 s, global route
2,235 s, detailed route 5,182 s, fill 12 s, GDS 21 s.

Sign-off
--------

The verdict was SIGNOFF OPEN: 20 checks pass (lock, size, placement,
structure, design, grid, equiv, bench, crossings, coverage, mutants,
parasitics, corners, power, macros, gatesim, ir, exceptions, constrained,
sdc), every miss is under a pending row, and frozen, antenna, rebuilt,
levels and faults do not apply. The run took 3,578 s at ``-j 12``, the
routing check last. ``runs/signoff.csv`` holds its figures (``--record``).

=============  ==============================  ==============================
Check          signoff-03 (route-03, cut off)  signoff-04 (route-04)
=============  ==============================  ==============================
setup SS func  -117.8 ps, 3,583 endpoints,     -194.2 ps, 3,806 endpoints,
               TNS -171.7 ns                   TNS -309.9 ns
setup TT, FF   met                             met
setup shift    -8.1 ps, 29 endpoints           -0.7 ps at SS, 3 endpoints,
                                               from ``rst_n``
hold SS        -19.5 ps, 24 endpoints          -0.7 ps, 1 endpoint
hold TT        -26.4 ps, 217 endpoints         -13.6 ps, 18 endpoints
hold FF        -33.1 ps, 855 endpoints,        -26.3 ps, 580 endpoints,
               TNS -5.04 ns                    TNS -2.54 ns (both modes)
electrical     17 slew pins, worst 363 ps      17 slew pins, worst 391 ps
clocks         not reached                     slew at TT 88.9 ps on 115 of
                                               26,588 clock pins; port
                                               register skew passes
routing        not reached                     4,060 violations in 30 rules;
                                               no open net
drc            229 markers in 8 rules          235 markers in 7 rules, on 131
                                               of 651 windows
lvs            122 shorts                      162 shorts
rtl            5,204 of 26,864 registers       5,202 of 26,862 registers,
                                               4 outputs, 120 macro inputs
ir             passes                          passes: VDD 2.66% (18.6 mV),
                                               VSS 2.01% (14.1 mV)
power          passes                          171.9 mW at TT, 120.4 mW of it
                                               in the macros
=============  ==============================  ==============================

The worst setup path runs from the read walker's queue head in the splitter
to a drain stream's entry register::

    fail setup/func/SS: -0.19415 ns (at least 0), u_splitter.u_read_queue.upper_q[0]$_SDFFCE_PP0P_/QN to u_rob.u_drain.g_stream[7].u_stream.entry_q[43]$_DFF_P_/D; 3806 of 54595 endpoints miss, by 309.9 ns in all

Read from the report, the path loses 97 ps to the clock alone: the
splitter's leaf clocks the launch at 443.5 ps and the drain's leaf the
capture at 346.6 ps. Two unbuffered wire stretches cost 145 ps (into
``rebuffer41659``) and 137 ps (into ``_176431_``), and the logic between them
is short cells of 15 to 50 ps. The flow estimated -27.7 ps after global
routing and its own extraction of the routed wires read -162.5 ps (run
eco-03), so setup lost 135 ps between global routing and the extracted
layout; grt-02 to signoff-02 lost 115 ps and grt-03 to signoff-03 103 ps.
The timing that repair works on at global routing therefore reads 100 to
135 ps better than the extracted layout; a next run needs a setup margin of
that size there, or estimates that match the extraction.

Hold at FF improved (580 endpoints, from 855), since hold was repaired after
the tree with the macro pins now near the flop mean. The misses are still
scan inputs in the drain's stream registers, left for the ECO stage.

The rtl check failed as in signoff-03. Run rtl-01 traces the cause to
registers that synthesis merged, with the same result on the synthesized
netlist as on this layout.

Hand-off views and target scripts
---------------------------------

The hand-off views were written, each timing view in a session of its own,
and their check passed: netlists with 1,440 ports, both SDCs without
warnings, the abstract at 304.560 by 203.040 um with the pin order per edge
(west 679, east 641, north 82, south 38), timing models with the same 2,066
arcs at SS, TT and FF, parasitics of 127,714 nets at each corner, and the
GDS.

The target scripts passed the scan shift simulation (17 chains, 26,582
flops, 0 failing bits), hold buffers (6,239 cells, 454.8 um2, 2.27% of the
standard-cell area), the SLVT share (9.4% of 126,309 cells), utilisation
(51.6% before placement, 54.8% at the end), pins per edge and the power
sources, and failed the clock report:

======================  ===============  ===============
clk                     SS               FF
======================  ===============  ===============
insertion, largest      486.5 ps         343.2 ps
skew, flops and macros  135.8 ps         108.5 ps
flops around the mean   67.2 ps          55.2 ps
macro pins vs mean      -71.5..+10.0 ps  -53.3..+11.2 ps
macro pins in window    5 of 20          8 of 20
======================  ===============  ===============

Against route-02 (527.3 and 204.1 ps at SS) the insertion fell by 41 ps and
the skew by 68 ps; the macro pins no longer land after the flops, but the
attach's estimate at the tree stage (all within 39 ps of the mean) did not
hold through repair and routing for the earliest ones. ``csr_clk``: 87.3 ps
insertion and 3.4 ps skew at SS.

``make signoff`` took 14,054 s (3 hours 54 minutes; 16,219 s for signoff-02)
and ended with exit 2, for the clock report; the sign-off verdict itself is
OPEN, which exits 0.
