# resia-kdc

resia-kdc is the kd-tree Euclidean clusterer of a lidar perception SoC. It
takes the non-ground points of one sector (up to 2,048 points of signed 16-bit
x, y and z in centimetres) on a 64-bit valid/ready stream, builds a kd-tree of
four-point leaves in one of two point sets while the other set is clustered,
grows clusters breadth first with radius queries on the tree, and returns one
label per point (point index and cluster ID) on a 32-bit stream. Up to 16
clusters grow at once under tags, and clusters that meet merge. Radius and
minimum cluster size are set through a request/acknowledge register port on
its own clock. The block is flat on ASAP7 at 1.067 GHz (0.937 ns) at SS 0.63 V
100 C, with four query lanes and 18 SRAM macros, in an outline of 456.84 by
114.21 um.

![Placed layout of kdc](doc/layout.png)

The picture shows the placed and routed block (456.84 by 114.21 um, 4:1) with
the point banks on both flanks, the frontier, node banks and visited bitmap in
the centre column and the lane stacks between them. It is drawn by
`make readme_pictures` from the final layout of run release_6 (built at
commit 077701b); runs/routed_layout.png and runs/congestion.png come from the
same run.

## Status

The sign-off command passes: the whole sign-off of a clean clone, run
release_6 (077701b), ended `SIGNOFF PASS` with 27 checks passed
(runs/release_6.rst). The block is still **not signed off** as a whole,
since one of the project's own scripts misses its target and stands in
`signoff/pending` after three attempts:

- Wire delay correlation: placement
  estimate against extraction 24.1% at the median and 78.3% at the 95th
  percentile, against 10% and 25% (runs measure_3, measure_4, measure_5;
  figures of release_6).

All other own scripts pass. The gate-level runs from random starts, which
failed in release_4, pass since the builder partition's hole masks are
cleared at reset (finding G1 in doc/design_review.rst; run release_5).

Known weaknesses: synthesis gives 103,845 cells, over the budget of about
100,000; DRC ran on 111 of 552 windows, as the sign-off command samples
them; four mutants survive in release_6 (runs/release_5.rst section 3,
runs/release_6.rst section 3), read as changing no output but not proved,
and have no better test; the merge reset delay of the testbench's chain
run sits in a two-cycle window; the builder misses its aim on 2,047 points
and on narrow data. The RTL is frozen at 922061a (runs/rtl_freeze.rst).

## Targets and results

Each figure names the run that made it and its commit. The runs are listed in
runs/runs.csv, with a record for each deciding run, and runs/signoff.csv
holds the figures that the sign-off command recorded in release_6 (the
same as in release_5). Rows marked release_6 come from its layout and
sign-off, both at 077701b; its layout is byte for byte that of release_5.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Setup at SS, sign-off | WNS >= 0 at 0.937 ns | +40.7 ps | release_6, 077701b |
| Hold, sign-off, FF | WNS >= 0 | +14.3 ps | release_6, 077701b |
| Throughput, workload sector | at most 21,200 cycles | 19,265 | release_6, 077701b |
| Build of 2,048 points | about 19,000 cycles | 16,579 | release_6, 077701b |
| Gate-level runs | every run passes | 24 of 24 | release_6, 077701b |
| Coverage | at least 90% | 99.9% lines, 99.8% branches | release_6, 077701b |
| Mutants | at least 85% (70% control) | 28 of 30, 18 of 20 | release_6, 077701b |
| Size | under about 100,000 cells | 103,845 synthesized | release_6, 077701b |
| Outline | 62% starting utilization | 456.84 by 114.21 um, 64.3% placed | release_6, 077701b |
| DRC, LVS, equivalence | pass | pass (DRC on 111 of 552 windows) | release_6, 077701b |
| IR drop | at most 3% | 1.80% | release_6, 077701b |
| Power | none stated | 102.4 mW | release_6, 077701b |
| Wire delay, estimate against extraction | 10%, 25% | 24.1%, 78.3% | release_6, 077701b |
| CI | about 30 minutes | 33.4 minutes, 12 of 12 steps (run alone; over the aim) | CI run on e7b0fef |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS, 27 checks | release_6, 077701b |

## Using the repository

The project needs these tools on the machine: the installed `signoff`
command (the project's sign-off), Verilator, Python 3 with NumPy, KLayout's
Python module, OpenROAD for pictures, and the synthesis, layout, simulation
and equivalence tools named in [tools/README.rst](tools/README.rst), which
also says which tool runs each step.

The test command is

    make ci

It runs the reference model's self-test, a regeneration of the committed
cases, the unit testbenches, the four-state reset check, the runs from random
start states (`make reset_random`), the merge table view
(the chain and stress runs with the every-cycle checks of the merge table),
and the sign-off function checks (lock, design, bench, coverage, mutants); side
by side with these it runs the flow through detailed routing and the ECO
rounds with the early sign-off check on the placed layout, the floorplan
check, the final stage's check (router violations, unrouted nets, setup and
hold at SS and FF on extracted wires) and equivalence of the final netlist
with the RTL. It ends with one line per step and a summary line. A failing
step stands in `signoff/pending` with its figure and cause, or the run fails.
`make signoff` runs the whole sign-off with the sign-off command, which is not
part of CI.

Other targets:

| Target | What it does |
|---|---|
| `make place`, `make route`, `make gds` | the flow up to that stage, restarting from the stage whose inputs changed by content |
| `make signoff` | the block rebuilt to GDS, the whole sign-off run, then the own checks |
| `make unit`, `make xcheck`, `make reset_random` | unit tests, four-state reset check, runs from random start states |
| `make merge_view` | the testbench's chain and stress runs with the every-cycle checks of the merge table |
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
