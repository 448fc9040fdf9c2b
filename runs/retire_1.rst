.. ---------------------------------------------------------------------------
   retire_1.rst  tag retirement for sectors of one long cluster
   ---------------------------------------------------------------------------

=====================================================
Run retire_1: tag retirement for one-cluster sectors
=====================================================

1 Cause
=======

A cluster kept every tag that it had until its last label left, so a sector
that is one long cluster grew from at most its first 16 seeds. The
switchback rail of the testbench took 24,738 cycles a sector against the
goal of 21,200, with its farthest point 169 hops from those seeds (run
bench_4). Three attempts had missed it: the seed order, 32 tags and a
newest-first frontier pop (runs seed_order, pop_order and rail_options).
The cycle model also showed that the design missed the goal on 19 of 35
generated one-cluster sectors within 32 tests per query (family seed 404)
and 34 of 69 (family seed 11), none of which had taken part in any choice.

2 Fix
=====

An absorbed tag whose work is done is retired: its owners are swept to its
root, its counts move to a kept record that stays with the root, and the tag
is free for a new seed (specification, section 1.5). The seed search then
starts pieces in the parts of the sector that no piece has reached yet. The
change was first tried in the cycle model (``retire=1``, commit 6195a7a),
then reviewed from the specification (design review, findings T1 to T5),
and built in the RTL (commit 5e80830). Findings T1 and T2 were both handled
in the RTL before the review's report: the record takes the root after a
commit of the same cycle, and a sweep whose cluster completes is cancelled.

3 Results
=========

The cycle model gives the expansion plus the set change of each case below
(``python3 model/throughput.py --jobs 8 --set tags=16 --set seed_order=1
--table ... --variant base: --variant retire:retire=1``). Every case file
kept its clusters and the model's label checks under both variants, and no
case file is slower by more than 46 cycles.

=================== ========= ========= =========
Case                Tests per Before    Retirement
                    query
=================== ========= ========= =========
shape_switchback    26.0      25,468    18,934
shape_rails         26.0      20,991    17,743
shape_zigzag        22.5      19,323    16,759
shape_helix         29.4      29,681    25,233
workload, mean of 4 30.2      19,232    18,946
stress_isolated     15.5      16,127    16,127
r7_size_2047        32.3      19,773    19,819
=================== ========= ========= =========

Over the generated one-cluster sectors (``--family 404:72`` and
``--family 11:120``), the sectors over the goal fell from 19 of 35 to 4 and
from 34 of 69 to 6. All of those left are helices of 22.8 to 31.4 tests per
query but one line at 31.8, at most 25,233 model cycles. Any number of kept
records a tag (``retire=2``) would leave 3 of the 69 over, at most 21,886.
Sweeping only the words that a tag has written (``retire_words=1``) or
starting a sweep while one tag is still free (``retire_free=2``) gained
nothing on family seed 404.

The top-level testbench ran on the RTL of 5e80830 through the sign-off
command's bench check (``--only bench``, its own output folder) and, for
the open shapes, the same simulator binary. The figures below moved.

============================================== ========= ==========
Figure of the top-level testbench              Before    Retirement
============================================== ========= ==========
Workload sector, mean over the run             19,294    19,208
Build of 2,048 points (``BUILD`` register)     16,579    16,579
Stress sector, every point isolated            32,806    32,887
Stress sector, one long fence                  117,882   117,916
Switchback rail, five copies                   24,738    18,667
Two curbs and a rail, five copies              20,168    18,390
Ring, five copies                              17,710    17,281
Helix, five copies                             not run   23,190
============================================== ========= ==========

The stress sectors are a few tens of cycles slower because an event now
takes one more cycle through the sums of tags and records.

The same synthesis script gave 111,894 cells against 105,678 for the RTL of
release 1.2, 1.7% over the sign-off fit of about 110,000 cells. The units
that changed are listed below.

=================== ========= ==========
Unit                Before    Retirement
=================== ========= ==========
Merge table         6,487     10,237
Owner field         14,524    15,245
Label unit          4,903     5,799
Dispatcher          4,026     4,473
Expander, own       1,873     2,483
=================== ========= ==========

The first RTL compared the owners with the retiring tag in the stage that
selects the owner word, which gave a path of -341.7 ps in the synthesis
estimate. The compare is now registered and the word written a stage later.

The flow ran from synthesis to the final stage in 6 minutes 15 seconds on 8
threads, in a build folder of its own, on the RTL of 5e80830. The final
stage read +30.77 ps of setup at SS and +14.65 ps of hold at FF on its own
extraction, with no router violation and no unrouted net, at 70%
utilization, against +53.05 ps and +14.95 ps for release 1.2 (run
route_11).

The sign-off command's bench, coverage and mutant checks (``--only
bench,coverage,mutants``, its own output folder) passed on the RTL of
3ccfb3c (5e80830 with the new ID) and the testbench of 9d519fd, whose
shapes run did not yet hold the switchback rail: 16 of 16 bench items, coverage, and
28 of 30 and 19 of 20 mutants caught, with the same three survivors as
release 1.2 under the same numbers (16, 24 and 94, run mutant_proofs_2).

The merge table view of the testbench was seen to fail on two bad inputs,
each a copy of the RTL outside the working tree:

.. code-block:: text

   record root not moved by a commit:
   ERROR ... test=chain cycle 107745: kept record of tag 11 (valid 1, root 12, members 1, log 191 to 191),
         expected root 9, members 1, log 191 to 191 from its retire and the commits since
   hand-back not cancelled when the cluster completes (expander unit bench):
   %Error: kdc_merge.sv:535: Assertion failed in tb_expander.dut.u_merge

4 Not checked
=============

The helix stays over the goal and is a listed miss. The model's figures of
the generated families are estimates; the model ran 1.3% slow on the
switchback rail and 8.8% slow on the helix. The rules of section 1.5 that
the verification view cannot see (the lowest eligible tag, retirement only
while no tag is free, the cancellation) are checked only through the labels
of every run against the reference model and the design's own assertion.
