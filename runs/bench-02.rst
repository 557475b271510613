bench-02: sustained workloads, and the response bound after a write completion
==============================================================================

Two targets were measured more weakly than they are stated. The response
figure of the workload run counted the completion of a non-posted write as
all of that write's lines, so its 1.330 cycles per line was no read rate: a
read line takes two cycles of ``fab_rsp``, and no workload can read below
2.0. The request figure counted every mapped write line whose second beat
passed ``adp_wdat``, posted and non-posted, and both figures came from one
workload. The reference model also skipped the 7-cycle response bound
within three cycles after a stream drained a write completion or an
unmapped line, as if a bank were contended there. No bank is. The next
head waits for its tracker entry, which the specification's Drain section
allows up to two cycles.

The RTL is unchanged. The testbench and the model now measure both targets
as stated, and each miss is listed with its figure.

Workloads
---------

The workload run now has five workloads of reads on streams 0 to 7 and
posted writes on streams 8 to 15, in turn, with headers and data offered
every cycle and ``fab_rsp_ready`` high. The die models hold 63 credits per
die and class and return each credit at once, answer after a fixed 24
cycles and send beats in order. Each workload is measured over 8,000
cycles after 2,000 of warm-up. Write lines are counted on ``adp_wdat`` and
read lines on ``fab_rsp``, and the figures ``request_cycles_per_line`` and
``response_cycles_per_line`` are the worst of the five. The single-stream
read figure keeps its own measurement.

Cycles per line in run ``test=workload,seed=1`` of the bench at 718bf5b,
and the spread over seeds 2 to 4 of the same build, run by hand. Every
figure above 2.0 misses the specification's target.

=============================================  =========  =========  ================  ===============
Workload                                       Write      Read       Write, seeds 2-4  Read, seeds 2-4
=============================================  =========  =========  ================  ===============
reads to dies 0-3, writes to dies 4-7          2.029      2.000      2.024 to 2.044    2.000
reads and writes on random dies                2.014      2.044      2.050 to 2.088    2.071 to 2.100
every write to die 7, reads on random dies     2.136      2.195      2.076 to 2.136    2.128 to 2.185
every read on stream 0, writes on random dies  2.017      2.015      2.053 to 2.070    2.051 to 2.062
1 to 64 lines at random offsets, random dies   2.144      2.185      2.144 to 2.189    2.077 to 2.252
worst (the FIGURE lines)                       2.144      2.195      2.144 to 2.189    2.128 to 2.252
=============================================  =========  =========  ================  ===============

Port use in the first workload shows why nothing is made up::

    port use per cycle: fab_req 0.016 fab_wdat 0.986 adp_req 0.998 adp_rsp 1.000 adp_cpl 0.493 fab_rsp 1.000

Cause. Reads and writes at one line every two cycles each need every cycle
of ``adp_req``, which carries one header a cycle, so a cycle that a walker
loses to a full two-entry die queue (shared by both walkers, with the write
walker first) is lost for good. With mixed sizes a header that finds its
own walker's queue full also holds the address map's output
(``look_ready`` in the splitter), and the other walker runs dry.

We checked both in the splitter's RTL and counted them with a probe that
was not committed, in the windows of seed 1. The read walker lost 348 to
777 cycles of 8,000 to the write walker on a shared die queue in each
workload where reads and writes share dies, and none where they do not.
With mixed sizes the read walker stood empty for 825 cycles and the write
walker for 430, while the other walker's header held the address map's
output. The write walker also stood empty for 479 cycles in the workload
with every write to die 7, behind read headers.

The 7-cycle bound after a write completion
------------------------------------------

The model now checks the bound in that case as well. A completing beat that
leaves after 8 or 9 cycles there is counted as late, and one that leaves
later fails the test, as does a beat later than 7 cycles anywhere else.
Real bank conflicts are skipped as before. The model also treated a line
whose older line starts in the completing beat's own cycle as one still
waiting behind that older line. The head moves on in that cycle, in time
for the compare, so such a line is now checked too.

The latency test has a directed case for it: a one-line non-posted write W
and two one-line reads R1 and R2 on stream 11, with R1's beats and R2's
beat 0 in before W's completion, and R2's beat 1 following the completion
after 0 to 7 cycles. At offset 6, R2's completing beat reaches ``adp_rsp``
in the cycle in which R1 starts to drain, and R2 leaves one cycle late::

    tracker wait, offset 6: R1 left in 21198 and 21199, R2 completed in 21194 and left in 21202 (8 cycles)
    tracker wait, offset 7: R1 left in 21258 and 21259, R2 completed in 21255 and left in 21262 (7 cycles)
    tracker wait: R2 as the oldest slot left after at most 8 cycles, 1 counted late

At offsets 0 to 5, R2 completes before R1 starts and is not yet the oldest
slot, so the bound does not apply. The test prints
``FIGURE response_bound_late_beats`` and ``FIGURE response_bound_worst_cycles``.
With the allowance set to none, the case fails on that beat, and with the
old model the case fails because no attempt is counted.

Figures
-------

===================================  ================  ===============
Figure                               Before (47b1e5e)  After (718bf5b)
===================================  ================  ===============
bench_request_cycles_per_line        2.021             2.144
bench_response_cycles_per_line       1.330             2.195
bench_single_stream_cycles_per_line  2.220             2.290
bench_response_bound_late_beats      --                1
bench_response_bound_worst_cycles    --                8
bench_cycles                         14,501            62,367
bound checks, latency seed 1         369               382
workload run time                    0.70 s            1.8 to 3.1 s
===================================  ================  ===============

The single-stream figure is measured as before, but its pages, dies and
latencies are drawn later in the run, and it read 2.143 to 2.213 with
seeds 2 to 4. The twelve runs together take about 18 s. Each of the other
runs checks 0 to 90 more beats against the bound than before, and one beat
of ``test=random,seed=3`` is counted late (8 cycles).

Commands::

    signoff run signoff/zander_ha.toml --only lock,design,bench --out build/bench -j 3
    signoff run signoff/zander_ha.toml --only coverage --out build/coverage -j 3
    signoff run signoff/zander_ha.toml --only mutants --out build/mutants -j 3

The bench passes 16 of 16 items. Coverage reads 100% of lines and 99.55%
of branches (446 of 448, the same two branches as before), and the
mutants 30 of 30 and 20 of 20 caught. The goals, the record of figures and
the netlist runs were not run here. The record check will find the new
figures away from ``runs/signoff.csv`` until the next full sign-off records
them.

Random seeds outside the bench list
-----------------------------------

Seeds 5 to 30 of ``test=random`` were run by hand on the same RTL, with the
bench check's Verilator command and a simulated-time limit of 2 ms in
place of the watchdog's 100 us. Every seed passes. Seeds 5, 6, 12, 13, 15
and 28 need 107,814 to 246,582 cycles, past the watchdog at about 106,000,
because they draw one response or posted-write credit per die. Each line
then waits a full die round trip for its credit, which the block takes at
the earliest legal cycle (pulse + 3) in 5,030 to 6,258 of 5,298 to 6,586
cases. No port stood idle with work outstanding for longer than 66
cycles, the counters and credits end equal, and the same traffic with 8
response and 6 posted-write credits ends in 28,659 to 42,115 cycles. These
seeds are long, not stuck, and none of them is in the bench list.
