bench-03: sustained rates over 6,000 draws of six workloads
===========================================================

The rate figures of bench-02 (2.144 cycles per write line, 2.195 per read
line) were those of one seed. The same workloads on other pages ran slower:
bench-02 itself showed up to 2.189 and 2.252 on seeds 2 to 4. A listed miss
must give a figure that the block meets, so we now measure every workload
over 400 draws, the slowest workload over 4,000, and list the worst.

The RTL is unchanged. The testbench changed in four ways:

* Each draw of a workload starts from a fresh block (a main reset and the
  standard map) and seeds the bench's generators from its workload and draw
  number at a clock edge. A draw therefore reads the same in any run. The
  first version seeded before bring-up, and draw 1 of workloads 2 and 3
  read 2.142 and 2.086 in one run and 2.143 and 2.087 in the other: the
  agents draw in every cycle, and bring-up takes more or fewer cycles with
  the phase of ``csr_clk``.
* With mixed sizes a posted write takes the size of the read before it, so
  both directions are offered the same lines in any window. With sizes
  drawn apart, the direction offered fewer lines reads as slow whatever
  the block does, which made part of bench-02's spread in its fifth
  workload.
* A sixth workload mixes sizes as short transfers do: 30% of one line, 20%
  each of 2 to 4, 5 to 16 and 17 to 63 lines, 10% of 64, each starting at
  a random line of its page.
* ``make workload-draws`` (``scripts/workload_draws.sh``) builds the bench
  with Verilator and runs draws 1 to 400 of each workload, 25 to a
  simulation and six simulations side by side, through the test
  ``workload_draws``. ``WORKLOAD`` and ``FIRST_DRAW`` select one workload
  and further draws. It fails when a simulation does not pass or a draw
  is missing. The workload run of the sign-off's bench measures each
  workload's slowest draw, and both slowest draws of the die-7 workload,
  from a table in ``tb/zha_tb_tests.svh``, so its FIGURE lines print the
  worst of all 6,000 draws.

Every workload keeps bench-02's conditions: reads on streams 0 to 7 and
posted writes on streams 8 to 15 in turn, headers and data offered in every
cycle, ``fab_rsp_ready`` high, die models with 63 credits per die and class
returned at once, answering after 24 cycles with beats in order, and a
window of 8,000 cycles after 2,000 of warm-up.

Results
-------

Cycles per line over draws 1 to 400 of each workload, and 1 to 4,000 of
the die-7 workload, on the RTL of this commit. The draw that gave each worst
figure is in parentheses.

==============================================  =====  ======  =========  =====  ======  =========
Workload                                        Write  Write   Write      Read   Read    Read
                                                min    median  max        min    median  max
==============================================  =====  ======  =========  =====  ======  =========
reads to dies 0-3, writes to dies 4-7           2.014  2.026   2.039      2.000  2.000   2.000
                                                               (329)
reads and writes on random dies                 2.011  2.034   2.109      2.000  2.061   2.161
                                                               (366)                     (366)
every write to die 7, reads on random dies      2.017  2.116   **2.228**  2.000  2.127   **2.282**
                                                               (610)                     (2766)
every read on stream 0, writes on random dies   2.011  2.034   2.116      2.000  2.068   2.158
                                                               (243)                     (243)
1 to 64 lines, uniform, at random offsets       2.047  2.085   2.172      2.025  2.088   2.186
                                                               (349)                     (307)
1 to 64 lines, mostly short, at random offsets  2.059  2.098   2.149      2.052  2.098   2.162
                                                               (144)                     (68)
==============================================  =====  ======  =========  =====  ======  =========

The die-7 workload sets both figures. Its worst grew with the number of
draws, as the tail of a distribution does:

==============  ==============  ==============
Draws           Worst write     Worst read
==============  ==============  ==============
1 to 32         2.185           2.243
1 to 400        2.202 (298)     2.243 (30)
1 to 1,600      2.228 (610)     2.271 (644)
1 to 4,000      2.228 (610)     2.282 (2766)
==============  ==============  ==============

In its first 400 draws, 57 ran above the old request figure of 2.144 and 17
above the old response figure of 2.195. Of all 4,000, 16 ran above 2.202 and
10 above 2.243, the worst of the first 400. One draw in 4,000 reached 2.282,
and the next slowest reads were 2.271, 2.261 and 2.259.
The other workloads were drawn 400 times each, and their worst stays at
least 0.056 below the die-7 figures. Mixed sizes offered equally in both
directions now run no slower than the die-7 workload: 2.172 and 2.186 at
worst, against bench-02's 2.144 and 2.185 on one seed with sizes drawn
apart.

The workload run of the sign-off's bench measured the seven listed draws
with the sign-off's own build and SRAM models, and each read exactly as in
the draws above::

    workload 2 draw 610: 2.228 cycles per write line, 2.221 cycles per read line
    workload 2 draw 2766: 2.210 cycles per write line, 2.282 cycles per read line
    FIGURE request_cycles_per_line 2.228
    FIGURE response_cycles_per_line 2.282

The cause is bench-02's: reads and posted writes at full rate need every
cycle of ``adp_req``, so a cycle that a walker loses to a full die queue is
not made up. The draws of one workload differ only in their pages (and
sizes, where they vary). Which property of a draw's pages makes it slow
was not measured.

Figures
-------

===================================  =================  ==============
Figure                               Before (bench-02)  After
===================================  =================  ==============
bench_request_cycles_per_line        2.144              2.228
bench_response_cycles_per_line       2.195              2.282
bench_single_stream_cycles_per_line  2.290              2.252
bench_cycles                         62,367             104,874
workload run time                    1.8 to 3.1 s       4.1 to 5.4 s
===================================  =================  ==============

The single-stream phase now also starts from a fresh block with the run's
seed, so its figure no longer depends on the draws before it. It is still
one seed's figure. The workload run with seeds 1 to 12, built by the
script, read 2.252, 2.233, 2.154, 2.140, 2.168, 2.138, 2.209, 2.120, 2.141,
2.138, 2.330 and 2.139, so the README lists 2.330.

What failed on the way
----------------------

The first pass of ``make workload-draws`` failed: two of its 96
simulations (draws 101 to 125 and 251 to 275 of the first workload) read
STATUS 0x5 and a valid PO_OLDEST in the idle check after their last draw::

    ERROR cycle 342187: register 004 reads 00000005, expected 00000007 (mask ffffffff)
    ERROR cycle 342221: register 034 reads 8524abee, expected 00000000 (mask ffffffff)

Draws 125 and 275 alone failed the same way. A copy of the order queue with
trace lines (not committed) showed every posted completion counted and the
queue still retiring one entry a cycle, with its last completions already
in, when STATUS was read. The specification allows
this: the oldest entry retires once its die has returned a completion, one
entry a cycle, so STATUS and PO_OLDEST can show lines as outstanding for up
to about 500 cycles after the last completion. The check ran a few hundred
cycles after the traffic had drained. The test ``workload_draws`` now waits
600 cycles before its idle check. The draws' figures were read before the
check and are unchanged.

The script builds the bench at ``-O0``: the testbench's tasks make one large
C++ function, which did not build in 20 minutes at ``-O1`` or ``-Os``. A
draw then takes about 10 s: 2,400 draws took 36 minutes at six simulations
side by side, and 2,400 draws of one workload 27 minutes at eight.

Commands::

    make workload-draws                  # DRAWS=400, JOBS=6
    make workload-draws WORKLOAD=2 FIRST_DRAW=401 DRAWS=1200 JOBS=8
    make workload-draws WORKLOAD=2 FIRST_DRAW=1601 DRAWS=2400 JOBS=8
    signoff run signoff/zander_ha.toml --only lock,design,bench --out build/signoff-bench -j 4

The bench passes 16 of 16 items, and its twelve runs take 24 s together.
In CI on commit 88ad912, coverage reads 100% of lines and 99.55% of
branches (446 of 448, the same two branches as before), and the mutants
30 of 30 and 20 of 20 caught. The record check
will find the new figures away from ``runs/signoff.csv`` until the next full
sign-off records them.
