// Directed pool reads and credit returns at the ports of mastic_cbuf, for the two latency figures.
`timescale 1ns/1ps
module gatesim_latency_tb;
  import cbuf_pkg::*;

  localparam real PERIOD = 1.1765;
  localparam int FLITS = 32;                     // flits of each channel in a phase
  localparam int WATCHDOG = 6000;

  localparam logic [15:0] ADDR_CTRL = 16'h0000;
  localparam logic [15:0] ADDR_POOL_LAT_MAX = 16'h0014;
  localparam logic [15:0] ADDR_TENANT_QUOTA = 16'h0100;
  localparam logic [15:0] ADDR_CH_CFG = 16'h1000;

  // CLOCKS AND RESETS
  logic clk = 0;
  logic clk_axil = 0;
  logic rst_n = 0;
  logic rst_axil_n = 0;

  // SCAN
  logic              scan_en = 0;
  logic [SCAN_W-1:0] scan_in = '0;
  logic [SCAN_W-1:0] scan_out;

  // FABRIC PORTS
  logic [SLICES-1:0]             in_tvalid = '0;
  logic [SLICES-1:0]             in_tready;
  logic [SLICES-1:0][FLIT_W-1:0] in_tdata = '0;
  logic [SLICES-1:0][CH_W-1:0]   in_tdest = '0;
  logic [SLICES-1:0]             out_tvalid;
  logic [SLICES-1:0]             out_tready = '0;
  logic [SLICES-1:0][FLIT_W-1:0] out_tdata;
  logic [SLICES-1:0][CH_W-1:0]   out_tdest;

  // MEMORY PORT
  // No channel spills here, so the port only has to stay quiet.
  logic [MEM_ID_W-1:0]   mem_awid;
  logic [MEM_ADDR_W-1:0] mem_awaddr;
  logic [7:0]            mem_awlen;
  logic [2:0]            mem_awsize;
  logic [1:0]            mem_awburst;
  logic                  mem_awlock;
  logic [3:0]            mem_awcache;
  logic [2:0]            mem_awprot;
  logic                  mem_awvalid;
  logic [FLIT_W-1:0]     mem_wdata;
  logic [MEM_STRB_W-1:0] mem_wstrb;
  logic                  mem_wlast;
  logic                  mem_wvalid;
  logic                  mem_bready;
  logic [MEM_ID_W-1:0]   mem_arid;
  logic [MEM_ADDR_W-1:0] mem_araddr;
  logic [7:0]            mem_arlen;
  logic [2:0]            mem_arsize;
  logic [1:0]            mem_arburst;
  logic                  mem_arlock;
  logic [3:0]            mem_arcache;
  logic [2:0]            mem_arprot;
  logic                  mem_arvalid;
  logic                  mem_rready;

  // CREDIT PORT
  logic        crd_valid;
  logic        crd_ready = 1;
  logic [31:0] crd_data;

  // AXI4-LITE PORT
  logic [LITE_ADDR_W-1:0] axil_awaddr = '0;
  logic                   axil_awvalid = 0;
  logic                   axil_awready;
  logic [LITE_DATA_W-1:0] axil_wdata = '0;
  logic                   axil_wvalid = 0;
  logic                   axil_wready;
  logic [1:0]             axil_bresp;
  logic                   axil_bvalid;
  logic                   axil_bready = 0;
  logic [LITE_ADDR_W-1:0] axil_araddr = '0;
  logic                   axil_arvalid = 0;
  logic                   axil_arready;
  logic [LITE_DATA_W-1:0] axil_rdata;
  logic [1:0]             axil_rresp;
  logic                   axil_rvalid;
  logic                   axil_rready = 0;

  // DESIGN
  mastic_cbuf dut (
    .clk             (clk),
    .clk_axil        (clk_axil),
    .rst_n           (rst_n),
    .rst_axil_n      (rst_axil_n),
    .scan_en         (scan_en),
    .scan_in         (scan_in),
    .scan_out        (scan_out),
    .fab0_in_tvalid  (in_tvalid[0]),
    .fab0_in_tready  (in_tready[0]),
    .fab0_in_tdata   (in_tdata[0]),
    .fab0_in_tdest   (in_tdest[0]),
    .fab0_out_tvalid (out_tvalid[0]),
    .fab0_out_tready (out_tready[0]),
    .fab0_out_tdata  (out_tdata[0]),
    .fab0_out_tdest  (out_tdest[0]),
    .fab1_in_tvalid  (in_tvalid[1]),
    .fab1_in_tready  (in_tready[1]),
    .fab1_in_tdata   (in_tdata[1]),
    .fab1_in_tdest   (in_tdest[1]),
    .fab1_out_tvalid (out_tvalid[1]),
    .fab1_out_tready (out_tready[1]),
    .fab1_out_tdata  (out_tdata[1]),
    .fab1_out_tdest  (out_tdest[1]),
    .fab2_in_tvalid  (in_tvalid[2]),
    .fab2_in_tready  (in_tready[2]),
    .fab2_in_tdata   (in_tdata[2]),
    .fab2_in_tdest   (in_tdest[2]),
    .fab2_out_tvalid (out_tvalid[2]),
    .fab2_out_tready (out_tready[2]),
    .fab2_out_tdata  (out_tdata[2]),
    .fab2_out_tdest  (out_tdest[2]),
    .fab3_in_tvalid  (in_tvalid[3]),
    .fab3_in_tready  (in_tready[3]),
    .fab3_in_tdata   (in_tdata[3]),
    .fab3_in_tdest   (in_tdest[3]),
    .fab3_out_tvalid (out_tvalid[3]),
    .fab3_out_tready (out_tready[3]),
    .fab3_out_tdata  (out_tdata[3]),
    .fab3_out_tdest  (out_tdest[3]),
    .mem_awid        (mem_awid),
    .mem_awaddr      (mem_awaddr),
    .mem_awlen       (mem_awlen),
    .mem_awsize      (mem_awsize),
    .mem_awburst     (mem_awburst),
    .mem_awlock      (mem_awlock),
    .mem_awcache     (mem_awcache),
    .mem_awprot      (mem_awprot),
    .mem_awvalid     (mem_awvalid),
    .mem_awready     (1'b1),
    .mem_wdata       (mem_wdata),
    .mem_wstrb       (mem_wstrb),
    .mem_wlast       (mem_wlast),
    .mem_wvalid      (mem_wvalid),
    .mem_wready      (1'b1),
    .mem_bid         ('0),
    .mem_bresp       ('0),
    .mem_bvalid      (1'b0),
    .mem_bready      (mem_bready),
    .mem_arid        (mem_arid),
    .mem_araddr      (mem_araddr),
    .mem_arlen       (mem_arlen),
    .mem_arsize      (mem_arsize),
    .mem_arburst     (mem_arburst),
    .mem_arlock      (mem_arlock),
    .mem_arcache     (mem_arcache),
    .mem_arprot      (mem_arprot),
    .mem_arvalid     (mem_arvalid),
    .mem_arready     (1'b1),
    .mem_rid         ('0),
    .mem_rdata       ('0),
    .mem_rresp       ('0),
    .mem_rlast       (1'b0),
    .mem_rvalid      (1'b0),
    .mem_rready      (mem_rready),
    .crd_valid       (crd_valid),
    .crd_ready       (crd_ready),
    .crd_data        (crd_data),
    .axil_awaddr     (axil_awaddr),
    .axil_awprot     (3'b000),
    .axil_awvalid    (axil_awvalid),
    .axil_awready    (axil_awready),
    .axil_wdata      (axil_wdata),
    .axil_wstrb      (4'hF),
    .axil_wvalid     (axil_wvalid),
    .axil_wready     (axil_wready),
    .axil_bresp      (axil_bresp),
    .axil_bvalid     (axil_bvalid),
    .axil_bready     (axil_bready),
    .axil_araddr     (axil_araddr),
    .axil_arprot     (3'b000),
    .axil_arvalid    (axil_arvalid),
    .axil_arready    (axil_arready),
    .axil_rdata      (axil_rdata),
    .axil_rresp      (axil_rresp),
    .axil_rvalid     (axil_rvalid),
    .axil_rready     (axil_rready)
  );

  // POOL READ PINS OF THE SLICES
  logic [SLICES-1:0] read_offered;
  logic [SLICES-1:0] read_taken;
  logic [SLICES-1:0] read_answered;

  assign read_offered[0] = dut.u_slice_nw.prd_req_valid;
  assign read_offered[1] = dut.u_slice_ne.prd_req_valid;
  assign read_offered[2] = dut.u_slice_sw.prd_req_valid;
  assign read_offered[3] = dut.u_slice_se.prd_req_valid;
  assign read_taken[0] = dut.u_slice_nw.prd_req_valid & dut.u_slice_nw.prd_req_ready;
  assign read_taken[1] = dut.u_slice_ne.prd_req_valid & dut.u_slice_ne.prd_req_ready;
  assign read_taken[2] = dut.u_slice_sw.prd_req_valid & dut.u_slice_sw.prd_req_ready;
  assign read_taken[3] = dut.u_slice_se.prd_req_valid & dut.u_slice_se.prd_req_ready;
  assign read_answered[0] = dut.u_slice_nw.prd_rsp_valid;
  assign read_answered[1] = dut.u_slice_ne.prd_rsp_valid;
  assign read_answered[2] = dut.u_slice_sw.prd_rsp_valid;
  assign read_answered[3] = dut.u_slice_se.prd_rsp_valid;

  // CLOCKS
  // clk_axil rises on every other rising edge of clk. Inputs change a quarter
  // period after a rising edge of clk, and outputs are read at four fifths of
  // the period, so every read sees the values that the next edge samples.
  longint cycle = 0;
  event   sample;

  initial begin
    #(PERIOD / 2.0);
    forever begin
      clk = 1;
      clk_axil = ~clk_axil;
      cycle++;
      #(PERIOD * 0.5);
      clk = 0;
      #(PERIOD * 0.3);
      ->sample;
      #(PERIOD * 0.2);
    end
  end

  task automatic drive_point();
    @(posedge clk);
    #(PERIOD / 4.0);
  endtask

  task automatic sample_point();
    @(sample);
  endtask

  // ERRORS
  int errors = 0;

  function automatic void fail(string message);
    errors++;
    $display("ERROR cycle %0d: %s", cycle, message);
  endfunction

  // AXI4-LITE MASTER
  // A handshake happens at a clk edge that is also a clk_axil rising edge,
  // which is the next edge whenever clk_axil is low at the sample point.
  task automatic lite_write(input logic [15:0] address, input logic [31:0] data);
    bit address_done;
    bit data_done;
    int waited;
    drive_point();
    axil_awaddr = address;
    axil_awvalid = 1;
    axil_wdata = data;
    axil_wvalid = 1;
    axil_bready = 1;
    address_done = 0;
    data_done = 0;
    waited = 0;
    while (!address_done || !data_done) begin
      sample_point();
      if (!clk_axil) begin
        address_done |= axil_awvalid & axil_awready;
        data_done |= axil_wvalid & axil_wready;
        drive_point();
        axil_awvalid = axil_awvalid & !address_done;
        axil_wvalid = axil_wvalid & !data_done;
      end
      if (++waited > 200) begin
        fail($sformatf("write to %h not taken", address));
        return;
      end
    end
    forever begin
      sample_point();
      if (!clk_axil && axil_bvalid) begin
        if (axil_bresp != RESP_OKAY)
          fail($sformatf("write to %h answered %0d", address, axil_bresp));
        break;
      end
      if (++waited > 400) begin
        fail($sformatf("write to %h never answered", address));
        return;
      end
    end
    drive_point();
    axil_bready = 0;
  endtask

  task automatic lite_read(input logic [15:0] address, output logic [31:0] data);
    int waited;
    drive_point();
    axil_araddr = address;
    axil_arvalid = 1;
    axil_rready = 1;
    waited = 0;
    data = '0;
    forever begin
      sample_point();
      if (!clk_axil && axil_arready) begin
        drive_point();
        axil_arvalid = 0;
        break;
      end
      if (++waited > 200) begin
        fail($sformatf("read of %h not taken", address));
        return;
      end
    end
    forever begin
      sample_point();
      if (!clk_axil && axil_rvalid) begin
        data = axil_rdata;
        if (axil_rresp != RESP_OKAY)
          fail($sformatf("read of %h answered %0d", address, axil_rresp));
        break;
      end
      if (++waited > 400) begin
        fail($sformatf("read of %h never answered", address));
        return;
      end
    end
    drive_point();
    axil_rready = 0;
  endtask

  // PRODUCERS
  // Flit data: slice, channel and serial number, so that order and content
  // can be checked at the output.
  int sent [SLICES];
  int to_send [SLICES];
  int channel_of [SLICES];

  function automatic logic [FLIT_W-1:0] flit(int slice, int channel, int serial);
    return {8'(slice), 8'(channel), 32'(serial), {26{8'(serial * 7 + slice)}}};
  endfunction

  always @(sample) begin
    for (int slice = 0; slice < SLICES; slice++) begin
      if (in_tvalid[slice] && in_tready[slice])
        sent[slice]++;
    end
    drive_point();
    for (int slice = 0; slice < SLICES; slice++) begin
      in_tvalid[slice] = sent[slice] < to_send[slice];
      in_tdest[slice] = CH_W'(channel_of[slice]);
      in_tdata[slice] = flit(slice, channel_of[slice], sent[slice]);
    end
  end

  // CONSUMERS AND CREDIT CHECK
  int received [SLICES];
  longint dequeues [SLICES][$];
  int credit_min [SLICES];
  int credit_max [SLICES];
  int credit_count [SLICES];

  always @(sample) begin
    if (rst_n) begin
      for (int slice = 0; slice < SLICES; slice++) begin
        if (out_tvalid[slice] && out_tready[slice]) begin
          if (out_tdata[slice] !== flit(slice, channel_of[slice], received[slice]) ||
              out_tdest[slice] !== CH_W'(channel_of[slice]))
            fail($sformatf("slice %0d gave flit %h on channel %0d, expected serial %0d",
                           slice, out_tdata[slice][FLIT_W-1 -: 48], out_tdest[slice], received[slice]));
          received[slice]++;
          dequeues[slice].push_back(cycle + 1);
        end
      end
      if (crd_valid && crd_ready) begin
        for (int slice = 0; slice < SLICES; slice++) begin
          logic [LANE_W-1:0] lane;
          lane = crd_data[slice * LANE_W +: LANE_W];
          if (lane[LANE_W-1]) begin
            if (dequeues[slice].size() == 0) begin
              fail($sformatf("credit on lane %0d with no dequeue", slice));
            end else begin
              int latency;
              latency = int'(cycle + 1 - dequeues[slice].pop_front());
              if (int'(lane[LANE_W-2:0]) != channel_of[slice])
                fail($sformatf("credit on lane %0d names channel %0d", slice, lane[LANE_W-2:0]));
              credit_min[slice] = (credit_count[slice] == 0 || latency < credit_min[slice]) ? latency : credit_min[slice];
              credit_max[slice] = (latency > credit_max[slice]) ? latency : credit_max[slice];
              credit_count[slice]++;
            end
          end
        end
      end
    end
  end

  // POOL READS AT THE SLICE PINS
  // Cycles from the first cycle a request is offered on the pins to the one
  // at whose end its response is loaded into the slice, in request order. A
  // request that the column leaves waiting counts from its first cycle.
  longint requests [SLICES][$];
  logic [SLICES-1:0] read_waiting;
  int read_min [SLICES];
  int read_max [SLICES];
  int read_count [SLICES];

  always @(sample) begin
    if (rst_n) begin
      for (int slice = 0; slice < SLICES; slice++) begin
        if (read_answered[slice]) begin
          if (requests[slice].size() == 0) begin
            fail($sformatf("pool response to slice %0d with no request", slice));
          end else begin
            int latency;
            latency = int'(cycle + 1 - requests[slice].pop_front());
            read_min[slice] = (read_count[slice] == 0 || latency < read_min[slice]) ? latency : read_min[slice];
            read_max[slice] = (latency > read_max[slice]) ? latency : read_max[slice];
            read_count[slice]++;
          end
        end
        if (read_offered[slice] && !read_waiting[slice])
          requests[slice].push_back(cycle + 1);
        read_waiting[slice] = read_offered[slice] && !read_taken[slice];
      end
    end else begin
      read_waiting = '0;
    end
  end

  // PHASES
  task automatic wait_until_sent(string what);
    int waited;
    waited = 0;
    while (sent[0] < to_send[0] || sent[1] < to_send[1] || sent[2] < to_send[2] || sent[3] < to_send[3]) begin
      sample_point();
      if (++waited > 2000) begin
        fail($sformatf("%s: inputs still blocked", what));
        return;
      end
    end
  endtask

  task automatic wait_until_received(string what);
    int waited;
    waited = 0;
    while (received[0] < to_send[0] || received[1] < to_send[1] || received[2] < to_send[2]
           || received[3] < to_send[3]) begin
      sample_point();
      if (++waited > 2000) begin
        fail($sformatf("%s: outputs still short of flits", what));
        return;
      end
    end
  endtask

  // Each phase fills one pool channel on the listed slices while their
  // outputs are stalled, then releases them together. More flits may follow
  // the release, so that pool writes meet the reads.
  task automatic pool_phase(string name, logic [SLICES-1:0] slices, int channel, int tenant, int more);
    logic [31:0] latency;
    for (int slice = 0; slice < SLICES; slice++) begin
      if (slices[slice]) begin
        lite_write(ADDR_CH_CFG + 16'(slice * 'h200 + channel * 8), 32'(tenant << 8));
        channel_of[slice] = channel;
        sent[slice] = 0;
        received[slice] = 0;
      end
    end
    drive_point();
    for (int slice = 0; slice < SLICES; slice++)
      if (slices[slice])
        to_send[slice] = FLITS;
    wait_until_sent(name);
    repeat (40)
      sample_point();
    drive_point();
    out_tready = slices;
    for (int slice = 0; slice < SLICES; slice++)
      if (slices[slice])
        to_send[slice] = FLITS + more;
    wait_until_received(name);
    repeat (40)
      sample_point();
    lite_read(ADDR_POOL_LAT_MAX, latency);
    $display("FIGURE pool_lat_max %s %0d", name, latency);
  endtask

  initial begin
    logic [31:0] data;
    int seed;
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    for (int slice = 0; slice < SLICES; slice++) begin
      sent[slice] = 0;
      to_send[slice] = 0;
      received[slice] = 0;
      channel_of[slice] = 0;
      credit_count[slice] = 0;
      credit_max[slice] = 0;
      read_count[slice] = 0;
      read_max[slice] = 0;
    end

    // Both resets are released in a clk cycle that ends on a clk_axil edge,
    // so that the two sides see the release at the same edge.
    repeat (16)
      drive_point();
    while (clk_axil)
      drive_point();
    rst_n = 1;
    rst_axil_n = 1;
    repeat (4)
      drive_point();

    // CONFIGURATION
    // No local segments for the channels used, so every flit goes to the pool.
    for (int tenant = 1; tenant < 3; tenant++)
      lite_write(ADDR_TENANT_QUOTA + 16'(4 * tenant), 32'(64));
    lite_write(ADDR_CTRL, 32'h1);

    pool_phase("one_slice", 4'b0001, 4, 1, 0);
    pool_phase("four_slices", 4'b1111, 9, 2, FLITS);

    for (int slice = 0; slice < SLICES; slice++) begin
      if (dequeues[slice].size() != 0)
        fail($sformatf("slice %0d: %0d dequeues without credit", slice, dequeues[slice].size()));
      if (requests[slice].size() != 0)
        fail($sformatf("slice %0d: %0d pool reads without response", slice, requests[slice].size()));
      $display("FIGURE credit slice %0d count %0d min %0d max %0d", slice, credit_count[slice], credit_min[slice],
               credit_max[slice]);
      $display("FIGURE pool_pins slice %0d count %0d min %0d max %0d", slice, read_count[slice], read_min[slice],
               read_max[slice]);
    end
    $display("LATENCY DONE cycles %0d errors %0d seed %0d", cycle, errors, seed);
    $finish;
  end

  initial begin
    #(PERIOD * WATCHDOG);
    $display("ERROR watchdog after %0d cycles", WATCHDOG);
    $display("LATENCY DONE cycles %0d errors %0d", cycle, errors + 1);
    $finish;
  end

endmodule
