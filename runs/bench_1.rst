============================================
Run bench_1: top-level testbench and mutants
============================================

1 Inputs
========

The sign-off function checks ran on commit 3470faa, with four lanes, the
rebuilt builder and the testbench's eleven runs, as
``signoff run signoff/kdc.toml --only lock,design,bench`` and then
``--only mutants`` with eight cores.

2 Testbench
===========

Every run ended with ``BENCH PASS``. The runs took 39.6 s of simulation
together in Verilator. The figures that the runs print are listed below.

=============================== =========== ===================================================
Figure                          Value       Meaning
=============================== =========== ===================================================
``bench_sector_cycles``         65,205      mean cycles between ``lbl_last`` of consecutive workload sectors
``bench_build_cycles``          20,116      BUILD register after a 2,048-point workload sector
``bench_isolated_cycles``       47,172      ``pt_last`` to ``lbl_last`` of the all-isolated sector
``bench_fence_cycles``          129,091     ``pt_last`` to ``lbl_last`` of the long fence
=============================== =========== ===================================================

The cycle model gives 64,781 cycles per workload sector for the same
micro-architecture (run model_throughput), 0.7% below the bench. The goal of
13,000 cycles is missed by a factor of five, as finding R15 of the design
review explains.

3 Mutants
=========

The first mutants run could not start: with no mutant on, every run hung on
the RTL as Yosys reads it. A part-select write at a variable position in the
builder's radix select came out of Yosys as a slice with a negative start,
which Verilator reads from bit 0. Commit 0298ccf wrote that write, and two
of the same shape in the lane settings and the visited clear, as loops over
constant positions. The runs then passed with no mutant on.

The figures of the two runs since then are listed below.

================================ =============== =============== ==========
Bench                            All modules     Control logic   Verdict
================================ =============== =============== ==========
nine runs (commit 0298ccf)       23 of 30        12 of 20        FAIL
eleven runs (commit 3470faa)     23 of 30        13 of 20        FAIL
================================ =============== =============== ==========

The bars are 26 of 30 and 14 of 20. The runs ``leaves`` and ``lookahead``
and the longer ``sizes`` and ``registers`` runs were added for the
survivors, and caught one more (a bit of the lane's leaf index). The 14
survivors are in the lanes' leaf-size table for trees of depth 5 or less, the
visited clear bits, the dispatcher's seed, scan and look-ahead paths, the
round-robin pointers of two arbiters, the reset values of the configuration
link and a lane clock gate's test pin. The miss stands in signoff/pending.

4 Not checked
=============

Whether the surviving mutants change any output at all was not proved; the
sign-off command's own analysis did not settle them in its time.
