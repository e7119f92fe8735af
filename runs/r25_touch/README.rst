==================================================
Run 25: touch-up round on the ECO layout of run 24
==================================================

1. What ran
===========

Run 25 is the first run of ``make eco-touch`` (``flow/eco_touch.tcl``),
on the routed ECO layout of run 24 (variant ``base_eco`` of run 24's
build, made from commit 8981f52, whose flow inputs up to the ECO equal
those of commit 2d5d054). It wrote variant ``base_eco_touch`` at 8
threads from 22:28 to 22:56 UTC. The script, legalization and routing
took 21 minutes, of which detailed routing took 17.1, and fill, final
report and GDS 7 minutes. ``make views`` then built the views of the new
variant, and ``signoff run signoff/psr.toml -D variant=base_eco_touch -j 6
--out build/signoff/psr_touch`` and ``scripts/own_checks.sh`` judged it
(23:03 to 23:48).

2. The round
============

The round reads the extraction of the ECO's finished layout
(``6_final.spef`` of ``base_eco``). Its own lines (``touch_lines.txt``)
are listed below.

.. code-block:: text

   eco: extracted  slow setup     8.62 ps  hold     8.95 ps
   eco: extracted  fast setup   155.09 ps  hold    -1.96 ps
   eco touch: swap pass 1, 40 endpoints below 25.0 ps, 80 cells to SLVT
   eco: swap 1     slow setup    25.80 ps  hold     8.95 ps
   eco touch: 31 endpoints below 10.0 ps of hold
   eco touch: 31 delay cells inserted
   eco: touch      slow setup    25.80 ps  hold     9.48 ps
   eco: touch      fast setup   154.13 ps  hold    10.03 ps
   eco: 62 of 58357 signal and clock nets changed (0.11%)
   eco: 31 of 59906 cells changed (0.05%): 31 added, 0 resized, 0 moved, 0 removed
   eco: detailed routing left 0 violations after 17.1 minutes
   eco: 0 kept wires changed by the router, 270 nets routed again in all (0.46%), ...
   eco: routed 1   slow setup    25.80 ps  hold    12.08 ps
   eco: routed 1   fast setup   158.19 ps  hold    10.03 ps

The 80 cells that took their SLVT flavour (``touch_changes.txt``) lie on
the paths to the 40 endpoints below the target: 35 OA211x2, 25 AO21x1, 10
AOI21x1, 9 buffers and one OR2x6. In sign-off of run 24 the endpoints
below +25 ps at SS were inputs from ``m_axi_wready``, ``m_axi_rdata`` and
``gd_desc_ready``. A flavour shares its master's layout, so every wire
stays. The 31 delay cells are 28 HB1xp67 and 3 HB2xp67, 16 of them ahead
of scan inputs and 15 ahead of data inputs, among them the scan hop of
run 24's hold miss (``u_store.g_order_upd[1].g_order_rd[2].upd_waits``,
-1.96 to +10.66 ps). No endpoint was left below its target, and the
router did not stop on DRT-1231.

3. Sign-off
===========

Sign-off of the new variant (``signoff.txt``) passed every check that it
ran but ``slack`` and ``goals``, which failed only on the pending rows of
the commit that ran it: the hold miss at FF in both modes and the two
goals, which the layout now meets. Commit 15c839c removes the four rows.
The own checks passed, eight of eight. The figures against run 24 are
listed below, all sign-off's but the SLVT share (``make check-cells``)
and the port registers (``make check-port-skew``).

=====================================  ==================  ==================
Figure                                 Run 24              Run 25
=====================================  ==================  ==================
Setup at SS                            +11.7 ps            +29.1 ps
Hold at SS, TT, FF                     +8.9, +9.2, -2.0    +12.1, +14.3, +10.2
Clock pin slew at TT (limit 60)        38.2 ps             38.2 ps
Worst data slew (limit 300)            269.5 ps at SS      269.5 ps at SS
Port registers from the mean at SS     -20.5 ps            -20.6 ps
Static drop, worse rail                1.46%               1.46%
Power at TT, workload                  111.74 mW           111.74 mW
Leakage at TT                          2.680 mW            2.681 mW
Cells in the final layout              57,103              57,134
SLVT share                             5.1%                5.2%
Wire length                            783,751 um          783,778 um
=====================================  ==================  ==================

The worst setup path at SS is now the address of a state bank's SRAM
(``u_store.g_bank[0].u_bank.beat_index_q[4]`` to
``u_store.g_bank[1].u_bank.u_sram.u_macro/addr_in[6]``), and the worst
hold path at FF a scan hop in the store's read port
(``u_store.u_port[1].count[0]`` to ``u_store.u_port[1].fresh/SI``), both
in ``worst_paths.txt``.

4. What was not checked
=======================

This layout is not the release layout: it was made by a stage run on its
own on an earlier build. Run 26 is the whole flow from a fresh clone.
