// Operand registers X0, X1, Y0, Y1 and the delay register, loaded straight from the data memories
module operand_regs (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        x0_load,
  input  logic        x1_load,
  input  logic        y0_load,
  input  logic        y1_load,
  input  logic [31:0] xmem_rdata,
  input  logic [31:0] ymem_rdata,
  output logic [31:0] x0,
  output logic [31:0] x1,
  output logic [31:0] y0,
  output logic [31:0] y1,
  output logic [31:0] delay
);

  // Each register is loaded through its own clock gate, so that a memory output meets its capture
  // flops with no multiplexer in between. The read leaves only a few hundred picoseconds of the cycle.
  logic x0_clk;
  logic x1_clk;
  logic y0_clk;
  logic y1_clk;

  clock_gate u_x0_gate (
    .clk     (clk),
    .enable  (x0_load),
    .scan_en (scan_en),
    .gclk    (x0_clk)
  );

  clock_gate u_x1_gate (
    .clk     (clk),
    .enable  (x1_load),
    .scan_en (scan_en),
    .gclk    (x1_clk)
  );

  clock_gate u_y0_gate (
    .clk     (clk),
    .enable  (y0_load),
    .scan_en (scan_en),
    .gclk    (y0_clk)
  );

  clock_gate u_y1_gate (
    .clk     (clk),
    .enable  (y1_load),
    .scan_en (scan_en),
    .gclk    (y1_clk)
  );

  // X0, and the delay register, which takes the old X0
  always_ff @(posedge x0_clk or negedge rst_n) begin
    if (!rst_n) begin
      x0    <= '0;
      delay <= '0;
    end else begin
      x0    <= xmem_rdata;
      delay <= x0;
    end
  end

  always_ff @(posedge x1_clk or negedge rst_n) begin
    if (!rst_n) begin
      x1 <= '0;
    end else begin
      x1 <= xmem_rdata;
    end
  end

  always_ff @(posedge y0_clk or negedge rst_n) begin
    if (!rst_n) begin
      y0 <= '0;
    end else begin
      y0 <= ymem_rdata;
    end
  end

  always_ff @(posedge y1_clk or negedge rst_n) begin
    if (!rst_n) begin
      y1 <= '0;
    end else begin
      y1 <= ymem_rdata;
    end
  end

endmodule
