include = "signoff/psr.limits.toml"
design  = "design.json"

# The layout that sign-off reads (signoff run ... -D variant=NAME)
[vars]
variant = "base_eco"

[files]
synth = "build/flow/results/asap7/psr/$variant/1_2_yosys.v"
odb   = "build/flow/results/asap7/psr/$variant/6_final.odb"
gds   = "build/flow/results/asap7/psr/$variant/6_final.gds"

[[macro]]
name  = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[macro]]
name  = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.sv"]

[[mode]]
name = "func"
sdc  = "constraints/psr_func.sdc"

[[mode]]
name = "shift"
sdc  = "constraints/psr_shift.sdc"

# ----------------------------------------------------------------------------
# Port environment
# ----------------------------------------------------------------------------

# Every input is driven by a BUFx4 and every output drives 4 fF
[[timing.port]]
name     = "*"
driver   = "BUFx4_ASAP7_75t_R"
load_ff  = 4

# Scan shift runs at 10 ns. The functional ports keep their budgets there,
# and the scan ports get 30% of the shift period.
[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 0.355]
output_ns = [0.0, 0.355]

[[timing.port]]
name      = "scan_*"
modes     = ["shift"]
input_ns  = [0.0, 3.0]
output_ns = [0.0, 3.0]

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and stitched by the flow after synthesis"

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------

# Feed points on M9 under the pads, written by scripts/power_sources.tcl from
# the floorplan's grid (make power-sources). The workload is the bench's
# workload run.
[power]
# VDD: 20 pads on 20 straps, rows at y = 27.92 and 77.92 um
sources.VDD = [
  ["M9", 7.308, 19.920],
  ["M9", 7.308, 21.920],
  ["M9", 7.308, 23.920],
  ["M9", 7.308, 25.920],
  ["M9", 7.308, 27.920],
  ["M9", 7.308, 29.920],
  ["M9", 7.308, 31.920],
  ["M9", 7.308, 33.920],
  ["M9", 7.308, 35.920],
  ["M9", 7.308, 69.920],
  ["M9", 7.308, 71.920],
  ["M9", 7.308, 73.920],
  ["M9", 7.308, 75.920],
  ["M9", 7.308, 77.920],
  ["M9", 7.308, 79.920],
  ["M9", 7.308, 81.920],
  ["M9", 7.308, 83.920],
  ["M9", 7.308, 85.920],
  ["M9", 50.508, 19.920],
  ["M9", 50.508, 21.920],
  ["M9", 50.508, 23.920],
  ["M9", 50.508, 25.920],
  ["M9", 50.508, 27.920],
  ["M9", 50.508, 29.920],
  ["M9", 50.508, 31.920],
  ["M9", 50.508, 33.920],
  ["M9", 50.508, 35.920],
  ["M9", 50.508, 69.920],
  ["M9", 50.508, 71.920],
  ["M9", 50.508, 73.920],
  ["M9", 50.508, 75.920],
  ["M9", 50.508, 77.920],
  ["M9", 50.508, 79.920],
  ["M9", 50.508, 81.920],
  ["M9", 50.508, 83.920],
  ["M9", 50.508, 85.920],
  ["M9", 93.708, 19.920],
  ["M9", 93.708, 21.920],
  ["M9", 93.708, 23.920],
  ["M9", 93.708, 25.920],
  ["M9", 93.708, 27.920],
  ["M9", 93.708, 29.920],
  ["M9", 93.708, 31.920],
  ["M9", 93.708, 33.920],
  ["M9", 93.708, 35.920],
  ["M9", 93.708, 69.920],
  ["M9", 93.708, 71.920],
  ["M9", 93.708, 73.920],
  ["M9", 93.708, 75.920],
  ["M9", 93.708, 77.920],
  ["M9", 93.708, 79.920],
  ["M9", 93.708, 81.920],
  ["M9", 93.708, 83.920],
  ["M9", 93.708, 85.920],
  ["M9", 136.908, 19.920],
  ["M9", 136.908, 21.920],
  ["M9", 136.908, 23.920],
  ["M9", 136.908, 25.920],
  ["M9", 136.908, 27.920],
  ["M9", 136.908, 29.920],
  ["M9", 136.908, 31.920],
  ["M9", 136.908, 33.920],
  ["M9", 136.908, 35.920],
  ["M9", 136.908, 69.920],
  ["M9", 136.908, 71.920],
  ["M9", 136.908, 73.920],
  ["M9", 136.908, 75.920],
  ["M9", 136.908, 77.920],
  ["M9", 136.908, 79.920],
  ["M9", 136.908, 81.920],
  ["M9", 136.908, 83.920],
  ["M9", 136.908, 85.920],
  ["M9", 180.108, 19.920],
  ["M9", 180.108, 21.920],
  ["M9", 180.108, 23.920],
  ["M9", 180.108, 25.920],
  ["M9", 180.108, 27.920],
  ["M9", 180.108, 29.920],
  ["M9", 180.108, 31.920],
  ["M9", 180.108, 33.920],
  ["M9", 180.108, 35.920],
  ["M9", 180.108, 69.920],
  ["M9", 180.108, 71.920],
  ["M9", 180.108, 73.920],
  ["M9", 180.108, 75.920],
  ["M9", 180.108, 77.920],
  ["M9", 180.108, 79.920],
  ["M9", 180.108, 81.920],
  ["M9", 180.108, 83.920],
  ["M9", 180.108, 85.920],
  ["M9", 223.308, 19.920],
  ["M9", 223.308, 21.920],
  ["M9", 223.308, 23.920],
  ["M9", 223.308, 25.920],
  ["M9", 223.308, 27.920],
  ["M9", 223.308, 29.920],
  ["M9", 223.308, 31.920],
  ["M9", 223.308, 33.920],
  ["M9", 223.308, 35.920],
  ["M9", 223.308, 69.920],
  ["M9", 223.308, 71.920],
  ["M9", 223.308, 73.920],
  ["M9", 223.308, 75.920],
  ["M9", 223.308, 77.920],
  ["M9", 223.308, 79.920],
  ["M9", 223.308, 81.920],
  ["M9", 223.308, 83.920],
  ["M9", 223.308, 85.920],
  ["M9", 266.508, 19.920],
  ["M9", 266.508, 21.920],
  ["M9", 266.508, 23.920],
  ["M9", 266.508, 25.920],
  ["M9", 266.508, 27.920],
  ["M9", 266.508, 29.920],
  ["M9", 266.508, 31.920],
  ["M9", 266.508, 33.920],
  ["M9", 266.508, 35.920],
  ["M9", 266.508, 69.920],
  ["M9", 266.508, 71.920],
  ["M9", 266.508, 73.920],
  ["M9", 266.508, 75.920],
  ["M9", 266.508, 77.920],
  ["M9", 266.508, 79.920],
  ["M9", 266.508, 81.920],
  ["M9", 266.508, 83.920],
  ["M9", 266.508, 85.920],
  ["M9", 309.708, 19.920],
  ["M9", 309.708, 21.920],
  ["M9", 309.708, 23.920],
  ["M9", 309.708, 25.920],
  ["M9", 309.708, 27.920],
  ["M9", 309.708, 29.920],
  ["M9", 309.708, 31.920],
  ["M9", 309.708, 33.920],
  ["M9", 309.708, 35.920],
  ["M9", 309.708, 69.920],
  ["M9", 309.708, 71.920],
  ["M9", 309.708, 73.920],
  ["M9", 309.708, 75.920],
  ["M9", 309.708, 77.920],
  ["M9", 309.708, 79.920],
  ["M9", 309.708, 81.920],
  ["M9", 309.708, 83.920],
  ["M9", 309.708, 85.920],
  ["M9", 352.908, 19.920],
  ["M9", 352.908, 21.920],
  ["M9", 352.908, 23.920],
  ["M9", 352.908, 25.920],
  ["M9", 352.908, 27.920],
  ["M9", 352.908, 29.920],
  ["M9", 352.908, 31.920],
  ["M9", 352.908, 33.920],
  ["M9", 352.908, 35.920],
  ["M9", 352.908, 69.920],
  ["M9", 352.908, 71.920],
  ["M9", 352.908, 73.920],
  ["M9", 352.908, 75.920],
  ["M9", 352.908, 77.920],
  ["M9", 352.908, 79.920],
  ["M9", 352.908, 81.920],
  ["M9", 352.908, 83.920],
  ["M9", 352.908, 85.920],
  ["M9", 396.108, 19.920],
  ["M9", 396.108, 21.920],
  ["M9", 396.108, 23.920],
  ["M9", 396.108, 25.920],
  ["M9", 396.108, 27.920],
  ["M9", 396.108, 29.920],
  ["M9", 396.108, 31.920],
  ["M9", 396.108, 33.920],
  ["M9", 396.108, 35.920],
  ["M9", 396.108, 69.920],
  ["M9", 396.108, 71.920],
  ["M9", 396.108, 73.920],
  ["M9", 396.108, 75.920],
  ["M9", 396.108, 77.920],
  ["M9", 396.108, 79.920],
  ["M9", 396.108, 81.920],
  ["M9", 396.108, 83.920],
  ["M9", 396.108, 85.920],
]
# VSS: 20 pads on 20 straps, rows at y = 27.92 and 77.92 um
sources.VSS = [
  ["M9", 4.108, 19.920],
  ["M9", 4.108, 21.920],
  ["M9", 4.108, 23.920],
  ["M9", 4.108, 25.920],
  ["M9", 4.108, 27.920],
  ["M9", 4.108, 29.920],
  ["M9", 4.108, 31.920],
  ["M9", 4.108, 33.920],
  ["M9", 4.108, 35.920],
  ["M9", 4.108, 69.920],
  ["M9", 4.108, 71.920],
  ["M9", 4.108, 73.920],
  ["M9", 4.108, 75.920],
  ["M9", 4.108, 77.920],
  ["M9", 4.108, 79.920],
  ["M9", 4.108, 81.920],
  ["M9", 4.108, 83.920],
  ["M9", 4.108, 85.920],
  ["M9", 47.308, 19.920],
  ["M9", 47.308, 21.920],
  ["M9", 47.308, 23.920],
  ["M9", 47.308, 25.920],
  ["M9", 47.308, 27.920],
  ["M9", 47.308, 29.920],
  ["M9", 47.308, 31.920],
  ["M9", 47.308, 33.920],
  ["M9", 47.308, 35.920],
  ["M9", 47.308, 69.920],
  ["M9", 47.308, 71.920],
  ["M9", 47.308, 73.920],
  ["M9", 47.308, 75.920],
  ["M9", 47.308, 77.920],
  ["M9", 47.308, 79.920],
  ["M9", 47.308, 81.920],
  ["M9", 47.308, 83.920],
  ["M9", 47.308, 85.920],
  ["M9", 90.508, 19.920],
  ["M9", 90.508, 21.920],
  ["M9", 90.508, 23.920],
  ["M9", 90.508, 25.920],
  ["M9", 90.508, 27.920],
  ["M9", 90.508, 29.920],
  ["M9", 90.508, 31.920],
  ["M9", 90.508, 33.920],
  ["M9", 90.508, 35.920],
  ["M9", 90.508, 69.920],
  ["M9", 90.508, 71.920],
  ["M9", 90.508, 73.920],
  ["M9", 90.508, 75.920],
  ["M9", 90.508, 77.920],
  ["M9", 90.508, 79.920],
  ["M9", 90.508, 81.920],
  ["M9", 90.508, 83.920],
  ["M9", 90.508, 85.920],
  ["M9", 133.708, 19.920],
  ["M9", 133.708, 21.920],
  ["M9", 133.708, 23.920],
  ["M9", 133.708, 25.920],
  ["M9", 133.708, 27.920],
  ["M9", 133.708, 29.920],
  ["M9", 133.708, 31.920],
  ["M9", 133.708, 33.920],
  ["M9", 133.708, 35.920],
  ["M9", 133.708, 69.920],
  ["M9", 133.708, 71.920],
  ["M9", 133.708, 73.920],
  ["M9", 133.708, 75.920],
  ["M9", 133.708, 77.920],
  ["M9", 133.708, 79.920],
  ["M9", 133.708, 81.920],
  ["M9", 133.708, 83.920],
  ["M9", 133.708, 85.920],
  ["M9", 176.908, 19.920],
  ["M9", 176.908, 21.920],
  ["M9", 176.908, 23.920],
  ["M9", 176.908, 25.920],
  ["M9", 176.908, 27.920],
  ["M9", 176.908, 29.920],
  ["M9", 176.908, 31.920],
  ["M9", 176.908, 33.920],
  ["M9", 176.908, 35.920],
  ["M9", 176.908, 69.920],
  ["M9", 176.908, 71.920],
  ["M9", 176.908, 73.920],
  ["M9", 176.908, 75.920],
  ["M9", 176.908, 77.920],
  ["M9", 176.908, 79.920],
  ["M9", 176.908, 81.920],
  ["M9", 176.908, 83.920],
  ["M9", 176.908, 85.920],
  ["M9", 220.108, 19.920],
  ["M9", 220.108, 21.920],
  ["M9", 220.108, 23.920],
  ["M9", 220.108, 25.920],
  ["M9", 220.108, 27.920],
  ["M9", 220.108, 29.920],
  ["M9", 220.108, 31.920],
  ["M9", 220.108, 33.920],
  ["M9", 220.108, 35.920],
  ["M9", 220.108, 69.920],
  ["M9", 220.108, 71.920],
  ["M9", 220.108, 73.920],
  ["M9", 220.108, 75.920],
  ["M9", 220.108, 77.920],
  ["M9", 220.108, 79.920],
  ["M9", 220.108, 81.920],
  ["M9", 220.108, 83.920],
  ["M9", 220.108, 85.920],
  ["M9", 263.308, 19.920],
  ["M9", 263.308, 21.920],
  ["M9", 263.308, 23.920],
  ["M9", 263.308, 25.920],
  ["M9", 263.308, 27.920],
  ["M9", 263.308, 29.920],
  ["M9", 263.308, 31.920],
  ["M9", 263.308, 33.920],
  ["M9", 263.308, 35.920],
  ["M9", 263.308, 69.920],
  ["M9", 263.308, 71.920],
  ["M9", 263.308, 73.920],
  ["M9", 263.308, 75.920],
  ["M9", 263.308, 77.920],
  ["M9", 263.308, 79.920],
  ["M9", 263.308, 81.920],
  ["M9", 263.308, 83.920],
  ["M9", 263.308, 85.920],
  ["M9", 306.508, 19.920],
  ["M9", 306.508, 21.920],
  ["M9", 306.508, 23.920],
  ["M9", 306.508, 25.920],
  ["M9", 306.508, 27.920],
  ["M9", 306.508, 29.920],
  ["M9", 306.508, 31.920],
  ["M9", 306.508, 33.920],
  ["M9", 306.508, 35.920],
  ["M9", 306.508, 69.920],
  ["M9", 306.508, 71.920],
  ["M9", 306.508, 73.920],
  ["M9", 306.508, 75.920],
  ["M9", 306.508, 77.920],
  ["M9", 306.508, 79.920],
  ["M9", 306.508, 81.920],
  ["M9", 306.508, 83.920],
  ["M9", 306.508, 85.920],
  ["M9", 349.708, 19.920],
  ["M9", 349.708, 21.920],
  ["M9", 349.708, 23.920],
  ["M9", 349.708, 25.920],
  ["M9", 349.708, 27.920],
  ["M9", 349.708, 29.920],
  ["M9", 349.708, 31.920],
  ["M9", 349.708, 33.920],
  ["M9", 349.708, 35.920],
  ["M9", 349.708, 69.920],
  ["M9", 349.708, 71.920],
  ["M9", 349.708, 73.920],
  ["M9", 349.708, 75.920],
  ["M9", 349.708, 77.920],
  ["M9", 349.708, 79.920],
  ["M9", 349.708, 81.920],
  ["M9", 349.708, 83.920],
  ["M9", 349.708, 85.920],
  ["M9", 392.908, 19.920],
  ["M9", 392.908, 21.920],
  ["M9", 392.908, 23.920],
  ["M9", 392.908, 25.920],
  ["M9", 392.908, 27.920],
  ["M9", 392.908, 29.920],
  ["M9", 392.908, 31.920],
  ["M9", 392.908, 33.920],
  ["M9", 392.908, 35.920],
  ["M9", 392.908, 69.920],
  ["M9", 392.908, 71.920],
  ["M9", 392.908, 73.920],
  ["M9", 392.908, 75.920],
  ["M9", 392.908, 77.920],
  ["M9", 392.908, 79.920],
  ["M9", 392.908, 81.920],
  ["M9", 392.908, 83.920],
  ["M9", 392.908, 85.920],
]

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------

[[crossing]]
scheme = "synchroniser"
from   = ["u_csr.xack", "u_csr_bridge.xreq"]
reason = "register port handshake, request and acknowledge each through two flops"

[[crossing]]
scheme = "qualified"
from   = ["u_csr_bridge.xaddr", "u_csr_bridge.xwdata", "u_csr_bridge.xwe"]
reason = "held while the request is up and sampled only after the synchronized request"

[[crossing]]
scheme = "qualified"
from   = ["u_csr.xrdata"]
to     = ["u_csr_bridge.csr_rdata"]
reason = "held while the acknowledge is up and captured only after the synchronized acknowledge"

[[crossing]]
scheme = "reset"
from   = ["rst_n"]
to     = ["u_rst_core.u_sync.stage1_q"]
modes  = ["func"]
reason = "core reset pin into its two-flop synchronizer"

[[crossing]]
scheme = "reset"
from   = ["rst_csr_n"]
to     = ["u_rst_csr.u_sync.stage1_q"]
modes  = ["func"]
reason = "register port reset pin into its two-flop synchronizer"


# ----------------------------------------------------------------------------
# Structure
# ----------------------------------------------------------------------------

[[allow]]
what   = "constant_output"
names  = ["m_axi_awid", "m_axi_awsize", "m_axi_awburst", "m_axi_awlock", "m_axi_awcache", "m_axi_awprot", "m_axi_awqos",
          "m_axi_arid", "m_axi_arsize", "m_axi_arburst", "m_axi_arlock", "m_axi_arcache", "m_axi_arprot", "m_axi_arqos",
          "m_axi_wstrb"]
reason = "fixed AXI4 attributes: one ID, 64-byte INCR beats, full strobes (Interface Specification, section 5.4)"

[[allow]]
what   = "constant_output"
names  = ["m_axi_awaddr[0]", "m_axi_awaddr[1]", "m_axi_awaddr[2]", "m_axi_awaddr[3]", "m_axi_awaddr[4]", "m_axi_awaddr[5]", "m_axi_awaddr[6]", "m_axi_awaddr[7]", "m_axi_awaddr[8]", "m_axi_awaddr[9]", "m_axi_awaddr[10]", "m_axi_awaddr[11]",
          "m_axi_araddr[0]", "m_axi_araddr[1]", "m_axi_araddr[2]", "m_axi_araddr[3]", "m_axi_araddr[4]", "m_axi_araddr[5]", "m_axi_araddr[6]", "m_axi_araddr[7]", "m_axi_araddr[8]", "m_axi_araddr[9]", "m_axi_araddr[10]", "m_axi_araddr[11]"]
reason = "every burst starts on a 4 KB boundary, so address bits 11:0 are zero"

[[allow]]
what   = "constant_output"
names  = ["m_axi_awlen[6]", "m_axi_awlen[7]", "m_axi_arlen[6]", "m_axi_arlen[7]"]
reason = "bursts are at most 64 beats long, so AWLEN and ARLEN stay below 64"
