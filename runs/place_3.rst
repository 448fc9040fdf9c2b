==============================================
Run place_3: centre column widened to 80 um
==============================================

1 Cause
=======

The RTL of commit df25c4f, synthesized at eight lanes, gave 210,600 cells
and 43,522 registers. Placed on the floorplan of place_1 it met timing
(+56.8 ps), but the floorplan check failed on the centre column, whose rows
were 85.5% full against a limit of 85%. The dispatcher, the visited bitmap,
the frontier's logic and the label unit crowd the channel between the
frontier and the visited bitmap and the rows under the node banks.

2 Change
========

The centre column was widened from 64 to 80 um, which the two lane zones
give up (119.7 um each). Its channel between the frontier and the visited
bitmap grows by the same 16 um.

3 Result
========

Both placements are compared in the table below, at SS on estimated wires
with ideal clocks, 5% derates and 28 ps of uncertainty.

=========================== ============== ==============
Figure                      centre 64 um   centre 80 um
=========================== ============== ==============
Setup WNS (clk)             +56.8 ps       +63.9 ps
Setup TNS                   0              0
Utilization                 65.1%          65.1%
Centre column rows          85.5%          81.8%
East lane zone rows         70.2%          67.9%
West lane zone rows         43.9%          42.5%
Floorplan check             fail           pass
=========================== ============== ==============

In the 80 um run, 239,682 instances and 8,928 taps were placed, 9.0% of them
SLVT, and the eight chains held 93 and 7 times 6,203 flops. Before repair
the worst slack was -178.9 ps at ``u_builder.build_bank_wdata``. The closest
paths after repair are listed below.

============ ============================================ ==============================================
Slack (ps)   From                                         To
============ ============================================ ==============================================
63.9         ``g_lane[6].u_lane.u_buffer.test_point``     ``u_distance.first_near``
64.1         ``g_lane[0].u_lane.u_distance``              ``first_magnitude`` to ``second_square``
64.8         ``u_expander.u_visited.queue_head``          ``u_dispatcher.scan_bits``
70.0         ``u_dispatcher.scan_bits``                   ``u_dispatcher.scan_pointer``
74.3         ``g_lane[7].u_lane.u_walk.state``            ``u_walk.exec_split``
============ ============================================ ==============================================

4 Note
======

These runs forced eight lanes. The RTL's default became four lanes during
the run, and synthesis now takes the RTL's default (place_4). The lanes
still sit in the east half, as in place_1, and no clock tree, routing or
hold was tried.
