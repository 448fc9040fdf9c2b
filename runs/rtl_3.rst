..
   ---------------------------------------------------------------------------
   rtl_3.rst  rtl check of the builder without its exception
   ---------------------------------------------------------------------------

=====================================================
Run rtl_3: rtl check of the builder without exception
=====================================================

1 Cause
=======

Since run release_2 the sign-off configuration listed the whole builder
(``u_builder.*``) under ``[[retimed]]``, because the rtl check paired none
of the builder's group registers although they keep their names in the
final netlist. Synthesis did not move or merge those registers, so the
entry was not true, and the rtl check of the builder rested on random runs.

The rtl check was run again without the entry on the final layout of run
release_6 (commit 077701b, RTL as frozen at 922061a), with
``signoff run signoff/kdc.toml --only rtl`` and its own output folder. It
failed in 1,108 s:

::

   FAIL  rtl          5 of 6 items passed, 1108 s
           fail registers: 1383 of 28981 registers' next states differ from the RTL:
                u_builder.queue[0][0], u_builder.queue[0][10], ... and 1378 more
           note: 75 registers of the RTL have no partner: u_builder.u_count.prefix[3], ...
                 u_builder.u_partition.holes[6] and 70 more
           note: 70 registers of the final netlist have no partner:
                 u_builder.u_partition.count[0][0], ... and 65 more

Every point of its points.txt that is not proved in the builder lies in an
unpacked array that is written in a clocked block, or in a register fed by
one. The check reads the RTL with an open synthesis tool. That reading turns an unpacked array written by index into a memory
and maps it to flops under generated names, and it names the flops of the
other unpacked arrays by one flat bit index (``next[17]``). Synthesis names
the same flops by word and bit (``u_partition.next[1][8]``,
``u_regs.entry_a[6][0]``). The check therefore found no partner for 70
partition flops and paired none of the 1,024 group register flops, the node
word queue or the count's registers, and reported 1,383 registers that they
feed as differing. The expander's arrays are read the same way, but the
check pairs them, and no builder register was merged or recoded.

2 Fix
=====

The builder's registered arrays are now declared packed (``logic
[7:0][63:0] entry_a`` in place of ``logic [63:0] entry_a [8]``), so that
both readings give the flops one name: the group registers ``entry_a`` and
``entry_b``, the partition's stream state (``state``, ``next``, ``count``,
``first``, ``current``, ``holes``), its keys, compares and pair keys, the
count's keys, digits, increments and counters, and the node word queue.
The two assignment patterns of unequal words became one assignment a word,
since a pattern fills a packed array from its top index. No logic changed.

Synthesis of the new RTL gives 103,643 cells against 103,863 and the same
28,963 registers, with the same outline (cells 16,917 um², core 454.68 by
112.05 um at 61.9%). The layout, run to GDS on eight threads, passed the
route check (setup +46.5 ps slow, hold +10.5 ps fast). On that layout the
results were as follows.

=============================== =================================================
Check                           Result
=============================== =================================================
``make equiv_final``            equivalent (exit 0)
sign-off equiv                  pass, 6 of 6 items, 116 s
sign-off rtl, no exception      pass, 7 of 7 items, 1,273 s
``make unit``                   7 of 7 benches pass
sign-off design and bench       pass, 16 of 16 items, the same cycle figures
                                (workload 19,265, build 16,579)
=============================== =================================================

The rtl check's remaining points that rest on its random runs (251 of
88,697) lie in the expander's lanes and merge table, as in run release_6,
and 19 in the builder, 4 bits of ``fraction`` and 15 of the count's
``increment``, which it left undecided. Five registers of the RTL that
synthesis removes as constant have no partner, which the check accepts.

::

   PASS  rtl          7 of 7 items passed, 1273 s
           note: not a full proof: 251 of 88697 compare points rest on 20000 random
                 cycles (u_builder.fraction[4], u_builder.fraction[5], ... and 248 more)

The ``[[retimed]]`` entry is removed from the sign-off configuration. The
whole sign-off of the release run repeats both checks on its own layout.
