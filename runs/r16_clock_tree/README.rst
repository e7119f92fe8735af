==================================================
Run 16: clock tree fixes moved into the tree stage
==================================================

1. What ran
===========

Run 16 builds the clock tree again on run 13's placement, with the ECO's
two clock fixes (pads on early port-register ribs and useful skew for
failing launch registers) moved into ``flow/post_cts.tcl`` and the tree
reshaped for clock pin slew. The results of synthesis to placement of run
13's variant ``base`` were copied into the build folder, with the
checkout's files dated before them, so that make started at the tree.
Only the tree stage and global routing ran, at 3 threads:

.. code-block:: text

   make cts PSR_CORES=3                                  4_1_cts  8 min 51 s
   make -C $FLOW_HOME -f $FLOW_HOME/Makefile \
     DESIGN_CONFIG=flow/config.mk WORK_HOME=build/flow \
     FLOW_VARIANT=base NUM_CORES=3 DONT_USE_CELLS=... grt  5_1_grt  42 min 59 s

The tree stage at the parent commit was run first on the same copy. Its
log gives the same SHA-1 prefix for the database as run 13's
(``b86bcc1b604fc66f1a2c``), so run 13's tree and global route serve as
the reference below.

The figures in section 3 were read in separate OpenROAD sessions, one
corner each (the SS, FF or TT Liberty of the kit with the macros' typical
views), on the functional SDC as sign-off reads it (``scan_en`` held at
0). Parasitics came from the placement estimate at the tree and from the
global routes after global routing. The SDC was read again after the
parasitics, so that the reference register of the port budgets is chosen
with them. The script of these sessions is not part of the repository.

2. Cause and fix
================

Clock pin slew. The worst clock pins of run 13 (59.1 ps at TT on the final
layout, 56.6 ps at SS at the tree) were write data registers of store
banks 8, 15, 7 and 0. Their leaf buffers drove registers on both sides of
the macro row, up to 48 um from the buffer. Leaves are now cut by band
before they are cut along x, so no leaf crosses the row.

Branch nets. In the pack trees the builder stops at two levels for about
50 clusters, and one BUFx16f drove up to 21 leaf buffers over 115 um.
Their inputs read 108 ps at SS at the tree and 160 ps at TT on the routed
layout. These nets are now cut at 40 um, with a copy of the driver on the
same input net, so every sink keeps its number of stages. A gated root
wider than 80 um gets one level of two buffers, one for each half of its
loads. This added 28 buffers and about 15 ps of insertion delay to every
branch, because the latest branch sets the target of the pads.

Port registers and useful skew. After the SDC is read against the built
tree, a rib above input port registers that lie more than 10 ps ahead of
the mean at SS or FF gets one more pad, kept only where it brings the
rib's port registers closer to the mean. The aim of 10 ps leaves room for
the 9 to 17 ps that routing moved them in run 13. Three ribs got a pad:

.. code-block:: text

   post_cts: pad on psr_clock_rib_7_north_input, its 711 port registers from -17.0 to 4.9 ps now at -2.6 to 13.1 ps
   post_cts: pad on psr_clock_rib_6_north_input, its 94 port registers from -13.9 to 4.2 ps now at 0.0 to 12.5 ps
   post_cts: pad on psr_clock_rib_7_south, its 522 port registers from -15.0 to 5.7 ps now at 0.0 to 14.5 ps

A register that starts a path below the setup margin (20 ps) at SS is then
clocked one or two levels earlier, while its own inputs keep 50 ps and its
clock pin stays within 45 ps of slew. Port registers never move: in the
first attempt the port register ``u_store.upd_cand_bank[0]``, with paths
at -77.1 ps before repair, moved two levels and lay 56 ps ahead of the
mean. Two registers moved:

.. code-block:: text

   post_cts: u_queue.buffer_read_select$_SDFF_PP0_ clocked from clknet_1_0__leaf_psr_clock_rib_5_north_net, paths from it 1.9 to 35.8 ps, its inputs 335.3 ps, clock slew 29.8 ps
   post_cts: u_store.g_bank\[0\].u_bank.beat_index_q\[2\]$_DFF_P_ clocked from clknet_2_0__leaf_psr_clock_rib_4_north_net, paths from it 18.8 to 53.2 ps, its inputs 577.1 ps, clock slew 21.0 ps

The SDC is then read again, so that the budgets count from the new mean,
and only then does repair run. ``u_pack.read_pointer_q[1]``, the start of
run 13's worst path, was above the margin at the tree and did not move.

ECO. The useful skew and pad parts of ``flow/eco.tcl`` stay, as the
fallback for what routing moves after the tree. They act only on port
registers beyond 20 ps and on launches below 15 ps, and now log how many
they found. Input port registers no longer move there either. The ECO did
not run on this tree.

3. Results
==========

The figures at the tree stage, with the placement estimate, are listed
below (ps).

=====================================  ===================  ===================
Figure                                 Run 13               Run 16
=====================================  ===================  ===================
Setup WNS at SS, FF                    +28.7, +167.4        +27.2, +170.0
Hold WNS at SS, FF                     +10.1, +4.5          +10.9, +1.5
Clock skew at SS, FF                   53.3, 45.1           53.3, 41.9
Port registers from the mean, SS       -19.6 to +16.2       -13.6 to +10.2
Port registers from the mean, FF       -7.4 to +19.1        +2.9 to +16.1
Worst register clock pin slew, TT      53.7                 29.0
Worst register clock pin slew, SS      56.6                 32.1
Worst SRAM and gate clock pin, SS      42.9, 36.6           42.7, 36.6
Clock buffer inputs over 55 ps, SS     453 (worst 108.0)    12 (worst 73.9)
Logic cells                            59,199               59,509
Clock tree buffers                     3,246                3,425
Other buffers, delay cells             6,504, 4,776         6,506, 4,905
=====================================  ===================  ===================

The figures after global routing and its repairs, with the global-route
parasitics, are listed below (ps).

=====================================  ===================  ===================
Figure                                 Run 13               Run 16
=====================================  ===================  ===================
Setup WNS at SS, FF                    +5.3, +138.6         +1.8, +160.6
Hold WNS at SS, FF                     +10.3, -24.2         -0.7, -25.0
Clock skew at SS, FF                   131.3, 115.0         135.1, 116.0
Port registers from the mean, SS       -28.9 to +2.3        -28.3 to +12.9
Port registers from the mean, FF       -14.2 to +11.9       -8.1 to +20.3
Worst register clock pin slew, TT      73.9                 34.0
Worst register clock pin slew, SS      76.0                 37.0
Global-route overflow                  0                    0
Logic cells                            62,275               62,726
Clock tree buffers                     3,246                3,425
Other buffers, delay cells             9,582, 4,774         9,726, 4,902
=====================================  ===================  ===================

The flow's own logs, with ``scan_en`` free, end the tree stage at setup
+25.5 ps and hold +0.2 ps (run 13: +27.7 and +4.0) and global routing at
setup +20.5 ps and hold -25.6 ps (run 13: +20.1 and -24.4). Their main
lines are in ``excerpts.txt``, and some are shown below:

.. code-block:: text

   post_cts: slow setup   25.5 ps  hold   10.9 ps  register arrival  349.3 to  402.5 ps, skew  53.3 ps
   post_cts: fast setup  168.7 ps  hold    0.2 ps  register arrival  203.4 to  245.4 ps, skew  41.9 ps
   post_cts: worst register clock pin slew  32.1 ps at u_store.g_bank\[0\].u_bank.write_data\[39\]$_DFF_P_
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.
   [INFO RSZ-0032] Inserted 214 hold buffers.
       final |       0 |     214 |            0 |    +0.9% | -25.552 | -47.351 | u_pack.g_entry[3].entry_q[457]$_DFF_P_/SI

The clock pin slew at TT falls by half at both stages. Setup and hold at
global routing do not improve. The worst setup path runs from the input
``gd_desc_ready`` to the port register ``u_queue.out_data[0][154]``
(+1.8 ps), the next ones also start at input ports (``cp_upd_valid``,
``m_axi_rdata``), and an input path loses whatever its capture register
lies ahead of the mean. The worst hold ends are scan inputs of pack entry
registers. ``u_pack.read_pointer_q[1]`` has +19.1 ps at SS after global
routing (run 13: +14.1 ps).

4. Cause left open
==================

From the tree to global routing the mean arrival at SS moves 37 ps later
(run 13: 38 ps), and the latest pack entry registers end up 93 ps after it
(run 13: 77 ps), so the port registers, most of them on ribs, end up ahead
of it. The roots of the pack entry trees are routed on M2 and M3 along most of
their length, although the database holds M4 to M7 as the clock layers.
The root of ``u_pack.g_entry[3]``'s tree has 21.6 fF of wire with the
placement estimate and 41.5 fF after global routing, and the buffer that
it drives reads 272 ps of slew at SS. A global route of the tree's
database without the stage's repairs put the same 7 pack roots on M2 and
M3, so the cause is the initial global route and not the incremental
repairs. Run 13's global route has 9 such nets. The routing layer setting
and the global-route adjustments are outside this change.

5. What was not checked
=======================

- Detailed routing, extraction, the ECO on this tree and sign-off were not
  run, so no figure here is sign-off's. The clock pin slew at TT on a
  routed layout of this tree is not known.
- The shift mode was not timed.
- Run 13's final layout was read at TT for its worst clock pins only
  (59.1 ps at ``u_store.g_bank[8].u_bank.write_data[0]``, as sign-off
  found).
- Every timing figure through the macros is an estimate, because their
  Liberty views are typical only.
