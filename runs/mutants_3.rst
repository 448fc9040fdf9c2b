..
   ---------------------------------------------------------------------------
   mutants_3.rst  the mutant survivors of release_2 answered
   ---------------------------------------------------------------------------

=========================================================
Run mutants_3: the mutant survivors of release_2 answered
=========================================================

1 Starting point
================

In release_2 (commit 8fcc719) the benches caught 23 of the 30 mutants drawn
over all modules, against a bar of 26, and 15 of the 20 drawn in control
logic, against a bar of 14. The draw depends only on each expression's own
text, and it was not changed. The seven survivors over all modules were:

=== ==================================================================================
No. Change
=== ==================================================================================
13  the request synchronizer of the core's configuration link loses the reset of its
    second stage
17  the reset value of one bit of lane 3's step arbiter pointer is stuck at 0
19  bit 3 of 'last - 1' in the dispatcher's lane arbiter is inverted
21  lane 2's leaf-size table writes only odd entries (bit 0 of the leaf counter stuck
    at 1 in its compare)
26  the core side of the link captures in every cycle of a request, not only the first
28  the node banks report no write held (write_idle always high)
29  the test enable of lane 3's clock gate is inverted
=== ==================================================================================

2 Probe
=======

Each survivor was run through all twelve bench runs with the mutated build of
release_2's mutants check (the command of each run's ``.log.cmd`` with
``+signoff_mutant=N``), and the total cycles of each run were compared with
the unmutated build. The table gives the difference in cycles.

=============== ====== ===== ===== == == == ==
Run             17     19    13    21 26 28 29
=============== ====== ===== ===== == == == ==
workload        -38    +1687 0     0  0  0  0
random seed=1   -358   +628  0     0  0  0  0
stalls seed=2   +21    +218  0     0  0  0  0
resets seed=3   +64    +533  0     0  0  0  0
chain           -196   +150  0     0  0  0  0
limits          -73    +448  0     0  0  0  0
sizes           +359   +1866 0     0  0  0  0
stress          +120   +282  0     0  0  0  0
registers       -64    +218  0     0  0  0  0
leaves          +145   +350  0     0  0  0  0
lookahead       -111   +124  0     0  0  0  0
small           +205   +2182 0     0  0  0  0
=============== ====== ===== ===== == == == ==

Mutants 17 and 19 change only the order of service, and so the timing. The
workload sector took 65,191 and 65,587 cycles under them, and the isolated
stress sector 47,196 and 47,481, against 65,205 and 47,172. The bench then
failed only more than 1% above a documented figure, and a faster figure not
at all. The other five left every run's cycle count as it was.

3 Tests added
=============

Two guarantees that the design already gives were written into the
specification, and the bench was extended to check them, from the
specification alone:

* The block is cycle-deterministic, so the workload, build, isolated and
  fence figures of the specification's section 4.3 are exact. The workload
  and stress runs now fail on any difference, either way.
* A status read takes its value no later than one ``cfg_clk`` cycle plus
  four ``clk`` cycles after its start (interface, section 4.2). The registers
  run now holds the last label of eight small sectors, starts a SECTORS or
  CLUSTERS read, lets the label go 1, 2, 4 or 8 ``clk`` cycles after that
  window, and requires the value from before the transfer, then the new value
  from a read started after it.

Each new check was seen to fail once: a documented figure moved by one cycle
failed its run, and the status check made to expect the new value failed on
all eight reads.

4 Result
========

``signoff run signoff/kdc.toml --only bench,mutants`` on a clean clone of
7e40d45 (12 jobs, 13 minutes) passed the bench (16 of 16 items) and caught
26 of 30 mutants over all modules and 15 of 20 in control logic (86.7% and 75.0%), with mutant 101 set
aside by the command's rule as in release_2. Mutant 17 and 19
fail the stress run, and mutant 26 the registers run. The check itself
failed only on the pending row that nothing failed under any more, which
was removed. The bench runs took 35.5 s of CPU together (rtl_simulation_s).

5 The four survivors left
=========================

The reasons below come from reading the RTL. None of them is proved, and
the command's own proof did not decide them on a design of this size.

* 13: the second stage keeps its value for the first cycle of a core reset,
  so the snapshot may be taken once more while the core is in reset. A
  status read never returns that snapshot: the register side answers alone
  while it sees the core in reset, and every later read sends its own
  request, which takes the snapshot again.
* 21: lane 2's even entries keep their start value. The mutants check starts
  from all ones, which reads every such leaf as four points. A leaf is laid
  out in four slots, and the visited bitmap marks the slots past a leaf's
  size as visited when it is cleared, so the extra slots never count. A
  start of zeros would read leaves short and should fail; the check does not
  start there.
* 28: a swap of the point sets waits until the expander is done, so no read
  of the node banks meets the last held write then, and that write reaches
  its bank in the same cycle. Reporting no write held changes nothing.
* 29: lane 3's clock then runs in every cycle in the functional mode. No run
  changed by a cycle, so the lane's registers hold their state by their own
  enables while the gate would be shut, and only the power changes. The
  command sets aside a mutant seen only while a test enable is high, not one
  that holds it high.

The control survivors 90, 100, 105, 106 and 110 stand as in release_2; the
control bar is met.
