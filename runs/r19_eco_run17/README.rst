==============================================================
Run 19: incremental ECO on run 17's routed block, and its causes
==============================================================

1. What ran
===========

Run 19 is the ECO of ``flow/eco.tcl`` at commit 8444e33 (the incremental
ECO of run 18: only nets whose pins changed are routed again) on run 17's
routed ``base`` database, which run 17 had given only to the earlier ECO
that routes the whole block again. It ran in a checkout of its own at 4
threads (``make -f flow/flow.mk eco PSR_CORES=4``, 05:55 to 07:03 UTC),
beside other runs. It is not a release run.

``signoff run signoff/psr.toml -D variant=base_eco -j 4 --only
routing,slack,electrical,clocks`` then read the result. Its lines are in
``signoff_eco.txt`` and the ECO's own lines in ``eco_lines.txt``.

2. Results
==========

.. code-block:: text

   eco: extracted  slow setup     5.89 ps  hold   -26.63 ps
   eco: extracted  fast setup   137.65 ps  hold   -14.46 ps
   eco: hold 1     slow setup    15.31 ps  hold     8.07 ps
   eco: hold 1     fast setup   145.34 ps  hold     8.01 ps
   eco: 709 of 57796 signal and clock nets changed (1.23%)
   eco: 365 of 59388 cells changed (0.61%): 361 added, 3 resized, 0 moved, 1 removed
   eco: detailed routing left 1108 violations after 59.4 minutes
   eco: 22 kept wires changed by the router, 745 nets routed again in all (1.29%), 108265 patches on kept nets
   eco: routed 1   slow setup    16.20 ps  hold     8.31 ps
   eco: routed 1   fast setup   146.26 ps  hold     6.86 ps
   eco: routed 1 slew misses 13, capacitance misses 0

=====================================  ===================  ===================
Figure (sign-off)                      Run 17, full         Run 19, incremental
                                       re-route             routes
=====================================  ===================  ===================
Nets routed again                      all (709 changed)    745 (1.29%)
Setup slack at SS                      +11.3 ps             +16.2 ps
Hold slack at SS, TT, FF               +7.1, +9.9, +3.8     +8.3, +10.4, +6.9
Clock pin slew at TT (limit 60)        49.0 ps              50.2 ps
Port registers from the mean, SS       37.5 ps              38.4 ps
Data slew misses (limit 320 ps)        10 to 17 pins        13 pins at FF
Routing check                          pass                 pass
=====================================  ===================  ===================

The router started three times: it stopped twice on a pin without an
access point (DRT-1231), on ``u_store.g_bank[14].u_bank.capture_data[25]/SE``
and ``u_store.g_return[1].g_side[0].half[3]/SI``, cells that the ECO had
not changed, and the ECO then removed those cells' wires and started
again. The router's own final list held 1,108 markers; sign-off's
routing check passed. The ECO changed 1.23% of the nets, above the 1%
that the release asks for, mostly for the 361 hold buffers.

3. The slew misses
==================

All 13 misses are scan enable pins of ``u_unpack.qrestore_words``, 12.7 ps
over the limit at worst. Before routing, the ECO's own count was 0. The
ECO's ``repair_design`` had moved 67 of the 69 loads of the scan enable
net that reached them behind a new BUFx24, and the new net of 68 loads
over 31 um was timed with the placement estimate. ``estimate_slew.tcl``
reads the slew at two of these pins on the ECO layout:

=========================================  ==========================
Parasitics                                 Slew at qrestore_words[110]/SE
=========================================  ==========================
Flow's extraction (equal to sign-off's)    332.7 ps
Placement estimate, platform wire RC       137.1 ps
Placement estimate, resistance x 1.5       179.8 ps
Placement estimate, resistance x 2         231.0 ps
Resistance x 2, capacitance x 1.2          237.6 ps
Resistance x 3, capacitance x 1.2          344.9 ps
=========================================  ==========================

(Larger of the two values that ``report_slews`` prints for the rising
edge.) The estimate reads these nets 2.4 times too kind, which is why
neither the flow's repairs nor the ECO saw them. Two changes followed
(commits 2d40079 and ea077d6): the flow now builds the scan enable tree
by location after stitching, with at most 16 pins on a leaf net within a
12 um tile (974 leaf nets, widest 19.2 um, under 1,039 buffers on run
17's placement), and the ECO estimates the nets that it makes at twice the
platform's wire resistance and 1.2 times its capacitance while it
repairs slew.

4. Clock layers in global routing
=================================

The Run 16 record (section 4) found gated clock nets on M2 and M3 after
global routing, although M4 to M7 are set as the clock layers.
``clock_guides_route.tcl`` routes run 17's tree database again as the
flow does, and ``clock_guides_layers.tcl`` sums the clock guides by layer
and by net kind on the flow's ``5_1_grt.odb``:

- Routed with timing loaded, as in the flow: 12,983 um of clock guides
  on M2 and 12,179 um on M3; the same with ``-critical_nets_percentage
  0``. Routed from the database alone, without Liberty: 6 um on M2 and
  44 um on M3.
- On run 17's ``5_1_grt.odb``, 42,709 um of the M2 and M3 clock guides
  belong to leaf nets (nets that drive a register's clock pin) and
  3,525 um to all other clock nets, most of that at pin access.

The global router gives the clock layers only to clock nets that drive no
register clock pin, and it knows a register clock pin from its Liberty
view, so leaf nets route on the signal layers. The tree stage estimates
every clock wire at M5's resistance (``flow/layer_rc.tcl``), which is why
the clock moves later after global routing. This is left as found.

5. Global route budgets
=======================

On run 17's ``5_1_grt.odb`` with the global-route estimate, the flow's own
SDC as written by the stage read setup +10.9 ps; read again with the
reference register taken at the routed mean, as sign-off takes it, it read
+1.1 ps on ``m_axi_rdata[178]`` to ``u_axi.r_data[178]``, the path on
which sign-off of the routed block read -4.1 ps. The global route stage
now reads the SDC again after its first route (commit eba5ac2).
