# ============================================================================
# pin_order.tcl - pin order and ranges on each edge
# ============================================================================
#
# North and south run west to east, east and west run south to north.
# Each group is {name from to layers pins}, in um along the edge. A bus
# written name[a:b] expands from bit a to bit b, and its pins are spread
# evenly over the range in that order. Groups with two layers alternate
# between them pin by pin.

set psr_pin_order {
  north {
    {cp_upd    143.0 175.0 M5    {cp_upd_valid cp_upd_ready cp_upd_version[0:2] cp_upd_index[0:8] cp_upd_data[0:63]}}
    {cmdb_in   177.0 209.0 M5    {cmdb_in[0:127]}}
    {clk       211.7 211.7 M5    {clk}}
    {rst_n     214.0 214.0 M5    {rst_n}}
    {cp_ver    310.0 320.0 M5    {cp_ver_alloc_valid cp_ver_alloc_ready cp_ver_alloc_id[0:2] cp_ver_retire_valid cp_ver_retire_ready cp_ver_retire_id[0:2]}}
    {cp_desc   325.0 365.0 M5    {cp_desc_valid cp_desc_ready cp_desc_data[0:255]}}
    {clk_csr   374.0 374.0 M5    {clk_csr}}
    {rst_csr_n 375.0 375.0 M5    {rst_csr_n}}
    {csr       377.0 406.0 M5    {csr_req csr_we csr_addr[0:4] csr_wdata[0:31] csr_ack csr_rdata[0:31]}}
  }
  south {
    {gd_rd0    143.0 175.0 M5    {gd_rd0_req_valid gd_rd0_req_ready gd_rd0_req_version[0:2] gd_rd0_req_index[0:8] gd_rd0_rsp_valid gd_rd0_rsp_data[0:63]}}
    {cmdb_out  177.0 209.0 M5    {cmdb_out[0:127]}}
    {gd_rd1    215.0 249.0 M5    {gd_rd1_req_valid gd_rd1_req_ready gd_rd1_req_version[0:2] gd_rd1_req_index[0:8] gd_rd1_rsp_valid gd_rd1_rsp_data[0:63]}}
    {gd_rel    314.0 320.0 M5    {gd_rel_valid gd_rel_ready gd_rel_version[0:2]}}
    {gd_desc   325.0 365.0 M5    {gd_desc_valid gd_desc_ready gd_desc_data[0:255]}}
  }
  east {
    {axi_w     1.0   48.0  {M4 M6} {m_axi_wdata[0:511] m_axi_wstrb[0:63] m_axi_wlast m_axi_wvalid}}
    {axi_wready 49.0 49.0  M4    {m_axi_wready}}
    {axi_aw    50.0  56.0  {M4 M6} {m_axi_awid[0:3] m_axi_awaddr[0:39] m_axi_awlen[0:7] m_axi_awsize[0:2] m_axi_awburst[0:1] m_axi_awlock m_axi_awcache[0:3] m_axi_awprot[0:2] m_axi_awqos[0:3] m_axi_awvalid m_axi_awready}}
    {axi_b     56.6  57.6  {M4 M6} {m_axi_bid[0:3] m_axi_bresp[0:1] m_axi_bvalid m_axi_bready}}
    {axi_ar    58.2  64.2  {M4 M6} {m_axi_arid[0:3] m_axi_araddr[0:39] m_axi_arlen[0:7] m_axi_arsize[0:2] m_axi_arburst[0:1] m_axi_arlock m_axi_arcache[0:3] m_axi_arprot[0:2] m_axi_arqos[0:3] m_axi_arvalid m_axi_arready}}
    {axi_r     65.0  104.8 {M4 M6} {m_axi_rid[0:3] m_axi_rdata[0:511] m_axi_rresp[0:1] m_axi_rlast m_axi_rvalid m_axi_rready}}
  }
  west {
    {test      6.0   9.0   M4    {test_mode scan_en}}
    {scan      12.0  100.0 M4    {scan_in[0] scan_out[0] scan_in[1] scan_out[1] scan_in[2] scan_out[2] scan_in[3] scan_out[3] scan_in[4] scan_out[4] scan_in[5] scan_out[5] scan_in[6] scan_out[6] scan_in[7] scan_out[7] scan_in[8] scan_out[8] scan_in[9] scan_out[9] scan_in[10] scan_out[10] scan_in[11] scan_out[11] scan_in[12] scan_out[12] scan_in[13] scan_out[13] scan_in[14] scan_out[14] scan_in[15] scan_out[15]}}
  }
}
