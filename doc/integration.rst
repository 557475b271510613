Zander-HA integration notes
===========================

Zander-HA is the address home agent of one fabric quadrant. Each compute
chiplet carries four of them, and each is one flat ASAP7 block with its own
clock tree, power grid and scan chains. The chiplet sees it through the
views that ``make handoff`` builds from the final layout.

Every figure here comes from the layout of run signoff-16, which carries
the RTL with the address-map and error-log mends, and from the hand-off
views built on it. That layout is not signed off (see `Open items`_).
Release 1.0 (run signoff-13) is the earlier layout of signoff-12, without
the mends. The figures differ from those of earlier layouts, whose records
are in ``runs/``. The ports, their protocols and the registers are specified
in the Zander-HA ports and registers document, and the clocks, floorplan and
budgets in the Zander-HA specification.

Outline and orientation
-----------------------

The block is a 304.56 by 203.04 um rectangle (61,838 um2) with its origin at
the southwest corner. West and east are the short edges. The size is a whole
number of the kit's standard-cell sites (``asap7sc7p5t``, 0.054 by 0.27 um),
5,640 sites wide and 752 rows high, and the abstract names that site.

The block is placed in orientation R0 only, with the west edge toward the
fabric and the east edge toward the die-to-die adapter, and the abstract
declares no symmetry. A mirrored copy would put its supply straps at other
offsets from the chiplet's 30 um bump grid (see `Supply`_) and its clock pin
in another corner.

The block uses M1 to M7 for cells and signals and M8 and M9 for its supply
straps. The abstract blocks each of M1 to M7 over the extent of the block's
own shapes on that layer, which is the whole block less a margin of at most
0.6 um on M2 to M7 and the 2.16 um core margin on M1. The block's wires
cover most of those layers in fragments, and a parent wire in the gaps would
couple to nets that the block's parasitics and timing models do not include,
so the parent routes nothing over the block below M8. M8 and M9 carry only
the VDD and VSS straps, which are the abstract's supply pins.

Pins
----

Every signal pin sits on the die edge, on the layer it was placed on. The
files ``zander_ha_west.pins``, ``zander_ha_east.pins``, ``zander_ha_north.pins``
and ``zander_ha_south.pins`` list every pin of an edge in order with its
layer and centre. West and east run from south to north, north and south
from west to east.

=======  ====  ========  ==========================================================
Edge     Pins  Layers    Neighbour and contents
=======  ====  ========  ==========================================================
west     679   M4, M6    Fabric neighbour, abutting: ``fab_req``, ``fab_wdat``,
                         ``fab_rsp``
east     641   M4, M6    Die-to-die adapter: ``adp_req``, ``adp_wdat``, credit
                         returns, ``adp_rsp``, ``adp_cpl``, ``adp_ready``
north    82    M5, M7    Register port on ``csr_clk``, with ``csr_clk`` and
                         ``csr_rst_n``
south    38    M5, M7    ``clk``, ``rst_n``, test ports
=======  ====  ========  ==========================================================

The pins of one bus are adjacent and alternate between the edge's two layers.
The groups lie along each edge in this order (centres in um):

=======  ==========================================  ====  ===================
Edge     Group, first to last pin                    Pins  Span
=======  ==========================================  ====  ===================
west     ``fab_rsp_data[255]`` to ``[0]``            256   2.316 to 76.944
west     ``fab_rsp_hdr[31]`` to ``[0]``              32    77.244 to 86.288
west     ``fab_rsp_ready``, ``fab_rsp_valid``,       3     86.604 to 87.180
         ``fab_wdat_last``
west     ``fab_wdat_data[255]`` to ``[0]``           256   87.504 to 162.108
west     ``fab_wdat_ready``, ``fab_wdat_valid``      2     162.384 to 162.684
west     ``fab_req_hdr[127]`` to ``[0]``             128   162.960 to 200.172
west     ``fab_req_ready``, ``fab_req_valid``        2     200.464 to 200.748
east     ``adp_cpl_hdr[15]`` to ``[0]``,             17    2.316 to 7.260
         ``adp_cpl_valid``
east     ``adp_rsp_data[255]`` to ``[0]``            256   7.568 to 86.652
east     ``adp_rsp_hdr[15]`` to ``[0]``,             17    86.928 to 91.920
         ``adp_rsp_valid``
east     ``adp_crd_rsp``, ``adp_crd_pw``,            24    92.220 to 99.344
         ``adp_crd_req``, each ``[7]`` to ``[0]``
east     ``adp_wdat_data[255]`` to ``[0]``           256   99.660 to 178.704
east     ``adp_wdat_last``, ``adp_wdat_valid``       2     179.004 to 179.344
east     ``adp_req_hdr[63]`` to ``[0]``              64    179.628 to 199.184
east     ``adp_req_die[2]`` to ``[0]``,              5     199.500 to 200.748
         ``adp_req_valid``, ``adp_ready``
north    ``csr_clk``, ``csr_rst_n``,                 4     2.652 to 5.712
         ``csr_req``, ``csr_write``
north    ``csr_addr[0]`` to ``[11]``                 12    6.732 to 17.936
north    ``csr_wdata[0]`` to ``[31]``                32    18.924 to 50.448
north    ``csr_ack``, ``csr_rdata[0]`` to            34    51.468 to 85.008
         ``[31]``, ``csr_err``
south    ``clk``, ``rst_n``, ``scan_en``,            4     2.652 to 5.520
         ``scan_mode``
south    ``scan_in[0]`` to ``[16]``                  17    6.492 to 21.852
south    ``scan_out[0]`` to ``[16]``                 17    22.800 to 38.160
=======  ==========================================  ====  ===================

Port budgets
------------

The block was closed against budgets at its edges, counted from the mean
clock arrival at its registers. An input budget of 380 ps means that the
fabric neighbour's logic and wire may take 380 ps from the block's own clock
edge, and the block has the rest of the cycle.

=====================  ============  =========  =============
Ports                  Clock         Budget     In shift mode
=====================  ============  =========  =============
``fab_*`` (west)       ``clk``       380 ps     380 ps
``adp_*`` (east)       ``clk``       470 ps     470 ps
``csr_*`` (north)      ``csr_clk``   1.6 ns     1.6 ns
``scan_*`` (south)     both          380 ps     3 ns
=====================  ============  =========  =============

Every input and output has a minimum delay of 0 from the same arrival, so a
neighbour must hold an input at least until the block's registers have seen
the clock edge.

The parent sees the clock at the block's pin, not at its registers. The
boundary constraints (``zander_ha_MODE_CORNER.sdc``) therefore state every
budget against the clock edge at the block's clock pin, with the clock
arrival of the register nearest the mean added. That register is chosen at
each corner, and its arrival is the early one for minimum delays and the
late one for maximum delays. For ``clk`` in mode ``func`` (hand-off views on
the signoff-16 layout, times in ps after the clock edge at the pin):

======  =======  =======  ===========  ===========  ===========  ===========
Corner  Arrival  Arrival  Fabric       Adapter      Fabric       Adapter
        early    late     inputs by    inputs by    outputs by   outputs by
======  =======  =======  ===========  ===========  ===========  ===========
SS      265.4    334.0    714.0        804.0        895.0        805.0
TT      226.4    291.5    671.5        761.5        852.5        762.5
FF      212.2    270.8    650.8        740.8        831.8        741.8
======  =======  =======  ===========  ===========  ===========  ===========

Outputs are due in the next cycle, so "outputs by" counts from the launching
edge and includes the 941 ps period. No input may change, and no output
changes, earlier than the early arrival after the edge. For example, at SS a
fabric input must reach the block's pin between 265.4 and 714.0 ps after the
clock edge at ``clk``. A neighbour whose registers are clocked about as late
as the block's own sees the plain 380 ps. A neighbour clocked at the block's
pin would have to hold its outputs for 265 ps at SS and 212 ps at FF, so the
chiplet's tree should give the neighbours on both edges the block's
insertion delay (see `Clocks`_). The register port is treated alike with
``csr_clk``, whose reference register sees the clock 45.5 to 53.6 ps after
the pin at SS. In mode ``shift`` the ``clk`` reference register differs
(258.2 and 326.3 ps at SS).

The boundary constraints also keep the block's clocks, uncertainties, case
analysis, the bounds on the reset pins and the 4 fF load on every output.
They leave out the block's derates, which belong to the parent.

Timing models
-------------

Each mode and corner has a late and an early Liberty model
(``zander_ha_MODE_CORNER_late.lib`` and ``_early.lib``). Both have the same
setup and hold arcs. They differ in the clock-to-output delays, which are the
latest ones in the late model and the earliest in the early model, because a
Liberty arc holds one delay. The parent reads the late model for maximum
delays and the early one for minimum delays (in OpenSTA, ``read_liberty
-max`` and ``read_liberty -min``).

The models are taken from the block's routed and extracted timing with the
5% derates on cells and wires and 10% on the macros. They already hold the
block's on-chip variation, so the parent derates none of their arcs. They hold
no clock uncertainty, which the parent adds for its own clocks, and no input
driver. Each model was written in a session with only its own corner loaded.

``write_timing_model`` sets the derates aside while it writes, so its own
arcs carry no variation. We therefore measure every port in the flat
timing and move each arc of the written model by the difference, rise and
fall together. The largest move is 93.5 ps at SS in ``func``, on the
earliest clock-to-output delay of ``scan_out[13]``, which the written model
gives too late for a hold check at the parent. The check in `Views and
checks`_ compares the result with the flat timing again.

The reset inputs keep the setup arcs that ``write_timing_model`` gives them,
and their real bound is in the constraints (see `Reset`_). Ports held by case
analysis (``scan_en``, ``scan_mode``), unread header bits and constant
outputs have no arcs. The unread and constant bits are fields that the ports
and registers document leaves unused, such as request address bits 5:0 and
the reserved header bits.

Clocks
------

``clk`` enters on the south edge at the southwest corner (2.652 um from the
west edge, on M5), next to ``rst_n`` and the scan ports. ``csr_clk`` enters on
the north edge at the northwest corner (2.652 um, M5). Both are single
clocks with no generated or divided clock inside the block.

The insertion delay that the parent must budget is in the models'
clock-tree arcs: the latest and the earliest arrival at any register's
clock pin for the rising edge, with the 5% derates, counted from a sharp
edge at the block's pin (hand-off views on the signoff-16 layout, mode
``func``):

======  =====================  =====================  ======================
Corner  ``clk`` latest (ps)    ``clk`` earliest (ps)  ``csr_clk`` latest (ps)
======  =====================  =====================  ======================
SS      359.4                  209.4                  52.4
TT      312.8                  183.1                  44.5
FF      293.8                  171.9                  40.6
======  =====================  =====================  ======================

The clock report of signoff-16, which drives the pin through the ``BUFx2``
cell of the block's constraints, gives a ``clk`` insertion of 410.4 ps at SS
and 320.4 ps at FF, with a skew of 99.0 and 74.0 ps over flops and macro
clock pins. At SS both are above the specification's 350 and 80 ps (see
`Open items`_).

``csr_clk`` (4 ns) is asynchronous to ``clk``. The register port crosses
between them inside the block by a four-phase handshake with a two-flop
synchroniser in each direction, and the address, data and direction are
held while the request is seen. The block's constraints bound every crossing
path to one ``clk`` period with ``set_max_delay -ignore_clock_latency`` and
drop hold between the two clocks. The parent must treat the two clocks as
asynchronous and time the ``csr_*`` ports on ``csr_clk`` only.

Reset
-----

``rst_n`` resets the main domain and is also the link reset of the fabric
and adapter channels. ``csr_rst_n`` resets the register port. Both are
asynchronous at the pin and enter a two-flop synchroniser in each clock
domain, so both clocks must run during a reset. Each must stay low for at
least 20 ns (five ``csr_clk`` periods).

A reset of the chiplet goes as follows:

#. Assert ``rst_n`` and ``csr_rst_n`` together, with both clocks running, for
   at least 20 ns.
#. Release them. Within eight ``clk`` cycles of ``rst_n`` rising, the block
   raises ``fab_req_ready``, ``fab_wdat_ready`` and ``adp_ready`` together.
#. The adapter sends nothing (no credit pulse, read beat or completion)
   while ``adp_ready`` is low, and sends its initial credits once it is
   high. Whatever arrives while ``adp_ready`` is low is dropped.
#. Software waits four ``csr_clk`` edges after ``rst_n`` rises before the
   first register access, or that access can end with ``csr_err``.

``adp_ready`` falls within three cycles of ``rst_n`` falling. The reset
clears the block's credit counters, so the adapter sends its credits again
each time ``adp_ready`` rises. The constraints bound the path from each
reset pin to its synchronisers to one ``clk`` period (941 ps) and give it no
hold check.

Test
----

The block has 17 scan chains, stitched by location and starting and ending at
the south edge. Chains 0 to 15 shift on ``clk`` and chain 16 on ``csr_clk``.

=========  ===========  =========================  =============
Chain      Clock        Length (flops)             Ports
=========  ===========  =========================  =============
0 to 15    ``clk``      1,666 or 1,667 each        ``scan_in[0:15]``, ``scan_out[0:15]``
16         ``csr_clk``  88                         ``scan_in[16]``, ``scan_out[16]``
=========  ===========  =========================  =============

That is 26,759 flops in all (signoff-16). The scan flops (``SDFH``) have only
an inverted output, so the data inverts at every stage of a chain.

==============  ==========  ======  ===============================================
Port            Functional  Shift   Use
==============  ==========  ======  ===============================================
``scan_en``     0           1       Shift enable and the test enable of every clock
                                    gate
``scan_mode``   0           1       Test mode. It opens each reset synchroniser's
                                    bypass, so ``rst_n`` and ``csr_rst_n`` reach
                                    their domains directly
==============  ==========  ======  ===============================================

Shift runs both clocks at 10 ns with both resets held high. Chains of 1,667
flops take 16.7 us a load at that rate. The first stage of each reset and
handshake synchroniser is not a scan flop.

Supply
------

VDD and VSS are the M8 and M9 straps. Each rail has 1.6 um straps every
30 um in both directions, VDD at 22.16 um plus a multiple of 30 um in x on M9
and in y on M8, VSS at 7.16 um plus a multiple of 30 um. VDD has one more M8
strap along the top of the core (centre at y = 199.18 um), because its last
regular strap lies 28.7 um below the core edge, under the north macro row.
That strap carries no feed point. The chiplet's bumps feed each rail at one
point every 30 um in each direction, where its regular M9 and M8 straps
cross:

======  ==================================  ==========  ================
Rail    Feed points (um)                    Count       Static drop
======  ==================================  ==========  ================
VDD     x, y = 22.16 + 30 n                 60          2.12% (14.8 mV)
VSS     x, y = 7.16 + 30 n                  70          1.89% (13.2 mV)
======  ==================================  ==========  ================

The drop is the block's own at TT (0.70 V), from ideal sources at those feed
points, with 182.5 mW in the testbench's workload and 3 mW for each SRAM
at full rate (signoff-16). That is 0.26 A on each rail. The specification
allows 3% per rail in all, and the two levels' drops add, so the chiplet's
grid and bumps may drop 0.88% (6.2 mV) on VDD and 1.11% (7.8 mV) on VSS at
the feed points. The SRAM power is an assumption, so these drops are
estimates. The supply pins in the abstract are the straps themselves, and
the check below confirms that every feed point lands on both an M9 and an
M8 strap of its rail.

Views and checks
----------------

``make handoff`` builds every view from the final database
(``build/flow/6_final.odb``) into ``build/flow/views/`` and then runs
``flow/handoff_check.tcl``, which holds each view against the database and
the others and fails on any difference. The scripts are in ``flow/``. The
results below are from the signoff-16 layout, where all 40 items of the
check pass.

=============================  ===============================  ==============================================
View                           Made by                          Checked against the database and the others
=============================  ===============================  ==============================================
``zander_ha.gds``              the flow's GDS rule (klayout     Top cell and extent equal the die, and the
                               streams the final DEF with the   332,445 cell instances of 205 masters match
                               platform's layer map and merges  the database, 197,073 of them fill and decaps.
                               the kit's cell layouts, cells    Only the SRAM macros are empty, and no shape
                               kept as instances, without the   lies outside the layer map
                               floorplan's soft blockages)
``zander_ha.lef``              ``handoff_physical.tcl``         Size and site as built, 1,440 signal pins on
                                                                their placed layer and box, supply pins equal
                                                                to the straps with all 130 feed points on an
                                                                M8 and an M9 strap, obstructions equal to the
                                                                extent of the layout's shapes on M1 to M7
``zander_ha_EDGE.pins``        ``handoff_physical.tcl``         Every pin once, in order along its edge, with
                                                                the abstract's layer and centre
``zander_ha.v``, ``.pg.v``     ``handoff_physical.tcl``         Ports as in the database, 126,908 cells
                                                                without taps and fill, 332,445 with them and
                                                                with the supply ports
``zander_ha_CORNER.spef``      ``handoff_extract.tcl``, once    128,588 nets, every routed net, and the three
                                                                files identical
``zander_ha_MODE_CORNER.sdc``  ``handoff_timing.tcl``           Read on the database without a warning, with
                                                                no object inside the block; slacks under it
                                                                equal the flat slacks (below)
``zander_ha_MODE_CORNER_``     ``handoff_timing.tcl`` and       The corner's voltage and temperature, the
``late.lib``, ``_early.lib``   ``handoff_model.tcl``            netlist's ports, the same arcs early and late
                                                                at every corner of a mode, and the flat
                                                                timing (below)
=============================  ===============================  ==============================================

The kit has a single set of extraction rules, so the SPEF files of SS, TT and
FF are the same file, copied three times. Only the cells change between
corners.

The timing models are checked in a session of their own for each mode and
corner (``flow/handoff_model_check.tcl``). The block is read as the two
models inside a wrapper, under its boundary constraints, and every port's
setup and hold requirement or clock-to-output delay is compared with the
flat timing, as are the slacks under the budgets at a sample of every edge
(each scalar port and the first, middle and last bit of each bus). The
tolerance is 5 ps.

================  ================  =============================================
Mode and corner   Figures compared  Worst difference (ps)
================  ================  =============================================
func SS           2,852             -0.001 (``csr_req`` setup slack)
func TT           2,852             -0.002 (``adp_crd_rsp[7]`` setup slack)
func FF           2,852             -0.001 (``csr_err`` setup slack)
shift SS          2,800             0.002 (``fab_wdat_data[0]`` setup slack)
shift TT          2,800             0.002 (``adp_cpl_hdr[15]`` setup slack)
shift FF          2,800             0.002 (``csr_rdata[16]`` setup slack)
================  ================  =============================================

Every port on all four edges is compared except the clocks, the held test
inputs and the setup of the two resets. A port without a path in the flat
timing must have no arc in the model. The figures agree to rounding, because
each arc was moved onto the same flat figures. What the check adds is the
slacks, which also test the boundary constraints and the uncertainty, and
the early and late libraries read together as a parent reads them.

On the views of the earlier signoff-12 layout the check failed on a late model of ``func`` at SS
whose tables were all moved down by 20 ps
(``tests/cases/handoff_model_shifted.py``, 1,426 of 2,852 figures), on the
raw output of ``write_timing_model`` (2,810 of 2,852 figures, worst 92.1 ps)
and on the SS models given as those of FF (2,850 of 2,852 figures, worst
230.8 ps). The view
check was seen to fail on damaged copies of the views
(``tests/cases/handoff_views_damaged.sh``).

Each model is written in a session with one corner loaded, from the mode's
constraints without ``set_driving_cell``. With several corners loaded, the
fast model gets the slow clock-to-output delays and hides hold misses at the
parent, and ``write_timing_model`` counts the clock port's driver into
every arc.

Open items
----------

The signoff-16 layout misses these targets, as listed in the sign-off's
pending file. The views describe the layout as it is, misses included.

* Setup at SS in ``func`` misses by 20.2 ps on 86 endpoints, all on paths
  inside the block (TNS -0.594 ns). Hold at FF misses by 5.7 ps on 62
  endpoints (TNS -0.103 ns): 57 from inputs of the east edge, such as
  ``adp_crd_pw`` and ``adp_rsp_data``, one from ``scan_in`` and four at
  write-data inputs of the reorder macros. Under the views' own
  constraints every port in the model check's sample meets its budget in
  ``func``, while in ``shift`` at FF five inputs of the east edge miss hold
  by up to 5.3 ps (``adp_crd_pw[0]``). The models' hold arcs carry these
  requirements, so the parent's timing shows them.
* The ``clk`` insertion delay is 410.4 ps at SS and its skew 99.0 ps,
  against 350 and 80 ps. The pin lies about 250 um from the centre of the
  registers. The parent must budget the measured insertion above, not
  350 ps.
* With reads and posted writes at full rate together, the block runs at
  up to 2.228 cycles per write line and 2.282 per read line, the worst of
  6,000 draws of six workloads, against 2.0 each way (run bench-03, on the
  abstract SRAM models). Each direction alone runs at 2.0.
* A beat that completes a stream's oldest slot can leave up to two cycles
  after the 7-cycle bound when the stream has just drained a write
  completion or an unmapped line (8 cycles seen, run bench-02).
* The sign-off's rtl check fails on this layout (4 of 652 outputs and 640
  of 26,937 registers unlike the RTL, at registers that synthesis merged).
  It stands in the pending file as a fault of the check (a ``tool:`` row).
  Equivalence checking proves the final netlist equal to the synthesized
  one, and the rtl check passes on the synthesized netlist.

On this layout the DRC deck finds no marker in the judged rules, the layout
trace no short or open, and the routing check no violation or open net.
The clock slew (43.0 ps at TT, against 60 ps), the port register skew
(30.0 ps at SS, against 47 ps), slew, capacitance and static IR drop are
within their limits, and the gate-level runs of the testbench pass on the
final netlist.

The SRAM macros have no layout in the kit, so they are empty cells in the
GDS, and their timing is the kit's typical view derated by 10% at every
corner. Their figures are estimates.
