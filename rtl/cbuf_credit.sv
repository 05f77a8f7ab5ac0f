// Credit aggregator: packs the four slices' dequeue events into credit messages.
module cbuf_credit
  import cbuf_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,

  // DEQUEUE EVENTS AND HOLD
  input  logic [SLICES-1:0]         deq_valid,
  input  logic [SLICES-1:0][CH_W-1:0] deq_channel,
  output logic [SLICES-1:0]         crd_hold,

  // CREDIT PORT
  output logic                      crd_valid,
  input  logic                      crd_ready,
  output logic [SLICES*LANE_W-1:0]  crd_data
);

  // Lane depth. crd_ready is sampled low at edge e, and crd_hold is high from
  // e. The slice samples it at e+1 and issues nothing from e+2 on. After e a
  // lane can still receive: the flits past the scheduler (EGRESS_INFLIGHT),
  // one more issued at e+1, and the events in the slice's dequeue register and
  // in our input register. That is 15 events while the message register is
  // full, so 16 entries leave one spare.
  localparam int LANE_DEPTH = EGRESS_INFLIGHT + 4;
  localparam int INDEX_W = $clog2(LANE_DEPTH);

  logic [SLICES-1:0]            event_valid;   // aggregator input register
  logic [SLICES-1:0][CH_W-1:0]  event_channel;
  logic [SLICES-1:0]            lane_valid;    // message register
  logic [SLICES-1:0][CH_W-1:0]  lane_channel;
  logic                         message_valid;
  logic                         load;
  logic [SLICES-1:0]            next_valid;
  logic [SLICES-1:0][CH_W-1:0]  next_channel;

  // INPUT REGISTER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      event_valid <= '0;
    end else begin
      event_valid <= deq_valid;
    end
  end

  always_ff @(posedge clk) begin
    event_channel <= deq_channel;
  end

  // The message register loads whenever it is empty or being taken, so with
  // crd_ready high an event needs no queue and reaches the port in one cycle.
  assign load = !message_valid | crd_ready;

  // LANE QUEUES
  for (genvar s = 0; s < SLICES; s++) begin : g_lane
    logic [CH_W-1:0]    entry [LANE_DEPTH];
    logic [INDEX_W-1:0] head;
    logic [INDEX_W-1:0] tail;
    logic [INDEX_W:0]   count;
    logic [INDEX_W:0]   count_next;
    logic               queued;
    logic               push;
    logic               pop;
    logic [INDEX_W:0]   count_taken;

    assign queued = (count != '0);
    assign next_valid[s] = queued | event_valid[s];
    assign next_channel[s] = queued ? entry[head] : event_channel[s];
    assign pop = load & queued;
    assign push = event_valid[s] & !(load & !queued);
    assign count_next = count + (INDEX_W+1)'(push) - (INDEX_W+1)'(pop);

    // Count after a cycle in which the message is taken. crd_ready arrives
    // late through a slice's feedthrough, so it only selects the hold below.
    assign count_taken = count + (INDEX_W+1)'(event_valid[s] & queued) - (INDEX_W+1)'(queued);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        head <= '0;
        tail <= '0;
        count <= '0;
        crd_hold[s] <= 1'b0;
      end else begin
        count <= count_next;
        crd_hold[s] <= !crd_ready | (count_taken != '0);
        if (push) begin
          tail <= tail + INDEX_W'(1);
        end
        if (pop) begin
          head <= head + INDEX_W'(1);
        end
      end
    end

    // The free entry at the tail is written with every event, so that its
    // clock gate does not wait for crd_ready. The tail moves only on a push.
    always_ff @(posedge clk) begin
      if (event_valid[s]) begin
        entry[tail] <= event_channel[s];
      end
    end

`ifndef SYNTHESIS
    always_ff @(posedge clk) begin
      if (rst_n) begin
        assert (!(push && count == (INDEX_W+1)'(LANE_DEPTH)));
      end
    end
`endif
  end

  // MESSAGE REGISTER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_valid <= '0;
      message_valid <= 1'b0;
    end else if (load) begin
      lane_valid <= next_valid;
      message_valid <= (next_valid != '0);
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      lane_channel <= next_channel;
    end
  end

  assign crd_valid = message_valid;

  always_comb begin
    for (int s = 0; s < SLICES; s++) begin
      crd_data[s*LANE_W +: LANE_W] = {lane_valid[s], (LANE_W-1)'(lane_channel[s])};
    end
  end

endmodule
