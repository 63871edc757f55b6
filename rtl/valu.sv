// Vector ALU on the four accumulators, with lanes of 8, 16, 32 or 40 bits.
// Stage E1 reads the accumulators, X0 and Y0 and runs two lane-split adders that compute
// first - second and second - first. A spacer bit between bytes either passes the carry or stops
// it and injects the next lane's carry-in, and the carry it catches gives each lane's exact sign,
// from which E1 resolves saturation, min, max and absolute difference. Stage E2 adds the four byte
// absolute differences of a SAD to Ad and selects the result.
module valu (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        cancel,
  input  logic [3:0]  e1_op,
  input  logic [1:0]  e1_d,
  input  logic [1:0]  e1_b,
  input  logic [1:0]  e1_lanes,
  input  logic        e1_sat,
  input  logic [39:0] acc0,
  input  logic [39:0] acc1,
  input  logic [39:0] acc2,
  input  logic [39:0] acc3,
  input  logic [31:0] x0,
  input  logic [31:0] y0,
  output logic        e2_write,
  output logic [1:0]  e2_dest,
  output logic [39:0] e2_value
);

  import fluorite_pkg::*;

  // Bytes k = 0..4 sit at bits 9k+7:9k of the spread form, with a spacer at bit 9k+8
  function automatic logic [43:0] spread(logic [39:0] value, logic [3:0] spacer);
    return {value[39:32], spacer[3], value[31:24], spacer[2], value[23:16], spacer[1],
            value[15:8], spacer[0], value[7:0]};
  endfunction

  function automatic logic [39:0] select_acc(logic [1:0] index, logic [39:0] a0, logic [39:0] a1,
                                             logic [39:0] a2, logic [39:0] a3);
    case (index)
      2'd0:    return a0;
      2'd1:    return a1;
      2'd2:    return a2;
      default: return a3;
    endcase
  endfunction

  // Operands
  logic [39:0] acc_d;
  logic [39:0] acc_b;
  logic [39:0] x_wide;
  logic [39:0] y_wide;

  assign acc_d  = select_acc(e1_d, acc0, acc1, acc2, acc3);
  assign acc_b  = select_acc(e1_b, acc0, acc1, acc2, acc3);
  assign x_wide = {{8{x0[31]}}, x0};
  assign y_wide = {{8{y0[31]}}, y0};

  logic sad;
  logic absd;
  logic signed_lanes;

  assign sad          = e1_op == ALU_SAD;
  assign absd         = e1_op == ALU_ABSD;
  assign signed_lanes = !sad;

  // Adder inputs stay at zero for operations that do not use them
  logic [39:0] first;
  logic [39:0] second;
  logic        subtract;

  always_comb begin
    first    = '0;
    second   = '0;
    subtract = 1'b0;
    case (e1_op)
      ALU_ADD: begin
        first  = acc_d;
        second = acc_b;
      end
      ALU_SUB, ALU_MIN, ALU_MAX, ALU_ABSD: begin
        first    = acc_d;
        second   = acc_b;
        subtract = 1'b1;
      end
      ALU_SAD: begin
        first    = {8'h00, x0};
        second   = {8'h00, y0};
        subtract = 1'b1;
      end
      ALU_NEG: begin
        second   = acc_d;
        subtract = 1'b1;
      end
      ALU_ADDX: begin
        first  = acc_d;
        second = x_wide;
      end
      ALU_SUBX: begin
        first    = acc_d;
        second   = x_wide;
        subtract = 1'b1;
      end
      ALU_ADDY: begin
        first  = acc_d;
        second = y_wide;
      end
      default: ;
    endcase
  end

  // Lane layout
  // top[k] marks the most significant byte of a lane. In the 8, 16 and 32-bit modes byte 4 only
  // repeats bit 31, and SAD always works on unsigned bytes.
  logic [1:0] lanes;
  logic [4:0] top;

  assign lanes = sad ? LANES_8 : e1_lanes;

  always_comb begin
    case (lanes)
      LANES_8:  top = 5'b11111;
      LANES_16: top = 5'b11010;
      LANES_32: top = 5'b11000;
      LANES_40: top = 5'b10000;
    endcase
  end

  // Lane-split adders
  // A stopping spacer is 1 in both operands when subtracting, which carries the +1 into the next lane
  logic [3:0]  spacer_first;
  logic [3:0]  spacer_second;
  logic        difference;
  logic [39:0] first_diff;
  logic [39:0] second_diff;
  logic [44:0] forward;
  logic [44:0] backward;
  logic [4:0]  backward_spacer_unused;

  assign spacer_first  = top[3:0] & {4{subtract}} | ~top[3:0];
  assign spacer_second = top[3:0] & {4{subtract}};

  assign forward = {1'b0, spread(first, spacer_first)}
                 + {1'b0, spread(second ^ {40{subtract}}, spacer_second)}
                 + 45'(subtract);

  // Second - first is needed only for the absolute differences
  assign difference  = absd | sad;
  assign first_diff  = first & {40{difference}};
  assign second_diff = second & {40{difference}};

  assign backward = {1'b0, spread(second_diff, {4{difference}})}
                  + {1'b0, spread(~first_diff & {40{difference}}, top[3:0] & {4{difference}})}
                  + 45'(difference);

  // Only the forward adder's spacer carries give lane signs
  assign backward_spacer_unused = {backward[44], backward[35], backward[26], backward[17], backward[8]};

  // Exact lane signs
  // negative[k] is the sign of the exact first - second (or sum) of the lane whose top byte is k
  logic [4:0]  lane_carry;
  logic [4:0]  negative;
  logic [4:0]  overflow;
  logic [4:0]  magnitude_top;
  logic [39:0] sum_forward;
  logic [39:0] sum_backward;

  assign sum_forward  = {forward[43:36], forward[34:27], forward[25:18], forward[16:9], forward[7:0]};
  assign sum_backward = {backward[43:36], backward[34:27], backward[25:18], backward[16:9],
                         backward[7:0]};
  assign lane_carry   = {forward[44], forward[35], forward[26], forward[17], forward[8]};

  always_comb begin
    for (int k = 0; k < 5; k++) begin
      negative[k] = (signed_lanes & first[8*k+7]) ^ (signed_lanes & second[8*k+7] ^ subtract)
                  ^ lane_carry[k];
      overflow[k] = negative[k] ^ sum_forward[8*k+7];
      magnitude_top[k] = negative[k] ? sum_backward[8*k+7] : sum_forward[8*k+7];
    end
  end

  // Lane flags spread to every byte of the lane
  function automatic logic [4:0] lane_flags(logic [4:0] flag, logic [1:0] mode);
    case (mode)
      LANES_8:  return flag;
      LANES_16: return {flag[4], {2{flag[3]}}, {2{flag[1]}}};
      LANES_32: return {flag[4], {4{flag[3]}}};
      default:  return {5{flag[4]}};
    endcase
  endfunction

  logic [4:0] byte_negative;
  logic [4:0] byte_overflow;
  logic [4:0] byte_large;

  assign byte_negative = lane_flags(negative, lanes);
  assign byte_overflow = lane_flags(overflow, lanes);
  assign byte_large    = lane_flags(magnitude_top, lanes);

  // Lane results
  logic [39:0] magnitude;
  logic [39:0] shifted;
  logic [39:0] lane_result;
  logic [4:0]  clamp;
  logic [4:0]  clamp_low;

  always_comb begin
    shifted = {acc_d[39], acc_d[39:1]};
    for (int k = 0; k < 4; k++) begin
      shifted[8*k+7] = top[k] ? acc_d[8*k+7] : acc_d[8*k+8];
    end
    for (int k = 0; k < 5; k++) begin
      magnitude[8*k +: 8] = byte_negative[k] ? sum_backward[8*k +: 8] : sum_forward[8*k +: 8];
    end
  end

  always_comb begin
    lane_result = sum_forward;
    clamp       = '0;
    clamp_low   = '0;
    case (e1_op)
      ALU_ADD, ALU_SUB, ALU_NEG, ALU_ADDX, ALU_SUBX, ALU_ADDY: begin
        clamp     = byte_overflow & {5{e1_sat}};
        clamp_low = byte_negative;
      end
      ALU_ABSD: begin
        lane_result = magnitude;
        clamp       = byte_large & {5{e1_sat}};
      end
      ALU_MIN: begin
        for (int k = 0; k < 5; k++) begin
          lane_result[8*k +: 8] = byte_negative[k] ? acc_d[8*k +: 8] : acc_b[8*k +: 8];
        end
      end
      ALU_MAX: begin
        for (int k = 0; k < 5; k++) begin
          lane_result[8*k +: 8] = byte_negative[k] ? acc_b[8*k +: 8] : acc_d[8*k +: 8];
        end
      end
      ALU_SHR: lane_result = shifted;
      default: ;
    endcase
  end

  // Clamp and result
  // A clamped lane becomes 0x80..00 or 0x7f..ff
  logic [39:0] clamped;
  logic [39:0] value;

  always_comb begin
    for (int k = 0; k < 5; k++) begin
      if (!clamp[k]) begin
        clamped[8*k +: 8] = lane_result[8*k +: 8];
      end else if (top[k]) begin
        clamped[8*k +: 8] = clamp_low[k] ? 8'h80 : 8'h7f;
      end else begin
        clamped[8*k +: 8] = clamp_low[k] ? 8'h00 : 8'hff;
      end
    end
    if (top[3]) begin
      clamped[39:32] = {8{clamped[31]}};
    end
  end

  always_comb begin
    case (e1_op)
      ALU_SAD:   value = acc_d;
      ALU_MOVE:  value = acc_b;
      ALU_CLEAR: value = '0;
      ALU_LOADX: value = x_wide;
      ALU_LOADY: value = y_wide;
      default:   value = clamped;
    endcase
  end

  // E1/E2 register
  // The result and the SAD bytes have their own clock gates, and a restart cancels the word in E1
  logic        e2_sad;
  logic [39:0] e2_first;
  logic [31:0] e2_bytes;
  logic        active;
  logic        stage_clk;
  logic        bytes_clk;

  assign active = e1_op != ALU_NONE && !cancel;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      e2_write <= 1'b0;
    end else begin
      e2_write <= active;
    end
  end

  clock_gate u_stage_gate (
    .clk     (clk),
    .enable  (active),
    .scan_en (scan_en),
    .gclk    (stage_clk)
  );

  always_ff @(posedge stage_clk or negedge rst_n) begin
    if (!rst_n) begin
      e2_dest  <= '0;
      e2_sad   <= 1'b0;
      e2_first <= '0;
    end else begin
      e2_dest  <= e1_d;
      e2_sad   <= sad;
      e2_first <= value;
    end
  end

  clock_gate u_bytes_gate (
    .clk     (clk),
    .enable  (sad && !cancel),
    .scan_en (scan_en),
    .gclk    (bytes_clk)
  );

  always_ff @(posedge bytes_clk or negedge rst_n) begin
    if (!rst_n) begin
      e2_bytes <= '0;
    end else begin
      e2_bytes <= magnitude[31:0];
    end
  end

  // Sum of absolute differences
  logic [40:0] sad_total;
  logic [39:0] sad_value;

  assign sad_total = {e2_first[39], e2_first} + 41'(e2_bytes[7:0]) + 41'(e2_bytes[15:8])
                   + 41'(e2_bytes[23:16]) + 41'(e2_bytes[31:24]);
  assign sad_value = (sad_total[40] != sad_total[39]) ? {1'b0, {39{1'b1}}} : sad_total[39:0];

  assign e2_value = e2_sad ? sad_value : e2_first;

endmodule
