# Zander-HA

Zander-HA is the address home agent of one fabric quadrant of a server
chiplet. It takes DMA reads and writes of up to 4 KB from the coherent fabric
on its west edge, finds the home die of every 64-byte line through a NUMA
address map, sends each line over the die-to-die adapter on its east edge, and
returns read data and write completions in request order per stream. It is one
flat ASAP7 block at 1.0625 GHz (941 ps) with 20 single-port SRAM macros.

![Routed layout, signal metals M2 to M7, run signoff-16](runs/routed.png)

The outline is fixed at 304.56 by 203.04 um. The design is **not signed
off**.

The current layout is that of run signoff-16, built from an empty folder
by `make signoff THREADS=12` on commit b28c0cf in 6 h 24 min to the GDS.
Its RTL carries three mends of faults seen at the ports since release 1.0:
every address-map lookup takes its region match, granule and home table
from one register setting, and the error log applies a write-1-to-clear
of its own cycle first and counts errors of one cycle one after the
other. After the routed ECO, a stage swaps Vt only and keeps every wire
(`make vt`). The sign-off command on this layout ends SIGNOFF OPEN: 25
checks pass, DRC, LVS, routing, IR drop, power and gatesim among them,
and three stay open on their rows in `signoff/pending`. Setup misses by
20.2 ps at SS on 86 endpoints and hold by 5.7 ps at FF on 62, 57 of them
inputs of the east edge. The sustained rates miss one line every two
cycles (2.228 and 2.282 cycles per line), and the rtl check stands as a
fault of the check. Of the own target scripts only the clock report
fails, at SS (insertion 410.4 ps, skew 99.0 ps). The layout pictures and
every layout row of the table below are of this layout, and the testbench
figures are of this commit's RTL.

**Release 1.0 is commit 67a5bbc.** Run signoff-13 built it with `make
signoff` from a fresh clone into an empty build folder (5 h 53 min to the
GDS, with the hand-off views and the target scripts after it). The
sign-off command with the release bars, started by hand on that database
because the target's own call asked for `--record` and `--release` at once,
which the command refuses, ends SIGNOFF FAIL: 25 checks pass, and rtl,
slack and goals, open on their pending rows, fail under the release bars
(4,343 s). Its layout is that of run signoff-12, byte for byte. Setup
misses by 40.3 ps at SS and hold by 9.7 ps at FF on four endpoints. Its RTL
lacks the three mends, and it has no Vt stage. The release notes
(`doc/release-notes.rst`) list what 1.0 holds.

## Targets

Measured on the commit and run named in each row. Bench figures rest on the
abstract SRAM models and are estimates. Figures marked "estimate" are a
stage's own estimate of a change that no built layout carries yet.

| target | specification | measured | run |
|---|---|---|---|
| setup slack, routed, extracted, SS with OCV, `func` | 0 | **-20.2 ps, 86 endpoints, TNS -0.594 ns**, worst from the write queue to a reorder drain entry through 26 SLVT cells; release 1.0: -40.3 ps on 716 endpoints | signoff-16; signoff-12 |
| setup slack, `shift` | 0 | +78.4 ps at SS | signoff-16 |
| hold slack, routed, extracted | 0 | **-5.7 ps at FF, 62 endpoints, TNS -0.103 ns**: 57 from inputs of the east edge (worst `adp_crd_pw[3]`), one from `scan_in` and four at reorder macro write-data pins; the Vt stage's own extraction read -5.4 ps on 4; release 1.0: -9.7 ps on 4 | signoff-16; signoff-12 |
| ECO on the routed database | 0 | Vt swaps, upsizing and hold buffers in place: -38.2 ps and hold +5.0 ps by the repair's estimate, -44.4 ps and hold -9.5 ps routed and extracted; the loss sits in nets that the router routes again on lower metals (design review L22) | signoff-16; eco-14 |
| Vt stage after the routed ECO | 0 | setup **-20.2 ps at SS** in both modes, hold -5.4 ps on four endpoints, by 354 Vt swaps (235 capture flops, 54 leaf clock buffers, 13 for hold) with every wire kept, on the extraction of the routed ECO (-44.4 ps, hold -9.5 ps); the check passes (only Vt changed) | signoff-16 |
| clock insertion delay, routed, extracted, late with OCV | at most 350 ps | **410.4 ps at SS**, 320.4 ps at FF on the mended RTL's layout; release 1.0: 412.5 and 319.3 ps | make targets in signoff-16; signoff-12 |
| clock skew, macro pins included | at most 80 ps | **99.0 ps at SS**, 74.0 ps at FF; flops within 66.1 ps of their mean, macro pins 40.5 ps before to 1.6 ps after it at SS, on the mended RTL's layout; release 1.0: 89.2 and 62.6 ps | make targets in signoff-16; signoff-12 |
| clock slew at TT | at most 60 ps | 43.0 ps, none of 26,765 register clock pins over | signoff-16 |
| port register skew, `clk` | at most 47 ps | 30.0 ps at SS, 1,732 port registers | signoff-16 |
| `csr_clk` insertion and skew | 350 and 80 ps | 88.1 ps and 5.0 ps at SS | make targets in signoff-16 |
| hold buffers | under 10% of standard-cell area | 1.94% (5,523 buffers, 402.6 um2) on the final database, 1.73% (4,855) after the tree, on the mended RTL's layout | make targets in signoff-16 |
| SLVT share of cells | at most 25% | 12.0% of 126,888 cells on the mended RTL's layout | make targets in signoff-16 |
| static IR drop | at most 3% per rail | VDD 2.12% (14.8 mV), VSS 1.89% (13.2 mV), feed points every 30 um on M9 | signoff-16 |
| power at TT, bench workload | none set | 182.5 mW, 120.3 mW of it in the SRAM macros (estimate) | signoff-16 |
| starting utilisation | 52% | 51.8% before placement on the fixed outline; 56.5% of the core at the end | make targets and sign-off in signoff-16 |
| outline | 3:2, west and east short, fixed at RTL freeze | 304.56 x 203.04 um, die 61,838 um2 (fixed); the sign-off's die area goal passes | signoff-16 |
| pins per edge | about 700 on each short edge | west 679, east 641, north 82, south 38 | make targets in signoff-16 |
| global-route overflow | none | 0, 1.470 m of wire (setup -46.2 ps with `scan_en` held, hold -28.9 ps, at the estimate) | grt-12 (signoff-16) |
| detailed routing | no violation | 0 router violations (seven passes, then five for the ECO); the sign-off's routing check finds no violation and no open net (1.236 m of wire) | signoff-16 |
| DRC in rules that stock blocks keep clean | none | 0 markers, the deck run on 131 of the die's 651 windows | signoff-16 |
| LVS | no short or open | passes, no short and no open of 128,682 nets | signoff-16 |
| RTL against the final netlist | every register matched | **fails as a fault of the check** (4 outputs and 640 registers on the merged registers, as on signoff-10 to signoff-12 and in rtl-02); passed on signoff-08's final database; equiv proves the netlist equal to the synthesized one | signoff-16; signoff-10 |
| full sign-off | SIGNOFF PASS | **SIGNOFF OPEN, not signed off**: 25 checks pass; slack and goals are open, rtl on its `tool:` row; release 1.0 under the release bars: SIGNOFF FAIL, 25 checks pass, rtl, slack and goals fail | signoff-16; signoff-13 |
| standard cells | about 50,000 | 114,203 after synthesis, 126,888 in the routed layout with hold buffers and repair | signoff-16 |
| scan chains | 16 on `clk`, one on `csr_clk` | 17 chains, 26,759 flops, every chain flushed in the shift simulation of the final netlist; the floorplan check in CI fails a placed database without chains (seen to fail on the global-placement database) | make targets in signoff-16; own checks |
| `bench_request_cycles_per_line` | at most 2.0 | **2.228 (missed)**, cycles per write line on `adp_wdat`, the worst of 6,000 draws of six sustained workloads of reads and posted writes, 4,000 of the workload with every write to die 7 and 400 of each other (worst per workload 2.039, 2.109, 2.228, 2.116, 2.172, 2.149); a cycle that a walker loses to a full die queue is never made up, since both walkers need every cycle of `adp_req` | bench-03 |
| `bench_response_cycles_per_line` | at most 2.0 | **2.282 (missed)**, cycles per read line on `fab_rsp`, the worst of the same 6,000 draws (2.000, 2.161, 2.282, 2.158, 2.186, 2.162); each direction alone runs at 2.000 | bench-03; bench-02 |
| single-stream read rate | 2.0 cycles per line | **2.330 (missed)**, the worst of seeds 1 to 12 of the workload run (2.120 to 2.330; the bench's seed 1 reads 2.252) | bench-03 |
| response bound | 7 cycles from `adp_rsp` to `fab_rsp`, absent a bank conflict | **missed by up to two cycles** within three cycles after the stream drained a write completion or an unmapped line (the next head waits for its tracker entry): 8 cycles in the latency test's directed case and on one beat of random seed 3; every other completing beat within 7 | bench-02 |
| testbench | every run passes | 16 of 16 items on this RTL and testbench (twelve runs), with the tests of the three mends inside the registers run, since the sign-off takes at most 12 bench runs; on signoff-16's synthesized and final netlists 24 of 24 gatesim items | signoff-16; bench-03 |
| coverage | 90% of lines and branches | 100% of lines (1,217), 99.55% of branches (446 of 448) | CI on 88ad912 |
| mutants | 26 of 30 and 14 of 20 caught | 30 of 30 and 20 of 20 | CI on 88ad912 |
| hand-off views | each checked against the final database | every item of the view check passes (40 items), models within 0.002 ps of the flat timing | make handoff on signoff-16 |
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
(run rtl-01). A third change mends faults seen at the ports, each with a
test that fails without it: the address map's lookup, which could pair one
register setting's match with a later setting's home table, the error
log's clear, which lost a new error of its own cycle, and two errors of one
cycle, of which the second did not set overflow. Later RTL
changes need a reason from a report, a review or a failing test.

Closed: the specification with the ports and registers and the design review
table; two Murphi models; the RTL of every unit at full size; the testbench
with its reference model (every run passes, coverage and every drawn mutant
caught); the constraints of both modes; scan chains stitched by location and
reordered by clock leaf; the power grid (IR drop within 3% on both rails);
the clock tree's slew; the flow through global routing without overflow and
detailed routing to zero router violations with a clean routing check; the
project's own target scripts; the hand-off views, built and checked on
signoff-16's layout; the clock trunk, which the ECO's router routes from its
guides (design review L20); CI. In signoff-16 these checks pass: lock,
size, placement, design, grid, structure, bench, crossings, equiv,
coverage, lvs, parasitics, electrical, corners, macros, power, gatesim,
ir, drc, mutants, exceptions, constrained, clocks, sdc and routing.

Open, each with its cause in `signoff/pending`, `doc/design_review.rst` or
the run records:

- Setup at SS misses by 20.2 ps on 86 endpoints on signoff-16's layout.
  The routed ECO swaps Vt and upsizes cells in place and adds hold
  buffers, with the global router's incremental mode open. It read -38.2 ps
  by its own estimate and -44.4 ps once routed, because the router routes
  again nets whose pins did not change and long ones come back on lower
  metals (design review L22, shown on release 1.0's layout in run eco-14).
  The Vt stage then takes setup to -20.2 ps with every wire kept. The worst
  path, from the write queue's upper page to a reorder drain entry, is 26
  cells deep with every cell already SLVT, so what is left needs more than
  cell swaps on the routed database.
- Hold at FF misses by 5.7 ps on 62 endpoints, 57 of them inputs of the
  east edge whose capture flops are clocked about 67 ps after the
  reference pin of their input delays. The flow's own timing, with both
  corners in one session, saw the worst of them 5.5 ps better than the
  sign-off does (run signoff-16), so its repair left them.
- The clock report at SS misses: insertion 410.4 ps against 350 and skew
  99.0 ps against 80 (320.4 and 74.0 ps at FF pass). The pin is 250 um
  from the sinks' centre, and five tree structures and their settings were
  tried (runs cts-01 to cts-06). The routed tree of signoff-16 (trunk in
  red, gates in green, clock nets in blue):

  ![Clock tree of signoff-16](runs/clock_tree_routed.png)
- The sign-off's rtl check fails on signoff-16's layout, as it did on
  signoff-10's routed database and on signoff-11's and signoff-12's
  layouts, also when run alone with signoff 1.6d (run rtl-04), and on the
  scan and routed databases in run rtl-02, on registers that synthesis
  merged, while it passed on signoff-08's final database. It stands in
  `signoff/pending` as a `tool:` row. In its place stand equiv, which
  proves the final netlist equal to the synthesized one, and the rtl check
  on the synthesized netlist, which passes (run rtl-01); the project
  writes no check of its own for it.
- The sustained rate misses one line every two cycles each way when reads
  and posted writes run at full rate together: 2.228 cycles per write line
  and 2.282 per read line, the worst of 6,000 draws of six workloads (run
  bench-03; design review L2, three attempts on the earlier request
  figure). Each direction alone runs at 2.000.
- The 7-cycle response bound is missed by up to two cycles after a stream
  drains a write completion or an unmapped line, while the next head waits
  for its tracker entry (8 cycles seen, run bench-02).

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
ec48f52 and 1,562 s on the RTL of afcc1f5, 1,577 s on b441d78, 1,387 s on 622807d, 1,797 s on 110f78f (beside a sign-off run), 1,340 s on 44338b2, 1,119 s on b040879 (beside the ECO of signoff-07), 1,165 s on 1341843, 1,295 s on 36bbea4 (beside the ECO of signoff-09) and 1,400 s on 9b8e731 (beside an ECO repair) 1,230 s on 727ed25, 1,242 s on 5adf1a6, 1,325 s on 2e31e60, and 1,261 s on 6696bec and 1,373 s on 0b29291 beside the routing of signoff-14, 1,657 s on 9e6ac2c beside the ECO of signoff-15 on a new machine, 1,772 s on b28c0cf beside the tree repair and global routing of signoff-16, and 1,484 s on 8764c02 (mutants about 5 minutes, the flow through
placement most of the rest). Other targets:

| target | what it does |
|---|---|
| `make bench`, `make coverage`, `make mutants` | the testbench runs, coverage and mutants on the RTL |
| `make workload-draws` | draws 1 to 400 of each sustained workload on the RTL (`DRAWS`, `FIRST_DRAW`, `WORKLOAD` for one workload alone, `JOBS=6`), with each workload's slowest draws and the worst of all (about 36 minutes, outside CI); the workload run measures the slowest draws that it lists, see run bench-03 |
| `make model` | the two Murphi models of the ordering protocol (about seven minutes, outside CI) |
| `make synth`, `floorplan`, `pdn`, `scan`, `global-place`, `stitch`, `place` | the flow through placement, each stage saving a database under `build/flow/` |
| `make tree`, `cts`, `global-route`, `route`, `eco`, `final`, `gds` | clock tree, repair, routing, the ECO, fill and the GDS |
| `make congestion` | the router's congestion picture |
| `make vt` | Vt swaps on the routed ECO for setup (scan flops included) and hold, with every wire kept, timed on the ECO's extraction, then `flow/vt_check.tcl` against the ECO's database (same cells, sizes, places and wires); see run eco-16 |
| `make eco` | timing ECO on the routed database, in four sessions: extraction; repair of slew, of setup in both modes by Vt swaps and upsizing in place, and of hold with buffers (changed nets estimated from placement), with new guides for the nets whose pins changed; routing of the change to zero violations, the nets with a non-default rule routed again from their guides, with its extracted slack (a new session from the placed database for each pin that the router can't reach, at most four); and a check against the routed database. Part of `make signoff`, see runs eco-06, signoff-08 and eco-14 |
| `make check-floorplan` | holds the placed design to the floorplan and scan targets; a database without chains fails unless `CHECK_STAGE` names a stage ahead of `4_stitch` |
| `make targets` | the own target scripts: scan shift simulation, clock report at SS and FF, hold-buffer share, SLVT share, utilisation and pins per edge, IR feed points |
| `make handoff` | from the final database: GDS, LEF abstract with a pin-order file per edge, early and late Liberty for each mode at SS, TT and FF, SPEF per corner, netlists with and without supplies and physical cells, SDC per mode and corner against the clock pin, under `build/flow/views/`, each checked against the database (about 55 minutes one view at a time, 17 minutes at three) |
| `make signoff` | everything above from a clean checkout to GDS, then `signoff run` in full, the hand-off views (three at a time) and the target scripts side by side, each into its own log under `build/flow/logs/`; fails where one fails |

`build/` is a scratch folder; a stage is rebuilt when the content of its
inputs changes. Run signoff-13 (release 1.0) built the chain from an empty
folder in one `make signoff`: 5 h 53 min to the GDS, then the sign-off, the
hand-off views and the target scripts side by side (25 min; the sign-off
command ran nothing there, see below). Detailed
routing took 2 h 7 min at 39.8 GB, global routing with its repair 46 min,
and the ECO's routing 1 h 23 min at 40.9 GB after a first session of
40 min that stopped on a pin without access, as it does on this routed
database every time (runs signoff-10 to signoff-13). Detailed routing runs
at six threads and the ECO's routing at eight, and the machine's 47 GB held
the chain with no swap in use (at most 40.7 GB in use). On the machine of
signoff-15 detailed routing took 2 h 29 min. Both routers now run at up to
twelve threads: in signoff-16 detailed routing took 1 h 22 min at 41.3 GB
and the ECO's routing 39 min and 55 min in two sessions at 42.8 GB, with
the same router results as at six threads; the Vt stage took 1 h 34 min,
and the sign-off command on its GDS 66 minutes at twelve jobs, with the
hand-off views built beside it.
Probes and a CI run that shared the cores made
the routing about 40 minutes slower than in signoff-10 and signoff-12.
`make signoff` takes `SIGNOFF_FLAGS` for the sign-off command, which will
not take `--record` and `--release` in one run.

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
