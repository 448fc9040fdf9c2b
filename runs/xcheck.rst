..
   ---------------------------------------------------------------------------
   xcheck.rst  four-state reset check of the control outputs
   ---------------------------------------------------------------------------

=========================
Four-state reset check
=========================

1. Check
--------

``make xcheck`` runs the bench ``tests/xcheck/kdc_xcheck_tb.sv`` in the
simulator's four-state mode, from unknown values in every flop, latch and
memory of ``kdc`` (four lanes). The bench asserts ``rst_n`` and ``cfg_rst_n``
together at 1.5 ns, between clock edges, and holds them for eight ``cfg_clk``
cycles. It releases ``cfg_rst_n`` at 37.0 ns and ``rst_n`` at 40.3 ns, waits
for ``pt_ready``, reads ID, writes and reads RADIUS (60), reads STATUS, sends
one sector of 12 points and takes its labels with some back-pressure. The
sector holds two accepted clusters (five and three points), a pair below the
minimum size and two lone points, and the bench checks every label, the
cluster IDs, ``lbl_last``, SECTORS and CLUSTERS.

From the first ``cfg_clk`` edge after the assertion to the end of the run,
``pt_ready``, ``lbl_valid``, ``lbl_last``, ``cfg_ack`` and ``scan_out`` are
sampled at both edges of ``clk`` and at each rising edge of ``cfg_clk``, and
each sample must be 0 or 1. ``lbl_data`` must be known while ``lbl_valid`` is
high, and ``cfg_rdata`` while ``cfg_ack`` is high. While the resets are
asserted, the four handshake outputs must be 0. At every ``clk`` edge of the
core reset, the enables of the builder gate, the two point set gates and the
four lane gates must be 1. The bench prints ``XCHECK PASS`` or ``XCHECK FAIL``
and ends with a non-zero exit status on a failure. A run takes about two
seconds.

``CHECK_SWAP`` names files that take the place of the RTL files of the same
name. The changed copies used below stand under ``build/checks`` and are not
part of the repository.

2. Result on the RTL
--------------------

The check fails on the RTL as committed. ``lbl_last`` is unknown from the end
of the core reset until the first label of the sector reaches the head of the
label queue. Every other output, the data rules, the label checks and the
clock gate enables pass. The summary lines of the run are given below.

::

   pt_ready high 29 clk cycles after rst_n rose
   2580 output samples, 2054 with an unknown value, 48 checks, 2054 errors
   7 clock gates checked open at 43 clk edges in reset
   first unknown: 44039 ps (release and resend) at clk fall: lbl_last=x
   last unknown:  914981 ps (sector) at clk rise: lbl_last=x
   XCHECK FAIL

The core reset ends at the fourth ``clk`` edge after ``rst_n`` rises
(43.571 ns), where the gating of ``lbl_last`` by the synchronized reset lifts.
``lbl_last`` is the ``output_last`` entry at ``output_head`` of the label
unit, and that array has no reset, so the entry read while the queue is empty
holds whatever the flops started with. In silicon ``lbl_last`` can therefore
be high with ``lbl_valid`` low after a reset and between sectors. The
top-level testbench reports the same unknown value in a four-state run of
``+test=registers`` from 32.755 ns on.

A copy of ``kdc_label.sv`` in which ``lbl_last`` is also gated by the label
unit's ``lbl_valid`` passes the whole check, as the lines below show. The same
copy passes ``+test=registers`` and ``+test=limits`` of the top-level
testbench in four states. The label unit was changed in the same way at
commit "Hold lbl_last low while no label is offered", and the check on that
RTL passed with the lines below.

::

   2580 output samples, 0 with an unknown value, 48 checks, 0 errors
   7 clock gates checked open at 43 clk edges in reset
   XCHECK PASS

3. Bad inputs
-------------

Two changed copies were run through the same target, each together with the
gated copy of ``kdc_label.sv``, so that only the change shows. The results
are listed in the table below.

============================================== ================= ======================================
Copy                                           Result            First finding
============================================== ================= ======================================
``kdc_reg_port.sv``, ``cfg_ack`` flop without  FAIL, 10 samples  ``cfg_ack`` unknown at 51.535 ns,
reset                                                            last at 55.300 ns
``kdc.sv``, builder gate enable without        FAIL, 43 errors   builder gate enable 0 at 4.217 ns,
``rst``                                                          in the core reset
============================================== ================= ======================================

In the first copy ``cfg_ack`` keeps its unknown start value through the reset
and shows it for exactly one ``cfg_clk`` cycle, from the release of the
register side's reset synchronizer at 51.3 ns to the next edge, after which
the flop is written with 0. In the second copy no output becomes unknown,
because a flop clocked by an unknown gated clock still takes the reset in
four-state simulation. Only the enable check finds that fault, as the
following lines show.

::

   ERROR 4217 ps (reset): builder clock gate enable 0 in core reset
   2580 output samples, 0 with an unknown value, 48 checks, 43 errors
   XCHECK FAIL

4. Not covered
--------------

The run covers one power-on reset of both domains. A reset of one domain
alone, test mode and shift mode are not run here. The enable check reads the
gate enables by their instance paths and covers four lanes. It cannot show a
lane gate without its reset term, since each lane holds its own gate open
until its configuration is loaded. The enables of the SRAM wrappers' gates
are not checked, because only a macro stands behind them.
