==========================================================
Run 26: the whole flow with the touch-up round, signed off
==========================================================

1. What ran
===========

Run 26 is one uninterrupted ``make signoff SIGNOFF_FLAGS=--record`` from a
fresh clone of commit f377512 with an empty ``build/``, at 8 threads
pinned to 8 cores (start 23:02 UTC). At 23:50, during detailed routing of
variant ``base``, the clone was moved forward to commit 15c839c, which
changes only ``signoff/pending`` (its four rows removed) and comments of
``flow/eco_touch.tcl``, both read later in the run. The times below are
those of each stage's log.

===============================  ===========  =============================================
Step                             Time (UTC)   Result
===============================  ===========  =============================================
Synthesis to detailed placement  23:02-23:15
Clock tree stage                 23:15-23:26  11 min 23 s
Global route stage               23:26-23:44  17 min 52 s, no overflow
Detailed route                   23:44-00:26  41 min 49 s, 0 violations
Finish of ``base``               00:26-00:32  GDS and final report
ECO (``base_eco``) and finish    00:32-01:44  one round, three router starts
Touch-up (``base_eco_touch``)    01:44-02:14  one round, no router stop
Views, sign-off, own checks      02:14-03:11  SIGNOFF PASS, own checks PASS
===============================  ===========  =============================================

2. Flow stages
==============

Every stage up to the touch-up printed the figures of run 24 and run 25
(``r24_signoff/README``, ``r25_touch/README``): the global route stage
read the budgets again at setup -33.86 ps and hold -2.74 ps, the final
DEF of ``base`` is byte-identical to run 24's, the ECO's lines
(``eco_lines.txt``) equal run 24's but for the router's minutes, with
the same three DRT-1231 stops, and the touch-up's lines
(``touch_lines.txt``) equal run 25's but for the router's minutes (18.2
against 17.1). The final DEF of ``base_eco_touch`` is byte-identical to
run 25's.

.. code-block:: text

   eco: routed 1   slow setup    10.43 ps  hold     8.95 ps
   eco: routed 1   fast setup   152.13 ps  hold    -1.96 ps
   eco touch: swap pass 1, 40 endpoints below 25.0 ps, 80 cells to SLVT
   eco touch: 31 endpoints below 10.0 ps of hold
   eco touch: 31 delay cells inserted
   eco: 62 of 58357 signal and clock nets changed (0.11%)
   eco: detailed routing left 0 violations after 18.2 minutes
   eco: 0 kept wires changed by the router, 270 nets routed again in all (0.46%), ...
   eco: routed 1   slow setup    25.80 ps  hold    12.08 ps
   eco: routed 1   fast setup   158.19 ps  hold    10.03 ps

3. Sign-off
===========

Run 26's sign-off (``signoff.txt``) ended **SIGNOFF PASS**: 29 checks
passed, ``frozen``, ``antenna``, ``levels`` and ``faults`` do not apply,
and ``record`` wrote the run's 17 figures into ``runs/signoff.csv``.
Every goal passed, and ``signoff/pending`` was empty. The own checks
passed, eight of eight (``scan-sim``, ``check-xprop``, ``check-cells``,
``check-pins``, ``check-port-skew``, ``bus-latency``,
``check-views-timing``, ``check-views-pins``), and ``rebuilt`` found the
committed abstract equal to the built one.

The figures equal those of run 25's sign-off, but for the RTL simulation
time. Against release 1.0.1 and run 24 they are listed below, all
sign-off's but the SLVT share (``make check-cells``) and the port
registers (``make check-port-skew``).

=====================================  ==================  ==================  ==================
Figure                                 Run 14              Run 24              Run 26
=====================================  ==================  ==================  ==================
Setup at SS                            +7.8 ps             +11.7 ps            +29.1 ps
Hold at SS, TT, FF                     +10.4, +9.7, +3.3   +8.9, +9.2, -2.0    +12.1, +14.3, +10.2
Clock pin slew at TT (limit 60)        59.1 ps             38.2 ps             38.2 ps
Worst data slew (limit 320, now 300)   310.7 ps at FF      269.5 ps at SS      269.5 ps at SS
Port registers from the mean at SS     -23.0 ps            -20.5 ps            -20.6 ps
Static drop, VDD and VSS               1.42%, 1.45%        1.42%, 1.46%        1.42%, 1.46%
Power at TT, workload                  111.2 mW            111.7 mW            111.7 mW
Synthesized cells                      47,911              43,020              43,020
Cells in the final layout              62,854              57,103              57,134
SLVT share                             4.2%                5.1%                5.2%
Wire length                            850,025 um          783,751 um          783,778 um
=====================================  ==================  ==================  ==================

The worst setup path at SS runs from
``u_store.g_bank[0].u_bank.beat_index_q[4]`` to the address of bank 1's
SRAM, and the worst hold path at FF is the scan hop from
``u_store.u_port[1].count[0]`` to the scan input of
``u_store.u_port[1].fresh`` (``worst_paths.txt``). The layout picture by
unit is ``psr_final.png``.

4. What was not checked
=======================

The routed block before the ECO was not judged by sign-off in this run.
Its final DEF equals run 24's, whose sign-off of that block read setup
-11.9 ps and hold -21.9 ps at SS (``r24_signoff/README``).
