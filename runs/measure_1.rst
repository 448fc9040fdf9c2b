=======================================
Measurement run 1: the four-lane layout
=======================================

1. Run
======

The four measurements of ``flow/measure.mk`` were run with ``make measure`` on the four-lane layout in
``build/kdc``. Its stages were written between 13:03 (floorplan) and 13:23 (final), while the branch
moved from a6d98ba to 820a731, so the layout cannot be tied to one commit. The scripts were at
9ceb589, with the make fragment as committed in 12e4b7f. Each layout session ran on 4 threads, and the
whole run took 46 s.

The measured database is ``final/kdc.odb`` with its DEF, which is routed and filled. No full sign-off
run exists yet, so the macro power has no input, and the stage slack is compared with the final stage's
own extracted timing. The comparison with sign-off's timing is still open.

2. Results
==========

The table gives each measurement against its target.

========================  ===================================================  =========================  ======
Measurement               Figure                                               Target                     Result
========================  ===================================================  =========================  ======
SLVT share                6,938 of 97,309 standard cells, 7.1%                 at most 35%                pass
Utilization               65.5% with macros, 48.4% of the core less macros     starting figure 62%        figure
Placed standard cells     97,309, plus 6,608 taps and 97,842 fill and decap    none                       figure
Macro power               no power table from sign-off                         stated figure per macro    fail
Wire delay, median        22.9% absolute error, signed median -10.2%           at most 10%                fail
Wire delay, 95th pct.     75.7% absolute error                                 at most 25%                fail
Stage slack               no stage more optimistic than the final timing       no stage more optimistic   pass
========================  ===================================================  =========================  ======

``make measure`` ended with ``2 passed, 2 failed``.

The macro power fails because no input can be read. Its parser was tried on a hand-made table of the 18
macros, which passed. Such figures will rest on the macros' typical-only Liberty, so they are estimates.

3. Wire delay
=============

The estimate is the one that times placement and the clock tree: Steiner trees priced by the generated
``signal_rc`` (the mean of M2 to M5). The extraction uses the kit's ``rcx_patterns.rules``. Of 12,423
nets longer than 20 um, 458 are held constant in the functional mode (the scan enable tree), and the
estimate gives them no wire, so they are left out. The other 11,965 nets were compared. The estimate
reads 10% low at the median, and the spread is wide (5th percentile -70%, 95th +51%). Long nets are
the worst: the median absolute error is 17.9% from 20 to 40 um and 44.6% over 160 um. The likely causes are the single mean
RC for every layer and the detours around the macros and the crowded centre column. Estimates from
global routing with the per-layer RC were not measured in this run.

4. Stage slack
==============

The table below lists each stage's worst setup slack at the slow corner, less its margin, and the worst
extracted slack over the endpoints that the stage reported.

======  ======  ======  =========  =========  ========
Stage   Worst   Margin  Less       Reference  Optimism
======  ======  ======  =========  =========  ========
place   69.4    42      27.4       28.9       -1.5
cts     46.2    28      18.2       30.6       -12.4
groute  30.4    19      11.4       28.9       -17.5
route   29.0    9       20.0       28.9       -8.9
final   28.9    0       28.9       28.9       0.0
======  ======  ======  =========  =========  ========

Slack is in ps. The final stage has no margin and is compared with itself, so its row checks only the
parser. The place stage comes closest, 1.5 ps inside its margin.

5. Failing inputs
=================

Each script was run once on an input made to fail, and each exited non-zero.

====================  ==============================================================  ==========================
Script                Input                                                           Output
====================  ==============================================================  ==========================
measure_cells         final DEF with 60,000 SLVT inverters added                      FAIL SLVT 42.6%
measure_sram_power    hand-made table with one 64x28 stack at 0.640 mW                FAIL 1 of 18 below
measure_sram_power    table with a header and no rows                                 FAIL input not read
measure_wire_rc       database that does not exist                                    FAIL input missing
measure_stage_slack   final endpoint report with one endpoint 14 ps worse             FAIL place, route, final
====================  ==============================================================  ==========================

The wire delay script also fails on the real layout, as section 3 shows.
