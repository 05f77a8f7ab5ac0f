// Slice ingress, which places every fabric flit in the local bank, the pool or the spill path.
module cbuf_ingress
  import cbuf_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst_n,

  // FABRIC INPUT STREAM
  input  logic                              fab_in_tvalid,
  output logic                              fab_in_tready,
  input  logic [FLIT_W-1:0]                 fab_in_tdata,
  input  logic [CH_W-1:0]                   fab_in_tdest,
  input  logic                              cfg_enable,

  // CHANNEL STATE
  input  mode_t [CHANNELS-1:0]              mode,
  input  logic [CHANNELS-1:0][TENANT_W-1:0] tenant,
  input  logic [CHANNELS-1:0]               local_room,
  input  logic [CHANNELS-1:0]               local_held,
  input  logic [CHANNELS-1:0][LSEG_W-1:0]   local_tail_seg,
  input  logic [CHANNELS-1:0][1:0]          local_tail_word,
  input  logic [CHANNELS-1:0]               pool_held,
  input  logic [CHANNELS-1:0][PSEG_W-1:0]   pool_tail_seg,
  input  logic [CHANNELS-1:0][1:0]          pool_tail_word,
  input  logic [CHANNELS-1:0]               spill_zero,
  input  logic [CHANNELS-1:0]               spill_wait,
  input  logic                              out_stalled,

  // TAILS RELEASED IN THIS CYCLE
  input  logic                              release_tail,
  input  logic [CH_W-1:0]                   release_channel,
  input  logic                              drain_valid,
  input  logic [CH_W-1:0]                   drain_channel,

  // CHANNEL TABLE UPDATES
  output logic [CHANNELS-1:0]               ingress_head,
  output logic [CHANNELS-1:0]               ingress_sel,
  output logic                              ingress_local_tail_we,
  output logic                              ingress_local_new,
  output logic                              ingress_local_head_we,
  output logic [LSEG_W-1:0]                 ingress_local_seg,
  output logic [1:0]                        ingress_local_word,
  output logic                              ingress_pool_tail_we,
  output logic                              ingress_pool_head_we,
  output logic [PSEG_W-1:0]                 ingress_pool_seg,
  output logic [1:0]                        ingress_pool_word,
  output logic                              ingress_mode_we,
  output mode_t                             ingress_mode,
  output logic                              ingress_spill,
  output logic                              keep_pool_tail,  // the head channel's pool tail stays
  output logic                              recover_wait,    // the head flit waits for its channel to drain

  // HEAD FLIT, FOR EGRESS
  output logic                              head_valid,
  output logic [CH_W-1:0]                   head_channel,

  // LOCAL ALLOCATOR
  input  logic                              free_any,
  input  logic [LSEG_W-1:0]                 free_seg,
  output logic                              free_pop,
  output logic                              link_we,
  output logic [LSEG_W-1:0]                 link_from,
  output logic [LSEG_W-1:0]                 link_to,

  // RETIREMENT
  input  logic                              retire_room,
  output logic                              retire_push,
  output logic                              retire_pool,
  output logic [CH_W-1:0]                   retire_channel,

  // BANK WRITE
  output logic                              bank_wen,
  output logic [7:0]                        bank_waddr,
  output logic [FLIT_W-1:0]                 bank_wdata,

  // OVERFLOW WRITES
  output logic                              ovf_valid,
  input  logic                              ovf_ready,
  output logic                              ovf_spill,
  output logic [CH_W-1:0]                   ovf_channel,
  output logic [TENANT_W-1:0]               ovf_tenant,
  output logic [PSEG_W-1:0]                 ovf_seg,
  output logic [1:0]                        ovf_word,
  output logic                              ovf_tail_valid,
  output logic                              ovf_first,
  output logic [FLIT_W-1:0]                 ovf_data,

  // POOL ALLOCATION
  output logic                              palloc_req_valid,
  output logic [TENANT_W-1:0]               palloc_req_tenant,
  output logic                              palloc_req_prev_valid,
  output logic [PSEG_W-1:0]                 palloc_req_prev,
  output logic [CH_W-1:0]                   palloc_req_channel,
  input  logic                              palloc_rsp_valid,
  input  logic                              palloc_rsp_ok,
  input  logic [PSEG_W-1:0]                 palloc_rsp_seg
);

  typedef enum logic [2:0] {
    DEST_WAIT,
    DEST_LOCAL_APPEND,
    DEST_LOCAL_NEW,
    DEST_POOL_APPEND,
    DEST_POOL_NEW,
    DEST_SPILL,
    DEST_ALLOC
  } dest_t;

  typedef enum logic [1:0] {
    ALLOC_IDLE,
    ALLOC_WAIT,
    ALLOC_DONE
  } alloc_t;

  logic [FLIT_W-1:0]   head_data;
  logic                take;
  alloc_t              alloc_state;
  logic                alloc_ok;
  logic [PSEG_W-1:0]   alloc_seg;
  dest_t               dest;

  mode_t               head_mode;
  logic                head_local_held;
  logic [LSEG_W-1:0]   head_local_tail_seg;
  logic [1:0]          head_local_tail_word;
  logic                head_pool_held;
  logic [PSEG_W-1:0]   head_pool_tail_seg;
  logic [1:0]          head_pool_tail_word;
  logic                local_append;
  logic                local_new;
  logic                pool_append;
  logic                new_local_part;
  logic                recover;
  logic                to_bank;
  logic                to_pool;
  logic                to_spill;

  logic                ovf_room;
  logic                ovf_push;

  // INPUT BUFFER
  cbuf_skid_buffer #(
    .WIDTH (CH_W + FLIT_W)
  ) u_input (
    .clk       (clk),
    .rst_n     (rst_n),
    .enable    (cfg_enable),
    .in_valid  (fab_in_tvalid),
    .in_ready  (fab_in_tready),
    .in_data   ({fab_in_tdest, fab_in_tdata}),
    .out_valid (head_valid),
    .out_ready (take),
    .out_data  ({head_channel, head_data})
  );

  // CHANNEL OF THE HEAD FLIT
  // The fields are selected by AND-OR with a one-hot channel, which maps to
  // far fewer cells than an index multiplexer.
  localparam int VIEW_W = 2 + TENANT_W + 1 + 1 + LSEG_W + 2 + 1 + PSEG_W + 2 + 1 + 1;

  logic [CHANNELS-1:0]             head_sel;
  logic [CHANNELS-1:0][VIEW_W-1:0] view;
  logic [VIEW_W-1:0]               head_view;
  logic [1:0]                      head_mode_bits;
  logic [TENANT_W-1:0]             head_tenant;
  logic                            head_local_room;
  logic                            head_spill_zero;
  logic                            head_spill_wait;

  always_comb begin
    head_sel = '0;
    head_sel[head_channel] = 1'b1;
    head_view = '0;
    for (int i = 0; i < CHANNELS; i++) begin
      view[i] = {mode[i], tenant[i], local_room[i], local_held[i], local_tail_seg[i],
                 local_tail_word[i], pool_held[i], pool_tail_seg[i], pool_tail_word[i],
                 spill_zero[i], spill_wait[i]};
      head_view = head_view | (view[i] & {VIEW_W{head_sel[i]}});
    end
  end

  assign {head_mode_bits, head_tenant, head_local_room, head_local_held, head_local_tail_seg,
          head_local_tail_word, head_pool_held, head_pool_tail_seg, head_pool_tail_word,
          head_spill_zero, head_spill_wait} = head_view;
  assign head_mode = mode_t'(head_mode_bits);

  // DESTINATION
  // A local tail that the release stage frees in this cycle is treated as
  // gone, so the flit starts a new local part instead of linking to it.
  assign new_local_part = !head_local_held || (release_tail && (release_channel == head_channel));
  assign local_append = head_local_held && (head_local_tail_word != 2'd3);
  assign local_new = head_local_room && free_any;
  assign pool_append = head_pool_held && (head_pool_tail_word != 2'd3);

  // RETURN TO THE BANK
  // A channel in POOL or SPILL whose local quota has room again, with a
  // segment free, holds its next flit at the input while egress drains it,
  // so that its pool and DRAM parts empty and it goes back to LOCAL. While
  // the output or the credit hold stops egress the flit goes on to the pool
  // or the ring as before, since nothing would drain.
  assign recover = (head_mode != MODE_LOCAL) && head_local_room && free_any && !out_stalled;

  always_comb begin
    if (alloc_state == ALLOC_DONE && alloc_ok) begin
      dest = DEST_POOL_NEW;
    end else if (alloc_state == ALLOC_DONE) begin
      dest = DEST_SPILL;
    end else if (alloc_state == ALLOC_WAIT) begin
      dest = DEST_WAIT;
    end else if (recover) begin
      dest = DEST_WAIT;
    end else if (head_mode == MODE_SPILL) begin
      dest = DEST_SPILL;
    end else if (head_mode == MODE_POOL && pool_append) begin
      dest = DEST_POOL_APPEND;
    end else if (head_mode == MODE_POOL) begin
      dest = DEST_ALLOC;
    end else if (local_append) begin
      dest = DEST_LOCAL_APPEND;
    end else if (local_new) begin
      dest = DEST_LOCAL_NEW;
    end else begin
      dest = DEST_ALLOC;
    end
  end

  assign to_bank = (dest == DEST_LOCAL_APPEND) || (dest == DEST_LOCAL_NEW);
  assign to_pool = (dest == DEST_POOL_APPEND) || (dest == DEST_POOL_NEW);
  assign to_spill = (dest == DEST_SPILL);

  assign take = head_valid && ((to_bank && retire_room) ||
                               (to_pool && retire_room && ovf_room) ||
                               (to_spill && ovf_room && !head_spill_wait));

  // CHANNEL TABLE UPDATES
  assign ingress_head = head_sel;
  assign ingress_sel = head_sel & {CHANNELS{take}};

  assign ingress_local_seg = (dest == DEST_LOCAL_NEW) ? free_seg : head_local_tail_seg;
  assign ingress_local_word = (dest == DEST_LOCAL_NEW) ? 2'd0 : head_local_tail_word + 2'd1;
  assign ingress_local_tail_we = to_bank;
  assign ingress_local_new = (dest == DEST_LOCAL_NEW);
  assign ingress_local_head_we = (dest == DEST_LOCAL_NEW) && new_local_part;

  assign ingress_pool_seg = (dest == DEST_POOL_NEW) ? alloc_seg : head_pool_tail_seg;
  assign ingress_pool_word = (dest == DEST_POOL_NEW) ? 2'd0 : head_pool_tail_word + 2'd1;
  assign ingress_pool_tail_we = to_pool;
  assign ingress_pool_head_we = (dest == DEST_POOL_NEW) && !head_pool_held;

  assign ingress_mode_we = (alloc_state == ALLOC_DONE);
  assign ingress_mode = mode_t'(alloc_ok ? MODE_POOL : MODE_SPILL);
  assign ingress_spill = to_spill;

  // POOL TAIL KEPT FOR THE HEAD FLIT
  // Egress must not release the head channel's pool tail while an allocation
  // names it or links to it, or while a flit is written into it or spilled
  // with a partly filled tail that refill will go on filling. A tail kept
  // for a refused allocation is released in the cycle its flit spills.
  assign keep_pool_tail = head_valid &&
                          ((alloc_state == ALLOC_WAIT) ||
                           (alloc_state == ALLOC_DONE && (alloc_ok || !take)) ||
                           (alloc_state == ALLOC_IDLE && dest == DEST_ALLOC) ||
                           (take && to_pool) ||
                           (take && to_spill && head_pool_tail_word != 2'd3));

  // A partly filled pool tail of a channel in POOL is released once read
  // while its next flit waits here, since nothing is appended to it then.
  assign recover_wait = head_valid && (alloc_state == ALLOC_IDLE) && recover;

  // LOCAL ALLOCATOR AND LINKS
  assign free_pop = take && (dest == DEST_LOCAL_NEW);
  assign link_we = free_pop && !new_local_part;
  assign link_from = head_local_tail_seg;
  assign link_to = free_seg;

  // RETIREMENT
  assign retire_push = take && (to_bank || to_pool);
  assign retire_pool = to_pool;
  assign retire_channel = head_channel;

  // BANK WRITE REGISTER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bank_wen <= 1'b0;
    end else begin
      bank_wen <= take && to_bank;
    end
  end

  always_ff @(posedge clk) begin
    if (take && to_bank) begin
      bank_waddr <= {ingress_local_seg, ingress_local_word};
      bank_wdata <= head_data;
    end
  end

  // POOL ALLOCATION
  // One request at a time for the head flit, held until the response. The
  // response is registered before the flit acts on it.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      alloc_state <= ALLOC_IDLE;
      alloc_ok <= 1'b0;
      alloc_seg <= '0;
      palloc_req_valid <= 1'b0;
      palloc_req_tenant <= '0;
      palloc_req_prev_valid <= 1'b0;
      palloc_req_prev <= '0;
      palloc_req_channel <= '0;
    end else begin
      case (alloc_state)
        ALLOC_IDLE: begin
          if (head_valid && dest == DEST_ALLOC) begin
            alloc_state <= ALLOC_WAIT;
            palloc_req_valid <= 1'b1;
            palloc_req_tenant <= head_tenant;
            palloc_req_prev_valid <= head_pool_held;
            palloc_req_prev <= head_pool_tail_seg;
            palloc_req_channel <= head_channel;
          end
        end
        ALLOC_WAIT: begin
          if (palloc_rsp_valid) begin
            alloc_state <= ALLOC_DONE;
            alloc_ok <= palloc_rsp_ok;
            alloc_seg <= palloc_rsp_seg;
            palloc_req_valid <= 1'b0;
          end
        end
        default: begin
          if (take) begin
            alloc_state <= ALLOC_IDLE;
          end
        end
      endcase
    end
  end

  // OVERFLOW REGISTER
  // A pool write carries its segment and word. The flit spilled with a spill
  // count of zero opens an episode and carries the pool tail, with the next
  // free word in the word field (0 when the tail is full). Later flits carry
  // no tail, since refill appends move it while they wait in the overflow
  // path. A full tail that egress releases in this cycle is sent as absent.
  logic spill_first;
  logic tail_released;

  assign ovf_room = !ovf_valid || ovf_ready;
  assign ovf_push = take && (to_pool || to_spill);
  assign spill_first = to_spill && head_spill_zero;
  assign tail_released = drain_valid && (drain_channel == head_channel);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ovf_valid <= 1'b0;
      ovf_spill <= 1'b0;
      ovf_channel <= '0;
      ovf_tenant <= '0;
      ovf_seg <= '0;
      ovf_word <= '0;
      ovf_tail_valid <= 1'b0;
      ovf_first <= 1'b0;
    end else if (ovf_push) begin
      ovf_valid <= 1'b1;
      ovf_spill <= to_spill;
      ovf_channel <= head_channel;
      ovf_tenant <= head_tenant;
      ovf_seg <= to_spill ? head_pool_tail_seg : ingress_pool_seg;
      ovf_word <= to_spill ? head_pool_tail_word + 2'd1 : ingress_pool_word;
      ovf_tail_valid <= spill_first && head_pool_held && !tail_released;
      ovf_first <= spill_first;
    end else if (ovf_ready) begin
      ovf_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (ovf_push) begin
      ovf_data <= head_data;
    end
  end

endmodule
