============================================================
Run 22: release attempt, stopped by the global route stage
============================================================

1. What ran
===========

Run 22 was started as the release run of release 1.1: one ``make signoff
SIGNOFF_FLAGS=--record`` from a fresh clone of commit 375b57f with an
empty ``build/``, at 8 threads pinned to 8 cores (07:57 UTC). It is the
first run with the scan enable tree and scan output buffers of
``post_global_place.tcl``, the SDC read again after the first global
route, the 300 ps transition limit, and the ECO's margins of 25 and 12 ps
and its estimate at twice the wire resistance. The global route stage
failed at 09:57, after 1 h 43 min, so the run reached neither detailed
routing nor the ECO. The stage's main lines are in ``excerpts.txt``.

2. Results before the failure
=============================

=========================================  ===================  ===================
Figure (the flow's own)                    Run 17               Run 22
=========================================  ===================  ===================
Scan enable tree                           repair_design        977 leaf nets, 1,043
                                           (BUFx24 chains)      buffers
Scan outputs buffered in placement         no                   16 of 16
Tree stage setup at SS                     +20.6 ps             +12.1 ps
Tree stage hold at FF                      +5.8 ps              +9.4 ps
Register clock pin slew at SS, tree        not read             40.8 ps
Global route, after the first route,       not read             -81.7 ps, -59.8 ps
budgets read again (setup, hold)
Global route setup after repair            +20.4 ps             +19.5 ps (6 ends
                                                                under the 20 ps margin)
Global route hold endpoints inside 10 ps   1,273                2,125
Global route hold after repair             -6.6 ps              -35.1 ps, -2,329 ps total
Global route repair_timing                 1,960 s              5,028 s
=========================================  ===================  ===================

The tree stage's setup fell from run 20's +22.0 ps to +12.1 ps at the
same commits apart from the scan enable tree and its EST-0104 fix, so
the tree changes placement enough to move the worst path; it was not
traced further.

3. Hold repair in global routing
================================

The stage's hold repair started from -56.7 ps (worst at
``u_unpack.restore_data[476]/SI``). From iteration 490 on its worst
endpoint stayed at -35.1 ps at ``u_pack.capture_lanes_q[511]/D`` and the
total at -2,330 to -2,350 ps, while the cell area kept growing to +0.8%
by iteration 1,990 (``excerpts.txt``). As in run 20 at 20 ps, the repair
finds endpoints in the pack unit that it cannot repair and goes on
adding buffers elsewhere.

``stuck_endpoint.tcl`` routed run 22's tree database again as the stage
does (at 4 threads, so its figures differ a little from the run's) and
read that endpoint before any repair: hold -16.9 ps at FF from
``u_store.g_bank[7].u_bank.capture_data[63]`` through one buffer and an
OAI22, with +542.2 ps of setup at SS through the same pin. The capture
clock arrives 75.7 ps after the launch clock at FF: the pack unit's
capture branch runs through its clock gate, three gate repeaters and
``psr_clock_half_2``, whose stage alone reads 64.4 ps, where the store
bank's branch has two tree levels after its gate. The repair's failure is
therefore not a setup limit; what stops it was not found in this session.

``stuck_endpoint_tree.tcl`` reads the same endpoint on the tree database
with the placement estimate: hold +21.5 ps at FF, and the stage from
``clkbuf_0_u_pack.capture_clk`` (at x = 279.1 um) to ``psr_clock_half_2``
(at x = 337.0 um) reads 26.5 ps on 22.0 fF, against 64.4 ps on 34.4 fF
with the global-route estimate. That net drives no register, so it is
routed on the clock layers with the tree's spacing rule, whose
capacitance the global-route estimate reads 45% above the extraction
(Run 15 record). So this miss, and the capture clock's 58 ps move between
the tree stage and global routing, come at least in part from the
estimate, not from the wire that sign-off will read.

4. Failure
==========

The incremental routes after the repairs ended over the adjusted
capacity (GRT-0115), which ``flow/global_route.tcl`` allows since run
17; the first route had left one gcell at x = 318.6 um, y = 103.2 um one
track over (capacity 19, usage 20). The stage's next
``estimate_parasitics -global_routing`` then stopped:

.. code-block:: text

   global_route -end_incremental -congestion_report_file .../congestion_post_recover_power.rpt
   [WARNING GRT-0115] Global routing finished with congestion. Check the congestion regions in the DRC Viewer.
   Repair antennas...
   Estimate parasitics...
   estimate_parasitics -global_routing
   [ERROR EST-0005] Run global_route before estimating parasitics for global routing.

In run 17 the incremental routes ended within capacity, and the same
steps passed. ``est0005.tcl`` reproduces the failure on run 22's tree
database: after a first route, an incremental route made to end over
capacity and an empty incremental route, ``grt::have_routes`` still
reads 1 and the estimate passes; after the stage's ``repair_antennas
-iterations 5`` (which finds no diode cell in the platform, GRT-0246) it
reads 0 and the estimate stops on EST-0005:

.. code-block:: text

   after congested incremental route: have_routes 1
   after an empty incremental route: have_routes 1
   after repair_antennas: have_routes 0
   estimate failed: EST-0005

Since the platform has no diode cell, the stage's antenna repair never
inserted anything; ``flow/config.mk`` now sets ``SKIP_ANTENNA_REPAIR =
1`` (commit 1b02f11). A global route stage with that setting has
not run yet.
