`timescale 1ns/1ps

// No control output of fluorite may be unknown once both resets have acted
module xprop_tb;

  localparam int NUM_CORES = 4;

  // clocks
  localparam int IDLE_CYCLES = 300;

  real  core_period   = 7.692;
  real  stream_period = 18.518;
  logic core_clk      = 1'b0;
  logic stream_clk    = 1'b0;

  initial begin
    void'($value$plusargs("core_clk_period_ns=%f", core_period));
    void'($value$plusargs("stream_clk_period_ns=%f", stream_period));
    forever #(core_period / 2.0) core_clk = ~core_clk;
  end

  // The stream clock starts at an offset unrelated to the core clock.
  initial begin
    #5.4366;
    forever begin
      stream_clk = 1'b1;
      #(stream_period / 2.0);
      stream_clk = 1'b0;
      #(stream_period / 2.0);
    end
  end

  // design under test, with idle inputs and scan off
  logic                 core_rst_n    = 1'b1;
  logic                 stream_rst_n  = 1'b1;
  logic [31:0]          s_axis_tdata  = '0;
  logic                 s_axis_tvalid = 1'b0;
  logic                 s_axis_tlast  = 1'b0;
  logic                 s_axis_tready;
  logic [31:0]          m_axis_tdata;
  logic                 m_axis_tvalid;
  logic                 m_axis_tlast;
  logic                 m_axis_tready = 1'b1;
  logic [NUM_CORES-1:0] sb_halt_req   = '0;
  logic [NUM_CORES-1:0] sb_halted;
  logic                 sb_error;
  logic [15:0]          scan_in       = '0;
  logic [15:0]          scan_out;

  fluorite dut (
    .stream_clk    (stream_clk),
    .stream_rst_n  (stream_rst_n),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tlast  (s_axis_tlast),
    .s_axis_tready (s_axis_tready),
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tready (m_axis_tready),
    .sb_halt_req   (sb_halt_req),
    .sb_halted     (sb_halted),
    .sb_error      (sb_error),
    .scan_mode     (1'b0),
    .scan_en       (1'b0),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // Outputs are sampled just before each edge, as a receiving flop would take them.
  clocking core_rise @(posedge core_clk);
    input s_axis_tready, m_axis_tvalid, m_axis_tlast, m_axis_tdata, sb_halted, sb_error, scan_out;
  endclocking

  clocking core_fall @(negedge core_clk);
    input s_axis_tready, m_axis_tvalid, m_axis_tlast, m_axis_tdata, sb_halted, sb_error, scan_out;
  endclocking

  clocking stream_rise @(posedge stream_clk);
    input s_axis_tready;
    output #2.0 s_axis_tdata, s_axis_tvalid, s_axis_tlast;
  endclocking

  // Every control output is one bit of this vector, with its name in the table.
  localparam int CONTROL_BITS = 3 + NUM_CORES + 1 + 16;
  typedef logic [CONTROL_BITS-1:0] control_t;

  function automatic control_t controls(logic tready, logic tvalid, logic tlast, logic [NUM_CORES-1:0] halted,
                                        logic error, logic [15:0] scan);
    return {tready, tvalid, tlast, halted, error, scan};
  endfunction

  string   control_name [CONTROL_BITS];
  int      unknown_edges [CONTROL_BITS];
  realtime first_unknown [CONTROL_BITS];
  realtime last_unknown [CONTROL_BITS];

  initial begin
    for (int i = 0; i < 16; i++) begin
      control_name[i] = $sformatf("scan_out[%0d]", i);
    end
    control_name[16] = "sb_error";
    for (int i = 0; i < NUM_CORES; i++) begin
      control_name[17 + i] = $sformatf("sb_halted[%0d]", i);
    end
    control_name[17 + NUM_CORES] = "m_axis_tlast";
    control_name[18 + NUM_CORES] = "m_axis_tvalid";
    control_name[19 + NUM_CORES] = "s_axis_tready";
  end

  bit checking    = 1'b0;
  int edges       = 0;
  int valid_edges = 0;
  int unknown_data_edges = 0;
  int failures    = 0;

  task automatic check_outputs(control_t sampled, logic tvalid, logic [31:0] tdata);
    edges++;
    for (int i = 0; i < CONTROL_BITS; i++) begin
      if ($isunknown(sampled[i])) begin
        if (unknown_edges[i] == 0) begin
          first_unknown[i] = $realtime;
          $display("XPROP %s is %b at %0.3f ns, core_clk edge %0d after reset", control_name[i], sampled[i],
                   $realtime, edges);
        end
        unknown_edges[i]++;
        last_unknown[i] = $realtime;
        failures++;
      end
    end

    // the data bus counts only while it is qualified
    if (tvalid === 1'b1) begin
      valid_edges++;
      if ($isunknown(tdata)) begin
        if (unknown_data_edges == 0) begin
          $display("XPROP m_axis_tdata is %b with m_axis_tvalid high at %0.3f ns", tdata, $realtime);
        end
        unknown_data_edges++;
        failures++;
      end
    end
  endtask

  always @(core_rise) begin
    if (checking) begin
      check_outputs(controls(core_rise.s_axis_tready, core_rise.m_axis_tvalid, core_rise.m_axis_tlast,
                             core_rise.sb_halted, core_rise.sb_error, core_rise.scan_out),
                    core_rise.m_axis_tvalid, core_rise.m_axis_tdata);
    end
  end

  always @(core_fall) begin
    if (checking) begin
      check_outputs(controls(core_fall.s_axis_tready, core_fall.m_axis_tvalid, core_fall.m_axis_tlast,
                             core_fall.sb_halted, core_fall.sb_error, core_fall.scan_out),
                    core_fall.m_axis_tvalid, core_fall.m_axis_tdata);
    end
  end

  // stream source
  task automatic send_word(logic [31:0] data, logic last);
    stream_rise.s_axis_tdata  <= data;
    stream_rise.s_axis_tlast  <= last;
    stream_rise.s_axis_tvalid <= 1'b1;
    do begin
      @(stream_rise);
    end while (stream_rise.s_axis_tready !== 1'b1);
    stream_rise.s_axis_tvalid <= 1'b0;
    stream_rise.s_axis_tlast  <= 1'b0;
  endtask

  function automatic logic [31:0] header(int kind, int mask, int address, int items);
    return {2'(kind), 4'(mask), 9'(address), 7'd0, 10'(items - 1)};
  endfunction

  task automatic core_cycles(int count);
    repeat (count) @(posedge core_clk);
  endtask

  int words_out = 0;
  always @(core_rise) begin
    if (core_rise.m_axis_tvalid === 1'b1 && m_axis_tready) begin
      words_out++;
    end
  end

  // Both resets go low together between clock edges and are released apart, core first, as
  // the interface allows. Checking starts at the first core_clk edge after both have been released.
  initial begin
    #45.3;
    $display("XPROP clocks: core_clk %0.3f ns, stream_clk %0.3f ns", core_period, stream_period);
    core_rst_n   = 1'b0;
    stream_rst_n = 1'b0;
    #120.0;
    core_rst_n   = 1'b1;
    #13.3;
    stream_rst_n = 1'b1;
    checking     = 1'b1;

    core_cycles(IDLE_CYCLES);
    $display("XPROP idle: %0d core_clk edges checked after reset", edges);

    // configuration of core 0 (START_PC and MODE), then its status
    @(stream_rise);
    send_word(header(3, 4'b0001, 1, 2), 1'b0);
    send_word(32'd0, 1'b0);
    send_word(32'd0, 1'b1);
    send_word(header(3, 4'b0001, 0, 1), 1'b0);
    send_word(32'(1 << 4), 1'b1);

    // four words into half X0 of core 1
    send_word(header(0, 4'b0010, 0, 4), 1'b0);
    for (int i = 0; i < 4; i++) begin
      send_word(32'h1234_0000 + i, i == 3);
    end

    // status of every core
    send_word(header(3, 4'b1111, 0, 1), 1'b0);
    send_word(32'(1 << 4), 1'b1);

    core_cycles(200);
    checking = 1'b0;

    $display("XPROP checked s_axis_tready, m_axis_tvalid, m_axis_tlast, sb_halted, sb_error and scan_out at %0d core_clk edges",
             edges);
    $display("XPROP checked m_axis_tdata at the %0d edges with m_axis_tvalid high, %0d output words", valid_edges,
             words_out);
    for (int i = CONTROL_BITS - 1; i >= 0; i--) begin
      if (unknown_edges[i] != 0) begin
        $display("XPROP %s unknown at %0d edges, from %0.3f to %0.3f ns", control_name[i], unknown_edges[i],
                 first_unknown[i], last_unknown[i]);
      end
    end
    if (unknown_data_edges != 0) begin
      $display("XPROP m_axis_tdata unknown at %0d edges with m_axis_tvalid high", unknown_data_edges);
    end

    if (words_out == 0) begin
      $error("XPROP FAIL: no output word came out, so the output path was not exercised");
    end else if (failures != 0) begin
      $error("XPROP FAIL: %0d unknown output bits over %0d edges", failures, edges);
    end else begin
      $display("XPROP PASS: no control output unknown at %0d core_clk edges after reset", edges);
    end
    $finish;
  end

  // watchdog
  initial begin
    #200000.0;
    $error("XPROP FAIL: watchdog at %0.1f ns", $realtime);
    $finish;
  end

endmodule
