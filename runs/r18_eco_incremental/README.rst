=====================================================
Run 18: ECO routing of the changed nets only, run 13
=====================================================

1. Cause and fix
================

Up to run 13 the ECO removed every signal and clock wire of the block and
routed it again from the guides. That choice rested on run 09's ECO, in
which the nets kept their wires and the written layout had none of the
flow's 114,839 patch rectangles. Run 10 later found that
``extract_parasitics`` drops the patches of the database in memory, and
since commit 08c8b98 the ECO writes its database before the extraction.
Routing over kept wires was not tried again after that fix.

``flow/eco.tcl`` now removes only the wires of the nets whose pins changed,
moved or were added, plus the nets of a cell named in a DRT-1231 stop. The
router reads every other wire with its patches and keeps it. The repair
steps are unchanged. The script prints the changed nets and cells as a
share of the block, and after routing it compares every kept wire with its
state before routing (vias, patch origins and wire length per layer), so
that the nets which the router changed on its own are counted too. Their
names go to ``eco_rerouted_1.txt`` in the ECO's reports.

2. What ran
===========

``make eco PSR_CORES=4`` ran on the routed database of run 13's variant
``base``, whose ``6_final.odb`` has run 13's MD5 sum, with 4 threads, in
variant ``base_eco``. It ran twice. The second run adds only the count of
nets without a wire before routing, and its routed database holds the same
wiring as the first's, net for net. Then ``signoff run signoff/psr.toml -D
variant=base_eco -j 4 --only routing,drc,lvs,slack,electrical,clocks`` ran
on each result, with the same verdicts and figures. The excerpts are in
``eco_log.txt`` (the ECO's own lines from the second run) and
``signoff_run.txt``.

3. Changed nets and cells
=========================

The repair itself read the same figures as in run 13, since its input and
steps are the same (6 scan outputs, 7 pads, useful skew on 5 launching
registers, 10 nets split for slew, setup and hold repair). What it changed
is listed below.

========================================  =========  ===============
Item                                      Count      Share
========================================  =========  ===============
Signal and clock nets with changed pins   390        0.61% of 64,055
Cells changed                             191        0.29% of 65,626
Of them added                             189
Of them resized                           2
Nets without a wire before routing        394        0.62%
Further nets of the two DRT-1231 cells    9
Kept wires changed by the router          11
Nets routed again in all                  414        0.65%
========================================  =========  ===============

The 189 new nets had no wire after legalization. ``global_route
-end_incremental`` then removed the wires of 205 further nets. These were
the 201 existing nets with changed pins, two nets whose only change was a
Vt swap of one cell (which the ECO does not count as a change), and two
nets whose pins ended as before. One of the last,
``clknet_3_1__leaf_psr_clock_rib_7_south_net``, took the clock pin of
``u_pack.read_pointer_q[1]`` in the first useful-skew step and gave it up
in the second. The ECO's own removal therefore found no wire left to
remove, and it stays as a guard.

A separate comparison of every net of the routed database against run 13's
``base`` found 410 nets with different wiring, 189 new and 221 existing.
Four of the 414 nets routed again came back unchanged.

The kept wires held 113,703 patch rectangles before routing and 113,651
after, the difference being on the 9 further nets of the DRT-1231 cells
and the 11 nets that the router changed. The
routed database holds 114,933 patches in all (run 13's ``base`` 114,839).

4. Routing
==========

Routing took 58.7 minutes at 4 threads. The router stopped twice with
DRT-1231, each time on a pin of a kept net whose pins the ECO had not
changed (``net14958`` and ``_12854_``), and the script removed the wires
of that pin's cell and started again:

.. code-block:: text

   [ERROR DRT-1231] Pin u_axi.w_spare_q\[248\]$_DFF_P_/SE does not have access point
   [ERROR DRT-1231] Pin u_store.g_bank\[13\].u_bank.write_data\[3\]$_DFF_P_/SI does not have access point

Each start spends about 6.1 minutes on pin access, and its first two
passes take 8.1 to 8.6 minutes each, though they route only the 394 nets
without a wire. The third start took about 25 minutes, and the two stops
cost the rest.

The router ended with 531 markers in its list, 297 of them shorts, most
between a kept and a rerouted net. The count stayed at 531 through the last
60 passes, each taking about a second. Sign-off's routing check, which runs
the router's checker afresh on the final layout, found none. Two of the
markers were looked up in the written database, and in both the rerouted
net has no metal at the marker:

.. code-block:: text

   violation type: Short
           srcs: net:_28494_ net:net23102
           bbox = (119.6910, 27.1440) - (119.7370, 27.1620) on Layer M2
   violation type: Short
           srcs: net:net14089 net:net23045
           bbox = (139.5660, 19.2960) - (139.6670, 19.3200) on Layer M4

The router's count is therefore not a measure of this layout, and the ECO
does not stop on it. The wire-end pass found no piece to drop.

5. Sign-off
===========

Every check that ran passed. Its lines are listed below (``signoff_run.txt``).

==========  ======================================================================
Check       Result on run 18
==========  ======================================================================
routing     PASS: 0 violations, 0 shorts, 0 of 64,055 signal nets open
drc         PASS: no judged marker in the 95 sampled windows, 136,431 markers in
            the 17 stock-block rules; every wire and via of the database in
            the GDS
lvs         PASS: 0 shorts, 0 of 64,057 nets open, all 2,385 ports labelled
slack       PASS: setup +16.6 ps at SS (``cp_upd_valid`` to
            ``u_store.upd_slot[3][14]``), hold +13.0 ps at SS, +11.1 ps at TT
            and +7.4 ps at FF (``u_queue.desc_in_idle`` to the scan input of
            ``u_tracker.live_mask[1]``)
electrical  PASS: no slew or load miss, worst slew 288.9 ps at SS and
            287.4 ps at FF
clocks      PASS: clock pin slew 59.1 ps at TT, port-register skew 23.5 ps at
            SS on ``clk`` (44.45 ps allowed)
==========  ======================================================================

6. Against run 13
=================

Run 13's ECO routed the whole block again. Both results are compared below.
Run 13's figures are from its release run, and its ECO ran at 8 threads.

====================================  =====================  =====================
Figure                                Run 13, full route     Run 18, changed nets
====================================  =====================  =====================
Nets routed again                     64,055 (100%)          414 (0.65%)
Nets whose wiring differs from base   30,970 (48.4%)         410 (0.64%)
Routing time                          25.3 min, 8 threads    58.7 min, 4 threads
Router's own markers at the end       0                      531 (none in sign-off)
Sign-off router violations            0                      0
Sign-off DRC markers judged           0                      0
Patch rectangles                      115,199                114,933
Wire length                           850,025 um             850,167 um
Vias                                  750,417                751,138
Setup at SS                           +7.8 ps                +16.6 ps
Hold at SS, TT, FF                    +10.4, +9.7, +3.3 ps   +13.0, +11.1, +7.4 ps
Worst data slew at FF                 310.7 ps               287.4 ps
Clock pin slew at TT                  59.1 ps                59.1 ps
Port-register skew at SS, ``clk``     23.2 ps                23.5 ps
====================================  =====================  =====================

Both ECOs estimated +15.3 ps of setup slack at SS and +8.0 ps of hold
slack at FF after the repair. Run 18 keeps that estimate within 0.2 ps and
0.7 ps in its own extraction, because 99.4% of the nets keep the wiring
that the repair was timed with. Run 13's full route changed the wiring of
nearly half the nets and ended 7.5 ps and 4.7 ps lower. The routing time
is not lower, because the two DRT-1231 stops cost about 34 minutes, and the
first two passes of every start take about 8 minutes at 4 threads, against
7.5 minutes at 8 threads on run 13's full route.

7. Not checked
==============

- Only the six checks named above ran. The whole sign-off run, the
  hand-off views (``make views``) and the own checks did not run on this
  layout. The committed abstract ``views/psr.lef`` was made from run 13's
  layout and was not compared with this one.
- DRC ran on 95 of the die's 473 windows, and no further seeds were drawn.
- A routing time for the full route at 4 threads was not measured.
- What makes the router stop with DRT-1231 on a kept net, and why its
  marker list keeps markers that its checker does not find, was not traced
  in its source.
- The ECO does not stop when more than 1% of the nets are routed again.
  The share is printed only.
