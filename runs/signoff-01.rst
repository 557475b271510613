signoff-01: first full sign-off, on the route-01 layout
=======================================================

Commit aa8ba9a, ``signoff run signoff/zander_ha.toml`` in full, both modes,
SS, TT and FF with extracted parasitics, 76 minutes at ``-j 12``. The layout
is the one of route-01, whose detailed routing stopped after two passes.

The verdict was SIGNOFF FAIL with 19 checks passing (lock, size, placement,
design, equiv, grid, crossings, coverage, bench, parasitics, power, corners,
macros, ir, constrained, exceptions, sdc, gatesim, mutants). The failures and
what they led to:

=============  ==============================================  ===================================
Check          Tool's line                                     Cause and action
=============  ==============================================  ===================================
slack          setup/func/SS -0.41884 ns, 3835 of 54603        long unbuffered wires and clock
               endpoints miss; hold/func/FF -0.040844 ns,      gate enables, below
               813 of 54596
rtl            16162 of 24211 registers' next states differ    renamed array flops, below
clocks         slew/func/TT 110.32 ps (at most 60), 297 of     SRAM port write staging behind
               26592 pins over                                 their gates, not yet worked on
electrical     slew/func/SS: 390 pins over; worst              held scan nets that repair skips
               place28457/A 0.8755 ns                          (ECO stage releases them)
routing, drc,  8,171 router violations; 319 shorts             unfinished routing (route-01)
lvs
structure      12 constant outputs, 67 unread inputs           listed under [[allow]] afterwards
record         runs/signoff.csv has no row                     recorded by the next full run
=============  ==============================================  ===================================

Setup
-----

3,835 endpoints missed at SS, 2,641 of them by more than 200 ps. Only 32
were clock gate enables (the worst, -419 ps, at the egress entries' data
gates); the rest were ordinary flops in the splitter, the egress and the
reorder buffer's write table and streams, all behind the same start point,
the read walker's head (``u_splitter.u_read_queue.upper_q[0]``). We traced
the worst path with the sign-off SPEF: two single hops of about 100 um,
from the splitter to a gate beside the egress queues and back, took 164 and
260 ps. The 109 um net ``net22514`` was routed with 215 um of wire, 156 um
of it on M2 and M3, through 201 vias (9.3 kOhm, 38 fF)::

    2   39.162   14.282   31.121  818.628 v place22514/Y (BUFx12f_ASAP7_75t_SL)
    2    5.042   51.436  260.025 1078.653 v _178906_/Y (OA211x2_ASAP7_75t_SL)

Placement's repair had left such nets unbuffered: they broke no slew or
capacitance limit, and the placement estimate gave them about 40 ps. The
flow now buffers every net longer than 60 um (``MAX_WIRE_LENGTH``), cuts
M2 and M3 capacity for the global router (0.5 and 0.4, 0.2 above) and
assigns layers with ``-resistance_aware``.

The clock gate enables have their own cause (design review L5): a gate's
clock arrives 90 to 130 ps before its registers' and the ICG needs about
100 ps of setup, while the egress entries' enables were the pushes, decided
at the end of a long cycle. The egress gates now open from flops (the
specification's section on the egress), which removes those paths.

Register matching against the RTL
---------------------------------

The check compares the final netlist with the RTL register by register. The
``equiv`` check, final netlist against the synthesised one, passed, so the
difference lay between the RTL and synthesis. An own Yosys comparison of the
two (outside the repository) found two causes, neither a functional error:

- Register arrays declared unpacked (credit counters, the slot map's group
  indices, the region table and 20 others) became memories in synthesis,
  which then named their flops by memory word. The die-1 credit counter was
  paired with die 4's, and so on. With the right pairing all 2,608 next-state
  bits of the egress, slot map and region table proved equal. The arrays are
  now packed, and no memory is inferred.
- ``stage1_beat_q`` in the drain always equalled bit 0 of ``stage1_bank_q``,
  because a second beat reads the odd bank. Synthesis merged the two, so a
  random start state could tell them apart. The RTL now uses the bank bit.

The bench and coverage give the same cycle counts before and after both
changes (bench_cycles 14,501).

Not done
--------

The ECO stage did not run on this layout. Hold at FF (813 endpoints, all scan
inputs beside the reorder macros) and the slew misses are left for it.
