# resia-kdc

resia-kdc is the kd-tree Euclidean clusterer of a lidar perception SoC. It
takes the non-ground points of one sector (up to 2,048 points of signed 16-bit
x, y and z in centimetres) on a 64-bit valid/ready stream, builds a kd-tree of
four-point leaves in one of two point sets while the other set is clustered,
grows clusters breadth first with radius queries on the tree, and returns one
label per point (point index and cluster ID) on a 32-bit stream. Radius and
minimum cluster size are set through a request/acknowledge register port on
its own clock. The block is flat on ASAP7 at 1.067 GHz (0.937 ns) at SS 0.63 V
100 C, with four query lanes and 18 SRAM macros.

![Placed layout of kdc](doc/layout.png)

The picture shows the placed and routed block (425.5 by 106.4 um, 4:1) with
the point banks on both flanks, the frontier, node banks and visited bitmap in
the centre column and the lane stacks between them. It is drawn by
`make readme_pictures` from the final layout of run release_1.

## Status

The RTL, the testbench, the flow through detailed routing and GDS, and the
sign-off configuration are in place. The block is **not signed off**. The open
items, each with its figure and cause, stand in `signoff/pending`, and the
main ones are these:

- Throughput. The workload sector takes 65,205 cycles against the goal of
  13,000. Expansion with one open cluster is bound by query latency, and the
  cycle model, held to the RTL within 1%, shows that no change short of
  seeding every point at once with cluster merging, eight lanes and a fast
  builder reaches the goal (finding R15 of doc/design_review.rst).
- Size. Four lanes, the smallest count accepted, give about 90,700 placed
  standard cells against about 80,000 planned (runs/trial_size.rst).
- Mutants. The bench catches fewer mutants than the bars ask for.
- Wire delay correlation. The pre-route estimate is one mean RC over M2 to M5
  and misses the extracted delays by more than the 10% and 25% targets.
- Sign-off. The whole run release_1 passed lock, design, bench, placement,
  size, grid, LVS, equivalence, parasitics, slack and corners, and failed
  structure, crossings and electrical, which were mended since except for 21
  pins over the slew limit at SS. Its drop logs show VSS at 4.08% against
  3%. Constraints, exceptions and coverage passed, and clocks failed on one
  flop whose clock pin slew is 107.8 ps against 60 ps at TT. Its other checks
  (DRC, power, the drop verdict, gate-level simulation, mutants, goals) had
  not ended when these results were taken, so they have no verdict here.

## Targets and results

Each figure names the run that made it and its commit. The runs are
listed in runs/runs.csv, with a record for each deciding run.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Placed setup at SS | no worse than -47 ps | +66.7 ps | place_6, 8964bb9 |
| Setup at SS, sign-off extraction, both modes | 0.937 ns, WNS >= 0 | +28.4 ps (flow: +14.3 ps) | check_6, final_6, 8964bb9 |
| Hold, sign-off extraction, SS, TT and FF | WNS >= 0 | +11.8 ps (flow at FF: +15.1 ps) | check_6, final_6, 8964bb9 |
| Slew at SS | at most 320 ps | 21 pins over, worst 376 ps | check_6, 8964bb9 |
| Router violations, unrouted nets | 0 | 0, 0 | route_6, 8964bb9 |
| Equivalence with the RTL | proved | synthesized, placed and routed netlists equivalent | equiv_2, 0298ccf |
| Throughput, workload sector | at most 13,000 cycles | 65,205 cycles (model 64,781) | bench_1, 3470faa |
| Build of 2,048 points | hidden under clustering | 20,116 cycles | bench_1, 3470faa |
| Size | about 80,000 instances | 90,729 placed standard cells at 4 lanes | place_5, 80b3e40 |
| Static IR drop | at most 3% per rail | VDD 2.49%, VSS 4.08% | release_1, 80b3e40 |
| SRAM power in the drop analysis | at least the stated figure per macro | every macro at or above it | release_1, 80b3e40 |
| SLVT share | at most 35% of instances | 7.1% | measure_1 |
| Starting utilization | 62% | 62% at the floorplan, 66% final | place_6, final_6, 8964bb9 |
| Mutants | 26 of 30, 14 of 20 in control | 23 of 30, 13 of 20 | bench_1, 3470faa |
| Wire delay, estimate against extraction | median 10%, 95th percentile 25% | 22.9%, 75.7% | measure_1 |
| Sign-off in both modes at SS and FF | SIGNOFF PASS | not passed; checks and misses in runs/release_1.rst | release_1, 80b3e40 |

## Using the repository

The project needs these tools on the machine: the installed `signoff`
command (the project's sign-off), Verilator, Python 3 with NumPy, KLayout's
Python module, OpenROAD for pictures, and the synthesis, layout, simulation
and equivalence tools named in [tools/README.rst](tools/README.rst), which
also says which tool runs each step.

The test command is

    make ci

It runs the reference model's self-test, a regeneration of the committed
cases, the unit testbenches, the four-state reset check, the sign-off
function checks (lock, design, bench, mutants), the flow through detailed
routing with the early sign-off check on the placed layout, the floorplan
check, the routed stage's check (router violations, unrouted nets, setup and
hold at SS and FF) and equivalence of the routed netlist with the RTL, and
ends with one summary line. A failing step stands in `signoff/pending` with
its figure and cause, or the run fails.

Other targets:

| Target | What it does |
|---|---|
| `make place`, `make route`, `make gds` | the flow up to that stage, restarting from the stage whose inputs changed by content |
| `make signoff` | the block rebuilt to GDS, the whole sign-off run, then the own checks |
| `make unit`, `make xcheck`, `make reset_random` | unit tests, four-state reset check, runs from random start states |
| `make equiv`, `make equiv_route` | equivalence of the placed or routed netlist with the RTL |
| `make check_floorplan`, `make measure`, `make scan_shift` | floorplan, utilization, SLVT, SRAM power, correlation and scan checks |
| `make views`, `make check_views` | the hand-off views of the final layout (abstract, timing models, parasitics, netlist, constraints) and their check against its DEF |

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
| signoff/ | sign-off configuration, locked limits and pending items |
| doc/ | specification, interface and design review |
| runs/ | table of runs and their records |
