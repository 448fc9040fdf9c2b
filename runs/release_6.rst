..
   ---------------------------------------------------------------------------
   release_6.rst  clean clone to GDS and the whole sign-off
   ---------------------------------------------------------------------------

====================================================
Run release_6: clean clone to GDS and whole sign-off
====================================================

1 Inputs
========

A fresh clone of commit 077701b, its ``build`` folder empty, ran
``make signoff SIGNOFF_FLAGS=--record SIGNOFF_JOBS=7 THREADS=8``: the flow
to GDS, the README pictures, the whole sign-off and the own checks, in 131
minutes of wall time, with a CI run beside it for its first 32 minutes. The
commit differs from release_5's (30b27b1) only in the pending list, where
the gate-level row is removed. The RTL is the one frozen at 922061a. The
flow's final stage read setup +28.4 ps at SS and hold +14.8 ps at FF, with
no router violation and no unrouted net, as in release_5: the flow runs at a
pinned thread count, and the layout, the pictures and runs/signoff.csv came
out byte for byte as in release_5.

2 Sign-off
==========

The run ended ``SIGNOFF PASS kdc: 27 passed; not applicable: lock, frozen,
antenna, rebuilt, levels, faults, record``. These are excerpts of the
report (build/signoff/kdc/report.json of the run):

================ ===========================================================================
Check            Result
================ ===========================================================================
goals            pass: 19,265 cycles per workload sector against 21,200
bench            pass, 16 runs; build 16,579, isolated 32,812, fence 118,030 cycles
coverage         pass, 99.9% of lines and 99.8% of branches
mutants          pass: 28 of 30 caught (at least 85%), control logic 18 of 20 (at least 70%)
gatesim          pass, 24 of 24: 12 tests on the synthesized and the final netlist,
                 each from seeds 1, 2, 3 and all ones
size             pass, 103,845 synthesized cells, 28,963 registers
slack            pass, 42 items: setup +40.7 ps (SS), hold +14.3 ps (FF)
drc              pass, 0 violations on 111 of 552 windows (the command samples them)
lvs, equiv, rtl  pass (rtl: 28,787 of 29,047 registers' next states proved, the
                 rest held by 64 random runs of 20,000 cycles)
power, ir        pass, 102.4 mW (TT, workload); worst drop 1.80% (12.6 mV, VSS)
others           pass: structure, crossings, placement, macros, grid, routing,
                 corners, parasitics, clocks, electrical, sdc, constrained, exceptions
record           runs/signoff.csv written by this run
================ ===========================================================================

3 Mutant survivors
==================

The mutants drawn were those of release_5. Survivors 15, 23 and 95 stand as
in release_5 (runs/release_5.rst, section 3). Mutant 99, the builder's
``state == IDLE`` stuck at 1 where a sector's end loads the spread's first
source group, was proved equivalent in release_5 and left undecided, so
counted as a survivor, here. Reading the RTL, the input writer ends a fill
set's sector only while the builder is idle, since the fill set takes no
point during its build; this was not proved here. No better test was
written for the four survivors.

4 Own checks
============

Floorplan (outline 456.84 by 114.21 um, 64.3% placed), scan chains (28,955
flops in 8 chains), SLVT share (7.4% of 137,940 instances), SRAM power,
stage slack, the scan shift of the final netlist (8 chains, 0 mismatches),
the four-state reset check, the merge table view (chain and stress runs)
and the hand-off views passed. The
wire delay study failed as listed in signoff/pending (placement estimate
24.1% at the median, 78.3% at the 95th percentile, on 14,751 nets over
20 um), so ``make signoff`` exits 1.

5 Later commits
===============

The commits after 077701b change records and the README only; none
changes the RTL, the testbench, the constraints or the flow, so this run's
layout and figures stand for them. CI passed 12 of 12 steps with an empty
HOME on a clean clone of 077701b (31.9 minutes, beside this run) and on one
of e7b0fef (33.4 minutes, alone, over the 30-minute aim).
