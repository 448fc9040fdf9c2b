====================================================
Run release_1: clean clone to GDS and whole sign-off
====================================================

1 Inputs
========

A fresh clone of commit 80b3e40, with its ``build`` folder empty, ran
``make signoff``: synthesis, floorplan, placement, clock tree, global and
detailed route, the ECO round, fill, GDS, the README pictures, then
``signoff run signoff/kdc.toml`` in full with four cores and the own checks.
The flow took 11 min 44 s to GDS on eight threads. The block has four lanes
and 18 SRAM macros.

2 Flow
======

The figures of each stage at SS and FF are listed below. Slack is in ps,
on estimated wires up to global route and on extracted wires from detailed
route on.

============== ====== ======== ======= ======= ====================================
Stage          Cells  Setup SS Hold SS Hold FF Note
============== ====== ======== ======= ======= ====================================
synthesis      82,615 -245     ..      ..      estimate before any repair
placement      90,729 +69.4    ..      ..      64.1% utilization
clock tree     ..     +46.2    +30.3   +15.0   skew 58 ps over 20,220 flops at SS
global route   ..     +30.4    +32.7   +15.0   2.9% of the die above 100% once
detailed route ..     +29.0    +28.9   +9.5    0 router violations, 0 unrouted nets
final          97,309 +28.9    +33.4   +14.3   ECO round found nothing to repair
============== ====== ======== ======= ======= ====================================

The global route ended with 13,005 tracks over the derated capacity (25% of
each layer held back) and none over the real tracks, and the detailed route
finished with no violation. The map in runs/congestion.png shows the crowded
edges over the inner point banks and the centre column, where signals cross
the macros on M5 to M7.

3 Sign-off
==========

The checks of the whole run are listed below.

================ ====================================================================
Check            Result
================ ====================================================================
lock             pass
design           pass
bench            pass, 15 items
placement        pass
size             pass
structure        fail: ``cfg_wdata[31:12]`` unread and not listed
grid             pass
lvs              pass
equiv            pass
crossings        fail: 2,361 crossings not listed
electrical       fail: 17 pins over the slew limit at SS (worst 364 ps against 320 ps,
                 on hold buffers), 46 ports with no buffer between port and logic
parasitics       pass
slack            pass, 42 items: setup, hold and the rest in both modes at SS, TT and FF
corners          pass
exceptions       pass
constrained      pass
sdc              pass
coverage         pass
clocks           fail: one flop's clock pin slew 107.8 ps at TT (limit 60), 1 of 20,317 pins
antenna          not applicable, the kit has no antenna rules
frozen, rebuilt  not applicable
================ ====================================================================

The remaining checks had not ended when this record was written; section 5
gives their state.

4 Fixes that followed
=====================

``signoff/kdc.toml`` now lists the unread write data bits under ``[[allow]]``
and every crossing (the handshake levels as synchronizers, the configuration
and status words as qualified, the reset synchronizers, and the asynchronous
assertion of each reset as other). A run of ``--only crossings,structure``
on the same layout then passed both checks. The placement stage now puts a
buffer on every switching port and keeps a fifth of each slew and load limit
in hand. Run check_6, ``signoff run signoff/kdc.toml --only slack,electrical`` on
the layout of commit 8964bb9 (the main build, not a clean clone) then gave
these results:

::

   FAIL  electrical   11 of 13 items passed, 633 s
           fail slew/func/SS: 21 pins over; worst u_expander.u_point_xbar.u_xbar._6643_/B1 0.3762 ns (at most 0.32)
           fail slew/shift/SS: 21 pins over
   PASS  slack        42 of 42 items passed, 638 s
   figures: period_ns=0.937 setup_slack_ns=0.028398 hold_slack_ns=0.011767

Every port now has its buffer, and slack passes with 28.4 ps of setup and
11.8 ps of hold. The slew misses moved from hold buffers to the point
crossbar and stand in signoff/pending. The routed stages repair slew only on
estimated wires, and the ECO round repairs setup and hold alone.

5 Power and drop
================

The drop analysis of release_1 had written its logs when this record was
taken, with the verdict of the check still to come. The power table holds
40.9 mW of Liberty power, to which the analysis adds the stated power of
each macro (38.2 mW), so 79.1 mW in all at the typical corner (0.7 V). The
logs give the figures below.

====== =================== =================== ========
Rail   Worst drop          Average drop        Limit
====== =================== =================== ========
VDD    17.4 mV, 2.49%      9.7 mV              3%
VSS    28.6 mV, 4.08%      20.3 mV             3%
====== =================== =================== ========

The VSS rail misses its limit, and drops twice as much on average as VDD
with the same straps and feed points at the bump pitch, so a fault of the
VSS grid is the first suspect; it stands in signoff/pending. The own check
of SRAM power (``make measure_sram_power``) passes on this table with the
added power (every macro at or above its stated figure, 46.1 mW for the 18
macros) and fails without it (all 18 below), which shows it reading the
table.

6 Not checked
=============

The state of the checks that had not ended is given in section 3. The
record check has no runs/signoff.csv yet, since a recorded run needs a
whole pass first.
