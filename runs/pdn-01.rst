pdn-01: static IR drop at row ends beside macros
================================================

The sign-off of signoff-07's routing without its ECO (the probe in run
signoff-07) failed the ir check on VDD, with VSS just inside the limit::

    Net              : VDD
    Worstcase IR drop: 2.72e-02 V
    Percentage drop  : 3.89 %

    clkbuf_leaf_10_clknet_trunk_trunk_tap6,VDD,M1,189.7020,200.6100,0.672803
    clkbuf_leaf_1_clknet_trunk_trunk_tap7,VDD,M1,258.4440,194.6700,0.675793
    clkbuf_leaf_6_clknet_trunk_trunk_tap5,VDD,M1,146.2860,188.7300,0.675897

    Net              : VSS
    Percentage drop  : 2.88 %

The 25 points over 3% lie in three spots, each with a clock leaf buffer
of 50 to 60 uW on it. We traced the drop node by node and changed the
power grid (commit f9506ba).

Cause
-----

All three spots lie in pair channels of the north macro row: between
parts 0 and 1 of bank 1 (x 184.77 to 191.38 um), between parts 2 and 3 of
bank 0 (144.59 to 151.20) and between the two order-queue macros (256.76 to
263.52). Tapcell cuts the rows at the 1.08 um macro halo, so a channel
holds 4.43 um of rows (4.59 um between the order-queue macros). The core
M5 straps repeat every 5.4 um and stop at every halo, so each channel gets
exactly one pair, wherever the pitch puts it. In the channel of bank 1 the
pair sits at the west end (x 186.06 and 186.25), and the buffer at 189.70
um is 3.45 um of M1 and M2 rail from its only VDD stack. The other two
buffers are 2.17 and 3.41 um from theirs. In the channel of bank 0's parts
0 and 1 the pitch puts no pair at all, and pdngen added one of its own in
the middle.

We split the drop at each buffer into four parts, using the voltage of the
grid's nodes: the feed points to the M6 strap where the buffer's M5 strap
meets it, the M5 strap down to the stack, the stack from M5 to M2, and the
rail to the buffer. The stack takes a single cut on each of V2 to V4
(route-06), about 46 ohm.

=========================  =======  =======  =======  =======  =======  =======
VDD drop (mV)              bank 1   bank 1   bank 0   bank 0   queues   queues
                           before   after    before   after    before   after
=========================  =======  =======  =======  =======  =======  =======
feed points to M6          15.3     11.5     14.0     10.8     14.3     11.8
M5 to the stack            1.2      0.1      0.7      0.3      0.6      < 0.1
stack, M5 to M2            3.8      2.5      4.0      2.4      3.3      2.2
rail to the buffer         6.9      1.0      5.5      0.8      6.1      0.6
total                      27.2     15.1     24.1     14.3     24.2     14.5
stack to buffer (um)       3.45     0.39     2.17     0.21     3.41     0.24
=========================  =======  =======  =======  =======  =======  =======

So 10 to 12 mV of each spot came from the channel, where a long stub of
rail and one single-cut stack carried the buffer's 70 to 85 uA. The larger
part, 14 to 15 mV, is common to the whole north band. VDD's M8 straps, and
with them its feed points, repeat every 30 um from y 22.16 um, so the last
row of VDD feed points is at 172.16 um, 28.7 um below the core's top edge,
while the ten north macros draw 8.6 mA each. VSS's last row is at 187.16
um. Most of that part is lateral drop along the M8 strap at 172.16 um
(8.7 mV halfway between two feed points) and the climb on M7 and M6 to the
top rows.

Fix
---

Three changes in ``flow/pdn.tcl``, all in the core grid:

- Every row end beside a macro gets a VDD and VSS pair of M5 straps on
  the first M5 track 0.1 um inside it, unless a core pair already lies
  within 1.08 um of that end. The ends are found from the rows that
  tapcell cut. Of 24 such ends, 4 have a core pair close by and one shares
  the pair of the other macro row, so 19 pairs are added, 16 in the ten
  channels and 3 at the outer ends of the macro rows. Every channel now has
  a pair near each end of its rows, and no point of a channel row is more
  than about 2 um from a stack. The pairs are ordinary core straps,
  so they run the core's full height, stop at the macro halos and take the
  grid's single-cut stacks on an M3 track. pdngen no longer adds its own
  strap in the channel of bank 0's parts 0 and 1.
- An M6 pair along the core's top edge (y 199.84 to 200.51 um). The last
  M6 pair of the 5.4 um pitch lies 3.3 um below the top.
- A VDD M8 strap along the top edge (y 198.38 to 199.98 um), which the
  VDD M9 straps reach from their last feed points. M8 carries no signals.

The stage stops if two added pairs come closer than a pair's width. It did
so on a first version, which gave both macro rows' east outer ends a pair
of their own 0.19 um apart. The end that lies further into its row now
comes first, and its pair serves the other.

Estimate
--------

We rebuilt the grid on a copy of signoff-07's routed database with its
supply wiring removed, so every cell and signal wire stays where it was,
and ran OpenROAD's ``analyze_power_grid`` on each rail with the sign-off's
power of every instance, its sheet resistance of each layer and the feed
points of ``signoff/zander_ha.power.toml``. The old grid rebuilt this way
gives the sign-off's ``VDD.voltage.csv`` exactly, point for point. The
parts above come from the grid's node voltages, solved again from the
network that ``write_pg_spice`` writes with each instance's terminal held
at the voltage that ``analyze_power_grid`` gave it.

======================================  =============  =============  =============  =============
Point                                   VDD before     VDD after      VSS before     VSS after
======================================  =============  =============  =============  =============
clkbuf_leaf_10_clknet_trunk_trunk_tap6  27.2 mV 3.89%  15.1 mV 2.16%  20.2 mV 2.88%  11.9 mV 1.69%
clkbuf_leaf_6_clknet_trunk_trunk_tap5   24.1 mV 3.44%  14.3 mV 2.04%  15.8 mV 2.26%  10.8 mV 1.54%
clkbuf_leaf_1_clknet_trunk_trunk_tap7   24.2 mV 3.46%  14.5 mV 2.08%  19.9 mV 2.85%  13.9 mV 1.99%
worst point of the rail                 27.2 mV 3.89%  15.1 mV 2.16%  20.2 mV 2.88%  13.9 mV 1.99%
points over 3%                          25             0              0              0
average drop                            4.15 mV        3.83 mV        3.32 mV        3.28 mV
======================================  =============  =============  =============  =============

The worst VDD point is still the buffer in bank 1's channel, and the next
one is the tracker macro at the south edge (14.8 mV). The worst VSS point
is the buffer between the order-queue macros. Each change alone, on the
same placement:

=============================================  ======  ======
Grid                                           VDD     VSS
=============================================  ======  ======
signoff-07                                     3.89%   2.88%
top M6 pair alone                              3.74%   2.89%
row-end pairs                                  2.74%   1.99%
row-end pairs and top M6 pair                  2.67%   1.99%
row-end pairs and top VDD M8 strap             2.24%   1.99%
all three (commit f9506ba)                     2.16%   1.99%
=============================================  ======  ======

Cost
----

Counted on the grid built on signoff-07's floorplan, per rail unless
stated:

==========================================  ==========  ==========
Item                                        signoff-07  pdn-01
==========================================  ==========  ==========
M5 straps                                   165         183
M2 to M5 stacks, both rails                 31,674      42,795
M5 to M6 vias                               2,456       3,105
M6 to M7 vias                               1,036       1,064
M7 to M8 vias, VDD                          168         196
M8 to M9 vias, VDD                          60          70
M5 tracks blocked in the middle band        532 (8.5%)  703 (11.2%)
M5 tracks blocked in a pair channel         9 to 10     18 to 28
==========================================  ==========  ==========

The middle band (y 45.2 to 157.8 um) has 6,255 M5 tracks. A track counts
as blocked when a wire on it would be nearer a strap than the 0.072 um
that M5 keeps from metal wider than 0.024 um. Nine of the added pairs cross
the middle band at x 120 to 240 um, the busiest part of the die in
route-06. A channel has 137 M5 tracks, and the five channels whose core
pair lies near the middle now hold three pairs. Every added stack takes
the single cut and on-track M3 landing of route-06, and the vias are of
the types the grid already uses, so no new via rule comes in.

Checks
------

pdngen printed no warning. The stages from the grid through placement were
run again at four threads. Placement gives 119,272 cells, 19,215 um2 and
+22.6 ps of functional setup at SS, the same with and without the M6 and
M8 changes (signoff-07 gave 119,270 cells and +17.3 ps at eight threads).
The flow's checks and the floorplan check pass on that placement, both
rails connected. ``scripts/power_sources.tcl`` on the new grid writes the
feed points of ``signoff/zander_ha.power.toml`` unchanged, 60 on VDD and
70 on VSS.

What was not checked
--------------------

The figures are an estimate on signoff-07's placement without its ECO.
The next rebuild places cells again, and a clock buffer halfway along a
channel row would be about 2 um from a stack on each side. The sign-off's
grid and ir checks, routing and the kit's DRC deck were not run on the new
grid. The added stacks sit 1.18 um from the macros' M4 pin edges, where
the channel's nets leave the pins, and the router's violations and memory
with 11,100 more stacks and 171 more blocked M5 tracks in the middle band
are not known. Every stage from the grid on must run again.
