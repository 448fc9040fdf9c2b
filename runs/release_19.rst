.. ---------------------------------------------------------------------------
   release_19.rst  release run of release 1.5
   ---------------------------------------------------------------------------

===================================================================
Run release_19: release 1.5 from a clean clone of a3c5f27
===================================================================

1 Run
=====

A clean clone of a3c5f27, the RTL of release 1.5 (fcf53c0) with the
testbench of release 1.5, with an empty build folder linked under /var/cache
and the flow unedited, ran ``make signoff SIGNOFF_FLAGS=--record`` from
18:12. The flow reached the final DEF at about 18:22, with the same final
figures as the flow of the working tree on the same RTL (setup +19.45 ps at
slow and hold +14.77 ps at fast in the flow's own analysis, no router
violation). The sign-off command ended at about 20:20. While it ran, the
hand-off views and the scan chains were built early in the same clone by
``make views`` and ``make scan_shift``, which the own checks then found up to
date or ran again.

2 Results
=========

.. code-block:: text

   FAIL  gatesim      23 of 24 items passed, 7070 s
           fail final/test=shapes: fails from seed1, seed2, seed3, ones: no verdict after 20 minutes
   SIGNOFF FAIL kdc (not signed off): 26 passed; failed: gatesim; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

================================ ===========================================
Figure (sign-off)                Release 1.5 (``kdc``, a3c5f27)
================================ ===========================================
Setup at SS, func                +28.3 ps (shift +177.3 ps)
Hold at FF                       +14.4 ps (+31.5 ps at SS)
Workload sector                  19,166 cycles
Coverage                         99.9% lines, 99.6% branches
Mutants, all and control         28 of 30, 19 of 20 (survivors 16, 24, 94)
Gate-level runs                  23 of 24 (final netlist, ``+test=shapes``)
Power, TT on the workload        103.7 mW
IR drop                          1.73% (VDD), 2.27% (VSS)
DRC on 111 of 552 windows        0 (98,810 markers of stock rules)
Clock slew, clock skew           34.8 ps, 37.7 ps
Synthesized cells                114,584 (size check passed)
Placed cells                     148,056, SLVT 7.5%
================================ ===========================================

Every check but one passed. The final netlist's gate-level run of
``+test=shapes`` gave no verdict within the command's 20 minutes from any of
its four start states, and its log is empty because the simulator was
stopped before it wrote. The same test on the synthesized netlist passed in
192 s, and on release 1.4 the final netlist's run took 1,065 to 1,104 s (run
release_18), close to the limit, which the larger netlist of release 1.5 now
passes. The test sends six shapes of five copies each. Splitting it into two
bench runs of three shapes would bring each under the limit, a testbench
change that is not made in this run. The item stands in the pending list
(``kdc:gatesim:final/test=shapes``).

After the command, the same final-netlist run from the first start state
(the command's own bench binary and arguments, outside the command) passed
in 1,603 s with every shape at its exact figure (switchback 18,724 cycles,
``BENCH PASS``), while the own checks ran beside it. The test therefore
passes and only its time is over the limit. The RTL runs of the command's
benches gave the exact figures of release 1.5 in the sign-off simulator
(workload 19,166, the six shapes 17,252 to 18,724).

Survivor 2 of release 1.4 was caught. The sample's other survivors are those
of release 1.4 (16, 24 and 94).

3 Own checks
============

The own checks of ``make signoff`` ran to their end at about 20:53, and the
make exited with status 2. The floorplan check, SLVT (7.5% of 148,056
instances), macro power, stage slack (0 of 5 stages optimistic), the scan
shift of 8 chains (93 and 7 of 4,308 flops), the four-state reset check,
the merge table view (chain and stress), the views and their check passed.
The wire delay study read 25.9% at the median and 78.5% at the 95th
percentile on 14,936 nets (listed miss), and ``make shapes_open`` gave the
helices of run reroot_1 exactly (300 cm 21,934 to 23,180, generated 21,509,
listed miss). The stand-alone constraints are at most 4.834 ps tighter than
the sessions at slow. No hand-off folder was built for release 1.5.
