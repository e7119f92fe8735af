=====================
PSR Integration Notes
=====================

1. Block
========

PSR is a hard block of the graphics front end, a strip of 423.36 x 105.84 um
with its long side east-west. It sits between the command processor (north)
and the geometry distribution units (south), with the AXI4 master alone on
the east edge and the test pins on the west edge. Its ports and registers are
specified in the PSR Interface Specification and its pin orders in the PSR
Pin Order. Every figure below was read from the final layout of run 25
(variant ``base_eco_touch``), from its hand-off views, or from the committed
file named with it.

2. Views
========

``make views`` writes the hand-off views of the final layout into
``build/views`` (``flow/views.mk``). Each view that is not a copy is
written in an OpenROAD session of its own, started by the flow's ``run``
target. The views are listed below.

==================  ============  ===================================  =========================================
View                Corner        Made by                              Assumes
==================  ============  ===================================  =========================================
``psr.gds``         none          Copy of the flow's ``6_final.gds``,  Both memory masters are empty cells,
                                  streamed out by its KLayout merge    because the kit has no layout for them
``psr.lef``         none          ``views_layout.tcl``:                One obstruction over the outline on
                                  ``write_abstract_lef                 every layer (section 3)
                                  -bloat_occupied_layers``
``psr.v``           none          ``views_layout.tcl``:                Scan-inserted and stitched, no supplies,
                                  ``write_verilog -remove_cells        no taps or fill: 57,154 instances,
                                  [find_physical_only_masters]``       20 of them macros
``psr_pwr.v``       none          ``views_layout.tcl``:                Every instance with its VDD and VSS pins,
                                  ``write_verilog -include_pwr_gnd``   taps and fill included: 166,576 instances
``psr.spef``        one RC set    ``views_layout.tcl``:                The kit's ``rcx_patterns.rules``, which
                                  ``extract_parasitics``,              serve SS and FF alike
                                  ``write_spef``
``psr_func.sdc``,   SS and FF     ``views_sdc.tcl``: ``read_sdc`` of   A BUFx4 on every input, 4 fF on every
``psr_shift.sdc``                 the mode's constraints on the        output, 5% OCV (10% on the macros), port
                                  final database with ``psr.spef``,    delays from the register nearest the
                                  ``write_sdc``                        clock's mean arrival
``psr_ss.lib``      SS, 0.63 V,   ``views_model.tcl``:                 Functional mode, no driving cell, no port
                    100 C         ``write_timing_model`` with the SS   delay, no external load, no derate
                                  libraries only
``psr_ff.lib``      FF, 0.77 V,   ``views_model.tcl``:                 As ``psr_ss.lib``
                    0 C           ``write_timing_model`` with the FF
                                  libraries only
``constraints/``    none          Copies of the source constraints     None
==================  ============  ===================================  =========================================

The Liberty models carry no port budget. ``write_timing_model`` sets the
port delays, the external loads and the derates aside, so each of the 1,085
setup, 1,083 hold and 1,160 clock-to-output arcs is the block's own delay
from or to its pin, and the output arcs are tables of the load. The top's
paths to and from the pins must fit the budgets that the block was closed
to (PSR Design Plan, section 4.2), counted from the mean clock arrival of
section 4. The SDC views carry these budgets, but their reference pins lie
inside the block, so they serve timing of the netlist with its SPEF and not
of the model.

The models carry no derate either. ``make check-views-timing`` times each
model as the only instance of a top with the block's port budgets and
compares every port with the flat timing of the final layout at the same
corner, both without derates. On run 25 the models came within 15.7 ps at
SS and 6.8 ps at FF of the flat block, inside the check's 20 ps
tolerance, which covers the BUFx4 edge and the port nets that the models
lump into one capacitance per pin. Against the sign-off slack with its 5%
OCV the models are optimistic by up to 55.6 ps at SS and 33.1 ps at FF, so
the top must time the block's ports with its own OCV margin.

The netlists instantiate ``fakeram_256x64`` and ``fakeregfile_128x64``,
whose LEF and Liberty come from the kit. Their Liberty is typical only, so
every timing figure through them is an estimate.

3. Abstract and Power
=====================

3.1 Layers
----------

The layers of the block and of its abstract are listed below. The abstract
covers every layer with one obstruction the size of the outline, so the top
routes nothing over the block and connects its supply to the M9 pins. In the
final layout of run 25, M8 and M9 carry VDD and VSS alone and no signal wire
lies above M7 (``6_final.def``), as ``flow/pdn.tcl`` and the routing layers
of the flow set it.

=====  ==============================================================  ======================
Layer  In the block                                                    In the abstract
=====  ==============================================================  ======================
M1     Cell pins, rails, pin access                                    Obstruction
M2     Signals, rails                                                  Obstruction
M3     Signals                                                         Obstruction
M4     Signals, SRAM pins                                              Obstruction, 661 pins
M5     Signals, straps in the bands and over the macros                Obstruction, 1,099 pins
M6     Signals, straps over the macro row                              Obstruction, 623 pins
M7     Signals, straps 0.544 um wide, a pair every 5.4 um              Obstruction
M8     VDD and VSS straps 1.6 um wide, a pair every 5.4 um             Obstruction
M9     20 VDD and 20 VSS straps 1.6 um wide, each net every 21.6 um    Obstruction, VDD, VSS
=====  ==============================================================  ======================

The signal pins are 0.3 um long and reach in from the die edge. The abstract
carries no keep-out outside its outline, and the project specifies none. The
block's own rows stop 0.27 um inside the north and south edges and 0.108 um
inside the east and west edges.

3.2 Supply Feed
---------------

The static drop was analyzed with ideal supplies at the M9 points below
(``signoff/psr.toml``, ``[power]`` sources), 180 points per net, each a
1.6 um square on its strap. The pads sit on every second strap of each net,
in two rows 50 um apart about the middle of the strip.

====  ======  ========================  =========  ===================  =======================
Net   Straps  x (um)                    Step (um)  Pads, y (um)         Points
====  ======  ========================  =========  ===================  =======================
VDD   10      7.308 to 396.108          43.2       19.92 to 35.92,      9 per pad, 2 um apart
                                                   69.92 to 85.92
VSS   10      4.108 to 392.908          43.2       As VDD               As VDD
====  ======  ========================  =========  ===================  =======================

Each macro is loaded with its Liberty power plus the specification's
adder, 4.0 mW per ``fakeram_256x64`` and 6.19 mW per
``fakeregfile_128x64``. At these loads sign-off's ``power`` and ``ir``
checks read 111.7 mW at TT for the workload (111.6 mW in run 27, whose
bench differs) and a drop of 1.42% on VDD
(9.94 mV) and 1.46% on VSS (10.2 mV), worst at the descriptor memory
``u_queue.g_rf[1]``, against 2.5%. The drop of the chip's grid down to
these points adds to it. Where the specification's 2.5% covers both
levels, the chip's grid is left 1.08% on VDD and 1.04% on VSS. A feed
with fewer or more distant points has not been analyzed.

4. Clocks
=========

4.1 Pins
--------

The clock pins are listed below. Both lie on the north edge, and the two
clocks are asynchronous to each other.

=======  =====  ================  ==========  =======  ============================
Pin      Layer  Center x, y (um)  Functional  Shift    Sinks
=======  =====  ================  ==========  =======  ============================
clk      M5     211.692, 105.69   889 ps      10 ns    13,716 flops and 20 macros
clk_csr  M5     373.980, 105.69   4 ns        10 ns    81 flops
=======  =====  ================  ==========  =======  ============================

4.2 Insertion Delay
-------------------

The insertion delay from each pin to the clock pins of the flops and
macros on run 25's final layout is listed below. It was measured by
``make -f scripts/integration.mk clock-insertion``, one session per corner
with that corner's libraries, the final database, its SPEF and the
functional constraints. Each sink's figure is midway between its early and
late arrival, as sign-off takes it. It includes the BUFx4 that sign-off
puts on the pin, whose delay to the loads of the pin's net is 13.5 ps at SS
and 7.1 ps at FF on ``clk``, and 11.0 ps and 5.7 ps on ``clk_csr``.

=======  ======  ======  ======  ==========  ==========  ==========
Clock    Corner  Sinks   Count   Min (ps)    Mean (ps)   Max (ps)
=======  ======  ======  ======  ==========  ==========  ==========
clk      SS      Flops   13,716  336.7       383.3       413.6
clk      SS      Macros  20      221.8       235.4       286.2
clk      FF      Flops   13,716  206.8       228.9       245.7
clk      FF      Macros  20      141.6       150.9       181.8
clk_csr  SS      Flops   81      68.9        69.7        70.7
clk_csr  FF      Flops   81      40.0        40.9        42.0
=======  ======  ======  ======  ==========  ==========  ==========

With the 5% derates, the earliest early and the latest late arrival are
206.3 and 443.7 ps at SS and 132.1 and 263.8 ps at FF on ``clk``, and 62.6
and 77.4 ps at SS and 36.5 and 45.8 ps at FF on ``clk_csr``. The top should
balance the block against the flops' mean, because the SDC views count
every port delay from the register nearest that mean.

The Liberty models carry the same trees as ``min_clock_tree_path`` and
``max_clock_tree_path``, taken for an ideal edge at the pin and without
derates. For the rising edge they are 197.2 and 401.1 ps at SS and 130.7
and 242.5 ps at FF on ``clk``, and 49.2 and 55.3 ps at SS and 31.3 and
35.8 ps at FF on ``clk_csr``.

4.3 Port Registers
------------------

The registers on port paths are held within 30 ps of their clock's mean
(PSR Design Plan, section 6.1). Their spread on run 25's final layout is
listed below as ``make check-port-skew`` reports it. The mean in this table
is taken over every sink, macros included.

=======  ======  =========  ==========  ==========  ==========  ================
Clock    Corner  Registers  Mean (ps)   Min (ps)    Max (ps)    About mean (ps)
=======  ======  =========  ==========  ==========  ==========  ================
clk      SS      3,031      383.1       362.4       387.5       -20.6 to +4.5
clk      FF      3,031      228.7       225.1       245.6       -3.7 to +16.8
clk_csr  SS      72         69.7        68.9        70.7        -0.8 to +1.0
clk_csr  FF      72         40.9        40.0        42.0        -0.9 to +1.1
=======  ======  =========  ==========  ==========  ==========  ================

5. Resets
=========

Each reset pin is asynchronous at the boundary and synchronized inside its
domain (Interface Specification, section 7). The minimum lengths and what
each reset clears are listed below.

==============  =======================  ======================================  ==================================
Reset           Minimum low time         Clears                                  Leaves
==============  =======================  ======================================  ==================================
``rst_n``       4 cycles of ``clk``      Versions, counts and queue, the core    SRAM contents, the ``cmdb``
                (3.56 ns)                registers and a save or restore in      feedthrough, a register port
                                         progress. The AXI4, read, ``gd_desc``   transfer that the core has not
                                         and ``gd_rel`` ports go idle.           yet performed (performed after
                                                                                 the reset)
``rst_csr_n``   4 cycles of ``clk_csr``  The register port front end, a          The core and the AXI4 master
                (16 ns)                  transfer in flight (``csr_ack`` low)
Both, at        Low together for 4       Everything above                        SRAM contents, the ``cmdb``
power-up        cycles of ``clk_csr``                                            feedthrough
                (16 ns)
==============  =======================  ======================================  ==================================

The logic outside the block that must be reset by ``rst_n``, together with
PSR, is listed below.

=================================  ===========================================================
Logic                              Reason
=================================  ===========================================================
AXI4 slave on the east edge        No burst is left half done when the engine abandons a
                                   save or a restore
Command processor logic behind     Every version is FREE after the reset, so no number that
the ``cp_`` ports                  the command processor held before it may be used after it
Geometry distribution logic        No release for a descriptor accepted before the reset may
behind the ``gd_`` ports           reach the engine after it, where it would lower the count
                                   of a new context's version
=================================  ===========================================================

``test_mode`` must be 0 in functional operation, because it bypasses both
reset synchronizers and takes each domain's reset straight from its pin.

6. Scan
=======

The block has 16 full-scan chains of SDFH flops, stitched by placement
(``flow/scan_stitch.tcl``). No chain crosses a clock domain. Each flop
passes its QN to the next flop's SI, so a chain of odd length delivers its
input inverted at ``scan_out``. The chains of run 25's final netlist
(``psr.v``) are listed below, counted by tracing each chain from
``scan_in`` to ``scan_out`` through its hold and output buffers.
``make scan-sim`` shifted random data through every chain of the same
layout without an error. The scan pins are on M4 at the west edge.

=====  ===========  =====  ==============  ===============  ============
Chain  Clock        Flops  scan_in y (um)  scan_out y (um)  Output
=====  ===========  =====  ==============  ===============  ============
0      ``clk``      915    12.012          14.844           Inverted
1      ``clk``      915    17.676          20.508           Inverted
2      ``clk``      915    23.340          26.172           Inverted
3      ``clk``      915    29.052          31.884           Inverted
4      ``clk``      915    34.716          37.548           Inverted
5      ``clk``      915    40.380          43.212           Inverted
6      ``clk``      914    46.044          48.924           Direct
7      ``clk``      914    51.756          54.588           Direct
8      ``clk``      914    57.420          60.252           Direct
9      ``clk``      914    63.084          65.916           Direct
10     ``clk``      914    68.796          71.628           Direct
11     ``clk``      914    74.460          77.292           Direct
12     ``clk``      914    80.124          82.956           Direct
13     ``clk``      914    85.788          88.668           Direct
14     ``clk``      914    91.500          94.332           Direct
15     ``clk_csr``  81     97.164          99.996           Inverted
=====  ===========  =====  ==============  ===============  ============

The chains hold 13,797 flops in all. ``test_mode`` and ``scan_en`` are on
M4 at the west edge too, at y = 6.012 and 8.988 um. The settings of the two
constrained modes are listed below. The clock gates take their test enable
from ``scan_en``, so every gated clock runs during shift.

======================  ===================  ======================================
Pin                     Functional           Shift
======================  ===================  ======================================
``scan_en``             0                    1
``test_mode``           0                    1
``clk``, ``clk_csr``    889 ps, 4 ns         10 ns each (100 MHz)
``scan_in``,            Bounded at 3 ns      3 ns of the 10 ns period, counted from
``scan_out``                                 the mean clock arrival
Other ports             Port budgets         Port budgets, as functional
======================  ===================  ======================================

No capture mode is constrained and no test patterns have been generated.

7. Feedthrough
==============

``cmdb_in`` reaches ``cmdb_out`` with exactly 2 cycles of ``clk``
(Interface Specification, section 8), through ``u_cmdb.north_q`` and the
south register ``u_cmdb.cmdb_out``. The bench's workload measured 2 cycles,
and ``make bus-latency`` found 2 stations with positive slack on run 25
(PSR Bus Plan, section 3). Both buses lie inside the middle third of the
length (141.12 to 282.24 um), and bit i of ``cmdb_out`` lies at the x of
bit i of ``cmdb_in``. Their pins in the abstract are listed below.

============  =====  =====  ========  ===============  =================  ===================
Bus           Edge   Layer  y (um)    x of bit 0 (um)  x of bit 127 (um)  Step (um)
============  =====  =====  ========  ===============  =================  ===================
``cmdb_in``   North  M5     105.69    176.988          209.004            0.240 or 0.288
``cmdb_out``  South  M5     0.15      176.988          209.004            0.240 or 0.288
============  =====  =====  ========  ===============  =================  ===================

Each edge follows the pin order that PSR wrote for the neighbor on that
side, listed below. The north and south neighbors must place their ends of
the command broadcast at the x given there.

=====  =============================  ==========================
Edge   Neighbor                       Pin order
=====  =============================  ==========================
North  Command processor              PSR Pin Order, section 2
South  Geometry distribution units    PSR Pin Order, section 3
East   AXI4 slave                     PSR Pin Order, section 4
West   None, test pins only           PSR Pin Order, section 5
=====  =============================  ==========================
