// AXI4 slave memory that holds the channels' DRAM rings for the testbench.
module cbuf_tb_memory
  import cbuf_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,

  // AXI4 SLAVE
  input  logic [MEM_ID_W-1:0]    awid,
  input  logic [MEM_ADDR_W-1:0]  awaddr,
  input  logic [7:0]             awlen,
  input  logic [2:0]             awsize,
  input  logic [1:0]             awburst,
  input  logic                   awlock,
  input  logic [3:0]             awcache,
  input  logic [2:0]             awprot,
  input  logic                   awvalid,
  output logic                   awready,
  input  logic [FLIT_W-1:0]      wdata,
  input  logic [MEM_STRB_W-1:0]  wstrb,
  input  logic                   wlast,
  input  logic                   wvalid,
  output logic                   wready,
  output logic [MEM_ID_W-1:0]    bid,
  output logic [1:0]             bresp,
  output logic                   bvalid,
  input  logic                   bready,
  input  logic [MEM_ID_W-1:0]    arid,
  input  logic [MEM_ADDR_W-1:0]  araddr,
  input  logic [7:0]             arlen,
  input  logic [2:0]             arsize,
  input  logic [1:0]             arburst,
  input  logic                   arlock,
  input  logic [3:0]             arcache,
  input  logic [2:0]             arprot,
  input  logic                   arvalid,
  output logic                   arready,
  output logic [MEM_ID_W-1:0]    rid,
  output logic [FLIT_W-1:0]      rdata,
  output logic [1:0]             rresp,
  output logic                   rlast,
  output logic                   rvalid,
  input  logic                   rready,

  // RING AREA AS PROGRAMMED
  input  logic                   ring_valid,       // software has written the ring registers
  input  logic [MEM_ADDR_W-1:0]  ring_base,
  input  int                     ring_log2,

  // BEHAVIOUR
  input  int                     aw_ready_pct,
  input  int                     w_ready_pct,
  input  int                     ar_ready_pct,
  input  int                     b_delay_min,
  input  int                     b_delay_max,
  input  int                     r_delay_min,
  input  int                     r_delay_max,
  input  int                     r_gap_pct,
  input  logic                   r_hold,           // take reads but send no R data
  input  int                     b_error_pct,
  input  int                     r_error_pct,

  // RESULTS
  output int                     errors,
  output int                     write_beats,
  output int                     read_beats,
  output int                     write_errors,     // B responses sent as SLVERR
  output int                     read_errors,      // R beats sent as SLVERR
  output logic                   idle
);

  localparam int RINGS = SLICES * CHANNELS;

  typedef struct {
    logic [MEM_ADDR_W-1:0] address;
    int                    beats;
  } burst_t;

  typedef struct {
    logic [FLIT_W-1:0] data;
    logic              last;
  } beat_t;

  typedef struct {
    longint            due;
    logic [1:0]        resp;
    logic [MEM_ADDR_W-1:0] address;
    int                beats;
  } response_t;

  typedef struct {
    longint            due;
    longint            index;
    logic [FLIT_W-1:0] data;
    logic [1:0]        resp;
    logic              last;
  } read_beat_t;

  // STATE
  logic [FLIT_W-1:0] memory [longint];
  int                uncommitted [longint];         // writes of a flit without a B response yet
  bit                unread [longint];              // written and not yet read back
  int                reading [longint];             // read taken, data not yet returned
  burst_t            aw_queue [$];
  beat_t             w_queue [$];
  response_t         b_queue [$];
  read_beat_t        r_queue [$];
  int                write_next [RINGS];
  int                read_next [RINGS];
  int                ring_fill [RINGS];             // flits written and not yet read
  logic [31:0]       last_id [RINGS];
  bit                id_seen [RINGS];

  longint            cycle = 0;
  bit                reset_seen = 0;
  logic              rst_last = 1;                  // the outputs are checked from the second edge of a reset
  int                error_limit = 20;

  logic              aw_last_valid = 0;
  logic              aw_last_ready = 0;
  logic [MEM_ADDR_W-1:0] aw_last_addr;
  logic [7:0]        aw_last_len;
  logic              w_last_valid = 0;
  logic              w_last_ready = 0;
  logic [FLIT_W-1:0] w_last_data;
  logic              w_last_last;
  logic              ar_last_valid = 0;
  logic              ar_last_ready = 0;
  logic [MEM_ADDR_W-1:0] ar_last_addr;
  logic [7:0]        ar_last_len;

  initial begin
    errors = 0;
    write_beats = 0;
    read_beats = 0;
    write_errors = 0;
    read_errors = 0;
    awready = 0;
    wready = 0;
    bvalid = 0;
    bid = '0;
    bresp = '0;
    arready = 0;
    rvalid = 0;
    rid = '0;
    rdata = '0;
    rresp = '0;
    rlast = 0;
    idle = 1;
  end

  function automatic void fail(string message);
    errors++;
    if (errors <= error_limit)
      $display("ERROR memory cycle %0d: %s", cycle, message);
  endfunction

  function automatic bit chance(int percent);
    return ($urandom_range(99) < percent);
  endfunction

  function automatic longint ring_size();
    return longint'(1) << ring_log2;
  endfunction

  // Ring and slot of a flit address, or -1 when it lies outside every ring.
  function automatic int ring_of(logic [MEM_ADDR_W-1:0] address);
    longint offset;
    offset = longint'(address) - longint'(ring_base);
    if (offset < 0)
      return -1;
    offset = offset >> (ring_log2 + 5);
    if (offset >= RINGS)
      return -1;
    return int'(offset);
  endfunction

  function automatic int slot_of(logic [MEM_ADDR_W-1:0] address);
    longint offset;
    offset = (longint'(address) - longint'(ring_base)) >> 5;
    return int'(offset & (ring_size() - 1));
  endfunction

  function automatic void clear_state();
    memory.delete();
    uncommitted.delete();
    unread.delete();
    reading.delete();
    aw_queue.delete();
    w_queue.delete();
    b_queue.delete();
    r_queue.delete();
    for (int g = 0; g < RINGS; g++) begin
      write_next[g] = 0;
      read_next[g] = 0;
      ring_fill[g] = 0;
      id_seen[g] = 0;
    end
  endfunction

  // Fields that the interface specification fixes, checked in every cycle out of reset.
  function automatic void check_constants();
    if (awid !== '0 || arid !== '0)
      fail($sformatf("awid %0h arid %0h, expected 0", awid, arid));
    if (awsize !== 3'd5 || arsize !== 3'd5)
      fail($sformatf("awsize %0d arsize %0d, expected 5", awsize, arsize));
    if (awburst !== 2'd1 || arburst !== 2'd1)
      fail($sformatf("awburst %0d arburst %0d, expected INCR", awburst, arburst));
    if (awlock !== 1'b0 || arlock !== 1'b0)
      fail("awlock or arlock set");
    if (awcache !== 4'd3 || arcache !== 4'd3)
      fail($sformatf("awcache %0d arcache %0d, expected 3", awcache, arcache));
    if (awprot !== 3'd0 || arprot !== 3'd0)
      fail($sformatf("awprot %0d arprot %0d, expected 0", awprot, arprot));
    if (wstrb !== '1)
      fail($sformatf("wstrb %h, expected all ones", wstrb));
  endfunction

  function automatic void check_burst(string kind, logic [MEM_ADDR_W-1:0] address, logic [7:0] length);
    if (address[4:0] != 0)
      fail($sformatf("%s address %h not aligned to a flit", kind, address));
    if (length > 3)
      fail($sformatf("%s length %0d beats", kind, length + 1));
    else if (int'(address[6:0]) + (int'(length) + 1) * 32 > 128)
      fail($sformatf("%s burst at %h of %0d beats crosses a 128-byte boundary", kind, address, length + 1));
    if (ring_of(address) < 0)
      fail($sformatf("%s address %h outside the ring area at %h with %0d-flit rings", kind, address, ring_base, ring_size()));
  endfunction

  // WRITE ADDRESS
  function automatic void take_aw();
    burst_t burst;
    int ring;
    if (!ring_valid)
      fail($sformatf("write to %h before the rings were configured", awaddr));
    check_burst("write", awaddr, awlen);
    ring = ring_of(awaddr);
    // A burst continues the ring at the next flit. An empty ring may also start again at slot 0.
    if (ring >= 0) begin
      if (ring_fill[ring] == 0 && slot_of(awaddr) == 0) begin
        write_next[ring] = 0;
        read_next[ring] = 0;
      end
      if (slot_of(awaddr) != write_next[ring])
        fail($sformatf("ring %0d written at slot %0d, expected %0d", ring, slot_of(awaddr), write_next[ring]));
      write_next[ring] = (slot_of(awaddr) + int'(awlen) + 1) % int'(ring_size());
      ring_fill[ring] += int'(awlen) + 1;
      if (ring_fill[ring] > int'(ring_size()))
        fail($sformatf("ring %0d holds %0d flits, more than its %0d slots", ring, ring_fill[ring], ring_size()));
    end
    // AXI4 does not order a write after a read, so a slot must not be written again before
    // its read data has returned.
    for (int beat = 0; beat <= int'(awlen); beat++) begin
      longint index;
      index = (longint'(awaddr) >> 5) + beat;
      if (reading.exists(index) && reading[index] > 0)
        fail($sformatf("ring flit at %h written again before its read data returned", awaddr + MEM_ADDR_W'(beat * 32)));
    end
    burst.address = awaddr;
    burst.beats = int'(awlen) + 1;
    aw_queue.push_back(burst);
  endfunction

  // Pair write data with its burst. The flit's own tag gives its channel, which must own the ring.
  function automatic void complete_writes();
    while (aw_queue.size() > 0 && w_queue.size() >= aw_queue[0].beats) begin
      burst_t burst;
      response_t response;
      burst = aw_queue.pop_front();
      for (int beat = 0; beat < burst.beats; beat++) begin
        beat_t data_beat;
        logic [MEM_ADDR_W-1:0] address;
        longint index;
        int ring;
        int owner;
        data_beat = w_queue.pop_front();
        address = burst.address + MEM_ADDR_W'(beat * 32);
        index = longint'(address) >> 5;
        if (data_beat.last !== (beat == burst.beats - 1))
          fail($sformatf("wlast %0d on beat %0d of a %0d-beat burst", data_beat.last, beat, burst.beats));
        ring = ring_of(address);
        owner = int'(data_beat.data[6:0]);
        if (ring >= 0 && owner != ring)
          fail($sformatf("flit of slice %0d channel %0d written into the ring of channel %0d",
                         owner / CHANNELS, owner % CHANNELS, ring));
        if (ring >= 0 && id_seen[ring] && data_beat.data[39:8] <= last_id[ring])
          fail($sformatf("ring %0d written out of order (flit %0d after %0d)", ring, data_beat.data[39:8], last_id[ring]));
        if (ring >= 0) begin
          id_seen[ring] = 1;
          last_id[ring] = data_beat.data[39:8];
        end
        if (unread.exists(index) && unread[index])
          fail($sformatf("ring flit at %h overwritten before it was read", address));
        memory[index] = data_beat.data;
        unread[index] = 1;
        if (uncommitted.exists(index))
          uncommitted[index]++;
        else
          uncommitted[index] = 1;
        write_beats++;
      end
      response.due = cycle + longint'($urandom_range(b_delay_max, b_delay_min));
      response.resp = chance(b_error_pct) ? RESP_SLVERR : RESP_OKAY;
      response.address = burst.address;
      response.beats = burst.beats;
      b_queue.push_back(response);
    end
  endfunction

  // READ ADDRESS. Every flit read must already have had the response to its write.
  function automatic void take_ar();
    int ring;
    longint due;
    check_burst("read", araddr, arlen);
    ring = ring_of(araddr);
    if (ring >= 0) begin
      if (slot_of(araddr) != read_next[ring])
        fail($sformatf("ring %0d read at slot %0d, expected %0d", ring, slot_of(araddr), read_next[ring]));
      read_next[ring] = (slot_of(araddr) + int'(arlen) + 1) % int'(ring_size());
      ring_fill[ring] -= int'(arlen) + 1;
    end
    due = cycle + 1 + longint'($urandom_range(r_delay_max, r_delay_min));
    for (int beat = 0; beat <= int'(arlen); beat++) begin
      read_beat_t read_beat;
      logic [MEM_ADDR_W-1:0] address;
      longint index;
      address = araddr + MEM_ADDR_W'(beat * 32);
      index = longint'(address) >> 5;
      if (!memory.exists(index) || !unread.exists(index) || !unread[index])
        fail($sformatf("read of ring flit %h that holds no unread flit", address));
      else if (uncommitted[index] != 0)
        fail($sformatf("read of ring flit %h before the response to its write", address));
      if (unread.exists(index))
        unread[index] = 0;
      if (reading.exists(index))
        reading[index]++;
      else
        reading[index] = 1;
      read_beat.index = index;
      read_beat.due = due;
      read_beat.data = memory.exists(index) ? memory[index] : {8{32'hdeadbeef}};
      read_beat.resp = chance(r_error_pct) ? RESP_SLVERR : RESP_OKAY;
      read_beat.last = (beat == int'(arlen));
      r_queue.push_back(read_beat);
      due++;
    end
  endfunction

  always @(posedge clk) begin
    bit in_reset;
    bit live;
    bit r_held;
    bit steady;
    in_reset = !rst_n && !rst_last;
    live = reset_seen && rst_last;
    steady = live && rst_n;
    r_held = rvalid && !rready;

    if (!rst_n)
      reset_seen = 1;

    // RESET STATE
    if (reset_seen && in_reset) begin
      if (awvalid !== 1'b0 || wvalid !== 1'b0 || arvalid !== 1'b0)
        fail("memory valid asserted while rst_n is asserted");
      if (bready !== 1'b0 || rready !== 1'b0)
        fail("bready or rready high while rst_n is asserted");
    end
    if (steady) begin
      if (bready !== 1'b1 || rready !== 1'b1)
        fail("bready or rready low out of reset");
      check_constants();
    end

    // HELD REQUESTS
    if (steady && aw_last_valid && !aw_last_ready)
      if (awvalid !== 1'b1 || awaddr !== aw_last_addr || awlen !== aw_last_len)
        fail("write address withdrawn or changed before awready");
    if (steady && w_last_valid && !w_last_ready)
      if (wvalid !== 1'b1 || wdata !== w_last_data || wlast !== w_last_last)
        fail("write data withdrawn or changed before wready");
    if (steady && ar_last_valid && !ar_last_ready)
      if (arvalid !== 1'b1 || araddr !== ar_last_addr || arlen !== ar_last_len)
        fail("read address withdrawn or changed before arready");

    // HANDSHAKES
    if (rst_n && live) begin
      if (awvalid && awready)
        take_aw();
      if (wvalid && wready) begin
        beat_t beat;
        beat.data = wdata;
        beat.last = wlast;
        w_queue.push_back(beat);
      end
      complete_writes();
      if (bvalid && bready) begin
        response_t response;
        response = b_queue.pop_front();
        for (int beat = 0; beat < response.beats; beat++)
          uncommitted[(longint'(response.address) >> 5) + beat]--;
        if (response.resp != RESP_OKAY)
          write_errors++;
      end
      if (arvalid && arready)
        take_ar();
      if (rvalid && rready) begin
        read_beat_t read_beat;
        read_beat = r_queue.pop_front();
        reading[read_beat.index]--;
        read_beats++;
        if (read_beat.resp != RESP_OKAY)
          read_errors++;
      end
    end

    aw_last_valid = awvalid;
    aw_last_ready = awready;
    aw_last_addr = awaddr;
    aw_last_len = awlen;
    w_last_valid = wvalid;
    w_last_ready = wready;
    w_last_data = wdata;
    w_last_last = wlast;
    ar_last_valid = arvalid;
    ar_last_ready = arready;
    ar_last_addr = araddr;
    ar_last_len = arlen;

    // The memory router is reset with the region.
    if (!rst_n) begin
      clear_state();
      awready <= 0;
      wready <= 0;
      arready <= 0;
      bvalid <= 0;
      rvalid <= 0;
      rlast <= 0;
      idle <= 1;
    end else begin
      awready <= chance(aw_ready_pct);
      wready <= chance(w_ready_pct);
      arready <= chance(ar_ready_pct);
      if (b_queue.size() > 0 && b_queue[0].due <= cycle) begin
        bvalid <= 1;
        bresp <= b_queue[0].resp;
      end else begin
        bvalid <= 0;
        bresp <= RESP_OKAY;
      end
      if (r_queue.size() > 0 && r_queue[0].due <= cycle && (r_held || (!r_hold && !chance(r_gap_pct)))) begin
        rvalid <= 1;
        rdata <= r_queue[0].data;
        rresp <= r_queue[0].resp;
        rlast <= r_queue[0].last;
      end else begin
        rvalid <= 0;
        rlast <= 0;
      end
      idle <= (aw_queue.size() == 0 && w_queue.size() == 0 && b_queue.size() == 0 && r_queue.size() == 0);
    end

    rst_last = rst_n;
    cycle++;
  end

endmodule
