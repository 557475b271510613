place-05: placed timing met at the slow corner
==============================================

The RTL of commit b332b94 with NUM_REGIONS = 12 (reorder buffer
drain re-timed, one select flop per macro at the halfway multiplexer, egress
entries freed after one issue cycle), through synthesis, floorplan, power
grid, scan swap, global placement and the placement stage: repair_design,
two passes of worst-endpoint setup repair, each followed by detailed
placement. Four threads.

Runs 02 to 04 led here. Run 02 (full repair under the flow SDC) legalised at
-67.4 ps, with the worst path from the single bank select of the halfway
multiplexer across both macro rows (135 um, 7 buffers); the select is now one
flop per macro. Run 03 spent over 25 minutes repairing 16,000 endpoints of
``scan_en`` into the SE pins, which exist in neither sign-off mode at the
functional period; setup repair now holds ``scan_en`` at 0 while hold repair
after the tree will still see it. Run 04 repaired the worst endpoint only and
reached -40.5 ps in 3 minutes, with every worst path from one register of the
splitter's write queue.

The place stage's report for this run::

    after repair and legalisation   WNS func.sdc   +3.5 ps   TNS 0 ps (0 endpoints)
    peak density over 20 um windows: 56.1% at (275, 75) um

====================  ===========  ===========  ===========  ===========
Figure                run 02       run 03       run 04       run 05
====================  ===========  ===========  ===========  ===========
WNS, functional SDC   -67.4 ps     -62.3 ps*    -40.5 ps     +3.5 ps
TNS, functional SDC   -0.379 ns    -33.8 ns*    -24.0 ns     0
standard cells        117,394      --           --           115,164
cell area             18,816 um2   --           --           18,505 um2
utilisation           53%          52%          --           53%
peak density, 20 um   56.7%        --           --           56.1%
place stage           804 s        > 25 min     195 s        121 s
====================  ===========  ===========  ===========  ===========

(*) first repair pass only; run 03 was stopped before legalisation.

Vt mix of run 05: LVT 33.9%, RVT 57.6%, SLVT 8.5% of cells (limit 25% SLVT).
No slew, capacitance or fanout violation after repair. The flow SDC still
reads -200 ps, all on paths from input ports (``scan_en`` into SE pins) that
neither sign-off mode has.

Left open: the macro row and the egress are as planned and the peak density
is under the plan's 60%, but the write table lands in the east third of the
band, 200 to 260 um from the splitter, and an exclusive region for it stopped
global placement with GPL-0307. Hold, the clock tree and routing come later.
