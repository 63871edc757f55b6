`timescale 1ns/1ps

// Scan shift through every chain of the netlist at once, in four states
module scan_tb;

  import scan_chains_pkg::*;

  // Each chain gets a walking one and a walking zero across the chains, so that two chains
  // that are crossed or swapped differ, then random bits. The pattern is longer than the
  // longest chain, and every bit of it is compared at its scan_out.
  localparam int WALKING_BITS = 2 * CHAINS;
  localparam int PATTERN_BITS = WALKING_BITS + LONGEST + 32;
  localparam int SHIFT_CYCLES = PATTERN_BITS + LONGEST;

  // Design under test in shift. scan_mode hands the flop resets to the ports, which stay high.
  logic                 core_clk      = 1'b0;
  logic                 stream_clk    = 1'b0;
  logic [CHAINS-1:0]    scan_in       = '0;
  logic [CHAINS-1:0]    scan_out;
  logic                 s_axis_tready;
  logic [31:0]          m_axis_tdata;
  logic                 m_axis_tvalid;
  logic                 m_axis_tlast;
  logic [NUM_CORES-1:0] sb_halted;
  logic                 sb_error;

  fluorite dut (
    .stream_clk    (stream_clk),
    .stream_rst_n  (1'b1),
    .s_axis_tdata  (32'd0),
    .s_axis_tvalid (1'b0),
    .s_axis_tlast  (1'b0),
    .s_axis_tready (s_axis_tready),
    .core_clk      (core_clk),
    .core_rst_n    (1'b1),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tready (1'b0),
    .sb_halt_req   ({NUM_CORES{1'b0}}),
    .sb_halted     (sb_halted),
    .sb_error      (sb_error),
    .scan_mode     (1'b1),
    .scan_en       (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  bit pattern [CHAINS][PATTERN_BITS];
  int compared [CHAINS];
  int wrong [CHAINS];
  int unknown [CHAINS];

  function automatic bit expected(int chain, int cycle);
    return pattern[chain][cycle - CHAIN_LENGTH[chain]] ^ CHAIN_INVERTED[chain];
  endfunction

  // One shift cycle: scan_in changes while the clocks are low, scan_out is compared a quarter
  // period later, then both clocks rise together. Both clocks run at their shift periods, which
  // the constraints make equal.
  initial begin
    int seed;
    real period;
    int failed_chains;

    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    if (CORE_PERIOD != STREAM_PERIOD) begin
      $fatal(1, "SCAN FAIL: shift periods differ (%0.3f and %0.3f ns); this bench clocks both together",
             CORE_PERIOD, STREAM_PERIOD);
    end
    period = CORE_PERIOD;

    for (int chain = 0; chain < CHAINS; chain++) begin
      for (int bit_index = 0; bit_index < PATTERN_BITS; bit_index++) begin
        if (bit_index < CHAINS) begin
          pattern[chain][bit_index] = (bit_index == chain);
        end else if (bit_index < WALKING_BITS) begin
          pattern[chain][bit_index] = (bit_index - CHAINS != chain);
        end else begin
          pattern[chain][bit_index] = $urandom_range(1);
        end
      end
    end

    for (int cycle = 0; cycle < SHIFT_CYCLES; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = cycle < PATTERN_BITS ? pattern[chain][cycle] : 1'b0;
      end
      #(period / 4.0);

      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle >= CHAIN_LENGTH[chain] && cycle < CHAIN_LENGTH[chain] + PATTERN_BITS) begin
          compared[chain]++;
          if ($isunknown(scan_out[chain])) begin
            unknown[chain]++;
            if (unknown[chain] == 1) begin
              $display("SCAN chain %0d: scan_out is %b in cycle %0d, bit %0d of the pattern", chain,
                       scan_out[chain], cycle, cycle - CHAIN_LENGTH[chain]);
            end
          end else if (scan_out[chain] !== expected(chain, cycle)) begin
            wrong[chain]++;
            if (wrong[chain] == 1) begin
              $display("SCAN chain %0d: scan_out is %b, expected %b, in cycle %0d, bit %0d of the pattern", chain,
                       scan_out[chain], expected(chain, cycle), cycle, cycle - CHAIN_LENGTH[chain]);
            end
          end
        end
      end
      #(period / 4.0);

      core_clk   = 1'b1;
      stream_clk = 1'b1;
      #(period / 2.0);
      core_clk   = 1'b0;
      stream_clk = 1'b0;
    end

    failed_chains = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (compared[chain] != PATTERN_BITS || wrong[chain] != 0 || unknown[chain] != 0) begin
        failed_chains++;
      end
      $display("SCAN chain %0d on %s: length %0d, %0d bits compared, %0d wrong, %0d unknown, %s", chain,
               CHAIN_CLOCK[chain], CHAIN_LENGTH[chain], compared[chain], wrong[chain], unknown[chain],
               (compared[chain] == PATTERN_BITS && wrong[chain] == 0 && unknown[chain] == 0) ? "pass" : "FAIL");
    end
    $display("SCAN pattern of %0d bits a chain (%0d walking, then random, seed %0d), %0d shift cycles of %0.1f ns",
             PATTERN_BITS, WALKING_BITS, seed, SHIFT_CYCLES, period);
    if (failed_chains != 0) begin
      $error("SCAN FAIL: %0d of %0d chains shift wrongly", failed_chains, CHAINS);
    end else begin
      $display("SCAN PASS: %0d chains, %0d bits compared", CHAINS, CHAINS * PATTERN_BITS);
    end
    $finish;
  end

endmodule
