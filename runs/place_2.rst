==================================================
Run place_2: unit fences for the builder and lanes
==================================================

1 Cause
=======

In place_1 the placer put the whole builder in the west half and all eight
lanes in the east half, against the plan, which has lanes 0 to 3 west and 4
to 7 east under a north strip holding the builder. The stacks of lanes 0 to
3 then stood about 200 um from their lanes. This run tried to hold the units
to the plan by fences.

2 Change
========

Synthesis kept every module's path in the names of its cells
(``set_keep_hierarchy -all -across`` and a flat netlist with paths), so that
the cells of a unit can be found. The cell count and the estimated slack did
not change on the RTL of place_1 (201,130 cells, -69 ps). Placement then made
three regions: the builder in a north strip over both lane zones and the
centre column, with the builder's share of the cell area as its height, and
lanes 0 to 3 and 4 to 7 in the lane zones below it.

The RTL had grown by then to 217,459 cells and 43,130 registers. By unit,
the builder held 106,417 cells, the lanes 79,323 (9,900 a lane), the
dispatcher 10,980, the point crossbar 5,997 and the visited bitmap 3,050.

3 Result
========

The placer keeps every other cell out of a region, so the crossbars, the
dispatcher and the repair buffers were pushed into the flanks and the centre
column. The table below compares the two runs.

=========================== ============== ==============
Figure                      place_1        place_2
=========================== ============== ==============
Cells (synthesis)           201,130        217,459
Worst slack in placement    -0.56 ns       -2.18 ns
Worst slack after repair    +58.6 ps       -707.2 ps
TNS after repair            0              -65,929 ps
Largest legalizing move     15.8 um        132.0 um
Run time                    3 min 34 s     9 min 58 s
=========================== ============== ==============

The worst path ran from ``u_builder.queue_head`` to
``u_node_banks.held_data``, through an OAI22xp5 that legalization had moved
away from its load and that then drove 33.7 fF in 596 ps.

4 Decision
==========

The fences were taken out of ``flow/place.tcl``. The cell names with module
paths stay, because they cost nothing and let reports count cells by unit.
The split of the lanes between the lane zones remains open, and waits for
the RTL to come down towards its planned size, since the builder alone now
holds half of the cells.
