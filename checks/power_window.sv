`timescale 1ns/1ps

// Testbench run that records switching activity over one window, or the whole run untraced
module power_window;

  fluorite_tb bench ();

  realtime from_ns;
  realtime to_ns;
  string   activity_file;

  // The simulator writes SAIF only when the run ends and counts from the first $dumpvars, so
  // tracing starts at the window's start and the run is ended at its close.
  initial begin
    if ($value$plusargs("power_activity=%s", activity_file)) begin
      if (!$value$plusargs("power_from_ns=%f", from_ns) || !$value$plusargs("power_to_ns=%f", to_ns)
          || to_ns <= from_ns) begin
        $display("POWER WINDOW missing: +power_from_ns and +power_to_ns must give a window");
        $fatal(1);
      end
      #(from_ns);
      $dumpfile(activity_file);
      $dumpvars(0, bench.dut);
      $display("POWER WINDOW start %0.1f", $realtime);
      #(to_ns - from_ns);
      $display("POWER WINDOW end %0.1f failures %0d rule breaks %0d", $realtime, bench.failures,
               bench.rule_total);
      $finish;
    end
  end

endmodule
