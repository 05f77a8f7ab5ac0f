// Pool reads of the slice, with their request buffer, outstanding reads, segment release and latency monitor.
module cbuf_pool_read
  import cbuf_pkg::*;
#(
  parameter int RELEASE_DEPTH = 8
) (
  input  logic              clk,
  input  logic              rst_n,

  // ISSUE
  output logic              issue_room,
  input  logic              issue,
  input  logic [CH_W-1:0]   issue_channel,
  input  logic [PSEG_W-1:0] issue_seg,
  input  logic [1:0]        issue_word,
  input  logic [1:0]        issue_hop,       // segments ahead of issue_seg
  input  logic              issue_first,     // word 0 through a hop, whose response resolves a link

  // REQUEST PORT
  output logic              prd_req_valid,
  input  logic              prd_req_ready,
  output logic [1:0]        prd_req_hop,
  output logic [PSEG_W-1:0] prd_req_seg,
  output logic [1:0]        prd_req_word,

  // RESPONSE PORT
  input  logic              prd_rsp_valid,
  input  logic [PSEG_W-1:0] prd_rsp_seg,
  input  logic [FLIT_W-1:0] prd_rsp_data,

  // OLDEST OUTSTANDING READ
  output logic [CH_W-1:0]   head_channel,
  output logic [PSEG_W-1:0] head_seg,
  output logic              head_first,

  // OUTSTANDING READ OF ONE CHANNEL
  input  logic [CH_W-1:0]   lookup_channel,
  output logic              lookup_hit,

  // EGRESS INPUT REGISTER
  output logic              data_valid,
  output logic [CH_W-1:0]   data_channel,
  output logic [PSEG_W-1:0] data_seg,        // segment read
  output logic [1:0]        data_word,
  output logic [FLIT_W-1:0] data,

  // POOL TAIL RELEASE
  output logic              drain_room,
  input  logic              drain,
  input  logic [PSEG_W-1:0] drain_seg,

  // POOL SEGMENT RELEASE
  output logic              pfree_valid,
  input  logic              pfree_ready,
  output logic [PSEG_W-1:0] pfree_seg,

  output logic [7:0]        pool_lat_max
);

  localparam int DEPTH = EGRESS_INFLIGHT;
  localparam int COUNT_W = $clog2(DEPTH + 1);
  localparam int RELEASE_PTR_W = $clog2(RELEASE_DEPTH);
  localparam int RELEASE_COUNT_W = RELEASE_PTR_W + 1;
  localparam int REQ_W = 2 + PSEG_W + 2;

  // REQUEST BUFFER
  logic request_room;

  cbuf_skid_buffer #(
    .WIDTH      (REQ_W),
    .RESET_DATA (1'b1)
  ) u_request (
    .clk       (clk),
    .rst_n     (rst_n),
    .enable    (1'b1),
    .in_valid  (issue),
    .in_ready  (request_room),
    .in_data   ({issue_hop, issue_seg, issue_word}),
    .out_valid (prd_req_valid),
    .out_ready (prd_req_ready),
    .out_data  ({prd_req_hop, prd_req_seg, prd_req_word})
  );

  // OUTSTANDING READS
  // One entry per read from its issue to its response, oldest first. The age
  // is 0 in the first cycle the read is in the request buffer, so the wait
  // there counts as well as the wait in the column.
  logic [DEPTH-1:0]             entry_valid;
  logic [DEPTH-1:0][CH_W-1:0]   entry_channel;
  logic [DEPTH-1:0][PSEG_W-1:0] entry_seg;
  logic [DEPTH-1:0]             entry_first;
  logic [DEPTH-1:0]             entry_ahead; // first read two segments ahead, base not yet moved
  logic [DEPTH-1:0]             rebase_hit;
  logic [DEPTH-1:0][1:0]        entry_word;
  logic [DEPTH-1:0][7:0]        entry_age;
  logic [DEPTH-1:0]             rd_sel;      // one-hot
  logic [DEPTH-1:0]             wr_sel;      // one-hot
  logic [COUNT_W-1:0]           count;
  logic [COUNT_W-1:0]           flagged;     // outstanding reads that release a segment
  logic [1:0]                   head_word;
  logic [7:0]                   head_age;

  always_comb begin
    head_channel = '0;
    head_seg = '0;
    head_first = 1'b0;
    head_word = '0;
    head_age = '0;
    for (int i = 0; i < DEPTH; i++) begin
      head_channel = head_channel | (entry_channel[i] & {CH_W{rd_sel[i]}});
      head_seg = head_seg | (entry_seg[i] & {PSEG_W{rd_sel[i]}});
      head_first = head_first | (entry_first[i] && rd_sel[i]);
      head_word = head_word | (entry_word[i] & {2{rd_sel[i]}});
      head_age = head_age | (entry_age[i] & {8{rd_sel[i]}});
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < DEPTH; i++) begin
      if (issue && wr_sel[i]) begin
        entry_channel[i] <= issue_channel;
        entry_seg[i] <= issue_seg;
        entry_first[i] <= issue_first;
        entry_word[i] <= issue_word;
      end else if (rebase_hit[i]) begin
        entry_seg[i] <= data_seg;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid <= '0;
      entry_ahead <= '0;
      entry_age <= '0;
    end else begin
      for (int i = 0; i < DEPTH; i++) begin
        if (issue && wr_sel[i]) begin
          entry_ahead[i] <= issue_first && (issue_hop == 2'd2);
        end else if (rebase_hit[i]) begin
          entry_ahead[i] <= 1'b0;
        end

        if (issue && wr_sel[i]) begin
          entry_valid[i] <= 1'b1;
          entry_age[i] <= '0;
        end else if (prd_rsp_valid && rd_sel[i]) begin
          entry_valid[i] <= 1'b0;
        end else if (entry_valid[i] && entry_age[i] != 8'hff) begin
          entry_age[i] <= entry_age[i] + 8'd1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rd_sel <= DEPTH'(1);
      wr_sel <= DEPTH'(1);
      count <= '0;
      flagged <= '0;
    end else begin
      if (prd_rsp_valid) begin
        rd_sel <= {rd_sel[DEPTH-2:0], rd_sel[DEPTH-1]};
      end
      if (issue) begin
        wr_sel <= {wr_sel[DEPTH-2:0], wr_sel[DEPTH-1]};
      end
      count <= count + COUNT_W'(issue) - COUNT_W'(prd_rsp_valid);
      flagged <= flagged + COUNT_W'(issue && issue_first) - COUNT_W'(prd_rsp_valid && head_first);
    end
  end

  always_comb begin
    lookup_hit = 1'b0;
    for (int i = 0; i < DEPTH; i++) begin
      lookup_hit = lookup_hit || (entry_valid[i] && entry_channel[i] == lookup_channel);
    end
  end

  // EGRESS INPUT REGISTER
  // The response and its outstanding-read entry are registered together, and
  // segment release works from these registers.
  logic               data_first;
  logic [PSEG_W-1:0]  data_base;
  logic [COUNT_W-1:0] data_wait;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      data_valid <= 1'b0;
      data_channel <= '0;
      data_seg <= '0;
      data_word <= '0;
      data_first <= 1'b0;
      data_base <= '0;
      data_wait <= '0;
    end else begin
      data_valid <= prd_rsp_valid;
      data_channel <= head_channel;
      data_seg <= prd_rsp_seg;
      data_word <= head_word;
      data_first <= head_first;
      data_base <= head_seg;
      data_wait <= count - 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (prd_rsp_valid) begin
      data <= prd_rsp_data;
    end
  end

  // BASE OF READS TWO SEGMENTS AHEAD
  // A first read two segments ahead is issued before the hop response that
  // names the segment in between. That response moves the entry's base onto
  // the named segment, so the entry's own response then resolves and
  // releases that segment like a first hop does. Three reads of the segment
  // in between are issued between the two, so the move is always in time.
  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      rebase_hit[i] = data_valid && data_first && entry_valid[i] && entry_ahead[i] &&
                      (entry_channel[i] == data_channel) && (entry_seg[i] == data_base);
    end
  end

  // LATENCY MONITOR
  // The response enters the input register at the end of the cycle in which
  // it is on the port, so the age in that cycle is the latency. A read that
  // never waits counts 4.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pool_lat_max <= '0;
    end else if (prd_rsp_valid && head_age > pool_lat_max) begin
      pool_lat_max <= head_age;
    end
  end

  // SEGMENT RELEASE
  // A segment is released by the response of its first hop, once every read
  // issued before that response has returned, since hops through it may
  // still wait in the column. Each entry counts those reads down. A pool
  // tail released by egress has no read outstanding.
  logic [RELEASE_DEPTH-1:0]              release_valid;
  logic [RELEASE_DEPTH-1:0][PSEG_W-1:0]  release_seg;
  logic [RELEASE_DEPTH-1:0][COUNT_W-1:0] release_wait;
  logic [RELEASE_PTR_W-1:0]                  release_rd_ptr;
  logic [RELEASE_PTR_W-1:0]                  release_wr_ptr;
  logic [RELEASE_COUNT_W-1:0]                release_count;
  logic                                  release_push;
  logic [PSEG_W-1:0]                     release_push_seg;
  logic                                  release_pop;
  logic                                  release_pending;  // a hop response pushes

  assign release_pending = data_valid && data_first;
  assign release_push = release_pending || drain;
  assign release_push_seg = release_pending ? data_base : drain_seg;
  assign release_pop = release_valid[release_rd_ptr] && (release_wait[release_rd_ptr] == '0) &&
                       (!pfree_valid || pfree_ready);

  always_ff @(posedge clk) begin
    if (release_push) begin
      release_seg[release_wr_ptr] <= release_push_seg;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      release_valid <= '0;
      release_wait <= '0;
    end else begin
      for (int i = 0; i < RELEASE_DEPTH; i++) begin
        if (release_push && release_wr_ptr == RELEASE_PTR_W'(i)) begin
          release_valid[i] <= 1'b1;
          release_wait[i] <= (release_pending && data_wait != '0) ? data_wait - COUNT_W'(prd_rsp_valid) : '0;
        end else if (release_pop && release_rd_ptr == RELEASE_PTR_W'(i)) begin
          release_valid[i] <= 1'b0;
        end else if (prd_rsp_valid && release_wait[i] != '0) begin
          release_wait[i] <= release_wait[i] - 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      release_rd_ptr <= '0;
      release_wr_ptr <= '0;
      release_count <= '0;
    end else begin
      release_rd_ptr <= release_rd_ptr + RELEASE_PTR_W'(release_pop);
      release_wr_ptr <= release_wr_ptr + RELEASE_PTR_W'(release_push);
      release_count <= release_count + RELEASE_COUNT_W'(release_push) - RELEASE_COUNT_W'(release_pop);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pfree_valid <= 1'b0;
      pfree_seg <= '0;
    end else if (release_pop) begin
      pfree_valid <= 1'b1;
      pfree_seg <= release_seg[release_rd_ptr];
    end else if (pfree_ready) begin
      pfree_valid <= 1'b0;
    end
  end

  // ISSUE ROOM
  // Every outstanding read that releases a segment has a place reserved in
  // the release queue, so a response never finds it full. A tail release
  // leaves room for a read issued in the same cycle, and waits while a hop
  // response pushes.
  localparam int SUM_W = COUNT_W + 1;

  assign issue_room = request_room &&
                      (SUM_W'(release_count) + SUM_W'(flagged) + SUM_W'(release_pending) < SUM_W'(RELEASE_DEPTH));
  assign drain_room = !release_pending &&
                      (SUM_W'(release_count) + SUM_W'(flagged) + SUM_W'(2) <= SUM_W'(RELEASE_DEPTH));

`ifndef SYNTHESIS
  // Requests taken by the column, in issue order
  logic             request_taken;
  logic [DEPTH-1:0] entry_taken;
  logic [DEPTH-1:0] take_sel;      // one-hot

  assign request_taken = prd_req_valid && prd_req_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_taken <= '0;
      take_sel <= DEPTH'(1);
    end else begin
      for (int i = 0; i < DEPTH; i++) begin
        if (issue && wr_sel[i]) begin
          entry_taken[i] <= 1'b0;
        end else if (request_taken && take_sel[i]) begin
          entry_taken[i] <= 1'b1;
        end
      end
      if (request_taken) begin
        take_sel <= {take_sel[DEPTH-2:0], take_sel[DEPTH-1]};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(prd_rsp_valid && count == '0));
      assert (!(issue && count == COUNT_W'(DEPTH)));
      assert (!(issue && !issue_room));
      assert (!(release_push && release_count == RELEASE_COUNT_W'(RELEASE_DEPTH)));
      assert (!(drain && !drain_room));
      assert (!(request_taken && (|(take_sel & ~entry_valid) || |(take_sel & entry_taken))));
      assert (!(prd_rsp_valid && !(|(rd_sel & entry_taken))));
      assert (!(prd_rsp_valid && |(rd_sel & entry_ahead)));
      assert (!(issue && issue_first && issue_hop == 2'd2 && data_valid && data_first &&
                issue_channel == data_channel && issue_seg == data_base));
    end
  end
`endif

endmodule
