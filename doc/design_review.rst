=======================
PSR Design Review Table
=======================

1. Scope
========

The plan was reviewed before design work against the specification, and
again later by reading the specification and the plan alone. Each row
below gives a failing case that the review worked through, its severity,
the fix now in the design or the reason for none, and the testbench run
or flow run that covers it, with the figure of that run. Bench runs are
named by their ``+test`` argument, and every bench run named below passed
on the RTL of commit 8981f52 (``make test``, bench 13 of 13 items).

2. First review
===============

The rows of the first review are listed below.

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 28 20

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1-01
     - Downstream accepts two descriptors of version 4. With one held bit per
       version the first release frees version 4 while the second draw still
       reads it. An acceptance and a release in one cycle lose a reference
       the same way.
     - Serious
     - An 8-bit count per version, up on each ``gd_desc`` transfer, down on
       each ``gd_rel``, unchanged when both happen in one cycle at any count,
       0 and 255 included. Both reach the count on the edge after their
       transfer. Any other release at count zero is an error.
     - Bench ``refcount`` (its case ``release_on_acceptance_edge`` meets at
       0, 100, 254 and 255); tracker model, no error (Protocol Models,
       section 7)
   * - R1-02
     - A save frees every version, so a version that downstream still reads
       is reallocated and its late release corrupts the next context's
       count.
     - Serious
     - A save frees only saved versions whose count is zero. Others stay
       RETIRED until released.
     - Bench ``preempt``, run 26 sign-off
   * - R1-03
     - A descriptor held on ``gd_desc`` at a save trigger is lost or
       replayed, an offer taken during the save leaves a version outside the
       image, and a full queue admits an old-context descriptor.
     - Serious
     - The trigger stops loading ``gd_desc``, withdraws the offer and closes
       the command interfaces. The snapshot waits until every accepted
       request has landed and ``gd_desc`` has drained. A valid on a closed
       interface is an error.
     - Bench ``preempt``, run 26 sign-off
   * - R1-04
     - OPEN and RETIRED states are lost across a preemption, so restored
       versions either refuse updates or are never retired.
     - Serious
     - The save reports an open mask and the restore returns each version to
       its saved state.
     - Bench ``preempt``, run 26 sign-off
   * - R1-05
     - An AXI error response loses the context, and an error beat is written
       into the store.
     - Serious
     - A save frees nothing unless every BRESP is OKAY. A restore with an
       error beat takes the remaining beats, writes nothing more and returns
       to the empty state with the error bit set.
     - Bench ``errors``, run 26 sign-off
   * - R1-06
     - A core reset in the middle of a W burst leaves the slave expecting the
       rest of the burst, and stale R beats return after the reset.
     - Serious
     - ``rst_n`` also resets the AXI slave. A register port reset alone leaves
       AXI untouched.
     - Bench ``resets``, run 26 sign-off
   * - R1-07
     - With only buffers between pin and flop, a ready held high takes one
       version or descriptor twice and W moves every other cycle (500 beats
       per kcycle).
     - Serious
     - Outputs leave from two-entry registers whose load enable comes from
       the ready pin. ``m_axi_wready`` sits at the middle of the east edge.
     - Bench ``workload`` (``save_beats_per_kcycle`` 1000) and
       ``refcount``, run 26 sign-off; run 26 sign-off ``slack`` on the
       routed layout, +29.9 ps of setup at SS over the 515 paths from
       ``m_axi_wready``
   * - R1-08
     - An update and a read meet on one bank. The loser is overwritten by the
       next request or dropped.
     - Serious
     - A two-entry hold buffer behind each arbitrated input, ready as room in
       it, held requests served first.
     - Bench ``conflicts`` with the case ``late_update_on_busy_bank``, run
       26 sign-off
   * - R1-09
     - A central 16-to-1 read merge puts 960 wires into the south band at one
       place, and the descriptor buses were not in the track budget.
     - Serious
     - One AND-OR return chain per port on each side, registered half-way,
       descriptor pins over the descriptor column, stated layer
       adjustments.
     - Run 26 route, global-route overflow 0 and 0 router violations after
       the ECO and its touch-up round; congestion map of run 09 at x = 216
       um, x = 327 um and pair 7's channel mouths, overflow 0, busiest the
       south band's M6 at x = 327 um (94.4%); run 26 own check ``make
       bus-latency``, both read returns at their 2 stations with 440.6 and
       451.3 ps of slack and the descriptor buses with 138.2 and 299.2 ps
       (Bus Plan, section 3)
   * - R1-10
     - With M5 alone over the macro row the static drop is about 3.4%.
     - Serious
     - M6 straps at 5.4 um over the macros and M7 at 5.4 um over the strip,
       an M8 and M9 mesh fed at points no more than 50 um apart, a drop
       budget by layer.
     - Run 26 sign-off ``power`` and ``ir`` with the M9 feed points at the
       macro loads of the Design Plan, section 7, 111.7 mW at TT and a
       drop of 1.42% on VDD and 1.46% on VSS (2.5% allowed)
   * - R1-11
     - A clock gate on the W output register adds 56 to 75 ps and breaks the
       30 ps bound on port register arrival.
     - Serious
     - Port registers are never behind a clock gate and use a D-input
       enable.
     - Run 26 own check ``make check-port-skew``, worst port register
       -20.6 ps at SS and +16.8 ps at FF from the clock mean (30 ps
       allowed); run 26 sign-off ``clocks`` passed (20.8 ps at SS against
       44.45 ps)
   * - R1-12
     - A restore count of 200 at 128 slots wraps the pointer, a tag outside
       the live mask takes an undefined table entry, and an empty image sends
       a burst.
     - Minor
     - Count, FREE numbers and tags are checked, the table resets to the
       identity, an empty image issues no burst.
     - Bench ``errors`` and ``preempt``, run 26 sign-off
   * - R1-13
     - With descriptors always in lanes 4 to 7 a full image is 640 beats.
     - Minor
     - Descriptor words take the lanes that the beat's pairs leave free.
     - Bench ``workload``, run 26 sign-off (576 beats for 8 versions and
       128 descriptors, as the image formula gives, and image check)
   * - R1-14
     - An image base of 0x1040 makes the first burst cross 4 KB.
     - Minor
     - The address register holds bits 39:12 only.
     - AXI slave assertions in all 9 bench runs of the run 26 sign-off;
       bench ``errors``
   * - R1-15
     - A second trigger during a save is undefined, and bursts with
       different IDs may return out of order.
     - Minor
     - A trigger while busy is ignored with a sticky error, and every burst
       uses ID 0.
     - Bench ``preempt`` and AXI slave assertions, run 26 sign-off
   * - R1-16
     - A version retired before its first descriptor is enqueued is freed at
       once, and a retire and an enqueue in one cycle race.
     - Minor
     - Retire only after the last descriptor is accepted, and a descriptor
       accepted on the same edge reaches the tracker first.
     - Bench ``refcount``, run 26 sign-off; message model, no error
       (Protocol Models, section 7)
   * - R1-17
     - The offered number changes from 5 to 1 while valid is high.
     - Minor
     - The offer is held stable until taken and withdrawn only at a save or
       restore.
     - Bench assertion on ``cp_ver_alloc_id`` in all 9 bench runs of the
       run 26 sign-off
   * - R1-18
     - Descriptors leave during a restore before their versions' pairs have
       arrived.
     - Minor
     - Every ready is low and ``gd_desc`` empty until the last beat is
       written.
     - Bench ``preempt``, run 26 sign-off
   * - R1-19
     - 1,250 AXI pins do not fit at two tracks apart on M4 along a 108 um
       edge.
     - Minor
     - East pins on M4 and M6.
     - Pins placed by ``flow/pins.tcl`` in the flow; floorplan check
       ``make floorplan-check``, run by ``make ci``, 2,383 pins on their
       edge, layer and range at commit 5c6b538; run 26 own check
       ``make check-pins`` passed
   * - R1-20
     - A macro row at y = 33 um is off the row grid and off the M4 tracks.
     - Minor
     - The macro row starts at y = 32.40 um, a multiple of 2.16 um.
     - Floorplan check ``make floorplan-check``, run by ``make ci``, 20
       macros at y = 32.40 um and 0 macro pins off the M4 tracks at commit
       5c6b538

3. Second review
================

The rows of the second review are listed below.

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 28 20

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R2-01
     - Every slot is valid and downstream is stalled. The edge buffer still
       accepts the only descriptor of version 5, which has no slot and so is
       not in the queued mask. A retire of 5 then frees it while the
       descriptor waits, and a save can miss it.
     - Serious
     - ``cp_desc_ready`` is high only while a slot is reserved for every
       descriptor the edge buffer can hold. A retire waits until every
       descriptor accepted on the same or an earlier edge is in the queued
       mask, and the save snapshot waits for the same.
     - Bench ``refcount`` (case ``retire_behind_full_queue``), run 26
       sign-off; tracker model, counterexample without the fix and no error
       with it (Protocol Models, sections 6.1 and 7)
   * - R2-02
     - Downstream reads on every cycle, so the read pipelines never empty and
       a save waits for downstream to run out of work. A read accepted on
       the edge at which the pipelines are seen empty collides with a save
       read.
     - Serious
     - The read ports' ready falls first, then the save waits until their
       input buffers, hold buffers and pipelines are empty.
     - Bench ``preempt`` (save under continuous reads), run 26 sign-off
   * - R2-03
     - A core reset alone leaves downstream holding a descriptor of version
       0. After the reset version 0 is reallocated and accepted downstream,
       and the old release lowers its count to zero, so it is freed under a
       live draw.
     - Serious
     - The command processor and geometry distribution logic are reset with
       ``rst_n``, like the AXI slave (integration rule). A release at count
       zero is flagged.
     - Integration Notes, section 5; bench ``resets`` (downstream model
       resets with ``rst_n``) and ``refcount`` (release at count zero), run
       26 sign-off
   * - R2-04
     - A restored descriptor carries a tag outside the live mask. Read
       literally it is renumbered through an unused entry and drawn with
       another version's state.
     - Serious
     - Treated like an R error: the remaining beats are taken, restored
       versions return to FREE, the queue is emptied and the error bit is
       set before any descriptor is offered.
     - Bench ``errors``, run 26 sign-off
