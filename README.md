# Zander-HA

Zander-HA is the address home agent of one fabric quadrant of a server
chiplet. It takes DMA reads and writes of up to 4 KB from the coherent fabric
on its west edge, finds the home die of every 64-byte line through a NUMA
address map, sends each line over the die-to-die adapter on its east edge, and
returns read data and write completions in request order per stream. It is one
flat ASAP7 block at 1.0625 GHz (941 ps) with 20 single-port SRAM macros.

![Routed layout, signal and grid metals M2 to M7, run route-02](runs/routed.png)

The RTL is frozen and the outline fixed at 304.56 by 203.04 um. The design has
been taken through the whole flow to a GDS twice. The second time was one
`make signoff` from an empty build folder (runs grt-02, route-02 and
signoff-02), with detailed routing stopped after two passes of the router,
which left 4,926 violations. That run took 4 hours 30 minutes (16,219 s) at
eight threads, including the sign-off (57 minutes), the hand-off views and
the target scripts. It is not signed off (see Status).

## Targets

Measured on the commit and run named in each row. Bench figures rest on the
abstract SRAM models and are estimates.

| target | specification | measured | run |
|---|---|---|---|
| setup slack, routed, extracted, SS with OCV, `func` | 0 | **-178.5 ps, 3,690 endpoints, TNS -309.7 ns**; TT and FF met | signoff-02, 0a35a01 |
| setup slack, `shift` | 0 | **-1.3 ps at SS, 18 endpoints from `rst_n`** | signoff-02, 0a35a01 |
| hold slack, routed, extracted | 0 | **-41.2 ps at FF, 919 endpoints**, all scan inputs; -21.9 ps at SS | signoff-02, 0a35a01 |
| setup after global routing, SS, scan_en held | 0 | -63.3 ps (-131.3 ps in grt-01) | grt-02, 0a35a01 |
| clock insertion delay, routed, extracted, late with OCV | at most 350 ps | **527.3 ps at SS, 358.6 ps at FF** (472.0 and 334.4 in route-01); 436 to 565 ps at SS in twelve tree settings | make targets on route-02, cts-02 |
| clock skew, macro pins included | at most 80 ps | **204.1 ps at SS, 148.8 ps at FF** (168.3 and 129.4 in route-01); flops within 64.1 ps of their mean, macro pins 72 ps before to 133 ps after it, against 25 to 5 ps before | make targets on route-02 |
| clock slew at TT | at most 60 ps | **73.9 ps, 69 of 26,588 clock pins over** (110.3 ps and 297 in signoff-01) | signoff-02 |
| port register skew, `clk` | at most 47 ps | **49.2 ps, 40 of 1,733 port registers over** | signoff-02 |
| `csr_clk` insertion and skew | 350 and 80 ps | 84.0 ps and 3.6 ps at SS | make targets on route-02 |
| hold buffers | under 10% of standard-cell area | 1.83% (5,033 buffers, 366.9 um2) | make targets on route-02 |
| SLVT share of cells | at most 25% | 10.1% of 126,498 cells | make targets on route-02 |
| static IR drop | at most 3% per rail | passes, feed points every 30 um on M9 | signoff-02 |
| starting utilisation | 52% | 51.8% on the fixed outline; 55.0% of standard cells at the end | make targets on route-02 |
| outline | 3:2, west and east short, fixed at RTL freeze | 304.56 x 203.04 um, die 61,838 um2 (fixed) | grt-02 |
| pins per edge | about 700 on each short edge | west 679, east 641, north 82, south 38 | make targets on route-02 |
| global-route overflow | none | 0, 1.498 m of wire | grt-02 |
| detailed routing | no violation | **4,926 router violations after two passes** (8,171 in route-01); 127 shorts in sign-off's layout trace | route-02, signoff-02 |
| DRC in rules that stock blocks keep clean | none | **260 markers in 12 rules** on the unfinished routing | signoff-02 |
| full sign-off | SIGNOFF PASS | **not signed off**: see Status | signoff-02, 0a35a01 |
| standard cells | about 50,000 | 114,534 after synthesis, 118,278 after placement | grt-02 |
| scan chains | 16 on `clk`, one on `csr_clk` | 17 chains, 26,582 flops, every bit flushed in the shift simulation of the final netlist | make targets on route-02 |
| `bench_request_cycles_per_line` | at most 2.0 | **2.021 (missed)** | bench workload |
| `bench_response_cycles_per_line` | at most 2.0 | 1.330 | bench workload |
| single-stream read rate | 2.0 cycles per line | **2.220 (missed)** | bench workload |
| testbench | every run passes | 12 of 12 | make bench |
| coverage | 90% of lines and branches | 100% of lines, 99.55% of branches | make coverage |
| mutants | 26 of 30 and 14 of 20 caught | 30 of 30 and 20 of 20 | make mutants |
| four-state reset check | no unknown control output | passes | make xcheck |
| ordering models | no error or deadlock | both pass at every size, about 7 minutes | make model |

## Status

The RTL is frozen with the change that opens the egress entries' clock gates
from flops (design review L5) and with packed register arrays, and the
outline is fixed in `flow/config.mk`. Later RTL changes need a reason from a
report, a review or a failing test.

Closed: the specification with the ports and registers and the design review
table; two Murphi models; the RTL of every unit at full size; the testbench
with its reference model (every run passes, coverage and every drawn mutant
caught); the constraints of both modes; scan chains stitched by location and
reordered by clock leaf; the flow through global routing without overflow;
the project's own target scripts; CI. In signoff-02 these checks pass: lock,
size, placement, structure (checked again after the allow list was
corrected), design, grid, bench, equiv, coverage, crossings, mutants,
parasitics, corners, power, macros, gatesim, ir, exceptions, constrained and
sdc.

Open, each with its cause in `signoff/pending`, `doc/design_review.rst` or
the run records:

- Setup at SS misses by 178 ps. The worst paths start at the walker queue
  heads of the splitter and cross the die to the egress and the reorder
  buffer. Buffering long nets and moving them off M2 and M3 took the miss
  from 419 ps (signoff-01) to 178 ps.
- Hold misses by 41 ps at FF on 919 scan inputs. The ECO stage is written
  for these and for the remaining slew misses, but it has not run: its
  detailed routing needs the memory that the sign-off run was using.
- Detailed routing stops after two passes on purpose, with 4,926 violations.
  Each pass takes about an hour and 47 GB at eight threads, so the sign-off
  rests on a dirty layout, and drc, lvs and routing fail there.
- The clock insertion delay and skew miss after three attempts (design
  review L6, run cts-02), and were worse on route-02 than on route-01 (527
  against 472 ps at SS), which is not traced yet. The path from the southwest pin to the centre and
  out to a corner is about 500 um on a die that is larger than planned
  because the design has about 115,000 cells, not 50,000.
- The rtl check still finds 1,010 registers that differ, now nearly all in
  the per-stream heads of the drain, where synthesis still renames or merges
  flops. The bench and the gate-level runs pass.
- The request rate is 2.021 cycles per line against 2.0 (design review L2,
  three attempts).
- CI takes about 35 minutes (not timed on this commit), above the 20 minutes aimed at, mostly the
  mutants and the flow through placement.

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
| `make eco` | timing ECO on the routed database (Vt swaps, hold and slew buffers, incremental routing); not yet part of `make signoff`, see run eco-01 |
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
