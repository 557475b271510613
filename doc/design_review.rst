Design review
=============

The plan of Zander-HA was reviewed against its requirements before design
work, by working concrete cases through it: area and pin counts against the
floorplan, timing budgets across boundaries and corners, the clock and power
plans, and the hazards of the ordering logic. Findings R1 to R12 come from the
first review and S1 to S6 from a second reading of the plan. Each finding was
fixed in the plan and this specification, and each serious one has a test or a
run that fails without its fix.

Severity: serious means wrong data, lost order, a hang or a missed sign-off
target; moderate means a missed budget or performance figure with a known
workaround.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A posted write waiting for a ``pw`` credit had no order-queue entry
       yet, so an ordered write to another die recorded a tail without it,
       issued at once and could complete first.
     - serious
     - The splitter writes the order-queue entry in split order. Die queues
       are first in, first out, so the per-die retire still matches.
     - bench run ``ordered``; message model
   * - R2
     - One splitter for reads and writes gave 3.0 cycles per line with
       alternating 4 KB reads and writes.
     - serious
     - Separate read and write walkers with the per-stream order rule between
       them.
     - bench run ``workload`` (both rate figures)
   * - R3
     - A single stream drained a line every three cycles, because the next
       slot was known only from the tracker read of the current one.
     - serious
     - Head and next entries in registers, with the tracker read issued when a
       head starts. S1 shows that this alone is not enough.
     - bench run ``workload``, single-stream phase
   * - R4
     - Per-beat round-robin put another stream's beat between the two beats of
       a line, so the completing beat left in cycle 8.
     - moderate
     - Exact latency path; lines drain whole; fresh heads first; two heads
       completing in consecutive cycles count as a conflict.
     - bench run ``latency`` (assertion on every completing beat)
   * - R5
     - Reads and non-posted writes at full rate needed one tracker write and
       one read every cycle, the full capacity of two single-port macros.
     - moderate
     - One slot per non-posted write request and a 32-entry write table that
       counts line completions.
     - bench run ``workload``
   * - R6
     - With a toggle handshake, a reset of one domain alone made the other side
       see a change and repeat the last register write.
     - serious
     - Four-phase level handshake, crossing flops reset by both resets; an
       access during the main reset ends with ``csr_err``.
     - bench runs ``reset_csr`` and ``reset_both``
   * - R7
     - Beats and credits of lines issued before ``rst_n`` arrived after it and
       landed in reused slots.
     - serious
     - ``rst_n`` is also the link reset of both neighbours; credits restart
       from zero and are sent again.
     - bench run ``reset_main``
   * - R8
     - One lookup per request sent the lines beyond a region boundary with the
       first region's mask and granule.
     - serious
     - One lookup per 4 KB page, in consecutive cycles.
     - bench run ``boundary``
   * - R9
     - An unmapped line had no path through the reorder buffer, so it either
       overtook earlier data or stopped the stream.
     - moderate
     - Unmapped lines take slots that are ready at once with error status; an
       unmapped write's beats are taken and dropped.
     - bench run ``boundary``
   * - R10
     - Early macro clocks and an own trunk with unbalanced gated branches
       exceeded the 80 ps skew budget.
     - serious
     - The tree builder balances all sinks, gated ones included; macro pins
       join the register tree afterwards; window of flops within 30 ps and
       macro pins 5 to 25 ps early.
     - clock report from the routed database; the structure changed in
       run cts-04, see L8
   * - R11
     - Feed points 50 um apart gave 2.7 to 5.5% of static drop over the macro
       rows.
     - moderate
     - M8 and M9 straps over the rows; one feed point per rail every 30 um.
     - sign-off IR analysis (not yet run)
   * - R12
     - The egress queues packed into the east half of the middle band reached
       62 to 77% local density.
     - moderate
     - The egress is spread over the east strip and the east third of the
       band.
     - placement density map of each placed run (runs/)
   * - S1
     - Even with head and next entries in registers, each tracker read needs
       the link from the previous one, three cycles apart, so one stream still
       settles at three cycles per line.
     - serious
     - Two reserved slots per stream; each entry links the slot allocated two
       steps later, giving two interleaved chains with four cycles per
       dependent read.
     - bench run ``workload``, single-stream phase; pipeline model
   * - S2
     - Credit pulses sent by the adapter right after reset, while this block
       was still in its synchronised reset, were lost for good.
     - serious
     - Registered ``adp_ready`` output; the adapter sends nothing before it
       rises.
     - bench run ``credits``
   * - S3
     - A drain read of a slot whose tracker write waited in the holding
       register returned the previous entry.
     - serious
     - The drain read is compared with the held and incoming writes, and the
       new entry is forwarded.
     - bench run ``latency`` (fresh allocations while others drain);
       pipeline model
   * - S4
     - When beat 0 completed a line, the plan read beat 1 first, so the beats
       left reversed.
     - serious
     - Beat 0 is always drained first; a beat 0 completion reads in cycles 3
       and 4, and the completing beat still leaves in cycle 7.
     - bench run ``latency`` (beat 1 before beat 0)
   * - S5
     - Newly completed heads always won the drain, so a stream whose head was
       already ready could starve while two others completed lines at full
       rate.
     - serious
     - A ready head passed over by four fresh heads in a row takes the next
       start.
     - bench run ``fairness``
   * - S6
     - The die mask had no defined effect on the XOR fold, so a fold value
       could select a die that is not present.
     - serious
     - The home is the set mask bit numbered (fold mod number of set bits);
       non-interleaved regions use the lowest set bit; an empty mask leaves the
       region unmapped. An eight-entry table per region is computed when the
       region is written.
     - bench run ``map``

Faults found later
------------------

Found by the testbench and by the ordering models after the RTL was written.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - L1
     - The read walker is in order, so a read of an ordered write's stream,
       waiting under the walker rule, also holds reads of other streams
       queued behind it.
     - moderate
     - None in the design: passing a blocked request would need a reorder
       queue in the walker. The specification states the outcome.
     - bench runs ``ordering``
   * - L2
     - The read and write walkers took turns on a shared die queue, and each
       lost write-walker cycle costs a ``fab_wdat`` beat for good:
       request_cycles_per_line 2.153.
     - moderate
     - The write walker goes first on a shared die queue (2.020). Two
       further attempts were measured and not applied. A write-first egress
       pick gave 2.013 and changes the round-robin issue rule. Letting reads
       go to one die at a time, with a stream's read waiting while its
       previous line is queued at another die, an early slot for a
       non-posted write's first line and the write walker first on slot
       allocation gave 2.000, and 2.002 for a single stream, for 20 flops.
       In one placed run of that RTL the slow corner missed by 77 ps from
       the write walker's fire signal into the order queue and write table,
       against +26 ps before, so it waits for a timing fix and a
       specification change of the splitter's rules. Measured as stated
       since, over 6,000 draws of six workloads with read lines counted on
       ``fab_rsp``, the worst rates are 2.228 write and 2.282 read cycles
       per line (run bench-03): both walkers need every cycle of
       ``adp_req``, and with mixed sizes a header that waits for its
       walker's queue holds the address map's output. Both goals stay open
       in signoff/pending.
     - bench run ``workload``
   * - L3
     - When a line's other beat leaves staging in the compare cycle, its
       completing beat is not taken as fresh and leaves one cycle past the
       bound.
     - moderate
     - The specification now counts a staging write for the compare from the
       next cycle, and lists a line whose other beat is in staging, or leaves
       it, in the compare cycle among the bank conflicts that the latency
       rule excuses. The design is unchanged: counting the staging write in
       its own cycle lengthened the drain's start path in every variant
       tried. The pipeline model and the testbench follow the rule.
     - bench run ``random`` seed 3
   * - L4
     - An ordinary start can take the bank that the beat in the east register
       will write in the start's second read cycle, so a later head misses its
       bound (pipeline model finding 6). The drain decides a start one cycle
       before its macro read, when that beat is still on the ``adp_rsp`` pins.
     - moderate
     - The specification drops the rule. A start does not wait for pending
       writes, and a beat whose bank a start reads goes to staging, which the
       latency rule counts as a bank conflict. Passing the pin beat to the
       drain would have put it on the drain's deepest path. The pipeline
       model and the testbench follow.
     - bench runs ``latency``
   * - L5
     - Once the tree is built, a clock gate's clock arrives 90 to 130 ps
       before its registers', and the ICG needs about 180 ps of setup at the
       slow corner. Enables that are computed late in the cycle, such as the
       egress entries' load enables from the splitter's walker queues, then
       miss by up to 131 ps after global routing.
     - serious
     - Fixed in the RTL. Cloning each gate beside its registers had made it
       worse (-339 ps against -237 ps before repair), because each enable
       then fans out across the die. An egress entry's gates now open while
       the entry is free, next to be written and a ready walker head points
       at its die, all from flops through a few gates. A free entry may
       capture a line meant elsewhere, which is harmless. The write data
       gates of the SRAM ports still take their enable from the requester's
       logic.
     - runs cts-01, grt-01 and grt-02; the bench's assertions that every
       push lands in an open entry
   * - L6
     - The clock insertion delay exceeds 350 ps. The tree's root stands at
       the centre of its sinks, 250 um from the southwest pin, and the die is
       305 by 203 um because the design has about 115,000 cells against the
       plan's 50,000.
     - serious
     - Open after three attempts. SLVT buffers took the mean from 432 to
       372 ps, and larger leaf clusters cut the spread. Twelve settings of
       the tree builder then left the latest arrival between 436 and 565 ps
       at SS: the path from the pin to the centre and back out to a corner
       is about 500 um, and the builder adds delay buffers to balance the
       gated branches. A smaller die or a stronger clock driver at the pin
       is needed. The largest routed insertion of route-02 (527 ps) was a
       macro pin that the attach had left 133 ps after the flop mean. The
       attach now keeps its best measured pass and weighs the wire ahead of
       its buffer, which puts every macro pin within 39 ps of the mean on
       two trees (run cts-03). Routed and extracted in signoff-04, the
       largest insertion was 486.5 ps and the skew 135.8 ps at SS (527.3
       and 204.1 ps in route-02), with the macro pins 72 ps before to 10 ps
       after the flop mean and the flops within 67 ps of it.
     - runs cts-01, cts-02, cts-03 and signoff-04, clock report
   * - L7
     - Global routing fills 51% of M2 and leaves M5 to M7 almost empty, and
       detailed routing then ends its first pass with 54,916 violations, two
       thirds of them on M2, using 46 GB of memory at eight threads.
     - moderate
     - Open. Fill cells go in after routing, and the global router now gets
       0.5 of M2 and 0.4 of M3 taken off with layer assignment by resistance.
       M2 demand fell by 30%, and the router ended its passes with 45,114
       and 4,926 violations (54,916 and 8,171 before), at the same memory.
       Two later rebuilds ended their passes with 4,624 and 4,748
       violations in 109 and 86 minutes, at a peak of 47.8 GB. Routing to
       completion is still to be shown; a pass more costs about 45 minutes
       and needs the machine's whole memory.
     - runs route-01, grt-02, route-02, route-03 and signoff-04
   * - L8
     - R10's fix let the tree builder balance every sink from the pin. It
       did so with delay buffers, because each clock gate drove a register
       group as wide as the die (an egress entry's 512 data registers span
       the middle band) and so sat above a tree of its own, whose delay
       every free branch had to match. The builder also doubled back in x
       from a root 250 um from the pin (runs cts-02 and signoff-04).
     - serious
     - A fixed H-tree of CKINVDCx20 inverters from the pin to eight taps,
       balanced by construction and routed on M6 and M7 with a wide rule,
       and a tree from the builder for each tap's region. Each gate is
       cloned so that every copy drives at most 16 registers within 30 um
       from their centre (32 at any span until run cts-06), in place of a
       leaf buffer, and the builder balances the
       copies and the region's macros against the registers. Review of the
       change: the gated-branch imbalance of R10 came from an own trunk with
       gates as tap nets; here the gates are sinks of the local trees, and
       after the tree their registers lie within 40 ps before to 10 ps after
       the mean at SS. Each enable now fans out to the copies of its gate,
       which L5 had found costly when a gate's clock came 90 to 130 ps
       early; a leaf gate's clock comes about one buffer delay early.
     - run cts-04, clock report
   * - L9
     - Every incremental detailed route after a change on the routed
       database reached about two million violations at 30 to 40% of its
       first pass. The ECO extracted parasitics in the same session, and the
       extraction rewrites every wire of the block: the router's patch shapes
       went from 398,311 to none, and its checker found 45,448 violations in
       a 25 um box that held 70 before.
     - serious
     - The extraction runs in a session of its own and writes only the
       parasitics. The ECO session reads them, repairs with new and resized
       cells, destroys the wires of the changed nets and routes them; its
       first pass stayed at 4,447 violations to 50%.
     - run eco-06; ``flow/eco_check.tcl``
   * - L10
     - In shift, ``scan_mode`` passes each reset pin straight to the
       synchronous reset of its whole domain, a path of one ``clk`` period
       that the flow's repair never saw, since the flow constraints hold
       ``scan_mode`` at 0. Sign-off's shift setup failed on 30 such paths
       by 35 ps.
     - moderate
     - The reset pins stay asynchronous in shift, as the interface allows a
       reset at any time, bounded to one ``clk`` period. A tester-timed
       reset would fail sign-off's crossing bound into the other domain.
       Repair now runs a second pass under the shift constraints after the
       tree and at global routing.
     - run grt-06
   * - L11
     - The router left 693 of route-05's markers at the power grid's M2 to
       M5 via stacks (M3 spacing, M3 and M4 shorts) and held 5.08 million V1
       cuts of the rail arrays, most of its memory.
     - moderate
     - Single-cut stacks on an M3 track, and one V1 cut every 0.18 um
       between the rails, which keeps the static drop at VDD 2.78% and VSS
       2.29% and takes the router's memory at 30% of its first pass from
       32.2 to 23.5 GB at six threads.
     - run route-06; sign-off ir and grid checks
   * - L12
     - The sign-off's rtl check passes on the database before scan insertion
       and after the tree's repair, and fails on the others, although the
       registers that it cannot match have the same pins on a passing and a
       failing database.
     - moderate
     - None in the design: equiv proves every stage's netlist equal to the
       synthesized one. The check passed on signoff-08's final database and
       fails again on signoff-10's routed database, so the sign-off lists
       it under a ``tool:`` row, with equiv and the check on the synthesized
       netlist standing in.
     - runs rtl-01, rtl-02, rtl-03, signoff-08 and signoff-10
   * - L13
     - The ECO timed every net that its repair created or changed with no
       wire, because it read the routed nets' extraction and estimated
       nothing else (wire-load fallback). It met setup on that estimate and
       read -110.8 ps once routed, each failing path passing through small
       buffers of its own on long wires.
     - serious
     - Every net is estimated from placement before the extraction is
       read, and the incremental global router opens only after the repair,
       for the nets whose pins changed. The repair then starts from the
       routed figure and meets both modes on its estimate. Not yet routed.
     - run signoff-08
   * - L14
     - The ECO's router put signal wires 0.032 um from the clock trunk's
       0.16 um wires on M6 and M7, where 0.072 um is needed, and counted no
       violation. The detailed routing stage had kept them clear.
     - moderate
     - None seen since: the fixed ECO (L13), which makes each changed net
       again, left no such wire (routing check clean in signoff-09). The
       cause in the first ECO is not traced.
     - runs signoff-08 and signoff-09, sign-off routing check
   * - L15
     - A router V1 on a pin of the clock gate ICGx8DC lies 18.4 nm corner to
       corner from a V1 inside the cell, against the deck's 23 nm. The
       technology LEF carries no such rule, so the router can't see it.
     - minor
     - The ECO finds every router V1 under 23 nm corner to corner from a
       cut inside a cell (three in signoff-09's layout, among them the
       marker, and four in signoff-10's routing, all at clock gate clock
       pins), puts a V1 obstruction 5 nm wider than the cell cut over it
       for its router, routes those nets again and removes the
       obstructions. signoff-10's routing has two markers, both among the
       four cuts that the search finds there; with the ECO routed in
       signoff-11 the deck finds none.
     - runs signoff-08, eco-10, signoff-10 and signoff-11, sign-off drc check
   * - L16
     - The macro pair channels hold 4.4 um of rows and one M5 pair, so a
       clock leaf buffer sat up to 3.5 um of rail from its only via stack,
       and VDD's last row of feed points lies 28.7 um below the top edge
       under the north macros. VDD read 3.89% against 3%.
     - moderate
     - A VDD and VSS pair at every row end beside a macro, and an M6 pair and
       a VDD M8 strap along the top edge: 2.16% on the same placement, by
       estimate; 2.19% (VDD) and 2.02% (VSS) on signoff-10's routed
       layout.
     - runs pdn-01 and signoff-10; sign-off ir check
   * - L17
     - A clock gate copy drove up to 32 registers at any span, about 45 fF,
       which no gate of the kit drives within 60 ps at SS, and the tree
       builder's buffers had no slew bound. 379 register clock pins read
       over 60 ps at TT once routed.
     - moderate
     - Copies of at most 16 registers within 30 um, and a slew repair of the
       tree's buffers to 50 ps at SS after the gates are lifted. On the
       placement estimate no register, gate or buffer pin is over 60 ps and
       the skew falls from 115.7 to 75.8 ps at SS. On signoff-10's routed
       layout no clock pin is over (41.5 ps at TT).
     - runs cts-06 and signoff-10; sign-off clocks check
   * - L18
     - The ECO's router stopped at 90% of its first pass on a pin without
       access (DRT-1231), the D pin of an egress flop that the ECO did not
       touch, under the M3 wires of three other nets.
     - moderate
     - The ECO's routing starts again with the wires of that pin's net and
       of every net that crosses the pin removed, their guides kept. In the
       same session that kept the first attempt's 8,116 violations through
       64 passes, so each attempt is now a new session from the placed
       database with the listed pins' wires removed first. That routed
       through the pin to zero in twelve passes.
     - runs signoff-10, signoff-11
   * - L19
     - Nets that the ECO changes are estimated from placement with the
       platform's signal values, which read this design 64 ps faster than
       its extraction (signoff-09's netlist: -5.9 against -70.1 ps), so the
       ECO met setup on its estimate and missed by 70 ps once routed.
     - serious
     - The ECO estimates signal wires as M2 and M3, which reads -74.1 ps
       on the same netlist. Routed in signoff-11, the repair that read
       -22.7 ps on this estimate read -103.2 ps extracted. The loss sat in
       nets that the repair made long: it had taken out 108 buffers and put
       in 300 on long wires, and those routes came out with 1.18 times the
       estimated R*C, against 0.87 for the nets around them (run eco-14).
       The repair now swaps Vt and upsizes in place, adds only hold
       buffers, and estimates changed nets 10% higher: -40.3 ps and hold
       -9.7 ps extracted in signoff-12, against -8.0 and +5.0 ps by its
       estimate (see L22).
     - runs eco-10, signoff-11, eco-14, signoff-12
   * - L20
     - The ECO's router cut a clock trunk net that the ECO had not touched
       (``clknet_trunk_trunk_h1_v0``, trunk_tap2 no longer reaches
       trunk_tap3), and the ECO's check, which counts only nets without
       wires, passed it. LVS and the parasitics check found it.
     - serious
     - The router's first pass reworks routed nets in place and took the M6
       segment out of that net. The 43 nets with a non-default rule (trunk
       and upper tree) now lose their wires before the ECO's routing and
       are routed from their guides, as every changed net is: LVS and the
       parasitics check pass in signoff-12. The trunk then reads 8 ps more
       insertion at SS. The ECO's check still does not trace connections,
       which the sign-off's lvs does.
     - runs signoff-11, signoff-12
   * - L21
     - The ECO's slew repair with the wire length limit leaves its own
       long-wire buffer and the enables of egress clock gate copies over the
       320 ps slew limit once routed (8 pins, up to 357 ps).
     - moderate
     - The ECO adds no long-wire buffers (L19): no pin is over in
       signoff-12.
     - runs signoff-11, signoff-12
   * - L22
     - With the global router's incremental mode open, the ECO's repair
       takes the wires off every net of a swapped or upsized cell, and the
       detailed router gives those nets new paths although their pins did
       not change. In signoff-12, 44 such nets over 8 fF came back on M2
       and M3 with 1.5 to 2.8 times their resistance, three on the worst
       path (+50 ps), and the routed change read -40.3 ps against -8.0 ps.
     - serious
     - Open. Giving 456 of those nets their old guides back changed no
       wire (run eco-15, the same extraction to the last resistor), so the
       guides are not the cause: with the rest of the die routed, the upper
       tracks inside the guides are taken. The three nets on the worst path
       (net22386, net31731, net40513) each reach a buffer that the repair
       upsized (BUFx2 to BUFx3, BUFx3 to BUFx4f and to BUFx12f), which the
       legaliser then moved, so they had to be routed again; keeping the
       wires of the nets that only lost them would not have saved those.
       The Vt stage (L23) changes no wire and takes the rest of the way.
     - runs signoff-12, eco-15, eco-16
   * - L23
     - After the routed ECO, setup still misses by 40.3 ps and hold by 9.7
       ps, and every further sizing move would route nets again and lose
       part of its gain to new wires (L22). The flow's list of cells that
       may not be used bars every scan flop, so no repair could give a
       scan flop a faster Vt, and the worst paths start and end on LVT
       scan flops.
     - serious
     - A stage after the ECO (``make vt``) swaps Vt only, with every wire
       detached from its net during the swaps and attached again after,
       and lifts the bar on scan flops for its own swaps. Hold misses take
       a slower Vt on the cell nearest their endpoint. On signoff-12's
       routed ECO it read -13.0 ps (26 endpoints) and hold +0.3 ps on the
       ECO's extraction, with 91 swaps and no wire changed (vt_check). With
       faster capture flops and slower leaf clock buffers added, setup
       read +0.1 ps, while a too wide hold guard left hold at -9.7 ps; the
       guard is narrowed and not yet run. Not yet timed by the sign-off.
     - run eco-16
