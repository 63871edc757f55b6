// Operand switching network of stage E1, a table of 16 byte patterns for both MACs
module switch_net (
  input  logic [3:0]  pattern,
  input  logic [31:0] x0,
  input  logic [31:0] x1,
  input  logic [31:0] y0,
  input  logic [31:0] y1,
  input  logic [31:0] delay,
  output logic [15:0] mac0_a,
  output logic [15:0] mac0_b,
  output logic [15:0] mac1_a,
  output logic [15:0] mac1_b
);

  always_comb begin
    case (pattern)
      4'd0: begin
        mac0_a = x0[15:0];
        mac0_b = y0[15:0];
        mac1_a = x0[31:16];
        mac1_b = y0[31:16];
      end
      4'd1: begin
        mac0_a = x1[15:0];
        mac0_b = y1[15:0];
        mac1_a = x1[31:16];
        mac1_b = y1[31:16];
      end
      4'd2: begin
        mac0_a = x0[15:0];
        mac0_b = y0[15:0];
        mac1_a = x0[31:16];
        mac1_b = y0[15:0];
      end
      4'd3: begin
        mac0_a = x0[15:0];
        mac0_b = y0[31:16];
        mac1_a = x0[31:16];
        mac1_b = y0[31:16];
      end
      4'd4: begin
        mac0_a = x0[31:16];
        mac0_b = y0[15:0];
        mac1_a = delay[15:0];
        mac1_b = y0[15:0];
      end
      4'd5: begin
        mac0_a = x0[31:16];
        mac0_b = y0[31:16];
        mac1_a = delay[15:0];
        mac1_b = y0[31:16];
      end
      4'd6: begin
        mac0_a = x0[15:0];
        mac0_b = y0[15:0];
        mac1_a = x1[15:0];
        mac1_b = y1[15:0];
      end
      4'd7: begin
        mac0_a = x0[31:16];
        mac0_b = y0[31:16];
        mac1_a = x1[31:16];
        mac1_b = y1[31:16];
      end
      4'd8: begin
        mac0_a = x0[15:0];
        mac0_b = y0[15:0];
        mac1_a = x1[15:0];
        mac1_b = y0[15:0];
      end
      4'd9: begin
        mac0_a = x0[15:0];
        mac0_b = x0[15:0];
        mac1_a = x0[31:16];
        mac1_b = x0[31:16];
      end
      4'd10: begin
        mac0_a = x0[15:0];
        mac0_b = y1[15:0];
        mac1_a = x0[31:16];
        mac1_b = y1[31:16];
      end
      4'd11: begin
        mac0_a = x0[15:0];
        mac0_b = y0[31:16];
        mac1_a = x0[31:16];
        mac1_b = y0[15:0];
      end
      4'd12: begin
        mac0_a = x0[15:0];
        mac0_b = {2{y0[7:0]}};
        mac1_a = x0[31:16];
        mac1_b = {2{y0[7:0]}};
      end
      4'd13: begin
        mac0_a = x0[15:0];
        mac0_b = {2{y0[15:8]}};
        mac1_a = x0[31:16];
        mac1_b = {2{y0[15:8]}};
      end
      4'd14: begin
        mac0_a = {x0[7:0], x0[15:8]};
        mac0_b = y0[15:0];
        mac1_a = {x0[23:16], x0[31:24]};
        mac1_b = y0[31:16];
      end
      default: begin
        mac0_a = delay[15:0];
        mac0_b = y0[15:0];
        mac1_a = delay[31:16];
        mac1_b = y0[31:16];
      end
    endcase
  end

endmodule
