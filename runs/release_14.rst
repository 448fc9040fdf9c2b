.. ---------------------------------------------------------------------------
   release_14.rst  whole sign-off of release 1.3 at d12588c
   ---------------------------------------------------------------------------

=============================================================
Run release_14: release 1.3 from a clean clone of e808d00
=============================================================

1 Run
=====

The ``rtl`` check of run release_13 had failed at 41d2869, and commit
d12588c mended the RTL. A clean clone of e808d00, whose RTL, testbench and
flow are those of d12588c, with an empty build folder linked under
/var/cache and the flow unedited, ran ``make signoff SIGNOFF_FLAGS=--record``
from 02:47. The flow reached its final stage in about 20 minutes, and
``make signoff`` ended at 05:04 with the two listed misses. No lock folder
stood beside the clone, so the lock check did not apply. No hand-off folder
was built, because release 1.4 followed.

2 Results
=========

.. code-block:: text

   SIGNOFF PASS kdc: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

================================ ===========================================
Figure (sign-off)                Release 1.3 (``kdc``, d12588c)
================================ ===========================================
Setup at SS, func                +37.2 ps (shift +105.7 ps)
Hold at FF                       +10.2 ps (+31.1 ps at SS)
Output setup, SS                 +108.4 ps
Workload sector                  19,208 cycles
Coverage                         99.9% lines, 99.7% branches
Mutants, all and control         28 of 30, 19 of 20 (survivors 16, 24, 94)
Gate-level runs                  24 of 24
Power, TT on the workload        104.7 mW
IR drop                          1.80% (VDD), 1.80% (VSS)
DRC on 111 of 552 windows        0
Clock slew, clock skew           29.9 ps, 45.0 ps
Synthesized cells                111,505 (size check passed)
================================ ===========================================

The flow's final stage read +26.27 ps of setup at SS and +11.36 ps of hold
at FF, with no router violation and no unrouted net, at 69% utilization
(``build/kdc/final/final_figures.txt``).

=================== =========================================================
Own check           Result
=================== =========================================================
Floorplan           pass (outline 4.000 to 1, 66.5% of 50,947 um² after the
                    flow, 18 macros in R0 or MY, 195 pins on their sides,
                    30,067 scan flops in 8 chains)
SLVT                pass, 5.9% of 142,327 instances (limit 35%)
SRAM power          pass, 0 of 18 macros below their stated figure
Stage slack         pass, 0 of 5 stages more optimistic than sign-off
Wire delay          miss, listed: 24.1% at the median and 76.2% at the 95th
                    percentile on 14,445 nets over 20 um (limits 10% and 25%)
Scan shift          pass, 8 chains (93 and 7 of 4,282 flops), 512 random
                    bits each, 0 mismatches
Four-state reset    pass, 2,638 output samples, 0 unknown
Merge table view    pass, ``+test=chain`` and ``+test=stress``
Generated helix     miss, listed: 23,190 cycles a sector (the testbench of
                    this commit held only that helix in ``+test=shapes_open``)
Views               pass, 195 signal and 2 supply ports, 6 SDC files read
                    back, stand-alone SDC at most 13.1 ps tighter at slow
=================== =========================================================

3 Not covered
=============

Release 1.3 is not signed off as a whole, because the wire delay study and
the helix miss their targets, both listed in ``signoff/pending``. The DRC
deck ran on 111 of the die's 552 windows. This run's runs/signoff.csv and
pictures stayed in its clone; runs/signoff.csv in the repository holds those
of the release 1.4 run.
