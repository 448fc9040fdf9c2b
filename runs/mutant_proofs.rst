..
   ---------------------------------------------------------------------------
   mutant_proofs.rst  proofs for the mutant survivors of release_6
   ---------------------------------------------------------------------------

=====================================================
Run mutant_proofs: the mutant survivors of release_6
=====================================================

1 Starting point
================

In release_6 four mutants survived all twelve bench runs: 15, 23 and 95 of
the draw over all modules and 99 of the control draw. The sign-off command's
own proof had left each undecided (99 was proved in release_5 and undecided
in release_6). This run settles three of them by complete proofs that they
change no output, and leaves 23 undecided.

2 Method
========

``make mutant_proofs`` runs ``tests/mutants/prove.py`` for each mutant. It
copies the RTL, applies the one-bit change of the draw to the one instance
concerned, and proves the changed design equal to the frozen RTL at the
outputs of the scope below. Every register starts at zero, as in the
command's proofs. The SRAM wrappers are black boxes, their outputs are free
inputs shared by both designs and their inputs are compared as outputs, in
every cycle. The instances named as cuts are treated the same way, so each
proof holds whatever they do. The test inputs are held at 0, as in the
functional mode. A flop behind a clock gate takes the gate's enable, and
where two clocks run, each advances on a tick input of its own, so that
every order of edges is covered. ABC's signal correspondence (``&scorr``)
then ``pdr`` decide the property. Only "Property proved" passes.

The equivalence checker was tried first on the same scopes. It takes no RTL
as candidate, and on a netlist of the changed copy it pairs registers, so
it answered NOT-EQUIVALENT or INCONCLUSIVE for 15, 23 and 99. It proved 95
from a reset, not from zeros. Its verdicts stand in
``tools/log/mutant_proofs.txt``.

3 Results
=========

The table below gives each proof as ``make mutant_proofs`` ran it on 2246c4c
(one thread each, 74 s in all, and 130 s in a second run beside other
jobs).

======= ============ =================================================== ====== ===========
Mutant  Scope        Cut from the scope                                  Method Result
======= ============ =================================================== ====== ===========
15      kdc          expander, point and node banks, builder's count,    miter  proved, 50 s
                     partition and register units
95      kdc_visited  (SRAM wrapper only)                                 miter  proved, 21 s
99      kdc          expander, banks, register port, core link, reset    point  proved, 2 s
                     synchronizers, builder's three units
23      kdc          builder, banks, register port, core link, sector    miter  undecided
                     control
======= ============ =================================================== ====== ===========

* 95: bit 2 of the clear word toggles in each clear step after the word's
  leaf 0 is written. It is taken into the bitmap word after 14 toggles, so
  the word written is unchanged. The miter proved this with 62 latches left
  after signal correspondence.
* 99: the point proof shows that a sector ends only while the builder is
  idle, in every state that the changed design reaches. The changed enable
  then equals the frozen one in every cycle, so both designs step alike.
* 15: the request synchronizer of the core link keeps its old value for
  the first edge of a core reset, so the core takes its status snapshot and
  its copy of RADIUS and MIN_SIZE once more, inside the reset. The proof
  shows that no read returns that snapshot and no sector takes that copy. The registers outside the
  core link are held once and their next values in both designs are
  compared. The proof holds for the clocks and resets that the resia-kdc
  interface, section 6, allows: 4 or 5 ``clk`` edges in every
  ``cfg_clk`` cycle, from the specified periods, and each reset low for at
  least 2 cycles of its own clock. Without these rules the checker finds
  differences that need ``clk`` to stall behind ``cfg_clk`` or a core reset
  that the register side never samples.

4 Seen to fail
==============

The bench-caught neighbour 14 (the clear engine's set bit inverted) stands
in the script as the bad input:

.. code-block:: text

   $ make mutant_proofs MUTANT_PROOFS=14
   mutant 14: FAIL, an output of kdc_visited differs in step 1 (miter, 19550 latches, 11 after reduction, 21 s)
   mutant_proofs: FAIL, 0 of 1 proved in 21 s
   make: *** [tests/mutants/mutants.mk:13: mutant_proofs] Error 1

With ``MUTANT_PROOFS="14 95"`` the target also failed, with 95 proved. By
hand, the clock and reset rules were seen not to hide differences: an
inverted bit of the clusters snapshot failed in step 83 and an early
``fresh`` flag of the core link in step 31, under the same rules as 15. A
point check that no reachable state meets (the builder's enable without
``sector_end``) failed in step 0.

5 Mutant 23, undecided
======================

The draw reads "even entries never written", but the change sits in the
compare of one entry only. Lane 2 writes entry 7 of its leaf-size table
also at leaf 6, with leaf 6's size, and overwrites it with the right size at
leaf 7 one cycle later. A table build always runs leaf 0 to 31 before the
lane reports its settings ready, and a reset or a settings change restarts
it, so entry 7 differs only while the table is being built. The start value
plays no part, and zero or random starts cannot show it either.

The lane reads the table only for a query that is walking, so the change
can reach an output only if the expander changed lane 2's settings while a
query of that lane was still walking. The expander takes new settings only
when it is idle, and it goes idle only when every lane is idle, so this is
not expected to happen. Proving it needs that guarantee of the expander and
dispatcher, and the miter with the lane held twice (27,790 latches after
reduction) was undecided after 480 s of ``pdr``. A single-design check that
no lane selects a step while its settings are not ready was also undecided
after 480 s, and ABC's gate-level abstraction did not converge in 480 s.

A second attempt on 2d0ffc5 split the proof into three parts, each with a
scope of its own, which ``make mutant_proofs MUTANT_PROOFS=23`` now runs in
turn (``tests/mutants/prove.py``, the table entry of mutant 23). The table
gives the parts as committed; the limit of the model checker was 3,600 s.

======== ================================================ ============================ ==========================
Part     Claim                                            Scope                        Result
======== ================================================ ============================ ==========================
sizes    every executed step of the lane takes the same   frozen lane behind its clock undecided: 1,154 latches
         sizes from the changed table as from the frozen  gate, with the changed table after reduction, pdr at
         one, assuming that the lane's settings change    as a shadow; buffer,         frame 8 with 30,233
         only while none of its contexts is active and    distance, collect and queue  clauses after 3,600 s
         that each node response is for an active context cut
lane     the outputs of the changed lane, its pair index  changed and frozen lane,     proved, 25 s (2,726
         and its execute enable equal the frozen lane's,  each behind its clock gate,  latches, none after
         assuming only that the sizes taken into each     same cuts                    reduction)
         executed step are equal
settings both assumptions of sizes hold for lane 2        block with the other lanes,  undecided: 16,015
                                                          the builder, banks, register latches after
                                                          side and sector control cut  reduction, pdr at frame
                                                                                       11 with 15,887 clauses
                                                                                       after 3,600 s
======== ================================================ ============================ ==========================

The assumptions are constraints of the model checker: ``clock_rules.py``
writes each as an output of its own, and signal correspondence
(``scorr -c``) takes it into its induction before ``fold`` makes the
property hold only in steps that keep it. On a two-line design the
constraint was seen to hold an input low, and with the opposite constraint
the property failed in step 1. The script also stops unless the model's
last outputs are its constraints, and was seen to stop on the lane part
with its outputs reordered. Where reduction leaves no register, as in the
lane part, the combinational check runs on the reduced model that the first
run of the model checker wrote. Before the sizes assumption was added,
the lane part, with the settings assumption alone, kept 5,386 of 5,532
latches after signal correspondence (2,588 of 2,726 with the cuts), and pdr
was stopped undecided after 900 and 500 s: the walk registers the sizes of
the selected pair in every free cycle, valid or not, so the changed entry
reaches a register of the changed lane while the table is built.

The first version of the sizes and settings parts had no assumption on node
responses, and the settings part cut the lane's datapath and the expander's
visited bitmap, frontier, merge, point crossbar and labels. Its
counterexample in step 9, replayed in the simulator, had lane 2 send a node
request in steps 5 to 8 with no context active, and the response then moved
an idle context to its leaf state. The request came from the cut request
queue of the walk, whose outputs are free, so that counterexample does not
exist in the design; with the expander's units in scope, or the labels
alone, the same cut gave one too (14,357 and 2,542 latches), and the version
with the labels cut also had them finish before the dispatcher started. The
lane's scope leaves node responses free in the same way, so the sizes part
now assumes that each response is for an active context, and the settings
part proves that assumption with lane 2 whole and the expander in scope.
Its first version's sizes part was undecided after 1,200 s (frame 5, 18,654
clauses).

Mutant 23 therefore stays a survivor. No test scenario is known that shows
it.

6 Not checked
=============

The proofs cover the functional mode only. Mutant 15's proof assumes the
specified clock periods and reset lengths and nothing else of the register
port's handshake, so it also holds for requests that break the resia-kdc
interface, section 4.1.

With the RTL of 13f557a the sign-off command draws the same changes under
other numbers in run release_8: 95 is 94, and 99 is 98, which the command
now sets aside by its own rule. ``make mutant_proofs`` ran again on 13f557a
and proved 15, 95 and 99 in 68 s. Mutant 23 stays undecided and a survivor.
