=============
PSR Run Table
=============

1. Runs
=======

Every run that decided something is listed below, with its record. Setup
and hold are at the slow (SS) and fast (FF) corners, in ps, from the
flow's own timer with ideal clocks and placement parasitics until a clock
tree exists. Area is the standard-cell area without macros, taps or fill.
Overflow and DRC count need a global and a detailed route (n/r where a
run did not reach one). Runs 08 to 14 each have a whole
sign-off run, as do runs 24 to 27, and ``runs/signoff.csv`` holds
the figures of run 27's.

===================  =============  =========  =========  ========  ========  ===  ==========  ==================
Run                  Stage          Setup WNS  Setup TNS  Hold WNS  Overflow  DRC  Area (um2)  Record
===================  =============  =========  =========  ========  ========  ===  ==========  ==================
r01 slots 64         synthesis      n/r        n/r        n/r       n/r       n/r  n/r         r01_desc_slots
r01 slots 128        synthesis      n/r        n/r        n/r       n/r       n/r  n/r         r01_desc_slots
r01 slots 256        synthesis      n/r        n/r        n/r       n/r       n/r  n/r         r01_desc_slots
r02 first placement  placement      +22.9      0          -13.1     n/r       n/r  8,241       r02_first_place
r03 unit fixes       placement      -13.3      -44.5      -13.2     n/r       n/r  8,338       r03_place_fixes
r04 restore select   placement      -32.3      -32.3      -13.2     n/r       n/r  8,349       r04_restore_select
r05 clock tree       global route   +4.5       0          +10.0     0         n/r  n/r         r05_cts_groute
r06 die at freeze    global route   +1.6       n/r        +9.8      1,616     n/r  8,343       r06_freeze
r08 first full pass  tree           +5.4       n/r        +8.8      n/r       n/r  n/r         r08_signoff
r08 first full pass  global route   n/r        n/r        n/r       0         n/r  n/r         r08_signoff
r08 first full pass  sign-off       -28.3      n/r        -18.8     0         0    9,583       r08_signoff/README
r09 second pass      tree           +27.7      0          +4.0      n/r       n/r  n/r         r09_signoff
r09 second pass      global route   +20.1      0          -24.4     0         n/r  n/r         r09_signoff
r09 second pass      sign-off       -41.0      n/r        -17.6     0         0    9,780       r09_signoff/README
r10 ECO of run 09    ECO routed     +7.8       n/r        +3.3      0         0    n/r         r10_signoff/README
r10 ECO of run 09    sign-off       +7.8       n/r        +3.3      0         0    9,803       r10_signoff/README
r10 fixed ECO        5 checks       +7.8       n/r        +3.3      0         0    n/r         r10_signoff/README
r11 make signoff     sign-off       +7.8       n/r        +3.3      0         0    9,803       r11_signoff/README
r12 make signoff     sign-off       +7.8       n/r        +3.3      0         0    9,803       r12_signoff/README
r13 release 1.0      sign-off       +7.8       n/r        +3.3      0         0    9,803       r13_signoff/README
r14 release 1.0.1    sign-off       +7.8       n/r        +3.3      0         0    9,803       r14_signoff/README
r15 correlation      sign-off       -41.0      n/r        -17.6     n/r       n/r  n/r         r15_correlation/README
r16 tree stage       tree           +27.2      n/r        +1.5      n/r       n/r  n/r         r16_clock_tree/README
r16 tree stage       global route   +1.8       n/r        -25.0     0         n/r  n/r         r16_clock_tree/README
r17 new flow         global route   +20.4      0          -6.6      0         n/r  n/r         r17_integration/README
r17 new flow         base sign-off  -4.1       n/r        -14.5     0         0    n/r         r17_integration/README
r17 new flow         ECO sign-off   +11.3      n/r        +3.8      0         0    9,429       r17_integration/README
r18 incremental ECO  sign-off       +16.6      n/r        +7.4      0         0    n/r         r18_eco_incremental/README
r19 ECO of run 17    ECO sign-off   +16.2      n/r        +6.9      0         0    n/r         r19_eco_run17/README
r20 stopped          tree           +22.0      n/r        +9.8      n/r       n/r  n/r         r20_stopped/README
r22 attempt          tree           +12.1      n/r        +9.4      n/r       n/r  n/r         r22_attempt/README
r22 attempt          global route   +19.5      n/r        -35.1     n/r       n/r  n/r         r22_attempt/README
r23 stock order      global route   -171.4     n/r        -116.0    0         n/r  n/r         r23_grt_clock/README
r23 resistance       global route   -8.3       n/r        -3.0      0         n/r  n/r         r23_grt_clock/README
r24 mended RTL       tree           +20.8      n/r        +3.5      n/r       n/r  n/r         r24_signoff/README
r24 mended RTL       global route   +19.2      0          +10.0     0         n/r  n/r         r24_signoff/README
r24 mended RTL       base sign-off  -11.9      n/r        -21.9     0         0    n/r         r24_signoff/README
r24 mended RTL       ECO sign-off   +11.7      n/r        -2.0      0         0    9,437       r24_signoff/README
r25 touch-up round   sign-off       +29.1      n/r        +10.2     0         0    9,438       r25_touch/README
r26 make signoff     sign-off       +29.1      n/r        +10.2     0         0    9,438       r26_signoff/README
r27 extended bench   sign-off       +29.1      n/r        +10.2     0         0    9,438       r27_signoff/README
===================  =============  =========  =========  ========  ========  ===  ==========  ==================

Hold is negative at placement because the tree and hold repair come
later. Run 10's DRC count is the router's own. Sign-off's routing and drc
checks failed on run 10, because the ECO's database had lost its patch
rectangles; routing, drc, lvs, slack and electrical passed on the fixed
ECO of commit 08c8b98 (``r10_signoff/README``). Run 11 is one
uninterrupted ``make signoff`` from a fresh clone at commit 239485c, and
its sign-off passed (``r11_signoff/README``). Run 12 repeats it from a
fresh clone at commit cd55a30 with the updated limits; its layout is
byte-identical, and its sign-off is open only on the power and ir checks,
which cannot run with the locked adder of 0.0 mW (``r12_signoff/README``).
Run 13 is the release run of release 1.0, from a fresh clone at commit
5c6b538 on a machine with no earlier build; its figures equal run 12's,
its sign-off is open on the same two checks, and ``signoff run --release``
on its layout fails on them alone (``r13_signoff/README``). Run 14 is
the release run of release 1.0.1, from a fresh clone at commit d488d84
with the corrected limits file; its layout equals run 13's, and its
sign-off passed with ``power`` and ``ir`` measured (``r14_signoff/README``).
Run 15 times run 13's routed ``base`` database, before the ECO, with
sign-off's ``slack`` check and three flow views, and splits the
difference by cause (``r15_correlation/README``). Run 16 builds the clock
tree again on run 13's placement with the ECO's clock fixes in the tree
stage, and runs global routing on it; its hold figure at global route is
at FF (``r16_clock_tree/README``). Run 17 takes the new pack
select and the new tree stage through the whole flow and the ECO, and
runs sign-off on the routed block before and after the ECO
(``r17_integration/README``). Run 18 runs the ECO, changed to route again only the
nets whose pins changed, on run 13's routed ``base`` and judges it with
sign-off's routing, drc, lvs, slack, electrical and clocks checks
(``r18_eco_incremental/README``). Run 19 runs that ECO on run 17's
routed ``base`` (``r19_eco_run17/README``). Runs 20 and 21 were release
attempts stopped in global routing and in global placement
(``r20_stopped/README``). Run 22, the next attempt, failed in the global
route stage, after its hold repair, on EST-0005 (``r22_attempt/README``).
Run 23 routes run 22's tree database globally in the stock order and in
the resistance-aware order, before any repair, with the SDC read again
(``r23_grt_clock/README``). Run 24 is one uninterrupted ``make signoff``
from a fresh clone at commit 8981f52, with the mended RTL and the
resistance-aware global routing, and its sign-off failed on one hold
endpoint at FF and on stale pending rows (``r24_signoff/README``).
Run 25 is the first touch-up round (``make eco-touch``) on run 24's ECO
layout, judged by sign-off (``r25_touch/README``). Run 26 is one
uninterrupted ``make signoff`` from a fresh clone with the touch-up
round, and its sign-off passed (``r26_signoff/README``). Run 27 repeats
it at commit b77ba96, whose bench has two more cases, and its sign-off
passed with run 26's figures but the power (``r27_signoff/README``).
Run 05 starts
from the placement of run 04. Synthesis cell counts are in the r01 record.
