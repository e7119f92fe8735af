=================================================
Runs 20 and 21: release attempts stopped early
=================================================

Run 20 was started as the release run of release 1.1 from a fresh clone of
commit aa66683 with an empty ``build/`` (``make signoff
SIGNOFF_FLAGS=--record`` at 8 threads, 06:36 UTC). It was stopped at 07:42
in the global route stage's hold repair, for two reasons:

- Run 19 (its record, section 3) showed that the scan enable nets that
  the flow and the ECO build read 2.4 times kinder with the estimate than
  routed, so this run would have reached sign-off with scan enable pins
  over the 300 ps limit that commit eba5ac2 sets.
- The stage's hold repair, with the stage's hold margin raised to 20 ps
  by that commit, did not converge. Its lines are in ``hold_repair.txt``:

  .. code-block:: text

     global_route: budgets read again at the routed mean, setup -132.49 ps, hold -81.17 ps
     [INFO RSZ-0046] Found 11261 endpoints with hold violations.
             0 |       0 |       0 |            0 |    +0.0% | -81.171 | -11071.121 | u_unpack.restore_data[466]$_DFF_P_/SI
          3640 |       1 |     211 |            0 |    +1.5% | -52.652 | -482.397 | u_unpack.restore_data[466]$_DFF_P_/SI

  From iteration 10 on the worst endpoint stayed at -52.7 ps (against the
  20 ps margin), and from iteration 2,000 on the negative slack within the
  margin stayed near -486 ps while the cell area kept growing. Run 17,
  with a margin of 10 ps, found 1,273 endpoints and ended at -6.6 ps after
  33 minutes.

Its tree stage ended at setup +22.0 ps at SS and hold +9.8 ps at FF, with
register clock pin slew 40.4 ps at SS. Commit ac8dc9f returned the global
route stage to the flow's 10 ps, and run 21 was started from it.

Run 21
======

Run 21, the next release attempt, started from a fresh clone of commit
ac8dc9f at 07:42 UTC and stopped after 13 minutes in global placement:
the scan enable tree, made in the database after stitching, left the
placement estimate out of date, and the next resizer command in
``post_global_place.tcl`` stopped:

.. code-block:: text

   post_global_place: scan enable tree of 1043 buffers below net1475
   [ERROR EST-0104] inconsistent parasitics state

Commit 375b57f estimates the parasitics again after the tree. With that
file, the placement stages of run 21's checkout ran through detailed
placement (``make -f flow/flow.mk place``), and run 22 was started from
the commit at 07:57.
