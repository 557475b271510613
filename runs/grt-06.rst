grt-06: both modes in every repair step, and a hold margin for global routing
==============================================================================

Run signoff-06 left two misses that no repair step of the flow could see.
Setup in ``shift`` failed at SS by -35.4 ps on 30 paths from ``rst_n``
through the reset bypass of ``zha_reset_sync`` into the drain's slot
registers, because every repair step works under the flow constraints, which
hold ``scan_mode`` at 0 and so never time the bypass. Hold failed at FF by
-29.9 ps on 516 endpoints, scan inputs of the egress entries, because hold
was repaired only after the tree (3 ps of margin on the placement estimate),
not at global routing, and the ECO on the routed database can only swap Vt.

Reset pins in shift
-------------------

With ``scan_mode`` high each ``zha_reset_sync`` passes its pin straight to the
synchronous reset of its domain. We first timed both reset pins in ``shift``
as tester inputs, like the scan ports (3,000 ps into the 10 ns cycle, on
their own domain's clock), with their legs into the other domain false. On
signoff-06's layout with sign-off's parasitics the bypass paths then met by
5,947 ps, but ``signoff run --only sdc,constrained,exceptions`` failed two
items::

    fail crossings/shift: clk to csr_clk: no bound on the paths to _198092_/D, _198093_/D and 7 more; ...
    fail input_delay/shift: rst_n: no [[timing.port]] gives input_ns (the SDC has [0, 3] ns ...)

Each pin reaches flops of both clocks (``rst_n`` 42 endpoints in the
``csr_clk`` domain, ``csr_rst_n`` 5 in the ``clk`` domain), and a crossing must
keep a bound of at most one ``clk`` period, which a 3,000 ps input delay can
never meet. The interface also lets either reset be asserted at any time, in
any phase of either clock, with no exception for test. So both pins stay
asynchronous in ``shift``, and the bound of one ``clk`` period now runs from
the pin through the bypass to every flop of the domain. The constraints are
unchanged, and their written reason, the shift crossing entry of the sign-off
configuration and the specification now say so for each mode. With this
version the three checks pass on signoff-06's layout (4,582 s at one job)::

    PASS  exceptions   3 of 3 items passed
    PASS  constrained  19 of 19 items passed
    PASS  sdc          23 of 23 items passed

The flow now has to meet those paths. Read back on grt-05's ``5_grt.odb``
with the global-route estimate, ``shift`` fails setup at SS by -78.1 ps on 93
endpoints, all of them on the bypass.

Both modes in repair
--------------------

The timer cannot drop constraints once read, and a second mode in one
session stops in the sign-off SDC helper, which refuses a second input delay
with a reference pin on another clock. ``shift.sdc`` is therefore read over
the flow constraints after the flow's own repair, in the clock-tree repair
and again at global routing, and hold and setup are repaired once more
(setup on every violating endpoint, since only the bypass paths can fail at
10 ns). Every flow setting that ``shift`` leaves out is one that it overrides.
On signoff-05's ``5_cts.odb`` the constraints read that way gave the same
worst slack and TNS, for setup and hold, as a session that read ``shift.sdc``
alone (setup -48.3 ps, TNS -1.59 ns, hold +2.8 ps). Five output paths
arrived 1.4 to 4.0 ps later over the flow's constraints, with more than
6.5 ns of slack. The clock report of the
tree stage is now written before the shift constraints are read, because the
timer passes no edge through a clock gate whose test enable is held at 1.

Hold margin at global routing
-----------------------------

The margin is the difference between the global-route estimate and the
extraction, endpoint by endpoint, on one layout. We read the hold slack of
all 55,568 endpoints at FF on signoff-05's ``5_grt.odb`` with the estimate
as the stage computes it (the wire resistance raised 1.37 times, read back:
-43.0 ps, as in grt-05), and on its ``5_route.odb`` with the routed wires
extracted as ``flow/eco.tcl`` does (-29.9 ps). The netlist is the same. The
loss of slack from the estimate to the extraction, under ``func.sdc``:

================================  ======  ======  ======  =======  =======
Endpoints                         Count   Median  99%     99.9%    Largest
================================  ======  ======  ======  =======  =======
all                               55,568  0.8 ps  12.8    18.3     32.7
estimate below 20 ps              18,759  0.6     6.1     10.8     15.8
estimate below 10 ps              2,842   -4.8    7.2     12.2     15.8
================================  ======  ======  ======  =======  =======

The extraction clocks both ends about 38 ps earlier than the estimate
(median of the capture clock 38.1 ps, of launch clock and data 38.4 ps), so
the clock's own error cancels on most paths and the loss comes from the
difference between the two leaves and from the data wires. If every
endpoint were repaired to a margin on the estimate and then lost what it
lost here, this many would still fail after extraction:

======  ====================  ==========================
Margin  Endpoints below it    Failing after extraction
======  ====================  ==========================
0 ps    1,075                 143
8 ps    2,466                 18
12 ps   3,242                 6
15 ps   4,127                 1
16 ps   5,923                 0
20 ps   18,759                0
======  ====================  ==========================

We took the largest loss among the endpoints within 20 ps of failing, not
a quantile below it, because the routed database can take no new hold
buffer, so every endpoint beyond the margin stays failing (the 99.9% point,
10.8 ps, would leave six). Against sign-off's own FF results of
signoff-06 the same band gives the same largest loss, 15.8 ps, and a margin
of 16 ps again leaves none. ``shift.sdc`` gives a smaller one (10.9 ps), since
the timer leaves the registers behind clock gates untimed there. The
margin is 16 ps. It rests on the signoff-05 tree, so it has to be measured
again, the same way, once a new tree is routed.

Run
---

Commit 2826e86 (the constraints' comments of b81272b), four threads, in a
build folder copied from signoff-05 and signoff-06 (clone of 110f78f), with
``make -o build/flow/5_1_tree.odb cts`` and then ``global-route``, so that
both stages start from signoff-05's tree.

The tree stage took 778 s (551 s at eight threads in signoff-05). Its flow
repair gave the same figures as before (4,632 hold buffers, hold +0.10 ps on
the placement estimate). The shift pass then found the bypass paths and met
them::

    [INFO RSZ-0033] No hold violations found.
    [INFO RSZ-0094] Found 43 endpoints with setup violations.
           0* | ... |  -47.755 |   -64796.8 |    -1621.5 |     43 | u_rob.u_wtable.valid_q\[12\]$_SDFF_PP0_/D
        final | ... |    2.919 |   -64749.1 |        0.0 |      0 | u_rob.u_drain.g_stream\[8\].u_stream.slot_q\[11\]$_SDFFE_PP0P_/D
    [INFO RSZ-0059] Removed 1 buffers.
    [INFO RSZ-0051] Resized 2 instances: 0 up, 0 up match, 0 down, 2 VT

At global routing the first route needed 13 extra iterations and ended with
no overflow, as in grt-05. Repair was slower than at eight threads, on a
machine that other jobs kept fully loaded::

    [INFO GRT-0018] Total wirelength: 1517532 um
    after global routing
    worst slack max -470.31
    worst slack min -67.10
    [INFO RSZ-0038] Inserted 1234 buffers in 1097 nets.
        final | ... |  -40.966 |   -59204.0 |   -22433.3 |   1659 | u_rob.u_drain.g_stream\[13\].u_stream.head_entry\[2\]$_DFFE_PP_/D
    [INFO RSZ-0046] Found 6618 endpoints with hold violations.
            0 | ... | -67.098 | -11729.414 | u_pw_order.g_queue[1].u_sram.u_macro/wd_in[20]

Hold repair then ran for 7 minutes without finishing its first pass, and
the run was stopped there. A stack of the stage showed why: every hold
buffer updates the parasitics, which reruns the whole incremental router,
overflow count included::

    grt::FastRouteCore::getOverflow2Dmaze(int*, int*)
    grt::FastRouteCore::run()
    grt::GlobalRouter::updateDirtyRoutes(bool)
    est::EstimateParasitics::updateParasitics()
    rsz::RepairHold::makeHoldDelay(...)

This is what run grt-01 met (no progress in 12 minutes on 1,764 endpoints),
now with a cause. The hold repair was taken out of the global-route stage
again (commit ed87e7f), which keeps its shift pass for setup. The margin
above stands for the next attempt, which has to repair hold without a
router update per buffer.

=================================  =====================  =====================
Figure, global-route estimate      grt-05 (bfe52e0)       grt-06 (2826e86)
=================================  =====================  =====================
overflow, extra iterations         0, 13                  0, 13
wire length, first route           1.518 m                1.518 m
routing time                       466 s (8 threads)      665 s (4 threads)
setup at repair start, SS          -69.3 ps               -77.3 ps
setup at repair end, SS            -34.1 ps, 1,072        -41.0 ps, 1,659
hold after first route, flow SDC   -36.6 ps               -67.1 ps
endpoints below the hold margin    no hold repair         6,618 below 16 ps
shift setup at SS, read back       -78.1 ps, 93           not reached
stage time                         2,425 s (8 threads)    stopped at 4,691 s
=================================  =====================  =====================

The grt-05 column's shift figure is its ``5_grt.odb`` read back under the
present constraints. Hold after the first route read 30 ps worse than in
grt-05, on a macro write-data pin (``u_pw_order.g_queue[1]`` ``wd_in[20]``),
from the same tree. Its cause was not traced.

What was not checked
--------------------

The global-route stage did not finish, so its shift pass, its figures after
repair in either mode and the hold-buffer share after it were not measured.
The shift pass of the tree stage ran once, on signoff-05's tree, and the one
of the global-route stage never ran. Hold after routing is left as it was in
signoff-06 (-29.9 ps at FF on 516 endpoints), since nothing now repairs hold
after the tree. The margin was measured on one layout and one tree, and the
correlation scripts are not in the repository. The tester-timed version of
the constraints was checked by sign-off only in the run that failed. The
flow's timer leaves registers behind clock gates untimed in ``shift``, so
those are repaired only under the flow constraints.
