cts-05: where the trunk's time goes, and three changes to the local trees
=========================================================================

The tree of cts-04 was routed and extracted in route-07 at 430.6 ps of
insertion and 103.3 ps of skew at SS. This record reads that path, and then
tries three changes at the tree's placement estimate on the placed database
of signoff-07 (commit efea6c6, the grid of route-06), each with the same
placement, so that only the tree differs. None of the three was adopted.

The trunk after extraction
--------------------------

The latest path of route-07 (late arrivals, SS, with the 5% derate) reaches
the tap at 236 ps, of which 35 ps are the port (the BUFx2 driving cell of
the constraints into the first inverter's 12 fF), 100 ps the six inverters
and 102 ps the wires between them::

     1   12.1   77.9   34.8   34.8 ^ clk (in)
                73.1   21.4   66.7 v trunk_west/A (CKINVDCx20_ASAP7_75t_SL)
               116.5   36.5  121.0 ^ trunk_root/A (CKINVDCx20_ASAP7_75t_SL)
                79.1   19.0  159.5 v trunk_h0/A (CKINVDCx20_ASAP7_75t_SL)
     2    5.9   18.2   12.5  236.1 ^ trunk_tap5/Y (CKINVDCx20_ASAP7_75t_SL)

The trunk is routed at the non-default width of 0.16 um on M6 (checked in
the routed DEF), yet its extracted resistance is 12.4 ohm/um on the 146 um
from ``trunk_west`` to ``trunk_root``. That is the extraction rules' value
for the layer's minimum width (11.9 ohm/um at 0.032 um): the kit's rules
hold one width per layer, so a wider wire extracts no lower resistance.
cts-04 expected about a third of the wire delay from the wide rule. The
extraction does not give it, which is why the routed trunk came out close
to the placement estimate. The rule's spacing still lowers the coupling.

Three changes to the local trees
--------------------------------

Each line is the clock report of the placed tree (``scripts/clock_report.tcl``
with the placement estimate in place of the global route), clk at SS, late
arrivals with the derate.

===============================================  ===========  =========  ======  ======
Tree                                             Flops (ps)   Max (ps)   Mean    Skew
===============================================  ===========  =========  ======  ======
as committed, after the tree                     339.3-455.7  455.7      387.6   116.3
as committed, after tree repair                  339.9-455.6  455.6      387.3   115.7
trunk of BUFx24 in place of CKINVDCx20           332.7-460.6  460.6      381.3   127.9
tree over registers only, gates and macros       319.7-460.8  469.3      392.8   149.6
connected to the tree net at their target
macro clusters of 8 within 30 um                 335.9-480.0  480.0      393.1   144.1
9 tree buffers over 60 ps swapped for BUFx24,    340.0-518.6  518.6      390.5   178.6
then the gates lifted as committed
the same swap, no lift                           340.0-455.5  455.5      386.3   115.5
===============================================  ===========  =========  ======  ======

- The BUFx24 has a fifth of the inverter's input capacitance, so the wire
  into each trunk stage charges less. It saved 6 ps on the mean, but each
  stage is slower, and skew rose by 12 ps.
- The tree builder puts the gate copies and the macros of a region on a
  tree of its own, clustered in fours within 84 um, and balances that tree
  against the registers' one with a buffer above the registers. Building
  the tree over the registers alone removed that buffer, and the register
  mean fell from 342.6 to 318.7 ps (midway latency). Connecting the 506
  gate copies and 20 macros to the tree nets whose arrival matched their
  target then loaded those nets, and the mean rose again to 347.9 ps with
  the gated registers 24 ps before to 55 ps after it, and the macros up to
  77 ps late.
- Macro clusters of eight within 30 um made the gates' tree deeper in the
  egress region, and the latest register rose to 480 ps.
- Split by class, the free registers of each region lie within 20 to
  35 ps of each other (341 to 398 ps over the die), and the tails are gated
  registers of the four east regions (up to 455 ps). Nine tree buffers
  read over 60 ps of slew. Swapping them for BUFx24 (the same input
  capacitance, twice the drive) brought the gated tails of three regions
  from 455 to 420 to 428 ps, but left the worst region at 455.5 ps. With
  the gates then lifted as the flow does, 27 gates moved to upper nets
  whose added load the lift does not weigh, and the latest register rose
  to 518.6 ps.

The same scripts gave 419.8 ps and 80.7 ps on the placement of signoff-06
(cts-04). On this placement they give 455.6 ps and 115.7 ps: the tree
builder's result moves by 35 ps with the placement alone. On this placement
the latest registers are egress entries' data registers behind gate copies,
where a level-2 buffer of the gates' tree drives 23 leaf buffers and
115 fF at a 120 ps slew.

A second form of the register-only tree took the gate copies in 128
groups of at most six, each group under a BUFx12f of its own, and connected
each group's buffer to the tree net nearby whose sinks arrived at the
register mean less the group's delay, at most three per net. The register
mean (late) was 359.3 ps against 387.3 ps for the committed tree, the
builder's buffer above the registers being gone, but after the first pass
the groups' registers lay 46.8 ps before to 83.7 ps after that mean. In
the second pass, with each group's measured delay, they lay 35.5 ps before
to 55.3 ps after it, and the register mean had risen to 386.0 ps: the
grafted buffers and macro pins, with their wires, load the register tree
by about as much as the removed buffer saved. The attempt was left there.

What was not tried: sizing the trunk for the extracted resistance (shorter
segments or fewer levels), and a gates' tree with one leaf buffer per gate
group. The committed tree stays as it is.
