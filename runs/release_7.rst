..
   ---------------------------------------------------------------------------
   release_7.rst  clean clone to GDS and the whole sign-off, stopped
   ---------------------------------------------------------------------------

====================================================
Run release_7: whole sign-off, stopped on a failure
====================================================

1 Inputs
========

A fresh clone of commit aa8b517, its ``build`` folder empty, ran
``make signoff SIGNOFF_FLAGS=--record SIGNOFF_JOBS=7 THREADS=8``, to be
followed by ``make handoff HANDOFF_RUN=release_7``. The commit holds the RTL
frozen at 13f557a (builder arrays packed, run rtl_3), the sign-off
configuration without the builder's ``[[retimed]]`` entry, the stand-alone
hand-off constraints (run views_2) and the chain run's reset at 11 offsets.
The flow's final stage read setup +46.5 ps at SS and hold +10.5 ps at FF,
with no router violation and no unrouted net. Its final DEF is byte for byte
that of run rtl_3, which was built from the same RTL at the same thread count.

2 Result
========

The run was stopped 73 minutes in, once the electrical check had failed,
since that failure alone decided the verdict. The checks that had ended are
listed below, from the run's log.

::

   PASS  size         2 of 2 items passed, 79 s
   PASS  placement    4 of 4 items passed, 116 s
   PASS  structure    7 of 7 items passed, 139 s
   PASS  grid         7 of 7 items passed, 157 s
   PASS  design       14 of 14 items passed, 169 s
   PASS  crossings    9 of 9 items passed, 325 s
   PASS  equiv        6 of 6 items passed, 464 s
   PASS  lvs          7 of 7 items passed, 728 s
   PASS  coverage     3 of 3 items passed, 1194 s
   PASS  bench        16 of 16 items passed, 1917 s
   PASS  rtl          7 of 7 items passed, 2096 s
   PASS  power        4 of 4 items passed, 2397 s
   FAIL  electrical   12 of 13 items passed, 2844 s
           fail port_buffers: 1 ports meet logic with no buffer or pad between: pt_valid
   PASS  parasitics   3 of 3 items passed, 2851 s
   PASS  slack        42 of 42 items passed, 2859 s
   PASS  corners      11 of 11 items passed, 2861 s
   PASS  ir           2 of 2 items passed, 3209 s

The rtl check passed without the builder's exception, as in run rtl_3.
Gatesim, mutants, drc, goals and the rest had not ended, and the own checks
and the hand-off did not run.

3 Cause and fix
===============

The placement buffers every switching port. In this layout the setup repair
of the clock tree stage took out the buffer of ``pt_valid``, which then
drove an AND gate of the input writer directly through every later stage:

::

   place   - pt_valid ( PIN pt_valid ) ( rebuffer15818 A )
   cts     - pt_valid ( PIN pt_valid ) ( u_builder.u_writer._168_ A )
   final   - pt_valid ( PIN pt_valid ) ( u_builder.u_writer._168_ A )

The layout of run release_6 kept a buffer there, and this one differs from
it only through the netlist of 13f557a. The ECO round now gives every port
that repair left without a buffer a buffer again at its pin, ahead of its
hold repair (commit 7088ad1). The clocks and the test controls, which are
held by case analysis, are left out, as the placement's port buffering
leaves them out. On this run's routed database the round buffered
``pt_valid`` alone, and the final stage read setup +46.5 ps at SS and hold
+10.0 ps at FF with no router violation. The release run is release_8.
