// AXI4-Lite slave handshake on clk_axil, passing one transaction at a time to the register block.
module cbuf_lite
  import cbuf_pkg::*;
(
  input  logic                   clk_axil,
  input  logic                   rst_axil_n,
  input  logic                   rst_n,

  // AXI4-LITE SLAVE
  input  logic [LITE_ADDR_W-1:0] axil_awaddr,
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
  input  logic                   axil_arvalid,
  output logic                   axil_arready,
  output logic [LITE_DATA_W-1:0] axil_rdata,
  output logic [1:0]             axil_rresp,
  output logic                   axil_rvalid,
  input  logic                   axil_rready,

  // TRANSFER TO THE CORE CLOCK
  output logic                   req_valid,
  output logic                   req_write,
  output logic [LITE_ADDR_W-1:0] req_addr,
  output logic [LITE_DATA_W-1:0] req_wdata,
  output logic [3:0]             req_strb,
  input  logic                   ack_valid,
  input  logic [1:0]             ack_resp,
  input  logic [LITE_DATA_W-1:0] ack_rdata
);

  // CAPTURED CHANNELS
  logic                   aw_held;
  logic [LITE_ADDR_W-1:0] aw_addr;
  logic                   w_held;
  logic [LITE_DATA_W-1:0] w_data;
  logic [3:0]             w_strb;
  logic                   ar_held;
  logic [LITE_ADDR_W-1:0] ar_addr;

  // TRANSACTION
  logic                   busy;
  logic                   busy_write;
  logic                   bvalid_q;
  logic                   rvalid_q;
  logic [1:0]             resp_q;
  logic [LITE_DATA_W-1:0] rdata_q;
  logic                   write_lost;     // taken before a core reset
  logic                   read_lost;

  logic                   live;
  logic                   aw_take;
  logic                   w_take;
  logic                   ar_take;
  logic                   start_write;
  logic                   start_read;
  logic                   b_done;
  logic                   r_done;

  // The readies and valids are cut by either reset directly. The core reset
  // is seen here only at the next clk_axil edge, and a registered ready would
  // take a request in the first cycle of reset, or miss the first cycle after it.
  assign live = rst_n & rst_axil_n;
  assign axil_awready = !aw_held & live;
  assign axil_wready = !w_held & live;
  assign axil_arready = !ar_held & live;
  assign axil_bvalid = bvalid_q & live;
  assign axil_rvalid = rvalid_q & live;
  assign axil_bresp = resp_q;
  assign axil_rresp = resp_q;
  assign axil_rdata = rdata_q;

  assign aw_take = axil_awvalid & axil_awready;
  assign w_take = axil_wvalid & axil_wready;
  assign ar_take = axil_arvalid & axil_arready;
  assign b_done = axil_bvalid & axil_bready;
  assign r_done = axil_rvalid & axil_rready;

  // A new transaction waits until the core has finished the last request and
  // dropped its acknowledge. A write with both halves goes ahead of a read.
  assign start_write = live & !busy & !req_valid & !ack_valid & aw_held & w_held;
  assign start_read = live & !busy & !req_valid & !ack_valid & ar_held & !(aw_held & w_held);

  // CAPTURE
  always_ff @(posedge clk_axil) begin
    if (!rst_axil_n) begin
      aw_held <= 1'b0;
      w_held <= 1'b0;
      ar_held <= 1'b0;
    end else begin
      if (aw_take) begin
        aw_held <= 1'b1;
      end else if (b_done) begin
        aw_held <= 1'b0;
      end
      if (w_take) begin
        w_held <= 1'b1;
      end else if (b_done) begin
        w_held <= 1'b0;
      end
      if (ar_take) begin
        ar_held <= 1'b1;
      end else if (r_done) begin
        ar_held <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk_axil) begin
    if (aw_take) begin
      aw_addr <= axil_awaddr;
    end
    if (w_take) begin
      w_data <= axil_wdata;
      w_strb <= axil_wstrb;
    end
    if (ar_take) begin
      ar_addr <= axil_araddr;
    end
  end

  // REQUEST
  // rst_axil_n leaves the request to the core alone, since the register block
  // finishes every access that it has started. The next transaction waits for
  // that acknowledge, and busy is clear by then, so the answer is dropped.
  always_ff @(posedge clk_axil) begin
    if (!rst_n) begin
      req_valid <= 1'b0;
    end else if (start_write) begin
      req_valid <= !write_lost;
    end else if (start_read) begin
      req_valid <= !read_lost;
    end else if (ack_valid) begin
      req_valid <= 1'b0;
    end
  end

  // RESPONSE
  // A transaction that was taken before a core reset is answered with SLVERR
  // and never reaches the registers.
  always_ff @(posedge clk_axil) begin
    if (!rst_axil_n) begin
      busy <= 1'b0;
      busy_write <= 1'b0;
      bvalid_q <= 1'b0;
      rvalid_q <= 1'b0;
      write_lost <= 1'b0;
      read_lost <= 1'b0;
    end else begin
      if (!rst_n) begin
        write_lost <= write_lost | aw_held | w_held;
        read_lost <= read_lost | ar_held;
      end else if (b_done) begin
        write_lost <= 1'b0;
      end else if (r_done) begin
        read_lost <= 1'b0;
      end

      if (start_write) begin
        busy <= 1'b1;
        busy_write <= 1'b1;
        bvalid_q <= write_lost;
      end else if (start_read) begin
        busy <= 1'b1;
        busy_write <= 1'b0;
        rvalid_q <= read_lost;
      end else if (busy & req_valid & (!rst_n | ack_valid)) begin
        bvalid_q <= busy_write;
        rvalid_q <= !busy_write;
      end else if (b_done | r_done) begin
        busy <= 1'b0;
        bvalid_q <= 1'b0;
        rvalid_q <= 1'b0;
      end
    end
  end

  // The response is reset, unlike the read data, so that axil_bresp and
  // axil_rresp are known from the end of reset.
  always_ff @(posedge clk_axil) begin
    if (!rst_axil_n) begin
      resp_q <= RESP_OKAY;
    end else if (start_write | start_read) begin
      resp_q <= RESP_SLVERR;
    end else if (req_valid & ack_valid & rst_n) begin
      resp_q <= ack_resp;
    end else if (!rst_n & (bvalid_q | rvalid_q | req_valid)) begin
      resp_q <= RESP_SLVERR;
    end
  end

  always_ff @(posedge clk_axil) begin
    if (start_write | start_read) begin
      rdata_q <= '0;
    end else if (req_valid & ack_valid & rst_n) begin
      rdata_q <= ack_rdata;
    end else if (!rst_n & (bvalid_q | rvalid_q | req_valid)) begin
      rdata_q <= '0;
    end
  end

  assign req_write = busy_write;
  assign req_addr = busy_write ? aw_addr : ar_addr;
  assign req_wdata = w_data;
  assign req_strb = w_strb;

endmodule
