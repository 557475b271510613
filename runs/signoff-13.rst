signoff-13: release 1.0, built from an empty folder
===================================================

Main at 67a5bbc was cloned into a new folder with no build folder, and

    make signoff THREADS=8 "SIGNOFF_FLAGS=--record --release"

built the whole chain in one command: synthesis, floorplan, grid, scan,
placement, the clock trunk and tree, global and detailed routing, the
ECO with its routing, fill and GDS, then the hand-off views and the target
scripts. The sign-off command, which that target starts beside them, would
not take both flags and ran nothing (see below); its release-bar run was
started by hand on the same database. A sampler of ``free`` every 30 s ran
beside the chain.

Stages
------

=====================================  ========  =========  ==========================================
Stage                                  Time (s)  Peak (GB)  Result
=====================================  ========  =========  ==========================================
synthesis                              253       1.9        115,290 cells
floorplan, grid, scan                  37        0.7
global placement, stitching, place     621       2.1
clock trunk and tree, tree repair      973       3.6
global route with repair               2,732     5.3        no overflow
detailed routing                       7,648     39.8       0 violations after seven passes
ECO extraction and repair              1,329     6.8
ECO routing, first session             2,390     39.7       stopped on DRT-1231 (below)
ECO routing, second session            4,969     40.9       0 violations after five passes
ECO check, fill, GDS                   54        1.5        0 nets without wires, 0 violations
views and targets side by side         1,477     --         46 view-check items pass; SS clock report fails
=====================================  ========  =========  ==========================================

Up to the GDS the chain took 21,188 s (5 h 53 min), from 01:23 to 07:17,
and ``make signoff`` ended at 07:41 after 22,665 s (6 h 18 min), with an
error from the sign-off command (below).

The chain repeats signoff-10 and signoff-12 stage for stage: detailed
routing went through the same passes (49,160 violations after the first,
5,452 after the second, then to zero), the ECO's repair made the same
changes, and its first router session stopped on the same pin as before::

    [ERROR DRT-1231] Pin u_egress.g_entry\[12\].data_q\[42\]$_DFF_P_/D does not have access point
    eco route: no access to u_egress.g_entry\[12\].data_q\[42\]$_DFF_P_/D, the next attempt starts without the wires near it
    eco_route 1 2389.77 s, 39743180 kB

The final database is the same file as signoff-12's, byte for byte (the
same SHA-256, ``b090b888...``). The ECO's own extraction reads what it read
in signoff-12::

    after the ECO, extracted
      func  max   slow slack    -40.3 ps  tns     -6.76 ns  endpoints 714
      func  min   fast slack     -9.7 ps  tns     -0.01 ns  endpoints 6

The GDS streamed from it has the same size and differs in 1,728 of its
246.7 million bytes, which were not traced further.

Detailed routing took 7,648 s here against 6,885 s in signoff-10, and the
ECO's first router session 2,390 s against 1,733 s: probes of the Vt stage
(run eco-16) and a CI run shared the cores for part of that time.

Memory
------

The sampler saw at most 40.7 GB in use on the machine (07:00, in the ECO's
second router session) and no swap in use at any sample. Detailed routing
peaked at 39.8 GB and the ECO's router sessions at 39.7 and 40.9 GB, each
at six threads, the cap that the routing scripts set.

Sign-off
--------

The sign-off command refused the two flags together and ran nothing::

    SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

so ``make signoff`` ended with an error once the hand-off views and the
target scripts, which ran beside it, had ended. The release-bar run was then
started by hand in the same folder, on the same final database::

    signoff run signoff/zander_ha.toml --release --out build/signoff-release -j 12

It ended::

    SIGNOFF FAIL zander_ha (not signed off): 25 passed; failed: rtl, slack, goals; not applicable: lock, frozen, antenna, rebuilt, levels, faults

It took 4,343 s. The routing check passes (6 of 6 items). Under the release
bars an open item fails, so slack, rtl and goals, which
signoff-12's run left open on their pending rows, fail here.

No recorded (``--record``) run was made on this layout. runs/signoff.csv
keeps signoff-12's record, whose final database is this one.

Beside it, ``make handoff`` built every view again from this database
(all 46 items of the view check pass), and ``make targets`` gave the figures of signoff-12: ``clk`` insertion 412.5 ps
and skew 89.2 ps at SS (fail), 319.3 and 62.6 ps at FF (pass), hold
buffers 1.93% of standard-cell area, SLVT 10.9% of 128,111 cells,
utilisation 52.0% at the start and 56.3% at the end.
