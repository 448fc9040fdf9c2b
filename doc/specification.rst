=======================
resia-kdc specification
=======================

resia-kdc (top module ``kdc``) is the kd-tree Euclidean clusterer of the lidar
perception SoC. It clusters one sector of up to 2,048 points at a time. Points
arrive in input order and are written into one of two point sets, where a
builder turns them into a kd-tree while the other set is being clustered.
Clustering is a breadth-first flood fill driven by radius queries on the
tree, run by eight query lanes with four queries each. The block is flat, on
ASAP7, with 22 SRAM macros and about 80,000 placed standard cells.

The main figures are listed below.

==================================== =============================================================
Item                                 Value
==================================== =============================================================
Core clock ``clk``                   0.937 ns (1.067 GHz) at SS, 0.63 V, 100 C, 5% OCV
Register port clock ``cfg_clk``      4.0 ns (250 MHz), asynchronous to ``clk``
Scan shift                           10 ns on both clocks
Uncertainty                          28 ps setup, 8 ps hold, hold also checked at FF
Sector                               1 to 2,048 clustered points of 64 bits
Query lanes ``LANES``                8, accepted range 4 to 10 after trial synthesis
Throughput                           at most 13,000 cycles per 2,048-point workload sector
Macros                               22 (section 3), 14,981 um²
Standard cells                       about 80,000 instances, about 11,000 um²
Core                                 about 410 by 103 um, 4:1, long side east-west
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
Points are ranked by coordinate and then by current position, so ties split
exactly.

Leaf k of size s stores its points in slots 4k to 4k + s - 1. A leaf therefore fills its own
two aligned words 2k and 2k + 1, which lie in banks 0 and 1 for even k and in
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

A query for point q with radius r starts at the root. At an internal node of
axis a it visits the left child when q[a] - r is at most the split and the
right child when q[a] + r is at least the split. This arithmetic is 18-bit
signed, because q[a] + r reaches 32,767 + 4,095. The walk is depth first, left
child first, with the other child on a per-query stack, so hits come out in
increasing slot order.

A leaf point p is a hit when each of its coordinate differences from q
(dx, dy, dz) is at most r in magnitude and dx² + dy² + dz² is at most r².
The per-axis test rejects most points early and bounds each square to 24
bits, so the sum fits 26 bits. The query point is
always its own hit.

1.4 Expansion
-------------

The expander seeds a cluster with the lowest unvisited valid slot of the
expand set, marks it visited and pushes it on the frontier. Each entry popped
from the frontier issues one radius query. A query collects its hits as pairs
of bitmap word and mask, one pair per 64-slot word, and each pair becomes one
masked test-and-set on the visited bitmap. The points pushed are
mask & ~old, computed once per operation, so a point is pushed exactly once
even when two lanes hit it in the same cycle.

An outstanding-work counter rises at each pop and at each hit word that
leaves a lane, and falls when that item has been resolved. A cluster is
complete only when the counter is zero, every query context is idle, and both
the frontier SRAM and its write buffer are empty. The seed search reads the
bitmap through the same write bypass as the test-and-set, so it sees every
resolved operation, including one whose write is still in flight.

The frontier also serves as the member log of the open cluster. When the
cluster is complete, the label unit reads its members from the log, decides
acceptance against the minimum size, gives accepted clusters the next ID,
fetches each member's index from the point set and sends the labels.

1.5 Look-ahead
--------------

Idle contexts run look-ahead queries for the next unvisited slots above the
current seed, without marking them. A look-ahead query whose only hit is its
own point proves that point isolated, because the distance test is
symmetric. The point is then marked through an isolate operation and labelled
at once as a cluster of one.

A look-ahead query with other hits keeps up to four hit words in a table.
When its point becomes the next seed, the stored words are used as the seed's
first query. A stored result stays valid while other clusters grow, because a
query's hits depend only on the points, and marking happens when the words
are used. A look-ahead query with more than four hit words is marked
incomplete. Using only four of its words would lose the neighbours in the
others and split the cluster, so an incomplete entry is discarded and the
point is queried again in full when it becomes the seed.

Look-ahead changes only timing. Cluster membership is the set of connected
components of the graph whose edges join points within r, and the reference
model computes it both by brute force and through the tree.


2 Units and pipelines
=====================

Each unit is one or more modules, one module per file. The units are listed
below with their memories and planned latencies. Figures marked planned are
the values the RTL is designed to, and will be replaced by measured values.

================ ===================================================== ============================= ==================================================
Unit             Function                                              Memories                      Latency and rate
================ ===================================================== ============================= ==================================================
Query lane       four query contexts, tree walk with a stack, local    one 64x28 stack               one distance test per cycle, node visit 5 cycles
                 copy of levels 0 to 4, distance test, hit words                                     from a node bank and 1 to 2 locally (planned)
Input writer     pairs points into words, counts N, drops overflow     fill set's point banks        one point per cycle
Builder          radix select of the median, streaming partition,      fill set's point banks,       about 1,024 cycles per large level (planned)
                 register engine for nodes of 64 points or fewer       node banks (write)
Point banks      two sets of four banks, set ownership muxes           8 x 256x128                   read data one cycle after the access
Point crossbar   lanes, query point fetch and label index fetch to     none                          about 5 cycles request to data (planned)
                 the four banks of the expand set, round-robin
Node banks       node i in bank i mod 4, lane reads first, builder     4 x 256x32                    read data one cycle after the access
                 writes through a small queue
Node crossbar    lanes and the level copy reader to the node banks     none                          part of the 5-cycle node visit
Visited bitmap   masked test-and-set with write bypass, seed search,   one 64x64 1R1W, write mask    one operation per cycle, back-to-back on one word
                 clear of the fill half with invalid slots marked
Frontier         queue of 11-bit slots, eight per word, member log     one 256x128                   eight entries per word, one word access per cycle
Dispatcher       seed search, look-ahead issue and table, pop, query   none                          one issue per cycle
                 point fetch, issue, outstanding-work counter
Label unit       acceptance, IDs, index fetch, label stream            none                          one label per cycle
Sector control   set ownership, tree and bitmap halves, snapshots      none
Register port    registers, four-phase handshakes, reset               none                          an access in at most 64 ``cfg_clk`` cycles
                 synchronizers
================ ===================================================== ============================= ==================================================

2.1 Query lane
--------------

A lane keeps four contexts, each with its query point, its precomputed
q[a] - r and q[a] + r for every axis, its stack pointer and its current node.
Levels 0 to 4 (heap indices 1 to 31) are read from a register copy that is
loaded in one broadcast pass at the set change, so a node visit there takes
one or two cycles. Deeper nodes are read from the node banks. The node visit
loop from a node bank takes five cycles (section 5.2).

The stack is one 64x28 macro per lane, 16 entries per context, of which a
walk of depth 9 uses at most nine. The top entry of each context is also held
in a register, so a pop does not wait for the macro (planned).

The distance test is a three-stage pipeline (planned): subtraction, absolute
value and per-axis compare, then the three 12-bit squares in a stage of their
own, then the sum and the compare with r², which is computed once per query.
Hits are gathered into one mask per bitmap word and leave the lane in
increasing word order, the last word of a query flagged.

The lane's work per query sets the context count. A query of the workload
makes about 12 node visits below level 5 at 5 cycles each, about 5 visits in
the local copy at 1 to 2 cycles each, and 32 distance tests, which is about
100 cycles of which 32 use the test unit. About three contexts therefore keep
the test unit busy, and four leave a margin for bank conflicts.

2.2 Builder
-----------

The builder works in place on the fill set's four banks. Each node of more
than 64 points takes a 256-bin radix select in two passes (high byte, then
low byte), counting eight keys a cycle (four banks of two slots). A two-level
prefix over the bins finds the median bin in a few cycles instead of a
256-cycle scan. A streaming partition then moves exactly the left count of
section 1.2 to the left. Nodes of 64 points or fewer go to a register engine,
which also moves the points from packed order to the aligned leaf layout.
Node words go to the node banks through a small queue behind lane reads.

2.3 Visited bitmap
------------------

The bitmap holds one bit per slot of both sets, 64 words of 64 bits, with word
{set, w5} covering slots 64·w5 to 64·w5 + 63. Every operation reads its word,
forms the new word and pushed mask, and writes with the mask. A write still
in flight is bypassed to a following read of the same word, because the
macro returns the old word when a read and a write of one word meet in a
cycle. The clear of the fill half writes each word with its invalid-slot mask
in cycles without a test-and-set write, and ends before the set change.


3 Memories
==========

The block holds 22 macros of four types from the kit. The sizes are those of
the kit's LEF abstracts, and the power figures are the stated values that the
IR analysis uses as a minimum.

=================== ===================== ====== ============= ============ ============ ==========
Use                 Macro                 Count  Size (um)     Area (um²)   Total (um²)  Power (mW)
=================== ===================== ====== ============= ============ ============ ==========
Point banks         fakeram_256x128       8      16.72 x 84    1,404.48     11,235.84    3.0 each
Frontier            fakeram_256x128       1      16.72 x 84    1,404.48     1,404.48     3.0
Node banks          fakeram7_256x32       4      8.36 x 42     351.12       1,404.48     1.5 each
Lane stacks         fakeram7_64x28        8      14.63 x 6     87.78        702.24       1.0 each
Visited bitmap      fakeregfile_64x64     1      8.36 x 28     234.08       234.08       1.2
Total                                     22                                14,981.12    42.2
=================== ===================== ====== ============= ============ ============ ==========

The capacities follow from section 1. A point set of 2,048 slots is 1,024
words of 128 bits in four banks of 256. Both trees of up to 511 internal
nodes fit the 1,024 words of the node banks. The frontier holds 2,048
entries of 11 bits, eight to a word. The bitmap holds 4,096 bits for both
sets. With ``LANES`` from 4 to 10 the stack count, and so the macro count,
runs from 18 to 24.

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

4.2 Expansion
-------------

A workload sector needs 2,048 queries of 32 tests, or 65,536 tests, which
take 8,192 cycles with eight lanes at one test per cycle.

The point banks set a second bound. With aligned leaves a visited leaf of
three or four points costs two word reads, so a 9-level tree of 1,537 to
2,048 points costs 1,024/N reads per test on average, which is 0.5 at 2,048
points and 0.53 at 1,932 points. At the same tests per query the test reads
stay near 32,768 for every N and the fetches fall with N, so the full sector
is the bound. The tests of a full sector need 32,768 reads, and the query
point fetches and label index fetches add 2,048 each, a total of 36,864 reads
or 9,216 cycles over four banks. 13,000 cycles therefore needs at least 71% of the bank cycles
used, with start-up, hand-over and arbitration losses included.

The other resources have more margin. About 12 node reads per query below
level 5 give 24,600 reads per sector, or 6,150 cycles over four node banks
(47% of 13,000). The visited bitmap takes one operation per hit word, about
3,000 to 4,000 per sector, under a third of its cycles. The frontier takes
about 770 word accesses per sector (256 each for pushes, pops and the member
log), and the label unit sends 2,048 labels.

4.3 Build
---------

The next sector is received and built while the current one is clustered, so
input and build together must also fit in 13,000 cycles. Input takes 2,048
cycles at one point per cycle, and the set change with the copy of 31 nodes
takes about 50 cycles, which leaves 10,900 cycles for the build.

Each of the five large levels (nodes of more than 64 points, depths 0 to 4)
reads every point twice for the radix select, 2 x 256 cycles at eight keys a
cycle, and reads and writes every word once for the partition, 2 x 256 cycles
over four banks. That is about 1,024 cycles a level, or 5,120 cycles. A plain
bin scan would have added 256 cycles per select, about 15,900 cycles over 31
nodes, and the two-level prefix reduces it to a few cycles per select. The
register engine then has about 5,780 cycles for depths 5 to 8 and the move to
the aligned layout, about 180 cycles for each of the 32 nodes of 64 points.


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

A query's node visit from a node bank takes five cycles from one request
register to the next. The stages are listed below (planned).

====== ================ =================================================================== ===========
Cycle  Stage            Path                                                                Left (ps)
====== ================ =================================================================== ===========
1      arbitration      lane request register, round-robin grant per node bank, address     784
                        select, bank address register
2      SRAM read        bank address register, 2:1 mux with the builder's queued write,     759
                        macro pins (50 ps setup)
3      return mux       macro clock-to-output (218 ps), 4:1 bank select at the lane,        666
                        arrival register
4      split test       arrival register, compare with q[a] - r and q[a] + r, decision      784
                        register
5      stack update     decision register, next heap index, push or pop from the top        784
                        register, request register
====== ================ =================================================================== ===========

The node banks stand in the centre column between the two lane zones, so no
node path is longer than about 120 um. The 18-bit compares of cycle 4 are
against values precomputed at issue, about six levels of logic.

5.3 Point bank paths
--------------------

Point banks stand on the flanks, so a lane can be up to about 290 um from a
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
two-flop synchronizers.


6 Floorplan
===========

6.1 Outline and area
--------------------

The macros take 14,981 um² and the standard cells about 11,000 um², 25,981
um² together. At the starting utilization of 62%, counted over all instances
with the macros included, the core needs 41,905 um², which at 4:1 is 409 by
102.4 um. The core is therefore about 410 by 103 um. The 256x128 macros are 84 um tall and stand
upright across the core height, which leaves 19 um (70 rows of 0.27 um) for
the rows above and below them. The standard cells fill about 40% of the
27,249 um² outside the macros, and the rest holds the macro halos, the port
channels and the repeaters of the crossbar buses.

Macros keep orientation R0 or MY, so their pins, all on one M4 edge, face the
logic they serve. M5 to M7 can cross over the macros, and M1 to M4 cannot.

6.2 Zones
---------

The core is divided from west to east into the zones below. The widths are
first estimates and will be set from the trial synthesis area of each unit.

============== ====== ========== =========== ========== ==========================================================
Zone           Width  Area       Macros      Free       Contents
               (um)   (um²)      (um²)       (um²)
============== ====== ========== =========== ========== ==========================================================
West end       25     2,575      0           2,575      register port, crossings, reset synchronizers, clock entry,
                                                        scan ports
West flank     95     9,785      5,618       4,167      bank pairs (A0, B0) and (A1, B1), each pair face to face
                                                        around a port channel of its registers and muxes
Centre west    75     7,725      351         7,374      lanes 0 to 3 with their stacks, under a north strip holding
                                                        the input writer and builder
Centre column  45     4,635      3,043       1,592      frontier, node banks and visited bitmap, with the dispatcher
                                                        and label unit at the south edge
Centre east    75     7,725      351         7,374      lanes 4 to 7 with their stacks, under the north strip
East flank     95     9,785      5,618       4,167      bank pairs (A2, B2) and (A3, B3)
Total          410    42,230     14,981      27,249
============== ====== ========== =========== ========== ==========================================================

The centre column holds the frontier (16.72 um wide), the node banks as two
columns of two (16.72 um) and the visited bitmap (8.36 um), 41.8 um of macro
width. The column is therefore 45 um wide, and each lane zone is 75 um. Each flank holds four 16.72 um macros, 66.9 um of its 95 um, and two
port channels of about 14 um.

Each set has two banks on each flank, so the builder and the lanes see the
same distances in either phase. Both port channels of a flank send their
buses across its innermost macro, about 410 signals each (128 read data and
9 address and enable bits for the crossbar, 128 read data, 128 write data and
10 address and control bits for the builder, and their gates). The 1,312 M6
tracks over an 84 um macro carry these 820 signals at 63% use, with the rest
in the rows above and below. Congestion there and each zone's density after
global placement are measured before the floorplan is accepted.

6.3 Pins and layers
-------------------

Pins are placed by side as follows.

======== ====== ===================================================================================
Side     Pins   Ports
======== ====== ===================================================================================
North    67     ``pt_valid``, ``pt_ready``, ``pt_last``, ``pt_data``, over the input writer
South    35     ``lbl_valid``, ``lbl_ready``, ``lbl_last``, ``lbl_data``, over the label unit
West     93     ``clk``, ``rst_n``, ``cfg_clk``, ``cfg_rst_n``, ``cfg_*``, ``test_mode``, ``scan_en``,
                ``scan_in``, ``scan_out``
East     0
======== ====== ===================================================================================

Signals route on M1 to M7. M8 and M9 carry only the power grid.

6.4 Clock distribution
----------------------

Both clocks enter at the west end. ``cfg_clk`` serves only the register port
and its side of the crossings, in the west end. ``clk`` is distributed as one
tree to every flop and macro, with clock gates on each lane, the builder, each
SRAM, each bank port group and the label unit. Every gate is an ICGx1 cell
inside a wrapper, with its test enable on ``scan_en``. No port uses a divided
clock.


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

The configuration crosses from the register side to the core in a four-phase
level handshake whose levels both reset to 0, and every handshake carries the
complete configuration and returns a complete status snapshot, so a repeated
handshake is harmless. A synchronized core-in-reset flag lets the register
side answer accesses alone while the core is in reset. After either reset
ends, the register side resends the configuration before it acknowledges a
new access, and ``pt_ready`` stays low until the core has it.

The eight scan chains each hold flops of one domain, seven for ``clk`` and
one for ``cfg_clk`` (planned). No chain ends on a synchronizer's first stage.


8 Power grid and IR drop
========================

The power grid has straps on M8 and M9 over the M1 followpin rails. Each rail
may drop at most 3% of 0.63 V, or 18.9 mV, from its feed points to any cell or
macro pin. The block is flat, so the whole budget is its own.

The grid is fed only at the SoC's bumps, which have a pitch of 50 um for each
rail and are 16 um wide on M9. The two rails alternate, so VDD bumps are
centred at x = 25 + 50i um and VSS bumps at x = 50 + 50i um (i from 0 to 7),
in rows at y = 25 and 75 um from the core's south-west corner. That gives 16
feed points per rail. The IR analysis connects the supply at these feed
points alone and at no strap end.

The SRAMs alone draw 42.2 mW (section 3), 67 mA per rail. A flank's four
point banks draw 12 mW, or 19 mA, from about four feed points of each rail.
The Liberty power of these macros is about the same for every size, so with
clock gating it can fall short of the stated figures, and the analysis adds
each macro's shortfall to reach at least its stated power. Standard cell
power comes from the activity of the workload run.
