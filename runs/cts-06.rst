cts-06: clock slew at the gate copies and the tree's overloaded nets
====================================================================

The sign-off's clock check failed on the routed layout of signoff-07
without its ECO (the probe in signoff-07)::

    slew/func/TT: 112.41 ps (at most 60), u_rob.g_bank[2].g_part[3].u_sram.u_port.rd_data[31]$_DFF_P_/CLK; 390 of 26747 pins over

The same line stands in shift. signoff-06 had 76.3 ps on 158 pins. We read
the slew at every pin of the clock network on that layout, found which
drivers cause it, changed the tree stage and judged the change on the
placed database of signoff-07.

Where the slew is
-----------------

The probe's routed database was read with the sign-off's extracted
parasitics (the clock nets of its SPEF) and the TT libraries, then again
with the SS libraries. Every input pin of the clock network counts: register
and macro clock pins, gate inputs and the inputs of tree buffers and trunk
inverters, 28,074 pins in all. At TT 522 of them are over 60 ps:

==========================================  ======  =========  ==========  =========
Driver of the net                           Nets    Pins over  Worst, TT   Pins over
                                                    at TT                  at SS
==========================================  ======  =========  ==========  =========
gate copy (ICGx8DC, 32 registers)           30      379        112.4 ps    5,434
register leaf buffer (BUFx12f, 30 flops)    1       11         62.3 ps     14
upper nets of the registers' trees          9       58         98.0 ps     103
upper nets of the gates' and macros' trees  6       60         261.7 ps    72
leaf buffers of the gates and macros        4       10         118.6 ps    22
trunk and clock port                        3       4          115.4 ps    9
==========================================  ======  =========  ==========  =========

The sign-off's 390 pins are the registers among them: 379 behind 30 gate
copies and 11 on one register leaf. Of the 30 copies, 24 are egress
entries' data gates (274 pins), 3 reorder-bank read-data gates (81 pins), 2
the egress beat gate (18 pins) and 1 a reorder control stage (6 pins). At SS
5,434 of the 14,002 gated registers are over. Six macro clock pins are over
as well (up to 92.2 ps at TT), on four leaf buffers whose loads include
one to three macro clock pins of 25 fF each.

Why the tree stage leaves them
------------------------------

A gate copy drives up to 32 registers, and the grouping only bounds their
number. An egress data group spans about 25 by 25 um (50 um of half
perimeter), is routed over 130 to 150 um (one of them on every layer from
M1 to M7, with its vias) and loads the gate with about 45 fF. The three
read-data groups of the reorder banks spread over 116 to 184 um of half
perimeter, with 42 to 63 fF. The ICGx8DC is the strongest gate in the kit,
and it already gives 60 ps of output slew into 45 fF at SS, so such a group
cannot meet the limit at the slow corner whatever its wire. The routed
wire then adds the rest::

    net                                                      fanout  cap    driver  worst sink
    u_egress.g_entry[0].data_clk_leaf7                       32      44.2   42.0    107.2
    u_rob.g_bank[2].g_part[3].u_sram.u_port.rdata_clk_leaf1  32      62.7   62.5    112.4

(capacitance in fF, output slew of the gate and worst slew at a register in
ps, at TT)

The tree stage judges the tree with the placement estimate, which prices
every clock net at the M6 and M7 values. The leaf nets are routed on the
signal layers, so the extracted gate nets read a median 15% more slew than
the estimate, and single nets up to 2.5 times. The estimate of signoff-07's
repaired tree showed 135 registers over at TT where the routing has 390.

Nothing in the stage holds the builder's nets to 60 ps. Its upper nets drive
9 to 15 leaf buffers over about 100 um and reach 98 ps, and a level-2
BUFx12f of region 6's gate branch drives 23 loads over 199 um of wire (130
fF): 14 leaf buffers and 9 gate copies connected to it directly. The gate
lift (``lift_gate_clocks``) moves a gate's clock input up the tree without
weighing the load it adds. With the smaller groups below, all 22 gates that
it moved ended on one net of 33 loads, at 148 ps at SS.

Fix
---

- Gate groups of at most 16 registers within a box of 30 by 30 um, halved
  across the longer side as before (``clone_gates_to_leaves 16 30``). The
  82 gates become 1,003 copies in place of 506, each loaded with at most
  24 fF.
- After the lift, every builder buffer whose loads read over 50 ps at SS on
  the stage's estimate is swapped for a BUFx24, which has the BUFx12f's
  input capacitance and twice its drive. If that is not enough, the buffer
  is split: a second BUFx24 on the same input net takes half of the loads,
  and each sits at the centre of its half. Neither adds a level. The repair
  runs again after legalisation, since a buffer at the centre of macro
  clock pins can land on a macro and be moved off it. The target is 10 ps
  under the limit for the routing's extra slew.

The stage now reports::

    clock trunk: 9 nets, 8 taps, 1003 gates after cloning
    clock slew: 34 buffers swapped for BUFx24, 25 split
    clock slew: 0 buffers swapped for BUFx24, 6 split
    clock slew: 9 nets over 50 ps at the slow corner

The 9 nets left are the trunk's.

Result
------

Both columns are the tree stage and tree repair (``flow/cts.tcl`` and
``flow/cts_repair.tcl``, four threads) on a copy of signoff-07's
``4_place.odb``, the first with the committed flow, the second with this
change. The slew is read on the repaired database with the placement
estimate (clock nets on M6 and M7). The clock figures are those of
``scripts/clock_report.tcl`` with the placement estimate in place of its
global route, late arrivals with the derates. The timing is the functional
constraints with the same estimate.

======================================  ===================  ===================
Figure, after tree repair               before               after
======================================  ===================  ===================
clock pins over 60 ps, SS               737 of 28,074        10 of 28,758
clock pins over 60 ps, TT               192                  4
register pins over 60 ps, SS / TT       602 / 135            0 / 0
worst register pin, SS / TT             160.8 / 149.3 ps     47.2 / 43.7 ps
worst gate, macro and buffer input, SS  188.3 ps             50.9 ps
insertion, latest, SS / FF              455.6 / 353.4 ps     417.6 / 317.7 ps
skew with macros, SS / FF               115.7 / 90.8 ps      75.8 / 49.2 ps
flops from their mean, SS               68.3 ps              42.3 ps
macro pins against the flop mean, SS    -46.1 to +37.5 ps    -34.9 to +3.0 ps
setup, functional, WNS / TNS            -45.6 ps / -1.44 ns  -16.3 ps / -0.65 ns
hold, functional, WNS / TNS             +0.2 ps / 0          -0.6 ps / -0.6 ps
gate copies                             506                  1,003
tree buffers, BUFx12f / BUFx24          593 / 69             699 / 136
standard-cell area                      20,247 um2           20,605 um2
======================================  ===================  ===================

The before column equals signoff-07's own tree (run at eight threads) in
every clock figure. The slow branches were also the latest ones, so the
tails went with the slew: the latest sink is still an egress data register,
at 417.6 ps in place of 455.6 ps. On this estimate the skew passes at both
corners and the insertion at FF, while the insertion at SS still misses.

What is left and what was not checked
-------------------------------------

- The trunk keeps 8 pins over 60 ps at SS and 4 at TT, the worst the input
  of ``trunk_root`` after 150 um of M6 (125.7 ps at SS, 115.4 ps routed at
  TT). The two port nets, from the constraints' driving cell to the first
  trunk inverter and to the ``csr_clk`` root buffer, read 78.6 and 67.8 ps
  at SS. Shorter trunk legs need two more inverters before the root, which
  adds insertion delay, and were not tried.
- Nothing was routed. The margin of 10 ps covers the median extra slew of
  the routed leaf nets in signoff-07, not its worst single net (2.5 times
  the estimate). The figures above are estimates until the next routed
  run.
- The new hold miss (-0.6 ps) and the setup figures come from the
  placement estimate, before global routing and the ECO. The hold-buffer
  share and the scan chains were not measured on this database.
