// Spill engine: writes spilled flits to the channels' DRAM rings and refills them into the pool in order.
module cbuf_spill
  import cbuf_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,

  // SPILLED FLITS AT THE HEAD OF EACH SLICE'S OVERFLOW QUEUE
  input  logic [SLICES-1:0]           spl_valid,
  output logic [SLICES-1:0]           spl_ready,
  input  logic [SLICES-1:0][CH_W-1:0] spl_channel,
  input  logic [SLICES-1:0][TENANT_W-1:0] spl_tenant,
  input  logic [SLICES-1:0]           spl_tail_valid,
  input  logic [SLICES-1:0][PSEG_W-1:0] spl_tail_seg,
  input  logic [SLICES-1:0][1:0]      spl_tail_word,    // next free word, 0 when full
  input  logic [SLICES-1:0]           spl_first,
  input  logic [SLICES-1:0][FLIT_W-1:0] spl_data,

  // RING CONFIGURATION
  input  logic [MEM_ADDR_W-1:7]       ring_base,
  input  logic [3:0]                  ring_log2,

  // REFILL SEGMENT ALLOCATION
  output logic                        ralloc_req_valid,
  output logic [1:0]                  ralloc_req_slice,
  output logic [CH_W-1:0]             ralloc_req_channel,
  output logic [TENANT_W-1:0]         ralloc_req_tenant,
  output logic                        ralloc_req_prev_valid,
  output logic [PSEG_W-1:0]           ralloc_req_prev,
  input  logic                        ralloc_rsp_valid,
  input  logic                        ralloc_rsp_ok,
  input  logic [PSEG_W-1:0]           ralloc_rsp_seg,

  // REFILL POOL WRITES
  output logic                        rwr_valid,
  input  logic                        rwr_ready,
  output logic [PSEG_W-1:0]           rwr_seg,
  output logic [1:0]                  rwr_word,
  output logic [FLIT_W-1:0]           rwr_data,
  input  logic                        rwr_done,

  // REFILL APPENDS TO THE SLICES
  output logic [SLICES-1:0]           rfl_valid,
  output logic [CH_W-1:0]             rfl_channel,
  output logic [PSEG_W-1:0]           rfl_seg,
  output logic [1:0]                  rfl_word,

  // ERROR STATUS
  output logic                        werr_set,
  output logic                        rerr_set,

  // MEMORY PORT
  output logic [MEM_ID_W-1:0]         mem_awid,
  output logic [MEM_ADDR_W-1:0]       mem_awaddr,
  output logic [7:0]                  mem_awlen,
  output logic [2:0]                  mem_awsize,
  output logic [1:0]                  mem_awburst,
  output logic                        mem_awlock,
  output logic [3:0]                  mem_awcache,
  output logic [2:0]                  mem_awprot,
  output logic                        mem_awvalid,
  input  logic                        mem_awready,
  output logic [FLIT_W-1:0]           mem_wdata,
  output logic [MEM_STRB_W-1:0]       mem_wstrb,
  output logic                        mem_wlast,
  output logic                        mem_wvalid,
  input  logic                        mem_wready,
  input  logic [MEM_ID_W-1:0]         mem_bid,
  input  logic [1:0]                  mem_bresp,
  input  logic                        mem_bvalid,
  output logic                        mem_bready,
  output logic [MEM_ID_W-1:0]         mem_arid,
  output logic [MEM_ADDR_W-1:0]       mem_araddr,
  output logic [7:0]                  mem_arlen,
  output logic [2:0]                  mem_arsize,
  output logic [1:0]                  mem_arburst,
  output logic                        mem_arlock,
  output logic [3:0]                  mem_arcache,
  output logic [2:0]                  mem_arprot,
  output logic                        mem_arvalid,
  input  logic                        mem_arready,
  input  logic [MEM_ID_W-1:0]         mem_rid,
  input  logic [FLIT_W-1:0]           mem_rdata,
  input  logic [1:0]                  mem_rresp,
  input  logic                        mem_rlast,
  input  logic                        mem_rvalid,
  output logic                        mem_rready
);


  // Block-wide channel g is {slice, channel}, which equals slice * CHANNELS + channel
  // while CHANNELS is a power of two.
  localparam int GCHANNELS = SLICES * CHANNELS;
  localparam int PTR_W = RING_PTR_W;
  localparam int ORIGIN_W = MEM_ADDR_W - 7;       // ring addresses in 128-byte units
  localparam int OFFSET_W = GCH_W + PTR_W - 1;     // flit offset of a ring slot
  localparam int BUFFER_DEPTH = 4;                 // write buffer, one burst
  localparam int BURST_QUEUE_DEPTH = 4;            // bursts from commit to write response
  localparam int REFILL_QUEUE_DEPTH = 4;           // refill bursts and pool writes in flight
  localparam int READ_CREDITS = 4;                 // read beats in flight
  localparam int SPARE_W = 64 - 3 * PTR_W - PSEG_W - 2 - 1 - TENANT_W;

  typedef struct packed {
    logic [SPARE_W-1:0]  spare;
    logic [TENANT_W-1:0] tenant;
    logic                tail_valid;
    logic [PSEG_W-1:0]   tail_seg;
    logic [1:0]          tail_word;     // next free word of the refill tail
    logic [PTR_W-1:0]    rd_ptr;
    logic [PTR_W-1:0]    commit_ptr;
    logic [PTR_W-1:0]    wr_ptr;
  } ring_entry_t;

  typedef enum logic [2:0] {
    OP_NONE,
    OP_COMMIT,
    OP_UPDATE,
    OP_REFILL,
    OP_PEEK,
    OP_OPEN
  } port_op_t;

  typedef enum logic [1:0] {
    WRITE_IDLE,
    WRITE_OPEN,
    WRITE_SETUP,
    WRITE_ACTIVE
  } write_state_t;

  typedef enum logic [2:0] {
    REFILL_IDLE,
    REFILL_PEEK,
    REFILL_PLAN,
    REFILL_ALLOC,
    REFILL_COMMIT
  } refill_state_t;

  // RING GEOMETRY
  logic [3:0]       ring_shift;
  logic [PTR_W-1:0] ring_size;
  logic [PTR_W-1:0] ring_mask;

  always_ff @(posedge clk) begin
    if (ring_log2 < 4'd4) begin
      ring_shift <= 4'd4;
    end else if (ring_log2 > 4'd12) begin
      ring_shift <= 4'd12;
    end else begin
      ring_shift <= ring_log2;
    end
    ring_size <= PTR_W'(1) << ring_log2;
    if (ring_log2 < 4'd4) begin
      ring_size <= PTR_W'(16);
    end else if (ring_log2 > 4'd12) begin
      ring_size <= PTR_W'(4096);
    end
  end

  assign ring_mask = ring_size - PTR_W'(1);

  // The slot is below the ring size, so the shifted channel and the slot form the
  // flit offset without a carry and one adder is enough.
  function automatic logic [OFFSET_W-1:0] ring_shifted(
    input logic [GCH_W-1:0] channel,
    input logic [3:0]       shift
  );
    return OFFSET_W'(channel) << shift;
  endfunction

  function automatic logic [MEM_ADDR_W-1:0] ring_address(
    input logic [ORIGIN_W-1:0] base,
    input logic [OFFSET_W-1:0] shifted,
    input logic [PTR_W-1:0]    pointer,
    input logic [PTR_W-1:0]    mask
  );
    logic [OFFSET_W-1:0] offset;
    offset = shifted | OFFSET_W'(pointer & mask);
    return {base + ORIGIN_W'(offset[OFFSET_W-1:2]), offset[1:0], 5'd0};
  endfunction

  // RING POINTER PORT

  // Every change to an entry is a read in one cycle and a write in the next, with
  // nothing between them, so a spill commit, a write response and a refill of one
  // channel never lose each other's update.
  port_op_t               grant_op;
  logic [GCH_W-1:0]       grant_channel;
  port_op_t               op_q;
  logic [GCH_W-1:0]       op_channel_q;
  logic                   op_entry_valid_q;
  logic                   write_phase;
  logic [GCHANNELS-1:0]   entry_valid;
  logic [GCHANNELS-1:0]   pending;              // committed flits not yet read
  logic [63:0]            ram_rdata;
  ring_entry_t            entry;
  ring_entry_t            entry_next;

  logic                   commit_request;
  logic                   update_request;
  logic                   refill_request;
  logic                   peek_request;
  logic                   open_request;
  logic [GCH_W-1:0]       commit_channel;
  logic [GCH_W-1:0]       update_channel;
  logic [GCH_W-1:0]       refill_channel;
  logic [GCH_W-1:0]       pick_channel;
  logic [GCH_W-1:0]       open_channel_request;

  assign write_phase = op_q == OP_COMMIT || op_q == OP_UPDATE || op_q == OP_REFILL;

  // Priority: spill commit, write response, refill commit, refill peek, spill open
  always_comb begin
    grant_op = OP_NONE;
    grant_channel = open_channel_request;
    if (!write_phase) begin
      if (commit_request) begin
        grant_op = OP_COMMIT;
        grant_channel = commit_channel;
      end else if (update_request) begin
        grant_op = OP_UPDATE;
        grant_channel = update_channel;
      end else if (refill_request) begin
        grant_op = OP_REFILL;
        grant_channel = refill_channel;
      end else if (peek_request) begin
        grant_op = OP_PEEK;
        grant_channel = pick_channel;
      end else if (open_request) begin
        grant_op = OP_OPEN;
        grant_channel = open_channel_request;
      end
    end
  end

  cbuf_ram128x64 u_ring_ram (
    .clk   (clk),
    .ce    (write_phase || grant_op != OP_NONE),
    .we    (write_phase),
    .addr  (7'(write_phase ? op_channel_q : grant_channel)),
    .wdata (entry_next),
    .rdata (ram_rdata)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      op_q <= OP_NONE;
    end else begin
      op_q <= grant_op;
    end
  end

  always_ff @(posedge clk) begin
    op_channel_q <= grant_channel;
    op_entry_valid_q <= entry_valid[grant_channel];
  end

  // An entry that was never written since reset reads as zero.
  assign entry = op_entry_valid_q ? ring_entry_t'(ram_rdata) : '0;

  // ENTRY UPDATE
  logic                   commit_init;
  logic [2:0]             commit_len;
  logic [PSEG_W-1:0]      commit_tail_seg;
  logic [1:0]             commit_tail_word;
  logic                   commit_tail_valid;
  logic [TENANT_W-1:0]    commit_tenant;
  logic [2:0]             update_len;
  logic [2:0]             refill_len;
  logic [PSEG_W-1:0]      refill_seg;
  logic [1:0]             refill_end_word;

  always_comb begin
    entry_next = entry;
    entry_next.spare = '0;
    case (op_q)
      OP_COMMIT: begin
        if (commit_init) begin
          entry_next.wr_ptr = PTR_W'(commit_len);
          entry_next.commit_ptr = '0;
          entry_next.rd_ptr = '0;
          entry_next.tail_seg = commit_tail_seg;
          entry_next.tail_word = commit_tail_word;
          entry_next.tail_valid = commit_tail_valid;
          entry_next.tenant = commit_tenant;
        end else begin
          entry_next.wr_ptr = entry.wr_ptr + PTR_W'(commit_len);
        end
      end
      OP_UPDATE: begin
        entry_next.commit_ptr = entry.commit_ptr + PTR_W'(update_len);
      end
      OP_REFILL: begin
        entry_next.rd_ptr = entry.rd_ptr + PTR_W'(refill_len);
        entry_next.tail_seg = refill_seg;
        entry_next.tail_word = refill_end_word;
        entry_next.tail_valid = 1'b1;
      end
      default: begin
      end
    endcase
  end

  // Pending follows each write one cycle late to keep the compare off the macro
  // read path. Refill reads the entry again before it uses a pending channel, so
  // a stale bit costs one empty look at most.
  logic                   pending_write;
  logic [GCH_W-1:0]       pending_channel;
  logic [PTR_W-1:0]       pending_commit_ptr;
  logic [PTR_W-1:0]       pending_rd_ptr;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid <= '0;
      pending <= '0;
      pending_write <= 1'b0;
    end else begin
      pending_write <= write_phase;
      if (write_phase) begin
        entry_valid[op_channel_q] <= 1'b1;
      end
      if (pending_write) begin
        pending[pending_channel] <= pending_commit_ptr != pending_rd_ptr;
      end
    end
  end

  always_ff @(posedge clk) begin
    pending_channel <= op_channel_q;
    pending_commit_ptr <= entry_next.commit_ptr;
    pending_rd_ptr <= entry_next.rd_ptr;
  end

  // SPILL INPUT

  write_state_t           write_state;
  logic [1:0]             write_turn;
  logic                   candidate_valid;
  logic [1:0]             candidate;
  logic                   refill_commit_done;
  logic                   read_burst_pop;       // last beat of a refill read returned
  logic [PTR_W-1:0]       unreturned;           // read beats of the open candidate in flight
  logic [PTR_W-1:0]       open_unreturned;

  logic [1:0]             open_slice;
  logic [CH_W-1:0]        open_channel;
  logic [GCH_W-1:0]       open_global;
  logic [PSEG_W-1:0]      open_tail_seg;
  logic [1:0]             open_tail_word;
  logic                   open_tail_valid;
  logic                   open_first;
  logic [TENANT_W-1:0]    open_tenant;
  logic [PTR_W-1:0]       open_wr_ptr;
  logic [PTR_W-1:0]       open_rd_ptr;
  logic                   open_busy;
  logic [OFFSET_W-1:0]    open_shifted;
  logic                   open_init;
  logic                   refill_holds;

  logic [PTR_W-1:0]       setup_used;
  logic                   setup_fresh;
  logic [PTR_W-1:0]       setup_start;
  logic [PTR_W-1:0]       setup_room;

  logic [PTR_W-1:0]       burst_start;
  logic [2:0]             burst_len;
  logic [2:0]             burst_span;           // flits left to the 4-flit boundary
  logic [PTR_W-1:0]       room;                 // free ring slots
  logic                   room_zero;
  logic                   room_one;
  logic                   room_next_zero;
  logic                   start_advance;
  logic                   input_match;
  logic                   can_take;
  logic                   take;
  logic [2:0]             len_next;
  logic [2:0]             span_next;
  logic [PTR_W-1:0]       room_next;
  logic [1:0]             start_next;
  logic                   close_due;
  logic                   close;
  logic                   others_waiting;
  logic                   stay;
  logic                   leave;

  logic                   commit_valid;
  logic [MEM_ADDR_W-1:0]  commit_address;

  logic [2:0]             buffer_count;

  // Next slice in rotation with a spill flit at its head
  always_comb begin
    candidate_valid = 1'b0;
    candidate = write_turn;
    for (int k = SLICES - 1; k >= 0; k--) begin
      if (spl_valid[write_turn + 2'(k)]) begin
        candidate_valid = 1'b1;
        candidate = write_turn + 2'(k);
      end
    end
  end

  // A channel is not opened while a closed burst still waits for its commit,
  // because the ring entry would not yet show that burst.
  assign open_request = write_state == WRITE_IDLE && candidate_valid && !commit_valid;
  assign open_channel_request = {candidate, spl_channel[candidate]};

  // Refill work of the opened channel that has not yet reached the slice
  logic [REFILL_QUEUE_DEPTH-1:0]                 refill_occupied;
  logic [REFILL_QUEUE_DEPTH-1:0][GCH_W+PSEG_W+3:0] refill_entries;
  logic [REFILL_QUEUE_DEPTH-1:0]                 done_occupied;
  logic [REFILL_QUEUE_DEPTH-1:0][GCH_W+PSEG_W+1:0] done_entries;
  refill_state_t                                 refill_state;
  logic [REFILL_QUEUE_DEPTH-1:0][GCH_W-1:0]      refill_queued_channel;
  logic [REFILL_QUEUE_DEPTH-1:0][GCH_W-1:0]      done_queued_channel;

  for (genvar i = 0; i < REFILL_QUEUE_DEPTH; i++) begin : g_queued_channel
    assign refill_queued_channel[i] = refill_entries[i][GCH_W+PSEG_W+3:PSEG_W+4];
    assign done_queued_channel[i] = done_entries[i][GCH_W+PSEG_W+1:PSEG_W+2];
  end

  always_comb begin
    refill_holds = refill_state != REFILL_IDLE && refill_channel == open_global;
    for (int i = 0; i < REFILL_QUEUE_DEPTH; i++) begin
      if (refill_occupied[i] && refill_queued_channel[i] == open_global) begin
        refill_holds = 1'b1;
      end
      if (done_occupied[i] && done_queued_channel[i] == open_global) begin
        refill_holds = 1'b1;
      end
    end
  end

  // A new episode starts only on the flit that the slice marks as its first, which
  // the slice sends with a spill count of zero, so the ring is then empty and no
  // refill of the channel is in flight. An empty ring alone is no sign: a later
  // flit of the same episode may have waited in the overflow queue while refill
  // caught up. Its pointers then restart at 0, and refill goes on from the tail
  // that the flit carries.
  //
  // Slots that refill has read but whose data has not returned count as used.
  // AXI4 does not order a write after an earlier read, so a slot written again
  // too early could overtake its own read. The slice spills a flit only while
  // its channel's count is below the ring size, so the flit always finds room.
  assign setup_used = open_wr_ptr - open_rd_ptr + open_unreturned;
  assign setup_fresh = open_first;
  assign setup_start = setup_fresh ? '0 : open_wr_ptr;
  assign setup_room = ring_size - (setup_fresh ? '0 : setup_used);

  // Burst assembly
  assign input_match = spl_valid[open_slice] && spl_channel[open_slice] == open_channel;
  assign can_take = buffer_count < 3'(BUFFER_DEPTH) && !room_zero && burst_span != '0;
  assign take = write_state == WRITE_ACTIVE && input_match && can_take;
  assign len_next = burst_len + 3'(take);
  assign span_next = burst_span - 3'(take);
  assign room_next = take ? room - PTR_W'(1) : room;
  assign room_next_zero = room_zero || (room_one && take);
  assign start_next = burst_start[1:0] + 2'(len_next);
  assign close_due = len_next != '0 && (span_next == '0 || room_next_zero || !input_match);
  assign close = write_state == WRITE_ACTIVE && close_due && !commit_valid;
  assign others_waiting = |(spl_valid & ~(SLICES'(1) << open_slice));
  assign stay = span_next == '0 && !room_next_zero && !others_waiting;
  assign leave = write_state == WRITE_ACTIVE && ((close && !stay) || (len_next == '0 && !input_match));

  always_comb begin
    for (int s = 0; s < SLICES; s++) begin
      spl_ready[s] = rst_n && write_state == WRITE_ACTIVE && open_slice == 2'(s) && can_take
                     && spl_channel[s] == open_channel;
    end
  end

  // Input state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_state <= WRITE_IDLE;
      write_turn <= '0;
      burst_len <= '0;
      commit_valid <= 1'b0;
    end else begin
      case (write_state)
        WRITE_IDLE: begin
          if (grant_op == OP_OPEN) begin
            write_state <= WRITE_OPEN;
          end
        end
        WRITE_OPEN: begin
          write_state <= WRITE_SETUP;
        end
        WRITE_SETUP: begin
          burst_len <= '0;
          write_state <= WRITE_ACTIVE;
        end
        WRITE_ACTIVE: begin
          burst_len <= close ? 3'd0 : len_next;
          if (leave) begin
            write_turn <= open_slice + 2'd1;
            write_state <= WRITE_IDLE;
          end
        end
        default: begin
          write_state <= WRITE_IDLE;
        end
      endcase

      if (close) begin
        commit_valid <= 1'b1;
      end else if (op_q == OP_COMMIT) begin
        commit_valid <= 1'b0;
      end
    end
  end

  // Context of the open channel
  always_ff @(posedge clk) begin
    if (write_state == WRITE_IDLE) begin
      open_slice <= candidate;
      open_channel <= spl_channel[candidate];
      open_global <= open_channel_request;
      open_tail_seg <= spl_tail_seg[candidate];
      open_tail_word <= spl_tail_word[candidate];
      open_tail_valid <= spl_tail_valid[candidate];
      open_first <= spl_first[candidate];
      open_tenant <= spl_tenant[candidate];
    end

    if (write_state == WRITE_OPEN) begin
      open_wr_ptr <= entry.wr_ptr;
      open_rd_ptr <= entry.rd_ptr;
      open_busy <= refill_holds;
      open_unreturned <= unreturned;
      open_shifted <= ring_shifted(open_global, ring_shift);
    end

    if (write_state == WRITE_SETUP) begin
      open_init <= setup_fresh;
      burst_start <= setup_start;
      burst_span <= 3'd4 - {1'b0, setup_start[1:0]};
      room <= setup_room;
      room_zero <= setup_room == '0;
      room_one <= setup_room == PTR_W'(1);
    end

    if (write_state == WRITE_ACTIVE) begin
      room <= room_next;
      room_zero <= room_next_zero;
      room_one <= take ? room == PTR_W'(2) : room_one;
      burst_span <= span_next;
      if (close) begin
        open_init <= 1'b0;
        burst_span <= 3'd4 - {1'b0, start_next};
      end
    end

    // The start of the next burst moves in the cycle after a close, which is
    // early enough because the next close waits for this commit.
    if (start_advance) begin
      burst_start <= burst_start + PTR_W'(commit_len);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      start_advance <= 1'b0;
    end else begin
      start_advance <= close;
    end
  end

  // Closed burst waiting for its commit
  always_ff @(posedge clk) begin
    if (close) begin
      commit_channel <= open_global;
      commit_len <= len_next;
      commit_init <= open_init;
      commit_tail_seg <= open_tail_seg;
      commit_tail_word <= open_tail_word;
      commit_tail_valid <= open_tail_valid;
      commit_tenant <= open_tenant;
      commit_address <= ring_address(ring_base, open_shifted, burst_start, ring_mask);
    end
  end

  // WRITE BUFFER AND MEMORY WRITES

  logic [BUFFER_DEPTH-1:0][FLIT_W-1:0] buffer_data;  // packed: no memory inference, names kept
  logic [BUFFER_DEPTH-1:0]    buffer_last;
  logic [BUFFER_DEPTH-1:0]    last_next;
  logic [BUFFER_DEPTH-1:0]    buffer_load;
  logic [2:0]                 released;          // beats whose AW was accepted
  logic                       write_pop;
  logic [2:0]                 push_index;
  logic                       aw_valid;
  logic [1:0]                 aw_len;
  logic [MEM_ADDR_W-1:0]      aw_address;
  logic                       aw_take;
  logic                       burst_queue_push;
  logic                       burst_queue_pop;
  logic [GCH_W+1:0]           burst_queue_head;
  logic [$clog2(BURST_QUEUE_DEPTH):0] burst_queue_count;
  logic [2:0]                 responded;        // write responses not yet applied

  assign commit_request = commit_valid && !aw_valid && burst_queue_count < ($clog2(BURST_QUEUE_DEPTH) + 1)'(BURST_QUEUE_DEPTH);

  assign write_pop = mem_wvalid && mem_wready;
  assign push_index = buffer_count - 3'(write_pop);
  assign aw_take = aw_valid && mem_awready;

  // The buffer shifts toward entry 0, which feeds the W channel's skid buffer.
  // The data select depends on the registered count alone, so wready and the
  // input handshake reach only the entry enables.
  always_comb begin
    for (int i = 0; i < BUFFER_DEPTH; i++) begin
      buffer_load[i] = write_pop ? 3'(i) < buffer_count : take && buffer_count == 3'(i);
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < BUFFER_DEPTH; i++) begin
      if (buffer_load[i]) begin
        if (3'(i + 1) >= buffer_count) begin
          buffer_data[i] <= spl_data[open_slice];
        end else begin
          buffer_data[i] <= buffer_data[(i + 1) % BUFFER_DEPTH];
        end
      end
    end
  end

  // Last flags, with the last flit of a flushed burst marked when it closes
  always_comb begin
    last_next = buffer_last;
    if (write_pop) begin
      last_next = buffer_last >> 1;
    end
    if (take) begin
      last_next[push_index[1:0]] = close;
    end else if (close) begin
      last_next[2'(push_index - 3'd1)] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      buffer_count <= '0;
      buffer_last <= '0;
      released <= '0;
      aw_valid <= 1'b0;
      // The burst lengths are reset, unlike the addresses, because mem_awlen
      // and mem_arlen must be known from the end of reset.
      aw_len <= '0;
    end else begin
      buffer_count <= buffer_count + 3'(take) - 3'(write_pop);
      buffer_last <= last_next;
      released <= released + (aw_take ? {1'b0, aw_len} + 3'd1 : 3'd0) - 3'(write_pop);
      if (op_q == OP_COMMIT) begin
        aw_valid <= 1'b1;
        aw_len <= 2'(commit_len - 3'd1);
      end else if (aw_take) begin
        aw_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (op_q == OP_COMMIT) begin
      aw_address <= commit_address;
    end
  end

  assign mem_awid = '0;
  assign mem_awaddr = aw_address;
  assign mem_awlen = {6'd0, aw_len};
  assign mem_awsize = 3'd5;
  assign mem_awburst = 2'd1;
  assign mem_awlock = 1'b0;
  assign mem_awcache = 4'd3;
  assign mem_awprot = 3'd0;
  assign mem_awvalid = aw_valid;
  assign mem_wdata = buffer_data[0];
  assign mem_wstrb = '1;
  assign mem_wlast = buffer_last[0];
  assign mem_wvalid = released != '0;

  // WRITE RESPONSES
  // bready and rready follow rst_n through one register, so that no reset path
  // reaches the memory port's pins. A response taken at the first edge of a
  // reset is dropped with the rest of the engine's state.
  logic responses_ready;

  always_ff @(posedge clk) begin
    responses_ready <= rst_n;
  end

  assign mem_bready = responses_ready;

  assign burst_queue_push = op_q == OP_COMMIT;
  assign burst_queue_pop = op_q == OP_UPDATE;

  /* verilator lint_off UNUSEDSIGNAL */
  logic [BURST_QUEUE_DEPTH-1:0]             burst_queue_occupied;
  logic [BURST_QUEUE_DEPTH-1:0][GCH_W+1:0]  burst_queue_entries;
  /* verilator lint_on UNUSEDSIGNAL */

  cbuf_spill_fifo #(
    .WIDTH (GCH_W + 2),
    .DEPTH (BURST_QUEUE_DEPTH)
  ) u_burst_queue (
    .clk       (clk),
    .rst_n     (rst_n),
    .push      (burst_queue_push),
    .push_data ({commit_channel, 2'(commit_len - 3'd1)}),
    .pop       (burst_queue_pop),
    .head      (burst_queue_head),
    .count     (burst_queue_count),
    .occupied  (burst_queue_occupied),
    .entries   (burst_queue_entries)
  );

  assign update_request = responded != '0;
  assign update_channel = burst_queue_head[GCH_W+1:2];
  assign update_len = {1'b0, burst_queue_head[1:0]} + 3'd1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      responded <= '0;
      werr_set <= 1'b0;
    end else begin
      responded <= responded + 3'(mem_bvalid) - 3'(burst_queue_pop);
      werr_set <= mem_bvalid && mem_bresp != RESP_OKAY;
    end
  end

  // REFILL

  logic                   pick_found;
  logic [GCH_W-1:0]       pick_index;
  logic                   pick_valid;
  logic [GCH_W-1:0]       refill_turn;
  logic [2:0]             credits;
  logic [PTR_W-1:0]       refill_commit_ptr;
  logic [PTR_W-1:0]       refill_rd_ptr;
  logic [PSEG_W-1:0]      refill_tail_seg;
  logic [1:0]             refill_tail_word;
  logic                   refill_tail_valid;
  logic                   refill_new_seg;
  logic [1:0]             refill_start_word;
  logic [TENANT_W-1:0]    refill_tenant;
  logic [OFFSET_W-1:0]    refill_shifted;
  logic [PTR_W-1:0]       plan_available;
  logic [2:0]             plan_span;
  logic [2:0]             plan_seg_span;
  logic [2:0]             plan_len;
  logic [MEM_ADDR_W-1:0]  ar_address;
  logic [1:0]             ar_len;
  logic                   ar_valid;
  logic [MEM_ADDR_W-1:0]  refill_address;
  logic [$clog2(REFILL_QUEUE_DEPTH):0] refill_count;

  // Channel selection
  cbuf_spill_pick #(
    .COUNT (GCHANNELS)
  ) u_pick (
    .request (pending),
    .start   (refill_turn),
    .found   (pick_found),
    .index   (pick_index)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pick_valid <= 1'b0;
    end else begin
      pick_valid <= pick_found;
    end
  end

  always_ff @(posedge clk) begin
    pick_channel <= pick_index;
  end

  // The registered pick can be one cycle old, so it is checked against pending.
  assign peek_request = refill_state == REFILL_IDLE && pick_valid && pending[pick_channel]
                        && credits != '0
                        && refill_count < ($clog2(REFILL_QUEUE_DEPTH) + 1)'(REFILL_QUEUE_DEPTH);
  assign refill_request = refill_state == REFILL_COMMIT && !ar_valid;
  assign refill_commit_done = op_q == OP_REFILL;

  // Burst length within the committed flits, the 4-flit ring block, the refill
  // tail segment and the read credits. A full or absent tail needs a new segment.
  assign plan_available = refill_commit_ptr - refill_rd_ptr;
  assign plan_span = 3'd4 - {1'b0, refill_rd_ptr[1:0]};
  assign refill_new_seg = !refill_tail_valid || refill_tail_word == 2'd0;
  assign plan_seg_span = refill_new_seg ? 3'd4 : 3'd4 - {1'b0, refill_tail_word};

  always_comb begin
    plan_len = plan_span;
    if (plan_seg_span < plan_len) begin
      plan_len = plan_seg_span;
    end
    if (plan_available < PTR_W'(plan_len)) begin
      plan_len = 3'(plan_available);
    end
    if (credits < plan_len) begin
      plan_len = credits;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      refill_state <= REFILL_IDLE;
      refill_turn <= '0;
      ralloc_req_valid <= 1'b0;
    end else begin
      case (refill_state)
        REFILL_IDLE: begin
          if (grant_op == OP_PEEK) begin
            refill_turn <= pick_channel + 1'b1;
            refill_state <= REFILL_PEEK;
          end
        end
        REFILL_PEEK: begin
          refill_state <= REFILL_PLAN;
        end
        REFILL_PLAN: begin
          if (plan_available == '0) begin
            refill_state <= REFILL_IDLE;
          end else if (refill_new_seg) begin
            ralloc_req_valid <= 1'b1;
            refill_state <= REFILL_ALLOC;
          end else begin
            refill_state <= REFILL_COMMIT;
          end
        end
        REFILL_ALLOC: begin
          // A refused segment leaves the flits in the ring for a later turn.
          if (ralloc_rsp_valid) begin
            ralloc_req_valid <= 1'b0;
            refill_state <= refill_state_t'(ralloc_rsp_ok ? REFILL_COMMIT : REFILL_IDLE);
          end
        end
        REFILL_COMMIT: begin
          if (refill_commit_done) begin
            refill_state <= REFILL_IDLE;
          end
        end
        default: begin
          refill_state <= REFILL_IDLE;
        end
      endcase
    end
  end

  // Refill context
  always_ff @(posedge clk) begin
    if (refill_state == REFILL_IDLE) begin
      refill_channel <= pick_channel;
    end

    if (refill_state == REFILL_PEEK) begin
      refill_commit_ptr <= entry.commit_ptr;
      refill_rd_ptr <= entry.rd_ptr;
      refill_tail_seg <= entry.tail_seg;
      refill_tail_word <= entry.tail_word;
      refill_tail_valid <= entry.tail_valid;
      refill_tenant <= entry.tenant;
      refill_shifted <= ring_shifted(refill_channel, ring_shift);
    end

    if (refill_state == REFILL_PLAN) begin
      refill_len <= plan_len;
      refill_seg <= refill_tail_seg;
      refill_start_word <= refill_new_seg ? 2'd0 : refill_tail_word;
      refill_end_word <= (refill_new_seg ? 2'd0 : refill_tail_word) + 2'(plan_len);
      refill_address <= ring_address(ring_base, refill_shifted, refill_rd_ptr, ring_mask);
    end

    if (refill_state == REFILL_ALLOC && ralloc_rsp_valid) begin
      refill_seg <= ralloc_rsp_seg;
    end
  end

  assign ralloc_req_slice = refill_channel[GCH_W-1:CH_W];
  assign ralloc_req_channel = refill_channel[CH_W-1:0];
  assign ralloc_req_tenant = refill_tenant;
  assign ralloc_req_prev_valid = refill_tail_valid;
  assign ralloc_req_prev = refill_tail_seg;

  // READ ADDRESS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ar_valid <= 1'b0;
      ar_len <= '0;
    end else if (refill_commit_done) begin
      ar_valid <= 1'b1;
      ar_len <= 2'(refill_len - 3'd1);
    end else if (mem_arready) begin
      ar_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (refill_commit_done) begin
      ar_address <= refill_address;
    end
  end

  assign mem_arid = '0;
  assign mem_araddr = ar_address;
  assign mem_arlen = {6'd0, ar_len};
  assign mem_arsize = 3'd5;
  assign mem_arburst = 2'd1;
  assign mem_arlock = 1'b0;
  assign mem_arcache = 4'd3;
  assign mem_arprot = 3'd0;
  assign mem_arvalid = ar_valid;

  // REFILL BURSTS IN FLIGHT
  // Entry: channel, segment, first word, beats minus one
  logic                           rwr_take;
  logic [1:0]                     beat;
  logic                           refill_pop;
  logic [GCH_W+PSEG_W+3:0]        refill_head;
  logic [GCH_W-1:0]               refill_head_channel;
  logic [PSEG_W-1:0]              refill_head_seg;
  logic [1:0]                     refill_head_word;
  logic [1:0]                     refill_head_last;

  cbuf_spill_fifo #(
    .WIDTH (GCH_W + PSEG_W + 4),
    .DEPTH (REFILL_QUEUE_DEPTH)
  ) u_refill_bursts (
    .clk       (clk),
    .rst_n     (rst_n),
    .push      (refill_commit_done),
    .push_data ({refill_channel, refill_seg, refill_start_word, 2'(refill_len - 3'd1)}),
    .pop       (refill_pop),
    .head      (refill_head),
    .count     (refill_count),
    .occupied  (refill_occupied),
    .entries   (refill_entries)
  );

  assign {refill_head_channel, refill_head_seg, refill_head_word, refill_head_last} = refill_head;
  assign refill_pop = rwr_take && beat == refill_head_last;

  // READ DATA
  logic [FLIT_W-1:0]                        read_head;
  logic [$clog2(READ_CREDITS):0]            read_count;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [READ_CREDITS-1:0]                  read_occupied;
  logic [READ_CREDITS-1:0][FLIT_W-1:0]      read_entries;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [$clog2(REFILL_QUEUE_DEPTH):0]      done_count;

  assign mem_rready = responses_ready;

  // READ BEAT REGISTER
  // mem_rvalid reaches the top through a slice's feedthrough late in the
  // cycle, too late to enable the read buffer's clock gates, so each beat is
  // registered first. The beat's data is loaded only while a read burst is
  // outstanding, an enable that comes from flops. A beat in this register is
  // still counted as in flight by the read credits.
  logic                                     rbeat_valid;
  logic [FLIT_W-1:0]                        rbeat_data;
  logic [1:0]                               rbeat_resp;
  logic                                     read_burst_any;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rbeat_valid <= 1'b0;
    end else begin
      rbeat_valid <= mem_rvalid;
    end
  end

  always_ff @(posedge clk) begin
    if (read_burst_any) begin
      rbeat_data <= mem_rdata;
      rbeat_resp <= mem_rresp;
    end
  end

  // Beats are counted against the burst length, so rlast is not needed.
  /* verilator lint_off UNUSEDSIGNAL */
  logic read_last_unused;
  assign read_last_unused = mem_rlast;
  /* verilator lint_on UNUSEDSIGNAL */

  cbuf_spill_fifo #(
    .WIDTH (FLIT_W),
    .DEPTH (READ_CREDITS)
  ) u_read_data (
    .clk       (clk),
    .rst_n     (rst_n),
    .push      (rbeat_valid),
    .push_data (rbeat_data),
    .pop       (rwr_take),
    .head      (read_head),
    .count     (read_count),
    .occupied  (read_occupied),
    .entries   (read_entries)
  );

  // Refill reads whose data has not all returned, oldest first
  logic [1:0]                                   read_beat;
  logic [GCH_W+1:0]                             read_burst_head;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [$clog2(REFILL_QUEUE_DEPTH):0]          read_burst_count;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [REFILL_QUEUE_DEPTH-1:0]                read_burst_occupied;
  logic [REFILL_QUEUE_DEPTH-1:0][GCH_W+1:0]     read_burst_entries;

  cbuf_spill_fifo #(
    .WIDTH (GCH_W + 2),
    .DEPTH (REFILL_QUEUE_DEPTH)
  ) u_read_bursts (
    .clk       (clk),
    .rst_n     (rst_n),
    .push      (refill_commit_done),
    .push_data ({refill_channel, 2'(refill_len - 3'd1)}),
    .pop       (read_burst_pop),
    .head      (read_burst_head),
    .count     (read_burst_count),
    .occupied  (read_burst_occupied),
    .entries   (read_burst_entries)
  );

  assign read_burst_any = |read_burst_occupied;

  logic [REFILL_QUEUE_DEPTH-1:0][GCH_W-1:0]     read_burst_channel;
  logic [REFILL_QUEUE_DEPTH-1:0][1:0]           read_burst_last;

  for (genvar i = 0; i < REFILL_QUEUE_DEPTH; i++) begin : g_read_burst
    assign read_burst_channel[i] = read_burst_entries[i][GCH_W+1:2];
    assign read_burst_last[i] = read_burst_entries[i][1:0];
  end

  assign read_burst_pop = rbeat_valid && read_beat == read_burst_head[1:0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_beat <= '0;
    end else if (rbeat_valid) begin
      read_beat <= read_burst_pop ? 2'd0 : read_beat + 2'd1;
    end
  end

  // A burst counts in full until its last beat, which frees its slots late
  // but never early.
  always_comb begin
    unreturned = '0;
    for (int i = 0; i < REFILL_QUEUE_DEPTH; i++) begin
      if (read_burst_occupied[i] && read_burst_channel[i] == open_global) begin
        unreturned = unreturned + PTR_W'(read_burst_last[i]) + PTR_W'(1);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rerr_set <= 1'b0;
    end else begin
      rerr_set <= rbeat_valid && rbeat_resp != RESP_OKAY;
    end
  end

  // POOL WRITES
  assign rwr_valid = read_count != '0 && done_count < ($clog2(REFILL_QUEUE_DEPTH) + 1)'(REFILL_QUEUE_DEPTH);
  assign rwr_seg = refill_head_seg;
  assign rwr_word = refill_head_word + beat;
  assign rwr_data = read_head;
  assign rwr_take = rwr_valid && rwr_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat <= '0;
      credits <= 3'(READ_CREDITS);
    end else begin
      if (rwr_take) begin
        beat <= refill_pop ? 2'd0 : beat + 2'd1;
      end
      credits <= credits + 3'(rwr_take) - (refill_commit_done ? refill_len : 3'd0);
    end
  end

  // APPENDS AFTER EACH COMPLETED POOL WRITE
  logic [GCH_W+PSEG_W+1:0]  done_head;
  logic [GCH_W-1:0]         done_channel;
  logic [PSEG_W-1:0]        done_seg;
  logic [1:0]               done_word;

  cbuf_spill_fifo #(
    .WIDTH (GCH_W + PSEG_W + 2),
    .DEPTH (REFILL_QUEUE_DEPTH)
  ) u_pool_writes (
    .clk       (clk),
    .rst_n     (rst_n),
    .push      (rwr_take),
    .push_data ({refill_head_channel, rwr_seg, rwr_word}),
    .pop       (rwr_done),
    .head      (done_head),
    .count     (done_count),
    .occupied  (done_occupied),
    .entries   (done_entries)
  );

  assign {done_channel, done_seg, done_word} = done_head;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rfl_valid <= '0;
    end else begin
      rfl_valid <= rwr_done ? SLICES'(1) << done_channel[GCH_W-1:CH_W] : '0;
    end
  end

  always_ff @(posedge clk) begin
    if (rwr_done) begin
      rfl_channel <= done_channel[CH_W-1:0];
      rfl_seg <= done_seg;
      rfl_word <= done_word;
    end
  end

  // CHECKS

`ifndef SYNTHESIS
  // Interface assumptions and queue bounds
  always_ff @(posedge clk) begin
    if (rst_n) begin
      response_id: assert (!(mem_bvalid && mem_bid != '0));
      response_outstanding: assert (!(mem_bvalid && responded >= 3'(burst_queue_count)));
      read_id: assert (!(mem_rvalid && mem_rid != '0));
      read_credit: assert (!(rbeat_valid && read_count == ($clog2(READ_CREDITS) + 1)'(READ_CREDITS)));
      pool_write_done: assert (!(rwr_done && done_count == '0));
      episode_start: assert (!(write_state == WRITE_SETUP && open_first && (setup_used != '0 || open_busy)));
      ring_room: assert (!(write_state == WRITE_SETUP && !setup_fresh && setup_used >= ring_size));
    end
  end
`endif

endmodule
