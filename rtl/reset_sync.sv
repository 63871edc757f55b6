// Reset synchronizer: asynchronous assertion, release on the second clock edge. The clocked copy also
// asserts on a clock edge, a cycle or two later, so that registers behind the memories' inputs are
// cleared at an edge, never inside a memory's setup and hold window.
module reset_sync #(
  parameter bit CLOCKED = 1'b0
) (
  input  logic clk,
  input  logic rst_n_in,
  input  logic scan_mode,
  output logic rst_n_out,
  output logic rst_n_clocked
);

  logic stage1;
  logic stage2;

  always_ff @(posedge clk or negedge rst_n_in) begin
    if (!rst_n_in) begin
      stage1 <= 1'b0;
      stage2 <= 1'b0;
    end else begin
      stage1 <= 1'b1;
      stage2 <= stage1;
    end
  end

  // scan capture needs the reset under the tester's control
  assign rst_n_out = scan_mode ? rst_n_in : stage2;

  // stage2 falls between edges, so the clocked copy takes it through two more stages
  if (CLOCKED) begin : g_clocked
    logic held1;
    logic held2;

    always_ff @(posedge clk) begin
      held1 <= stage2;
      held2 <= held1;
    end

    assign rst_n_clocked = scan_mode ? rst_n_in : held2;
  end else begin : g_direct
    assign rst_n_clocked = rst_n_out;
  end

endmodule
