// Channel table of the slice, holding the state and configuration of every channel.
module cbuf_chan_table
  import cbuf_pkg::*;
#(
  parameter int SPILL_W = RING_PTR_W,        // a full ring plus the flits in flight to or from it
  parameter int READ_W = 10                  // readable flits, up to 256 in the bank and 512 in the pool
) (
  input  logic                                clk,
  input  logic                                rst_n,

  // INGRESS DECISION
  input  logic [CHANNELS-1:0]                 ingress_head,    // channel of the head flit
  input  logic [CHANNELS-1:0]                 ingress_sel,     // the same, when the flit is taken
  input  logic                                ingress_local_tail_we,
  input  logic                                ingress_local_new,
  input  logic                                ingress_local_head_we,
  input  logic [LSEG_W-1:0]                   ingress_local_seg,
  input  logic [1:0]                          ingress_local_word,
  input  logic                                ingress_pool_tail_we,
  input  logic                                ingress_pool_head_we,
  input  logic [PSEG_W-1:0]                   ingress_pool_seg,
  input  logic [1:0]                          ingress_pool_word,
  input  logic                                ingress_mode_we,
  input  mode_t                               ingress_mode,
  input  logic                                ingress_spill,

  // WRITE RETIREMENT
  input  logic                                retire0_valid,
  input  logic [CH_W-1:0]                     retire0_channel,
  input  logic                                retire1_valid,
  input  logic [CH_W-1:0]                     retire1_channel,

  // REFILL APPENDS
  input  logic                                rfl_valid,
  input  logic [CH_W-1:0]                     rfl_channel,
  input  logic [PSEG_W-1:0]                   rfl_seg,
  input  logic [1:0]                          rfl_word,

  // EGRESS ISSUE
  input  logic [CHANNELS-1:0]                 egress_sel,
  input  logic [CHANNELS-1:0]                 egress_read_q,   // flit issued in the previous cycle
  input  logic                                egress_local,
  input  logic [1:0]                          egress_local_word,
  input  logic                                egress_local_hop,
  input  logic                                egress_pool,
  input  logic [PSEG_W-1:0]                   egress_pool_base,
  input  logic [1:0]                          egress_pool_word,
  input  logic [1:0]                          egress_pool_hop,

  // POOL TAIL RELEASED BY EGRESS, AND ITS LAST FLIT READ
  input  logic                                drain_valid,
  input  logic [CH_W-1:0]                     drain_channel,
  input  logic                                tail_seen_valid,
  input  logic [CH_W-1:0]                     tail_seen_channel,

  // HOP RESOLVED BY A POOL RESPONSE
  input  logic                                resolve_valid,
  input  logic [CH_W-1:0]                     resolve_channel,
  input  logic [PSEG_W-1:0]                   resolve_from,
  input  logic [PSEG_W-1:0]                   resolve_to,

  // LOCAL SEGMENT RELEASE
  input  logic                                release_valid,
  input  logic                                release_rebase,
  input  logic                                release_tail,
  input  logic [CH_W-1:0]                     release_channel,
  input  logic [LSEG_W-1:0]                   release_from,
  input  logic [LSEG_W-1:0]                   release_to,

  // CONFIGURATION
  input  logic                                cfg_valid,
  input  logic                                cfg_write,
  input  logic [CH_W-1:0]                     cfg_channel,
  input  logic [1:0]                          cfg_field,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]                         cfg_wdata,       // only the CH_CFG fields are written
  /* verilator lint_on UNUSEDSIGNAL */
  output logic                                cfg_rvalid,
  output logic [31:0]                         cfg_rdata,
  input  logic [3:0]                          cfg_ring_log2,   // held to 4 to 12

  // STATE
  output mode_t [CHANNELS-1:0]                mode,
  output logic [CHANNELS-1:0][TENANT_W-1:0]   tenant,
  output logic [CHANNELS-1:0]                 local_room,
  output logic [CHANNELS-1:0]                 local_held,
  output logic [CHANNELS-1:0][LSEG_W-1:0]     local_tail_seg,
  output logic [CHANNELS-1:0][1:0]            local_tail_word,
  output logic [CHANNELS-1:0][LSEG_W-1:0]     local_head_base,
  output logic [CHANNELS-1:0][1:0]            local_head_word,
  output logic [CHANNELS-1:0]                 local_head_hop,
  output logic [CHANNELS-1:0]                 pool_held,
  output logic [CHANNELS-1:0][PSEG_W-1:0]     pool_tail_seg,
  output logic [CHANNELS-1:0][1:0]            pool_tail_word,
  output logic [CHANNELS-1:0][PSEG_W-1:0]     pool_head_base,
  output logic [CHANNELS-1:0][1:0]            pool_head_word,
  output logic [CHANNELS-1:0][1:0]            pool_head_hop,
  output logic [CHANNELS-1:0]                 local_unread,
  output logic [CHANNELS-1:0]                 read_any,
  output logic [CHANNELS-1:0]                 read_two,
  output logic [CHANNELS-1:0]                 read_three,
  output logic [CHANNELS-1:0]                 spill_zero,
  output logic [CHANNELS-1:0]                 spill_wait,      // a spilled flit waits at the input
  output logic [CHANNELS-1:0]                 pool_tail_read   // every flit of the pool tail was read
);

  localparam int LCOUNT_W = LSEG_W + 1;

  logic [CHANNELS-1:0][LCOUNT_W-1:0] local_quota;
  logic [CHANNELS-1:0][LCOUNT_W-1:0] local_segs;
  logic [CHANNELS-1:0][READ_W-1:0]   readable;
  logic [CHANNELS-1:0][SPILL_W-1:0]  spill;
  logic [CHANNELS-1:0]               spill_full;    // spill count at the ring size

  logic                              refill_q;
  logic [CH_W-1:0]                   refill_channel_q;
  logic [PSEG_W-1:0]                 refill_seg_q;
  logic [1:0]                        refill_word_q;

  // REFILL APPEND REGISTER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      refill_q <= 1'b0;
    end else begin
      refill_q <= rfl_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (rfl_valid) begin
      refill_channel_q <= rfl_channel;
      refill_seg_q <= rfl_seg;
      refill_word_q <= rfl_word;
    end
  end

  // UPDATES OF EACH CHANNEL
  // Two writers act on one field of one channel in the same cycle only in
  // the cases below, which are merged as stated.
  //  - The release stage frees a local tail while ingress starts a new local
  //    part for the same channel. local_held stays set and local_segs takes
  //    both steps.
  //  - Retirement, refill and egress change the readable count. The steps
  //    add up. Egress takes its flit off one cycle after the issue, which
  //    keeps the pool response port out of the count's update path.
  //  - Ingress and refill change the spill count. The steps add up, and the
  //    channel leaves SPILL for POOL only when the sum is zero, the refilled
  //    tail is full and the local quota has no room.
  //  - Egress releases the pool tail while ingress spills a flit. A channel
  //    in SPILL goes to LOCAL on the release only when its spill count is
  //    zero before and after all of the cycle's updates, so the spilled flit
  //    keeps it in SPILL.
  //  - A release of the pool tail meets a refill append into a new segment.
  //    The append starts a new pool part.
  //  - Egress issue and a hop resolution write the pool head. Egress has
  //    already used the resolved segment, so its value wins.
  //  - A new pool part from an ingress grant or a refill append meets a late
  //    hop resolution of the old part. The new part wins.
  //  - Egress issue and a local rebase write the local head. The rebase
  //    writes the base and hop, egress the word.
  logic [CHANNELS-1:0]               retire0_hit;
  logic [CHANNELS-1:0]               retire1_hit;
  logic [CHANNELS-1:0]               refill_hit;
  logic [CHANNELS-1:0]               refill_leave;
  logic [CHANNELS-1:0]               resolve_hit;
  logic [CHANNELS-1:0]               drain_hit;
  logic [CHANNELS-1:0]               drain_leave;
  logic [CHANNELS-1:0]               refill_new_part;
  logic [CHANNELS-1:0]               tail_seen_hit;
  logic [CHANNELS-1:0]               tail_moved;
  logic [CHANNELS-1:0]               release_hit;
  logic [CHANNELS-1:0]               rebase_hit;
  logic [CHANNELS-1:0]               cfg_hit;
  logic [CHANNELS-1:0][LCOUNT_W-1:0] local_segs_next;
  logic [CHANNELS-1:0][READ_W-1:0]   readable_next;
  logic [CHANNELS-1:0][SPILL_W-1:0]  spill_next;
  logic [CHANNELS-1:0][2:0]          read_step;    // -1 to +3
  logic [CHANNELS-1:0]               local_segs_up;
  logic [CHANNELS-1:0]               local_segs_down;
  logic [CHANNELS-1:0]               spill_up;
  logic [CHANNELS-1:0]               spill_down;

  logic                              cfg_q;
  logic                              cfg_write_q;
  logic [CH_W-1:0]                   cfg_channel_q;
  logic [1:0]                        cfg_field_q;
  logic [LCOUNT_W-1:0]               cfg_local_quota_q;
  logic [TENANT_W-1:0]               cfg_tenant_q;

  // SHARED COUNT STEPS
  // The segment and spill counts change for at most one channel per writer
  // and cycle, so each writer has one incrementer or decrementer.
  logic [LCOUNT_W-1:0] ingress_local_segs;
  logic [LCOUNT_W-1:0] release_local_segs;
  logic [LCOUNT_W-1:0] local_segs_inc;
  logic [LCOUNT_W-1:0] local_segs_dec;
  logic [SPILL_W-1:0]  ingress_spill_count;
  logic [SPILL_W-1:0]  refill_spill;
  logic [SPILL_W-1:0]  spill_inc;
  logic [SPILL_W-1:0]  spill_dec;
  logic [CHANNELS-1:0] release_sel;
  logic [CHANNELS-1:0] refill_sel;

  always_comb begin
    release_sel = '0;
    release_sel[release_channel] = release_valid;
    refill_sel = '0;
    refill_sel[refill_channel_q] = refill_q;
    ingress_local_segs = '0;
    release_local_segs = '0;
    ingress_spill_count = '0;
    refill_spill = '0;
    for (int i = 0; i < CHANNELS; i++) begin
      ingress_local_segs = ingress_local_segs | (local_segs[i] & {LCOUNT_W{ingress_head[i]}});
      release_local_segs = release_local_segs | (local_segs[i] & {LCOUNT_W{release_sel[i]}});
      ingress_spill_count = ingress_spill_count | (spill[i] & {SPILL_W{ingress_head[i]}});
      refill_spill = refill_spill | (spill[i] & {SPILL_W{refill_sel[i]}});
    end
  end

  assign local_segs_inc = ingress_local_segs + 1'b1;
  assign local_segs_dec = release_local_segs - 1'b1;
  assign spill_inc = ingress_spill_count + 1'b1;
  assign spill_dec = refill_spill - 1'b1;

  // RING SIZE
  // A flit spills only below the ring size, so the count reaches it exactly
  // when every bit below the ring size is set. The test runs beside the
  // incrementer rather than after it.
  logic [SPILL_W-5:0] ring_high;             // count bits at or above the ring size
  logic [SPILL_W-5:0] ring_high_next;
  logic               inc_full;

  always_comb begin
    for (int b = 0; b < SPILL_W - 4; b++) begin
      ring_high_next[b] = (4 + b) >= int'(cfg_ring_log2);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ring_high <= '1;
    end else if (ring_high != ring_high_next) begin
      ring_high <= ring_high_next;
    end
  end

  assign inc_full = &(ingress_spill_count | {ring_high, 4'd0});

  always_comb begin
    for (int i = 0; i < CHANNELS; i++) begin
      retire0_hit[i] = retire0_valid && (retire0_channel == CH_W'(i));
      retire1_hit[i] = retire1_valid && (retire1_channel == CH_W'(i));
      refill_hit[i] = refill_sel[i];
      refill_leave[i] = refill_hit[i] && (refill_spill == SPILL_W'(1)) && (refill_word_q == 2'd3) &&
                        !(ingress_sel[i] && ingress_spill) && !local_room[i];
      resolve_hit[i] = resolve_valid && (resolve_channel == CH_W'(i)) &&
                    (pool_head_base[i] == resolve_from) && (pool_head_hop[i] != 2'd0);
      release_hit[i] = release_sel[i];
      drain_hit[i] = drain_valid && (drain_channel == CH_W'(i));
      drain_leave[i] = drain_hit[i] && !((mode[i] == MODE_SPILL) && ((spill[i] != '0) || (ingress_sel[i] && ingress_spill)));
      refill_new_part[i] = refill_hit[i] && (!pool_held[i] || drain_hit[i]);
      tail_seen_hit[i] = tail_seen_valid && (tail_seen_channel == CH_W'(i));
      tail_moved[i] = (ingress_sel[i] && ingress_pool_tail_we) || refill_hit[i] || drain_hit[i];
      rebase_hit[i] = release_hit[i] && release_rebase;
      cfg_hit[i] = cfg_q && cfg_write_q && (cfg_field_q == 2'd0) && (cfg_channel_q == CH_W'(i));

      local_segs_up[i] = ingress_sel[i] && ingress_local_new;
      local_segs_down[i] = release_hit[i];
      if (local_segs_up[i] && !local_segs_down[i]) begin
        local_segs_next[i] = local_segs_inc;
      end else if (local_segs_down[i] && !local_segs_up[i]) begin
        local_segs_next[i] = local_segs_dec;
      end else begin
        local_segs_next[i] = local_segs[i];
      end
      read_step[i] = 3'(retire0_hit[i]) + 3'(retire1_hit[i]) + 3'(refill_hit[i]) - 3'(egress_read_q[i]);
      readable_next[i] = readable[i] + READ_W'($signed(read_step[i]));
      spill_up[i] = ingress_sel[i] && ingress_spill;
      spill_down[i] = refill_hit[i];
      if (spill_up[i] && !spill_down[i]) begin
        spill_next[i] = spill_inc;
      end else if (spill_down[i] && !spill_up[i]) begin
        spill_next[i] = spill_dec;
      end else begin
        spill_next[i] = spill[i];
      end
    end
  end

  // CONFIGURATION AND COUNTS
  // Registers are written only when they change, so idle channels keep their
  // clocks gated. The local quota check lags the segment count by one cycle,
  // which keeps it off the ingress decision path. It never lets a channel
  // past its quota, since a channel takes a new segment at most every fourth
  // flit.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      local_quota <= '0;
      tenant <= '0;
      local_segs <= '0;
      local_room <= '0;
      readable <= '0;
      read_any <= '0;
      read_two <= '0;
      read_three <= '0;
      spill <= '0;
      spill_full <= '0;
    end else begin
      for (int i = 0; i < CHANNELS; i++) begin
        if (cfg_hit[i]) begin
          local_quota[i] <= cfg_local_quota_q;
          tenant[i] <= cfg_tenant_q;
        end
        if (local_segs_up[i] != local_segs_down[i]) begin
          local_segs[i] <= local_segs_next[i];
        end
        if (local_room[i] != (local_segs[i] < local_quota[i])) begin
          local_room[i] <= !local_room[i];
        end
        if (read_step[i] != '0) begin
          readable[i] <= readable_next[i];
          read_any[i] <= (readable_next[i] != '0);
          read_two[i] <= (readable_next[i] > READ_W'(1));
          read_three[i] <= (readable_next[i] > READ_W'(2));
        end
        if (spill_up[i] != spill_down[i]) begin
          spill[i] <= spill_next[i];
          spill_full[i] <= spill_up[i] && inc_full;
        end
      end
    end
  end

  // MODE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mode <= {CHANNELS{MODE_LOCAL}};
    end else begin
      for (int i = 0; i < CHANNELS; i++) begin
        if (ingress_sel[i] && ingress_mode_we) begin
          mode[i] <= ingress_mode;
        end else if (refill_leave[i]) begin
          mode[i] <= MODE_POOL;
        end else if (drain_leave[i]) begin
          mode[i] <= MODE_LOCAL;
        end
      end
    end
  end

  // LOCAL PART
  // Segment and word fields need no reset, since local_held and the readable
  // count decide whether they are used.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      local_held <= '0;
      local_head_hop <= '0;
    end else begin
      for (int i = 0; i < CHANNELS; i++) begin
        if (ingress_sel[i] && ingress_local_new) begin
          local_held[i] <= 1'b1;
        end else if (release_hit[i] && release_tail) begin
          local_held[i] <= 1'b0;
        end

        if (ingress_sel[i] && ingress_local_head_we) begin
          local_head_hop[i] <= 1'b0;
        end else if (rebase_hit[i]) begin
          local_head_hop[i] <= 1'b0;
        end else if (egress_sel[i] && egress_local) begin
          local_head_hop[i] <= egress_local_hop;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < CHANNELS; i++) begin
      if (ingress_sel[i] && ingress_local_tail_we) begin
        local_tail_seg[i] <= ingress_local_seg;
        local_tail_word[i] <= ingress_local_word;
      end

      if (ingress_sel[i] && ingress_local_head_we) begin
        local_head_base[i] <= ingress_local_seg;
      end else if (rebase_hit[i]) begin
        local_head_base[i] <= release_to;
      end

      if (ingress_sel[i] && ingress_local_head_we) begin
        local_head_word[i] <= 2'd0;
      end else if (egress_sel[i] && egress_local) begin
        local_head_word[i] <= egress_local_word;
      end
    end
  end

  // POOL PART
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pool_held <= '0;
      pool_head_hop <= '0;
      pool_tail_read <= '0;
    end else begin
      for (int i = 0; i < CHANNELS; i++) begin
        if ((ingress_sel[i] && ingress_pool_tail_we) || refill_hit[i]) begin
          pool_held[i] <= 1'b1;
        end else if (drain_hit[i]) begin
          pool_held[i] <= 1'b0;
        end

        if (tail_moved[i]) begin
          pool_tail_read[i] <= 1'b0;
        end else if (tail_seen_hit[i]) begin
          pool_tail_read[i] <= 1'b1;
        end

        if ((ingress_sel[i] && ingress_pool_head_we) || refill_new_part[i]) begin
          pool_head_hop[i] <= 2'd0;
        end else if (egress_sel[i] && egress_pool) begin
          pool_head_hop[i] <= egress_pool_hop;
        end else if (resolve_hit[i]) begin
          pool_head_hop[i] <= pool_head_hop[i] - 2'd1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < CHANNELS; i++) begin
      if (ingress_sel[i] && ingress_pool_tail_we) begin
        pool_tail_seg[i] <= ingress_pool_seg;
        pool_tail_word[i] <= ingress_pool_word;
      end else if (refill_hit[i]) begin
        pool_tail_seg[i] <= refill_seg_q;
        pool_tail_word[i] <= refill_word_q;
      end

      if (ingress_sel[i] && ingress_pool_head_we) begin
        pool_head_base[i] <= ingress_pool_seg;
        pool_head_word[i] <= 2'd0;
      end else if (refill_new_part[i]) begin
        pool_head_base[i] <= refill_seg_q;
        pool_head_word[i] <= refill_word_q;
      end else if (egress_sel[i] && egress_pool) begin
        pool_head_base[i] <= egress_pool_base;
        pool_head_word[i] <= egress_pool_word;
      end else if (resolve_hit[i]) begin
        pool_head_base[i] <= resolve_to;
      end
    end
  end

  always_comb begin
    for (int i = 0; i < CHANNELS; i++) begin
      spill_zero[i] = (spill[i] == '0);
    end
  end

  // SPILL WAIT
  // The spill count covers every flit on its way to, in or back from the
  // ring, so a flit spilled below the ring size always finds a free slot and
  // never waits in the shared overflow path.
  assign spill_wait = spill_full;

  // UNREAD BANK FLITS
  // The local part is older than the pool part, so the next readable flit is
  // in the bank while the local part has unread flits. Behind a hop head the
  // successor segment exists unless the hop base is the tail.
  always_comb begin
    for (int i = 0; i < CHANNELS; i++) begin
      local_unread[i] = local_held[i] && (!local_head_hop[i] || (local_head_base[i] != local_tail_seg[i]));
    end
  end

  // CONFIGURATION ACCESS
  // The request is registered in the first cycle and answered from a
  // register in the second, so cfg_rvalid follows cfg_valid by two cycles.
  logic [CHANNELS-1:0] cfg_sel;
  logic [31:0]         rdata_next;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_q <= 1'b0;
    end else begin
      cfg_q <= cfg_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_write_q <= 1'b0;
      cfg_channel_q <= '0;
      cfg_field_q <= '0;
      cfg_local_quota_q <= '0;
      cfg_tenant_q <= '0;
    end else if (cfg_valid) begin
      cfg_write_q <= cfg_write;
      cfg_channel_q <= cfg_channel;
      cfg_field_q <= cfg_field;
      cfg_local_quota_q <= cfg_wdata[LCOUNT_W-1:0];
      cfg_tenant_q <= cfg_wdata[10:8];
    end
  end

  always_comb begin
    cfg_sel = '0;
    cfg_sel[cfg_channel_q] = cfg_q && !cfg_write_q;
    rdata_next = '0;
    for (int i = 0; i < CHANNELS; i++) begin
      if (cfg_sel[i] && cfg_field_q == 2'd0) begin
        rdata_next[6:0] = rdata_next[6:0] | local_quota[i];
        rdata_next[10:8] = rdata_next[10:8] | tenant[i];
      end
      if (cfg_sel[i] && cfg_field_q == 2'd1) begin
        rdata_next[READ_W-1:0] = rdata_next[READ_W-1:0] | readable[i];
        rdata_next[13:12] = rdata_next[13:12] | mode[i];
        rdata_next[16 +: SPILL_W] = rdata_next[16 +: SPILL_W] | spill[i];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_rvalid <= 1'b0;
      cfg_rdata <= '0;
    end else begin
      cfg_rvalid <= cfg_q;
      cfg_rdata <= rdata_next;
    end
  end

`ifndef SYNTHESIS
  always_ff @(posedge clk) begin
    if (rst_n) begin
      for (int i = 0; i < CHANNELS; i++) begin
        assert (!(refill_hit[i] && spill[i] == '0));
        assert (!(egress_read_q[i] && readable[i] == '0));
        assert (!(egress_sel[i] && (egress_local || egress_pool) && egress_read_q[i] &&
                  readable[i] < READ_W'(2)));
        assert (!(rebase_hit[i] && !(local_head_hop[i] && local_head_base[i] == release_from)));
        assert (!(rebase_hit[i] && egress_sel[i] && egress_local && egress_local_word == 2'd0));
        assert (!(ingress_sel[i] && ingress_local_head_we && egress_sel[i] && egress_local));
        assert (!(ingress_sel[i] && ingress_pool_head_we && egress_sel[i] && egress_pool));
        assert (!(ingress_sel[i] && ingress_pool_tail_we && refill_hit[i]));
        assert (!(ingress_sel[i] && ingress_pool_tail_we && drain_hit[i]));
        assert (!(ingress_sel[i] && ingress_mode_we && refill_leave[i]));
        assert (!(drain_hit[i] && !(pool_held[i] && pool_tail_read[i])));
        assert (!(drain_hit[i] && refill_hit[i] && pool_tail_word[i] != 2'd3));
      end
    end
  end
`endif

endmodule
