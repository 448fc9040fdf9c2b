=========================================
Run place_1: first placement of the block
=========================================

1 Inputs
========

The RTL was the working tree of 21 December at commit 6a7c2f5, with the
builder's files not yet committed, at ``LANES = 8``. The run used
``make place`` with the committed flow (``flow/``, ``constraints/``,
``tools/``) and eight threads. Setup, synthesis, floorplan and placement
took 3 min 34 s together, of which placement took 2 min 20 s.

2 Synthesis
===========

Synthesis read the SS Liberty of the three thresholds and kept every
register of the RTL. Its figures are listed below.

======================== ================================================
Figure                   Value
======================== ================================================
Cells                    201,130, of which 40,956 registers
Area                     40,369 um2, of which 14,981 um2 are macros
SLVT share               5.6% of the cells
Slack by its estimate    -69 ps at 937 ps
Worst ideal slack        -259 ps, lane walk ``return_context`` to ``top``
======================== ================================================

The cell count is 26% over the locked ``cells = 160,000`` and about twice
the planned 80,000 instances. The registers fall on the units as follows:
lanes 20,864 (2,608 a lane), builder 12,007, dispatcher 3,068, point
crossbar 1,634, visited bitmap 1,148, label unit 800, node crossbar 528,
frontier 522. This is the first finding for the RTL.

3 Floorplan
===========

The core came out at 534.60 by 132.03 um inside a die of 536.76 by
134.19 um (4 to 1), at 62.0% of cells and macros once every flop is counted
at the size of its scan twin. The scan swap replaced 40,948 flops. The zones
from west to east were 25, 100, 122.8, 64, 122.8 and 100 um wide.

The first power grid had M8 and M9 straps alone over the M1 and M2 rails.
It failed with PDN-0179 (unable to repair all channels): an M8 strap runs
parallel to the rails, covers whole rails of the other net, and so cuts
every via stack from those rails to M9. The grid now rises from the rails to
0.544 um M7 straps at 7.2 um for each net, which M8 and M9 (1.6 um at
12.96 um) cross. The 7.2 um pitch puts both supplies over the 8.36 um
macros. pdngen reported 173 stacked vias obstructed beside macros and added
four straps for rails that blocks cut short.

4 Placement
===========

Global placement was timing and routability driven at a density of 0.70.
The chains were stitched after it and the result repaired at a setup margin
of 42 ps. The figures at SS, on estimated wires with ideal clocks, 5% derates
and 28 ps of uncertainty, are listed below.

======================== ================================================
Figure                   Value
======================== ================================================
Setup WNS (clk)          +58.6 ps
Setup TNS                0
Utilization              65.4% of 70,583 um2
Instances                225,274 and 8,740 taps and end caps
SLVT share               7.6% of the instances
Density overflow         0.099
Scan chains              93 flops on cfg_clk, 7 of 5,836 or 5,837 on clk
======================== ================================================

Before repair the worst slack was -162 ps at the builder's
``u_regs.entry_data``. Repair resized 97,256 cells, most of them by
threshold, rebuilt 4,122 cones and inserted 17 buffers. The closest paths
after repair, which the RTL should shorten first, are these:

============ ================================================ ================================================
Slack (ps)   From                                             To
============ ================================================ ================================================
58.6         ``g_lane[1].u_lane.u_distance.first_magnitude``  ``u_distance.second_square``
59.5         ``g_lane[6].u_lane.u_walk.exec_split``           ``u_walk.stack_count``
60.5         ``u_builder.u_regs.seg_width``                   ``u_regs.capture_split``
62.2         ``u_expander.u_label.fetched``                   ``u_label.fetch_last``
63.8         ``g_lane[2].u_lane.u_buffer.test_query``         ``u_distance.first_near``
============ ================================================ ================================================

A trial global route of this placement, before any clock tree, left 25% of
the die over its routing capacity, with a peak of 147% near (244, 107) um at
the north edge between the west lane zone and the centre column. The clock
nets were still single nets of up to 12,008 pins then, so the figure is an
upper bound, but congestion is the next risk. The floorplan check put the
centre column at 78.5% and the east lane zone at 76.5%, against 43.2% in the
west lane zone.

5 Floorplan check
=================

``make check_floorplan`` passed on this placement. A copy of its DEF with the
pin ``pt_data[0]`` moved to the west edge failed, with exit code 1:

.. code-block:: text

   PASS  outline          die 536.76 x 134.19 um, 4.000 to 1
   PASS  utilization      65.4% of 70583 um2, 0 unplaced
   PASS  orientation      22 macros, 0 not R0 or MY
   PASS  keep-out         0 macro overlaps, 0 cells within 1.0 um of a macro
   PASS  zone density     densest centre at 78.5%, limit 85%
   FAIL  pin sides        195 pins, 1 off their side pt_data[0] left at 0.04 67.00
   PASS  layers           pins and signal wires on M4 M5
   PASS  scan chains      40948 of 40948 scan flops in 8 chains
   FLOORPLAN CHECK FAILED: pin sides

6 Not checked
=============

No clock tree was built and nothing was routed, so hold, the FF corner, the
shift mode and extracted timing were not measured. The slack above rests on
the placement estimate, whose agreement with extraction is not yet known.
The early sign-off check (lock, taps, constraints, exceptions) passed on
this placement's DEF, once the four port entries of the shift mode and of
the scan ports, which the sign-off configuration still lacks, were added to
a copy of it.
