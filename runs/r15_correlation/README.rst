===================================================================
Run 15: flow timing against sign-off's on run 13's routed ``base``
===================================================================

1. What ran
===========

Run 15 times one layout three ways and compares the slacks endpoint by
endpoint: the routed database of variant ``base`` from run 13, before the
ECO (``6_final.odb``, MD5 78b4d28db7cfac7693ffa2847406fdcf, and its
global route database ``5_1_grt.odb``). Sign-off reads this layout at
-41.0 ps of setup at SS and -17.6 ps of hold at FF, while the flow's log
read +20.1 ps of setup after its repair at global route. No flow stage was
run again. The tools were OpenROAD 26Q2 of the installed
OpenROAD-flow-scripts and signoff 1.6d.

The runs are listed below, each with its command. Every openroad run
loads the functional SDC with ``::clock_tree_built`` set and ``scan_en``
held at 0, as sign-off reads it, and times recovery, removal and inferred
clock gating checks as sign-off does.

=========================  =================================================================  ==========================================
View                       Command                                                            Parasitics
=========================  =================================================================  ==========================================
Sign-off's own             ``signoff run signoff/psr.toml -D variant=base -j 4``              its own extraction
                           ``--only slack --out build/signoff/base_slack``
(c) Sign-off's SPEF        ``make -f scripts/correlate.mk correlate-signoff``                 ``SS.spef`` and ``FF.spef`` of the run
                                                                                              above, one corner a session
(b) Routed, flow SPEF      ``make -f scripts/correlate.mk correlate-routed``                  ``base/6_final.spef``, both corners in one
                                                                                              session, read per corner
(a) Global route, release  ``make -f scripts/correlate.mk correlate-estimate``                ``estimate_parasitics -global_routing``,
                           ``PSR_CORR_RC=<release layer_rc.tcl>``                             layer RC of commit d488d84
                           ``PSR_CORR_ESTIMATE=estimate_release``
(a) Global route, fitted   ``make -f scripts/correlate.mk correlate-estimate``                the same, layer RC of section 4
Joined table               ``make -f scripts/correlate.mk correlate-table``                   
=========================  =================================================================  ==========================================

Each run reports the 200 worst setup endpoints at SS and the 200 worst
hold endpoints at FF of (c), with slack, data arrival, required time and
the clock arrival at launch and capture, through
``scripts/correlate_timing.tcl``. ``scripts/correlate_timing.py`` joins
them by endpoint and splits each difference into its causes
(``correlation.txt``). The release layer RC was written out of commit
d488d84 with ``git show`` into ``build/corr``. A run took 1 to 2 minutes
at 1 or 2 threads, and sign-off's slack check 231 s at 4.

2. Sign-off reproduced
======================

View (c) equals sign-off's own figures on all 400 endpoints. The table
script compares every endpoint with sign-off's slack list and fails
beyond 1 ps.

================  ========  ==========  =========  ===========
Check             Mean      Mean abs.   Worst      Within 5 ps
================  ========  ==========  =========  ===========
Setup at SS       0.00 ps   0.00 ps     0.00 ps    200 of 200
Hold at FF        0.00 ps   0.00 ps     0.00 ps    200 of 200
================  ========  ==========  =========  ===========

Two details had to match first. The SDC chooses each port budget's
reference register from the clock arrivals it finds when it is read, so
the script sets the parasitics before it reads the SDC, and sets them
again afterwards. With both corners in one session the SDC picks another
register than sign-off does with each corner alone, so view (c) loads one
corner a session. The first version of the script read the SDC first and
missed by up to 34 ps on the port paths. The check was seen to fail on a bad input,
``make -f scripts/correlate.mk correlate-table-bad``, which takes the
fitted global route estimate for the reference:

::

   correlate: FAIL setup: reference differs from sign-off by +55.13 ps (tolerance 1.0 ps)
   correlate: FAIL hold: reference differs from sign-off by -27.74 ps (tolerance 1.0 ps)

The derate and uncertainty lines of every run's effective SDC are
identical to sign-off's (10 lines: 5% early and late on cells and nets,
10% on the two SRAM masters, 25 ps setup and 8 ps hold uncertainty).

3. Difference by cause
======================

3.1 Routed view
---------------

The flow's own ``6_final.spef`` is byte-identical to sign-off's SS, TT and
FF SPEF apart from the date line. Sign-off extracts with the same
``rcx_patterns.rules`` and sets the cut resistances to the values the
flow's database already holds (17.2 ohm on V1 to V3, 11.8 on V4 and V5,
8.2 on V6 and V7, 6.3 on V8). View (b) therefore differs from (c) only by
the two-corner session, in which the port budgets count from another
reference register: at most +0.16 ps at SS and -0.46 ps at FF.

3.2 Global route estimate
-------------------------

The split of (a) - (c) is given below, in ps, as the mean over each
check's 200 endpoints, where a positive figure is an estimate more
optimistic than sign-off. Of the 200 setup endpoints, 181 start at an input port
(``m_axi_wready`` 105, ``gd_desc_ready`` 63), so their launch clock is the
arrival at the port budget's reference register. The hold endpoints all
start at registers but one.

====================================  ===========  ===========  ===========  ===========
Cause                                 Setup SS     Setup SS     Hold FF      Hold FF
                                      release      fitted       release      fitted
====================================  ===========  ===========  ===========  ===========
Clock, port reference register        -26.4        -19.9        +0.1         +0.1
Clock, trunk (17 nets)                +23.9        +22.1        +5.2         +5.3
Clock, rest of the tree               +8.8         +5.0         +0.5         +3.9
Clock reconvergence pessimism         +0.1         +0.2         +0.5         +0.3
Library setup and hold time           0.0          0.0          -0.1         0.0
Clock uncertainty                     0.0          0.0          0.0          0.0
Data path wire delay                  +6.0         +5.0         +0.1         +0.1
Data path cell delay                  -3.6         +0.1         +1.5         +0.8
Another worst path through the end    +1.2         +0.9         +0.7         +0.6
Total, mean                           +10.0        +13.4        +8.5         +11.0
Total, worst endpoint                 +65.1        +62.1        +31.2        +31.6
====================================  ===========  ===========  ===========  ===========

Layer R and C. The platform's values, which the release sourced, put
46.2 ohm/um on M2 where the rules give 29.7, and 0.176 fF/um on M6 where
the extraction averages 0.219. Against the extraction of the same nets
they read driver-to-load resistance 7.3% low and net capacitance with a
14.4% spread (section 4). Replacing them with the fitted values moves the
mean by 3.4 ps at SS and 2.5 ps at FF, towards optimism: the release
values were slightly pessimistic and hid part of the two causes below.

Routed detours. Over the 18,667 nets of the fit (section 4) the
estimate's route is 5% longer than the detailed route (669.5 against
636.2 mm) and 47% longer on M2, so detours in the usual sense are
negative. The wire delay that the estimate misses lies in the topology of
high-fanout nets that stay on M2 and M3. The detailed route chains their
loads with 1.7 to 2.2 times the estimate's vias, so the worst path's load
sees up to 2.1 times the estimate's resistance. The top contributors of
the setup list are these nets, with the delays as the fitted estimate
minus sign-off:

==========  =====  ===========  ===========  =====  ============  ==========  ============
Net         Loads  Length (um)  Vias         Paths  Load R (ohm)  Wire delay  Driver delay
                   est / route  est / route         est / route   (ps)        (ps)
==========  =====  ===========  ===========  =====  ============  ==========  ============
net14303    96     108 / 65     131 / 294    7      949 / 2003    -47.3       +5.5
net13217    84     184 / 126    208 / 356    15     2091 / 2742   -12.8       +1.8
net13170    54     117 / 80     114 / 215    23     783 / 1399    -12.1       +1.7
net11952    38     58 / 38      64 / 114     40     621 / 1168    -12.6       +2.2
net20008    94     137 / 84     160 / 282    40     804 / 1079    -5.6        -10.8
==========  =====  ===========  ===========  =====  ============  ==========  ============

net14303 (``place14304``, a BUFx10 that carries a buffered copy of
``u_pack.read_pointer_q[1]`` to 96 loads) sits on seven of the setup
paths, among them the worst, to ``u_axi.m_axi_wdata[325]``. There the
release estimate put 40.6 ps of wire in front of ``_47362_/A``, and
sign-off puts 88.2 ps.

Clock wire. Every capture register's clock arrives later in the estimate,
by 36.5 ps at SS with the release values and 30.8 ps with the fitted ones.
Most of it is on the 17 trunk nets, which the tree script routes with
double spacing on M4 to M7 (non-default rule ``psr_clock_trunk``). The
estimate does not model the rule and reads their capacitance 45% high
(252 against 174 fF in all), so the root net alone reads 20.7 fF against
14.7. On the port paths the reference register is late by almost as much
as the capture register, and what is left reaches the slack as +5 to
+9 ps. ``set_wire_rc -clock -layer M5`` plays no part here: the global
route estimate takes every net, clock nets too, from its own layers.

Derates and uncertainty are identical in all runs, and the library
setup and hold times and the reconvergence credit move by less than 0.5 ps
on average.

4. Layer RC fit
===============

``scripts/fit_layer_rc.py`` writes the generated block of
``flow/layer_rc_fit.tcl`` (``make -f scripts/correlate.mk layer-rc-layers
layer-rc-fit``). It times the global route estimate of ``5_1_grt.odb``
with unit RC on one layer at a time (``scripts/estimate_layers.tcl``),
which gives each connection's wire per layer in the estimate's own route,
and fits per layer:

- R to the extracted driver-to-load resistance of 55,890 loads of 18,667
  nets (nets of 5 um and more, the 17 trunk nets left out), with the
  cuts at the kit's resistance;
- C to the extracted capacitance of the same nets.

The cuts stay at the kit's values because ``set_layer_rc`` writes them
into the database, where the flow's own extraction reads them, and the
flow's SPEF must stay equal to sign-off's. A free fit would put them at
1.62 times the kit's. The fitted values are listed below beside the
platform's and the rules' (R in ohm/um, C in fF/um).

=======  ==========  ========  =====  ==========  ===================  =====
Layer    R platform  R rules   R fit  C platform  C per routed um      C fit
=======  ==========  ========  =====  ==========  ===================  =====
M2       46.23       29.71     43.78  0.1845      0.1648               0.1212
M3       36.33       31.29     46.35  0.1540      0.1604               0.1569
M4       20.31       18.04     20.41  0.1894      0.1997               0.2024
M5       19.30       18.99     15.23  0.1716      0.1514               0.1463
M6       11.86       11.88     11.66  0.1761      0.2188               0.2187
M7       12.53       12.51     8.44   0.1470      0.1549               0.1514
=======  ==========  ========  =====  ==========  ===================  =====

The rules' own values were tried first, in a first version of the
generator: resistance per um from the rules' tables and capacitance per
um of routed wire. They read the extracted driver-to-load resistance
23.0% low, and at global route the setup list came out +22.2 ps
optimistic on average and +70.6 ps at worst. The rules' resistance itself
holds on the routed layout: an ad hoc fit (not committed) of the routed
nets' total extracted resistance to their routed wire and vias gave 29.8
and 31.6 ohm/um on M2 and M3 and 17.5 ohm per via.

The estimate's error against the extraction, over the fitted nets, is
listed below for each set of values.

================  ========================  ===================
Values            Driver-to-load R          Net C
                  bias, spread              bias, spread
================  ========================  ===================
Platform          -7.3%, 15.5%              -0.5%, 14.4%
Rules             -23.0%, 24.4%             +4.1%, 11.4%
Fitted            -3.4%, 14.5%              -1.1%, 11.4%
================  ========================  ===================

The effect on the 400 endpoints, with the figures in ps and positive
where the estimate is more optimistic than sign-off, is listed below.

========================  ==========  ==========  ==========  ==========
Global route (a) - (c)    Setup SS    Setup SS    Hold FF     Hold FF
                          release     fitted      release     fitted
========================  ==========  ==========  ==========  ==========
Mean                      +10.0       +13.4       +8.5        +11.0
Mean absolute             10.9        13.5        8.9         11.3
Worst                     +65.1       +62.1       +31.2       +31.6
Within 5 ps               59          89          57          55
Worst slack of the run    +2.8        +6.9        -24.2       -15.1
========================  ==========  ==========  ==========  ==========

Sign-off's worst slacks are -41.0 ps (setup, SS) and -17.6 ps (hold, FF).
The fit brings the estimate's parasitics closer to the extraction and
more of the setup endpoints within 5 ps, and the worst setup difference
falls by 3 ps, but the mean difference grows by 3.4 ps at SS and 2.5 ps
at FF. The global route estimate does not come within 5 ps of sign-off
with any layer values, because its two largest causes, the trunk's rule
and the chained high-fanout nets on M2 and M3, are not layer properties.

5. Flow changes proposed
========================

The routed view (b) is within 0.5 ps of sign-off on all 400 endpoints,
so a flow stage that times the detailed route with the kit's extraction,
read per corner, and reads the SDC again afterwards, sees what sign-off
sees. ``flow/eco.tcl`` already does this on ``6_final.spef``, and its
first line reads sign-off's figures of this layout (-41.0, -11.0 and
-17.6 ps in run 11's record). The proposal is to run
that repair inside the flow, after detailed routing, with these lines in
``flow/config.mk``:

::

   # Setup and hold repair on the kit's extraction of the detailed route
   export POST_DETAIL_ROUTE_TCL = $(PSR_ROOT)/flow/post_route.tcl

The hook would extract with ``define_process_corner -ext_model_index 0
X`` and ``extract_parasitics -ext_model_file $::env(RCX_RULES)``, write
the SPEF, read it with ``read_spef -corner slow`` and ``-corner fast``,
set ``::clock_tree_built``, source ``$::env(PSR_SDC_FUNC)`` and read the
SPEF again, then repair setup and hold with
``est::set_parasitics_src placement`` as ``flow/eco.tcl`` does, and route
the changed nets incrementally. The hook is not written and was not run.

Until then the repair at global route works on an estimate that is, on
these endpoints, 10 to 13 ps optimistic at SS and 8.5 to 11 ps at FF on
average, with up to 65 ps on paths through high-fanout nets on M2 and M3. A fanout limit
in the functional SDC, so that repair splits those nets before global
routing, would remove the largest single error. It was not tried.

6. Not checked
==============

- The fitted values were not adopted. The flow still reads the platform's
  values through ``flow/layer_rc.tcl``, because on these endpoints the
  fitted set reads setup and hold 3.4 and 2.5 ps further on the optimistic
  side, which the flow's repair at global route would then leave unrepaired.
  The fitted set is kept as ``flow/layer_rc_fit.tcl`` for the correlation
  runs. It was not run through the flow. It
  changes placement and clock tree estimates as well (signal wire 26.3
  ohm/um and 0.176 fF/um instead of the platform's 32.3 and 0.173, and M5
  for clock nets at 15.2 ohm/um and 0.146 fF/um instead of 19.3 and
  0.172), and the flow's own drop analysis reads the layer resistance from
  the database. Sign-off's ``ir`` check takes the kit's resistances
  whatever ``set_layer_rc`` wrote.
- The fit was made and judged on the same database. No second layout
  tested it.
- Only setup at SS and hold at FF in the functional mode were compared;
  TT, the shift mode and the placement estimate that ``flow/post_cts.tcl``
  balances the tree with were not.
- The flow's +20.1 ps after repair at global route came with ``scan_en``
  free and the port budgets' reference registers chosen after clock tree
  synthesis. View (a) of the same database reads +2.8 ps with sign-off's
  SDC reading. The difference between the two was not split.
- Paths through the 20 SRAM macros rest on typical-only timing views in
  every view, so their slacks are estimates.

``correlation.txt`` is the table script's output, ``fit_layer_rc.txt`` the
generator's, and ``signoff_slack.txt`` the sign-off run's, with its
output folder shortened to ``build/signoff/base_slack``.
