eco-14: where the ECO's 80 ps went, and an ECO that changes cells in place
========================================================================

Run signoff-11 routed the ECO on signoff-10's database and read -103.2 ps
of setup, against -22.7 ps by the ECO's own estimate and -63.3 ps before
it. We traced that gap on signoff-11's final database, then probed repair
sequences on signoff-10's routed database. All sessions ran at four
threads; the figures are func setup at SS and hold at FF.

Where the gap is
----------------

The same final database was timed with three sets of parasitics:

=====================================================  ===========  =========
Parasitics                                             Setup (ps)   Endpoints
=====================================================  ===========  =========
signoff-11's extraction, every net                     -103.2       2,296
every net estimated on M2 and M3 (the ECO's method)    -30.3        --
unchanged nets extracted, changed nets without wire    -1.2         3
=====================================================  ===========  =========

The last row shows a trap of its own. ``read_spef`` after
``estimate_parasitics`` replaces the whole estimate, so a net missing from
the SPEF has no wire at all. Nets that the resizer touches afterwards are
estimated again, so the ECO's repair itself was not blind, but any report
built this way reads too well.

We compared each net's extracted and estimated R and C from the SPEF of
each:

==================  ===========================  ===========================
Nets                C, extracted/est. (count)    R*C, extracted/est., nets
                                                 over 5 fF (count)
==================  ===========================  ===========================
pins unchanged      1.07 (127,846)               0.87 (16,335)
pins changed        1.02 (1,172)                 1.19 (179)
new                 0.99 (1,201)                 1.17 (293)
==================  ===========================  ===========================

So the changed nets route about 35% worse, relative to the estimate, than
the nets they sit among. On the worst path (``upper_q[0]`` to
``head_tag[8]``) the extraction is 107 ps slower than the estimate, and
three nets carry most of it::

    stage             extracted   estimated
    wire40510/Y       99.1 ps     57.1 ps   net _104443_: R 5,128 / 2,928 ohm, C 18.6 / 11.6 fF
    _190160_/Y        134.4 ps    95.3 ps   net22869, 117 um: R 6,946 / 5,511 ohm
    place21932/Y      58.4 ps     39.1 ps   wire40544's net: 13.9 / 8.6 fF

``_104443_`` had driven the buffer ``wire40518`` beside it. The ECO's
setup repair removed that buffer, so the OA211x2 drove 54 um to
``wire40510``, and the router took the net 20 um south and back. The repair
removed 108 buffers and added 300 long-wire buffers and 188 others, and
each such net is a new route through a fully routed die.

The long-wire pass had been kept because without it the setup repair
crashed (run eco-10). The probes below show why.

Probes on signoff-10's routed database
--------------------------------------

==========================================================  ============================================
Sequence                                                    Result
==========================================================  ============================================
setup repair without buffer removal and cloning             signal 11 at the first move, in
(with and without ``repair_design`` before it)              ``GlobalRouter::getPinGridPositions`` from
                                                            ``Resizer::makeBufferedNetGroute``
the same after ``est::set_parasitics_src placement``        the same crash
Vt swaps alone                                              signal 11 in ``GlobalRouter::addDirtyNet``
                                                            from ``dbInst::swapMaster``
``global_route -start_incremental`` first, all moves        RSZ-0074, buffer tree from global routes
                                                            found 1 of 3 pins
incremental router open, Vt swaps alone                     -63.3 to -45.3 ps, TNS -17.30 to -3.49 ns,
                                                            882 swaps
incremental router open, Vt swaps and upsizing, then hold   -63.3 to -8.1 ps (10 endpoints, TNS
                                                            -0.03 ns), 239 swaps and 121 upsized;
                                                            hold -15.4 to +5.0 ps (164 buffers by the resizer's count);
                                                            678 s for the repair
==========================================================  ============================================

With the router closed its callbacks crash on the first cell swap; with it
open the resizer builds buffer trees from global routes, which the guides
stored in a detailed-routed database do not form. A Vt swap or a larger
size changes no net's pins, and upsizing moves a cell by a few sites, so
no net of such a repair needs a new path.

The fix
-------

Commit 1490ba0 opens the incremental router before the repair, takes
buffering, buffer removal and cloning out of the setup repair, drops the
long-wire pass, and estimates changed nets 10% higher in R and C per
micron. The hold repair still inserts buffers. The same commit makes the
router route the nets with a non-default rule (the trunk and the tree's
upper nets, 43) from their guides, because in signoff-11 its first pass
reworked ``clknet_trunk_trunk_h1_v0`` in place and left it open. Run
signoff-12 routes this ECO.

Not done: the estimate still misses detours of single nets, and a
connectivity trace of every net after the ECO's routing is left to the
sign-off's lvs and parasitics checks.
