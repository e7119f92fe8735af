=====================================================================
Run 14: release 1.0.1, make signoff at commit d488d84, SIGNOFF PASS
=====================================================================

1. What ran
===========

Run 14 is the release run of release 1.0.1: ``make signoff
SIGNOFF_FLAGS=--record`` in a fresh clone of commit d488d84, at 8 threads
on 8 cores of its own, with an empty ``build/``. It ran once from start to
end, with no stage brought forward or repeated, and exited with status 0.

=============================  ===========  ==================================
Stage                          Time (UTC)   Result
=============================  ===========  ==================================
Synthesis to GDS (``base``)    00:18-01:45  6_final.odb, 6_final.gds
ECO (``base_eco``)             01:45-02:24  6_final.odb, 6_final.gds
Hand-off views                 02:24-02:28  ``build/views``, 10 views
``signoff run --record``       02:28-02:46  SIGNOFF PASS
Own checks                     02:46-02:57  own checks: PASS
=============================  ===========  ==================================

The times are those of each stage's files, on 2026-12-26; the run took
2 h 38 min. Since run 13 (commit 5c6b538) the flow's inputs have not
changed. Commit d488d84 copies the locked limits file, whose
``power.macro_mw`` no longer lists the register file, removes the two
``tool:`` rows and with them the whole of ``signoff/pending``, and removes
the own IR check, which had stood in for sign-off's ``power`` and ``ir``.

The layout is the one of run 13. The DEF that the flow writes from the
final database of ``base`` and of ``base_eco``, the final netlist
``6_final.v`` and the hand-off netlist and Liberty views are
byte-identical to run 13's, and the worst paths (``worst_paths.txt``) are
identical line for line. The ``.odb`` files themselves are not: their MD5
sums differ from those that run 13's record lists. The synthesized
netlist differs from run 13's only in the source attributes, which name
the clone's folder (``/work/psr-r13`` and ``/work/psr-r14``), and the
databases carry those attributes on. The differences inside the ``.odb``
files were not located further.

========================================  ================================  ================================
File                                      Run 13 MD5                        Run 14 MD5
========================================  ================================  ================================
``base/6_final.odb``                      78b4d28db7cfac7693ffa2847406fdcf  786b020abcd68fc564a5cae4b08b8281
``base_eco/6_final.odb``                  5df5d5cb89e742405df58debdb6c0e91  c6eea4ee4114ebb00972cdea4726389f
``views/psr.v``                           a9c3e9e6991153f4d0984bcd12185edd  a9c3e9e6991153f4d0984bcd12185edd
``views/psr_ss.lib``                      b6e3cff46c9ecd113c379818d5a45f19  b6e3cff46c9ecd113c379818d5a45f19
``views/psr_ff.lib``                      14a8ede17a5b1c33f47593a5b53aa834  14a8ede17a5b1c33f47593a5b53aa834
========================================  ================================  ================================

2. Sign-off
===========

The whole run is in ``signoff_run.txt``. It ends **SIGNOFF PASS**: 29
checks passed, and frozen, antenna, levels, faults and record are not
applicable (``record`` wrote the figures to ``runs/signoff.csv``, which
gains the row ``power_mw`` and is otherwise unchanged). Lock passed, so
the limits file is the locked one, and ``signoff/pending`` does not exist.

Sign-off's ``power`` and ``ir`` checks now measure the block. Their items
are listed below.

.. code-block:: text

   power  annotated    100 % (at least 95), of 216499 pins
   power  total        111.2 mW on the run test=workload, mode func, corner TT
   ir     drop/VDD     1.4177 % (at most 2.5), 9.92 mV at u_queue.g_rf[1].u_rf.u_macro (342.702, 49.344)
   ir     drop/VSS     1.4546 % (at most 2.5), 10.2 mV at u_queue.g_rf[1].u_rf.u_macro (342.702, 48.96)

The workload of 9,564 ns draws 111.2 mW at TT: 88.7 mW in the macros,
10.2 mW in the clock network, 8.4 mW in the registers, 3.8 mW in the
combinational logic, and 2.7 mW of it leakage. The macro loads per kind
are listed below, from the check's own instance table
(``build/signoff/psr/power/instances.tsv``) and the limits file's adder.

======================  =====  ===============  ========  ============  =========
Macro                   Count  Liberty, each    Adder     Load, each    All
======================  =====  ===============  ========  ============  =========
``fakeram_256x64``      16     3.16 mW          0.84 mW   4.00 mW       64.0 mW
``fakeregfile_128x64``  4      6.18 to 6.19 mW  none      6.18 to 6.19  24.7 mW
======================  =====  ===============  ========  ============  =========

The worst drop on both rails lies at the descriptor memory
``u_queue.g_rf[1]`` at the east end of the macro row. The figures before
and after the corrected limits are listed below.

=====================================  ===================  ===================
Figure                                 Run 13               Run 14
=====================================  ===================  ===================
Verdict                                SIGNOFF OPEN         SIGNOFF PASS
Checks passed                          27; power, ir open   29
Pending rows                           2 (``tool:``)        none
Power at TT, workload                  111.2 mW (own        111.2 mW (sign-off)
                                       check ``check-ir``)
Static drop VDD, VSS                   1.34%, 1.35% (own    1.42%, 1.45%
                                       check ``check-ir``)  (sign-off)
Setup slack at SS                      +7.8 ps              +7.8 ps
Hold slack at SS, TT, FF               +10.4, +9.7, +3.3    +10.4, +9.7, +3.3
Worst data slew at FF (limit 320)      310.7 ps             310.7 ps
Clock pin slew at TT (limit 60)        59.1 ps              59.1 ps
Die area (goal at most 44,808.5 um2)   44,808 um2           44,808 um2
Coverage, lines and branches           99.8%, 99.8%         99.8%, 99.8%
Mutants, all and control               28 of 30, 18 of 20   28 of 30, 18 of 20
Cells in the final layout              62,854               62,854
Router violations, DRC markers         0, 0                 0, 0
=====================================  ===================  ===================

Sign-off reads a drop 0.08 and 0.10 points higher than the removed own
check did at the same loads. The own check took the flow's layer
resistance for M8 and M9 (0.336 and 0.356 ohm per square), where sign-off
takes 0.401, so the difference lies in its method and not in the layout.

The worst paths are printed in ``worst_paths.txt``: setup +7.8 ps at SS
from ``u_pack.read_pointer_q[1]`` to ``u_axi.m_axi_wdata[325]``, and hold
+3.3 ps at FF from ``u_store.g_bank[4].u_bank.write_data[54]`` to the scan
input of ``u_unpack.restore_data[147]``.

3. Own checks
=============

All eight own checks passed (``signoff_run.txt``, last lines), each with
the same figures as in run 13: scan-sim, check-xprop, check-cells,
check-pins, check-port-skew (-23.0 ps at SS and -12.4 ps at FF from the
mean), bus-latency (beat command at +29.8 ps), check-views-timing and
check-views-pins.

4. Release bars
===============

``signoff run signoff/psr.toml -D variant=base_eco -j 8 --release --out
build/signoff/release`` ran in the same clone on run 14's layout after the
run. Its lines are in ``release_run.txt``.

It ends **SIGNOFF PASS** (exit 0): 30 checks passed, ``record`` among
them with all 19 figures within 2% of ``runs/signoff.csv``, and frozen,
antenna, levels and faults are not applicable. Under ``--release`` no
pending row can hold a check open, and none exists, so release 1.0.1
passes the release bars.

5. What sign-off notes and does not judge
=========================================

The notes of the run state what its checks leave out. They are repeated
here so that they are not read as covered.

- lvs: ASAP7 has no LVS deck. The GDS's metal and vias were traced to the
  cells' pins and no device was extracted. The macros are black boxes
  taken as their LEF pins.
- drc: the draw runs the deck on 95 of the 473 windows. With the eight
  further draws on run 13's identical layout, 266 windows were checked
  (run 13's record, section 6), and 207 were never checked. No further
  draw was made on run 14.
- rtl: 14 of 45,388 compare points between RTL and netlist rest on 20,000
  random cycles and not on a proof, and only with scan_en = 0 and
  test_mode = 0. The 16 scan outputs are not compared.
- slack, power and ir: paths and power through the macros are estimates,
  since their timing and power views are typical only. One set of RC
  rules serves the slow and the fast corner. The workload's activity
  comes from a simulation without cell delays, so glitch power is left
  out.
- crossings: structure only. Gray coding, pulse widths and the data's
  stability are left to the bench.
