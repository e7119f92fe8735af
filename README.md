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

![Routed PSR, run 11](runs/r11_signoff/routing.png)

*Routed layout of run 11 (423.36 x 105.84 um), the signed-off ECO layout:
the 8 bank pairs and the 4 descriptor memories on the macro row, the AXI4
master on the east edge.*

## Status

The block is **signed off**: run 11, one uninterrupted
`make signoff SIGNOFF_FLAGS=--record` from a fresh clone at commit
239485c, ended SIGNOFF PASS (28 checks passed; frozen, antenna, rebuilt,
levels, faults and record not applicable) and `own checks: PASS`, exit
status 0, in 3 h 15 min at 8 threads. It ran synthesis to GDS, the ECO
stage, the hand-off views, `signoff run --record` and the own checks,
with no stage brought forward or repeated (record in `runs/r11_signoff`,
worst paths in `runs/r11_signoff/worst_paths.txt`). Its `6_final.odb`
files are byte-identical to run 09's (before the ECO) and to the fixed
ECO's of run 10's record (after it).

The sign-off command's own notes say what its checks leave out, and they
are listed in the run's record, section 4: ASAP7 has no LVS deck (the
GDS is traced to the cells' pins), the DRC deck runs on 95 of 473
windows, 14 of 45,388 RTL-to-netlist compare points rest on random
simulation, and macro timing and power are estimates. One item stays
open in `signoff/pending` (macro-power, below).

Run 10 (`runs/r10_signoff`) was the first complete `make signoff`, but
with the clone brought forward between stages; it failed routing, drc
and lvs on two faults of the ECO script, fixed in commits 08c8b98 and
574f41e.

The targets of the statement of work against what has been measured are
listed below.

| Target | Required | Measured | Run |
|---|---|---|---|
| Core clock at SS with OCV | 889 ps, slack >= 0 | +7.8 ps setup at SS | r11 sign-off |
| Hold at every corner | slack >= 0 | +3.3 ps at FF, +9.7 ps at TT, +10.4 ps at SS | r11 sign-off |
| Static IR drop | <= 2.5% per rail | 2.00% VDD, 2.06% VSS | r11 sign-off |
| Save throughput | >= 1000 beats per kcycle | 1000 | bench `workload` |
| Restore throughput | >= 1000 beats per kcycle | 1000 | bench `workload` |
| State read latency, farthest bank | <= 6 cycles | 5 | bench `workload` |
| Feedthrough latency | exactly 2 cycles | 2 | bench `workload`, bus plan |
| Cells | about 50,000 | 47,911 synthesized, 62,854 in the final layout | r11 |
| SRAM macros | 20 | 16 + 4 | r01 |
| SLVT share | <= 32% | 4.2% of the final cells | r11, `make check-cells` |
| Starting utilization | 46% at RTL freeze | 45.9% of the core at the floorplan | freeze |
| Port registers | within 30 ps of the mean at SS and FF | -23.0 ps at SS, -12.4 ps at FF | r11, `make check-port-skew` |
| Power at TT, workload | reported | 171.8 mW | r11 sign-off |
| Bench coverage | 90% lines and branches | 99.8% lines, 99.8% branches | r11 sign-off |
| Mutants | 26 of 30, 14 of 20 control | 27 of 30, 18 of 20 | r11 sign-off |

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

| Check | Target | Run 11 |
|---|---|---|
| Scan shift through all 16 chains of the final netlist | `scan-sim` | PASS |
| No control output unknown after reset (four-state Icarus) | `check-xprop` | PASS |
| SLVT share, utilization and cell count | `check-cells` | PASS |
| Pin sides and the feedthrough in the middle third | `check-pins` | PASS |
| Port-register insertion within 30 ps of the mean, SS and FF | `check-port-skew` | PASS |
| Stations, slack, wire and layers of each long bus | `bus-latency` | PASS |

The SDC sets no clock-path transition limit, so no own clock-slew script
exists; sign-off's `clocks` check holds clock pins to 60 ps at TT, and
run 11 passed it (59.1 ps).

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
- `doc/verification.rst`: the verification plan, its figures, the
  surviving mutants and the known weaknesses.
- `doc/protocol_model.rst`: the Murphi models and their results.
- `runs/`: the run table and a record of each run that decided something.
