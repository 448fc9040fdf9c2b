..
   ---------------------------------------------------------------------------
   reset_random.rst  top-level runs from random start states
   ---------------------------------------------------------------------------

=================================
Reset from random start states
=================================

1. Check
--------

Every flop of the design takes a synchronous reset, and the flops of the
builder and of each lane sit behind clock gates. The reset reaches them only
if each gate's enable is forced on while the core reset is asserted
(``rst`` in the enables of the builder, lane and point set gates).
``make reset_random`` tests this by behaviour. It runs the top-level
testbench, unchanged, with every flop, latch and memory inside ``kdc`` started
from values drawn from a seed instead of unknown values, in two-state
simulation. The testbench keeps its own seed (1), so only the start state
differs from run to run. A run passes when the simulator exits with 0, the
last line is ``BENCH PASS`` and no ``ERROR`` line is printed.

The runs are ``+test=registers`` and ``+test=limits``, each from start seeds
1 to 5 (``RANDOM_TESTS`` and ``RANDOM_SEEDS``). ``registers`` covers the
power-on reset, a ``cfg_rst_n`` alone and a ``rst_n`` alone with three
sectors. ``limits`` covers range limits, an overflowing sector and a
``rst_n`` alone between sectors. The ten runs take 16 seconds of wall time
together.

2. Result on the RTL
--------------------

All ten runs pass, as the table below shows. The five runs of each test end
at the same cycle with the same transfers, so no start state changed the
outcome. The three points without a label in ``limits`` are the points beyond
2,048 that the overflowing sectors drop.

=========== ========== ====== ====== ========== ====== ======
Test        Start seed Result Errors clk cycles Points Labels
=========== ========== ====== ====== ========== ====== ======
registers   1 to 5     pass   0      46,572     1,100  1,100
limits      1 to 5     pass   0      109,099    5,242  5,239
=========== ========== ====== ====== ========== ====== ======

Two-state simulation hides unknown values, so the unknown ``lbl_last`` after
reset that the four-state reset check finds does not show in these runs.

3. Bad input
------------

A copy of ``kdc.sv`` whose builder gate enable lacks the reset term
(``fill_enable || build_busy || build_done``) was run through the same target
with ``CHECK_SWAP``. Six of the ten runs fail, as listed below. With the gate
closed in reset, the input writer and the builder keep their start values,
so the point stream either never opens or stops with a sector held.

=========== ========== ====== ==============================================================
Test        Start seed Result First error
=========== ========== ====== ==============================================================
registers   1          FAIL   pt_ready not high within 20000 cycles after rst_n
registers   2          FAIL   watchdog: no transfer for 40000 cycles (1 sectors queued, ...)
registers   3          FAIL   pt_ready not high within 20000 cycles after rst_n
registers   4, 5       pass
limits      1          FAIL   pt_ready not high within 20000 cycles after rst_n
limits      2          FAIL   watchdog: no transfer for 60000 cycles (1 sectors queued, ...)
limits      3          FAIL   pt_ready not high within 20000 cycles after rst_n
limits      4, 5       pass
=========== ========== ====== ==============================================================

Start seeds 4 and 5 happen to leave the builder in a state from which it
recovers, which is why several seeds are run.

4. Not covered
--------------

A copy of ``kdc_expander.sv`` whose lane gate enable lacks the reset term
passes all ten runs. A lane holds its own gate open while its configuration
is not loaded, and this term is high in nearly every random start state, so
the lane is reset through its own enable. A lane that started with its
configuration loaded, no query active and nothing pending would keep its
start state, and five seeds do not draw such a state. The four-state reset
check does not find this fault either. The reset term of the lane gates is
therefore covered by reading the RTL only.

Only one reset sequence of the top-level testbench is run from each start
state, and the testbench's ``resets``, ``random`` and ``workload`` runs are
not repeated here.
