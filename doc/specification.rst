=======================
resia-kdc specification
=======================

resia-kdc (top module ``kdc``) is the kd-tree Euclidean clusterer of the lidar
perception SoC. It clusters one sector of up to 2,048 points at a time. Points
arrive in input order and are written into one of two point sets, where a
builder turns them into a kd-tree while the other set is being clustered.
Clustering is a breadth-first flood fill driven by radius queries on the
tree, run by four query lanes with four queries each. The block is flat, on
ASAP7, with 18 SRAM macros at four lanes.

The main figures are listed below.

==================================== =============================================================
Item                                 Value
==================================== =============================================================
Core clock ``clk``                   0.937 ns (1.067 GHz) at SS, 0.63 V, 100 C, 5% OCV
Register port clock ``cfg_clk``      4.0 ns (250 MHz), asynchronous to ``clk``
Scan shift                           10 ns on both clocks
Uncertainty                          28 ps setup, 8 ps hold, hold also checked at FF
Sector                               1 to 2,048 clustered points of 64 bits
Query lanes ``LANES``                4, the default of ``kdc`` (accepted range 4 to 10)
Throughput goal                      at most 21,200 cycles per sector at four lanes for every sector
                                     of up to 2,048 points that averages at most 32 distance tests
                                     per query, design aim 20,100 (section 4.5). Other lane counts
                                     have no goal.
Throughput measured                  19,166 cycles per workload sector, 17,252 to 18,724 on
                                     long lines, rails and a switchback rail, 18,824 to 20,308 on
                                     a helix of 20.5 tests per query, 21,934 to 23,180 on a helix
                                     of 30.9 and 21,509 on a generated helix of 29.4, which miss
                                     the goal (section 4.3)
Build                                at most about 19,000 cycles for 2,048 points (section 4.5),
                                     about 16,700 for a workload sector (section 4.4)
Query latency                        about 125 cycles aimed, 140 in the cycle model at 91% busy
                                     contexts (sections 4.5 and 4.6)
Cluster tags T                       16, so at most 16 clusters open at once, with absorbed tags
                                     retired for new seeds (sections 1.5 and 4.6)
Macros                               18 at four lanes (section 3), 14,630 um²
Standard cells                       114,584 synthesized cells at four lanes, 4.2% over the sign-off
                                     fit of about 110,000 (section 6.1, run release_19)
Core                                 4:1, long side east-west, sized at 62% utilization
SLVT share                           at most 35% of instances
Static IR drop                       at most 3% of the supply per rail
==================================== =============================================================

The ports, registers, stream rules and reset behaviour are specified in the
resia-kdc interface, which this document does not repeat.


1 Function and algorithm
========================

1.1 Sector flow
---------------

The two point sets, A and B, take turns. The fill set receives a sector from
the point stream and is then built into a tree. The expand set holds the
previous sector, which is clustered and labelled. The sets change roles when
the build of the fill set has ended with its node writes drained, the
expander has fetched every label of the expand set, the bitmap half of the
fill set has been cleared, and the core has a configuration. At the change
the expand set takes the built sector with its point count N, tree depth D and
configuration snapshot, and the upper tree levels are copied into the lanes
before clustering starts.

Each sector takes a snapshot of radius and minimum size when its first point
is accepted. Points beyond the 2,048th are dropped and set the overflow bit.

1.2 Tree layout
---------------

The builder splits the sector at the median on x, y and z in turn, down to
depth D, the smallest depth with N at most 4·2^D. A full sector has D = 9.
Internal nodes have heap indices 1 to 2^D - 1, with children 2h and 2h + 1,
and the axis of depth d is d mod 3. Node (d, k) holds the points ranked from
floor(k·N/2^d) to floor((k+1)·N/2^d) - 1, so every leaf holds 1 to 4 points.
Points with the median coordinate are divided so that each child receives
exactly its count.

Leaf k of size s stores its points in slots 4k to 4k + s - 1. A leaf
therefore fills its own two aligned words 2k and 2k + 1, which lie in banks
0 and 1 for even k and in
banks 2 and 3 for odd k. Unused slots are invalid and are marked visited
before clustering. A point is addressed by its 11-bit slot number, and slot s
is half s[0] of word s >> 1, which sits in bank w[1:0] at address w[9:2].

A node word holds the node's split, the largest coordinate on its axis among
its left child's points, as a signed 16-bit value. Every left point is at
most the split and every right point at least the split, since equal
coordinates may fall on both sides. Nodes of depth D - 1 also
hold the sizes of their two leaves. Node h lives in node bank h[1:0] at
address {set, h[8:2]}, so both trees stay in the node banks at once.

1.3 Query
---------

A query for point q with radius r starts at the root. When D is 0 the root is leaf 0
itself, of size N, so a sector of one to four points tests only its valid
slots (finding W8). At an internal node of
axis a it visits the left child when q[a] - r is at most the split and the
right child when q[a] + r is at least the split. This arithmetic is 18-bit
signed, because q[a] + r reaches 32,767 + 4,095. The walk is depth first, left
child first, with the other child on a per-query stack, so hits come out in
increasing slot order.

A leaf point p is a hit when each of its coordinate differences from q
(dx, dy, dz) is at most r in magnitude and dx² + dy² + dz² is at most r².
The per-axis test rejects most points early and bounds each square to 24
bits, so the sum fits 26 bits. The query point is always its own hit.

1.4 Expansion
-------------

Clusters grow breadth first, up to T of them at once. A cluster is known by
one or more tags of log2 T bits, and T is 16 (section 4.6). Each valid slot
of the expand set enters the frontier once per sector, as an entry of tag and
slot, and is queried once when it is popped. The query carries the tag of its
entry to each of its hit words.

Seeds are claimed when a query context would otherwise idle, no frontier
entry is ready to pop and a tag is free. A claim is a masked test-and-set of
one bit, and it opens the free tag. If the bit was still clear, the slot is
pushed with the new tag and is then popped and queried like any other entry.
If a hit has set the bit in the meantime, the claim fails, the tag is freed
and the search goes on. One claim is in flight at a time. While no tag is
free, seeds wait. The open clusters still expand, held tags are freed as
labels leave and absorbed tags are retired (section 1.5), so the search
always resumes.

The seed search picks the slot of a claim so that new clusters start away
from those already growing. It keeps a touched flag for each group of 16
slots of the expand set (128 flags), set by every push into the group and by
every claim of a slot in it, failed claims included, and cleared at the set
change. A word counts as touched when any of its four groups is. Only words
and groups that begin inside the tree take part, that is words below
ceil(2^D / 16) and groups below ceil(2^D / 4), because the first slot of each
leaf in such a word or group is valid in every sector.

The search first claims one slot in each untouched word, then the lowest slot
of each untouched group. Groups are taken in bit-reversed order of their
numbers, so that each new seed lands midway between earlier ones in the tree.
The word of order number k (k = 0 to 31) is the reverse of k's five bits with
its lowest bit flipped by the parity of k0 to k3, so the first 16 words fall
in both halves of every node of level 4 (words 0, 17, 9, 24, 5 and so on).
Its claimed slot is the first slot of leaf L of the word's 16, where L has
the bits k1, k1 ^ k2, 0 and k0 ^ k1 ^ k2 from bit 0 up, masked to the leaves
that exist in trees of fewer than 16 leaves. Seeds that share the upper
levels of the tree therefore lie apart in the lower ones as well.

A sector that is one long line of points grows from its seeds at about one
query latency for each hop of the within-radius graph from the nearest seed
to the farthest point. Without retirement a cluster would keep every tag
until its last label has left, so the first 16 seeds would be all the growth
points that such a sector gets. Taken in slot order they fill the first half
of the line, and the rest grows from one end (a 2,048-point line took 87,089
cycles a sector, about 80 cycles a hop at 10 tests per query). A folded rail
at 22.5 tests per query took about 146 cycles a hop (run seed_order).
Retirement frees the tags of pieces that have merged and finished, so that
later seeds start in the parts of the sector that no piece has reached yet
(section 1.5).

The order was chosen on generated line-like sectors of 2,048 points at 30 cm
spacing (lines, folded rails, curving curbs, spirals, helices and switchback
rails), of which 127 form one cluster at no more than 32 tests per query.
Over the 51 of them that took no part in the choice, the farthest point lies
a mean of 137 hops and at most 221 hops from the first 16 seeds, against 311
and 842 with bit-reversed words and 560 and 1,089 in slot order (run
seed_order). At 146 cycles a hop the goal's 21,150 cycles of expansion allow
about 145 hops, so a sector of one long, folded line at more than about 20
tests per query would miss the goal without retirement. The switchback rail
of the testbench leaves 169 hops from its first 16 seeds and took 24,738
cycles a sector without retirement, about 146 cycles a hop (run bench_4). In
the cycle model a hop of that rail takes about 131 cycles, 93 of them the
query's own latency and 13 the wait in the frontier, and the cluster's 2,048
labels, which leave only once it is complete, take about 2,060 cycles more.
Popping the newest frontier entry first gained 1.3% there and cost up to 5%
on workload-like sectors, so the frontier keeps its first-in first-out order
(run pop_order).

The search then reads the words
of the tree in slot order, skipping words that are full, and claims the
first slot of each leaf whose four bits are all clear. A second pass in slot
order claims any clear bit. A claim of an invalid slot, which the clear has
marked, fails and touches its group, and the search moves on, so the search
ends in every sector (design review of the revised expander, finding W1).
The throughput model kept flags per leaf in place of the first pass over
the words. The search with flags per leaf cost about 3,000 more cells
(run trial_size_2).

A query collects its hits as pairs of bitmap word and mask, one pair per
64-slot word, and each pair becomes one masked test-and-set on the visited
bitmap with the query's tag. The slots pushed are mask & ~old, computed once
per operation, so a slot is pushed once even when two lanes hit it in the same
cycle. A pushed slot takes the query's tag, both in its frontier entry and in
the owner field.

The owner field holds, for each slot of the expand set, the tag of the
operation that set its visited bit. The operation that reads a word's old
bits also reads the owners of that word and writes the owners of the bits
that it sets. Operations are applied one at a time in the order of
acceptance, so a later operation on the word sees the new owners with the new
bits.

The slots in mask & old were marked earlier, by the query's own cluster or by
another one. For each hit word the owners of those slots are gathered into a
set of tags, the query's own tag is removed, and each remaining tag t gives a
merge pair of the query's tag and t. A claim makes no merge check.

1.5 Merging and completion
--------------------------

The merge table has one entry per tag. A tag is free, open (its cluster is
still expanding) or held (its cluster is complete and its labels have not all
left). Each open or held tag names a root, the tag that stands for its
cluster. All tags of a cluster name the same root, and the root names itself.
A newly opened tag is its own root. A tag that becomes free, after the last
label of its cluster or at a failed claim, is made its own root again and its
counts are cleared, so no stale root or count of a free tag can enter a
commit, a completion or an event (finding W2).

Each result of the bitmap waits with its set of owner tags in the bitmap's
result queue of eight entries, and the merge queue takes the set of one hit
word at a time, whose pairs leave it one a cycle for the commit stage. The
bitmap accepts an operation only while its result queue has room for every
operation already in its pipeline, so no pair is lost and a hit word that
gives many pairs only holds back later operations (finding W7). The hit word keeps
its count until its last pair has been committed. The commit stage takes one
pair (x, y) a cycle. It reads the roots rx of x and ry of y from the table as
it stands in that cycle. When rx equals ry the pair is skipped. Otherwise
every open tag whose root is ry takes the root rx in the same cycle, so the
table does not hold a chain of roots. Only the commit stage, the root move
(below) and the opening of a tag write roots. A tag opened in a cycle takes its own root in that
cycle whatever the commit stage writes. A hit word therefore gives one pair per tag rather than one per
distinct root as first planned, because the commit stage resolves roots from
the current table and skips a second tag of a root that is already absorbed
(design review, finding V5).

Each tag keeps the counts below. They restart when the tag is opened and do
not move at a merge. A cluster's figures are the sums over its tags.

* outstanding, the items of the tag in flight, defined in section 9.2
* members, the entries pushed with the tag
* first and last, the log positions of the first and the last of those
  entries

Counts are kept per tag rather than per root as first planned, because a
count that never moves at a merge cannot be lost or doubled by a change in
the merge cycle (design review, finding V2).

A cluster is complete when each open tag of its root has an outstanding count of
zero and no merge pair that names one of its tags waits in the queue or the
commit stage. With correct counts the second condition is not the one that
decides (section 1.7). It is kept as a check that costs little, and the
testbench asserts it. At completion the tags of the cluster become held and
a completion event goes to the label unit. The event carries the root, a mask
of the cluster's tags, the sum of their member counts and the log range from
the smallest first position to the largest last position. The tags stay held,
with their table entries, until the last label of the cluster has been
transferred on the label port, and are then freed (design review, finding
V1).

While at most one tag is free and the seed search has not ended, the
dispatcher retires one absorbed tag at a time, so that a cluster that has
merged from many pieces does not keep a tag for each of them, and so that the
next claim finds a free tag without waiting for a sweep. A tag can be retired
when it is open, is not its own root, has an outstanding count of zero, is
named by no pair in the merge queue or the commit stage, and has either no
kept record or one that it can extend (below). The lowest such tag that
extends its record is taken, or else the lowest such tag, because a
retirement that writes a new record leaves the tag unable to retire under
another root until that record is cleared. Nothing of its cluster can give it
new work, because only the queries of its own entries push with it and
claims take free tags. For the same reason a claim takes the lowest free tag
without a valid kept record, or else the lowest free tag.

A root whose own outstanding count is zero gets no more work either, but it
cannot be retired while it stands for its cluster. The dispatcher wants a tag
while at most one tag is free, the seed search has not ended, no sweep runs
and no hand-back waits. While it wants a tag and none can be retired, the
merge table therefore moves such a root.
It picks the lowest open root r with an outstanding count of zero that has
another open tag of its cluster with a nonzero count. In the next cycle, if
the commit stage is empty and r still meets that condition, every open tag
and kept record with root r takes the root h, the lowest tag of r with a
nonzero count. The
root r is then an absorbed tag like any other and can be retired. A move
changes which tag stands for a cluster, never which tags belong to it, so
the completion check, whose candidate is registered, sees either the old
root busy (h has work) or the new one.

The dispatcher first sweeps the tag out of the owner field. Each tag keeps a
mark for each group of four words of the bitmap, set when an operation
writes a word of the group with the tag as owner. A claim clears its tag's
marks and sets the one of its word, because the owners of a tag's earlier use
were swept at its retirement or belong to a released cluster, whose points no
query reaches again. A sweep operation sets the mark of its word for the root
that it writes. The dispatcher issues one sweep operation for each word of
the tree (words below ceil(2^D / 16)) in a marked group on the bitmap's operation port, in cycles that no
claim, probe or hit word takes, and hands the tag back at once when no word
is marked. A sweep operation carries the tag and its root as read at issue. It reads
the word's owners after the writes of all earlier operations, and every
slot whose owner is the tag takes the root. It sets no bit, gives no pair
and pushes nothing. When the result of the last sweep operation has been
taken, the results of all earlier operations have been taken too, so every
pair that named the tag has entered the merge queue. The dispatcher then
hands the tag to the merge table, which retires it in the first cycle in
which it still meets the conditions above and its root is not being checked
for completion. If the tag's cluster completes at any time from the start of
the sweep to the retirement, the tag is held with the others and the
retirement is cancelled. The dispatcher notes the held state in every cycle
of the sweep, so a tag that has meanwhile been freed and opened again for
another cluster is never retired on the strength of the earlier sweep. The
rest of a cancelled sweep still runs. It changes only owners of the
completed cluster, which no query can hit again, or owners of the tag's new
use to a root of that same cluster.

A retired tag's member count and log positions move to its kept record,
which also names the tag's root, and the tag becomes free with its own root
and clear counts. When a commit of the same cycle absorbs the tag's root,
the record takes the new root, and the tag's own entry takes its own root,
because a free takes precedence over a commit. A commit that gives the open
tags of a root ry the root rx gives the kept records of ry the root rx as
well, and so does a root move. At completion the event's member sum and log range take in the kept
records of the root with its open tags, and the records are cleared when the
cluster's last label has been transferred, with its tags.

Each tag has one kept record. A tag whose record is valid retires again only
by extending it, and it can do so only while the record names the same root
as the tag and no use of the tag that pushed an entry has been freed since
the record was last written. The extension adds the tag's member count to
the record's and moves the record's last position to the tag's last. The
record keeps its first position, and its root follows a commit of the same
cycle as at any retirement. The release after the last label of a tag's
cluster marks the tag's record as closed to extension, and every retirement
of the tag clears the mark. A failed claim pushes no entry and leaves the
mark as it is. When a release clears a record and marks it in one cycle, the
clear decides, because the mark counts only while the record is valid. A
tag whose valid record is closed, or names another root, keeps its slot
until the record has been cleared.

A record's range therefore holds only entries of its own cluster. The uses
that it covers all retired under roots of one cluster, since roots only
merge or move inside a cluster. Between two of them the tag was freed only by retirement or by a
failed claim, which pushes no entry, and the tag's current use starts after
the range's last entry, because the tag was opened after its last retirement.

1.6 Labels
----------

The label unit takes one completion event at a time, in completion order. The
cluster is accepted when its member sum reaches the minimum size, and then
takes the next ID, or else ID 0. The unit reads the frontier log from the
word of the event's first position to the word of its last position, eight
entries a word, and sends a label for each entry whose tag is in the event's
mask and whose position is at or after that tag's first position, and for
each entry whose tag has a kept record of the cluster and whose position
lies in the record's range. Entries of an earlier use of a tag lie before
that position, because a tag is reopened only after it has been freed. The index of each label is fetched from the
point set, at best one label a cycle, and the labels of one cluster leave
together.

The sector is complete when the seed search has no word left, each tag is
free, no tag is being retired and all units are idle. Its last label carries ``lbl_last``.

1.7 Why merges are complete
---------------------------

Every edge between two clusters is found before either of them can complete.
Let p and q lie within r of each other, q pushed with tag a and p with tag b,
where a and b have different roots. Whichever of the two is queried while the
other is already marked sees the other in mask & old, reads its owner and
gives a merge pair. Its hit word keeps the querying tag's count above zero
until that pair has been committed. If the other point was still clear at
that query's test-and-set, it is pushed into the querying cluster instead.
Either cluster therefore has work in flight until the two share a root. This
rests on a hit test that is exactly symmetric, which the integer test with its
per-axis early reject keeps, and on a tree walk that reaches all points
within r, also where equal coordinates fall on both sides of a split
(sections 1.2 and 1.3).

After a tag is freed and opened again, slots of its earlier cluster still
hold it as their owner. No later query can hit them, because any point
within r of such a slot was marked and queried before that cluster completed,
and belongs to it. A retired tag holds no slot of its open cluster, because
the sweep gave those slots its root, and a hit on such a slot reads the root,
which belongs to the same cluster. A merge pair therefore names only open
tags, and a reopened tag is never taken for its earlier cluster.

Retirement keeps the argument above. A retired tag had no item in flight, so
each edge at one of its slots was found by its own query or is found by a
later query of the other point, which then reads the root. The pairs that
named the tag were committed before it was freed.

Merging changes only timing. Cluster membership is the set of connected
components of the graph whose edges join points within r, and the reference
model computes it both by brute force and through the tree.


2 Units and pipelines
=====================

Each unit is one or more modules, one module per file. The units of the
revised expander are listed below with their memories and the latencies and
rates that they are designed to. Figures measured on the RTL are given in
section 4.3, and the query lane's were measured by the lane bench (run
lane_1).

================ ===================================================== ============================= ==================================================
Unit             Function                                              Memories                      Latency and rate
================ ===================================================== ============================= ==================================================
Query lane       four query contexts with the tag of each query, tree  one 64x28 stack               one distance test per cycle, 2 cycles per level
                 walk with a stack, local copy of levels 0 to 4,                                     in the local copy, at most 5 cycles per node below
                 distance test, hit words                                                            level 5, next leaf overlapped with the last
Input writer     pairs points into words, counts N, drops overflow     fill set's point banks        one point per cycle
Builder          spread to the leaf layout, 16-bin radix select,       fill set's point banks,       about 16,700 cycles for a 2,048-point
                 exchange between two group registers, leaf split      node banks (write)            workload sector, at most about 19,000
Point banks      two sets of four banks, set ownership muxes           8 x 256x128                   read data one cycle after the access
Point crossbar   lanes, query point fetch and label index fetch to     none                          4 cycles from request to data
                 the four banks of the expand set, round-robin
Node banks       node i in bank i mod 4, lane reads first, builder     4 x 256x32                    read data one cycle after the access
                 writes through a small queue
Node crossbar    lanes and the level copy reader to the node banks     none                          4 cycles from request to data
Visited bitmap   masked test-and-set, claims, probes, clear of the     one 64x64 1R1W, write mask    one operation per cycle, result after 4 cycles,
                 fill half with invalid slots marked                                                 up to 8 results in flight
Owner field      tag of the marking operation for each slot of the     none, 2,048 x log2 T flops    one operation per cycle in step with the bitmap,
                 expand set, merge check of each hit word                                            one merge pair per cycle
Frontier         queue of tagged entries, eight per word, member log   one 256x128                   one entry written per cycle, one word access per
                 of every cluster                                                                    cycle
Dispatcher       seed search and claims, pop, query point fetch,       none                          one query to a lane per cycle, one claim in
                 dispatch with the tag, count events                                                 flight
Merge table      tag states, roots, counts per tag, merge queue and    none                          one merge pair committed per cycle
                 commit stage, completion events
Label unit       acceptance, IDs, log read by tag, index fetch,        none                          one label per cycle, one cluster at a time
                 label stream, release of tags
Sector control   set ownership, tree and bitmap halves, snapshots      none
Register port    registers, four-phase handshakes, reset               none                          an access in at most 64 ``cfg_clk`` cycles
                 synchronizers
================ ===================================================== ============================= ==================================================

2.1 Query lane
--------------

A lane keeps four contexts, each with its query point, slot and cluster tag,
its stack pointer and its current node. Levels 0 to 4 (heap indices 1 to 31)
are read from a register copy that is loaded in one broadcast pass at the set
change. A level there takes two cycles, a select stage and a split stage,
which the four contexts of the lane share. A node below level 5 is read from
the node banks. Each context holds q[a] - r and q[a] + r for the axis of its
current node, one cycle behind the node, so the returned split meets only a
compare and the node is split in the cycle of its response, 5 cycles after
the split of its parent (section 5.2). A local node in the split register
waits one cycle when a response takes the split stage.

The stack is one 64x28 macro per lane, 16 entries per context, of which a
walk of depth 9 uses at most nine. The top entry of each context is held in
flops and the rest in the macro. A context whose top entry has been used
refills it from the macro in 3 cycles.

Leaves of a context overlap. A context claims its next leaf as soon as both
words of the last one have been requested, without waiting for them to
return. The first word of a leaf is requested in the cycle of its claim, one
word a cycle per lane. Each word reserves an entry of a six-word buffer and
carries the entry's number as its tag, and the buffer tests its entries in
request order, whatever order the words return in. The leaves of a query are
therefore tested in walk order and its hits stay in increasing slot order. A
claim whose next node is a top entry below level 5 sends its node request in
the same cycle.

The distance test is a three-stage pipeline: subtraction, absolute value and
per-axis compare, then the three 12-bit squares in a stage of their own, then
the sum in carry-save form and the compare with r². The lane makes r² with
its x squarer while it takes the sector's settings, before any test. Hits are
gathered into one mask per bitmap word and leave the lane in increasing word
order through a one-entry queue, each word with the query's slot and cluster
tag and the last word of a query flagged.

The latency of a workload query, from the issue to the decode of its last hit
word, is 114 cycles in the lane bench with one query at a time and no bank
conflict (run lane_1), against 144 before the change. Its 31 tests then use
28% of the test unit, so four busy contexts are bound by the test unit. In
the first design, with a 6-cycle node visit and one leaf in flight, a query
took about 155 cycles in the expander. The throughput model of the revised
design gives 140 cycles on the workload, where 91% of the contexts are busy
and share their lane's test unit (section 4.6).

2.2 Builder
-----------

The builder works in place on the fill set's four banks, in the steps below.

1. The points are spread from input order to the leaf layout of section 1.2,
   one leaf a cycle from the last down, in a sector of fewer than 2^(D+2)
   points. Every node above the leaf pairs then covers whole groups of eight
   slots, one word in each bank, and no group belongs to two nodes.
2. Each node above the leaf pairs, level by level, takes a radix select of the
   key of its median rank in up to four passes of four bits. A pass reads
   eight keys a cycle (four banks of two slots) into 16 cumulative counters,
   whose signs give the bin of the rank at once, so no bin scan follows a
   pass. When the counter of that bin ends the pass at zero, the rank is the
   last key of its bin, and the select ends after that pass with the digits
   found so far.
3. The node's misplaced points are then exchanged, one pair a cycle, between a
   group register of its left half and one of its right half, so that exactly
   the left count of section 1.2 goes left. Keys are compared with the median
   in the digits that the select found, and every key equal to it in those
   digits goes left when the select ended early. The split is the largest of
   those keys, taken as the groups arrive, so every group of the node is
   read. The select of the next node runs during this exchange.
4. The two groups of each node of depth D - 2 are split into their leaves
   right after that node's exchange, by ranking each group's eight keys
   against each other, while the selects of that depth go on.

A group read lands two cycles after the read, and the group it replaces is
written in the cycle between. A stream with at most two holes left, facing at
least as many in the other stream, therefore reads its next group at once and
keeps swapping, which hides most of the five cycles from a read to the new
group's holes. The next node's exchange, or a leaf pair split, starts in the
cycle that the last one ends.

In the spread, group register A holds the four source words that the next
leaves take their points from, one from each bank, and each bank is read and
written on its own. The words of a leaf are read three cycles before the leaf
moves and land in A in the cycle before that move, over words whose points
have all moved. A move rotates A into the
leaf's half of group register B, which goes to its two banks in the cycle of
the move, or in the next one when a read holds the bank. The spread takes
2^D + 6 or 7 cycles, about 519 at 2,047 points.

Input points are collected in one of the two group registers and written to
the banks one group at a time. Node words go to the node banks through a small
queue behind lane reads.

The builder unit bench measures the build times below, against the first
builder's (runs build_cycles and build_cycles_2). The workload sectors are those of section 4.1, and the sectors of 2,047, 2,000 and
1,800 points are the workload-like cases of the testbench. The random sectors
have uniform 16-bit coordinates, and the narrow one seven values on each axis.

============================== ====== ========== ==========
Sector                         Points Before     Now
============================== ====== ========== ==========
workload_0                     2,048  20,116     16,579
workload_1                     2,048  20,056     16,691
workload_2                     2,048  20,131     16,916
workload_3                     2,048  20,078     16,708
workload-like                  2,047  22,268     17,414
workload-like                  2,000  21,973     17,348
workload-like                  1,800  21,599     16,986
random                         2,048  20,162     14,490
random                         2,047  22,142     14,971
random                         2,000  22,166     15,218
random                         1,800  21,559     14,213
narrow                         2,048  22,143     19,930
============================== ====== ========== ==========

A select ends early less often where many keys are equal, so sectors of
clustered and narrow data take longer. The narrow sector meets stalls of the
node port, which the bench draws every cycle, so its time also moves with the
sectors before it. In the synthesis of the whole block the builder's modules
take 15,070 cells, of which about 1,000 are the leaf move's rotation and
selects (run build_cycles_2). A builder with a 256-bin select and a 64-entry
register engine, tried before, built 2,048 points in about 10,900 cycles but
took about 96,900 cells.


2.3 Visited bitmap and owner field
----------------------------------

The bitmap holds one bit per slot of both sets, 64 words of 64 bits, with word
{set, w5} covering slots 64·w5 to 64·w5 + 63. Every operation reads its word
and writes its mask of set bits to the same word in the same cycle. The macro
returns the old word to that read and the new word to every later read, so
operations on one word follow each other in consecutive cycles without a
bypass. The pushed mask is mask & ~old, and the result leaves 4 cycles after
the operation was accepted, with up to eight results in flight.

The operations are test-and-sets of hit words, claims of one bit for a seed,
probes of the seed search, which only read, and sweeps of a retiring tag
(section 1.5), which write only the owner field. The clear of the fill half
starts at the fill sector's last point, writes each word with its
invalid-slot mask in cycles without a test-and-set write, and ends before the
set change.

The owner field stands beside the bitmap's pipeline. It holds log2 T bits for
each of the 2,048 slots of the expand set, as 32 words of 64 owners in flops
(section 4.6). When the old word of an operation is known, a test-and-set or
claim of tag g on word w writes g into the owner of each slot of
mask & ~old. A test-and-set also reads the owners of word w at that point,
after the writes of all earlier operations, and forms a present-tag vector of
T bits, in which bit t is set when some slot of mask & old has owner t. Bit g
is cleared, and each remaining bit gives a merge pair (g, t) to the merge
queue, one a cycle. The word select (32 to 1 over 64 · log2 T bits) and the
reduction may take stages of their own. They lengthen the time to resolve a
hit word, which waits for its pairs anyway, and not the operation rate.

A sweep of tag y with root x compares the owners of its word with y in the
stage in which a test-and-set writes its owners, and writes the word with x
in the matching slots one stage later. The bitmap accepts no operation in
the cycle after a sweep, so no other operation reads or writes the owner
field while the sweep writes it, and the next operation on the word reads
the swept owners.

The owner field is neither reset nor cleared at the set change. It is read
only for hit slots that were already marked, and each of those was marked in
the current sector by a hit or a claim that wrote its owner. Invalid slots,
which the clear marks, are never hit.

2.4 Frontier
------------

The frontier is one queue for the entries of all clusters. An entry holds the
slot in bits 10:0 and the tag above it, 11 + log2 T bits in all, and eight
entries fill a 128-bit word, entry i starting at bit (11 + log2 T) · i. Each
push writes the tag of the operation that set the slot's bit, which is the
query's tag for a hit word and the new tag for a claim. The slot of a seed is
pushed and popped like any other entry.

Entries enter a tail buffer of eight, one a cycle, and a full buffer is
written to the macro as one word. Head and tail restart at each sector and
do not wrap, because each slot is pushed once per sector. The position of an
entry in the queue, 0 to 2,047, is its log position in the merge table.

The macro has one port. It serves the word write of the tail buffer first,
then pop reads, then the log reads of the label unit. A word still in the
tail buffer is read from the buffer. Section 4.7 gives the port's cycles per
sector.

2.5 Merge table and label unit
------------------------------

The merge table (module ``kdc_merge``) holds the state, root, counts and log
positions of each tag (section 9.1), 52 bits a tag at T = 16, or 832 flops,
and a kept record of 40 bits for each tag with its mark, 640 flops more.
Count events come from the dispatcher, the frontier and the label unit. Each
changes the counts of one tag, and the changes of one cycle are added per
tag, so none is lost when events meet.
The commit stage compares the root of each tag with ry and writes rx where
they match, a compare and write over T entries in one cycle. A complete
cluster stays complete, because no item of its tags remains and no pair can
name them (section 1.7), so the completion check may visit the roots over
several cycles.

Completion events wait in a queue of T entries in the label unit, which keeps
each event's root and takes the tag mask of the root from the table, where
the held tags keep their roots until they are freed. Each event holds at
least one tag until its labels have left, so the queue cannot overflow. The
member sum and the log range of an event are formed by a pipelined tree over
the tags and the kept records of its root, 2T entries in three stages, so an
event reaches the label unit a few cycles after its cluster completes.

The label unit reads the log words of an event through the frontier's port,
and the first position of each of the event's tags and the range of each of
its kept records from the table, which keeps them while the tags are held. It requests the next log word while the
labels of the current one are fetched, so that a word without an entry of
the cluster costs little more than its port cycle. It frees the event's tags
in the cycle after the transfer of the cluster's last label.


3 Memories
==========

The block holds 18 macros of four types from the kit at four lanes, one
stack for each lane. The sizes are those of the kit's LEF abstracts, and the
power figures are the stated values that the IR analysis uses as a minimum.

=================== ===================== ====== ============= ============ ============ ==========
Use                 Macro                 Count  Size (um)     Area (um²)   Total (um²)  Power (mW)
=================== ===================== ====== ============= ============ ============ ==========
Point banks         fakeram_256x128       8      16.72 x 84    1,404.48     11,235.84    3.0 each
Frontier            fakeram_256x128       1      16.72 x 84    1,404.48     1,404.48     3.0
Node banks          fakeram7_256x32       4      8.36 x 42     351.12       1,404.48     1.5 each
Lane stacks         fakeram7_64x28        4      14.63 x 6     87.78        351.12       1.0 each
Visited bitmap      fakeregfile_64x64     1      8.36 x 28     234.08       234.08       1.2
Total                                     18                                14,630.00    38.2
=================== ===================== ====== ============= ============ ============ ==========

The capacities follow from section 1. A point set of 2,048 slots is 1,024
words of 128 bits in four banks of 256. Both trees of up to 511 internal
nodes fit the 1,024 words of the node banks. The frontier holds 2,048
tagged entries of 11 + log2 T bits, eight to a word, which limits T to 32
(section 4.6). The bitmap holds 4,096 bits for both sets, and the owner field
of the expand set stands in flops. With ``LANES`` from 4 to 10 the stack
count, and so the macro count, runs from 18 to 24. The 22 macros of the plan belong to eight lanes.

Every macro sits in a wrapper that gates its clock with its own access
enable, and the 64x64 has a gate on each of its two clock pins. The kit's
behavioural models of these macros are unusable (two OR their writes, one is
empty, and the register file's model has the wrong ports), so the project
supplies a model for each type and names it in the sign-off configuration.


4 Throughput
============

4.1 Workload
------------

The throughput workload is a 2,048-point sector with about 20 compact objects
of 20 to 400 points, one wall of about 150 points and 5% isolated points, at
a density that gives about 32 distance tests per query. The reference model
generates it with a fixed seed, and the figure is defined in the resia-kdc
interface, section 8. Two stress sectors, every point isolated and a single
long fence, are reported by the model without a goal.

4.2 Bounds
----------

The bounds below hold at four lanes with all contexts busy. They are the
limits of the datapath against the goal of 21,200 cycles (section 4.5).

A workload sector needs 2,048 queries of 32 tests, or 65,536 tests, which
take 16,384 cycles at four lanes and one test per lane and cycle. In the
revised expander each valid slot is queried once, seeds included.

The point banks set a second bound. With aligned leaves a visited leaf of
three or four points costs two word reads, so a 9-level tree of 1,537 to
2,048 points costs 1,024/N reads per test on average, which is 0.5 at 2,048
points and 0.53 at 1,932 points. At the same tests per query the test reads
stay near 32,768 for every N and the fetches fall with N, so the full sector
is the bound. The tests of a full sector need 32,768 reads, and the query
point fetches and label index fetches add 2,048 each, a total of 36,864 reads
or 9,216 cycles over four banks. That is 43% of the bank cycles in 21,200
cycles. The one-cluster model run (at 71a3de2) measured 0.500 word reads per
test at 2,048 and 2,047 points, 0.511 at 2,000 and 0.566 at 1,800.

The other resources have more margin. About 12 node reads per query below
level 5 give 24,600 reads per sector, or 6,150 cycles over four node banks
(29% of 21,200). The visited bitmap takes one operation per hit word and one
per claim, about 3,000 to 4,000 hit words and about 240 claims per sector,
about a fifth of its cycles. The commit stage takes one merge pair a cycle,
about 250 pairs per sector. The claims and pairs are the model's figures at
T = 16 (throughput model run, section 1). The frontier port is derived in section 4.7, and the
label unit sends 2,048 labels.

4.3 Measured sector time
------------------------

The revised RTL meets the goal. The figures per workload sector are listed
below next to the goal and the model.

========================================== ========= ========
Source                                     ``LANES`` Cycles
========================================== ========= ========
Goal (section 4.5)                         4         21,200
Design aim (section 4.5)                   4         20,100
Throughput model run, period at T = 16     4         19,716
Workload run of the top-level testbench    4         19,166
First design, one open cluster (release_3) 4         65,205
========================================== ========= ========

The model's period assumes a build of 17,500 cycles, and its expansion of
19,250 cycles sets it, without retirement. The testbench's figure is 2.8%
under the model's.

The goal holds for every sector that averages at most 32 tests per query,
whatever the shape of its clusters. The testbench holds the sectors below to
it, each sent five times back to back (``+test=shapes``, run reroot_1).
Every one meets it. Before retirement the switchback rail, whose farthest
point lies 169 hops from the first 16 seeds, took 24,738 cycles (run
bench_4).

The testbench also holds the cycles of each shape below exactly, as it holds
the four figures at the end of this section, because a fault that stops kept
records from being extended changes no label and keeps every shape within
the goal. On a copy of the merge table that never extends a record, the ring
took 17,281 cycles and the switchback rail 18,667, and the exact figures
failed the run (run bench_5). The mutant check of the sign-off command stops
the extension of one tag's record alone (tag 13), which leaves the six
shapes as they were. Holding the 800 cm helix in its second order exactly
in ``+test=shapes`` caught it, but made the gate-level run of that test
overrun the sign-off command's 20 minutes, so the helix stays in
``+test=shapes_open`` (runs bench_7 and function_19). On release 1.5 the
mutant is caught, and the final netlist's gate-level run of
``+test=shapes`` itself takes 1,603 s, over the command's 20 minutes (run
release_19).

=================================== =========== ========= =========
Sector                              Tests per   Cycles    Before
                                    query                 retirement
=================================== =========== ========= =========
Line of 2,048 points, 31 cm apart   10.1        17,309    17,297
The line's first 1,200 points       19.9        18,284    18,268
beside 848 of workload objects
Two curbs and a rail                26.0        18,390    20,168
Guard rail folded every 32 points   22.5        18,144    18,128
Ring of 98 m radius                 25.0        17,252    17,710
Switchback rail, six legs joined    26.0        18,724    24,738
by U-turns of 1.82 m radius
=================================== =========== ========= =========

Sectors of one cluster wound into a helix can still miss the goal. The
testbench holds the helices below to it, each sent five times back to back
(``+test=shapes_open``, run reroot_1). A helix of radius R rises H per turn
with its points 30 cm apart along the curve, so the whole sector is one
cluster, and each helix is sent in four arrival orders. The generated helix
comes from the line-like family of seed 11 (sector 82). The 800 cm helix
meets the goal in every order. The 300 cm helix and the generated one miss
it, and they stand in the pending list.

=================================== =========== ================= =================
Sector                              Tests per   Cycles            Release 1.4,
                                    query                         without root moves
=================================== =========== ================= =================
Helix, R 800 cm, H 160 cm, 4 orders 20.5        18,824 to 20,308  18,765 to 20,698
Helix, R 300 cm, H 100 cm, 4 orders 30.9        21,934 to 23,180  22,137 to 24,245
Generated helix                     29.4        21,509            22,212
=================================== =========== ================= =================

A point of these helices has a neighbour on each side only, so a piece grown
from one seed has two fronts, each with one query in flight, and a piece
that has met another on one side has one. The sixteen contexts are kept busy
only while more fronts grow than there are contexts, because a front's next
query reaches a lane some 20 cycles after its last hit word. The tags
therefore set the pace. A tag whose fronts have both met other pieces holds
its slot until it is retired, which before release 1.5 it could not be while
it stood for its cluster, and which it still cannot be while its kept record
names another root. Root moves, the sweep of marked words and retirement
from one free tag on take the 300 cm helix from 22,137 to 24,245 cycles to
21,934 to 23,180, and the generated helix from 22,212 to 21,509 (run
reroot_1). One order gains 1,135 cycles and another loses 72, because a
helix's seeds meet in a different pattern once tags come back sooner.

Records are the next limit, and the dispatch latency the one after it. On
copies of the RTL that are not kept, two records a tag gave 21,720 to 22,561
cycles on the 300 cm helix and four gave 21,597 to 22,043. With four records
nearly every tag has work, and the contexts still stand idle about 10,000 to
14,000 context-cycles a sector with entries on their way to them (run reroot_1). The
goal on these sectors therefore needs more kept records than the sign-off fit
leaves room for together with a shorter path from a hit word to the next
query of its front.

In the cycle model, over 69 generated one-cluster sectors of family seed 11
(``python3 model/throughput.py --set tags=16 --set seed_order=1 --family
11:120``), the sectors over the goal fall from 34 without retirement to 6
with one record a tag and 5 with the extension (runs retire_1 and extend_1).

The block is cycle-deterministic. The same inputs at the same cycles give the
same outputs at the same cycles once reset has acted, and the gate-level runs
of release_2, from three random start states and from all ones, printed the
same figures for the first design. The four figures below are therefore
exact, and the testbench fails when any of them differs from its value here
by a single cycle, either way. They are the block's documented throughput and
a check of its timing, so a change of the design that moves any of them has
to restate it here. They were measured by the testbench on the RTL of
release 1.5 (run reroot_1). Root moves and the earlier retirement move the
workload sector from 19,208 cycles and leave the other three unchanged.

============================================== ========
Figure of the top-level testbench              Cycles
============================================== ========
Workload sector, mean over the run             19,166
Build of 2,048 points (``BUILD`` register)     16,579
Stress sector, every point isolated            32,887
Stress sector, one long fence                  117,916
============================================== ========

The stress sectors count from ``pt_last`` to ``lbl_last``, so each holds its
own build as well as its expansion. The fence sector is bound by its own
queries, each of which takes about 780 cycles in the model, because a query
of the fence hits many words.

4.4 Build
---------

The next sector is received and built in the fill set while the current one
is clustered, so the sector period is the larger of expansion with its labels
and of input with the build, plus the set change. Input takes 2,048 cycles at
one point per cycle, and the set change with the copy of 31 nodes takes about
50 cycles. The goal of 21,200 cycles per workload sector at four lanes
therefore leaves about 19,100 cycles for the build of a full sector. The plan
required input and build to fit in 13,000 cycles together at eight lanes,
which left 10,900 cycles for the build.

The build of a 2,048-point workload sector takes 16,579 to 16,916 cycles in
the builder unit bench (run build_cycles, section 2.2), and the BUILD
register of the testbench's workload run reads 16,579, the same as the
bench's workload_0. With input and the set change, a workload sector is ready
after at most about 19,010 cycles, about 2,190 under the goal. The
workload-like sectors of 2,047, 2,000 and 1,800 points of the unit bench
take 17,414, 17,348 and 16,986 cycles with the spread (section 2.2), within
their shares of the goal by 1,689, 1,802 and 2,364 cycles and within the aim.
The eight workload-like sectors of 2,047 and 2,000 points of the testbench's
``+test=sizes`` read 17,038 to 17,483 in BUILD, at least 1,667 cycles
inside their shares (run bench_4). Sectors of narrow data are not inside
theirs: 2,048 points of seven values on each axis take 19,930 cycles, 828
over the build's share. The workload's expansion, about 19,250 cycles, sets
the sector time (section 4.3).

4.5 Sector period
-----------------

The requirements ask for a workload sector in about 13,000 cycles at eight
lanes, build included. That figure is 8,192 cycles of tests (65,536 tests at
eight a cycle) and 4,808 cycles of everything else. At four lanes the tests
take 16,384 cycles, and the goal becomes 65,536 / 4 + 4,808 = 21,192 cycles,
which the specification's goal on ``bench_sector_cycles`` holds to 21,200.
The part outside the tests hardly depends on the lane count. With every
unreached slot a seed and merges free, the earlier throughput model run of
the one-cluster design (section 4 of its record at 71a3de2) gives 12,494 - 8,192 = 4,302 cycles of it at eight
lanes and 20,668 - 16,384 = 4,284 at four. Scaling all of 13,000 by the lane
count would give 26,000, so 21,200 is the tighter reading. The design aims at
20,100 cycles, 5% under the goal.

In steady state the period of a sector is P = max(E, I + B) + C. E is the
expansion of the sector from the copy of the upper tree levels to its last
label, I the input of the next sector (2,048 cycles at one point a cycle), B
the build of that sector and C the change of roles of the two sets. The
expansion and the next sector's input and build run at the same time in the
two point sets, and the change waits for both. The budgets below allow 50
cycles for C.

=================================== ========= =========
Budget (cycles)                     Goal      Aim
=================================== ========= =========
Sector period P                     21,200    20,100
Expansion with labels E             21,150    20,050
Input and build I + B               21,150    20,050
Build B of 2,048 points             19,102    18,002
=================================== ========= =========

The build of 2,048 points must therefore end within about 19,000 cycles.
The same rule holds at every size. A sector of N points leaves
21,150 - N cycles for its build at the goal and 20,050 - N at the aim, and a
full tree of 1,537 to 2,047 points has the same nine levels as one of 2,048,
so the builder is held to that limit at 2,047 and 2,000 points as well
(finding W4), where it now ends at least 1,667 cycles early (section 4.4). The
first builder took 20,116 cycles, with which input, build and change took
22,214 cycles whatever the expansion, so the builder was made faster at about
its size, to about 16,700 cycles for a workload sector (section 4.4). At eight lanes the same rule
gave 10,900 cycles. A design that meets 21,200 at four lanes does not meet
13,000 at eight, because a build of about 19,000 cycles alone then sets the
period near 21,100 (design review, finding V4).

The tests bound the expansion from below. E can be no shorter than 16,384
cycles at four lanes, so the goal leaves 21,150 - 16,384 = 4,766 cycles for
the start of the sector, the drain of its last clusters with their labels,
and any cycle in which a lane does not test.

Query latency sets a second floor. Sixteen contexts (four lanes of four) run
the 2,048 queries, and a query holds its context for L cycles from its start
to its last hit word, so E is at least 2,048 · L / 16 = 128 · L cycles. The
first design's lane took L = 155 on the workload, which gives 19,840
cycles, 6.4% under the goal and too little room for the rest. The contexts
stop binding when 128 · L is no more than the 16,384 cycles of tests, that is
at L of at most 128. The revised lane therefore visits a node below level 5
in at most 5 cycles, as the requirements state, and overlaps a context's next
leaf with its last (section 2.1), for a mean latency of about 125 cycles on
the workload and a floor of 16,000 cycles.

4.6 Tag count and storage
-------------------------

The tag count T must meet the following conditions.

1. Tags must not run short. A cluster holds its tags from its seed until its
   last label has left or they are retired (section 1.5), and a context idles
   when no entry is ready and no tag is free.
2. A tagged entry must fit eight to a frontier word, 8 · (11 + log2 T) bits
   of the 128, so log2 T is at most 5 and T at most 32. At T = 64 an entry
   takes 17 bits, seven fit a word, and the 256 words hold 1,792 entries,
   fewer than 2,048 (design review, finding V3).
3. The owner field of 2,048 · log2 T bits, with its word select and
   reduction, must fit the cell budget below.

The throughput model run gives the sweep below on the workload at four lanes,
the mean of four sectors, with merges, labels, the revised lane and a build
of 17,500 cycles in (sections 4 and 6 of its record). The two seed searches
are the lowest clear slot in slot order and the search of section 1.4, which
claims untouched words, groups and leaves first.

=========== ==== ========== ============= ====== ========== ============== ===============
Search      T    Expansion  Query latency Claims Open tags  Open clusters  Waits for a tag
=========== ==== ========== ============= ====== ========== ============== ===============
slot order  8    39,538     122           322    7.5        2.4            34,139
slot order  16   28,185     128           396    14.4       3.7            20,186
slot order  32   21,904     136           504    25.5       5.6            7,081
untouched   8    21,616     138           220    6.5        5.1            5,528
untouched   16   19,250     140           236    10.9       8.0            1,589
untouched   32   18,536     141           241    12.4       9.1            221
=========== ==== ========== ============= ====== ========== ============== ===============

In slot order the tags bind. The lowest clear slot nearly always lies next to
slots that a growing cluster has just marked, so most claims open a second
tag inside an object already being expanded, and about 25 of 32 tags serve
fewer than six clusters. Claiming untouched groups first starts clusters in
separate objects, and at T = 16 the expansion of 19,250 cycles is inside the
aim of 20,050. T = 32 saves another 714 cycles for 2,048 more owner flops, so
T is 16. With a build of 17,500 cycles the model gives a period of 19,716
cycles (section 1 of its record).

The latency measured there is 140 cycles, above the 128 at which the
contexts stop binding. A workload query has about 30 tests, and the four
contexts of a lane share its test unit, so at 91% busy contexts a query
waits on the test unit for part of its time. The latency floor of
2,048 · 140 / 16 = 17,920 cycles is 1,330 cycles under the expansion.

The owner field holds 2,048 · log2 T bits, 8,192 at T = 16. Each operation
reads and writes the owners of one whole bitmap word, 64 · log2 T bits, in
step with the bitmap's one operation a cycle. None of the block's macros can
hold the field. The tagged log leaves 8 bits of each frontier word free at
T = 16, 2,048 bits in all, the point banks' 64-bit slots are full, and the
bitmap's 4,096 bits serve both sets. The node banks and stacks serve the lanes and have no port of that
width. The field therefore stands in flops beside the bitmap's pipeline.

The block is held under about 100,000 synthesized cells, so that sign-off
stays within its fit of about 110,000 cells. The trial synthesis of the
revised RTL (run trial_size_2) gives the figures below at four lanes.

=========================== ========= ========= ========= =========
Cells                       One       T = 8     T = 16    T = 32
                            cluster
=========================== ========= ========= ========= =========
Whole block                 82,615    93,110    102,871   118,645
Owner field                 0         11,015    14,594    17,978
Merge table                 0         3,019     6,419     14,977
Dispatcher                  10,646    3,723     3,966     4,511
=========================== ========= ========= ========= =========

Removing look-ahead gives back about 6,700 cells in the dispatcher, and the
owner field and merge table take about 21,000 at T = 16. T = 8 fits the
budget but takes 22,487 cycles to expand workload sector 0 in the expander
unit bench, over the goal. T = 16 is kept, 2.9% over the budget and inside
the sign-off fit, and nothing is cut or padded to meet the round figure.

4.7 Frontier port
-----------------

The frontier macro has one port and takes one access a cycle, 21,200 accesses
in a period at the goal. Its accesses in a full sector are listed below by
use.

================== ============================= ====================================================
Use                Accesses per sector           Rule
================== ============================= ====================================================
Tail buffer write  256                           one per eight entries pushed
Pop read           at most 256                   one per word popped after it has left the tail buffer
Log read           at most 256 · (T + 7), 5,888  one per word in the log range of each completion event
Total              at most 6,400                 30% of the port's cycles at the goal
================== ============================= ====================================================

A log word is read once for each completion event whose range covers it. A
cluster whose range covers the word's first entry was open when that entry
was pushed, and at most T clusters are open at once. Any other cluster whose
range covers the word has its first entry inside it, and at most seven can. A
word is therefore read at most T + 7 times. The throughput model run gives
the workload's figures by use.

The label unit reads ahead (section 2.5), so it spends about one cycle per
log word and one per label. Its busy time per sector stays near its log reads
plus 2,048 cycles, about 8,000 cycles at most at T = 16, and runs while the
expansion goes on.


5 Timing
========

5.1 Stage budget
----------------

A stage has 937 ps less 28 ps of setup uncertainty, or 909 ps. An RVT flop
at SS has a clock-to-output of about 100 ps at a typical load and a setup of
about 25 ps. The macros have a clock-to-output of 218 ps and a setup and hold
of 50 ps. Those macro figures come from abstracts with one value for every
corner, so every slack on an SRAM path is an estimate. The time left for
logic and wire on each kind of path is given below. A 5% OCV derate takes
about a further 40 ps from each.

============================= ============= ==================
Path                          Fixed (ps)    Left (ps)
============================= ============= ==================
flop to flop                  100 + 25      784
flop to macro input           100 + 50      759
macro output to flop          218 + 25      666
============================= ============= ==================

About 12 to 14 levels of simple logic fit in a flop-to-flop stage. A 12-bit
square takes a stage of its own, and a 64-bit find-first-set takes about one.
Every macro is driven from flops with at most a 2:1 mux in front, and its
read data is registered before any logic beyond a bank select.

At FF a flop's clock-to-output is about 47 ps, below the macros' 50 ps hold
plus the 8 ps uncertainty, so every macro input needs about 15 ps of hold
delay, which the hold fix adds. The clock gate in each wrapper adds insertion
delay in front of the macro's clock pin, and the clock tree balances it
against the flops, to avoid losing it from the read path.

5.2 Node visit loop
-------------------

A node below level 5 is split 5 cycles after the split of its parent. The stages are listed below. The split of cycle 1 takes the
node's split value straight from the crossbar's return register, so the
loop has no select stage of its own.

====== ================ =================================================================== ===========
Cycle  Stage            Path                                                                Left (ps)
====== ================ =================================================================== ===========
1      split test       return register, compare with the q[a] - r and q[a] + r of every    784
                        context, result picked by the response's tag, next heap index,
                        write of the lane's node request queue
2      arbitration      queue head, round-robin grant per node bank, address select,        784
                        bank address register
3      SRAM read        bank address register, 2:1 mux with the builder's queued write,     759
                        macro pins (50 ps setup)
4      port channel     macro clock-to-output (218 ps), read data register by the bank      666
5      return           4:1 bank select at the lane, return register                        784
====== ================ =================================================================== ===========

Cycles 2 to 5 are the crossbar, 4 cycles from request to data, which the
point crossbar shares. The node banks stand in the centre column between the
two lane zones. The bounds of each context are registered one cycle after its
current node changes, and a response comes at least 4 cycles after its
request, so they are always ready. The split is compared with the bounds of
all four contexts at once, about six levels of logic, so that the tag, which
fans out to every context, only selects the two results. In the trial
synthesis of one lane this path has 15.8 ps to spare at SS with the return
register's output taken 120 ps after the edge (run lane_1).

A split of the local copy, from the split register, uses the same stage and
the same node request queue. A leaf claimed from the top of the stack
requests its first word, and a top entry below level 5 its node, in the cycle
of the claim.

5.3 Point bank paths
--------------------

Point banks stand on the flanks, so a lane can be more than 300 um from a
bank of the expand set. Read data is registered in the bank's port channel,
within about 20 um of the macro, which leaves the 666 ps macro-to-flop budget
almost entirely for the bank select. It is registered again on arrival at
the requester, so the long crossing has a whole flop-to-flop stage of 784 ps
for repeated M6 wire and the requester's select.


5.4 Ports and crossings
-----------------------

The point and label ports have 375 ps of input and output delay, which
leaves 534 ps between a pin and its first or last flop, so those signals are
registered next to their pins. The register port has 2.2 ns, which leaves
about 1.8 ns inside the block. Every crossing between ``clk`` and ``cfg_clk``
is bounded to 0.937 ns. Configuration and status cross as level-held buses
qualified by a synchronized four-phase request and acknowledge, so only the
request, the acknowledge, the core-in-reset flag and the resets pass through
two-flop synchronizers. Each bus is driven from a holding register that loads
only when a handshake starts and that neither reset clears, the configuration
in ``cfg_clk`` and the status snapshot in ``clk``. A capture that a reset on
the other side meets therefore takes the last complete value, never a mix of
old and new bits (finding W5).


6 Floorplan
===========

6.1 Outline and area
--------------------

The floorplan script sized the core from the synthesized netlist at RTL
freeze. It counts every flop at the size of its scan twin, adds the macros,
and divides by the starting utilization of 62%. The die is 4:1, long side
east-west, with a margin of 1.08 um around the core and a whole number of
0.27 um rows, 415 rows at four lanes (456.84 by 114.21 um). The four-lane
block keeps that outline, because chip integration places the block by it,
and the netlist of release 1.5 fills 64.5% of its core in this count (release
1.4's filled 64.1% and release 1.2's 62.3%). Other
lane counts size their own core.

The requirements ask for about 80,000 instances. Release 1.5 synthesizes to
114,584 cells at four lanes, the lowest lane count of the accepted range, as
the sign-off command counts them (run release_19), release 1.4 to 112,126
(run release_16), release 1.3 to 111,505
(run release_14), release 1.2 to 105,660
(run route_11) and release 1.0 to 103,625 (run release_7).
Synthesis counts the same netlist with its 18 macros, 103,643 cells. The
steps from the first design are given below in synthesis's own count, with
the units of the revised expander as measured at T = 16 in run trial_size_2.

================================================ ========= ========= =========
Step                                             Commit    Change    Cells
================================================ ========= ========= =========
First design, one open cluster                   71a3de2             82,615
Owner field, 2,048 owners of log2 T bits                   +14,594
Merge table                                                +6,419
Label unit                                                 +2,540
Lanes with a five-cycle node visit (run lane_1)            +2,104
Visited bitmap pipeline and result queue                   +1,873
Frontier with the tagged log                               +218
Dispatcher without look-ahead                              -6,680
Expander's own logic and the rest of the block             -812
Revised expander at T = 16 (run trial_size_2)    728e667   +20,256   102,871
Faster builder (run release_4)                   3825583   +704      103,575
Hole masks cleared at reset (run release_6)      922061a   +288      103,863
Builder arrays declared packed (run rtl_3)       13f557a   -220      103,643
Release 1.2, seed order and builder spread       6342d4c   +2,035    105,678
Tag retirement (run retire_1)                    5e80830   +6,216    111,894
Records in plain registers (run release_14)      d12588c   -371      111,523
Extension of kept records (run extend_1)         cbe14f0   +621      112,144
Root moves and marked sweeps (run reroot_1)      fcf53c0   +2,458    114,602
================================================ ========= ========= =========

The owner field, the merge table and the label unit add 23,553 cells. The
owner field is the largest part, with its 8,192 owner flops and about 4,000
cells of word select (section 2.3). The merge table holds 832 flops of tag
state with the commit stage's compare over all tags and the sum tree of the
completion events (section 2.5). The label unit gains its queue of
completion events and the test of each log entry against the tags of its
event (section 2.5).
Removing look-ahead gives back 6,680 cells in the dispatcher. The faster
builder adds 704 cells where it joins the revised expander (773 when the
builder is synthesized alone, run build_cycles), and clearing the hole masks
at reset adds 288 (finding G1). Declaring the builder's registered arrays
packed gives back 220 (finding L6). The sign-off command counts the netlist of
run release_4 as 103,557 cells, again without the macros.

In the sign-off command's count release 1.5 is 43.2% over the 80,000
instances of the requirements and 14.6% over the budget of about 100,000
cells of section 4.6.
Tag retirement, the extension of kept records and the root moves with
marked sweeps take it 4.2% over the sign-off fit of about 110,000 cells,
which the sign-off run of release_19 took (its size check passed). The
merge table grows by 3,750 cells with the kept records and the event sums
over 32 entries, the label unit by 896 with the range test and the owner
field by 721 with the sweep (run retire_1). The four lanes take 43,340
cells (run trial_size_2), about 10,800 a lane. Three lanes would bring the
block near 93,000 cells, but their tests alone would take 65,536 / 3 =
21,846 cycles per workload sector, over the goal of 21,200 (section 4.5), so
the block keeps four. No logic was removed or added to reach a round figure.
After the clock tree, repair and hold fixing, the final layout of runs
release_8 and release_9 holds 131,562 placed standard cells, taps, fill and decap aside.

For the frozen netlist the floorplan script counts 16,917 um² of standard
cells and 14,630 um² of macros, and gives a core of 454.68 by 112.05 um
(50,946.89 um²) at 61.9%, in a die of 456.84 by 114.21 um (52,175.70 um²),
in runs release_8 and release_9 as at the freeze (RTL freeze, section 2). Placement ends at
64.3%. The first design's four-lane netlist of 166,505 cells gave a core of
500.04 by 123.39 um at 61.8% (run place_4), on which the zones of section
6.2 were first sized.

The 256x128 macros are 84 um tall and stand upright in the middle of the core
height, which leaves about 14 um of rows above and below them (run
release_6). Macro origins sit on a 2.16 um grid in y, where rows and the M4
pin tracks meet, with a halo of 1.08 um. Macros keep orientation R0 or MY, so their pins, all
on the west M4 edge in R0, face the logic they serve. M5 to M7 can cross over
the macros, and M1 to M4 cannot.

6.2 Zones
---------

The core is divided from west to east into the zones below. The script fixes
the width of the west end, the flanks and the centre column, and the two lane
zones share the rest. The areas are those of the 123.39 um core of run
place_4.

============== ====== ========== =========== ========== ==========================================================
Zone           Width  Area       Macros      Free       Contents
               (um)   (um²)      (um²)       (um²)
============== ====== ========== =========== ========== ==========================================================
West end       25     3,085      0           3,085      register port, crossings, reset synchronizers, clock entry,
                                                        scan ports
West flank     100    12,339     5,618       6,721      bank pairs (A0, B0) and (A1, B1), each pair face to face
                                                        around a port channel of its registers and muxes
Centre west    97.52  12,033     176         11,857     lanes 0 and 1 with their stacks
Centre column  80     9,871      3,043       6,828      frontier, node banks and visited bitmap, with the dispatcher
                                                        and label unit between them
Centre east    97.52  12,033     176         11,857     lanes 2 and 3 with their stacks
East flank     100    12,339     5,618       6,721      bank pairs (A2, B2) and (A3, B3)
Total          500.04 61,700     14,630      47,070
============== ====== ========== =========== ========== ==========================================================

Each flank holds four 16.72 um macros. In each pair the bank of set A is
placed MY, facing east, and the bank of set B is placed R0, facing west,
across a port channel of 14.94 um. Each set has two banks on each flank, so
the builder and the lanes see the same distances in either phase.

The centre column holds node banks 0 and 1 at its west edge facing the west
lane zone and node banks 2 and 3 at its east edge facing the east lane zone,
each pair stacked north and south of the core's middle. The frontier stands
beside the west node banks and faces the visited bitmap, which stands at the
north of the column beside the east node banks, across a channel of about
34 um for their logic. The column was widened from 64 to 80 um when its rows
reached 85.5% (run place_3). The stacks of the first half of the lanes stand
in the west lane zone and the rest in the east one, at both sides of their
zone facing in, at 45% of the core height. A zone with more than two stacks
takes them in pairs, one row a pair, with the rows spread evenly from 45% down
to 15% of the core height, so every lane count from 4 to 10 places (run
floorplan_lanes).

The plan puts the input writer and builder in a north strip over both lane
zones. The placement does not enforce it, because fences for the units made
timing far worse (-707 ps against +58.6 ps, run place_2). The placer puts all
lanes in the west lane zone and the builder east of the centre column, so
the stacks of lanes 2 and 3 stand about 200 um from their lanes. The
floorplan check passed in run place_4, with the centre column as the densest
zone at 69.5%.

The global route after the clock tree left 24.6% of the die over its routing
capacity, with a peak of 391% over the centre column (run route_4). The
channels of that column held 30,800 standard cells, 24,365 of them the
earlier builder's, whose wires had to leave through the few tracks that the
macros leave free. The rebuilt builder has about a seventh of those cells.
With it, the global route of run release_2 left 13,052 tracks over the
derated capacity (a quarter of each layer held back) and none over the real
tracks. The macros block M1 to M4, and M5 and M7 run north-south, so a
signal that crosses a macro column east to west has M6 alone. With a quarter
of M6 held back, the tracks over the macro columns were full, and the router
took crossing nets round the columns at several times their straight length,
which left -204.7 ps of setup after the global-route repair (run route_8).

Global routing therefore holds back a quarter of M2 to M4, which the pins
and the vias down to the cells need, and a tenth of M5 to M7. No macro may
have a pin or an obstruction on M5 to M7, which the floorplan check
verifies. On the same placement the global route then left 5,169 tracks over
the derated capacity, 3,828 of them on M6 over the macro columns, and none
over the real tracks. Setup after the global-route repair was -10.4 ps, and
detailed routing ended with no violation and +8.9 ps before the ECO rounds
(run route_8). The ECO rounds repair the slew of the remaining long nets on
the extracted wires and buffer a net on its detour where needed.

In the placement of release_2 each lane spreads over about 240 um, from the
west flank's port channels to the east lane zone, and 1,762 nets have pins
on both sides of the west flank's innermost macro, against the plan's estimate of about 820 bus
signals. Holding each lane to the lane zone of its stack, or keeping the
flanks' port channels for the banks, made placement and routing worse
(run route_8).

6.3 Pins and layers
-------------------

Pins are placed by side as follows. Pins on the north and south edges are on
M5, pins on the west edge on M4, at least two tracks apart and 2 um from the
corners.

======== ====== ===================================================================================
Side     Pins   Ports
======== ====== ===================================================================================
North    67     ``pt_valid``, ``pt_ready``, ``pt_last``, ``pt_data``, over the west lane zone
South    35     ``lbl_valid``, ``lbl_ready``, ``lbl_last``, ``lbl_data``, under the centre column
West     93     ``clk``, ``rst_n``, ``cfg_clk``, ``cfg_rst_n``, ``cfg_*``, ``test_mode``, ``scan_en``,
                ``scan_in``, ``scan_out``
East     0
======== ====== ===================================================================================

Signals route on M1 to M7. The power grid uses the M1 and M2 rails, M7
straps, M8 and M9 (section 8).

6.4 Clock distribution
----------------------

Both clocks enter at the west end. ``cfg_clk`` serves only the register port
and its side of the crossings, in the west end. ``clk`` is distributed as one
tree to every flop and macro. It has clock gates on the builder, on each lane
and on each point set, and one in every SRAM wrapper, two on the visited
bitmap. The gates of the point banks hang on their set's gate, and the gates
of the stacks on their lane's gate. Every gate is an ICGx1 cell inside a
wrapper, with its test enable on ``scan_en``. No port uses a divided clock.

The layout replaces each SRAM's gate by an ICGx4 and places it 1.5 um beside
the SRAM's clock pin, because an ICGx1 took 190 ps to drive the 25 fF pin at
SS. The SRAMs stay on their gates while the tree is built, so each gated
branch is balanced against the registers. The other gates stand at the median
of their loads. In run cts_4 the registers of ``clk`` had 16.8 ps of skew at
SS, the port registers lay within 4.7 ps of the mean latency, and the SRAM
clock pins lay 4.4 to 14.7 ps after it.


7 Clocks, modes and resets
==========================

The block has two modes, given below. The two clocks are asynchronous in
both.

========= ============= =========== ============ ============
Mode      ``test_mode`` ``scan_en`` ``clk``      ``cfg_clk``
========= ============= =========== ============ ============
func      0             0           0.937 ns     4.0 ns
shift     1             1           10 ns        10 ns
========= ============= =========== ============ ============

Logic uses synchronous reset from the synchronized reset of its own domain,
because no ASAP7 scan flop has an asynchronous reset. Each domain has a reset
synchronizer that asserts asynchronously and releases after 4 clocks. The
synchronizers hold the only flops with asynchronous reset. They are bypassed
in test mode and left out of the scan chains.

A synchronous reset reaches a flop only through a clock edge, so every clock
gate's enable is forced on while its domain's reset is asserted, and the core
reset lasts at least 4 clocks. Every flop behind a gate therefore sees reset
edges whatever its gate's enable was. ``pt_ready`` and ``lbl_valid`` are
gated directly by the asserted core reset and ``cfg_ack`` by the register
port reset, so no port accepts a transfer while the logic behind it is in
reset. What each reset alone does at the ports is given in the resia-kdc
interface, section 6.

A core reset ends all merges and completions in progress. It frees all tags
and empties the merge queue, the commit stage and the label unit's event
queue, so no label of a sector held at the reset leaves after it. The owner
field keeps its contents, which the next sector overwrites before it reads
them (section 2.3).

The configuration crosses from the register side to the core in a four-phase
level handshake whose levels both reset to 0, and every handshake carries the
complete configuration and returns a complete status snapshot, so a repeated
handshake is harmless. A synchronized core-in-reset flag lets the register
side answer accesses alone while the core is in reset. After either reset
ends, the register side resends the configuration before it acknowledges a
new access. After a core reset, ``pt_ready`` stays low until the core has the
configuration.

The eight scan chains each hold flops of one domain, seven for ``clk`` and
one for ``cfg_clk``. They are stitched after placement. In run place_4 the
``cfg_clk`` chain held 93 flops and each ``clk`` chain 4,629 or 4,630. No
chain ends on a synchronizer's first stage.


8 Power grid and IR drop
========================

The power grid rises from the M1 and M2 followpin rails to M7 straps 0.544 um
wide at a pitch of 7.2 um for each net, which M8 and M9 straps 1.6 um wide at
a pitch of 12.96 um cross. M8 runs parallel to the rails, so straps on M8
alone would cover whole rails of the other net and block their via stacks.
The 7.2 um pitch puts both supplies over every macro, the 8.36 um wide ones
too, and each macro's M4 supply bars are reached from the M7 straps above it.

Each rail may drop at most 3% of 0.63 V, or 18.9 mV, from its feed points to
any cell or macro pin. The block is flat, so the whole budget is its own. The
grid is to be fed only at the SoC's bumps, which have a pitch of 50 um for
each rail and are 16 um wide on M9. The two rails alternate, so VDD bumps are
centred at x = 25 + 50i um and VSS bumps at x = 50 + 50i um along the whole
core, in rows at y = 25 and 75 um from the core's south-west corner. A
bump's pad joins each M9 strap of its rail that it covers, over the pad's
whole height, so the IR analysis feeds each such strap at points 1 um apart
under the pad, and at no strap end. The feed points are written from the
final layout by ``flow/power_sources.py``.

The SRAMs alone draw 38.2 mW at four lanes (section 3), 61 mA per rail. A
flank's four point banks draw 12 mW, or 19 mA, from about four feed points of
each rail. The Liberty power of these macros is about the same for every
size, so with clock gating it can fall short of the stated figures, and the
analysis adds each macro's shortfall to reach at least its stated power.
Standard cell power comes from the activity of the workload run.


9 Verification view
===================

The testbench may observe the merge table by hierarchical reference and check
it in every cycle. The signals belong to module ``kdc_merge``, instance
``u_merge`` of ``kdc_expander`` (``kdc.u_expander.u_merge``), unless a row
names another module. ``TAGS`` is the parameter T of ``kdc_merge``, 16 by
default, and ``TAG_BITS`` is log2 T. Signals per tag are unpacked arrays
indexed by tag.

9.1 Signals
-----------

The signals that the testbench may observe are listed below.

================================================ ========== =========================================================
Signal                                           Width      Meaning
================================================ ========== =========================================================
``tag_state[t]``                                 2          0 free, 1 open, 2 held (``TAG_FREE``, ``TAG_OPEN`` and
                                                            ``TAG_HELD`` of ``kdc_pkg``)
``tag_root[t]``                                  TAG_BITS   root of an open or held tag
``tag_outstanding[t]``                           12         items of the tag in flight (section 9.2)
``tag_members[t]``                               12         entries pushed with the tag since it was opened
``tag_log_first[t]``, ``tag_log_last[t]``        11         log positions of the first and the last of those entries
``merge_queue_used``                             5          pairs waiting in the merge queue
``commit_valid``                                 1          a pair is in the commit stage
``commit_query``, ``commit_owner``               TAG_BITS   the pair in the commit stage
``merge_pending``                                6          ``merge_queue_used`` plus ``commit_valid``
``merge_named``                                  TAGS       bit t set while a pair in the queue or the commit stage
                                                            names tag t
``event_valid``, ``event_ready``                 1          a completion event offered to the label unit, and taken
``event_root``                                   TAG_BITS   root of the complete cluster
``event_tags``                                   TAGS       mask of the cluster's tags
``event_members``                                12         sum of the member counts over ``event_tags``
``event_log_first``, ``event_log_last``          11         log range of the cluster
``event_used`` of ``kdc_label`` (``u_label``)    6          events waiting in the label unit, 0 to T
``record_valid[t]``                              1          tag t has a kept record
``record_root[t]``                               TAG_BITS   root of the cluster of the kept record
``record_members[t]``                            12         member count of the record, valid with ``record_valid[t]``
``record_first[t]``, ``record_last[t]``          11         log range of the record, valid with ``record_valid[t]``
``record_foreign[t]``                            1          the record is closed to extension, meaningful with
                                                            ``record_valid[t]``
``retire_apply``                                 1          tag ``retire_tag`` is retired at this edge
``retire_tag``                                   TAG_BITS   the tag handed back by the dispatcher
``reroot_apply``                                 1          a root move is applied at this edge (section 1.5)
``reroot_root``, ``reroot_heir``                 TAG_BITS   the root that is moved and the tag that becomes the
                                                            root, meaningful with ``reroot_apply``
================================================ ========== =========================================================

9.2 Count events and items in flight
------------------------------------

The counts of the table change only through the event inputs of
``kdc_merge`` listed below. Each input carries at most one event a cycle,
valid for one cycle, and inputs of different kinds may meet in one cycle. An
event is counted at the clock edge at which it is valid, and the table's
registers after that edge include it.

=================================== ================== =============================================== ==================================================
Event input                         Tag                Change                                          Source
=================================== ================== =============================================== ==================================================
``open_valid``                      ``open_tag``       free to open, root itself, counts cleared,      a claim accepted by the bitmap, at the
                                                       outstanding + 1                                 dispatcher's ``op_valid``, ``op_ready``,
                                                                                                       ``op_claim``
``push_valid``, ``push_position``   ``push_tag``       outstanding + 1, members + 1, first and last    an entry written to the frontier's tail buffer,
                                                       positions                                       at the frontier's ``push_valid``
``word_valid``                      ``word_tag``       outstanding + 1                                 a hit word that is not the last of its query,
                                                                                                       taken by the dispatcher (``hit_valid``,
                                                                                                       ``hit_ready``, ``hit_last`` low, ``hit_tag``)
``resolve_valid``, ``resolve_fail`` ``resolve_tag``    outstanding - 1, with ``resolve_fail`` also     a hit word or a claim resolved
                                                       open to free
``release_valid``                   ``release_tags``   held to free for the tags of the mask, and      the label unit, after the transfer of the
                                                       the kept records of their root cleared          cluster's last label
``retire_apply``                    ``retire_tag``     open to free, root itself, counts cleared; a    the dispatcher's hand-back after a sweep
                                                       kept record that is not valid takes the tag's   (section 1.5), applied by the merge table
                                                       members, first and last positions, a valid
                                                       one adds the members and takes the last
                                                       position; the record takes the tag's root
                                                       after any commit or root move of the same edge
``reroot_apply``                    ``reroot_root``,   every open tag and every valid kept record      the merge table, while the dispatcher asks for a
                                    ``reroot_heir``    whose root is ``reroot_root`` takes the root    tag (section 1.5)
                                                       ``reroot_heir``; no count changes
=================================== ================== =============================================== ==================================================

A hit word is resolved when its bitmap result has been taken, each slot that
it set has been pushed, and each of its merge pairs has been committed or
skipped. A claim is resolved when its result has been taken and, if it set
its bit, its slot has been pushed. A claim that found its bit already set is
resolved with ``resolve_fail`` and frees its tag.

The items of tag t in flight are the following, counted from the last open
event of t.

* its claim, from the open event to the claim's resolution
* each entry pushed with tag t, from its push to the resolution of the last
  hit word of its query
* each hit word of tag t that is not the last of its query, from its word
  event to its resolution

Every query has exactly one last hit word, because the query point is always
its own hit, and the pop, the dispatch to a lane and the query pass the
entry's tag on unchanged. The items of tag t in flight therefore number its
open, push and word events less its resolve events since the last open event
of t. The testbench may also count claims, pushes and hit words at their
sources, named in the last column, and each total must then equal the count
at ``kdc_merge`` tag by tag whenever the expander is idle.

9.3 Invariants
--------------

The testbench asserts the two invariants below in every cycle in which the
core is out of reset.

1. Every open or held tag's root is a root. For each tag t that is open or
   held, with r = ``tag_root[t]``, ``tag_root[r]`` equals r and
   ``tag_state[r]`` equals ``tag_state[t]``.
2. For each root r, the sum of ``tag_outstanding[t]`` over the open and held
   tags t with ``tag_root[t]`` equal to r equals the items of root r in
   flight, which are the items of those tags (section 9.2).

It also asserts the following rules, on which the design relies.

* A pair enters the merge queue only when both of its tags are open
  (section 1.7).
* A tag becomes held only in a cycle in which each tag of its root has an
  outstanding count of zero and a clear bit in ``merge_named``.
* The tags of an event are exactly those whose root is ``event_root``, and
  ``event_members`` is the sum of their member counts and those of the kept
  records whose root is ``event_root``. ``event_log_first`` and
  ``event_log_last`` are the smallest first and the largest last position
  over the same tags and records.
* A tag is retired only in a cycle in which it is open, is not its own root,
  has an outstanding count of zero and a clear bit in ``merge_named``, and
  either has no valid kept record or has one whose root equals the tag's
  root and whose ``record_foreign`` bit is clear, all values before the
  edge. At that edge a record that was not valid becomes valid with the
  tag's member count, its first and last positions and its root, and a
  valid record adds the tag's member count, takes the tag's last position
  and keeps its first. In both cases the record's root is the root that the
  tag's root takes at that edge by a commit or a root move, or the tag's
  root when neither moves it, and ``record_foreign`` is clear after the
  edge.
* A root move is applied only in a cycle in which ``commit_valid`` is low,
  ``reroot_root`` is an open tag that is its own root and has an outstanding
  count of zero, and ``reroot_heir`` is another open tag whose root is
  ``reroot_root`` and whose outstanding count is not zero, all values before
  the edge. After the edge every tag that was open with root
  ``reroot_root``, ``reroot_root`` itself included, and is still open has
  the root ``reroot_heir``, and so has every valid kept record whose root
  was ``reroot_root``. A tag retired at the same edge is free with its own
  root. No state, count or other root changes by the move.
* ``record_foreign[t]`` is set after an edge at which ``release_valid``
  frees tag t with a nonzero member count, is cleared after a core reset and
  after a retirement of t, and changes at no other edge.
* The root of every kept record is an open or held root, and a record
  follows the commits and root moves of its root as the open tags do.
* Events are released in the order in which they were taken. At each
  release the label transfers of the sector up to the cycle before it number
  the member sums of the events released so far, this one included.
* The items of a tag are never negative.
* In the first cycle after a core reset all tags are free, no kept record is
  valid, no ``record_foreign`` bit is set, ``merge_pending`` is zero and
  ``event_used`` is zero.


10 ECO 1: sector period register
================================

Release 1.1 is release 1.0 changed by ECO 1, made at commit 4b9c9d9 on
release 1.0's routed database. Release 1.2 carries the same change in its
RTL and is laid out anew, so this section describes release 1.1 alone. ECO 1
adds the read-only PERIOD
register at address 0x7, the ``clk`` cycles between the two latest
``lbl_last`` transfers, and raises the block identifier to 0x4B44_4302
(revision 2). The register and its rules are given in the resia-kdc
interface, section 4.3. Software that sets RADIUS and MIN_SIZE reads it to
see whether the block keeps up with the lidar's sector interval.

10.1 Logic
----------

The change touches three units and the top level.

=================== ===================================================================================
Unit                Change
=================== ===================================================================================
``kdc_sector_ctrl`` new output ``period_last`` [23:0]. A 24-bit counter ``period_count`` counts the
                    ``clk`` edges since the last ``sector_done`` or since the reset ended, saturating
                    at 0xFF_FFFF. ``sector_done`` (one cycle after the ``lbl_last`` transfer) loads
                    the count into ``period_last`` and restarts the counter at 1, so both count up
                    to the transfer's edge. ``rst`` clears both. The counter steps byte by byte,
                    with two registered carries (``period_carry``), so no carry ripples beyond
                    eight bits in one cycle.
``kdc_cfg_core``    new input ``period`` [23:0] and output ``status_period`` [23:0], taken into the
                    status snapshot with the other four values in the same cycle.
``kdc_reg_port``    new input ``status_period`` [23:0]. Address 0x7 joins the status reads that go
                    through the core's snapshot, its read multiplexer returns ``{8'd0,
                    status_period}``, and the identifier constant changes two bits (0x...01 to
                    0x...02). While the core is in reset the local answer for 0x7 is 0.
``kdc``             wires ``period_last`` to ``period`` and ``status_period`` between the units.
=================== ===================================================================================

The added flops are 74: 24 of the counter, its 2 carries and 24 of
``period_last`` in the sector control, and 24 of ``status_period`` in the
core side's snapshot.

The size of the change is given below (runs eco_1 and eco_3).

=================================================== ===========
Item                                                Count
=================================================== ===========
Cells of the patched RTL's synthesis                104,715
Cells of the ECO netlist (new and changed cones)    456
Flops of the ECO netlist                            74
Registers rewired to a new next state               28
Cells added to the layout (goal: at most 912)       459
Cells removed, moved or resized                     0
=================================================== ===========

The new flops are all on the ungated ``clk``. ``status_period`` joins the qualified crossing
of the status snapshot: the core holds it while its acknowledge level is
high, and the register side loads ``cfg_rdata`` from it only after the
synchronized acknowledge.

10.2 Method
-----------

ECO 1 is made on release 1.0's routed database before fill, so that the
placement, pins, outline and timing of the rest of the block stay as signed
off. The frozen RTL, testbench and scripts of release 1.0 stay as they are,
and the build still makes and signs off release 1.0. The change itself lives
in eco/ as a patch to the RTL, the testbench and the tests, which the build
applies to a copy, with the ECO netlist of the added and changed logic and
the script that makes it.

The ECO netlist is derived from the patched RTL: the patched RTL is
synthesized whole, and the fan-in cones of the new registers and of the
registers whose next state changed are copied out of it, down to the
registers and ports that both netlists share. The ECO script, part of the
layout scripts, then adds these cells to the database, places them in free
sites next to their loads, hangs each new flop on a leaf of the ungated
``clk`` tree, makes it a scan flop and deals the new flops out over the
``clk`` chains 1 to 7, routes the touched nets, and repairs timing with every
start cell locked. The final stage of the flow then fills, extracts and
writes the ECO layout.
