==============================
resia-kdc integration notes
==============================

resia-kdc (top module ``kdc``) is handed to chip integration as a hard block.
It is a flat ASAP7 layout of 425.52 um by 106.38 um with its power grid on M8
and M9, routed on M1 to M7 and filled. The integration views describe this
layout at its boundary: an abstract for placement and routing, timing models
at three corners, extracted parasitics, the routed netlist and the block's own
constraints. The ports and their protocols are specified in the resia-kdc
interface document.


1 Views
=======

The views are written into ``build/kdc/views/``. Each is listed below with
its use at the top.

====================== ======================================================
File                   Content
====================== ======================================================
``kdc.lef``            abstract of the block: outline, pins, obstructions
``kdc_slow.lib``       timing model at the slow corner
``kdc_fast.lib``       timing model at the fast corner
``kdc_typical.lib``    timing model at the typical corner
``kdc_slow.spef``      extracted parasitics of the block, for the slow corner
``kdc_fast.spef``      extracted parasitics of the block, for the fast corner
``kdc.v``              routed netlist of the block, copied from the layout
``kdc_func.sdc``       functional mode constraints of the block, copied
``kdc_shift.sdc``      scan shift mode constraints of the block, copied
``views_figures.txt``  port timing figures read back from the three models
``log_CORNER.txt``     log of the session that wrote each corner
====================== ======================================================

The GDS is not one of these views. It is built by ``make gds`` as
``build/kdc/final/kdc.gds``.


2 Making the views
==================

``make views`` writes every view from the routed, filled database
``build/kdc/final/kdc.odb``, and builds that database first if it is out of
date. Each corner is written by a layout session of its own, on four threads
(``VIEW_THREADS``), so ``make -j3 views`` runs the three corners side by side
in 35 s. The slow session also writes the abstract and its SPEF, and
the fast session its SPEF. The views are written again only when the content
of one of their inputs changes: the final DEF, ``flow/views.tcl``, the
functional SDC or the generated technology set-up.

``make check_views`` reads the views and fails unless every signal port of
the final DEF stands in the LEF and in each model with the same direction,
the supply pins stand as inout power and ground pins, every point and label
port carries arcs of ``clk``, and the slow clock-to-output of every output is
larger than the fast one. It never rebuilds a view, so a missing view fails
the check.


3 Abstract
==========

The abstract is a LEF macro of class BLOCK, 425.52 um by 106.38 um, with
197 pins. The pins are placed as given below.

==================================================== ===== =========
Pins                                                 Layer Edge
==================================================== ===== =========
``clk``, ``cfg_*``, ``rst_n``, ``test_mode``,        M4    west
``scan_en``, ``scan_in``, ``scan_out``
``pt_*``                                             M5    north
``lbl_*``                                            M5    south
``VDD``, ``VSS``                                     M9    straps
==================================================== ===== =========

``VDD`` (USE POWER) and ``VSS`` (USE GROUND) are inout pins on the block's
M9 straps, 1.6 um wide and 104.2 um long, which alternate every 6.48 um over
the whole width. The top grid must land on these straps. Every layer from M1
to M9 is obstructed over the whole outline, so no top wire may cross the
block, and the threshold voltage implant layers are obstructed as well.


4 Timing models
===============

4.1 Corners
-----------

Each model holds one cell, ``kdc``, in a library named after its corner. The
corners and their libraries are given in the next table. Every corner uses
the kit's NLDM libraries of the LVT, RVT and SLVT cells.

========= ================================ ================ ================
Corner    Cell libraries                   Voltage, temp.   Library name
========= ================================ ================ ================
slow      ASAP7 SS, NLDM                   0.63 V, 100 C    ``kdc_slow``
fast      ASAP7 FF, NLDM                   0.77 V, 0 C      ``kdc_fast``
typical   ASAP7 TT, NLDM                   0.70 V, 25 C     ``kdc_typical``
========= ================================ ================ ================

The SRAM macros have a typical model alone, which every corner uses with the
derate of the functional constraints (10%). Figures that rest on the SRAMs'
paths are therefore estimates.

4.2 How the models are written
------------------------------

Each session loads the libraries of its corner and the SRAM models, and no
other corner, because a session with two corners gives the fast model the
slow clock-to-output. The parasitics are extracted in the session with the
kit's extraction rules. The technology LEF gives the vias no resistance, so
the kit's via resistances are set on the cut layers first. The kit has one
set of rules, so the three corners time the same wires. The final stage's
own SPEF is not used, because it was extracted with the per-layer estimates
of the flow in force and without via resistance.

The clocks are propagated, and the functional SDC is read without its
``set_driving_cell`` lines. A driving cell cannot be taken back by
``set_drive`` once read, so the lines are left out of a run-time copy of the
SDC, and every input is then given a drive of 0. Each arc is a table over the
transition at the port, so the top supplies its own driver's transition. The
derates, the clock uncertainty and the case analysis of the functional mode
stay in force. The early and late times of the models therefore include the
block's own 5% derate, and the slow model's minimum period of ``clk``
(926.9 ps in run release_2) is the 937 ps period less the session's slow
setup slack (10.1 ps), which counts the 28 ps setup uncertainty.

Each arc is written twice. The group with an ``sdf_cond`` holds the early
times and the other the late times, as the model's header states.


5 Constraints at the top
========================

The copied SDC files constrain the block alone, and source the sign-off
helper that counts the port budgets from the block's mean clock arrival. At
the top the following must be kept:

- ``clk`` at 0.937 ns and ``cfg_clk`` at 4.0 ns, asynchronous to each other.
- ``test_mode`` and ``scan_en`` held at 0 in the functional mode, and both at
  1 in the shift mode, where both clocks run at 10 ns.
- The point and label ports have 375 ps of the period outside the block and
  the register port 2.2 ns, counted from the mean arrival of the block's
  clock at its registers. The top must therefore deliver ``clk`` to the
  neighbouring blocks' registers with the same insertion delay as this
  block's (section 6).
- ``rst_n`` and ``cfg_rst_n`` are bounded by one ``clk`` period without a
  hold check.
- The path from ``cfg_rst_n`` to ``cfg_ack`` is false. The models leave this
  exception out, because exceptions with ``-to`` or ``-through`` are not
  written, so a combinational arc from ``cfg_rst_n`` to ``cfg_ack`` stands in
  them and the top must declare it false again.
- The crossings between ``clk`` and ``cfg_clk`` lie inside the block.

The models already hold the block's derate and uncertainty. A top that
applies its own derate to the ``kdc`` instance counts them twice. For
sign-off the top is timed flat, with ``kdc.v`` and the SPEF of the matching
corner read for the instance.


6 Figures of run release_2
==========================

The figures below were read from the models by ``flow/check_views.py`` in run
release_2, the whole sign-off of a clean clone at commit 8fcc719, whose
``make signoff`` wrote the views from its final layout. They are taken at
0 ps transition on every port and a load of 4 fF on every output, and are
given in ps. The first version of these notes gave the figures of run
views_1, on an earlier layout.

The clock insertion delay at ``clk`` is given first, with the early and the
late tree path of the model, and the mean arrival at the registers that the
sign-off command measured on the same layout.

========= ============== ============== ==============
Corner    Early (min)    Late (max)     Mean arrival
========= ============== ============== ==============
slow      293.3          338.9          324.0
fast      185.1          220.9          205.4
typical   225.4          262.8          247.7
========= ============== ============== ==============

At ``cfg_clk`` the insertion delay is 42.9 to 47.3 ps at slow, 27.0 to
29.6 ps at fast and 32.8 to 36.0 ps at typical.

The next table gives the clock-to-output range over the outputs, from the
earliest early time to the latest late time, and the range of the setup and
hold times over the inputs.

========= ========= ================ ================ ================
Corner    Clock     Clock-to-output  Setup            Hold
========= ========= ================ ================ ================
slow      clk       431.0 to 776.8   -137.9 to 418.8  171.4 to 240.4
fast      clk       256.0 to 440.1   -108.5 to 225.3  130.4 to 161.7
typical   clk       320.1 to 551.3   -117.8 to 295.7  148.2 to 184.2
slow      cfg_clk   180.1 to 314.0   61.5 to 471.7    -73.4 to -5.1
fast      cfg_clk   92.2 to 164.4    23.2 to 221.1    -32.4 to 4.4
typical   cfg_clk   124.1 to 217.9   36.7 to 311.1    -45.9 to 2.9
========= ========= ================ ================ ================

The hold times at ``clk`` are large and positive because data enters the
block on a short path while the clock reaches its registers over a 300 ps
tree. The top meets them by balancing its clock to the insertion delay above.


7 Limits of the views
=====================

The views leave out the following:

- noise and power models: the Liberty holds no CCS noise, leakage or
  internal power,
- a shift mode model: the models are written in the functional mode alone,
- the exceptions with ``-to`` or ``-through`` of the functional SDC (section 5),
- a typical SPEF: the typical session hands its extraction to the timer
  without a file,
- antenna data in the LEF, since the kit has no antenna rules,
- statistical or table-based on-chip variation beyond the flat derates that
  the models include.
