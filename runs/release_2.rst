..
   ---------------------------------------------------------------------------
   release_2.rst  clean clone to GDS and the whole sign-off
   ---------------------------------------------------------------------------

====================================================
Run release_2: clean clone to GDS and whole sign-off
====================================================

1 Inputs
========

A fresh clone of commit 8fcc719, with its ``build`` folder empty, ran
``make signoff SIGNOFF_FLAGS=--record`` on eight threads and eight sign-off
jobs: synthesis, floorplan, placement, clock tree, global and detailed
route, the ECO rounds, fill, GDS, the README pictures, then
``signoff run signoff/kdc.toml`` in full, then the own checks. The flow took
11 minutes to GDS and the sign-off run 1 hour 30 minutes. The block has four
lanes and 18 SRAM macros. The RTL is the frozen one of 0298ccf.

2 Flow
======

The figures of each stage at SS and FF are listed below. Slack is in ps, on
estimated wires up to global route and on extracted wires from detailed
route on.

============== ====== ======== ======= ======= =============================================
Stage          Cells  Setup SS Hold SS Hold FF Note
============== ====== ======== ======= ======= =============================================
synthesis      82,597 -106     ..      ..      estimate of the synthesis tool
placement      ..     +69.7    ..      ..      64.1% utilization
clock tree     ..     +46.3    +32.2   +15.0   skew 21.1 ps over 20,220 flops at SS
global route   ..     -204.7   +35.0   +15.0   17 endpoints failing, none over the real tracks
detailed route ..     -137.0   +33.6   +9.4    2 endpoints failing, 0 router violations
final          96,819 +10.1    +35.7   +14.8   2 ECO rounds, 0 router violations
============== ====== ======== ======= ======= =============================================

Extraction in the flow now uses the technology's wire resistance and the
kit's via resistance, as sign-off's does. Global route left 13,052 tracks
over the derated capacity (a quarter of each layer held back) and none
over the real tracks. Its setup misses, and those of detailed route, lie
on nets that cross the centre column. The macros there block M1 to M4, so
such a net crosses on M6 or goes round the column, and the repair of global
route chose small inverters for some of these long wires. Detailed routing
was started with these misses, which is against the flow's rule of
starting it with timing nearly met, and the ECO rounds closed them.

The first ECO round found 24 slew, load and fanout violations on the
extracted wires (the scan enable tree among them), resized or added 1,236
cells and routed 2,333 nets anew. Two pins stayed over the slew limit on a
net that the router had taken round the column, 167 um for a straight
distance of about 56 um. The second round put a buffer on that net's
detour and ended with no violation.

3 Sign-off
==========

The run ended ``SIGNOFF FAIL kdc (not signed off): 25 passed; failed:
rtl; open: mutants, goals``. The checks are listed below.

================ ===========================================================================
Check            Result
================ ===========================================================================
lock             pass
design           pass
bench            pass, 12 runs, 39.9 s of simulation
coverage         pass, 99.7% of lines and 99.2% of branches
mutants          open: 23 of 30 caught (bar 26); control logic 15 of 20 (bar 14) passes
gatesim          pass, 24 items: every run on the synthesized and the final netlist
size             pass, 82,597 synthesized cells
equiv            pass
rtl              fail: 1,213 builder registers reported as differing (section 4)
structure        pass
crossings        pass
placement        pass, 96,819 placed cells, 65.3% utilization
macros           pass
grid             pass
routing          pass, 0 router violations, 1,034,826 um of signal wire
power            pass, 77.7 mW (46.1 mW of it in the SRAMs)
ir               pass, worst drop 1.80% (12.6 mV), 306 feed points per rail
drc              pass, 0 violations on 95 of 473 windows
lvs              pass
corners          pass
parasitics       pass
slack            pass, 42 items: setup +37.9 ps (func, SS), hold +14.0 ps (FF)
clocks           pass: clock pin slew 33.9 ps, skew 31.2 ps, port registers within 14.2 ps
electrical       pass
sdc              pass
constrained      pass
exceptions       pass
goals            open: 65,205 cycles per workload sector against 13,000
record           not applicable: the run wrote runs/signoff.csv
levels, faults   not applicable
frozen, rebuilt  not applicable
antenna          not applicable, the kit has no antenna rules
================ ===========================================================================

These lines are excerpts of the report.

::

   PASS  slack        42 of 42 items passed, 912 s
   PASS  clocks       16 of 16 items passed, 2897 s
   PASS  ir           2 of 2 items passed, 4382 s
   PASS  gatesim      24 of 24 items passed, 4575 s
   PASS  drc          3 of 3 items passed, 4673 s
           note: 90485 markers lie in 12 rules that stock blocks break too, and are not judged
   FAIL  rtl          5 of 6 items passed, 5131 s
           fail registers: 1213 of 20368 registers' next states differ from the RTL: u_builder.queue[0][0], ...
   OPEN  mutants      1 of 2 items passed, 5391 s
           fail all: 76.667 % (at least 85), 23 of 30 caught (0 others proved equivalent)
   OPEN  goals        0 of 1 items passed, 0 s
           fail bench_sector_cycles: 65205 (at most 13000)
   SIGNOFF FAIL kdc (not signed off): 25 passed; failed: rtl; open: mutants, goals

4 The rtl check
===============

The rtl check paired none of the 1,024 bits of the builder's group
registers ``entry_a`` and ``entry_b``, though they keep their names in the
final netlist, nor 90 bits of its count and partition state, and then
reported 1,213 builder registers fed by them as differing. The equivalence
check of the final netlist against the RTL (``make equiv_final``) proves
the two equal. The builder is now listed under ``[[retimed]]`` in
``signoff/kdc.toml`` (commit c62a905), so that the check rests on its random
runs for what these registers feed. Section 6 gives the result of the
check run again on the same layout.

5 Own checks
============

The own checks of ``make signoff`` gave these results on the same layout.

=============================== ========================================================== ======
Check                           Figure                                                     Result
=============================== ========================================================== ======
floorplan (check_floorplan)     outline 4:1, 64.1% placed utilization, pin sides, chains   pass
cells and SLVT share            96,819 placed cells, SLVT 6.0% (limit 35%)                 pass
SRAM power                      every macro at or above its stated figure, 46.1 mW         pass
wire delay, estimate against    median error 36.9% (limit 10%), 95th percentile 76.1%      fail
extraction                      (limit 25%), estimate 35% low at the median
stage slack against sign-off    no stage more optimistic than sign-off                     pass
=============================== ========================================================== ======

The wire delay estimate is the one that times placement and the clock tree:
Steiner trees priced by one mean RC of M2 to M5 and no via resistance. The
extraction now carries the kit's via resistance, so the estimate reads 35%
low at the median, where it read 10% low in run measure_1. The estimate was
not recalibrated in this run, and the miss stands in signoff/pending.

6 Runs that led to this one
===========================

Partial sign-off runs on the layouts between release_1 and release_2 decided
the flow changes of this round. Each ran ``signoff run`` with ``--only`` and
its own output folder.

========== ==================================== ==========================================================
Run        Layout                               Result
========== ==================================== ==========================================================
drc_1      final_6 (8964bb9)                    drc pass, 95 windows in 21 minutes on ten jobs
ir_1       the same                             power pass; drop 1.41% (VDD) and 1.45% (VSS) with the feed
                                                over each bump pad, against 2.49% and 4.08% with one point
check_7    final_6 with one ECO slew round      slack pass; electrical fail on 13 pins of the scan enable
                                                tree (up to 340 ps), which the flow's timer did not see
check_8    flow of c30a2e7, as release_2        slack and electrical pass
========== ==================================== ==========================================================

The view session of run views_1 found that the flow's extraction had about
40% less wire resistance than sign-off's, from the estimates' layer
resistance left in the database and no via resistance. Commit 53ce236 put
the technology's and the kit's figures back for extraction.

7 Scan, reset and hand-off views
================================

The last own checks of the run passed. ``make scan_shift`` pushed 512
random bits through each of the eight chains of the final netlist (one of
93 flops in the ``cfg_clk`` domain, seven of 2,888 in the ``clk`` domain)
and read every bit back at ``scan_out`` with no mismatch. ``make xcheck``
took 2,647 samples of the control outputs from an unknown start, none
unknown, with the seven clock gates open at 43 edges in reset and
``pt_ready`` high 29 cycles after ``rst_n`` rose. ``make views`` wrote the
abstract, three timing models and two SPEF files, and ``make check_views``
passed on 195 signal and 2 supply ports and 152 clock-to-output pairs. The
views give a ``clk`` insertion delay of 293 to 339 ps at SS and 185 to
221 ps at FF.

``make signoff`` ended with exit status 2, as it must when the sign-off run
or an own check fails: here the sign-off verdict and the wire delay study.

8 The rtl check again
=====================

Run rtl_2 ran ``signoff run signoff/kdc.toml --only rtl`` at commit c62a905,
with the builder listed under ``[[retimed]]``, on a copy of release_2's
build (the same synthesized netlist and final layout). It passed.

::

   PASS  rtl          7 of 7 items passed, 1084 s
           note: compared only with scan_en = 0, test_mode = 0
           note: not a full proof: 213 of 62847 compare points rest on 20000 random cycles
                 (u_expander.g_lane[0].u_lane.u_distance.second_square[0][10], ... and 210 more)

The points that rest on random cycles lie in the lanes' squaring
multipliers. With this entry the whole run would end with the rtl check
passed, and mutants and goals open, which is the verdict ``SIGNOFF OPEN``;
that whole run was not repeated.

9 Later commits
===============

The commits after 8fcc719 change documents, records, the sign-off
configuration (the ``[[retimed]]`` entry) and, in bce9e38, the flow scripts'
shared procedures without a change of behaviour. The flow of bce9e38, run to
GDS on eight threads, wrote a final DEF byte for byte equal to release_2's,
with the same stage figures, a passing route check, an equivalent final
netlist and passing view checks.
