// Self-checking top-level testbench of mastic_cbuf.
module cbuf_tb;
  import cbuf_pkg::*;
  timeunit 1ns;
  timeprecision 1ps;

  localparam int PORTS = SLICES;
  localparam int READY_OFF = 0;
  localparam int READY_ON = 1;
  localparam int READY_RANDOM = 2;

  // REGISTER MAP
  localparam logic [15:0] ADDR_CTRL = 16'h0000;
  localparam logic [15:0] ADDR_STATUS = 16'h0004;
  localparam logic [15:0] ADDR_RING_BASE_LO = 16'h0008;
  localparam logic [15:0] ADDR_RING_BASE_HI = 16'h000C;
  localparam logic [15:0] ADDR_RING_CFG = 16'h0010;
  localparam logic [15:0] ADDR_POOL_LAT_MAX = 16'h0014;
  localparam logic [15:0] ADDR_TENANT_QUOTA = 16'h0100;
  localparam logic [15:0] ADDR_TENANT_USED = 16'h0120;
  localparam logic [15:0] ADDR_CH_CFG = 16'h1000;
  localparam logic [15:0] ADDR_CH_STATUS = 16'h1004;

  localparam int KIND_NONE = 0;
  localparam int KIND_CTRL = 1;
  localparam int KIND_STATUS = 2;
  localparam int KIND_RING_BASE_LO = 3;
  localparam int KIND_RING_BASE_HI = 4;
  localparam int KIND_RING_CFG = 5;
  localparam int KIND_POOL_LAT_MAX = 6;
  localparam int KIND_TENANT_QUOTA = 7;
  localparam int KIND_TENANT_USED = 8;
  localparam int KIND_CH_CFG = 9;
  localparam int KIND_CH_STATUS = 10;

  localparam int STATUS_WERR = 8;
  localparam int STATUS_RERR = 9;

  // Bounds from the requirements and the interface specification
  localparam int CREDIT_BOUND = 7;
  localparam int CREDIT_NOMINAL = 3;
  localparam int CREDIT_QUIET = 32;
  localparam int CREDIT_AFTER_STALL = 24;
  localparam int POOL_READ_BOUND = 9;
  localparam int POOL_READ_MIN = 4;
  localparam int POOL_WRITE_WAIT = 5;                 // a waiting write is granted once in five cycles
  localparam int POOL_WRITE_FILL = 8;                 // flits taken before the write queue is full
  localparam int POOL_WRITE_SLACK = 10;
  localparam int POOL_BACKLOG = 100;                  // flits that each slice reads while the writes wait
  // Bound on the return to one flit a cycle after a spill
  localparam int SPILL_LATENCY = 8;                   // memory latency with 4 cycles of delay at most
  localparam int SPILL_BURST = 16;                    // flits in DRAM after the burst
  localparam int SPILL_CHANNELS = 4;                  // one channel of each slice in SPILL mode
  localparam int SPILL_SETTLE = SPILL_LATENCY + 300
                                + (SPILL_BURST + 3) / 4 * (4 * SPILL_LATENCY + 10 * SPILL_CHANNELS + 80);
  localparam int SPILL_WINDOW = 4000;
  localparam int RING_FLITS = 16;                     // ring size at RING_LOG2 4
  localparam int SPILL_RATE_MIN = 990;                // flits per 1000 cycles each way once SPILL has ended
  localparam int TAKE_WAIT = 300;                     // most cycles between two flits that the capacity covers
  // Spill at the release of the last refilled segment
  localparam int RELEASE_R_DELAY = 198;               // 200 cycles from AR to the first R beat
  localparam int RELEASE_B_DELAY = 19;                // 20 cycles from the last W beat to B
  localparam int RELEASE_OFFSETS = 40;
  localparam int RELEASE_READY = 77;                  // output ready again, cycles after the first R beat
  // Return to one flit a cycle after a burst into the pool
  localparam int POOL_BURST = 100;                    // flits taken with the output stalled
  localparam int POOL_LOCAL = 64;                     // flits that a local quota of 16 segments covers
  localparam int POOL_SETTLE = 3000;                  // cycles from the output's release to the window
  localparam int POOL_WINDOW = 10000;
  localparam int POOL_STRETCH = 100;                  // cycles in a row with a flit in and out
  localparam int POOL_RATE_MIN = SPILL_RATE_MIN;
  localparam int POOL_RETURN = 100;                   // cycles from the output's release to full rate
  localparam int POOL_RETURN_BANK = 1;                // added for each flit held in the bank
  localparam int POOL_RETURN_POOL = 4;                // added for each flit held in the pool

  // CLOCKS AND RESETS
  real  period_ns = 1.1765;
  logic clk = 0;
  logic clk_axil = 0;
  logic rst_n = 0;
  logic rst_axil_n = 0;

  // FABRIC PORTS
  logic [PORTS-1:0]             in_tvalid = '0;
  logic [PORTS-1:0]             in_tready;
  logic [PORTS-1:0][FLIT_W-1:0] in_tdata = '0;
  logic [PORTS-1:0][CH_W-1:0]   in_tdest = '0;
  logic [PORTS-1:0]             out_tvalid;
  logic [PORTS-1:0]             out_tready = '0;
  logic [PORTS-1:0][FLIT_W-1:0] out_tdata;
  logic [PORTS-1:0][CH_W-1:0]   out_tdest;

  // MEMORY PORT
  logic [MEM_ID_W-1:0]   mem_awid;
  logic [MEM_ADDR_W-1:0] mem_awaddr;
  logic [7:0]            mem_awlen;
  logic [2:0]            mem_awsize;
  logic [1:0]            mem_awburst;
  logic                  mem_awlock;
  logic [3:0]            mem_awcache;
  logic [2:0]            mem_awprot;
  logic                  mem_awvalid;
  logic                  mem_awready;
  logic [FLIT_W-1:0]     mem_wdata;
  logic [MEM_STRB_W-1:0] mem_wstrb;
  logic                  mem_wlast;
  logic                  mem_wvalid;
  logic                  mem_wready;
  logic [MEM_ID_W-1:0]   mem_bid;
  logic [1:0]            mem_bresp;
  logic                  mem_bvalid;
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
  logic                  mem_arready;
  logic [MEM_ID_W-1:0]   mem_rid;
  logic [FLIT_W-1:0]     mem_rdata;
  logic [1:0]            mem_rresp;
  logic                  mem_rlast;
  logic                  mem_rvalid;
  logic                  mem_rready;

  // CREDIT PORT
  logic        crd_valid;
  logic        crd_ready = 1;
  logic [31:0] crd_data;

  // AXI4-LITE PORT
  logic [LITE_ADDR_W-1:0] axil_awaddr = '0;
  logic [2:0]             axil_awprot = '0;
  logic                   axil_awvalid = 0;
  logic                   axil_awready;
  logic [LITE_DATA_W-1:0] axil_wdata = '0;
  logic [3:0]             axil_wstrb = '0;
  logic                   axil_wvalid = 0;
  logic                   axil_wready;
  logic [1:0]             axil_bresp;
  logic                   axil_bvalid;
  logic                   axil_bready = 0;
  logic [LITE_ADDR_W-1:0] axil_araddr = '0;
  logic [2:0]             axil_arprot = '0;
  logic                   axil_arvalid = 0;
  logic                   axil_arready;
  logic [LITE_DATA_W-1:0] axil_rdata;
  logic [1:0]             axil_rresp;
  logic                   axil_rvalid;
  logic                   axil_rready = 0;

  // SCAN
  logic [SCAN_W-1:0] scan_out;

  // DESIGN
  mastic_cbuf dut (
    .clk              (clk),
    .clk_axil         (clk_axil),
    .rst_n            (rst_n),
    .rst_axil_n       (rst_axil_n),
    .scan_en          (1'b0),
    .scan_in          ({SCAN_W{1'b0}}),
    .scan_out         (scan_out),
    .fab0_in_tvalid   (in_tvalid[0]),
    .fab0_in_tready   (in_tready[0]),
    .fab0_in_tdata    (in_tdata[0]),
    .fab0_in_tdest    (in_tdest[0]),
    .fab0_out_tvalid  (out_tvalid[0]),
    .fab0_out_tready  (out_tready[0]),
    .fab0_out_tdata   (out_tdata[0]),
    .fab0_out_tdest   (out_tdest[0]),
    .fab1_in_tvalid   (in_tvalid[1]),
    .fab1_in_tready   (in_tready[1]),
    .fab1_in_tdata    (in_tdata[1]),
    .fab1_in_tdest    (in_tdest[1]),
    .fab1_out_tvalid  (out_tvalid[1]),
    .fab1_out_tready  (out_tready[1]),
    .fab1_out_tdata   (out_tdata[1]),
    .fab1_out_tdest   (out_tdest[1]),
    .fab2_in_tvalid   (in_tvalid[2]),
    .fab2_in_tready   (in_tready[2]),
    .fab2_in_tdata    (in_tdata[2]),
    .fab2_in_tdest    (in_tdest[2]),
    .fab2_out_tvalid  (out_tvalid[2]),
    .fab2_out_tready  (out_tready[2]),
    .fab2_out_tdata   (out_tdata[2]),
    .fab2_out_tdest   (out_tdest[2]),
    .fab3_in_tvalid   (in_tvalid[3]),
    .fab3_in_tready   (in_tready[3]),
    .fab3_in_tdata    (in_tdata[3]),
    .fab3_in_tdest    (in_tdest[3]),
    .fab3_out_tvalid  (out_tvalid[3]),
    .fab3_out_tready  (out_tready[3]),
    .fab3_out_tdata   (out_tdata[3]),
    .fab3_out_tdest   (out_tdest[3]),
    .mem_awid         (mem_awid),
    .mem_awaddr       (mem_awaddr),
    .mem_awlen        (mem_awlen),
    .mem_awsize       (mem_awsize),
    .mem_awburst      (mem_awburst),
    .mem_awlock       (mem_awlock),
    .mem_awcache      (mem_awcache),
    .mem_awprot       (mem_awprot),
    .mem_awvalid      (mem_awvalid),
    .mem_awready      (mem_awready),
    .mem_wdata        (mem_wdata),
    .mem_wstrb        (mem_wstrb),
    .mem_wlast        (mem_wlast),
    .mem_wvalid       (mem_wvalid),
    .mem_wready       (mem_wready),
    .mem_bid          (mem_bid),
    .mem_bresp        (mem_bresp),
    .mem_bvalid       (mem_bvalid),
    .mem_bready       (mem_bready),
    .mem_arid         (mem_arid),
    .mem_araddr       (mem_araddr),
    .mem_arlen        (mem_arlen),
    .mem_arsize       (mem_arsize),
    .mem_arburst      (mem_arburst),
    .mem_arlock       (mem_arlock),
    .mem_arcache      (mem_arcache),
    .mem_arprot       (mem_arprot),
    .mem_arvalid      (mem_arvalid),
    .mem_arready      (mem_arready),
    .mem_rid          (mem_rid),
    .mem_rdata        (mem_rdata),
    .mem_rresp        (mem_rresp),
    .mem_rlast        (mem_rlast),
    .mem_rvalid       (mem_rvalid),
    .mem_rready       (mem_rready),
    .crd_valid        (crd_valid),
    .crd_ready        (crd_ready),
    .crd_data         (crd_data),
    .axil_awaddr      (axil_awaddr),
    .axil_awprot      (axil_awprot),
    .axil_awvalid     (axil_awvalid),
    .axil_awready     (axil_awready),
    .axil_wdata       (axil_wdata),
    .axil_wstrb       (axil_wstrb),
    .axil_wvalid      (axil_wvalid),
    .axil_wready      (axil_wready),
    .axil_bresp       (axil_bresp),
    .axil_bvalid      (axil_bvalid),
    .axil_bready      (axil_bready),
    .axil_araddr      (axil_araddr),
    .axil_arprot      (axil_arprot),
    .axil_arvalid     (axil_arvalid),
    .axil_arready     (axil_arready),
    .axil_rdata       (axil_rdata),
    .axil_rresp       (axil_rresp),
    .axil_rvalid      (axil_rvalid),
    .axil_rready      (axil_rready)
  );

  // MEMORY MODEL
  logic                  ring_valid = 0;
  logic [MEM_ADDR_W-1:0] ring_base = '0;
  int                    ring_log2 = 4;
  int                    mem_aw_ready_pct = 100;
  int                    mem_w_ready_pct = 100;
  int                    mem_ar_ready_pct = 100;
  int                    mem_b_delay_min = 0;
  int                    mem_b_delay_max = 2;
  int                    mem_r_delay_min = 0;
  int                    mem_r_delay_max = 2;
  int                    mem_r_gap_pct = 0;
  logic                  mem_r_hold = 0;
  int                    mem_b_error_pct = 0;
  int                    mem_r_error_pct = 0;
  int                    mem_errors;
  int                    mem_write_beats;
  int                    mem_read_beats;
  int                    mem_write_errors;
  int                    mem_read_errors;
  logic                  mem_idle;

  cbuf_tb_memory memory (
    .clk          (clk),
    .rst_n        (rst_n),
    .awid         (mem_awid),
    .awaddr       (mem_awaddr),
    .awlen        (mem_awlen),
    .awsize       (mem_awsize),
    .awburst      (mem_awburst),
    .awlock       (mem_awlock),
    .awcache      (mem_awcache),
    .awprot       (mem_awprot),
    .awvalid      (mem_awvalid),
    .awready      (mem_awready),
    .wdata        (mem_wdata),
    .wstrb        (mem_wstrb),
    .wlast        (mem_wlast),
    .wvalid       (mem_wvalid),
    .wready       (mem_wready),
    .bid          (mem_bid),
    .bresp        (mem_bresp),
    .bvalid       (mem_bvalid),
    .bready       (mem_bready),
    .arid         (mem_arid),
    .araddr       (mem_araddr),
    .arlen        (mem_arlen),
    .arsize       (mem_arsize),
    .arburst      (mem_arburst),
    .arlock       (mem_arlock),
    .arcache      (mem_arcache),
    .arprot       (mem_arprot),
    .arvalid      (mem_arvalid),
    .arready      (mem_arready),
    .rid          (mem_rid),
    .rdata        (mem_rdata),
    .rresp        (mem_rresp),
    .rlast        (mem_rlast),
    .rvalid       (mem_rvalid),
    .rready       (mem_rready),
    .ring_valid   (ring_valid),
    .ring_base    (ring_base),
    .ring_log2    (ring_log2),
    .aw_ready_pct (mem_aw_ready_pct),
    .w_ready_pct  (mem_w_ready_pct),
    .ar_ready_pct (mem_ar_ready_pct),
    .b_delay_min  (mem_b_delay_min),
    .b_delay_max  (mem_b_delay_max),
    .r_delay_min  (mem_r_delay_min),
    .r_delay_max  (mem_r_delay_max),
    .r_gap_pct    (mem_r_gap_pct),
    .r_hold       (mem_r_hold),
    .b_error_pct  (mem_b_error_pct),
    .r_error_pct  (mem_r_error_pct),
    .errors       (mem_errors),
    .write_beats  (mem_write_beats),
    .read_beats   (mem_read_beats),
    .write_errors (mem_write_errors),
    .read_errors  (mem_read_errors),
    .idle         (mem_idle)
  );

  // RUN CONTROL
  string  test_name = "workload";
  int     seed = 1;
  int     max_errors = 10;
  int     error_count = 0;
  int     memory_errors_seen = 0;
  longint watchdog_cycles = 200000;
  longint cycle = 0;
  bit     finished = 0;

  function automatic void finish_fail();
    if (finished)
      return;
    finished = 1;
    $display("BENCH FAIL (%0d errors, test %s, cycle %0d)", error_count, test_name, cycle);
    $finish;
  endfunction

  function automatic void fail(string message);
    error_count++;
    if (error_count <= max_errors)
      $display("ERROR cycle %0d: %s", cycle, message);
    if (error_count >= max_errors)
      finish_fail();
  endfunction

  function automatic bit chance(int percent);
    return ($urandom_range(99) < percent);
  endfunction

  // Tasks change design inputs a quarter period after the edge. Verilator applies a
  // non-blocking assignment of a task before the design's flip-flops sample, so an
  // assignment at the edge would race them.
  task automatic drive_point();
    #(period_ns / 4.0);
  endtask

  // SCOREBOARD
  typedef struct {
    int     channel;
    longint cycle;
    longint lows;                                   // crd_ready low cycles before the dequeue
  } credit_t;

  logic [FLIT_W-1:0] expected [PORTS][CHANNELS][$];
  credit_t           credits [PORTS][$];
  int                sent [PORTS][CHANNELS];         // since rst_n
  int                received [PORTS][CHANNELS];
  longint            in_count [PORTS];
  longint            out_count [PORTS];
  logic [31:0]       flit_id = 0;

  // PRODUCERS
  int               direct [PORTS][$];              // channels of flits queued by a test
  int               direct_gap_pct [PORTS];
  bit               presenting [PORTS];
  int               generate_left [PORTS];          // -1 for no limit
  int               generate_pct [PORTS];
  logic [CHANNELS-1:0] generate_mask [PORTS];
  int               generate_next [PORTS];
  int               limit [PORTS][CHANNELS];
  bit               enable_off = 1;                 // CTRL.ENABLE is known to be 0

  // CONSUMERS
  int               ready_mode [PORTS];
  int               ready_pct [PORTS];
  int               ready_budget [PORTS];           // -1 for no limit
  int               streak [PORTS];
  int               streak_max [PORTS];
  logic [PORTS-1:0] out_last_valid = '0;
  logic [PORTS-1:0] out_last_ready = '0;
  logic [PORTS-1:0][FLIT_W-1:0] out_last_data;
  logic [PORTS-1:0][CH_W-1:0] out_last_dest;

  // CREDITS
  int          credit_mode = READY_ON;
  int          credit_pct = 100;
  longint      credit_last_low = -1000;
  longint      credit_lows = 0;
  int          credit_worst = 0;                    // over dequeues where the bound applies
  int          credit_bound_checked = 0;
  longint      credit_messages = 0;
  logic        credit_last_valid = 0;
  logic        credit_last_ready = 0;
  logic [31:0] credit_last_data;

  // WINDOW
  bit     window_open = 0;
  longint window_cycles = 0;
  longint window_in [PORTS];
  longint window_out [PORTS];
  int     both_streak [PORTS];                      // cycles in a row with a flit in and out
  longint full_rate_from [PORTS] = '{default: -1};  // first cycle of the first POOL_STRETCH of them

  // RESET STATE
  logic rst_last = 0;
  bit   reset_seen = 0;

  // FLITS
  function automatic logic [FLIT_W-1:0] make_flit(int port, int channel);
    logic [FLIT_W-1:0] data;
    flit_id++;
    for (int word = 0; word < FLIT_W / 32; word++)
      data[word * 32 +: 32] = $urandom;
    data[7:0] = 8'(port * CHANNELS + channel);              // block-wide channel
    data[39:8] = flit_id;
    return data;
  endfunction

  function automatic string describe_flit(logic [FLIT_W-1:0] data);
    int port;
    int channel;
    if (data == '0)
      return "all zero";
    port = int'(data[7:0]) / CHANNELS;
    channel = int'(data[7:0]) % CHANNELS;
    if (port >= PORTS)
      return "not a flit of this bench";
    foreach (expected[port][channel][index])
      if (expected[port][channel][index] === data)
        return $sformatf("flit %0d of slice %0d channel %0d, %0d places later", data[39:8], port, channel, index);
    return $sformatf("tag of flit %0d of slice %0d channel %0d, not held", data[39:8], port, channel);
  endfunction

  function automatic int outstanding(int port, int channel);
    return expected[port][channel].size();
  endfunction

  function automatic void clear_scoreboard();
    for (int port = 0; port < PORTS; port++) begin
      for (int channel = 0; channel < CHANNELS; channel++) begin
        expected[port][channel].delete();
        sent[port][channel] = 0;
        received[port][channel] = 0;
      end
      credits[port].delete();
    end
  endfunction

  // CORE CLOCK MONITOR AND DRIVERS
  always @(posedge clk) begin
    bit rst_now;
    bit in_reset;
    bit after_reset_edge;
    bit live;
    bit steady;
    rst_now = rst_n;
    in_reset = reset_seen && !rst_now && !rst_last;
    after_reset_edge = reset_seen && !rst_last;
    live = reset_seen && rst_last;
    steady = live && rst_now;

    // INPUT PORTS
    for (int port = 0; port < PORTS; port++) begin
      if (in_reset && in_tready[port] !== 1'b0)
        fail($sformatf("fab%0d_in_tready high while rst_n is asserted", port));
      if (reset_seen && !in_reset && enable_off && in_tready[port] !== 1'b0)
        fail($sformatf("fab%0d_in_tready high while CTRL.ENABLE is 0", port));
      if (reset_seen && in_tvalid[port] && in_tready[port]) begin
        int channel;
        channel = int'(in_tdest[port]);
        if (in_reset)
          fail($sformatf("fab%0d_in took a flit while rst_n is asserted", port));
        else begin
          expected[port][channel].push_back(in_tdata[port]);
          sent[port][channel]++;
          in_count[port]++;
          if (window_open)
            window_in[port]++;
        end
        presenting[port] = 0;
        in_tvalid[port] <= 0;
      end
    end

    // OUTPUT PORTS
    for (int port = 0; port < PORTS; port++) begin
      bit taken;
      taken = 0;
      if (after_reset_edge && out_tvalid[port] !== 1'b0)
        fail($sformatf("fab%0d_out_tvalid high while rst_n is asserted", port));
      if (live) begin
        if (steady && out_last_valid[port] && !out_last_ready[port]
            && (out_tvalid[port] !== 1'b1 || out_tdata[port] !== out_last_data[port] || out_tdest[port] !== out_last_dest[port]))
          fail($sformatf("fab%0d_out withdrew or changed a flit before its handshake", port));
        if (out_tvalid[port] === 1'b1) begin
          int channel;
          channel = int'(out_tdest[port]);
          if (expected[port][channel].size() == 0)
            fail($sformatf("fab%0d_out offers a flit on channel %0d, which holds none", port, channel));
          else if (out_tdata[port] !== expected[port][channel][0])
            fail($sformatf("fab%0d_out channel %0d flit %0d: data %h, expected flit %0d (%0s)",
                           port, channel, received[port][channel], out_tdata[port][39:0],
                           expected[port][channel][0][39:8], describe_flit(out_tdata[port])));
          if (out_tready[port]) begin
            credit_t credit;
            taken = 1;
            if (expected[port][channel].size() > 0)
              void'(expected[port][channel].pop_front());
            received[port][channel]++;
            out_count[port]++;
            if (window_open)
              window_out[port]++;
            credit.channel = channel;
            credit.cycle = cycle;
            credit.lows = credit_lows;
            credits[port].push_back(credit);
            if (ready_budget[port] > 0)
              ready_budget[port]--;
          end
        end
      end
      streak[port] = taken ? streak[port] + 1 : 0;
      if (streak[port] > streak_max[port])
        streak_max[port] = streak[port];
      out_last_valid[port] = out_tvalid[port];
      out_last_ready[port] = out_tready[port];
      out_last_data[port] = out_tdata[port];
      out_last_dest[port] = out_tdest[port];
    end

    // FULL RATE
    for (int port = 0; port < PORTS; port++) begin
      if (live && in_tvalid[port] && in_tready[port] === 1'b1 && out_tvalid[port] === 1'b1 && out_tready[port])
        both_streak[port]++;
      else
        both_streak[port] = 0;
      if (both_streak[port] == POOL_STRETCH && full_rate_from[port] < 0)
        full_rate_from[port] = cycle - (POOL_STRETCH - 1);
    end

    // CREDIT PORT
    if (after_reset_edge && crd_valid !== 1'b0)
      fail("crd_valid high while rst_n is asserted");
    if (live) begin
      if (steady && credit_last_valid && !credit_last_ready && (crd_valid !== 1'b1 || crd_data !== credit_last_data))
        fail("credit message withdrawn or changed before crd_ready");
      if (crd_valid === 1'b1) begin
        bit any_lane;
        any_lane = 0;
        for (int port = 0; port < PORTS; port++) begin
          logic [LANE_W-1:0] lane;
          lane = crd_data[port * LANE_W +: LANE_W];
          if (lane[LANE_W-1]) begin
            any_lane = 1;
            if (credits[port].size() == 0)
              fail($sformatf("credit lane %0d carries channel %0d with no dequeue pending", port, lane[LANE_W-2:0]));
            else if (int'(lane[LANE_W-2:0]) != credits[port][0].channel)
              fail($sformatf("credit lane %0d carries channel %0d, expected channel %0d",
                             port, lane[LANE_W-2:0], credits[port][0].channel));
          end
        end
        if (!any_lane)
          fail($sformatf("crd_valid high with no lane valid (%h)", crd_data));
        if (crd_ready) begin
          credit_messages++;
          for (int port = 0; port < PORTS; port++) begin
            if (crd_data[port * LANE_W + LANE_W - 1] && credits[port].size() > 0) begin
              credit_t credit;
              int latency;
              longint lows;
              credit = credits[port].pop_front();
              latency = int'(cycle - credit.cycle);
              lows = credit_lows - credit.lows;
              if (credit_last_low < credit.cycle - CREDIT_QUIET) begin
                credit_bound_checked++;
                if (latency > credit_worst)
                  credit_worst = latency;
                if (latency > CREDIT_BOUND)
                  fail($sformatf("credit of slice %0d channel %0d took %0d cycles, bound %0d",
                                 port, credit.channel, latency, CREDIT_BOUND));
                else if (latency != CREDIT_NOMINAL)
                  fail($sformatf("credit of slice %0d channel %0d took %0d cycles with crd_ready high, expected %0d",
                                 port, credit.channel, latency, CREDIT_NOMINAL));
              end else if (latency > CREDIT_NOMINAL + CREDIT_AFTER_STALL + int'(lows)) begin
                fail($sformatf("credit of slice %0d channel %0d took %0d cycles across %0d stalled cycles",
                               port, credit.channel, latency, lows));
              end
            end
          end
        end
      end else if (crd_valid !== 1'b0) begin
        fail("crd_valid unknown");
      end
    end
    credit_last_valid = crd_valid;
    credit_last_ready = crd_ready;
    credit_last_data = crd_data;
    if (!crd_ready) begin
      credit_last_low = cycle;
      credit_lows++;
    end

    // MEMORY MODEL
    if (mem_errors > memory_errors_seen) begin
      error_count += mem_errors - memory_errors_seen;
      memory_errors_seen = mem_errors;
      if (error_count >= max_errors)
        finish_fail();
    end

    // RESET. Flits and credits held in the block are lost.
    if (!rst_now) begin
      clear_scoreboard();
      enable_off = 1;
      ring_valid <= 0;
    end
    if (!rst_now)
      reset_seen = 1;

    // WINDOW
    if (window_open)
      window_cycles++;

    // NEXT INPUTS
    for (int port = 0; port < PORTS; port++) begin
      if (!presenting[port]) begin
        int channel;
        channel = -1;
        if (direct[port].size() > 0) begin
          if (!chance(direct_gap_pct[port]))
            channel = direct[port].pop_front();
        end else if (generate_left[port] != 0 && chance(generate_pct[port])) begin
          for (int step = 0; step < CHANNELS; step++) begin
            int candidate;
            candidate = (generate_next[port] + step) % CHANNELS;
            if (channel < 0 && generate_mask[port][candidate] && outstanding(port, candidate) < limit[port][candidate])
              channel = candidate;
          end
          if (channel >= 0) begin
            generate_next[port] = (channel + 1) % CHANNELS;
            if (generate_left[port] > 0)
              generate_left[port]--;
          end
        end
        if (channel >= 0) begin
          presenting[port] = 1;
          in_tvalid[port] <= 1;
          in_tdest[port] <= CH_W'(channel);
          in_tdata[port] <= make_flit(port, channel);
        end
      end
      case (ready_mode[port])
        READY_ON:
          out_tready[port] <= (ready_budget[port] != 0);
        READY_RANDOM:
          out_tready[port] <= (ready_budget[port] != 0) && chance(ready_pct[port]);
        default:
          out_tready[port] <= 0;
      endcase
    end
    case (credit_mode)
      READY_ON:
        crd_ready <= 1;
      READY_RANDOM:
        crd_ready <= chance(credit_pct);
      default:
        crd_ready <= 0;
    endcase

    rst_last = rst_now;
    cycle++;
  end

  // AXI4-LITE MONITOR
  int   lite_ready_mode = READY_ON;
  int   lite_ready_pct = 100;
  int   lite_skew = 0;
  int   lite_aw_taken = 0;
  int   lite_w_taken = 0;
  int   lite_b_seen = 0;
  int   lite_ar_taken = 0;
  int   lite_r_seen = 0;
  int   lite_writes_taken = 0;                      // writes with AW and W both taken, for tests
  int   lite_reads_taken = 0;
  int   lite_slverr_after_reset = 0;
  int   lite_dropped = 0;                           // taken, then dropped by rst_axil_n
  int   lite_take_edges = 0;                        // clk_axil edges from offer to take, longest
  logic lite_rst_last = 0;
  logic lite_rst_axil_last = 0;
  logic lite_last_bvalid = 0;
  logic lite_last_bready = 0;
  logic [1:0] lite_last_bresp;
  logic lite_last_rvalid = 0;
  logic lite_last_rready = 0;
  logic [1:0] lite_last_rresp;
  logic [31:0] lite_last_rdata;
  longint lite_cycle = 0;

  always @(posedge clk_axil) begin
    bit in_reset;
    bit valid_cut;
    bit live;
    bit answering;
    bit steady;
    int writes;
    in_reset = reset_seen && ((!rst_n && !lite_rst_last) || (!rst_axil_n && !lite_rst_axil_last));
    // rst_n cuts the response valids directly, so a response held through a core reset
    // may be taken at the edge that first samples rst_n high.
    valid_cut = reset_seen && (!rst_n || !lite_rst_axil_last);
    live = reset_seen && lite_rst_last && lite_rst_axil_last;
    answering = reset_seen && rst_n && lite_rst_axil_last;
    steady = live && rst_n && rst_axil_n;

    // RESET STATE
    if (in_reset && (axil_awready !== 1'b0 || axil_wready !== 1'b0 || axil_arready !== 1'b0))
      fail("AXI4-Lite ready high while a reset is asserted");
    if (valid_cut && (axil_bvalid !== 1'b0 || axil_rvalid !== 1'b0))
      fail("AXI4-Lite response valid high while a reset is asserted");

    // HELD RESPONSES
    if (steady && lite_last_bvalid && !lite_last_bready && (axil_bvalid !== 1'b1 || axil_bresp !== lite_last_bresp))
      fail("write response withdrawn or changed before bready");
    if (steady && lite_last_rvalid && !lite_last_rready
        && (axil_rvalid !== 1'b1 || axil_rresp !== lite_last_rresp || axil_rdata !== lite_last_rdata))
      fail("read response withdrawn or changed before rready");

    // REQUESTS AND RESPONSES
    if (reset_seen && !in_reset) begin
      if (axil_awvalid && axil_awready)
        lite_aw_taken++;
      if (axil_wvalid && axil_wready)
        lite_w_taken++;
      if (axil_arvalid && axil_arready)
        lite_ar_taken++;
    end
    writes = (lite_aw_taken < lite_w_taken) ? lite_aw_taken : lite_w_taken;
    if (answering && axil_bvalid === 1'b1 && lite_b_seen >= writes)
      fail("write response without a write request");
    if (answering && axil_rvalid === 1'b1 && lite_r_seen >= lite_ar_taken)
      fail("read response without a read request");
    if (answering && axil_bvalid && axil_bready)
      lite_b_seen++;
    if (answering && axil_rvalid && axil_rready)
      lite_r_seen++;

    // A reset of the AXI4-Lite side drops every transaction in progress.
    if (!rst_axil_n) begin
      lite_aw_taken = 0;
      lite_w_taken = 0;
      lite_b_seen = 0;
      lite_ar_taken = 0;
      lite_r_seen = 0;
    end

    lite_last_bvalid = axil_bvalid;
    lite_last_bready = axil_bready;
    lite_last_bresp = axil_bresp;
    lite_last_rvalid = axil_rvalid;
    lite_last_rready = axil_rready;
    lite_last_rresp = axil_rresp;
    lite_last_rdata = axil_rdata;

    if (!rst_axil_n) begin
      axil_bready <= 0;
      axil_rready <= 0;
    end else begin
      axil_bready <= (lite_ready_mode == READY_ON) || chance(lite_ready_pct);
      axil_rready <= (lite_ready_mode == READY_ON) || chance(lite_ready_pct);
    end
    lite_rst_last = rst_n;
    lite_rst_axil_last = rst_axil_n;
    lite_cycle++;
  end

  // AXI4-LITE MASTER
  // A transaction is marked reset_hit when rst_n is sampled low between its request being taken
  // and its response, so that the response must be SLVERR.
  task automatic lite_write(input logic [15:0] address, input logic [31:0] data, input logic [3:0] strobe,
                            input bit aligned, output logic [1:0] response, output bit answered,
                            output bit reset_hit);
    bit aw_done;
    bit w_done;
    bit dropped;
    int aw_wait;
    int w_wait;
    aw_done = 0;
    w_done = 0;
    dropped = 0;
    answered = 0;
    reset_hit = 0;
    response = 2'b11;
    aw_wait = $urandom_range(lite_skew);
    w_wait = $urandom_range(lite_skew);
    if (!aligned)
      @(posedge clk_axil);

    fork
      begin
        int waited;
        waited = 0;
        repeat (aw_wait)
          @(posedge clk_axil);
        drive_point();
        axil_awaddr = address;
        axil_awprot = 3'($urandom);
        axil_awvalid = 1;
        while (!aw_done && !dropped) begin
          @(posedge clk_axil);
          if (!rst_axil_n)
            dropped = 1;
          else if (axil_awready) begin
            aw_done = 1;
            if (waited + 1 > lite_take_edges)
              lite_take_edges = waited + 1;
            if (!rst_n)
              reset_hit = 1;
          end else if ((aw_done || w_done) && !rst_n)
            reset_hit = 1;
          if (++waited > 4000) begin
            fail($sformatf("AXI4-Lite write address %h never taken", address));
            dropped = 1;
          end
        end
        drive_point();
        axil_awvalid = 0;
      end
      begin
        int waited;
        waited = 0;
        repeat (w_wait)
          @(posedge clk_axil);
        drive_point();
        axil_wdata = data;
        axil_wstrb = strobe;
        axil_wvalid = 1;
        while (!w_done && !dropped) begin
          @(posedge clk_axil);
          if (!rst_axil_n)
            dropped = 1;
          else if (axil_wready) begin
            w_done = 1;
            if (waited + 1 > lite_take_edges)
              lite_take_edges = waited + 1;
            if (!rst_n)
              reset_hit = 1;
          end
          if (++waited > 4000) begin
            fail($sformatf("AXI4-Lite write data for %h never taken", address));
            dropped = 1;
          end
        end
        drive_point();
        axil_wvalid = 0;
      end
    join

    if (dropped)
      return;
    lite_writes_taken++;
    if (address == ADDR_CTRL && strobe[0] && data[0])
      enable_off = 0;

    begin
      int waited;
      waited = 0;
      forever begin
        @(posedge clk_axil);
        if (!rst_axil_n) begin
          lite_dropped++;
          break;
        end
        if (axil_bvalid && axil_bready) begin
          response = axil_bresp;
          answered = 1;
          break;
        end
        if (!rst_n)
          reset_hit = 1;
        if (++waited > 4000) begin
          fail($sformatf("AXI4-Lite write to %h never answered", address));
          break;
        end
      end
    end
  endtask

  task automatic lite_read(input logic [15:0] address, input bit aligned, output logic [31:0] data,
                           output logic [1:0] response, output bit answered, output bit reset_hit);
    bit done;
    int waited;
    done = 0;
    answered = 0;
    reset_hit = 0;
    response = 2'b11;
    data = '0;
    waited = 0;
    if (!aligned)
      @(posedge clk_axil);
    repeat ($urandom_range(lite_skew))
      @(posedge clk_axil);
    drive_point();
    axil_araddr = address;
    axil_arprot = 3'($urandom);
    axil_arvalid = 1;
    while (!done) begin
      @(posedge clk_axil);
      if (!rst_axil_n) begin
        drive_point();
        axil_arvalid = 0;
        return;
      end
      if (axil_arready) begin
        done = 1;
        if (waited + 1 > lite_take_edges)
          lite_take_edges = waited + 1;
        if (!rst_n)
          reset_hit = 1;
      end
      if (++waited > 4000) begin
        fail($sformatf("AXI4-Lite read address %h never taken", address));
        axil_arvalid = 0;
        return;
      end
    end
    lite_reads_taken++;
    drive_point();
    axil_arvalid = 0;

    waited = 0;
    forever begin
      @(posedge clk_axil);
      if (!rst_axil_n) begin
        lite_dropped++;
        break;
      end
      if (axil_rvalid && axil_rready) begin
        data = axil_rdata;
        response = axil_rresp;
        answered = 1;
        break;
      end
      if (!rst_n)
        reset_hit = 1;
      if (++waited > 4000) begin
        fail($sformatf("AXI4-Lite read of %h never answered", address));
        break;
      end
    end
  endtask

  // REGISTER MODEL
  logic [31:0] model_ctrl;
  logic [31:0] model_ring_base_lo;
  logic [31:0] model_ring_base_hi;
  logic [31:0] model_ring_cfg;
  logic [31:0] model_tenant_quota [TENANTS];
  logic [31:0] model_ch_cfg [PORTS][CHANNELS];

  function automatic void model_reset();
    model_ctrl = 0;
    model_ring_base_lo = 0;
    model_ring_base_hi = 0;
    model_ring_cfg = 4;
    for (int tenant = 0; tenant < TENANTS; tenant++)
      model_tenant_quota[tenant] = 0;
    for (int port = 0; port < PORTS; port++)
      for (int channel = 0; channel < CHANNELS; channel++)
        model_ch_cfg[port][channel] = 0;
  endfunction

  function automatic int decode(logic [15:0] address, output int index, output int channel);
    index = 0;
    channel = 0;
    if (address[1:0] != 0)
      return KIND_NONE;
    case (address)
      ADDR_CTRL: return KIND_CTRL;
      ADDR_STATUS: return KIND_STATUS;
      ADDR_RING_BASE_LO: return KIND_RING_BASE_LO;
      ADDR_RING_BASE_HI: return KIND_RING_BASE_HI;
      ADDR_RING_CFG: return KIND_RING_CFG;
      ADDR_POOL_LAT_MAX: return KIND_POOL_LAT_MAX;
      default: ;
    endcase
    if (address >= ADDR_TENANT_QUOTA && address < ADDR_TENANT_QUOTA + 4 * TENANTS) begin
      index = int'(address - ADDR_TENANT_QUOTA) / 4;
      return KIND_TENANT_QUOTA;
    end
    if (address >= ADDR_TENANT_USED && address < ADDR_TENANT_USED + 4 * TENANTS) begin
      index = int'(address - ADDR_TENANT_USED) / 4;
      return KIND_TENANT_USED;
    end
    if (address >= ADDR_CH_CFG && address < ADDR_CH_CFG + 16'h200 * PORTS) begin
      int offset;
      offset = int'(address - ADDR_CH_CFG);
      index = offset / 'h200;
      channel = (offset % 'h200) / 8;
      if (channel >= CHANNELS)
        return KIND_NONE;
      return (offset % 8 == 0) ? KIND_CH_CFG : KIND_CH_STATUS;
    end
    return KIND_NONE;
  endfunction

  function automatic logic [31:0] field_mask(int kind);
    case (kind)
      KIND_CTRL: return 32'h0000_0001;
      KIND_RING_BASE_LO: return 32'hFFFF_FF80;
      KIND_RING_BASE_HI: return 32'h0000_00FF;
      KIND_RING_CFG: return 32'h0000_000F;
      KIND_TENANT_QUOTA: return 32'h0000_00FF;
      KIND_CH_CFG: return 32'h0000_077F;
      default: return 32'h0;
    endcase
  endfunction

  function automatic bit model_has(int kind);
    return kind == KIND_CTRL || kind == KIND_RING_BASE_LO || kind == KIND_RING_BASE_HI
        || kind == KIND_RING_CFG || kind == KIND_TENANT_QUOTA || kind == KIND_CH_CFG;
  endfunction

  function automatic logic [31:0] model_value(int kind, int index, int channel);
    case (kind)
      KIND_CTRL: return model_ctrl;
      KIND_RING_BASE_LO: return model_ring_base_lo;
      KIND_RING_BASE_HI: return model_ring_base_hi;
      KIND_RING_CFG: return model_ring_cfg;
      KIND_TENANT_QUOTA: return model_tenant_quota[index];
      KIND_CH_CFG: return model_ch_cfg[index][channel];
      default: return 0;
    endcase
  endfunction

  function automatic void model_write(int kind, int index, int channel, logic [31:0] data, logic [3:0] strobe);
    logic [31:0] bytes;
    logic [31:0] value;
    for (int lane = 0; lane < 4; lane++)
      bytes[lane * 8 +: 8] = {8{strobe[lane]}};
    value = (model_value(kind, index, channel) & ~bytes) | (data & bytes);
    value = value & field_mask(kind);
    case (kind)
      KIND_CTRL: model_ctrl = value;
      KIND_RING_BASE_LO: model_ring_base_lo = value;
      KIND_RING_BASE_HI: model_ring_base_hi = value;
      KIND_RING_CFG: begin
        if (value < 4)
          value = 4;
        if (value > 12)
          value = 12;
        model_ring_cfg = value;
      end
      KIND_TENANT_QUOTA: model_tenant_quota[index] = value;
      KIND_CH_CFG: model_ch_cfg[index][channel] = value;
      default: ;
    endcase
  endfunction

  function automatic logic [15:0] ch_cfg_address(int port, int channel);
    return ADDR_CH_CFG + 16'(port * 'h200 + channel * 8);
  endfunction

  function automatic logic [15:0] ch_status_address(int port, int channel);
    return ADDR_CH_STATUS + 16'(port * 'h200 + channel * 8);
  endfunction

  // REGISTER ACCESS
  task automatic reg_write(input logic [15:0] address, input logic [31:0] data, input logic [3:0] strobe = 4'hF,
                           input bit aligned = 0);
    logic [1:0] response;
    bit answered;
    bit reset_hit;
    int kind;
    int index;
    int channel;
    kind = decode(address, index, channel);
    lite_write(address, data, strobe, aligned, response, answered, reset_hit);
    if (!answered)
      return;
    if (reset_hit) begin
      if (response !== RESP_SLVERR)
        fail($sformatf("write to %h pending at rst_n answered %0d, expected SLVERR", address, response));
      else
        lite_slverr_after_reset++;
      return;
    end
    if (kind == KIND_NONE) begin
      if (response !== RESP_SLVERR)
        fail($sformatf("write to unmapped or unaligned %h answered %0d, expected SLVERR", address, response));
      return;
    end
    if (response !== RESP_OKAY)
      fail($sformatf("write to %h answered %0d, expected OKAY", address, response));
    if (model_has(kind))
      model_write(kind, index, channel, data, strobe);
  endtask

  task automatic reg_read(input logic [15:0] address, output logic [31:0] data, input bit aligned = 0);
    logic [1:0] response;
    bit answered;
    bit reset_hit;
    int kind;
    int index;
    int channel;
    kind = decode(address, index, channel);
    lite_read(address, aligned, data, response, answered, reset_hit);
    if (!answered)
      return;
    if (reset_hit) begin
      if (response !== RESP_SLVERR)
        fail($sformatf("read of %h pending at rst_n answered %0d, expected SLVERR", address, response));
      else
        lite_slverr_after_reset++;
      return;
    end
    if (kind == KIND_NONE) begin
      if (response !== RESP_SLVERR)
        fail($sformatf("read of unmapped or unaligned %h answered %0d, expected SLVERR", address, response));
      if (data !== 0)
        fail($sformatf("read of unmapped or unaligned %h returned %h, expected 0", address, data));
      return;
    end
    if (response !== RESP_OKAY)
      fail($sformatf("read of %h answered %0d, expected OKAY", address, response));
    if (model_has(kind) && data !== model_value(kind, index, channel))
      fail($sformatf("register %h reads %h, expected %h", address, data, model_value(kind, index, channel)));
  endtask

  task automatic reg_expect(input logic [15:0] address, input logic [31:0] value, input string what);
    logic [31:0] data;
    reg_read(address, data);
    if (data !== value)
      fail($sformatf("%s: register %h reads %h, expected %h", what, address, data, value));
  endtask

  task automatic check_model_registers(input string what);
    logic [31:0] data;
    reg_read(ADDR_CTRL, data);
    reg_read(ADDR_RING_BASE_LO, data);
    reg_read(ADDR_RING_BASE_HI, data);
    reg_read(ADDR_RING_CFG, data);
    for (int tenant = 0; tenant < TENANTS; tenant++)
      reg_read(ADDR_TENANT_QUOTA + 16'(4 * tenant), data);
  endtask

  // CONFIGURATION
  task automatic set_channel(int port, int channel, int local_quota, int tenant);
    reg_write(ch_cfg_address(port, channel), 32'((tenant << 8) | local_quota));
  endtask

  task automatic set_tenant_quota(int tenant, int quota);
    reg_write(ADDR_TENANT_QUOTA + 16'(4 * tenant), 32'(quota));
  endtask

  task automatic set_rings(logic [MEM_ADDR_W-1:0] base, int log2);
    reg_write(ADDR_RING_BASE_LO, base[31:0]);
    reg_write(ADDR_RING_BASE_HI, 32'(base[39:32]));
    reg_write(ADDR_RING_CFG, 32'(log2));
    ring_base = {model_ring_base_hi[7:0], model_ring_base_lo[31:7], 7'b0};
    ring_log2 = int'(model_ring_cfg);
    ring_valid = 1;
  endtask

  // A cleared CTRL.ENABLE may take a few cycles to reach the slices after its response.
  task automatic set_enable(bit on);
    reg_write(ADDR_CTRL, 32'(on));
    if (!on) begin
      wait_cycles(4);
      enable_off = 1;
    end
  endtask

  // TRAFFIC
  task automatic send(int port, int channel, int count);
    repeat (count)
      direct[port].push_back(channel);
  endtask

  task automatic generate_on(int port, logic [CHANNELS-1:0] mask, int channel_limit, int percent, int count = -1);
    generate_mask[port] = mask;
    generate_pct[port] = percent;
    for (int channel = 0; channel < CHANNELS; channel++)
      if (mask[channel])
        limit[port][channel] = channel_limit;
    generate_left[port] = count;
  endtask

  task automatic generators_off();
    for (int port = 0; port < PORTS; port++)
      generate_left[port] = 0;
  endtask

  task automatic set_ready(int port, int mode, int percent = 100);
    ready_mode[port] = mode;
    ready_pct[port] = percent;
  endtask

  task automatic set_ready_all(int mode, int percent = 100);
    for (int port = 0; port < PORTS; port++)
      set_ready(port, mode, percent);
  endtask

  function automatic bit inputs_done();
    for (int port = 0; port < PORTS; port++)
      if (direct[port].size() > 0 || presenting[port] || generate_left[port] != 0)
        return 0;
    return 1;
  endfunction

  function automatic int flits_held();
    int total;
    total = 0;
    for (int port = 0; port < PORTS; port++)
      for (int channel = 0; channel < CHANNELS; channel++)
        total += expected[port][channel].size();
    return total;
  endfunction

  function automatic int credits_held();
    int total;
    total = 0;
    for (int port = 0; port < PORTS; port++)
      total += credits[port].size();
    return total;
  endfunction

  task automatic wait_cycles(int count);
    repeat (count)
      @(posedge clk);
  endtask

  task automatic wait_inputs_done(int timeout, string what);
    int waited;
    waited = 0;
    while (!inputs_done()) begin
      @(posedge clk);
      if (++waited > timeout) begin
        fail($sformatf("%s: producers still blocked after %0d cycles", what, timeout));
        for (int port = 0; port < PORTS; port++)
          if (presenting[port])
            $display("  fab%0d_in holds a flit for channel %0d, %0d queued", port, in_tdest[port], direct[port].size());
        return;
      end
    end
  endtask

  task automatic wait_channel_empty(int port, int channel, int timeout, string what);
    int waited;
    waited = 0;
    while (expected[port][channel].size() > 0 || direct[port].size() > 0
           || (presenting[port] && int'(in_tdest[port]) == channel)) begin
      @(posedge clk);
      if (++waited > timeout) begin
        fail($sformatf("%s: slice %0d channel %0d still holds %0d flits after %0d cycles",
                       what, port, channel, expected[port][channel].size(), timeout));
        return;
      end
    end
  endtask

  // The block's own view of every channel that still holds flits, after a failure
  task automatic dump_state();
    logic [31:0] data;
    logic [1:0] response;
    bit answered;
    bit reset_hit;
    lite_read(ADDR_STATUS, 0, data, response, answered, reset_hit);
    $display("  STATUS %h", data);
    for (int tenant = 0; tenant < TENANTS; tenant++) begin
      lite_read(ADDR_TENANT_USED + 16'(4 * tenant), 0, data, response, answered, reset_hit);
      $display("  tenant %0d uses %0d of %0d pool segments", tenant, data, model_tenant_quota[tenant]);
    end
    for (int port = 0; port < PORTS; port++)
      for (int channel = 0; channel < CHANNELS; channel++)
        if (expected[port][channel].size() > 0) begin
          lite_read(ch_status_address(port, channel), 0, data, response, answered, reset_hit);
          $display("  slice %0d channel %0d (local quota %0d, tenant %0d) holds %0d flits, next is flit %0d, CH_STATUS mode %0d, %0d readable, %0d in DRAM",
                   port, channel, model_ch_cfg[port][channel][6:0], model_ch_cfg[port][channel][10:8],
                   expected[port][channel].size(), expected[port][channel][0][39:8], data[13:12], data[9:0], data[31:16]);
        end
  endtask

  // Everything offered has left, every credit has come back and the memory is quiet.
  task automatic drain(int timeout, string what);
    int waited;
    waited = 0;
    while (!inputs_done() || flits_held() > 0 || credits_held() > 0 || !mem_idle) begin
      @(posedge clk);
      if (++waited > timeout) begin
        fail($sformatf("%s: not drained after %0d cycles (%0d flits, %0d credits held, memory %s)",
                       what, timeout, flits_held(), credits_held(), mem_idle ? "idle" : "busy"));
        dump_state();
        return;
      end
    end
    wait_cycles(4);
  endtask

  // RESETS
  // rst_n changes in the clk cycle before a clk_axil edge, so that the core and the
  // AXI4-Lite side both sample the change first at that clk_axil edge.
  task automatic core_reset_assert();
    @(negedge clk_axil);
    drive_point();
    rst_n = 0;
    @(posedge clk);
    @(posedge clk);
    model_reset();
  endtask

  task automatic core_reset_release();
    @(negedge clk_axil);
    drive_point();
    rst_n = 1;
    @(posedge clk);
  endtask

  task automatic lite_reset_assert();
    @(posedge clk_axil);
    drive_point();
    rst_axil_n = 0;
  endtask

  task automatic lite_reset_release();
    @(posedge clk_axil);
    drive_point();
    rst_axil_n = 1;
  endtask

  // CHECKS
  task automatic check_pool_latency(input string what, output int latency);
    logic [31:0] data;
    reg_read(ADDR_POOL_LAT_MAX, data);
    latency = int'(data);
    if (data[31:8] != 0)
      fail($sformatf("%s: POOL_LAT_MAX %h has bits above 7 set", what, data));
    if (data > POOL_READ_BOUND)
      fail($sformatf("%s: POOL_LAT_MAX %0d, bound %0d", what, data, POOL_READ_BOUND));
    if (data < POOL_READ_MIN)
      fail($sformatf("%s: POOL_LAT_MAX %0d after pool reads, below the %0d cycles of the read pipeline",
                     what, data, POOL_READ_MIN));
    $display("NOTE %s: POOL_LAT_MAX %0d", what, data);
  endtask

  // With the block drained, a channel holds a pool segment only as a partly filled tail, and
  // then it is in POOL mode. A test that knows every tail to be full asks for none at all.
  task automatic check_pool_empty(input string what, input bit full_tails = 1);
    logic [31:0] data;
    int tails;
    int used;
    tails = 0;
    used = 0;
    for (int port = 0; port < PORTS; port++)
      for (int channel = 0; channel < CHANNELS; channel++)
        if (sent[port][channel] > 0) begin
          reg_read(ch_status_address(port, channel), data);
          if (data[9:0] != 0 || data[31:16] != 0 || data[13:12] == MODE_SPILL || data[13:12] == 2'd3)
            fail($sformatf("%s: CH_STATUS[%0d][%0d] is %h after drain", what, port, channel, data));
          if (data[13:12] == MODE_POOL)
            tails++;
        end
    if (full_tails && tails != 0)
      fail($sformatf("%s: %0d channels keep a pool tail although every tail is full", what, tails));
    reg_read(ADDR_STATUS, data);
    if (int'(data[7:0]) != PSEGS - tails)
      fail($sformatf("%s: STATUS shows %0d free pool segments with %0d partly filled tails held", what,
                     data[7:0], tails));
    for (int tenant = 0; tenant < TENANTS; tenant++) begin
      reg_read(ADDR_TENANT_USED + 16'(4 * tenant), data);
      used += int'(data);
    end
    if (used > tails || used < tails - SLICES)
      fail($sformatf("%s: tenants are charged %0d pool segments with %0d partly filled tails held", what,
                     used, tails));
  endtask

  task automatic check_channel_status(int port, int channel, int mode, int readable_min, int readable_max,
                                      int dram_min, int dram_max, input string what);
    logic [31:0] data;
    reg_read(ch_status_address(port, channel), data);
    if (int'(data[13:12]) != mode || int'(data[9:0]) < readable_min || int'(data[9:0]) > readable_max
        || int'(data[31:16]) < dram_min || int'(data[31:16]) > dram_max || data[11:10] != 0 || data[15:14] != 0)
      fail($sformatf("%s: CH_STATUS[%0d][%0d] is %h (mode %0d, %0d readable, %0d in DRAM), expected mode %0d, %0d to %0d readable, %0d to %0d in DRAM",
                     what, port, channel, data, data[13:12], data[9:0], data[31:16], mode,
                     readable_min, readable_max, dram_min, dram_max));
  endtask

  task automatic check_reset_values(input string what);
    logic [31:0] data;
    reg_expect(ADDR_CTRL, 0, what);
    reg_expect(ADDR_STATUS, PSEGS, what);
    reg_expect(ADDR_RING_BASE_LO, 0, what);
    reg_expect(ADDR_RING_BASE_HI, 0, what);
    reg_expect(ADDR_RING_CFG, 4, what);
    reg_expect(ADDR_POOL_LAT_MAX, 0, what);
    for (int tenant = 0; tenant < TENANTS; tenant++) begin
      reg_expect(ADDR_TENANT_QUOTA + 16'(4 * tenant), 0, what);
      reg_expect(ADDR_TENANT_USED + 16'(4 * tenant), 0, what);
    end
  endtask

  // FIGURES
  function automatic int rate_per_kcycle(longint flits);
    if (window_cycles == 0)
      return 0;
    return int'(flits * 1000 / window_cycles);
  endfunction

  task automatic open_window();
    for (int port = 0; port < PORTS; port++) begin
      window_in[port] = 0;
      window_out[port] = 0;
    end
    window_cycles = 0;
    window_open = 1;
  endtask

  // Every port must move one flit a cycle each way through the window.
  task automatic close_window(input string what, output int lowest);
    window_open = 0;
    lowest = 1000000;
    for (int port = 0; port < PORTS; port++) begin
      int rate_in;
      int rate_out;
      rate_in = rate_per_kcycle(window_in[port]);
      rate_out = rate_per_kcycle(window_out[port]);
      $display("NOTE %s: fab%0d %0d flits in and %0d out in %0d cycles", what, port, window_in[port],
               window_out[port], window_cycles);
      if (rate_in < lowest)
        lowest = rate_in;
      if (rate_out < lowest)
        lowest = rate_out;
    end
    if (lowest < 1000)
      fail($sformatf("%s: lowest rate %0d flits per 1000 cycles, expected 1000", what, lowest));
  endtask

  function automatic int now_ns();
    return int'($realtime);
  endfunction

  // START
  task automatic start_up();
    for (int port = 0; port < PORTS; port++) begin
      direct_gap_pct[port] = 0;
      presenting[port] = 0;
      generate_left[port] = 0;
      generate_pct[port] = 100;
      generate_mask[port] = '0;
      generate_next[port] = 0;
      ready_mode[port] = READY_ON;
      ready_pct[port] = 100;
      ready_budget[port] = -1;
      streak[port] = 0;
      streak_max[port] = 0;
      in_count[port] = 0;
      out_count[port] = 0;
      for (int channel = 0; channel < CHANNELS; channel++) begin
        limit[port][channel] = 0;
        sent[port][channel] = 0;
        received[port][channel] = 0;
      end
    end
    model_reset();
    wait_cycles(8);
    lite_reset_release();
    core_reset_release();
    wait_cycles(4);
  endtask

  // TESTS
  int          background_done = 0;
  logic [31:0] background_data;

  localparam logic [MEM_ADDR_W-1:0] RING_BASE = 40'hA5_C3F0_0080;

  task automatic configure_tenants(int quota);
    for (int tenant = 0; tenant < TENANTS; tenant++)
      set_tenant_quota(tenant, quota);
  endtask

  // Send enough flits to fill the channel's last segment, so that a drained pool releases it.
  task automatic top_up(int port, int channel);
    send(port, channel, (4 - sent[port][channel] % 4) % 4);
  endtask

  task automatic wait_port_sent(int port, int timeout, string what);
    int waited;
    waited = 0;
    while (direct[port].size() > 0 || presenting[port]) begin
      @(posedge clk);
      if (++waited > timeout) begin
        fail($sformatf("%s: fab%0d_in still blocked after %0d cycles", what, port, timeout));
        return;
      end
    end
  endtask

  task automatic wait_received(int port, int channel, int count, int timeout, string what);
    int waited;
    waited = 0;
    while (received[port][channel] < count) begin
      @(posedge clk);
      if (++waited > timeout) begin
        fail($sformatf("%s: slice %0d channel %0d gave %0d flits, expected %0d", what, port, channel,
                       received[port][channel], count));
        return;
      end
    end
  endtask

  task automatic wait_sent(int port, int channel, int count, int timeout, string what);
    int waited;
    waited = 0;
    while (sent[port][channel] < count) begin
      @(posedge clk);
      if (++waited > timeout) begin
        fail($sformatf("%s: slice %0d took %0d flits of channel %0d, expected %0d", what, port,
                       sent[port][channel], channel, count));
        return;
      end
    end
  endtask

  task automatic wait_taken(int port, int channel, int count, input string what);
    int waited;
    int last;
    waited = 0;
    last = sent[port][channel];
    while (sent[port][channel] < count) begin
      @(posedge clk);
      if (sent[port][channel] != last) begin
        last = sent[port][channel];
        waited = 0;
      end else if (++waited > TAKE_WAIT) begin
        fail($sformatf("%s: slice %0d took %0d of %0d flits of channel %0d, and none in the last %0d cycles",
                       what, port, sent[port][channel], count, channel, TAKE_WAIT));
        dump_state();
        return;
      end
    end
  endtask

  task automatic wait_offered(int port, int timeout, string what);
    int waited;
    waited = 0;
    while (out_tvalid[port] !== 1'b1) begin
      @(posedge clk);
      if (++waited > timeout) begin
        fail($sformatf("%s: fab%0d_out offers nothing after %0d cycles", what, port, timeout));
        return;
      end
    end
  endtask

  // With crd_ready low the aggregator holds every egress scheduler, so no slice reads its
  // bank or the pool and the flits stay where ingress put them.
  task automatic freeze(bit on);
    credit_mode = on ? READY_OFF : READY_ON;
    set_ready_all(on ? READY_OFF : READY_ON);
  endtask

  // A stalled output holds up to EGRESS_INFLIGHT flits past the scheduler, whose segments
  // egress may already have released.
  task automatic check_pool_use(int tenant, int most, int fewest, input string what);
    logic [31:0] used;
    reg_read(ADDR_TENANT_USED + 16'(4 * tenant), used);
    if (int'(used) > most || int'(used) < fewest)
      fail($sformatf("%s: TENANT_USED[%0d] is %0d, expected %0d to %0d", what, tenant, used, fewest, most));
    reg_expect(ADDR_STATUS, 32'(PSEGS) - used, what);
  endtask

  // WORKLOAD
  task automatic test_workload();
    int lowest;
    int pool_latency;
    int steady_start;
    int steady_end;
    int idle_start;
    int idle_end;
    watchdog_cycles = 40000;

    set_rings(RING_BASE, 4);
    configure_tenants(15);
    for (int port = 0; port < PORTS; port++)
      for (int channel = 0; channel < CHANNELS; channel++)
        set_channel(port, channel, (channel >= CHANNELS - 2) ? 0 : 4, channel % TENANTS);
    set_enable(1);

    // Pool reads of all four slices at once
    set_ready_all(READY_OFF);
    for (int port = 0; port < PORTS; port++) begin
      send(port, CHANNELS - 2, 12);
      send(port, CHANNELS - 1, 12);
    end
    wait_inputs_done(2000, "workload pool fill");
    wait_cycles(40);
    set_ready_all(READY_ON);
    drain(3000, "workload pool drain");

    // Steady window. Eight flits can span three segments, so a local quota of 4 keeps every
    // channel in its local part.
    for (int port = 0; port < PORTS; port++)
      generate_on(port, CHANNELS'((1 << (CHANNELS - 2)) - 1), 8, 100);
    wait_cycles(300);
    steady_start = now_ns();
    open_window();
    wait_cycles(4000);
    close_window("workload steady window", lowest);
    steady_end = now_ns();
    generators_off();
    drain(2000, "workload");

    // Idle window
    idle_start = now_ns();
    wait_cycles(2000);
    idle_end = now_ns();

    check_pool_latency("workload", pool_latency);
    check_pool_empty("workload");
    if (credit_bound_checked == 0)
      fail("workload: no credit latency was measured");
    $display("FIGURE flits_per_kcycle %0d", lowest);
    $display("FIGURE credit_cycles %0d", credit_worst);
    $display("FIGURE pool_read_cycles %0d", pool_latency);
    $display("FIGURE steady_start_ns %0d", steady_start);
    $display("FIGURE steady_end_ns %0d", steady_end);
    $display("FIGURE idle_start_ns %0d", idle_start);
    $display("FIGURE idle_end_ns %0d", idle_end);
  endtask

  // CORE RESET
  task automatic test_reset_core();
    logic [31:0] data;
    int writes_before;
    int reads_before;
    int slverr_before;
    int latency;
    int segments;
    int partial;
    watchdog_cycles = 40000;

    set_rings(RING_BASE, 4);
    configure_tenants(15);
    set_tenant_quota(7, 0);
    for (int port = 0; port < PORTS; port++)
      for (int channel = 0; channel < 12; channel++)
        set_channel(port, channel, (channel < 8) ? 1 : 0, (channel == 10) ? 7 : channel % TENANTS);
    set_enable(1);

    // Traffic, with slices 1 to 3 holding flits in idle channels and in the pool, and
    // channel 10 of every slice spilling
    set_ready(0, READY_RANDOM, 70);
    for (int port = 1; port < PORTS; port++)
      set_ready(port, READY_OFF);
    for (int port = 0; port < PORTS; port++) begin
      generate_on(port, CHANNELS'(16'h0FFF), 8, 100);
      limit[port][10] = 4;
    end
    wait_cycles(400);
    check_channel_status(1, 0, 1, 8 - EGRESS_INFLIGHT, 8, 0, 0, "before rst_n");
    if (mem_write_beats == 0)
      fail("reset_core: nothing spilled before rst_n");

    // A write pending in the core when rst_n is asserted. Its value is the reset value,
    // so the register reads the same whether or not the write took effect.
    writes_before = lite_writes_taken;
    background_done = 0;
    fork
      begin
        reg_write(ADDR_TENANT_QUOTA + 16'(4 * 7), 0);
        background_done++;
      end
    join_none
    wait (lite_writes_taken != writes_before);
    core_reset_assert();
    fork
      begin
        reg_read(ADDR_RING_CFG, background_data);
        background_done++;
      end
    join_none
    wait_cycles(12);
    core_reset_release();
    wait (background_done == 2);
    if (lite_slverr_after_reset != 1)
      fail($sformatf("reset_core: %0d requests answered SLVERR after rst_n, expected 1", lite_slverr_after_reset));

    // Flits stay offered on every port, but none may be taken and nothing may reach memory
    // before software sets CTRL.ENABLE.
    generators_off();
    set_ready_all(READY_ON);
    for (int port = 0; port < PORTS; port++)
      if (!presenting[port])
        send(port, port, 1);
    check_reset_values("after rst_n");
    for (int port = 0; port < PORTS; port++)
      for (int channel = 0; channel < 12; channel++) begin
        reg_read(ch_cfg_address(port, channel), data);
        check_channel_status(port, channel, 0, 0, 0, 0, 0, "after rst_n");
      end

    // Fill the pool straight after reset. All channels have local quota 0 and tenant 0 now.
    set_ready_all(READY_OFF);
    set_rings(RING_BASE, 4);
    set_tenant_quota(0, 124);
    set_enable(1);
    for (int port = 0; port < PORTS; port++)
      generate_on(port, CHANNELS'(16'h000F), 29, 100, 4 * 28);
    wait_inputs_done(3000, "pool fill after rst_n");
    wait_cycles(40);
    segments = 0;
    for (int port = 0; port < PORTS; port++)
      for (int channel = 0; channel < CHANNELS; channel++)
        segments += (sent[port][channel] + 3) / 4;
    check_pool_use(0, segments, segments - PORTS * EGRESS_INFLIGHT / 4, "pool filled after rst_n");
    set_ready_all(READY_ON);
    drain(3000, "pool fill after rst_n");
    partial = 0;
    for (int port = 0; port < PORTS; port++)
      for (int channel = 0; channel < CHANNELS; channel++)
        partial += (sent[port][channel] % 4 != 0) ? 1 : 0;
    reg_expect(ADDR_STATUS, 32'(PSEGS - partial), "pool drained after rst_n");
    check_pool_latency("reset_core", latency);

    // The rings start again at slot 0 after rst_n
    for (int port = 0; port < PORTS; port++) begin
      set_channel(port, 10, 0, 7);
      send(port, 10, 4);
    end
    drain(2000, "spill after rst_n");

    // A second reset with nothing pending. Requests are offered in the first cycle after it ends.
    for (int port = 0; port < PORTS; port++)
      generate_on(port, CHANNELS'(16'h000F), 8, 100);
    wait_cycles(200);
    core_reset_assert();
    wait_cycles(10);
    core_reset_release();
    lite_take_edges = 0;
    reg_write(ADDR_TENANT_QUOTA + 16'(4 * 3), 5, 4'hF, 1);
    if (lite_take_edges != 1)
      fail($sformatf("reset_core: write offered in the first cycle after rst_n taken after %0d cycles", lite_take_edges));
    lite_take_edges = 0;
    reg_read(ADDR_TENANT_QUOTA + 16'(4 * 3), data, 1);
    if (lite_take_edges != 1)
      fail($sformatf("reset_core: read offered in the first cycle after rst_n taken after %0d cycles", lite_take_edges));
    check_model_registers("after second rst_n");
    reg_expect(ADDR_STATUS, PSEGS, "after second rst_n");
    reg_expect(ADDR_POOL_LAT_MAX, 0, "after second rst_n");

    generators_off();
    set_rings(RING_BASE, 4);
    set_tenant_quota(0, 60);
    set_enable(1);
    for (int port = 0; port < PORTS; port++)
      generate_on(port, CHANNELS'(16'h00FF), 8, 100, 200);
    wait_inputs_done(3000, "traffic after second rst_n");
    for (int port = 0; port < PORTS; port++)
      for (int channel = 0; channel < 8; channel++)
        top_up(port, channel);
    drain(3000, "after second rst_n");
    check_pool_empty("after second rst_n", 0);

    // A CH_STATUS read that the core is answering when rst_n is asserted. One clk_axil edge
    // after the read is taken, it has left the AXI4-Lite side.
    slverr_before = lite_slverr_after_reset;
    reads_before = lite_reads_taken;
    background_done = 0;
    fork
      begin
        reg_read(ch_status_address(2, 5), background_data);
        background_done++;
      end
    join_none
    wait (lite_reads_taken != reads_before);
    @(posedge clk_axil);
    core_reset_assert();
    wait_cycles(6);
    core_reset_release();
    wait (background_done == 1);
    if (lite_slverr_after_reset != slverr_before + 1)
      fail("reset_core: CH_STATUS read in the core at rst_n not answered with SLVERR");

    // A write response held by bready when rst_n is asserted
    slverr_before = lite_slverr_after_reset;
    lite_ready_mode = READY_RANDOM;
    lite_ready_pct = 0;
    fork
      begin
        reg_write(ADDR_TENANT_QUOTA + 16'(4 * 4), 9);
        background_done++;
      end
    join_none
    wait (axil_bvalid === 1'b1);
    wait_cycles(4);
    core_reset_assert();
    wait_cycles(6);
    core_reset_release();
    lite_ready_mode = READY_ON;
    lite_ready_pct = 100;
    wait (background_done == 2);
    if (lite_slverr_after_reset != slverr_before + 1)
      fail("reset_core: write response held at rst_n not answered with SLVERR");
    check_reset_values("after rst_n with responses pending");
  endtask

  // AXI4-LITE RESET
  task automatic test_reset_lite();
    logic [31:0] data;
    longint in_before;
    longint out_before;
    longint messages_before;
    int latency;
    int writes_before;
    int reads_before;
    watchdog_cycles = 30000;

    mem_aw_ready_pct = 70;
    mem_w_ready_pct = 70;
    mem_ar_ready_pct = 70;
    mem_b_delay_max = 10;
    mem_r_delay_max = 5;
    set_rings(RING_BASE, 4);
    configure_tenants(15);
    set_tenant_quota(7, 1);
    for (int port = 0; port < PORTS; port++) begin
      for (int channel = 0; channel < 8; channel++)
        set_channel(port, channel, 1, channel % 7);
      set_channel(port, 8, 0, 7);
    end
    set_enable(1);

    // Local, pool and spill traffic with random back-pressure
    for (int port = 0; port < PORTS; port++) begin
      generate_on(port, CHANNELS'(16'h01FF), 8, 100);
      limit[port][8] = 16;
    end
    set_ready_all(READY_RANDOM, 80);
    credit_mode = READY_RANDOM;
    credit_pct = 90;
    lite_ready_mode = READY_RANDOM;
    lite_ready_pct = 60;
    wait_cycles(300);

    // A write in flight is dropped, and traffic goes on through the reset
    writes_before = lite_writes_taken;
    fork
      reg_write(ADDR_TENANT_QUOTA + 16'(4 * 7), 1);
    join_none
    wait (lite_writes_taken != writes_before);
    in_before = in_count[0] + in_count[1] + in_count[2] + in_count[3];
    out_before = out_count[0] + out_count[1] + out_count[2] + out_count[3];
    messages_before = credit_messages;
    lite_reset_assert();
    repeat (20)
      @(posedge clk_axil);
    if (in_count[0] + in_count[1] + in_count[2] + in_count[3] == in_before
        || out_count[0] + out_count[1] + out_count[2] + out_count[3] == out_before)
      fail("reset_lite: fabric traffic stopped during rst_axil_n");
    if (credit_messages == messages_before)
      fail("reset_lite: credit messages stopped during rst_axil_n");
    lite_reset_release();
    @(posedge clk_axil);
    lite_take_edges = 0;
    reg_read(ADDR_CTRL, data, 1);
    if (lite_take_edges != 1)
      fail($sformatf("reset_lite: read offered in the first cycle after rst_axil_n taken after %0d cycles", lite_take_edges));
    check_model_registers("after rst_axil_n");
    for (int port = 0; port < PORTS; port++) begin
      reg_read(ch_cfg_address(port, 0), data);
      reg_read(ch_cfg_address(port, 8), data);
    end

    // A read in flight is dropped
    reads_before = lite_reads_taken;
    fork
      reg_read(ADDR_STATUS, background_data);
    join_none
    wait (lite_reads_taken != reads_before);
    lite_reset_assert();
    repeat (4)
      @(posedge clk_axil);
    lite_reset_release();
    @(posedge clk_axil);
    lite_take_edges = 0;
    reg_write(ADDR_TENANT_QUOTA + 16'(4 * 6), 15, 4'hF, 1);
    if (lite_take_edges != 1)
      fail($sformatf("reset_lite: write offered in the first cycle after rst_axil_n taken after %0d cycles", lite_take_edges));

    // Nothing in flight
    wait_cycles(100);
    lite_reset_assert();
    repeat (3)
      @(posedge clk_axil);
    lite_reset_release();
    @(posedge clk_axil);
    lite_take_edges = 0;
    reg_read(ADDR_RING_BASE_LO, data, 1);
    if (lite_take_edges != 1)
      fail($sformatf("reset_lite: read offered in the first cycle after rst_axil_n taken after %0d cycles", lite_take_edges));
    check_model_registers("after third rst_axil_n");
    if (lite_dropped < 2)
      fail($sformatf("reset_lite: %0d transactions were in flight at rst_axil_n, expected 2", lite_dropped));

    // After the resets, an unmapped address answers SLVERR on B and on R, with read data 0,
    // and changes no register.
    reg_write(16'h0018, 32'hFFFF_FFFF);
    reg_read(16'h0018, data);
    check_model_registers("after an unmapped write");

    // rst_axil_n while the core merges a CH_CFG write, then a TENANT_QUOTA access across the release
    for (int length = 1; length <= 2; length++)
      for (int offset = 0; offset < 6; offset++) begin
        lite_reset_in_access(offset, length, 0);
        lite_reset_in_access(offset, length, 1);
      end

    generators_off();
    wait_inputs_done(2000, "reset_lite");
    for (int port = 0; port < PORTS; port++)
      for (int channel = 0; channel < 9; channel++)
        top_up(port, channel);
    set_ready_all(READY_ON);
    credit_mode = READY_ON;
    drain(4000, "reset_lite");
    check_pool_empty("reset_lite", 0);
    check_pool_latency("reset_lite", latency);
  endtask

  // A write of CH_CFG[1][3] with its present value is taken at one clk_axil edge, and
  // rst_axil_n is first sampled low offset edges later (at that edge for 0) and stays low for
  // length edges. A read of TENANT_QUOTA[4], or a write of 0x22 to it, is offered in the last
  // cycle of the reset and must be taken by the edge after the release and answered as usual.
  task automatic lite_reset_in_access(int offset, int length, bit write);
    logic [15:0] quota_address;
    logic [31:0] data;
    logic [1:0] response;
    bit aw_done;
    bit w_done;
    bit taken;
    bit answered;
    bit reset_hit;
    int edges;
    string access;
    string what;
    quota_address = ADDR_TENANT_QUOTA + 16'(4 * 4);
    access = "read";
    if (write)
      access = "write";
    what = $sformatf("reset_lite: %s of TENANT_QUOTA[4] across %0d edges of rst_axil_n, %0d edges after a CH_CFG write",
                     access, length, offset);
    set_tenant_quota(4, 'h11);

    // CH_CFG write
    @(posedge clk_axil);
    drive_point();
    axil_awaddr = ch_cfg_address(1, 3);
    axil_wdata = model_ch_cfg[1][3];
    axil_wstrb = 4'hF;
    axil_awvalid = 1;
    axil_wvalid = 1;
    aw_done = 0;
    w_done = 0;
    edges = 0;
    while (!(aw_done && w_done) && rst_axil_n) begin
      // For offset 0 the reset goes low once the readies show that the next edge takes the write.
      if (offset == 0) begin
        #(period_ns / 8.0);
        if ((aw_done || axil_awready) && (w_done || axil_wready))
          rst_axil_n = 0;
      end
      @(posedge clk_axil);
      aw_done |= axil_awvalid && axil_awready;
      w_done |= axil_wvalid && axil_wready;
      drive_point();
      axil_awvalid = axil_awvalid && !aw_done && rst_axil_n;
      axil_wvalid = axil_wvalid && !w_done && rst_axil_n;
      if (++edges > 100) begin
        fail($sformatf("%s: CH_CFG write never taken", what));
        return;
      end
    end
    if (!(aw_done && w_done))
      $display("NOTE %s: the write was not taken at the edge that sampled rst_axil_n low", what);

    // Reset
    if (offset > 0) begin
      repeat (offset - 1) begin
        @(posedge clk_axil);
        drive_point();
      end
      rst_axil_n = 0;
    end
    repeat (offset > 0 ? length : length - 1) begin
      @(posedge clk_axil);
      drive_point();
    end
    rst_axil_n = 1;

    // Access offered across the release
    if (write) begin
      axil_awaddr = quota_address;
      axil_wdata = 'h22;
      axil_wstrb = 4'hF;
      axil_awvalid = 1;
      axil_wvalid = 1;
    end else begin
      axil_araddr = quota_address;
      axil_arvalid = 1;
    end
    taken = 0;
    edges = 0;
    aw_done = 0;
    w_done = 0;
    while (!taken) begin
      @(posedge clk_axil);
      edges++;
      if (write) begin
        aw_done |= axil_awvalid && axil_awready;
        w_done |= axil_wvalid && axil_wready;
        taken = aw_done && w_done;
      end else
        taken = axil_arready;
      drive_point();
      if (write) begin
        axil_awvalid = !aw_done;
        axil_wvalid = !w_done;
      end else
        axil_arvalid = !taken;
      if (edges > 100) begin
        fail($sformatf("%s: never taken", what));
        axil_awvalid = 0;
        axil_wvalid = 0;
        axil_arvalid = 0;
        return;
      end
    end
    if (edges > 2)
      fail($sformatf("%s: taken %0d edges after the release, expected 1", what, edges - 1));

    // Response
    edges = 0;
    forever begin
      @(posedge clk_axil);
      if (write && axil_bvalid && axil_bready) begin
        response = axil_bresp;
        break;
      end
      if (!write && axil_rvalid && axil_rready) begin
        response = axil_rresp;
        data = axil_rdata;
        break;
      end
      if (++edges > 100) begin
        fail($sformatf("%s: never answered", what));
        return;
      end
    end
    if (response !== RESP_OKAY)
      fail($sformatf("%s: answered %0d, expected OKAY", what, response));
    if (write) begin
      lite_read(quota_address, 0, data, response, answered, reset_hit);
      if (data !== 'h22)
        fail($sformatf("%s: TENANT_QUOTA[4] reads %h after the write, expected 22", what, data));
      model_write(KIND_TENANT_QUOTA, 4, 0, data, 4'hF);
    end else if (data !== 'h11)
      fail($sformatf("%s: read %h, expected 11", what, data));
    reg_read(ch_cfg_address(1, 3), data);
  endtask

  // REGISTERS
  // STATUS with the given error bits (RERR, WERR) and free pool segments
  task automatic expect_status(inout logic [31:0] data, input logic [1:0] errors, input logic [7:0] free,
                               input string what);
    reg_read(ADDR_STATUS, data);
    if (data !== {22'b0, errors, free})
      fail($sformatf("%s: STATUS reads %h, expected %h", what, data, {22'b0, errors, free}));
  endtask

  task automatic test_regs();
    logic [31:0] status;
    logic [31:0] data;
    int latency;
    logic [31:0] patterns [5];
    logic [15:0] unmapped [17];
    int sample [5];
    watchdog_cycles = 40000;
    patterns = '{32'hFFFF_FFFF, 32'h5555_5555, 32'hAAAA_AAAA, 32'h0000_0000, 32'h1234_5678};
    unmapped = '{16'h0018, 16'h001C, 16'h00FC, 16'h0140, 16'h0200, ADDR_CH_CFG + 16'(8 * CHANNELS),
                 ADDR_CH_STATUS + 16'(8 * CHANNELS), 16'h11FC, 16'h1300,
                 16'h1800, 16'h2000, 16'h8000, 16'hFFFC, 16'h0001, 16'h0106, 16'h1003, 16'h1206};
    sample = '{0, 1, 6, 9, CHANNELS - 1};

    // Reset values
    check_reset_values("after power-up");
    for (int port = 0; port < PORTS; port++)
      foreach (sample[index]) begin
        reg_read(ch_cfg_address(port, sample[index]), data);
        check_channel_status(port, sample[index], 0, 0, 0, 0, 0, "after power-up");
      end

    // Read and write with random AXI4-Lite timing
    lite_ready_mode = READY_RANDOM;
    lite_ready_pct = 60;
    lite_skew = 3;
    foreach (patterns[index]) begin
      reg_write(ADDR_RING_BASE_LO, patterns[index]);
      reg_write(ADDR_RING_BASE_HI, patterns[index]);
      reg_write(ADDR_RING_CFG, patterns[index] ^ 32'(index * 3));
      for (int tenant = 0; tenant < TENANTS; tenant++)
        reg_write(ADDR_TENANT_QUOTA + 16'(4 * tenant), patterns[index] ^ 32'(tenant));
      for (int port = 0; port < PORTS; port++)
        reg_write(ch_cfg_address(port, sample[(port + index) % 5]), patterns[index] & 32'h0000_073F);
      check_model_registers("pattern");
      for (int port = 0; port < PORTS; port++)
        reg_read(ch_cfg_address(port, sample[(port + index) % 5]), data);
    end
    reg_write(ADDR_CTRL, 32'hFFFF_FFFF);
    reg_read(ADDR_CTRL, data);
    set_enable(0);
    reg_read(ADDR_CTRL, data);
    for (int value = 0; value < 16; value++) begin
      reg_write(ADDR_RING_CFG, 32'(value));
      reg_read(ADDR_RING_CFG, data);
    end

    // Partial strobes
    reg_write(ADDR_RING_BASE_LO, 0);
    for (int lane = 0; lane < 4; lane++) begin
      reg_write(ADDR_RING_BASE_LO, 32'hFFFF_FFFF, 4'(1 << lane));
      reg_read(ADDR_RING_BASE_LO, data);
    end
    reg_write(ch_cfg_address(1, 5), 32'h0000_0523);
    reg_write(ch_cfg_address(1, 5), 32'h0000_0700, 4'b0010);
    reg_read(ch_cfg_address(1, 5), data);
    reg_write(ch_cfg_address(1, 5), 32'h0000_0040, 4'b0001);
    reg_read(ch_cfg_address(1, 5), data);
    reg_write(ADDR_TENANT_QUOTA + 16'(4 * 3), 32'hFFFF_FF00, 4'b1110);
    reg_read(ADDR_TENANT_QUOTA + 16'(4 * 3), data);
    reg_write(ADDR_RING_BASE_HI, 32'h0000_0000, 4'b1110);
    reg_read(ADDR_RING_BASE_HI, data);

    // Unmapped and unaligned addresses, some of which alias mapped ones in their low bits
    reg_write(ch_cfg_address(0, 0), 32'h0000_0102);
    reg_write(ADDR_TENANT_QUOTA, 32'h0000_0011);
    foreach (unmapped[index]) begin
      reg_write(unmapped[index], 32'hFFFF_FFFF);
      reg_read(unmapped[index], data);
    end
    check_model_registers("after unmapped writes");
    reg_read(ch_cfg_address(0, 0), data);
    reg_read(ch_cfg_address(2, 0), data);
    reg_read(ch_cfg_address(1, 5), data);

    // Read-only registers
    reg_write(ADDR_STATUS, 32'h0000_00FF);
    reg_expect(ADDR_STATUS, PSEGS, "STATUS after a write of its read-only bits");
    reg_write(ADDR_POOL_LAT_MAX, 32'hFFFF_FFFF);
    reg_expect(ADDR_POOL_LAT_MAX, 0, "POOL_LAT_MAX after a write");
    reg_write(ADDR_TENANT_USED + 16'(4 * 2), 32'hFFFF_FFFF);
    reg_expect(ADDR_TENANT_USED + 16'(4 * 2), 0, "TENANT_USED after a write");
    reg_write(ch_status_address(2, 3), 32'hFFFF_FFFF);
    check_channel_status(2, 3, 0, 0, 0, 0, 0, "CH_STATUS after a write");

    // Same-address collisions. A write and a read offered together: the read sees the write.
    lite_skew = 0;
    for (int round = 0; round < 8; round++) begin
      logic [15:0] address;
      logic [31:0] value;
      address = ADDR_TENANT_QUOTA + 16'(4 * round);
      value = 32'($urandom_range(255));
      fork
        reg_write(address, value);
        begin
          reg_read(address, data);
          if (data !== value)
            fail($sformatf("read offered with a write to %h returned %h, expected the new value %h", address, data, value));
        end
      join
      value = 32'($urandom_range(255));
      fork
        reg_write(address, value);
        begin
          @(posedge clk_axil);
          reg_read(address, data);
        end
      join
      value = ~value & 32'hFF;
      fork
        begin
          logic [1:0] response;
          bit answered;
          bit reset_hit;
          logic [31:0] old_value;
          old_value = model_tenant_quota[round];
          lite_read(address, 0, data, response, answered, reset_hit);
          if (response !== RESP_OKAY || (data !== old_value && data !== value))
            fail($sformatf("read of %h with a later write returned %h (%0d), expected %h or %h",
                           address, data, response, old_value, value));
        end
        begin
          @(posedge clk_axil);
          reg_write(address, value);
        end
      join
      reg_read(address, data);
    end
    lite_skew = 3;
    for (int round = 0; round < 8; round++) begin
      reg_write(ch_cfg_address(round % PORTS, round), 32'($urandom) & 32'h0000_073F);
      reg_read(ch_cfg_address(round % PORTS, round), data);
    end

    // CH_CFG of every channel, all values different, read back twice, since a read must leave
    // the register as it was
    for (int port = 0; port < PORTS; port++)
      for (int channel = 0; channel < CHANNELS; channel++)
        set_channel(port, channel, port * CHANNELS + channel + 1, (port + channel + 3) % TENANTS);
    repeat (2)
      for (int port = 0; port < PORTS; port++)
        for (int channel = 0; channel < CHANNELS; channel++)
          reg_read(ch_cfg_address(port, channel), data);

    // CH_CFG of every channel in use. With one local segment, the fifth flit of a channel
    // takes a pool segment of its tenant, and every tenant quota is exactly its share.
    lite_ready_mode = READY_ON;
    set_rings(RING_BASE, 4);
    configure_tenants(PORTS * CHANNELS / TENANTS);
    for (int port = 0; port < PORTS; port++)
      for (int channel = 0; channel < CHANNELS; channel++)
        set_channel(port, channel, 1, (port + channel) % TENANTS);
    freeze(1);
    set_enable(1);
    for (int port = 0; port < PORTS; port++)
      for (int channel = 0; channel < CHANNELS; channel++)
        send(port, channel, 5);
    for (int port = 0; port < PORTS; port++)
      wait_port_sent(port, 2000, "every channel configured");
    wait_cycles(40);
    for (int port = 0; port < PORTS; port++)
      for (int channel = 0; channel < CHANNELS; channel++)
        check_channel_status(port, channel, MODE_POOL, 5, 5, 0, 0, "every channel configured");
    for (int tenant = 0; tenant < TENANTS; tenant++)
      reg_expect(ADDR_TENANT_USED + 16'(4 * tenant), PORTS * CHANNELS / TENANTS, "every channel configured");
    reg_expect(ADDR_STATUS, PSEGS - PORTS * CHANNELS, "every channel configured");
    freeze(0);
    for (int port = 0; port < PORTS; port++)
      for (int channel = 0; channel < CHANNELS; channel++)
        top_up(port, channel);
    drain(4000, "every channel configured");
    check_pool_empty("every channel configured");

    // CTRL.ENABLE gates the fabric inputs
    lite_ready_mode = READY_ON;
    lite_skew = 0;
    set_rings(RING_BASE, 4);
    configure_tenants(15);
    for (int port = 0; port < PORTS; port++)
      for (int channel = 0; channel < 4; channel++)
        set_channel(port, channel, 2, channel);
    set_enable(1);
    for (int port = 0; port < PORTS; port++)
      generate_on(port, CHANNELS'(16'h000F), 8, 100);
    wait_cycles(200);
    set_enable(0);
    wait_cycles(200);
    if (flits_held() != 0)
      fail($sformatf("regs: %0d flits still held with CTRL.ENABLE 0 and every output ready", flits_held()));
    set_enable(1);
    wait_cycles(200);
    generators_off();
    drain(2000, "regs enable");

    // Memory error responses set STATUS bits, and traffic goes on
    set_tenant_quota(5, 1);
    set_channel(0, 13, 0, 5);
    for (int round = 0; round < 2; round++) begin
      mem_b_error_pct = (round == 0) ? 100 : 0;
      mem_r_error_pct = (round == 0) ? 0 : 100;
      set_ready(0, READY_OFF);
      send(0, 13, 12);
      wait_port_sent(0, 2000, "regs memory errors");
      wait_cycles(100);
      set_ready(0, READY_ON);
      drain(3000, "regs memory errors");
      if (round == 0 && mem_write_errors == 0)
        fail("regs: no spill write was answered with an error");
      if (round == 1 && mem_read_errors == 0)
        fail("regs: no refill read was answered with an error");
      check_pool_empty("regs memory errors", 0);
      reg_read(ADDR_STATUS, status);
      expect_status(status, (round == 0) ? 2'b01 : 2'b11, status[7:0], "STATUS after memory errors");
    end
    mem_r_error_pct = 0;
    reg_write(ADDR_STATUS, 32'h0000_0000);
    expect_status(status, 2'b11, status[7:0], "STATUS after writing 0");
    reg_write(ADDR_STATUS, 32'h0000_00FF);
    expect_status(status, 2'b11, status[7:0], "STATUS after writing its read-only bits");
    reg_write(ADDR_STATUS, 32'h0000_0100);
    expect_status(status, 2'b10, status[7:0], "STATUS after clearing WERR");
    reg_write(ADDR_STATUS, 32'h0000_0200, 4'b0010);
    expect_status(status, 2'b00, status[7:0], "STATUS after clearing RERR");
    send(0, 13, 4);
    drain(2000, "regs after memory errors");
    check_pool_empty("regs after memory errors", 0);
    reg_read(ADDR_STATUS, status);
    expect_status(status, 2'b00, status[7:0], "STATUS after clean traffic");
    check_pool_latency("regs", latency);
  endtask

  // POOL
  task automatic test_pool();
    logic [31:0] data;
    int latency;
    longint base;
    longint first;
    int writers [12] = '{0, 1, 2, 3, 4, 5, 7, 8, 9, 10, 11, 12};
    watchdog_cycles = 80000;

    set_rings(RING_BASE, 4);
    configure_tenants(15);
    set_channel(2, 4, 0, 1);
    set_channel(0, 5, 0, 5);
    set_channel(1, 8, 0, 2);
    set_channel(2, 8, 0, 3);
    set_channel(3, 8, 0, 4);
    set_channel(1, 7, 1, 6);
    set_channel(2, 9, 0, 7);
    set_channel(3, 9, 0, 7);
    set_channel(3, 12, 0, 0);
    for (int port = 0; port < 3; port++)
      set_channel(port, 13, 0, 1);
    set_channel(0, 6, 2, 4);
    set_channel(1, 10, 0, 3);
    set_channel(1, 11, 0, 3);
    set_enable(1);

    // One channel drains from the pool alone at one flit a cycle
    set_ready(2, READY_OFF);
    send(2, 4, 56);
    wait_port_sent(2, 1000, "pool drain alone");
    wait_cycles(60);
    check_channel_status(2, 4, 1, 56 - EGRESS_INFLIGHT, 56, 0, 0, "pool channel filled");
    check_pool_use(1, 14, 14 - EGRESS_INFLIGHT / 4, "pool channel filled");
    streak_max[2] = 0;
    set_ready(2, READY_ON);
    wait_channel_empty(2, 4, 1000, "pool drain alone");
    if (streak_max[2] < 56)
      fail($sformatf("pool channel drained with gaps: longest run %0d of 56 flits", streak_max[2]));
    drain(1000, "pool drain alone");
    check_channel_status(2, 4, 0, 0, 0, 0, 0, "pool channel drained");
    check_pool_empty("pool drain alone");
    check_pool_latency("pool drain alone", latency);

    // A pool write of slice 0 while three slices stream reads from the pool
    for (int port = 1; port < PORTS; port++) begin
      set_ready(port, READY_OFF);
      send(port, 8, 48);
    end
    for (int port = 1; port < PORTS; port++)
      wait_port_sent(port, 1000, "pool reads against a write");
    wait_cycles(30);
    for (int port = 1; port < PORTS; port++)
      set_ready(port, READY_ON);
    send(0, 5, 48);
    drain(3000, "pool reads against a write");
    check_pool_empty("pool reads against a write");
    check_pool_latency("pool reads against a write", latency);

    // A chain runs local, pool and local again while two slices stream from the pool
    generate_on(2, CHANNELS'(1) << 9, 8, 100);
    generate_on(3, CHANNELS'(1) << 9, 8, 100);
    for (int delay = 0; delay < 16; delay++) begin
      int base;
      base = received[1][7];
      send(1, 7, 8);
      wait_received(1, 7, base + 4, 500, "local to pool chain");
      wait_cycles(delay);
      send(1, 7, 1);
      wait_channel_empty(1, 7, 500, "local to pool chain");
    end
    generators_off();
    wait_inputs_done(1000, "local to pool chain");
    top_up(1, 7);
    top_up(2, 9);
    top_up(3, 9);
    drain(2000, "local to pool chain");
    check_pool_empty("local to pool chain");
    check_pool_latency("local to pool chain", latency);

    // The only flit of a channel sits in the last word of a pool segment and is read while the
    // next flit arrives and needs a new segment
    for (int port = 0; port < 3; port++)
      generate_on(port, CHANNELS'(1) << 13, 8, 100);
    for (int delay = 0; delay < 12; delay++) begin
      send(3, 12, (3 - sent[3][12] % 4 + 4) % 4);
      wait_channel_empty(3, 12, 500, "segment boundary");
      wait_cycles(delay % 4);
      send(3, 12, 1);
      wait_cycles(delay);
      send(3, 12, 1);
      wait_channel_empty(3, 12, 500, "segment boundary");
    end
    generators_off();
    wait_inputs_done(1000, "segment boundary");
    top_up(3, 12);
    for (int port = 0; port < 3; port++)
      top_up(port, 13);
    drain(2000, "segment boundary");
    check_pool_empty("segment boundary");
    check_pool_latency("segment boundary", latency);

    // Two channels share three pool segments, so segments are freed and taken again while
    // reads of them may still be on their way, as two slices stream from the pool
    set_tenant_quota(3, 3);
    generate_on(1, CHANNELS'(1) << 10 | CHANNELS'(1) << 11, 8, 100);
    generate_on(2, CHANNELS'(1) << 9, 8, 100);
    generate_on(3, CHANNELS'(1) << 9, 8, 100);
    set_ready(1, READY_RANDOM, 70);
    wait_cycles(1500);
    generators_off();
    wait_inputs_done(1000, "pool segments reused");
    set_ready(1, READY_ON);
    for (int port = 1; port < PORTS; port++)
      for (int channel = 9; channel < 12; channel++)
        top_up(port, channel);
    drain(3000, "pool segments reused");
    check_pool_empty("pool segments reused", 0);

    // Egress reads the last word of a full local tail as ingress opens the next segment
    for (int delay = 0; delay < 12; delay++) begin
      send(0, 6, 4);
      wait_cycles(delay);
      send(0, 6, 4);
      wait_channel_empty(0, 6, 500, "local tail");
    end
    check_channel_status(0, 6, MODE_LOCAL, 0, 0, 0, 0, "local tail");

    // Pool writes of twelve channels of slice 0 in turn, so that twelve writes in a row wait for
    // one bank, while all four slices stream reads from the pool. Each channel already holds one
    // flit, so the writes need no new segment, and the first flits only fill the path to the write
    // queue, so the rate is taken from the later ones.
    for (int tenant = 1; tenant < 5; tenant++)
      set_tenant_quota(tenant, 26);
    foreach (writers[index])
      set_channel(0, writers[index], 0, 5);
    set_ready_all(READY_OFF);
    foreach (writers[index])
      send(0, writers[index], 1);
    send(0, 13, POOL_BACKLOG);
    for (int port = 1; port < PORTS; port++)
      send(port, 8, POOL_BACKLOG);
    wait_inputs_done(2000, "pool writes against reads");
    wait_cycles(30);
    set_ready_all(READY_ON);
    base = in_count[0];
    for (int round = 0; round < 3; round++)
      foreach (writers[index])
        send(0, writers[index], 1);
    while (in_count[0] < base + POOL_WRITE_FILL)
      @(posedge clk);
    first = cycle;
    wait_port_sent(0, 1000, "pool writes against reads");
    $display("NOTE pool writes against reads: flits %0d to %0d taken in %0d cycles", POOL_WRITE_FILL,
             3 * $size(writers), cycle - first);
    if (cycle - first > POOL_WRITE_WAIT * (3 * $size(writers) - POOL_WRITE_FILL) + POOL_WRITE_SLACK)
      fail($sformatf("pool writes against reads: flits %0d to %0d took %0d cycles to enter, bound %0d",
                     POOL_WRITE_FILL, 3 * $size(writers), cycle - first,
                     POOL_WRITE_WAIT * (3 * $size(writers) - POOL_WRITE_FILL) + POOL_WRITE_SLACK));
    foreach (writers[index])
      top_up(0, writers[index]);
    top_up(0, 13);
    for (int port = 1; port < PORTS; port++)
      top_up(port, 8);
    drain(3000, "pool writes against reads");
    check_pool_empty("pool writes against reads");
    check_pool_latency("pool writes against reads", latency);

    // Every channel of every slice streams three pool segments with the other slices idle, so
    // that each channel's reads run two segments ahead of the last link resolved. A channel that
    // went back to the bank in an earlier phase may have left a partly filled local tail, which
    // would split the next 12 flits between the bank and a partly filled pool tail, so the core
    // is reset first and every channel starts empty.
    restart_core(4);
    configure_tenants(15);
    set_enable(1);
    for (int port = 0; port < PORTS; port++)
      for (int channel = 0; channel < CHANNELS; channel++)
        set_channel(port, channel, 0, 6);
    for (int channel = 0; channel < CHANNELS; channel++)
      for (int port = 0; port < PORTS; port++) begin
        freeze(1);
        send(port, channel, 12);
        wait_port_sent(port, 500, "every channel from the pool");
        wait_cycles(30);
        freeze(0);
        wait_channel_empty(port, channel, 500, "every channel from the pool");
      end
    drain(1000, "every channel from the pool");
    check_pool_empty("every channel from the pool");

    // Bank reads from the second macro row meet pool responses of another channel at the egress
    // input register. Channel 0 fills the 32 segments of the first row, channel 1 takes the
    // next 12, and channel 2 is read from the pool between them.
    for (int port = 0; port < PORTS; port++) begin
      set_channel(port, 0, 32, 0);
      set_channel(port, 1, 12, 0);
      set_channel(port, 2, 0, 1 + port);
    end
    freeze(1);
    for (int port = 0; port < PORTS; port++) begin
      send(port, 0, 4 * 32);
      send(port, 1, 4 * 12);
      send(port, 2, 32);
    end
    wait_inputs_done(2000, "second row against pool responses");
    wait_cycles(40);
    for (int port = 0; port < PORTS; port++)
      check_channel_status(port, 1, MODE_LOCAL, 48, 48, 0, 0, "second row against pool responses");
    freeze(0);
    drain(2000, "second row against pool responses");
    check_pool_empty("second row against pool responses");

    // Each slice streams eight pool segments four times, after 0 to 3 flits of another channel have
    // been read from its partly filled tail. Egress keeps its outstanding reads in a ring of
    // EGRESS_INFLIGHT entries, so the reads two segments ahead of the last link resolved take every
    // entry of that ring.
    for (int port = 0; port < PORTS; port++) begin
      for (int shift = 0; shift < 4; shift++) begin
        if (shift > 0) begin
          send(port, 4, 1);
          wait_channel_empty(port, 4, 500, "pool streams at every read offset");
        end
        freeze(1);
        send(port, 3, 32);
        wait_port_sent(port, 500, "pool streams at every read offset");
        wait_cycles(30);
        freeze(0);
        wait_channel_empty(port, 3, 500, "pool streams at every read offset");
      end
      top_up(port, 4);
    end
    drain(1000, "pool streams at every read offset");
    check_pool_empty("pool streams at every read offset");
    check_pool_latency("pool", latency);

    pool_under_load(PORTS'(1), "pool under load, slice 0");
    pool_under_load('1, "pool under load, every slice");
  endtask

  // Channel 0 of each slice in the mask (local quota 16 segments, tenant N + 1 with 24 pool
  // segments) takes 100 flits with its output stalled and ends in POOL mode. Once the output is
  // released, the producer keeps up to 64 flits outstanding, which the local quota covers, so
  // the channel must return to LOCAL mode and the slice to one flit a cycle each way.
  task automatic pool_under_load(logic [PORTS-1:0] ports, input string what);
    logic [31:0] data;
    int readable [PORTS];
    int segments [PORTS];
    logic [31:0] status [PORTS];
    longint local_after [PORTS];
    longint pool_after [PORTS];
    longint taken;
    longint released;
    int beats;
    int latency;
    int rate_in;
    int rate_out;
    int bank_flits;
    int pool_flits;
    int bound;
    bit waiting;

    restart_core(4);
    for (int port = 0; port < PORTS; port++)
      for (int channel = 0; channel < CHANNELS; channel++)
        if (channel != 0 || !ports[port])
          set_channel(port, channel, 4, 0);
    for (int port = 0; port < PORTS; port++)
      if (ports[port]) begin
        set_channel(port, 0, 16, port + 1);
        set_tenant_quota(port + 1, 24);
      end
    set_enable(1);

    // Burst into the pool
    beats = mem_write_beats;
    for (int port = 0; port < PORTS; port++)
      if (ports[port]) begin
        set_ready(port, READY_OFF);
        send(port, 0, POOL_BURST);
      end
    for (int port = 0; port < PORTS; port++)
      if (ports[port])
        wait_taken(port, 0, POOL_BURST, what);
    taken = cycle;
    wait_cycles(60);
    for (int port = 0; port < PORTS; port++)
      if (ports[port]) begin
        reg_read(ch_status_address(port, 0), data);
        readable[port] = int'(data[9:0]);
        if (data[13:12] != MODE_POOL || data[31:16] != 0 || readable[port] > POOL_BURST
            || readable[port] < POOL_BURST - EGRESS_INFLIGHT)
          fail($sformatf("%s: CH_STATUS[%0d][0] is %h after the burst, expected POOL mode with %0d to %0d readable",
                         what, port, data, POOL_BURST - EGRESS_INFLIGHT, POOL_BURST));
        reg_read(ADDR_TENANT_USED + 16'(4 * (port + 1)), data);
        segments[port] = int'(data);
        if (segments[port] < (POOL_BURST - POOL_LOCAL - EGRESS_INFLIGHT) / 4 || segments[port] > (POOL_BURST - POOL_LOCAL) / 4)
          fail($sformatf("%s: TENANT_USED[%0d] is %0d after the burst, expected %0d to %0d", what, port + 1,
                         segments[port], (POOL_BURST - POOL_LOCAL - EGRESS_INFLIGHT) / 4, (POOL_BURST - POOL_LOCAL) / 4));
      end
    if (mem_write_beats != beats)
      fail($sformatf("%s: %0d flits written to DRAM, expected none", what, mem_write_beats - beats));

    // Release under a steady producer
    for (int port = 0; port < PORTS; port++)
      if (ports[port]) begin
        generate_on(port, CHANNELS'(1), POOL_LOCAL, 100);
        full_rate_from[port] = -1;
        local_after[port] = -1;
        pool_after[port] = -1;
        set_ready(port, READY_ON);
      end
    released = cycle;

    // CH_STATUS is polled, so each return to LOCAL mode lies between the last read in POOL mode
    // and the first in LOCAL mode.
    waiting = 1;
    while (waiting && cycle - released < POOL_SETTLE) begin
      waiting = 0;
      for (int port = 0; port < PORTS; port++)
        if (ports[port] && local_after[port] < 0) begin
          reg_read(ch_status_address(port, 0), status[port]);
          if (status[port][13:12] == MODE_LOCAL)
            local_after[port] = cycle - released;
          else begin
            pool_after[port] = cycle - released;
            waiting = 1;
          end
        end
    end
    for (int port = 0; port < PORTS; port++)
      if (ports[port] && local_after[port] < 0)
        fail($sformatf("%s: CH_STATUS[%0d][0] is %h %0d cycles after the output's release, expected LOCAL mode",
                       what, port, status[port], cycle - released));
    while (cycle - released < POOL_SETTLE)
      @(posedge clk);

    // Window
    for (int port = 0; port < PORTS; port++)
      if (ports[port])
        check_channel_status(port, 0, MODE_LOCAL, 0, POOL_LOCAL, 0, 0, {what, ", window start"});
    open_window();
    wait_cycles(POOL_WINDOW);
    window_open = 0;
    for (int port = 0; port < PORTS; port++)
      if (ports[port]) begin
        rate_in = rate_per_kcycle(window_in[port]);
        rate_out = rate_per_kcycle(window_out[port]);
        $display("NOTE %s: fab%0d %0d flits in and %0d out in %0d cycles", what, port, window_in[port],
                 window_out[port], window_cycles);
        if (rate_in < POOL_RATE_MIN || rate_out < POOL_RATE_MIN)
          fail($sformatf("%s: fab%0d %0d flits in and %0d out per 1000 cycles, expected %0d or more",
                         what, port, rate_in, rate_out, POOL_RATE_MIN));
        check_channel_status(port, 0, MODE_LOCAL, 0, POOL_LOCAL, 0, 0, {what, ", window end"});
      end

    // Recovery, counted from the output's release, which follows the burst's last pool write.
    // Each pool segment held counts as four flits, and EGRESS_INFLIGHT flits past the scheduler
    // count as held in the bank. The producer's wait for its limit is not taken off.
    $display("NOTE %s: burst taken %0d cycles before the output's release", what, released - taken);
    for (int port = 0; port < PORTS; port++)
      if (ports[port]) begin
        pool_flits = 4 * segments[port];
        bank_flits = readable[port] - pool_flits + EGRESS_INFLIGHT;
        bound = POOL_RETURN + POOL_RETURN_BANK * bank_flits + POOL_RETURN_POOL * pool_flits;
        $display("NOTE %s: fab%0d released holding %0d readable flits, %0d in the bank with %0d past the scheduler and %0d in %0d pool segments",
                 what, port, readable[port], bank_flits, EGRESS_INFLIGHT, pool_flits, segments[port]);
        if (local_after[port] >= 0)
          $display("NOTE %s: fab%0d LOCAL mode read %0d cycles after the release, last read in POOL mode at %0d",
                   what, port, local_after[port], pool_after[port]);
        if (full_rate_from[port] >= 0) begin
          $display("NOTE %s: fab%0d first %0d cycles in a row with a flit in and out start %0d cycles after the release, bound %0d",
                   what, port, POOL_STRETCH, full_rate_from[port] - released, bound);
          if (full_rate_from[port] - released > bound)
            fail($sformatf("%s: fab%0d first took and gave a flit in each of %0d cycles in a row %0d cycles after the output's release, expected %0d at most",
                           what, port, POOL_STRETCH, full_rate_from[port] - released, bound));
        end else
          fail($sformatf("%s: fab%0d never took and gave a flit in each of %0d cycles in a row", what, port,
                         POOL_STRETCH));
      end

    generators_off();
    wait_inputs_done(1000, what);
    for (int port = 0; port < PORTS; port++)
      if (ports[port])
        top_up(port, 0);
    drain(3000, what);
    for (int port = 0; port < PORTS; port++)
      if (ports[port])
        check_channel_status(port, 0, MODE_LOCAL, 0, 0, 0, 0, {what, ", drained"});
    check_pool_empty(what);
    check_pool_latency(what, latency);
  endtask

  // REMEMBERED LINKS
  // Each slice in turn streams one channel through most of the pool, four times, with 100 to
  // 103 segments. At one flit a cycle the channel reads two segments ahead, and the request
  // station takes every two-step hop through one of the last two links that it followed, the
  // two in turn. Runs of odd and even length, with freed segments handed out again in the order
  // of their release, bring every pool segment through both remembered links of every station.
  task automatic test_links();
    int latency;
    watchdog_cycles = 40000;

    set_rings(RING_BASE, 4);
    set_tenant_quota(1, PSEGS);
    for (int port = 0; port < PORTS; port++)
      set_channel(port, 3, 0, 1);
    set_enable(1);

    for (int port = 0; port < PORTS; port++)
      for (int round = 0; round < 4; round++) begin
        int segments;
        string what;
        segments = 100 + round;
        what = $sformatf("remembered links, slice %0d, %0d segments", port, segments);
        freeze(1);
        send(port, 3, 4 * segments);
        wait_port_sent(port, 20 * segments, what);
        wait_cycles(30);
        check_channel_status(port, 3, MODE_POOL, 4 * segments, 4 * segments, 0, 0, what);
        check_pool_use(1, segments, segments, what);

        streak_max[port] = 0;
        freeze(0);
        wait_channel_empty(port, 3, 8 * segments, what);
        if (streak_max[port] < 4 * segments)
          fail($sformatf("%s: drained with gaps, longest run %0d of %0d flits", what, streak_max[port],
                         4 * segments));
        drain(1000, what);
        check_pool_empty(what);
      end
    check_pool_latency("remembered links", latency);
  endtask

  // SPILL
  // Polls CH_STATUS until the channel has nothing left in DRAM and the given number of
  // readable flits.
  task automatic wait_refilled(int port, int channel, int readable, int timeout, string what);
    logic [31:0] data;
    longint start;
    start = cycle;
    forever begin
      reg_read(ch_status_address(port, channel), data);
      if (data[31:16] == 0 && int'(data[9:0]) == readable)
        return;
      if (cycle - start > timeout) begin
        fail($sformatf("%s: CH_STATUS[%0d][%0d] is %h after %0d cycles, expected %0d readable and none in DRAM",
                       what, port, channel, data, timeout, readable));
        return;
      end
      wait_cycles(10);
    end
  endtask

  task automatic test_spill();
    logic [31:0] data;
    int latency;
    int beats;
    watchdog_cycles = 100000;

    // Write responses come late and reads early, as AXI4 allows
    mem_aw_ready_pct = 70;
    mem_w_ready_pct = 70;
    mem_ar_ready_pct = 70;
    mem_b_delay_max = 40;
    mem_r_delay_max = 1;
    mem_r_gap_pct = 20;

    // RING_LOG2 below 4 is held at 4
    set_rings(RING_BASE, 2);
    configure_tenants(15);
    set_tenant_quota(1, 1);
    set_tenant_quota(2, 2);
    set_tenant_quota(3, 2);
    set_tenant_quota(4, 0);
    set_tenant_quota(5, 0);
    set_tenant_quota(6, 1);
    set_tenant_quota(7, 1);
    set_channel(1, 3, 0, 1);
    set_channel(2, 5, 0, 2);
    set_channel(2, 6, 0, 2);
    set_channel(0, 7, 0, 7);
    set_channel(3, 9, 1, 3);
    set_channel(0, 10, 0, 4);
    set_channel(0, 11, 0, 4);
    set_channel(3, 12, 0, 5);
    set_channel(2, 14, 0, 6);
    set_enable(1);

    // A partly filled ring slot followed by later flits. Flits 5 and 6 spill and are refilled
    // into the reserve segment, whose partly filled tail keeps the channel in SPILL. Flits
    // 7 and 8 go on filling it, and 9 and 10 wait in DRAM for a segment.
    freeze(1);
    send(1, 3, 6);
    wait_port_sent(1, 1000, "partial slot");
    wait_cycles(80);
    check_channel_status(1, 3, MODE_SPILL, 6, 6, 0, 0, "partial slot refilled");
    send(1, 3, 4);
    wait_port_sent(1, 1000, "partial slot");
    wait_cycles(80);
    check_channel_status(1, 3, MODE_SPILL, 8, 8, 2, 2, "partial slot spilling again");
    freeze(0);
    wait_channel_empty(1, 3, 2000, "partial slot");

    // Two channels alternate on one overflow bus while they spill
    freeze(1);
    send(2, 5, 4);
    send(2, 6, 4);
    wait_port_sent(2, 1000, "alternating channels");
    direct_gap_pct[2] = 30;
    for (int flit = 0; flit < 12; flit++) begin
      send(2, 5, 1);
      send(2, 6, 1);
    end
    wait_port_sent(2, 2000, "alternating channels");
    direct_gap_pct[2] = 0;
    wait_cycles(80);
    reg_read(ch_status_address(2, 5), data);
    if (data[13:12] != MODE_SPILL || data[31:16] + data[9:0] != 16 || data[31:16] < 8)
      fail($sformatf("alternating channels: CH_STATUS[2][5] is %h, expected spill mode with 16 flits, 8 or more in DRAM", data));
    freeze(0);
    wait_channel_empty(2, 5, 2000, "alternating channels");
    wait_channel_empty(2, 6, 2000, "alternating channels");

    // Six flits spill and the producer stops
    freeze(1);
    send(0, 7, 10);
    wait_port_sent(0, 1000, "six flits spill");
    wait_cycles(80);
    check_channel_status(0, 7, MODE_SPILL, 8, 8, 2, 2, "six flits spill");
    freeze(0);
    wait_channel_empty(0, 7, 2000, "six flits spill");

    // Refill goes through the reserve segment and then a segment of the tenant, and the
    // drained block gets every segment back
    set_channel(2, 1, 0, 7);
    freeze(1);
    send(2, 1, 12);
    wait_port_sent(2, 1000, "reserve then tenant segment");
    wait_cycles(80);
    check_channel_status(2, 1, MODE_SPILL, 8, 8, 4, 4, "reserve then tenant segment");
    freeze(0);
    drain(2000, "reserve then tenant segment");
    check_pool_empty("reserve then tenant segment", 0);

    // Four flits spill, and refill fills the reserve segment exactly. With every spilled flit
    // back and the refilled segment full, the channel is in POOL mode again, so once its tenant
    // has room the next flits take a pool segment instead of going to DRAM.
    set_channel(0, 2, 0, 7);
    freeze(1);
    send(0, 2, 8);
    wait_port_sent(0, 1000, "refill ends on a full segment");
    wait_refilled(0, 2, 8, 1000, "refill ends on a full segment");
    check_channel_status(0, 2, MODE_POOL, 8, 8, 0, 0, "refill ends on a full segment");
    set_tenant_quota(7, 2);
    beats = mem_write_beats;
    send(0, 2, 4);
    wait_port_sent(0, 1000, "pool segment after refill");
    wait_cycles(60);
    check_channel_status(0, 2, MODE_POOL, 12, 12, 0, 0, "pool segment after refill");
    if (mem_write_beats != beats)
      fail($sformatf("pool segment after refill: %0d flits written to DRAM, expected none", mem_write_beats - beats));
    set_tenant_quota(7, 1);
    freeze(0);
    drain(2000, "pool segment after refill");
    check_pool_empty("pool segment after refill", 0);

    // A full ring, then more flits through it with a slow consumer
    for (int round = 0; round < 3; round++) begin
      freeze(1);
      send(2, 14, 20);
      wait_port_sent(2, 1000, "full ring");
      wait_cycles(60);
      freeze(0);
      set_ready(2, READY_RANDOM, 50);
      wait_channel_empty(2, 14, 2000, "full ring");
    end

    // More flits than the ring holds, with slow read data, so that freed slots are written
    // again while reads may be on their way
    mem_r_delay_max = 20;
    send(2, 14, 40);
    wait_channel_empty(2, 14, 4000, "ring reuse");
    mem_r_delay_max = 1;
    set_ready(2, READY_ON);

    // A stalled slice with flits in DRAM holds its own refill reserve, and must not hold up
    // refill of another slice
    set_ready(0, READY_OFF);
    send(0, 10, 12);
    send(0, 11, 6);
    wait_cycles(100);
    send(3, 12, 4);
    wait_channel_empty(3, 12, 2000, "stalled slice against refill");
    set_tenant_quota(4, 2);
    set_ready(0, READY_ON);
    drain(3000, "stalled slice against refill");

    for (int port = 0; port < PORTS; port++)
      for (int channel = 0; channel < 15; channel++)
        top_up(port, channel);
    drain(3000, "spill");
    check_pool_empty("spill", 0);
    $display("NOTE spill: %0d flits written to DRAM", mem_write_beats);

    // Tenant quota 0 on two channels of one slice. Two flits spill back to back with the
    // engine idle and leave a partly filled refill segment, then single flits follow at
    // every spacing, and then the second channel spills.
    set_channel(1, 8, 0, 5);
    set_channel(1, 9, 0, 5);
    send(1, 8, 2);
    wait_channel_empty(1, 8, 2000, "two flits spill");
    for (int delay = 0; delay < 8; delay++) begin
      send(1, 8, 1);
      wait_cycles(delay);
      send(1, 8, 1);
      wait_channel_empty(1, 8, 2000, "single flits spill");
    end
    send(1, 9, 2);
    wait_channel_empty(1, 9, 2000, "second channel after a partly filled refill segment");

    // A spilling channel whose pool quota drops to 0 must still drain. Four flits are local,
    // eight in the pool and ten spill, of which refill can place four in the reserve segment.
    freeze(1);
    send(3, 9, 22);
    wait_port_sent(3, 1000, "pool quota 0 while spilling");
    wait_cycles(120);
    check_channel_status(3, 9, MODE_SPILL, 16, 16, 6, 6, "pool quota 0 while spilling");
    set_tenant_quota(3, 0);
    freeze(0);
    wait_channel_empty(3, 9, 3000, "pool quota 0 while spilling");
    drain(3000, "pool quota 0 while spilling");
    check_pool_empty("pool quota 0 while spilling", 0);

    // Every channel of every slice spills two flits and leaves SPILL after its refill
    mem_b_delay_max = 4;
    set_tenant_quota(4, 0);
    for (int port = 0; port < PORTS; port++)
      for (int channel = 0; channel < CHANNELS; channel++)
        set_channel(port, channel, 0, 4);
    for (int round = 0; round < 2; round++)
      for (int port = 0; port < PORTS; port++)
        for (int channel = 0; channel < CHANNELS; channel++)
          send(port, channel, 1);
    drain(10000, "every channel spills");
    check_pool_empty("every channel spills", 0);

    // Refill serves channels in turn from the one after the last served. Channel 0 of slice 3
    // (48) takes a turn before channel 10 or 11 of slice 2 (42, 43) spills alone, so that the
    // search wraps to the lowest request.
    for (int channel = 10; channel < 12; channel++) begin
      send(3, 0, 2);
      wait_channel_empty(3, 0, 2000, "refill turn past the last request");
      send(2, channel, 2);
      wait_channel_empty(2, channel, 2000, "refill turn wraps to the lowest request");
    end
    drain(2000, "refill turn wraps to the lowest request");
    check_pool_latency("spill", latency);

    test_spill_full_ring();
    test_spill_under_load();
    test_spill_with_room();
    test_spill_at_release();
  endtask

  // A core reset first, so that every tenant quota is 0 and the reserve of slice 0 is free.
  // Channel 1 of slice 0 spills one flit, whose refill takes the reserve and whose read data
  // the memory holds back. Channel 0 then fills its local quota and its ring, and after its
  // local flits have left, two more of its flits and one of channel 1 follow before the read
  // data returns.
  task automatic test_spill_full_ring();
    int latency;
    core_reset_assert();
    wait_cycles(10);
    core_reset_release();
    mem_aw_ready_pct = 100;
    mem_w_ready_pct = 100;
    mem_ar_ready_pct = 100;
    mem_b_delay_max = 0;
    mem_r_delay_max = 1;
    mem_r_gap_pct = 0;
    set_rings(RING_BASE, 4);
    configure_tenants(0);
    set_channel(0, 0, 2, 0);
    set_channel(0, 1, 0, 0);
    set_enable(1);

    mem_r_hold = 1;
    send(0, 1, 1);
    wait_port_sent(0, 1000, "full ring behind a held refill");
    wait_cycles(100);

    freeze(1);
    send(0, 0, 24);
    wait_port_sent(0, 1000, "full ring behind a held refill");
    wait_cycles(100);
    check_channel_status(0, 0, MODE_SPILL, 8, 8, 16, 16, "full ring behind a held refill");
    freeze(0);
    wait_received(0, 0, 8, 1000, "full ring behind a held refill");

    send(0, 0, 2);
    send(0, 1, 1);
    wait_cycles(50);
    mem_r_hold = 0;
    top_up(0, 0);
    top_up(0, 1);
    drain(3000, "full ring behind a held refill");
    check_pool_empty("full ring behind a held refill", 0);

    // Every ring full in turn, one channel of each slice at a time. The flit after the ring's
    // last one is taken into the slice's input and must wait there, and the one after it at
    // the port.
    for (int port = 0; port < PORTS; port++)
      for (int channel = 0; channel < CHANNELS; channel++)
        set_channel(port, channel, 0, 0);
    for (int channel = 0; channel < CHANNELS; channel++) begin
      int earlier [PORTS];
      mem_r_hold = 1;
      for (int port = 0; port < PORTS; port++) begin
        earlier[port] = sent[port][channel];
        send(port, channel, RING_FLITS + 2);
      end
      for (int port = 0; port < PORTS; port++)
        wait_sent(port, channel, earlier[port] + RING_FLITS, 1000, "every ring full");
      wait_cycles(60);
      for (int port = 0; port < PORTS; port++)
        check_channel_status(port, channel, MODE_SPILL, 0, 0, RING_FLITS, RING_FLITS, "every ring full");
      mem_r_hold = 0;
      drain(3000, "every ring full");
    end
    check_pool_empty("every ring full", 0);
    check_pool_latency("full ring behind a held refill", latency);
  endtask

  // A burst of 80 flits against a local quota of 16 segments on channel 0 of every slice, with
  // tenant quota 0 and the block frozen, leaves 16 flits of each in DRAM. Each producer then
  // keeps up to 64 flits outstanding with the output always ready, which the local quota covers.
  task automatic test_spill_under_load();
    logic [31:0] data;
    int latency;
    int beats;
    int rate_in;
    int rate_out;
    core_reset_assert();
    wait_cycles(10);
    core_reset_release();
    mem_b_delay_max = 4;
    mem_r_delay_max = 4;
    set_rings(RING_BASE, 4);
    set_tenant_quota(1, 0);
    for (int port = 0; port < PORTS; port++)
      set_channel(port, 0, 16, 1);
    set_enable(1);

    freeze(1);
    beats = mem_write_beats;
    for (int port = 0; port < PORTS; port++)
      send(port, 0, 64 + SPILL_BURST);
    for (int port = 0; port < PORTS; port++)
      wait_port_sent(port, 1000, "spill under load");
    for (int waited = 0; mem_write_beats - beats < SPILL_CHANNELS * SPILL_BURST && waited < 1000; waited++)
      wait_cycles(1);
    wait_cycles(60);
    for (int port = 0; port < PORTS; port++) begin
      reg_read(ch_status_address(port, 0), data);
      if (data[13:12] != MODE_SPILL || int'(data[9:0]) + int'(data[31:16]) != 64 + SPILL_BURST || data[31:16] == 0)
        fail($sformatf("spill under load: CH_STATUS[%0d][0] is %h after the burst, expected SPILL with %0d flits, some in DRAM",
                       port, data, 64 + SPILL_BURST));
    end
    if (mem_write_beats - beats != SPILL_CHANNELS * SPILL_BURST)
      fail($sformatf("spill under load: %0d flits written to DRAM, expected %0d", mem_write_beats - beats,
                     SPILL_CHANNELS * SPILL_BURST));
    freeze(0);
    for (int port = 0; port < PORTS; port++)
      generate_on(port, CHANNELS'(1), 64, 100);

    wait_cycles(SPILL_SETTLE);
    for (int port = 0; port < PORTS; port++)
      check_channel_status(port, 0, MODE_LOCAL, 0, 64, 0, 0, "spill under load, after settling");
    open_window();
    wait_cycles(SPILL_WINDOW);
    window_open = 0;
    for (int port = 0; port < PORTS; port++) begin
      rate_in = rate_per_kcycle(window_in[port]);
      rate_out = rate_per_kcycle(window_out[port]);
      $display("NOTE spill under load: fab%0d %0d flits in and %0d out in %0d cycles", port, window_in[port],
               window_out[port], window_cycles);
      if (rate_in < SPILL_RATE_MIN || rate_out < SPILL_RATE_MIN)
        fail($sformatf("spill under load: fab%0d %0d flits in and %0d out per 1000 cycles, expected %0d or more",
                       port, rate_in, rate_out, SPILL_RATE_MIN));
      check_channel_status(port, 0, MODE_LOCAL, 0, 64, 0, 0, "spill under load, after the window");
    end

    generators_off();
    drain(3000, "spill under load");
    check_pool_empty("spill under load", 0);
    check_pool_latency("spill under load", latency);
  endtask

  // ROOM IN THE LOCAL QUOTA
  task automatic restart_core(int ring_log2);
    core_reset_assert();
    wait_cycles(10);
    core_reset_release();
    mem_aw_ready_pct = 100;
    mem_w_ready_pct = 100;
    mem_ar_ready_pct = 100;
    mem_b_delay_min = 0;
    mem_b_delay_max = 2;
    mem_r_delay_min = 0;
    mem_r_delay_max = 2;
    mem_r_gap_pct = 0;
    mem_r_hold = 0;
    credit_mode = READY_ON;
    set_ready_all(READY_ON);
    set_rings(RING_BASE, ring_log2);
  endtask

  // With the output stalled, a channel keeps its flits readable or in DRAM, except for those
  // past the egress scheduler, and a channel with flits in DRAM is in SPILL mode.
  task automatic check_stalled(int port, int channel, int ring, input string what);
    logic [31:0] data;
    int held;
    int stored;
    held = outstanding(port, channel);
    reg_read(ch_status_address(port, channel), data);
    stored = int'(data[9:0]) + int'(data[31:16]);
    if (stored > held || stored < held - EGRESS_INFLIGHT || int'(data[31:16]) > ring
        || (data[31:16] != 0 && data[13:12] != MODE_SPILL) || data[13:12] == 2'd3)
      fail($sformatf("%s: CH_STATUS[%0d][%0d] is %h (mode %0d, %0d readable, %0d in DRAM) with %0d flits held and the output stalled, of which at most %0d may be past the egress scheduler",
                     what, port, channel, data, data[13:12], data[9:0], data[31:16], held, EGRESS_INFLIGHT));
    $display("NOTE %s: slice %0d channel %0d holds %0d flits, CH_STATUS mode %0d, %0d readable, %0d in DRAM",
             what, port, channel, held, data[13:12], data[9:0], data[31:16]);
  endtask

  // A burst that the channel's capacity covers, taken one flit a cycle while the output stays
  // stalled
  task automatic burst_stalled(int port, int channel, int count, int ring, input string what);
    int target;
    target = sent[port][channel] + count;
    send(port, channel, count);
    wait_taken(port, channel, target, what);
    wait_cycles(100);
    check_stalled(port, channel, ring, what);
  endtask

  task automatic release_stalled(int port, logic [CHANNELS-1:0] channels, int beats, input string what);
    int latency;
    if (mem_write_beats == beats)
      fail($sformatf("%s: no flit went to DRAM, so the case did not spill", what));
    set_ready(port, READY_ON);
    drain(3000, what);
    for (int channel = 0; channel < CHANNELS; channel++)
      if (channels[channel])
        check_channel_status(port, channel, MODE_LOCAL, 0, 0, 0, 0, what);
    check_pool_empty(what);
    check_pool_latency(what, latency);
  endtask

  // A spilling channel whose local quota has room again, because egress has read ahead of a
  // stalled output or because the bank was full, must take every flit that its capacity covers
  // while its ring has room. Each case offers exactly that capacity with one output stalled and
  // crd_ready high.
  task automatic test_spill_with_room();
    int beats;

    // 8 local, 12 in the pool of tenant 2 and 32 in the ring
    restart_core(5);
    set_tenant_quota(2, 3);
    for (int port = 0; port < PORTS; port++)
      for (int channel = 0; channel < CHANNELS; channel++)
        set_channel(port, channel, 0, 7);
    set_channel(3, 15, 2, 2);
    set_enable(1);
    set_ready(3, READY_OFF);
    beats = mem_write_beats;
    burst_stalled(3, 15, 52, 32, "spill with room, pool and ring");
    release_stalled(3, CHANNELS'(1) << 15, beats, "spill with room, pool and ring");

    // 8 local and 16 in the ring, with tenant quota 0. Channel 7 then sends one flit, which its
    // local quota covers.
    restart_core(4);
    set_channel(1, 6, 2, 0);
    set_channel(1, 7, 1, 0);
    set_enable(1);
    set_ready(1, READY_OFF);
    beats = mem_write_beats;
    burst_stalled(1, 6, 24, 16, "spill with room, ring only");
    burst_stalled(1, 7, 1, 16, "spill with room, ring only");
    release_stalled(1, CHANNELS'('b11) << 6, beats, "spill with room, ring only");

    // The same with egress held until the channel has spilled, so that its local segments are
    // released only while it is in SPILL mode
    restart_core(4);
    set_channel(1, 6, 2, 0);
    set_channel(1, 7, 1, 0);
    set_enable(1);
    set_ready(1, READY_OFF);
    credit_mode = READY_OFF;
    beats = mem_write_beats;
    send(1, 6, 16);
    wait_taken(1, 6, 16, "spill with room, egress held");
    wait_cycles(60);
    check_channel_status(1, 6, MODE_SPILL, 8, 15, 1, 8, "spill with room, egress held");
    credit_mode = READY_ON;
    burst_stalled(1, 6, 8, 16, "spill with room, egress held");
    burst_stalled(1, 7, 1, 16, "spill with room, egress held");
    release_stalled(1, CHANNELS'('b11) << 6, beats, "spill with room, egress held");

    // Channels 0 and 1 fill the bank, and channel 2 spills with its local quota unused
    restart_core(5);
    set_channel(0, 0, 64, 0);
    set_channel(0, 1, 8, 0);
    set_channel(0, 2, 8, 0);
    set_enable(1);
    set_ready(0, READY_OFF);
    beats = mem_write_beats;
    burst_stalled(0, 0, 256, 32, "spill with room, full bank");
    burst_stalled(0, 1, 8, 32, "spill with room, full bank");
    burst_stalled(0, 2, 8, 32, "spill with room, full bank");
    check_stalled(0, 0, 32, "spill with room, full bank");
    check_stalled(0, 1, 32, "spill with room, full bank");
    release_stalled(0, CHANNELS'('b111), beats, "spill with room, full bank");
  endtask

  // SPILL AT THE RELEASE OF THE LAST REFILLED SEGMENT
  // Channel 0 of slice 0 refills its ring one pool segment at a time from a slow memory, while
  // egress reads ahead of a stalled output. Two more flits follow the first read beat of the last
  // refill at every offset of the sweep, so that in one attempt the first of them spills in the
  // cycle in which egress releases the last refilled segment.
  task automatic test_spill_at_release();
    int beats;
    int waited;
    int errors;
    for (int offset = 0; offset < RELEASE_OFFSETS; offset++) begin
      string what;
      what = $sformatf("spill at release, offset %0d", offset);
      errors = error_count;

      restart_core(4);
      mem_b_delay_min = RELEASE_B_DELAY;
      mem_b_delay_max = RELEASE_B_DELAY;
      mem_r_delay_min = RELEASE_R_DELAY;
      mem_r_delay_max = RELEASE_R_DELAY;
      set_channel(0, 0, 1, 1);
      set_channel(0, 1, 4, 0);
      set_tenant_quota(1, 1);
      set_enable(1);
      beats = mem_read_beats;

      // 4 local, 4 in the pool and 16 in the ring
      set_ready(0, READY_OFF);
      send(0, 0, 24);
      wait_taken(0, 0, 24, what);
      wait_cycles(100);

      // 20 flits out, then channel 1 waits at the output
      ready_budget[0] = 20;
      set_ready(0, READY_ON);
      wait_received(0, 0, 20, 3000, what);
      send(0, 1, 1);
      wait_offered(0, 200, what);

      // First read beat of the last refill
      waited = 0;
      while (mem_read_beats - beats <= RING_FLITS - 4 && waited < 1000) begin
        @(posedge clk);
        waited++;
      end
      if (mem_read_beats - beats <= RING_FLITS - 4)
        fail($sformatf("%s: %0d ring flits read back after 1000 cycles, expected more than %0d", what,
                       mem_read_beats - beats, RING_FLITS - 4));

      wait_cycles(offset);
      send(0, 0, 2);
      wait_cycles(RELEASE_READY - offset);
      ready_budget[0] = -1;
      drain(3000, what);
      if (error_count > errors)
        $display("NOTE %s: %0d errors", what, error_count - errors);
    end
  endtask

  // CREDITS
  task automatic test_credit();
    int stalls [12];
    watchdog_cycles = 30000;
    stalls = '{1, 2, 3, 4, 5, 7, 9, 12, 16, 20, 28, 40};

    configure_tenants(15);
    for (int port = 0; port < PORTS; port++)
      for (int channel = 0; channel < 8; channel++)
        set_channel(port, channel, 3, channel);
    set_enable(1);
    for (int port = 0; port < PORTS; port++)
      generate_on(port, CHANNELS'(16'h00FF), 8, 100);
    wait_cycles(200);

    // Bursts of crd_ready low under full load
    foreach (stalls[index]) begin
      credit_mode = READY_OFF;
      wait_cycles(stalls[index]);
      credit_mode = READY_ON;
      wait_cycles(60);
    end

    // A stalled output handshake completes while crd_ready is low
    for (int port = 0; port < PORTS; port++) begin
      set_ready(port, READY_OFF);
      wait_offered(port, 200, "stalled output");
      credit_mode = READY_OFF;
      wait_cycles(50);
      set_ready(port, READY_ON);
      wait_cycles(20);
      credit_mode = READY_ON;
      wait_cycles(80 + 13 * port);
    end

    // Stalls on two ports that overlap a credit stall
    set_ready(1, READY_OFF);
    wait_cycles(10);
    credit_mode = READY_OFF;
    wait_cycles(15);
    set_ready(2, READY_OFF);
    wait_cycles(20);
    set_ready(1, READY_ON);
    wait_cycles(30);
    set_ready(2, READY_ON);
    wait_cycles(10);
    credit_mode = READY_ON;
    wait_cycles(100);

    // Random crd_ready and outputs
    credit_mode = READY_RANDOM;
    credit_pct = 70;
    set_ready_all(READY_RANDOM, 80);
    wait_cycles(2000);
    credit_mode = READY_ON;
    set_ready_all(READY_ON);
    wait_cycles(200);
    generators_off();
    drain(2000, "credit");
    reg_expect(ADDR_POOL_LAT_MAX, 0, "credit run without pool reads");
    if (credit_bound_checked < 1000)
      fail($sformatf("credit: the bound applied to only %0d dequeues", credit_bound_checked));
  endtask

  // LOCAL BANK AND SCHEDULER
  task automatic test_local();
    watchdog_cycles = 20000;

    set_rings(RING_BASE, 4);
    configure_tenants(15);
    for (int port = 0; port < PORTS; port++)
      for (int channel = 0; channel < CHANNELS; channel++)
        case (channel)
          0: set_channel(port, channel, 5, 0);
          1: set_channel(port, channel, LSEGS, 1);
          5: set_channel(port, channel, 14, 2);
          6: set_channel(port, channel, 2, 3);
          default: set_channel(port, channel, 2, channel % TENANTS);
        endcase
    set_enable(1);

    // Every channel of every slice passes two full segments first, written while egress is held,
    // so that each channel reads across a link between two of its own segments. The runs without
    // gaps below then start with every channel emptied by traffic rather than untouched since rst_n.
    freeze(1);
    wait_cycles(10);
    for (int port = 0; port < PORTS; port++)
      for (int channel = 0; channel < CHANNELS; channel++)
        send(port, channel, 8);
    wait_inputs_done(1000, "two segments on every channel");
    wait_cycles(20);
    freeze(0);
    drain(1000, "two segments on every channel");

    // Single flits of one channel amid the backlog of another leave no gap at the output. The
    // aggregator's hold must stop egress before the backlog arrives.
    freeze(1);
    wait_cycles(10);
    for (int port = 0; port < PORTS; port++)
      send(port, 5, 48);
    wait_inputs_done(1000, "single flits amid a backlog");
    wait_cycles(20);
    for (int port = 0; port < PORTS; port++)
      streak_max[port] = 0;
    freeze(0);
    for (int index = 0; index < 8; index++) begin
      for (int port = 0; port < PORTS; port++)
        send(port, 6, 1);
      wait_cycles(4);
    end
    drain(1000, "single flits amid a backlog");
    for (int port = 0; port < PORTS; port++)
      if (streak_max[port] < 56)
        fail($sformatf("single flits amid a backlog: fab%0d_out gave 56 flits with gaps, longest run %0d", port,
                       streak_max[port]));

    // One channel holds 42 segments above the 4 of another, so its reads run back to back through the
    // second macro row, and its chain goes on from segment 45 into a segment freed below 32. Every
    // tail of the phase above is full, so the bank starts this phase empty. The allocator keeps the
    // next free segment in a register, loaded at each allocation, so one segment of a third channel
    // is taken after the four low segments are freed. The long chain then links 45 to segment 0.
    freeze(1);
    wait_cycles(10);
    for (int port = 0; port < PORTS; port++) begin
      send(port, 0, 16);
      send(port, 1, 168);
    end
    wait_inputs_done(2000, "full local bank");
    wait_cycles(20);
    for (int port = 0; port < PORTS; port++)
      check_channel_status(port, 1, MODE_LOCAL, 168, 168, 0, 0, "full local bank");
    freeze(0);
    for (int port = 0; port < PORTS; port++)
      wait_received(port, 0, 16, 1000, "full local bank");
    wait_cycles(10);
    for (int port = 0; port < PORTS; port++) begin
      send(port, 2, 4);
      send(port, 1, 32);
    end
    drain(2000, "full local bank");
    for (int port = 0; port < PORTS; port++)
      check_channel_status(port, 1, MODE_LOCAL, 0, 0, 0, 0, "full local bank drained");
    reg_expect(ADDR_STATUS, PSEGS, "local run");
    reg_expect(ADDR_POOL_LAT_MAX, 0, "local run without pool reads");
  endtask

  // STRESS
  task automatic test_stress();
    int quota [TENANTS];
    int tenant_of [PORTS][CHANNELS];
    int local_quota [PORTS][CHANNELS];
    int sharing [TENANTS];
    int log2;
    int latency;
    logic [31:0] data;
    watchdog_cycles = 60000;

    log2 = 4 + $urandom_range(2);
    set_rings(RING_BASE, log2);
    for (int tenant = 0; tenant < TENANTS; tenant++) begin
      quota[tenant] = 2 + $urandom_range(6);
      sharing[tenant] = 0;
      set_tenant_quota(tenant, quota[tenant]);
    end
    for (int port = 0; port < PORTS; port++)
      for (int channel = 0; channel < CHANNELS; channel++) begin
        local_quota[port][channel] = $urandom_range(3);
        tenant_of[port][channel] = $urandom_range(TENANTS - 1);
        sharing[tenant_of[port][channel]]++;
        set_channel(port, channel, local_quota[port][channel], tenant_of[port][channel]);
      end
    for (int port = 0; port < PORTS; port++) begin
      string line;
      line = "";
      for (int channel = 0; channel < CHANNELS; channel++)
        line = {line, $sformatf(" %0d/%0d", local_quota[port][channel], tenant_of[port][channel])};
      $display("NOTE stress: slice %0d local quota/tenant:%s", port, line);
    end
    $display("NOTE stress: tenant quotas %p, ring of %0d flits", quota, 1 << log2);
    mem_aw_ready_pct = 40 + $urandom_range(60);
    mem_w_ready_pct = 40 + $urandom_range(60);
    mem_ar_ready_pct = 40 + $urandom_range(60);
    mem_b_delay_max = $urandom_range(30);
    mem_r_delay_max = $urandom_range(10);
    mem_r_gap_pct = $urandom_range(30);
    lite_ready_mode = READY_RANDOM;
    lite_ready_pct = 50;
    lite_skew = 2;
    set_enable(1);

    for (int port = 0; port < PORTS; port++) begin
      generate_on(port, '1, 0, 30 + $urandom_range(70));
      for (int channel = 0; channel < CHANNELS; channel++)
        limit[port][channel] = 4 * local_quota[port][channel] + (1 << log2)
                             + 4 * (quota[tenant_of[port][channel]] / sharing[tenant_of[port][channel]]);
      set_ready(port, READY_RANDOM, 30 + $urandom_range(70));
    end
    credit_mode = READY_RANDOM;
    credit_pct = 50 + $urandom_range(50);

    // A flit can arrive or leave while the read is on its way, so the readable count is held
    // to the most flits the channel can have held meanwhile.
    for (int round = 0; round < 30; round++) begin
      int port;
      int channel;
      int tenant;
      int received_before;
      int held_most;
      wait_cycles(150 + $urandom_range(100));
      port = $urandom_range(PORTS - 1);
      channel = $urandom_range(CHANNELS - 1);
      tenant = $urandom_range(TENANTS - 1);
      received_before = received[port][channel];
      reg_read(ch_status_address(port, channel), data);
      held_most = sent[port][channel] - received_before;
      if (data[13:12] == 2'd3 || data[11:10] != 0 || data[15:14] != 0
          || int'(data[9:0]) + int'(data[31:16]) > held_most)
        fail($sformatf("stress: CH_STATUS[%0d][%0d] is %h with at most %0d flits held", port, channel, data,
                       held_most));
      reg_read(ADDR_TENANT_USED + 16'(4 * tenant), data);
      if (int'(data) > quota[tenant])
        fail($sformatf("stress: TENANT_USED[%0d] is %0d, quota %0d", tenant, data, quota[tenant]));
      if (round % 10 == 5) begin
        credit_mode = READY_OFF;
        wait_cycles(30 + $urandom_range(60));
        credit_mode = READY_RANDOM;
      end
    end

    generators_off();
    wait_inputs_done(4000, "stress");
    set_ready_all(READY_ON);
    credit_mode = READY_ON;
    drain(8000, "stress");
    check_pool_empty("stress", 0);
    check_pool_latency("stress", latency);
  endtask

  // CLOCKS
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      clk = 1;
      clk_axil = ~clk_axil;
      #(period_ns / 2.0);
      clk = 0;
      #(period_ns / 2.0);
    end
  end

  // WATCHDOG
  initial begin
    wait (cycle > 0);
    while (cycle < watchdog_cycles)
      @(posedge clk);
    fail($sformatf("watchdog: test %s still running after %0d cycles", test_name, watchdog_cycles));
    finish_fail();
  end

  // SEQUENCE
  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("max_errors=%d", max_errors));
    void'($urandom(seed));
    $display("NOTE test %s, seed %0d, clk period %0.4f ns", test_name, seed, period_ns);
    start_up();

    case (test_name)
      "workload": test_workload();
      "reset_core": test_reset_core();
      "reset_lite": test_reset_lite();
      "regs": test_regs();
      "pool": test_pool();
      "links": test_links();
      "spill": test_spill();
      "credit": test_credit();
      "local": test_local();
      "stress": test_stress();
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    if (mem_errors > memory_errors_seen)
      error_count += mem_errors - memory_errors_seen;
    $display("FIGURE cycles %0d", cycle);
    if (error_count > 0 || finished)
      finish_fail();
    else begin
      finished = 1;
      $display("BENCH PASS");
      $finish;
    end
  end

endmodule
