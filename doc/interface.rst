===========================
PSR Interface Specification
===========================

1. Overview
===========

The preemption state save-restore engine (PSR) sits between the command
processor (north) and the geometry distribution units (south) of the
graphics front end. It stores versioned register state written by the
command processor, serves it to two downstream read ports, passes draw
descriptors in order from north to south, and on a preemption writes the
live state and the queued descriptors to memory over an AXI4 master on the
east edge. On resume it reads the image back, gives the restored versions
new numbers and rewrites the descriptors to match.

All ports except the register port are synchronous to ``clk``. The register
port is synchronous to ``clk_csr``. Every valid/ready interface follows the
usual rule: a transfer happens on a rising edge of its clock at which both
valid and ready are high, and a source that raises valid holds it and its
payload unchanged until the transfer. Every ready driven by PSR comes from
a register, and every valid driven by PSR comes from a register.

2. Ports
========

2.1 Clocks, resets and test
---------------------------

The clock, reset and test pins are listed below.

============  =====  ======  ==========================================
Pin           Dir    Width   Function
============  =====  ======  ==========================================
clk           in     1       Core clock, 889 ps (1.125 GHz)
rst_n         in     1       Core reset, active low, asynchronous pin
clk_csr       in     1       Register port clock, 4 ns (250 MHz)
rst_csr_n     in     1       Register port reset, active low
scan_en       in     1       Scan shift enable, 0 in functional mode
scan_in       in     16      Scan chain inputs
scan_out      out    16      Scan chain outputs
test_mode     in     1       Test mode, bypasses reset synchronizers
============  =====  ======  ==========================================

``scan_en`` and ``test_mode`` must be 0 in functional operation.

2.2 Command processor interfaces (north)
----------------------------------------

The command processor interfaces are listed below.

======================  ====  =====  ============================================
Pin                     Dir   Width  Function
======================  ====  =====  ============================================
cp_upd_valid            in    1      Register-pair update valid
cp_upd_ready            out   1      Update ready
cp_upd_version          in    3      Version written
cp_upd_index            in    9      Register pair index (0 to 511)
cp_upd_data             in    64     Pair data (register 2i in bits 31:0)
cp_ver_alloc_valid      out   1      Allocation offer valid
cp_ver_alloc_ready      in    1      Offer taken
cp_ver_alloc_id         out   3      Offered version number
cp_ver_retire_valid     in    1      Retire valid
cp_ver_retire_ready     out   1      Retire ready
cp_ver_retire_id        in    3      Version retired
cp_desc_valid           in    1      Descriptor valid
cp_desc_ready           out   1      Descriptor ready
cp_desc_data            in    256    Draw descriptor, bits 2:0 hold its version
cmdb_in                 in    128    Command broadcast feedthrough input
======================  ====  =====  ============================================

2.3 Downstream interfaces (south)
---------------------------------

The downstream interfaces are listed below. Ports 0 and 1 are identical.

======================  ====  =====  ============================================
Pin                     Dir   Width  Function
======================  ====  =====  ============================================
gd_rdN_req_valid        in    1      State read request valid
gd_rdN_req_ready        out   1      Read request ready
gd_rdN_req_version      in    3      Version read
gd_rdN_req_index        in    9      Register pair index
gd_rdN_rsp_valid        out   1      Read response valid, one cycle per request
gd_rdN_rsp_data         out   64     Read response data
gd_desc_valid           out   1      Descriptor valid
gd_desc_ready           in    1      Descriptor accepted
gd_desc_data            out   256    Draw descriptor
gd_rel_valid            in    1      Release valid
gd_rel_ready            out   1      Release ready
gd_rel_version          in    3      Version released
cmdb_out                out   128    Command broadcast feedthrough output
======================  ====  =====  ============================================

A read response has no ready. Downstream must always accept it.

2.4 Register port (north, clk_csr)
----------------------------------

The register port pins are listed below.

==========  ====  =====  ===================================================
Pin         Dir   Width  Function
==========  ====  =====  ===================================================
csr_req     in    1      Request, held high until csr_ack
csr_we      in    1      1 for a write, 0 for a read
csr_addr    in    5      Register word address
csr_wdata   in    32     Write data
csr_ack     out   1      Acknowledge, high for one clk_csr cycle
csr_rdata   out   32     Read data, valid while csr_ack is high
==========  ====  =====  ===================================================

``csr_req`` may stay high after ``csr_ack`` to request the next transfer,
with ``csr_we``, ``csr_addr`` and ``csr_wdata`` of that transfer from the
cycle after ``csr_ack``.

2.5 AXI4 master (east)
----------------------

The AXI4 master has the full AW, W, B, AR and R channels with 4-bit IDs,
40-bit addresses and 512-bit data (``m_axi_`` prefix, AXI4 signal names).
PSR drives the fields below with fixed values.

=================================  =================  =========================
Field                              Value              Meaning
=================================  =================  =========================
m_axi_awid, m_axi_arid             0                  One fixed ID
m_axi_awsize, m_axi_arsize         6                  64-byte beats
m_axi_awburst, m_axi_arburst       1                  INCR
m_axi_awlock, m_axi_arlock         0                  Normal access
m_axi_awcache, m_axi_arcache       3                  Normal, bufferable
m_axi_awprot, m_axi_arprot         0                  Unprivileged, secure, data
m_axi_awqos, m_axi_arqos           0                  No priority
m_axi_wstrb                        all ones           Full beats
=================================  =================  =========================

``m_axi_bready`` and ``m_axi_rready`` are high while a save or a restore
has bursts outstanding. A B response or R beat with an ID other than 0, or
an R beat whose ``m_axi_rlast`` does not match the burst length, is treated
as an error response.

3. Versions and references
==========================

3.1 Version states
------------------

Each of the 8 version numbers is FREE, OPEN or RETIRED. A number that sits
in the allocation offer is held apart from the FREE numbers until it is
taken or withdrawn. The transitions are listed below.

================  ================================================  ==========
From              Event                                             To
================  ================================================  ==========
FREE              Offered and taken on cp_ver_alloc                 OPEN
OPEN              Retire accepted on cp_ver_retire                  RETIRED
RETIRED           Not queued and reference count zero               FREE
OPEN or RETIRED   Saved by a successful save, count zero            FREE
OPEN or RETIRED   Saved by a successful save, count above zero      RETIRED
FREE              Given to a saved version by a restore             OPEN or RETIRED as saved
================  ================================================  ==========

After reset every version is FREE with a reference count of zero.

3.2 Allocation
--------------

The engine offers the lowest FREE number. It raises ``cp_ver_alloc_valid``
with that number and holds both until the offer is taken, even if a lower
number becomes FREE meanwhile. With ``cp_ver_alloc_ready`` held high the
command processor can take one number per cycle, and every number taken is
different from every other OPEN or RETIRED number. To sustain that rate the
engine keeps the next number ready behind the offer. That number still
reads FREE and follows the lowest FREE number while it waits, so an offer
is the lowest number that was FREE 2 cycles before it appeared. Only the
number on ``cp_ver_alloc_id`` reads as offered in ``VERSION_STATE``, and
only while ``cp_ver_alloc_valid`` is high. A taken number reads OPEN from
the edge that takes it.

The offer is withdrawn (valid falls without a transfer) only when a save
or a restore starts, a restore that its checks refuse included. An offer
taken on the edge at which a save starts counts as taken, and the version
is OPEN in the save.

3.3 Updates
-----------

An update writes one register pair of one version. The command processor
sends updates and descriptors only for OPEN versions, and it retires a
version only after the last update of that version has been accepted. An
update accepted on an edge at or after the one that accepts the version's
allocation takes effect. An update whose version is not OPEN when the
engine checks it is dropped and sets ``ERROR.UPDATE_STATE``. A retire takes
effect only after every update accepted on the same or an earlier edge has
been checked. A retire accepted on the edge that takes its number's offer
takes effect.

The command processor writes every pair that a descriptor's draw will read
before that descriptor is accepted on ``cp_desc``. The engine does not
order updates against descriptors, so a draw may or may not see an update
of its version accepted after its descriptor.

3.4 Descriptors
---------------

A descriptor is 256 bits and bits 2:0 hold the version it uses. Descriptors
leave on ``gd_desc`` in the order in which they were accepted on
``cp_desc``, each exactly once. The queue holds ``DESC_SLOTS`` descriptors
(128 in this build). ``cp_desc_ready`` is high only while a queue slot is
reserved for every descriptor that the edge buffer can hold, so every
accepted descriptor has a slot. Every descriptor accepted on ``cp_desc``
on the same or an earlier edge than a retire of its version is counted as
queued before that retire takes effect.

A descriptor stays queued until it is accepted on ``gd_desc``. From then
until downstream releases it, it is counted in its version's reference
count.

3.5 Reference counts and releases
---------------------------------

Each version has an 8-bit reference count. It rises by one on each
``gd_desc`` transfer of that version and falls by one on each ``gd_rel``
transfer of it. A rise and a fall on the same edge leave it unchanged at
every value, so a release on the edge that accepts a descriptor of its
version is legal also at a count of zero. Downstream sends exactly one
release for each descriptor it accepted, never before the acceptance, and
holds at most 255 unreleased descriptors of one version. Any other release
of a version whose count is zero sets ``ERROR.RELEASE_ZERO`` and is
ignored.

A retire of a version that is not OPEN sets ``ERROR.RETIRE_STATE`` and is
ignored.

4. State reads
==============

A read request names a version and a pair index. The response carries the
64-bit pair and returns on ``gd_rdN_rsp_valid``, one response per request,
in request order for each port. The pair of index i lies in bank i mod 16.

The latency of a read is the number of rising edges of ``clk`` from the
edge that accepts the request to the edge that loads the response register
(after which ``gd_rdN_rsp_valid`` is high for one cycle). Without a
conflict it is 5 cycles for every bank and both ports. A read meets no
conflict when, at the edge that accepts it, no earlier request of its own
port and no other request for its bank is still buffered in the engine,
and no other request for its bank is accepted on that edge.

A read waits for the earlier requests of its own port, so its response
loads at least one edge after theirs. It also waits for an update of its
bank accepted on an earlier edge, and for another request that wins its
bank at the arbiter. An update waits in the same way for the earlier
updates and for the reads of its bank accepted on an earlier edge, so
waits can chain across banks, and no bound is given for a read with a
conflict. Ready falls while a port's four-entry request buffer is full, so
no request is lost.

The table below gives the outcome where a read and an update meet on one
pair.

========================================================  ======================
Case                                                      Outcome
========================================================  ======================
Update accepted 4 or more cycles before the read          Read returns new data
Update accepted 4 or more cycles after the read           Read returns old data
Update and read accepted within 3 cycles of each other    Order is free
Two updates of one pair                                   Applied in order
Reads on both ports of one pair                           Both return the same data
========================================================  ======================

A read of a FREE version returns undefined data. The engine does not check
the version of a read.

5. Save and restore
===================

5.1 Save
--------

A save is started by writing 1 to ``CTRL.SAVE`` while the engine is idle,
and it uses the ``IMAGE_BASE`` held at its start. The command processor
starts a save only with its update, descriptor and retire interfaces idle
and keeps them idle until ``STATUS.BUSY`` falls. A valid seen on
``cp_upd``, ``cp_desc`` or ``cp_ver_retire`` while its ready is held low
by a save or a restore sets ``ERROR.PORT_CLOSED`` and is not taken. The
save runs in four steps.

1. The engine lowers ``cp_upd_ready``, ``cp_desc_ready`` and
   ``cp_ver_retire_ready``, withdraws the allocation offer and stops
   loading the ``gd_desc`` output register. The read ports and ``gd_rel``
   stay open. At most the two descriptors already in the output register
   leave after this step, and every other queued descriptor is saved.
2. It waits until every accepted update, descriptor and retire has reached
   the store or the tracker, and the descriptors already in the ``gd_desc``
   output register have been accepted. It then lowers both read ports'
   ready and waits until their input buffers, hold buffers and pipelines
   are empty. ``gd_rel`` stays open throughout.
3. It takes the live mask (OPEN versions and versions with a queued
   descriptor), the open mask and the descriptor count, and streams the
   image. An image with no live version issues no burst.
4. The save ends on its last B response. If every BRESP is OKAY, the queue
   is emptied, each saved version with a zero count becomes FREE, each
   saved version that downstream still holds becomes RETIRED until its
   releases arrive, and the live mask, open mask and count are left in
   ``SAVE_RESULT``. If any BRESP is an error, ``ERROR.SAVE_RESPONSE`` is
   set and every version, slot and count is kept, so the context continues
   in place.

After a save the ports reopen and normal operation resumes. Because the
output register drains before the snapshot, a save taken with downstream
stalled holds at most ``DESC_SLOTS`` - 2 descriptors. A restore accepts up
to ``DESC_SLOTS``.

5.2 Restore
-----------

A restore is started by writing 1 to ``CTRL.RESTORE`` while the engine is
idle, after ``RESTORE_ARGS`` has been written with the live mask, open mask
and count of the image at ``IMAGE_BASE``. It uses the ``IMAGE_BASE`` and
``RESTORE_ARGS`` held at its start, and open bits outside the live mask are
ignored. It needs an empty queue, a count of at most ``DESC_SLOTS``, a
count of zero if the live mask is zero, and at least as many FREE numbers
(after the offer is withdrawn) as the live mask has bits. A restore that
fails these checks is refused. It too withdraws the offer and holds every
ready low while its checks run, then sets ``ERROR.RESTORE_ARGS``, issues no
AR and offers again.

During a restore every ready is low, the allocation offer is withdrawn and
``gd_desc`` stays empty until the last beat has been written. Saved version
v (in ascending order of the live mask) takes the lowest FREE numbers in
ascending order, and ``RENUMBER`` holds the new numbers before the
restore's first AR. These numbers read FREE in ``VERSION_STATE`` until the
restore ends. Each returns OPEN or RETIRED as the open mask says. Bits 2:0
of each descriptor are rewritten through the table. The restored
descriptors then leave on ``gd_desc`` in image order.

If an R beat carries an error response, or a descriptor's tag is outside
the live mask, the restore takes the remaining beats, returns every
restored version to FREE, empties the queue and sets
``ERROR.RESTORE_RESPONSE`` or ``ERROR.RESTORE_TAG``, before any descriptor
is offered on ``gd_desc``. After the first error no later tag is checked,
so ``RESTORE_TAG`` is set only by a bad tag on or before the first bad
beat, while every beat with an error response sets ``RESTORE_RESPONSE``.

5.3 Image format
----------------

The image holds the live versions in ascending number, 512 pairs each, and
the queued descriptors from oldest to newest, in 64-byte beats of 8 lanes.
Lane l is bits 64l+63:64l of the beat. The pairs are numbered in image
order, q = 512 r + i for pair i of the r-th live version. Pair q always
travels in lane q mod 8, which equals its bank mod 8.

With ``DESC_SLOTS`` of 128 or 256 a descriptor beat carries the 4 words of
one descriptor (k = 4). With 64 slots it carries 2 words (k = 2), and a
descriptor takes two beats. Let N be the descriptor count, D = N times 4/k
the number of descriptor beats, and P = 512 times the number of live
versions.

* Beat b < D carries pairs q = (8 - k) b up to 8 - k of them, in their
  lanes. Descriptor word w (w = 0 to k - 1) of descriptor b k/4 (word
  w + 2 (b mod 2) at k = 2) travels in lane ((8 - k) b + 8 - k + w) mod 8.
  At k = 4 the descriptor therefore takes lanes 4 to 7 in even beats and
  0 to 3 in odd beats.
* Beat b >= D carries the next 8 pairs.
* A lane whose pair lies beyond P carries zeros in a save and is ignored
  by a restore.

The image has max(D, D + ceil((P - (8 - k) D) / 8)) beats. A full image at
128 slots and 8 versions is 512 + 64 = 576 beats (36 KB), and the size
follows at 32 bytes per slot.

Word w of a descriptor is bits 64w+63:64w. A pair's 64 bits are as
written on ``cp_upd_data``.

5.4 Bursts
----------

The image starts at ``IMAGE_BASE`` (bits 39:12 only, so on a 4 KB
boundary). It is moved in INCR bursts of 64 beats (4 KB), burst j at
``IMAGE_BASE`` + 4096 j, with a shorter last burst where the image is not a
multiple of 64 beats. Every burst has ID 0, so data returns in order. A
save issues AW ahead of its data and a restore issues AR ahead and keeps
RREADY high. With no backpressure from the slave, a save or a restore
moves one beat per cycle from its first to its last beat. An image must
end at or below the top of the 40-bit address space, because the burst
address wraps to 0 beyond it.

6. Registers
============

6.1 Access
----------

Registers are 32 bits wide at word addresses 0 to 31. A read of an unused
address returns 0 and a write to it or to a read-only field is ignored. A
transfer takes effect at the edge of ``clk`` that acknowledges it inside
the engine, between ``csr_req`` and ``csr_ack``.

6.2 Register map
----------------

The registers are listed below.

=======  ==============  ======  ===========================================
Address  Name            Access  Contents
=======  ==============  ======  ===========================================
0        CTRL            W       Bit 0 SAVE, bit 1 RESTORE: write 1 to
                                 start, reads as 0
1        STATUS          R       Bit 0 BUSY, bit 1 SAVE_ACTIVE,
                                 bit 2 RESTORE_ACTIVE, bit 3 SAVE_DONE,
                                 bit 4 RESTORE_DONE
2        ERROR           R/W1C   Sticky error bits, write 1 to clear
3        IMAGE_BASE_LO   R/W     Bits 31:12 of the image address
4        IMAGE_BASE_HI   R/W     Bits 7:0 hold address bits 39:32
5        SAVE_RESULT     R       Live mask 7:0, open mask 15:8, count 24:16
6        RESTORE_ARGS    R/W     Live mask 7:0, open mask 15:8, count 24:16
7        RENUMBER        R       Bits 3v+2:3v give the number of saved
                                 version v in the last restore
8        VERSION_STATE   R       Bits 2v+1:2v give version v's state:
                                 0 FREE, 1 OPEN, 2 RETIRED, 3 offered
9        QUEUE_COUNT     R       Bits 8:0 hold the queued descriptors
10       REF_COUNT_LO    R       Counts of versions 0 to 3, 8 bits each
11       REF_COUNT_HI    R       Counts of versions 4 to 7, 8 bits each
12       ID              R       0x5053_0001
=======  ==============  ======  ===========================================

``IMAGE_BASE``, ``RESTORE_ARGS`` and ``SAVE_RESULT`` reset to 0, and
``RENUMBER`` resets to the identity (field v holds v). ``SAVE_DONE`` and
``RESTORE_DONE`` are set when a save or restore ends without an error.
Both are cleared when a save starts or a restore passes its checks, and a
restore that the checks refuse clears neither. ``SAVE_RESULT`` changes
only when a save ends without an error. ``RENUMBER`` changes only when a
restore passes its checks, and it keeps those numbers if the restore then
fails.

A register read counts a ``gd_desc`` or ``gd_rel`` transfer in
``REF_COUNT_LO`` and ``REF_COUNT_HI``, and a ``cp_desc`` or ``gd_desc``
transfer in ``QUEUE_COUNT``, when it takes effect 2 or more edges of
``clk`` after the transfer. At 64 slots a descriptor is written in two
halves, so ``QUEUE_COUNT`` counts a ``cp_desc`` transfer 3 edges after it,
or 2 edges after the descriptor before it if that is later. During a
restore ``QUEUE_COUNT`` counts the restored descriptors as they are
written.

6.3 Error bits
--------------

The sticky error bits of ``ERROR`` are listed below.

===  ================  =====================================================
Bit  Name              Set by
===  ================  =====================================================
0    TRIGGER_BUSY      A write of CTRL with a start bit while busy, or with
                       both start bits set (nothing starts)
1    PORT_CLOSED       A valid on cp_upd, cp_desc or cp_ver_retire while a
                       save or restore holds its ready low
2    RELEASE_ZERO      A release of a version with a zero count, except on
                       an edge that accepts a descriptor of that version
3    UPDATE_STATE      An update of a version that is not OPEN
4    RETIRE_STATE      A retire of a version that is not OPEN
5    SAVE_RESPONSE     A BRESP other than OKAY, or a BID other than 0
6    RESTORE_RESPONSE  An RRESP other than OKAY, an RID other than 0, or
                       an RLAST out of place
7    RESTORE_ARGS      A restore whose arguments or engine state fail the
                       checks of section 5.2
8    RESTORE_TAG       A restored descriptor whose tag is outside the live
                       mask
===  ================  =====================================================

7. Resets
=========

7.1 Reset behavior
------------------

Each domain has its own reset pin, synchronized in that domain by two
flip-flops and applied synchronously. Every ready, valid and ``csr_ack``
of a domain is low at each rising edge of its clock from the fifth after
its reset pin falls to the fourth after it rises, so no port accepts a
transfer while the logic behind it is in reset. A transfer on the fourth
edge after the fall is lost, as are the transfers accepted before it. The
SRAM contents are not reset.

The table below gives what each reset alone does.

==============================  =========================================  =======================================
Interface                       rst_n alone                                rst_csr_n alone
==============================  =========================================  =======================================
Versions, counts, queue         All FREE, zero, empty                      Unchanged
Save or restore in progress     Abandoned, engine idle                     Continues to its end
AXI4 master                     Channels idle (the slave resets with it)   Untouched
Registers (core domain)         Reset values                               Unchanged
Register port transfer          Held and performed after the reset ends,   Abandoned, csr_ack low
                                unless the core performed it before
Read ports, gd_desc, gd_rel     Idle, ready low                            Unchanged
cmdb feedthrough                Runs on (no reset)                         Unchanged
==============================  =========================================  =======================================

A register transfer that the core performed before its reset is
acknowledged during or after the reset, and the reset clears what it
wrote. A register transfer that is cut by ``rst_csr_n`` may or may not
have taken effect. At power-up both resets must be low together for at least 4
cycles of the slower clock, because the core samples the register port's
request as soon as it leaves reset. After either reset the first transfer can start on the first edge
at which the domain is out of reset.

The AXI slave on the east edge is reset by ``rst_n`` together with PSR,
and the command processor and geometry distribution logic behind the
``cp_`` and ``gd_`` interfaces are reset with ``rst_n`` too. A release
that downstream sends after a core reset for a descriptor accepted before
it would otherwise lower the count of a new context's version.

7.2 Minimum reset length
------------------------

Each reset pin must stay low for at least 4 cycles of its own clock. The
synchronizer needs two edges to pass the assertion and one more to resolve
it, and the fourth edge applies the synchronous reset to every control
flip-flop, which clears every pipeline and handshake of the domain in that
edge. The AXI slave, which shares ``rst_n``, is therefore held in reset
until the master's channels are idle. The register port crossing needs no
extra length, because the port logic waits for the far side's acknowledge
to fall before it starts a new transfer.

8. Feedthrough
==============

``cmdb_out`` equals ``cmdb_in`` delayed by exactly 2 cycles of ``clk``:
the value sampled at edge E appears on ``cmdb_out`` after edge E + 1 and
is sampled by the south neighbor at edge E + 2. The feedthrough is not
reset and is not stopped by a save, a restore or a reset.
