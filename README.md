# resia-kdc

resia-kdc is the kd-tree Euclidean clusterer of a lidar perception SoC. It
takes the non-ground points of one sector (up to 2,048 points of signed 16-bit
x, y and z in centimetres) on a 64-bit valid/ready stream, builds a kd-tree of
four-point leaves in one of two point sets while the other set is clustered,
grows clusters breadth first with radius queries on the tree, and returns one
label per point (point index and cluster ID) on a 32-bit stream. Up to 16
clusters grow at once under tags, clusters that meet merge, and the tags of
merged pieces that have finished are retired for new seeds. Radius and
minimum cluster size are set through a request/acknowledge register port on
its own clock. The block is flat on ASAP7 at 1.067 GHz (0.937 ns) at SS 0.63 V
100 C, with four query lanes and 18 SRAM macros, in an outline of 456.84 by
114.21 um.

![Placed layout of kdc](doc/layout.png)

The picture shows the placed and routed block of release 1.5 (456.84 by
114.21 um, 4:1) with the point banks on both flanks, the frontier, node
banks and visited bitmap in the centre column and the lane stacks between
them. It is drawn by `make readme_pictures` from the final layout of run
release_19 (a clean clone of commit a3c5f27); runs/routed_layout.png and
runs/congestion.png come from the same run.

## Status

Six releases stand in this repository.

- **Release 1.5** is the current source. Its RTL is that of commit fcf53c0:
  release 1.4 with root moves, sweeps of marked words only, retirement
  from one free tag on, and claims and retirements that prefer tags without
  a new kept record (specification, section 1.5). It reads 0x4B44_4306
  from ID. Run release_19 built it from a clean clone of a3c5f27 (the same
  RTL with the testbench of release 1.5) with `make signoff`: `SIGNOFF
  FAIL kdc (not signed off): 26 passed; failed: gatesim`. The final
  netlist's gate-level run of `+test=shapes` gave no verdict within the
  command's 20 minutes (it took 1,065 to 1,104 s on release 1.4), and the
  item stands in `signoff/pending`. Every other check of the command
  passed. The helix of 300 cm radius (21,934 to 23,180 cycles in four arrival orders,
  30.9 tests per query) and a generated helix (21,509) still miss the
  throughput goal and stand in `signoff/pending`, so release 1.5 is **not
  signed off** as a whole (run reroot_1).
- **Release 1.4** is commit b5c8676: release 1.3 with kept records that a
  later use of their tag under the same root extends. Run release_16 built
  it from a clean clone, and run release_18 again with the testbench of
  17b01f8 (`SIGNOFF PASS kdc: 27 passed` both). It missed the goal on the
  same helices (22,137 to 24,245 and 22,212 cycles).
- **Release 1.3** is commit d12588c: release 1.2 with tag retirement. Run
  release_14 built it from a clean clone (`SIGNOFF PASS kdc: 27 passed`).
  It missed the goal on the helices.
- **Release 1.2** is commit 6342d4c (run release_12, `SIGNOFF PASS kdc: 28
  passed`). It missed the goal on the switchback rail (24,738 cycles).
- **Release 1.1** is commit 4b9c9d9: release 1.0 changed by ECO 1 (the
  PERIOD register at 0x7, identifier 0x4B44_4302) on release 1.0's routed
  database (run release_11, `SIGNOFF PASS kdc_eco1: 30 passed`). Its ECO
  scripts and patches (eco/, `flow/eco_function.tcl`,
  `signoff/kdc_eco1.toml`) stay in the tree and run at that commit, outside
  the build and CI.
- **Release 1.0** is commit 2d0ffc5 (run release_9), rebuilt and signed off
  again in run release_11 (`SIGNOFF PASS kdc: 29 passed`).

No release is signed off as a whole. Besides the throughput miss, the wire
delay study, the first correlation result of the exit criteria, misses its
target on every release and stands in `signoff/pending` after three
attempts: the placement estimate differs from sign-off's extraction by
25.9% at the median and 78.5% at the 95th percentile on 14,936 nets on release 1.5, against 10% and 25%. The second correlation result,
the stage slack check, passes.

Open items:

- The 300 cm helix and the generated helix above. A point of a helix has a
  neighbour on each side only, so a piece has at most two fronts with one
  query in flight each, and the sixteen contexts stay busy only while more
  fronts grow than there are contexts. Release 1.5 frees roots without work
  and shortens sweeps, which brought the 300 cm helix from 22,137 to 24,245
  cycles down to 21,934 to 23,180. Tags whose kept record names another
  root still hold slots, and each front's next query reaches a lane about
  20 cycles after its last hit word. Copies of the RTL with two and four
  records a tag gave 21,720 to 22,561 and 21,597 to 22,043 cycles, still
  over (run reroot_1). Six attempts have been made: the seed order, 32
  tags, a newest-first frontier pop, tag retirement, the extension of kept
  records, and root moves with marked sweeps. A mend needs more kept records
  than the sign-off fit leaves room for and a shorter path from a hit word
  to the next query of its front.
- The wire delay study above.
- Findings T3 (the helix) of the review of tag retirement and R4 (the seed
  search's leaf pass claims no leaf of fewer than four points) of the
  review of release 1.2 stay open (doc/design_review.rst).
- Survivor 24 of the mutant sample has no better test and no proof (one of
  its three proof parts proves, and the other two stay undecided with a
  limit of 3,600 s each, run mutant_proofs_3). `make mutant_proofs`
  proves that survivors 16 and 94 change no output. Survivor 2 of release
  1.4 is caught on release 1.5 (run release_19).
- The final netlist's gate-level run of `+test=shapes` overran the sign-off
  command's 20 minutes in run release_19. Splitting the test into two bench
  runs of three shapes is the mend, not yet made.
- The member sum of an extended kept record reaches the ports only through
  a cluster's acceptance. `+test=limits` holds two one-cluster sectors at
  minimum sizes 2,048 and 2,049 for it, and no faulty design with a sum that
  is too large has been run (run extend_1).
- The testbench's core and register drivers draw from one generator, and
  with the clocks of seed 1 they fall in the same time step once every
  4,000 `clk` cycles, where the order of the draws is the simulator's
  choice. Both simulators of the project send the same stimulus on every
  sign-off bench run (run bench_6), but a third one could differ.
- DRC runs on the 111 of 552 windows that the sign-off command samples.
- Synthesis gives 114,584 cells as the sign-off command counts them, over
  the requirements' 80,000 instances and 4.2% over the sign-off fit of
  about 110,000, which the sign-off run took (its size check passed); the
  specification derives the size (section 6.1).
- The review of release 1.5 read no RTL and did not check the timing of
  the root search, the bitmap port's share between probes and sweeps, or
  the reset state of the move's registers (doc/design_review.rst).
- The builder misses its share of the goal on narrow data (19,930 cycles
  for 2,048 points of seven values on each axis, 828 over).

## Targets and results

Each figure names the run that made it and its commit. The runs are listed
in runs/runs.csv, with a record for each deciding run, and runs/signoff.csv
holds the figures that the sign-off command recorded in run release_19.

| Target | Specification | Release 1.5 (release_19, a3c5f27; RTL of fcf53c0) | Release 1.4 (release_18, 17b01f8; RTL of b5c8676) |
|---|---|---|---|
| Sign-off | SIGNOFF PASS | SIGNOFF FAIL, 26 checks passed, gatesim failed (final-netlist `+test=shapes` over 20 minutes, listed) | SIGNOFF PASS, 27 checks |
| Setup at SS, sign-off | WNS >= 0 at 0.937 ns | +28.3 ps | +59.2 ps |
| Hold at FF, sign-off | WNS >= 0 | +14.4 ps | +14.2 ps |
| Throughput, workload sector | at most 21,200 cycles | 19,166 | 19,208 |
| Throughput, long lines, rails and helices | at most 21,200 cycles | 17,252 to 18,724 on six shapes with the switchback rail; 800 cm helix 18,824 to 20,308 in four orders; 300 cm helix 21,934 to 23,180 and generated helix 21,509, **missed** (run reroot_1) | 17,277 to 18,698 on six shapes; 800 cm helix 18,765 to 20,698; 300 cm helix 22,137 to 24,245 and generated helix 22,212, **missed** (run extend_1) |
| Build of 2,047 and 2,000 points | at most 21,150 - N | 17,038 to 17,483 on eight workload-like sectors (run reroot_1) | 17,038 to 17,483 on eight workload-like sectors |
| Outline (die area) | at most 52,176 um² | 456.84 by 114.21 um, 52,175.70 um² | 456.84 by 114.21 um, 52,175.70 um² |
| Starting utilization | 62% | 64.5% of the frozen outline | 64.1% of the frozen outline, which release 1.2's netlist filled to 62.3% |
| Gate-level runs | every run passes | 23 of 24 (final-netlist `+test=shapes` time-out, listed) | 24 of 24 |
| Coverage | at least 90% | 99.9% lines, 99.6% branches | 99.9% lines, 99.6% branches |
| Mutants | at least 85% (70% control) | 28 of 30, 19 of 20 | 27 of 30, 19 of 20 |
| Size | about 100,000 cells (specification, section 6.1) | 114,584 synthesized | 112,126 synthesized |
| DRC, LVS, equivalence | pass | pass (DRC on 111 of 552 windows) | pass (DRC on 111 of 552 windows) |
| IR drop | at most 3% | 2.27% | 1.85% |
| Power | none stated | 103.7 mW | 104.1 mW |
| Stage slack against sign-off | no stage optimistic | 0 of 5 stages | 0 of 5 stages |
| Wire delay, estimate against extraction | 10%, 25% | 25.9% at the median and 78.5% at the 95th percentile on 14,936 nets (miss, listed) | 24.1%, 79.1% on 14,845 nets (miss, listed) |
| Hand-off views | read back | built and checked, stand-alone SDC up to 4.8 ps tighter at slow (run release_19); no hand-off folder built for release 1.5 | built and checked, stand-alone SDC up to 25.2 ps tighter at slow (runs release_16 and release_18); hand-off folder built (`make handoff`, run release_18) |
| CI | about 30 minutes | not yet run on release 1.5; 35.0 minutes on the landing of cf9aee4 (b5c8676's code) | 31.8 minutes on the landing of cbe7cfc (b5c8676's code) |

## Using the repository

The project needs these tools on the machine: the installed `signoff`
command (the project's sign-off), Verilator, Python 3 with NumPy, KLayout's
Python module, OpenROAD for pictures, and the synthesis, layout, simulation
and equivalence tools named in [tools/README.rst](tools/README.rst), which
also says which tool runs each step.

The test command is

    make ci

It runs three groups of steps side by side. The first runs the reference
model's self-test, a regeneration of the committed cases, the four-state
reset check and the sign-off function checks (lock, design, bench, coverage,
mutants). The second runs the unit testbenches, the runs from random start
states (`make reset_random`) and the merge table view (the chain and stress
runs with the every-cycle checks of the merge table) and the helices that
miss the throughput goal (`make shapes_open`, a listed miss). The
third runs the
flow through detailed routing and the ECO rounds with the early sign-off
check on the placed layout, the floorplan check, the final stage's check
(router violations, unrouted nets, setup and hold at SS and FF on extracted
wires) and equivalence of the final netlist with the RTL. It ends with one line per step and a summary line. A failing
step stands in `signoff/pending` with its figure and cause, or the run fails.
`make signoff` runs the whole sign-off with the sign-off command, which is not
part of CI.

Other targets:

| Target | What it does |
|---|---|
| `make place`, `make route`, `make gds` | the flow up to that stage, restarting from the stage whose inputs changed by content |
| `make signoff` | the block rebuilt to GDS, the sign-off of `signoff/kdc.toml`, then the own checks of the layout; `SIGNOFF_FLAGS=--record` writes runs/signoff.csv |
| `make floorplan_lanes` | synthesis and floorplan at 5 and 10 lanes in build folders of their own |
| `make shapes_open` | the testbench's helix sectors, five copies each, held to the throughput goal that the 300 cm and generated helices miss |
| `make unit`, `make xcheck`, `make reset_random` | unit tests, four-state reset check, runs from random start states |
| `make merge_view` | the testbench's chain and stress runs with the every-cycle checks of the merge table |
| `python3 model/seed_spread.py` | hops from the first 16 seeds on generated line-like sectors, and the search of the seed order |
| `python3 model/throughput.py --family SEED:COUNT` | the cycle model on generated line-like sectors of one cluster |
| `make equiv`, `make equiv_route`, `make equiv_final` | equivalence of the placed, routed or final netlist with the RTL |
| `make check_floorplan`, `make measure`, `make scan_shift` | floorplan, utilization, SLVT, SRAM power, correlation and scan checks |
| `make views`, `make check_views` | the hand-off views of the final layout (abstract, timing models, parasitics, netlist, stand-alone constraints) and their check against its DEF, with the constraints read back in a fresh session |
| `make mutant_proofs` | proofs that surviving mutants change no output |
| `make handoff` | the hand-off folder (build/kdc/handoff/): GDS, LEF, Liberty at slow, fast and typical, routed netlist, SPEF at slow and fast, stand-alone SDC of both modes, the generated technology set-up, with a manifest |

`build/` holds every built file and is never committed. Make it a link to a
folder outside the checkout if the disk of the checkout is small.

## Contents

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog of the block, top module `kdc` |
| tb/ | top-level testbench and the SRAM and clock gate models |
| tests/ | generated sector cases, unit testbenches, reset and scan checks |
| model/ | reference model, case generator and cycle model |
| constraints/ | SDC of the `func` and `shift` modes |
| flow/ | Tcl library of the layout, its generated set-up and own checks |
| tools/ | everything that names the synthesis, layout, simulation and equivalence tools |
| eco/ | ECO 1 of release 1.1, run at commit 4b9c9d9 and outside the build: RTL and bench patches, the ECO netlist with its generator and register list, its make rules |
| signoff/ | sign-off configuration of the block (and of ECO 1, for release 1.1's commit), locked limits and pending items |
| doc/ | specification, interface, design review and integration notes |
| runs/ | table of runs and their records |
