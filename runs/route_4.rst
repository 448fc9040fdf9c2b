=====================================================
Run route_4: global route of the four-lane clock tree
=====================================================

1 Inputs
========

The run routed the result of run cts_4 globally with ``flow/route.tcl``
(``ROUTE_STEP=global``) on eight threads, on M2 to M7 with clock trunks on
M4 to M7 and 25% of each layer's capacity held back. The rounds against
overflow were capped at 20 for this trial (``ROUTE_ROUNDS=20``). The route
and its timing took 85 s and 2.1 GB.

2 Result
========

The route did not close, so no repair or detailed route followed. Its
figures are listed below.

=================================== ==========================================
Figure                              Value
=================================== ==========================================
Overflow of the first routes        345,045 tracks on 149,654 gcell edges
Overflow after 20 rounds            110,586 tracks over the derated capacity
Edges short of real tracks          8,460
Share of the die over 100%          24.6%
Peak                                391% near (300, 66) um
Wire length                         2,899 mm
=================================== ==========================================

The overflow by layer after the last round is listed below. The horizontal
layers carry 90% of it, so the crowding is of east-west wires.

====== ============ ===========
Layer  Direction    Overflow
====== ============ ===========
M2     horizontal   26,934
M3     vertical     3,310
M4     horizontal   29,357
M5     vertical     3,985
M6     horizontal   43,747
M7     vertical     3,253
====== ============ ===========

The router found 6,703 nets that must cross the strip from x = 246.8 to
301.5 um over the whole core height, where it counts 4,524 tracks. That strip
is the centre macro column (frontier, visited bitmap and node banks), whose
macros block M1 to M4 and leave only M5 to M7 and the channel between them.
The lanes lie west of it and the builder east of it. The router's report
lists 18,030 crowded gcell edges; the share of their overflow in each band
of x is listed below.

================ ==========
x (um)           Overflow
================ ==========
200 to 250       5%
250 to 300       39%
300 to 350       45%
350 to 400       10%
elsewhere        under 1%
================ ==========

The south quarter of the core (y under 25 um) holds 30% of it.

The strip holds 30,800 standard cells, 24,365 of them the builder's and
5,848 repair and clock cells; the units that the floorplan puts in the
centre column (dispatcher, label unit, frontier, visited bitmap and node
crossbar) have fewer than 500 there. Of the 6,709 nets that leave the strip,
5,011 are the builder's. The placer has filled the channels of the centre
column with builder logic, whose wires must then leave through the few
tracks that the macros leave free. The
picture of the crowded edges over the placement's estimated demand is
``build/kdc/pictures/congestion.png`` (``make congestion``).

3 Timing on the crowded routes
==============================

Timed on these routes, before any repair, the design gave the figures below.
Wires that detour around the crowded gcells set the worst paths: the worst,
in the builder's ``u_partition``, has an OAI22 gate driving 23.7 fF with
725 ps of slew.

============ ============================= ===============================
Corner       Setup                         Hold
============ ============================= ===============================
SS           -363.6 ps, TNS -68.9 ns,      -27.9 ps, 5 ends
             1,605 ends
FF           +230.0 ps                     -21.7 ps, TNS -1.8 ns, 239 ends
============ ============================= ===============================

4 Trial with more capacity
==========================

With 10% held back on each layer instead of 25%, the route still left
37,958 tracks of overflow, 26.2% of the die over 100% and a peak of 292% at
the same place, and setup at SS fell to -425.6 ps. Routing capacity alone
does not close this layout; fewer wires must cross the centre column.

A second trial placed the same floorplan again with a soft placement
blockage over the channel of the centre column (x = 251 to 294 um), then
built the trees and routed as above. Placement met setup by 68.6 ps and the
trees by 16.3 ps at SS, but the route left 121,308 tracks of overflow and
28.2% of the die over 100%, with the peak (231%) moved to the column's west
edge near (225, 39) um. There the router found 3,414 nets that must cross
x = 225 um over 1,949 tracks. Keeping the builder out of the channel only
moves the crossing: the macros of the centre column stand from y = 19 to
106 um and leave the east-west wires M5 to M7 over them and the two bands
of rows at the north and south edges.
