// AXI4-Stream source rules on one port
module axis_protocol_checker #(
  parameter string PORT = "axis"
) (
  input  logic        clk,
  input  logic        quiet,
  input  logic        tvalid,
  input  logic        tready,
  input  logic [31:0] tdata,
  input  logic        tlast,
  output int          violations
);

  initial begin
    violations = 0;
  end

  function automatic void broken(string message);
    violations++;
    if (violations <= 3) begin
      $display("[%0.3f ns] ERROR %s: %s", $realtime, PORT, message);
    end
  endfunction

  // quiet covers a reset of the source's domain and the cycle after it, where valid may fall
  valid_held : assert property (@(posedge clk) disable iff (quiet)
    (tvalid && !tready) |=> tvalid)
    else broken("tvalid withdrawn before tready");

  data_stable : assert property (@(posedge clk) disable iff (quiet)
    (tvalid && !tready) |=> ($stable(tdata) && $stable(tlast)))
    else broken("tdata or tlast changed while waiting for tready");

endmodule
