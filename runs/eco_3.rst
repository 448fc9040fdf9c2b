.. ---------------------------------------------------------------------------
   eco_3.rst  ECO 1 with a clock leaf buffer of its own
   ---------------------------------------------------------------------------

=================================================
Run eco_3: ECO 1 with a leaf buffer for far flops
=================================================

1 Run
=====

The ECO script of commit 7a1ce97 ran in the working build on release_9's
routed database (``make eco1``, 19:19 to 19:24), and then
``signoff run signoff/kdc_eco1.toml --only clocks,slack -j 2`` on its layout
from 19:25. Flops with no leaf with room within 25 um now take a leaf buffer
of their own, fed from the net that feeds the nearest leaf driver.

2 Results
=========

* 53 of the 74 new flops hang on one new BUFx8 leaf buffer, fed from
  ``clknet_8_0__f_clk``; the other 21 sit two at most on leaves of the
  release's tree, all within 25 um of a sink of their leaf.
* 459 cells added (456 of the ECO netlist, 2 slew repair buffers and the
  leaf buffer); no delay cell was needed. Chains as in run eco_1.
* The flow reads +19.12 ps setup at SS and +9.26 ps hold at FF on its own
  extraction, and a worst clock pin slew of 60.0 ps at SS (89.3 ps in eco_1).
  The floorplan check passes.
* Sign-off's slack check passed 42 of 42: setup +61.0 ps at SS (shift
  +171.7 ps), hold +8.7 ps at FF (+29.5 ps at SS), against +53.3 ps and
  +2.2 ps in run eco_2.

* Sign-off's clocks check, which failed in run eco_2 on the slew at TT,
  passed 16 of 16 on this layout (4,662 s with 2 jobs).

3 Not run
=========

The whole sign-off, the own checks and the hand-off of this layout have not
run. The ECO script was run again after a clean-up of its code (commit
943632b) and gave the same ECO and final DEF, byte for byte.
