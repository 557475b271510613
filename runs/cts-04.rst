cts-04: a fixed trunk, local trees and clock gates at the leaves
================================================================

Commit 8bfc0bd's clock stages (``flow/cts.tcl``, ``flow/clock_trunk.tcl``,
``flow/clock_gates.tcl``), run on the placed database of signoff-06
(commit 110f78f, the grid before route-06), three threads for the tree and
six for repair and global routing. Four attempts had changed the tree
builder's settings (cts-01, cts-02, cts-03, signoff-04) and left the latest
arrival above 436 ps at SS. This one changes the structure.

Where the 442 ps of cts-02 went at SS, and what the new structure does with
each part:

=========================================  ======  ==================================================
Part of the old path                       Delay   New structure
=========================================  ======  ==================================================
port and first repeater                    45 ps   kept: the trunk starts with an inverter at the pin
250 um from the pin to the sinks' centre   69 ps   kept in length, on wide M6 and M7 wires
three BUFx24 at the centre, one a delay    84 ps   removed: no gate sits above a wide register
buffer for the gated branch                        group, so no free branch is padded
five levels doubling back in x             176 ps  replaced by an H-tree of four inverter levels to
                                                   eight taps, then a local tree over 75 by 99 um
leaf buffer and wire                       68 ps   kept; a gate copy takes a leaf buffer's place
=========================================  ======  ==================================================

The estimate before building was about 150 ps to the taps with the wide
trunk wires and about 130 ps for a local tree, about 280 ps in all. The
placement estimate cannot see the trunk's non-default rule: it prices the
trunk at the minimum width, which puts 91 ps of wire delay on the path to a
tap where the extraction of 0.16 um wires should find about a third of it.

What the flow now builds:

- A trunk of 17 CKINVDCx20 inverters from the pin up the west edge, east to
  the core's centre, then an H-tree in x, y and x to eight taps. Every tap
  is six inverters from the pin. The taps read 217.4 to 218.9 ps (midway
  latency, SS, placement estimate), within 1.5 ps of each other.
- A tree from the builder for each tap over its region, 1,308 buffers
  (BUFx12f under a BUFx24 root) against about 1,600 before.
- The 82 clock gates cloned into 506 ICGx8DC copies, each driving at most
  32 of its registers (14,002 in all) from their centre. The builder hangs
  the copies and the region's macros on a branch of their own and balances
  it against the registers: the gated registers' means lie 40 ps before to
  10 ps after the mean of all registers, 339 of the 506 within 10 ps after
  it.

.. image:: clock_tree.png
   :alt: Clock tree after repair: trunk in red, tree buffers' nets in blue,
         leaf nets in light blue, gate copies in green, macros in grey

The picture (``make tree-picture``, here drawn from the repaired tree of this
run) shows the trunk in red, the nets of the local trees in blue, the leaf
nets in light blue, the gate copies in green and the macros in grey.

Four variants were measured on the way and dropped:

================================================  =====================================================
Variant                                           Result at SS, placement estimate
================================================  =====================================================
BUFx24 trunk                                      taps at 229 ps; an inverter trunk read the same, since
                                                  the estimate's wire dominates, and was kept for its
                                                  smaller cell delay once the wires are wide
one gate copy per region, its tree built apart    gated registers up to 160 ps after the mean: a copy's
                                                  own tree of 70 to 180 registers is deeper than the
                                                  free branch below a tap
gate copies attached by measured latency          gated registers 100 to 210 ps after the mean: the
                                                  chosen nets took dozens of gates and slowed down
leaf clusters of 40 in place of 30                no change (386.4 ps mean)
================================================  =====================================================

Clock report of the tree after repair (``scripts/clock_report.tcl`` on the
placed tree, placement estimate, late arrivals with the 5% derate):

===================  ====================  ====================
Figure               cts-02 (SS / FF)      cts-04 (SS / FF)
===================  ====================  ====================
insertion, latest    441.8 / 299.4 ps      419.8 / 333.0 ps
skew with macros     114.7 / 81.9 ps       80.7 / 70.7 ps
flops from mean      --                    47.2 / 33.5 ps
macro pins           --                    -36.1 to +33.5 ps at SS
===================  ====================  ====================

The FF insertion reads higher than before because the estimate's minimum-width
trunk wire does not shrink with the corner, as the cells do. The macro pins
are no longer set early on purpose: the builder balances them with the
registers, so the window of 5 to 25 ps before the mean is missed (4 of 20 in
it at SS).

Global route (run grt-07, ``flow/global_route.tcl`` of 110f78f with the
clock layers of this commit, six threads, 2,820 s): no overflow after 13
extra iterations, and setup repair started from a similar place and ended
with a smaller TNS and a better hold than grt-05 on the old tree:

::

    after repair, scan_en held
    worst slack max -38.80
    tns max -8515.52

=============================================  ==============  ==============
Figure, after global routing and repair        grt-05          grt-07
=============================================  ==============  ==============
setup at SS with scan_en held, WNS             -37.9 ps        -38.8 ps
setup at SS with scan_en held, TNS             -14.0 ns        -8.52 ns
endpoints at the start of setup repair         1,072           1,792
hold, flow constraints, after repair           -43.0 ps        -25.3 ps
wire after the first route                     1.518 m         1.499 m
overflow                                       0               0
=============================================  ==============  ==============

A new route of the repaired database for the congestion picture, without
the stage's pin access and timing, ended with 3,286 overflows on M6 and M7,
where the clock's upper nets are held; the stage's own route had none.

Routed (run route-07): ``flow/detail_route.tcl`` of 110f78f (two router
passes) on grt-07's database, six threads, 5,477 s, peak 48.9 GB resident
plus 2.5 GB in swap. The router ended with 5,377 violations (46,928 after
pass 0), against 5,280 in route-05. The clock report
(``scripts/clock_report.tcl``, extracted with the platform's rules):

::

    FAIL  clk insertion: 430.6 ps at most, limit 350 ps
    FAIL  clk skew: 103.3 ps over flops and macro pins, limit 80 ps
    PASS  clk insertion: 337.8 ps at most, limit 350 ps      (FF)
    FAIL  clk skew: 82.5 ps over flops and macro pins, limit 80 ps      (FF)

=========================  ====================  ====================
Figure, routed, extracted  signoff-06 (SS / FF)  route-07 (SS / FF)
=========================  ====================  ====================
insertion, latest          457.0 / 314.0 ps      430.6 / 337.8 ps
skew with macros           135.9 / 101.1 ps      103.3 / 82.5 ps
flops from mean            74.7 / 47.5 ps        53.1 / 42.8 ps
macro pins against mean    -88.9 to -7.2 ps      -38.3 to +16.7 ps
=========================  ====================  ====================

The skew fell by a quarter and the SS insertion by 26 ps, and both still
miss. The latest sink at both corners is a flop beside a bank 1 macro
(``u_rob.g_bank[1].g_part[0]``), and the earliest an egress entry's data
register behind a gate copy. The flops alone spread 53 ps around their mean
at SS, so the local trees, not the trunk, now hold most of the skew. The
routed insertion is not the 280 ps estimated: the extracted trunk was not
measured apart, and whether the router kept the wide rule on every trunk
net was not checked.

Not checked: the trunk's own extracted delay, the local trees' depth per
region after routing, the enables of the gate copies one by one, hold and
setup of the routed database (no sign-off or ECO ran on it).
