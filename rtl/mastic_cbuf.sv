// The elastic channel buffer of one accelerator region: four slices, the overflow pool, the spill engine and the credit aggregator.
module mastic_cbuf
  import cbuf_pkg::*;
(
  input  logic                   clk,
  input  logic                   clk_axil,
  input  logic                   rst_n,
  input  logic                   rst_axil_n,

  // SCAN
  input  logic                   scan_en,
  input  logic [SCAN_W-1:0]      scan_in,
  output logic [SCAN_W-1:0]      scan_out,

  // FABRIC PORT 0
  input  logic                   fab0_in_tvalid,
  output logic                   fab0_in_tready,
  input  logic [FLIT_W-1:0]      fab0_in_tdata,
  input  logic [CH_W-1:0]        fab0_in_tdest,
  output logic                   fab0_out_tvalid,
  input  logic                   fab0_out_tready,
  output logic [FLIT_W-1:0]      fab0_out_tdata,
  output logic [CH_W-1:0]        fab0_out_tdest,

  // FABRIC PORT 1
  input  logic                   fab1_in_tvalid,
  output logic                   fab1_in_tready,
  input  logic [FLIT_W-1:0]      fab1_in_tdata,
  input  logic [CH_W-1:0]        fab1_in_tdest,
  output logic                   fab1_out_tvalid,
  input  logic                   fab1_out_tready,
  output logic [FLIT_W-1:0]      fab1_out_tdata,
  output logic [CH_W-1:0]        fab1_out_tdest,

  // FABRIC PORT 2
  input  logic                   fab2_in_tvalid,
  output logic                   fab2_in_tready,
  input  logic [FLIT_W-1:0]      fab2_in_tdata,
  input  logic [CH_W-1:0]        fab2_in_tdest,
  output logic                   fab2_out_tvalid,
  input  logic                   fab2_out_tready,
  output logic [FLIT_W-1:0]      fab2_out_tdata,
  output logic [CH_W-1:0]        fab2_out_tdest,

  // FABRIC PORT 3
  input  logic                   fab3_in_tvalid,
  output logic                   fab3_in_tready,
  input  logic [FLIT_W-1:0]      fab3_in_tdata,
  input  logic [CH_W-1:0]        fab3_in_tdest,
  output logic                   fab3_out_tvalid,
  input  logic                   fab3_out_tready,
  output logic [FLIT_W-1:0]      fab3_out_tdata,
  output logic [CH_W-1:0]        fab3_out_tdest,

  // MEMORY PORT, AXI4 MASTER
  output logic [MEM_ID_W-1:0]    mem_awid,
  output logic [MEM_ADDR_W-1:0]  mem_awaddr,
  output logic [7:0]             mem_awlen,
  output logic [2:0]             mem_awsize,
  output logic [1:0]             mem_awburst,
  output logic                   mem_awlock,
  output logic [3:0]             mem_awcache,
  output logic [2:0]             mem_awprot,
  output logic                   mem_awvalid,
  input  logic                   mem_awready,
  output logic [FLIT_W-1:0]      mem_wdata,
  output logic [MEM_STRB_W-1:0]  mem_wstrb,
  output logic                   mem_wlast,
  output logic                   mem_wvalid,
  input  logic                   mem_wready,
  input  logic [MEM_ID_W-1:0]    mem_bid,
  input  logic [1:0]             mem_bresp,
  input  logic                   mem_bvalid,
  output logic                   mem_bready,
  output logic [MEM_ID_W-1:0]    mem_arid,
  output logic [MEM_ADDR_W-1:0]  mem_araddr,
  output logic [7:0]             mem_arlen,
  output logic [2:0]             mem_arsize,
  output logic [1:0]             mem_arburst,
  output logic                   mem_arlock,
  output logic [3:0]             mem_arcache,
  output logic [2:0]             mem_arprot,
  output logic                   mem_arvalid,
  input  logic                   mem_arready,
  input  logic [MEM_ID_W-1:0]    mem_rid,
  input  logic [FLIT_W-1:0]      mem_rdata,
  input  logic [1:0]             mem_rresp,
  input  logic                   mem_rlast,
  input  logic                   mem_rvalid,
  output logic                   mem_rready,

  // CREDIT MESSAGES
  output logic                   crd_valid,
  input  logic                   crd_ready,
  output logic [31:0]            crd_data,

  // AXI4-LITE SLAVE, CLOCKED BY clk_axil
  input  logic [LITE_ADDR_W-1:0] axil_awaddr,
  input  logic [2:0]             axil_awprot,
  input  logic                   axil_awvalid,
  output logic                   axil_awready,
  input  logic [LITE_DATA_W-1:0] axil_wdata,
  input  logic [3:0]             axil_wstrb,
  input  logic                   axil_wvalid,
  output logic                   axil_wready,
  output logic [1:0]             axil_bresp,
  output logic                   axil_bvalid,
  input  logic                   axil_bready,
  input  logic [LITE_ADDR_W-1:0] axil_araddr,
  input  logic [2:0]             axil_arprot,
  input  logic                   axil_arvalid,
  output logic                   axil_arready,
  output logic [LITE_DATA_W-1:0] axil_rdata,
  output logic [1:0]             axil_rresp,
  output logic                   axil_rvalid,
  input  logic                   axil_rready
);

  // FEEDTHROUGH BIT ASSIGNMENT
  // NW, inner edge to die edge: memory write address and data, low half
  localparam int NW_EDGE_AWID = 0;
  localparam int NW_EDGE_AWADDR = NW_EDGE_AWID + MEM_ID_W;
  localparam int NW_EDGE_AWLEN = NW_EDGE_AWADDR + MEM_ADDR_W;
  localparam int NW_EDGE_AWSIZE = NW_EDGE_AWLEN + 8;
  localparam int NW_EDGE_AWBURST = NW_EDGE_AWSIZE + 3;
  localparam int NW_EDGE_AWLOCK = NW_EDGE_AWBURST + 2;
  localparam int NW_EDGE_AWCACHE = NW_EDGE_AWLOCK + 1;
  localparam int NW_EDGE_AWPROT = NW_EDGE_AWCACHE + 4;
  localparam int NW_EDGE_AWVALID = NW_EDGE_AWPROT + 3;
  localparam int NW_EDGE_WDATA = NW_EDGE_AWVALID + 1;
  localparam int NW_EDGE_WSTRB = NW_EDGE_WDATA + FLIT_W / 2;
  localparam int NW_EDGE_WLAST = NW_EDGE_WSTRB + MEM_STRB_W / 2;
  localparam int NW_EDGE_WVALID = NW_EDGE_WLAST + 1;
  localparam int NW_EDGE_BREADY = NW_EDGE_WVALID + 1;
  localparam int NW_EDGE_ARLOCK = NW_EDGE_BREADY + 1;
  localparam int NW_EDGE_ARCACHE = NW_EDGE_ARLOCK + 1;
  localparam int NW_EDGE_ARPROT = NW_EDGE_ARCACHE + 4;
  localparam int NW_EDGE_USED = NW_EDGE_ARPROT + 3;             // 221

  // SW, inner edge to die edge: memory read address, write data high half, AXI4-Lite outputs
  localparam int SW_EDGE_ARID = 0;
  localparam int SW_EDGE_ARADDR = SW_EDGE_ARID + MEM_ID_W;
  localparam int SW_EDGE_ARLEN = SW_EDGE_ARADDR + MEM_ADDR_W;
  localparam int SW_EDGE_ARSIZE = SW_EDGE_ARLEN + 8;
  localparam int SW_EDGE_ARBURST = SW_EDGE_ARSIZE + 3;
  localparam int SW_EDGE_ARVALID = SW_EDGE_ARBURST + 2;
  localparam int SW_EDGE_WDATA = SW_EDGE_ARVALID + 1;
  localparam int SW_EDGE_WSTRB = SW_EDGE_WDATA + FLIT_W / 2;
  localparam int SW_EDGE_RREADY = SW_EDGE_WSTRB + MEM_STRB_W / 2;
  localparam int SW_EDGE_AWREADY = SW_EDGE_RREADY + 1;
  localparam int SW_EDGE_WREADY = SW_EDGE_AWREADY + 1;
  localparam int SW_EDGE_BRESP = SW_EDGE_WREADY + 1;
  localparam int SW_EDGE_BVALID = SW_EDGE_BRESP + 2;
  localparam int SW_EDGE_ARREADY = SW_EDGE_BVALID + 1;
  localparam int SW_EDGE_RDATA = SW_EDGE_ARREADY + 1;
  localparam int SW_EDGE_RRESP = SW_EDGE_RDATA + LITE_DATA_W;
  localparam int SW_EDGE_RVALID = SW_EDGE_RRESP + 2;
  localparam int SW_EDGE_USED = SW_EDGE_RVALID + 1;             // 244

  // NW, die edge to inner edge: memory write response and read data, low half
  localparam int NW_COL_AWREADY = 0;
  localparam int NW_COL_WREADY = NW_COL_AWREADY + 1;
  localparam int NW_COL_BID = NW_COL_WREADY + 1;
  localparam int NW_COL_BRESP = NW_COL_BID + MEM_ID_W;
  localparam int NW_COL_BVALID = NW_COL_BRESP + 2;
  localparam int NW_COL_RDATA = NW_COL_BVALID + 1;
  localparam int NW_COL_RID = NW_COL_RDATA + FLIT_W / 2;
  localparam int NW_COL_RRESP = NW_COL_RID + MEM_ID_W;
  localparam int NW_COL_RLAST = NW_COL_RRESP + 2;
  localparam int NW_COL_RVALID = NW_COL_RLAST + 1;
  localparam int NW_COL_USED = NW_COL_RVALID + 1;               // 145

  // SW, die edge to inner edge: read data high half, AXI4-Lite inputs
  localparam int SW_COL_ARREADY = 0;
  localparam int SW_COL_RDATA = SW_COL_ARREADY + 1;
  localparam int SW_COL_AWADDR = SW_COL_RDATA + FLIT_W / 2;
  localparam int SW_COL_AWPROT = SW_COL_AWADDR + LITE_ADDR_W;
  localparam int SW_COL_AWVALID = SW_COL_AWPROT + 3;
  localparam int SW_COL_WDATA = SW_COL_AWVALID + 1;
  localparam int SW_COL_WSTRB = SW_COL_WDATA + LITE_DATA_W;
  localparam int SW_COL_WVALID = SW_COL_WSTRB + 4;
  localparam int SW_COL_BREADY = SW_COL_WVALID + 1;
  localparam int SW_COL_ARADDR = SW_COL_BREADY + 1;
  localparam int SW_COL_ARPROT = SW_COL_ARADDR + LITE_ADDR_W;
  localparam int SW_COL_ARVALID = SW_COL_ARPROT + 3;
  localparam int SW_COL_RREADY = SW_COL_ARVALID + 1;
  localparam int SW_COL_USED = SW_COL_RREADY + 1;               // 208

  // NE: the credit port
  localparam int NE_EDGE_CRD_VALID = 0;
  localparam int NE_EDGE_CRD_DATA = NE_EDGE_CRD_VALID + 1;
  localparam int NE_EDGE_USED = NE_EDGE_CRD_DATA + SLICES * LANE_W;  // 33
  localparam int NE_COL_CRD_READY = 0;
  localparam int NE_COL_USED = NE_COL_CRD_READY + 1;

  localparam int HALF = FLIT_W / 2;
  localparam int STRB_HALF = MEM_STRB_W / 2;

  // SLICE BUSES
  logic [SLICES-1:0]                 ovf_valid;
  logic [SLICES-1:0]                 ovf_ready;
  logic [SLICES-1:0]                 ovf_spill;
  logic [SLICES-1:0][CH_W-1:0]       ovf_channel;
  logic [SLICES-1:0][TENANT_W-1:0]   ovf_tenant;
  logic [SLICES-1:0][PSEG_W-1:0]     ovf_seg;
  logic [SLICES-1:0][1:0]            ovf_word;
  logic [SLICES-1:0]                 ovf_tail_valid;
  logic [SLICES-1:0]                 ovf_first;
  logic [SLICES-1:0][FLIT_W-1:0]     ovf_data;
  logic [SLICES-1:0]                 pwr_ack;
  logic [SLICES-1:0]                 prd_req_valid;
  logic [SLICES-1:0]                 prd_req_ready;
  logic [SLICES-1:0][1:0]            prd_req_hop;
  logic [SLICES-1:0][PSEG_W-1:0]     prd_req_seg;
  logic [SLICES-1:0][1:0]            prd_req_word;
  logic [SLICES-1:0]                 prd_rsp_valid;
  logic [SLICES-1:0][PSEG_W-1:0]     prd_rsp_seg;
  logic [SLICES-1:0][FLIT_W-1:0]     prd_rsp_data;
  logic [SLICES-1:0]                 palloc_req_valid;
  logic [SLICES-1:0][TENANT_W-1:0]   palloc_req_tenant;
  logic [SLICES-1:0]                 palloc_req_prev_valid;
  logic [SLICES-1:0][PSEG_W-1:0]     palloc_req_prev;
  logic [SLICES-1:0][CH_W-1:0]       palloc_req_channel;
  logic [SLICES-1:0]                 palloc_rsp_valid;
  logic [SLICES-1:0]                 pfree_valid;
  logic [SLICES-1:0]                 pfree_ready;
  logic [SLICES-1:0][PSEG_W-1:0]     pfree_seg;
  logic [SLICES-1:0]                 deq_valid;
  logic [SLICES-1:0][CH_W-1:0]       deq_channel;
  logic [SLICES-1:0]                 crd_hold;
  logic                              cfg_enable;
  logic [SLICES-1:0]                 cfg_valid;
  logic                              cfg_write;
  logic [CH_W-1:0]                   cfg_channel;
  logic [1:0]                        cfg_field;
  logic [31:0]                       cfg_wdata;
  logic [SLICES-1:0]                 cfg_rvalid;
  logic [SLICES-1:0][31:0]           cfg_rdata;
  logic [SLICES-1:0][7:0]            pool_lat_max;

  // POOL, ALLOCATOR AND SPILL ENGINE
  logic                              alloc_rsp_ok;
  logic [PSEG_W-1:0]                 alloc_rsp_seg;
  logic [SLICES-1:0][PSEGS-1:0]      link_select;
  logic [SLICES-1:0][PSEG_W-1:0]     link_next;
  logic [SLICES-1:0]                 link_followed;
  logic [SLICES-1:0]                 spl_valid;
  logic [SLICES-1:0]                 spl_ready;
  logic [SLICES-1:0][CH_W-1:0]       spl_channel;
  logic [SLICES-1:0][TENANT_W-1:0]   spl_tenant;
  logic [SLICES-1:0]                 spl_tail_valid;
  logic [SLICES-1:0][PSEG_W-1:0]     spl_tail_seg;
  logic [SLICES-1:0][1:0]            spl_tail_word;
  logic [SLICES-1:0]                 spl_first;
  logic [SLICES-1:0][FLIT_W-1:0]     spl_data;
  logic                              ralloc_req_valid;
  logic [1:0]                        ralloc_req_slice;
  logic [CH_W-1:0]                   ralloc_req_channel;
  logic [TENANT_W-1:0]               ralloc_req_tenant;
  logic                              ralloc_req_prev_valid;
  logic [PSEG_W-1:0]                 ralloc_req_prev;
  logic                              ralloc_rsp_valid;
  logic                              rwr_valid;
  logic                              rwr_ready;
  logic [PSEG_W-1:0]                 rwr_seg;
  logic [1:0]                        rwr_word;
  logic [FLIT_W-1:0]                 rwr_data;
  logic                              rwr_done;
  logic [SLICES-1:0]                 rfl_valid;
  logic [CH_W-1:0]                   rfl_channel;
  logic [PSEG_W-1:0]                 rfl_seg;
  logic [1:0]                        rfl_word;
  logic                              werr_set;
  logic                              rerr_set;
  logic [MEM_ADDR_W-1:7]             ring_base;
  logic [3:0]                        ring_log2;
  logic [TENANTS-1:0][7:0]           tenant_quota;
  logic [TENANTS-1:0][7:0]           tenant_used;
  logic [7:0]                        free_count;

  // MEMORY PORT OF THE SPILL ENGINE, BEFORE THE FEEDTHROUGHS
  logic [MEM_ID_W-1:0]               spill_awid;
  logic [MEM_ADDR_W-1:0]             spill_awaddr;
  logic [7:0]                        spill_awlen;
  logic [2:0]                        spill_awsize;
  logic [1:0]                        spill_awburst;
  logic                              spill_awlock;
  logic [3:0]                        spill_awcache;
  logic [2:0]                        spill_awprot;
  logic                              spill_awvalid;
  logic                              spill_awready;
  logic [FLIT_W-1:0]                 spill_wdata;
  logic [MEM_STRB_W-1:0]             spill_wstrb;
  logic                              spill_wlast;
  logic                              spill_wvalid;
  logic                              spill_wready;
  logic [MEM_ID_W-1:0]               spill_bid;
  logic [1:0]                        spill_bresp;
  logic                              spill_bvalid;
  logic                              spill_bready;
  logic [MEM_ID_W-1:0]               spill_arid;
  logic [MEM_ADDR_W-1:0]             spill_araddr;
  logic [7:0]                        spill_arlen;
  logic [2:0]                        spill_arsize;
  logic [1:0]                        spill_arburst;
  logic                              spill_arlock;
  logic [3:0]                        spill_arcache;
  logic [2:0]                        spill_arprot;
  logic                              spill_arvalid;
  logic                              spill_arready;
  logic [MEM_ID_W-1:0]               spill_rid;
  logic [FLIT_W-1:0]                 spill_rdata;
  logic [1:0]                        spill_rresp;
  logic                              spill_rlast;
  logic                              spill_rvalid;
  logic                              spill_rready;

  // WRITE DATA AFTER ITS SKID BUFFER
  logic [FLIT_W-1:0]                 port_wdata;
  logic                              port_wlast;
  logic                              port_wvalid;
  logic                              port_wready;

  // AXI4-LITE, BEFORE THE FEEDTHROUGHS
  logic [LITE_ADDR_W-1:0]            lite_awaddr;
  logic                              lite_awvalid;
  logic                              lite_awready;
  logic [LITE_DATA_W-1:0]            lite_wdata;
  logic [3:0]                        lite_wstrb;
  logic                              lite_wvalid;
  logic                              lite_wready;
  logic [1:0]                        lite_bresp;
  logic                              lite_bvalid;
  logic                              lite_bready;
  logic [LITE_ADDR_W-1:0]            lite_araddr;
  logic                              lite_arvalid;
  logic                              lite_arready;
  logic [LITE_DATA_W-1:0]            lite_rdata;
  logic [1:0]                        lite_rresp;
  logic                              lite_rvalid;
  logic                              lite_rready;
  logic                              lite_req_valid;
  logic                              lite_req_write;
  logic [LITE_ADDR_W-1:0]            lite_req_addr;
  logic [LITE_DATA_W-1:0]            lite_req_wdata;
  logic [3:0]                        lite_req_strb;
  logic                              lite_ack_valid;
  logic [1:0]                        lite_ack_resp;
  logic [LITE_DATA_W-1:0]            lite_ack_rdata;

  // CREDIT PORT, BEFORE THE FEEDTHROUGHS
  logic                              message_valid;
  logic                              message_ready;
  logic [SLICES*LANE_W-1:0]          message_data;

  // FEEDTHROUGH GROUPS
  logic [FT_EDGE_W-1:0]              nw_edge_in;
  logic [FT_EDGE_W-1:0]              nw_edge_out;
  logic [FT_COL_W-1:0]               nw_col_in;
  logic [FT_COL_W-1:0]               nw_col_out;
  logic [FT_EDGE_W-1:0]              ne_edge_in;
  logic [FT_EDGE_W-1:0]              ne_edge_out;
  logic [FT_COL_W-1:0]               ne_col_in;
  logic [FT_COL_W-1:0]               ne_col_out;
  logic [FT_EDGE_W-1:0]              sw_edge_in;
  logic [FT_EDGE_W-1:0]              sw_edge_out;
  logic [FT_COL_W-1:0]               sw_col_in;
  logic [FT_COL_W-1:0]               sw_col_out;

  // SCAN
  // The top's own chains are stitched after synthesis.
  assign scan_out[TOP_CHAINS-1:0] = '0;

  // SLICES
  cbuf_slice u_slice_nw (
    .clk                   (clk),
    .rst_n                 (rst_n),
    .scan_en               (scan_en),
    .scan_in               (scan_in[7:4]),
    .scan_out              (scan_out[7:4]),
    .fab_in_tvalid         (fab0_in_tvalid),
    .fab_in_tready         (fab0_in_tready),
    .fab_in_tdata          (fab0_in_tdata),
    .fab_in_tdest          (fab0_in_tdest),
    .fab_out_tvalid        (fab0_out_tvalid),
    .fab_out_tready        (fab0_out_tready),
    .fab_out_tdata         (fab0_out_tdata),
    .fab_out_tdest         (fab0_out_tdest),
    .ovf_valid             (ovf_valid[0]),
    .ovf_ready             (ovf_ready[0]),
    .ovf_spill             (ovf_spill[0]),
    .ovf_channel           (ovf_channel[0]),
    .ovf_tenant            (ovf_tenant[0]),
    .ovf_seg               (ovf_seg[0]),
    .ovf_word              (ovf_word[0]),
    .ovf_tail_valid        (ovf_tail_valid[0]),
    .ovf_first             (ovf_first[0]),
    .ovf_data              (ovf_data[0]),
    .pwr_ack               (pwr_ack[0]),
    .prd_req_valid         (prd_req_valid[0]),
    .prd_req_ready         (prd_req_ready[0]),
    .prd_req_hop           (prd_req_hop[0]),
    .prd_req_seg           (prd_req_seg[0]),
    .prd_req_word          (prd_req_word[0]),
    .prd_rsp_valid         (prd_rsp_valid[0]),
    .prd_rsp_seg           (prd_rsp_seg[0]),
    .prd_rsp_data          (prd_rsp_data[0]),
    .palloc_req_valid      (palloc_req_valid[0]),
    .palloc_req_tenant     (palloc_req_tenant[0]),
    .palloc_req_prev_valid (palloc_req_prev_valid[0]),
    .palloc_req_prev       (palloc_req_prev[0]),
    .palloc_req_channel    (palloc_req_channel[0]),
    .palloc_rsp_valid      (palloc_rsp_valid[0]),
    .palloc_rsp_ok         (alloc_rsp_ok),
    .palloc_rsp_seg        (alloc_rsp_seg),
    .pfree_valid           (pfree_valid[0]),
    .pfree_ready           (pfree_ready[0]),
    .pfree_seg             (pfree_seg[0]),
    .rfl_valid             (rfl_valid[0]),
    .rfl_channel           (rfl_channel),
    .rfl_seg               (rfl_seg),
    .rfl_word              (rfl_word),
    .deq_valid             (deq_valid[0]),
    .deq_channel           (deq_channel[0]),
    .crd_hold              (crd_hold[0]),
    .cfg_enable            (cfg_enable),
    .cfg_valid             (cfg_valid[0]),
    .cfg_write             (cfg_write),
    .cfg_channel           (cfg_channel),
    .cfg_field             (cfg_field),
    .cfg_wdata             (cfg_wdata),
    .cfg_rvalid            (cfg_rvalid[0]),
    .cfg_rdata             (cfg_rdata[0]),
    .pool_lat_max          (pool_lat_max[0]),
    .cfg_ring_log2         (ring_log2),
    .ft_edge_i             (nw_edge_in),
    .ft_edge_o             (nw_edge_out),
    .ft_col_i              (nw_col_in),
    .ft_col_o              (nw_col_out)
  );

  cbuf_slice u_slice_ne (
    .clk                   (clk),
    .rst_n                 (rst_n),
    .scan_en               (scan_en),
    .scan_in               (scan_in[11:8]),
    .scan_out              (scan_out[11:8]),
    .fab_in_tvalid         (fab1_in_tvalid),
    .fab_in_tready         (fab1_in_tready),
    .fab_in_tdata          (fab1_in_tdata),
    .fab_in_tdest          (fab1_in_tdest),
    .fab_out_tvalid        (fab1_out_tvalid),
    .fab_out_tready        (fab1_out_tready),
    .fab_out_tdata         (fab1_out_tdata),
    .fab_out_tdest         (fab1_out_tdest),
    .ovf_valid             (ovf_valid[1]),
    .ovf_ready             (ovf_ready[1]),
    .ovf_spill             (ovf_spill[1]),
    .ovf_channel           (ovf_channel[1]),
    .ovf_tenant            (ovf_tenant[1]),
    .ovf_seg               (ovf_seg[1]),
    .ovf_word              (ovf_word[1]),
    .ovf_tail_valid        (ovf_tail_valid[1]),
    .ovf_first             (ovf_first[1]),
    .ovf_data              (ovf_data[1]),
    .pwr_ack               (pwr_ack[1]),
    .prd_req_valid         (prd_req_valid[1]),
    .prd_req_ready         (prd_req_ready[1]),
    .prd_req_hop           (prd_req_hop[1]),
    .prd_req_seg           (prd_req_seg[1]),
    .prd_req_word          (prd_req_word[1]),
    .prd_rsp_valid         (prd_rsp_valid[1]),
    .prd_rsp_seg           (prd_rsp_seg[1]),
    .prd_rsp_data          (prd_rsp_data[1]),
    .palloc_req_valid      (palloc_req_valid[1]),
    .palloc_req_tenant     (palloc_req_tenant[1]),
    .palloc_req_prev_valid (palloc_req_prev_valid[1]),
    .palloc_req_prev       (palloc_req_prev[1]),
    .palloc_req_channel    (palloc_req_channel[1]),
    .palloc_rsp_valid      (palloc_rsp_valid[1]),
    .palloc_rsp_ok         (alloc_rsp_ok),
    .palloc_rsp_seg        (alloc_rsp_seg),
    .pfree_valid           (pfree_valid[1]),
    .pfree_ready           (pfree_ready[1]),
    .pfree_seg             (pfree_seg[1]),
    .rfl_valid             (rfl_valid[1]),
    .rfl_channel           (rfl_channel),
    .rfl_seg               (rfl_seg),
    .rfl_word              (rfl_word),
    .deq_valid             (deq_valid[1]),
    .deq_channel           (deq_channel[1]),
    .crd_hold              (crd_hold[1]),
    .cfg_enable            (cfg_enable),
    .cfg_valid             (cfg_valid[1]),
    .cfg_write             (cfg_write),
    .cfg_channel           (cfg_channel),
    .cfg_field             (cfg_field),
    .cfg_wdata             (cfg_wdata),
    .cfg_rvalid            (cfg_rvalid[1]),
    .cfg_rdata             (cfg_rdata[1]),
    .pool_lat_max          (pool_lat_max[1]),
    .cfg_ring_log2         (ring_log2),
    .ft_edge_i             (ne_edge_in),
    .ft_edge_o             (ne_edge_out),
    .ft_col_i              (ne_col_in),
    .ft_col_o              (ne_col_out)
  );

  cbuf_slice u_slice_sw (
    .clk                   (clk),
    .rst_n                 (rst_n),
    .scan_en               (scan_en),
    .scan_in               (scan_in[15:12]),
    .scan_out              (scan_out[15:12]),
    .fab_in_tvalid         (fab2_in_tvalid),
    .fab_in_tready         (fab2_in_tready),
    .fab_in_tdata          (fab2_in_tdata),
    .fab_in_tdest          (fab2_in_tdest),
    .fab_out_tvalid        (fab2_out_tvalid),
    .fab_out_tready        (fab2_out_tready),
    .fab_out_tdata         (fab2_out_tdata),
    .fab_out_tdest         (fab2_out_tdest),
    .ovf_valid             (ovf_valid[2]),
    .ovf_ready             (ovf_ready[2]),
    .ovf_spill             (ovf_spill[2]),
    .ovf_channel           (ovf_channel[2]),
    .ovf_tenant            (ovf_tenant[2]),
    .ovf_seg               (ovf_seg[2]),
    .ovf_word              (ovf_word[2]),
    .ovf_tail_valid        (ovf_tail_valid[2]),
    .ovf_first             (ovf_first[2]),
    .ovf_data              (ovf_data[2]),
    .pwr_ack               (pwr_ack[2]),
    .prd_req_valid         (prd_req_valid[2]),
    .prd_req_ready         (prd_req_ready[2]),
    .prd_req_hop           (prd_req_hop[2]),
    .prd_req_seg           (prd_req_seg[2]),
    .prd_req_word          (prd_req_word[2]),
    .prd_rsp_valid         (prd_rsp_valid[2]),
    .prd_rsp_seg           (prd_rsp_seg[2]),
    .prd_rsp_data          (prd_rsp_data[2]),
    .palloc_req_valid      (palloc_req_valid[2]),
    .palloc_req_tenant     (palloc_req_tenant[2]),
    .palloc_req_prev_valid (palloc_req_prev_valid[2]),
    .palloc_req_prev       (palloc_req_prev[2]),
    .palloc_req_channel    (palloc_req_channel[2]),
    .palloc_rsp_valid      (palloc_rsp_valid[2]),
    .palloc_rsp_ok         (alloc_rsp_ok),
    .palloc_rsp_seg        (alloc_rsp_seg),
    .pfree_valid           (pfree_valid[2]),
    .pfree_ready           (pfree_ready[2]),
    .pfree_seg             (pfree_seg[2]),
    .rfl_valid             (rfl_valid[2]),
    .rfl_channel           (rfl_channel),
    .rfl_seg               (rfl_seg),
    .rfl_word              (rfl_word),
    .deq_valid             (deq_valid[2]),
    .deq_channel           (deq_channel[2]),
    .crd_hold              (crd_hold[2]),
    .cfg_enable            (cfg_enable),
    .cfg_valid             (cfg_valid[2]),
    .cfg_write             (cfg_write),
    .cfg_channel           (cfg_channel),
    .cfg_field             (cfg_field),
    .cfg_wdata             (cfg_wdata),
    .cfg_rvalid            (cfg_rvalid[2]),
    .cfg_rdata             (cfg_rdata[2]),
    .pool_lat_max          (pool_lat_max[2]),
    .cfg_ring_log2         (ring_log2),
    .ft_edge_i             (sw_edge_in),
    .ft_edge_o             (sw_edge_out),
    .ft_col_i              (sw_col_in),
    .ft_col_o              (sw_col_out)
  );

  // The SE slice carries no long bus, so its feedthrough outputs stay open.
  /* verilator lint_off PINCONNECTEMPTY */
  cbuf_slice u_slice_se (
    .clk                   (clk),
    .rst_n                 (rst_n),
    .scan_en               (scan_en),
    .scan_in               (scan_in[19:16]),
    .scan_out              (scan_out[19:16]),
    .fab_in_tvalid         (fab3_in_tvalid),
    .fab_in_tready         (fab3_in_tready),
    .fab_in_tdata          (fab3_in_tdata),
    .fab_in_tdest          (fab3_in_tdest),
    .fab_out_tvalid        (fab3_out_tvalid),
    .fab_out_tready        (fab3_out_tready),
    .fab_out_tdata         (fab3_out_tdata),
    .fab_out_tdest         (fab3_out_tdest),
    .ovf_valid             (ovf_valid[3]),
    .ovf_ready             (ovf_ready[3]),
    .ovf_spill             (ovf_spill[3]),
    .ovf_channel           (ovf_channel[3]),
    .ovf_tenant            (ovf_tenant[3]),
    .ovf_seg               (ovf_seg[3]),
    .ovf_word              (ovf_word[3]),
    .ovf_tail_valid        (ovf_tail_valid[3]),
    .ovf_first             (ovf_first[3]),
    .ovf_data              (ovf_data[3]),
    .pwr_ack               (pwr_ack[3]),
    .prd_req_valid         (prd_req_valid[3]),
    .prd_req_ready         (prd_req_ready[3]),
    .prd_req_hop           (prd_req_hop[3]),
    .prd_req_seg           (prd_req_seg[3]),
    .prd_req_word          (prd_req_word[3]),
    .prd_rsp_valid         (prd_rsp_valid[3]),
    .prd_rsp_seg           (prd_rsp_seg[3]),
    .prd_rsp_data          (prd_rsp_data[3]),
    .palloc_req_valid      (palloc_req_valid[3]),
    .palloc_req_tenant     (palloc_req_tenant[3]),
    .palloc_req_prev_valid (palloc_req_prev_valid[3]),
    .palloc_req_prev       (palloc_req_prev[3]),
    .palloc_req_channel    (palloc_req_channel[3]),
    .palloc_rsp_valid      (palloc_rsp_valid[3]),
    .palloc_rsp_ok         (alloc_rsp_ok),
    .palloc_rsp_seg        (alloc_rsp_seg),
    .pfree_valid           (pfree_valid[3]),
    .pfree_ready           (pfree_ready[3]),
    .pfree_seg             (pfree_seg[3]),
    .rfl_valid             (rfl_valid[3]),
    .rfl_channel           (rfl_channel),
    .rfl_seg               (rfl_seg),
    .rfl_word              (rfl_word),
    .deq_valid             (deq_valid[3]),
    .deq_channel           (deq_channel[3]),
    .crd_hold              (crd_hold[3]),
    .cfg_enable            (cfg_enable),
    .cfg_valid             (cfg_valid[3]),
    .cfg_write             (cfg_write),
    .cfg_channel           (cfg_channel),
    .cfg_field             (cfg_field),
    .cfg_wdata             (cfg_wdata),
    .cfg_rvalid            (cfg_rvalid[3]),
    .cfg_rdata             (cfg_rdata[3]),
    .pool_lat_max          (pool_lat_max[3]),
    .cfg_ring_log2         (ring_log2),
    .ft_edge_i             ('0),
    .ft_edge_o             (),
    .ft_col_i              ('0),
    .ft_col_o              ()
  );
  /* verilator lint_on PINCONNECTEMPTY */


  // OVERFLOW POOL
  cbuf_pool u_pool (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .ovf_valid      (ovf_valid),
    .ovf_ready      (ovf_ready),
    .ovf_spill      (ovf_spill),
    .ovf_channel    (ovf_channel),
    .ovf_tenant     (ovf_tenant),
    .ovf_seg        (ovf_seg),
    .ovf_word       (ovf_word),
    .ovf_tail_valid (ovf_tail_valid),
    .ovf_first      (ovf_first),
    .ovf_data       (ovf_data),
    .pwr_ack        (pwr_ack),
    .spl_valid      (spl_valid),
    .spl_ready      (spl_ready),
    .spl_channel    (spl_channel),
    .spl_tenant     (spl_tenant),
    .spl_tail_valid (spl_tail_valid),
    .spl_tail_seg   (spl_tail_seg),
    .spl_tail_word  (spl_tail_word),
    .spl_first      (spl_first),
    .spl_data       (spl_data),
    .rwr_valid      (rwr_valid),
    .rwr_ready      (rwr_ready),
    .rwr_seg        (rwr_seg),
    .rwr_word       (rwr_word),
    .rwr_data       (rwr_data),
    .rwr_done       (rwr_done),
    .prd_req_valid  (prd_req_valid),
    .prd_req_ready  (prd_req_ready),
    .prd_req_hop    (prd_req_hop),
    .prd_req_seg    (prd_req_seg),
    .prd_req_word   (prd_req_word),
    .prd_rsp_valid  (prd_rsp_valid),
    .prd_rsp_seg    (prd_rsp_seg),
    .prd_rsp_data   (prd_rsp_data),
    .link_select    (link_select),
    .link_next      (link_next),
    .link_followed  (link_followed)
  );

  // POOL ALLOCATOR
  cbuf_pool_alloc u_pool_alloc (
    .clk                   (clk),
    .rst_n                 (rst_n),
    .palloc_req_valid      (palloc_req_valid),
    .palloc_req_tenant     (palloc_req_tenant),
    .palloc_req_prev_valid (palloc_req_prev_valid),
    .palloc_req_prev       (palloc_req_prev),
    .palloc_req_channel    (palloc_req_channel),
    .palloc_rsp_valid      (palloc_rsp_valid),
    .ralloc_req_valid      (ralloc_req_valid),
    .ralloc_req_slice      (ralloc_req_slice),
    .ralloc_req_channel    (ralloc_req_channel),
    .ralloc_req_tenant     (ralloc_req_tenant),
    .ralloc_req_prev_valid (ralloc_req_prev_valid),
    .ralloc_req_prev       (ralloc_req_prev),
    .ralloc_rsp_valid      (ralloc_rsp_valid),
    .rsp_ok                (alloc_rsp_ok),
    .rsp_seg               (alloc_rsp_seg),
    .pfree_valid           (pfree_valid),
    .pfree_ready           (pfree_ready),
    .pfree_seg             (pfree_seg),
    .link_select           (link_select),
    .link_next             (link_next),
    .link_followed         (link_followed),
    .tenant_quota          (tenant_quota),
    .tenant_used           (tenant_used),
    .free_count            (free_count)
  );

  // SPILL ENGINE
  cbuf_spill u_spill (
    .clk                   (clk),
    .rst_n                 (rst_n),
    .spl_valid             (spl_valid),
    .spl_ready             (spl_ready),
    .spl_channel           (spl_channel),
    .spl_tenant            (spl_tenant),
    .spl_tail_valid        (spl_tail_valid),
    .spl_tail_seg          (spl_tail_seg),
    .spl_tail_word         (spl_tail_word),
    .spl_first             (spl_first),
    .spl_data              (spl_data),
    .ring_base             (ring_base),
    .ring_log2             (ring_log2),
    .ralloc_req_valid      (ralloc_req_valid),
    .ralloc_req_slice      (ralloc_req_slice),
    .ralloc_req_channel    (ralloc_req_channel),
    .ralloc_req_tenant     (ralloc_req_tenant),
    .ralloc_req_prev_valid (ralloc_req_prev_valid),
    .ralloc_req_prev       (ralloc_req_prev),
    .ralloc_rsp_valid      (ralloc_rsp_valid),
    .ralloc_rsp_ok         (alloc_rsp_ok),
    .ralloc_rsp_seg        (alloc_rsp_seg),
    .rwr_valid             (rwr_valid),
    .rwr_ready             (rwr_ready),
    .rwr_seg               (rwr_seg),
    .rwr_word              (rwr_word),
    .rwr_data              (rwr_data),
    .rwr_done              (rwr_done),
    .rfl_valid             (rfl_valid),
    .rfl_channel           (rfl_channel),
    .rfl_seg               (rfl_seg),
    .rfl_word              (rfl_word),
    .werr_set              (werr_set),
    .rerr_set              (rerr_set),
    .mem_awid              (spill_awid),
    .mem_awaddr            (spill_awaddr),
    .mem_awlen             (spill_awlen),
    .mem_awsize            (spill_awsize),
    .mem_awburst           (spill_awburst),
    .mem_awlock            (spill_awlock),
    .mem_awcache           (spill_awcache),
    .mem_awprot            (spill_awprot),
    .mem_awvalid           (spill_awvalid),
    .mem_awready           (spill_awready),
    .mem_wdata             (spill_wdata),
    .mem_wstrb             (spill_wstrb),
    .mem_wlast             (spill_wlast),
    .mem_wvalid            (spill_wvalid),
    .mem_wready            (spill_wready),
    .mem_bid               (spill_bid),
    .mem_bresp             (spill_bresp),
    .mem_bvalid            (spill_bvalid),
    .mem_bready            (spill_bready),
    .mem_arid              (spill_arid),
    .mem_araddr            (spill_araddr),
    .mem_arlen             (spill_arlen),
    .mem_arsize            (spill_arsize),
    .mem_arburst           (spill_arburst),
    .mem_arlock            (spill_arlock),
    .mem_arcache           (spill_arcache),
    .mem_arprot            (spill_arprot),
    .mem_arvalid           (spill_arvalid),
    .mem_arready           (spill_arready),
    .mem_rid               (spill_rid),
    .mem_rdata             (spill_rdata),
    .mem_rresp             (spill_rresp),
    .mem_rlast             (spill_rlast),
    .mem_rvalid            (spill_rvalid),
    .mem_rready            (spill_rready)
  );

  // WRITE DATA SKID BUFFER
  // mem_wready arrives late through the NW feedthrough, so it steers only
  // this buffer's output register, never the spill engine's write buffer.
  // wstrb is constant and goes around it.
  cbuf_write_skid_buffer u_write_skid (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (spill_wvalid),
    .in_ready  (spill_wready),
    .in_data   (spill_wdata),
    .in_last   (spill_wlast),
    .out_valid (port_wvalid),
    .out_ready (port_wready),
    .out_data  (port_wdata),
    .out_last  (port_wlast)
  );

  // CREDIT AGGREGATOR
  cbuf_credit u_credit (
    .clk         (clk),
    .rst_n       (rst_n),
    .deq_valid   (deq_valid),
    .deq_channel (deq_channel),
    .crd_hold    (crd_hold),
    .crd_valid   (message_valid),
    .crd_ready   (message_ready),
    .crd_data    (message_data)
  );

  // REGISTER BLOCK
  cbuf_lite u_lite (
    .clk_axil     (clk_axil),
    .rst_axil_n   (rst_axil_n),
    .rst_n        (rst_n),
    .axil_awaddr  (lite_awaddr),
    .axil_awvalid (lite_awvalid),
    .axil_awready (lite_awready),
    .axil_wdata   (lite_wdata),
    .axil_wstrb   (lite_wstrb),
    .axil_wvalid  (lite_wvalid),
    .axil_wready  (lite_wready),
    .axil_bresp   (lite_bresp),
    .axil_bvalid  (lite_bvalid),
    .axil_bready  (lite_bready),
    .axil_araddr  (lite_araddr),
    .axil_arvalid (lite_arvalid),
    .axil_arready (lite_arready),
    .axil_rdata   (lite_rdata),
    .axil_rresp   (lite_rresp),
    .axil_rvalid  (lite_rvalid),
    .axil_rready  (lite_rready),
    .req_valid    (lite_req_valid),
    .req_write    (lite_req_write),
    .req_addr     (lite_req_addr),
    .req_wdata    (lite_req_wdata),
    .req_strb     (lite_req_strb),
    .ack_valid    (lite_ack_valid),
    .ack_resp     (lite_ack_resp),
    .ack_rdata    (lite_ack_rdata)
  );

  cbuf_regs u_regs (
    .clk          (clk),
    .rst_n        (rst_n),
    .req_valid    (lite_req_valid),
    .req_write    (lite_req_write),
    .req_addr     (lite_req_addr),
    .req_wdata    (lite_req_wdata),
    .req_strb     (lite_req_strb),
    .ack_valid    (lite_ack_valid),
    .ack_resp     (lite_ack_resp),
    .ack_rdata    (lite_ack_rdata),
    .cfg_enable   (cfg_enable),
    .cfg_valid    (cfg_valid),
    .cfg_write    (cfg_write),
    .cfg_channel  (cfg_channel),
    .cfg_field    (cfg_field),
    .cfg_wdata    (cfg_wdata),
    .cfg_rvalid   (cfg_rvalid),
    .cfg_rdata    (cfg_rdata),
    .pool_lat_max (pool_lat_max),
    .tenant_quota (tenant_quota),
    .tenant_used  (tenant_used),
    .free_count   (free_count),
    .ring_base    (ring_base),
    .ring_log2    (ring_log2),
    .werr_set     (werr_set),
    .rerr_set     (rerr_set)
  );

  // NW FEEDTHROUGHS
  always_comb begin
    nw_edge_in[FT_EDGE_W-1:NW_EDGE_USED] = '0;
    nw_edge_in[NW_EDGE_AWID +: MEM_ID_W] = spill_awid;
    nw_edge_in[NW_EDGE_AWADDR +: MEM_ADDR_W] = spill_awaddr;
    nw_edge_in[NW_EDGE_AWLEN +: 8] = spill_awlen;
    nw_edge_in[NW_EDGE_AWSIZE +: 3] = spill_awsize;
    nw_edge_in[NW_EDGE_AWBURST +: 2] = spill_awburst;
    nw_edge_in[NW_EDGE_AWLOCK] = spill_awlock;
    nw_edge_in[NW_EDGE_AWCACHE +: 4] = spill_awcache;
    nw_edge_in[NW_EDGE_AWPROT +: 3] = spill_awprot;
    nw_edge_in[NW_EDGE_AWVALID] = spill_awvalid;
    nw_edge_in[NW_EDGE_WDATA +: HALF] = port_wdata[HALF-1:0];
    nw_edge_in[NW_EDGE_WSTRB +: STRB_HALF] = spill_wstrb[STRB_HALF-1:0];
    nw_edge_in[NW_EDGE_WLAST] = port_wlast;
    nw_edge_in[NW_EDGE_WVALID] = port_wvalid;
    nw_edge_in[NW_EDGE_BREADY] = spill_bready;
    nw_edge_in[NW_EDGE_ARLOCK] = spill_arlock;
    nw_edge_in[NW_EDGE_ARCACHE +: 4] = spill_arcache;
    nw_edge_in[NW_EDGE_ARPROT +: 3] = spill_arprot;
  end

  assign mem_awid = nw_edge_out[NW_EDGE_AWID +: MEM_ID_W];
  assign mem_awaddr = nw_edge_out[NW_EDGE_AWADDR +: MEM_ADDR_W];
  assign mem_awlen = nw_edge_out[NW_EDGE_AWLEN +: 8];
  assign mem_awsize = nw_edge_out[NW_EDGE_AWSIZE +: 3];
  assign mem_awburst = nw_edge_out[NW_EDGE_AWBURST +: 2];
  assign mem_awlock = nw_edge_out[NW_EDGE_AWLOCK];
  assign mem_awcache = nw_edge_out[NW_EDGE_AWCACHE +: 4];
  assign mem_awprot = nw_edge_out[NW_EDGE_AWPROT +: 3];
  assign mem_awvalid = nw_edge_out[NW_EDGE_AWVALID];
  assign mem_wlast = nw_edge_out[NW_EDGE_WLAST];
  assign mem_wvalid = nw_edge_out[NW_EDGE_WVALID];
  assign mem_bready = nw_edge_out[NW_EDGE_BREADY];
  assign mem_arlock = nw_edge_out[NW_EDGE_ARLOCK];
  assign mem_arcache = nw_edge_out[NW_EDGE_ARCACHE +: 4];
  assign mem_arprot = nw_edge_out[NW_EDGE_ARPROT +: 3];

  always_comb begin
    nw_col_in[FT_COL_W-1:NW_COL_USED] = '0;
    nw_col_in[NW_COL_AWREADY] = mem_awready;
    nw_col_in[NW_COL_WREADY] = mem_wready;
    nw_col_in[NW_COL_BID +: MEM_ID_W] = mem_bid;
    nw_col_in[NW_COL_BRESP +: 2] = mem_bresp;
    nw_col_in[NW_COL_BVALID] = mem_bvalid;
    nw_col_in[NW_COL_RDATA +: HALF] = mem_rdata[HALF-1:0];
    nw_col_in[NW_COL_RID +: MEM_ID_W] = mem_rid;
    nw_col_in[NW_COL_RRESP +: 2] = mem_rresp;
    nw_col_in[NW_COL_RLAST] = mem_rlast;
    nw_col_in[NW_COL_RVALID] = mem_rvalid;
  end

  assign spill_awready = nw_col_out[NW_COL_AWREADY];
  assign port_wready = nw_col_out[NW_COL_WREADY];
  assign spill_bid = nw_col_out[NW_COL_BID +: MEM_ID_W];
  assign spill_bresp = nw_col_out[NW_COL_BRESP +: 2];
  assign spill_bvalid = nw_col_out[NW_COL_BVALID];
  assign spill_rid = nw_col_out[NW_COL_RID +: MEM_ID_W];
  assign spill_rresp = nw_col_out[NW_COL_RRESP +: 2];
  assign spill_rlast = nw_col_out[NW_COL_RLAST];
  assign spill_rvalid = nw_col_out[NW_COL_RVALID];

  // SW FEEDTHROUGHS
  always_comb begin
    sw_edge_in[FT_EDGE_W-1:SW_EDGE_USED] = '0;
    sw_edge_in[SW_EDGE_ARID +: MEM_ID_W] = spill_arid;
    sw_edge_in[SW_EDGE_ARADDR +: MEM_ADDR_W] = spill_araddr;
    sw_edge_in[SW_EDGE_ARLEN +: 8] = spill_arlen;
    sw_edge_in[SW_EDGE_ARSIZE +: 3] = spill_arsize;
    sw_edge_in[SW_EDGE_ARBURST +: 2] = spill_arburst;
    sw_edge_in[SW_EDGE_ARVALID] = spill_arvalid;
    sw_edge_in[SW_EDGE_WDATA +: HALF] = port_wdata[FLIT_W-1:HALF];
    sw_edge_in[SW_EDGE_WSTRB +: STRB_HALF] = spill_wstrb[MEM_STRB_W-1:STRB_HALF];
    sw_edge_in[SW_EDGE_RREADY] = spill_rready;
    sw_edge_in[SW_EDGE_AWREADY] = lite_awready;
    sw_edge_in[SW_EDGE_WREADY] = lite_wready;
    sw_edge_in[SW_EDGE_BRESP +: 2] = lite_bresp;
    sw_edge_in[SW_EDGE_BVALID] = lite_bvalid;
    sw_edge_in[SW_EDGE_ARREADY] = lite_arready;
    sw_edge_in[SW_EDGE_RDATA +: LITE_DATA_W] = lite_rdata;
    sw_edge_in[SW_EDGE_RRESP +: 2] = lite_rresp;
    sw_edge_in[SW_EDGE_RVALID] = lite_rvalid;
  end

  assign mem_arid = sw_edge_out[SW_EDGE_ARID +: MEM_ID_W];
  assign mem_araddr = sw_edge_out[SW_EDGE_ARADDR +: MEM_ADDR_W];
  assign mem_arlen = sw_edge_out[SW_EDGE_ARLEN +: 8];
  assign mem_arsize = sw_edge_out[SW_EDGE_ARSIZE +: 3];
  assign mem_arburst = sw_edge_out[SW_EDGE_ARBURST +: 2];
  assign mem_arvalid = sw_edge_out[SW_EDGE_ARVALID];
  assign mem_wdata = {sw_edge_out[SW_EDGE_WDATA +: HALF], nw_edge_out[NW_EDGE_WDATA +: HALF]};
  assign mem_wstrb = {sw_edge_out[SW_EDGE_WSTRB +: STRB_HALF], nw_edge_out[NW_EDGE_WSTRB +: STRB_HALF]};
  assign mem_rready = sw_edge_out[SW_EDGE_RREADY];
  assign axil_awready = sw_edge_out[SW_EDGE_AWREADY];
  assign axil_wready = sw_edge_out[SW_EDGE_WREADY];
  assign axil_bresp = sw_edge_out[SW_EDGE_BRESP +: 2];
  assign axil_bvalid = sw_edge_out[SW_EDGE_BVALID];
  assign axil_arready = sw_edge_out[SW_EDGE_ARREADY];
  assign axil_rdata = sw_edge_out[SW_EDGE_RDATA +: LITE_DATA_W];
  assign axil_rresp = sw_edge_out[SW_EDGE_RRESP +: 2];
  assign axil_rvalid = sw_edge_out[SW_EDGE_RVALID];

  always_comb begin
    sw_col_in[FT_COL_W-1:SW_COL_USED] = '0;
    sw_col_in[SW_COL_ARREADY] = mem_arready;
    sw_col_in[SW_COL_RDATA +: HALF] = mem_rdata[FLIT_W-1:HALF];
    sw_col_in[SW_COL_AWADDR +: LITE_ADDR_W] = axil_awaddr;
    sw_col_in[SW_COL_AWPROT +: 3] = axil_awprot;
    sw_col_in[SW_COL_AWVALID] = axil_awvalid;
    sw_col_in[SW_COL_WDATA +: LITE_DATA_W] = axil_wdata;
    sw_col_in[SW_COL_WSTRB +: 4] = axil_wstrb;
    sw_col_in[SW_COL_WVALID] = axil_wvalid;
    sw_col_in[SW_COL_BREADY] = axil_bready;
    sw_col_in[SW_COL_ARADDR +: LITE_ADDR_W] = axil_araddr;
    sw_col_in[SW_COL_ARPROT +: 3] = axil_arprot;
    sw_col_in[SW_COL_ARVALID] = axil_arvalid;
    sw_col_in[SW_COL_RREADY] = axil_rready;
  end

  assign spill_arready = sw_col_out[SW_COL_ARREADY];
  assign spill_rdata = {sw_col_out[SW_COL_RDATA +: HALF], nw_col_out[NW_COL_RDATA +: HALF]};
  assign lite_awaddr = sw_col_out[SW_COL_AWADDR +: LITE_ADDR_W];
  assign lite_awvalid = sw_col_out[SW_COL_AWVALID];
  assign lite_wdata = sw_col_out[SW_COL_WDATA +: LITE_DATA_W];
  assign lite_wstrb = sw_col_out[SW_COL_WSTRB +: 4];
  assign lite_wvalid = sw_col_out[SW_COL_WVALID];
  assign lite_bready = sw_col_out[SW_COL_BREADY];
  assign lite_araddr = sw_col_out[SW_COL_ARADDR +: LITE_ADDR_W];
  assign lite_arvalid = sw_col_out[SW_COL_ARVALID];
  assign lite_rready = sw_col_out[SW_COL_RREADY];

  // NE FEEDTHROUGHS
  always_comb begin
    ne_edge_in[FT_EDGE_W-1:NE_EDGE_USED] = '0;
    ne_edge_in[NE_EDGE_CRD_VALID] = message_valid;
    ne_edge_in[NE_EDGE_CRD_DATA +: SLICES * LANE_W] = message_data;
  end

  assign crd_valid = ne_edge_out[NE_EDGE_CRD_VALID];
  assign crd_data = ne_edge_out[NE_EDGE_CRD_DATA +: SLICES * LANE_W];

  always_comb begin
    ne_col_in[FT_COL_W-1:NE_COL_USED] = '0;
    ne_col_in[NE_COL_CRD_READY] = crd_ready;
  end

  assign message_ready = ne_col_out[NE_COL_CRD_READY];

endmodule
