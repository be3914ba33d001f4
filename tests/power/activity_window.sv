// Activity dump of a bench run
`timescale 1ns / 1ps

module activity_window;
  real from_ns;
  real to_ns;
  string file;

  // Dump the chip from one time to another, then end the run
  initial begin
    if (!$value$plusargs("activity_from_ns=%f", from_ns) || !$value$plusargs("activity_to_ns=%f", to_ns)
        || !$value$plusargs("activity_file=%s", file)) begin
      $fatal(1, "activity window needs +activity_from_ns, +activity_to_ns and +activity_file");
    end
    #(from_ns * 1ns);
    $display("%0t activity: dumping the chip to %s", $realtime, file);
    $dumpfile(file);
    $dumpvars(1, uddevalla_tb.dut);
    #((to_ns - from_ns) * 1ns);
    $dumpflush;
    $display("%0t activity: dump ends after %0.1f us", $realtime, (to_ns - from_ns) / 1000.0);
    $finish;
  end

endmodule
