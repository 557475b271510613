signoff-06: sign-off with the ECO's swaps made without the router
==================================================================

Commit 110f78f, in a build folder copied from signoff-05 after its detailed
routing. ``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` found every stage
through detailed routing up to date by the content of its inputs and rebuilt
the ECO (both sessions), fill and GDS, then ran ``signoff run`` in full
(``-j 12``), the hand-off views and the target scripts. The layout is
route-05 with the ECO's Vt swaps.

ECO
---

::

       0* | ... |  -76.374 |   -56434.3 |   -28739.5 |   1640 | u_rob.g_bank\[1\]...macro_wdata...
    final | ... |  -49.292 |   -55838.3 |    -8755.1 |    651 | u_rob.u_drain.g_stream\[13\]...head_entry\[2\]
    eco: 1519 Vt swaps
    eco: 1519 Vt swaps made, 0 nets unrouted before, 0 more after

Sign-off
--------

The verdict was SIGNOFF FAIL: 19 checks pass (size, placement, structure,
design, grid, bench, equiv, crossings, coverage, macros, power, parasitics,
corners, gatesim, ir, mutants, exceptions, constrained, sdc); electrical
fails only because nothing fails under its pending row any more, and the row
is now removed; rtl, routing, drc, lvs, slack, clocks and goals are open
under their rows. The lock check does not apply in the copied build
folder, which has no lock beside it; ``signoff run --only lock`` in the
checkout passed on this commit. The command took 4,241 s at ``-j 12``, the
routing check last, with CI running beside it.

=============  ============================  ============================
Check          signoff-04 (route-04)         signoff-06 (route-05 + ECO)
=============  ============================  ============================
setup SS func  -194.2 ps, 3,806 endpoints,   -49.3 ps, 657 endpoints,
               TNS -309.9 ns                 TNS -8.79 ns
setup TT, FF   met                           met
setup shift    -0.7 ps at SS, 3 endpoints    -35.4 ps at SS, 30 endpoints,
                                             from ``rst_n``
hold SS        -0.7 ps, 1 endpoint           -10.9 ps, 7 endpoints
hold TT        -13.6 ps, 18 endpoints        -21.1 ps, 69 endpoints
hold FF        -26.3 ps, 580 endpoints,      -29.9 ps, 516 endpoints,
               TNS -2.54 ns                  TNS -2.93 ns (both modes)
electrical     17 slew pins, worst 391 ps    passes
clocks         slew at TT 88.9 ps on 115     slew at TT 76.3 ps on 158 of
               of 26,588 pins                26,747 pins
routing        4,060 violations in 30 rules  4,134 violations in 30 rules;
                                             no open net
drc            235 markers in 7 rules        237 markers in 10 rules
lvs            162 shorts                    135 shorts, no open
rtl            5,202 registers, 4 outputs,   1 register differs, 640
               120 macro inputs              unmatched, 4 outputs; macro
                                             inputs pass
ir             VDD 2.66%, VSS 2.01%          VDD 2.67% (18.7 mV), VSS
                                             2.11% (14.7 mV)
power          171.9 mW at TT                172.7 mW at TT
=============  ============================  ============================

The extracted setup at sign-off equals the flow's own figure after the ECO
(-49.3 ps), so the stage's extraction and the command agree. The worst path
now runs from ``u_splitter.u_write_queue.die0_q[1]`` to
``u_rob.u_drain.g_stream[13].u_stream.head_entry[2]`` through 22 stages of
15 to 60 ps with no long wire; the launch leaf clocks at 452.7 ps and the
capture leaf at 364.6 ps, so 88 ps of the miss is clock skew between two
leaves, as in signoff-04.

Hold at FF is a little worse than in signoff-04 (516 endpoints at -29.9 ps,
against 580 at -26.3 ps), on scan inputs of the egress entries' data
registers. The ECO makes no hold buffers (run eco-04). Shift setup lost 35
ps on 30 paths from ``rst_n`` into the drain's slot registers; the ECO
repairs setup with the functional budgets and does not see them.

The rtl check no longer finds merged registers: the macro inputs match, and
the failures come from one register, ``u_rob.entry_slot``, whose next state
differs, 640 registers that the check could not match (the drain's data
and stream registers, the fabric response registers, the register port's
read data) and four bits of ``fab_rsp_hdr``. On the synthesized netlist of the same RTL every item
passed (run rtl-01), so a stage between synthesis and the final netlist
changes how the check matches that register. Which stage was not found in
this session.

Targets
-------

``make targets`` on this layout (the clock report reads the routed wires
through the platform's extraction rules, all 128,418 nets):

===========================  ======================  ======================
Target                       signoff-04              signoff-06
===========================  ======================  ======================
clk insertion, SS / FF       486.5 / 343.2 ps        457.0 / 314.0 ps
clk skew, SS / FF            135.8 / 108.5 ps        135.9 / 101.1 ps
flops around their mean, SS  67.2 ps                 74.7 ps
macro pins against the mean  -71.5 to +10.0 ps       -88.9 to -7.2 ps
csr_clk insertion, skew, SS  87.3 / 3.4 ps           86.7 / 3.7 ps
hold buffers                 2.27%                   1.67% (4,632 cells)
SLVT share                   9.4%                    12.2% of 127,010 cells
utilisation at the end       54.8%                   55.2%
scan shift simulation        26,582 flops, passes    26,741 flops, passes
===========================  ======================  ======================

The clock report fails at SS (insertion and skew) and at FF (skew), as the
pending clock-report row says; every other target script and the hand-off
check pass. ``make signoff`` therefore exited 2 for the clock report.
