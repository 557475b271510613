# Zander-HA

Zander-HA is the address home agent of one fabric quadrant of a server
chiplet. It takes DMA reads and writes of up to 4 KB from the coherent fabric
on its west edge, finds the home die of every 64-byte line through a NUMA
address map, sends each line over the die-to-die adapter on its east edge, and
returns read data and write completions in request order per stream. It is one
flat ASAP7 block at 1.0625 GHz (941 ps) with 20 single-port SRAM macros.

![Routed layout, signal metals M2 to M7, run signoff-08](runs/routed.png)

The RTL is frozen and the outline fixed at 304.56 by 203.04 um. The design
is **not signed off**. The latest complete layout is run signoff-08:
`make signoff` from an empty folder (run signoff-07, continued in the same
folder after a fix to the ECO), 5 h 49 min of stage time, with detailed
routing and the ECO's routing both run to zero router violations, the
hand-off views built and checked from its final database, and the target
scripts. Its sign-off ends SIGNOFF FAIL with 20 checks passing, setup,
clock, IR, routing and DRC misses open and listed in `signoff/pending`
(see Status). Changes to the ECO's estimate, the power grid and the clock
gates followed from that run. The fixed ECO, run on the same routed
database (run signoff-09), routes to zero, gains 19 ps of setup where
signoff-08's lost 22 ps, and its layout passes the routing check; its
sign-off ends SIGNOFF FAIL with 21 checks passing and only the routing
row, now removed, failing. The grid and clock changes are judged through
global routing (run grt-09, clock skew within 80 ps at the estimate) and
are not yet in a routed layout.

## Targets

Measured on the commit and run named in each row. Bench figures rest on the
abstract SRAM models and are estimates. Figures marked "estimate" are a
stage's own estimate of a change that no built layout carries yet.

| target | specification | measured | run |
|---|---|---|---|
| setup slack, routed, extracted, SS with OCV, `func` | 0 | **-110.8 ps, 1,806 endpoints, TNS -65.6 ns**, from the ECO's long-wire buffers; -89.0 ps before the ECO; TT +131.2 ps and FF +194.1 ps | signoff-08, f589cb5 |
| setup slack, `shift` | 0 | +92.6 ps at SS | signoff-08 |
| hold slack, routed, extracted | 0 | **-1.3 ps at FF, 4 endpoints**; +10.0 ps at TT, +15.4 ps at SS | signoff-08 |
| ECO on the routed database | 0 | repaired to setup +0.1 ps and hold +5.0 ps on its estimate, now with every changed net estimated from placement; routed to zero violations and extracted: **setup -70.1 ps (1,425 endpoints, TNS -29.3 ns), hold -12.3 ps at FF (3 endpoints)**, against -89.0 and -24.7 ps before the ECO and -110.8 and -1.3 ps with the ECO of signoff-08 | signoff-09, 4f5f91f |
| clock insertion delay, routed, extracted, late with OCV | at most 350 ps | **464.9 ps at SS, 369.3 ps at FF**; with the grid of pdn-01 and the tree of cts-06, rebuilt through global routing: 355.0 ps at SS and 256.2 ps at FF at the global-route estimate | make targets on signoff-08; grt-09 |
| clock skew, macro pins included | at most 80 ps | **138.3 ps at SS, 115.3 ps at FF**; flops within 87.2 ps of their mean, macro pins 51.1 ps before to 35.3 ps after it (4 of 20 in the window); grt-09 estimate: 76.4 ps at SS, 55.4 ps at FF, 14 of 20 macro pins in the window | make targets on signoff-08; grt-09 |
| clock slew at TT | at most 60 ps | **111.6 ps, 379 of 26,747 clock pins over**, behind gate copies of 32 registers; estimate with cts-06: no register, gate or tree-buffer pin over 60 ps at SS or TT, 4 trunk and port pins at TT | signoff-08; cts-06 |
| port register skew, `clk` | at most 47 ps | 42.8 ps at SS | signoff-08 |
| `csr_clk` insertion and skew | 350 and 80 ps | 87.4 ps and 4.5 ps at SS | make targets on signoff-08 |
| hold buffers | under 10% of standard-cell area | 2.46% (6,939 buffers, 505.9 um2) | make targets on signoff-08 |
| SLVT share of cells | at most 25% | 10.4% of 128,927 cells | make targets on signoff-08 |
| static IR drop | at most 3% per rail | **VDD 3.88% (27.2 mV)** at a clock leaf buffer in a macro pair channel, VSS 2.88% (20.1 mV), feed points every 30 um on M9; estimate with the grid of pdn-01 on the same placement: VDD 2.16%, VSS 1.99% | signoff-08; pdn-01 |
| power at TT, bench workload | none set | 177.0 mW | signoff-08 |
| starting utilisation | 52% | 52.0% before placement on the fixed outline; 56.2% of the core at the end | make targets and sign-off on signoff-08 |
| outline | 3:2, west and east short, fixed at RTL freeze | 304.56 x 203.04 um, die 61,838 um2 (fixed); the sign-off's die area goal passes | signoff-08 |
| pins per edge | about 700 on each short edge | west 679, east 641, north 82, south 38 | make targets on signoff-08 |
| global-route overflow | none | 0, 1.497 m of wire; 0 and 1.515 m with the grid of pdn-01 and the tree of cts-06 (setup -35.1 ps with `scan_en` held, hold -21.4 ps, at the estimate) | grt-08 (signoff-07); grt-09 |
| detailed routing | no violation | 0 router violations after seven passes, and 0 after the ECO's five; the sign-off's routing check finds none with the fixed ECO (signoff-09), and found 17 metal spacing violations beside the clock trunk with signoff-08's ECO | signoff-07, signoff-08, signoff-09 |
| DRC in rules that stock blocks keep clean | none | **1 marker** (V1.S.2), a router V1 18.4 nm from a V1 inside a clock gate cell (131 of 651 windows read) | signoff-08 |
| LVS | no short or open | passes | signoff-08 |
| RTL against the final netlist | every register matched | passes (7 of 7 items) | signoff-08 |
| full sign-off | SIGNOFF PASS | **SIGNOFF FAIL, not signed off**: 21 checks pass; routing fails only on its pending row, now removed; ir, drc, slack, clocks and goals open (signoff-09, setup -70.1 ps, hold -12.3 ps). signoff-08: 20 pass, routing (17 spacing violations) and electrical (its stale row) fail | signoff-09, signoff-08 |
| standard cells | about 50,000 | 115,290 after synthesis, 128,927 in the final layout with hold buffers and repair | signoff-08 |
| scan chains | 16 on `clk`, one on `csr_clk` | 17 chains, 26,741 flops, every bit flushed in the shift simulation of the final netlist | make targets on signoff-08 |
| `bench_request_cycles_per_line` | at most 2.0 | **2.021 (missed)** | bench workload, signoff-08 |
| `bench_response_cycles_per_line` | at most 2.0 | 1.330 | bench workload, signoff-08 |
| single-stream read rate | 2.0 cycles per line | **2.220 (missed)** | bench workload, signoff-08 |
| testbench | every run passes | 12 of 12 runs, and on the final netlist (gatesim, 24 of 24 items) | signoff-08 |
| coverage | 90% of lines and branches | 100% of lines, 99.55% of branches (446 of 448) | signoff-08 |
| mutants | 26 of 30 and 14 of 20 caught | 30 of 30 and 20 of 20 | signoff-08 |
| hand-off views | each checked against the final database | every item of the view check passes, models within 0.002 ps of the flat timing | make handoff on signoff-08 |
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
reordered by clock leaf; the flow through global routing without overflow,
detailed routing to zero router violations and an ECO that routes its change
to zero; the project's own target scripts; the hand-off views from the final
database, each checked against it; CI. In signoff-08 these checks pass:
size, structure, placement, grid, design, bench, equiv, crossings,
coverage, mutants, lvs, macros, power, parasitics, corners, gatesim, rtl,
exceptions, constrained and sdc.

Open, each with its cause in `signoff/pending`, `doc/design_review.rst` or
the run records. Three changes below are in the flow and judged at their
stage, and the next `make signoff` builds them from the power grid on:

- Setup at SS misses by 110.8 ps on 1,806 endpoints after the ECO (-89.0
  ps before it). The ECO had timed every net that it created or changed
  with no wire, because it estimated nothing beyond the routed nets'
  extraction, so its long-wire BUFx2 buffers read as met and cost up to 70
  ps once routed; all of the 300 worst endpoints pass through cells that
  the ECO added (run signoff-08). The ECO now estimates every changed net
  from placement and gives new guides only to the nets whose pins changed.
  On signoff-08's routed database it then starts from the routed figure
  and meets both modes on its estimate (setup +0.1 ps, hold +5.0 ps). A
  first run left the 1,274 nets that the repair created without guides,
  and the ECO check failed it; each changed net is now made again inside
  the global router's incremental window. Routed to zero and extracted
  (run signoff-09), setup reads -70.1 ps on 1,425 endpoints and hold -12.3
  ps on 3: better than before the ECO, but 70 ps below its estimate, for a
  reason not yet traced. Hold misses by 1.3 ps at FF on 4 scan inputs in
  signoff-08.
- The clock misses insertion (464.9 ps at SS) and skew (138.3 ps) in the
  clock report, and slew at TT on 379 register clock pins behind gate
  copies of 32 registers. Tree structures and settings were tried in runs
  cts-01 to cts-05. Run cts-06 found that a copy of 32 registers spans up
  to 184 um, which no gate of the kit drives within 60 ps at SS, and that
  the tree builder's buffers had no slew bound. Copies of at most 16
  registers within 30 um and a slew repair of the tree's buffers give, on
  signoff-07's placement, no clock pin over 60 ps but the trunk and ports,
  skew 75.8 ps at SS and 49.2 ps at FF, and insertion 417.6 ps at SS and
  317.7 ps at FF. Rebuilt from the power grid through global routing with
  the grid of pdn-01 (run grt-09), the clock report at the global-route
  estimate reads 355.0 ps and 76.4 ps at SS and 256.2 and 55.4 ps at FF;
  in signoff-07 the routed insertion came out 29 ps above that estimate.
- Static IR drop on VDD reads 3.88% against 3% at a clock leaf buffer in
  a macro pair channel. Run pdn-01 traced it to channels that hold one M5
  pair for 4.4 um of rows and to VDD's last row of feed points, 28.7 um
  below the top edge. The grid now adds a pair at every row end beside a
  macro and an M6 pair and a VDD M8 strap along the top edge: 2.16% on the
  same placement, by estimate.
- The sign-off's routing check found 17 metal spacing violations on M6
  and M7 in signoff-08, between the clock trunk's 0.16 um wires and signal
  wires that its ECO's router placed 0.032 um from them, where 0.072 um is
  needed. The router counted none. With the fixed ECO (signoff-09) the
  check finds none. Why the first ECO's routing did it is not traced.
- The DRC deck finds one V1.S.2 marker: a router V1 on a clock gate's pin
  lies 18.4 nm corner to corner from a V1 inside the cell, a rule that the
  kit's technology LEF does not carry, so the router can't see it.
- The sign-off's rtl check passes on signoff-08's final database, and its
  `tool:` row is removed. It still fails on the scan, stitched and placed
  databases (runs rtl-02 and rtl-03), which the sign-off does not judge.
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
ec48f52 and 1,562 s on the RTL of afcc1f5, 1,577 s on b441d78, 1,387 s on 622807d, 1,797 s on 110f78f (beside a sign-off run), 1,340 s on 44338b2, 1,119 s on b040879 (beside the ECO of signoff-07), 1,165 s on 1341843 and 1,295 s on 36bbea4 (beside the ECO of signoff-09) (mutants about 5 minutes, the flow through
placement most of the rest). Other targets:

| target | what it does |
|---|---|
| `make bench`, `make coverage`, `make mutants` | the testbench runs, coverage and mutants on the RTL |
| `make model` | the two Murphi models of the ordering protocol (about seven minutes, outside CI) |
| `make synth`, `floorplan`, `pdn`, `scan`, `global-place`, `stitch`, `place` | the flow through placement, each stage saving a database under `build/flow/` |
| `make tree`, `cts`, `global-route`, `route`, `eco`, `final`, `gds` | clock tree, repair, routing, the ECO, fill and the GDS |
| `make congestion` | the router's congestion picture |
| `make eco` | timing ECO on the routed database, in four sessions: extraction, repair of setup in both modes, hold and slew with new and resized cells (every changed net estimated from placement) and new guides for the nets whose pins changed, routing of the change to zero violations with its extracted slack, and a check against the routed database; part of `make signoff`, see runs eco-06, signoff-07 and signoff-08 |
| `make check-floorplan` | holds the placed design to the floorplan and scan targets |
| `make targets` | the own target scripts: scan shift simulation, clock report at SS and FF, hold-buffer share, SLVT share, utilisation and pins per edge, IR feed points |
| `make handoff` | from the final database: GDS, LEF abstract with a pin-order file per edge, early and late Liberty for each mode at SS, TT and FF, SPEF per corner, netlists with and without supplies and physical cells, SDC per mode and corner against the clock pin, under `build/flow/views/`, each checked against the database (about 55 minutes) |
| `make signoff` | everything above from a clean checkout to GDS, then `signoff run` in full, the hand-off views and the target scripts; fails where one fails |

`build/` is a scratch folder; a stage is rebuilt when the content of its
inputs changes. Detailed routing runs at six threads and peaked at 38.2 GB
(run signoff-07), the ECO's routing at 40.0 GB (run signoff-08), on the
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
