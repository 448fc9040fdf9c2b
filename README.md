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
`make readme_pictures` from the final layout of run release_9 (built at
commit 2d0ffc5); runs/routed_layout.png and runs/congestion.png come from the
same run.

## Release 1.1 (ECO 1, in progress)

ECO 1 adds the read-only PERIOD register at address 0x7 (`clk` cycles
between the two latest `lbl_last` transfers, saturating at 0xFF_FFFF) and
raises the identifier to 0x4B44_4302 (resia-kdc interface, sections 4.2 and
4.3). It is made on release 1.0's routed database before fill, so release
1.0's RTL, bench and flow stay as they are and `make` still rebuilds and
signs off release 1.0. The change lives in eco/: RTL and bench patches that
make applies to a copy under build/kdc_eco1/src, the ECO netlist of 456
cells copied out of the patched RTL's synthesis by eco/make_eco_netlist.py,
and the make rules; the ECO script is flow/eco_function.tcl. Its sign-off
configuration is signoff/kdc_eco1.toml, with the same locked limits, a
`[frozen]` table from release 1.0's pre-fill DEF and goals of at most 912
cells added and none removed or moved.

Release 1.1 is **not released yet**. No clean-clone run has signed it off:

| Figure | Target | Measured | Run, commit |
|---|---|---|---|
| Sign-off of ECO 1 | SIGNOFF PASS | FAIL: 27 checks pass, clocks fails (one new flop's clock slew 64.2 ps at TT, limit 60) | eco_2, 8c4f138 |
| Clock slew at the new flops | at most 60 ps | sign-off's clocks check passes, 16 of 16, with the leaf buffer (flow: 60.0 ps at SS, 89.3 before) | eco_3, 7a1ce97 |
| Setup and hold with the leaf buffer, sign-off | WNS >= 0 | +61.0 ps at SS, +8.7 ps at FF (slack 42 of 42) | eco_3, 7a1ce97 |
| Setup at SS, sign-off | WNS >= 0 | +53.3 ps | eco_2, 8c4f138 |
| Hold at FF, sign-off | WNS >= 0 | +2.2 ps | eco_2, 8c4f138 |
| Cells added, removed, moved | at most 912, 0, 0 | 463, 0, 0 (459, 0, 0 with the leaf buffer, eco_3) | eco_2, 8c4f138 |
| Throughput, workload sector | at most 21,200 cycles | 19,265 | eco_2, 8c4f138 |
| Gate-level runs, coverage | every run; at least 90% | 24 of 24; 99.9% lines, 99.7% branches | eco_2, 8c4f138 |
| Mutants | at least 85% (70% control) | 28 of 30, 18 of 20 | eco_2, 8c4f138 |
| Power, IR drop | none stated; at most 3% | 102.7 mW, 1.81% | eco_2, 8c4f138 |
| Equivalence, ECO layout to patched RTL | equivalent | EQUIVALENT | release_10, 8c4f138 |
| Own checks of the ECO layout | pass | floorplan, scan shift, four-state, unit 7 of 7, ECO netlist regenerated, utilization, SLVT, stage slack: pass; SRAM power failed (no sign-off power table in that run); wire delay 24.1%, 79.8% (listed miss) | release_10, 8c4f138 |
| Hand-off of 1.1 | views checked | built and checked | release_10, 8c4f138 |
| CI | about 30 minutes | 22.7 minutes, 17 of 17 steps | CI run on a clean clone of e248aa7 with an empty HOME |

Open for release 1.1:

- The clock slew failure of run eco_2 is addressed by a leaf buffer for new
  flops far from any leaf with room (commit 7a1ce97). On that layout the
  sign-off's clocks and slack checks pass (run eco_3). The whole sign-off of
  the changed layout has not run, and its figures in runs/signoff.csv are
  still those of run eco_2.
- The clean-clone release run: `make signoff` (release 1.0, then ECO 1 with
  the release bars) and `make handoff`. Run release_10 stopped short
  (runs/release_10.rst); the two sign-off runs no longer go side by side,
  since one run alone needs 31.6 GB.
- Mutants 16 and 24 of the patched RTL's sample survive the benches and have
  no better test yet (run eco_2).
- The hold margin of the ECO layout at FF was +2.2 ps in sign-off (run
  eco_2) and +8.7 ps with the leaf buffer (run eco_3).

## Release 1.0

Release 1.0 is commit 2d0ffc5. Run release_9 built it from a clean clone
with an empty build folder and the flow unedited, by
`make signoff SIGNOFF_FLAGS=--record SIGNOFF_JOBS=8 THREADS=8` (118 minutes)
and then `make handoff HANDOFF_RUN=release_9`, whose manifest names the
commit, clean, and the run. The layout and every hand-off file came out byte
for byte those of run release_8 (7088ad1), since the flow repeats exactly at
a fixed thread count.

The sign-off command passes on the release: run release_9 ended
`SIGNOFF PASS` with 27 checks passed. The block is still **not signed off
as a whole**, because one of the project's own scripts misses its target
and stands in `signoff/pending` after three attempts. That is the wire delay
study, the first correlation result of the exit criteria. On the release
database the placement estimate differs from sign-off's extraction by 24.1%
at the median and 79.1% at the 95th percentile on 15,127 nets, against 10%
and 25%. The cause is the nets' topology and is given in the pending row.
The second correlation result, the stage slack check, passes on the same
database (no stage more optimistic than sign-off). Every other own script
passes, and `make signoff` ends with an error for the wire delay study
alone.

Closed for this release:

- The hand-off constraints are stand-alone files for each mode and corner,
  read back in a fresh session by `make check_views` (run views_2). Each
  views session also times every port under the project's SDC and under the
  stand-alone file, and the check fails where a port is looser under the
  stand-alone file, or tighter by more than the folded credit spread (runs
  views_3 and release_9).
- The rtl check proves the builder without an exception, since its
  registered arrays are declared packed (run rtl_3). The RTL is frozen at
  13f557a.
- The chain run's reset now lands in the merge by construction, and the
  merge view run fails otherwise.
- The specification and the integration notes describe the frozen design.
- CI takes 15.2 minutes in three groups of steps (a clean clone of 59bc21b
  with an empty HOME, 12 of 12 steps).
- The ECO round buffers any port that repair left bare (run release_7).
- One clean-clone run of the release commit itself, from the empty build
  folder to the hand-off folder (run release_9).

Still open:

- The wire delay miss above.
- Three mutants survive the benches in release_9: 15 and 23 over all
  modules and 94 in control logic (the bars pass with 28 of 30 and 19 of
  20). `make mutant_proofs` proves that 15 and 94 change no output (15
  under the specified clock ratio and reset lengths), as it does for the
  set-aside 98 (run mutant_proofs). Mutant 23 stays a survivor with no
  better test: split into three proofs, its lane part proves, but the part
  that the lane takes the same sizes and the part that proves the lane's
  assumptions in the block stay undecided after an hour each (run
  mutant_proofs, section 5).
- Synthesis gives 103,625 cells, over the requirements' 80,000 instances
  and the budget of about 100,000 cells; the specification derives the
  size (section 6.1).
- DRC ran on the 111 of 552 windows that the sign-off command samples.
- The builder misses its aim on 2,047 points and on narrow data.
- The stand-alone SDC takes the smallest reconvergence credit where a
  clock's outputs get several, so one output, `cfg_rdata[2]`, is 4.876 ps
  tighter than under the project's SDC at typical; every other port agrees
  within 0.001 ps (run release_9).
- The bench runs took 61 s together in release_9,
  against the command's advice of 40 s, which only slows gatesim and
  mutants.
- The ECO round re-buffers ports after timing repair has removed their
  buffers; repair itself is not kept from removing them.

## Targets and results

Each figure names the run that made it and its commit. The runs are listed in
runs/runs.csv, with a record for each deciding run, and runs/signoff.csv
holds the figures that the sign-off command recorded in release_9.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Setup at SS, sign-off | WNS >= 0 at 0.937 ns | +61.0 ps | release_9, 2d0ffc5 |
| Hold, sign-off, FF | WNS >= 0 | +10.8 ps | release_9, 2d0ffc5 |
| Throughput, workload sector | at most 21,200 cycles | 19,265 | release_9, 2d0ffc5 |
| Outline (die area) | at most 52,176 um² | 456.84 by 114.21 um, 52,175.70 um², 64.3% placed | release_9, 2d0ffc5 |
| Build of 2,048 points | about 19,000 cycles | 16,579 | release_9, 2d0ffc5 |
| Gate-level runs | every run passes | 24 of 24 | release_9, 2d0ffc5 |
| Coverage | at least 90% | 99.9% lines, 99.8% branches | release_9, 2d0ffc5 |
| Mutants | at least 85% (70% control) | 28 of 30, 19 of 20 | release_9, 2d0ffc5 |
| Size | 103,625 cells at four lanes (specification, section 6.1) | 103,625 synthesized | release_9, 2d0ffc5 |
| DRC, LVS, equivalence, rtl | pass | pass (DRC on 111 of 552 windows) | release_9, 2d0ffc5 |
| IR drop | at most 3% | 1.81% | release_9, 2d0ffc5 |
| Power | none stated | 102.5 mW | release_9, 2d0ffc5 |
| Stage slack against sign-off | no stage optimistic | 0 of 5 stages | release_9, 2d0ffc5 |
| Wire delay, estimate against extraction | 10%, 25% | 24.1%, 79.1% (miss, listed) | release_9, 2d0ffc5 |
| Hand-off views | read back, no port looser than the project's SDC | pass; ports within 0.001 ps but `cfg_rdata[2]`, 4.876 ps tighter at typical | release_9, 2d0ffc5 |
| CI | about 30 minutes | 15.2 minutes, 12 of 12 steps | CI run on a clean clone of 59bc21b with an empty HOME |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS, 27 checks | release_9, 2d0ffc5 |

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
runs with the every-cycle checks of the merge table). The third runs the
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
| `make signoff` | release 1.0 and ECO 1 rebuilt to GDS, the sign-off of both configurations one after the other (`SIGNOFF_SIDE_BY_SIDE=1` runs them side by side) (`signoff/kdc.toml`, and `signoff/kdc_eco1.toml` with `--release`), then the own checks of each layout; `SIGNOFF_CONFIGS=kdc` or `kdc_eco1` selects one |
| `make eco1` | ECO 1: the patched copy, the ECO script on release 1.0's routed database before fill, the final stage and the GDS in build/kdc_eco1/ |
| `make eco1_netlist`, `make equiv_eco1` | the ECO netlist regenerated from the patched RTL and compared with eco/kdc_eco1.v; equivalence of the ECO layout with the patched RTL |
| `make unit_eco1`, `make xcheck_eco1`, `make check_floorplan_eco1`, `make scan_shift_eco1`, `make measure_eco1` | the own checks of ECO 1 |
| `make unit`, `make xcheck`, `make reset_random` | unit tests, four-state reset check, runs from random start states |
| `make merge_view` | the testbench's chain and stress runs with the every-cycle checks of the merge table |
| `make equiv`, `make equiv_route`, `make equiv_final` | equivalence of the placed, routed or final netlist with the RTL |
| `make check_floorplan`, `make measure`, `make scan_shift` | floorplan, utilization, SLVT, SRAM power, correlation and scan checks |
| `make views`, `make check_views` | the hand-off views of the final layout (abstract, timing models, parasitics, netlist, stand-alone constraints) and their check against its DEF, with the constraints read back in a fresh session |
| `make mutant_proofs` | proofs that surviving mutants change no output |
| `make handoff` | the hand-off folders of release 1.0 (build/kdc/handoff/) and release 1.1 (build/kdc_eco1/handoff/, also `make handoff_eco1` alone): GDS, LEF, Liberty at slow, fast and typical, routed netlist, SPEF at slow and fast, stand-alone SDC of both modes, the generated technology set-up, with a manifest each |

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
| eco/ | ECO 1: RTL and bench patches, the ECO netlist with its generator and register list, its make rules |
| signoff/ | sign-off configurations of release 1.0 and ECO 1, locked limits and pending items |
| doc/ | specification, interface, design review and integration notes |
| runs/ | table of runs and their records |
