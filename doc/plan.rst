===============
PSR Design Plan
===============

1. Design
=========

The preemption state save-restore engine (PSR) keeps the versioned graphics
state and the in-flight draw descriptors of the graphics front end. In
normal operation it stores register-pair updates from the command
processor, serves two state read ports and passes draw descriptors in order
to the geometry distribution units. On a preemption it writes the live
versions and the queued descriptors to memory over a 512-bit AXI4 master,
one 64-byte beat per cycle. On resume it reads the image back at the same
rate, gives the restored versions new numbers and rewrites the descriptors
to match. What is seen at the ports and registers is specified in the PSR
Interface Specification.

PSR is one flat level, ``psr``, in ASAP7 at 1.125 GHz (889 ps). It holds 16
``fakeram_256x64`` state banks, ``DESC_SLOTS/32`` ``fakeregfile_128x64``
descriptor memories (4 at the built value of 128) and about 50,000 cells.

2. Units
========

2.1 Unit list
-------------

The units and their instance names are listed below. Every SRAM, clock
gate and synchronizer sits behind a wrapper.

=================  =====================================  ================================================
Instance           Module                                 Contents
=================  =====================================  ================================================
u_rst_core         psr_reset_sync                         ``rst_n`` synchronizer, ``test_mode`` bypass
u_rst_csr          psr_reset_sync                         ``rst_csr_n`` synchronizer
u_store            psr_store                              ``cp_upd`` edge buffer, arbiter, update broadcast,
                                                          read return chains, save and restore lane paths
u_store.g_bank[B]  psr_store_bank (16)                    Bank station and ``psr_sram_256x64``
u_store.u_port[P]  psr_read_port (2)                      Read request buffer, hold buffer, response register
u_queue            psr_desc_queue                         ``cp_desc`` and ``gd_desc`` edge registers, pointers,
                                                          ``g_rf[R].u_rf`` (``psr_rf_128x64``)
u_tracker          psr_ref_tracker                        Slot tags, match matrix, version states, counts,
                                                          allocation offer, retire buffer, release register
u_seq              psr_seq                                Save and restore phases, burst addresses
u_pack             psr_pack                               Lanes into beats, W buffer
u_unpack           psr_unpack                             Beats into lanes, renumbering, restore checks
u_axi              psr_axi                                AXI4 channel registers
u_csr_bridge       psr_csr_bridge                         ``clk_csr`` front end of the register port
u_csr              psr_csr                                Register file in the core domain
u_cmdb             psr_cmdb_pipe                          Two 128-bit feedthrough stages
=================  =====================================  ================================================

The macro instances are ``u_store.g_bank[B].u_bank.u_sram.u_macro`` (B = 0
to 15) and ``u_queue.g_rf[R].u_rf.u_macro`` (R = 0 to 3). The floorplan
script finds them by these names.

2.2 Conventions
---------------

The core domain runs on ``clk`` with the synchronous active-high reset
``rst`` from ``u_rst_core``. The register port front end runs on
``clk_csr`` with ``rst_csr``. Only control state is reset. A signal named
``*_pulse`` is high for one cycle. Every unit output listed below comes
from a register unless the table says otherwise. A one-cycle event that
the tables call *observed* is seen by the unit one cycle after the edge at
which it happened on a pin, because every input pin is first registered.

2.3 State store
---------------

The state store maps pair i of version v to bank i mod 16, row
{v, i[8:4]}. It holds the ``cp_upd`` edge buffer and the two read ports.
An arbiter in the middle of the strip compares the banks of the update and
both read requests each cycle. Each requester has a four-entry in-order
buffer whose head is its candidate, and its ready is a register that is
high while fewer than four entries will be in use after the edge. The
buffer serves as the two-entry input buffer and the two-entry hold buffer
of the first plan in one structure, because the ordering flags below need
entries that do not move. A head that loses stays at the head and wins the
next cycle, because held requests are served first, the oldest first.
Among new requests the update wins, then port 0, then port 1.

A head also waits while an older request of the other kind to its bank is
still buffered. Without this rule a read queued behind its own port's
delayed request can be passed by a later update of the same pair, which
breaks the ordering table of the Interface Specification (section 4) when
all three requesters meet on one bank. With it, a read and an update of one
bank accepted on different edges reach the macro in acceptance order, and
an update goes ahead of the reads of its bank accepted on the same edge, so
reads of one pair on both ports on one edge return the same data. A
new head that fails this check is granted and then cancelled at the
station one cycle later, so that the check stays off the grant wire. The
read pipeline is listed below, counted from the edge E that accepts the
request.

====  ==========================  =========================================
Edge  Place                       Action
====  ==========================  =========================================
E     South edge, middle          Request captured in the port's input buffer
E+1   Bank station                Granted request captured next to its bank
E+2   SRAM                        Address and enable captured by the macro
E+3   Bank station, south band    Read data captured and ANDed onto the
                                  port's return chain
E+4   Half-way station            Each side's 64-bit return chain registered
E+5   South edge, middle          Response register loaded
====  ==========================  =========================================

An update follows the same path to E+2, where the macro writes it. The
open check of an update is made against ``open_mask`` at the arbiter's
grant, and a failing update's write is cancelled at the station one cycle
later, which keeps the tracker's logic out of the grant cycle.

The store's interfaces to the other units are listed below.

======================  ====  =====  =====================================================
Signal                  Dir   Width  Function
======================  ====  =====  =====================================================
upd_open                in    1      From u_seq: ``cp_upd_ready`` may rise
rd_open                 in    1      From u_seq: read ports' ready may rise
open_mask               in    8      From u_tracker: versions that accept updates
upd_accepted_pulse      out   1      An update transfer observed on ``cp_upd``
upd_checked_pulse       out   1      An update passed the open check (written or dropped)
upd_drop_pulse          out   1      An update dropped by the open check
upd_closed_pulse        out   1      ``cp_upd_valid`` seen while ``upd_open`` is low
upd_idle                out   1      No update in the edge buffer, hold buffer or pipeline
rd_idle                 out   1      Both ports' ready low, and no request in an input
                                     buffer, hold buffer or pipeline, no response pending
save_cmd_valid          in    1      From u_seq: read one beat's pairs
save_cmd_ver_a          in    3      Version of the first pair of the beat
save_cmd_ver_b          in    3      Version of pairs past index 511 (next live version)
save_cmd_index          in    9      Index of the first pair
save_cmd_count          in    4      Pairs in the beat, 0 to 8
save_lane_valid         out   1      Lane data of the command issued 3 edges earlier
save_lane_mask          out   8      Lanes that carry pairs
save_lane_data          out   512    Lane l = pair with bank mod 8 = l, else zero
restore_active          in    1      From u_seq: a restore is in progress (level)
restore_valid           in    1      From u_unpack: write one beat's pairs
restore_ver_a           in    3      New number of the first pair's version
restore_ver_b           in    3      New number for pairs past index 511
restore_index           in    9      Index of the first pair
restore_count           in    4      Pairs in the beat
restore_data            in    512    The beat, pair in lane (bank mod 8)
======================  ====  =====  =====================================================

A beat's pairs are consecutive in image order, so each bank holds at most
one of them. A pair j places (j = 0 to count - 1) past ``save_cmd_index``
has index (index + j) mod 512 and version ``ver_a``, or ``ver_b`` where
index + j passes 511. The command registers in ``u_seq`` are loaded at edge
C, the bank stations capture the command at C+1, the macros capture it at
C+2 and the lane registers at the stations are loaded at C+3. Each
station selects restore data for its write register from a local register
of ``restore_active``, because the beat valid from the east end cannot also
reach the 1,024 select inputs of the write registers in one cycle. Save and
restore commands are issued only while the normal ports are closed and the
store is idle, so they never meet a normal request.

2.4 Descriptor queue
--------------------

The queue is a ring of ``DESC_SLOTS`` slots. Slot s of a 128-slot or
256-slot queue keeps word w of its descriptor in memory w + 4 (s / 128) at
row s mod 128. With 64 slots word w lies in memory w mod 2, row
2 s + w / 2. The slot of a descriptor is its ring position, so the tracker
uses the same slot number. The ``gd_desc`` output register has two entries,
whose load enable is the only logic between ``gd_desc_ready`` and a flop.
A slot stays valid until its descriptor is accepted on ``gd_desc``.

The queue's interfaces to the other units are listed below.

======================  ====  =====  =====================================================
Signal                  Dir   Width  Function
======================  ====  =====  =====================================================
desc_in_open            in    1      From u_seq: ``cp_desc_ready`` may rise
desc_out_open           in    1      From u_seq: reads may start and load the output register
queue_clear_pulse       in    1      From u_seq: empty the queue (all slots invalid)
desc_accepted_pulse     out   1      A descriptor transfer observed on ``cp_desc``
desc_closed_pulse       out   1      ``cp_desc_valid`` seen while ``desc_in_open`` is low
enq_valid               out   1      A descriptor written to a slot this cycle
enq_slot                out   S      Its slot (S = log2 DESC_SLOTS)
enq_tag                 out   3      Its version
deq_valid               out   1      A ``gd_desc`` transfer observed
deq_slot                out   S      The slot whose descriptor was accepted
deq_tag                 out   3      Its version
desc_in_idle            out   1      The ``cp_desc`` edge buffer is empty
desc_out_idle           out   1      Registered: output register empty, no read or dequeue in flight
desc_count              out   9      Valid slots
qsave_valid             in    1      From u_seq: read descriptor words for one beat
qsave_offset            in    9      Descriptor number from the oldest (0 is the oldest)
qsave_half              in    1      Words 2 and 3 (64 slots only)
qsave_word_valid        out   1      Words of the read issued 3 edges earlier
qsave_words             out   256    Word w in bits 64w+63:64w (two words at 64 slots)
qrestore_valid          in    1      From u_unpack: append words of one descriptor
qrestore_half           in    1      Second half (64 slots only)
qrestore_words          in    256    Words, bits 2:0 already renumbered
qrestore_tag            in    3      The renumbered tag
======================  ====  =====  =====================================================

``cp_desc_ready`` rises only while the valid slots, the descriptors in
the edge buffer and the one that the registered ready can still admit
leave a slot free (at most ``DESC_SLOTS`` - 1 of them), so every accepted
descriptor has a slot and the queue can still fill every slot. A restore appends at the tail (which is slot 0
after a clear) and produces ``enq_valid`` for each descriptor when its
last half is written.

2.5 Reference tracker
---------------------

The tracker keeps a valid bit and a 3-bit tag for every slot in flops. Each
cycle it decodes every valid slot's tag into a row of the match matrix and
ORs each column into the registered queued mask. It holds the version
states, the 8-bit counts, the allocation output register (two entries of
offered numbers), the ``cp_ver_retire`` edge buffer, the ``gd_rel`` one-hot
register and the renumbering table.

A retire waits in its buffer until every update and descriptor accepted on
the same or an earlier edge has been checked by the store or has reached
the queued mask. The tracker counts accepted and checked updates, and
accepted and enqueued descriptors, and takes a snapshot of the outstanding
numbers when the retire is observed. A RETIRED version becomes FREE when
it is not in the queued mask, its count is zero and no retire or enqueue
of it is outstanding. ``open_mask`` includes a number whose offer is
observed taken in the current cycle, because the command processor can
update it on the next edge.

The tracker's interfaces to the other units are listed below.

======================  ====  =====  =====================================================
Signal                  Dir   Width  Function
======================  ====  =====  =====================================================
alloc_open              in    1      From u_seq: offers allowed; low withdraws them
retire_open             in    1      From u_seq: ``cp_ver_retire_ready`` may rise
rel_open                in    1      From u_seq: ``gd_rel_ready`` may rise
upd_accepted_pulse      in    1      From u_store
upd_checked_pulse       in    1      From u_store
desc_accepted_pulse     in    1      From u_queue
enq_valid, enq_slot,    in           From u_queue
enq_tag
deq_valid, deq_slot,    in           From u_queue
deq_tag
open_mask               out   8      To u_store (combinational from registers)
live_mask               out   8      OPEN versions and queued mask
opened_mask             out   8      OPEN versions
free_mask               out   8      FREE less the visible offer and the number just taken
version_state           out   16     Two bits per version, encoded as ``VERSION_STATE``
ref_counts              out   64     Eight bits per version
tracker_idle            out   1      Offers withdrawn or taken, no retire or release
                                     waiting, no enqueue outstanding, mask settled
save_commit_pulse       in    1      From u_seq: a save ended with every BRESP OKAY
save_mask               in    8      The saved live mask
restore_begin_pulse     in    1      From u_seq: reserve numbers for a restore
restore_mask            in    8      The image's live mask
restore_commit_pulse    in    1      From u_seq: restored versions take their states
restore_open_mask       in    8      The image's open mask
restore_abort_pulse     in    1      From u_seq: restored versions back to FREE
renumber                out   24     New number of saved version v in bits 3v+2:3v
rel_zero_pulse          out   1      A release of a version with count zero
retire_state_pulse      out   1      A retire of a version that is not OPEN
retire_closed_pulse     out   1      ``cp_ver_retire_valid`` seen while closed
======================  ====  =====  =====================================================

On ``save_commit_pulse`` every slot becomes invalid, and each version in
``save_mask`` becomes FREE if its count is zero and RETIRED otherwise. On
``restore_begin_pulse`` the lowest FREE numbers are given to the bits of
``restore_mask`` in ascending order, held apart from FREE, and written to
``renumber`` two edges later, because the ranks are registered first. The
other entries of ``renumber`` keep their values. A ``gd_rel`` transfer is
decoded into a one-hot register that the counts read on the next edge,
the same edge on which a ``gd_desc`` transfer reaches them, so a rise and a
fall of one version cancel at every count.

2.6 Sequencer, pack and unpack
------------------------------

``u_seq`` runs the steps of a save and a restore (Interface Specification,
section 5). It drives the ``*_open`` controls, issues AW and AR ahead of the
data, issues one beat command per cycle to ``u_store``, ``u_queue`` and
``u_pack`` while the W buffer has room for every beat in flight, counts B
responses and decides the end of each operation.

``u_pack`` delays each beat's control (descriptor lanes, WLAST) by the 3
edges of the lane path, merges the pair lanes from ``u_store`` with the
descriptor words from ``u_queue`` and writes the beat into an 8-entry W
buffer, which feeds the W channel register in ``u_axi``. It returns a pulse
to ``u_seq`` for every beat that leaves the buffer.

The B and R channels have one capture stage each instead of a two-entry
buffer. Their ready is still a register, and ``u_seq`` and ``u_unpack``
take every B response and R beat on the next cycle, so a second entry could
never fill. The R data flops load on every edge, so ``m_axi_rvalid`` drives
no wide enable.

``u_unpack`` takes every R beat (RREADY stays high during a restore, so
the R buffer never fills), splits it into a restore command for
``u_store`` and descriptor words for ``u_queue``, rewrites each
descriptor's bits 2:0 through ``renumber`` and checks the tag against the
live mask and each beat's response, ID and RLAST. After an error it keeps
taking beats and writes nothing.

The interfaces between these units and ``u_axi`` are listed below.

====================  ========  ======  ==========================================
Signal                Dir       Width   Function
====================  ========  ======  ==========================================
aw_push, aw_addr,     seq→axi   1,40,   Push a burst address (AW register has room
aw_len                          8       when ``aw_space`` is high)
aw_space              axi→seq   1       AW register can take a push this cycle
ar_push, ar_addr,     seq→axi   1,40,   Push a read burst
ar_len                          8
ar_space              axi→seq   1       AR register can take a push this cycle
w_push, w_data,       pack→axi  1,512,  Push a beat into the W register
w_last                          1
w_space               axi→pack  1       W register can take a push this cycle
b_pulse, b_error      axi→seq   1,1     A B response (error: BRESP or BID)
r_valid, r_data,      axi→unp   1,512,  An R beat (error: RRESP or RID)
r_error, r_last                 1,1
bready_en, rready_en  seq→axi   1,1     Enable BREADY and RREADY
beat_valid            seq→pack  1       One beat command issued
beat_desc_lane        seq→pack  3       First descriptor lane of the beat
beat_desc_words       seq→pack  3       Descriptor words in the beat (0, 2 or 4)
beat_last             seq→pack  1       Last beat of its burst
beat_pop_pulse        pack→seq  1       A beat left the W buffer
====================  ========  ======  ==========================================

2.7 Register port
-----------------

``u_csr_bridge`` registers ``csr_req``, ``csr_we``, ``csr_addr`` and
``csr_wdata`` in the ``clk_csr`` domain and holds them on a request level
``xreq`` to the core. ``u_csr`` synchronizes ``xreq`` with ``psr_sync``,
performs the access on the rising edge of the synchronized request,
holds the read data and raises ``xack``. The bridge synchronizes ``xack``,
captures the read data, pulses ``csr_ack`` and drops ``xreq``, and the core
drops ``xack`` when it sees ``xreq`` low. The bridge starts a new transfer
only when its synchronized ``xack`` is low. Address, write data and read
data are held stable while they cross, so they are sampled without
synchronizers.

2.8 Feedthrough
---------------

``u_cmdb`` registers ``cmdb_in`` near the north edge and again near the
south edge, inside the middle third of the strip.

3. Memories
===========

The macros are listed below. Both have typical-only Liberty, so every
timing figure that rests on them is an estimate, and sign-off derates them
by 10% instead of 5%.

==================  =====  ===============  ===========  =========================
Macro               Count  Size (um)        Power        Use
==================  =====  ===============  ===========  =========================
fakeram_256x64      16     16.72 x 42.00    4.0 mW each  State banks, single port
fakeregfile_128x64  4      8.36 x 33.60     2.5 mW each  Descriptor words, 1R1W
==================  =====  ===============  ===========  =========================

Every pin of both macros lies on the left edge in M4 (at R0). A read of
``fakeram_256x64`` gives data 218 ps after the clock at the typical corner.
The kit's behavioral model of ``fakeram_256x64`` ORs each write into the
old word and the kit's model of ``fakeregfile_128x64`` has other ports than
its LEF and Liberty, so the project simulates both with its own models
(``tb/models``).

4. Sizes and margins
====================

4.1 Image and beat rate
-----------------------

A full image at 128 slots holds 8 versions of 512 pairs and 128
descriptors of 4 words. The first 128 beats carry one descriptor and 4
pairs each (512 pairs), and the remaining 3,584 pairs take 448 beats of 8,
so the image is 576 beats of 64 bytes (36 KB) in 9 bursts of 64 beats.
Each slot adds 32 bytes. The beat rate of 1000 beats per kcycle needs every
beat on a consecutive cycle, so AW and AR are issued ahead and the W buffer
(8 entries) covers the 3 edges of the lane path, the pack register and the
cycle in which a pop is seen by the sequencer.

4.2 Port budgets
----------------

The port budgets leave the following time inside the block at 889 ps with
25 ps of setup uncertainty.

=========  ============  ==================  =====================================
Edge       Port delay    Left inside (ps)    Notes
=========  ============  ==================  =====================================
North      355 ps        509                 Pin to first register
South      400 ps        464                 Pin to first register, or last
                                             register to pin
East       480 ps        384                 ``m_axi_wready`` to about 580 flops
Register   1.6 ns        2,375               On ``clk_csr`` (4 ns)
=========  ============  ==================  =====================================

4.3 Read latency
----------------

A read takes 5 edges without a conflict (section 2.3). The bound of 6
cycles applies to reads without a bank conflict, so one cycle is left for
an extra station if placement needs one. A read with a conflict waits for
the requests ahead of it, and the Interface Specification (section 4)
gives no bound for it.

4.4 Track budget
----------------

The horizontal layers are M2, M4 and M6 (pitch 0.036, 0.048 and 0.064 um).
The south band of 32.4 um offers 675 M4 and 506 M6 tracks. At x = 327 it
carries the 512 save lanes and about 150 other wires, 56% of the raw M4
and M6 tracks, but more than the stock layer adjustment of 0.5 leaves. The
flow therefore states its own adjustments, lets the lanes use the macro
row's M6, and checks global routing at x = 216, at x = 327 and at the
channel mouths of pair 7.

5. Floorplan
============

The die was fixed at RTL freeze from the measured areas. The synthesized
netlist with its scan flops holds 48,514 standard cells of 8,087 um2, and
the macros take 12,359 um2, so 46% utilization needs a core of 44,450 um2.
At 4:1 on the row and placement grids this gives a die of 423.36 x 105.84
um (44,809 um2, 7,840 sites by 392 rows) and a core of 390 rows, one row
inside the north and south edges, at 45.9%. The first plan's die of 432 x
108 um rested on an estimate of 9,000 um2 of cells. The columns of the
strip are listed below, west to east.

==============  ===============================================================
x (um)          Contents
==============  ===============================================================
0 to 4          West margin with scan pins
4 to 323        8 bank pairs, pair k holding banks k and k+8
324 to 370      Descriptor memories in two pairs, tracker above and below
370 to 423.36   Sequencer, pack, unpack and AXI registers, full height
==============  ===============================================================

The macro row runs from y = 32.40 to 74.40 um, between a south band of
32.4 um and a north band of 31.4 um. Its origin is a multiple of 2.16 um,
the least common multiple of the row height (0.27 um) and the M4 pitch
(0.048 um), so the macros lie on the row grid and their M4 pins on M4
tracks. The banks of a pair face each other (bank k in ``MY``, bank k+8 in
``R0``) across a 6 um channel without rows, and share one station. Rows are
cut back 2 um around every macro.

The north band carries the write side (update broadcast, restore data,
queue writes) and the south band the read side (read return, save lanes,
descriptor output), because the macros' read data pins lie in their lower
18 um. Save data flows east in the south band and restore data west in the
north band.

6. Clocks, resets and test
==========================

6.1 Clocks
----------

``clk`` (889 ps) and ``clk_csr`` (4 ns) are asynchronous. The ``clk`` pin
sits at the middle of the north edge. The tree runs as a spine along the
strip over the macro row on M6 and M7 with a non-default rule, with ribs
into both bands. The SRAM clock pins are taken off the macro tree and hung
on the register tree. Port registers are never behind a clock gate and must
arrive within 30 ps of the mean at SS and FF. Registers that capture a core
input within four cells get ribs of their own, which are landed 10 ps ahead
of the mean and held within 15 ps of it at SS, because the input delays
count from the mean and every picosecond of lateness costs hold buffers at
the pins. Hold repair may use
the HB delay cells, which the flow bars everywhere else. Wide internal
registers are gated with ``psr_clock_gate`` (an ICG cell with its test
enable on ``scan_en``).

Leaves never span the macro row: a leaf is cut by band, north or south of
the row, before it is cut along the strip. Branch nets wider than 40 um
are cut into groups, each driven by a copy of the branch buffer on the
same input net, and a gated root wider than 80 um gets one more level of
two buffers. Once the tree is built, a rib whose input port registers lie
more than 10 ps ahead of the mean at SS or FF gets one more pad, and a
register that launches a path below the 20 ps setup margin is clocked
one or two levels earlier while its own inputs keep 50 ps. Port
registers never take useful skew. The SDC is read again after these
changes, so that the port budgets count from the new mean, before timing
repair. The global router gives the clock layers (M4 to M7) only to clock
nets that drive no register, so leaf nets take M2 and M3 as well, and the
mean arrival moves about 37 ps later after global routing; the global
route stage therefore reads the SDC again after its first route, before
its repairs. Global routing routes the clock nets first and by
resistance, because the congestion passes otherwise detour the gated
roots and their halves to several times their length, which makes the
gated branches late by tens of picoseconds.

6.2 Resets
----------

Each domain synchronizes its reset pin with two flip-flops and applies the
result synchronously, because ASAP7 scan flops have no asynchronous reset.
Only control state is reset. The behavior of each reset alone and the
minimum lengths are given in the Interface Specification, section 7.

6.3 Scan
--------

Full scan uses ``SDFHx*`` flops, which have only QN, so chains invert.
There are 15 chains in ``clk`` and one in ``clk_csr``, none crossing a
domain and none ending on a synchronizer's first stage. Scan flops are
swapped in after synthesis and stitched by location in the flow, in
bands of equal count that run east and back west. Each 20 um window of a
band is walked once for every clock net in it, because a hop between two
clock nets needs hold buffers far more often than a hop within one.
``test_mode`` bypasses both reset synchronizers.

The scan enable is distributed by a tree that the flow builds by location
right after stitching: the enable pins are binned in 12 um tiles, each
leaf buffer drives at most 16 pins of one tile, and each level above
drives at most 16 buffers. Timing repair never builds it, because the
placement and global-route estimates read such wide, many-pin nets far
kinder than the routed wire. Each ``scan_out`` pin has a buffer of its
own, so the chain's last flop keeps its functional loads on its own net.

6.4 Constraints
---------------

The block is constrained in two modes, ``func`` and ``shift``. Timing
closes at SS (0.63 V, 100 C) with 5% OCV derates, early and late, on cells
and nets, and 10% on the macros, with 25 ps of setup and 8 ps of hold
uncertainty. Hold is also met at FF. Every input is driven by a
``BUFx4_ASAP7_75t_R`` and every output drives 4 fF. Data transitions are
held to 300 ps at every corner, 20 ps under the library's limit, for the
chip's own extraction of the wires at the block's ports.

7. Power grid
=============

The grid uses M1 and M2 rails, M5 straps in the bands and over the macros
at a pitch that reaches their M4 supply pins, VDD and VSS M6 straps over
the macro row at a 5.4 um pitch, M7 straps at 5.4 um, and an M8 and M9
mesh. The block's supply pins are on M9. Signals use M2 to M7. The
static drop is held to 2.5% of each rail. Each macro is analyzed at its
Liberty power plus the specification's adder, which gives 4.0 mW for a
``fakeram_256x64`` (3.16 mW of Liberty power and 0.84 mW more) and 6.19 mW
for a ``fakeregfile_128x64``. The register file's Liberty power alone is
above the 2.5 mW of section 3, so it takes no adder and is analyzed at the
higher load. The 88.8 mW of the macros sit in the macro row at about
5.8 W/mm2, so the current is carried up through M6 and M7 over the row to
feed points on M9 in two rows no more than 50 um apart.

At these loads sign-off's power and IR checks read 111.2 mW at TT for the
workload and a drop of 1.42% on VDD and 1.45% on VSS on the final layout
of run 14, the release run of release 1.0.1, worst at the descriptor
memory ``u_queue.g_rf[1]``.
