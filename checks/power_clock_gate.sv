// Two-state model of the kit's clock gate, which Liberty gives only as a state table
module sg13g2_slgcp_1 (
  input  logic CLK,
  input  logic GATE,
  input  logic SCE,
  output logic GCLK
);

  logic enable;

  always_latch begin
    if (!CLK) begin
      enable <= GATE | SCE;
    end
  end

  assign GCLK = CLK & enable;

endmodule
