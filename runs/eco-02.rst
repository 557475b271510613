eco-02: timing ECO that moves no routed cell
============================================

``flow/eco.tcl`` of commit 392d576, run by hand at four threads on a copy of
route-02's routed database (commit 0a35a01), as eco-01 was. After eco-01's
router explosion, which followed 1,565 resized cells that detailed placement
had moved beside locked cells with kept wires, the stage was rewritten so
that no routed cell moves:

- slew: ``repair_design -match_cell_footprint``;
- setup, ``scan_en`` held: ``repair_timing -sequence vt_swap -repair_tns 100``,
  Vt swaps only, which keep the footprint and the pins;
- hold, ``scan_en`` free: ``repair_timing -hold -match_cell_footprint``;
- only new cells and cells of another footprint may move in legalisation,
  and only the wires of their nets are removed; one router pass.

The repair, on the extracted parasitics of route-02's wires, took 622 s:

==============================  ===================  =======================
Figure                          eco-01 (v1)          eco-02 (v2)
==============================  ===================  =======================
setup WNS, scan_en held         -61.6 ps (estimate)  -105.5 ps (estimate)
failing setup endpoints         273 (estimate)       2,770 (estimate)
Vt swaps                        --                   3,659
hold buffers                    1,674                1,673
new or resized cells            3,132                1,914 new
nets whose wires were removed   4,271                1,819
==============================  ===================  =======================

Without resizing, setup gains 44 ps where v1 gained 88, which suggests that the worst paths need
stronger drivers on the long wires, not faster thresholds.

The router pass on the result reached 10% of pass 0 with 0 violations, at
34 GB, and was stopped because the machine's memory was needed for the main
flow. Whether v2's edits route clean was therefore not decided, and no
layout was written or signed off from it. The stage stays out of ``make
signoff``.
