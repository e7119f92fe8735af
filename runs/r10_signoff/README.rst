=========================================================
Run 10: ECO of run 09, complete make signoff from a clone
=========================================================

1. What ran
===========

Run 10 is ``make signoff SIGNOFF_FLAGS=--record`` in a fresh clone at
8 threads. The clone was made at commit f41ed65 and built synthesis to GDS
there (variant ``base``). Its ``6_final.odb`` is byte-identical to run 09's.
The clone was then brought forward for the later stages, and make ran only
the stages whose inputs had changed:

==========  ===================================================================
Commit      Stage
==========  ===================================================================
f41ed65     Synthesis to GDS (variant ``base``). Its ECO stage was stopped,
            because a run of the same script on run 09 (variant ``r09v2_eco``)
            had shown the faults of section 4.
200d381     ECO with a detailed route of the whole block. It stopped on a
            script error in the wire-end pass after routing, and the layout
            was lost.
1f83960     ECO, fill, GDS and the hand-off views (variant ``base_eco``).
f83c099     Pending file without the slack, electrical and port-skew rows,
            from the ECO's own figures; then the whole sign-off run and the
            own checks.
==========  ===================================================================

2. ECO
======

``flow/eco.tcl`` at 1f83960 made one round on run 09's routed database.
Its steps and the flow's extraction are listed below (ps).

======================================  ==========  ========  ========
Step                                    Setup SS    Hold SS   Hold FF
======================================  ==========  ========  ========
Run 09, extracted                       -41.0       -11.0     -17.6
Port budgets read again after the pads  -2.6        -11.0     -12.7
Setup and hold repair, estimated        +15.3       +12.2     +8.0
Routed and extracted                    +7.8        +10.4     +3.3
======================================  ==========  ========  ========

- **Pads on early port-register ribs.** 2,792 input port registers lay
  from -36.5 to +3.7 ps of the mean clock arrival. Seven ribs got one
  BUFx4f pad each (among them the AXI read data and queue buffer ribs),
  which put the port registers at -23.6 to +10.8 ps in the estimate.
- **Useful skew.** The W entry select pointer ``u_pack.read_pointer_q[1]``
  is clocked two tree levels earlier, from the root net of rib 7 south.
  Its paths went from -41.0 to +32.8 ps, and its own inputs kept 216.4 ps.
  Four other launching registers moved one level (two tracker tags, the
  queue's buffer select and ``read_pointer_q[0]``).
- **Port budgets.** The SDC is read again after the clock changes, since
  the budgets count from the register nearest the mean arrival.
- **Slew on routed nets.** 10 nets whose extracted slew was within 10% of
  the 320 ps limit had those loads moved behind a BUFx6f at their centre.
- **Repair.** 6 scan outputs buffered; setup repair to a 15 ps margin and
  hold repair to 8 ps (60 hold buffers).
- **Routing.** The changed cells were legalized with the others locked,
  every signal and clock wire was removed, and the block was routed again
  from the incrementally updated guides: 0 violations after 40 minutes.

3. Sign-off
===========

The whole run is in ``signoff_run.txt``. It ends SIGNOFF FAIL: 24 checks
passed, and routing, drc and lvs failed. The lock line is left out of the
excerpt: in the clone there were no locked limits to compare, while in
the working checkout ``make test`` compares them and lock passes.

==========  =====================================================================
Check       Result on run 10
==========  =====================================================================
slack       PASS: setup +7.8 ps at SS (``read_pointer_q[1]`` to
            ``m_axi_wdata[325]``), hold +3.3 ps at FF
electrical  PASS: no slew or load miss, worst slew 310.7 ps at FF
ir          PASS: 2.00% VDD, 2.06% VSS
routing     FAIL: 22,490 M2 minimum-area and 7,726 corner-spacing misses among
            16 failing items; sign-off notes that no wire has a patch
drc         FAIL: 22,756 V1 enclosures by M2, 1,668 M3 and 222 M2 corner
            spacings and a few more in the 95 sampled windows, and the 13
            wire ends below
lvs         FAIL: 13 M2 wire ends of the database missing from the GDS
==========  =====================================================================

The own checks all passed (``signoff_run.txt``, last lines): scan-sim
(16 chains, 13,739 flops), check-xprop, check-cells (62,854 logic cells,
49.9% utilization, 4.2% SLVT), check-pins, check-port-skew (-23.0 ps at
SS, -12.4 ps at FF, 30 ps allowed) and bus-latency (figures in
``doc/bus_plan.rst``).

4. Causes and fixes
===================

- **Patches.** The ECO wrote its database after ``extract_parasitics``,
  which drops the router's patch rectangles: run 09's routed database
  holds 114,839 of them and run 10's none. That explains the routing and
  drc misses; the router's own check had ended with 0 violations. Commit
  08c8b98 writes the database before the extraction.
- **Wire ends.** The router ended 13 paths with a piece of 3 nm without
  extension. The database extends the segment before it by half a width
  past the piece, and the GDS, streamed from DEF paths, does not.
  ``flow/wire_ends.tcl`` (commit 574f41e) drops such pieces on the
  written database, which keeps the same metal. On run 10's ECO database
  it dropped 14, and ``signoff run --only lvs`` passed on the GDS built
  from that database (variant ``r10_eco``).
- **Earlier ECO.** The ECO of commit f41ed65 (variant ``r09v2_eco`` on
  run 09) routed only the changed nets on top of the kept wires. Its
  layout had no patches either, and the router left 555 violations after
  64 iterations; its whole sign-off run failed routing, drc and lvs. The
  ECO layout in run 09's record was made the same way, and its routing
  was never checked by sign-off.

5. The fixed ECO
================

``make -f flow/flow.mk eco PSR_VARIANT=r09 PSR_CORES=8`` at commit 08c8b98
ran the fixed ECO on run 09's database (variant ``r09_eco``). The flow's
extraction read the same figures as run 10 (+7.8 ps setup at SS, +3.3 ps
hold at FF, no slew miss), and the wire-end pass found no piece, since the
database was written before the extraction. ``signoff run --only
routing,lvs,drc,slack,electrical`` on it (``signoff_eco_fixed.txt``)
passed all five; each of routing, drc and lvs failed only on its pending
row, which has been removed since.

6. Not done
===========

- The whole sign-off run and the own checks were not repeated on the
  fixed ECO layout, and no uninterrupted ``make signoff`` at one commit
  has been run with it.
- The ECO makes one round. A second round would have to read the written
  database again, and the script stops with an error instead.
- The scan simulation covers shift only. No ATPG was run.

``routing.png`` is the flow's final routing picture of run 10, scaled by
``scripts/shrink_picture.py``; ``placement.png`` is drawn by
``scripts/layout_picture.tcl`` and ``scripts/layout_picture.py``.
