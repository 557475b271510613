eco-01: first run of the timing ECO on a routed database
========================================================

``flow/eco.tcl`` of commit 88e5c7d (one router pass), run by hand at eight
threads on a copy of route-02's routed database (commit 0a35a01). The stage
now reads the routed database, so that it can sit between detailed routing
and the fill stage. It extracts the routing with the platform's rules, reads
the result at both corners, repairs slew, setup with ``scan_en`` held and
hold with it free, legalises only the new and resized cells, removes the
wires of every net on them, and routes again incrementally.

The repair itself worked, on the extracted parasitics of the routed wires::

    routed
    worst slack max -396.74        (flow SDC, scan_en free)
    worst slack min -41.19
    [INFO RSZ-0094] Found 3462 endpoints with setup violations.
         0* | ... | -149.125 |   -64018.6 |  -170717.0 |   3462 | u_rob.g_bank\[0\]...macro_addr\[4\]$_DFF_P_/D
     final | ... |  -61.555 |   -56755.5 |    -3379.4 |    273 | u_pw_order.g_queue\[1\]...u_wdata_gate.u_icg/ENA
    [INFO RSZ-0046] Found 1255 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 1674 hold buffers.
    eco: 3132 new or resized cells
    eco: wires of 4271 nets removed

The setup figures after repair rest on nets without wires (EST-0027: the new
nets have no parasitics), so they read better than an extraction would.

The router did not. Its first pass started as a full pass over the die, at
the memory of the main routing, and the violation count exploded halfway::

    Completing 20% with 0 violations.
    elapsed time = 00:07:29, memory = 44256.62 (MB).
    Completing 40% with 2091653 violations.
    elapsed time = 00:18:43, memory = 43260.07 (MB).

The run was stopped there. To tell the ECO's changes from the router's
handling of a routed database, the same router pass was run on route-02's
database with no change at all (incremental global route, one pass, six
threads). It reached 40% with 1,792 violations after 16 minutes at 42 GB, and
was stopped too. So the explosion comes from the ECO's edits, most likely
from the 1,565 resized cells that detailed placement moved next to locked
cells whose wires were kept. The cause was not traced further.

==============================  ===================  =======================
Figure                          route-02             eco-01
==============================  ===================  =======================
setup WNS, scan_en held         -149.1 ps (here)     -61.6 ps (estimate)
failing setup endpoints         3,462                273 (estimate)
hold WNS                        -41.2 ps             +3.0 ps (estimate)
router violations               4,926                2,091,653 at 40% of pass 0
==============================  ===================  =======================

What follows:

- The ECO stays out of ``make signoff``: the fill stage reads the routed
  database, and ``make eco`` writes ``5_eco.odb`` beside it.
- A next attempt keeps resized cells in place (Vt swaps and same-footprint
  sizes only) and inserts hold buffers alone, so that fewer cells move, or
  removes every wire and routes again from the guides, which costs a full
  router pass.

Not checked: no layout was produced, so nothing after the ECO's repair was
extracted or signed off.
