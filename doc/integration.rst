==============================
resia-kdc integration notes
==============================

resia-kdc (top module ``kdc``) is handed to chip integration as a hard block.
It is a flat ASAP7 layout with 18 SRAM macros, routed on M1 to M7 and filled,
with its power grid on the M1 and M2 rails and on M7, M8 and M9. The ports
and their protocols are specified in the resia-kdc interface, and the
floorplan, clocking and power grid in the resia-kdc specification.

These notes describe release 1.5, commit fcf53c0, which reads 0x4B44_4306
from its ID register. It changes only the tag management of the merge table
and the dispatcher. While the dispatcher wants a tag and none can be
retired, the merge table moves a cluster's root from a tag without work to
one with work, so that the old root can be retired, and a sweep reads only
the bitmap words that were written with the tag as owner (resia-kdc
specification, section 1.5). It is laid out anew. The figures come from run
release_19, the whole sign-off of a clean clone of a3c5f27 (the RTL of
fcf53c0 with the testbench of release 1.5), and each table names the file of
that run that it was read from. The sign-off command ended run release_19
with the line below (``build/signoff/kdc.log``).

.. code-block:: text

   SIGNOFF FAIL kdc (not signed off): 26 passed; failed: gatesim; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

Its gate-level check failed because the runs of ``+test=shapes`` on the
final netlist gave no verdict within the command's 20 minutes. Every other
check passed. The block is therefore not signed off, and two targets are
missed as well and stand in the pending list (section 8.2).

Releases 1.0 (0x4B44_4301), 1.1 (0x4B44_4302), 1.2 (0x4B44_4303), 1.3
(0x4B44_4304) and 1.4 (0x4B44_4305) have the same ports, outline, pin sides,
power grid and clock periods as release 1.5, but another layout. Section 9
gives how they differ, with figures from their own runs.


1 Outline and pins
==================

1.1 Outline
-----------

The outline of the final DEF of run release_19 (``build/kdc/final/kdc.def``)
is given below. Coordinates in these notes are in um from the die's
south-west corner.

============ ==================================================
Item         Value
============ ==================================================
Die          456.84 by 114.21 um, 52,175.70 um²
Core         454.68 by 112.05 um, 50,946.89 um², 1.08 um inside
             the die on every side
Rows         415 of 0.27 um over the core height
Macros       18, 14,630 um², all inside the core
============ ==================================================

1.2 Pins
--------

The block has 195 signal pins and two supply pins (section 2). Each signal
pin is a 0.024 by 0.084 um shape at the die edge, and neighbouring pins are
at least two tracks (0.096 um) apart. The sides and layers in the final DEF
of run release_19 are listed below.

====== ====== ==== ====================================================== ============================
Side   Layer  Pins Ports                                                  Place along the edge (um)
====== ====== ==== ====================================================== ============================
North  M5     67   ``pt_valid``, ``pt_ready``, ``pt_last``, ``pt_data``   x = 192.49 to 198.83
South  M5     35   ``lbl_valid``, ``lbl_ready``, ``lbl_last``,            x = 208.14 to 227.24
                   ``lbl_data``
West   M4     93   register port, clocks, resets and test pins            y = 2.03 to 112.14
East          0    none
====== ====== ==== ====================================================== ============================

The point pins stand side by side, two tracks apart, over the east end of
the west lane zone, which ends at x = 200.92 um. The label pins lie under the
west part of the centre column (resia-kdc specification, section 6.3), spread
over x = 208.14 to 227.24 um in no order of bit. The neighbour's point ports
should therefore face x = 192 to 199 um, and its label ports x = 208 to
228 um. The west pins are placed as follows.

===================== =====================================================================
y (um)                Ports
===================== =====================================================================
2.03 to 2.12          ``scan_in[7:6]``
2.22 to 8.94          ``cfg_rdata``, ``cfg_addr``, ``cfg_wdata[11:0]``, ``cfg_write``, ``cfg_req``,
                      ``cfg_ack``, ``cfg_clk``, ``cfg_rst_n``, ``test_mode``, ``rst_n``
49.93                 ``clk``
57.23                 ``scan_en``
58.76 to 60.11        ``scan_out[7:0]``
106.86 to 106.96      ``scan_in[5:4]``
109.93 to 110.22      ``scan_in[3:0]``
110.32 to 112.14      ``cfg_wdata[31:12]``
===================== =====================================================================

``cfg_wdata[31:12]`` are not read inside the block, because the registers
ignore the bits that they do not name (resia-kdc interface, section 4.2).
These 20 pins have no load and no timing arc.


2 Power
=======

2.1 Supply pins and grid
------------------------

``VDD`` (USE POWER) and ``VSS`` (USE GROUND) are inout pins, each made of 35
M9 straps 1.6 um wide that run from y = 1.071 to 113.139 um. The ``VDD``
straps are centred at x = 3.24 + 12.96 i um (3.24 to 443.88) and the ``VSS``
straps at x = 9.72 + 12.96 i um (9.72 to 450.36), so the two rails alternate
every 6.48 um over the whole width. The grid of the final DEF of run
release_19, written by ``flow/pdn.tcl``, is listed below.

======== ============ ========== ============== ========== ==========================================
Layer    Direction    Width (um) Pitch per net  Straps     Placement
                                 (um)           VDD, VSS
======== ============ ========== ============== ========== ==========================================
M9       north-south  1.6        12.96          35, 35     the supply pins
M8       east-west    1.6        12.96          9, 8       ``VDD`` at y = 3.24 + 12.96 i, ``VSS`` at
                                                           y = 9.72 + 12.96 i, over the whole width
M7       north-south  0.544      7.2            64, 63     over every macro, reaching its M4 supply
                                                           bars
M1, M2   east-west    0.018      0.54           rails      followpin rails of the cell rows
======== ============ ========== ============== ========== ==========================================

The abstract obstructs every layer from M1 to M9, and the threshold voltage
implant layers, over the whole outline. No top wire may cross the block, and
the chip's supply must land on the M9 pin straps from above.

2.2 Connection to the chip grid
-------------------------------

The grid is designed to be fed only at the SoC's bumps over the block
(resia-kdc specification, section 8). The bumps are 16 um wide at a pitch of
50 um for each rail. ``VDD`` bumps are centred at x = 26.08 + 50 i um and
``VSS`` bumps at x = 51.08 + 50 i um (i = 0 to 8), in two rows at y = 26.08
and 76.08 um. Each bump joins every M9 strap of its own rail that lies under
it, over the bump's whole height. Ten straps of each rail are fed in this
way, at the x positions below.

====== ===========================================================================================
Rail   M9 straps under a bump (x, um)
====== ===========================================================================================
VDD    29.16, 81.00, 119.88, 132.84, 171.72, 223.56, 275.40, 327.24, 379.08, 430.92
VSS    48.60, 100.44, 152.28, 204.12, 255.96, 294.84, 307.80, 346.68, 398.52, 450.36
====== ===========================================================================================

The IR analysis of run release_19 feeds these straps at 1 um steps under
each bump, 340 points per rail, and nowhere else (``build/kdc_power.toml``,
written by ``flow/power_sources.py`` from the final DEF). The results in the
sign-off report of that run (``build/signoff/kdc/report.json``) are given
below, against the limit of 3% of 0.63 V (18.9 mV).

=================================== ===================================================================================================================================
Figure                              Value
=================================== ===================================================================================================================================
Worst static drop, ``VDD``          1.73%, 12.1 mV, at the stack SRAM of lane 1, (192.54, 54.96)
Worst static drop, ``VSS``          2.27%, 15.9 mV, at the clock buffer ``clkbuf_8_5__f_clk``, (230.31, 64.80)
Power, TT, workload activity        103.7 mW
=================================== ===================================================================================================================================

The drop is counted from the bumps. Drop in the bumps, the package and the
chip's own grid adds to it and is not part of these figures. The figures hold
only while the chip feeds the straps at the places above or closer together.


3 Clocks
========

3.1 Clock entries
-----------------

Both clocks enter on the west edge on M4, ``clk`` at y = 49.93 um and
``cfg_clk`` at y = 7.12 um. Their periods are given below. The two clocks
are asynchronous in both modes, and every crossing between them lies inside
the block (resia-kdc specification, section 5.4). No port uses a divided
clock.

============ ================ ============== ===========================================
Clock        Functional mode  Shift mode     Sinks
============ ================ ============== ===========================================
``clk``      0.937 ns         10 ns          every core flop and all 18 macros, through
                                             one tree with clock gates
``cfg_clk``  4.0 ns           10 ns          the register port and its side of the
                                             crossings
============ ================ ============== ===========================================

3.2 Insertion delay and skew
----------------------------

The final stage's clock report of run release_19 (``build/kdc/final/clock.txt``,
written by ``flow/clock_report.tcl``) gives the latencies below in ps. Each
latency is the midpoint of the early and late arrival of the rising edge at a
register, with each clock port driven by a BUFx4 cell. Port registers are the
registers that an input with a delay reaches, or that reach an output, in one
step of logic or more. There are 413 of them on ``clk`` and 61 on
``cfg_clk``. The last column gives the port register farthest from the mean,
against the report's limit of 30.0 ps.

======== ============ ========== ====== ====== ====== ====== ==============
Corner   Clock        Registers  Mean   Least  Most   Skew   Port registers
======== ============ ========== ====== ====== ====== ====== ==============
slow     ``clk``      30,160     379.2  367.5  402.6  35.1   12.3
fast     ``clk``      30,160     238.1  224.4  260.4  36.0   9.2
slow     ``cfg_clk``  97         70.3   69.7   71.0   1.3    0.6
fast     ``cfg_clk``  97         41.2   40.3   42.0   1.7    0.8
======== ============ ========== ====== ====== ====== ====== ==============

The clock pins of the SRAMs lie from 4.9 ps before the mean of ``clk`` to
32.5 ps after it at slow, and from 6.6 ps before it to 27.8 ps after it at
fast. The worst slew at a clock pin is 42.2 ps on ``clk`` and 15.9 ps on
``cfg_clk``.

The sign-off command's clock check in the same run
(``build/signoff/kdc/report.json``) times the clock on its own extraction.
It gives a mean arrival of ``clk`` of 379.3 ps at SS, 289.3 ps at TT and
239.3 ps at FF, with every port register within 11.7, 10.0 and 9.6 ps of it
against a limit of 46.85 ps. For ``cfg_clk`` it gives 69.9, 51.0 and
41.1 ps, with the port registers within 0.6, 0.8 and 0.9 ps against a limit
of 200 ps.

The port budgets count from the mean arrival at the block's registers, not
from the clock pin (section 4.1). The top must therefore clock the
registers of the neighbouring blocks that face these ports with the same
latency as this block's mean, counted from the common clock root.


4 Port timing
=============

4.1 Budgets
-----------

The input and output delays of the ports are the budgets of the resia-kdc
interface, section 1. The block's own SDC applies them from the mean clock
arrival at its registers through procedures of the sign-off command, which measure that
arrival on the layout at run time. The scan ports take the stream budget in
the functional mode and 2,000 ps in the shift mode (section 6).

4.2 Timing models
-----------------

The timing models of run release_19
(``build/kdc/views/kdc_CORNER.lib``) give the port figures below in ps,
counted from the edge at the block's clock pin. They are read at 0 ps
transition on every port and 4 fF on every output. A setup or hold range
runs from the smallest to the largest requirement among the ports of its
row, and a clock-to-output range from the earliest early time to the latest
late time. The point inputs are ``pt_valid``, ``pt_last`` and ``pt_data``,
and the register inputs ``cfg_req``, ``cfg_write``, ``cfg_addr`` and
``cfg_wdata[11:0]``.

====================== =========== ============== =============== ===============
Inputs and check       Clock       slow           fast            typical
====================== =========== ============== =============== ===============
Point inputs, setup    ``clk``     -145.2 to 30.5 -123.6 to -27.7 -130.4 to -13.8
Point inputs, hold     ``clk``     190.3 to 265.9 155.7 to 181.8  167.9 to 207.1
``lbl_ready``, setup   ``clk``     40.3           -10.8           4.3
``lbl_ready``, hold    ``clk``     263.6          179.9           207.3
Register inputs, setup ``cfg_clk`` 70.5 to 541.3  26.0 to 252.3   42.6 to 354.1
Register inputs, hold  ``cfg_clk`` -69.9 to -12.3 -26.0 to 2.8    -40.1 to -1.2
====================== =========== ============== =============== ===============

The clock-to-output times of the outputs are given next.

========================================= =========== ============== ============== ==============
Outputs                                   Clock       slow           fast           typical
========================================= =========== ============== ============== ==============
``pt_ready``                              ``clk``     597.2 to 732.2 348.4 to 425.3 439.0 to 531.9
``lbl_valid``, ``lbl_last``, ``lbl_data`` ``clk``     544.7 to 770.4 315.6 to 451.8 398.4 to 565.0
``cfg_ack``, ``cfg_rdata``                ``cfg_clk`` 188.3 to 367.2 99.3 to 191.0  131.7 to 254.1
========================================= =========== ============== ============== ==============

The models also give the clock tree paths and the minimum period of ``clk``
below. The minimum period is the 937 ps period less the worst setup slack
between registers of ``clk`` in the session that wrote the model, so it
counts the 28 ps setup uncertainty. The worst setup slack of the slow session
is 19.5 ps, between registers of ``clk`` (``build/kdc/views/log_slow.txt``).
The worst setup slacks of the fast and typical sessions (277.0 ps and
207.6 ps, ``build/kdc/views/log_CORNER.txt``) lie on paths that the minimum
period does not count.

====================== ============== ============== ==============
Figure                 slow           fast           typical
====================== ============== ============== ==============
``clk`` tree path      348.2 to 408.5 216.1 to 265.7 264.3 to 316.8
``cfg_clk`` tree path  48.5 to 53.8   31.4 to 35.5   37.4 to 42.0
``clk`` minimum period 917.5          613.1          672.6
====================== ============== ============== ==============

The setup times at ``clk`` are small or negative and the hold times large,
because data enters the block on a short path while the clock reaches its
registers over the tree paths above. The minimum input delay of the budgets
is 0 from the block's mean arrival, so a neighbour clocked with that latency
(section 3.2) meets the hold times.

The resets have setup arcs without a hold arc. At slow they are up to
408.7 ps for ``rst_n`` to ``clk``, 353.7 ps for ``rst_n`` to ``cfg_clk`` and
294.8 ps for ``cfg_rst_n`` to ``cfg_clk``. The models hold combinational arcs
from ``rst_n`` to ``pt_ready``, ``lbl_valid`` and ``lbl_last`` (273.1 to
336.1 ps at slow), and from ``cfg_rst_n`` to ``cfg_ack`` (220.1 to 264.7 ps
at slow), which act only on assertion. The scan ports carry arcs of the
functional mode alone.

The early and late times of the models include the block's derates (5% on
cells and wires, 10% on the SRAMs) and its clock uncertainty (28 ps setup,
8 ps hold). A top that applies its own derate or uncertainty to the ``kdc``
instance counts them twice.

4.3 Hand-off constraints
------------------------

The project's own SDC files give each port budget against the clock arrival
at a reference register near the block's mean, through procedures of the
sign-off command that a top does not have. The views session of each corner
therefore writes stand-alone files, one for each mode and corner
(``kdc_func_slow.sdc``, ``kdc_func_fast.sdc``, ``kdc_func_typical.sdc`` and
the three ``kdc_shift_*.sdc`` files), which ``make handoff`` copies into the
hand-off folder. Each holds the clocks, uncertainty, derates, case analysis,
drivers, loads and exceptions of the project's SDC with their comments,
propagates the clocks, and gives every port delay as a number in ps against
the ideal clock edge.

The number is the budget with the reference register's arrival folded in as
the timer counts it. An input delay adds the late arrival (``-max``) or the
early one (``-min``). An output delay takes off the early arrival plus the
reconvergence credit of the shared clock path (``-max``), or the late
arrival less that credit (``-min``). The paths from ``rst_n`` to
``pt_ready``, ``lbl_valid`` and ``lbl_last`` get a bound of their own,
lowered by the folded arrival, because their bound ignores clock latency.
Each file's header gives these figures. Where the output paths of a clock
get different credits, the smallest serves them all, so an output's budget
is then tighter than the project's SDC by up to the spread, which the header
states. In run release_19 the largest spread is 4.833 ps, on the setup and
hold credits of ``cfg_clk`` at slow. At typical the spread of ``cfg_clk`` is
3.795 ps. The credits of ``clk`` do not spread at any corner, and those of
``cfg_clk`` do not spread at fast. Each views session times every port under
the project's SDC and under the stand-alone file of each mode on the block's
extracted parasitics, and ``make check_views`` fails where a port is looser
under the stand-alone file, or tighter by more than the spread. In run
release_19 (``build/kdc/views/CORNER/kdc_MODE_CORNER_slack.txt``) the
stand-alone files are tighter only at outputs of ``cfg_clk``, in both modes
alike and at no port at fast, as follows.

======= ============================================================================================= ===============
Corner  Outputs and checks                                                                            Tighter by (ps)
======= ============================================================================================= ===============
slow    setup and hold of ``cfg_rdata`` bits 16, 17, 19 to 22 and 24 to 31, and of ``scan_out`` bit 0 up to 4.834
typical setup and hold of ``cfg_rdata`` bits 16, 17, 19 to 22 and 24 to 31, and of ``scan_out`` bit 0 up to 3.796
======= ============================================================================================= ===============

Every other port agrees within 0.001 ps. The files hold this layout's clock
arrivals, so they are written again with the views.
``make check_views`` reads each of them back in a session that loads only
the kit's libraries of its corner, the SRAM views and ``kdc.v``, and fails
on an unknown command, a sourced file, a name that matches nothing or any
other warning of the read.

4.4 Constraints at the top
--------------------------

The top must keep the following.

- ``clk`` at 0.937 ns and ``cfg_clk`` at 4.0 ns in the functional mode, with
  ``test_mode`` and ``scan_en`` held at 0. In the shift mode both are held at
  1 and both clocks run at 10 ns. Either clock may stop outside its own reset,
  but ``cfg_clk`` must run after ``rst_n`` ends (resia-kdc interface,
  section 6).
- The two clocks asynchronous. Every crossing between them lies inside the
  block and is bounded there to one ``clk`` period.
- The neighbours' port registers clocked with the block's mean latency
  (section 3.2).
- ``rst_n`` and ``cfg_rst_n`` bounded by one ``clk`` period (937 ps) without
  a hold check, since both assert asynchronously.
- The path from ``cfg_rst_n`` to ``cfg_ack`` false. The models leave this
  exception out, because exceptions with ``-to`` or ``-through`` are not
  written, so the top must declare it false again.

For a flat timing run at the top, ``kdc.v`` and the SPEF of the matching
corner are read for the instance. Only the slow and fast corners have a SPEF.


5 Resets and the first cycle
============================

Each clock domain has its own reset, asserted asynchronously and released
through a synchronizer, so the reset of a domain ends 4 cycles of its clock
after its input rises. What each reset alone does is specified in the
resia-kdc interface, section 6. The top must keep the rules below.

- Each reset input stays low for at least 2 cycles of its own clock, and
  its clock runs while it is low and for 4 cycles after it rises.
- Either reset may be asserted at any time, alone or with the other.
- ``rst_n`` resets the neighbouring blocks as well. The first point accepted
  after it always starts a sector, so the point source must start a sector
  too, and not send the tail of an interrupted one.
- ``pt_ready``, ``lbl_valid`` and ``lbl_last`` fall as soon as ``rst_n`` is
  asserted, and ``cfg_ack`` as soon as ``cfg_rst_n`` is, without waiting for
  an edge.

After either reset the register side sends the configuration to the core
again before it acknowledges a new access. The first cycle after a reset is
therefore handled as follows (resia-kdc interface, section 6.2).

- A point offered in the first ``clk`` cycle after ``rst_n`` ends waits for
  ``pt_ready``, which stays low until the configuration has arrived, and then
  starts a sector with the resent values.
- An access whose ``cfg_req`` is high in the first ``cfg_clk`` cycle after
  either reset ends is acknowledged after the resend. After ``cfg_rst_n`` a
  write then reaches the core after the default values.
- A status read in the first ``cfg_clk`` cycle after ``rst_n`` ends returns
  either the in-reset answer or the core's values.

In the shift mode ``test_mode`` bypasses the reset synchronizers, so both
resets act directly.


6 Scan chains
=============

The block has eight scan chains, chain i running from ``scan_in[i]`` to
``scan_out[i]``. In the shift mode ``test_mode`` and ``scan_en`` are held at
1 and both clocks run at 10 ns (100 MHz). Chain 0 shifts on ``cfg_clk`` and
chains 1 to 7 on ``clk``. The chains of run release_19, as stitched in the
placed layout (``build/scan/chains.txt``, written by
``tests/scan/scan_chains.py``), are listed below.

========== ============ =============== ================
Chains     Clock        Flops           Polarity
========== ============ =============== ================
0          ``cfg_clk``  93              inverting
1 to 7     ``clk``      4,308 each      non-inverting
========== ============ =============== ================

The chains hold 30,249 flops. The 8 flops of the two reset synchronizers
stay out of them. Every scan flop shifts through its inverted output, and the
inverters that repair adds to a chain come in pairs, so a chain inverts when
its length is odd. A load of the longest chain takes 4,308 cycles, or
43.08 us at 100 MHz.

The shift-mode SDC gives each scan port 2,000 ps outside the block, a fifth
of the shift period, from the mean arrival of its chain's clock. In run
release_19 the shift mode signed off with +177.3 ps of setup slack at SS and
+14.4 ps of hold slack at FF (``build/signoff/kdc/report.json``), and the
shift simulation of the final netlist passed on 8 of 8 chains with no mismatch
(the method is that of run scan_shift).


7 Views
=======

7.1 Files
---------

``make views`` writes the views below into ``build/kdc/views/`` from the
routed, filled database ``build/kdc/final/kdc.odb``, and ``make gds`` builds
the GDS as ``build/kdc/final/kdc.gds``. ``make handoff`` runs ``make
check_views`` and then copies the GDS, the abstract, the three models, the
routed netlist, both SPEF files, the six stand-alone SDC files and the
flow's generated technology set-up (``setup_generated.tcl``) into
``build/kdc/handoff/``, with a manifest (``MANIFEST.txt``) that gives each
file's size and SHA-256, the commit of the checkout and the name of the run
(``HANDOFF_RUN``). ``make signoff`` does not run ``make handoff``, and no
hand-off folder has been built from run release_19. These notes read the
views in that run's ``build/kdc/views/``. The last hand-off folder, of
release 1.4, was built by run release_18, whose manifest names run
release_18 and commit 17b01f8 as a clean checkout.

====================== ======================================================
File                   Content
====================== ======================================================
``kdc.lef``            abstract of the block, outline, pins and obstructions
``kdc_slow.lib``       timing model at the slow corner
``kdc_fast.lib``       timing model at the fast corner
``kdc_typical.lib``    timing model at the typical corner
``kdc_slow.spef``      extracted parasitics for the slow corner
``kdc_fast.spef``      extracted parasitics for the fast corner
``kdc.v``              routed netlist, copied from the final stage
``kdc_func_*.sdc``     functional constraints, stand-alone, at each corner
``kdc_shift_*.sdc``    shift constraints, stand-alone, at each corner
``views_figures.txt``  port figures read back from the three models
``log_CORNER.txt``     log of the session that wrote each corner
====================== ======================================================

``make check_views`` fails unless every signal port of the final DEF stands
in the LEF and in each model with the same direction, the supply pins stand
as power and ground pins, every point and label port carries arcs of
``clk``, and the slow clock-to-output of every output is larger than the
fast one, and it reads the stand-alone SDC files back and holds their port
slacks to the project's SDC (section 4.3).

7.2 Corners
-----------

Each model holds one cell, ``kdc``, in a library named after its corner. The
corners are given below. Every corner uses the kit's NLDM libraries of the
LVT, RVT and SLVT cells.

========= ================ ================ ================
Corner    Cell libraries   Voltage, temp.   Library name
========= ================ ================ ================
slow      ASAP7 SS         0.63 V, 100 C    ``kdc_slow``
fast      ASAP7 FF         0.77 V, 0 C      ``kdc_fast``
typical   ASAP7 TT         0.70 V, 25 C     ``kdc_typical``
========= ================ ================ ================

The SRAM macros have the kit's typical view alone (0.7 V, 25 C), which every
corner uses with the 10% derate of the constraints (section 8.1).

7.3 How the models are written
------------------------------

Each corner is written by a layout session of its own, which loads that
corner's libraries and the SRAM views and no other corner, because a session
with two corners gives the fast model the slow clock-to-output. The session
extracts the parasitics with the kit's rules, after setting the kit's via
resistances on the cut layers, since the technology LEF gives the vias no
resistance. The kit has one set of rules, so all three corners time the same
wires. The final stage's own SPEF is not used, because it was extracted with
the flow's per-layer estimates in force and without via resistance.

The clocks are propagated, and the functional SDC is read without its
``set_driving_cell`` lines, after which every input gets a drive of 0. Each
arc is a table over the transition at the port, so the top supplies its own
driver's transition. The derates, the uncertainty and the case analysis of
the functional mode stay in force. Each arc is written twice, the group with
an ``sdf_cond`` holding the early times and the other the late times, as
each model's header states.

Because of the driver and the extraction, the mean arrival of ``clk`` that
the sessions of run release_19 logged (368.8 ps at slow, 233.3 ps at fast
and 282.0 ps at typical, ``build/kdc/views/log_CORNER.txt``) differs from the
figures of section 3.2. It lies 10.4 and 4.8 ps under the final stage's
clock report at slow and fast, and 10.5, 7.3 and 6.0 ps under the sign-off
command's clock check at SS, TT and FF.


8 Estimates and known misses
============================

8.1 Estimates
-------------

The SRAMs have a typical view alone, so every figure on a path that touches
a macro is an estimate at slow and fast, which the sign-off report notes as
well (noted in the slack and power checks).
The figures of these notes that rest on that view are the following.

- The slack of every path to or from a macro, and the minimum period of
  ``clk`` in each model, which counts those paths (section 4.2).
- The latency of the SRAM clock pins (section 3.2), which depends on the
  macros' clock pin capacitance.
- The macro power and with it the IR drop (section 2.2). They rest on the
  SRAM views' power, which the analysis raises where needed to each macro's
  stated power (resia-kdc specification, section 8).

The port arcs run between the ports and the registers beside them and pass
through no macro (resia-kdc specification, section 5.4).

8.2 Known misses
----------------

The following misses stand as of run release_19. The first two miss targets
of the block and stand in the pending list (``signoff/pending``), and the
third is the check that failed in the sign-off command, so the block is not
signed off.

- The wire delay study, the first correlation result, misses its target
  after three attempts (runs measure_3, measure_4 and measure_5). In run
  release_19 the placement estimate differs from extraction by 25.9% at the
  median and 78.5% at the 95th percentile, against 10% and 25%, on
  14,936 nets over 20 um (``build/measure/wire_rc/summary.txt``). The cause
  is the nets' topology. The detailed router lays only 65% of a two-pin
  net's length on the layers of its global-route path at the median, and
  the placement estimate knows neither the detour nor the layers of a net.
  The timing of these notes rests on extracted wires, so the miss does not
  change it. The second correlation, the stage slack check, passed with 0 of
  5 stages more optimistic than sign-off at the slow corner
  (``build/measure/stage_slack.txt``).
- A sector of one cluster wound into a helix can miss the throughput goal
  of 21,200 cycles. Labels stay correct. The testbench holds helices of
  800 cm and 300 cm radius, each in four arrival orders, and the generated
  helix to the goal (``make shapes_open``). On release 1.5 the 300 cm helix,
  rising 100 cm a turn at 30.9 tests per query, takes 21,934 to 23,180
  cycles a sector, and the generated helix, at 29.4 tests per query,
  21,509 cycles, 309 over the goal (run reroot_1). On release 1.4 they took
  22,137 to 24,245 and 22,212 cycles (run extend_1). The 800 cm helix
  (18,824 to 20,308 cycles) and every shape of ``+test=shapes`` meet the
  goal. A point of a helix has a neighbour on each side only, so a piece
  grown from one seed has at most two fronts, each with one query in
  flight, and the sixteen query contexts are kept busy only while more
  fronts grow than there are contexts. The tags therefore set the pace. A
  tag whose fronts have both met other pieces holds its slot until it is
  retired, which it cannot be while its kept record names another root. A
  mend needs more kept records than the sign-off fit leaves room for,
  together with a shorter path from a hit word to the next query of its
  front (resia-kdc specification, sections 1.5 and 4.3). In run release_19
  the switchback rail took 18,724 cycles, 2,476 under the goal
  (``build/signoff/kdc/bench/run.test=shapes.log``).
- The sign-off command's gate-level runs of ``+test=shapes`` on the final
  netlist gave no verdict within its limit of 20 minutes, from each of the
  four start states (``build/signoff/kdc/report.json``), so its gate-level
  check failed. The same test passed on the synthesized netlist from all
  four start states and in the RTL run, and the other eleven tests passed on
  both netlists. On release 1.4 the final-netlist runs of that test took
  934 to 948 s (run release_16).
- DRC ran on 111 of the die's 552 windows, because the sign-off command
  samples them. Of its 258 rules, 15 that stock blocks also break gave
  98,810 markers, which are not judged.
- The kit has no LVS deck. The sign-off command traced the GDS's metal and
  vias to the cells' pins and extracted no device.
- The GDS leaves the four SRAM cells empty, because the kit has no layout
  for them. The chip's GDS merge must supply them.
- The builder misses the goal's share on narrow data. 2,048 points with
  seven values on each axis take 19,930 build cycles, 828 over the build's
  share of the sector goal. ``pt_ready`` then holds the source back for
  longer, and no point is lost. That figure comes from the builder's unit
  bench (run build_cycles_2), which run release_19 does not run.
  Workload-like sectors of 2,047 and 2,000 points build in 17,038 to
  17,483 cycles, at least 1,667 inside their shares
  (``build/signoff/kdc/bench/run.test=sizes.log``).

8.3 Limits of the views
-----------------------

The views leave out the following.

- Noise and power models. The Liberty holds no CCS noise, leakage or
  internal power.
- A model of the shift mode. The models are written in the functional mode
  alone.
- The exceptions with ``-to`` or ``-through`` of the functional SDC
  (section 4.4).
- A typical SPEF. The typical session hands its extraction to the timer
  without a file.
- Antenna data in the LEF, since the kit has no antenna rules.
- On-chip variation beyond the flat derates that the models include.

No top has placed the abstract or read the models.


9 Releases 1.0 to 1.4
=====================

Release 1.0 is commit 2d0ffc5, with the RTL frozen at 13f557a. Its figures
come from run release_9, a clean clone of that commit, and run release_8
(7088ad1) wrote the same layout and hand-off files, byte for byte. Release
1.1 is release 1.0 changed by ECO 1 (resia-kdc specification, section 10) on
release 1.0's routed database before fill, at commit 4b9c9d9, and run
release_11 built it from a clean clone of that commit. Outline, pins, pin
order and the place of every release 1.0 cell are unchanged in release 1.1,
so a top that has placed release 1.0 takes release 1.1 in the same place. At
that commit ``make handoff`` writes the hand-off folder of release 1.1 to
``build/kdc_eco1/handoff/``, with the same files and manifest as section 7.1.

Release 1.2 is commit 6342d4c, with the RTL last changed at a7a0b4f. Its
figures come from run release_12, the whole sign-off and hand-off of a clean
clone of that commit. Its RTL is that of release 1.3 without tag retirement
and with its own ID. A sector of one long cluster therefore grows from at
most 16 seeds, and the testbench's switchback rail took 24,738 cycles a
sector, over the goal of 21,200 (run release_12, ``make shapes_open``).
Release 1.2 keeps the north and south pin places of releases 1.0 and 1.1 and
moves the west pins (section 9.2).

Release 1.3 is commit d12588c. Its RTL is that of release 1.4 without the
extension of kept records and with its own ID, so a tag with a kept record
never retires again and a sector of one long cluster grows from at most 32
seeds. The testbench's generated helix took 23,190 cycles a sector, over the
goal (runs release_13 and release_14, ``make shapes_open``), and the
switchback rail 18,667 (run release_13). Its layout and hand-off files come
from run release_13, the whole sign-off and hand-off of a clean clone of
commit 41d2869. In that run the sign-off command gave SIGNOFF FAIL with 26
checks passed, because its RTL equivalence check read the kept records'
counts of the merge table, written straight into unpacked arrays under
sixteen gated clocks, as a memory cell (``$mem_v2``) that no library holds.
Commit d12588c makes each count a register of its own record, joined to the
arrays by continuous assignment, and leaves the logic unchanged. At d12588c
the RTL equivalence check passed on its own against the netlist of run
release_13 (7 of 7). Run release_14, the whole sign-off of a clean clone
with the RTL, testbench and flow of d12588c, gave SIGNOFF PASS (27 checks
passed) on a layout of its own, from which no hand-off was built. Section
9.2 gives both layouts.

Release 1.4 is commit b5c8676. Its RTL is that of release 1.5 without root
moves, marked sweeps and the preferences of retirement and claim, and with
its own ID, so a root whose own search has ended cannot retire while it
stands for its cluster, and every sweep reads all 32 bitmap words. The
testbench's 300 cm helix took 22,137 to 24,245 cycles a sector and the
generated helix 22,212, over the goal (run extend_1). Its figures come from
run release_16, the whole sign-off and hand-off of a clean clone of b5c8676,
in which the sign-off command gave SIGNOFF PASS (27 checks passed). Run
release_18, the whole sign-off of a clean clone of 17b01f8 (the same RTL
with a revised testbench), built the same final DEF byte for byte, gave
SIGNOFF PASS with the same recorded figures and wrote the hand-off folder
again.

Release 1.5 keeps the outline, the pin sides, the power grid and the bump
feed points of the earlier releases. Its layout is new, so its pin places,
clock latencies, port timing and scan chains differ, and a top that has
placed an earlier release must take its views again. Its point pins stand
where those of releases 1.0 to 1.2 and 1.4 stood.

9.1 Registers
-------------

The register map differs at two addresses (resia-kdc interface, sections
4.2 and 4.3).

======= ====== =========== =========== =========== =========== =========== ===============================================
Address Name   Release 1.0 Release 1.1 Release 1.2 Release 1.3 Release 1.4 Release 1.5
======= ====== =========== =========== =========== =========== =========== ===============================================
0x6     ID     0x4B44_4301 0x4B44_4302 0x4B44_4303 0x4B44_4304 0x4B44_4305 0x4B44_4306
0x7     PERIOD unused,     as 1.5      as 1.5      as 1.5      as 1.5      ``clk`` cycles between the two latest
               reads 0                                                     ``lbl_last`` transfers, saturating at 0xFF_FFFF
======= ====== =========== =========== =========== =========== =========== ===============================================

9.2 Layout figures
------------------

The figures of the earlier layouts are given below beside those of release
1.5, each from the run named in its column. Release 1.1 shares the pin
places of release 1.0. Its clock latencies are not given, because no run
record of release 1.1 states them.

=================================== ================ ============== ================ ================ ================ ================ ================
Figure                              Release 1.0      Release 1.1    Release 1.2      Release 1.3      Release 1.3      Release 1.4      Release 1.5
                                    (release_9)      (release_11)   (release_12)     (release_13)     (release_14)     (release_16)     (release_19)
=================================== ================ ============== ================ ================ ================ ================ ================
Point pins, north (x, um)           192.49 to 198.83 as 1.0         192.49 to 198.83 128.17 to 164.08 192.49 to 198.83 192.49 to 198.83 192.49 to 198.83
Label pins, south (x, um)           202.96 to 206.22 as 1.0         202.96 to 206.22 202.96 to 206.22 202.96 to 260.65 202.96 to 261.23 208.14 to 227.24
Register port group, west (y, um)   13.84 to 23.72   as 1.0         5.10 to 12.11    14.99 to 26.89   11.82 to 24.49   9.13 to 21.04    2.22 to 8.94
``cfg_clk`` pin (y, um)             19.88            as 1.0         10.09            24.30            21.61            18.64            7.12
``clk`` pin (y, um)                 48.49            as 1.0         48.49            60.88            58.67            60.97            49.93
``scan_en`` pin (y, um)             56.65            as 1.0         58.76            55.50            56.36            56.36            57.23
``scan_out[7:0]`` pins (y, um)      87.28 to 88.24   as 1.0         85.16 to 86.22   54.73 to 55.40   54.92 to 55.60   55.50 to 57.13   58.76 to 60.11
``clk`` registers                   28,866           not given      29,006           29,978           29,978           29,994           30,160
``clk`` mean latency, slow (ps)     360.0            not given      360.9            371.4            366.0            356.4            379.2
``clk`` skew, slow (ps)             42.2             not given      33.5             38.8             43.1             39.6             35.1
``cfg_clk`` mean latency, slow (ps) 74.6             not given      63.5             60.6             87.7             111.1            70.3
Setup at SS, sign-off (ps)          +61.0            +61.0          +61.2            +58.8            +37.2            +59.2            +28.3
Hold at FF, sign-off (ps)           +10.8            +8.7           +14.4            +12.1            +10.2            +14.2            +14.4
Power, TT, workload (mW)            102.5            102.6          102.2            103.7            104.7            104.1            103.7
Worst static drop                   1.81%            1.81%          2.17%            1.84%            1.80%            1.85%            2.27%
Flops of the ``clk`` chains         4,123 to 4,124   4,133 to 4,134 4,143 to 4,144   4,282            4,282            4,284 to 4,285   4,308
=================================== ================ ============== ================ ================ ================ ================ ================

The pin places come from each run's ``build/kdc/final/kdc.def``, the clock
latencies from its ``build/kdc/final/clock.txt``, the sign-off figures from
its ``build/signoff/kdc/report.json``
(``build/signoff/kdc_eco1/report.json`` for release 1.1) and the chains from
its ``build/scan/chains.txt``. Run release_11 does not record the chains of
release 1.1, so they are given as in section 9.3.

9.3 Cells and scan chains of release 1.1
----------------------------------------

ECO 1 adds 459 cells: the 456 cells of its netlist, 74 of them flops,
2 buffers of the slew repair and one clock leaf buffer, which drives 53 of
the new flops; the other 21 hang on leaves of the release's tree, two at
most a leaf. No cell of release 1.0 is removed, moved or resized (run
eco_3). The new flops are scan flops, dealt out over the ``clk`` chains,
which changes their lengths and polarities as listed below. The list comes
from run release_10 (``build/scan_eco1/chains.txt``), whose ECO layout was
that of run eco_1, before the clock leaf buffer. Run eco_3 deals the flops
out over the chains as run eco_1 did.

========== ============ =============== ================
Chain      Clock        Flops           Polarity
========== ============ =============== ================
0          ``cfg_clk``  93              inverting
1          ``clk``      4,133           inverting
2          ``clk``      4,134           non-inverting
3          ``clk``      4,133           inverting
4 to 7     ``clk``      4,134 each      non-inverting
========== ============ =============== ================

A load of the longest chain takes 4,134 cycles, or 41.34 us at 100 MHz.
