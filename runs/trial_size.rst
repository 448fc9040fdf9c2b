=====================================
Run trial_size: lane count and size
=====================================

1 Question
==========

The plan sets the lane count after trial synthesis, within 4 to 10, so that
the placed standard-cell count (taps, fill and decap aside) comes nearest
80,000. Every unit and macro stays at full size.

2 Counts
========

The trial syntheses below ran on the SS libraries with every register kept.
The per-unit figures come from a run that kept the hierarchy, the others
from the flow's own synthesis step.

================================= ========== ============ ============================
Run                               Lanes      Cells        Note
================================= ========== ============ ============================
synth_1 (commit 6a7c2f5)          8          201,130      first builder
synth_4 (commit 01751d9)          4          166,505      first builder
hierarchy kept (commit 9e18e0e)   4          82,615       rebuilt builder
synth of ``make place`` (9e18e0e) 4          82,615       rebuilt builder
================================= ========== ============ ============================

The first builder alone took about 88,000 cells in the run that kept the
hierarchy (register engine 48,886, histogram 22,464, partition 9,918,
control 7,180), more than all eight lanes. A lane takes about 10,300 cells
(walk 3,832, point buffer 2,379, distance test 1,451, hit collection 1,214,
settings, queues and top 1,381). The rebuilt builder takes 13,329 cells, and
the units outside the lanes about 41,600 at four lanes.

3 Estimate and decision
=======================

At four lanes the placed block of commit 9e18e0e holds 90,729 standard cells
besides 6,608 taps and end caps, so placement adds about 10% to the
synthesized count. Each further lane would add about 10,300 synthesized and
11,300 placed cells. Four lanes, the smallest count the plan accepts, is
therefore the nearest to 80,000, and the block is about 13% over the planned
size there.

The lane count also leaves the sector time unchanged. The expander bench
gave 74,382 cycles on the first workload sector with four lanes and 74,467
with eight, and the cycle model gives 64,781 and 64,322 cycles per workload
sector. Expansion with one open cluster is bound by query latency (finding
R15 of the design review), so lanes beyond four stay idle.

``LANES`` is 4, the default of ``kdc``. Four lanes bring four stacks, so the
block holds 18 SRAM macros in place of the 22 that eight lanes would bring.

4 Not checked
=============

No lane count other than four and eight was synthesized. The placed count at
four lanes comes from placement with timing repair, before the clock tree
and hold repair, which add further buffers.
