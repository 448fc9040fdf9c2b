..
   ---------------------------------------------------------------------------
   release_9.rst  release 1.0, clean clone of the release commit to hand-off
   ---------------------------------------------------------------------------

===========================================================================
Run release_9: release 1.0, clean clone of 2d0ffc5 to sign-off and hand-off
===========================================================================

1 Inputs
========

A fresh clone of commit 2d0ffc5, its ``build`` folder empty and the flow
unedited, ran ``make signoff SIGNOFF_FLAGS=--record SIGNOFF_JOBS=8
THREADS=8`` (the flow to GDS, the README pictures, the whole sign-off and
the own checks) from 06:18:58 to 08:17:17 UTC on 2026-12-23, 118 minutes,
and then ``make handoff HANDOFF_RUN=release_9`` in 9 s. Two stand-alone
processes of the model checker (one thread each) ran beside it for part of
the time.

Commit 2d0ffc5 is that of run release_8 (7088ad1) with the stand-alone SDC
generator of c8a4ad0, the records after it, the mutant proofs and, new, the
views sessions' port slack comparison (run views_3). The RTL is the one
frozen at 13f557a. The flow is deterministic at a fixed thread count, and
the final DEF and the routed netlist came out byte for byte those of
release_8 (SHA-256 ``a81323cc1172c09b...`` and ``3b2df9c1ad9a6a4a...``).
The final stage read setup +46.5 ps at SS and hold +10.0 ps at FF, with no
router violation and no unrouted net. After the run the clone's tree was
clean: the redrawn README pictures and ``runs/signoff.csv`` equal the
committed ones.

2 Sign-off
==========

The run ended ``SIGNOFF PASS kdc: 27 passed; not applicable: lock, frozen,
antenna, rebuilt, levels, faults, record``. Every figure of the report
(build/signoff/kdc/report.json of the run) equals release_8's but the bench
time (61.1 s against 66.9 s). Excerpts:

================ ===========================================================================
Check            Result
================ ===========================================================================
goals            pass: 19,265 cycles per workload sector against 21,200; die area
                 52,175.70 um² against 52,176
bench            pass, 16 items; build 16,579, isolated 32,812, fence 118,030 cycles;
                 the runs took 61 s, and the command notes that over 40 s makes gatesim
                 and mutants slow
coverage         pass, 99.9% of lines and 99.8% of branches
mutants          pass: 28 of 30 caught (at least 85%), control logic 19 of 20 (at least 70%);
                 survivors 15, 23 (all) and 94 (control), 98 set aside by the command's rule
gatesim          pass, 24 of 24
size             pass, 103,625 synthesized cells (103,482 without buffers and ties),
                 28,963 registers
slack            pass, 42 items: setup +61.0 ps (SS), hold +10.8 ps (FF); shift mode
                 setup +179.9 ps (SS)
electrical       pass, 13 items
drc              pass, 0 violations on 111 of 552 windows (the command samples them)
lvs, equiv       pass
rtl              pass without an exception: 28,737 of 28,988 registers' next states
                 proved, 251 of 88,697 compare points held by random runs
power, ir        pass, 102.5 mW (TT, workload); worst drop 1.81% (12.7 mV)
others           pass: structure, crossings, placement, macros, grid, routing,
                 corners, parasitics, clocks, sdc, constrained, exceptions
================ ===========================================================================

::

   PASS  rtl          7 of 7 items passed, 2616 s
   PASS  electrical   13 of 13 items passed, 1365 s
   PASS  slack        42 of 42 items passed, 1384 s
   PASS  gatesim      24 of 24 items passed, 5053 s
   PASS  mutants      2 of 2 items passed, 5464 s
   PASS  goals        2 of 2 items passed, 0 s
   SIGNOFF PASS kdc: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

3 Own checks
============

The floorplan check, scan chains (28,955 flops in 8 chains), SLVT share
(8.9% of 131,562 instances), SRAM power, the scan shift of the final
netlist, the four-state reset check, the merge table view (``pass
+test=chain``, ``pass +test=stress``), the views and check_views passed.
The two correlation results of the exit criteria, on this database:

::

   stage    ends found    worst  margin     less reference  optimism
   place     828   828     61.7      42     19.7      61.0     -41.3
   cts        20    20     46.8      28     18.8      74.5     -55.7
   groute     20    20    -75.0      19    -94.0      82.0    -176.0
   route      20    20     47.1       9     38.1      61.0     -22.9
   final      20    20     46.5       0     46.5      61.0     -14.5
   PASS  stage slack against sign-off: 0 of 5 stages more optimistic

   nets over 20.0 um   15127 compared, 680 held constant, 0 without a delay
   absolute error    median 24.1% (limit 10%), 95th percentile 79.1% (limit 25%)
   FAIL  wire delay estimate against extraction, 15127 nets over 20.0 um

The wire delay study misses as listed in signoff/pending, whose row gives
the cause. ``make signoff`` therefore ended with exit status 2; every other
step passed.

4 Hand-off
==========

``make handoff`` ran check_views again and passed:

::

   PASS  kdc_func_slow_slack.txt: 378 port slacks, the stand-alone file 0.001 ps tighter at most
   PASS  kdc_shift_slow_slack.txt: 378 port slacks, the stand-alone file 0.001 ps tighter at most
   PASS  kdc_func_fast_slack.txt: 378 port slacks, the stand-alone file 0.001 ps tighter at most
   PASS  kdc_shift_fast_slack.txt: 378 port slacks, the stand-alone file 0.001 ps tighter at most
   PASS  kdc_func_typical_slack.txt: 378 port slacks, the stand-alone file 4.877 ps tighter at most
   PASS  kdc_shift_typical_slack.txt: 378 port slacks, the stand-alone file 4.876 ps tighter at most
   PASS  views: 195 signal and 2 supply ports against the LEF and 3 Liberty views, 152 clock-to-output
         pairs slow against fast, 6 SDC files read back, 6 timed against the project SDC, 0 faults

The port slack files are those of run views_3, byte for byte: the
stand-alone files agree with the project's SDC within 0.001 ps at every port
but ``cfg_rdata[2]`` at typical, which is 4.876 ps tighter, the folded
credit spread.

The manifest of build/kdc/handoff/ names commit
2d0ffc5367dae8233332791ac8cd7e591315f984, clean, and run release_9. Each of
its 15 files is byte for byte the one of the hand-off of release_8:

====================== ========== ================================================================
File                   Bytes      SHA-256
====================== ========== ================================================================
kdc.gds                223059986  80197592ab4a3957ccc88a40eb19b91d8e3d0cc3b9cf817b7899531fd5aa40ef
kdc.lef                33619      6bfecd80f9a11efc3b368c1a922b15fd3e98ef6729f41ba1358be9f2d1cd6a03
kdc.v                  37017964   3b2df9c1ad9a6a4a7642eef9f1011502b7edb69fbf6612eaa4bfce1210b9ad78
kdc_slow.lib           490588     33bea9d1e641892cb82a4aef7adeb6f7b9b3ec2540658689da5d6c8061215723
kdc_fast.lib           503112     b749a9ad6a080916423cf86a75ff60095539c009fe59e558608dabf0681f320b
kdc_typical.lib        501584     cd0ef797bc2e857c90191e29b885e68eb2e7cdd1ac75eeec93d90892ab01b019
kdc_slow.spef          219245910  0a1e4f4bd64a4ac208d629e8a830c7564eef9efb0e29cc1dfa2fed4621db08d1
kdc_fast.spef          219246331  a7a532bb4b57f304e3842c27b9b0e5cc5ebfeb33cec1712c2bf5e2742b4853e1
kdc_func_slow.sdc      7389       c08eab03a047da7e093354836e565359b4cef63748d14e21c436d09ef95d303f
kdc_func_fast.sdc      7372       8a19cf4b1da2f55ec802fbddd1055217f91ac8579ea97d12740091322534f01b
kdc_func_typical.sdc   7489       b0af28f80e747b26cdf97ad67d9d8af653fb8e9d6e5460d535e5af8979981422
kdc_shift_slow.sdc     7569       8194f6e1dcc89048b149b0bc123eb441b6cdc00b489698d9a49e453b7c8cd8d0
kdc_shift_fast.sdc     7552       cff0573a8645f8067b245e6499c3935898ce3aa056f9d767607b7306e287077d
kdc_shift_typical.sdc  7669       aa93bffa407ee32dc68288c377e87528183c037d54b3ce57de9ce042b33281ac
setup_generated.tcl    17861      a02528462e9fca6064c2c735c5e9a0198703f745dcf356af76c348c32e3ee355
====================== ========== ================================================================

5 Later commits
===============

The commits after 2d0ffc5 are records and documents (this record, runs
views_3 and mutant_proofs, the README, the integration notes, the design
review and the pending row) and the mutant proof scripts
(``tests/mutants/``, which the sign-off command and ``make signoff`` do not
read). None changes the RTL, the testbench, the constraints, the sign-off
configuration or a flow script, so this run stands for them. CI passed 12
of 12 steps in 15.2 minutes on a clean clone of 59bc21b with an empty HOME.
