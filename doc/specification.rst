Zander-HA specification
=======================

Zander-HA is the address home agent of one fabric quadrant of a compute
chiplet. It takes DMA reads and writes of up to 4 KB from the coherent fabric
on its west edge, finds the home die of every 64-byte line through a NUMA
address map, sends each line to that die over the die-to-die adapter on its
east edge, and returns read data and write completions to the fabric in
request order per stream. It is one flat ASAP7 block clocked at 1.0625 GHz
(941 ps), with about 50,000 standard cells and 20 single-port SRAM macros.

The ports, message formats, registers and ordering rules are in the Zander-HA
ports and registers document. This document covers how the block works inside,
its clocks and resets, and its floorplan and budgets.

Data flow
---------

Requests flow west to east and responses east to west. A request header is
taken by the fabric link, looked up in the address map once per 4 KB page,
and split into lines by one of two walkers in the splitter. Every read line
and every non-posted write request gets a reorder slot, and its tracker entry
is written at that point. Every posted line gets an order-queue entry. Lines
go into a two-entry queue per die in the egress, which sends a line to the
adapter when the die has credits for it. Read beats coming back are written
into the reorder buffer, and each stream drains its slots in allocation order.

======================  ================  ====================================
Unit                    Module            Cycles (request / response)
======================  ================  ====================================
fabric link             ``zha_fab_link``  request 1, response output register
address map             ``zha_addr_map``  request 2 and 3
splitter                ``zha_splitter``  request 4
egress and credits      ``zha_egress``    request 5 and 6
adapter link            ``zha_adp_link``  request 7, response 1
reorder buffer          ``zha_rob``       response 1 to 6
posted-write order      ``zha_pw_order``
control                 ``zha_ctrl``      register port and crossings
======================  ================  ====================================

Cycle n is the cycle in which a value is valid at a pin or a flop output. A
macro samples its inputs at the end of the cycle in which they are valid, so
an address valid at a macro in cycle 2 gives read data in a flop in cycle 4.

Request path
------------

Fabric link
~~~~~~~~~~~

Each of the three fabric channels has a two-entry skid buffer at the edge. The
ready outputs come from flops, so a full buffer lowers ready one cycle later
and the second entry catches the beat in flight. Requests and write beats are
in the link's output register in cycle 1. The response side is a queue of six
entries whose first entry is the ``fab_rsp`` output register (see `Drain`_).

Address map
~~~~~~~~~~~

Cycle 2 compares the page number with the base and limit of every region in
parallel and registers a hit flag together with the granule and home table of
the first matching region. Cycle 3 folds the page number by that granule and
registers the home die from that table and a mapped flag. A lookup therefore
takes its match, granule and table from the one register setting in force when
its page is compared, however long it then waits for the splitter. A request
that crosses a page boundary occupies the lookup for two consecutive cycles,
one for each page, and the lower page goes first. The output to the splitter
carries the header with both pages' results.

The home table is computed in the main domain from every REGION_CTL write and
stored in the same cycle as the register: eight three-bit entries per region,
entry f holding the home for fold value f as the ports and registers document
defines it. The lookup therefore never computes a modulo.

Splitter
~~~~~~~~

A read walker and a write walker each take their requests in order from a
two-entry queue and produce up to one line per cycle. A walker may start a
request only when the other walker holds no earlier request of the same
stream. Each queued request keeps a wait count, the number of earlier requests
of its stream in the other walker, which falls as those finish. Unlike arrival
numbers, a count cannot wrap while one walker is stalled.

The read walker allocates one reorder slot per line. The write walker pairs
two data beats into a line, allocates one slot and one write-table entry for a
non-posted write at its first line, and an order-queue entry for every mapped
posted line. The walkers share one slot allocation per cycle, round-robin when
both need one, and may push into two different die queues in the same cycle.
When both want the same die queue, the write walker goes first. Its data comes
at one beat per cycle with no buffer to catch up, so every cycle it loses is
lost for good, while the read walker still gets every other cycle because a
write line needs two beats.

An ordered write records the order-queue tail when it reaches the head of the
write walker, and starts its first line only when the order queue's head
pointer has reached that tail. A posted line of the ordered write itself is
queued after that point.

Unmapped lines are never sent. An unmapped read line takes a slot that is
ready at once with status 1. The unmapped lines of a non-posted write count as
completed, with status 1, from the write's first line, so its completion can
leave before the block has taken their data. An unmapped posted line is
dropped. The write walker takes and drops an unmapped line's data beats. Every
unmapped line is logged.

Linked slots. Each stream has two reserved free slots, R0 and R1. An
allocation for stream s takes R0, pops one slot N from the free list, writes
R0's tracker entry with N as its link, and moves R0 <= R1, R1 <= N. Each tracker
entry therefore points to the slot allocated two steps after it, and a
stream's slots form two interleaved chains. After reset stream s holds slots
2s and 2s+1, and the free list holds the other 480. Keeping two chains lets
the drain issue a tracker read every two cycles for a single stream although a
dependent read takes three cycles.

The free list is a 512-bit map with a two-stage search that keeps two free
slot numbers ready. A slot returns to the map when the drain starts its last
beat.

Tracker entry (34 bits, in two 256x34 macros, even and odd slots):

========  ==========  ========================================================
Bits      Field       Meaning
========  ==========  ========================================================
11:0      tag         Requester tag
17:12     line        Line offset (0 for a write)
20:18     die         Home die (0 for a write)
29:21     link        Slot allocated two steps later in the same stream
30        last        Last line of the request (1 for a write)
31        write       Completion of a non-posted write (no data)
32        unmapped    Line is unmapped (no data is read)
33        reserved    Zero
========  ==========  ========================================================

Tracker conflicts. The drain read has the macro. A splitter write that finds
its macro busy waits in that macro's holding register, and the splitter stalls
if the holding register is still full when it needs it again. A drain read of
a slot whose entry is in a holding register, or is being written in the same
cycle, returns the new entry.

Egress
~~~~~~

Each die has a two-entry queue holding the 64-bit line header, the kind and
512 bits of data, and three credit counters (``req``, ``pw``, ``rsp``) of six
bits. The credit pulses go straight into the counters, so a pulse in cycle n
is counted at the end of cycle n.

In cycle 5 the pick looks at the head of every die queue, checks its credits
(``req`` and ``rsp`` for reads and non-posted writes, ``pw`` for posted
writes) and picks one die round-robin. A write line cannot be picked in the
cycle after a write line, because the data channel then carries the second
beat. The pick takes the credits and registers die and queue entry. Cycle 6
selects header and first beat into the adapter link's output register
(cycle 7), and cycle 7 selects the second beat for cycle 8.

The entries' header and data registers sit behind clock gates. A push is
decided too late in the cycle for a gate's enable, so an entry's gates open
whenever the entry is free (or issued in this cycle), is the next one of its
die to be written, and a walker head that is ready points at its die (for
the data gate, the write walker's head with both beats paired). An open
entry that takes no push captures a line meant for another die, which is
harmless because the entry is free. The enables come from flops through a
few gates, which leaves the clock gate the setup time that it needs after
the tree (design review L5).

Posted-write order queue
~~~~~~~~~~~~~~~~~~~~~~~~

512 entries in split order, in two 256x32 macros (even and odd entries), with
head and tail pointers one bit wider than the index. An entry holds die
(bits 2:0), stream (6:3), tag (18:7) and line offset (24:19). Each die has a
counter of posted completions not yet matched. The oldest entry retires when
its die's counter is not zero, which decrements the counter. The queue keeps
the next four entries' dies in registers, reading one entry per cycle from
alternating macros, so one entry can retire every cycle. The retire read has
the macro, and a split write waits in a holding register.

Response path
-------------

Reorder buffer
~~~~~~~~~~~~~~

512 slots of two beats in sixteen 256x64 macros, as four banks of four
macros. Bank b holds beat (b mod 2) of the slots with parity (b div 2): bank 0
even slots beat 0, bank 1 even slots beat 1, bank 2 odd slots beat 0, bank 3
odd slots beat 1. The address within a bank is slot bits 8:1. A line's two
beats lie in two banks, and banks 0 and 1 are in the north macro row, banks 2
and 3 in the south row.

Each slot has two arrived bits (one per beat) and a two-bit status. A beat
sets its arrived bit when it is in the east register. A beat counts as
written once it has arrived and no staging entry holds it, which each stream
tracks for its heads with one flag of beats in staging. A read slot is ready
when both beats are written. A non-posted
write's slot is set ready by its write-table entry, and an unmapped read line
by the splitter at allocation. The drain only reads beats that are in their
macros, so it never needs data from the staging buffers.

Write table. 32 entries for outstanding non-posted writes, each holding the
slot, the number of mapped lines not yet completed and a status. A completion
with its entry number counts a line off. When the count reaches zero, the slot
becomes ready with the entry's status and the entry is freed.

Bank writes. A beat is in the east input register in cycle 1 and in its bank's
write register in cycle 2, when the macro writes it. If the drain reads that
bank in cycle 2, the beat goes into the bank's two-entry staging buffer
instead. A staged beat is written in a later cycle in which the bank is
neither read nor written by a newer beat. When the staging is full, the new
beat takes the bank in cycle 2, and the drain read of that bank waits until a
cycle in which no new beat takes it, even if it is the second beat of a line.

Drain
~~~~~

Each stream keeps in registers its head slot (H0) and the slot after it (H1),
with their tracker entries once loaded, the links of both (the slots after
them), the written bits of H0, and a count of allocated slots not yet
drained. The drain sends one beat per cycle and reads lines whole: beat 0 of a
line in one cycle and beat 1 in the next, unless a beat that meets full staging
takes that bank (see Bank writes above). A new line can therefore start every
other cycle at most.

A new line starts in a cycle in which no line is half read. Candidates, in
order of priority:

1. A fresh head. In cycle 1 the beat in the east register is compared with
   the 16 H0 slots. It completes a head freshly when the slot matches, the
   other beat's written bit is set, the head's tracker entry is loaded, and
   the beat will be written in cycle 2 (it is not displaced into staging by
   the second beat of a half-read line). If the completing beat is beat 1,
   its line starts in cycle 2: beat 0 is read in cycle 2 and beat 1 in
   cycle 3. If it is beat 0, its line starts in cycle 3: beat 0 is read in
   cycle 3, after its write in cycle 2, and beat 1 in cycle 4, and no other
   line may start in cycle 2. A fresh head that cannot start in its own cycle
   (the drain is busy, or an earlier fresh head takes it) becomes an ordinary
   ready head. Of two fresh heads that want the same cycle, the earlier
   completion goes first.
2. Ready heads. The round-robin pick is made one cycle ahead, among the heads
   ready in the previous cycle, and registered. In the start cycle the
   registered head starts if it is still ready and its first bank is free;
   otherwise the lowest-numbered ready head starts. A ready head can
   therefore start one cycle later than it became ready only when another
   head was already waiting.

A ready head of class 2 that has been passed over by four fresh heads in a row
takes the next start ahead of fresh heads, so no stream waits without limit.

The rules below settle how these steps meet in one cycle. The pipeline model
(see `Ordering models`_) checks them.

- A beat written into its macro from the bank write register in cycle n
  counts as written for the compare in cycle n, unless a line start reads
  that bank in the same cycle. Without this a line whose two beats arrive in
  consecutive cycles, the usual case, is never fresh. A beat written from
  staging in cycle n counts from cycle n+1, because the staging decision is
  made in cycle n and must stay off the compare path.
- A line start does not wait for pending writes. A beat whose bank a start
  reads in the beat's cycle 2 goes to staging, and a staged beat waits for a
  cycle in which its bank is free. Only a beat that finds its bank's staging
  full holds an ordinary start back, since that beat must be written in its
  cycle 2. The start is decided one cycle before its first read, so its
  second read can also take the bank of a beat that was still on the
  ``adp_rsp`` pins when it was decided. A later completion that loses its
  write to a start becomes an ordinary ready head.
- A beat 0 fresh head blocks ordinary starts in its cycle 2 only. It never
  blocks an earlier fresh head, which starts in its own cycle.
- The written bits of a new H0 include the writes of the cycle in which it
  becomes H0.
- A tracker entry that arrives, from a tracker read or from the splitter's
  write, loads the head register that holds its slot after this cycle's
  advance.
- A write completion or an unmapped read line of one drain cycle can let a
  stream start lines faster than its three-cycle tracker read. The next head
  then waits up to two cycles for its entry.

When a line starts, the stream advances: H0 <= H1, H1 <= H0's link, and a
tracker read for the new H1 is issued if that slot is allocated. The new
H0's arrived bits come from a registered look-up of the slot map, two cycles
after the start, merged with the beats that arrived meanwhile. Its entry
arrives three cycles later and is matched to H0 or H1 by slot number. If the
slot is not yet allocated, the splitter's tracker write for it loads the
entry directly. The written bits of the new H0 are read from the slot map.

Read data flows from the bank's macro to the register beside it (two cycles
after the read), to a register halfway west (three cycles), and into the
response queue in the fabric link, whose output register is ``fab_rsp``
(four cycles). The header of each beat travels beside it. Write completions
and unmapped lines read no macro but use a drain cycle, with zero data. The
drain starts a beat only when the response queue can take every beat in
flight, so ``fab_rsp_ready`` low stops the drain without loss.

Control and register port
-------------------------

The register port runs on ``csr_clk``. The requester's ``csr_req`` level and
the held address, data and direction are registered on ``csr_clk``. The
request level is synchronised into ``clk`` by two flops, the main side decodes
the held address and data, performs the access, and answers with a held
acknowledge level and read data. The acknowledge level is synchronised back
into ``csr_clk``, where ``csr_ack``, ``csr_rdata`` and ``csr_err`` are
registered outputs. The main side lowers its acknowledge when it sees the
request low.

Clocks, resets and test
-----------------------

``clk`` is one tree balanced over all flops and macro clock pins. ``csr_clk``
clocks the register port and its side of the crossing.

The top of the ``clk`` tree is a fixed trunk, built by the flow before the
tree builder runs. From the southwest pin it runs up the west edge and east
to the centre of the core, then splits as an H-tree in x, in y and in x
again, so it ends in eight taps, one at the centre of each eighth of the
core (four columns of 75 um by two rows of 99 um). Every path from the pin to
a tap has the same wire length and the same six CKINVDCx20 inverters, so the
taps are balanced by construction and no delay buffer is needed. The trunk
nets are routed on M6 and M7 with a 0.16 um wide, 0.072 um spaced
non-default rule, the next width that the layers' width table allows, which
cuts their resistance to about a fifth of a minimum wire.

Each tap then gets a local tree from the tree builder over the registers,
clock gates and macro clock pins of its region, with SLVT BUFx12f buffers
under a BUFx24 root and leaf clusters of up to 30 sinks within 60 um. The
builder puts the gates and macros of a region on a branch of their own and
balances it against the registers' branch. The upper levels of the local
trees are routed on M6 and M7 as well, and the leaf nets on the signal
layers.

Clock gates sit at the leaves. Each ``zha_clock_gate`` is cloned so that
every copy (an SLVT ICGx8DC) drives at most 16 of its registers within a
30 by 30 um box directly, from the centre of that group, in place of a leaf
buffer. That keeps each copy's net under about 24 fF, which the strongest
gate of the kit drives within the 60 ps clock slew limit at the slow corner
(groups of 32 at any span reached 112 ps at TT once routed, run cts-06).
After the gates are lifted, every tree buffer whose loads read over 50 ps
at SS is swapped for a BUFx24 or split in two. A gate at
the root of a wide register group would instead put its delay and a tree of
its own below it, which every free branch then had to match with delay
buffers (run cts-02).

Each reset enters through its own ``zha_reset_sync`` (two flops) in its own
domain, and each is also synchronised into the other domain for the crossing
flops. All flops use synchronous reset or none. The crossing flops on each
side are reset by both synchronised resets.

Minimum reset length. A reset pin must stay low for at least 20 ns, five
``csr_clk`` periods. The synchroniser into ``csr_clk`` needs up to three
``csr_clk`` edges to pass the reset and one more for the synchronous reset to
act, which is 16 ns in the worst phase. The extra period covers the
synchroniser's resolution time. In the main domain, every pipeline and queue is
cleared by one edge of the synchronised reset, and the handshake of the
register port needs both sides in reset at once, which the 20 ns cover.

Clock gates. ``zha_clock_gate`` wraps an ASAP7 ICG cell whose test enable is
``scan_en``. Wide registers with a common enable (die queue entries, bank write
and read data registers, staging entries) use clock gates.

Scan. Every flop except the first stage of each synchroniser becomes a scan
flop, in 16 chains on ``clk`` and one on ``csr_clk``, stitched by location
after global placement. The ``clk`` flops are cut into 16 strips of equal
count from west to east, and each chain climbs the west half of its strip and
returns down the east half, so it starts and ends next to the scan pins at
the south edge. Once the tree is built, each chain takes the flops of one
clock leaf together, in the order in which it first meets the leaf. Shift
paths then mostly join flops of one leaf, which cut the hold misses after the
tree from 6,800 endpoints to 1,500. ``scan_en`` and ``scan_mode`` are held at 0 by case
analysis in ``func`` and at 1 in ``shift``, where both clocks run at 10 ns.
With ``scan_mode`` high each reset synchroniser passes its pin straight to the
synchronous reset of its domain. The pin stays an asynchronous input in
``shift``, since a reset may be asserted at any time, so its bound of one
``clk`` period then runs from the pin to every flop of that domain.

Floorplan
---------

The outline is a 3:2 rectangle with west and east as the short edges. The
plan expects about 10,300 um2 of standard cells after scan insertion and has
12,684 um2 of macros (sixteen 16.72 x 42 um reorder macros, two 8.93 x 42 um
tracker macros and two 8.36 x 42 um order-queue macros). At 52% starting
utilisation the core is (10,300 + 12,684) / 0.52 = 44,200 um2, about 258 by
172 um. The measured synthesis area replaces the estimate, and the outline is
fixed at RTL freeze.

The RTL is frozen from the change that opens the egress gates from flops
(design review L5) and the packed register arrays that the sign-off's
register matching needs. Its synthesis gives 114,534 cells and 28,955 um2 of
instances with the macros, and at 52% the floorplan derives a die of 304.56
by 203.04 um (61,838 um2) with a core of 300.24 by 198.72 um, a starting
utilisation of 51.8%. The outline is now fixed in the flow settings. Later
RTL changes need a reason from a report, a review or a failing test.

Three changes followed the freeze. Three modules took forms that Icarus can
elaborate, because the four-state reset check failed in CI; Yosys proved
each equal to its previous version. The SRAM ports' macro input registers
and the reorder banks' completion registers carry ``(* keep *)``, because
synthesis merged the equal registers of a bank's parts and of the four
banks, and the sign-off's rtl check then found no register to match
(run rtl-01). The second change adds 159 flops and about 270 um2. The third
mends two faults seen at the ports: the address map now registers the
matched region's granule and home table with the hit (see `Address map`_),
and the error log applies a write-1-to-clear of its own cycle before it
decides whether to log a new error. Its synthesis gives 114,223 cells and
28,709 um2 of instances with the macros (run signoff-14), inside the fixed
outline.

The RTL is larger than the plan's estimate. Synthesis gives about 115,000
cells, about 12,000 of them buffers, with 26,800 flops against the plan's
20,000. The reorder buffer alone holds about 9,400 flops (staging, the slot
map, per-stream heads and the macros' data registers) and the egress about
9,300, and the mapping without ABC's area script gives about three logic cells
per flop. NUM_REGIONS is therefore set to 12, the lowest accepted value, which
brings the count nearest 50,000 without removing function. The placed
standard-cell area is about 18,500 um2, so the 52% outline grows to about
305 by 203 um (placement run 05).

==================  ===========================================================
Region              Contents
==================  ===========================================================
west strip          Fabric link registers on the edge, address map, splitter,
                    drain output register; register port and control in its
                    north part
north row           Reorder macros of banks 0 and 1 flush with the north edge,
                    in mirrored pairs whose pins face a channel inside the
                    pair; the order-queue macros at its east end
south row           Reorder macros of banks 2 and 3 in the same arrangement;
                    the tracker macros at its west end
middle band         Bank write staging and read registers under the channel
                    mouths, drain control, and the egress queues in its east
                    third
east strip          Adapter link registers, credit counters, issue pick and the
                    rest of the egress queues
==================  ===========================================================

The egress queues (about 9,300 flops with their multiplexers) are the densest
logic, so they are spread over the east strip and the east third of the band,
and no region is planned above about 60% after repair.

Pins per edge:

=======  ======  ===============================================================
Edge     Pins    Contents
=======  ======  ===============================================================
west     679     ``fab_req`` 130, ``fab_wdat`` 259, ``fab_rsp`` 290
east     641     ``adp_ready`` 1, ``adp_req`` 68, ``adp_wdat`` 258, credits 24,
                 ``adp_rsp`` 273, ``adp_cpl`` 17
north    82      register port, ``csr_clk``, ``csr_rst_n``
south    38      ``clk``, ``rst_n``, ``scan_en``, ``scan_mode``, ``scan_in``,
                 ``scan_out``
=======  ======  ===============================================================

West and east pins are placed in channel order on M4 and M6, so each bus runs
straight into its registers. On a 172 um edge, 679 pins on two layers need a
pitch of about 0.5 um per layer. The register-port pins lie on the north edge
west of the north macro row, and ``clk``, ``rst_n`` and the scan ports on the
south edge in the southwest corner.

Power grid. M1 and M2 rails, M5 and M6 straps, M7 straps at a wider pitch, and
an M8 and M9 mesh that carries the supply pins and also runs over the macro
rows. Each macro's M4 supply stripes are joined from M5 by a macro grid.
Signals use M1 to M7 only.

Budgets
-------

Timing. Setup is checked at the slow corner (SS, 0.63 V, 100 C) with 30 ps of
uncertainty and 5% OCV derates, and 10% on the macros, which have only a
typical view. That leaves about 911 ps per cycle before derates, and about
865 ps of logic and wire delay on a path of ordinary cells.

=========================================  ===================================
Path                                       Budget
=========================================  ===================================
Fabric inputs to edge registers            941 - 380 - 30 = 531 ps
Adapter inputs to edge registers and       941 - 470 - 30 = 441 ps for the
credit counters                            increment and the counter's mux
``fab_rsp_ready`` to the response output   531 ps, through a buffer tree of
register's enable                          290 flops
Outputs from edge registers                380 ps (west) and 470 ps (east)
                                           less clock-to-output
Macro read                                 218 ps access + 10% = 240 ps, then
                                           straight into the flop beside the
                                           macro
Macro inputs                               50 ps setup and 50 ps hold at every
                                           macro input pin
Fresh-head compare (cycle 1)               16 nine-bit compares, the pick and
                                           the bank address select in one
                                           cycle
Egress pick (cycle 5)                      credit check of eight dies,
                                           round-robin, registered one-hot
Register-port crossings                    set_max_delay of one ``clk`` period
=========================================  ===================================

Latency per stage is given in the unit table under `Data flow`_ and in the
ports and registers document.

Clock. Insertion delay at most 350 ps, and skew at most 80 ps including the
macro clock pins, at the slow and the fast corner. The window is flops within
30 ps of their mean and macro clock pins 5 to 25 ps before it.

Power and IR drop. Static drop is at most 3% of the supply on each rail, 19 mV
at 0.63 V, with 3 mW per macro at full rate. The macro rows draw about 30 mW
each over 7,700 um2, almost 4 W/mm2, or 6.3 A/mm2 at 0.63 V. Sign-off feeds each
rail at one point every 30 um in each direction on the M9 straps. A strap fed at
both ends of a 30 um span, collecting the current of a band of width s, drops
J s r L^2 / 8 at its middle, with r its resistance per um. For M9 straps of
1.6 um at 0.4 ohm per square (r = 0.25 ohm/um) on a 10 um pitch this is
6.3e-6 A/um2 x 10 um x 0.25 ohm/um x 900 um2 / 8 = 1.8 mV. M8 adds about the
same, and the remaining budget of about 15 mV covers the M7, M5 and M6 straps,
the via stacks and the M1 and M2 rails. VDD and VSS are built alike, so the
same figures hold for each rail. The sign-off IR analysis replaces these
estimates.

Sustained rate. One write line every two cycles on ``adp_wdat`` and one read
line every two cycles on ``fab_rsp``, at once. The read data alone uses every
cycle of the drain and of ``fab_rsp``, so write completions, which share the
port, lower the read rate slightly. The testbench's workload prints
``FIGURE request_cycles_per_line`` and ``FIGURE response_cycles_per_line``, each
at most 2.0. These figures rest on the abstract SRAM models and are estimates.

Ordering models
---------------

Two Murphi models check the ordering protocol at the smallest sizes at which
requests collide, and ``make model`` runs them (about three minutes, outside
CI). The message model follows the messages between splitter, egress, dies
and reorder buffer, with two streams, two dies and five slots, including a
link reset at any point. It found no fault in slot ownership, data,
per-stream order or the ordered-write rule, and no deadlock. The pipeline
model follows the reorder and credit pipelines cycle by cycle with two
streams, two dies and eight slots. It fixed the same-cycle rules listed under
`Drain`_, and found the following, which this specification now states.

- The bank conflicts that excuse the 7-cycle bound include a completing beat
  sent to staging by a start, and an other beat of the same line that is in
  staging or leaves it in the compare cycle. The tracker stall after a
  one-drain-cycle line (see `Drain`_) is no bank conflict, and the bound
  missed after it is open, as the ports and registers document states.
- An ordered write holds back later writes of every stream, because the write
  walker takes requests in order. It is not ordered against earlier
  non-posted writes.
- A credit returned in the cycle in which one is taken must be counted, or a
  credit is lost for good.

The testbench found one more case of the same kind. A read of the ordered
write's stream waits in the read walker under the walker rule, and reads of
other streams queued behind it wait too, because the read walker is also in
order. While the ordered write waits for posted completions, the read walker
therefore stops at the first read of its stream. This follows from in-order
walkers with a two-entry queue, and we keep it: a walker that passed a
blocked request would need a reorder queue of its own. Software that needs
other streams to keep moving should not issue ordered writes behind posted
writes to a die whose ``pw`` credits are held back.

Neither model has die errors, the register port, the address map or
back-pressure on ``fab_rsp``, and the pipeline model has no write table and
no order queue. The forwarding of a held tracker entry is never needed at the
model sizes, so the testbench covers it with a directed case. The model
folder's README gives sizes, run times, the deliberately broken rules that
each model catches, and a testbench case for every finding.
