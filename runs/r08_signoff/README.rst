==========================================
Run 08: First full pass and sign-off run
==========================================

1. Cause and fix
================

Run 08 is the first layout taken from synthesis to GDS, on the die of RTL
freeze, with scan chains stitched by placement, the clock tree of
``flow/pre_cts.tcl`` and ``flow/post_cts.tcl``, the HB delay cells freed
for hold repair alone, and the AXI read pins spread over 40 um. The whole
``signoff run signoff/psr.toml --record`` was then run on its
``6_final.odb`` and ``6_final.gds`` (variant ``base``), with the own
checks of ``scripts/own_checks.sh``. Its output is in
``signoff_run.txt``, and its figures went to ``runs/signoff.csv``.

2. Result
=========

The flow's figures are listed below (flow timer after each stage).

===============================  =====================================
Figure                           Value
===============================  =====================================
Cells in the final layout        60,493 logic cells (49.4% utilization)
Setup / hold after the tree      +5.4 / +8.8 ps, 971 hold buffers
Global-route overflow            0 on every layer
Detailed-route violations        0
Flow time, synthesis to GDS      72 minutes on 8 threads
===============================  =====================================

The sign-off result is listed below. Of 34 checks, 22 passed, 6 failed
and 6 did not apply.

=============  ======  ===========================================================
Check          Result  What failed
=============  ======  ===========================================================
slack          FAIL    Setup -28.3 ps at SS (37 endpoints), hold -18.8 ps at SS
                       (13), -9.5 ps at TT (9), -14.3 ps at FF (172)
electrical     FAIL    25 pins over the 320 ps slew limit at SS (worst 402 ps),
                       35 at FF (worst 327 ps); 8 scan outputs without a buffer
ir             FAIL    3.28% on VDD and 3.55% on VSS, at the descriptor SRAMs
rtl            FAIL    5 outputs and 4,771 register next states not matched, with
                       683 RTL registers that have no partner in the netlist
structure      FAIL    4 constant AWLEN and ARLEN bits not listed
crossings      FAIL    The shift-mode reset entry matched nothing
=============  ======  ===========================================================

Equivalence with the synthesized netlist, gate simulation of all 9 runs
from 4 starts, LVS, DRC (sampled windows), routing, clocks, power
(171.6 mW at TT) and the constraint checks passed.

The own checks passed for the scan shift, the four-state reset check, the
cell mix (SLVT share 5.5% of the final cells) and the pin sides. Two failed.
At SS, 166 port registers arrived up to 32.2 ps before the mean (the
plan allows 30 ps). The beat command missed by 5.1 ps, because synthesis
merged its 16 bank-station registers into one copy in bank 0, which then
drives bank 15's SRAM across the strip.

The congestion after global route at the plan's places is in
``congestion.txt`` and ``congestion.png`` (written by
``scripts/congestion_map.tcl`` and ``scripts/congestion_map.py``). The
busiest band is the south band at x = 327 um (M6 at 86.7% of its
capacity). ``routing.png`` and ``placement.png`` are the final report's
pictures.

3. Fixes taken
==============

The structure and crossing entries were corrected in
``signoff/psr.toml``. A scripted ECO stage (``make eco``,
``flow/eco.tcl``) was run once on the routed database. With the flow's
extraction loaded it read the same worst slacks as sign-off, buffered the
8 scan outputs, repaired 138 slew violations (123 buffers), 15 setup
endpoints and 532 hold endpoints (415 hold buffers). Detailed routing with
only the 2,163 changed nets removed stopped on a pin without an access
point (DRT-1231), so every net was routed again along the kept guides
(0 violations). The partial sign-off run on that layout is listed below.

================  ===========================  ===========================
Item              Run 08                       ECO round
================  ===========================  ===========================
Setup at SS       -28.3 ps, 37 endpoints       -205.7 ps, 187 endpoints
Hold at FF        -14.3 ps, 172 endpoints      -12.3 ps, 3 endpoints
Slew at SS        25 pins, worst 402 ps        65 pins, worst 602 ps
Load              met                          3 pins over 23.04 fF
================  ===========================  ===========================

The full reroute changed the routes of nets that had met timing, so the
ECO layout is worse, and sign-off reads run 08. The sign-off run on the
ECO layout was stopped after these checks. The static drop needs M7 and M8 straps at 5.4 um
instead of 10.8 um, which a floorplan study reads at 2.00% and 2.06% with
sign-off's load model; that change needs a new run from the floorplan and
was not made in this run.

A second sign-off run on run 08 with the corrected configuration
(``signoff_rerun.txt``) ended SIGNOFF OPEN: 25 checks passed, the record
check matched ``runs/signoff.csv``, and rtl, ir, slack and electrical stay
open in ``signoff/pending``.
