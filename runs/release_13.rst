.. ---------------------------------------------------------------------------
   release_13.rst  release run of release 1.3
   ---------------------------------------------------------------------------

==========================================================
Run release_13: release 1.3 from a clean clone of 41d2869
==========================================================

1 Run
=====

A clean clone of commit 41d2869, with an empty build folder linked under
/var/cache and the flow unedited, ran ``make signoff
SIGNOFF_FLAGS=--record`` from 22:46, so that runs/signoff.csv takes the
figures of the new layout. The clone has no lock folder beside it, so the
sign-off command's lock check did not apply there. The flow reached its
final stage in about 10 minutes, and ``make signoff`` ended at 01:03 with an
error for the ``rtl`` check and the two listed misses.
``make handoff HANDOFF_RUN=release_13`` then built the hand-off folder in
23 s. Its manifest names commit 41d2869 as dirty, because the run itself
had rewritten runs/signoff.csv and the three pictures in the clone.

2 Results
=========

The sign-off command passed every check but one:

.. code-block:: text

   ERROR rtl          0 of 1 items passed, 543 s
           error run: read_slang: these cells are in no Liberty file and no [[macro]]: $mem_v2;
           read_verilog: yosys exited with 1: rtl/kdc_reg_port.sv:6: ERROR: syntax error, unexpected TOK_IMPORT
   SIGNOFF FAIL kdc (not signed off): 26 passed; failed: rtl; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The three arrays of the kept records' counts (``record_members``,
``record_first`` and ``record_last`` of ``kdc_merge``) were written element
by element under the sixteen gated clocks of the records, and the RTL
reader collected each of them into a memory with a write port for each
clock, which no Liberty file maps. A read of ``kdc_merge`` alone showed the
three memories. Commit d12588c writes each record into registers of its
own generate block and joins them to the arrays by continuous assigns, with
the same logic; the same read then finds no memory. The ``rtl`` check
was run again on d12588c (``--only rtl``, its own output folder, with the
final DEF and netlist of this run) and passed, so the mended RTL also
matches this run's netlist:

.. code-block:: text

   PASS  rtl          7 of 7 items passed, 1360 s
           note: not a full proof: 243 of 92033 compare points rest on 20000 random cycles

The whole sign-off was not run again at d12588c.

The figures of the sign-off command are below.

================================ ===========================================
Figure (sign-off)                Release 1.3 (``kdc``, 41d2869)
================================ ===========================================
Setup at SS, func                +58.8 ps (shift +175.8 ps)
Hold at FF                       +12.1 ps (+22.4 ps at SS)
Output setup, SS                 +122.6 ps
Workload sector                  19,208 cycles
Coverage                         99.9% lines, 99.7% branches
Mutants, all and control         28 of 30, 19 of 20
Gate-level runs                  24 of 24
Power, TT on the workload        103.7 mW
IR drop                          1.79% (VDD), 1.84% (VSS)
DRC on 111 of 552 windows        0
Clock slew, clock skew           31.5 ps, 37.9 ps
Synthesized cells                111,505 (size check passed)
================================ ===========================================

The flow's final stage read +49.97 ps of setup at SS and +10.83 ps of hold
at FF, with no router violation and no unrouted net
(``build/kdc/final/final_figures.txt``).

The own checks gave the results below.

=================== =========================================================
Check               Result
=================== =========================================================
Floorplan           pass (outline 4.000 to 1, 66.4% of 50,947 um² after the
                    flow, 18 macros in R0 or MY, 195 pins on their sides,
                    30,067 scan flops in 8 chains)
SLVT                pass, 6.3% of 141,476 instances (limit 35%)
SRAM power          pass, 0 of 18 macros below their stated figure
Stage slack         pass, 0 of 5 stages more optimistic than sign-off
Wire delay          miss, listed: 24.2% at the median and 76.0% at the 95th
                    percentile on 14,116 nets over 20 um (limits 10% and 25%)
Scan shift          pass, 8 chains (93 and 7 of 4,282 flops), 512 random
                    bits each, 0 mismatches
Four-state reset    pass, 2,638 output samples, 0 unknown
Merge table view    pass, ``+test=chain`` and ``+test=stress``
Generated helix     miss, listed: 23,190 cycles a sector, 1,990 over the goal
Views               pass, 195 signal and 2 supply ports against the LEF and 3
                    Liberty views, 6 SDC files read back, stand-alone SDC at
                    most 4.8 ps tighter at slow than the project's
=================== =========================================================

The point pins of the north side moved with the new netlist, from x =
192.49 to 198.83 um in release 1.2 to x = 128.17 to 164.08 um, and the west
pins moved along their edge. The pin placement follows the placed logic,
and only the outline is frozen. The integration notes give the new places.

3 Not covered
=============

The design is not signed off as a whole: the ``rtl`` check failed at
41d2869 and the whole sign-off has not been run at d12588c, the generated
helix misses the throughput goal and the wire delay study misses its
target, both listed in ``signoff/pending``. The DRC deck ran on 111 of the
die's 552 windows, as the sign-off command samples them. No ``--release``
run was made.
