// One address generator with four 9-bit address registers and linear, modulo
// and bit-reversed updates. The word at D copies its register into the A-stage
// address and applies its update as it leaves D. D and A always hold together,
// so this gives the same order as an access at A followed by the update. Each
// register has its own clock gate, opened only by a restart or a word that
// updates it.
module agu
  import fluorite_pkg::*;
(
  input  logic            clk,
  input  logic            rst_n,
  input  logic            scan_en,
  input  logic            reload,
  input  logic            advance,
  input  logic [1:0]      select,
  input  logic            access,
  input  logic [1:0]      update,
  input  logic [3:0][8:0] start,
  input  logic [3:0][8:0] step,
  input  logic [3:0][8:0] jump,
  input  logic [3:0][8:0] length,
  input  logic [3:0][1:0] mode,
  output logic            selected_high,
  output logic [8:0]      address
);

  function automatic logic [8:0] reverse(input logic [8:0] value);
    for (int i = 0; i < 9; i++)
      reverse[i] = value[8-i];
  endfunction

  logic [3:0][8:0] register_value;

  logic [8:0] current;
  logic [8:0] increment;
  logic [8:0] base;
  logic [8:0] mask;
  logic [8:0] next_value;

  assign current       = register_value[select];
  assign increment     = update == UPD_JUMP ? jump[select] : step[select];
  assign base          = start[select];
  assign mask          = length[select];
  assign selected_high = current[8];

  // Modulo. Each compare is the sign of one three-operand sum, formed next to the
  // sums that give the candidates, so that no carry chain waits for another.
  logic [9:0]  buffer_length;
  logic [10:0] top;
  logic [11:0] increment_wide;
  logic        over_sign;
  logic        under_sign;
  logic [10:0] over_low_unused;
  logic [10:0] under_low_unused;
  logic [8:0]  modulo_value;

  assign buffer_length  = {1'b0, mask} + 10'd1;
  assign top            = {2'b00, base} + {1'b0, buffer_length};
  assign increment_wide = {{3{increment[8]}}, increment};

  assign {over_sign, over_low_unused}   = {3'b000, current} + increment_wide - {1'b0, top};
  assign {under_sign, under_low_unused} = {3'b000, current} + increment_wide - {3'b000, base};

  always_comb begin
    if (!over_sign)
      modulo_value = current + increment - buffer_length[8:0];
    else if (under_sign)
      modulo_value = current + increment + buffer_length[8:0];
    else
      modulo_value = current + increment;
  end

  // bit-reversed: the carry runs from the high bit of the mask downwards
  logic [8:0] reversed_sum;
  logic [8:0] bitrev_value;

  assign reversed_sum = reverse(reverse(current & mask) + reverse(increment & mask));
  assign bitrev_value = (current & ~mask) | (reversed_sum & mask);

  always_comb begin
    if (update == UPD_RELOAD)
      next_value = base;
    else if (mode[select] == AGU_MODULO)
      next_value = modulo_value;
    else if (mode[select] == AGU_BITREV)
      next_value = bitrev_value;
    else
      next_value = current + increment;
  end

  // address registers
  for (genvar k = 0; k < 4; k++) begin : g_register
    logic       register_clk;
    logic       register_enable;
    logic [8:0] value;

    assign register_enable = reload || (advance && update != UPD_NONE && select == 2'(k));

    clock_gate u_gate (
      .clk     (clk),
      .enable  (register_enable),
      .scan_en (scan_en),
      .gclk    (register_clk)
    );

    always_ff @(posedge register_clk or negedge rst_n) begin
      if (!rst_n) begin
        value <= '0;
      end else if (reload) begin
        value <= start[k];
      end else begin
        value <= next_value;
      end
    end

    assign register_value[k] = value;
  end

  // A-stage address
  logic address_clk;

  clock_gate u_address_gate (
    .clk     (clk),
    .enable  (advance && access && !reload),
    .scan_en (scan_en),
    .gclk    (address_clk)
  );

  // no reset on the memory address
  always_ff @(posedge address_clk) begin
    address <= current;
  end

endmodule
