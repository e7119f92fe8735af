=====================================================
Run 27: the whole flow again with the extended bench
=====================================================

1. What ran
===========

Run 27 is one uninterrupted ``make signoff SIGNOFF_FLAGS=--record`` from
a fresh clone of commit b77ba96 with an empty ``build/``, at 8 threads
pinned to 8 cores (start 11:44 UTC). Commit b77ba96 changes the bench
and the reference model only (PSR Verification Plan and Status, section
5.3); the RTL, constraints and flow are those of run 26. The clone had
no locked limits beside it, so its sign-off reported ``lock`` as not
applicable. ``signoff run`` was therefore run again on the same build
from the working tree of commit b77ba96, where ``lock`` compared the
limits. That run (``signoff.txt``) is the sign-off of this record. The
times below are those of each stage's log.

===============================  ===========  =============================================
Step                             Time (UTC)   Result
===============================  ===========  =============================================
Synthesis to detailed placement  11:44-11:52
Clock tree stage                 11:52-12:01
Global route stage               12:01-12:13  no overflow
Detailed route                   12:13-12:43  0 violations
Finish of ``base``               12:43-12:47  GDS and final report
ECO (``base_eco``) and finish    12:47-13:36  one round, the same three router starts
Touch-up (``base_eco_touch``)    13:36-13:56  one round, no router stop
Views, sign-off, own checks      13:56-14:34  SIGNOFF PASS (28 checks, lock not applicable), own checks PASS
Sign-off in the working tree     14:41-15:01  SIGNOFF PASS, 29 checks
===============================  ===========  =============================================

2. Flow stages
==============

The ECO's lines (``eco_lines.txt``) and the touch-up's lines
(``touch_lines.txt``) equal run 26's but for the router's minutes (40.4
against 58.9 in the ECO, 12.1 against 18.2 in the touch-up). The
placement picture by unit (``make picture``) is byte-identical to run
26's (``r26_signoff/psr_final.png``). Run 26's DEFs were not kept, so
the DEFs were not compared. Their SHA-256 sums in this run, for later
runs to compare:

.. code-block:: text

   af4d3709fee38a7d749a8b051825da8b3fe137b9a005e0b7db7a40a9bbac9d85  base/6_final.def
   ae32a3ec668b5d7cfddadba903de8f1b38e0c281eb76debb6ff9de06755c913b  base_eco/6_final.def
   46f65eaff7b35e523ab777e98db50d7b5cd3e21e2358d0c273a772b085f8fb11  base_eco_touch/6_final.def

3. Sign-off
===========

The sign-off in the working tree (``signoff.txt``) ended **SIGNOFF
PASS**: 29 checks passed, ``frozen``, ``antenna``, ``levels`` and
``faults`` do not apply, and ``record`` wrote the run's 17 figures into
``runs/signoff.csv``. Every goal passed, and ``signoff/pending`` was
empty. ``gatesim`` ran the extended bench on the synthesized and the
final netlist (18 of 18). The own checks of the clone passed, eight of
eight, on the same build.

Every figure equals run 26's but the power at TT: setup +29.1 ps at SS,
hold +12.1, +14.3 and +10.2 ps at SS, TT and FF, clock pin slew 38.2 ps
at TT, worst static drop 1.46% (10.2 mV), 43,020 synthesized and 57,134
final cells, SLVT share 5.2% (``make check-cells``), and a wire length of
7.8378e+05 um in sign-off's figures.
Power at TT reads 111.6 mW (run 26: 111.7 mW), 88.7 mW of it in the
macros. The power takes its activity from the bench's ``workload`` run,
which the extended bench changed (each state check now also reads
SAVE_RESULT). Coverage reads 99.8% of lines and 99.8% of branches, and
``mutants`` caught 28 of 30 and 18 of 20 in control logic, as before.

4. What was not checked
=======================

The routed block before the ECO was not judged by sign-off in this run.
The DEFs were not compared with run 26's (section 2).
