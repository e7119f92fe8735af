============
PSR Bus Plan
============

1. Buses
========

PSR carries its widest data lengthwise along the strip. The 16 state banks
fill the macro row from x = 4 um to about 323 um, the descriptor memories
sit east of them and the AXI4 master has the east edge to itself. The save
and restore beats therefore run between the banks and the east end, the
update broadcast reaches every bank from the middle, and the read returns
run from both ends of the bank row to the middle. Every long bus is
pipelined by register stations at fixed places, and each station adds one
cycle to the bus. The buses and their planned stations are listed below.

================  ======  ==============================================  ==============================
Bus               Width   Path                                            Planned stations
================  ======  ==============================================  ==============================
Read request      13      Request buffer of the port (south edge,         1 (bank station)
                          middle) to the station of any bank
Read return       2 x 64  Bank capture register to the middle of the      2 (capture, half-way)
                          south band, one chain on each side
Update broadcast  77      Update buffer (north edge, middle) to every     1 (bank station)
                          bank station, north band
Beat command      21      Save command register of the sequencer and      1 (bank station)
                          restore command register of the unpack to
                          every bank station
Save lanes        512     Bank capture registers east to the W buffer,    2 (capture, pack)
                          south band
Restore data      512     AXI R register (east edge) west to the bank     2 (unpack, bank station)
                          write registers, north band
Descriptor in     256     ``cp_desc`` pins (north) to the descriptor      1 (edge buffer)
                          memories
Descriptor out    256     Descriptor memories to the ``gd_desc`` pins     1 (output register)
                          (south)
Feedthrough       128     ``cmdb_in`` (north) to ``cmdb_out`` (south),    2 (north and south register),
                          middle third                                    required
Tag broadcast     11      Enqueue register of the queue to the tag of     none
                          every tracker slot
================  ======  ==============================================  ==============================

Each read port has its own request bus and return chains. The beat
command carries the version, index and count of each save or restore beat,
and each bank decodes it after its station. The tag broadcast is not a
lengthwise bus, but it reaches all 128 slots of the tracker every cycle,
so it is measured with the others.

2. Stations
===========

The stages of each bus are listed below from source to sink, with the x
range of their cells in the layout of section 3. ``B`` is a bank (0 to 15)
or a memory, ``S`` is the side of the middle (0 west, 1 east), and
``g_bank[B]`` stands for ``u_store.g_bank[B].u_bank``. Source and sink are
not stations. The capture registers are station 1 of both the read return
and the save lanes, and the row registers serve both the read requests and
the update broadcast.

====================  =========  ==========================================================  =====  ==============
Bus                   Stage      Instances                                                   Count  x (um)
====================  =========  ==========================================================  =====  ==============
Read request, port 0  Source     ``u_store.u_port[0].(slot|head_bank|cand_bank)``            52     173.6 to 182.4
                      Station 1  ``g_bank[B].(row_q|read0_issue)``                           144    118.9 to 236.3
                      Sink       ``g_bank[B].u_sram.u_macro``                                16     12.6 to 314.4
Read request, port 1  Source     ``u_store.u_port[1].(slot|head_bank|cand_bank)``            52     201.6 to 219.2
                      Station 1  ``g_bank[B].(row_q|read1_issue)``                           144    118.9 to 236.4
                      Sink       ``g_bank[B].u_sram.u_macro``                                16     12.6 to 314.4
Read return, port 0   Source     ``g_bank[B].u_sram.u_macro``                                16     12.6 to 314.4
                      Station 1  ``g_bank[B].capture_data``                                  1024   67.4 to 306.2
                      Station 2  ``u_store.g_return[0].g_side[S].half``                      128    149.1 to 188.8
                      Sink       ``u_store.u_port[0].rsp_data``                              64     151.3 to 173.2
Read return, port 1   Source     ``g_bank[B].u_sram.u_macro``                                16     12.6 to 314.4
                      Station 1  ``g_bank[B].capture_data``                                  1024   67.4 to 306.2
                      Station 2  ``u_store.g_return[1].g_side[S].half``                      128    129.6 to 245.7
                      Sink       ``u_store.u_port[1].rsp_data``                              64     219.6 to 244.7
Update broadcast      Source     ``u_store.(upd_slot|upd_head_bank|upd_cand_bank)``          308    155.9 to 193.1
                      Station 1  ``g_bank[B].(write_data|row_q|write_issue)``                1168   20.0 to 305.8
                      Sink       ``g_bank[B].u_sram.u_macro``                                16     12.6 to 314.4
Beat command          Source     ``u_seq.save_cmd_*`` and ``u_unpack.restore_*``             36     264.6 to 285.2
                                 (``valid``, ``ver_a``, ``ver_b``, ``index``, ``count``)
                      Station 1  ``g_bank[B].beat_*_q``                                      18     211.8 to 274.8
                      Sink       ``g_bank[B].u_sram.u_macro``                                16     12.6 to 314.4
Save lanes            Source     ``g_bank[B].u_sram.u_macro``                                16     12.6 to 314.4
                      Station 1  ``g_bank[B].capture_data``                                  1024   67.4 to 306.2
                      Station 2  ``u_pack.capture_lanes_q``                                  512    162.8 to 348.9
                      Sink       ``u_pack.g_entry[B].entry_q``                               4104   210.7 to 402.3
Restore data          Source     ``u_axi.(r_data|rdata_q)``                                  512    303.0 to 422.5
                      Station 1  ``u_unpack.restore_data``                                   512    143.9 to 309.9
                      Station 2  ``g_bank[B].write_data``                                    1024   20.0 to 305.8
                      Sink       ``g_bank[B].u_sram.u_macro``                                16     12.6 to 314.4
Descriptor in         Source     ``cp_desc_data`` pins                                       256    325.3 to 365.0
                      Station 1  ``u_queue.buffer_data``                                     512    309.4 to 389.3
                      Sink       ``u_queue.g_rf[B].u_rf.u_macro``                            4      328.3 to 365.7
Descriptor out        Source     ``u_queue.g_rf[B].u_rf.u_macro``                            4      328.3 to 365.7
                      Station 1  ``u_queue.out_data``                                        512    317.1 to 364.3
                      Sink       ``gd_desc_data`` pins                                       256    325.3 to 365.0
Feedthrough           Source     ``cmdb_in`` pins                                            128    177.0 to 209.0
                      Station 1  ``u_cmdb.north_q``                                          128    176.7 to 209.1
                      Station 2  ``u_cmdb.(south_q|cmdb_out)``                               128    176.5 to 209.4
                      Sink       ``cmdb_out`` pins                                           128    177.0 to 209.0
Tag broadcast         Source     ``u_queue.(enq_tag|enq_slot|enq_valid)``                    11     303.4 to 338.4
                      Sink       ``u_tracker.(slot_tag|slot_valid)``                         512    321.8 to 372.8
====================  =========  ==========================================================  =====  ==============

Synthesis names a register after the output that it drives, so the
south feedthrough register appears as ``u_cmdb.cmdb_out``, the AXI R
register as ``u_axi.r_data`` and the head bank registers as ``cand_bank``.
Both names are matched.

The beat command has a single station register for all 16 banks. The 16
stations load the same value on every edge, so synthesis merges their beat
registers into the copy of bank 0 (18 flip-flops in all), and the bank
decode after the station is driven across the strip from that one
place. The same merge leaves one ``restore_select_q`` for the write-data
select of all 16 stations.

3. Measured figures
===================

The figures below were measured by ``make bus-latency`` on the final
layout of run 25 (``6_final.odb`` of variant ``base_eco_touch``), at SS with
the functional constraints, propagated clocks and the flow's extraction. The
slack is the worst setup slack between two consecutive stages of the bus,
and the delay is the data path of that worst pair, from the launching
clock pin (or input pin) to the capturing pin. The layers are the routed
wires' shares of the bus's length. The table is printed by
``scripts/bus_table.py`` from the report (``build/checks/bus_latency.rpt``).

====================  ========  =======  ==========  ==========  ======================  =========  ==============================
Bus                   Stations  Planned  Slack (ps)  Delay (ps)  Worst pair              Wire (mm)  Layers (15% or more)
====================  ========  =======  ==========  ==========  ======================  =========  ==============================
Read request, port 0  1         1        123.2       678.2       source to station 1     13.0       M4 31%, M6 30%
Read request, port 1  1         1        187.2       613.0       source to station 1     12.7       M6 32%, M4 30%
Read return, port 0   2         2        440.6       334.9       station 1 to station 2  84.7       M4 33%, M6 25%, M3 17%
Read return, port 1   2         2        451.3       334.0       station 1 to station 2  85.6       M4 33%, M6 24%, M3 17%
Update broadcast      1         1        154.5       638.9       source to station 1     95.1       M4 28%, M3 22%, M6 20%, M5 15%
Beat command          1         1        29.1        600.6       station 1 to sink       14.3       M4 33%, M6 32%
Save lanes            2         2        368.4       430.3       station 2 to sink       155.7      M4 33%, M6 30%, M3 15%
Restore data          2         2        319.0       430.1       station 1 to station 2  194.6      M6 34%, M4 30%
Descriptor in         1         1        138.2       285.8       pins to station 1       25.2       M3 36%, M5 25%
Descriptor out        1         1        299.2       178.0       station 1 to pins       20.4       M3 32%, M4 22%, M5 18%, M6 16%
Feedthrough           2         2        169.9       252.7       pins to station 1       14.9       M5 53%, M7 25%
Tag broadcast         0         none     226.2       578.9       source to sink          6.1        M3 46%, M2 31%, M4 17%
====================  ========  =======  ==========  ==========  ======================  =========  ==============================

Every bus has its planned number of stations, every pair of stages has
positive slack, and the feedthrough takes its required 2 cycles. The
beat command is the tightest at 29.1 ps: its merged station in bank 0,
placed at x = 212.7 um, drives the bank decode and the SRAM address of
bank 1 near the west end of the row in one cycle. Keeping the 16 station
registers apart in synthesis would give it more margin, and it has not
been done. The slack of the pin-to-register pairs of the descriptor input
and the feedthrough already includes the 355 ps north port budget.

4. Measurement
==============

A stage is found by the instance names of its cells (section 2). A station
counts only if the stage before it reaches its data inputs through logic
alone and no later stage is reached that way, so a register added or
lost on the way changes the count. Each pair of consecutive stages is
timed for setup at SS, and the worst path gives the slack and delay of
section 3. The wires of a bus are the nets on paths between consecutive
stages. Their lengths are taken layer by layer from the routed wires, or
from the route guides where the database has no detailed route. A net
that also feeds cells off the bus (a scan input, for example) is counted
whole.

The check fails when a station count differs from section 1, when a pair
of stages has negative slack or no timed path, when a stage matches no
cell and when a net of the bus has neither wires nor guides.
