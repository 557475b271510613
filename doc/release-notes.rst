Zander-HA release notes
=======================

Release 1.0
-----------

Release 1.0 is commit 67a5bbc. Its layout and views were built by
``make signoff`` from a fresh clone of that commit into an empty build
folder, in run signoff-13 (5 h 53 min to the GDS on the build machine, 15
cores and 47 GB, no swap in use). The sign-off command with the release
bars, run on that database, ends SIGNOFF FAIL (25 checks pass; rtl, slack and goals fail, all three on pending rows that the release bars do not accept). The block is **not signed
off**.

The layout is that of run signoff-12, byte for byte: the final database has the same SHA-256, and the GDS streamed from it has the same size and differs in 1,728 of its 246.7 million bytes, which were not traced further. Every figure of
signoff-12 in the README and the integration notes is therefore also a
figure of release 1.0.

Contents
~~~~~~~~

* The RTL of every unit at full size, frozen, with the specification, the
  ports and registers document and the design review.
* The testbench with its reference model, the four-state reset check and
  two Murphi models of the ordering protocol.
* The constraints of both modes (``func`` and ``shift``) and the flow from
  synthesis to GDS: floorplan, power grid, scan insertion and stitching,
  placement, the clock trunk and tree, global and detailed routing, the
  timing ECO on the routed database, fill and GDS.
* The hand-off views, built from the final database by ``make handoff``
  and checked against it (46 items): GDS, LEF abstract with a pin-order
  file per edge, early and late Liberty models for each mode at SS, TT and
  FF, SPEF, netlists with and without supplies and physical cells, and the
  boundary SDC of each mode and corner. The integration notes describe
  them.

What passes
~~~~~~~~~~~

Under the release bars, on release 1.0's final database: size, placement,
structure, grid, design, bench, equiv, coverage, crossings, lvs, macros,
power, gatesim, ir, electrical, parasitics, corners, drc, mutants,
exceptions, constrained, clocks, sdc and routing pass (25 checks) (lock, frozen, rebuilt and
antenna have nothing to judge). The DRC deck, run on 131 of the die's 651
windows, finds no marker in the rules that stock blocks keep clean, the
layout trace finds no short or open, no pin is over the slew limit, and
static IR drop passes (2.19% on VDD and 2.02% on VSS in signoff-12, on the
same database). The hand-off views pass all 46 items of their check.

What stands open
~~~~~~~~~~~~~~~~

=====================================  ==========================================================
Item                                   Figure on release 1.0 and reason
=====================================  ==========================================================
Setup, SS, ``func``                    -40.3 ps over 716 endpoints (TNS -6.76 ns). The ECO's
                                       routing gave long nets of upsized cells new paths on M2
                                       and M3 (design review L22).
Hold, FF                               -9.7 ps on four write-data inputs of one reorder macro.
Clock report at SS                     ``clk`` insertion 412.5 ps against 350 ps and skew
                                       89.2 ps against 80 ps. The clock pin is 250 um from the
                                       sinks' centre; five tree structures were tried. At FF,
                                       319.3 and 62.6 ps pass.
Request rate                           2.021 cycles per line against 2.0 on the bench workload,
                                       three attempts recorded (design review L2).
rtl check                              Fails on the merged registers of the final netlist as a
                                       fault of the check (a 'tool:' row). equiv proves the
                                       final netlist equal to the synthesized one, on which the
                                       rtl check passes.
=====================================  ==========================================================

After 1.0
~~~~~~~~~

The stage ``make vt`` (run eco-16), added after this release, swaps Vt
only on the routed ECO and keeps every wire. On signoff-12's routed ECO it
reads +0.1 ps of setup at SS in both modes, on the same extraction, with
hold at -9.7 ps on two endpoints (+0.3 ps in its first run, whose hold guard
the committed stage follows; that version has not run yet). It is not part
of release 1.0, and no sign-off has timed a layout with it yet.
