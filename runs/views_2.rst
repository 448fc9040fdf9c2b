==========================================================
Run views_2: stand-alone constraints and hand-off folder
==========================================================

1 Run
=====

The views were written again from the final layout of run release_6, copied
with its stamps, by ``make views VIEW_THREADS=4 -j3``, then checked by
``make check_views`` and gathered by ``make handoff``. The scripts were those
of commit 2246c4c with the stand-alone SDC, read-back and hand-off changes
applied. Every stamp up to the final stage matched its inputs, so make reran
the three corner sessions alone. The models, the abstract and both SPEF files
came out identical byte for byte to those of run release_6.

The run times on this machine are given below.

==================================== ===============================
Step                                 Wall time
==================================== ===============================
``make views VIEW_THREADS=4 -j3``    58 s
``make check_views`` (six reads)     3 to 5 s with ``-j3``, 10 s without
``make handoff`` (views up to date)  10 s
==================================== ===============================

2 Folding the arrival
=====================

The project's SDC gives each port budget with ``-reference_pin`` at the
register that the sign-off command's SDC procedures pick nearest the mean clock arrival. The
first generator added the reference register's late arrival to ``-max``
input delays and its early arrival to ``-min`` ones, and took the same
arrivals off the output delays. Each stand-alone file was then timed against
its project SDC in a session with ``kdc.v`` and the SPEF of the corner
(typical: the session's own extraction, as in the views). The inputs agreed
exactly, but the worst slack of every output differed by a fixed amount for
each clock, and the worst setup slack of the shift mode differed at fast and
typical.

The path reports showed two causes. The timer checks an output's setup
against the reference register's early arrival, and its hold against the
late one, and gives the path the reconvergence credit of the clock path that
the launching register shares with the reference register::

      3.360  940.360 ^ clk (in)
    -28.000 1274.056   clock uncertainty
     15.418 1289.474   clock reconvergence pessimism
   -375.000  914.474   output external delay

The credit was the same for every output of a clock: 15.418 ps on ``clk``
and 6.849 ps on ``cfg_clk`` at slow. Second, the paths from ``rst_n`` to
``pt_ready``, ``lbl_valid`` and ``lbl_last`` fall under
``set_max_delay 937 -ignore_clock_latency -from $reset_ports``, which drops
the reference register's arrival as well, so the project SDC times them
against 937 - 375 ps from the ideal edge::

    937.000  937.000   max_delay
   -375.000  562.000   output external delay

The generator now takes off the early arrival plus the credit (``-max``) and
the late arrival less the credit (``-min``) from the output budgets, and
gives those reset paths a bound of their own, 937 ps less the folded
arrival. It stops where the credits of a clock's outputs differ by more than
1 ps, or where a folded input starts a bounded path, since one number cannot
then stand for the timer's. Folding the procedures' mean arrival alone was also
tried at slow, and moved the port slacks by up to 29.0 ps.

The largest difference from the project SDC is given below in ps, before and
after the change, over the worst setup and hold slack of the 193 signal ports
and the block's worst slack.

========= ====== ================= ================= ================
Corner    Mode   Mean folded       First version     Final
========= ====== ================= ================= ================
slow      func   29.0              42.5              0.001
slow      shift  not tried         423.0             0.001
fast      func   not tried         134.1             0.001
fast      shift  not tried         263.9 (WNS 134.1) 0.001
typical   func   not tried         55.9              0.001
typical   shift  not tried         320.7 (WNS 55.9)  0.001
========= ====== ================= ================= ================

3 Figures
=========

The arrivals folded into the files are given below in ps. The functional and
shift modes gave the same figures at each corner, because the test controls
reach no cell of the clock trees. The credit was the same for setup and hold.

========= ========= ======== ======== ======== ======== ==============
Corner    Clock     Early    Late     Mean     Credit   Reset bound
========= ========= ======== ======== ======== ======== ==============
slow      clk       365.056  422.970  394.013  15.418   556.526
slow      cfg_clk   62.574   75.387   68.973   6.849
fast      clk       229.323  263.945  246.634  9.704    697.973
fast      cfg_clk   37.703   44.569   41.134   3.382
typical   clk       278.775  320.667  299.721  11.733   646.492
typical   cfg_clk   46.399   55.368   50.883   4.576
========= ========= ======== ======== ======== ======== ==============

The slow functional file thus gives the stream ports 797.970 and 365.056 ps
of input delay and -5.474 and -407.552 ps of output delay, and the register
port 2275.387, 62.574, 2130.577 and -68.538 ps.

Each file was timed against the project SDC of its mode as described in
section 2. The results follow in ps.

========= ====== ============ ============ ========= =================
Corner    Mode   Setup WNS    Hold WNS     TNS       Ports, largest
                                                     difference
========= ====== ============ ============ ========= =================
slow      func   28.355       33.294       0 and 0   0.000
slow      shift  116.024      33.294       0 and 0   0.001
fast      func   189.078      14.834       0 and 0   0.000
fast      shift  341.061      14.834       0 and 0   0.001
typical   func   149.793      21.707       0 and 0   0.000
typical   shift  291.647      21.707       0 and 0   0.001
========= ====== ============ ============ ========= =================

Both SDC files gave the same worst slack and total negative slack in every
row.

4 Check
=======

``make check_views`` passed:

::

   PASS  kdc_func_slow.sdc at slow: 2 clocks, 226 input and 152 output delays read back
   PASS  kdc_func_fast.sdc at fast: 2 clocks, 226 input and 152 output delays read back
   PASS  kdc_func_typical.sdc at typical: 2 clocks, 226 input and 152 output delays read back
   PASS  kdc_shift_slow.sdc at slow: 2 clocks, 226 input and 152 output delays read back
   PASS  kdc_shift_fast.sdc at fast: 2 clocks, 226 input and 152 output delays read back
   PASS  kdc_shift_typical.sdc at typical: 2 clocks, 226 input and 152 output delays read back
   PASS  views: 195 signal and 2 supply ports against the LEF and 3 Liberty views,
         152 clock-to-output pairs slow against fast, 6 SDC files read back, 0 faults

The read-back was pointed at the project's own functional SDC and failed with
exit status 2:

::

   $ make check_views SDC_CHECK_FILES=constraints/kdc_func.sdc SDC_CHECK_CORNER=slow
   FAIL  kdc_func.sdc at slow: sources /opt/signoff/sdc.tcl
   FAIL  kdc_func.sdc at slow: leaves procedure mean_clock_arrival defined
   FAIL  kdc_func.sdc at slow: leaves procedure at_mean_arrival defined
   FAIL  kdc_func.sdc at slow: leaves namespace ::clock_arrival defined
   FAIL  kdc_func.sdc at slow: line 54 sources a file: source /opt/signoff/sdc.tcl
   FAIL  kdc_func.sdc at slow: 2 clocks, 226 input and 152 output delays read back
   FAIL  views: 195 signal and 2 supply ports against the LEF and 3 Liberty views,
         152 clock-to-output pairs slow against fast, 1 SDC files read back, 5 faults

It was then pointed at a copy of ``kdc_func_slow.sdc`` in which ``lbl_ready``
was misspelt ``lbl_rdy``, and failed with exit status 2:

::

   $ make check_views SDC_CHECK_FILES=.../kdc_func_slow_badport.sdc SDC_CHECK_CORNER=slow
   FAIL  kdc_func_slow_badport.sdc at slow: matches nothing: [WARNING STA-0366]
         port 'lbl_rdy' not found. Near it: lbl_ready.
   FAIL  kdc_func_slow_badport.sdc at slow: 2 clocks, 224 input and 152 output delays read back
   FAIL  views: 195 signal and 2 supply ports against the LEF and 3 Liberty views,
         152 clock-to-output pairs slow against fast, 1 SDC files read back, 1 faults

A copy with an unknown command appended failed on
``unknown command set_port_budget``, and a file that does not exist failed on
the read error and on the empty read. None of these files is kept.

5 Hand-off folder
=================

``make handoff`` wrote ``build/kdc/handoff/`` with the 15 files below and its
manifest. The commit is marked dirty because the changes of this run were not
yet committed.

::

   commit  2246c4c976d2d93e11491235ad057887fce93a8b-dirty
   run     local

   file                         bytes  sha256
   kdc.gds                  223601816  78d84a9375cb568b760b71e3b2c07286cc1727d7ad12698752b493d77f4f353b
   kdc.lef                      33611  fb5c181b9085550dedebf9ea19310c54b1ce460eb5b98790f50e4fb527c5b04f
   kdc.v                     37272876  ee1bc90ecd4a68e4e011fce13af8d60800e0f1a78896fec434247651e253ee19
   kdc_fast.lib                505309  f09ed0ebfe4057e3f2101bf5eb1309941334be7fe581718f1b79dfda16cd2dd4
   kdc_fast.spef            215393611  682147b1b7c10ee636f293610a992334bb5b409a439f44b573518c338377dfb8
   kdc_func_fast.sdc             7390  c5c956aa6877927d8796db79d892abe17ae939aa9559ed6758c4696416dcee46
   kdc_func_slow.sdc             7389  42d62c221f07c29a1df9a6f4a8fddef0c1c30f6b1af87e03ea13226336f968f5
   kdc_func_typical.sdc          7401  b750772b3b0be75063d3223d929f75d8b5169ec635dbac000a12991cfd65fdf1
   kdc_shift_fast.sdc            7570  565b4c92765bc76540dcb0fbb482941f1639ed4a83419d98fa966f3789aeb5b6
   kdc_shift_slow.sdc            7569  bcfae79042e6d71c3fdfb6d2906e6eaaefd9379288a50cffa2d266e88004fc1c
   kdc_shift_typical.sdc         7581  bbed2b0bf6ed57aa3b2b069459402607e13f19c03d6eefbb0b80275e3c54fb92
   kdc_slow.lib                495912  64934985c8f533645f09f91eea2b2b7b96c228a44e2511cf8f11529ad97fdc4b
   kdc_slow.spef            215393225  4ef2250bcc27c61d0c34d2c8df2992bae22be3141bd4ac0da5eca41c812d188d
   kdc_typical.lib             507259  d99ba12b3b1517e031b4c862aad0d2306ddcf2cec54ac1ee598f6c99fdbe8e5a
   setup_generated.tcl          17861  a02528462e9fca6064c2c735c5e9a0198703f745dcf356af76c348c32e3ee355

6 Not checked
=============

No tool but the layout tool's timer has read the stand-alone files, and no
top has used them. The comparison of section 3 used the views' own
parasitics, not sign-off's extraction, and at typical the session's
extraction, since no typical SPEF is written. The views sessions log two
expected warnings of the timer when the modes change (STA-3451 and
STA-3373). A build whose views folder still holds the copies
``kdc_func.sdc`` and ``kdc_shift.sdc`` of earlier runs keeps them until the
folder is cleaned, since make no longer writes them, and the hand-off never
takes them.
