place-01: first global placement of the full RTL
================================================

The first run of the whole RTL through our own floorplan, power grid, scan
swap and timing-driven global placement, on the working tree between commits
deb6150 and 3600799 (RTL of 00:20, NUM_REGIONS = 16, 8 threads).

Synthesis gave 116,635 cells, of which about 12,100 are buffers from
synthesis, with 26,760 flops, 81 clock gates and the 20 macros. The plan
expected about 50,000 cells and 20,000 flops. The 52% floorplan therefore came
out at 304.56 x 203.04 um instead of about 258 x 172 um.

Two problems showed up in the timing report. With the flow SDC, every worst
path started at ``scan_mode`` and ran through the test bypass of the reset
synchronisers into the synchronous reset of every flop::

    worst slack max -416.08
    tns max -1573358.38

That path exists in neither sign-off mode, because ``scan_mode`` is held by
case analysis in both. The flow SDC left it free only so that repair would see
shift paths, which need only ``scan_en``. We now hold ``scan_mode`` at 0 in
``constraints/flow.sdc``.

With the functional SDC the worst paths were inside the reorder buffer's
drain, from the lookup registers through the 16-way pick into each stream's
next-state logic::

    u_rob.u_drain.g_stream[3].u_stream.complete_q[1]/D   881.47  1057.43  -175.95 (VIOLATED)
    u_rob.u_drain.g_stream[4].u_stream.head_ready/D      887.72  1053.41  -165.68 (VIOLATED)

The drain's author measured 31 to 36 gate levels on these paths with ideal
wires. The fix under way registers the round-robin pick a cycle ahead, so that
the start cycle only validates it.

=====================  ==================  ====================
Figure                 place-01            target
=====================  ==================  ====================
cells (synthesis)      116,635             about 50,000
flops                  26,760              about 20,000
outline                304.56 x 203.04 um  3:2 at 52%
utilisation            52.7%               52% at floorplan
peak density (20 um)   56.6%               about 60% after repair
WNS, flow SDC          -416 ps             -47 ps
WNS, functional SDC    -176 ps             -47 ps
TNS, functional SDC    -124.6 ns
=====================  ==================  ====================

Not checked in this run: repair after placement, hold, and the shift mode.
