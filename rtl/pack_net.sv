// Packing network of stage W, which rounds, saturates and packs accumulator values into R.
// Four slots each take one 40-bit value (an accumulator, or a 16-bit lane of one), shift it right
// with rounding half up and clamp it to 8, 16 or 32 bits, and the slots fill R from bit 0 up.
// Rounding adds bit s-1 of the value to the value shifted right by s, which gives the same result
// as adding 2^(s-1) before the shift but needs no 41-bit add ahead of the shifter.
module pack_net (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [1:0]  w_op,
  input  logic [1:0]  w_src,
  input  logic [4:0]  w_shift,
  input  logic        mode_unsigned,
  input  logic        mode_pack_unsigned,
  input  logic [39:0] acc0,
  input  logic [39:0] acc1,
  input  logic [39:0] acc2,
  input  logic [39:0] acc3,
  output logic [31:0] result,
  output logic [31:0] result_next,
  output logic        clamped
);

  import fluorite_pkg::*;

  function automatic logic [39:0] lane_value(logic [15:0] lane, logic unsigned_lane);
    return {{24{~unsigned_lane & lane[15]}}, lane};
  endfunction

  function automatic logic [39:0] round_shift(logic [39:0] value, logic [4:0] shift);
    logic signed [39:0] whole;
    logic [31:0] padded;
    logic [39:0] shifted;
    whole   = value;
    padded  = {value[30:0], 1'b0};
    shifted = whole >>> shift;
    return shifted + 40'(padded[shift]);
  endfunction

  // Whether a value fits the width of the packing operation, signed or unsigned
  function automatic logic fits(logic [39:0] value, logic [1:0] op, logic unsigned_out);
    case (op)
      PACK_8:  return unsigned_out ? ~|value[39:8] : (&value[39:7] | ~|value[39:7]);
      PACK_16: return unsigned_out ? ~|value[39:16] : (&value[39:15] | ~|value[39:15]);
      default: return unsigned_out ? ~|value[39:32] : (&value[39:31] | ~|value[39:31]);
    endcase
  endfunction

  // Clamp to the width of the packing operation, signed or unsigned
  function automatic logic [31:0] clamp(logic [39:0] value, logic [1:0] op, logic unsigned_out);
    logic [31:0] limit;
    case (op)
      PACK_8:  limit = unsigned_out ? 32'h0000_00ff : (value[39] ? 32'h0000_0080 : 32'h0000_007f);
      PACK_16: limit = unsigned_out ? 32'h0000_ffff : (value[39] ? 32'h0000_8000 : 32'h0000_7fff);
      default: limit = unsigned_out ? 32'hffff_ffff : (value[39] ? 32'h8000_0000 : 32'h7fff_ffff);
    endcase
    if (fits(value, op, unsigned_out)) begin
      return value[31:0];
    end
    if (unsigned_out && value[39]) begin
      return 32'h0;
    end
    return limit;
  endfunction

  // Slot inputs
  // Unused slots are held at zero, so the shifters do not follow every accumulator write
  logic [39:0] slot [4];

  always_comb begin
    slot[0] = '0;
    slot[1] = '0;
    slot[2] = '0;
    slot[3] = '0;
    case (w_op)
      PACK_16: begin
        case (w_src)
          2'd0: begin
            slot[0] = acc0;
            slot[1] = acc2;
          end
          2'd1: begin
            slot[0] = acc1;
            slot[1] = acc3;
          end
          2'd2: begin
            slot[0] = acc0;
            slot[1] = acc1;
          end
          default: begin
            slot[0] = acc2;
            slot[1] = acc3;
          end
        endcase
      end
      PACK_8: begin
        if (w_src == 2'd1) begin
          slot[0] = lane_value(acc0[15:0], mode_unsigned);
          slot[1] = lane_value(acc0[31:16], mode_unsigned);
          slot[2] = lane_value(acc2[15:0], mode_unsigned);
          slot[3] = lane_value(acc2[31:16], mode_unsigned);
        end else if (w_src == 2'd2) begin
          slot[0] = lane_value(acc1[15:0], mode_unsigned);
          slot[1] = lane_value(acc1[31:16], mode_unsigned);
          slot[2] = lane_value(acc3[15:0], mode_unsigned);
          slot[3] = lane_value(acc3[31:16], mode_unsigned);
        end else begin
          slot[0] = acc0;
          slot[1] = acc1;
          slot[2] = acc2;
          slot[3] = acc3;
        end
      end
      PACK_32: begin
        case (w_src)
          2'd0:    slot[0] = acc0;
          2'd1:    slot[0] = acc1;
          2'd2:    slot[0] = acc2;
          default: slot[0] = acc3;
        endcase
      end
      default: ;
    endcase
  end

  // Round, shift and clamp. Unused slots and PACK_NONE give zero slots, which always fit, so
  // clamped stays low when no pack is done.
  logic [39:0] rounded [4];
  logic [31:0] packed_slot [4];
  logic [3:0]  slot_fits;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      rounded[k]     = round_shift(slot[k], w_shift);
      packed_slot[k] = clamp(rounded[k], w_op, mode_pack_unsigned);
      slot_fits[k]   = fits(rounded[k], w_op, mode_pack_unsigned);
    end
  end

  assign clamped = !(&slot_fits);

  // The packed word. R loads it only through its gate, so the no-pack case needs no hold path.
  logic [31:0] packed_word;

  always_comb begin
    case (w_op)
      PACK_16: packed_word = {packed_slot[1][15:0], packed_slot[0][15:0]};
      PACK_8:  packed_word = {packed_slot[3][7:0], packed_slot[2][7:0], packed_slot[1][7:0],
                              packed_slot[0][7:0]};
      default: packed_word = packed_slot[0];
    endcase
  end

  assign result_next = w_op == PACK_NONE ? result : packed_word;

  // Result register R, clocked only for a pack
  logic result_clk;

  // R is the data memories' write data, so it clears at a clock edge of the clocked reset
  clock_gate u_result_gate (
    .clk     (clk),
    .enable  (w_op != PACK_NONE || !rst_n),
    .scan_en (scan_en),
    .gclk    (result_clk)
  );

  always_ff @(posedge result_clk) begin
    if (!rst_n) begin
      result <= '0;
    end else begin
      result <= packed_word;
    end
  end

endmodule
