cts-01: clock tree of the placed design
=======================================

Commit ec33f3c and its successors, placed database of run place-07 (chains
stitched), eight threads. The flop latencies below are at the slow corner,
midway between early and late, from placement parasitics with clock wires
estimated on M5 and M6. They were read with a short script that groups every
register clock pin by the clock gate above it.

The first tree, built of LVT BUFx12 under a BUFx24 root, gave the flops a
mean latency of 432 ps, against the 350 ps that the specification allows.
The path to a flop in the southwest corner shows where the time goes::

    ^ clk (in)                                20.99   20.99
    ^ wire30856/Y (BUFx12f_ASAP7_75t_SL)      24.01   45.00
    ^ wire30855/Y (BUFx12f_ASAP7_75t_SL)      34.89   79.89
    ^ wire30854/Y (BUFx12f_ASAP7_75t_SL)      34.52  114.41
    ^ clkbuf_regs_0_clk/Y (BUFx24_ASAP7_75t_SL) 37.77  152.18
    ...
    ^ clkbuf_leaf_514_clk_regs/Y (BUFx12_ASAP7_75t_SL)  33.92  399.73

The tree builder puts its root at the centre of the sinks, (152, 100) um, so
every path first runs 250 um from the southwest pin to the centre (150 ps with
the port's driver) and then up to 250 um back out through seven levels of
about 30 ps each. The die is 305 by 203 um because the design has 115,000
cells instead of the planned 50,000, which the plan's 258 by 172 um outline
assumed.

Three trees were compared, each from the same placed database:

=====================================  =========  ========  ========  ========
Tree                                   Buffers    Mean ps   Min ps    Max ps
=====================================  =========  ========  ========  ========
LVT, 20 sinks within 50 um             --         432       --        --
SLVT, 20 sinks within 50 um            3,619      372.0     321.4     419.2
SLVT, 30 sinks within 60 um (kept)     1,632      378.8     335.3     406.1
SLVT, 30 within 60, gates cloned       3,467      388.7     356.2     427.2
=====================================  =========  ========  ========  ========

The larger leaf clusters cut the spread from 98 to 71 ps and the buffers by
half, for 7 ps more mean latency, so they were kept. The gated branches set
the extremes: the bank read-data gates (419 ps) and the bank control stage
gates (321 ps) in the first SLVT tree.

Clock gate cloning (a copy of each gate for every 30 registers, placed at
the cluster's centre) was tried because the gates' own clock arrives about
130 ps before their registers', which the enable paths lose. After the tree
the worst gating check was -237 ps without cloning and -339 ps with it,
because each enable then fans out to up to 18 gates across the die, and the
gate's 183 ps setup time at the slow corner stays. Setup repair took the
uncloned tree to -86 ps. Cloning was dropped.

Not met: the 350 ps insertion delay (mean 378.8 ps, flops up to 406 ps at
placement). It needs a smaller die or a faster trunk from the pin, and is
listed in signoff/pending once the routed clock report measures it.
