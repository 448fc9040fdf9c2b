===================================================
Run scan_shift: shift through every chain of kdc
===================================================

1 Inputs
========

The run simulated the routed netlist ``build/kdc/final/kdc.v`` of
2026-12-21 13:22 (SHA-256 f94ca31d4ae1469d...) with ``make scan_shift``
(``tests/scan/scan.mk``) at commit 4473b7e. The build folder records no
commit, so the netlist is named by its hash. The expected chains were read
from the placed layout ``build/kdc/place/kdc.def`` of 13:04 (SHA-256
7710af237cbb3751...), the layout as stitched. The clock tree stage's input
stamp holds the same hash, so the final netlist descends from it. The
netlist holds 20,309 scan flops (SDFHx1 to SDFHx4 in all three threshold
flavors), 26 clock gates of four sizes and 18 SRAM macros.

The bench holds ``test_mode`` and ``scan_en`` at 1 and both resets released,
and runs ``clk`` and ``cfg_clk`` at 10 ns. It first flushes every chain with
zeros for the longest chain and 16 cycles more. It then sends a single one
into each chain, chain by chain 8 cycles apart, and counts the cycles until
that chain's output changes. Last, it shifts 512 bits of a 32-bit LFSR,
seeded differently for each chain, and compares every one of them at the
output after the chain's length, inverted where the chain inverts. A chain
passes when the measured length and the resting level agree with the
layout, the output changed exactly once during the walking one, and all
512 bits arrived.

The kit's Verilog cell models compile in the simulator, but their flops
are primitives whose output changes at once. Behind a clock buffer a flop
then takes its neighbour's new value in the same edge. In a small test of
two flops, the second one behind two buffers took the first one's new
value, and the whole netlist with these models measured chains of 51 and
about 1,450 flops instead of 93 and 2,888. The models are therefore generated from the
kit's SS Liberty files (``tests/scan/cell_models.py``), whose flops update
with nonblocking assignments, in the three flavors R, L and SL. The clock
gates, which the Liberty reader leaves out, are wrappers of the project's
ICGx1 model, and the SRAMs use the project's macro models.

2 Result
========

Every chain passed. The chains found in the stitched layout and the
simulated figures are listed below. Inverters are those that repair put on
the chain's nets, counted in the placed layout and again in the final
layout. They come in pairs, so the polarity is that of the flop count.

====== ====== ================ ================ ============== ======== ======
Chain  Clock  Flops in layout  Inverters        Polarity       Measured Result
                               (placed, final)                 length
====== ====== ================ ================ ============== ======== ======
0      cfg    93               0, 0             inverting      93       PASS
1      clk    2,888            0, 6             non-inverting  2,888    PASS
2      clk    2,888            2, 10            non-inverting  2,888    PASS
3      clk    2,888            6, 8             non-inverting  2,888    PASS
4      clk    2,888            4, 6             non-inverting  2,888    PASS
5      clk    2,888            10, 10           non-inverting  2,888    PASS
6      clk    2,888            8, 24            non-inverting  2,888    PASS
7      clk    2,888            4, 12            non-inverting  2,888    PASS
====== ====== ================ ================ ============== ======== ======

The bench printed the following lines.

.. code-block:: text

   chain 0  length    93  expected    93  toggles    1  inverting      expected inverting      random bits  512  mismatches    0  PASS
   chain 1  length  2888  expected  2888  toggles    1  non-inverting  expected non-inverting  random bits  512  mismatches    0  PASS
   chain 2  length  2888  expected  2888  toggles    1  non-inverting  expected non-inverting  random bits  512  mismatches    0  PASS
   chain 3  length  2888  expected  2888  toggles    1  non-inverting  expected non-inverting  random bits  512  mismatches    0  PASS
   chain 4  length  2888  expected  2888  toggles    1  non-inverting  expected non-inverting  random bits  512  mismatches    0  PASS
   chain 5  length  2888  expected  2888  toggles    1  non-inverting  expected non-inverting  random bits  512  mismatches    0  PASS
   chain 6  length  2888  expected  2888  toggles    1  non-inverting  expected non-inverting  random bits  512  mismatches    0  PASS
   chain 7  length  2888  expected  2888  toggles    1  non-inverting  expected non-inverting  random bits  512  mismatches    0  PASS
   scan shift PASSED: 8 chains

The run shifted 9,272 cycles (93 us of simulated time) in 0.2 s. Compiling
the netlist took 3 min 58 s on 12 jobs in a first run of the same bench,
together with the generation of the cell models and the chain description.

3 Bad input
===========

To show that the check fails, a copy of the final netlist was given two
swapped scan inputs: flop 1,001 of chain 1
(``u_builder.u_partition.key[7][8]``) and flop 2,001 of chain 2
(``u_builder.slot_valid[4]``) exchanged their SI nets. ``scan_out[1]`` then
ends a path of 3,888 flops from ``scan_in[2]``, and ``scan_out[2]`` one of
1,888 flops from ``scan_in[1]``. The run was started with
``SCAN_NETLIST=build/scan/bad/kdc.v SCAN_RUN=build/scan/bad``, and the
expected chains stayed those of the stitched layout.

Chains 1 and 2 failed and make exited with status 2, as listed below.
Chain 1 is longer than the flush, so its output still showed the netlist's
initial state and changed 2,477 times. Chain 2 measured 1,880 cycles
because the one that reached it was sent into chain 1, 8 cycles before
chain 2's own.

====== ======== ======== ======= ============== ========== ======
Chain  Expected Measured Changes Resting level  Mismatches Result
====== ======== ======== ======= ============== ========== ======
0      93       93       1       inverting      0          PASS
1      2,888    1        2,477   inverting      245        FAIL
2      2,888    1,880    1       non-inverting  272        FAIL
3 to 7 2,888    2,888    1       non-inverting  0          PASS
====== ======== ======== ======= ============== ========== ======

4 Not checked
=============

The run is a flush test in zero delay. It checks neither timing on the
shift paths, which static timing covers in shift mode, nor the order of
flops inside a chain: two flops of one chain that trade places, or two
chains cut and rejoined at the same depth, shift the same way. Capture
through the functional logic is not simulated. The SRAMs and clock gates
use the project's models and not the kit's.
