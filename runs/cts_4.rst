=============================================
Run cts_4: clock trees of the four-lane block
=============================================

1 Inputs
========

The run built the clock trees on the placement of run place_4 (commit
01751d9, four lanes, 188,701 instances and 18 SRAM macros) with
``flow/cts.tcl`` of commit b8351e5, at SS and FF together, on eight threads.
The stage took 2 min 8 s and 3.5 GB, of which timing repair took 74 s.

2 Result
========

The figures after repair are listed below, on placement estimates with
propagated clocks, 5% derates, 28 ps of setup and 8 ps of hold uncertainty.

============================ ==========================================
Figure                       Value
============================ ==========================================
Setup WNS at SS              +22.3 ps, TNS 0
Setup WNS at FF              +247.7 ps
Hold WNS at SS               +26.0 ps
Hold WNS at FF               +15.0 ps, at the 15 ps margin
Clock buffers                1,144 on clk, 7 on cfg_clk
Hold buffers                 4,885
Instances                    202,683
Cell area                    40,783 um2, 66% of the core
============================ ==========================================

The clock figures at each corner are listed below. Latency is the midpoint
of early and late arrival at the register clock pins. The port registers
are the 538 registers that an input with a delay reaches or that reach an
output. The SRAM columns give the earliest and latest SRAM clock pin against
the registers' mean.

========= ======= ========= ========= ========= ========= =========
Clock     Corner  Mean (ps) Skew (ps) Port (ps) SRAM lo   SRAM hi
========= ======= ========= ========= ========= ========= =========
clk       SS      376.0     16.8      4.7       +4.4      +14.7
clk       FF      231.9     16.9      6.8       -1.0      +12.3
cfg_clk   SS      59.0      0.4       0.2
cfg_clk   FF      34.4      0.6       0.3
========= ======= ========= ========= ========= ========= =========

No register or SRAM clock pin saw more than 37.3 ps of slew at SS, against
the 60 ps that sign-off allows at the typical corner. The port registers lie
within 7 ps of the mean, against 30 ps.

3 How the SRAMs are clocked
===========================

Each SRAM has its own clock gate. The point banks' gates hang on a set gate,
and the stacks' gates on their lane's gate. The scheme was chosen from the
trials listed below. The first four ran on a throwaway stand-in top of
38,709 cells with the same 22 macros and wrappers, the last three on the
placement of run place_1 (eight lanes, 225,274 instances). The second column
tells whether the SRAM clock pins stayed on their gates while the tree was
built; skew is that of the registers at SS, and the SRAMs are given against
the registers' mean latency at SS.

========= ================== ================= ========== ============== ============
Design    SRAMs in the build Gate              Skew (ps)  SRAM (ps)      Hold buffers
========= ================== ================= ========== ============== ============
stand-in  off                ICGx1             9          +182 to +202   6,045
stand-in  off                ICGx4             12         +56 to +75     2,519
stand-in  off                ICGx4, raised     18         +20 to +49     1,574
stand-in  on                 ICGx4             21         +12 to +27     1,579
place_1   off                ICGx4             21         up to +707     not repaired
place_1   on                 ICGx4             20         -5 to +15      not repaired
place_1   on                 ICGx4 beside pin  19         +6 to +15      6,464
========= ================== ================= ========== ============== ============

A raised gate was moved after the build from its leaf net to the leaf
buffer's input. Moving it further up loaded the upper nets and doubled the
registers' skew.

The smallest gate (ICGx1) took 190 ps to drive the 25 fF clock pin of an
SRAM at SS, so every SRAM gate becomes an ICGx4. Taken off their gates for
the build, the SRAMs left the point bank set gates with nothing but other
gates behind them, and the tree builder gave those nets no tree: 1,178 ps of
slew at SS and SRAMs clocked up to 707 ps late. Left on their gates, the
SRAMs are balanced as gated branches of the register tree. A stack gate
placed by its lane's logic still drove up to 236 ps of slew into its SRAM,
so each SRAM gate now stands 1.5 um beside its SRAM's clock pin. The other
gates stand at the median of their loads, which took 14 ps off the latency
on place_4.

4 Not checked
=============

The tree was not routed here: the global route of run route_4 left
overflow. Hold and setup on extracted wires, the shift mode and the typical
corner's clock slew are therefore not measured.
