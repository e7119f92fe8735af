==================================================================
Run 11: one uninterrupted make signoff from a fresh clone, PASS
==================================================================

1. What ran
===========

Run 11 is ``make signoff SIGNOFF_FLAGS=--record`` in a fresh clone of
commit 239485c, at 8 threads, with an empty ``build/``. It ran once from
start to end at that commit, with no stage brought forward or repeated:

=============================  ===========  ===========================
Stage                          Time (UTC)   Result
=============================  ===========  ===========================
Synthesis to GDS (``base``)    08:20-10:04  6_final.odb, 6_final.gds
ECO (``base_eco``)             10:04-10:59  0 router violations, GDS
Hand-off views                 10:59-11:04  ``build/views``
``signoff run --record``       11:04-11:28  SIGNOFF PASS
Own checks                     11:28-11:35  own checks: PASS
=============================  ===========  ===========================

The times are those of each stage's last files, on 2026-12-25. The
final database of ``base`` is byte-identical to run 09's, and the final database of
``base_eco`` is byte-identical to the one that ``make eco`` at commit
08c8b98 wrote on run 09 (variant ``r09_eco`` of run 10's record), so the
flow and the ECO repeat exactly at 8 threads.

2. ECO
======

``flow/eco.tcl`` made one round on the routed database of ``base``. Its
log reads the same figures as run 10's, whose input was the same (ps):

======================================  ==========  ========  ========
Step                                    Setup SS    Hold SS   Hold FF
======================================  ==========  ========  ========
Routed ``base``, extracted              -41.0       -11.0     -17.6
Port budgets read again after the pads  -2.6        -11.0     -12.7
Setup and hold repair, estimated        +15.3       +12.2     +8.0
Routed and extracted                    +7.8        +10.4     +3.3
======================================  ==========  ========  ========

- Seven BUFx4f pads on early input port-register ribs: the 2,792 input
  port registers went from -36.5 to +3.7 ps of the mean clock arrival to
  -23.6 to +10.8 ps in the estimate.
- Useful skew on five launching registers; ``u_pack.read_pointer_q[1]``
  went from -41.0 to +32.8 ps, its own inputs keeping 216.4 ps.
- 10 nets split for slew, 6 scan outputs buffered, setup repair to a
  15 ps margin and hold repair to 8 ps.
- 62,663 of 65,626 cells locked, 390 nets changed, every signal and clock
  wire removed and the block routed again: 0 violations.
- The database was written before the extraction, and the wire-end pass
  found no piece to drop.

3. Sign-off
===========

The whole run is in ``signoff_run.txt``; it ends **SIGNOFF PASS**.

The run ended at 11:35 with exit status 0, 3 h 15 min after it started.
Sign-off: 28 checks passed; frozen, antenna, rebuilt, levels, faults and
record are not applicable (``record`` wrote the figures to
``runs/signoff.csv``, which came out byte-identical to run 10's). Lock
passed: the limits file was compared with the locked limits.

==========  =====================================================================
Check       Result on run 11
==========  =====================================================================
slack       PASS: setup +7.8 ps at SS (``u_pack.read_pointer_q[1]`` to
            ``u_axi.m_axi_wdata[325]``), hold +10.4 ps at SS, +9.7 ps at TT
            and +3.3 ps at FF (``u_store.g_bank[4].u_bank.write_data[54]`` to
            the scan input of ``u_unpack.restore_data[147]``); both paths in
            ``worst_paths.txt``
electrical  PASS: no slew or capacitance miss in either mode; worst slew
            310.7 ps at FF against 320
clocks      PASS: 13,759 clock pins; clock slew 59.1 ps at TT against 60;
            port-register skew 23.2 ps at SS, 15.9 at TT, 12.5 at FF on
            ``clk`` (44.45 allowed)
ir          PASS: 2.00% VDD, 2.06% VSS (2.5% allowed), worst at the queue's
            register file 1
power       PASS: 171.8 mW at TT on the workload run, 149.3 mW of it in the
            macros
routing     PASS
drc         PASS (95 sampled windows, see section 4)
lvs         PASS (traced, see section 4)
coverage    PASS: 99.8% of lines (1,179 of 1,181) and 99.8% of branches
            (421 of 422)
mutants     PASS: 27 of 30 over all modules, 18 of 20 in control logic
others      PASS: lock, placement, size, structure, design, grid, equiv,
            crossings, parasitics, corners, bench, macros, gatesim, rtl,
            exceptions, constrained, sdc, goals
==========  =====================================================================

The own checks all passed (``signoff_run.txt``, last lines):

- scan-sim: 16 chains, 13,739 flops, shifted in and out without error;
- check-xprop: 34 control outputs known after reset;
- check-cells: 62,854 logic cells, 49.9% utilization, 4.2% SLVT;
- check-pins: pin sides and the feedthrough in the middle third;
- check-port-skew: worst port register -23.0 ps from the clock mean at SS
  and -12.4 ps at FF (30 ps allowed);
- bus-latency: every long bus at its planned stations with positive
  slack; the figures equal those of run 10 in the bus plan, section 3.

4. What sign-off notes and does not judge
=========================================

The notes of the run state what its checks leave out; they are repeated
here so that they are not read as covered:

- lvs: ASAP7 has no LVS deck. The GDS's metal and vias were traced to the
  cells' pins and no device was extracted; the macros are black boxes
  taken as their LEF pins.
- drc: the deck ran on 95 of the die's 473 windows, and 136,680 markers in
  17 rules that stock blocks also break were not judged.
- rtl: 14 of 45,388 compare points between RTL and netlist rest on 20,000
  random cycles and not on a proof, and only with scan_en = 0 and
  test_mode = 0. The 16 scan outputs are not compared.
- slack: paths that touch the macros are estimates, since their timing
  views are typical only. One set of RC rules serves the slow and the fast
  corner.
- power and ir: activity from a run without cell delays (no glitch power);
  the macros' power is their Liberty power plus the locked
  ``power.macro_mw`` (see ``signoff/pending``, macro-power).
- crossings: mode ``shift`` was not searched, and only the structure of
  the crossings was checked.
- mutants: 3 of 30 and 2 of 20 survived; the reasons are in the
  verification plan, section 5.

5. Not done
===========

- The ECO makes one round. A second round would have to read the written
  database again, and the script stops with an error instead.
- The scan simulation covers shift only. No ATPG was run.
- The bank-station registers of the beat command are merged by synthesis
  (bus plan, section 2).

``routing.png`` is the flow's final routing picture of run 11, scaled by
``scripts/shrink_picture.py``. ``worst_paths.txt`` is printed by
``scripts/worst_paths.py`` from the run's timing reports, and
``signoff_run.txt`` is the last part of the run's log, with the sign-off
output folder shortened to ``build/signoff/psr``.
