signoff-02: sign-off of the frozen RTL from one clean rebuild
=============================================================

Commit 0a35a01, ``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` in a fresh
clone with an empty build folder: synthesis to GDS (runs grt-02 and
route-02), then ``signoff run`` in full with ``-j 12``, the hand-off views
and the own target scripts. The sign-off run itself took 57 minutes.

The verdict was SIGNOFF FAIL, for one check: structure, whose allow list
still named ``fab_rsp_hdr[31:27]`` as constant outputs although the packed
response queue now keeps flops behind them. The list was corrected after the
run and ``--only structure`` passes on this layout. Every other miss is on
the pending list (OPEN), and 19 checks pass. ``runs/signoff.csv`` holds this
run's figures (``--record``).

=============  ==================================  ==================================
Check          signoff-01 (route-01)               signoff-02 (route-02)
=============  ==================================  ==================================
setup SS func  -418.8 ps, 3,835 endpoints,         -178.5 ps, 3,690 endpoints,
               TNS -808.8 ns                       TNS -309.7 ns
setup TT, FF   -202.3 and -84.9 ps                 met
setup shift    -128.0 ps, 712 endpoints            -1.3 ps, 18 endpoints
hold FF        -40.8 ps, 813 endpoints             -41.2 ps, 919 endpoints
electrical     390 slew misses at SS               16
clocks         slew 110.3 ps, 297 pins             slew 73.9 ps, 69 pins; port
                                                   register skew 49.2 ps against 47
routing        8,171 router violations             4,926
drc            117 markers                         260 markers
lvs            319 shorts                          127 shorts
rtl            58 differ, 16,104 not proved        1,010 differ, 3,913 not proved
=============  ==================================  ==================================

The worst setup path now runs from the write walker's queue head in the
splitter to an egress entry's header register::

    fail setup/func/SS: -0.17845 ns (at least 0), u_splitter.u_write_queue.upper_q[0]$_SDFFCE_PP0P_/QN to u_egress.g_entry[8].hdr_q[28]$_DFF_P_/D; 3690 of 54595 endpoints miss, by 309.7 ns in all

The hold misses are scan inputs, where a flop of one leaf feeds the scan
input of a flop of another leaf beside the reorder macros. The port register
skew miss is new: the adapter link's response registers sit 49 ps after the
mean arrival of the port registers, where the limit is 5% of the period.

The rtl check's remaining differences sit in the drain's per-stream entry
and head registers (960 of the 1,010) and in ``fab_rsp_hdr[31:27]``. Packed
arrays removed the renaming by memory word; what renames or merges the
stream registers is not traced yet.

The target scripts that followed passed the scan shift simulation (17
chains, 0 failing bits), hold buffers (1.83%), SLVT share (10.1%), layout
targets and power sources, and failed the clock report:

======================  ===========  ===========
clk                     SS           FF
======================  ===========  ===========
insertion, largest      527.3 ps     358.6 ps
skew, flops and macros  204.1 ps     148.8 ps
flops around the mean   64.1 ps      55.8 ps
macro pins vs mean      -71.6..+132.6  -58.5..+90.3
======================  ===========  ===========

The hand-off views were written and their check passed (abstract, pin order
per edge, netlists, both SDCs, timing models). ``make signoff`` took 16,219 s
in all and ended with exit 2, for the sign-off verdict and the clock report.

Not done: the ECO stage did not run (its detailed routing needs about 45 GB,
which the sign-off run was using), and the detailed router was not run to
completion.
