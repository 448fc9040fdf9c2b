=============
Design review
=============

The plan of resia-kdc was reviewed before design work, from the requirements
and the plan alone. Concrete cases were worked through it step by step and
its budgets were recomputed, and only faults that a failing case shows were
kept. The plan was fixed for every finding. A second reading of the fixed
plan found four more cases (S1 to S4), which were fixed the same way. The
throughput model, once held to the RTL, showed one more (R15), which this
design does not fix.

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
     - Look-ahead queries on idle contexts, with a table of eight entries of
       up to four hit words. Isolated points are labelled at once. Stored
       words are replayed when their point is seeded or popped. No second
       open cluster was added (R15).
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
     - Not fixed in this design. The model reaches 12,494 cycles only when
       every unreached point is seeded at once, clusters merge as their
       queries touch, eight lanes run and the build stays within 10,900
       cycles, which together need about twice the planned cell count. The
       goal stays open with its figure, and four lanes are used because
       they give the same sector time as eight.
     - throughput model run, ``+test=workload``
   * - S1 Look-ahead with more than four hit words
     - A look-ahead query hits five words and keeps four. When its point
       becomes the seed, the neighbours in the fifth word are never pushed
       and the cluster splits.
     - serious
     - Such a result is flagged incomplete, discarded, and the point is
       queried again when it becomes the seed.
     - ``+test=random +seed=1`` (case lookahead_five_words),
       ``+test=workload``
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
