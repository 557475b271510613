# Zander-HA

Zander-HA is the address home agent of one fabric quadrant of a server
chiplet. It takes DMA reads and writes of up to 4 KB from the coherent fabric
on its west edge, finds the home die of every 64-byte line through a NUMA
address map, sends each line over the die-to-die adapter on its east edge, and
returns read data and write completions in request order per stream. It is one
flat ASAP7 block at 1.0625 GHz (941 ps) with 20 single-port SRAM macros.

![Routed layout, signal and grid metals M2 to M7, run route-01](runs/routed.png)

The design has been taken once through the whole flow to a GDS, however
dirty: scan chains, clock tree, a global route without overflow, and two
passes of the detailed router that leave 8,171 violations. It is not signed
off, and the RTL is not frozen (see Status).

## Targets

Measured on the commit and run named in each row. Bench figures rest on the
abstract SRAM models and are estimates.

| target | specification | measured | run |
|---|---|---|---|
| placed setup slack, slow corner, functional SDC with OCV | no worse than -47 ps (5% of 941 ps) | +26.3 ps, TNS 0 | place-07, ec33f3c |
| setup slack after the tree and after global routing, slow corner, scan_en held | 0 | **-52.2 ps, then -131.3 ps, every worst path into a clock gate enable** | cts-01, grt-01 |
| hold after the tree, fast corner, 3 ps margin | 0 | met; -53 ps after global routing, left to the ECO | cts-01, grt-01 |
| clock insertion delay, routed, extracted, late with OCV | at most 350 ps | **472.0 ps at SS**, 334.4 ps at FF | make targets on route-01 |
| clock skew, macro pins included | at most 80 ps | **168.3 ps at SS, 129.4 ps at FF**; macro pins 95 ps to 9 ps before the flop mean against a budget of 25 to 5 | make targets on route-01 |
| `csr_clk` insertion and skew | 350 and 80 ps | 88.1 ps and 3.2 ps at SS | make targets on route-01 |
| hold buffers | under 10% of standard-cell area | 1.54% (4,052 buffers) | make targets on cts-01 |
| SLVT share of cells | at most 25% | 9.3% | make targets on grt-01 |
| starting utilisation | 52% | 51.7% (52.2% at the floorplan's own count) | make targets, place-07 |
| outline | 3:2, west and east short | 304.56 x 203.04 um (not frozen) | place-07 |
| pins per edge | about 700 on each short edge | west 679, east 641, north 82, south 38 | make targets |
| global-route overflow | none | 0, 1.52 m of wire | grt-01 |
| detailed routing | no violation | **8,171 router violations after two passes**; sign-off's layout trace finds 319 shorts | route-01, signoff run on aa8ba9a |
| full sign-off | SIGNOFF PASS | **SIGNOFF FAIL**: 19 checks pass; rtl, structure, routing, drc, lvs, slack (setup -419 ps at SS, all into clock gate enables; hold -41 ps at FF), clocks, electrical and record fail | signoff run on aa8ba9a |
| standard cells | about 50,000 | 115,254 after placement (NUM_REGIONS = 12) | place-07 |
| scan chains | 16 on `clk`, one on `csr_clk` | 17 chains, 26,586 flops, every bit flushed in the shift simulation | make targets on grt-01 |
| `bench_request_cycles_per_line` | at most 2.0 | **2.021 (missed)** | bench workload, 8ffe2c0 |
| `bench_response_cycles_per_line` | at most 2.0 | 1.330 | bench workload, 8ffe2c0 |
| single-stream read rate | 2.0 cycles per line | **2.220 (missed)** | bench workload, 8ffe2c0 |
| testbench | every run passes | 12 of 12 | make bench, 8ffe2c0 |
| coverage | 90% of lines and branches | 100% of lines, 99.6% of branches | make coverage, 8ffe2c0 |
| mutants | 26 of 30 and 14 of 20 caught | 29 of 30 and 19 of 20 | make mutants, 8ffe2c0 |
| four-state reset check | no unknown control output | passes | make xcheck |
| ordering models | no error or deadlock | both pass at every size, about 7 minutes | make model |

## Status

Closed: the specification with the ports and registers and the design review
table; two Murphi models; the RTL of every unit at full size; the testbench
with its reference model (every run passes, coverage and mutants pass); the
constraints of both modes; scan chains stitched by location and reordered by
clock leaf; the flow through global routing; the project's own target
scripts; CI. The detailed routing, fill and GDS stages ran once. The ECO
stage is written but has not run, and the hand-off views were checked on the
placed database only.

Open, each with its cause in `signoff/pending`, `doc/design_review.rst` or
the run records:

- Clock gate enables miss setup by 131 ps after global routing. A gate's
  clock arrives 90 to 130 ps before its registers' and the ICG's own setup
  time is about 180 ps at the slow corner, so enables computed late in the
  cycle, such as those of the egress entries, need an RTL change: an enable
  registered a cycle ahead, or gating only where the enable comes from a
  register. Cloning the gates next to their registers made it worse
  (run record cts-01). For this reason the RTL is not frozen and the outline
  is not fixed yet.
- The clock insertion delay is above 350 ps: the tree's root sits at the
  centre of a 305 by 203 um die, 250 um from the southwest pin. The die is
  larger than planned because the design has about 115,000 cells, not 50,000.
- Detailed routing stops after two passes of the router on purpose, with
  8,171 violations, mostly on M2, where global routing used 51% of the tracks
  against 12 to 20% on M5 and M6. Each pass takes about 50 minutes and 47 GB
  (run record route-01). The ECO stage is written but has not run.
- The request rate is 2.021 cycles per line against 2.0. Three attempts are
  recorded in the design review (L2). The one that reaches 2.000 missed
  placed timing by 77 ps and is not applied.
- A single stream drains at 2.22 cycles per line in the workload: on a
  saturated `adp_rsp`, a late head line costs drain cycles for good.
- CI takes about 35 minutes, above the 20 minutes aimed at, mostly the
  mutants (9 minutes) and the flow through placement.

Runs and their records are in `runs/`; the checks that the project writes,
and how each was seen to fail, are in `runs/own-checks.rst`.

## Building and testing

The test command, which CI runs through `.ci/run`:

    make ci

It runs `signoff run signoff/zander_ha.toml --only lock,design,bench,goals,mutants,coverage`,
the four-state reset check (`make xcheck`), and the flow from synthesis
through placement with its checks and `signoff run --early` on the placed
database (`make ci-flow`). The function checks take about 9 minutes (mutants
most of it) and the flow about 24, so CI takes about 35 minutes from an empty
build folder. Other targets:

| target | what it does |
|---|---|
| `make bench`, `make coverage`, `make mutants` | the testbench runs, coverage and mutants on the RTL |
| `make model` | the two Murphi models of the ordering protocol (about seven minutes, outside CI) |
| `make synth`, `floorplan`, `pdn`, `scan`, `global-place`, `stitch`, `place` | the flow through placement, each stage saving a database under `build/flow/` |
| `make tree`, `cts`, `global-route`, `route`, `final`, `gds` | clock tree, repair, routing, fill and the GDS |
| `make congestion` | the router's congestion picture |
| `make eco` | timing ECO on the final database, for the last violations that sign-off finds |
| `make check-floorplan` | holds the placed design to the floorplan and scan targets |
| `make targets` | the own target scripts: scan shift simulation, clock report at SS and FF, hold-buffer share, SLVT share, utilisation and pins per edge, IR feed points |
| `make handoff` | GDS, LEF abstract with pin order per edge, Liberty and SPEF at SS, TT and FF, netlists, SDC of both modes, under `build/flow/views/` |
| `make signoff` | everything above from a clean checkout to GDS, then `signoff run` in full, the hand-off views and the target scripts; fails where one fails |

`build/` is a scratch folder; a stage is rebuilt when the content of its
inputs changes. Detailed routing needs about 44 GB of memory at eight threads.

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
