..
   ---------------------------------------------------------------------------
   views_3.rst  stand-alone SDC timed against the project SDC on the release layout
   ---------------------------------------------------------------------------

=================================================================
Run views_3: the stand-alone SDC timed on the release_8 layout
=================================================================

1 Run
=====

Run views_2 timed the stand-alone files against the project SDC once, by
hand, on the layout of release_6. On the layout of release_8 (7088ad1) the
files were read back but not timed. From commit 2d0ffc5 every corner session
of ``make views`` does this itself: after it writes the stand-alone file of a
mode, it reads that file into a mode of its own on the same scene, with the
corner's libraries and the block's extracted parasitics, and writes the worst
setup and hold slack of each port under both files to
``build/kdc/views/CORNER/kdc_MODE_CORNER_slack.txt``. ``make check_views``
then fails on a port that is timed under one file only, on a slack that is
looser under the stand-alone file, and on one that is tighter by more than
the spread of the reconvergence credits that the file folded at their
smallest (section 3 of run release_8). The tolerance is 0.002 ps, for the
rounding of the written delays.

The run used the final layout of release_8, copied with its stamps, and the
scripts of 2d0ffc5: ``make views THREADS=4 -j3`` (63 s) and then
``make check_views`` (3 s). Every stamp up to the final stage matched its
inputs, so make reran the three corner sessions alone.

2 Results
=========

Each file holds 378 rows: the setup and hold side of the 189 ports with a
budget. 20 ports, ``cfg_wdata[31:12]``, start no path under either file, and
their rows read ``none`` under both. The largest differences in ps
(stand-alone less project slack) are given below.

========= ====== ===================== ===================== ==============
Corner    Mode   Inputs                Outputs               Credit spread
========= ====== ===================== ===================== ==============
slow      func   -0.0005 to +0.0003    -0.0005 to +0.0004    0
slow      shift  -0.0005 to +0.0003    -0.0004 to +0.0004    0
fast      func   -0.0005 to +0.0003    -0.0005 to 0          0
fast      shift  -0.0005 to +0.0010    -0.0005 to +0.0005    0
typical   func   -0.0005 to +0.0004    -4.8765 to +0.0004    4.876 (cfg_clk)
typical   shift  -0.0010 to +0.0010    -4.8765 to +0.0004    4.876 (cfg_clk)
========= ====== ===================== ===================== ==============

At the typical corner one port, ``cfg_rdata[2]``, is tighter under the
stand-alone file by 4.876 ps on both sides (setup 1648.741 against 1653.618
ps, hold 85.612 against 90.489 ps in the functional mode). Every other port
agrees within 0.001 ps. The check passed:

::

   PASS  kdc_func_slow_slack.txt: 378 port slacks, the stand-alone file 0.001 ps tighter at most
   PASS  kdc_shift_slow_slack.txt: 378 port slacks, the stand-alone file 0.001 ps tighter at most
   PASS  kdc_func_fast_slack.txt: 378 port slacks, the stand-alone file 0.001 ps tighter at most
   PASS  kdc_shift_fast_slack.txt: 378 port slacks, the stand-alone file 0.001 ps tighter at most
   PASS  kdc_func_typical_slack.txt: 378 port slacks, the stand-alone file 4.877 ps tighter at most
   PASS  kdc_shift_typical_slack.txt: 378 port slacks, the stand-alone file 4.876 ps tighter at most
   PASS  views: 195 signal and 2 supply ports against the LEF and 3 Liberty views, 152 clock-to-output
         pairs slow against fast, 6 SDC files read back, 6 timed against the project SDC, 0 faults

3 Seen to fail
==============

The generator was broken twice by hand in a scratch copy, and each time
``make views`` and ``make check_views`` were run again; check_views ended
with exit status 2 both times.

* The late input arrival replaced by the early one for ``-max`` input
  delays, which makes every such delay smaller and so looser: 93 faults in
  each of the six files, 558 in all, for example
  ``cfg_req max slack 1170.488 ps under the stand-alone file, looser than
  1157.0105 ps under the project SDC`` (slow, functional).
* The reconvergence credit left out of the ``-max`` output delays, which
  makes them tighter by the credit: 381 faults, the stand-alone file up to
  16.900 ps tighter at slow, 10.832 at fast and 12.986 at typical, for
  example ``cfg_ack max slack 1419.9379 ps under the stand-alone file,
  6.9541 ps under 1426.8920 ps, beyond the credit spread of 0.0000 ps``.

The first case also showed a fault of the comparison file itself: Tcl's
``expr`` gave back the four-decimal slack as a plain number, so some rows
had three decimals. The file now writes the formatted string (2d0ffc5).

4 Not checked
=============

* The comparison uses the worst path of each port and side. A budget error
  that changes a port's paths but not its worst one stays unseen.
* The slacks come from the same timer that wrote the files, on the block's
  own extraction. The read-back session of ``make check_views`` has no
  parasitics and times nothing.
* Clock-to-clock and internal paths are not compared; the stand-alone files
  change only the port delays and the output bounds of the project SDC.
