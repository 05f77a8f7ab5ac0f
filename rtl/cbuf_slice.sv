// One slice: a fabric stream pair, 32 channels and their 8 KB local bank.
module cbuf_slice
  import cbuf_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,

  // SCAN
  input  logic                   scan_en,
  input  logic [SLICE_CHAINS-1:0] scan_in,
  output logic [SLICE_CHAINS-1:0] scan_out,

  // FABRIC INPUT STREAM
  input  logic                   fab_in_tvalid,
  output logic                   fab_in_tready,
  input  logic [FLIT_W-1:0]      fab_in_tdata,
  input  logic [CH_W-1:0]        fab_in_tdest,

  // FABRIC OUTPUT STREAM
  output logic                   fab_out_tvalid,
  input  logic                   fab_out_tready,
  output logic [FLIT_W-1:0]      fab_out_tdata,
  output logic [CH_W-1:0]        fab_out_tdest,

  // OVERFLOW WRITES TO THE POOL OR THE SPILL ENGINE
  output logic                   ovf_valid,
  input  logic                   ovf_ready,
  output logic                   ovf_spill,
  output logic [CH_W-1:0]        ovf_channel,
  output logic [TENANT_W-1:0]    ovf_tenant,
  output logic [PSEG_W-1:0]      ovf_seg,
  output logic [1:0]             ovf_word,
  output logic                   ovf_tail_valid,
  output logic                   ovf_first,
  output logic [FLIT_W-1:0]      ovf_data,
  input  logic                   pwr_ack,

  // POOL READS
  output logic                   prd_req_valid,
  input  logic                   prd_req_ready,
  output logic [1:0]             prd_req_hop,
  output logic [PSEG_W-1:0]      prd_req_seg,
  output logic [1:0]             prd_req_word,
  input  logic                   prd_rsp_valid,
  input  logic [PSEG_W-1:0]      prd_rsp_seg,
  input  logic [FLIT_W-1:0]      prd_rsp_data,

  // POOL SEGMENT ALLOCATION AND RELEASE
  output logic                   palloc_req_valid,
  output logic [TENANT_W-1:0]    palloc_req_tenant,
  output logic                   palloc_req_prev_valid,
  output logic [PSEG_W-1:0]      palloc_req_prev,
  output logic [CH_W-1:0]        palloc_req_channel,
  input  logic                   palloc_rsp_valid,
  input  logic                   palloc_rsp_ok,
  input  logic [PSEG_W-1:0]      palloc_rsp_seg,
  output logic                   pfree_valid,
  input  logic                   pfree_ready,
  output logic [PSEG_W-1:0]      pfree_seg,

  // REFILL APPENDS
  input  logic                   rfl_valid,
  input  logic [CH_W-1:0]        rfl_channel,
  input  logic [PSEG_W-1:0]      rfl_seg,
  input  logic [1:0]             rfl_word,

  // DEQUEUE EVENTS AND CREDIT HOLD
  output logic                   deq_valid,
  output logic [CH_W-1:0]        deq_channel,
  input  logic                   crd_hold,

  // CONFIGURATION
  input  logic                   cfg_enable,
  input  logic                   cfg_valid,
  input  logic                   cfg_write,
  input  logic [CH_W-1:0]        cfg_channel,
  input  logic [1:0]             cfg_field,
  input  logic [31:0]            cfg_wdata,
  output logic                   cfg_rvalid,
  output logic [31:0]            cfg_rdata,
  output logic [7:0]             pool_lat_max,
  input  logic [3:0]             cfg_ring_log2,

  // FEEDTHROUGHS
  input  logic [FT_EDGE_W-1:0]   ft_edge_i,
  output logic [FT_EDGE_W-1:0]   ft_edge_o,
  input  logic [FT_COL_W-1:0]    ft_col_i,
  output logic [FT_COL_W-1:0]    ft_col_o
);

  // CHANNEL STATE
  mode_t [CHANNELS-1:0]              mode;
  logic [CHANNELS-1:0][TENANT_W-1:0] tenant;
  logic [CHANNELS-1:0]               local_room;
  logic [CHANNELS-1:0]               local_held;
  logic [CHANNELS-1:0][LSEG_W-1:0]   local_tail_seg;
  logic [CHANNELS-1:0][1:0]          local_tail_word;
  logic [CHANNELS-1:0][LSEG_W-1:0]   local_head_base;
  logic [CHANNELS-1:0][1:0]          local_head_word;
  logic [CHANNELS-1:0]               local_head_hop;
  logic [CHANNELS-1:0]               pool_held;
  logic [CHANNELS-1:0][PSEG_W-1:0]   pool_tail_seg;
  logic [CHANNELS-1:0][1:0]          pool_tail_word;
  logic [CHANNELS-1:0][PSEG_W-1:0]   pool_head_base;
  logic [CHANNELS-1:0][1:0]          pool_head_word;
  logic [CHANNELS-1:0][1:0]          pool_head_hop;
  logic [CHANNELS-1:0]               local_unread;
  logic [CHANNELS-1:0]               read_any;
  logic [CHANNELS-1:0]               read_two;
  logic [CHANNELS-1:0]               read_three;
  logic [CHANNELS-1:0]               spill_zero;
  logic [CHANNELS-1:0]               spill_wait;
  logic                              out_stalled;
  logic [CHANNELS-1:0]               pool_tail_read;

  // INGRESS UPDATES
  logic [CHANNELS-1:0]               ingress_head;
  logic [CHANNELS-1:0]               ingress_sel;
  logic                              ingress_local_tail_we;
  logic                              ingress_local_new;
  logic                              ingress_local_head_we;
  logic [LSEG_W-1:0]                 ingress_local_seg;
  logic [1:0]                        ingress_local_word;
  logic                              ingress_pool_tail_we;
  logic                              ingress_pool_head_we;
  logic [PSEG_W-1:0]                 ingress_pool_seg;
  logic [1:0]                        ingress_pool_word;
  logic                              ingress_mode_we;
  mode_t                             ingress_mode;
  logic                              ingress_spill;
  logic                              keep_pool_tail;
  logic                              recover_wait;
  logic                              head_valid;
  logic [CH_W-1:0]                   head_channel;

  // EGRESS UPDATES
  logic [CHANNELS-1:0]               egress_sel;
  logic [CHANNELS-1:0]               egress_read_q;
  logic                              egress_local;
  logic [1:0]                        egress_local_word;
  logic                              egress_local_hop;
  logic                              egress_pool;
  logic [PSEG_W-1:0]                 egress_pool_base;
  logic [1:0]                        egress_pool_word;
  logic [1:0]                        egress_pool_hop;
  logic                              drain_valid;
  logic [CH_W-1:0]                   drain_channel;
  logic                              tail_seen_valid;
  logic [CH_W-1:0]                   tail_seen_channel;
  logic                              resolve_valid;
  logic [CH_W-1:0]                   resolve_channel;
  logic [PSEG_W-1:0]                 resolve_from;
  logic [PSEG_W-1:0]                 resolve_to;
  logic                              release_valid;
  logic                              release_rebase;
  logic                              release_tail;
  logic [CH_W-1:0]                   release_channel;
  logic [LSEG_W-1:0]                 release_from;
  logic [LSEG_W-1:0]                 release_to;

  // RETIREMENT
  logic                              retire_room;
  logic                              retire_push;
  logic                              retire_pool;
  logic [CH_W-1:0]                   retire_channel;
  logic                              retire0_valid;
  logic [CH_W-1:0]                   retire0_channel;
  logic                              retire1_valid;
  logic [CH_W-1:0]                   retire1_channel;

  // LOCAL ALLOCATOR AND BANK
  logic                              free_any;
  logic [LSEG_W-1:0]                 free_seg;
  logic                              free_pop;
  logic                              free_push;
  logic [LSEG_W-1:0]                 free_push_seg;
  logic                              link_we;
  logic [LSEG_W-1:0]                 link_from;
  logic [LSEG_W-1:0]                 link_to;
  logic [LSEG_W-1:0]                 link_rd_seg;
  logic [LSEG_W-1:0]                 link_rd_next;
  logic                              bank_wen;
  logic [7:0]                        bank_waddr;
  logic [FLIT_W-1:0]                 bank_wdata;
  logic                              bank_ren;
  logic [7:0]                        bank_raddr;
  logic [FLIT_W-1:0]                 bank_rdata;

  // UNITS
  cbuf_ingress u_ingress (
    .clk                   (clk),
    .rst_n                 (rst_n),
    .fab_in_tvalid         (fab_in_tvalid),
    .fab_in_tready         (fab_in_tready),
    .fab_in_tdata          (fab_in_tdata),
    .fab_in_tdest          (fab_in_tdest),
    .cfg_enable            (cfg_enable),
    .mode                  (mode),
    .tenant                (tenant),
    .local_room                 (local_room),
    .local_held                 (local_held),
    .local_tail_seg             (local_tail_seg),
    .local_tail_word            (local_tail_word),
    .pool_held                 (pool_held),
    .pool_tail_seg             (pool_tail_seg),
    .pool_tail_word            (pool_tail_word),
    .spill_zero                (spill_zero),
    .spill_wait                (spill_wait),
    .out_stalled               (out_stalled),
    .release_tail             (release_tail),
    .release_channel          (release_channel),
    .drain_valid               (drain_valid),
    .drain_channel             (drain_channel),
    .ingress_head              (ingress_head),
    .ingress_sel               (ingress_sel),
    .ingress_local_tail_we          (ingress_local_tail_we),
    .ingress_local_new              (ingress_local_new),
    .ingress_local_head_we          (ingress_local_head_we),
    .ingress_local_seg              (ingress_local_seg),
    .ingress_local_word             (ingress_local_word),
    .ingress_pool_tail_we          (ingress_pool_tail_we),
    .ingress_pool_head_we          (ingress_pool_head_we),
    .ingress_pool_seg              (ingress_pool_seg),
    .ingress_pool_word             (ingress_pool_word),
    .ingress_mode_we           (ingress_mode_we),
    .ingress_mode              (ingress_mode),
    .ingress_spill             (ingress_spill),
    .keep_pool_tail            (keep_pool_tail),
    .recover_wait              (recover_wait),
    .head_valid            (head_valid),
    .head_channel          (head_channel),
    .free_any              (free_any),
    .free_seg              (free_seg),
    .free_pop              (free_pop),
    .link_we               (link_we),
    .link_from             (link_from),
    .link_to               (link_to),
    .retire_room           (retire_room),
    .retire_push           (retire_push),
    .retire_pool           (retire_pool),
    .retire_channel        (retire_channel),
    .bank_wen              (bank_wen),
    .bank_waddr            (bank_waddr),
    .bank_wdata            (bank_wdata),
    .ovf_valid             (ovf_valid),
    .ovf_ready             (ovf_ready),
    .ovf_spill             (ovf_spill),
    .ovf_channel           (ovf_channel),
    .ovf_tenant            (ovf_tenant),
    .ovf_seg               (ovf_seg),
    .ovf_word              (ovf_word),
    .ovf_tail_valid        (ovf_tail_valid),
    .ovf_first             (ovf_first),
    .ovf_data              (ovf_data),
    .palloc_req_valid      (palloc_req_valid),
    .palloc_req_tenant     (palloc_req_tenant),
    .palloc_req_prev_valid (palloc_req_prev_valid),
    .palloc_req_prev       (palloc_req_prev),
    .palloc_req_channel    (palloc_req_channel),
    .palloc_rsp_valid      (palloc_rsp_valid),
    .palloc_rsp_ok         (palloc_rsp_ok),
    .palloc_rsp_seg        (palloc_rsp_seg)
  );

  cbuf_retire u_retire (
    .clk          (clk),
    .rst_n        (rst_n),
    .room         (retire_room),
    .push         (retire_push),
    .push_pool    (retire_pool),
    .push_channel (retire_channel),
    .pwr_ack      (pwr_ack),
    .retire0_valid   (retire0_valid),
    .retire0_channel (retire0_channel),
    .retire1_valid   (retire1_valid),
    .retire1_channel (retire1_channel)
  );

  cbuf_chan_table u_chan_table (
    .clk          (clk),
    .rst_n        (rst_n),
    .ingress_head     (ingress_head),
    .ingress_sel      (ingress_sel),
    .ingress_local_tail_we (ingress_local_tail_we),
    .ingress_local_new     (ingress_local_new),
    .ingress_local_head_we (ingress_local_head_we),
    .ingress_local_seg     (ingress_local_seg),
    .ingress_local_word    (ingress_local_word),
    .ingress_pool_tail_we (ingress_pool_tail_we),
    .ingress_pool_head_we (ingress_pool_head_we),
    .ingress_pool_seg     (ingress_pool_seg),
    .ingress_pool_word    (ingress_pool_word),
    .ingress_mode_we  (ingress_mode_we),
    .ingress_mode     (ingress_mode),
    .ingress_spill    (ingress_spill),
    .retire0_valid   (retire0_valid),
    .retire0_channel (retire0_channel),
    .retire1_valid   (retire1_valid),
    .retire1_channel (retire1_channel),
    .rfl_valid    (rfl_valid),
    .rfl_channel  (rfl_channel),
    .rfl_seg      (rfl_seg),
    .rfl_word     (rfl_word),
    .egress_sel      (egress_sel),
    .egress_read_q   (egress_read_q),
    .egress_local    (egress_local),
    .egress_local_word    (egress_local_word),
    .egress_local_hop     (egress_local_hop),
    .egress_pool     (egress_pool),
    .egress_pool_base    (egress_pool_base),
    .egress_pool_word    (egress_pool_word),
    .egress_pool_hop     (egress_pool_hop),
    .drain_valid  (drain_valid),
    .drain_channel (drain_channel),
    .tail_seen_valid   (tail_seen_valid),
    .tail_seen_channel (tail_seen_channel),
    .resolve_valid   (resolve_valid),
    .resolve_channel (resolve_channel),
    .resolve_from    (resolve_from),
    .resolve_to      (resolve_to),
    .release_valid   (release_valid),
    .release_rebase  (release_rebase),
    .release_tail    (release_tail),
    .release_channel (release_channel),
    .release_from    (release_from),
    .release_to      (release_to),
    .cfg_valid    (cfg_valid),
    .cfg_write    (cfg_write),
    .cfg_channel  (cfg_channel),
    .cfg_field    (cfg_field),
    .cfg_wdata    (cfg_wdata),
    .cfg_rvalid   (cfg_rvalid),
    .cfg_rdata    (cfg_rdata),
    .cfg_ring_log2 (cfg_ring_log2),
    .mode         (mode),
    .tenant       (tenant),
    .local_room        (local_room),
    .local_held        (local_held),
    .local_tail_seg    (local_tail_seg),
    .local_tail_word   (local_tail_word),
    .local_head_base   (local_head_base),
    .local_head_word   (local_head_word),
    .local_head_hop    (local_head_hop),
    .pool_held        (pool_held),
    .pool_tail_seg    (pool_tail_seg),
    .pool_tail_word   (pool_tail_word),
    .pool_head_base   (pool_head_base),
    .pool_head_word   (pool_head_word),
    .pool_head_hop    (pool_head_hop),
    .local_unread      (local_unread),
    .read_any     (read_any),
    .read_two     (read_two),
    .read_three   (read_three),
    .spill_zero   (spill_zero),
    .spill_wait   (spill_wait),
    .pool_tail_read (pool_tail_read)
  );

  cbuf_local_alloc u_local_alloc (
    .clk          (clk),
    .rst_n        (rst_n),
    .free_any     (free_any),
    .free_seg     (free_seg),
    .pop          (free_pop),
    .push         (free_push),
    .push_seg     (free_push_seg),
    .link_we      (link_we),
    .link_from    (link_from),
    .link_to      (link_to),
    .link_rd_seg  (link_rd_seg),
    .link_rd_next (link_rd_next)
  );

  cbuf_local_bank u_local_bank (
    .clk     (clk),
    .rst_n   (rst_n),
    .wr_en   (bank_wen),
    .wr_addr (bank_waddr),
    .wr_data (bank_wdata),
    .rd_en   (bank_ren),
    .rd_addr (bank_raddr),
    .rd_data (bank_rdata)
  );

  cbuf_egress u_egress (
    .clk            (clk),
    .rst_n          (rst_n),
    .mode           (mode),
    .local_unread        (local_unread),
    .read_any       (read_any),
    .read_two       (read_two),
    .read_three     (read_three),
    .local_held          (local_held),
    .local_tail_seg      (local_tail_seg),
    .local_head_base     (local_head_base),
    .local_head_word     (local_head_word),
    .local_head_hop      (local_head_hop),
    .pool_held          (pool_held),
    .pool_tail_seg      (pool_tail_seg),
    .pool_tail_word     (pool_tail_word),
    .pool_head_base     (pool_head_base),
    .pool_head_word     (pool_head_word),
    .pool_head_hop      (pool_head_hop),
    .spill_zero         (spill_zero),
    .pool_tail_read     (pool_tail_read),
    .head_valid     (head_valid),
    .head_channel   (head_channel),
    .keep_pool_tail (keep_pool_tail),
    .recover_wait   (recover_wait),
    .egress_sel        (egress_sel),
    .egress_read_q     (egress_read_q),
    .egress_local      (egress_local),
    .egress_local_word      (egress_local_word),
    .egress_local_hop       (egress_local_hop),
    .egress_pool       (egress_pool),
    .egress_pool_base      (egress_pool_base),
    .egress_pool_word      (egress_pool_word),
    .egress_pool_hop       (egress_pool_hop),
    .drain_valid    (drain_valid),
    .drain_channel  (drain_channel),
    .tail_seen_valid   (tail_seen_valid),
    .tail_seen_channel (tail_seen_channel),
    .resolve_valid     (resolve_valid),
    .resolve_channel   (resolve_channel),
    .resolve_from      (resolve_from),
    .resolve_to        (resolve_to),
    .release_valid     (release_valid),
    .release_rebase    (release_rebase),
    .release_tail      (release_tail),
    .release_channel   (release_channel),
    .release_from      (release_from),
    .release_to        (release_to),
    .free_push      (free_push),
    .free_push_seg  (free_push_seg),
    .link_rd_seg    (link_rd_seg),
    .link_rd_next   (link_rd_next),
    .bank_ren       (bank_ren),
    .bank_raddr     (bank_raddr),
    .bank_rdata     (bank_rdata),
    .prd_req_valid  (prd_req_valid),
    .prd_req_ready  (prd_req_ready),
    .prd_req_hop    (prd_req_hop),
    .prd_req_seg    (prd_req_seg),
    .prd_req_word   (prd_req_word),
    .prd_rsp_valid  (prd_rsp_valid),
    .prd_rsp_seg    (prd_rsp_seg),
    .prd_rsp_data   (prd_rsp_data),
    .pfree_valid    (pfree_valid),
    .pfree_ready    (pfree_ready),
    .pfree_seg      (pfree_seg),
    .pool_lat_max   (pool_lat_max),
    .fab_out_tvalid (fab_out_tvalid),
    .fab_out_tready (fab_out_tready),
    .fab_out_tdata  (fab_out_tdata),
    .fab_out_tdest  (fab_out_tdest),
    .deq_valid      (deq_valid),
    .deq_channel    (deq_channel),
    .crd_hold       (crd_hold),
    .out_stalled    (out_stalled)
  );

  // FEEDTHROUGHS
  assign ft_edge_o = ft_edge_i;
  assign ft_col_o = ft_col_i;

  // SCAN
  // The chains are stitched into the netlist after synthesis, which also
  // connects scan_en and scan_in.
  logic unused_scan;

  assign unused_scan = ^{scan_en, scan_in};
  assign scan_out = '0;

endmodule
