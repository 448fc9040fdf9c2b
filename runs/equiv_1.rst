===================================================
Run equiv_1: synthesized netlist against the RTL
===================================================

1 Inputs
========

``make equiv`` checked the eight-lane netlist of place_1's RTL against a
reference that the synthesis tool wrote from the same files, with the
synthesis stages as hints, in mode ``replace`` with both clocks and
``scan_en`` held at 0. The netlist had 201,130 cells.

2 Results
=========

Each try and its answer are listed below.

====================================== =========================== ==========
Job                                    Verdict                     Time
====================================== =========================== ==========
no reset, x free                       INCONCLUSIVE (exit 2)       12 min
resets for 8 clocks, x free            NOT-EQUIVALENT (exit 1)     3 min
registers paired, no mode              INCONCLUSIVE (exit 2)       3 min
resets for 8 clocks, x dont_care       NOT-EQUIVALENT (exit 1)     27 min
====================================== =========================== ==========

Without a reset the checker asked for one, since the netlist could start
in a state that the reference lacks. Paired registers failed on 807
registers of the reference that have no partner in the netlist. Both runs
with the resets reported a difference at ``pt_ready`` in frame 35, with an
incomplete witness. The last one named as suspects the register port's
``send_pending`` and ``link_state``, which drive the configuration link,
and a NAND2 of the builder.

The reference holds x where the RTL reads past the end of an array
(the synthesis tool warns of reads past an array end in ``kdc_build_partition.sv`` lines 171 and
477, ``kdc_build_regs.sv`` line 308, ``kdc_lane_walk.sv`` line 230 and
``kdc_lane_buffer.sv`` lines 81 and 116 to 118). Taking x as dont_care did
not remove the difference.

3 Open
======

The difference is not explained. It may be a fault of synthesis or of the
check's handling of the two clocks across the configuration link. The next
step is a simulation of the synthesized netlist through a register access
after both resets, against the RTL. No netlist of the four-lane RTL was
checked yet, and the RTL changed during these runs.
