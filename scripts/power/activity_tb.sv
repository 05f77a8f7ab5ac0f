// Activity of the workload bench over one window, written beside it.
module power_activity;
  timeunit 1ns;
  timeprecision 1ps;

  real   from_ns;
  real   to_ns;
  string dump_file;

  // The bench stays the top, as it is built for sign-off, and this module
  // stands beside it. Without +dump_file the bench runs to its own end.
  // The SAIF writer ignores $dumpoff, so a window ends the run instead.
  initial begin
    if ($value$plusargs("dump_file=%s", dump_file)) begin
      if (!$value$plusargs("dump_from_ns=%f", from_ns) || !$value$plusargs("dump_to_ns=%f", to_ns)
          || to_ns <= from_ns) begin
        $display("ACTIVITY ERROR: +dump_from_ns and +dump_to_ns must give a window");
        $fatal(1);
      end
      #(from_ns);
      $dumpfile(dump_file);
      $dumpvars(0, cbuf_tb.dut);
      #(to_ns - from_ns);
      $display("ACTIVITY WINDOW %0.3f %0.3f", from_ns, to_ns);
      $finish;
    end
  end
endmodule
