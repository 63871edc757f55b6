// Register slice with a skid entry, so valid, data and ready all leave flops on both sides
module bus_slice #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             flush,
  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,
  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data,
  output logic             idle
);

  logic             skid_valid;
  logic [WIDTH-1:0] skid_data;
  logic             main_free;
  logic             out_load;
  logic             skid_load;
  logic             out_clk;
  logic             skid_clk;

  assign in_ready  = ~skid_valid;
  assign idle      = ~out_valid & ~skid_valid;
  assign main_free = ~out_valid | out_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid  <= 1'b0;
      skid_valid <= 1'b0;
    end else if (flush) begin
      out_valid  <= 1'b0;
      skid_valid <= 1'b0;
    end else if (main_free) begin
      out_valid  <= skid_valid | in_valid;
      skid_valid <= 1'b0;
    end else if (in_valid && !skid_valid) begin
      skid_valid <= 1'b1;
    end
  end

  // data registers, each clocked only on the edge that loads it
  assign out_load  = main_free & (skid_valid | in_valid);
  assign skid_load = ~main_free & in_valid & ~skid_valid;

  clock_gate u_out_gate (
    .clk     (clk),
    .enable  (out_load),
    .scan_en (scan_en),
    .gclk    (out_clk)
  );

  clock_gate u_skid_gate (
    .clk     (clk),
    .enable  (skid_load),
    .scan_en (scan_en),
    .gclk    (skid_clk)
  );

  always_ff @(posedge out_clk or negedge rst_n) begin
    if (!rst_n) begin
      out_data <= '0;
    end else begin
      out_data <= skid_valid ? skid_data : in_data;
    end
  end

  always_ff @(posedge skid_clk or negedge rst_n) begin
    if (!rst_n) begin
      skid_data <= '0;
    end else begin
      skid_data <= in_data;
    end
  end

endmodule
