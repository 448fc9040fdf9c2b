..
   ---------------------------------------------------------------------------
   drc_2.rst  more DRC windows on release_3's layout
   ---------------------------------------------------------------------------

=================================================
Run drc_2: more DRC windows on release_3's layout
=================================================

1 Run
=====

The sign-off command checks a die of this size on a fifth of its 10 um
windows, 95 of 473, drawn at random. To check more of the layout of
release_3, ``signoff run signoff/kdc.toml --only drc --seed N`` ran four
times on the same build (commit 96861ab), with seeds 2 to 5, each with its
own output folder and seven jobs, two at a time. Each run took 19 to 20
minutes.

2 Results
=========

Every run passed. The table lists each draw with release_3's own.

========= ================ ===============================================
Draw      Result           Markers in rules that stock blocks break too
========= ================ ===============================================
release_3 pass, 95 windows 90,485 in 12 rules, not judged
seed 2    pass, 95 windows 92,643 in 13 rules, not judged
seed 3    pass, 95 windows 94,805 in 15 rules, not judged
seed 4    pass, 95 windows 92,483 in 14 rules, not judged
seed 5    pass, 95 windows 90,491 in 12 rules, not judged
========= ================ ===============================================

The draws overlap. Counted by the position of each window's layout that
the runs wrote (a scratch count, not kept in the project), the five draws
cover 242 distinct windows of the 473, about half of the die. The other
231 windows were not checked by any run.
