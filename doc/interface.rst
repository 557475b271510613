Zander-HA ports and registers
=============================

Zander-HA sits between the coherent fabric on its west edge and the die-to-die
adapter on its east edge. This page gives everything seen at its ports and
registers: signals, message formats, handshakes, the register map, latencies,
and the outcome wherever two events meet on one address or resource. Bit
numbers count from 0 at the least significant bit.

Clocks and resets
-----------------

=============  ====  ==========================================================
Port           Dir   Description
=============  ====  ==========================================================
``clk``        in    Main clock, 941 ps (1.0625 GHz). Every port except the
                     register port is sampled and driven on its rising edge.
``rst_n``      in    Main reset, active low. Also the link reset of the fabric
                     and adapter channels.
``csr_clk``    in    Register-port clock, 4 ns, asynchronous to ``clk``.
``csr_rst_n``  in    Register-port reset, active low.
=============  ====  ==========================================================

Both resets may be asserted at any time, in any phase of either clock. Each
must be held low for at least 20 ns (five ``csr_clk`` periods). Their effects
are described under `Resets`_. ``csr_clk`` may stop while no access is in
progress and neither reset is asserted.

Fabric request header
---------------------

=================  ====  ======  ======================================
Port               Dir   Width   Description
=================  ====  ======  ======================================
``fab_req_valid``  in    1       Header valid
``fab_req_ready``  out   1       Block can take a header
``fab_req_hdr``    in    128     Request header
=================  ====  ======  ======================================

A header is accepted in every cycle in which valid and ready are both high.
``fab_req_ready`` is driven from a flop and does not depend on
``fab_req_valid`` in the same cycle. The fabric must hold the header stable
while valid is high and ready is low.

=========  ========  ==========================================================
Bits       Field     Meaning
=========  ========  ==========================================================
1:0        opcode    0: read, 1: write (non-posted), 3: posted write.
                     Value 2 is reserved and is handled as a read.
2          ordered   The write waits until every earlier posted write has
                     completed at its die. Ignored for reads.
6:3        stream    Stream number (16 streams)
18:7       tag       Requester tag, returned in every response
70:19      address   Byte address, 52 bits. Bits 5:0 are ignored: a request
                     always starts on a 64-byte line.
76:71      lines     Number of 64-byte lines minus one (1 to 64 lines, 64 B
                     to 4 KB)
127:77     reserved  Ignored
=========  ========  ==========================================================

A request of up to 4 KB touches one or two 4 KB pages. A request that runs
past the top of the address space wraps to page 0. The line offset of a line
is its index within its request (0 for the first line).

Fabric write data
-----------------

==================  ====  ======  ==============================================
Port                Dir   Width   Description
==================  ====  ======  ==============================================
``fab_wdat_valid``  in    1       Data beat valid
``fab_wdat_ready``  out   1       Block can take a beat (from a flop)
``fab_wdat_data``   in    256     Half a line. The first beat of a line holds
                                  bytes 0 to 31, the second bytes 32 to 63.
``fab_wdat_last``   in    1       Set on the last beat of a write request
==================  ====  ======  ==============================================

Write data follows the write headers (opcodes 1 and 3) in header order, two
beats per line. Beats may arrive before or after their header. The block takes
at most five beats ahead of their header, so the fabric must not hold a header
back until its data has been taken. The block counts beats by the header's
``lines`` field. A ``fab_wdat_last`` that does not match that count sets the
``last_mismatch`` error bit (see ERR_STATUS) and is otherwise ignored.

Fabric response
---------------

=================  ====  ======  ======================================
Port               Dir   Width   Description
=================  ====  ======  ======================================
``fab_rsp_valid``  out   1       Response valid (from a flop)
``fab_rsp_ready``  in    1       Fabric takes the response
``fab_rsp_hdr``    out   32      Response header
``fab_rsp_data``   out   256     Read data beat, zero for other responses
=================  ====  ======  ======================================

A response leaves in every cycle in which valid and ready are both high. The
block holds header and data while valid is high and ready is low.

=========  ========  ==========================================================
Bits       Field     Meaning
=========  ========  ==========================================================
11:0       tag       Tag of the request
15:12      stream    Stream of the request
21:16      line      Line offset within the request (0 for a write completion)
22         beat      0: bytes 0 to 31, 1: bytes 32 to 63 (0 for a write
                     completion)
23         last      Last response of the request: beat 1 of the last line
                     of a read, and every write completion
25:24      status    0: OK, 1: unmapped, 2: die error
26         write     1 for the completion of a non-posted write
31:27      reserved  Zero
=========  ========  ==========================================================

What each request returns:

=================  ============================================================
Request            Responses
=================  ============================================================
read               Two beats per line, beat 0 then beat 1, lines in order. An
                   unmapped line returns two beats with status 1 and zero
                   data. A line whose die reported an error in either beat
                   returns both beats with status 2 and the die's data.
write              One header-only completion once every mapped line has
                   completed at its die. Unmapped lines count as completed
                   from the write's first line, so the completion can leave
                   before the block has taken their data. Its status is 1 if
                   any line was unmapped, else 2 if any die reported an
                   error, else 0.
posted write       Nothing. Unmapped lines are dropped and logged.
=================  ============================================================

Responses of one stream leave in request order, a line's two beats in beat
order. Responses of different streams interleave only between lines: no beat
of another line leaves between the two beats of a line. While
``fab_rsp_ready`` is high, the two beats leave in consecutive cycles unless the
bank of the second beat is taken by arriving beats (see `Where requests
meet`_).

Link status
-----------

==============  ====  ==========================================================
Port            Dir   Description
==============  ====  ==========================================================
``adp_ready``   out   From a flop. High once the main-domain logic is out of
                      reset and the credit counters, read-data and completion
                      inputs are ready. Low from at most three cycles after
                      ``rst_n`` falls until the third or fourth rising edge
                      of ``clk`` after it rises.
==============  ====  ==========================================================

The adapter must send no credit pulse, read beat or completion while
``adp_ready`` is low, and sends its initial credits after it rises. All three
are ignored while ``adp_ready`` is low.

Adapter request header and write data
-------------------------------------

==================  ====  ======  ==============================================
Port                Dir   Width   Description
==================  ====  ======  ==============================================
``adp_req_valid``   out   1       Header valid for one cycle
``adp_req_die``     out   3       Home die of the line
``adp_req_hdr``     out   64      Line header
``adp_wdat_valid``  out   1       Write data beat valid
``adp_wdat_last``   out   1       Second beat of a write line
``adp_wdat_data``   out   256     Write data beat
==================  ====  ======  ==============================================

The adapter never back-pressures: the block sends a message only when it holds
the credits for it. A read line is one header. A write line is a header
together with its first data beat, and the second beat (``adp_wdat_last``
high) in the next cycle. A read header can go out in the same cycle as the
second beat of a write line, so reads and writes can both run at one line
every two cycles.

=========  ========  ==========================================================
Bits       Field     Meaning
=========  ========  ==========================================================
1:0        kind      0: read, 1: non-posted write, 3: posted write
10:2       id        Read: reorder slot of the line. Non-posted write: entry
                     of the write table (0 to 31). Posted write: zero.
56:11      line      Line address (byte address bits 51:6)
63:57      reserved  Zero
=========  ========  ==========================================================

Credit returns
--------------

================  ====  ======  ===============================================
Port              Dir   Width   Description
================  ====  ======  ===============================================
``adp_crd_req``   in    8       One request credit per pulse, one bit per die
``adp_crd_pw``    in    8       One posted-write credit per pulse
``adp_crd_rsp``   in    8       One response-buffer credit per pulse
================  ====  ======  ===============================================

Each die has three counters, reset to zero and filled only by pulses. A read
or non-posted write line takes one ``req`` and one ``rsp`` credit, a posted
write line one ``pw`` credit. A pulse in cycle n is counted at the end of
cycle n and can let a line be picked in cycle n+1, which puts it on
``adp_req`` in cycle n+3. A pulse in the same cycle as a credit is taken from the
same counter is counted as well. A die's counter of each class may hold at
most 63 credits, pulsed and not yet taken by a line. Within that limit the
adapter chooses when to return a credit, for a posted line before or after its
completion.

Adapter read data and completions
---------------------------------

==================  ====  ======  ==============================================
Port                Dir   Width   Description
==================  ====  ======  ==============================================
``adp_rsp_valid``   in    1       Read beat valid
``adp_rsp_hdr``     in    16      Read beat header
``adp_rsp_data``    in    256     Read beat data
``adp_cpl_valid``   in    1       Write completion valid
``adp_cpl_hdr``     in    16      Completion header
==================  ====  ======  ==============================================

The block takes every beat and completion that arrives while ``adp_ready`` is
high, at most one of each per cycle.

Read beat header:

=========  ========  ==========================================================
Bits       Field     Meaning
=========  ========  ==========================================================
2:0        die       Die that sent the beat
11:3       slot      Reorder slot from the request header
12         beat      Beat of the line
14:13      status    0: OK, else die error
15         reserved  Zero
=========  ========  ==========================================================

Completion header:

=========  ========  ==========================================================
Bits       Field     Meaning
=========  ========  ==========================================================
2:0        die       Die that completed the line
4:3        kind      1: non-posted write line, 3: posted write line
13:5       id        Write-table entry from the request header (non-posted);
                     ignored for posted lines
15:14      status    0: OK, else die error
=========  ========  ==========================================================

Each die returns the two beats of a read line in either order, and lines in
any order. It completes non-posted lines in any order, and posted lines in the
order in which it received them. A beat or completion for an id that is not
outstanding is a protocol error, and the block's behaviour is then undefined.

Register port
-------------

==============  ====  ======  =================================================
Port            Dir   Width   Description
==============  ====  ======  =================================================
``csr_req``     in    1       Access request, a level
``csr_write``   in    1       1: write, 0: read
``csr_addr``    in    12      Byte address, bits 1:0 ignored
``csr_wdata``   in    32      Write data
``csr_ack``     out   1       Acknowledge, a level
``csr_rdata``   out   32      Read data, valid while ``csr_ack`` is high
``csr_err``     out   1       Error, valid while ``csr_ack`` is high
==============  ====  ======  =================================================

An access is a four-phase handshake on ``csr_clk``. The requester raises
``csr_req`` with ``csr_write``, ``csr_addr`` and ``csr_wdata`` stable, and holds
them until it sees ``csr_ack`` high. The block raises ``csr_ack`` with
``csr_rdata`` and ``csr_err`` valid, the requester lowers ``csr_req``, and the
block lowers ``csr_ack``. A new access may start in the cycle after
``csr_ack`` is seen low. ``csr_ack`` rises at most six ``csr_clk`` cycles
after ``csr_req``, two for an access answered without reaching the main
domain.

``csr_err`` is set, and read data is zero, for an address that is not in the
map (the write is dropped) and for every access while the main domain is in
reset. Such an access is acknowledged without reaching the main domain.
Writes to read-only registers are ignored without error.

Register map
------------

All registers are 32 bits. Unlisted bits read as zero.

=================  ===========  ====  ============================================
Address            Name         Type  Contents
=================  ===========  ====  ============================================
0x000              ID           RO    [15:0] 0x5A48, [23:16] number of regions,
                                      [31:24] revision 1
0x004              STATUS       RO    [0] main domain ready, [1] posted-write
                                      order queue empty, [2] no reorder slot in
                                      use
0x008              ERR_STATUS   W1C   [0] unmapped, [1] die error,
                                      [2] last_mismatch, [3] overflow
0x00C              ERR_INFO     RO    [11:0] tag, [15:12] stream, [17:16] opcode
                                      of the logged error
0x010              ERR_PAGE_LO  RO    Page number bits 31:0 (address bits 43:12)
0x014              ERR_PAGE_HI  RO    [7:0] page number bits 39:32
0x020              CNT_REQ      RW    Requests taken by the address map
0x024              CNT_RD       RW    Read lines sent to the adapter
0x028              CNT_WR       RW    Write lines sent to the adapter
0x02C              CNT_RSP      RW    Beats and completions sent on ``fab_rsp``
0x030              CNT_UNMAP    RW    Unmapped lines
0x034              PO_OLDEST    RO    Oldest posted line not yet completed:
                                      [11:0] tag, [15:12] stream, [21:16] line
                                      offset, [26:24] die, [31] valid. The
                                      fields read zero while bit 31 is clear.
0x100 + 0x20 r     BASE_LO      RW    Region r first page, bits 31:0
0x104 + 0x20 r     BASE_HI      RW    [7:0] first page, bits 39:32
0x108 + 0x20 r     LIMIT_LO     RW    Region r last page, bits 31:0
0x10C + 0x20 r     LIMIT_HI     RW    [7:0] last page, bits 39:32
0x110 + 0x20 r     REGION_CTL   RW    [0] enable, [1] interleave, [12:8]
                                      granule, [23:16] die mask
=================  ===========  ====  ============================================

Regions exist for r from 0 to NUM_REGIONS-1. Addresses 0x018, 0x01C, 0x038 to
0x0FC, the unused words 0x114 to 0x11C of each region, and regions at or above
NUM_REGIONS are not in the map. Counters are 32 bits, wrap, reset to zero, and
a write of any value clears them. CNT_REQ counts a request when the address
map takes it from the fabric link, CNT_UNMAP an unmapped line when its walker
splits it (a write line together with its two beats). ERR_STATUS bits are
cleared by writing 1.

Error log. The first error after ERR_STATUS bits 2:0 are all zero is logged in
ERR_INFO and ERR_PAGE with its status bit set. Later errors set only their
status bit, and set ``overflow`` as well. A clear of ERR_STATUS bits in the
same cycle as a new error acts first, so the new error is logged as the first
error when the clear leaves bits 2:0 zero. Errors of one cycle count one after
the other in the order unmapped line, die error, posted die error, last
mismatch, so the first is logged and the others set ``overflow``. Each line
counts once: two error
beats of one read line, or a mismatched ``fab_wdat_last`` on both beats of one
write line, are one error. An unmapped write line whose ``fab_wdat_last``
does not match is two errors of one cycle, the unmapped line first. An unmapped line is logged with its request's tag,
stream and page. A die error is logged with the tag and stream of the line and
page zero, except that for a posted line the die number stands in the tag
field and the stream is zero. A last mismatch is logged with the tag and
stream of the write, and page zero. The opcode is the header's for an unmapped
line and a last mismatch (2 for the reserved opcode), 0 for a die error of a
read, 1 for one of a non-posted write and 3 for one of a posted line. An error
counts when the block processes it: an unmapped line or a last mismatch when
its line is split, a posted die error when its completion arrives, and any
other die error when the drain sends its line's response or the write's
completion to ``fab_rsp``. ERR_INFO can therefore name an error that reached
the ports after another one.

Posted-write order. The order queue holds 512 posted lines from split until
they retire. With 512 lines outstanding, the next posted line waits at the
splitter until the oldest retires. The oldest entry retires once its die has
returned a posted completion, at most one entry per cycle, so STATUS bit 1 and
PO_OLDEST can show lines as outstanding for one cycle per queued entry after
their completions have arrived (about 500 cycles for a full queue).

All register fields reset to zero on ``rst_n``; ``csr_rst_n`` alone changes
none of them.

Address map
-----------

A page is 4 KB, and its page number is byte address bits 51:12. Region r
matches a page when its ``enable`` bit is set, its die mask is not zero, and
BASE <= page <= LIMIT. The lowest-numbered matching region wins. A page that
no region matches is unmapped.

The home die of a page in the matching region:

- Granule code g (0 to 18) sets the interleave granule to 4 KB shifted left by
  g (4 KB to 1 GB). Codes above 18 act as 18.
- With ``interleave`` clear, the home is the lowest-numbered die whose mask bit
  is set.
- With ``interleave`` set, the fold f is the XOR of the three-bit groups of
  the page number shifted right by g (bits 2:0 XOR bits 5:3 XOR ... ). With
  n set bits in the mask, the home is the set bit numbered (f mod n), counting
  set bits from bit 0 upwards.

Example: mask 0x3F (dies 0 to 5), interleave, g = 0, page 0x6 has f = 6,
n = 6, f mod n = 0, so the home is die 0. Page 0x5 has f = 5 and goes to
die 5. Mask 0x0A (dies 1 and 3), f = 3 gives 3 mod 2 = 1, the second set bit,
die 3.

Every line of a page has the same home, because the granule is at least one
page.

Latency and rate
----------------

Cycle numbers count from the cycle in which a header is accepted on
``fab_req`` (cycle 0), or in which a beat is valid on ``adp_rsp`` (cycle 0).

============================================  ==========================  =====
Event                                         Cycle                       Limit
============================================  ==========================  =====
First line of a read on ``adp_req``           7, with credits and an      8
                                              empty die queue
First line of a write on ``adp_req``          at most 7 after the later   8
                                              of the header and the
                                              line's second data beat
Beat 1 completes a stream's oldest slot       beat 0 on ``fab_rsp`` in    7
                                              6, beat 1 in 7
Beat 0 completes a stream's oldest slot       beat 0 in 7, beat 1 in 8    7
============================================  ==========================  =====

The 7-cycle bound holds for the completing beat when ``fab_rsp_ready`` is high
and the drain is free. The drain is not free (a conflict) when another line's
beats are on ``fab_rsp`` in the bound's cycles, when another head completed in
the previous cycle or the one before (the earlier completion goes first), when
a bank's write staging is full, when the completing beat itself goes to
staging because the drain reads its bank in its write cycle, or when the
line's other beat is in staging in the cycle the completing beat reaches the
east register (also when it is written out of staging in exactly that cycle).
These are the bank conflicts of the specification's latency rule. A ready head
that lost four line starts in a row to newly completed heads takes the next
start, which delays the new heads.

The bound is also missed within three cycles after the same stream drained a
write completion or an unmapped line. Such a line takes one drain cycle, so
the stream's next head can wait up to two cycles for its tracker entry (see
the Zander-HA specification, section Drain). No bank is contended, and the
completing beat can leave up to two cycles after the bound, at most 9 cycles
after it reached ``adp_rsp``. This misses the specification's 7-cycle target
and is open. For example, one stream sends a one-line non-posted write and
then two one-line reads, all mapped, with no other traffic. The dies return
both beats of the first read and beat 0 of the second early, then the write's
completion, then beat 1 of the second read. That beat completes the stream's
oldest slot and can leave 8 cycles after it reached ``adp_rsp``.

Each direction alone sustains one line every two cycles (a write line on
``adp_wdat``, or a read line on ``fab_rsp``, also when all reads belong to one
stream), given enough credits and die bandwidth and lines returned about in
the order sent. A line that returns late holds its stream, and with
``adp_rsp`` and ``fab_rsp`` at one beat per cycle the drain cycles lost
meanwhile are not made up. One-line requests also run at one line every two
cycles. Reads and writes at full rate together run slower. Reads and posted
writes then need every cycle of ``adp_req`` (one header per cycle), so a turn
that either walker loses to a full die queue is never made up. With mixed
request sizes, a header whose walker queue is full holds the address map's
output while the other walker runs dry. The targets table of the README gives
the measured rates. The completions of non-posted writes share ``fab_rsp``
with read data, one header-only response per write request.

Where requests meet
-------------------

=======================================  =======================================
Case                                     Outcome
=======================================  =======================================
Same line, one stream, read then write   Split and sent to the die in request
or write then read                       order. A request waits while the other
                                         walker holds an earlier request of its
                                         stream, and each die queue is first in,
                                         first out. The die's own order then
                                         applies. Responses return in request
                                         order.
Same line, different streams             Order free.
Ordered write after posted writes        Its first line is split only after
                                         every posted line split before it
                                         (any stream, any die) has completed.
                                         Later requests of its stream and
                                         later writes of every stream wait
                                         behind it. A read of another stream
                                         passes it unless a waiting read of
                                         its stream is ahead in the read
                                         walker, which takes reads in order.
                                         Requests reach the walkers in order,
                                         so once a second write waits behind
                                         it, every later request waits too.
                                         Earlier non-posted writes may
                                         complete after it.
Posted writes to one die                 Sent and completed in split order.
Credit returned in the cycle one is      Both counted: the counter ends equal.
taken
Bank conflict: a beat arrives for a      The drain read has the bank, and the
bank that the drain reads                beat waits in that bank's two-entry
                                         staging and is written later. When
                                         staging is full, the new beat takes
                                         the bank and the drain read of that
                                         bank waits until a cycle in which no
                                         new beat takes it, even between the
                                         two beats of a line.
Two heads complete in consecutive        The earlier completion drains first;
cycles                                   the later one leaves two cycles after
                                         its bound.
Tracker write and drain read of the      The drain gets the new entry.
same slot in one cycle or while the
write is held
Register write during traffic            Lookups from the second cycle after
                                         the write reaches the main domain use
                                         the new value; earlier lookups use the
                                         old one. The order between a register
                                         write and requests in flight is free.
                                         Software disables a region before it
                                         changes base, limit, mask or granule,
                                         since a lookup between two register
                                         writes sees a mix.
Counter write during counting            The write wins; the event of that cycle
                                         is lost.
=======================================  =======================================

Resets
------

``rst_n`` resets the main domain: every request, slot, queue entry, credit and
the region set-up are cleared. It is also the link reset: the fabric and the
adapter drop everything in flight to or from this block, and nothing accepted
before the reset is answered after it. From at most three cycles after
``rst_n`` falls until the block is ready, ``fab_req_ready``,
``fab_wdat_ready``, ``fab_rsp_valid``, ``adp_req_valid``, ``adp_wdat_valid``
and ``adp_ready`` are low. The fabric ready signals rise together with
``adp_ready`` (see `Link status`_). Register accesses during the main reset
end with ``csr_err``. The register port sees the end of the main reset through
a synchroniser, so an access that starts within four ``csr_clk`` edges after
``rst_n`` rises can still end with ``csr_err``. Software waits those four
edges before the first access.

``csr_rst_n`` resets the register port: ``csr_ack`` is low during the reset and
rises for no access started before it. Traffic and the region set-up are not
affected. The handshake flops on both sides of the crossing are reset by either
reset, so that both sides return to idle together. A write whose handshake is
cut by a reset may or may not have taken effect.

Both resets together reset everything. An access may start in the first
``csr_clk`` cycle after ``csr_rst_n`` is seen high.

Test
----

============  ====  ============================================================
Port          Dir   Description
============  ====  ============================================================
scan_en       in    Scan shift enable; also the test enable of every clock gate
scan_mode     in    Test mode; held at 0 in functional use
scan_in       in    17 chain inputs: 0 to 15 on ``clk``, 16 on ``csr_clk``
scan_out      out   17 chain outputs
============  ====  ============================================================

In functional use ``scan_en`` and ``scan_mode`` are held at 0. The chains are
inserted by the flow; in the RTL ``scan_out`` is tied low.
