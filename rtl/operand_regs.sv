// Operand registers X0, X1, Y0, Y1 and the delay register, loaded straight from the data memories
module operand_regs (
  input  logic        clk,
  input  logic        rst_n,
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

  // The memory outputs meet the capture flops with nothing but the enable in between, because the
  // read leaves only a few hundred picoseconds of the cycle.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      x0 <= '0;
    end else if (x0_load) begin
      x0 <= xmem_rdata;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      x1 <= '0;
    end else if (x1_load) begin
      x1 <= xmem_rdata;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      y0 <= '0;
    end else if (y0_load) begin
      y0 <= ymem_rdata;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      y1 <= '0;
    end else if (y1_load) begin
      y1 <= ymem_rdata;
    end
  end

  // Delay register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      delay <= '0;
    end else if (x0_load) begin
      delay <= x0;
    end
  end

endmodule
