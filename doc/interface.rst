===================
resia-kdc interface
===================

resia-kdc (top module ``kdc``) is the kd-tree Euclidean clusterer of the lidar
perception SoC. It receives the non-ground points of one sector on a 64-bit
point stream, groups every point with the points that lie within a set radius
of it, and returns one label per point on a 32-bit label stream. The label
carries the point's own index and the number of its cluster. Radius and
minimum cluster size are set through a register port in a clock domain of its
own. This document gives what is seen at the ports and registers, fully
enough to verify the block from. The design itself is described in the
resia-kdc specification.

It describes release 1.5. Release 1.0 has no PERIOD register and reads
0x4B44_4301 from ID, release 1.1 reads 0x4B44_4302, release 1.2 reads
0x4B44_4303, release 1.3 reads 0x4B44_4304 and release 1.4 reads
0x4B44_4305. The six releases differ at the ports and registers in nothing
else, while releases 1.2 to 1.5 take fewer cycles on some sectors
(resia-kdc specification, sections 1.5 and 4.3).


1 Ports
=======

All ports of ``kdc`` are listed below. A port on ``clk`` or ``cfg_clk`` is
sampled or driven at the rising edge of that clock.

============== ===== ===== ======== =====================================================
Name           Dir   Width Clock    Function
============== ===== ===== ======== =====================================================
``clk``        in    1              core clock, 0.937 ns (1.067 GHz) in functional mode
``rst_n``      in    1     async    core reset, active low
``cfg_clk``    in    1              register port clock, 4.0 ns (250 MHz), asynchronous to ``clk``
``cfg_rst_n``  in    1     async    register port reset, active low
``pt_valid``   in    1     clk      a point is offered
``pt_ready``   out   1     clk      the block accepts a point
``pt_last``    in    1     clk      the offered point is the last of its sector
``pt_data``    in    64    clk      the point, format in section 2
``lbl_valid``  out   1     clk      a label is offered
``lbl_ready``  in    1     clk      the receiver accepts a label
``lbl_last``   out   1     clk      the offered label is the last of its sector
``lbl_data``   out   32    clk      the label, format in section 3
``cfg_req``    in    1     cfg_clk  register access request
``cfg_write``  in    1     cfg_clk  1 for a write, 0 for a read
``cfg_addr``   in    4     cfg_clk  register word address
``cfg_wdata``  in    32    cfg_clk  write data
``cfg_ack``    out   1     cfg_clk  the access is complete, high for exactly one cycle
``cfg_rdata``  out   32    cfg_clk  read data, valid while ``cfg_ack`` is high after a read
``test_mode``  in    1     static   0 in functional mode, 1 in shift mode
``scan_en``    in    1     static   0 in functional mode, 1 in shift mode
``scan_in``    in    8     shift    scan chain inputs, one per chain
``scan_out``   out   8     shift    scan chain outputs, one per chain
============== ===== ===== ======== =====================================================

The port timing budgets are given in the next table. Every input is driven by
a BUFx2 cell and every output loads 4 fF. The clocks are driven by a BUFx4
cell.

================================ ================= ==================
Ports                            Input delay (ps)  Output delay (ps)
================================ ================= ==================
``pt_*``, ``lbl_*`` to ``clk``   375               375
``cfg_*`` to ``cfg_clk``         2,200             2,200
================================ ================= ==================

``pt_ready`` does not depend combinationally on ``pt_valid``, ``pt_data`` or
``pt_last``, and ``lbl_valid`` does not depend combinationally on
``lbl_ready``. ``cfg_ack`` is driven from a register, so it is high at the
earliest in the cycle after the first cycle in which ``cfg_req`` is high. The
only combinational paths from an input to an output run from ``rst_n`` to
``pt_ready``, ``lbl_valid`` and ``lbl_last`` and from ``cfg_rst_n`` to
``cfg_ack``, and they
act only on assertion (section 6).

``pt_ready``, ``lbl_valid``, ``lbl_last`` and ``cfg_ack`` are 0 from the first
edge of their clock at which their domain's reset is asserted. ``lbl_data``
and ``cfg_rdata`` are defined only while ``lbl_valid`` or ``cfg_ack`` is high.


2 Point stream
==============

A point is transferred at a rising edge of ``clk`` at which ``pt_valid`` and
``pt_ready`` are both high. While ``pt_valid`` is high and ``pt_ready`` is low
the source holds ``pt_data`` and ``pt_last``. The source may drop ``pt_valid``
before the transfer, and the point is then not transferred. The fields of ``pt_data`` are
given below. Coordinates are two's complement and may take every value from
-32,768 to 32,767.

========== ======= ==================================================
Bits       Field   Meaning
========== ======= ==================================================
[15:0]     x       signed coordinate, cm
[31:16]    y       signed coordinate, cm
[47:32]    z       signed coordinate, cm
[63:48]    index   returned unchanged with the point's label
========== ======= ==================================================

A sector is the sequence of accepted points from the first point after a
reset or after the previous ``pt_last`` up to and including the next point
accepted with ``pt_last`` high. A sector therefore holds at least one point.
The index is not interpreted by the block. A testbench that checks labels by
index gives every point of a sector its own index.

Only the first 2,048 accepted points of a sector take part in clustering.
Later points, the one with ``pt_last`` included, are accepted at the normal
rate, are dropped and set the overflow bit (STATUS bit 1, section 4).

The block holds two sectors at a time, one being received and built and one
being clustered and labelled. ``pt_ready`` may fall in any cycle. It is low
after reset until the block is ready (section 6), and after a sector's
``pt_last`` until the point set that will take the next sector has been
freed. A set is freed only after its labels have been read out, so
``lbl_ready`` held low stops the point stream after at most two sectors. No
label of a sector is offered before its ``pt_last`` has
been accepted.


3 Label stream
==============

A label is transferred at a rising edge of ``clk`` at which ``lbl_valid`` and
``lbl_ready`` are both high. Once ``lbl_valid`` is high, ``lbl_valid``,
``lbl_data`` and ``lbl_last`` hold their values until the transfer, unless
``rst_n`` is asserted. The fields of ``lbl_data`` are given below.

========== =========== ==============================================
Bits       Field       Meaning
========== =========== ==============================================
[15:0]     index       index of the point as it arrived in ``pt_data``
[31:16]    cluster ID  1, 2, 3 and so on for accepted clusters, 0 otherwise
========== =========== ==============================================

3.1 Clusters
------------

Let N be the number of points of a sector that take part in clustering, the
smaller of the accepted count and 2,048, and let r be the sector's radius
(section 5). Two of these points are neighbours when each of their
coordinate differences (dx, dy, dz) is at most r in magnitude and
dx² + dy² + dz² is at most r², in exact integer arithmetic.
Points with equal coordinates are always neighbours. The clusters of the
sector are the connected components of the graph whose edges join
neighbours, so a point without neighbours is a cluster of one. A cluster is
accepted when its size is at least the sector's minimum size. A minimum size
of 0 or 1 accepts every cluster, and a minimum size above N accepts none.

3.2 Label rules
---------------

The label stream of a sector obeys the following rules.

1. Each of the N points produces exactly one label. Dropped points produce
   none.
2. Accepted clusters are numbered 1, 2, 3 and so on within the sector, in the
   order in which their first labels leave. The points of every other cluster
   are labelled 0 and use no number.
3. The labels of one accepted cluster leave together, with no other label
   between them.
4. The order of the clusters, the position of the 0 labels and the order of
   the labels inside a cluster are free.
5. Every label of a sector leaves before any label of the next sector.
6. ``lbl_last`` is high on the last label of a sector and low on every other
   label. It is 0 while ``lbl_valid`` is 0.

Membership is fixed by section 3.1 and numbering by rule 2, so a checker can
compare a sector's stream with a reference after renumbering the reference's
accepted clusters by first appearance in the stream. The number of accepted
clusters is the largest ID of the sector, and CLUSTERS reports it (section 4).

Inside the block, clusters grow at the same time and merge where they meet.
The order in which they complete, and with it the order of their labels and
IDs, depends on timing, and rules 1 to 6 hold for every such order.


4 Register port
===============

4.1 Access handshake
--------------------

The requester starts an access by driving ``cfg_req`` high together with
``cfg_write``, ``cfg_addr`` and, for a write, ``cfg_wdata``. It holds all four
until it sees ``cfg_ack`` high. ``cfg_ack`` is high for exactly one
``cfg_clk`` cycle per access, and the access is complete at the edge at which
the requester samples it. For a read, ``cfg_rdata`` is valid in that cycle.

In the cycle after ``cfg_ack`` the requester either drives ``cfg_req`` low or
keeps it high with the fields of the next access. A ``cfg_req`` that is high in
the cycle after ``cfg_ack`` starts a new access, so accesses can follow each
other without a gap, and the block never acknowledges one access twice.
Changing a field or dropping ``cfg_req`` before ``cfg_ack`` is not allowed and
has no defined outcome.

The time from the start of an access to ``cfg_ack`` is not fixed. While both
clocks run it is at most 64 ``cfg_clk`` cycles, including a configuration
resend that the access has to wait for (section 6).

4.2 Register map
----------------

The registers are listed below. Every address is acknowledged. Bits not named
read 0 and are ignored on writes, writes to read-only or unused addresses are
ignored, and unused addresses read 0.

======= ========== ====== ============ ==========================================================
Address Name       Access Reset value  Fields
======= ========== ====== ============ ==========================================================
0x0     RADIUS     rw     0x0000_0032  [11:0] radius in cm, 0 to 4,095 (reset 50)
0x1     MIN_SIZE   rw     0x0000_0003  [11:0] minimum size of an accepted cluster (reset 3)
0x2     STATUS     ro     0x0000_0000  [0] core in reset, [1] overflow, set at the ``clk`` edge after the
                                       first dropped point is transferred, sticky until ``rst_n``
0x3     SECTORS    ro     0x0000_0000  [31:0] ``lbl_last`` transfers since ``rst_n``, wraps at 2^32
0x4     CLUSTERS   ro     0x0000_0000  [11:0] accepted clusters of the last completed sector
0x5     BUILD      ro     0x0000_0000  [15:0] ``clk`` cycles of the last completed build, saturating
0x6     ID         ro     0x4B44_4306  [31:0] block identifier
0x7     PERIOD     ro     0x0000_0000  [23:0] ``clk`` cycles between the two latest ``lbl_last`` transfers,
                                       saturating at 0xFF_FFFF
0x8-0xF            ro     0x0000_0000  unused
======= ========== ====== ============ ==========================================================

RADIUS and MIN_SIZE are held in the ``cfg_clk`` domain and are read from
there. ``cfg_rst_n`` returns them to their reset values and ``rst_n`` leaves
them unchanged. A write to either of them carries the complete configuration
to the core and is acknowledged only after the core's copy has been updated.

STATUS, SECTORS, CLUSTERS, BUILD and PERIOD are kept in the ``clk`` domain.
``rst_n`` returns them to 0 and ``cfg_rst_n`` leaves them unchanged. A read of one of
them returns its value at one ``clk`` cycle between the start of the access
and ``cfg_ack``. A read that meets the ``lbl_last`` transfer or the end of a
build which changes the value returns either the old or the new value. Two
reads of different registers can come from different cycles.

The value is taken early in the access. Here the access starts at the
``cfg_clk`` edge at which the block first samples its ``cfg_req`` high, with
the previous access complete and no configuration resend waiting (section 6).
The ``clk`` cycle whose value is returned then ends no later than one
``cfg_clk`` cycle plus four ``clk`` cycles after that edge. The rest of the
access only carries the value back, so a change after that point, even one
long before ``cfg_ack``, is never returned by this read.

SECTORS, CLUSTERS and PERIOD change at the ``lbl_last`` transfer of a
sector. BUILD counts the ``clk`` cycles from the transfer of a sector's
``pt_last`` to the end of that sector's build and changes when the build ends.

The five values of the ``clk`` domain pass through one snapshot that the core
takes in a single ``clk`` cycle of each status read, so the rules above hold
for PERIOD unchanged.

While the core is held in reset (section 6), the register side answers every
access alone. A read of STATUS returns 0x0000_0001, and SECTORS, CLUSTERS,
BUILD and PERIOD read 0. A status read that overlaps an edge of the core reset
may return either this answer or the core's values.

4.3 Sector period
-----------------

PERIOD counts rising edges of ``clk``. Let T be the edge at which an
``lbl_last`` transfer takes place (``lbl_valid``, ``lbl_ready`` and
``lbl_last`` high). PERIOD then becomes the number of rising edges of ``clk``
after the reference edge R, up to and including T:

* R is the edge of the previous ``lbl_last`` transfer, if there was one since
  ``rst_n`` last rose. Two ``lbl_last`` transfers at consecutive edges give 1.
* For the first ``lbl_last`` transfer after ``rst_n`` rises, R is the edge at
  which the core's reset ends: the 4th rising edge of ``clk`` after ``rst_n``
  rises (section 6). The count thus starts in the first cycle after the reset
  ends as the core sees it, and the edge that ends that cycle counts 1.
* A count above 0xFF_FFFF (16,777,215) reads 0xFF_FFFF, and the counter stays
  there until the next ``lbl_last`` transfer.

Edges at which ``lbl_valid`` is high and ``lbl_ready`` low count like any
other: the count does not depend on the label stream's flow or on any other
activity of the block, and runs while the core is idle. PERIOD holds its value
until the next ``lbl_last`` transfer, so from the first transfer after a reset
on it gives the interval of the latest two. It reads 0 from ``rst_n`` until
the first ``lbl_last`` transfer after the reset. A sector lost to a reset ends
no interval, and the count of the first sector after the reset starts at the
reset, as above. ``cfg_rst_n`` does not affect PERIOD or its count.


5 Configuration per sector
==========================

Each sector takes a snapshot of the core's copy of RADIUS and MIN_SIZE in the
``clk`` cycle in which its first point is accepted, and uses that snapshot for
its build, its clustering and its labels. Later writes affect only later
sectors.

Because a write is acknowledged only after the core's copy has been updated,
a sector whose first point is accepted after the write's ``cfg_ack`` uses the
new value. A sector whose first point is accepted before the write's
``cfg_req`` rises uses the old value. For a first point accepted while the
write is in progress the choice is free. Two writes in a row (RADIUS, then
MIN_SIZE) can therefore give one sector the new radius with the old minimum
size.


6 Resets
========

``rst_n`` resets the ``clk`` domain and ``cfg_rst_n`` the ``cfg_clk`` domain.
Both are asserted asynchronously and released through a synchronizer, so the
reset of each domain ends 4 cycles of its clock after its input rises. Each
reset input must stay low for at least 2 cycles of its own clock, and its
clock must run while it is low and for 4 cycles after it rises. Either reset
may be asserted at any time, alone or with the other.

Either clock may stop outside its own reset. Transfers and accesses that need
it then wait until it runs again. After ``rst_n`` ends the core waits for the
configuration resend, so ``cfg_clk`` must run then.

The effect of each reset alone on both sides of the block is given below.

============================== ================================================== ==================================================
Event                          ``clk`` side (points, labels, core)                ``cfg_clk`` side (register port)
============================== ================================================== ==================================================
``rst_n`` falls                ``pt_ready`` and ``lbl_valid`` fall at once,       accesses continue and are answered by the
                               without waiting for an edge. Every sector held     register side alone (section 4). STATUS bit 0
                               is lost, with its remaining labels.                reads 1, counts read 0.
``rst_n`` low                  no transfer on either stream, status cleared       as above, RADIUS and MIN_SIZE keep their values
After ``rst_n`` ends           ``pt_ready`` stays low until the configuration     the register side sends the configuration to the
                               has arrived. The first point accepted then         core before it acknowledges a new access that
                               starts a sector.                                   needs the core.
``cfg_rst_n`` falls            no effect. Sectors keep their snapshots, and the   ``cfg_ack`` falls at once. RADIUS and MIN_SIZE
                               core keeps its copy of the configuration.          return to 50 and 3. An access in progress is
                                                                                  dropped without ``cfg_ack``.
``cfg_rst_n`` low              no effect                                          no access is acknowledged
After ``cfg_rst_n`` ends       the core's copy becomes 50 and 3 when the resend   the register side sends the configuration to the
                               arrives, within 5 ``cfg_clk`` cycles, and          core before it acknowledges a new access.
                               ``pt_ready`` does not wait for it. A sector whose
                               first point is accepted before then may take
                               either copy (snapshot rule of section 5).
============================== ================================================== ==================================================

After ``rst_n`` the neighbouring blocks are reset as well, so the first point
accepted after it always starts a sector, even if the source offers the tail
of an interrupted sector. Labels that left before the reset stay valid. A lost
sector's stream may end without ``lbl_last`` and is not counted in SECTORS.

``rst_n`` may fall while clusters are being merged, completed or labelled. No
label of a lost sector is offered after the reset, whatever was in progress,
and the clusters of the first sector after it depend on none of the lost
sectors' points.

6.1 Requests at a reset
-----------------------

A reset meets a transfer or an access in the following ways.

* A point or label offered at a ``clk`` edge at which ``rst_n`` is low is not
  transferred. A point accepted at the last edge before the assertion belongs
  to a lost sector.
* A register access in progress when ``rst_n`` falls is acknowledged once. A
  write has updated the register and reaches the core with the resend. A
  status read returns either the core's values or the in-reset answer.
* A register access in progress when ``cfg_rst_n`` falls is not
  acknowledged. If the requester still holds ``cfg_req`` high when the reset
  ends, the block takes it as a new access.
* A write of which the core had received the new value before ``cfg_rst_n``
  fell has still changed the core's copy until the resend replaces it.

6.2 Access in the first cycle after a reset
-------------------------------------------

An access whose ``cfg_req`` is high in the first ``cfg_clk`` cycle after
``cfg_rst_n`` ends is acknowledged after the resend, and a write then reaches
the core after the default values. An access in the first ``cfg_clk`` cycle
after ``rst_n`` ends is also served after the resend. A status read in that
window returns either the in-reset answer or the core's values. A point
offered in the first ``clk`` cycle after ``rst_n`` ends waits for ``pt_ready``
and then starts a sector that uses the register values sent by the resend.


7 Shared resources
==================

Requests can meet on one address or resource inside the block. None of these
meetings changes membership or register contents, and the labels follow the
rules of section 3.2 whatever the outcome. Each meeting has the outcome
below.

================================= ==============================================================
Resource                          Outcome when requests meet
================================= ==============================================================
Point bank                        one read per bank per cycle among the lanes, the query point
                                  fetch and the label index fetch, granted round-robin, the
                                  others wait. The input writer and builder use only the set
                                  being filled and never meet the expander.
Node bank                         when a lane read and a builder write meet in one cycle, the
                                  read goes first and the write is queued. Reads use the clustered set's
                                  tree and writes the built set's tree, and the queue drains
                                  before the sets change roles. Lane reads among themselves are
                                  granted round-robin.
Visited bitmap word               when two lanes hit one word in one cycle, or a hit meets
                                  the claim of a seed, one masked test-and-set follows the
                                  other in a free order, and the second sees the bits and
                                  owners of the first. A slot is pushed once. The clear of
                                  the other half uses only cycles without a test-and-set
                                  write.
Frontier                          pushes, pops and the log reads of the label unit share one
                                  port in a free order. No entry is lost, none is read before
                                  it has been written, and a cluster ends only when no entry
                                  of it waits in the frontier or its write buffer.
Clusters that meet                two clusters that meet are merged once, in a free order
                                  among other merges. Membership is that of section 3.1.
Clusters that complete together   their labels leave one cluster after the other, in a free
                                  order, and each takes its ID as its first label leaves.
Register port during a resend     an access that starts while the configuration is being
                                  resent waits for the resend and is then served. Only one
                                  access is open at a time, because its fields are held
                                  until ``cfg_ack`` (section 4.1).
Register port at a reset          section 6.1 and 6.2
Configuration and first point     section 5
================================= ==============================================================


8 Throughput
============

The throughput workload sector holds 2,048 points: about 20 compact objects
of 20 to 400 points, one wall of about 150 points, and 5% isolated points. Its
density gives about 32 distance tests per query at the reset configuration
(radius 50 cm, minimum size 3). The reference model generates it with a fixed
seed. Sectors of the workload may repeat one generated sector or take several
from the same generator.

The workload run prints two figure lines, each once, with N a whole number of
``clk`` cycles.

* ``FIGURE sector_cycles N`` is the mean number of cycles between the
  ``lbl_last`` transfers of consecutive sectors. At least five workload
  sectors are sent back to back with ``lbl_ready`` held high, and N is the
  time from the first to the last ``lbl_last`` transfer divided by the number
  of intervals (at least four), rounded to the nearest whole cycle. The target
  is at most 21,200 cycles at four lanes, derived in the resia-kdc
  specification, section 4.5.
* ``FIGURE build_cycles N`` is the BUILD register read after the first label
  of a 2,048-point workload sector has left and before the next sector's
  ``pt_last`` is accepted. It has no target of its own. The sector's period
  holds its target only when the build ends within about 19,000 cycles
  (resia-kdc specification, section 4.5).


9 Test ports
============

The block has eight scan chains, each between one bit of ``scan_in`` and the
same bit of ``scan_out``. Each chain holds flops of one clock domain only. The
chains are stitched after placement, and ``scan_out`` is tied low before
that. In functional mode ``test_mode`` and ``scan_en`` are held at 0 and
``scan_in`` is ignored.

In shift mode ``test_mode`` and ``scan_en`` are held at 1, and both clocks run
at 10 ns (100 MHz). ``test_mode`` bypasses the reset synchronizers, so both
resets then act directly.
