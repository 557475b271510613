eco-16: Vt swaps on the routed ECO, with every wire kept
=========================================================

signoff-12's routed ECO reads -40.3 ps of setup at SS and -9.7 ps of hold
at FF on its own extraction. A cell that changes only its Vt keeps its
layout and pins, so its wires and the extraction stay valid and nothing has
to be routed again. The new stage ``flow/eco_vt.tcl`` (``make vt``, between
the ECO and fill) does only such swaps, on the ECO's routed database and
its SPEF.

How it keeps the wires
----------------------

Any swap by the resizer reaches the global router's callbacks: closed, they
crash it (run eco-14); open, they take the wires off the swapped cell's nets
(design review L22). The stage detaches every wire from its net before it
opens the router's incremental mode, and attaches each one again after the
router is closed. The new check ``flow/vt_check.tcl`` then holds the result
against the ECO's database: the same cells at the same places with the same
sizes, and every net with the same wire.

The first probe kept the flow's list of cells that may not be used, which
bars every scan flop (``SDF*``), and swapped 554 logic cells: -40.3 to
-29.5 ps, and no further in two more rounds. The worst path then started
and ended on LVT scan flops::

    387.6 ^ u_splitter.beat_count_q[1]$_SDFF_PP0_/CLK (SDFHx1_ASAP7_75t_L)
    456.7 v u_splitter.beat_count_q[1]$_SDFF_PP0_/QN (SDFHx1_ASAP7_75t_L)
    ...
    1244.4 ^ u_rob.u_drain.g_stream[5].u_stream.ready_q$_SDFF_PP0_/D (SDFHx1_ASAP7_75t_L)
    -29.5   slack (VIOLATED)

The stage now lifts that bar for its own swaps. A Vt swap keeps the cell's
function and footprint, so a scan flop stays the same scan flop.

Hold has no Vt move in the resizer, which mends hold with buffers only. On
each path that misses hold at FF, the stage gives the cell nearest the
endpoint that has a slower Vt that Vt, and takes the swap back if it leaves
less than 5 ps of setup slack at the cell's outputs in either mode.

Result
------

Run on signoff-12's routed ECO and SPEF (``5_eco.odb`` and ``eco.spef`` of
that run), four threads, 1,490 s, 8.5 GB::

    routed ECO, extracted
      func  max   slow slack    -40.3 ps  tns     -6.76 ns  endpoints 714
      func  min   fast slack     -9.7 ps  tns     -0.01 ns  endpoints 6
    [INFO RSZ-0051] Resized 85 instances: 0 up, 0 up match, 0 down, 85 VT
    setup swaps, extracted
      func  max   slow slack    -13.0 ps  tns     -0.14 ns  endpoints 26
    vt: hold -9.7 ps, u_rob.g_bank\[0\].g_part\[3\].u_sram.u_port.macro_wdata\[39\]$_DFF_P_ SDFHx1_ASAP7_75t_L to SDFHx1_ASAP7_75t_R
    hold swaps, extracted
      func  max   slow slack    -13.0 ps  tns     -0.14 ns  endpoints 26
      func  min   fast slack      0.3 ps  tns      0.00 ns  endpoints 0
      shift max   slow slack    -13.0 ps  tns     -0.14 ns  endpoints 26
      shift min   fast slack      3.2 ps  tns      0.00 ns  endpoints 0
    vt: 91 cells swapped (6 for hold), 129801 wires kept, 0 lost

    vt check: 136595 cells (91 swapped) and 129895 nets against 5_eco.odb
    PASS vt: only Vt changed

==============================  =====================  =====================
Figure (SS setup, FF hold)      signoff-12's ECO       with the Vt stage
==============================  =====================  =====================
setup WNS, ``func``             -40.3 ps               -13.0 ps
setup TNS                       -6.76 ns               -0.14 ns
failing setup endpoints         714                    26
hold WNS, ``func``              -9.7 ps                +0.3 ps
hold WNS, ``shift``             -2.2 ps                +3.2 ps
cells swapped                   --                     91 (24 scan flops)
==============================  =====================  =====================

Of the 91 swaps, 64 logic cells and 21 scan flops went to SLVT for setup,
and three flops, two buffers and a NAND2 to a slower Vt for hold. SLVT
cells are 13,996 of 128,110 (10.9%).

These figures come from the stage's own timing, which reads the same SPEF
as before the swaps: the wires are unchanged, so the extraction is the
routed one, but the sign-off has not timed this database yet, and TT was
not timed here. The version of the stage that ran printed a wrong
per-round figure (-673.3 ps, taken with ``scan_en`` free); the committed
stage takes the worst of both modes, which changes only when the rounds
stop, and both stop after the second round here. The release chain that
was running did not include the stage. The remaining 13 ps sit on paths
whose cells are all SLVT already; they need sizes or placement, which
means new wires.

The check was seen to fail once: held against signoff-10's routed database,
signoff-12's ECO fails it with 1,463 differences (upsized and moved cells,
688 new cells, nets that lost or changed their wires).

Capture flops and leaf clocks
-----------------------------

With every driving cell of the worst paths at SLVT, two more Vt moves
remained that keep the wires. The flop that ends a failing path takes a
faster Vt, since an SLVT scan flop needs less setup time; the swap is taken
back if the flop is left with less than 5 ps of hold slack at any pin. Then
the leaf clock buffer of a failing endpoint takes a slower Vt, which clocks
its flops a little later; the swap is taken back if any flop on that leaf
is left with less than 5 ps of setup slack at its output or of hold slack
at its inputs. The worst path's capture leaf was 58 ps ahead of its launch
leaf::

    387.6  clock network delay (launch, u_splitter.beat_count_q[1])
    289.5  clock network delay (capture, ...g_stream[5].u_stream.ready_q)
     40.2  clock reconvergence pessimism

The whole stage ran again on the release's routed ECO (run signoff-13, the
same database as signoff-12's), at low priority beside its sign-off::

    setup swaps, extracted
      func  max   slow slack      0.1 ps  tns      0.00 ns  endpoints 0
      func  min   fast slack     -9.7 ps  tns     -0.01 ns  endpoints 6
      shift max   slow slack      0.1 ps  tns      0.00 ns  endpoints 0
    vt: hold -9.7 ps, u_rob.g_bank\[0\].g_part\[3\].u_sram.u_port.macro_wdata\[39\]$_DFF_P_ back to SDFHx1_ASAP7_75t_L (setup -879.8 ps)
    hold swaps, extracted
      func  max   slow slack      0.1 ps  tns      0.00 ns  endpoints 0
      func  min   fast slack     -9.7 ps  tns     -0.01 ns  endpoints 2
      shift max   slow slack      0.1 ps  tns      0.00 ns  endpoints 0
      shift min   fast slack      3.2 ps  tns      0.00 ns  endpoints 0
    vt: 121 cells swapped (26 capture flops, 7 leaf clock buffers, 4 for hold), 129801 wires kept, 0 lost
    eco_vt 3685.33 s, 11532116 kB
    PASS vt: only Vt changed

Setup now passes at SS in both modes, on the ECO's extraction: the setup
rounds reached -13.0 ps as before, the 26 capture flops -7.3 ps (a probe
of that step alone read the same), and six leaf clock buffers (one of them
twice, SLVT to LVT to RVT) the rest. Hold lost what the first run had
gained. The hold step's guard then looked at every pin of a flop, and one
of the inputs of the two flops at the macro's write-data inputs read
-880 ps of setup, a figure that the sign-off's timing does not show, so
both swaps were taken back and hold stayed at -9.7 ps on two endpoints.
The committed stage looks only at a flop's outputs and its D pin, as the
first run's guard did at the outputs, where the same two swaps gave
+0.3 ps. That version has not run yet.
