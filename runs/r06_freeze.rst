==========================================
Run 06: Die at RTL freeze, first placement
==========================================

1. Cause and fix
================

RTL was frozen with the tracker's offer entries restructured, and the die
was rebuilt for 46% utilization (423.36 x 105.84 um, doc/plan.rst section
5). The power grid stopped on the new die with PDN-0179, because the M7
offset search landed an M7 strap of the other net over the bands' M5
pairs, and the single M5 to M8 via stack could not pass it. The search in
``flow/pdn.tcl`` now also keeps M7 pairs clear of the M5 pairs (M7 offset
6.416 um).

2. Result
=========

Placement, clock tree and global route were run from synthesis in variant
``base``. The figures are listed below (flow timer, SS for setup, FF for
hold, ideal clock at placement).

=============================  ==================
Figure                         Value
=============================  ==================
Cells at placement             51,294
Flip-flops                     13,739
Standard-cell area             8,343 um2
Utilization at placement       46.5%
SLVT share                     4.7%
Setup WNS at placement         0 (worst +32.7 ps)
Hold WNS at placement          -14.1 ps
Setup / hold after the tree    +1.6 / +9.8 ps
Hold buffers after the tree    5,914
Global-route overflow          1,616 (GRT-0116)
=============================  ==================

The whole overflow lay in the north-east corner (x above 400 um, y above
74 um): 1,106 horizontal and 510 vertical. That corner of 884 um2 held the
``m_axi_r*`` pins, 556 flip-flops and 2,363 hold buffers. A hold path into
``u_axi.r_data[132]`` at FF shows why. Its register is clocked 37.5 ps
after the mean arrival that the port delays count from (60 ps at SS),
because rib 7 north carries about 700 sinks under three buffer levels, so
each R input needed four hold buffers.

::

   197.56 ^ u_store.g_bank[13].u_bank.capture_data[16]$_DFF_P_/CLK  (mean reference)
   235.09 ^ u_axi.r_data[132]$_DFF_P_/CLK
     5 hold buffers on m_axi_rdata[132], slack +28.5 ps after repair

3. What is open
===============

The port registers' arrival must come within 30 ps of the mean at SS and
FF, which sign-off also requires, and the R pins are spread over 40 um of
the east edge for the next run. The run had no scan chains. Detailed
routing was not reached.
