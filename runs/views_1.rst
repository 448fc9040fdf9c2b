===========================================
Run views_1: hand-off views of the layout
===========================================

1 Run
=====

The hand-off views were written on 2026-12-21 at 17:17 by
``make -j3 THREADS=4 views``, with ``-o`` on the final database and the
generated set-up so that make would not rebuild them. The input was the
final layout in ``build/kdc/final``, written at 16:54 and not rebuilt by this
run. The scripts were those committed unchanged in 282d96a. The three corner
sessions ran side by side and took 35 s together, each under 1.5 GB.
``make check_views`` then passed at commit 17f6581.

2 Figures
=========

The clock insertion delay at ``clk`` is given below in ps, from the models'
early and late tree paths at 0 ps transition, with the mean arrival at the
registers that each session logged.

========= ============== ============== ==============
Corner    Early (min)    Late (max)     Mean arrival
========= ============== ============== ==============
slow      305.9          363.7          330.3
fast      192.8          237.0          211.8
typical   234.1          283.5          254.5
========= ============== ============== ==============

The port figures of ``views_figures.txt`` for ``clk`` follow, in ps at a
4 fF load.

========= ================ ================ ================
Corner    Clock-to-output  Setup            Hold
========= ================ ================ ================
slow      448.6 to 772.5   -163.6 to 412.5  188.7 to 253.0
fast      267.3 to 437.9   -127.2 to 241.2  149.2 to 182.5
typical   333.1 to 547.5   -141.0 to 293.8  164.8 to 207.4
========= ================ ================ ================

Each session also reported its worst slack, on the functional constraints
without driving cells: 24.9 ps setup and 33.0 ps hold at slow, 266.6 and
4.0 ps at fast, 201.0 and 20.6 ps at typical. These are not sign-off figures.
With the driving cells in place the fast hold slack was 11.4 ps, so the
4.0 ps belongs to an input path timed from an ideal edge.

3 Parasitics
============

The first session extracted with the kit's rules alone, and its clock
latency read 26 ps above the final stage's report at slow. Both SPEFs held
the same total capacitance (206.229 pF over 100,686 nets), so the difference
lay in resistance. The final stage extracts with the flow's per-layer
estimates in force, which the extraction then takes for the wires, and gives
the vias no resistance. Without the final stage's settings the extraction
guesses the via resistance from the via size. The kit's own via figures
(17.2 ohm a cut on V1 to V3, 11.8 on V4 and V5, 8.2 on V6 and V7, 6.3 on V8)
were then set on the cut layers.

Each extraction was compared with sign-off's SPEF of an earlier layout, on
the 490 nets whose capacitance agreed within 1%, so that their wires were
taken to be the same. The table gives the median ratio of total net
resistance and the slow mean clock arrival with the driving cells in place.

=========================================== ============= ===============
Extraction                                  R to sign-off Mean clk arrival
=========================================== ============= ===============
final stage's SPEF                          0.60          325.4 ps
kit's rules, vias guessed                   1.25          351.9 ps
kit's rules and via resistances (the views) 0.98          340.4 ps
=========================================== ============= ===============

The views use the last row. The final stage's SPEF is not used for any
corner. Its resistance is 40% below sign-off's, so the final stage's own
slack reads optimistic.

4 Driving cells
===============

After the SDC's ``set_driving_cell``, a ``set_drive 0`` on every input had no
effect and warned that a driving cell holds the port (STA-9740). The views
therefore read a run-time copy of the SDC without those lines, and then set
the drive to 0.

One input setup arc was compared between models written with the committed
SDC and with the copy. At 0 ps transition on both pins, the rising setup
time of ``pt_valid`` to ``clk`` was -2.64 ps with the driving cells and
-2.64 ps without them at slow, and -23.12 ps with both at fast. The late
tree path at ``clk`` was 363.73 ps in both slow models, and the two slow
files were identical byte for byte. This version of the layout tool builds
every arc as a table over the port's own transition, so no driver delay
enters the model either way. The 25 ps that a driving cell added elsewhere
was not seen here, and the copy without driving cells stays as a guard.

5 Check
=======

``make check_views`` passed:

::

   PASS  views: 195 signal and 2 supply ports against the LEF and 3 Liberty views,
         152 clock-to-output pairs slow against fast, 0 faults

It was run once on a copy of the fast model with the ``lbl_valid`` pin
removed, and failed with exit status 1:

::

   FAIL  fast Liberty lacks signal port lbl_valid
   FAIL  views: 195 signal and 2 supply ports against the LEF and 3 Liberty views,
         150 clock-to-output pairs slow against fast, 1 faults

With the slow and fast models given the wrong way round, every one of the 152
pairs failed.

6 Not checked
=============

The abstract was not placed or routed in a top, and no timer at a top has
read the models. The typical session hands its extraction to the timer
without couplings. The SRAMs have only a typical model, so every corner's
SRAM paths are estimates. The via resistance of the final stage is left as
the flow's, and is a matter for that stage.
