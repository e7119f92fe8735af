==========================================
Run 09: Second full pass and sign-off run
==========================================

1. Cause and fix
================

Run 09 takes the changes that the sign-off run of run 08 called for. It was
built in variant ``r09`` with the committed flow (8 threads), and a second
build of the same commit from a fresh clone by ``make signoff`` gave a
byte-identical final database (``6_final.odb``).

The changes are listed below.

- Register arrays are mapped to flops in ``flow/canonicalize.tcl`` before
  synthesis. In run 08 memory sharing had widened them (the tracker's eight
  counts became one 64-bit word) and sign-off's rtl check could not pair
  their flops, so 4,771 next states did not match.
- The M7 and M8 straps are at 5.4 um instead of 10.8 um, for the static
  drop at the descriptor register files.
- The flow repairs with a setup margin of 20 ps and slew and load margins
  of 20%. A hold margin of 15 ps was tried first. It took 2,660 hold
  buffers after the tree, and global routing then overflowed in the north
  band at x = 300 to 318 um (GRT-0116), so the margin is back at 10 ps and
  global routing may end over its adjusted capacity, which detailed
  routing then resolves.
- The input-register ribs lead the mean by 10 ps, bounded at 15 ps at SS.
- The testbench's register-port protocol checks start once the first reset
  has taken effect. Before that change, gate simulation of the new
  synthesized netlist failed from two random start states, because
  csr_ack was high for two cycles while the power-up reset was still in
  the reset synchronizer.

2. Result
=========

The flow's figures are listed below.

===============================  =========================================
Figure                           Value
===============================  =========================================
Cells in the final layout        62,665 logic cells, 49.9% utilization
SLVT share                       4.2% of the logic cells
Setup / hold after the tree      +27.7 / +4.0 ps
Setup / hold after global route  +20.1 / -24.4 ps (u_seq.beat_last)
Global-route overflow            0 after the repairs
Detailed-route violations        0
Flow time, synthesis to GDS      about 100 minutes on 8 threads
===============================  =========================================

Global routing took 44 minutes, against 17 in run 08, because the first
pass needed its extra iterations to clear overflow.

The whole ``signoff run --record`` on run 09 is in ``signoff_run.txt``.
It ends SIGNOFF OPEN: 26 checks passed, slack and electrical are open in
``signoff/pending``, and 6 did not apply. The failures of run 08 that it
no longer has are listed below.

=============  =========================  ===================================
Check          Run 08                     Run 09
=============  =========================  ===================================
rtl            4,771 next states open     PASS
ir             3.28% VDD, 3.55% VSS       2.00% VDD, 2.06% VSS (PASS)
slack          setup -28.3, hold -18.8    setup -41.0 ps (23 endpoints),
                                          hold -17.6 ps at FF (25 endpoints)
electrical     25 slew pins, 8 ports      14 slew pins at SS (worst 433 ps),
                                          6 scan outputs without a buffer
=============  =========================  ===================================

The worst setup path still runs from ``u_pack.read_pointer_q`` through the
fan-out of the W buffer's entry select to ``u_axi.m_axi_wdata``. The worst
hold path ends at ``u_seq.beat_last``, a flop placed 77 um east of the rest
of its gated-clock group, whose leaf buffer reads 120 ps later than its
neighbors at FF.

The slew misses are long wires (about 100 um, 36 fF) driven by buffers of
drive strength 2 and 3 that placement repair inserted.

The own checks on run 09 are listed below.

=============  ======  ==================================================
Check          Result  Figure
=============  ======  ==================================================
scan-sim       PASS    16 chains, 13,739 flops
check-xprop    PASS
check-cells    PASS    49.9% utilization, 4.2% SLVT
check-pins     PASS
port-skew      FAIL    367 port registers up to 36.5 ps early at SS,
                       FF within 20.3 ps
bus-latency    PASS    every bus at its planned stations
=============  ======  ==================================================

The congestion after global route at the plan's places is in
``congestion.txt`` and ``congestion.png``. The busiest band is the south
band's M6 at x = 327 um, at 94.4% (86.7% in run 08).

3. ECO stage
============

``make eco`` now locks every cell whose footprint is unchanged around
legalization, routes again only the nets whose pins changed, and on
DRT-1231 clears the wires of the named cell's nets and routes again. On
run 09 it took two rounds. The flow's extraction read the following.

================  ===========  ===========  ===========
Step              Setup SS     Hold SS      Hold FF
================  ===========  ===========  ===========
Before            -41.0        -11.0        -17.6
Round 1, routed   -38.7        +13.8        +7.4
Round 2, routed   -23.8        +13.8        +8.0
================  ===========  ===========  ===========

Round 1's repair estimated setup at +18.0 ps. That estimate takes the
placement model for every resized net, and it was 57 ps better than the
routed extraction. Each detailed route stopped once or twice on DRT-1231
before it completed. In variant ``r09`` the script file was edited while
the run was still reading it, and the interpreter failed after the last
database write, so that layout was lost. The clean rebuild by
``make signoff`` ran the same committed script to the end (variant
``base_eco``, the same figures), and ``signoff run --only
slack,electrical`` on it read the following (``signoff_eco.txt``).

==============================  ==============================  ==============================
Item                            Run 09                          Run 09 after the ECO
==============================  ==============================  ==============================
Setup at SS                     -41.0 ps, 23 endpoints          -23.8 ps, 7 endpoints
Hold, worst corner              -17.6 ps at FF, 25 endpoints    +8.0 ps, met at every corner
Slew over 320 ps                14 at SS (433 ps), 38 at FF     0 at SS, 18 at FF (327.6 ps)
Scan outputs without buffer     6                               0
==============================  ==============================  ==============================

The remaining setup misses are the W buffer's entry select. The FF slew
misses are scan-enable pins of the pack entries and the tracker, up to
7.6 ps over.

4. Not done
===========

- The whole sign-off run on the ECO layout was not run. When this record
  was written, the clean ``make signoff`` had finished its ECO stage and
  had not reached its own sign-off run.
- The station registers of the beat command are still merged by
  synthesis. A script that split them per bank added 11,865 cells, because
  the gates after them are merged too, and it was not kept.
