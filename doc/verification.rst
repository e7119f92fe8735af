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
* every descriptor on ``gd_desc`` exactly once and in order,
* the allocation offer stable while valid, FREE, and the lowest number that
  was FREE 6 edges earlier (3 edges for the engine to see the FREE state,
  the 2-cycle rule, and 1 edge for the monitor), with only the visible
  offer reading as offered,
* every ready and the offer low during saves and restores,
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
     - Every pair of requesters on every bank, one-bank streams, update and read of one pair at every offset
     - 4
     - R1-08
   * - resets
     - Each reset alone in traffic, in a save and in a restore, minimum-length resets alone and together at every cycle of a register transfer, power-up, the test-mode bypass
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
     - Release orders including a release on an acceptance edge, release at zero, retire and enqueue on one edge, a retire behind a full queue, allocation with ready held high
     - 3
     - R1-01, R1-07, R1-16, R1-17, R2-01
   * - random (seeds 1 to 3)
     - Constrained-random traffic with saves, restores, held references and AXI backpressure
     - all
     - all, through the monitors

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

Coverage over all runs is 99.8% of lines (1,179 of 1,181) and 99.8% of
branches (421 of 422) in run 11's sign-off. ``signoff`` caught 27 of 30
mutants over all modules and 18 of 20 in control logic in the same run.
The survivors and the reasons they stand are listed below. Each was
traced in the RTL, and none was found visible at the ports under the
specification; this is reasoned, and no proof of it was made.

========  ==========================================  ==========================================================
Mutant    Change                                      Why no test shows it
========  ==========================================  ==========================================================
2         ``restore_valid`` loses its reset           The only effect is one store write in the cycle that
                                                      enters reset, into a version that the reset makes FREE,
                                                      whose pairs are undefined
18        ``save_macro_valid`` resets to 1            Its lane mask resets to 0 and pack needs both, so no lane
                                                      is selected
27        One update-against-read order flag          In a copy with the fault the update passed the read only
                                                      when accepted 1 or 2 cycles after it, where the order is
                                                      free; 64 directed trials at 4 to 7 cycles never passed
107       ``reserved`` not cleared at commit          It is reloaded at every restore start before a commit or
                                                      abort reads it
108       Snapshot retaken during the quiet count     The final capture holds the same values
========  ==========================================  ==========================================================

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
  traffic it is bounded between 5 and 32 cycles.
* No register port reset is applied during a restore.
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
