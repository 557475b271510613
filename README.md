# Zander-HA

Zander-HA is the address home agent of one fabric quadrant of a server
chiplet. It takes DMA reads and writes of up to 4 KB from the coherent fabric
on its west edge, finds the home die of every 64-byte line through a NUMA
address map, sends each line over the die-to-die adapter on its east edge, and
returns read data and write completions in request order per stream. It is one
flat ASAP7 block at 1.0625 GHz (941 ps) with 20 single-port SRAM macros.

![Placed layout, placement run 05](runs/placed.png)

The design is at the trial-netlist stage: full RTL, testbench, constraints,
and the flow through placement. It is not signed off.

## Targets

Measured on the RTL and flow of commit 2283157 unless the run says otherwise.
Bench figures rest on the abstract SRAM models and are estimates.

| target | specification | measured | run |
|---|---|---|---|
| placed setup slack, slow corner, functional SDC with OCV, scan flops and clock gates | no worse than -47 ps (5% of 941 ps) | +2.6 ps, TNS 0 | place-06 |
| standard cells | about 50,000 | 115,163 (NUM_REGIONS = 12) | place-06 |
| starting utilisation | 52% | 52.2% | place-06 |
| outline | 3:2, west and east short | 304.56 x 203.04 um (not yet frozen) | place-06 |
| SLVT share of cells | at most 25% | 6.8% | place-06 |
| local density after repair (review R12) | about 60% at most | 55.7% peak over 20 um windows | place-06 |
| `bench_request_cycles_per_line` | at most 2.0 | **2.020 (missed)** | bench workload |
| `bench_response_cycles_per_line` | at most 2.0 | 1.329 | bench workload |
| single-stream read rate | 2.0 cycles per line | **2.187 (missed)** | bench workload |
| first line on `adp_req` | at most 8 cycles | 7 | bench latency |
| completing beat on `fab_rsp` | at most 7 cycles without a conflict | met except two open cases (review L3, L4) | bench random 3, latency 1 and 2 |
| testbench | every run passes | 9 of 12 pass, 3 listed open | make bench |
| mutants | 26 of 30 and 14 of 20 caught | not judged while runs fail (27 of 30 and 15 of 20 on a copy without the failing runs, earlier RTL) | make mutants |
| four-state reset check | no unknown control output | passes | make xcheck |
| ordering models | no error or deadlock | both pass, five sizes, 3 minutes | make model |
| clock tree, hold, routing, IR drop, DRC, LVS | see the specification | not yet run | |

## Status

Closed: the specification with the ports and registers and the design review
table; two Murphi models; the RTL of every unit at full size; the testbench
with its reference model; constraints for both modes; the flow through
placement with placed timing met; CI.

Open, each with its cause in `signoff/pending` and `doc/design_review.rst`:

- Two latency cases of the reorder buffer drain (review L3 and L4) fail three
  testbench runs, so the mutant check cannot be judged.
- The request rate is 2.020 cycles per line against 2.0. Both ends of the
  write path run at one beat per cycle with nothing between them to catch up.
- A single stream drains at 2.187 cycles per line in the workload: on a
  saturated `adp_rsp`, a late head line costs drain cycles for good.
- The design is about 115,000 cells against the planned 50,000
  (see the specification's Floorplan section), so the outline is larger.
- Scan chains are not stitched yet; clock tree, routing, GDS and the full
  sign-off have not been run.

Runs and their records are in `runs/`; the checks that the project writes,
and how each was seen to fail, are in `runs/own-checks.rst`.

## Building and testing

The test command, which CI runs through `.ci/run`:

    make ci

It runs `signoff run signoff/zander_ha.toml --only lock,design,bench,goals,mutants`,
the four-state reset check (`make xcheck`), and the flow from synthesis
through placement with its checks and `signoff run --early` on the placed
database (`make ci-flow`). From an empty build folder it took 22 minutes on 8
threads (commit 6fc6590). Other targets:

| target | what it does |
|---|---|
| `make bench` | the testbench runs on the RTL |
| `make coverage` | line and branch coverage of the testbench |
| `make model` | the two Murphi models of the ordering protocol (about three minutes, outside CI) |
| `make synth`, `floorplan`, `pdn`, `scan`, `global-place`, `place` | the flow stages, each saving a database under `build/flow/` |
| `make check-floorplan` | holds the placed design to the floorplan and scan targets |

`build/` is a scratch folder; a stage is rebuilt when the content of its
inputs changes.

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
| `flow/`, `scripts/`, `Makefile`, `mk/` | synthesis settings and the own Tcl stages |
| `signoff/` | sign-off configuration, locked limits and open items |
| `doc/` | specification, ports and registers, design review |
| `runs/` | run table, run records and layout pictures |
