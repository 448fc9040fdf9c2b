.. ---------------------------------------------------------------------------
   reroot_1.rst  root moves and marked sweeps for helices of one cluster
   ---------------------------------------------------------------------------

==========================================================
Run reroot_1: root moves and marked sweeps, helix sectors
==========================================================

1 Cause
=======

On release 1.4 the helix of 300 cm radius rising 100 cm a turn (30.9 tests
per query) took 22,137 to 24,245 cycles a sector in four arrival orders and
the generated helix 22,212, over the goal of 21,200, while query contexts
stood idle in the middle of the sector with seeds still unclaimed. A point
of these helices has one neighbour on each side, so a piece grown from a
seed has at most two fronts with one query in flight each, and the contexts
are busy only while more fronts grow than there are contexts.

A monitor bound into a copy of the RTL, which is not kept, sampled the
merge table and the dispatcher in every cycle of ``+test=shapes_open``. In
the cycles where a context was idle, nothing waited for a lane, no tag was
free and none could be retired, the sixteen tags were held by roots with
work, absorbed tags with work, and absorbed tags without work that could not
retire. The last were roots whose own search had ended, which could not
retire because they stood for their cluster, and tags whose kept record
named another root. A second part of the idle time fell on sweeps, each of
which read all 32 bitmap words before the tag came back.

2 Fix
=====

Release 1.5 (ID 0x4B44_4306) changes the tag management only (specification,
section 1.5).

- While the dispatcher wants a tag and none can be retired, the merge table
  moves a root without work to the lowest tag of its cluster that has work,
  so the old root can be retired.
- Each tag keeps a mark for each group of four bitmap words that an
  operation wrote with it as owner, and a sweep reads only the marked words.
- Retirement starts while one tag is still free, so the next claim rarely
  waits for a sweep.
- A retirement that extends its record is taken first, and a claim takes a
  free tag without a record first, because a new record keeps its tag from
  retiring under another root.

The revision was reviewed from the documents alone (design review, findings
M1 to M3), and the testbench's merge table view checks every root move
against section 9.3. With the view's move prediction pointed at the old
root, ``+test=chain`` failed with 27 errors, the first "tag 1 has root 1,
expected 3 from the last commit or root move" at cycle 78,257.

3 Results
=========

All figures are mean periods of five copies sent back to back in cycles,
from ``+test=shapes_open`` in the project's second simulator at seed 1, on
copies of the RTL that differ as the table says. "Start" is the number of
free tags at which retirement starts, "marks" the words a mark covers, and
"prefer" the two preferences of the fix. Only the row of release 1.5 is the
committed RTL.

============= ======= ===== ===== ===== ====== ====== =========================== ===========================
Copy          Records Moves Start Marks Prefer Helix  300 cm, orders 0 to 3       800 cm, orders 0 to 3
============= ======= ===== ===== ===== ====== ====== =========================== ===========================
Release 1.4   1       no    0     none  no     22,212 23,069 22,137 23,223 24,245 19,463 18,765 20,698 20,221
A             1       yes   0     none  no     21,642 22,935 22,201 23,364 23,603 19,366 18,865 20,423 20,392
B             1       yes   1     none  no     21,564 22,923 22,183 23,063 23,675 19,409 18,724 20,599 20,108
D             1       yes   all   none  no     21,665 22,966 22,183 23,063 23,675 19,338 18,724 20,479 20,108
H             1       yes   all   1     no     21,687 22,480 21,744 23,208 22,801 19,271 18,814 20,112 20,260
K             1       yes   1     1     yes    21,443 22,477 21,748 23,204 22,801 19,271 18,814 20,198 20,185
Release 1.5   1       yes   1     4     yes    21,509 21,934 22,209 22,934 23,180 19,194 18,824 20,265 20,308
E             2       yes   all   none  no     21,418 22,843 21,940 22,658 22,707 18,899 18,705 19,369 18,882
F             2       yes   all   1     no     21,222 22,409 21,589 22,789 22,344 18,646 18,637 19,243 18,633
J             2       yes   1     1     yes    21,138 22,024 21,643 22,490 22,344 18,669 18,705 19,093 18,747
J, marks of 4 2       yes   1     4     yes    21,218 21,842 21,720 22,561 22,345 18,697 18,722 19,138 18,644
N             4       yes   1     1     no     20,964 21,597 21,643 22,043 21,866 18,621 18,703 18,611 18,633
============= ======= ===== ===== ===== ====== ====== =========================== ===========================

Release 1.5 takes the 300 cm helix to 21,934 to 23,180 cycles and the
generated helix to 21,509. One order gains 1,135 cycles and order 1 loses
72, because the seeds of a helix meet in another pattern once tags come back
sooner. None of the copies meets the goal on every order of the 300 cm
helix. Copies E to N keep two or four records a tag, with the label unit
testing each record's range. They were not synthesized. Two records a tag
add 16 records of 39 bits with their root compares, 16 inputs to the event
sums and 16 range tests in the label unit, on a block that release 1.5
already takes 4.2% over the sign-off fit of about 110,000 cells.

The monitor split the idle context-cycles of the fourth copy of the 300 cm
helix in its third order (order 2) as below, the copies being cycle for
cycle alike. "Tail" counts from the end of the seed search and holds the
2,048 labels, "sweep" counts cycles with no tag free and a sweep running,
"no tag" those with no tag free and none that could be retired, "free" those
with a tag free, and "in transit" those in which an entry was on its way
from the bitmap's result to a lane.

=============== ======= ====== ===== ====== ==== ========== =======
Copy            Period  Tail   Sweep No tag Free In transit All
=============== ======= ====== ===== ====== ==== ========== =======
Release 1.4     23,113  34,754 6,816 6,160  422  25,647     73,799
Release 1.5     22,934  34,591 4,323 9,233  422  21,399     69,968
J               22,490  34,768 5,261 4,321  456  17,191     61,997
N               22,049  35,074 3,415 1,128  460  13,686     53,763
=============== ======= ====== ===== ====== ==== ========== =======

With four records a tag nearly every tag has work and the contexts still
wait 13,686 context-cycles for entries in transit, about 20 cycles from a
front's last hit word to its next query, on each of which a front's context
stands idle when fewer fronts grow than there are contexts. In the "no tag" cycles of
release 1.5, 6.6 of the 16 tags on average were absorbed tags without work
that could not retire because their record named another root, 6.1 roots
with work and 3.3 absorbed tags with work. On release 1.4 the same cycles
held 2.4 roots without work, 2.3 tags held by their record, 4.2 roots with
work and 7.2 absorbed tags with work. Root moves removed the first group,
and the tags that retire sooner come back as seeds whose records then hold
them. The goal on these sectors
therefore needs more records than the sign-off fit leaves room for and a
shorter path from a hit word to the next query of its front. The helices
stay in the pending list.

The other sectors of the testbench move as follows on release 1.5 (run in
the second simulator). The workload sector takes 19,166 cycles (19,208 on
release 1.4), and the build, the isolated and the fence sectors are
unchanged. The six shapes of ``+test=shapes`` take 17,252 to 18,724 cycles
(line 17,309, line with objects 18,284, rails 18,390, zigzag 18,144, ring
17,252, switchback 18,724), every one within 26 cycles of release 1.4. The
800 cm helix takes 18,824 to 20,308 and stays within the goal.

Synthesis gives 114,602 cells, 2,458 more than release 1.4 (112,144): the
merge table 11,719 (+794), the dispatcher 5,387 (+928) and the owner field
15,304 (+128). A first version that chose the heir of every root in advance
took 115,607.

4 Not run
=========

The copies other than release 1.5 and the monitor were built for this run
alone and are not kept. Their figures come from the second simulator only,
and none of them was synthesized or laid out. The sign-off simulator's
figures of release 1.5 are those of run release_19.
