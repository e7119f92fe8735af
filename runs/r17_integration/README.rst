========================================================================
Run 17: new pack select and clock tree stage through routing and the ECO
========================================================================

1. What ran
===========

Run 17 is the first run of the whole flow with the changes made after
release 1.0.1: the pack unit's one-hot entry select rings (commit
707c74c), the clock tree stage that pads early port-register ribs,
applies useful skew and reshapes leaves and branch nets (commits 3b7e996
to caed24c, Run 16 record), and a global route stage whose incremental
routes may end over the adjusted capacity (commit 098f662). The layer RC
stayed at the platform's values. It ran in a checkout of its own at 6
threads, beside other runs, from synthesis on, and then ran the ECO of
``flow/eco.tcl`` at 8 threads. It is not a release run.

===============================  =============  =========================================
Step                             Time (UTC)     Result
===============================  =============  =========================================
``make place PSR_CORES=6``       01:19-01:28    synthesis to detailed placement
``make final PSR_CORES=6``       01:30-02:00    stopped in global routing, see below
``make final PSR_CORES=6``       02:13-03:39    global route again, detailed route, GDS
``signoff run -D variant=base``  03:39-04:00    slack, electrical, clocks and routing
``--only ...``
``signoff run -D variant=``      04:20-04:37  27 checks, section 4
``base_eco --only ...``
``make eco PSR_CORES=8``         03:39-04:20  ``base_eco``, 0 router violations
===============================  =============  =========================================

The first ``make final`` stopped after the repairs of global routing:

.. code-block:: text

   global_route -end_incremental -congestion_report_file .../congestion_post_repair_timing.rpt
   [ERROR GRT-0116] Global routing finished with congestion.
   violation type: Horizontal congestion
   comment: capacity:21 usage:22 overflow:1
   bbox = (317.4900, 77.5200) - (318.0600, 78.0900)

One gcell in the north band, where the spine's clock pads stand, was one
track over the adjusted capacity. The stage's first route may end so
(``-allow_congestion`` in ``GLOBAL_ROUTE_ARGS``), because the layer
adjustments hold back 20 to 50% of each layer's tracks, but the stage's
incremental routes after each repair are run without that flag.
``flow/global_route.tcl`` now adds it to every global route of the
stage, and detailed routing then decides, as after the first route. The
second attempt routed with 0 violations.

2. Results of the flow
======================

The flow's own figures of each stage are listed below, beside run 13's
(ps; setup at SS and hold at FF as the stage's repair reports them).

==================================  ==================  ==================
Figure                              Run 13              Run 17
==================================  ==================  ==================
Synthesized cells (flow count)      47,931              42,866
Cells after global routing          62,275              56,284
Tree stage setup, hold (SS, FF)     +28.7, +4.5         +20.6, +5.8
Global route setup after repair     +20.1               +20.4
Global route hold after repair      -24.4               -6.6
Routed wire length                  851,145 um          795,296 um
Router violations                   0                   0
==================================  ==================  ==================

3. Sign-off of the routed base
==============================

``signoff run signoff/psr.toml -D variant=base -j 6 --only
slack,electrical,clocks,routing --out build/signoff/r17_base`` read the
routed database before the ECO. Its lines are in ``base_signoff.txt``.

.. code-block:: text

   FAIL  slack        29 of 36 items passed
     setup/func/SS: -0.004067 ns, m_axi_rdata[178] to u_axi.r_data[178]$_DFF_P_/D; 2 of 29175 endpoints miss
     hold/func/SS: -0.026635 ns, u_queue.out_data[0][185]$_DFFE_PP_/QN to u_pack.g_entry[1].entry_q[174]$_DFF_P_/SI; 12 endpoints miss
     hold/func/FF: -0.014458 ns, u_pack.capture_last_q$_DFF_P_/QN to u_pack.g_entry[4].entry_q[512]$_DFF_P_/D; 75 endpoints miss
   FAIL  electrical   6 of 13 items passed
     slew/func/SS: 21 pins over; worst _42275_/A 0.5304 ns (at most 0.32), u_unpack.u_qrestore_words_gate.u_icg/SE 0.4325 ns
     port_buffers: 7 ports meet logic with no buffer or pad between: scan_out[10], scan_out[12], scan_out[4] ...
   PASS  clocks       16 of 16 items passed
     slew/func/TT: 49.849 ps (at most 60), u_seq.save_cmd_ver_b[2]$_DFF_P_/CLK
     port_skew/func/SS/clk: 0.035742 ns (at most 0.04445), u_cmdb.cmdb_out[25]$_DFF_P_/CLK
   PASS  routing      6 of 6 items passed

The routed base against run 13's, both read by sign-off, is listed below.

=====================================  ==================  ==================
Figure (sign-off, routed base)         Run 13              Run 17
=====================================  ==================  ==================
Setup at SS                            -41.0 ps, 23 ends   -4.1 ps, 2 ends
Hold at SS                             -11.0 ps, 7 ends    -26.6 ps, 12 ends
Hold at FF                             -17.6 ps, 25 ends   -14.5 ps, 75 ends
Clock pin slew at TT (limit 60)        not read            49.8 ps
Port registers from the mean, SS       not read            35.7 ps
Data slew misses at SS, FF             not read            21, 36 pins
Unbuffered scan outputs                6                   7
=====================================  ==================  ==================

Setup. The pack entry select no longer limits: run 13's worst path
(-41.0 ps) is gone, and the two misses left are AXI read data inputs,
4.1 ps short, whose budget counts from the mean clock arrival.

Hold. The hold misses are scan hops. A register on a plain rib drives the
scan input of a pack entry register, whose gated branch now arrives about
100 ps later (``psr_clock_half_6`` is the extra level that the tree stage
adds to wide gated roots, and the ICG with three gate repeaters comes
before it). At global route the flow's estimate read these within 6.6 ps
of passing, so its repair left them.

Slew. The 21 pins at SS are long nets that global routing estimated
under the limit, and the scan enable of the ICGs (``SE``), which no
repair buffers. The 7 scan outputs have no buffer of their own, which
the ECO adds.

4. ECO
======

The ECO of ``flow/eco.tcl`` (the version of commit caed24c, which still
removes every signal and clock wire and routes the block again from the
guides) ran on the routed base. Its own lines, on the flow's extraction:

.. code-block:: text

   eco: extracted  slow setup     5.89 ps  hold   -26.63 ps
   eco: extracted  fast setup   137.65 ps  hold   -14.46 ps
   eco: 7 scan outputs buffered
   eco: 2792 input port registers, offsets -34.2 to 9.5 ps at the worse corner, means 395.9 and 240.7 ps
   eco: 6 ribs above port registers beyond 20.0 ps
   eco: input port registers now at -21.9 to 8.8 ps
   eco: 13 nets split for slew (13 nets listed, 0 pins not found)
   eco: hold 1     slow setup    15.31 ps  hold     8.07 ps
   eco: hold 1     fast setup   145.34 ps  hold     8.01 ps
   eco: 709 nets changed, 57083 wires removed
   eco: detailed routing left 0 violations
   eco: routed 1   slow setup    11.26 ps  hold     7.12 ps
   eco: routed 1   fast setup   154.79 ps  hold     3.84 ps

The ECO changed 709 of the routed base's 57,436 nets (1.2%), and
still routed all of them again. Routing moved the input port registers up
to 34.2 ps ahead of the mean after the tree stage had set them within
17.4 ps, so the ECO padded six ribs again. The tree stage's pads do not
yet survive routing, for the reason given in the Run 16 record, section 3
(gated clock roots laid on M2 and M3).

``signoff run signoff/psr.toml -D variant=base_eco -j 10 --only ...
--out build/signoff/r17_eco`` ran every check of a whole run except
frozen, antenna, rebuilt, levels, faults and record, because the views
were not built and the figures are not the recorded ones. Its lines are
in ``signoff_eco.txt`` and its worst paths in ``worst_paths.txt``. It
ends SIGNOFF FAIL: 27 checks passed and ``electrical`` failed.

.. code-block:: text

   FAIL  electrical   7 of 13 items passed
     slew/func/SS: 10 pins over; worst u_unpack.qrestore_words[96]$_DFF_P_/SE 0.3247 ns (at most 0.32)
     slew/func/FF: 17 pins over; worst u_unpack.qrestore_words[96]$_DFF_P_/SE 0.3434 ns (at most 0.32)
   PASS  slack        36 of 36 items passed
   PASS  clocks       16 of 16 items passed

The slew misses are the scan enable pins of registers in ``u_unpack``,
up to 23 ps over the limit, on the scan enable tree, which neither the
flow's repairs nor the ECO's slew pass buffer. The figures against
release 1.0.1 are listed below.

=====================================  ===================  ===================
Figure (sign-off, final layout)        Run 14               Run 17
=====================================  ===================  ===================
Setup slack at SS                      +7.8 ps              +11.3 ps
Hold slack at SS, TT, FF               +10.4, +9.7, +3.3    +7.1, +9.9, +3.8
Clock pin slew at TT (limit 60)        59.1 ps              49.0 ps
Port registers from the mean, SS       23.2 ps              37.5 ps
Clock skew                             128.7 ps             110.9 ps
Data slew misses (limit 320 ps)        0                    10 to 17 pins
Power at TT, workload                  111.2 mW             111.6 mW
Static drop VDD, VSS                   1.42%, 1.45%         1.42%, 1.46%
Synthesized cells (sign-off count)     47,911               42,846
Cells in the final layout              62,854               56,616
Cell area                              9,803 um2            9,429 um2
Utilization                            49.9%                49.1%
Wire length                            850,025 um           794,780 um
Coverage, lines and branches           99.8%, 99.8%         99.8%, 99.8%
Mutants, all and control               28 of 30, 18 of 20   28 of 30, 18 of 20
=====================================  ===================  ===================

The worst setup path now runs inside the store, from
``u_store.upd_head_slot[1]`` to ``u_store.upd_drop_pulse`` (+11.3 ps),
and the worst hold path from ``u_cmdb.north_q[96]`` into the store's
order check (+3.8 ps at FF). Against the goals of release 1.1, setup
misses +20 ps by 8.7 ps, hold misses +8 ps by 4.2 ps at FF, and clock
pin slew meets 55 ps.

5. Cells
========

``make cell-breakdown`` on run 17's final database first stopped with 86
cells in no class (``psr_clock_branch_*`` and ``psr_clock_half_*``, the
tree stage's new branch copies and gated root halves), above its bound of
83. Their class was added to ``scripts/cell_breakdown.tcl``, and the
table then added up with no remainder (``cell_breakdown.txt``). The hold
buffers, the cells that the release 1.1 goals count, are listed below
against run 13.

==============================  ==========  ==========
Hold buffers added at           Run 13      Run 17
==============================  ==========  ==========
Clock tree stage                4,776       4,352
Global route                    2,624       1,422
ECO                             134         317
All                             7,534       6,091
==============================  ==========  ==========

The count fell by 1,443. At global route the flow found 1,273 endpoints
with hold misses where run 13's found 2,720. The ECO added 183 more than
in run 13, and the worst misses it repaired were the scan hops into the
pack entry registers (section 3). The final layout holds 56,616 cells
against 62,854, of which 3,367 are clock tree cells against 3,200.

6. Not checked
==============

- Sign-off's rebuilt, levels, faults and record checks did not run, and
  the hand-off views were not built.
- The own checks did not run on this layout.
- The layer RC fit of run 15 was not used.
- Paths through the 20 SRAM macros rest on typical-only views, so their
  slacks are estimates.
