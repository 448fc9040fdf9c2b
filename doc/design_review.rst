=============
Design review
=============

The plan of resia-kdc was reviewed before design work, from the requirements
and the plan alone. Concrete cases were worked through it step by step and
its budgets were recomputed, and only faults that a failing case shows were
kept. The plan was fixed for every finding. A second reading of the fixed
plan found four more cases (S1 to S4), which were fixed the same way. The
throughput model, once held to the RTL, showed one more (R15), on which the
first design missed its throughput goal. The revised expander fixes it
(Revision of the expander, below), and the workload run of the testbench
now measures 19,265 cycles per sector against the goal of 21,200 (run
release_6).

The findings are listed below with the fix as built. The last column names
what covers each one: a run of the top-level testbench by its arguments, a
unit bench or check by its make target, the throughput model run, or a
sign-off check.

.. list-table::
   :header-rows: 1
   :widths: 16 34 8 26 16

   * - Finding
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - R1 One open cluster starves the lanes
     - A seed query runs alone for about 85 cycles with 1 of 32 contexts busy.
       A sector of 30 objects and 90 fragments takes about 14,500 cycles, and
       an all-noise sector about 188,000.
     - serious
     - First fixed by look-ahead queries on idle contexts. The revised
       expander replaces look-ahead by up to 16 clusters open at once, which
       merge when they touch (R15, second round below).
     - throughput model run, ``+test=workload``, ``+test=stress``,
       ``make unit-expander``
   * - R2 Completion ignores hits in flight
     - In a chain a, b, c with minimum size 3, b's last test hits c as its
       context retires. The cluster closes as {a, b} before c is marked.
     - serious
     - Outstanding-work counter, idle contexts and an empty frontier and
       write buffer before completion. The seed search probes through the
       bitmap's operation pipeline.
     - ``+test=chain`` (case r2_chain), ``+test=random +seed=1``
   * - R3 Visited rate and double pushes
     - One operation per hit makes 22,528 per sector. Two lanes hitting one
       slot in one cycle both see it clear and push it twice.
     - serious
     - One masked test-and-set per hit word, pushed = mask & ~old, computed
       once per operation.
     - ``+test=chain`` (case r3_hot_slot, dense knots),
       ``+test=random +seed=1``, whose checker rejects a second label of a
       point
   * - R4 Configuration not held per sector
     - A radius written from 50 to 30 during expansion changes later queries.
       After ``rst_n`` alone the core uses 50 while RADIUS reads 150.
     - serious
     - Snapshot per sector at its first point. The register side resends the
       configuration after each reset, and ``pt_ready`` waits for it.
     - ``+test=stalls +seed=2``, ``+test=chain``, ``+test=random +seed=1``,
       ``+test=resets +seed=3``, ``+test=registers``
   * - R5 Toggle handshake breaks on a one-sided reset
     - After an odd number of accesses ``cfg_rst_n`` alone leaves the toggles
       unequal. The core runs a phantom access and a later write is
       acknowledged before it arrives.
     - serious
     - Four-phase level handshake with both levels reset to 0, synchronized
       core-in-reset flag, defined answer while the core is in reset.
     - ``+test=resets +seed=3``, ``+test=registers``
   * - R6 Transfers at the reset edge
     - ``rst_n`` falls with ``pt_valid`` high and a registered ``pt_ready``
       still 1, so a point enters logic in reset. The sector's tail is then
       taken as a new sector.
     - serious
     - ``pt_ready`` and ``lbl_valid`` gated directly by the asserted reset.
       The first point after ``rst_n`` starts a sector.
     - ``+test=resets +seed=3``, ``+test=limits``
   * - R7 Misaligned leaves cost bank reads
     - At N = 2,047 every leaf from k = 1 spans three words, 0.75 reads per
       test and 13,304 bank cycles.
     - serious
     - Each leaf in its own aligned words 2k and 2k + 1, leaf sizes in the
       nodes of depth D - 1, empty slots marked visited.
     - ``+test=sizes`` (2,047, 2,000 and 1,800 points), ``+test=small``
       (every size from 1 to 140 and odd sizes to 700, leaves of unequal
       size), ``make unit-builder``, throughput model run
   * - R8 Centre zones do not fit
     - The 84 um frontier cannot stand in a 51 um half zone, and the lane
       half fills to about 90% while the builder half is 40% full.
     - serious
     - Centre macro column, 80 um wide, with a lane zone west and east of
       it. The builder's north strip is not enforced, because unit fences
       took the slack to -707 ps (run place_2). The global route still
       overflows over the column (run route_4). The macros block M1 to M4,
       so signals crossing the column east to west have only M6, and the
       router took some of them round it, up to six times their straight
       length. The ECO round buffers such a net on its detour (run
       release_2).
     - ``make check_floorplan``, ``make congestion``, sign-off
       electrical check
   * - R9 SRAM power understated
     - The Liberty gives every macro about 2.9 mW when clocked each cycle.
       With free-running stacks, node banks and bitmap the macros draw
       69 mW against the stated 42 mW.
     - serious
     - A clock gate in every SRAM wrapper. The IR analysis uses at least the
       stated power per macro and feeds the grid at the bump pitch.
     - sign-off power and IR checks, a script comparing each macro's power
       with its stated figure
   * - R10 Shared single-port memories
     - The builder writes node 37 to node bank 1 in the cycle in which lane 4
       reads node 205 there. The bitmap clear needs the busy write port.
     - minor
     - Lane reads first and builder writes queued. The bitmap clear uses idle
       write cycles and ends before the set change.
     - ``+test=workload``, the node banks' assertion that a queued write is
       never replaced
   * - R11 Build budget and bin scan
     - A 256-bin scan, twice for each of 31 large nodes, takes about 15,900
       cycles.
     - minor
     - No bin scan. A 16-bin select in four passes of four bits counts eight
       keys a cycle into cumulative counters whose signs give the bin. The
       build of 2,048 points takes about 20,100 cycles, hidden under
       expansion of over 60,000, in place of the 10,900-cycle budget, which
       returns if expansion is brought near 13,000 cycles.
     - ``make unit-builder``, ``+test=workload`` (``FIGURE build_cycles``),
       throughput model run
   * - R12 Kit SRAM models unusable
     - Two models OR their writes, one is empty and the register file has
       single-port pins, so the first partition corrupts the points.
     - minor
     - Own models for the four macro types, named in the sign-off
       configuration.
     - ``make unit-macros``
   * - R13 Label and ID rules ambiguous
     - A sector of 2,050 points, and clusters of 5, 1 and 4 points with
       minimum size 3.
     - minor
     - The first 2,048 points get one label each, later ones none and the
       overflow bit. Clusters below the minimum take no ID.
     - ``+test=limits`` (case r13_overflow), ``+test=chain`` (case
       r13_sizes)
   * - R14 Coordinates at the range limits
     - q[a] + r with q[a] = 32,767 and r = 4,095 overflows 16 bits.
     - minor
     - Split and distance arithmetic in 18 bits, signed.
     - ``+test=limits`` (case r14_limits)
   * - R15 Expansion is bound by query latency
     - The cycle model, written before the RTL and then held to it within
       1%, gives 64,781 cycles per workload sector at four lanes and 64,322
       at eight, and the workload run of the testbench measures 65,205.
       Each breadth-first level of the one open cluster waits for the
       queries of the level before it, and a query takes about 155 cycles,
       so the banks are used 14% of the time. Look-ahead with replay of
       stored results at a pop and a table of 32 entries reaches 49,464. A second open cluster gives 35,137, and more than eight stop
       helping at about 21,400.
     - serious
     - Fixed by the revised expander of the second round: up to 16 tagged
       clusters at once with merging, a shorter query and a faster builder.
       The goal was re-derived for four lanes as 21,200 cycles (V4).
     - throughput model run, ``+test=workload``
   * - S1 Look-ahead with more than four hit words
     - A look-ahead query hits five words and keeps four. When its point
       becomes the seed, the neighbours in the fifth word are never pushed
       and the cluster splits.
     - serious
     - First fixed by flagging such a result incomplete. Look-ahead is
       removed in the revised expander, so the case no longer arises. The
       case's sector stays in the testbench as a dense sector.
     - ``+test=random +seed=1`` (case lookahead_five_words)
   * - S2 Reset behind closed clock gates
     - A flop behind a gate whose enable is low sees no clock edge during
       reset and keeps its power-up value.
     - serious
     - Every gate enable forced on while its domain's reset is asserted, and
       the core reset stretched to at least 4 clocks.
     - ``make reset_random``, ``make xcheck``, ``+test=resets +seed=3``
   * - S3 Register access hangs while the core is in reset
     - A status read during ``rst_n`` waits for a handshake that the core
       never answers, so ``cfg_ack`` never comes.
     - serious
     - The register side acknowledges alone while the core is in reset and
       sends the configuration after the core reset ends.
     - ``+test=resets +seed=3``
   * - S4 Length of ``cfg_ack`` undefined
     - A ``cfg_ack`` two cycles long completes the next back-to-back write
       too, so that write is lost.
     - serious
     - ``cfg_ack`` high for exactly one ``cfg_clk`` cycle per access.
     - ``+test=resets +seed=3``, ``+test=registers``,
       ``+test=random +seed=1``

Revision of the expander
------------------------

The first design signed off every check but the throughput goal. Its
expander was revised to let up to 16 clusters grow at once and merge, with a
shorter query and a faster builder (specification, sections 1.4 to 1.7 and
4.5). The revision was reviewed three times: the plan of the revision from
the requirements and the plan (V1 to V5), the design as it had landed (L1 to
L4), and the revised specification, by a reviewer who had only it and the
requirements (W1 to W8). The findings are listed below with their fixes.

.. list-table::
   :header-rows: 1
   :widths: 16 34 8 26 16

   * - Finding
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - V1 Tags freed before the labels are read
     - Cluster X (tag 3, log entries 40 and 47) completes while an earlier
       300-point cluster is labelled. Tag 3 is reopened at log position 120,
       and the label unit then finds only the new entry, so X's points are
       never labelled.
     - serious
     - A complete cluster holds its tags and table entries until its last
       label has been transferred.
     - ``+test=stress`` (case v1_large_first, ``lbl_ready`` low for 1,000
       cycles inside a 300-point cluster; every point isolated),
       ``make merge_view`` (release order and label counts)
   * - V2 Merge-table updates that meet or overlap
     - A retire and a merge of the same root in one cycle both read the old
       count, and the root never completes. Three merges decided on stale
       roots leave no tag its own root.
     - serious
     - One commit stage that resolves both roots from the current table and
       skips equal roots. Counts are kept per tag and never move at a merge.
     - ``make merge_view`` (every-cycle invariants on the chain and stress
       runs), ``+test=chain`` (case v2_near_pair, the second claim swept one
       cycle a step over seven gaps), ``make unit-expander``
   * - V3 Tag count, storage and cell budget
     - At 16 tags in slot order the model gives 28,185 cycles; at 64 tags the
       log holds 1,792 entries and the fence overflows it; at 32 the owner
       field needs about 19,000 cells.
     - serious
     - A seed search that claims untouched words and groups first, which
       brings 16 tags to 19,250 cycles in the model. The owner field is in
       flops. Synthesis gives 102,871 cells, 2.9% over the budget of about
       100,000 and inside sign-off's fit; nothing was cut or padded.
     - throughput model run, run trial_size_2, ``+test=stress`` (fence at
       16 tags)
   * - V4 Goal re-derivation and its margin
     - A 19,000-cycle build alone sets an eight-lane period near 21,100, so
       a design at 21,200 for four lanes does not meet 13,000 at eight. A
       155-cycle query leaves a latency floor of 19,840.
     - serious
     - Goal of 21,200 at four lanes kept as the tighter reading, build budget
       stated per sector size, query shortened.
     - throughput model run, ``+test=workload`` (19,265 cycles, build 16,579)
   * - V5 One absorbed root merged twice from one hit word
     - Tags b and c share root b. A query of root a hits slots of both, b's
       counts are added twice and the cluster never completes.
     - serious
     - Pairs are resolved from the current table in the commit stage, which
       skips a tag whose root is already the query's. No count moves.
     - ``+test=chain`` (case v5_chains, seven skips seen),
       ``make unit-expander`` (case joint_root)
   * - L1 One open cluster leaves the lanes idle
     - 14% bank use, and eight lanes give the same time as four.
     - serious
     - Up to 16 clusters at once; the model gives 46% bank use and 91% of
       the contexts busy.
     - throughput model run, ``+test=workload``
   * - L2 A node visit below level 5 takes 6 cycles
     - The requirements allow 5; with one leaf in flight a query takes about
       155 cycles.
     - serious
     - The split takes the node from the return register, and a context
       requests its next leaf before the last one's words return.
     - ``make unit-lane`` (directed walk timed to the cycle), run lane_1
   * - L3 Crossings of the centre column fail before the ECO rounds
     - Global route -204.7 ps and detailed route -137 ps of setup, on nets
       detoured round the macro columns.
     - serious
     - Global routing holds back a tenth of M5 to M7 instead of a quarter,
       so M6 over the macros takes the crossings. The revised netlist reads
       -37.0 ps after the global-route repair and +49.2 ps at detailed route.
       1,474 tracks stay over the router's derated capacity, none over the
       real tracks.
     - runs route_8 and release_4, ``make check_floorplan`` (no macro on M5
       to M7)
   * - L4 Wire delay estimate reads 35% low
     - Median error 36.9% and 95th percentile 76.1% against 10% and 25%.
     - serious
     - Per-layer RC at the routed spacing and the kit's via resistance
       (runs measure_3 and measure_4). The error left lies in the estimates'
       topology; the target is not met and stands in signoff/pending.
     - ``make measure_wire_rc``, runs measure_3, measure_4 and route_9
   * - W1 Seed search hangs in small sectors
     - At 1,000 points the words above the tree are all invalid; a claim of
       slot 1,024 fails, touches nothing and repeats for ever.
     - serious
     - Only words and groups inside the tree take part, and every claim,
       failed ones too, touches its group.
     - ``make unit-expander`` (sizes 63, 64, 1,000 and 1,024),
       ``+test=small`` (every size from 1 to 140, others up to 700)
   * - W2 Stale roots of free tags
     - A reopened tag keeps the root and counts of its merged past; its
       event takes another cluster's members and labels them twice.
     - serious
     - A freed tag becomes its own root with cleared counts; commits move
       open tags only; an open wins over a commit in one cycle.
     - ``make merge_view`` (free tags own root, cleared counts),
       ``+test=chain`` (tags reused after merges)
   * - W3 Node visit of six cycles in the stage table
     - The table read of the first revision gave 6 cycles address to
       address.
     - serious
     - Fixed by the lane change of L2; the stage table now has five stages.
     - ``make unit-lane``
   * - W4 Build budgeted only at 2,048 points
     - At 2,047 and 2,000 points the first builder took 10% longer, so a
       smaller sector misses the period where a full one passes.
     - serious
     - The build limit is stated per size (21,150 - N cycles). The builder
       spreads a leaf a cycle and takes 17,414 and 17,348 cycles at 2,047
       and 2,000 points in its unit bench, inside the goal's limit and the
       aim's.
     - ``make unit-builder`` (2,047, 2,000 and 1,800 points),
       ``+test=sizes`` (eight sectors of 2,047 and 2,000 points), runs
       build_cycles_2 and bench_4
   * - W5 Crossing buses changed by a reset during a handshake
     - A reset of one side could change the level-held configuration or
       status bus while the other side samples it.
     - serious
     - The buses are driven from holding registers that neither reset
       clears; the RTL already did so, and the specification now says it.
     - ``+test=resets +seed=3``, sign-off crossings check
   * - W6 T stated as 16 and 32
     - A testbench written from section 9 would size the tag masks wrongly.
     - minor
     - T is 16 throughout.
     - specification, sections 1.4 and 9
   * - W7 Pairs of one hit word overflow the queue
     - Two hit words in consecutive cycles, each with two pairs, have no
       place to wait.
     - minor
     - The bitmap's result queue holds each result with its owner set, and
       acceptance waits for room.
     - ``make unit-expander`` (case joint_root), ``+test=chain``
   * - W8 No leaf size for sectors of 1 to 4 points
     - A tree of depth 0 has no node to hold its leaf size.
     - minor
     - The root is leaf 0 of size N, as the lane already did.
     - ``+test=small`` (sizes 1 to 4 among others)

Finding of the revision's sign-off
----------------------------------

The gate-level runs of the revision's first whole sign-off (run release_4)
start every flop and memory from a random or all-ones value. They showed one
more fault, which the RTL showed too once the random-start check ran the
small and chain tests. After the fix, ``make reset_random`` passed all four
of its tests from five random starts each, and in runs release_5 and
release_6 all 24 gate-level runs passed.

.. list-table::
   :header-rows: 1
   :widths: 16 34 8 26 16

   * - Finding
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - G1 Stale hole masks in the builder's partition after reset
     - After reset the partition's hole masks hold any value. A stream that
       has read its first group and waits for it counts as swappable, so
       the first node swaps slots on those masks before its keys arrive,
       and the first sector labels a point twice (release_4: 22 of 24
       gate-level runs fail; RTL with random starts 2, 4 and 6 of the small
       test).
     - serious
     - The hole masks are cleared by reset. Every node ends with empty
       masks, so later nodes are unchanged.
     - ``make reset_random`` (tests registers, limits, small and chain from
       five random starts each), sign-off gatesim check

Findings of the hand-off review
-------------------------------

A reading of the signed-off repository ahead of its hand-off found the
faults below in the views, the sign-off configuration, the tests and the
documents.

.. list-table::
   :header-rows: 1
   :widths: 16 34 8 26 16

   * - Finding
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - L5 Hand-off constraints do not read at the top
     - The views held copies of the project's SDC, which source a script of
       the sign-off command and call its arrival procedures. A top has
       neither, so the delivered SDC stops at its first port delay.
     - serious
     - The views session of each corner writes stand-alone SDC files of
       both modes with every port delay as a number that folds in the
       measured clock arrival, and the project's SDC stays as it is. The
       session also times every port under both files on the block's
       parasitics: on the release layout they agree within 0.001 ps but
       ``cfg_rdata[2]`` at typical, 4.876 ps tighter (the folded credit
       spread).
     - ``make check_views`` (read-back in a fresh session, seen to fail on
       a sourced file and an unknown port; port slacks against the project
       SDC, seen to fail on two broken generators), runs views_2, views_3
       and release_9
   * - L6 The builder's rtl check rests on an exception that is not true
     - The builder was listed under ``[[retimed]]``, though synthesis moves
       none of its registers. Without the entry the rtl check fails on
       1,383 builder registers (run rtl_3).
     - serious
     - The check reads unpacked arrays as memories or under flat names, so
       it pairs none of them. The builder's registered arrays are declared
       packed, with no change of logic, and the entry is removed.
     - sign-off rtl check without the entry, ``make equiv_final``, run
       rtl_3, whole sign-off of runs release_8 and release_9
   * - L7 Mutant survivors without a better test
     - Mutants 15, 23, 95 and 99 of run release_6 survive every bench run.
       With the RTL of 13f557a the draw holds the same changes as 15, 23
       and 94, and the builder's ``state == IDLE`` change (98) is set aside
       by the command's rule. Release 1.2's draw holds them as 16, 24 and
       94, and the builder's change is no longer drawn.
     - serious
     - None of the four changes an output that a test could see. 15, 95
       (94) and 99 (98) are proved to change no output from a start of
       zeros (15 under the specified clock ratio and reset lengths). 23
       only rewrites one table entry a cycle late while the table is built.
       Split into three proofs, its lane part proves, but its sizes and
       settings parts stay undecided after 3,600 s, so it stays a survivor
       with no better test.
     - ``make mutant_proofs`` (seen to fail on mutant 14), runs
       mutant_proofs and mutant_proofs_2, sign-off mutants check of runs
       release_8, release_9 and release_12
   * - L8 Chain reset lands in the merge by chance
     - The chain run's reset came a fixed 2,322 cycles after its last point,
       inside a window of two cycles, so a few cycles of change ahead of it
       move it out of the merge without a failure.
     - moderate
     - The chain is cut at 11 offsets two cycles apart after one reused
       follow-up scene, and the merge view run fails unless one of them
       lands with a merge pair waiting (2 of 11 do; a shift of 100 cycles
       leaves none and the run fails).
     - ``make merge_view``, ``+test=chain``
   * - L9 Stale documents
     - The integration notes described the first design's outline, the
       review's introduction called R15 unfixed, and the specification
       planned about 80,000 instances.
     - moderate
     - The integration notes are rewritten for the frozen design, and the
       specification states the size of the frozen design with its
       derivation (section 6.1). No logic was added or removed.
     - runs release_6, trial_size_2 and rtl_3
   * - L10 CI over its time aim
     - CI took 33.4 minutes on e7b0fef against 30, because one group ran
       the simulations and the sign-off function checks one after another.
     - minor
     - The unit, random-start and merge view simulations run as a third
       group. Every step and check stays.
     - CI run on 0700684: 12 of 12 steps in 17.7 minutes; on a clean
       clone of 59bc21b with an empty HOME, 12 of 12 in 15.2 minutes
   * - L11 Correlation results on the signed-off database
     - Both correlation results of the exit criteria must come from the
       signed-off database.
     - record
     - The stage slack check and the wire delay study run on the release
       database in ``make signoff``. In runs release_8 and release_9 (the
       same layout) no stage was more optimistic than sign-off, and the
       wire delay study read 24.1% at the median and 79.1% at the 95th
       percentile on 15,127 nets. It stays
       listed, for the reasons given in its pending row.
     - ``make measure``, runs release_8 and release_9

Review of ECO 1
---------------

ECO 1 (specification, section 10) adds the PERIOD register and raises the
identifier's revision, as a change to release 1.0's routed database. Its plan
was reviewed from the requirements, the plan and the released design, and
the five findings below were fixed in the plan before the change was made.

.. list-table::
   :header-rows: 1
   :widths: 16 34 8 26 16

   * - Finding
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - E1 New flops on the register side's chain, and on one core chain
     - The 24 snapshot flops lie by their loads at the west end, where the
       nearest chain is chain 0, of ``cfg_clk`` flops alone, which would then
       mix domains. The 48 flops of the sector control lie together, so a
       nearest-chain rule puts them all on one chain.
     - serious
     - The ECO script deals each new flop to the shortest of the ``clk``
       chains 1 to 7, at the place in it that adds the least wire. On
       release_9's database chains 1 to 7 went from 4,123 or 4,124 flops
       to 4,133 or 4,134, and chain 0 kept its 93.
     - ``make check_floorplan_eco1`` (domains of each chain, and a new rule
       that the ``clk`` chains stay within one flop, seen to fail with one
       flop moved from chain 3 to chain 0), ``make scan_shift_eco1``, run
       eco_1
   * - E2 A new flop clocked from a gated leaf
     - The nearest leaf of the PERIOD counter lies behind the builder's
       clock gate, so PERIOD reads about 50,000 too low after a 50,000-cycle
       stall of ``lbl_ready``; 48 new sinks on one leaf would move its
       existing sinks' latency.
     - serious
     - The ECO script takes only leaves reached from ``clk`` through buffers
       and inverters, with no clock gate, each the leaf whose nearest sink is
       nearest the new flop, and at most two new sinks a leaf. A flop with no
       such leaf within 25 um takes a leaf buffer of its own, fed from the
       net above the nearest leaf; without it one flop hung 92 um from its
       leaf and failed the clock slew limit at TT by 4.2 ps (run eco_2). Hold
       is mended by delay cells at the failing ends alone.
     - equivalence of the ECO layout with the patched RTL (``make
       equiv_eco1``, and the sign-off's equiv and rtl checks), ``+test=stalls``
       with ``lbl_ready`` low for 50,000 cycles and PERIOD read exactly
       (56,672), sign-off clocks and slack (runs eco_2 and eco_3)
   * - E3 The released database has no free sites
     - Release 1.0's final database fills every row, so the first new cell
       could only be placed by removing fill; the timing ECO round can remove
       buffers and move resized cells.
     - serious
     - The ECO and its ``[frozen]`` start use the database before fill, the
       final stage fills again, and the ECO's setup repair runs with every
       start cell held (no resizing, removal or move); hold is mended by added
       delay cells alone.
     - the ECO sign-off's frozen check: 463 cells added, 0 removed, 0 moved,
       0 resized (runs eco_1 and eco_2); 459 with the leaf buffer (run eco_3)
   * - E4 Saturation needs 16.8 million cycles
     - Checking saturation in the top-level testbench needs 2^24 - 1 cycles
       without a label, which every netlist and mutant run would repeat.
     - moderate
     - Saturation is checked in the sector control's unit bench, which holds
       ``sector_done`` low for 2^24 + 3,001 edges, and the top-level runs
       check ordinary values and the first-sector rule.
     - ``make unit_eco1`` (sector), seen to fail on a copy with the
       saturation removed (the count wrapped to 3,000), run eco_1
   * - E5 A cell goal that cannot fail
     - Twice the resynthesized netlist would allow about 207,000 added cells.
     - low
     - The goal is twice the ECO netlist's own count: 456 cells, so at most
       912 added, and none removed or moved.
     - ``[[goal]]`` entries of the ECO's sign-off configuration on the frozen
       check's figures, run eco_1

Review of release 1.2
---------------------

Release 1.2 changes the seed search's order (specification, section 1.4) and
the builder's spread (section 2.2). Both changes were reviewed from the
requirements and the specification alone, after they were made, with the
findings below.

.. list-table::
   :header-rows: 1
   :widths: 16 34 8 26 16

   * - Finding
     - Failing case
     - Severity
     - Fix or reason for none
     - Test or run
   * - R1 A connected shape with no seed on one of its parts
     - With the first leaf mix all 16 first seeds fell in even words, the
       low-y child of every node of level 4. A switchback rail of six legs
       of 97.6 m joined by U-turns of 1.82 m radius (26.0 tests per query,
       one cluster) had its sixth leg in odd words only, and its farthest
       point lay 364 hops from the nearest seed.
     - serious
     - The word order flips the lowest bit of the bit-reversed order number
       by the parity of the others, so the first 16 words fall in both
       halves of every node of level 4, and the leaf mix was chosen again on
       a family that holds switchback rails. The rail now leaves 169 hops.
       No fixed order holds every shape. Tag retirement (review of tag
       retirement, below) then brought the rail within the goal, at 18,667
       cycles, and a generated helix still misses it (specification,
       section 4.3).
     - ``+test=shapes`` (switchback rail), ``+test=shapes_open`` (helix),
       runs seed_order, pop_order and retire_1
   * - R2 The hop figures were not turned into cycles
     - The specification quoted hops from the first seeds without a time a
       hop, and over sectors of which about half exceed 32 tests per query.
     - moderate
     - Section 1.4 gives the measured time a hop (80 cycles at 10 tests per
       query, about 146 at 22.5), the hops that the goal allows, and figures
       over sectors of one cluster within 32 tests per query alone.
     - run seed_order
   * - R3 When a spread read lands in group register A
     - Under the exchange's rule (a read lands two cycles after it) a word
       read for a lower leaf would replace, at 502 of the 2,048 sizes, a word
       of the leaf that moves in that cycle, and a point would be lost.
     - low
     - A spread read lands in A in the cycle before its leaf moves, three
       cycles after the read, which section 2.2 now states.
     - ``make unit-builder`` (every size from 1 to 40, both ends and the
       middle of each depth, 2,047 points), run build_cycles_2
   * - R4 The leaf pass claims no leaf of fewer than four points
     - The clear marks a leaf's invalid slots, and the pass claims only
       leaves whose four bits are all clear, so from 1,025 to 1,536 points it
       claims nothing and the search falls to the slot-order pass after its
       at most 160 word and group claims.
     - low
     - None in this release. The dispatcher holds no leaf sizes, and the word
       and group passes come first, so the shapes and workload-like sectors
       of the testbench stay within the goal.
     - ``+test=sizes`` (1,025 points), ``+test=small``

Review of tag retirement
------------------------

Tag retirement (specification, section 1.5) frees absorbed tags of a cluster
for new seeds. The revision was reviewed from the requirements and the
specification alone, before the RTL was final, with the findings below. Each
failing case was worked through the cycle model with the revision's
parameter (``retire=1``), in copies of the model changed to show the case.

.. list-table::
   :header-rows: 1
   :widths: 16 34 8 26 16

   * - Finding
     - Failing case
     - Severity
     - Fix or reason for none
     - Test or run
   * - T1 A retirement and a commit in one cycle
     - In build_2047_1 a tag retired in the cycle in which the commit stage
       absorbed its root. A record that took the old root was not moved by
       the commit, its cluster's event was one member short and log entry
       1,970 got no label. The revision did not say whether the free or the
       commit sets the tag's own root.
     - serious
     - The record takes the root after the commit of the same cycle, and the
       free takes precedence over the commit for the tag's own root (section
       1.5). Section 9.3 states both for the testbench.
     - ``make unit-expander`` (event sums over tags and records), the
       testbench's merge table view, run retire_1
   * - T2 A cancelled sweep retires a later use of the tag
     - In random_0 the cluster of the sweeping tag completed during the
       sweep, its labels left and a seed opened the tag again. The pending
       hand-back then retired the new use, whose owners had not been swept,
       and a later hit read a stale owner. Over the 40 case files 532 of
       1,232 sweeps saw their cluster complete during the sweep.
     - serious
     - The dispatcher notes a held state of the tag in every cycle from the
       start of the sweep and then leaves the hand-back out (section 1.5).
     - every testbench run against the reference model's labels,
       ``make unit-expander``, run retire_1
   * - T3 One-cluster sectors still over the goal
     - One kept record a tag gives a single cluster at most 2T seeds. Of 69
       generated one-cluster sectors of family seed 11 within 32 tests per
       query, 6 stay over 21,200 model cycles (a helix at 29.4 tests per
       query 25,233), against 34 without retirement.
     - moderate
     - None in this revision. The helix stands in the testbench as a listed
       miss, and the specification (section 4.3) gives the model's figures.
       More records a tag would leave 3 of the 69 over, at most 21,886.
     - ``+test=shapes_open`` (helix), ``python3 model/throughput.py
       --family 11:120``, run retire_1
   * - T4 The verification view did not follow
     - Section 9.3 held the event's member sum to the tags alone, so a
       correct design would fail the testbench. The records had no signals,
       no reset state and no rule, and clearing them by the release mask
       would lose a record whose tag had been opened again in a cluster
       released first.
     - low
     - Sections 9.1 to 9.3 name the records and the retirement, give their
       reset state and rules, and records are cleared when their own root
       is released.
     - the testbench's merge table view (``make merge_view``), run retire_1
   * - T5 Cost given in flops only
     - The revision named 624 flops, and the headroom to the sign-off fit
       was 4,340 cells.
     - low
     - Trial synthesis (run retire_1).
     - run retire_1

The review found sound: a hit on the sweep's word one cycle before or after
the sweep operation, pairs still in the pipeline when the sweep starts, a
commit during a sweep operation, completion in the cycle of the retirement,
a reopened tag that merges into its earlier cluster again or completes on
its own first, the label unit's queue of 16 events, the frontier port's
bound, the argument of section 1.7, starvation of the sweep (at most 63
cycles over the 40 case files) and trees below depth 4. It read no RTL and
no testbench, ran no synthesis, checked no reset during a retirement and
did not read the interface.

Review of kept-record extension
-------------------------------

The extension of kept records (specification, section 1.5) lets a tag whose
record is valid retire again under the same root, so that one cluster can
grow from more than 2T seeds. The revision was reviewed from the
requirements, the specification and the interface alone, with the findings
below. Each failing case was worked step by step through the text.

.. list-table::
   :header-rows: 1
   :widths: 16 34 8 26 16

   * - Finding
     - Failing case
     - Severity
     - Fix or reason for none
     - Test or run
   * - E1 The verification view did not follow
     - Section 9.3 still held a retirement to a tag without a record and a
       record to the tag's own counts, so every extension of a correct
       design would fail the testbench, while a design that ignored the
       closed mark would pass every merge table check. Without the mark a
       tag used in a released cluster between two uses under one root would
       label that cluster's entries a second time.
     - serious
     - Section 9.3 states the extension and the mark, and section 9.1 lists
       ``record_foreign``.
     - the testbench's merge table view (``make merge_view``,
       ``make shapes_open``), run extend_1
   * - E2 A commit in the cycle of an extension
     - The text said that an extended record keeps its root. Read as a
       record whose root is not written, a commit of the same cycle that
       absorbs that root would leave the record on a root that is no longer
       a root, its cluster's event short of its members and its entries
       unlabelled.
     - moderate
     - The record's root follows a commit of the same cycle at an extension
       as at any retirement (sections 1.5 and 9.2).
     - the merge table view, run extend_1
   * - E3 A release that marks and clears in one cycle
     - The release of a cluster frees a tag with members, which marks its
       record, and clears that record, whose root is the released root, at
       one edge. Nothing said which wins.
     - moderate
     - The clear decides, and the mark counts only while the record is
       valid (section 1.5).
     - the merge table view, run extend_1
   * - E4 Storage and reset of the mark
     - The mark was missing from the storage of section 2.5, from the signal
       list and from the reset rule.
     - low
     - Section 2.5 gives 40 bits a record, section 9.1 the signal and
       section 9.3 its reset state.
     - trial synthesis in run extend_1
   * - E5 A failed claim with members
     - The text let a failed claim mark a record, although a failed claim
       pushes no entry, so a testbench could model a rule that cannot apply.
     - low
     - Only the release after the last label marks a record (section 1.5).
     - the merge table view, run extend_1
   * - E6 Exact figures not restated
     - Section 4.3 gave the four exact figures of the testbench as measured
       before the revision.
     - low
     - The figures were measured again on the revised RTL (run extend_1).
     - the testbench's workload and stress runs, run extend_1

The review found sound: a record and its tag in different clusters, a record
whose root becomes the tag itself, a commit that joins the record's and the
tag's clusters in the retire cycle, a root under a completion check, the
release of another cluster in the retire cycle, a cancelled sweep, the
clearing of every record by the end of a sector, the 12-bit member sums and
the 11-bit positions, and the bound on the label unit's log reads. It read
no RTL and no testbench and ran no simulation or synthesis.

Review of root moves and marked sweeps
--------------------------------------

Release 1.5 moves a root without work to a tag of its cluster that has work,
starts retirement with one tag free, prefers retirements that extend a
record and claims that take a tag without one, and sweeps only the bitmap
words that a tag may own (specification, section 1.5). The revision was
reviewed from the requirements, the specification and the interface alone,
with the findings below. Each failing case was worked step by step through
the text.

.. list-table::
   :header-rows: 1
   :widths: 16 34 8 26 16

   * - Finding
     - Failing case
     - Severity
     - Fix or reason for none
     - Test or run
   * - M1 A root move and a retirement at one edge
     - Tag 7 of root 2 is handed back while a pair (5, 7) waits. Two cycles
       later the pair has been skipped, tag 7 retires and root 2 moves to
       tag 5 at the same edge. Section 9.3 asked every tag open with root 2
       to take root 5, tag 7 included, which would give a free tag a root
       other than its own.
     - moderate
     - Section 9.3 now exempts a tag retired at the edge, which is free with
       its own root, and gives a record written at that edge the root that
       the tag's root takes by the move. Section 1.5 defines when the
       dispatcher wants a tag.
     - the testbench's merge table view (``make merge_view``), run reroot_1
   * - M2 The sweep's word bound lost its ceiling
     - At 32 points or fewer the tree has at most 8 leaves, and 2^D / 16
       words read as none, so a sweep would leave the tag's owners behind.
     - low
     - The text now gives ceil(2^D / 16), the bound that the search and the
       sweep use.
     - ``+test=small``, ``+test=limits``, run reroot_1
   * - M3 No cell count for the revision
     - The marks add 128 flops and the move a root search and an heir
       encoder, on a block already over the sign-off fit.
     - low
     - Trial synthesis gives 114,602 cells, 2,458 more than release 1.4
       (specification, section 6.1).
     - run reroot_1

The review found sound: every owner write of a tag marks its group, a claim
clearing its tag's marks, a cancelled sweep, a move never in a commit cycle
and never at a completion of its root, each tag moved at most once a use,
pairs that name a moved root, records following the move, record ranges
against the label unit's test, the bound on the label unit's log reads, and
the start of a sector. It read no RTL and no testbench, ran no simulation or
synthesis, and did not check the timing of the root search, contention for
the bitmap port between probes and sweeps, or the reset state of the move's
registers.

The records show the following results. The floorplan check passed in runs
place_1, place_3, place_4, release_2 and release_3. The four-state reset check passed
once the label unit held ``lbl_last`` low with no label offered, and the ten
runs from random start states passed. The throughput model is within 1% of
the expander unit bench on every workload and stress sector. In the whole
sign-off of run release_3 every testbench run passed on the RTL and on the
synthesized and final netlists, coverage reached 99.7% of lines and 99.2% of
branches, the benches caught 26 of 30 mutants over all modules and 15 of 20
in control logic, the power check gave 77.7 mW with every SRAM at or above
its stated power, and the drop was 1.80% with the grid fed over the bump
pads alone. The workload run gave 65,205 cycles per sector and a build of
20,116 cycles, each held to the cycle by the testbench. The unit benches pass in ``make unit``; no run record holds their
figures.

One point was checked and found not to be a fault. The sign-off command
records every ``FIGURE`` line under its own name with a ``bench_`` prefix, so
the throughput goal binds ``bench_sector_cycles``.
