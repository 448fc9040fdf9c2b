..
   ---------------------------------------------------------------------------
   release_3.rst  clean clone to GDS and the whole sign-off
   ---------------------------------------------------------------------------

====================================================
Run release_3: clean clone to GDS and whole sign-off
====================================================

1 Inputs
========

A fresh clone of commit 5bf1529, with its ``build`` folder empty, ran
``make gds readme_pictures`` on eight threads: synthesis, floorplan,
placement, clock tree, global and detailed route, the ECO rounds, fill, GDS
and the README pictures, in 11 minutes 51 seconds. Its final DEF is byte for
byte release_2's (the same sha256), as the flow's inputs had not changed
since. The clone then took the commits up to 96861ab, which change the
testbench, documents, records and the pending list, and ran
``make signoff SIGNOFF_FLAGS=--record`` with eight sign-off jobs. Make
found every stage of the layout up to date, drew the congestion picture
again and shrank the three pictures; the sign-off run and the own checks
took 86 minutes together. The RTL is the
frozen one of 0298ccf, with four lanes and 18 SRAM macros.

The testbench of 96861ab holds the four throughput figures to the cycle and
checks when a status read takes its value (run mutants_3).

2 Sign-off
==========

The run ended ``SIGNOFF OPEN kdc (not signed off): 27 passed; open:
goals``. Every check but the throughput goal passed. The checks are listed
below.

================ ===========================================================================
Check            Result
================ ===========================================================================
lock             pass
design           pass
bench            pass, 12 runs, 34.0 s of simulation; the four figures exact
coverage         pass, 99.7% of lines and 99.2% of branches
mutants          pass: 26 of 30 caught (bar 26); control logic 15 of 20 (bar 14)
gatesim          pass, 24 items: every run on the synthesized and the final netlist
size             pass, 82,597 synthesized cells
equiv            pass
rtl              pass; 213 of 62,847 compare points rest on random cycles
structure        pass
crossings        pass
placement        pass, 96,819 placed cells, 65.3% utilization
macros           pass
grid             pass
routing          pass, 0 router violations, 1,034,826 um of signal wire
power            pass, 77.7 mW (46.1 mW of it in the SRAMs)
ir               pass, worst drop 1.80% (12.6 mV, VSS), 306 feed points per rail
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
record           not applicable: the run wrote runs/signoff.csv, unchanged from release_2
levels, faults   not applicable
frozen, rebuilt  not applicable
antenna          not applicable, the kit has no antenna rules
================ ===========================================================================

These lines are excerpts of the report, with the survivors' lines shortened.

::

   PASS  slack        42 of 42 items passed, 1411 s
   PASS  bench        16 of 16 items passed, 2618 s
   PASS  rtl          7 of 7 items passed, 2970 s
           note: not a full proof: 213 of 62847 compare points rest on 20000 random cycles
   PASS  ir           2 of 2 items passed, 3236 s
   PASS  gatesim      24 of 24 items passed, 4137 s
   PASS  drc          3 of 3 items passed, 4369 s
           note: the deck ran on 95 of the die's 473 windows; --seed draws others
           note: 90485 markers lie in 12 rules that stock blocks break too, and are not judged
   PASS  mutants      2 of 2 items passed, 4792 s
           note: survivor 13 (all): ... u_cfg_core.u_request_sync.q
           note: survivor 21 (all): ... u_expander.g_lane[2].u_lane.u_config.leaf_sizes
           note: survivor 28 (all): ... u_node_banks.write_idle
           note: survivor 29 (all): ... pin SE of u_expander.g_lane[3].u_gate.u_icg
   OPEN  goals        0 of 1 items passed, 0 s
           fail bench_sector_cycles: 65205 (at most 13000)
   SIGNOFF OPEN kdc (not signed off): 27 passed; open: goals; not applicable: frozen, antenna,
           rebuilt, levels, faults, record

The mutants check caught 26 of 30 over all modules (86.7%, bar 85%) and 15
of 20 in control logic (75%, bar 70%), with one control mutant set aside by
the command's rule. runs/mutants_3.rst gives the reasoning on the four
survivors over all modules. The DRC deck ran on 95 of the 473 windows of the
die, the command's sample; the other windows were not checked.

3 Own checks
============

The own checks of ``make signoff`` gave these results on the same layout.

=============================== ========================================================== ======
Check                           Figure                                                     Result
=============================== ========================================================== ======
floorplan (check_floorplan)     outline 4:1, 64.1% placed utilization, pin sides, chains   pass
cells and SLVT share            96,819 placed cells, SLVT 6.0% (limit 35%)                 pass
SRAM power                      every macro at or above its stated figure                  pass
wire delay, estimate against    median error 36.9% (limit 10%), 95th percentile 76.1%      fail
extraction                      (limit 25%)
stage slack against sign-off    no stage more optimistic than sign-off                     pass
scan shift                      512 random bits through each of 8 chains, no mismatch      pass
four-state reset check          2,647 output samples, none unknown                         pass
hand-off views                  195 signal and 2 supply ports, 152 clock-to-output pairs   pass
=============================== ========================================================== ======

The wire delay miss stands in signoff/pending; run measure_2 shows that the
global-route estimate misses too (32.0% and 58.7%) and that no single scale
of either estimate meets both figures. ``make equiv_final``, run on the
same build afterwards, proved the final netlist equivalent to the RTL.
``make signoff`` ended with exit
status 2, as it must when an own check fails: here the wire delay study.

4 Later commits
===============

Commit ff7b030 names the routing layers once in the flow's set-up instead
of in each stage script. Its flow, run to GDS on eight threads from an empty
build folder, wrote a final DEF byte for byte equal to release_3's, and the
global-route wire delay measurement on it gave the figures of run
measure_2 again. Commit 22f399f takes one derived value of the
registers run from a function the run already had; the bench passed all
twelve runs with the same cycle counts. The other commits after ff7b030
change documents and records only.
