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
`make readme_pictures` from the final layout of run release_3 (layout built
at commit 5bf1529, byte for byte release_2's); runs/routed_layout.png and
runs/congestion.png come from the same run.

## Status

The block is **not signed off**. The whole sign-off of a clean clone, run
release_3 (layout built at 5bf1529, sign-off at 96861ab), ended
`SIGNOFF OPEN` with 27 checks passed and only the throughput goal open
(runs/release_3.rst). Every function, layout, timing, power, drop, DRC, LVS,
equivalence, gate-level, coverage and mutant check passed. The open items
are listed below. Those that a check still fails stand in `signoff/pending`
with their figure and cause.

- Throughput. The workload sector takes 65,205 cycles against the goal of
  13,000. Expansion with one open cluster is bound by query latency, and the
  cycle model, held to the RTL within 1%, shows that no change short of
  seeding every point at once with cluster merging, eight lanes and a fast
  builder reaches the goal (finding R15 of doc/design_review.rst).
- Wire delay correlation. The placement estimate, one mean RC of M2 to M5
  with no via resistance, reads 35% low at the median against extraction,
  and its errors spread too widely for any one scale to meet the targets
  (runs/measure_2.rst). This is an own check; the sign-off command does not
  measure it.
- Size. Four lanes, the smallest count accepted, give 96,819 placed
  standard cells against about 80,000 planned, and 18 SRAM macros against
  the planned 22 (runs/trial_size.rst).
- DRC ran on the command's sample of 95 of the die's 473 windows. Four more
  draws on the same layout passed too (run drc_2, runs/drc_2.rst), and the
  five together cover about 242 windows; the other 231 were not checked.

The benches now catch 26 of 30 mutants over all modules and 15 of 20 in
control logic (run mutants_3, runs/mutants_3.rst): the four throughput
figures are held to the cycle, and the registers run checks when a status
read takes its value. The four survivors and the reasoning on them, not
proved, stand in that record.

The commits after release_3 change documents, records, in ff7b030 the flow
scripts' naming of the routing layers, and in 22f399f one derived value of
the testbench's registers run. The flow of ff7b030 rebuilds a final DEF
equal byte for byte to release_3's (section 4 of runs/release_3.rst). The
bench of 22f399f passes all twelve runs with the same cycle counts and
assertions, and `signoff run --only bench,mutants` on a clean clone of
c7b6d1b caught 26 of 30 and 15 of 20 again.

The RTL is frozen at 0298ccf (runs/rtl_freeze.rst). A later RTL change needs
a reason from a report, a review or a failing test, named in its commit
message.

## Targets and results

Each figure names the run that made it and its commit. The runs are listed in
runs/runs.csv, with a record for each deciding run, and runs/signoff.csv
holds the figures that the sign-off command recorded from release_3 (the
same as release_2's). Rows marked release_3 come from its layout, built at
5bf1529, and its sign-off at 96861ab.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Setup at SS, sign-off, both modes | 0.937 ns, WNS >= 0 | +37.9 ps (flow's final stage: +10.1 ps) | release_3, 96861ab |
| Hold, sign-off, SS, TT and FF | WNS >= 0 | +14.0 ps at FF | release_3, 96861ab |
| Slew, load and fanout | Liberty and SDC limits | no violation | release_3, 96861ab |
| Clock pin slew, skew, port registers | 60 ps at TT, within 30 ps of the mean | 33.9 ps, skew 31.2 ps, ports within 14.2 ps | release_3, 96861ab |
| Placed setup at SS | no worse than -47 ps | +69.7 ps | release_3, 96861ab |
| Router violations, unrouted nets, DRC | 0 | 0, 0, 0 (95 of 473 windows; about 242 over five draws) | release_3, 96861ab; drc_2, 96861ab |
| LVS, equivalence with the synthesized netlist | pass | pass | release_3, 96861ab |
| Equivalence of the final netlist with the RTL | proved | equivalent | make equiv_final on the build of release_3, 96861ab |
| Gate-level runs, synthesized and final netlist | every run passes | 24 of 24 | release_3, 96861ab |
| Coverage | 90% of lines and branches | 99.7% and 99.2% | release_3, 96861ab |
| Mutants | 26 of 30, 14 of 20 in control | 26 of 30, 15 of 20 | release_3, 96861ab; mutants_3, 7e40d45 |
| Throughput, workload sector | at most 13,000 cycles | 65,205 cycles (model 64,781) | release_3, 96861ab |
| Build of 2,048 points | hidden under clustering | 20,116 cycles | release_3, 96861ab |
| Size | about 80,000 instances | 82,597 synthesized, 96,819 placed standard cells | release_3, 96861ab |
| Power at the workload | none stated | 77.7 mW, 46.1 mW of it in the SRAMs | release_3, 96861ab |
| Static IR drop | at most 3% per rail | 1.80% (12.6 mV) | release_3, 96861ab |
| SRAM power in the drop analysis | at least the stated figure per macro | every macro at or above it | release_3, 96861ab |
| SLVT share | at most 35% of instances | 6.0% | release_3, 96861ab |
| Starting utilization | 62% | 64.1% placed, 65.3% final | release_3, 96861ab |
| Wire delay, estimate against extraction | median 10%, 95th percentile 25% | 36.9%, 76.1% (global-route estimate 32.0%, 58.7%) | release_3, 96861ab; measure_2, 0a09c67 |
| Stage slack against sign-off | no stage more optimistic | none more optimistic | release_3, 96861ab |
| RTL against the final netlist (rtl check) | pass | pass (213 of 62,847 points on random cycles) | release_3, 96861ab |
| Sign-off in both modes at SS and FF | SIGNOFF PASS | SIGNOFF OPEN: goals open | release_3, 96861ab |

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
function checks (lock, design, bench, coverage, mutants), the flow through
detailed routing and the ECO rounds with the early sign-off check on the
placed layout, the floorplan check, the final stage's check (router
violations, unrouted nets, setup and hold at SS and FF on extracted wires)
and equivalence of the final netlist with the RTL, and ends with one summary
line. A failing step stands in `signoff/pending` with its figure and cause,
or the run fails. `make signoff` runs the whole sign-off with the sign-off
command, which is not part of CI.

Other targets:

| Target | What it does |
|---|---|
| `make place`, `make route`, `make gds` | the flow up to that stage, restarting from the stage whose inputs changed by content |
| `make signoff` | the block rebuilt to GDS, the whole sign-off run, then the own checks |
| `make unit`, `make xcheck`, `make reset_random` | unit tests, four-state reset check, runs from random start states |
| `make equiv`, `make equiv_route`, `make equiv_final` | equivalence of the placed, routed or final netlist with the RTL |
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
| doc/ | specification, interface, design review and integration notes |
| runs/ | table of runs and their records |
