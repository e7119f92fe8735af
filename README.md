# PSR: preemption state save-restore engine

PSR keeps the versioned graphics state and the in-flight draw descriptors of
a GPU graphics front end. It stores register-pair updates from the command
processor in 16 SRAM banks, serves two state read ports, passes draw
descriptors in order to the geometry distribution units, and on a
preemption writes the live state and the queued descriptors to memory over
a 512-bit AXI4 master at one 64-byte beat per cycle. On resume it reads
the image back, renumbers the versions and rewrites the descriptors. It is
one flat ASAP7 block at 1.125 GHz (889 ps) with 20 SRAM macros and about
50,000 cells, built with OpenROAD-flow-scripts and the project's own Tcl
hooks.

![PSR final layout by unit, run 26](runs/r26_signoff/psr_final.png)

*Final layout of run 26, the signed-off layout of the current commit,
423.36 x 105.84 um, cells colored by unit, with the 16 state banks and 4
descriptor memories on the macro row and the AXI4 master at the east
edge. Drawn by `make picture`. The layout of release 1.0.1 is
`runs/psr_final.png`.*

## Status

The current commit is signed off: **SIGNOFF PASS** on the layout of run
27, one uninterrupted `make signoff SIGNOFF_FLAGS=--record` from a fresh
clone of commit b77ba96 with an empty `build/`, whose `signoff run` was
repeated on the same build in the working tree so that `lock` compared
the limits (29 checks), and the own checks passed, eight of eight. The
record is `runs/r27_signoff`. Run 27 repeats run 26 (`runs/r26_signoff`)
with the bench extended by two cases and a port monitor check (PSR
Verification Plan and Status, section 5.3). Its ECO and touch-up lines
and its placement picture equal run 26's, and every sign-off figure
equals run 26's but the power at TT, 111.6 mW against 111.7 mW, whose
activity comes from the changed bench. Run 26 holds the three RTL mends of
section RTL freeze and the flow of section Flow work since release
1.0.1, whose last step is the touch-up round after the ECO (`make
eco-touch`). The goals of `signoff/psr.toml` are met (setup +29.1 ps at
SS, hold at least +10.2 ps at every corner, clock pin slew 38.2 ps at
TT), and `signoff/pending` is empty.

Release 1.0.1, commit d488d84, is the last release (run 14,
SIGNOFF PASS, record in `runs/r14_signoff`), and it stays buildable from
its commit. The integration notes and the bus plan give the figures of
run 25's layout, which is run 26's (section Flow work since release
1.0.1), and the committed abstract `views/psr.lef` is equal to the one
that run 26 built.

The sign-off command's own notes say what its checks leave out, listed in
the run's record: ASAP7 has no LVS deck (the GDS is traced to the cells'
pins), the DRC deck runs on 95 of 473 windows per draw, some
RTL-to-netlist compare points rest on random simulation, and macro timing
and power are estimates.

The targets of the PSR Design Plan against what run 26 and run 14
measured are listed below.

| Target | Required | Runs 26 and 27 (current) | Run 14 (release 1.0.1) |
|---|---|---|---|
| Core clock at SS with OCV | 889 ps, slack >= 0 | +29.1 ps setup at SS | +7.8 ps |
| Hold at every corner | slack >= 0 | +10.2 ps at FF, +14.3 ps at TT, +12.1 ps at SS | +3.3 ps at FF, +9.7 ps at TT, +10.4 ps at SS |
| Static IR drop | <= 2.5% per rail | 1.42% VDD, 1.46% VSS (9.94 and 10.2 mV at `u_queue.g_rf[1]`) | 1.42%, 1.45% |
| Save throughput | >= 1000 beats per kcycle | 1000 (bench `workload`) | 1000 |
| Restore throughput | >= 1000 beats per kcycle | 1000 (bench `workload`) | 1000 |
| State read latency, farthest bank | <= 6 cycles | 5 (bench `workload`) | 5 |
| Feedthrough latency | exactly 2 cycles | 2 (bench `workload`) | 2 |
| Die area | <= 44,808.5 um2 | 44,808 um2 (423.36 x 105.84 um) | the same |
| Cells | about 50,000 | 43,020 synthesized, 57,134 in the final layout | 47,911, 62,854 |
| SRAM macros | 20 | 16 + 4 | the same |
| SLVT share | <= 32% | 5.2% of the final cells | 4.2% |
| Starting utilization | 46% at RTL freeze | 45.9% of the core at the floorplan | the same |
| Port registers | within 30 ps of the mean at SS and FF | -20.6 ps at SS, +16.8 ps at FF | -23.0 ps at SS, -12.4 ps at FF |
| Power at TT, workload | reported | 111.7 mW in run 26 and 111.6 mW in run 27, 88.7 mW of it in the macros | 111.2 mW |
| Bench coverage | 90% lines and branches | 99.8% lines, 99.8% branches | 99.8%, 99.8% |
| Mutants | 26 of 30, 14 of 20 control | 28 of 30, 18 of 20; the survivors proved equivalent (`make mutant-proofs`) | the same |

The run 26 figures are sign-off's, but for the SLVT share and the port
registers, which are the own checks' (`make check-cells`, `make
check-port-skew`). The static drop and the power are analyzed with each
macro at its Liberty power plus the specification's adder: 4.0 mW per
`fakeram_256x64` (3.16 mW and 0.84 mW more) and 6.19 mW per
`fakeregfile_128x64`, whose Liberty power alone is above the
specification's 2.5 mW and which is therefore analyzed at the higher load
(PSR Design Plan, section 7).

## Thinnest margins

The thinnest margins of run 26's final layout are listed below.

| Margin | Figure | Where |
|---|---|---|
| Hold at FF | +10.2 ps | The scan hop from `u_store.u_port[1].count[0]` to the scan input of `u_store.u_port[1].fresh` |
| Hold at SS | +12.1 ps | The read data of bank 14's SRAM to `u_store.g_bank[14].u_bank.capture_data[0]` |
| Setup at SS | +29.1 ps | `u_store.g_bank[0].u_bank.beat_index_q[4]` to the address of bank 1's SRAM |
| Clock pin slew at TT | 38.2 of 60 ps | Sign-off `clocks` |
| Data slew at SS | 269.5 of 300 ps | `u_store.g_bank[14].u_bank.write_data[7]` scan input, sign-off `electrical` |
| Port registers at SS | -20.6 of 30 ps | `make check-port-skew` |

## Flow work since release 1.0.1

The flow was changed after release 1.0.1 to close timing in its own
stages, with margin for the chip team's top. The steps and their records
are listed below.

| Step | What it found or changed | Record |
|---|---|---|
| Correlation | The flow's own extraction of the routed block equals sign-off's (within 0.5 ps on 400 endpoints). The global route estimate reads setup 10.0 ps and hold 8.5 ps more optimistic on average, up to 65 ps, from the clock trunk's spacing rule and from high-fanout nets on M2 and M3. A layer RC fitted to the extraction made that mean worse by 3.4 ps, so the flow keeps the platform's values. | `runs/r15_correlation` |
| Pack entry select | One-hot select rings replace the W buffer's read pointer (section RTL freeze), proved equal to the release RTL. | `make pack-equiv` |
| Clock tree stage | Pads on early port-register ribs and useful skew for failing launches are now made in the tree stage. Leaves no longer cross the macro row, wide branch nets are cut at 40 um, and wide gated roots get one more level. | `runs/r16_clock_tree` |
| Whole flow | Run 17 took the three changes through routing. Sign-off reads the routed block before the ECO at -4.1 ps setup at SS (run 13: -41.0 ps) and -26.6 ps hold at SS, with clock pin slew 49.8 ps at TT. After the ECO, which still routed the whole block again: setup +11.3 ps at SS, hold +3.8 ps at FF, clock pin slew 49.0 ps at TT, and 10 to 17 scan enable pins up to 23 ps over the 320 ps slew limit. | `runs/r17_integration` |
| Incremental ECO | The ECO routes only the nets whose pins changed and keeps every other wire with its patches. On run 13's routed block it routed 414 of 64,055 nets (0.65%) again and passed sign-off's routing, drc, lvs, slack, electrical and clocks checks with setup +16.6 ps at SS, hold +7.4 ps at FF and data slew 287.4 ps. | `runs/r18_eco_incremental` |
| Incremental ECO on run 17 | On run 17's routed block: 745 nets (1.29%) routed again, setup +16.2 ps at SS, hold +6.9 ps at FF, routing passed, and 13 scan enable pins at FF up to 332.7 ps, on a net of 68 pins that the ECO's `repair_design` had made and that the placement estimate read at 137.1 ps. | `runs/r19_eco_run17` |
| Scan enable and scan outputs | The flow builds the scan enable tree by location right after stitching (at most 16 pins on a leaf net within a 12 um tile; 977 leaf nets under 1,043 buffers in run 22), and buffers each `scan_out` pin there; before, timing repair chained BUFx24s with 60 to 70 pins each. The ECO estimates the nets it makes at twice the wire resistance while it repairs slew. | `runs/r19_eco_run17`, section 3 |
| Budgets at global routing | Leaf clock nets take the signal layers in global routing (the router gives the clock layers only to clock nets that drive no register), and the mean clock arrival moves about 37 ps later. The global route stage now reads the SDC again after its first route: on run 17's database the worst path then read +1.1 ps where the stage's own SDC read +10.9 ps, the path on which sign-off of the routed block read -4.1 ps. | `runs/r19_eco_run17`, sections 4 and 5 |
| Data slew | The SDC holds data transitions to 300 ps (`set_max_transition`), and `[timing] max_slew_ns = 0.300` makes sign-off judge that. The ECO aims 10% under it. | `constraints/psr_common.tcl` |
| Release attempts | Run 20 was stopped in global routing, where the stage's hold repair at a 20 ps margin did not converge, and run 21 stopped on EST-0104 after the scan enable tree. Run 22, from commit 375b57f, failed in the global route stage on EST-0005 after its incremental routes ended over capacity, and that stage's hold repair had not converged at 10 ps either. The stage now skips its antenna repair, which never inserted anything on this platform. | `runs/r20_stopped`, `runs/r22_attempt` |
| Clock detours in global routing | The congestion passes of global routing detoured the clock nets above the leaves, up to 5.5 times their half-perimeter: the gated root of `u_unpack.restore_data` took 344 um for 105 um and its stage 131 ps, which made the gated branches late and left the hold repair stuck. Global routing now runs in the resistance-aware order, which routes clock nets first (`ENABLE_RESISTANCE_AWARE`): that root took 127 um, and the stage's first reading moved from hold -116.0 ps and setup -171.4 ps to -3.0 and -8.3 ps. | `runs/r23_grt_clock` |
| Whole flow | Run 24 took the mended RTL and the new global routing through the flow: the global route stage took 15 min 26 s (run 22: 1 h 43 min, failed), its repair ended at setup +19.2 ps and hold +10.0 ps with 296 hold buffers, and detailed routing ended with 0 violations. The routed block before the ECO had no data pin over 300 ps, clock pin slew 32.3 ps at TT, setup -11.9 ps at SS on `m_axi_wready` inputs and hold -21.9 ps at SS. After the ECO: setup +11.7 ps at SS, hold -2.0 ps at FF on one endpoint, 5,877 hold buffers in all against run 13's 7,534. | `runs/r24_signoff` |
| Touch-up round | The ECO times the nets that it makes with the placement estimate, and its own routing moved the slack around them: on run 24's layout it read hold +11.6 ps at FF before its routing and -2.0 ps after. `make eco-touch` reads the extraction of the ECO's finished layout, gives the SLVT flavour of their own master to combinational cells on setup paths below +25 ps at SS, and puts one delay cell ahead of each hold endpoint below +10 ps, then routes only the changed nets. On run 24's layout it swapped 80 cells, inserted 31 delay cells, routed 270 nets (0.46%) again in 17 minutes with 0 violations, and sign-off read setup +29.1 ps at SS and hold +10.2 ps at FF. | `runs/r25_touch` |
| Whole flow | Run 26 is the flow with the touch-up round from a fresh clone. Its stages repeated runs 24 and 25 (the final DEFs of `base` and `base_eco_touch` are byte-identical to theirs), and its sign-off passed with every goal met. | `runs/r26_signoff` |

The goals stand in `signoff/psr.toml` (setup slack at least +20 ps, hold
slack at least +8 ps, clock pin slew at most 55 ps at TT). What is still
open:

- The routed block before the ECO does not pass `slack` by itself (run
  24: setup -11.9 ps on `m_axi_wready` inputs, hold -21.9 ps at SS), so
  the ECO and its touch-up round still do the closing. The ECO changed
  3.77% of the nets and added 1,103 hold buffers in run 24.
- The ECO's router stopped three times on DRT-1231 at scan enable pins of
  pack entry registers that the ECO had not changed (runs 24 and 26). One
  site of padding around the new cells did not prevent it, and the cause
  is not known. The touch-up round's router did not stop.
- The touch-up round has one pass. It does not read its own routed result
  again, so a new net that routing makes slower than its estimate is seen
  only by sign-off.

## Release 1.0.1

Release 1.0.1 is commit d488d84, with run 14 as its release run
(`runs/r14_signoff`). It holds the layout of release 1.0 unchanged and is
signed off against the corrected limits file.

What is closed at this commit:

- Function: all 9 bench runs pass (sign-off's bench check), with 99.8% of
  lines and branches covered and 28 of 30 mutants and 18 of 20 control
  mutants killed. The four survivors are proved equivalent at the block's
  outputs by `make mutant-proofs` (outside CI). Both protocol models pass
  (`make model`, outside CI).
- Timing: setup, hold, recovery and removal slack at SS, TT and FF in the
  functional and shift modes, clock pin slew and port-register skew, data
  slew and load, all passed by sign-off on the routed layout with its own
  extraction.
- Power and static drop: measured by sign-off's `power` and `ir` checks on
  the workload, with each macro at its Liberty power plus the
  specification's adder.
- Layout: every net routed without opens or shorts, the GDS equal to the
  database, no marker outside the stock-block rules in the DRC windows
  drawn, and every pin and port on its net in the traced GDS.
- Hand-off: `make views` builds the GDS, abstract LEF, both netlists, SPEF,
  SDC per mode and Liberty at SS and FF. The models and the abstract are
  checked against the layout (`check-views-timing`, `check-views-pins`),
  and the committed `views/psr.lef` is held current by sign-off.

What stays open or unchecked:

- LVS is a trace of the GDS's metal and vias to the cells' pins. ASAP7 has
  no LVS deck, no device is extracted, and the macros are black boxes.
- DRC ran on sampled windows only: 266 of the die's 473 windows of
  about 10 um with the sign-off draw and eight further draws on run 13's
  layout, all clean outside the stock-block rules. 207 windows, most of
  them on the macro row and at the west end, were never checked.
- Every timing and power figure through the 20 macros is an estimate.
  Their Liberty views are typical only, their layout is empty, and one set
  of RC rules serves both corners.
- No ATPG: the 16 scan chains are shifted in simulation of the final
  netlist (`make scan-sim`), but no capture mode is constrained, no
  pattern is generated and no fault coverage is measured.
- 14 of 45,388 RTL-to-netlist compare points rest on random simulation,
  not a proof, and the comparison holds only with `scan_en` and
  `test_mode` at 0.
- The thinnest margins (section above): setup +7.8 ps at SS, hold +3.3 ps
  at FF, clock pin slew 59.1 of 60 ps at TT and data slew 310.7 of 320 ps
  at FF.

## Release 1.0

Release 1.0 is commit 5c6b538, with run 13 as its release run
(`runs/r13_signoff`). It was not signed off. The limits file of that
commit listed a macro power adder of 0.0 mW for the register file, and
sign-off's `power` and `ir` checks accept an adder only above zero, so
both stopped before they measured anything. The fault was the limits
file's figure, not the command. Every other check passed.

## RTL freeze

The RTL is frozen. At freeze the synthesized netlist with its scan flops
held 48,514 standard cells of 8,087 um2, and the 20 macros take 12,359
um2, 20,446 um2 in all. At 46% this needs a core of 44,450 um2. At 4:1 on
the 0.054 um site grid and the 0.27 um row grid the die is 423.36 x
105.84 um (7,840 sites by 392 rows, 44,808 um2), with a core of 390 rows
(423.14 x 105.30 um, 44,557 um2) at 45.9%. The floorplan was rebuilt on
that outline (run 06). Since then two RTL changes were made, each for a
failing check: the tracker's offer entries (a path of 9 flops through 7
levels, run 04) before the die was fixed, and the reset of WLAST, which
the four-state check found unknown after reset. Run 09 changed only how
synthesis maps register arrays (one flop word per element), which the rtl
check needed.

One RTL change followed release 1.0.1, for the worst setup path of runs
13 and 14. The W buffer's 3-bit read pointer in ``u_pack``
(`u_pack.read_pointer_q[1]`, +7.8 ps at SS only through three clock pads
of useful skew) selected the entry for all 513 W bits through a six-level
buffer tree. It is replaced by nine one-hot entry select rings, one for
each 64-bit lane of `w_data` and one for `w_last`, each of 8 flops
(72 in all). The unit's ports and cycle behavior are unchanged:
`make pack-equiv` proves the unit equal to its release 1.0.1 RTL at
every output from reset (abc pdr, 535 s), and `make pack-equiv-bad`, with
one ring held, finds a counterexample at step 7. The bench, coverage and
mutant checks pass on the changed RTL with the locked bench (28 of 30 and
18 of 20 mutants, 99.8% of lines and branches). Synthesis gives 42,866
cells where it gave 47,931 for the RTL of release 1.0.1, counted the same
way, since the AND-OR select maps smaller than the 8:1 multiplexers. The outline is unchanged.

Three faults found in simulation after that were mended at their causes.
Each has a bench case that fails on the RTL of commit e84e588 and passes
now.

| Unit | Fault | Mend | Bench case |
|---|---|---|---|
| `u_tracker` | A `gd_rel` transfer reached a version's count one edge after a `gd_desc` transfer of the same edge, so at 255 the rise wrapped the count to 0 and the fall then set RELEASE_ZERO, and REF_COUNT read one high for a cycle at every meeting | The release's one-hot register loads from the `gd_rel` pins, so both reach the count on the edge after their transfer, and the two-entry release buffer is gone | `refcount`, `release_on_acceptance_edge` |
| `u_csr` | A core reset cleared the register port's acknowledge in the middle of a transfer, so the held request was performed again after the reset and its acknowledge ended the bridge's next transfer, whose own access was never made | The acknowledge is kept through a core reset until the synchronized request falls, and no access is made in reset | `resets`, `core_reset_in_register_read` |
| `u_store` | A read and an update of one bank accepted on the same edge were ordered by arbitration alone, so the two ports' reads of one pair on one edge could return different updates | A read is ordered after an update of its bank accepted on its own edge, in the order flags and in the fresh-head check | `conflicts`, `both_ports_meet_update` |

With them the bench passes all nine runs, coverage is 99.8% of lines and
of branches, and the mutants check passes with 28 of 30 and 18 of 20
(`make test` at commit 8981f52). `make mutant-proofs` on that RTL proves
the four survivors equivalent again and kills the fifth of run 11 with its
bench case.

## Own checks

`make checks` runs the checks that the sign-off command does not make,
and compares each with `signoff/pending`. Each has a `-bad` target that
is seen to fail.

| Check | Target | Run 26 | Run 14 |
|---|---|---|---|
| Scan shift through all 16 chains of the final netlist | `scan-sim` | PASS | PASS |
| No control output unknown after reset (four-state Icarus) | `check-xprop` | PASS | PASS |
| SLVT share, utilization and cell count | `check-cells` | PASS | PASS |
| Pin sides and the feedthrough in the middle third | `check-pins` | PASS | PASS |
| Port-register insertion within 30 ps of the mean, SS and FF | `check-port-skew` | PASS | PASS |
| Stations, slack, wire and layers of each long bus | `bus-latency` | PASS | PASS |
| Liberty models at SS and FF against the flat layout's port slack, within 20 ps | `check-views-timing` | PASS | PASS |
| Abstract pins equal to the database's | `check-views-pins` | PASS | PASS |

The SDC sets no clock-path transition limit, so no own clock-slew script
exists; sign-off's `clocks` check holds clock pins to 60 ps at TT, and
runs 26 and 14 passed it (38.2 and 59.1 ps).

## Tools

The project needs these installed tools:

- `signoff` (1.6 or later), the sign-off command. Only its SIGNOFF PASS
  signs the block off. The project writes no copy or wrapper of its checks.
- OpenROAD-flow-scripts with the ASAP7 platform (`$FLOW_HOME`), OpenROAD,
  Yosys with `read_slang`, Verilator and KLayout's Python module
  (`$PYTHON_EXE`) for the layout picture.
- Icarus Verilog 13 or later for `check-xprop` and `scan-sim`, with the
  kit's cell models read from the platform.
- rumur (Debian package) for `make model`, which runs outside CI.

## Use

| Command | What it does |
|---|---|
| `make test` | The test command: lock, design, bench, coverage and mutants through `signoff` |
| `make ci` | What CI runs (`.ci/run`): `make test`, the flow through global placement with its checks, and `signoff run --early` on the placed database |
| `make model` | Both protocol models with rumur |
| `make place`, `make cts` | Synthesis to placement, then the clock tree (ORFS stages, databases under `build/flow`) |
| `make report-place` | Placed timing, cell count, Vt share and utilization |
| `make final` | The flow through fill and GDS in variant `base` |
| `make eco` | On the routed block of variant `base`: a pad on early port-register ribs, useful skew for failing launch registers, slew, setup and hold repair and scan output buffers; then a detailed route of only the nets whose pins changed, the wire-end pass (`flow/wire_ends.tcl`), fill and GDS in variant `base_eco` |
| `make eco-touch` | On the ECO's routed layout: the SLVT flavour on cells of setup paths below +25 ps at SS and a delay cell ahead of each hold endpoint below +10 ps, read on the extraction of the finished ECO layout; then a detailed route of only the changed nets, the wire-end pass, fill and GDS in variant `base_eco_touch` |
| `make views` | The hand-off views of `base_eco_touch` in `build/views`: GDS, abstract LEF, netlists, SPEF, SDC, and Liberty at SS and FF |
| `make checks` | The own checks against `signoff/pending` |
| `make clock-insertion` | Insertion delay of `clk` and `clk_csr` to every sink at SS and FF on the final layout |
| `make cell-breakdown` | The final layout's cells by kind and stage, against the synthesized netlist |
| `make drc-seeds`, `make drc-windows` | Eight more DRC draws (seeds 1 to 8) on the final layout, and the windows that all draws covered |
| `make mutant-proofs` | Formal proofs for the surviving mutants (outside CI) |
| `make fault-bench`, `make fault-bench-bad` | The one-line faults of `formal/faults` on copies of the RTL, each of which must fail its bench case in run `resets` (Verification Plan, section 5.3), and a comment-only patch through the same steps, which must fail (outside CI) |
| `make pack-equiv`, `make pack-equiv-bad` | Proof that the pack unit equals its release 1.0.1 RTL at every output, and the same proof on a broken copy, which must fail (outside CI) |
| `make -f scripts/correlate.mk correlate-table` | The flow's timing at global route and after routing against sign-off's, endpoint by endpoint (Run 15 record) |
| `make picture` | The placement picture of the final layout by unit |
| `make signoff` | Everything from a clean checkout to GDS, the ECO and its touch-up round, the views, `signoff run` on `base_eco_touch` and the own checks |

`build/` holds every generated file and is never committed.

## Documents

- `doc/plan.rst`: the design plan, units, floorplan, clocking and sizes.
- `doc/interface.rst`: ports, registers, ordering and reset behavior.
- `doc/integration.rst`: the hand-off views, the abstract's layers and
  supply feed, clock insertion delays, resets, scan chains and the
  feedthrough, for the chip team.
- `doc/pin_order.rst`: the pin order of every edge.
- `doc/bus_plan.rst`: the long buses, their stations, layers and latency.
- `doc/design_review.rst`: the review table.
- `doc/verification.rst`: the verification plan, its figures, the
  surviving mutants and the known weaknesses.
- `doc/protocol_model.rst`: the Murphi models and their results.
- `views/psr.lef`: the abstract of the final layout, committed as
  generated by `make views` and held current by sign-off's `rebuilt` check.
- `runs/`: the run table and a record of each run that decided something.
