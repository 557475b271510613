grt-03: Icarus-readable RTL and the macro clock attach keeping its best pass
============================================================================

Commit 88e5c7d (the RTL of a228b0d and the macro clock attach described below),
eight threads, from synthesis. The RTL change is one of form: Icarus could not
elaborate a variable index followed by a select on a packed array, so the
four-state reset check failed in CI. Three modules were rewritten with
generate loops and whole-element reads, and Yosys proved each equal to its
previous version (``equiv_make``, ``equiv_simple -seq 2``, ``equiv_induct``:
355, 4,417 and 20,883 equivalence cells, all proven). Synthesis still came
out 1,279 cells smaller (113,255), from ABC's different starting point.

The macro clock attach changed for a cause found in route-02. There the
largest clock insertion (527.3 ps) was a macro pin, not a flop: the attach
had hung three bank-1 macros on tree nets whose pins came out 108 to 114 ps
after the target at the tree stage, and 128 to 133 ps after the flop mean
once routed. The attach took the source that its last pass picked, and a
pass that moves a buffer to a far source adds a long unbuffered wire. It now
measures four passes and keeps each macro's best source, and looks beyond
60 um only when no nearer net comes within 10 ps of the target.

=============================  ===================  ===================
Macro clock pins, SS, tree     cts-02 tree, before  cts-02 tree, after
=============================  ===================  ===================
range                          313.8 to 487.4 ps    323.8 to 381.2 ps
against the flop mean          -59 to +114 ps       -49 to +8 ps
=============================  ===================  ===================

On this run's own tree the attach left one pin far early: bank 3, part 2 at
231.5 ps against a flop mean of 383.4 ps. Its passes swung between the root
net (231.5 ps) and leaf nets 100 um away (530 to 584 ps), because the
nearest nets are all late and every far source brings a long wire. The other
19 pins lie between 339 and 386 ps. Run cts-03 follows this up, and the
attach that came out of it is not the one used here.

Placement gave 116,805 standard cells (18,858 um2) with setup met under the
functional constraints (+18.2 ps). Global routing needed 4 extra iterations
(15 in grt-02) and ended with no overflow::

    [INFO GRT-0018] Total wirelength: 1465123 um
    final |      10 |     322 |        7 |      0 |     4 |    -0.0% |  -14.993 |   -60028.1 |     -929.1 |    223 | u_rob.u_wtable.remaining_q\[5\]$_DFFE_PP_/D

=======================  ==========  ==========
Figure                   grt-02      grt-03
=======================  ==========  ==========
overflow                 0           0
wire length              1.498 m     1.465 m
setup, scan_en held      -63.3 ps    -15.0 ps
failing endpoints        3,123       223
hold, flow SDC           -56.2 ps    -21.9 ps
stage time               2,583 s     3,055 s
=======================  ==========  ==========

The stage time includes about 14 minutes in which the stage was held while
run eco-01's router had the memory. How much of the setup gain comes from
the macro attach and how much from the new synthesis was not separated.
