# Zander-HA

Zander-HA is the address home agent of one fabric quadrant of a server
chiplet. It takes DMA reads and writes of up to 4 KB from the coherent fabric
on its west edge, finds the home die of every 64-byte line through a NUMA
address map, sends each line over the die-to-die adapter on its east edge, and
returns read data and write completions in request order per stream. It is one
flat ASAP7 block at 1.0625 GHz (941 ps) with 20 single-port SRAM macros.

![Routed layout, signal and grid metals M2 to M7, run signoff-06](runs/routed.png)

The RTL is frozen and the outline fixed at 304.56 by 203.04 um. The latest
sign-off of a complete layout is run signoff-06 (commit 110f78f), built from
the final RTL with detailed routing stopped after two passes and the ECO's
Vt swaps: SIGNOFF FAIL (see Status). A clean rebuild with the current flow,
`make signoff` from an empty folder (run signoff-07), routed the design to
zero router violations in seven passes, in 98.6 minutes and 38.2 GB at six
threads with no swap in use, after a fix to global routing found on the
way. It then stopped in the ECO, whose single router pass left 8,616
violations on that clean routing. The ECO now routes until no violation is
left, and has not run yet. The last `make signoff` that reached its end was
signoff-04, in 3 hours 54 minutes.

## Targets

Measured on the commit and run named in each row. Bench figures rest on the
abstract SRAM models and are estimates.

| target | specification | measured | run |
|---|---|---|---|
| setup slack, routed, extracted, SS with OCV, `func` | 0 | **-49.3 ps, 657 endpoints, TNS -8.79 ns** (-194.2 ps in signoff-04); TT and FF met | signoff-06, 110f78f |
| setup slack, `shift` | 0 | **-35.4 ps at SS, 30 endpoints from `rst_n`** | signoff-06, 110f78f |
| hold slack, routed, extracted | 0 | **-29.9 ps at FF, 516 endpoints, TNS -2.93 ns**, scan inputs; -21.1 ps at TT, -10.9 ps at SS | signoff-06, 110f78f |
| setup after global routing, SS, scan_en held | 0 | -38.8 ps, TNS -8.52 ns, with the new clock structure (-37.9 ps and -14.0 ns in grt-05 on the old tree); -76.4 ps extracted after routing and -49.3 ps after the ECO in signoff-06 | grt-07 (cts-04), grt-05, signoff-06 |
| clock insertion delay, routed, extracted, late with OCV | at most 350 ps | **457.0 ps at SS**, 314.0 ps at FF (486.5 and 343.2 in signoff-04); the new structure, routed in two router passes and extracted, reads **430.6 ps at SS** and 337.8 ps at FF | make targets on signoff-06; route-07 (cts-04) |
| clock skew, macro pins included | at most 80 ps | **135.9 ps at SS, 101.1 ps at FF** (103.3 ps at SS and 82.5 ps at FF for the new structure, routed and extracted, run route-07) (135.8 and 108.5 in signoff-04); flops within 74.7 ps of their mean, macro pins 88.9 to 7.2 ps before it (5 of 20 in the window of 25 to 5 ps before) | make targets on signoff-06 |
| clock slew at TT | at most 60 ps | **76.3 ps, 158 of 26,747 clock pins over** (88.9 ps and 115 in signoff-04); **112.4 ps on 390 pins** on signoff-07's routing without its ECO | signoff-06; signoff-07 probe |
| port register skew, `clk` | at most 47 ps | passes (49.2 ps in signoff-02) | signoff-04 |
| `csr_clk` insertion and skew | 350 and 80 ps | 86.7 ps and 3.7 ps at SS | make targets on signoff-06 |
| hold buffers | under 10% of standard-cell area | 1.67% (4,632 buffers, 337.7 um2) | make targets on signoff-06 |
| SLVT share of cells | at most 25% | 12.2% of 127,010 cells | make targets on signoff-06 |
| static IR drop | at most 3% per rail | VDD 2.67% (18.7 mV), VSS 2.11% (14.7 mV), feed points every 30 um on M9; **VDD 3.89%** at three rail stubs beside macros on the routing of signoff-07 without its ECO | signoff-06; signoff-07 probe |
| power at TT, bench workload | none set | 172.7 mW | signoff-06 |
| starting utilisation | 52% | 52.0% before placement on the fixed outline; 55.2% of standard cells at the end | make targets on signoff-06 |
| outline | 3:2, west and east short, fixed at RTL freeze | 304.56 x 203.04 um, die 61,838 um2 (fixed) | signoff-04 |
| pins per edge | about 700 on each short edge | west 679, east 641, north 82, south 38 | make targets on signoff-06 |
| global-route overflow | none | 0, 1.518 m of wire | grt-05 |
| detailed routing | no violation | 0 router violations after seven passes (signoff-07), and no short or open in the layout trace of that routing without the ECO; then **8,616 after the ECO's single pass**; signoff-06: 5,280 after two passes, 4,134 in 30 rules in sign-off's routing check, 135 shorts in its layout trace | signoff-07; signoff-06 (route-05) |
| DRC in rules that stock blocks keep clean | none | **1 marker** (V1.S.2) on signoff-07's routing without its ECO; 237 markers in 10 rules on signoff-06's unfinished routing (131 of 651 windows read) | signoff-07 probe; signoff-06 |
| RTL against the final netlist | every register matched | **1 register differs, 640 unmatched, 4 outputs**, a fault of the check (`tool:` row); every item passes on the synthesized netlist, on the database before scan insertion and on signoff-07's routing without its ECO | signoff-06; rtl-01; rtl-02; signoff-07 probe |
| full sign-off | SIGNOFF PASS | **SIGNOFF FAIL, not signed off**: 19 checks pass; electrical fails only on its pending row, now removed; 7 open (signoff-06). The probe of signoff-07's routing without its ECO: SIGNOFF FAIL, 19 pass, routing and lvs pass but for their rows (now removed), ir and electrical fail, drc, slack, clocks and goals open | signoff-06, 110f78f; signoff-07 probe |
| standard cells | about 50,000 | 113,255 after synthesis, 116,805 after placement (119,255 with the kept registers) | signoff-04; rtl-01 |
| scan chains | 16 on `clk`, one on `csr_clk` | 17 chains, 26,741 flops, every bit flushed in the shift simulation of the final netlist | make targets on signoff-06 |
| `bench_request_cycles_per_line` | at most 2.0 | **2.021 (missed)** | bench workload |
| `bench_response_cycles_per_line` | at most 2.0 | 1.330 | bench workload |
| single-stream read rate | 2.0 cycles per line | **2.220 (missed)** | bench workload |
| testbench | every run passes | 12 of 12 runs | signoff-04 |
| coverage | 90% of lines and branches | 100% of lines, 99.55% of branches (446 of 448) | signoff-04 |
| mutants | 26 of 30 and 14 of 20 caught | 30 of 30 and 20 of 20 | signoff-04 |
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
reordered by clock leaf; the flow through global routing without overflow;
the project's own target scripts; the hand-off views from the final database,
each checked against it; CI; an ECO stage on the routed database. In signoff-04 these checks pass: lock,
size, placement, structure, design, grid, equiv, bench, crossings,
coverage, mutants, parasitics, corners, power, macros, gatesim, ir,
exceptions, constrained and sdc. signoff-06 passes the same, with lock run
in the checkout, and the electrical check has no miss left.

Open, each with its cause in `signoff/pending`, `doc/design_review.rst` or
the run records:

- The figures of the targets table come from signoff-06 (commit 110f78f)
  unless a row names another run. The clean rebuild of signoff-07 is the
  first layout with the new clock structure, the shift repair pass, the new
  power grid and routing to zero violations. Its ECO failed its own check,
  so it has no fill, GDS or sign-off yet. Before the ECO it read -89.0 ps of
  setup at SS and -24.7 ps of hold at FF, extracted.
- Setup at SS misses by 49 ps on 657 endpoints in signoff-06. The worst path
  loses 88 ps to clock skew between two leaves, which the new clock
  structure addresses. Shift setup missed by 35 ps on 30 paths from `rst_n`
  through the scan-mode reset bypass; the reset pins stay asynchronous in
  shift, bounded to one `clk` period, and a repair pass under the shift
  constraints now meets these paths after the tree (run grt-06).
- Hold misses by 30 ps at FF on 516 scan inputs in signoff-06. The ECO had
  stopped at Vt swaps because the incremental router exploded after every
  change (eco-01, eco-03, eco-04). The cause was the extraction in the same
  session, which rewrites every wire: the ECO now extracts in a session of
  its own and repairs setup in both modes, hold and slew with new and
  resized cells, then routes incrementally. In signoff-07 it met both modes
  on its estimate with 1,085 hold buffers, and after its single router pass
  read -0.4 ps of hold and -133.1 ps of setup, extracted on a layout with
  8,616 violations left; the check failed it, and it now routes to zero
  (not yet run). Hold repair at global routing was
  tried with a 16 ps margin measured against the extraction and dropped,
  since every buffer reran the incremental router (grt-06).
- Detailed routing of signoff-06 stopped after two passes, with 5,280
  violations, and drc, lvs (135 shorts) and routing fail there. The stage
  now runs the router until it finds no violation. In signoff-07 it reached
  zero in seven passes (47,134, 5,395, 3,185, 46, 3, 3, 0) in 98.6 minutes
  at six threads, peaking at 38.2 GB by the router's count, with the rails'
  V1 cuts at one every 0.18 um (route-06). The ECO's routing beside both
  corners' timing peaked at 42.5 GB and touched 1 GB of swap while CI ran
  beside it; it now routes in a session of its own, without that timing.
  The routing before the ECO, taken through fill and GDS by hand and signed
  off as a probe, passes the routing check and the layout trace, and the
  DRC deck finds one marker (V1.S.2).
- Static IR drop on VDD reads 3.89% on that probe against 3% (2.67% in
  signoff-06), at three short rail pieces beside macros in the north half
  that each carry a clock leaf buffer; every other point is under 3%. The
  cause was not traced further.
- The clock insertion delay and skew missed in signoff-06 (457.0 ps and
  135.9 ps at SS) after four attempts at the tree builder's settings. The
  tree now has a fixed H-tree trunk to eight taps, a local tree per tap and
  the clock gates at the leaves (run cts-04). Routed in two router passes
  and extracted (route-07) it read 430.6 ps and 103.3 ps at SS and 337.8
  and 82.5 ps at FF. On the placement of the clean rebuild the same scripts
  give 436.0 ps and 148.1 ps at SS at the global-route estimate, the tails
  being gated egress registers. The kit's extraction rules give the trunk's
  wide wires no lower resistance, and five further changes to the trunk and
  the local trees missed at the tree's estimate (run cts-05).
- The sign-off's rtl check is open as a fault of the command (a `tool:`
  row): it passes on the database before scan insertion and after the
  tree's repair, and fails on the other stage databases (one register,
  `u_rob.entry_slot`, differs and about 640 are unmatched), although the
  registers' pins do not change between a passing and a failing database
  and equiv proves every stage's netlist equal to the synthesized one (run
  rtl-02). The rtl check on the synthesized netlist (rtl-01) and on the
  database before scan insertion, joined by equiv in every sign-off run,
  stand in for it. With signoff 1.6d the check fails the same way (run
  rtl-03).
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
ec48f52 and 1,562 s on the RTL of afcc1f5, 1,577 s on b441d78, 1,387 s on 622807d, 1,797 s on 110f78f (beside a sign-off run), 1,340 s on 44338b2, 1,119 s on b040879 (beside the ECO of signoff-07) and 1,165 s on 1341843 (mutants about 5 minutes, the flow through
placement most of the rest). Other targets:

| target | what it does |
|---|---|
| `make bench`, `make coverage`, `make mutants` | the testbench runs, coverage and mutants on the RTL |
| `make model` | the two Murphi models of the ordering protocol (about seven minutes, outside CI) |
| `make synth`, `floorplan`, `pdn`, `scan`, `global-place`, `stitch`, `place` | the flow through placement, each stage saving a database under `build/flow/` |
| `make tree`, `cts`, `global-route`, `route`, `eco`, `final`, `gds` | clock tree, repair, routing, the ECO, fill and the GDS |
| `make congestion` | the router's congestion picture |
| `make eco` | timing ECO on the routed database, in four sessions: extraction, repair of setup in both modes, hold and slew with new and resized cells and new guides for their nets, routing of the change to zero violations with its extracted slack, and a check against the routed database; part of `make signoff`, see runs eco-06 and signoff-07 |
| `make check-floorplan` | holds the placed design to the floorplan and scan targets |
| `make targets` | the own target scripts: scan shift simulation, clock report at SS and FF, hold-buffer share, SLVT share, utilisation and pins per edge, IR feed points |
| `make handoff` | from the final database: GDS, LEF abstract with a pin-order file per edge, early and late Liberty for each mode at SS, TT and FF, SPEF per corner, netlists with and without supplies and physical cells, SDC per mode and corner against the clock pin, under `build/flow/views/`, each checked against the database (about 55 minutes) |
| `make signoff` | everything above from a clean checkout to GDS, then `signoff run` in full, the hand-off views and the target scripts; fails where one fails |

`build/` is a scratch folder; a stage is rebuilt when the content of its
inputs changes. Detailed routing runs at six threads and peaked at 38.2 GB
(run signoff-07) on the build machine's 48 GB; a 32 GB swap file was
present and unused by it.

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
