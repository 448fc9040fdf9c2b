====================================================================
Run equiv_2: synthesized, placed and routed netlists against the RTL
====================================================================

1 Inputs
========

Every check took the RTL of commit 0298ccf, with four lanes, the rebuilt
builder and the register port as it stands there. The synthesized netlist
has 82,615 cells, of which 20,317 are registers. The placed netlist was
written from the placement database by ``flow/netlist.tcl``, without its
6,608 well taps, and holds 90,747 cells. Every plain flop there is a scan
flop on a stitched chain (20,309), and the eight flops of the two reset
synchronizers stay plain.

The job is the one of equiv_1, which the tools folder describes. It proves
one way, from both resets, that every start of the netlist acts as a start
of the RTL. It lists both clocks without the guards against glitches, takes
an x of the RTL as free to fill, and holds ``scan_en`` and ``test_mode`` at
0. For the placed netlist the scan outputs were taken off the reference and
off a functional copy of the netlist, because the RTL ties them low. The
synthesis stages served as hints in every check. Every run used eight
threads.

2 Results
=========

The runs and their answers are listed below. Times are the checker's own
wall time.

============================================= ======================== ==========
Job                                           Verdict                  Time
============================================= ======================== ==========
synthesized netlist, ``make equiv`` as it was EQUIVALENT (exit 0)       41 s
placed netlist, scratch job                   EQUIVALENT (exit 0)       41 s
placed netlist, ``make equiv``                EQUIVALENT (exit 0)       41 s
synthesized netlist, ``make equiv_synth``     EQUIVALENT (exit 0)       37 s
placed netlist, ``make equiv`` from scratch   EQUIVALENT (exit 0)       46 s
routed netlist, scratch job                   EQUIVALENT (exit 0)       45 s
routed netlist, ``make equiv_route``          EQUIVALENT (exit 0)       41 s
============================================= ======================== ==========

The run from scratch rebuilt set-up, synthesis, floorplan and placement in
a folder of its own from the committed scripts before the check, in 4 min
11 s in all. Its synthesized netlist was the same file as that of the other runs.
The routed netlist was written by the same script from a copy of the routed
database that the flow had written from the placement of these runs, and
checked with the job of the placed netlist. ``make equiv_route`` then went on
from the placement built from scratch through the clock tree and detailed
routing to a routed netlist of 96,789 cells, in 6 min 30 s in all.

The certificate of each pass was accepted by the checker's own proof
checker. The pass line of the placed netlist, with what it assumes, is kept
among the log excerpts in the tools folder.

The placed check compared 68 outputs and 1,715 pins of the 18 macros, with
20,837 registers in the reference and 20,343 in the netlist. The synthesized
check compared the same plus the eight scan outputs. The whole ``make
equiv`` took 54 s, of which the placed netlist took 3 s to write.

3 Faults put in on purpose
==========================

Two changed copies of the netlists were checked with the same job, to show
that the pass is not empty. Both were found, as listed below.

============================================================= ========================== ===========
Change                                                        Verdict                    Time
============================================================= ========================== ===========
synthesized, core reset synchronizer released one clock early NOT-EQUIVALENT (exit 1)    5 min 50 s
placed, ``u_reg_port.radius[3]`` with its D and SI swapped    NOT-EQUIVALENT (exit 1)    6 min 49 s
============================================================= ========================== ===========

The first change moved the D input of ``u_core_reset.stage[3]`` to the
output of the stage before it. The checker reported a difference at
``cfg_ack`` in frame 30 with an incomplete witness, as in equiv_1, so an
incomplete witness alone does not make a difference suspect. The second
change made a configuration register of the placed netlist load its scan
input in functional mode, and the difference came out at ``cfg_rdata[3]``
in frame 30, where that bit is read back.

4 The difference of equiv_1
===========================

The difference at ``pt_ready`` that equiv_1 reported on the eight-lane
netlist did not come back on the current RTL, and the old netlist was not
checked again, so its cause stays unknown. In both designs ``pt_ready`` is
the AND of the input writer's ready and the core reset synchronizer's output,
and the synchronizer's four flops are the only flops with an asynchronous
reset. The job's reset sets them at once, without a clock tick, and the
reference then starts from whichever state serves. The first change of
section 3 shows that the release of this synchronizer is compared. No
simulation of the netlist was run, since the checks passed.

5 Not checked
=============

Glitches on clocks and resets and the clock-domain crossings are not judged
by this job. The scan outputs and shift mode are covered by the scan shift
simulation, not here. The netlist after the clock tree alone was not
checked. Fill cells are not in the routed database yet, and a netlist
written after fill may need them left out like the well taps.
