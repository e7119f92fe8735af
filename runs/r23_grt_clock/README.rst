=================================================================
Run 23: clock detours in global routing, and the resistance order
=================================================================

1. What ran
===========

Commit e84e588 was built again to the tree stage (``make cts``, 8
threads, 20 minutes). Its tree stage reads the same figures as run 22's
(setup +12.1 ps at SS, hold +9.4 ps at FF, register clock pin slew
40.8 ps), so the database is run 22's. Its ``4_cts.odb`` was then routed
globally outside the flow, with the stage's own ``global_route.tcl`` (so
the SDC is read again after the route), in four ways:

=================================  =======  ==============================================
Route                              Threads  Script
=================================  =======  ==============================================
Stock order, clocks on M4 to M7    4        ``clock_lengths.tcl``
Clocks allowed on M2 to M7         3        ``grt_experiment.tcl``, ``PSR_EXP_CLOCK_LAYERS=M2-M7``
Resistance-aware order             3        ``grt_experiment.tcl``, ``PSR_EXP_ARGS=-resistance_aware``
Clock nets alone, then the rest    3        not kept (below)
=================================  =======  ==============================================

No repair ran after these routes, and no detailed route. The figures are
the flow's global route estimate, not sign-off's.

2. Cause
========

Run 22's stuck hold endpoint sat behind a late gated branch. The lengths
of the clock nets above the leaves show why: the congestion passes of
global routing detour them, because they may use only M4 to M7 and have
no priority over the signal nets. Over the 115 trunk, gated root and half
nets the stock route laid 8,448 um of wire on 5,898 um of half-perimeter.
The worst are listed below (um).

========================================  ==============  =======  ==========  =================
Net                                       Half-perimeter  Stock    M2 to M7    Resistance-aware
========================================  ==============  =======  ==========  =================
``clknet_0_u_unpack.restore_data_clk``    105.5           344.3    254.2       126.5
``clknet_0_u_seq.command_clk``            47.9            263.3    189.8       60.4
``clknet_0_u_pack.capture_clk``           96.4            217.2    150.5       111.2
``psr_clock_half_20_net``                 84.4            236.6    159.6       102.0
``psr_clock_half_26_net``                 73.9            123.7    192.1       93.5
========================================  ==============  =======  ==========  =================

On the stock route the stage from ``clkbuf_0_u_unpack.restore_data_clk``
to ``psr_clock_half_26`` reads 131.4 ps at FF on 60 fF of wire, and the
worst hold path runs into that branch:

.. code-block:: text

   2   60.15   12.43   18.85  171.50 ^ clkbuf_0_u_unpack.restore_data_clk/Y (BUFx16f_ASAP7_75t_L)
   2   22.98   21.94  131.37  302.87 ^ psr_clock_half_26/Y (BUFx16f_ASAP7_75t_L)
   ...
                                 -97.95   slack (VIOLATED)

The detour is in the guides that detailed routing follows, so it is not
an error of the estimate alone. Run 17's sign-off found the pack unit's
gated branches about 100 ps late on its routed block (Run 17 record,
section 3).

3. Results
==========

Each route's reading with the SDC read again is listed below (ps, setup
at SS and hold at FF, as the stage prints them, and the hold endpoints
below zero at FF).

=================================  ===========  ==========  ==============  ============  ===============
Route                              Setup        Hold        Hold endpoints  Wire length   Route time
                                                            below 0         (um)
=================================  ===========  ==========  ==============  ============  ===============
Stock order                        -171.4       -116.0      720             921,015       11 min 12 s
Clocks on M2 to M7                 -90.7        -60.8       1,297           916,554       7 min 0 s
Resistance-aware order             -8.3         -3.0        4               911,437       14 min 52 s
=================================  ===========  ==========  ==============  ============  ===============

All three routes ended with no overflow. The resistance-aware order
routes clock nets first, and it left four hold endpoints below zero, all
``u_pack.g_entry[2].entry_q`` within 1.1 ps. Run 22's stage, at 8
threads, had read -81.7 and -59.8 ps after its stock route, so the stock
figures move with the thread count, but the detours and the size of the
change do not rest on it.

The fourth way, routing the 2,231 clock nets alone with
``set_nets_to_route`` and then every other net as an incremental route
(each marked by disconnecting and connecting one pin), crashed with a
segmentation fault in the incremental route and was dropped.

4. Fix and what was not checked
===============================

``flow/config.mk`` sets ``ENABLE_RESISTANCE_AWARE = 1``, which adds
``-resistance_aware`` to the stage's first route and to its incremental
routes (commit 8981f52). The ECO's incremental route is unchanged. The
stage's repairs, detailed routing and sign-off on such a route were not
part of this run; run 24 is the first whole run with it.
