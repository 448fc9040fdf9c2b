.. ---------------------------------------------------------------------------
   release_15.rst  release run of release 1.4, stopped at a slew violation
   ---------------------------------------------------------------------------

===============================================================
Run release_15: release 1.4 from a clean clone of d9dee58
===============================================================

1 Run
=====

A clean clone of d9dee58 (release 1.4, ID 0x4B44_4305), with an empty build
folder linked under /var/cache and the flow unedited, ran ``make signoff
SIGNOFF_FLAGS=--record`` from 04:43. The flow reached its final stage in
about 12 minutes with +45.59 ps of setup at SS and +14.85 ps of hold at FF,
no router violation and no unrouted net. The sign-off command's electrical
check failed, and the run was stopped at 05:50, after 15 checks had passed,
so that run release_16 could start with the mended flow. The checks that
were running when it stopped ended with errors of their own and say nothing
of the design.

2 Results
=========

.. code-block:: text

   FAIL  electrical   11 of 13 items passed, 1988 s
           fail slew/func/SS: 1 pins over; worst load_slew43974/A 0.3686 ns (at most 0.32)
           fail slew/shift/SS: 1 pins over; worst load_slew43974/A 0.3686 ns (at most 0.32)

The flow's own final report (``build/kdc/final/electrical.txt``) showed the
same pin, 373.38 ps against 320 ps. The ECO round had left it: its first
round ended with one slew violation and two router violations, and a round
with router violations ended the rounds, so the second round, which buffers
a net on its detour, never ran. The router violations were then cleared,
and the slew stayed.

The ECO rounds now go on while a limit is broken, whatever the router
violations, and the clearing follows the last round (commit b5c8676). A
copy of this run's build folder ran the flow again from synthesis with the
mended ECO script on 8 threads. Its routed database was the same as this
run's, byte for byte in DEF, the second round put a buffer on the detour of
net33655, and the final stage read no slew, load or fanout violation,
+45.59 ps of setup at SS, +14.85 ps of hold at FF and no router violation.
Its final netlist was checked for equivalence with the RTL (``make
equiv_final``) and its figures passed the CI's route check.

The checks that passed before the stop were size, placement, structure,
grid, design, equivalence, crossings, coverage, LVS, bench (16 of 16),
parasitics, slack, corners, rtl and power.

3 Not covered
=============

The run did not reach the IR, macro, routing, gate-level, DRC and mutant
checks, and no own check or hand-off ran. Run release_16 repeats the whole
sign-off with the mended flow.
