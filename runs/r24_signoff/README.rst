===============================================================
Run 24: the mended RTL through the whole flow and sign-off
===============================================================

1. What ran
===========

Run 24 is one uninterrupted ``make signoff SIGNOFF_FLAGS=--record`` from a
fresh clone of commit 8981f52 with an empty ``build/``, at 8 threads
pinned to 8 cores (start 17:56 UTC). That commit holds the three RTL
mends of the reference counts, the register port across a core reset and
the store's read order, and the first flow with global routing in the
resistance-aware order (Run 23 record). The routed block before the ECO
was judged beside it with ``signoff run signoff/psr.toml -D variant=base
-j 6 --only slack,electrical,clocks,routing --out build/signoff/r24_base``.

The times below are those of each stage's log.

===============================  ===========  =============================================
Step                             Time (UTC)   Result
===============================  ===========  =============================================
Synthesis to detailed placement  17:56-18:10
Clock tree stage                 18:10-18:21  11 min 8 s
Global route stage               18:21-18:37  15 min 26 s, no overflow
Detailed route                   18:37-19:19  41 min 55 s, 0 violations
Finish of ``base``               19:19-19:25  GDS and final report
ECO (``base_eco``) and finish    19:25-20:35  one round, three router starts
Views, sign-off, own checks      20:35-21:29  SIGNOFF FAIL, own checks PASS
===============================  ===========  =============================================

2. Flow stages
==============

The stage figures against run 22, the last release attempt in the stock
routing order, are listed below (ps, setup at SS and hold at FF as the
stages print them).

=========================================  =====================  =====================
Figure                                     Run 22                 Run 24
=========================================  =====================  =====================
Tree stage setup, hold                     +12.1, +9.4            +20.8, +3.5
Register clock pin slew at SS, tree        40.8 ps                41.1 ps
Global route, SDC read again               -81.7, -59.8           -33.9, -2.7
Global route ``repair_design``             384 buffers, 399 s     69 buffers, 62 s
Setup endpoints repaired                   574, to +19.5          251, to +19.2
Hold endpoints repaired                    2,125, stuck at -35.1  328, to +10.0
                                                                  (296 hold buffers)
Global route ``repair_timing``             5,028 s                257 s
Global route stage                         1 h 43 min, failed     15 min 26 s
=========================================  =====================  =====================

The global route stage now ends within capacity after every route, so the
stage's own antenna repair, skipped since commit 1b02f11, would not have
met EST-0005 here either.

3. The routed block before the ECO
==================================

Sign-off of variant ``base`` (``base_signoff.txt``) read setup -11.9 ps at
SS on 22 endpoints, all inputs from ``m_axi_wready`` into
``u_axi.m_axi_wdata``, and hold -21.9, -9.0 and -5.4 ps at SS, TT and FF
(20, 11 and 88 endpoints). No data pin was over the 300 ps transition
limit in either mode at any corner, so the scan enable tree of
``post_global_place.tcl`` holds through routing. Clock pin slew was 32.3
ps at TT (release 1.0.1: 59.1 ps), port registers within 27.3 ps of the
mean at SS, and the routing check passed. The routed block therefore
does not pass ``slack`` by itself.

4. ECO
======

The ECO's own lines (``eco_lines.txt``), on the flow's extraction, which
equals sign-off's (Run 15 record):

.. code-block:: text

   eco: extracted  slow setup    -4.41 ps  hold   -21.92 ps
   eco: extracted  fast setup   145.39 ps  hold    -5.38 ps
   eco: hold 1     slow setup    25.67 ps  hold    12.09 ps
   eco: hold 1     fast setup   169.62 ps  hold    11.57 ps
   eco: 2199 of 58326 signal and clock nets changed (3.77%)
   eco: 1115 of 59875 cells changed (1.86%): 1111 added, 3 resized, 0 moved, 1 removed
   eco: attempt 1 stopped at u_pack.g_entry\[4\].entry_q\[289\]$_DFF_P_/SE, ...
   eco: attempt 2 stopped at u_pack.g_entry\[4\].entry_q\[104\]$_DFF_P_/SE, ...
   eco: attempt 3 stopped at u_pack.g_entry\[6\].entry_q\[338\]$_DFF_P_/SE, ...
   eco: detailed routing left 4039 violations after 56.7 minutes
   eco: 41 kept wires changed by the router, 2340 nets routed again in all (4.01%), ...
   eco: routed 1   slow setup    10.43 ps  hold     8.95 ps
   eco: routed 1   fast setup   152.13 ps  hold    -1.96 ps
   eco: routed 1 slew misses 0, capacitance misses 0

Before its routing the ECO read hold +11.6 ps at FF. After routing, one
scan hop in the store, ``u_store.upd_cand_waiting`` to the scan input of
``u_store.g_order_upd[1].g_order_rd[2].upd_waits``, misses by 2.0 ps: its
capture leaf ``clkbuf_4_3_0_psr_clock_rib_3_north_net`` reads 47.3 ps
where the launch leaf reads 21.4 ps. The ECO has one round, so nothing
repairs it after routing.

The router stopped three times on DRT-1231 at the scan enable pin of a
pack entry register that the ECO had not changed, each time after about
five minutes of its first pass. A second ECO of the same database
(not kept) placed every new and resized cell one site from its
neighbors before legalization. It stopped on the same pin,
``u_pack.g_entry[4].entry_q[289]/SE``, so abutment is not the cause, and
the cause was not found.

5. Sign-off
===========

Run 24's own sign-off (``signoff.txt``) ended **SIGNOFF FAIL** with 26
checks passed, ``goals`` open and two checks failed:

.. code-block:: text

   FAIL  electrical   13 of 15 items passed, 342 s
           fail pending/slew/func/FF: nothing fails under the pending row psr:electrical:slew/func/FF: remove the row
           fail pending/slew/shift/FF: nothing fails under the pending row psr:electrical:slew/shift/FF: remove the row
   FAIL  slack        34 of 36 items passed, 351 s
           fail hold/func/FF: -0.001957 ns (at least 0), u_store.upd_cand_waiting$_SDFF_PP0_/QN to
                u_store.g_order_upd[1].g_order_rd[2].upd_waits$_SDFF_PP0_/SI; 1 of 29147 endpoints miss
   OPEN  goals        7 of 9 items passed, 0 s
   SIGNOFF FAIL psr (not signed off): 26 passed; failed: slack, electrical; open: goals;
   not applicable: frozen, antenna, levels, faults, record

The electrical failure is the pending file of commit 8981f52, whose slew
rows named run 19's misses: no data pin of run 24's layout is over 300 ps
(worst 269.5 ps at SS). The own checks all passed (``scan-sim``,
``check-xprop``, ``check-cells``, ``check-pins``, ``check-port-skew``,
``bus-latency``, ``check-views-timing``, ``check-views-pins``), and
``rebuilt`` found the committed abstract equal to the built one.

Commit 33f1e45 removes the two slew rows and lists the hold miss and the
two goals with run 24's figures. Sign-off was then run again on the same
layout from a clone of that commit (``signoff run signoff/psr.toml -j 6
--out build/signoff/psr_r24b``, 21:10 to 21:44), and ended
**SIGNOFF OPEN**: 28 checks passed, ``electrical`` among them, and
``slack`` and ``goals`` open on the rows above (``signoff_again.txt``).
The ``record`` check found the run's figures equal to those that run 24
wrote into ``runs/signoff.csv``.

The figures against release 1.0.1 are listed below. They are sign-off's,
but the port registers (``make check-port-skew``) and the hold buffers
(``make cell-breakdown``, ``cell_breakdown.txt``).

=====================================  ==================  ==================
Figure                                 Run 14              Run 24
=====================================  ==================  ==================
Setup at SS                            +7.8 ps             +11.7 ps
Hold at SS, TT, FF                     +10.4, +9.7, +3.3   +8.9, +9.2, -2.0
Clock pin slew at TT (limit 60)        59.1 ps             38.2 ps
Worst data slew (limit 320, now 300)   310.7 ps at FF      269.5 ps at SS
Port registers from the mean at SS     -23.0 ps            -20.5 ps
Static drop, VDD and VSS               1.42%, 1.45%        1.42%, 1.46%
Power at TT, workload                  111.2 mW            111.7 mW
Synthesized cells                      47,911              43,020
Cells in the final layout              62,854              57,103
Hold buffers                           7,534               5,877
Wire length                            850,025 um          783,751 um
=====================================  ==================  ==================

The worst paths are in ``worst_paths.txt``, and the layout picture by
unit is ``psr_final.png``.

6. What was not checked
=======================

The integration notes and the bus plan still give run 13's figures, and
the clock insertion, port register and bus tables were not measured on
this layout. No ECO was made after the ECO's routing.
