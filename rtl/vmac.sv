// Vector multiply-accumulate unit with its two 40-bit accumulators.
// In stage E1 the operands form a Baugh-Wooley partial product array (one 16x16 product, or two
// 8x8 products), which a 3:2 adder tree reduces to a registered carry-save pair. Subtraction and
// the q15 shift are folded into that pair, so stage E2 is a single 41-bit add of the pair to the
// selected accumulator, followed by the clamp, and the accumulate loop closes in one cycle.
module vmac (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        cancel,
  input  logic [1:0]  e1_op,
  input  logic        e1_acc,
  input  logic        mode_mul8,
  input  logic        mode_unsigned,
  input  logic        mode_q15,
  input  logic        mode_lanes16,
  input  logic [15:0] a,
  input  logic [15:0] b,
  input  logic        alu_write,
  input  logic        alu_acc,
  input  logic [39:0] alu_value,
  output logic [39:0] acc0,
  output logic [39:0] acc1
);

  import fluorite_pkg::*;

  // Tree columns 0 to 48 hold the product modulo 2^49. In lane mode, columns 49 to 51 hold
  // bits 16 to 18 of the low lane, so its carries never reach the high lane.
  localparam int TreeWidth = 52;
  localparam int LaneSpill = 49;
  localparam int Levels    = 6;
  localparam int MaxRows   = 17;
  localparam int RowsAt [Levels+1] = '{17, 12, 8, 6, 4, 3, 2};

  typedef logic [TreeWidth-1:0] row_t;

  // One 3:2 step on whole rows, giving the sum row and the carry row
  function automatic logic [2*TreeWidth-1:0] compress(row_t x, row_t y, row_t z, logic lanes);
    logic [TreeWidth-2:0] majority;
    row_t carry;
    majority = (x[TreeWidth-2:0] & y[TreeWidth-2:0]) | (x[TreeWidth-2:0] & z[TreeWidth-2:0])
             | (y[TreeWidth-2:0] & z[TreeWidth-2:0]);
    carry = {majority, 1'b0};
    carry[16] = majority[15] & ~lanes;
    carry[LaneSpill] = majority[15] & lanes;
    return {carry, x ^ y ^ z};
  endfunction

  // Carry-save pair in the E1/E2 register layout. Lane mode puts the low lane in bits 18:0 and the
  // high lane in bits 39:21, with zeros in bits 20:19 and 40 so no carry crosses between the lanes.
  function automatic logic [40:0] register_form(row_t row, logic lanes, logic pair, logic q15,
                                                logic negate);
    logic [40:0] wide;
    logic [18:0] low;
    logic [18:0] high;
    wide = pair ? row[48:8] : row[40:0];
    low  = {row[LaneSpill+2:LaneSpill], row[15:0]};
    high = row[34:16];
    if (q15) begin
      wide = {wide[39:0], 1'b0};
      low  = {low[17:0], 1'b0};
      high = {high[17:0], 1'b0};
    end
    if (lanes) begin
      return {1'b0, high ^ {19{negate}}, 2'b00, low ^ {19{negate}}};
    end
    return wide ^ {41{negate}};
  endfunction

  function automatic logic [18:0] lane_extend(logic [15:0] lane, logic signed_lane);
    return {{3{signed_lane & lane[15]}}, lane};
  endfunction

  function automatic logic [15:0] lane_clamp(logic [18:0] sum, logic signed_lane);
    if (signed_lane) begin
      if (&sum[18:15] || ~|sum[18:15]) begin
        return sum[15:0];
      end
      return sum[18] ? 16'h8000 : 16'h7fff;
    end
    if (sum[18]) begin
      return 16'h0000;
    end
    if (|sum[17:16]) begin
      return 16'hffff;
    end
    return sum[15:0];
  endfunction

  // Modes
  logic lanes_mode;
  logic pair_mode;
  logic signed_mode;

  assign lanes_mode  = mode_mul8 & mode_lanes16;
  assign pair_mode   = mode_mul8 & ~mode_lanes16;
  assign signed_mode = ~mode_unsigned;

  // Operand isolation
  logic        active;
  logic        subtract;
  logic [15:0] a_gated;
  logic [15:0] b_gated;
  logic [15:0] b_arranged;

  assign active   = e1_op != MAC_NONE;
  assign subtract = e1_op == MAC_SUB;
  assign a_gated  = a & {16{active}};
  assign b_gated  = b & {16{active}};

  // Pair mode swaps the bytes of b, so both byte products land in the cross quadrants at weight 2^8
  assign b_arranged = pair_mode ? {b_gated[7:0], b_gated[15:8]} : b_gated;

  // Partial products
  row_t partial [16];

  always_comb begin
    logic crossed;
    logic keep;
    logic invert;
    for (int row = 0; row < 16; row++) begin
      partial[row] = '0;
      for (int col = 0; col < 16; col++) begin
        crossed = (row < 8) != (col < 8);
        keep    = ~mode_mul8 | (crossed ^ mode_lanes16);
        invert  = mode_mul8 ? ((row % 8 == 7) != (col % 8 == 7)) : ((row == 15) != (col == 15));
        partial[row][row+col] = keep & ((a_gated[col] & b_arranged[row]) ^ (invert & signed_mode));
      end
    end
  end

  // Sign and negation constants
  // Each signed product needs 2^n - 2^(2n-1) added. A subtraction is taken as the complement of the
  // pair, which is short by 2 (by 1 in product units with q15), so that amount is subtracted here.
  logic [48:0] negate_offset;
  logic [48:0] product_constant;
  logic [18:0] lane_constant;
  row_t        constant_row;

  always_comb begin
    negate_offset = '0;
    if (subtract) begin
      negate_offset = mode_q15 ? 49'h1_ffff_ffff_ffff : 49'h1_ffff_ffff_fffe;
    end

    if (pair_mode) begin
      product_constant = (negate_offset << 8) + (signed_mode ? 49'h1_ffff_ff02_0000 : 49'h0);
    end else begin
      product_constant = negate_offset + (signed_mode ? 49'h1_ffff_8001_0000 : 49'h0);
    end
    lane_constant = negate_offset[18:0] + (signed_mode ? 19'h7_8100 : 19'h0);

    if (lanes_mode) begin
      constant_row = {lane_constant[18:16], 14'b0, lane_constant, lane_constant[15:0]};
    end else begin
      constant_row = {3'b000, product_constant};
    end
  end

  // Adder tree
  row_t tree [Levels+1][MaxRows];

  always_comb begin
    for (int level = 0; level <= Levels; level++) begin
      for (int row = 0; row < MaxRows; row++) begin
        tree[level][row] = '0;
      end
    end
    for (int row = 0; row < 16; row++) begin
      tree[0][row] = partial[row];
    end
    tree[0][16] = constant_row;

    for (int level = 0; level < Levels; level++) begin
      for (int group = 0; group < RowsAt[level] / 3; group++) begin
        {tree[level+1][2*group+1], tree[level+1][2*group]} =
            compress(tree[level][3*group], tree[level][3*group+1], tree[level][3*group+2], lanes_mode);
      end
      for (int rest = 0; rest < RowsAt[level] % 3; rest++) begin
        tree[level+1][2*(RowsAt[level]/3)+rest] = tree[level][3*(RowsAt[level]/3)+rest];
      end
    end
  end

  // E1/E2 register
  // Loaded only for a MAC word, through its own clock gate, so an idle unit holds it. The word
  // carries its own lane and sign mode, because MODE may be written while a halt holds it here.
  // A restart cancels the words in E1 and E2.
  logic [1:0]  e2_op;
  logic        e2_acc;
  logic        e2_lanes;
  logic        e2_signed;
  logic [40:0] e2_sum;
  logic [40:0] e2_carry;
  logic        stage_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      e2_op <= MAC_NONE;
    end else if (cancel) begin
      e2_op <= MAC_NONE;
    end else begin
      e2_op <= e1_op;
    end
  end

  clock_gate u_stage_gate (
    .clk     (clk),
    .enable  (active && !cancel),
    .scan_en (scan_en),
    .gclk    (stage_clk)
  );

  always_ff @(posedge stage_clk or negedge rst_n) begin
    if (!rst_n) begin
      e2_acc    <= 1'b0;
      e2_lanes  <= 1'b0;
      e2_signed <= 1'b0;
      e2_sum    <= '0;
      e2_carry  <= '0;
    end else begin
      e2_acc    <= e1_acc;
      e2_lanes  <= lanes_mode;
      e2_signed <= signed_mode;
      e2_sum    <= register_form(tree[Levels][0], lanes_mode, pair_mode, mode_q15, subtract);
      e2_carry  <= register_form(tree[Levels][1], lanes_mode, pair_mode, mode_q15, subtract);
    end
  end

  // Accumulate
  logic [39:0] acc_selected;
  logic [40:0] addend;
  logic [40:0] total;
  logic [39:0] mac_value;

  assign acc_selected = e2_acc ? acc1 : acc0;

  always_comb begin
    if (e2_op == MAC_LOAD) begin
      addend = '0;
    end else if (e2_lanes) begin
      addend = {1'b0, lane_extend(acc_selected[31:16], e2_signed), 2'b00,
                lane_extend(acc_selected[15:0], e2_signed)};
    end else begin
      addend = {acc_selected[39], acc_selected};
    end
  end

  assign total = addend + e2_sum + e2_carry;

  // Saturation
  always_comb begin
    if (e2_lanes) begin
      mac_value = {8'h00, lane_clamp(total[39:21], e2_signed), lane_clamp(total[18:0], e2_signed)};
    end else if (total[40] != total[39]) begin
      mac_value = total[40] ? {1'b1, 39'h0} : {1'b0, {39{1'b1}}};
    end else begin
      mac_value = total[39:0];
    end
  end

  // Accumulators, each on its own clock gate
  // The ALU's write in E2 wins over the MAC's own write to the same accumulator
  logic mac_write;
  logic alu_write0;
  logic alu_write1;
  logic acc0_clk;
  logic acc1_clk;

  assign mac_write  = e2_op != MAC_NONE;
  assign alu_write0 = alu_write && !alu_acc;
  assign alu_write1 = alu_write && alu_acc;

  clock_gate u_acc0_gate (
    .clk     (clk),
    .enable  (!cancel && (alu_write0 || (mac_write && !e2_acc))),
    .scan_en (scan_en),
    .gclk    (acc0_clk)
  );

  clock_gate u_acc1_gate (
    .clk     (clk),
    .enable  (!cancel && (alu_write1 || (mac_write && e2_acc))),
    .scan_en (scan_en),
    .gclk    (acc1_clk)
  );

  always_ff @(posedge acc0_clk or negedge rst_n) begin
    if (!rst_n) begin
      acc0 <= '0;
    end else begin
      acc0 <= alu_write0 ? alu_value : mac_value;
    end
  end

  always_ff @(posedge acc1_clk or negedge rst_n) begin
    if (!rst_n) begin
      acc1 <= '0;
    end else begin
      acc1 <= alu_write1 ? alu_value : mac_value;
    end
  end

endmodule
