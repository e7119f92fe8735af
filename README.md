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

![Routed PSR, run 08](runs/r08_signoff/routing.png)

*Routed layout of run 08 (423.36 x 105.84 um): the 8 bank pairs and the 4
descriptor memories on the macro row, the AXI4 master on the east edge.*

## Status

The block is **not signed off**. The first full pass (run 08) went from
synthesis through scan stitching, the clock tree, routing, fill and GDS,
and the whole `signoff run` was made on it. 22 of its 34 checks passed, 6
did not apply and 6 failed (record in `runs/r08_signoff`). Rerun with the
corrected structure and crossing entries, it ends SIGNOFF OPEN: 25 checks
pass and rtl, ir, slack and electrical stay open. The failures
and the own checks that fail stand in `signoff/pending`, each with its
figure. A first ECO round on the routed database (`make eco`) buffered
the scan outputs and brought hold to -12.5 ps, but it routed every net
again and setup fell to -205.7 ps, so sign-off reads run 08 itself.

The targets of the statement of work against what has been measured are
listed below.

| Target | Required | Measured | Run |
|---|---|---|---|
| Core clock at SS with OCV | 889 ps, slack >= 0 | -28.3 ps setup at SS, 37 endpoints | r08 sign-off |
| Hold at every corner | slack >= 0 | -18.8 ps at SS, -14.3 ps at FF | r08 sign-off |
| Static IR drop | <= 2.5% per rail | 3.28% VDD, 3.55% VSS | r08 sign-off |
| Save throughput | >= 1000 beats per kcycle | 1000 | bench `workload` |
| Restore throughput | >= 1000 beats per kcycle | 1000 | bench `workload` |
| State read latency, farthest bank | <= 6 cycles | 5 | bench `workload` |
| Feedthrough latency | exactly 2 cycles | 2 | bench `workload`, bus plan |
| Cells | about 50,000 | 47,951 synthesized, 60,493 in the final layout | r08 |
| SRAM macros | 20 | 16 + 4 | r01 |
| SLVT share | <= 32% | 5.5% of the final cells | r08, `make check-cells` |
| Starting utilization | 46% at RTL freeze | 45.9% of the core at the floorplan | freeze |
| Port registers | within 30 ps of the mean at SS and FF | -32.2 ps at SS (166 registers), within 16 ps at FF | r08, `make check-port-skew` |
| Power at TT, workload | reported | 171.6 mW | r08 sign-off |
| Bench coverage | 90% lines and branches | 99.8% lines, 99.5% branches | `make test` |
| Mutants | 26 of 30, 14 of 20 control | 27 of 30, 18 of 20 | `make test` |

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
the four-state check found unknown after reset.

## Own checks

`make checks` runs the checks that the sign-off command does not make,
and compares each with `signoff/pending`. Each has a `-bad` target that
is seen to fail.

| Check | Target | Run 08 |
|---|---|---|
| Scan shift through all 16 chains of the final netlist | `scan-sim` | PASS |
| No control output unknown after reset (four-state Icarus) | `check-xprop` | PASS |
| SLVT share, utilization and cell count | `check-cells` | PASS |
| Pin sides and the feedthrough in the middle third | `check-pins` | PASS |
| Port-register insertion within 30 ps of the mean, SS and FF | `check-port-skew` | FAIL |
| Stations, slack, wire and layers of each long bus | `bus-latency` | FAIL |

The SDC sets no clock-path transition limit, so no own clock-slew script
exists; sign-off's `clocks` check holds clock pins to 60 ps at TT, and
run 08 passed it.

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
| `make eco` | Repair of slack, slew and scan output buffers on the routed block, then fill and GDS again in variant `eco` |
| `make views` | The hand-off views in `build/views`: GDS, abstract LEF, netlists, SPEF, SDC, and Liberty at SS and FF |
| `make checks` | The own checks against `signoff/pending` |
| `make signoff` | Everything from a clean checkout to GDS, the views, `signoff run` and the own checks |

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
