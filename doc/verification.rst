================================
PSR Verification Plan and Status
================================

1. Testbench
============

The top-level testbench (``tb/psr_tb.sv``) drives every port of ``psr``
from models of the command processor, the geometry distribution units,
the register port and an AXI4 slave memory (``tb/psr_axi_slave.sv``), and
checks every output against a reference model (``tb/psr_ref_model.sv``).
Both were written from the Interface Specification. The slave can apply
random backpressure on every channel and inject an error response on a
chosen burst or beat, and it asserts the AXI4 rules on every channel
(valid held until ready, payload stable, WLAST position, no 4 KB crossing,
ID 0, INCR, 64-byte size). The bench runs under Verilator through
``signoff``, once for each entry of ``design.json``, with a watchdog in
every run.

The checks below run in every run:

* every read response against the pair's old or new value, by the ordering
  table of the Interface Specification (section 4), in request order,
* reads of one pair on both ports accepted on one edge returning the same
  data (same table),
* every reference count at most 255 after the acceptances and releases of
  each edge, a release on the edge that accepts a descriptor of its version
  being applied after the acceptance (section 3.5),
* every descriptor on ``gd_desc`` exactly once and in order,
* the allocation offer stable while valid, FREE, and the lowest number that
  was FREE 6 edges earlier (3 edges for the engine to see the FREE state,
  the 2-cycle rule, and 1 edge for the monitor), with only the visible
  offer reading as offered,
* every ready and the offer low during saves and restores,
* AXI AW and W valid only during a save, and AR valid only during a
  restore,
* the image contents and the burst list against the model,
* ``cmdb_out`` equal to ``cmdb_in`` two edges earlier,
* the register port's acknowledge protocol.

2. Runs
=======

The runs and what they cover are listed below. Review rows refer to the
PSR Design Review Table.

.. list-table::
   :header-rows: 1
   :widths: 14 50 12 24

   * - Run
     - Covers
     - Sections
     - Review rows
   * - workload
     - Traffic on 8 versions, a save from a full queue with downstream stalled (126 descriptors, 575 beats), a restore, a 576-beat restore, isolated reads to every bank from both ports, the feedthrough, and the four figures
     - 3, 4, 5, 8
     - R1-07, R1-13
   * - conflicts
     - Every pair of requesters on every bank, one-bank streams, update and read of one pair at every offset, an update 4 cycles after a read that is held on a busy bank, reads of one pair on both ports meeting updates of it on every bank and in random traffic on three pairs
     - 4
     - R1-08
   * - resets
     - Each reset alone in traffic, in a save and in a restore, a core reset while a save streams at the full rate, minimum-length resets alone and together at every cycle of a register transfer, power-up and the register values after it, the test-mode bypass, a core reset of 4 to 6 cycles at every core cycle of a held register read followed by another transfer or an idle gap
     - 2.1, 7
     - R1-06, R2-03
   * - preempt
     - Save with a held descriptor, held references, an offer up and a second trigger, renumbered restores, save under continuous reads, full queue with a BRESP error, the protocol-model cases listed in section 3
     - 3, 5, 6.3
     - R1-02, R1-03, R1-04, R1-12, R1-15, R1-18, R2-02
   * - errors
     - Register map, every error bit, BRESP, BID, RRESP, RID and RLAST errors, restore argument checks, a restored tag outside the live mask, an unaligned base
     - 5, 6
     - R1-05, R1-12, R1-14, R2-04
   * - refcount
     - Release orders including a release on an acceptance edge, release at zero, retire and enqueue on one edge, a retire behind a full queue, allocation with ready held high, releases on acceptance edges at counts 0, 100 and 255 with REF_COUNT read across them
     - 3
     - R1-01, R1-07, R1-16, R1-17, R2-01
   * - random (seeds 1 to 3)
     - Constrained-random traffic with saves, restores, held references and AXI backpressure
     - all
     - all, through the monitors

2.1 Meeting requests
--------------------

The cases below check rules where requests meet on one edge. Each is named
in its failure messages.

==============================  =========  =====================================================
Case                            Run        Check
==============================  =========  =====================================================
both_ports_meet_update          conflicts  On every bank and in both port orders, an update
                                           and a read on one port, an update and a read on the
                                           other, then an update and reads on both ports, on
                                           three consecutive edges. The two reads of the third
                                           edge return the same data. A burst of 600 random
                                           cycles on three pairs of two banks follows, with
                                           reads of one pair issued on both ports together,
                                           and at least 96 such pairs of reads are compared.
core_reset_in_register_read     resets     A read of VERSION_STATE with rst_n low for 4, 5 and
                                           6 core cycles from each of the first 30 core edges
                                           after csr_req rises, rst_csr_n high. The read
                                           returns the state from before or after the reset.
                                           A following read of ID returns 5053_0001, a
                                           following write of IMAGE_BASE_LO reads back, and in
                                           an idle gap no csr_ack comes.
release_on_acceptance_edge      refcount   Every accepted descriptor of one version is held.
                                           Runs of four acceptances, each with a release on its
                                           edge, are moved over 36 core cycles from the posting
                                           of a REF_COUNT read, at counts 0, 100 and 255, and
                                           every read returns the unchanged count. A single
                                           meet at 254 and at 255 leaves the count unchanged,
                                           and ERROR holds no RELEASE_ZERO.
==============================  =========  =====================================================

A write of IMAGE_BASE_LO raised before the core entered reset may have been
performed ahead of the reset (Interface Specification, section 7.1), so it
may also read back as the reset value.

3. Protocol model cases
=======================

Each counterexample and seeded fault of the protocol models (PSR Protocol
Models, section 6) is a case of the runs above, named in its failure
messages: ``retire_behind_full_queue``, ``gd_desc_stalls``,
``cp_desc_back_to_back`` and ``alloc_ready_held`` in ``refcount``, and
``restore_retired_last_beat``, ``restore_retired_state``,
``save_start_read_in_flight``, ``save_start_on_offer_take`` and
``restore_descriptor_order`` in ``preempt``. The other model cases were
already covered by the runs of section 2.

4. Figures
==========

The workload run prints the figures below, which the sign-off limits hold.

================================  ========  ============================
Figure                            Value     Limit
================================  ========  ============================
save_beats_per_kcycle             1000      at least 1000
restore_beats_per_kcycle          1000      at least 1000
read_latency_max_cycles           5         at most 6
cmdb_latency_cycles               2         exactly 2
================================  ========  ============================

A save taken with downstream stalled holds at most ``DESC_SLOTS`` - 2
descriptors (Interface Specification, section 5.1), so the save figure is
measured on the largest image a save can hold (575 beats) and the restore
figure on a full 576-beat image that the bench writes into the slave.

5. Coverage and mutants
=======================

Coverage over all runs is 99.8% of lines (1,170 of 1,172) and 99.8% of
branches (416 of 417) with ``make test`` at commit 8981f52, where
``signoff`` caught 28 of 30 mutants over all modules and 18 of 20 in
control logic. That draw numbers its four survivors 2, 19, 106 and 107.
They are the changes that run 11's draw numbered 2, 18, 107 and 108, and
this section keeps run 11's numbers. ``make pack-equiv`` proves the pack
unit equal to its release 1.0.1 RTL at every output from reset.

Each of run 11's five survivors has been answered by a proof that no
output of the block differs, or by a bench case that fails on it. The
answers are listed below. ``make mutant-proofs`` (``formal/formal.mk``,
outside CI) applies each patch of ``formal/mutants`` to a copy of the RTL
under ``build/formal`` and repeats every answer. The times are those of
its run on the RTL of commit 8981f52, which answered all five.

======  ==========================================  ================================  ==========================
Mutant  Change                                      Answer                            Engine and time
======  ==========================================  ================================  ==========================
2       ``psr_unpack.sv`` line 226,                 Proved, no output differs         abc pdr after &scorr,
        ``restore_valid`` loses its reset                                             155 s
18      ``psr_store.sv`` line 601,                  Proved, no output differs         abc pdr after &scorr,
        ``save_macro_valid`` resets to 1                                              1,057 s
27      ``psr_store.sv`` line 279, update slot 1    Killed by bench case              Run ``conflicts``
        no longer waits for an older read in        ``late_update_on_busy_bank``
        slot 2 of port 0 on its bank
107     ``psr_ref_tracker.sv`` line 462,            Proved, no output differs         smtbmc z3, k-induction
        ``reserved`` not cleared at a commit or                                       of depth 3, 560 s
        an abort
108     ``psr_seq.sv`` line 526, the image          Proved, no output differs except  smtbmc z3, k-induction
        snapshot taken on every quiet cycle of      AWLEN and ARLEN while AWVALID     of depth 3, 573 s
        the read drain                              and ARVALID are low
======  ==========================================  ================================  ==========================

5.1 Mutant proofs
-----------------

Each proof (``formal/mNNN.sby``) is a miter of the RTL and the patched
copy, proved in every cycle by an unbounded engine. Both copies get the
same inputs. The core reset is low for the first 4 cycles, and every later
core reset lasts at least 4 cycles (Interface Specification, section 7.2).
``scan_en`` and ``test_mode`` are 0. Every register of both copies starts
at 0, and the ``x`` constants of the RTL are 0 in both. The clock gate
cell is modelled as a latch that is open while the clock is low, so that
each gated register becomes an enable register on the one clock.

Two parts are cut in the same way in both copies. Each of the 20 SRAM and
register file macros is replaced by its pins. The pins that can change its
contents or its read data (access, write, the address of an access, the
data and mask of a write) are compared between the copies, and one free
read value, shared by both copies, is returned in every cycle. This is
sound for equivalence, because two macros that see the same traffic hold
the same contents, and the read data of the real macro is one of the
values covered. The register port front end (``psr_csr_bridge`` on
``clk_csr``) is cut likewise, with its outputs free and shared and its
inputs compared. None of the five mutants lies in it.

The assertion compares every output of the block, the pins above and
every register that both copies hold, except the registers that the
mutant may change. Helper properties say when those may differ, and they
are proved together with the rest. The registers left out and the helper
properties are listed below.

======  ============================================  ==================================================
Mutant  Registers left out of the comparison          Helper properties
======  ============================================  ==================================================
2       ``restore_valid`` of the unpack unit and      None, the invariant was found by PDR
        ``write_data`` of the 16 bank stations
18      ``save_macro_valid`` and ``save_lane_valid``  None, the invariant was found by PDR
        of the store, ``capture_lane_valid_q`` of
        the pack unit
107     ``reserved`` of the tracker                   Where they differ the original's reservation is
                                                      clear, and the sequencer is outside the part of a
                                                      restore that ends in a commit or an abort
108     The image registers and the layout pipeline   The image registers differ only while idle or in a
        of the sequencer, the AW and AR output        save's drain, and each layout stage also in the
        registers of the AXI unit                     first cycles of a restore's drain or of the plan
                                                      phase. An AW or AR output register differs only
                                                      while its valid is low.
======  ============================================  ==================================================

The helper properties of 107 and 108 rest on facts of the sequencer
(``psr_sequencer_facts`` in ``formal/psr_miter.sv``), such as the phases
in which each of its pulses can occur, which are proved as well.

For mutant 108, AWLEN and ARLEN are compared only while AWVALID and
ARVALID are high. The AXI unit loads its AW and AR output registers in
every idle cycle. The miter leaves the AXI inputs free, and a slave that
answers bursts it never accepted can end a save or a restore with bursts
left, after which the idle length follows the differing layout. A slave
that keeps the AXI4 rules cannot do this, but no proof was made with such
a slave.

``make mutant-proofs-bad`` sends a mutant that the bench catches (mutant
11 of run 11, ``u_csr.save_start_pulse`` stuck at 0) through the same
miter. It gave a counterexample at step 8 (abc pdr, 376 s), so the target
fails as it must.

The proofs do not cover registers that start at values other than 0,
core resets shorter than the minimum, scan and test mode, or the register
port front end.

5.2 Survivor 27
---------------

The ordering table of the Interface Specification, section 4 (State
reads), leaves the order free only for an update and a read of one pair
accepted within 3 cycles of each other. An update accepted 4 or more
cycles after the read must leave the read its old data. The earlier note
on this survivor held that the mutant passed the read only when the
update came 1 or 2 cycles after it, since 64 directed trials at 4 to 7
cycles never saw it pass. A bounded check of the mutant alone (``formal/m027_order.sby``, smtbmc
yices, depth 24) follows one read on port 0 and one later update of the
same pair to their SRAM accesses. It found the update accepted 4 cycles
after the read reaching the SRAM first, at step 18, outside the free
window. In that trace the read waits in slot 2 of port 0 behind two
older reads of its bank, both ports and three older updates keep the bank
busy, and the update takes update slot 1. On the RTL the same check
found no failure in steps 0 to 17 and was stopped there.

The bench case ``late_update_on_busy_bank`` in run ``conflicts`` replays
that traffic with the 4-cycle gap, for all 16 positions of the update and
port 0 buffers, and the reference model checks each read against the
ordering table. On the patched copy the read returns the new data and the
run fails. On the RTL the run passes, and ``signoff run --only
lock,design,bench`` passed with the case in place. No proof for the free
window was made, because the mutant is visible outside it.

5.3 Faults outside the draw
---------------------------

The two one-line faults below lie outside the mutant draw of sign-off.
Each passed every run of the bench at commit 488aec5, and each is now
caught by the bench case named below. ``make fault-bench`` (outside CI)
applies each patch of ``formal/faults`` to a copy of the RTL under
``build/faults``, runs ``resets`` on it and requires a failure in that
case. ``make fault-bench-bad`` sends a patch that changes only a comment
through the same steps, and it fails as it must, because the bench
passes on that copy.

``psr_pack.sv`` line 86, ``capture_valid_q`` loses its reset
  A core reset that acts while a save streams leaves the capture valid
  high through the reset. On the first edge after the reset a stale beat
  enters the W buffer and leaves on W with no save running. The earlier
  case of a core reset in a save holds W ready on 40% of the cycles, and
  with its seed the fault did not show. No monitor checked W valid
  outside a save. The port monitor now fails on W valid outside a save,
  as it did on AW and AR. The case ``core_reset_in_full_rate_save`` of
  run ``resets`` applies a core reset while a save streams with W ready
  on every cycle. It requires W valid on the fourth edge after the reset
  pin falls, the edge at which the reset acts (Interface Specification,
  section 7.2). It then requires the first accesses after the reset,
  SAVE_RESULT at 0, and a clean save of a new context, whose image and
  bursts are compared. On the fault the case fails with W valid outside a
  save, and the clean save then reports a WLAST out of place. The case's
  own check that the save was streaming (at least 8 W beats before the
  reset, W valid on the edge at which it acts) was seen to fail on two
  edited copies of the bench: with W ready held low, and with the reset
  moved after the end of the save.

``psr_seq.sv`` line 545, ``save_result`` resets to all ones
  The bench read SAVE_RESULT only after a save that ended without an
  error, and the reference model held the register unknown until then.
  The model now holds it at 0 after every core reset (Interface
  Specification, section 6.2), and every state check reads it. The case
  ``register_reset_values`` of run ``resets`` reads IMAGE_BASE,
  RESTORE_ARGS, SAVE_RESULT and RENUMBER after power-up. On the fault
  that case fails, and state checks fail in five more runs (``workload``,
  ``conflicts``, ``errors``, ``refcount`` and ``random`` with seed 1).
  In ``preempt`` and ``random`` with seeds 2 and 3 a save ends before the
  first state check, so those runs pass on it.

6. Weaknesses
=============

The weaknesses below are known.

* Of 12 faults seeded by hand into copies of the RTL, 3 were not caught: a
  free rule without the landing masks, a retire without the enqueue wait,
  and a snapshot that does not wait for a take. Reading the RTL suggests
  that each is masked by the design's own timing (the slot reservation
  margin, the landing mask and the length of the read drain). This was
  reasoned, not tested.
* Read latency is checked exactly only for isolated conflicts. In dense
  traffic the bench only holds it between 5 and 32 cycles, a check of its
  own, since the Interface Specification gives no bound for a read with a
  conflict.
* No register port reset is applied during a restore.
* A register read performed twice across a core reset is seen only through
  the transfer after it, because a read has no side effect.
* Reads of one pair on both ports are compared only when both are accepted
  on one edge and the model holds the pair's data.
* The count of descriptors leaving after a save starts begins at the
  register acknowledge, so it is a lower bound.
* The inputs reach the design 50 ps after the bench drives them, so that
  the bench also serves the routed netlist, whose zero-delay clock tree
  lets its registers see an edge later than the bench does. Without the
  delay the gate simulation of an earlier layout failed every run at cycle
  1 on ``cmdb_out``.
* WLAST was unknown after reset until the first save, because the W
  output register took it from W buffer entries that only a save writes.
  The bench did not see it, since it reads WLAST only with WVALID. The
  four-state check below found it, and the register now has a reset.

7. Own checks
=============

Two checks of the project's own cover what the bench and sign-off do not.
Both are run by ``make checks`` and are listed below.

=====================  =============================================================
Check                  What it shows
=====================  =============================================================
``make check-xprop``   A four-state Icarus simulation of the RTL with the macro
                       models. Both resets are held for 4 cycles of their own clock
                       with every other input idle, then each is applied alone.
                       Every control output (34) must be known in every cycle after
                       release. ``check-xprop-bad`` removes the AW valid's reset
                       and fails.
``make scan-sim``      A shift of a random pattern through all 16 chains of the
                       final netlist in Icarus with the kit's cell models, each
                       chain's length and inversion taken from the stitcher's chain
                       file. ``scan-sim-bad`` moves one SI to another chain and
                       fails.
=====================  =============================================================

The scan simulation covers shift only, with zero delays, and no capture
cycle. No ATPG has been run.
