===================================
Run place_4: four lanes
===================================

1 Inputs
========

The RTL's default lane count became four at commit 01751d9, because eight
lanes gave 201,130 cells and the expander bench gave the same sector time
with four lanes. Synthesis now takes the RTL's own default. Setup, synthesis,
floorplan and placement took 3 min 21 s with eight threads.

2 Result
========

The figures of the run are listed below, at SS on estimated wires with ideal
clocks, 5% derates and 28 ps of uncertainty.

======================== ================================================
Figure                   Value
======================== ================================================
Cells (synthesis)        166,505, of which 32,506 registers
Area (synthesis)         35,440 um2, of which 14,630 um2 are 18 macros
Core                     500.04 by 123.39 um, 61.8% at the floorplan
Setup WNS (clk)          +55.0 ps, TNS 0
Utilization              65.0%
Instances                188,701 and 7,943 taps, 8.9% SLVT
Densest zone             centre column at 69.5%
Scan chains              93 and 7 of 4,629 or 4,630 flops
Floorplan check          pass
======================== ================================================

Before repair the worst slack was -156.2 ps at the builder's
``u_regs.entry_data``. The closest paths after repair are these:

============ ============================================ ==============================================
Slack (ps)   From                                         To
============ ============================================ ==============================================
55.0         ``u_expander.u_visited.queue_head``          ``u_dispatcher.scan_bits``
56.5         ``g_lane[0].u_lane.u_distance``              ``first_magnitude`` to ``second_square``
57.1         ``u_frontier.extract_bits``                  ``u_frontier.extract_valid``
57.6         ``g_lane[2].u_lane.u_config.running``        ``u_distance.second_square``
61.2         ``u_dispatcher.entry_state``                 ``u_dispatcher.outstanding``
============ ============================================ ==============================================

3 Findings
==========

The cell count is still 4% over the locked 160,000. The builder alone holds
96,635 placed cells, the four lanes about 10,000 each and the dispatcher
10,847.

A trial global route of this placement, before any clock tree, left 29% of
the die over its routing capacity, with a peak of 263% near (300, 22) um at
the south of the centre column. Timed on the global routes, the worst slack
fell to -602.9 ps (TNS -168 ns), and its fifteen worst ends lie in the builder's
``u_regs`` (``entry_data``, ``capture_point``), whose wires detour around
the crowded gcells. The placement estimate of +55 ps therefore does not hold
once wires are routed, and congestion, mostly the builder's, is the first
problem of the next round.

The placer again parts the units: all four lanes lie west (median x from 93
to 144 um) and the builder east (median x 343 um), so the stacks of lanes 2
and 3, which the floorplan puts in the east lane zone, stand about 200 um
from their lanes. Fences made timing far worse (place_2). No clock tree,
routing, hold or shift-mode timing was tried.
