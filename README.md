# Zander-HA

Zander-HA is the address home agent of one fabric quadrant of a server
chiplet. It takes DMA reads and writes of up to 4 KB from the coherent fabric
on its west edge, finds the home die of every 64-byte line through a NUMA
address map, sends each line over the die-to-die adapter on its east edge, and
returns read data and write completions in request order per stream. It is one
flat ASAP7 block at 1.0625 GHz (941 ps) with 20 single-port SRAM macros.

![Routed layout, signal metals M2 to M7, run signoff-10](runs/routed.png)

The RTL is frozen and the outline fixed at 304.56 by 203.04 um. The design
is **not signed off**. The latest routed layout is run signoff-10: `make
signoff` went on from the global routing of grt-09 (the power grid of
pdn-01 and the clock tree of cts-06) and routed it to zero violations, and
its ECO's router stopped on a pin without access (DRT-1231). The routed
database without the ECO was then taken to fill, GDS, the sign-off command
and the target scripts. On it the IR drop (2.19%) and the clock slew at TT
(41.5 ps) pass for the first time, the routing check is clean, and the sign-off
ends SIGNOFF FAIL with 21 checks passing; setup (-63.3 ps), hold (-15.4
ps), two DRC markers, the request rate and the clock report at SS
(insertion 404.5 ps, skew 86.7 ps) are open, and the rtl check fails as a
fault of the check (see Status). Run signoff-11 then routed the ECO on
that database to zero violations, past the pin without access, and built
every hand-off view from it: the DRC deck finds no marker and hold reads
-6.1 ps, but setup fell to -103.2 ps against the ECO's own estimate of
-22.7 ps, eight pins break the slew limit, and the router cut a clock trunk
net (LVS, routing and parasitics fail on it). signoff-10's routed database
stays the best layout.

## Targets

Measured on the commit and run named in each row. Bench figures rest on the
abstract SRAM models and are estimates. Figures marked "estimate" are a
stage's own estimate of a change that no built layout carries yet.

| target | specification | measured | run |
|---|---|---|---|
| setup slack, routed, extracted, SS with OCV, `func` | 0 | **-63.3 ps, 1,108 endpoints, TNS -17.3 ns**, before any ECO (-89.0 ps on signoff-07's routing); TT +122.4 ps, FF +189.9 ps | signoff-10 |
| setup slack, `shift` | 0 | +81.7 ps at SS | signoff-10 |
| hold slack, routed, extracted | 0 | **-15.4 ps at FF, 123 endpoints** at the reorder macros' write-data inputs, before any ECO; +2.8 ps at TT, +14.0 ps at SS | signoff-10 |
| ECO on the routed database | 0 | on signoff-10's routed database (-63.3 ps) the ECO's repair reads -22.7 ps (248 endpoints) and hold +5.0 ps by its estimate (signal wires as M2 and M3); routed to zero in a new session past the pin without access, it reads **-103.2 ps** (2,296 endpoints) and hold -6.1 ps extracted, 40 ps worse than before it; cause not traced | signoff-11; eco-10 |
| clock insertion delay, routed, extracted, late with OCV | at most 350 ps | **404.5 ps at SS**, 311.0 ps at FF (464.9 and 369.3 ps in signoff-08) | make targets on signoff-10 |
| clock skew, macro pins included | at most 80 ps | **86.7 ps at SS**, 60.0 ps at FF; flops within 58.1 ps of their mean, macro pins 35.1 ps before to 2.3 ps after it (10 of 20 in the window) at SS (138.3 and 115.3 ps in signoff-08) | make targets on signoff-10 |
| clock slew at TT | at most 60 ps | 41.5 ps, none of 26,747 register clock pins over (111.6 ps on 379 pins in signoff-08) | signoff-10 |
| port register skew, `clk` | at most 47 ps | 28.3 ps at SS | signoff-10 |
| `csr_clk` insertion and skew | 350 and 80 ps | 88.6 ps and 5.2 ps at SS | make targets on signoff-10 |
| hold buffers | under 10% of standard-cell area | 1.69% (4,830 buffers, 352.1 um2), before any ECO; 1.92% (5,522 buffers) with the ECO | make targets on signoff-10; signoff-11 |
| SLVT share of cells | at most 25% | 10.8% of 127,423 cells; 11.6% of 128,529 with the ECO | make targets on signoff-10; signoff-11 |
| static IR drop | at most 3% per rail | VDD 2.19% (15.3 mV) at a clock leaf buffer on the south edge, VSS 2.02% (14.1 mV), feed points every 30 um on M9 (3.88% and 2.88% in signoff-08) | signoff-10 |
| power at TT, bench workload | none set | 181.8 mW | signoff-10 |
| starting utilisation | 52% | 52.0% before placement on the fixed outline; 56.2% of the core at the end | make targets and sign-off on signoff-10 |
| outline | 3:2, west and east short, fixed at RTL freeze | 304.56 x 203.04 um, die 61,838 um2 (fixed); the sign-off's die area goal passes | signoff-10 |
| pins per edge | about 700 on each short edge | west 679, east 641, north 82, south 38 | make targets on signoff-10 |
| global-route overflow | none | 0, 1.497 m of wire; 0 and 1.515 m with the grid of pdn-01 and the tree of cts-06 (setup -35.1 ps with `scan_en` held, hold -21.4 ps, at the estimate) | grt-08 (signoff-07); grt-09 |
| detailed routing | no violation | 0 router violations after seven passes; the sign-off's routing check finds no violation and no open net (1.276 m of wire) | signoff-10 |
| DRC in rules that stock blocks keep clean | none | 0 markers with the ECO routed, whose V1 obstructions move the router V1 cuts that lay 20.6 nm corner to corner from cuts inside clock gate cells; 2 markers (V1.S.2) on signoff-10's routing without it | signoff-11; signoff-10 |
| LVS | no short or open | passes on signoff-10's routed database; **1 open net** with the ECO routed, a clock trunk net that the ECO's router cut | signoff-10; signoff-11 |
| RTL against the final netlist | every register matched | **fails as a fault of the check** (4 outputs and 641 registers on the merged registers, as in rtl-02); passed on signoff-08's final database; equiv proves the netlist equal to the synthesized one | signoff-10 |
| full sign-off | SIGNOFF PASS | **SIGNOFF FAIL, not signed off**: on signoff-10's routed database 21 checks pass, slack, drc and goals open, rtl fails (`tool:` row); on signoff-11's layout with the ECO 19 pass, routing, lvs, parasitics and electrical fail on the ECO's routing, slack, rtl and goals open, and drc fails only on its old pending row, now removed | signoff-10; signoff-11 |
| standard cells | about 50,000 | 115,290 after synthesis, 127,423 in the routed layout with hold buffers and repair | signoff-10 |
| scan chains | 16 on `clk`, one on `csr_clk` | 17 chains, 26,741 flops, every bit flushed in the shift simulation of the final netlist | make targets on signoff-10 |
| `bench_request_cycles_per_line` | at most 2.0 | **2.021 (missed)** | bench workload, signoff-10 |
| `bench_response_cycles_per_line` | at most 2.0 | 1.330 | bench workload, signoff-10 |
| single-stream read rate | 2.0 cycles per line | **2.220 (missed)** | bench workload, signoff-10 |
| testbench | every run passes | 16 of 16 items, and on the final netlist (gatesim, 24 of 24 items) | signoff-10 |
| coverage | 90% of lines and branches | 100% of lines, 99.55% of branches (446 of 448) | signoff-10 |
| mutants | 26 of 30 and 14 of 20 caught | 30 of 30 and 20 of 20 | signoff-10 |
| hand-off views | each checked against the final database | every item of the view check passes (46 items), models within 0.002 ps of the flat timing, on signoff-11's layout (1,014 s, three views at a time) | make handoff on signoff-11 |
| four-state reset check | no unknown control output | passes | make xcheck |
| ordering models | no error or deadlock | both pass at every size, about 7 minutes | make model |

## Status

The RTL is frozen with the change that opens the egress entries' clock gates
from flops (design review L5) and with packed register arrays, and the
outline is fixed in `flow/config.mk`. Two changes followed the freeze, each
for a failing check: Icarus-readable forms of three packed-array accesses
(the four-state reset check failed in CI; each module was proved equal to
its previous version with Yosys), and `(* keep *)` on the SRAM ports' macro
input registers and the reorder banks' completion registers, which
synthesis had merged so that the sign-off's rtl check could not match them
(run rtl-01). Later RTL changes need a reason from a report, a review or a
failing test.

Closed: the specification with the ports and registers and the design review
table; two Murphi models; the RTL of every unit at full size; the testbench
with its reference model (every run passes, coverage and every drawn mutant
caught); the constraints of both modes; scan chains stitched by location and
reordered by clock leaf; the power grid (IR drop within 3% on both rails);
the clock tree's slew; the flow through global routing without overflow and
detailed routing to zero router violations with a clean routing check; the
project's own target scripts; the hand-off views, built and checked on
signoff-11's layout; the DRC deck's V1 corner markers, which the ECO's
routing removes (signoff-11); CI. In signoff-10 these checks pass: size, structure,
placement, grid, design, bench, crossings, equiv, coverage, lvs,
electrical, parasitics, corners, power, macros, gatesim, mutants,
exceptions, constrained, sdc and routing.

Open, each with its cause in `signoff/pending`, `doc/design_review.rst` or
the run records:

- Setup at SS misses by 63.3 ps on 1,108 endpoints and hold at FF by 15.4
  ps on 123 macro write-data inputs on signoff-10's routed database, the
  best layout so far. The ECO, which estimates changed nets as M2 and M3
  wires because the platform's values read this design 64 ps fast (run
  eco-10), repaired that database to -22.7 ps and +5.0 ps by its estimate.
  Routed in signoff-11, in a new router session past the pin without
  access (DRT-1231), it reads -103.2 ps over 2,298 endpoints and hold -6.1
  ps. Why the routed change lost 80 ps against its estimate is not traced.
  Its router also cut a clock trunk net that the ECO had not touched, which
  the ECO's own check does not see (LVS, routing and parasitics fail on
  it), and eight pins break the 320 ps slew limit. The resizer crashes on
  this routed database (signal 11 in the global router's callbacks)
  unless the slew repair first adds long-wire buffers, even for Vt swaps
  alone. The placement stages still estimate with the platform's values.
- The clock report at SS misses: insertion 404.5 ps against 350 and skew
  86.7 ps against 80 (311.0 and 60.0 ps at FF pass). The pin is 250 um from
  the sinks' centre, and five tree structures and their settings were
  tried (runs cts-01 to cts-06); signoff-11 reads 404.0 and 86.2 ps. The
  routed tree of signoff-10 (trunk in
  red, gates in green, clock nets in blue):

  ![Clock tree of signoff-10](runs/clock_tree_routed.png)
- The sign-off's rtl check fails on signoff-10's routed database and on
  signoff-11's, also when run alone with signoff 1.6d (run rtl-04), as it
  did on the scan and routed databases in run rtl-02, on registers that
  synthesis merged, while it passed on signoff-08's final database. It
  stands in `signoff/pending` as a `tool:` row. In its place stand equiv,
  which proves the final netlist equal to the synthesized one, and the rtl
  check on the synthesized netlist, which passes (run rtl-01); the project
  writes no check of its own for it.
- The request rate is 2.021 cycles per line against 2.0 (design review L2,
  three attempts).

Runs and their records are in `runs/`; the checks that the project writes,
and how each was seen to fail, are in `runs/own-checks.rst`.

## Building and testing

The test command, which CI runs through `.ci/run`:

    make ci

It runs `signoff run signoff/zander_ha.toml --only lock,design,bench,mutants,coverage`,
the four-state reset check (`make xcheck`), and the flow from synthesis
through placement with its checks and `signoff run --early` on the placed
database (`make ci-flow`). The goals are judged by the full sign-off only, since the
outline's area is a figure of the layout. From an empty build folder in a fresh clone, with
an empty home folder and on seven cores, `.ci/run` took 1,519 s on commit
ec48f52 and 1,562 s on the RTL of afcc1f5, 1,577 s on b441d78, 1,387 s on 622807d, 1,797 s on 110f78f (beside a sign-off run), 1,340 s on 44338b2, 1,119 s on b040879 (beside the ECO of signoff-07), 1,165 s on 1341843, 1,295 s on 36bbea4 (beside the ECO of signoff-09) and 1,400 s on 9b8e731 (beside an ECO repair) and 1,230 s on 727ed25 (mutants about 5 minutes, the flow through
placement most of the rest). Other targets:

| target | what it does |
|---|---|
| `make bench`, `make coverage`, `make mutants` | the testbench runs, coverage and mutants on the RTL |
| `make model` | the two Murphi models of the ordering protocol (about seven minutes, outside CI) |
| `make synth`, `floorplan`, `pdn`, `scan`, `global-place`, `stitch`, `place` | the flow through placement, each stage saving a database under `build/flow/` |
| `make tree`, `cts`, `global-route`, `route`, `eco`, `final`, `gds` | clock tree, repair, routing, the ECO, fill and the GDS |
| `make congestion` | the router's congestion picture |
| `make eco` | timing ECO on the routed database, in four sessions: extraction, repair of setup in both modes, hold and slew with new and resized cells (every changed net estimated from placement) and new guides for the nets whose pins changed, routing of the change to zero violations with its extracted slack (a new session from the placed database for each pin that the router can't reach, at most four), and a check against the routed database; part of `make signoff`, see runs eco-06, signoff-07 and signoff-08 |
| `make check-floorplan` | holds the placed design to the floorplan and scan targets |
| `make targets` | the own target scripts: scan shift simulation, clock report at SS and FF, hold-buffer share, SLVT share, utilisation and pins per edge, IR feed points |
| `make handoff` | from the final database: GDS, LEF abstract with a pin-order file per edge, early and late Liberty for each mode at SS, TT and FF, SPEF per corner, netlists with and without supplies and physical cells, SDC per mode and corner against the clock pin, under `build/flow/views/`, each checked against the database (about 55 minutes one view at a time, 17 minutes at three) |
| `make signoff` | everything above from a clean checkout to GDS, then `signoff run` in full, the hand-off views (three at a time) and the target scripts side by side, each into its own log under `build/flow/logs/`; fails where one fails |

`build/` is a scratch folder; a stage is rebuilt when the content of its
inputs changes. Detailed routing peaked at 38.9 GB at six threads (run
signoff-10), the ECO's routing at 40.0 GB at six (run signoff-08), on the
build machine's 48 GB; a 32 GB swap file was present, and at most 1 MB of
it was in use during either. `make signoff` from an empty folder took
5 h 49 min of stage time (runs signoff-07 and signoff-08).

## Tools

- `signoff`, the project's sign-off command, installed on the build machine.
  Only its SIGNOFF PASS counts as signed off.
- OpenROAD-flow-scripts with the ASAP7 platform (synthesis), OpenROAD (own
  stages), Yosys with read_slang, Verilator, Icarus Verilog, KLayout.
- rumur (Debian package) for `make model`.

## Repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file, top `zander_ha` |
| `tb/`, `model/zha_ref_model.sv` | top-level testbench and reference model |
| `tests/` | the four-state reset check and test inputs |
| `model/` | Murphi models of the ordering protocol |
| `constraints/` | SDC by mode (`func`, `shift`) and the flow SDC |
| `flow/`, `scripts/`, `Makefile`, `mk/` | synthesis settings, the own Tcl stages, target scripts and hand-off views |
| `signoff/` | sign-off configuration, locked limits, IR feed points and open items |
| `doc/` | specification, ports and registers, design review |
| `runs/` | run table, run records and layout pictures |
