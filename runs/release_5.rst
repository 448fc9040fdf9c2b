..
   ---------------------------------------------------------------------------
   release_5.rst  clean clone to GDS and the whole sign-off
   ---------------------------------------------------------------------------

====================================================
Run release_5: clean clone to GDS and whole sign-off
====================================================

1 Inputs
========

A fresh clone of commit 30b27b1, its ``build`` folder empty, ran
``make signoff SIGNOFF_FLAGS=--record SIGNOFF_JOBS=6 THREADS=8``: the flow
to GDS, the README pictures, the whole sign-off and the own checks, in 139
minutes of wall time. The RTL is the one frozen at 922061a, which clears the
builder partition's hole masks at reset (finding G1 of the design review,
the cause of release_4's gate-level miss). The flow's final stage read
setup +28.4 ps at SS and hold +14.8 ps at FF, with no router violation and
no unrouted net.

2 Sign-off
==========

The run ended ``SIGNOFF FAIL kdc (not signed off): 26 passed; failed:
gatesim``. All 24 gate-level runs passed (12 tests on the synthesized and
on the final netlist, each from seeds 1, 2, 3 and all ones); the check
failed only on the pending row ``kdc:gatesim``, since nothing failed under
it: "nothing fails under the pending row kdc:gatesim: remove the row". The
row was removed at 077701b, and run release_6 repeats the whole sign-off
without it.

================ ===========================================================================
Check            Result
================ ===========================================================================
goals            pass: 19,265 cycles per workload sector against 21,200
bench            pass, 16 runs; build 16,579, isolated 32,812, fence 118,030 cycles
coverage         pass, 99.9% of lines and 99.8% of branches
mutants          pass: 28 of 30 caught (bar 85%), control logic 19 of 20 (bar 70%)
gatesim          24 of 24 runs pass; FAIL on the stale pending row (above)
size             pass, 103,845 synthesized cells, 28,963 registers
slack            pass, 42 items: setup +40.7 ps (SS), hold +14.3 ps (FF)
drc              pass, 0 violations on 111 of 552 windows
lvs, equiv, rtl  pass (rtl: 28,787 of 29,047 registers' next states proved, the
                 rest held by 64 random runs of 20,000 cycles)
power, ir        pass, 102.4 mW (TT, workload); worst drop 1.80% (12.6 mV, VSS)
others           pass: structure, crossings, placement, macros, grid, routing,
                 corners, parasitics, clocks, electrical, sdc, constrained, exceptions
record           runs/signoff.csv written by this run
================ ===========================================================================

3 Mutant survivors
==================

Three mutants survived, and no better test was written for them in this run:

* 15 (all): the core reset synchronizer's input stuck at 1 in the register
  port's request synchronizer. It is the survivor 13 of release_3; run
  mutants_3 gives a reason, read from the RTL and not proved, why it changes
  no output.
* 23 (all): lane 2's leaf-size table, bit 0 of a leaf index compare stuck
  at 1. It is the survivor 21 of release_3 (run mutants_3: a start of zeros
  should show it, and the check starts from all ones).
* 95 (control): bit 2 of the visited bitmap's clear word (leaf 0 of each
  word of 16 leaves) inverted on its hold path, so it toggles in each clear
  step that writes another leaf. It is written at the step of leaf 0 and
  taken into the word at the step of leaf 15, 14 steps later, so it toggles
  an even number of times and reaches the bitmap unchanged; a pause between
  steps holds it. This reading of the RTL was not proved, and the command's
  proof did not decide it.

4 Own checks
============

Floorplan (outline 456.84 by 114.21 um, 64.3% placed), scan chains (28,955
flops in 8 chains), SLVT share (7.4% of 137,940 instances), SRAM power,
stage slack and the hand-off views passed. The wire delay study failed as
listed (placement estimate 24.1% at the median, 78.3% at the 95th
percentile, on 14,751 nets over 20 um).
