// Slice egress, which schedules the channels, reads the bank and the pool and drives the output stream.
module cbuf_egress
  import cbuf_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst_n,

  // CHANNEL STATE
  input  mode_t [CHANNELS-1:0]              mode,
  input  logic [CHANNELS-1:0]               local_unread,
  input  logic [CHANNELS-1:0]               read_any,
  input  logic [CHANNELS-1:0]               read_two,
  input  logic [CHANNELS-1:0]               read_three,
  input  logic [CHANNELS-1:0]               local_held,
  input  logic [CHANNELS-1:0][LSEG_W-1:0]   local_tail_seg,
  input  logic [CHANNELS-1:0][LSEG_W-1:0]   local_head_base,
  input  logic [CHANNELS-1:0][1:0]          local_head_word,
  input  logic [CHANNELS-1:0]               local_head_hop,
  input  logic [CHANNELS-1:0]               pool_held,
  input  logic [CHANNELS-1:0][PSEG_W-1:0]   pool_tail_seg,
  input  logic [CHANNELS-1:0][1:0]          pool_tail_word,
  input  logic [CHANNELS-1:0][PSEG_W-1:0]   pool_head_base,
  input  logic [CHANNELS-1:0][1:0]          pool_head_word,
  input  logic [CHANNELS-1:0][1:0]          pool_head_hop,
  input  logic [CHANNELS-1:0]               spill_zero,
  input  logic [CHANNELS-1:0]               pool_tail_read,

  // HEAD FLIT OF INGRESS
  input  logic                              head_valid,
  input  logic [CH_W-1:0]                   head_channel,
  input  logic                              keep_pool_tail,
  input  logic                              recover_wait,

  // CHANNEL TABLE UPDATES
  output logic [CHANNELS-1:0]               egress_sel,
  output logic [CHANNELS-1:0]               egress_read_q,
  output logic                              egress_local,
  output logic [1:0]                        egress_local_word,
  output logic                              egress_local_hop,
  output logic                              egress_pool,
  output logic [PSEG_W-1:0]                 egress_pool_base,
  output logic [1:0]                        egress_pool_word,
  output logic [1:0]                        egress_pool_hop,
  output logic                              drain_valid,
  output logic [CH_W-1:0]                   drain_channel,
  output logic                              tail_seen_valid,
  output logic [CH_W-1:0]                   tail_seen_channel,
  output logic                              resolve_valid,
  output logic [CH_W-1:0]                   resolve_channel,
  output logic [PSEG_W-1:0]                 resolve_from,
  output logic [PSEG_W-1:0]                 resolve_to,
  output logic                              release_valid,
  output logic                              release_rebase,
  output logic                              release_tail,
  output logic [CH_W-1:0]                   release_channel,
  output logic [LSEG_W-1:0]                 release_from,
  output logic [LSEG_W-1:0]                 release_to,

  // LOCAL ALLOCATOR
  output logic                              free_push,
  output logic [LSEG_W-1:0]                 free_push_seg,
  output logic [LSEG_W-1:0]                 link_rd_seg,
  input  logic [LSEG_W-1:0]                 link_rd_next,

  // BANK READ
  output logic                              bank_ren,
  output logic [7:0]                        bank_raddr,
  input  logic [FLIT_W-1:0]                 bank_rdata,

  // POOL READS AND RELEASE
  output logic                              prd_req_valid,
  input  logic                              prd_req_ready,
  output logic [1:0]                        prd_req_hop,
  output logic [PSEG_W-1:0]                 prd_req_seg,
  output logic [1:0]                        prd_req_word,
  input  logic                              prd_rsp_valid,
  input  logic [PSEG_W-1:0]                 prd_rsp_seg,
  input  logic [FLIT_W-1:0]                 prd_rsp_data,
  output logic                              pfree_valid,
  input  logic                              pfree_ready,
  output logic [PSEG_W-1:0]                 pfree_seg,
  output logic [7:0]                        pool_lat_max,

  // FABRIC OUTPUT STREAM AND CREDITS
  output logic                              fab_out_tvalid,
  input  logic                              fab_out_tready,
  output logic [FLIT_W-1:0]                 fab_out_tdata,
  output logic [CH_W-1:0]                   fab_out_tdest,
  output logic                              deq_valid,
  output logic [CH_W-1:0]                   deq_channel,
  input  logic                              crd_hold,
  output logic                              out_stalled      // the output or the credit hold stops egress
);

  localparam int INFLIGHT_W = $clog2(EGRESS_INFLIGHT + 1);

  // Bit i is set when some bit below i is set.
  function automatic logic [CHANNELS-1:0] lower_or(input logic [CHANNELS-1:0] bits);
    logic [CHANNELS-1:0] result;
    result = bits << 1;
    for (int level = 0; level < CH_W; level++) begin
      result = result | (result << (1 << level));
    end
    return result;
  endfunction

  logic                  hold_q;
  logic [INFLIGHT_W-1:0] inflight;

  // SCHEDULER
  // Round robin over channels with readable flits. The flit issued in the
  // previous cycle is taken off the count one cycle late, and the channel
  // held in the issue stage is counted as using one more.
  logic [CHANNELS-1:0] pick_sel;
  logic                pick_valid;
  logic [CH_W-1:0]     pick_channel;
  logic [CHANNELS-1:0] rr_above;
  logic [CHANNELS-1:0] eligible;
  logic [CHANNELS-1:0] masked;
  logic [CHANNELS-1:0] pick_next;
  logic [CH_W-1:0]     pick_next_channel;

  always_comb begin
    eligible = (read_three | (read_two & ~(pick_sel & egress_read_q)) |
                (read_any & ~pick_sel & ~egress_read_q)) & {CHANNELS{!hold_q}};
    masked = eligible & rr_above;
    if (masked != '0) begin
      pick_next = masked & ~lower_or(masked);
    end else begin
      pick_next = eligible & ~lower_or(eligible);
    end
    pick_next_channel = '0;
    for (int i = 0; i < CHANNELS; i++) begin
      pick_next_channel = pick_next_channel | (pick_next[i] ? CH_W'(i) : '0);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pick_sel <= '0;
      pick_valid <= 1'b0;
      pick_channel <= '0;
      rr_above <= '0;
    end else begin
      pick_sel <= pick_next;
      pick_valid <= (eligible != '0);
      pick_channel <= pick_next_channel;
      if (eligible != '0) begin
        rr_above <= lower_or(pick_next);
      end
    end
  end

  // ISSUE STAGE
  // The picked channel reads its local part while it has readable bank
  // flits, then its pool part. A pick that cannot issue in this cycle is
  // dropped and the scheduler picks again.
  logic              ch_read;
  logic              ch_read_two;
  logic              ch_read_any;
  logic              ch_local;
  logic [LSEG_W-1:0] ch_local_base;
  logic [1:0]        ch_local_word;
  logic              ch_local_hop;
  logic [PSEG_W-1:0] ch_pool_base;
  logic [1:0]        ch_pool_word;
  logic [1:0]        ch_pool_hop;
  logic              go;
  logic              bank_rd_free;
  logic              pool_room;
  logic              pool_outstanding;
  logic              local_pending;
  logic              resolve_now;
  logic [PSEG_W-1:0] resolved_base;
  logic [1:0]        resolved_hop;
  logic              issue_local;
  logic              issue_pool;

  logic [CH_W-1:0]   rsp_head_channel;
  logic [PSEG_W-1:0] rsp_head_seg;
  logic              rsp_head_first;

  logic              bank_rd_valid;
  logic [CH_W-1:0]   bank_rd_channel;
  logic [LSEG_W-1:0] bank_rd_seg;
  logic [1:0]        bank_rd_word;
  logic              bank_rd_hop;
  logic [LSEG_W-1:0] bank_rd_base;
  logic              bank_data_valid;
  logic [CH_W-1:0]   bank_data_channel;
  logic              pool_data_valid;
  logic [CH_W-1:0]   pool_data_channel;
  logic [FLIT_W-1:0] pool_data;

  // Fields of the picked channel, selected by AND-OR with the one-hot pick.
  localparam int VIEW_W = 3 + LSEG_W + 2 + 1 + PSEG_W + 2 + 2;

  logic [CHANNELS-1:0][VIEW_W-1:0] view;
  logic [VIEW_W-1:0]               pick_view;

  always_comb begin
    pick_view = '0;
    for (int i = 0; i < CHANNELS; i++) begin
      view[i] = {read_two[i], read_any[i], local_unread[i], local_head_base[i], local_head_word[i],
                 local_head_hop[i], pool_head_base[i], pool_head_word[i], pool_head_hop[i]};
      pick_view = pick_view | (view[i] & {VIEW_W{pick_sel[i]}});
    end
  end

  assign {ch_read_two, ch_read_any, ch_local, ch_local_base, ch_local_word, ch_local_hop,
          ch_pool_base, ch_pool_word, ch_pool_hop} = pick_view;
  assign ch_read = ch_read_two || (ch_read_any && !(|(pick_sel & egress_read_q)));

  assign link_rd_seg = ch_local_base;

  assign go = pick_valid && !hold_q && (inflight != INFLIGHT_W'(EGRESS_INFLIGHT));

  // A pool read waits while a bank read of its channel has not reached the
  // output buffer, because a pool response takes the buffer's write port
  // first and could overtake it.
  assign local_pending = (bank_rd_valid && bank_rd_channel == pick_channel) ||
                         (bank_data_valid && bank_data_channel == pick_channel);

  // A hop response on the port in this cycle resolves the pick's pool head
  // before it is issued. The response arrives late in the cycle, so it only
  // qualifies a match that is worked out from registers. A read may name the
  // segment two after its base, which covers the response time of the first
  // hop, so one channel streams from the pool without a gap at segment
  // boundaries. A head three segments ahead waits for a resolution.
  logic resolve_match;
  logic pool_ready;

  assign resolve_match = rsp_head_first && (rsp_head_channel == pick_channel) &&
                         (rsp_head_seg == ch_pool_base) && (ch_pool_hop != 2'd0);
  assign resolve_now = prd_rsp_valid && resolve_match;
  assign resolved_base = resolve_now ? prd_rsp_seg : ch_pool_base;
  assign resolved_hop = resolve_now ? ch_pool_hop - 2'd1 : ch_pool_hop;

  assign issue_local = go && ch_read && ch_local && bank_rd_free && !pool_outstanding;
  assign pool_ready = go && ch_read && !ch_local && pool_room && !local_pending;
  assign issue_pool = pool_ready && ((ch_pool_hop != 2'd3) || resolve_now);

  // CHANNEL TABLE UPDATES
  assign egress_sel = pick_sel & {CHANNELS{issue_local || issue_pool}};
  assign egress_local = issue_local;
  assign egress_local_word = ch_local_word + 2'd1;
  assign egress_local_hop = ch_local_hop || (ch_local_word == 2'd3);
  assign egress_pool = issue_pool;
  assign egress_pool_base = resolved_base;
  assign egress_pool_word = ch_pool_word + 2'd1;
  assign egress_pool_hop = (ch_pool_word == 2'd3) ? resolved_hop + 2'd1 : resolved_hop;

  assign resolve_valid = prd_rsp_valid && rsp_head_first;
  assign resolve_channel = rsp_head_channel;
  assign resolve_from = rsp_head_seg;
  assign resolve_to = prd_rsp_seg;

  // POOL TAIL RELEASE
  // The response to the tail's last written word marks the tail as read.
  // Earlier reads have returned by then, since responses come in order. A
  // read tail is released, and the pool part emptied, when it is full, or
  // when it is partly filled in SPILL mode with no flit left in DRAM or on
  // the way there. Ingress keeps the head channel's tail while it needs it.
  // One tail is released a cycle, and only when the release queue has room.
  localparam int TAIL_W = 1 + PSEG_W + 2;

  logic [CHANNELS-1:0]             data_sel;
  logic [CHANNELS-1:0][TAIL_W-1:0] tail_view;
  logic [TAIL_W-1:0]               data_view;
  logic                            data_pool_held;
  logic [PSEG_W-1:0]               data_tail_seg;
  logic [1:0]                      data_tail_word;
  logic [PSEG_W-1:0]               pool_data_seg;
  logic [1:0]                      pool_data_word;
  logic [CHANNELS-1:0]             head_sel;
  logic [CHANNELS-1:0]             recover_sel;
  logic [CHANNELS-1:0]             tail_free;
  logic [CHANNELS-1:0]             drain_pick;
  logic [PSEG_W-1:0]               drain_seg;
  logic                            drain_room;

  always_comb begin
    data_sel = '0;
    data_sel[pool_data_channel] = 1'b1;
    head_sel = '0;
    head_sel[head_channel] = head_valid && keep_pool_tail;
    recover_sel = '0;
    recover_sel[head_channel] = recover_wait;
    data_view = '0;
    for (int i = 0; i < CHANNELS; i++) begin
      tail_view[i] = {pool_held[i], pool_tail_seg[i], pool_tail_word[i]};
      data_view = data_view | (tail_view[i] & {TAIL_W{data_sel[i]}});
      tail_free[i] = pool_held[i] && pool_tail_read[i] && !head_sel[i] &&
                     ((pool_tail_word[i] == 2'd3) || (mode[i] == MODE_SPILL && spill_zero[i]) ||
                      (mode[i] == MODE_POOL && recover_sel[i]));
    end
    drain_pick = tail_free & ~lower_or(tail_free);
    drain_seg = '0;
    drain_channel = '0;
    for (int i = 0; i < CHANNELS; i++) begin
      drain_seg = drain_seg | (pool_tail_seg[i] & {PSEG_W{drain_pick[i]}});
      drain_channel = drain_channel | (drain_pick[i] ? CH_W'(i) : '0);
    end
  end

  assign {data_pool_held, data_tail_seg, data_tail_word} = data_view;

  assign tail_seen_valid = pool_data_valid && data_pool_held &&
                           (pool_data_seg == data_tail_seg) && (pool_data_word == data_tail_word);
  assign tail_seen_channel = pool_data_channel;
  assign drain_valid = (tail_free != '0) && drain_room;

  // BANK READ REGISTER
  // The read waits here while the egress input register is busy with a pool
  // response, so the bank output keeps the previous flit until it is taken.
  assign bank_ren = bank_rd_valid && (!bank_data_valid || !pool_data_valid);
  assign bank_rd_free = !bank_rd_valid || bank_ren;
  assign bank_raddr = {bank_rd_seg, bank_rd_word};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bank_rd_valid <= 1'b0;
    end else if (issue_local) begin
      bank_rd_valid <= 1'b1;
    end else if (bank_ren) begin
      bank_rd_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (issue_local) begin
      bank_rd_channel <= pick_channel;
      bank_rd_seg <= ch_local_hop ? link_rd_next : ch_local_base;
      bank_rd_word <= ch_local_word;
      bank_rd_hop <= ch_local_hop;
      bank_rd_base <= ch_local_base;
    end
  end

  // LOCAL SEGMENT RELEASE
  // A local segment is released when the read that ends its use reaches the
  // bank, so a new owner can never overwrite a word that is still to be read.
  // The first hop read after a segment moves the head onto the next segment
  // and releases the old one. The read of the last word of a full tail
  // releases the tail.
  logic                tail_done;
  logic [CHANNELS-1:0] bank_rd_sel;
  logic                bank_rd_local_held;
  logic [LSEG_W-1:0]   bank_rd_local_tail_seg;

  always_comb begin
    bank_rd_sel = '0;
    bank_rd_sel[bank_rd_channel] = 1'b1;
    bank_rd_local_held = |(local_held & bank_rd_sel);
    bank_rd_local_tail_seg = '0;
    for (int i = 0; i < CHANNELS; i++) begin
      bank_rd_local_tail_seg = bank_rd_local_tail_seg | (local_tail_seg[i] & {LSEG_W{bank_rd_sel[i]}});
    end
  end

  assign tail_done = !bank_rd_hop && (bank_rd_word == 2'd3) && bank_rd_local_held &&
                     (bank_rd_local_tail_seg == bank_rd_seg);
  assign release_rebase = bank_rd_hop && (bank_rd_word == 2'd0);
  assign release_tail = bank_ren && tail_done;
  assign release_valid = bank_ren && (release_rebase || tail_done);
  assign release_channel = bank_rd_channel;
  assign release_from = bank_rd_base;
  assign release_to = bank_rd_seg;
  assign free_push = release_valid;
  assign free_push_seg = bank_rd_hop ? bank_rd_base : bank_rd_seg;

  // BANK DATA
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bank_data_valid <= 1'b0;
      bank_data_channel <= '0;
    end else begin
      bank_data_valid <= bank_ren || (bank_data_valid && pool_data_valid);
      if (bank_ren) begin
        bank_data_channel <= bank_rd_channel;
      end
    end
  end

  // POOL READS
  cbuf_pool_read u_pool_read (
    .clk            (clk),
    .rst_n          (rst_n),
    .issue_room     (pool_room),
    .issue          (issue_pool),
    .issue_channel  (pick_channel),
    .issue_seg      (resolved_base),
    .issue_word     (ch_pool_word),
    .issue_hop      (resolved_hop),
    .issue_first    ((resolved_hop != 2'd0) && (ch_pool_word == 2'd0)),
    .prd_req_valid  (prd_req_valid),
    .prd_req_ready  (prd_req_ready),
    .prd_req_hop    (prd_req_hop),
    .prd_req_seg    (prd_req_seg),
    .prd_req_word   (prd_req_word),
    .prd_rsp_valid  (prd_rsp_valid),
    .prd_rsp_seg    (prd_rsp_seg),
    .prd_rsp_data   (prd_rsp_data),
    .head_channel   (rsp_head_channel),
    .head_seg       (rsp_head_seg),
    .head_first     (rsp_head_first),
    .lookup_channel (pick_channel),
    .lookup_hit     (pool_outstanding),
    .data_valid     (pool_data_valid),
    .data_channel   (pool_data_channel),
    .data_seg       (pool_data_seg),
    .data_word      (pool_data_word),
    .drain_room     (drain_room),
    .drain          (drain_valid),
    .drain_seg      (drain_seg),
    .data           (pool_data),
    .pfree_valid    (pfree_valid),
    .pfree_ready    (pfree_ready),
    .pfree_seg      (pfree_seg),
    .pool_lat_max   (pool_lat_max)
  );

  // OUTPUT
  // The pool response never waits, so it has the buffer's write port first.
  logic              wr_valid;
  logic [CH_W-1:0]   wr_channel;
  logic [FLIT_W-1:0] wr_data;

  assign wr_valid = pool_data_valid || bank_data_valid;
  assign wr_channel = pool_data_valid ? pool_data_channel : bank_data_channel;
  assign wr_data = pool_data_valid ? pool_data : bank_rdata;

  cbuf_out_buffer u_out_buffer (
    .clk            (clk),
    .rst_n          (rst_n),
    .wr_valid       (wr_valid),
    .wr_channel     (wr_channel),
    .wr_data        (wr_data),
    .fab_out_tvalid (fab_out_tvalid),
    .fab_out_tready (fab_out_tready),
    .fab_out_tdata  (fab_out_tdata),
    .fab_out_tdest  (fab_out_tdest),
    .deq_valid      (deq_valid),
    .deq_channel    (deq_channel)
  );

  // FLITS IN FLIGHT AND CREDIT HOLD
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      inflight <= '0;
      hold_q <= 1'b0;
      out_stalled <= 1'b0;
      egress_read_q <= '0;
    end else begin
      if ((egress_sel | egress_read_q) != '0) begin
        egress_read_q <= egress_sel;
      end
      inflight <= inflight + INFLIGHT_W'(issue_local || issue_pool) -
                  INFLIGHT_W'(fab_out_tvalid && fab_out_tready);
      hold_q <= crd_hold;
      out_stalled <= (fab_out_tvalid && !fab_out_tready) || crd_hold;
    end
  end

`ifndef SYNTHESIS
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(issue_local && ch_local_hop && ch_local_word == 2'd3));
      assert (!(issue_pool && resolved_hop == 2'd3));
    end
  end
`endif

endmodule
