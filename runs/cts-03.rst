cts-03: joining the macro clock pins to the register tree
=========================================================

The clock report of route-02 put the largest insertion on a macro pin (bank
1, part 2, 527.3 ps at SS, 133 ps after the flop mean), so the attach in
``flow/macro_clock.tcl`` was taken apart. It puts a BUFx4 beside each macro
clock pin and feeds it from a net of the register tree, chosen so that the
pin lands 15 ps before the flop mean, then measures and chooses again.

Each variant ran outside the flow on two trees: cts-02's (the tree of
route-02, flop mean 373.1 ps at SS) and grt-03's (flop mean 383.4 ps), with
placement parasitics, clock wires on M5 and M6, two threads. The figures are
the 20 macro pins' latest rising arrivals at SS after the attach.

==  ===========================================================  =================  =================
    Attach                                                       cts-02 tree        grt-03 tree
==  ===========================================================  =================  =================
A   two passes, last pass kept, nets within 60 um first          313.8 to 487.4     not run
B   four passes, best kept, further than 60 um unless one is     323.8 to 381.2     231.5 to 386.1
    within 10 ps
C   four passes, best kept, never further than 120 um            313.8 to 487.4     324.8 to 469.6
D   four passes, best kept, wire delay scaled with the square    334.3 to 401.4     349.3 to 414.9
    of the distance from the wire delay measured at the
    buffer's input, the buffer's own delay measured apart
==  ===========================================================  =================  =================

A is route-02's attach and B is grt-03's. With the last pass kept, a pass
that moves a buffer to a source far away leaves a long unbuffered wire ahead
of it (up to 250 ps). Keeping the best pass stops that, but B still swings
between a root net and far leaf nets where every nearby net is late (one pin
at 231.5 ps on grt-03's tree). C keeps the wires short and so leaves bank 1
late, as in A. In D the first pass still takes a net within 60 um, and the
later passes rank every net by its latency plus the buffer's measured delay
plus a wire delay that grows with the square of the distance. On both trees
every pin then lands within 39 ps of the flop mean, against 152 ps for B and
114 ps for A. D is the flow's attach from the commit that follows this
record. Run route-03 had already been started from grt-03, with B.

The window that the plan budgets (5 to 25 ps before the mean) is still
missed: D spreads the pins 34 ps before to 32 ps after the mean on grt-03's
tree. A tighter result needs a source for every macro whose latency sits
within a few picoseconds of the target, which the tree builder does not
leave.

Not checked: these are placement estimates before repair, legalisation and
routing, and the flop latencies themselves were not changed.
