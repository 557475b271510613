# Zander-HA

Zander-HA is the address home agent of one fabric quadrant of a server
chiplet. It takes DMA reads and writes of up to 4 KB from the coherent fabric
on its west edge, finds the home die of every 64-byte line through a NUMA
address map, sends each line over the die-to-die adapter on its east edge, and
returns read data and write completions in request order per stream. It is one
flat ASAP7 block at 1.0625 GHz (941 ps) with 20 single-port SRAM macros.

![Routed layout, signal and grid metals M2 to M7, run signoff-04](runs/routed.png)

The RTL is frozen and the outline fixed at 304.56 by 203.04 um. The design has
been taken through the whole flow to a GDS four times. The latest was one
`make signoff` from an empty build folder on a new machine (run signoff-04,
commit ec48f52), with detailed routing stopped after two passes of the
router, which left 4,748 violations. That run took 3 hours 54 minutes (14,054 s) at eight threads,
including the sign-off (60 minutes), the hand-off views and the target
scripts. It is not signed off (see Status). One RTL change followed it, for
the sign-off's rtl check (run rtl-01), and has been taken through synthesis
and placement but not yet to a layout.

## Targets

Measured on the commit and run named in each row. Bench figures rest on the
abstract SRAM models and are estimates.

| target | specification | measured | run |
|---|---|---|---|
| setup slack, routed, extracted, SS with OCV, `func` | 0 | **-194.2 ps, 3,806 endpoints, TNS -309.9 ns** (-178.5 in signoff-02); TT and FF met | signoff-04, ec48f52 |
| setup slack, `shift` | 0 | **-0.7 ps at SS, 3 endpoints from `rst_n`** | signoff-04, ec48f52 |
| hold slack, routed, extracted | 0 | **-26.3 ps at FF, 580 endpoints, TNS -2.54 ns**, scan inputs (-41.2 ps and 919 in signoff-02); -13.6 ps at TT, -0.7 ps at SS | signoff-04, ec48f52 |
| setup after global routing, SS, scan_en held | 0 | -27.7 ps, 506 endpoints (-15.0 ps in grt-03) | signoff-04 (grt-04), ec48f52 |
| clock insertion delay, routed, extracted, late with OCV | at most 350 ps | **486.5 ps at SS**, 343.2 ps at FF (527.3 and 358.6 in route-02) | make targets on signoff-04 |
| clock skew, macro pins included | at most 80 ps | **135.8 ps at SS, 108.5 ps at FF** (204.1 and 148.8 in route-02); flops within 67.2 ps of their mean, macro pins 71.5 ps before to 10.0 ps after it (5 of 20 in the window of 25 to 5 ps before) | make targets on signoff-04 |
| clock slew at TT | at most 60 ps | **88.9 ps, 115 of 26,588 clock pins over** (73.9 ps and 69 in signoff-02) | signoff-04 |
| port register skew, `clk` | at most 47 ps | passes (49.2 ps in signoff-02) | signoff-04 |
| `csr_clk` insertion and skew | 350 and 80 ps | 87.3 ps and 3.4 ps at SS | make targets on signoff-04 |
| hold buffers | under 10% of standard-cell area | 2.27% (6,239 buffers, 454.8 um2) | make targets on signoff-04 |
| SLVT share of cells | at most 25% | 9.4% of 126,309 cells | make targets on signoff-04 |
| static IR drop | at most 3% per rail | VDD 2.66% (18.6 mV), VSS 2.01% (14.1 mV), feed points every 30 um on M9 | signoff-04 |
| power at TT, bench workload | none set | 171.9 mW, 120.4 mW of it in the macros | signoff-04 |
| starting utilisation | 52% | 51.6% before placement on the fixed outline; 54.8% of standard cells at the end | make targets on signoff-04 |
| outline | 3:2, west and east short, fixed at RTL freeze | 304.56 x 203.04 um, die 61,838 um2 (fixed) | signoff-04 |
| pins per edge | about 700 on each short edge | west 679, east 641, north 82, south 38 | make targets on signoff-04 |
| global-route overflow | none | 0, 1.475 m of wire | signoff-04 (grt-04) |
| detailed routing | no violation | **4,748 router violations after two passes**; 4,060 in 30 rules in sign-off's routing check, no open net; 162 shorts in its layout trace | signoff-04 (route-04) |
| DRC in rules that stock blocks keep clean | none | **235 markers in 7 rules** on the unfinished routing (131 of 651 windows read) | signoff-04 |
| RTL against the final netlist | every register matched | **5,202 of 26,862 registers unmatched** on the layout; every item passes on the synthesized netlist of the kept registers | signoff-04; rtl-01, afcc1f5 |
| full sign-off | SIGNOFF PASS | **SIGNOFF OPEN, not signed off**: 20 checks pass, 8 open | signoff-04, ec48f52 |
| standard cells | about 50,000 | 113,255 after synthesis, 116,805 after placement (119,255 with the kept registers) | signoff-04; rtl-01 |
| scan chains | 16 on `clk`, one on `csr_clk` | 17 chains, 26,582 flops, every bit flushed in the shift simulation of the final netlist | make targets on signoff-04 |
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
the project's own target scripts; the hand-off views; CI. In signoff-04
these checks pass: lock, size, placement, structure, design, grid, equiv,
bench, crossings, coverage, mutants, parasitics, corners, power, macros,
gatesim, ir, exceptions, constrained and sdc.

Open, each with its cause in `signoff/pending`, `doc/design_review.rst` or
the run records:

- Setup at SS misses by 194 ps (178 ps in signoff-02, 118 ps in the cut-off
  signoff-03). The worst path loses 97 ps to clock skew between two leaves
  and about 280 ps to two long wires. The timing that repair works on at
  global routing reads 100 to 135 ps better than the extracted layout, so
  the flow stops repairing too early (run signoff-04).
- Hold misses by 26 ps at FF on 580 scan inputs, and 17 pins break the slew
  limit. The ECO stage (`make eco`) mends both in its repair: in run eco-03
  Vt swaps took setup from -162.5 to -83.7 ps on the flow's own extraction,
  839 buffers cleared hold and 194 buffers the long wires. Its incremental
  detailed routing fails: in eco-03, as in eco-01, the router's first pass
  had no violation at 20% and about two million at 30 to 40%, although no
  routed cell moved this time. A probe with Vt swaps alone exploded the same
  way, so the swaps trigger it; the stage is not part of `make signoff`
  until the swaps come after its routing.
- Detailed routing stops after two passes on purpose, with 4,748
  violations. Each pass takes 35 to 60 minutes and about 48 GB at eight
  threads, so the sign-off rests on a dirty layout, and drc, lvs and routing
  fail there (design review L7).
- The clock insertion delay and skew miss after four attempts (design review
  L6, runs cts-02, cts-03 and signoff-04), and 115 clock pins break the 60 ps slew limit
  at TT. Insertion fell from 527 to 487 ps and skew from 204 to 136 ps at
  SS, and the macro clock pins now land 72 ps before to 10 ps after the
  flop mean (up to 133 ps after it in route-02).
- The rtl check fails on the signoff-04 layout because synthesis merged
  registers; the RTL now keeps them and the check passes every item on the
  synthesized netlist (run rtl-01), but no layout has been built from it.
- The request rate is 2.021 cycles per line against 2.0 (design review L2,
  three attempts).

Runs and their records are in `runs/`; the checks that the project writes,
and how each was seen to fail, are in `runs/own-checks.rst`.

## Building and testing

The test command, which CI runs through `.ci/run`:

    make ci

It runs `signoff run signoff/zander_ha.toml --only lock,design,bench,goals,mutants,coverage`,
the four-state reset check (`make xcheck`), and the flow from synthesis
through placement with its checks and `signoff run --early` on the placed
database (`make ci-flow`). From an empty build folder in a fresh clone, with
an empty home folder and on seven cores, `.ci/run` took 1,519 s on commit
ec48f52 and 1,562 s on the RTL of afcc1f5, and 1,577 s on b441d78 (mutants about 5 minutes, the flow through
placement most of the rest). Other targets:

| target | what it does |
|---|---|
| `make bench`, `make coverage`, `make mutants` | the testbench runs, coverage and mutants on the RTL |
| `make model` | the two Murphi models of the ordering protocol (about seven minutes, outside CI) |
| `make synth`, `floorplan`, `pdn`, `scan`, `global-place`, `stitch`, `place` | the flow through placement, each stage saving a database under `build/flow/` |
| `make tree`, `cts`, `global-route`, `route`, `final`, `gds` | clock tree, repair, routing, fill and the GDS |
| `make congestion` | the router's congestion picture |
| `make eco` | timing ECO on the routed database (Vt swaps, hold and slew buffers, incremental routing); its routing fails and it is not part of `make signoff`, see runs eco-01 to eco-03 |
| `make check-floorplan` | holds the placed design to the floorplan and scan targets |
| `make targets` | the own target scripts: scan shift simulation, clock report at SS and FF, hold-buffer share, SLVT share, utilisation and pins per edge, IR feed points |
| `make handoff` | GDS, LEF abstract with pin order per edge, Liberty and SPEF at SS, TT and FF, netlists, SDC of both modes, under `build/flow/views/` |
| `make signoff` | everything above from a clean checkout to GDS, then `signoff run` in full, the hand-off views and the target scripts; fails where one fails |

`build/` is a scratch folder; a stage is rebuilt when the content of its
inputs changes. Detailed routing needs about 48 GB of memory at eight threads;
the build machine had 48 GB and a 32 GB swap file.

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
