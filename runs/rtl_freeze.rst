..
   ---------------------------------------------------------------------------
   rtl_freeze.rst  freeze of the block's RTL
   ---------------------------------------------------------------------------

==========
RTL freeze
==========

1. Frozen state
---------------

The RTL in ``rtl/`` is frozen at commit 0298ccf, the last commit that
changed it. The frozen design has four lanes and 18 SRAM macros. Its last
changes were called for by the four-state reset check (``lbl_last``), the cell
count of the first builder and a read of the RTL that differed from
Verilator's.

======= =================================================================
Commit  Change
======= =================================================================
a181060 ``lbl_last`` held low while no label is offered
d3c2e68 builder rebuilt around two group registers and a 16-bin select
9e18e0e builder node bounds from one numerator, registered
0298ccf median prefix, leaf sizes and clear bits written through constant
        part-selects, since Yosys's reading of the RTL, which the
        sign-off command's mutant runs use, put a write with a variable
        offset at the wrong place
======= =================================================================

The layout runs after the freeze changed only the flow, the constraints'
use and the sign-off configuration. No run since 0298ccf called for an RTL
change.

2. Rule after the freeze
------------------------

A later RTL change needs a reason from a report, a review finding or a
failing test, and its commit message names that reason. The equivalence
runs of the synthesized, placed and routed netlists, the testbench, the
unit benches and the coverage check in CI hold the frozen RTL from then on.

3. Coverage
-----------

The coverage check of the sign-off command (90% of lines and of branches,
over all runs of the testbench) runs in the function step of ``make ci``.
It passed in the whole sign-off of run release_1 on the frozen RTL. No
coverage exclusion is used.
