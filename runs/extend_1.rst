.. ---------------------------------------------------------------------------
   extend_1.rst  extension of kept records for helices of one cluster
   ---------------------------------------------------------------------------

==========================================================
Run extend_1: extension of kept records, helix sectors
==========================================================

1 Cause
=======

Helices of one cluster missed the throughput goal in every arrival order
tried. The testbench now holds two of them, each in four orders and five
copies back to back (``+test=shapes_open``): a helix of 300 cm radius rising
100 cm a turn (30.9 tests per query) and one of 800 cm rising 160 cm (20.5).
On the RTL of d12588c (release 1.3) they took 22,243 to 24,996 and 18,950
to 21,239 cycles a sector, two orders of the 800 cm helix over the goal by
39 and 1 cycles.

A tag could retire only while it had no kept record, and a record was
cleared only when its cluster's last label had left. A sector of one
cluster therefore grew from at most 2T = 32 seeds, 16 tags and one retired
use of each, and in the tail of the sector no tag was free or could be
retired while the seed search still had seeds.

2 Fix
=====

A tag whose record is valid may retire again by extending the record, while
the record names the same root as the tag and no use of the tag with members
has been released since the record was last written (specification, section
1.5). A release that frees the tag with members marks the record closed, and
every retirement clears the mark, so an extended range never covers entries
of another cluster. The rule was first run in the cycle model (``retire=4``,
commit b5f9f59), reviewed from the specification alone (design review,
findings E1 to E6, all mended in the specification before the testbench was
changed) and built in ``kdc_merge``: one mark bit a tag, a 12-bit adder and
a hold of the first position in each record. The ID is 0x4B44_4305
(release 1.4).

3 Results
=========

The cycle model gives the expansion with the set change below
(``python3 model/throughput.py --jobs 8 --set tags=16 --set seed_order=1
--table ... --variant r1:retire=1 --variant r4:retire=4 ...``). Every case
kept its clusters and the model's label checks.

=================== ========= ========= ========= ========= ========= =========
Case                Tests per One       Extended  Two       Any       Any, with
                    query     record    record    records   number    early
                              (``1``)   (``4``)   (``5``)   (``2``)   labels
=================== ========= ========= ========= ========= ========= =========
shape_helix_300_0   30.9      24,894    24,469    23,456    22,916    23,337
shape_helix_300_1   30.9      26,116    25,825    24,789    23,864    23,236
shape_helix_300_2   30.9      25,481    24,796    23,287    22,986    22,667
shape_helix_300_3   30.9      25,293    24,624    23,324    22,994    23,266
shape_helix_800_0   20.5      20,433    19,664    19,675    18,582    18,880
shape_helix_800_1   20.5      21,079    20,275    19,118    18,353    18,261
shape_helix_800_2   20.5      21,206    19,691    19,386    18,140    18,622
shape_helix_800_3   20.5      20,271    19,251    18,776    18,095    18,680
shape_helix         29.4      25,233    23,746    22,008    21,886    21,959
=================== ========= ========= ========= ========= ========= =========

Over the generated one-cluster sectors, the sectors over the goal go from 6
to 5 of 69 (``--family 11:120``) and from 4 to 3 of 35 (``--family
404:72``) with the extension. Two records a tag would leave 4 and 2, any
number 3 and 2. The workload and the other case files do not change.

The testbench on the RTL with the extension (Poppy, one run of each test,
``+test=shapes_open`` for the helices) gives the figures below; the
merge-view simulator gave the same helix figures. The four figures that the
testbench holds to the cycle (workload 19,208, build 16,579, isolated
32,887, fence 117,916) are unchanged. Every sector of ``+test=shapes`` still
meets the goal, the ring at 17,277 cycles instead of 17,281 and the
switchback rail at 18,698 instead of 18,667.

=========================================== ================= =================
Sector, mean period of five copies          Before            Extension
=========================================== ================= =================
Helix, R 800 cm, order 0                    19,913            19,463
Helix, R 800 cm, order 1                    18,950            18,765
Helix, R 800 cm, order 2                    21,239            20,698
Helix, R 800 cm, order 3                    21,201            20,221
Helix, R 300 cm, order 0                    23,250            23,069
Helix, R 300 cm, order 1                    22,243            22,137
Helix, R 300 cm, order 2                    23,724            23,223
Helix, R 300 cm, order 3                    24,996            24,245
Generated helix                             23,190            22,212
=========================================== ================= =================

Synthesis, run as the flow's first step in a build folder of its own, gives
112,144 cells and 30,091 registers against 111,523 and 30,075 for d12588c
(synthesis's own count).

4 The 300 cm helix
==================

The 300 cm helix stays over the goal by 937 to 3,045 cycles. A cluster's
labels leave only once it is complete, and the pieces grown from separate
seeds are not known to be one cluster until they meet, so a sector of one
cluster ends with about 2,060 cycles of labels after its expansion. In the
cycle model the sixteen contexts are busy for 18,600 to 18,960 cycles each
on this helix (about 150 cycles a query), so even with every context busy
from the first cycle to completion the period would be 20,660 to 21,020
cycles, which leaves at most 540 cycles for the start of the sector and its
last pieces. With any number of records the model's expansion ends at
20,853 to 21,801 cycles.

Labels sent early from kept records (``label_early=1``, commit 8685147) do
not help. In the 300 cm helix the pieces merge with each other only near
the end, so the cluster whose records are being sent gathers few records
before its completion. In order 1 with any number of records, 777 of the
2,048 labels had left when the cluster completed at cycle 21,816, and the
period fell from 23,860 to 23,232 model cycles. Over the four orders the
early labels moved the period by -628 to +421 model cycles.

5 Testbench
===========

The testbench's merge table view was updated from the revised specification
(sections 1.5 and 9.3): a retirement of a tag with a valid record must be an
extension under the same root with the record not closed, the extended
record's counts, range and root are predicted, and the view keeps its own
closed mark, compared with ``record_foreign`` in every cycle. Each new check
was seen to fail on a wrong expectation in a scratch copy of the bench. With
Poppy every sign-off bench run passes with and without the view, and so do
the chain, stress and shapes runs of ``make merge_view``'s simulator. In
``+test=shapes`` and ``+test=shapes_open`` the design extended records 103
and 650 times, and a closed record held back a tag that could otherwise
have retired in 526 cycles of ``+test=shapes``.

``+test=limits`` now sends the 300 cm helix and the switchback rail, each
one cluster of 2,048 points, at minimum sizes 2,048 and 2,049, so that their
acceptance rests on the exact member sum. Two copies of the merge table
outside the working tree were run against the bench with Poppy.

.. code-block:: text

   extended record's member count overwritten instead of added:
     plain bench before the limits change: BENCH PASS
     +test=limits: sector 9 (shape_helix_300_0, minimum 2048, ...) label 1: point 1745 labelled 0,
                   but its cluster (first point 0) is accepted
     merge table view, +test=shapes: kept record of tag 4 (valid 1, foreign 0, root 12, members 4,
                   log 4 to 1981), expected root 12, members 121, log 4 to 1981
   closed mark ignored:
     +test=shapes: sector 12 (shape_rails, copy 2, ...) label 1815: second label 000307cb for point 19
     merge table view: retire of tag 10 ... extends its kept record of tag 10 (valid 1, foreign 1,
                   root 9, ...), which a release with members has closed

6 Not checked
=============

The model figures of the helices are estimates. Before the change the
model's figures of the eight helix orders lay between 17% above and 4% below
the testbench's. The sectors at minimum size 2,049 would catch a member sum
that is too large, but no copy of the design with such a fault was run. The
two simulators give different cycle counts on ``+test=chain`` (194,725 and
194,085 cycles, from the first note on), and both runs pass; the cause was
not looked into.
