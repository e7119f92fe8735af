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

![Routed PSR, run 10](runs/r10_signoff/routing.png)

*Routed layout of run 10 (423.36 x 105.84 um), the ECO layout of run 09:
the 8 bank pairs and the 4 descriptor memories on the macro row, the AXI4
master on the east edge.*

## Status

The block is **not signed off**. Run 10 is a complete `make signoff` from
a fresh clone: synthesis to GDS (the same final database as run 09), the
ECO stage, the hand-off views, the whole `signoff run --record` and the
own checks (record in `runs/r10_signoff`). The clone was made at commit
f41ed65 and built synthesis to GDS there; its final database is
byte-identical to run 09's. The clone was then brought forward for the
ECO stage: f41ed65's ECO was stopped, because a run of it on run 09 had
shown its faults, 200d381's stopped on a script error after routing, and
1f83960's ran through. The pending file was updated from that ECO's
figures before the sign-off stage (f83c099). The flow stages did not run
again, because their inputs did not change.

Sign-off ends SIGNOFF FAIL: 24 checks passed, and routing, drc and lvs
failed. Slack, electrical and every own check pass on the ECO layout.
The three failures came from two faults of the ECO script, fixed in later
commits:

- The ECO wrote its database after `extract_parasitics`, which drops the
  router's patch rectangles, so the layout had none (22,490 M2
  minimum-area misses, 22,756 missing V1 enclosures in the deck's sampled
  windows). Commit 08c8b98 writes the database before the extraction.
- 13 wire ends lay 6 nm past their paths in the database but not in the
  GDS. `flow/wire_ends.tcl` (commit 574f41e) drops such pieces.

The fixed ECO (commit 08c8b98, `make eco PSR_VARIANT=r09`, variant
`r09_eco`) on the same run 09 database read the same slacks, and
`signoff run --only routing,lvs,drc,slack,electrical` passed all five on
it (`runs/r10_signoff/signoff_eco_fixed.txt`). The other checks of the
whole run were not repeated on that layout, and no single uninterrupted
`make signoff` at one commit has been run with the fixed ECO.

The targets of the statement of work against what has been measured are
listed below.

| Target | Required | Measured | Run |
|---|---|---|---|
| Core clock at SS with OCV | 889 ps, slack >= 0 | +7.8 ps setup at SS | r10 sign-off |
| Hold at every corner | slack >= 0 | +3.3 ps at FF, +10.4 ps at SS | r10 sign-off |
| Static IR drop | <= 2.5% per rail | 2.00% VDD, 2.06% VSS | r10 sign-off |
| Save throughput | >= 1000 beats per kcycle | 1000 | bench `workload` |
| Restore throughput | >= 1000 beats per kcycle | 1000 | bench `workload` |
| State read latency, farthest bank | <= 6 cycles | 5 | bench `workload` |
| Feedthrough latency | exactly 2 cycles | 2 | bench `workload`, bus plan |
| Cells | about 50,000 | 47,911 synthesized, 62,854 in the final layout | r10 |
| SRAM macros | 20 | 16 + 4 | r01 |
| SLVT share | <= 32% | 4.2% of the final cells | r10, `make check-cells` |
| Starting utilization | 46% at RTL freeze | 45.9% of the core at the floorplan | freeze |
| Port registers | within 30 ps of the mean at SS and FF | -23.0 ps at SS, -12.4 ps at FF | r10, `make check-port-skew` |
| Power at TT, workload | reported | 171.8 mW | r10 sign-off |
| Bench coverage | 90% lines and branches | 99.8% lines, 99.8% branches | r10 sign-off |
| Mutants | 26 of 30, 14 of 20 control | 27 of 30, 18 of 20 | r10 sign-off |

Sign-off loads each macro with the Liberty power plus the locked
`power.macro_mw` (7.16 mW for a fakeram_256x64 and 8.69 mW for a
fakeregfile_128x64), while the statement of work gives 4 mW and 2.5 mW
(Targets, static IR drop). The drop above is at sign-off's higher load.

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
the four-state check found unknown after reset. The RTL has not changed
since. Run 09 changed only how synthesis maps register arrays (one flop
word per element), which the rtl check needed.

## Own checks

`make checks` runs the checks that the sign-off command does not make,
and compares each with `signoff/pending`. Each has a `-bad` target that
is seen to fail.

| Check | Target | Run 10 |
|---|---|---|
| Scan shift through all 16 chains of the final netlist | `scan-sim` | PASS |
| No control output unknown after reset (four-state Icarus) | `check-xprop` | PASS |
| SLVT share, utilization and cell count | `check-cells` | PASS |
| Pin sides and the feedthrough in the middle third | `check-pins` | PASS |
| Port-register insertion within 30 ps of the mean, SS and FF | `check-port-skew` | PASS |
| Stations, slack, wire and layers of each long bus | `bus-latency` | PASS |

The SDC sets no clock-path transition limit, so no own clock-slew script
exists; sign-off's `clocks` check holds clock pins to 60 ps at TT, and
run 10 passed it.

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
| `make eco` | On the routed block of variant `base`: a pad on early port-register ribs, useful skew for failing launch registers, slew, setup and hold repair and scan output buffers; then a detailed route of the whole block from the updated guides, the wire-end pass (`flow/wire_ends.tcl`), fill and GDS in variant `base_eco` |
| `make views` | The hand-off views of `base_eco` in `build/views`: GDS, abstract LEF, netlists, SPEF, SDC, and Liberty at SS and FF |
| `make checks` | The own checks against `signoff/pending` |
| `make signoff` | Everything from a clean checkout to GDS, the ECO, the views, `signoff run` on `base_eco` and the own checks |

`build/` holds every generated file and is never committed.

## Documents

- `doc/plan.rst`: the design plan, units, floorplan, clocking and sizes.
- `doc/interface.rst`: ports, registers, ordering and reset behavior.
- `doc/integration.rst`: what integration must provide.
- `doc/pin_order.rst`: the pin order of every edge.
- `doc/bus_plan.rst`: the long buses, their stations, layers and latency.
- `doc/design_review.rst`: the review table.
- `doc/protocol_model.rst`: the Murphi models and their results.
- `runs/`: the run table and a record of each run that decided something.
