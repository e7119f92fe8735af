PSR Pin Order
=============

The PSR block is a 423.36 um by 105.84 um strip with its long side east-west. The
command processor lies to the north, the geometry distribution units lie to
the south and the AXI4 slave lies to the east. Each neighbor connects to the
pins below in the order given here, and ``flow/pin_order.tcl`` holds the same
table for the pin placement script.

1 Conventions
-------------

Positions are in micrometers from the die's lower-left corner. North and
south groups run west to east, east and west groups run south to north. Bit
order is from the first listed bit to the last, so ``data[0:63]`` places bit
0 at the western (or southern) end of its range. Within a range the pins are
spread evenly and snapped to the layer's routing tracks, never closer than two
tracks. Every pin is 0.3 um long, and its width is the layer's minimum width.

Groups on two layers alternate between them pin by pin, starting with the
first layer named. This is needed on the east edge only, where 1,250 AXI4
pins exceed the 1,102 places that M4 alone offers at two tracks apart.

2 North Edge
------------

The north edge carries the command processor interfaces, the command
broadcast input, the register port, both clocks and both resets. Every north
pin is on M5.

=========== ================================================================= ============= =====
Group       Bit order                                                         x (um)        Pins
=========== ================================================================= ============= =====
cp_upd      valid, ready, version[0:2], index[0:8], data[0:63]                143.0 - 175.0 78
cmdb_in     cmdb_in[0:127]                                                    177.0 - 209.0 128
clk         clk                                                               211.7         1
rst_n       rst_n                                                             214.0         1
cp_ver      alloc_valid, alloc_ready, alloc_id[0:2], retire_valid,            310.0 - 320.0 10
            retire_ready, retire_id[0:2]
cp_desc     valid, ready, data[0:255]                                         325.0 - 365.0 258
clk_csr     clk_csr                                                           374.0         1
rst_csr_n   rst_csr_n                                                         375.0         1
csr         req, we, addr[0:4], wdata[0:31], ack, rdata[0:31]                 377.0 - 406.0 72
=========== ================================================================= ============= =====

3 South Edge
------------

The south edge carries both state read ports, the version releases, the
descriptor output and the command broadcast output. Every south pin is on M5.
Bit ``i`` of ``cmdb_out`` lies at the same x as bit ``i`` of ``cmdb_in``, so
the feedthrough runs straight across the middle third.

=========== ================================================================= ============= =====
Group       Bit order                                                         x (um)        Pins
=========== ================================================================= ============= =====
gd_rd0      req_valid, req_ready, req_version[0:2], req_index[0:8],           143.0 - 175.0 79
            rsp_valid, rsp_data[0:63]
cmdb_out    cmdb_out[0:127]                                                   177.0 - 209.0 128
gd_rd1      req_valid, req_ready, req_version[0:2], req_index[0:8],           215.0 - 249.0 79
            rsp_valid, rsp_data[0:63]
gd_rel      valid, ready, version[0:2]                                        314.0 - 320.0 5
gd_desc     valid, ready, data[0:255]                                         325.0 - 365.0 258
=========== ================================================================= ============= =====

4 East Edge
-----------

The east edge carries the AXI4 master alone. The write data leaves in the
southern half, next to the band that carries the save lanes, and the read
data enters in the northern half, next to the band that carries the restore
lanes. ``m_axi_wready`` sits near the middle of the edge because it reaches
about 580 flops. Every group but ``m_axi_wready`` alternates between M4 and
M6.

=========== ================================================================= ============= =====
Group       Bit order                                                         y (um)        Pins
=========== ================================================================= ============= =====
axi_w       wdata[0:511], wstrb[0:63], wlast, wvalid                          1.0 - 48.0    578
axi_wready  wready (M4)                                                       49.0          1
axi_aw      awid[0:3], awaddr[0:39], awlen[0:7], awsize[0:2], awburst[0:1],   50.0 - 56.0   71
            awlock, awcache[0:3], awprot[0:2], awqos[0:3], awvalid, awready
axi_b       bid[0:3], bresp[0:1], bvalid, bready                              56.6 - 57.6   8
axi_ar      arid[0:3], araddr[0:39], arlen[0:7], arsize[0:2], arburst[0:1],   58.2 - 64.2   71
            arlock, arcache[0:3], arprot[0:2], arqos[0:3], arvalid, arready
axi_r       rid[0:3], rdata[0:511], rresp[0:1], rlast, rvalid, rready         65.0 - 104.8  521
=========== ================================================================= ============= =====

All signal names on this edge carry the prefix ``m_axi_``.

5 West Edge
-----------

The west edge carries the test pins. Each chain's input and output sit next
to each other, from chain 0 in the south to chain 15 in the north. Chains 0
to 14 shift on ``clk`` and chain 15 on ``clk_csr``. Every west pin is on M4.

=========== ================================================================= ============= =====
Group       Bit order                                                         y (um)        Pins
=========== ================================================================= ============= =====
test        test_mode, scan_en                                                6.0 - 9.0     2
scan        scan_in[0], scan_out[0], scan_in[1], scan_out[1], ...,            12.0 - 100.0  32
            scan_in[15], scan_out[15]
=========== ================================================================= ============= =====

6 Supplies
----------

VDD and VSS are block pins on the M9 straps of the power grid. No signal pin
lies above M7.
