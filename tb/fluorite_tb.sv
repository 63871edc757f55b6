`timescale 1ns/1ps

// Folder of the vector files, from the folder that the simulator runs in
`ifndef FLUORITE_VECTORS
`define FLUORITE_VECTORS "tb/vectors"
`endif

// Self-checking top-level testbench of Fluorite-DSP
module fluorite_tb;

  import fluorite_pkg::*;
  import fluorite_tb_pkg::*;

  localparam int NUM_CORES = 4;
  localparam logic [3:0] ALL_CORES = 4'((1 << NUM_CORES) - 1);

  // clocks
  localparam real STREAM_PERIOD = 18.518;
  localparam real STREAM_PHASE  = 5.4366;

  real  core_period = 7.692;
  logic core_clk    = 1'b0;
  logic stream_clk  = 1'b0;

  initial begin
    void'($value$plusargs("period_ns=%f", core_period));
    forever #(core_period / 2.0) core_clk = ~core_clk;
  end

  // The stream clock starts at an offset unrelated to the core clock, so the phase between
  // the two drifts through every value over a run.
  initial begin
    #(STREAM_PHASE);
    forever begin
      stream_clk = 1'b1;
      #(STREAM_PERIOD / 2.0);
      stream_clk = 1'b0;
      #(STREAM_PERIOD / 2.0);
    end
  end

  // design under test
  logic                 core_rst_n    = 1'b1;
  logic                 stream_rst_n  = 1'b1;
  logic [31:0]          s_axis_tdata  = '0;
  logic                 s_axis_tvalid = 1'b0;
  logic                 s_axis_tlast  = 1'b0;
  logic                 s_axis_tready;
  logic [31:0]          m_axis_tdata;
  logic                 m_axis_tvalid;
  logic                 m_axis_tlast;
  logic                 m_axis_tready = 1'b0;
  logic [NUM_CORES-1:0] random_halt   = '0;
  logic [NUM_CORES-1:0] scenario_halt = '0;
  logic [NUM_CORES-1:0] sideband_halt = '0;
  logic [NUM_CORES-1:0] cue_halt      = '0;
  logic [NUM_CORES-1:0] sb_halt_req;
  logic [NUM_CORES-1:0] sb_halted;
  logic                 sb_error;
  logic [15:0]          scan_out;

  assign sb_halt_req = random_halt | scenario_halt | sideband_halt | cue_halt;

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
    .scan_in       (16'd0),
    .scan_out      (scan_out)
  );

  // run settings
  string       test_name = "";
  int unsigned seed      = 1;

  logic [31:0] source_random;
  logic [31:0] sink_random;
  logic [31:0] halt_random;
  logic [31:0] traffic_random;

  int      source_gap_pct  = 0;
  int      sink_ready_pct  = 100;
  bit      source_pause    = 1'b0;
  bit      source_hold     = 1'b0;
  bit      source_no_gaps  = 1'b0;
  bit      sink_hold_low   = 1'b0;
  realtime progress_limit  = 100_000.0;
  realtime run_limit       = 4_000_000.0;

  function automatic int unsigned draw(inout logic [31:0] state, input int unsigned range);
    state = xorshift(state);
    return (range == 0) ? 0 : state % range;
  endfunction

  // failure reporting
  localparam int FAILURE_LIMIT = 20;

  int failures = 0;

  // assertions report here, so that one broken rule does not hide the rest of the run
  int rule_breaks [string];
  int rule_total = 0;
  int input_violations;
  int output_violations;

  function automatic void rule_broken(string rule, string message);
    rule_total++;
    if (!rule_breaks.exists(rule)) begin
      rule_breaks[rule] = 0;
    end
    rule_breaks[rule]++;
    if (rule_breaks[rule] <= 3) begin
      $display("[%0.3f ns] ERROR %s: %s: %s", $realtime, test_name, rule, message);
    end
  endfunction

  bit finished = 1'b0;

  function automatic void finish_run();
    if (finished) begin
      return;
    end
    finished = 1'b1;
    for (int core = 0; core < NUM_CORES; core++) begin
      $display("[%0.3f ns] core %0d: %0d result, %0d truncated and %0d status packets, %0d result words out",
               $realtime, core, kinds_seen[core][OUT_RESULT], kinds_seen[core][OUT_TRUNCATED],
               kinds_seen[core][OUT_STATUS], result_words[core]);
    end
    $display("[%0.3f ns] %0d input words taken", $realtime, source_words_taken);
    foreach (rule_breaks[rule]) begin
      $display("[%0.3f ns] %s broken %0d times", $realtime, rule, rule_breaks[rule]);
    end
    failures += rule_total + input_violations + output_violations;
    if (failures == 0) begin
      $display("[%0.3f ns] %s: done", $realtime, test_name);
      $display("BENCH PASS");
    end else begin
      $display("[%0.3f ns] %s: %0d errors", $realtime, test_name, failures);
      $display("BENCH FAIL");
    end
    $finish;
  endfunction

  function automatic void fail(string message);
    failures++;
    $display("[%0.3f ns] ERROR %s: %s", $realtime, test_name, message);
    if (failures >= FAILURE_LIMIT) begin
      $display("[%0.3f ns] too many errors, stopping", $realtime);
      finish_run();
    end
  endfunction

  function automatic void note(string message);
    $display("[%0.3f ns] %s", $realtime, message);
  endfunction

  // reset bookkeeping

  bit checks_on = 1'b0;

  // edges of each clock since its own reset rose, 0 while it is low
  int unsigned core_release_edges   = 0;
  int unsigned stream_release_edges = 0;

  always @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      core_release_edges <= 0;
    end else if (core_release_edges < 1000) begin
      core_release_edges <= core_release_edges + 1;
    end
  end

  always @(posedge stream_clk or negedge stream_rst_n) begin
    if (!stream_rst_n) begin
      stream_release_edges <= 0;
    end else if (stream_release_edges < 1000) begin
      stream_release_edges <= stream_release_edges + 1;
    end
  end

  // core reset as seen at stream edges
  int unsigned core_low_streak  = 0;
  int unsigned core_high_streak = 0;
  logic        core_long_low    = 1'b0;

  always @(posedge stream_clk) begin
    if (!core_rst_n) begin
      core_high_streak <= 0;
      if (core_low_streak < 1000) begin
        core_low_streak <= core_low_streak + 1;
      end
      if (core_low_streak >= 3) begin
        core_long_low <= 1'b1;
      end
    end else begin
      core_low_streak <= 0;
      if (core_high_streak < 1000) begin
        core_high_streak <= core_high_streak + 1;
      end
      if (core_high_streak >= 1) begin
        core_long_low <= 1'b0;
      end
    end
  end

  // when the input closes and reopens around a reset, for the log of the reset runs
  bit          report_reopening = 1'b0;
  realtime     reset_fell_at    = 0.0;
  realtime     reset_rose_at    = 0.0;
  int unsigned closed_edges     = 0;
  bit          reset_pending    = 1'b0;

  always @(negedge core_rst_n or negedge stream_rst_n) begin
    reset_fell_at = $realtime;
    reset_pending = 1'b1;
  end

  always @(posedge core_rst_n or posedge stream_rst_n) begin
    if (core_rst_n && stream_rst_n) begin
      reset_rose_at = $realtime;
    end
  end

  always @(posedge stream_clk) begin
    if (!s_axis_tready) begin
      closed_edges <= closed_edges + 1;
    end else begin
      if (reset_pending && closed_edges != 0 && core_rst_n && stream_rst_n) begin
        if (report_reopening) begin
          note($sformatf("s_axis_tready was low for %0d stream edges, reopened %0.1f ns after the reset fell and %0.1f ns after release",
                         closed_edges, $realtime - reset_fell_at, $realtime - reset_rose_at));
        end
        reset_pending = 1'b0;
      end
      closed_edges <= 0;
    end
  end

  // a port's own reset and the cycle after it, where its source may drop valid
  logic core_quiet;
  logic stream_quiet;

  assign core_quiet   = !checks_on || !core_rst_n || core_release_edges < 2;
  assign stream_quiet = !checks_on || !stream_rst_n || stream_release_edges < 2;

  // protocol and sideband rules

  axis_protocol_checker #(.PORT("s_axis")) input_rules (
    .clk        (stream_clk),
    .quiet      (stream_quiet),
    .tvalid     (s_axis_tvalid),
    .tready     (s_axis_tready),
    .tdata      (s_axis_tdata),
    .tlast      (s_axis_tlast),
    .violations (input_violations)
  );

  axis_protocol_checker #(.PORT("m_axis")) output_rules (
    .clk        (core_clk),
    .quiet      (core_quiet),
    .tvalid     (m_axis_tvalid),
    .tready     (m_axis_tready),
    .tdata      (m_axis_tdata),
    .tlast      (m_axis_tlast),
    .violations (output_violations)
  );

  // reset table, output side; the synchronizer releases on its second edge, so edges 1 to 3 stay closed
  output_closed_in_reset : assert property (@(posedge core_clk) disable iff (!checks_on)
    (!core_rst_n || core_release_edges < 3) |-> !m_axis_tvalid)
    else rule_broken("output_closed_in_reset", "m_axis_tvalid high during core reset or within three core edges of its release");

  halted_after_reset : assert property (@(posedge core_clk) disable iff (!checks_on)
    (!core_rst_n || core_release_edges < 3) |-> (sb_halted == '1 && !sb_error))
    else rule_broken("halted_after_reset", "sb_halted not all high, or sb_error high, during core reset or just after it");

  // reset table, input side
  input_closed_in_stream_reset : assert property (@(posedge stream_clk) disable iff (!checks_on)
    (!stream_rst_n || stream_release_edges < 3) |-> !s_axis_tready)
    else rule_broken("input_closed_in_stream_reset", "s_axis_tready high during stream reset or within three stream edges of its release");

  // The stream side sees a core reset through its synchronizer and closes the input by the fifth
  // stream edge. It stays closed until core reset has been released on the core side.
  input_closed_in_core_reset : assert property (@(posedge stream_clk) disable iff (!checks_on)
    (core_low_streak >= 4 || (core_long_low && core_high_streak < 2)) |-> !s_axis_tready)
    else rule_broken("input_closed_in_core_reset", "s_axis_tready high while core reset holds the input flushed");

  // no unknown on a checked output once reset has acted
  core_outputs_known : assert property (@(posedge core_clk) disable iff (!checks_on)
    !$isunknown({m_axis_tvalid, sb_halted, sb_error})
    && (!m_axis_tvalid || !$isunknown({m_axis_tdata, m_axis_tlast})))
    else rule_broken("core_outputs_known", $sformatf("m_axis_tvalid %b, tlast %b, tdata %h, sb_halted %b, sb_error %b",
                                                     $sampled(m_axis_tvalid), $sampled(m_axis_tlast),
                                                     $sampled(m_axis_tdata), $sampled(sb_halted), $sampled(sb_error)));

  stream_outputs_known : assert property (@(posedge stream_clk) disable iff (!checks_on)
    !$isunknown(s_axis_tready))
    else rule_broken("stream_outputs_known", $sformatf("s_axis_tready %b", $sampled(s_axis_tready)));

  // immediate effect of an asynchronous reset
  always @(negedge core_rst_n) begin
    if (checks_on) begin
      #0.1;
      if (m_axis_tvalid !== 1'b0) begin
        fail("m_axis_tvalid not low 0.1 ns after core_rst_n fell");
      end
    end
  end

  always @(negedge stream_rst_n) begin
    if (checks_on) begin
      #0.1;
      if (s_axis_tready !== 1'b0) begin
        fail("s_axis_tready not low 0.1 ns after stream_rst_n fell");
      end
    end
  end

  // A halt request held for four edges must show as halted. The request is registered at the
  // port and the pipeline stops at once, so sb_halted can take three edges.
  localparam int HALT_LATENCY = 4;

  int unsigned halt_request_edges [NUM_CORES];

  initial begin
    foreach (halt_request_edges[core]) begin
      halt_request_edges[core] = 0;
    end
  end

  always @(posedge core_clk) begin
    for (int core = 0; core < NUM_CORES; core++) begin
      if (!sb_halt_req[core]) begin
        halt_request_edges[core] <= 0;
      end else if (halt_request_edges[core] < 1000) begin
        halt_request_edges[core] <= halt_request_edges[core] + 1;
      end
    end
  end

  for (genvar core = 0; core < NUM_CORES; core++) begin : halt_rules
    halted_on_request : assert property (@(posedge core_clk) disable iff (!checks_on)
      halt_request_edges[core] >= HALT_LATENCY |-> sb_halted[core])
      else rule_broken("halted_on_request", $sformatf("core %0d: sb_halt_req high for %0d edges and sb_halted still low",
                                                    core, HALT_LATENCY));
  end

  // run-wide sideband expectations
  bit errors_forbidden = 1'b0;
  bit cores_must_run   = 1'b0;
  bit cores_must_halt  = 1'b0;
  bit output_must_idle = 1'b0;

  no_error_flag : assert property (@(posedge core_clk) disable iff (!checks_on || !errors_forbidden)
    !sb_error)
    else rule_broken("no_error_flag", "sb_error high in a run where no error flag may be set");

  cores_keep_running : assert property (@(posedge core_clk) disable iff (!checks_on || !cores_must_run)
    sb_halted == '0)
    else rule_broken("cores_keep_running", "sb_halted high in a run where every core keeps running");

  cores_stay_halted : assert property (@(posedge core_clk) disable iff (!checks_on || !cores_must_halt)
    sb_halted == '1)
    else rule_broken("cores_stay_halted", "sb_halted low in the idle window");

  output_stays_idle : assert property (@(posedge core_clk) disable iff (!checks_on || !output_must_idle)
    !m_axis_tvalid)
    else rule_broken("output_stays_idle", "m_axis_tvalid high in the idle window");

  int unsigned edges_since_error = 1000;

  always @(posedge core_clk) begin
    if (sb_error) begin
      edges_since_error <= 0;
    end else if (edges_since_error < 1000) begin
      edges_since_error <= edges_since_error + 1;
    end
  end

  // input stream source

  stream_word_t send_queue [$];

  bit          source_mid_packet  = 1'b0;
  int unsigned source_words_taken = 0;
  bit          source_present_now = 1'b0;
  realtime     last_input_time    = 0.0;

  always @(posedge stream_clk or negedge stream_rst_n) begin
    if (!stream_rst_n) begin
      s_axis_tvalid <= 1'b0;
      if (source_mid_packet) begin
        source_abandon_packet();
      end
      source_present_now = 1'b1;
    end else begin
      if (s_axis_tvalid && s_axis_tready) begin
        source_word_taken(send_queue.pop_front());
      end
      if (!s_axis_tvalid || s_axis_tready) begin
        if (send_queue.size() != 0 && !source_pause && !(source_hold && !source_mid_packet)
            && (source_present_now || source_no_gaps
                || draw(source_random, 100) >= source_gap_pct)) begin
          s_axis_tvalid <= 1'b1;
          s_axis_tdata  <= send_queue[0].data;
          s_axis_tlast  <= send_queue[0].last;
          source_present_now = 1'b0;
        end else begin
          s_axis_tvalid <= 1'b0;
        end
      end
    end
  end

  function automatic void queue_packet(logic [31:0] header, logic [31:0] body [$], logic [15:0] tag);
    stream_word_t word;
    word.tag  = tag;
    word.last = 1'b0;
    word.data = header;
    send_queue.push_back(word);
    foreach (body[index]) begin
      word.data = body[index];
      word.last = (index == body.size() - 1);
      send_queue.push_back(word);
    end
  endfunction

  // a stream reset takes the source down too; the rest of its open packet is never sent
  function automatic void source_abandon_packet();
    stream_word_t word;
    do begin
      word = send_queue.pop_front();
      if (word.tag != 0) begin
        slot_lost(word.tag);
      end
    end while (!word.last && send_queue.size() != 0);
    source_mid_packet = 1'b0;
  endfunction

  // keep only the packet on the wire, which a real source would finish
  function automatic void source_purge_after_current();
    int keep;
    keep = 0;
    if (source_mid_packet || s_axis_tvalid) begin
      while (keep < send_queue.size() && !send_queue[keep].last) begin
        keep++;
      end
      keep++;
    end
    while (send_queue.size() > keep) begin
      void'(send_queue.pop_back());
    end
  endfunction

  function automatic void source_word_taken(stream_word_t word);
    last_input_time = $realtime;
    source_words_taken++;
    if (word.tag != 0) begin
      slot_word_taken(word.tag, !source_mid_packet, word.last);
    end
    if (sideband_watch) begin
      sideband_word(word.data, !source_mid_packet, word.last);
    end
    source_mid_packet = !word.last;
  endfunction

  // The errors run halts the cores that a program packet to SIDEBAND_ADDRESS names through the
  // sideband, in the middle of that packet. The packet met running cores, so it must still be
  // dropped whole.
  localparam int SIDEBAND_ADDRESS = 448;
  localparam int SIDEBAND_WORDS   = 16;
  localparam int SIDEBAND_HOLD    = 200;

  bit                   sideband_watch       = 1'b0;
  int                   sideband_body_words  = -1;
  int                   sideband_packets     = 0;
  logic [NUM_CORES-1:0] sideband_cores       = '0;
  logic [NUM_CORES-1:0] sideband_request     = '0;
  int                   sideband_hold_edges  = 0;

  function automatic void sideband_word(logic [31:0] data, bit first, bit last);
    if (first) begin
      sideband_body_words = -1;
      if (data[31:30] == KIND_PROGRAM && int'(data[25:17]) == SIDEBAND_ADDRESS) begin
        sideband_body_words = 0;
        sideband_cores      = data[26 +: NUM_CORES];
      end
    end else if (sideband_body_words >= 0) begin
      sideband_body_words++;
      if (sideband_body_words == SIDEBAND_WORDS) begin
        sideband_request = sideband_cores;
        sideband_packets++;
      end
      if (last) begin
        sideband_body_words = -1;
        sideband_hold_edges = SIDEBAND_HOLD;
      end
    end
  endfunction

  // the request falls a while after the packet's last word
  always @(posedge core_clk) begin
    if (sideband_hold_edges > 0) begin
      sideband_hold_edges--;
      if (sideband_hold_edges == 0) begin
        sideband_request = '0;
      end
    end
    sideband_halt <= sideband_request;
  end

  // output stream sink and monitor

  // ready is held high through a core reset and its release, so the first cycle sees an attempt
  always @(posedge core_clk) begin
    if (sink_hold_low) begin
      m_axis_tready <= 1'b0;
    end else if (!core_rst_n || core_release_edges < 6) begin
      m_axis_tready <= 1'b1;
    end else begin
      m_axis_tready <= (draw(sink_random, 100) < sink_ready_pct);
    end
  end

  logic [31:0] out_header;
  logic [31:0] out_body [$];
  realtime     out_times [$];
  bit          out_in_packet    = 1'b0;
  int          out_length       = 0;
  realtime     last_output_time = 0.0;
  int          out_packets      = 0;

  always @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      if (out_in_packet) begin
        note($sformatf("output packet %h cut after %0d words by core reset", out_header, out_body.size()));
      end
      out_in_packet = 1'b0;
      out_body.delete();
      out_times.delete();
    end else if (checks_on && m_axis_tvalid === 1'b1 && m_axis_tready) begin
      output_word(m_axis_tdata, m_axis_tlast);
    end
  end

  function automatic void output_word(logic [31:0] data, logic last);
    last_output_time = $realtime;
    if (!out_in_packet) begin
      out_header = data;
      out_body.delete();
      out_times.delete();
      out_length = int'(data[4:0]);
      if (data[31:30] == 2'd3) begin
        fail($sformatf("output header %h has kind 3", data));
      end
      if (int'(data[29:28]) >= NUM_CORES) begin
        fail($sformatf("output header %h names core %0d", data, data[29:28]));
      end
      if ((data & OUT_HEADER_ZERO) != 0) begin
        fail($sformatf("output header %h has bits 27:5 set", data));
      end
      if (out_length < 1 || out_length > 16) begin
        fail($sformatf("output header %h has length %0d, outside 1 to 16", data, out_length));
        out_length = 0;
      end
      if (data[31:30] == OUT_STATUS && out_length != 1) begin
        fail($sformatf("status header %h has length %0d, not 1", data, out_length));
      end
      if (last) begin
        fail($sformatf("tlast on output header %h", data));
      end else begin
        out_in_packet = 1'b1;
      end
    end else begin
      out_body.push_back(data);
      out_times.push_back($realtime);
      if (out_body.size() == out_length) begin
        if (!last) begin
          fail($sformatf("output packet %h: no tlast on body word %0d of %0d", out_header, out_length, out_length));
        end
        out_in_packet = 1'b0;
        packet_done();
      end else if (last) begin
        if (out_length != 0) begin
          fail($sformatf("output packet %h: tlast on body word %0d, header says %0d",
                         out_header, out_body.size(), out_length));
        end
        out_in_packet = 1'b0;
        packet_done();
      end
    end
  endfunction

  // scoreboard

  // echo blocks, one result packet each, tracked per core
  localparam int ECHO_WORDS  = 8;
  localparam int MAX_SLOTS   = 4096;
  localparam int ECHO_BLOCKS = 512;

  localparam int SLOT_QUEUED  = 0;
  localparam int SLOT_SENDING = 1;
  localparam int SLOT_SENT    = 2;
  localparam int SLOT_LOST    = 3;

  // Where a stream reset may have flushed a whole block, we wait this long for it before
  // sending it again; an echo takes well under a microsecond.
  localparam realtime SETTLE_TIME = 3000.0;
  localparam realtime RISK_WINDOW = 1000.0;

  logic [31:0] slot_data       [NUM_CORES][MAX_SLOTS][ECHO_WORDS];
  int          slot_state      [NUM_CORES][MAX_SLOTS];
  realtime     slot_taken_time [NUM_CORES][MAX_SLOTS];
  bit          slot_risk       [NUM_CORES][MAX_SLOTS];
  int          slot_sent       [NUM_CORES];
  int          slot_out        [NUM_CORES];
  int          slot_base       [NUM_CORES];
  realtime     slot_wait_since [NUM_CORES];
  int          slot_resends    = 0;
  bit          echo_traffic_on = 1'b0;
  bit          resend_watch_on = 1'b0;

  initial begin
    for (int core = 0; core < NUM_CORES; core++) begin
      slot_sent[core]       = 0;
      slot_out[core]        = 0;
      slot_base[core]       = 0;
      slot_wait_since[core] = 0.0;
    end
  end


  localparam int MODE_PACKETS = 0;
  localparam int MODE_WORDS   = 1;
  localparam int MODE_SLOTS   = 2;

  int compare_mode = MODE_PACKETS;

  // Where halts are injected, status packets are checked for form only: several events before a
  // status packet is sent give one packet, so their number depends on timing.
  bit status_loose = 1'b0;

  // Per core, packets in order (headers included), or result words and status packets apart.
  // The stores are rings in plain arrays, because Verilator 5.046 loses all but one of several
  // pushes to a queue that is an element of an array.
  localparam int STORE_PACKETS = 0;
  localparam int STORE_RESULTS = 1;
  localparam int STORE_STATUS  = 2;
  localparam int STORE_DEPTH   = 1 << 15;

  expect_word_t expect_store [3][NUM_CORES][STORE_DEPTH];
  int           store_head   [3][NUM_CORES];
  int           store_tail   [3][NUM_CORES];
  expect_word_t current_expect [$];

  initial begin
    for (int store = 0; store < 3; store++) begin
      for (int core = 0; core < NUM_CORES; core++) begin
        store_head[store][core] = 0;
        store_tail[store][core] = 0;
      end
    end
  end

  function automatic int store_size(int store, int core);
    return store_tail[store][core] - store_head[store][core];
  endfunction

  function automatic void store_push(int store, int core, expect_word_t word);
    if (store_size(store, core) >= STORE_DEPTH) begin
      fail($sformatf("more than %0d expected words for core %0d", STORE_DEPTH, core));
      finish_run();
    end
    expect_store[store][core][store_tail[store][core] % STORE_DEPTH] = word;
    store_tail[store][core]++;
  endfunction

  function automatic expect_word_t store_pop(int store, int core);
    expect_word_t word;
    word = expect_store[store][core][store_head[store][core] % STORE_DEPTH];
    store_head[store][core]++;
    return word;
  endfunction

  function automatic void store_clear(int store, int core);
    store_head[store][core] = store_tail[store][core];
  endfunction

  int      packets_seen      [NUM_CORES];
  int      kinds_seen        [NUM_CORES][3];
  int      result_words      [NUM_CORES];
  int      window_start_word [NUM_CORES];
  int      window_end_word   [NUM_CORES];
  realtime window_start_time [NUM_CORES];
  realtime window_end_time   [NUM_CORES];
  realtime first_result_time = 0.0;
  realtime last_result_time  = 0.0;

  initial begin
    for (int core = 0; core < NUM_CORES; core++) begin
      packets_seen[core]      = 0;
      for (int kind = 0; kind < 3; kind++) begin
        kinds_seen[core][kind] = 0;
      end
      result_words[core]      = 0;
      window_start_word[core] = -1;
      window_end_word[core]   = -1;
      window_start_time[core] = 0.0;
      window_end_time[core]   = 0.0;
    end
  end

  function automatic bit word_matches(logic [31:0] seen, expect_word_t expected);
    return ((seen ^ expected.data) & expected.care) == 32'd0;
  endfunction

  function automatic string show_expected(expect_word_t expected);
    if (expected.care == '1) begin
      return $sformatf("%h", expected.data);
    end
    return $sformatf("%h (mask %h)", expected.data, expected.care);
  endfunction

  function automatic void packet_done();
    int core;
    logic [1:0] kind;
    core = int'(out_header[29:28]);
    kind = out_header[31:30];
    out_packets++;
    if (core >= NUM_CORES) begin
      return;
    end
    packets_seen[core]++;
    if (kind != 2'd3) begin
      kinds_seen[core][kind]++;
    end

    if (kind == OUT_STATUS && out_body.size() == 1) begin
      if (out_body[0][31:26] != 6'd0) begin
        fail($sformatf("core %0d status word %h has bits 31:26 set", core, out_body[0]));
      end
      if (out_body[0][15:8] != 8'd0 && edges_since_error > 32) begin
        fail($sformatf("core %0d status word %h reports error flags, sb_error low for %0d edges",
                       core, out_body[0], edges_since_error));
      end
    end

    if (kind == OUT_RESULT || kind == OUT_TRUNCATED) begin
      count_result_words(core);
    end

    case (compare_mode)
      MODE_PACKETS: compare_whole_packet(core, 0);
      MODE_WORDS: begin
        if (kind == OUT_STATUS) begin
          if (!status_loose) begin
            compare_whole_packet(core, 1);
          end
        end else begin
          compare_result_words(core);
        end
      end
      default: begin
        if (kind == OUT_STATUS) begin
          compare_whole_packet(core, 1);
        end else begin
          compare_slot(core);
        end
      end
    endcase
  endfunction

  function automatic void count_result_words(int core);
    foreach (out_body[index]) begin
      result_words[core]++;
      if (result_words[core] == window_start_word[core]) begin
        window_start_time[core] = out_times[index];
      end
      if (result_words[core] == window_end_word[core]) begin
        window_end_time[core] = out_times[index];
      end
    end
    if (first_result_time == 0.0) begin
      first_result_time = out_times[0];
    end
    last_result_time = out_times[out_times.size() - 1];
  endfunction

  // from_status selects the status store, else the packet store
  function automatic void compare_whole_packet(int core, bit from_status);
    int mismatches;
    int store;
    store = from_status ? STORE_STATUS : STORE_PACKETS;
    current_expect.delete();
    while (store_size(store, core) != 0) begin
      current_expect.push_back(store_pop(store, core));
      if (current_expect[current_expect.size() - 1].last) break;
    end

    if (current_expect.size() == 0) begin
      fail($sformatf("core %0d: unexpected packet %0d, header %h, %0d words%s", core, packets_seen[core],
                     out_header, out_body.size(), body_text()));
      return;
    end

    if (!word_matches(out_header, current_expect[0])) begin
      fail($sformatf("core %0d packet %0d: header expected %s, seen %h", core, packets_seen[core],
                     show_expected(current_expect[0]), out_header));
    end
    if (current_expect.size() - 1 != out_body.size()) begin
      fail($sformatf("core %0d packet %0d: %0d body words expected, %0d seen", core, packets_seen[core],
                     current_expect.size() - 1, out_body.size()));
    end
    mismatches = 0;
    for (int index = 0; index < out_body.size() && index + 1 < current_expect.size(); index++) begin
      if (!word_matches(out_body[index], current_expect[index + 1])) begin
        mismatches++;
        if (mismatches <= 4) begin
          fail($sformatf("core %0d packet %0d (header %h) word %0d: expected %s, seen %h", core,
                         packets_seen[core], out_header, index + 1, show_expected(current_expect[index + 1]),
                         out_body[index]));
        end
      end
    end
  endfunction

  function automatic string body_text();
    string text;
    text = "";
    foreach (out_body[index]) begin
      if (index < 4) begin
        text = {text, $sformatf(" %h", out_body[index])};
      end
    end
    return (text == "") ? "" : {":", text};
  endfunction

  int result_word_index [NUM_CORES];

  initial begin
    foreach (result_word_index[core]) begin
      result_word_index[core] = 0;
    end
  end

  function automatic void compare_result_words(int core);
    expect_word_t expected;
    foreach (out_body[index]) begin
      if (store_size(STORE_RESULTS, core) == 0) begin
        fail($sformatf("core %0d: result word %0d (%h, packet header %h) beyond the expected results",
                       core, result_word_index[core], out_body[index], out_header));
        return;
      end
      expected = store_pop(STORE_RESULTS, core);
      if (!word_matches(out_body[index], expected)) begin
        fail($sformatf("core %0d result word %0d (packet header %h): expected %s, seen %h", core,
                       result_word_index[core], out_header, show_expected(expected), out_body[index]));
      end
      result_word_index[core]++;
    end
  endfunction

  function automatic bit expectations_met();
    for (int core = 0; core < NUM_CORES; core++) begin
      if (store_size(STORE_PACKETS, core) != 0 || store_size(STORE_RESULTS, core) != 0
          || store_size(STORE_STATUS, core) != 0) begin
        return 1'b0;
      end
      if (compare_mode == MODE_SLOTS && slot_out[core] != slot_sent[core]) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  function automatic string outstanding_text();
    string text;
    text = "";
    for (int core = 0; core < NUM_CORES; core++) begin
      text = {text, $sformatf(" core %0d: %0d packet words, %0d result words, %0d status words",
                              core, store_size(STORE_PACKETS, core), store_size(STORE_RESULTS, core),
                              store_size(STORE_STATUS, core))};
      if (compare_mode == MODE_SLOTS) begin
        text = {text, $sformatf(", blocks %0d to %0d", slot_out[core], slot_sent[core] - 1)};
      end
      text = {text, ";"};
    end
    return text;
  endfunction

  function automatic void expect_status_packet(int core, logic [31:0] data, logic [31:0] care);
    expect_word_t word;
    word.last = 1'b0;
    word.data = output_header(OUT_STATUS, core, 1);
    word.care = '1;
    store_push(STORE_STATUS, core, word);
    word.last = 1'b1;
    word.data = data;
    word.care = care;
    store_push(STORE_STATUS, core, word);
  endfunction

  // vector files

  localparam int VECTOR_DEPTH = 1 << 18;

  logic [35:0] vector_memory [VECTOR_DEPTH];

  int x_halves              [NUM_CORES];
  int x_half_words          [NUM_CORES];
  int expected_result_words [NUM_CORES];
  int expected_status       = 0;
  int expected_core_status  [NUM_CORES];

  initial begin
    for (int core = 0; core < NUM_CORES; core++) begin
      x_halves[core]              = 0;
      x_half_words[core]          = 0;
      expected_result_words[core] = 0;
      expected_core_status[core]  = 0;
    end
  end

  function automatic void read_vectors(string path);
    int file;
    file = $fopen(path, "r");
    if (file == 0) begin
      fail($sformatf("cannot open %s", path));
      finish_run();
    end
    $fclose(file);
    for (int index = 0; index < VECTOR_DEPTH; index++) begin
      vector_memory[index] = 36'h4_0000_0000;
    end
    $readmemh(path, vector_memory);
  endfunction

  // Returns the number of words before the end of the list. A line with the end flag and no
  // tlast ends the list on its own; one with tlast is the last word.
  function automatic int vector_length(string path, bit stream_file);
    logic [35:0] line;
    for (int index = 0; index < VECTOR_DEPTH; index++) begin
      line = vector_memory[index];
      if (line[FLAG_UNUSED] || (stream_file && line[FLAG_DONT_CARE])) begin
        fail($sformatf("%s line %0d: unreadable flags in %h, or no end of list", path, index + 1, line));
        finish_run();
      end
      if (line[FLAG_END]) begin
        if (line[FLAG_LAST]) begin
          return index + 1;
        end
        if (line[31:0] != 32'd0 || line[FLAG_DONT_CARE]) begin
          fail($sformatf("%s line %0d: end of list with data %h", path, index + 1, line));
          finish_run();
        end
        return index;
      end
    end
    fail($sformatf("%s: no end of list in %0d lines", path, VECTOR_DEPTH));
    finish_run();
    return 0;
  endfunction

  function automatic void load_stream(string case_name);
    string       path;
    int          length;
    bit          at_header;
    logic [35:0] line;
    stream_word_t word;
    path = {`FLUORITE_VECTORS, "/", case_name, "/stream.hex"};
    read_vectors(path);
    length = vector_length(path, 1'b1);
    at_header = 1'b1;
    for (int index = 0; index < length; index++) begin
      line = vector_memory[index];
      word.tag  = '0;
      word.last = line[FLAG_LAST];
      word.data = line[31:0];
      send_queue.push_back(word);
      if (at_header && line[31:30] == KIND_XDATA) begin
        for (int core = 0; core < NUM_CORES; core++) begin
          if (line[26 + core]) begin
            x_halves[core]++;
            if (x_half_words[core] == 0) begin
              x_half_words[core] = int'(line[9:0]) + 1;
            end else if (x_half_words[core] != int'(line[9:0]) + 1) begin
              x_half_words[core] = -1;
            end
          end
        end
      end
      at_header = line[FLAG_LAST];
    end
    if (length == 0 || !at_header) begin
      fail($sformatf("%s: %0d words, not ending with tlast", path, length));
      finish_run();
    end
    note($sformatf("%s: %0d input words", path, length));
  endfunction

  function automatic void load_expect(string case_name);
    string        path;
    int           length;
    bit           at_header;
    int           core;
    logic [1:0]   kind;
    int           body_words;
    int           header_length;
    bit           header_dont_care;
    int           packets;
    int           status_packets;
    logic [35:0]  line;
    expect_word_t word;
    path = {`FLUORITE_VECTORS, "/", case_name, "/expect.hex"};
    read_vectors(path);
    length = vector_length(path, 1'b0);
    at_header = 1'b1;
    core = 0;
    kind = 0;
    body_words = 0;
    header_length = 0;
    header_dont_care = 1'b0;
    packets = 0;
    status_packets = 0;
    for (int index = 0; index < length; index++) begin
      line = vector_memory[index];
      word.last = line[FLAG_LAST];
      word.data = line[31:0];
      if (line[FLAG_DONT_CARE]) begin
        word.care = at_header ? HEADER_ID_CARE : 32'd0;
      end else begin
        word.care = '1;
      end
      if (at_header) begin
        core = int'(line[29:28]);
        kind = line[31:30];
        header_length = int'(line[4:0]);
        header_dont_care = line[FLAG_DONT_CARE];
        body_words = 0;
        packets++;
        if (core >= NUM_CORES || kind == 2'd3 || line[FLAG_LAST]) begin
          fail($sformatf("%s line %0d: %h is not an output header", path, index + 1, line));
          finish_run();
        end
        if (kind == OUT_STATUS) begin
          expected_status++;
          expected_core_status[core]++;
          status_packets++;
        end
      end else begin
        body_words++;
        if (kind != OUT_STATUS) begin
          expected_result_words[core]++;
        end
      end
      if (line[FLAG_LAST] && !header_dont_care && body_words != header_length) begin
        fail($sformatf("%s line %0d: packet of %0d body words, header says %0d", path, index + 1,
                       body_words, header_length));
        finish_run();
      end

      if (compare_mode == MODE_PACKETS) begin
        store_push(STORE_PACKETS, core, word);
      end else if (kind == OUT_STATUS) begin
        if (!status_loose) begin
          store_push(STORE_STATUS, core, word);
        end
      end else if (!at_header) begin
        word.last = 1'b0;
        store_push(STORE_RESULTS, core, word);
      end
      at_header = line[FLAG_LAST];
    end
    if (!at_header) begin
      fail($sformatf("%s: the last packet has no tlast", path));
      finish_run();
    end
    note($sformatf("%s: %0d packets, %0d of them status", path, packets, status_packets));
  endfunction

  // echo traffic, every block of input words back as one result packet

  function automatic logic [15:0] slot_tag(int core, int slot);
    return 16'h8000 | 16'(core << 12) | 16'(slot);
  endfunction

  function automatic void slot_word_taken(logic [15:0] tag, bit first, bit last);
    int core;
    int slot;
    core = int'(tag[13:12]);
    slot = int'(tag[11:0]);
    if (first) begin
      slot_state[core][slot] = SLOT_SENDING;
    end
    if (last) begin
      slot_state[core][slot]      = SLOT_SENT;
      slot_taken_time[core][slot] = $realtime;
    end
  endfunction

  function automatic void slot_lost(logic [15:0] tag);
    slot_state[tag[13:12]][tag[11:0]] = SLOT_LOST;
  endfunction

  // blocks go to X0, X1, Y0 and Y1 in turn
  function automatic int echo_half(int core, int slot);
    return (slot - slot_base[core]) % 4;
  endfunction

  function automatic void queue_echo_block(int core, int slot, bit again);
    logic [31:0] body [$];
    int          half;
    half = echo_half(core, slot);
    for (int index = 0; index < ECHO_WORDS; index++) begin
      slot_data[core][slot][index] = {again, 7'(slot), 4'(core), 4'(index), 16'(draw(traffic_random, 65536))};
      body.push_back(slot_data[core][slot][index]);
    end
    slot_state[core][slot] = SLOT_QUEUED;
    slot_risk[core][slot]  = 1'b0;
    queue_packet(input_header(half < 2 ? KIND_XDATA : KIND_YDATA, 4'(1 << core), (half % 2) * 256, ECHO_WORDS),
                 body, slot_tag(core, slot));
  endfunction

  function automatic void compare_slot(int core);
    int slot;
    slot = slot_out[core];
    if (out_header[31:30] != OUT_RESULT) begin
      fail($sformatf("core %0d: packet %h is not a plain result", core, out_header));
      return;
    end
    if (slot >= slot_sent[core]) begin
      fail($sformatf("core %0d: result packet %h%s with no input block outstanding", core, out_header,
                     body_text()));
      return;
    end
    if (out_body.size() != ECHO_WORDS) begin
      fail($sformatf("core %0d block %0d: %0d result words, %0d expected", core, slot, out_body.size(),
                     ECHO_WORDS));
    end
    for (int index = 0; index < out_body.size() && index < ECHO_WORDS; index++) begin
      if (out_body[index] !== slot_data[core][slot][index]) begin
        fail($sformatf("core %0d block %0d word %0d: expected %h, seen %h", core, slot, index + 1,
                       slot_data[core][slot][index], out_body[index]));
        break;
      end
    end
    slot_out[core]++;
    slot_wait_since[core] = $realtime;
  endfunction

  // echo program: X0, X1, Y0 and Y1 in turn, ECHO_WORDS words each, one result packet per block
  function automatic void queue_echo_setup(logic [3:0] mask);
    logic [63:0] program_words [$];
    logic [31:0] body [$];

    program_words.push_back(cw_loop(16, ECHO_BLOCKS / 4));
    program_words.push_back(64'd0);
    for (int half = 0; half < 4; half++) begin
      program_words.push_back(cw_loop(1, ECHO_WORDS - 1));
      program_words.push_back(64'd0);
      program_words.push_back(cw_echo(half % 2, UPD_STEP, 1'b0, 1'b0, 2'(half)));
      program_words.push_back(cw_echo(half % 2, UPD_RELOAD, 1'b1, 1'b1, 2'(half)));
    end
    program_words.push_back(cw_halt());

    foreach (program_words[index]) begin
      body.push_back(program_words[index][31:0]);
      body.push_back(program_words[index][63:32]);
    end
    queue_packet(input_header(KIND_PROGRAM, mask, 0, program_words.size()), body, 16'd0);

    // XAGU_A, XAGU_B, YAGU_A and YAGU_B: registers 0 and 1 start at each half, linear
    body.delete();
    for (int generator = 0; generator < 2; generator++) begin
      body.push_back(agu_start_step(0, 1));
      body.push_back(agu_start_step(256, 1));
      for (int index = 0; index < 6; index++) begin
        body.push_back(32'd0);
      end
    end
    queue_packet(input_header(KIND_CONTROL, mask, REG_XAGU_A, body.size()), body, 16'd0);

    body.delete();
    body.push_back(32'd0);
    body.push_back(32'd0);
    queue_packet(input_header(KIND_CONTROL, mask, REG_START_PC, body.size()), body, 16'd0);

    body.delete();
    body.push_back(32'((1 << CMD_RUN) | (1 << CMD_RESTART)));
    queue_packet(input_header(KIND_CONTROL, mask, REG_CMD, 1), body, 16'd0);

    for (int core = 0; core < NUM_CORES; core++) begin
      if (mask[core]) begin
        slot_base[core] = slot_sent[core];
        slot_out[core]  = slot_sent[core];
      end
    end
  endfunction

  function automatic void queue_status_command(bit at_front);
    logic [31:0] body [$];
    stream_word_t header;
    stream_word_t command;
    if (!at_front) begin
      body.push_back(32'(1 << CMD_STATUS));
      queue_packet(input_header(KIND_CONTROL, ALL_CORES, REG_CMD, 1), body, 16'd0);
    end else begin
      header.tag   = '0;
      header.last  = 1'b0;
      header.data  = input_header(KIND_CONTROL, ALL_CORES, REG_CMD, 1);
      command.tag  = '0;
      command.last = 1'b1;
      command.data = 32'(1 << CMD_STATUS);
      send_queue.push_front(command);
      send_queue.push_front(header);
    end
  endfunction

  // new blocks for each core, two halves ahead of the output at most
  int traffic_rotate = 0;

  always @(posedge stream_clk) begin
    if (echo_traffic_on) begin
      traffic_rotate = (traffic_rotate + 1) % NUM_CORES;
      for (int step = 0; step < NUM_CORES; step++) begin
        int core;
        core = (traffic_rotate + step) % NUM_CORES;
        if (slot_sent[core] < slot_out[core] + 2 && slot_sent[core] < slot_base[core] + ECHO_BLOCKS
            && slot_sent[core] < MAX_SLOTS && draw(traffic_random, 100) < 25) begin
          queue_echo_block(core, slot_sent[core], 1'b0);
          slot_sent[core]++;
        end
      end
    end
  end

  // a block lost to a stream reset is sent again; one that is overdue without a reset is an error
  always @(posedge core_clk) begin
    if (resend_watch_on) begin
      for (int core = 0; core < NUM_CORES; core++) begin
        for (int slot = slot_out[core]; slot < slot_sent[core]; slot++) begin
          if (slot_state[core][slot] == SLOT_LOST) begin
            note($sformatf("core %0d block %0d was cut by the stream reset, sending it again", core, slot));
            queue_echo_block(core, slot, 1'b1);
            slot_resends++;
          end
        end
        if (slot_out[core] < slot_sent[core]) begin
          int slot;
          realtime since;
          slot  = slot_out[core];
          since = (slot_wait_since[core] > slot_taken_time[core][slot]) ? slot_wait_since[core]
                                                                        : slot_taken_time[core][slot];
          if (slot_state[core][slot] == SLOT_SENT && $realtime - since > SETTLE_TIME) begin
            if (slot_risk[core][slot]) begin
              note($sformatf("core %0d block %0d, taken at %0.3f ns, was flushed by the stream reset, sending it again",
                             core, slot, slot_taken_time[core][slot]));
            end else begin
              fail($sformatf("core %0d block %0d (half %s%0d) taken whole at %0.3f ns, no stream reset near it, never came back",
                             core, slot, echo_half(core, slot) < 2 ? "X" : "Y", echo_half(core, slot) % 2,
                             slot_taken_time[core][slot]));
            end
            queue_echo_block(core, slot, 1'b1);
            slot_resends++;
          end
        end
      end
    end
  end

  function automatic void mark_slots_at_risk();
    for (int core = 0; core < NUM_CORES; core++) begin
      for (int slot = slot_out[core]; slot < slot_sent[core]; slot++) begin
        if (slot_state[core][slot] == SLOT_SENT && $realtime - slot_taken_time[core][slot] < RISK_WINDOW) begin
          slot_risk[core][slot] = 1'b1;
        end
      end
    end
  endfunction

  // sequencing helpers

  function automatic realtime last_progress();
    return (last_input_time > last_output_time) ? last_input_time : last_output_time;
  endfunction

  task automatic wait_until_done(string what);
    forever begin
      @(posedge core_clk);
      if (send_queue.size() == 0 && !s_axis_tvalid && expectations_met() && !out_in_packet) begin
        break;
      end
      if ($realtime - last_progress() > progress_limit) begin
        fail($sformatf("%s: no transfer on either port for %0.0f ns; %0d input words left;%s", what,
                       progress_limit, send_queue.size(), outstanding_text()));
        finish_run();
      end
    end
  endtask

  task automatic wait_input_taken(string what);
    forever begin
      @(posedge stream_clk);
      if (send_queue.size() == 0 && !s_axis_tvalid) begin
        break;
      end
      if ($realtime - last_progress() > progress_limit) begin
        fail($sformatf("%s: input stalled for %0.0f ns with %0d words left", what, progress_limit,
                       send_queue.size()));
        finish_run();
      end
    end
  endtask

  task automatic core_cycles(int count);
    repeat (count) @(posedge core_clk);
  endtask

  task automatic quiet_period(int count);
    core_cycles(count);
    if (out_in_packet) begin
      fail($sformatf("output packet %h left open after %0d words", out_header, out_body.size()));
    end
  endtask

  // Both resets start high for three stream edges, so that every reset synchronizer sees a
  // falling edge whatever state the simulator starts it in.
  task automatic power_on_reset();
    source_pause = 1'b1;
    #45.3;
    checks_on    = 1'b1;
    core_rst_n   = 1'b0;
    stream_rst_n = 1'b0;
    source_pause = 1'b0;
    #120.0;
    core_rst_n   = 1'b1;
    #13.3;
    stream_rst_n = 1'b1;
  endtask

  function automatic void set_errors_forbidden();
    errors_forbidden = (expected_status == 0);
  endfunction

  // runs driven by vector files

  task automatic run_vector_case(string case_name);
    source_pause = 1'b1;
    load_stream(case_name);
    load_expect(case_name);
    set_errors_forbidden();
    power_on_reset();
    wait_until_done(case_name);
    quiet_period(400);
  endtask

  task automatic run_workload();
    real cycles;
    real samples;
    real worst;
    int  words_per_half;

    // The output is always ready, so the figure measures the cores and not the sink.
    source_gap_pct = 10;
    sink_ready_pct = 100;
    load_stream("workload");
    load_expect("workload");
    set_errors_forbidden();

    // One output sample per input sample, so a half's worth of results is as many words as an
    // X packet. The window runs from the end of the first such block to the last result.
    for (int core = 0; core < NUM_CORES; core++) begin
      words_per_half = x_half_words[core];
      if (words_per_half <= 0 || expected_result_words[core] < 2 * words_per_half
          || expected_result_words[core] % words_per_half != 0) begin
        fail($sformatf("workload core %0d: %0d result words against X packets of %0d words, no window of whole halves",
                       core, expected_result_words[core], words_per_half));
        finish_run();
      end
      window_start_word[core] = words_per_half;
      window_end_word[core]   = expected_result_words[core];
    end

    power_on_reset();
    wait_until_done("workload");
    quiet_period(400);

    worst = 0.0;
    for (int core = 0; core < NUM_CORES; core++) begin
      cycles  = $floor((window_end_time[core] - window_start_time[core]) / core_period + 0.5);
      samples = 2.0 * (window_end_word[core] - window_start_word[core]);
      note($sformatf("core %0d: %0.1f cycles for %0.0f samples from %0.1f ns to %0.1f ns, %0.3f cycles per sample",
                     core, cycles, samples, window_start_time[core], window_end_time[core], cycles / samples));
      if (cycles / samples > worst) begin
        worst = cycles / samples;
      end
    end
    $display("FIGURE fir_cycles_per_sample %0.3f", worst);
    $display("FIGURE steady_start_ns %0.1f", window_start_time[0]);
    $display("FIGURE steady_end_ns %0.1f", window_end_time[0]);
    if (worst > 32.0) begin
      fail($sformatf("%0.3f cycles per output sample, above 32", worst));
    end
  endtask

  task automatic run_partial();
    source_gap_pct = 10;
    sink_ready_pct = 90;
    run_vector_case("partial");
    for (int core = 1; core < NUM_CORES; core++) begin
      if (!sb_halted[core]) begin
        fail($sformatf("core %0d is not halted at the end of the partial-load run", core));
      end
    end
    $display("FIGURE partial_start_ns %0.1f", first_result_time);
    $display("FIGURE partial_end_ns %0.1f", last_result_time);
  endtask

  task automatic run_idle();
    realtime idle_start;
    source_gap_pct = 10;
    sink_ready_pct = 90;
    run_vector_case("idle");
    cores_must_halt  = 1'b1;
    output_must_idle = 1'b1;
    idle_start = $realtime;
    core_cycles(2600);
    cores_must_halt  = 1'b0;
    output_must_idle = 1'b0;
    $display("FIGURE idle_start_ns %0.1f", idle_start);
    $display("FIGURE idle_end_ns %0.1f", $realtime);
  endtask

  // random sideband halts, several edges to a few hundred long, at any point of the program
  bit halts_active  = 1'b0;
  int halts_applied = 0;
  int halt_phases   = 0;

  task automatic random_halts(int core);
    while (halts_active) begin
      core_cycles(10 + draw(halt_random, 400));
      if (!halts_active) break;
      random_halt[core] <= 1'b1;
      halts_applied++;
      core_cycles(1 + ((draw(halt_random, 4) == 0) ? draw(halt_random, 300) : draw(halt_random, 12)));
      random_halt[core] <= 1'b0;
    end
  endtask

  // halt every core while it waits on an empty half, then while it waits on a full queue
  task automatic scenario_halts();
    int round;
    round = 0;
    while (halts_active) begin
      core_cycles(1500 + draw(halt_random, 3000));
      if (!halts_active) break;
      if (round % 2 == 0) begin
        source_pause = 1'b1;
        core_cycles(1200);
        scenario_halt <= '1;
        core_cycles(200 + draw(halt_random, 200));
        scenario_halt <= '0;
        core_cycles(50);
        source_pause = 1'b0;
      end else begin
        sink_hold_low = 1'b1;
        core_cycles(1200);
        scenario_halt <= '1;
        core_cycles(200 + draw(halt_random, 200));
        scenario_halt <= '0;
        core_cycles(50);
        sink_hold_low = 1'b0;
      end
      round++;
      halt_phases++;
    end
  endtask

  task automatic run_halts();
    source_gap_pct = 20;
    sink_ready_pct = 85;
    compare_mode = MODE_WORDS;
    status_loose = 1'b1;
    load_stream("halts");
    load_expect("halts");
    set_errors_forbidden();
    power_on_reset();
    halts_active = 1'b1;
    for (int core = 0; core < NUM_CORES; core++) begin
      automatic int chosen = core;
      fork
        random_halts(chosen);
      join_none
    end
    fork
      scenario_halts();
    join_none
    wait_until_done("halts");
    halts_active  = 1'b0;
    note($sformatf("%0d sideband halts at random points, %0d halts of waiting cores", halts_applied, halt_phases));
    random_halt   <= '0;
    scenario_halt <= '0;
    source_pause  = 1'b0;
    sink_hold_low = 1'b0;
    quiet_period(400);
    for (int core = 0; core < NUM_CORES; core++) begin
      note($sformatf("core %0d: %0d status packets, %0d in the model's schedule", core,
                     kinds_seen[core][OUT_STATUS], expected_core_status[core]));
    end
  endtask

  // long gaps on both ports, so that words wait on empty halves and full queues at every position
  bit stall_pattern_active = 1'b0;
  int stall_phases         = 0;

  task automatic stall_pattern();
    while (stall_pattern_active) begin
      core_cycles(20 + draw(traffic_random, 400));
      stall_phases++;
      case (draw(traffic_random, 3))
        0: begin
          sink_hold_low = 1'b1;
          core_cycles(1 + draw(traffic_random, 300));
          sink_hold_low = 1'b0;
        end
        1: begin
          source_pause = 1'b1;
          core_cycles(1 + draw(traffic_random, 600));
          source_pause = 1'b0;
        end
        default: begin
          sink_hold_low = 1'b1;
          source_pause  = 1'b1;
          core_cycles(1 + draw(traffic_random, 200));
          sink_hold_low = 1'b0;
          source_pause  = 1'b0;
        end
      endcase
    end
  endtask

  task automatic run_stalls();
    source_gap_pct = 30;
    sink_ready_pct = 60;
    load_stream("stalls");
    load_expect("stalls");
    set_errors_forbidden();
    power_on_reset();
    stall_pattern_active = 1'b1;
    fork
      stall_pattern();
    join_none
    wait_until_done("stalls");
    stall_pattern_active = 1'b0;
    note($sformatf("%0d phases of held output or paused input", stall_phases));
    quiet_period(400);
  endtask

  // output held back from the start until the cores stall, then let through in bursts
  bit backpressure_active = 1'b0;

  task automatic backpressure_pattern();
    int waiting;
    sink_hold_low = 1'b1;
    waiting = 0;
    while (waiting < 3000 && backpressure_active) begin
      @(posedge core_clk);
      waiting = m_axis_tvalid ? waiting + 1 : waiting;
    end
    note($sformatf("output held back for %0d cycles with a word waiting", waiting));
    sink_hold_low = 1'b0;
    while (backpressure_active) begin
      core_cycles(10 + draw(traffic_random, 300));
      sink_hold_low = 1'b1;
      core_cycles(1 + ((draw(traffic_random, 3) == 0) ? draw(traffic_random, 3000) : draw(traffic_random, 40)));
      sink_hold_low = 1'b0;
    end
  endtask

  task automatic run_backpressure();
    source_gap_pct = 20;
    sink_ready_pct = 50;
    load_stream("backpressure");
    load_expect("backpressure");
    set_errors_forbidden();
    power_on_reset();
    backpressure_active = 1'b1;
    fork
      backpressure_pattern();
    join_none
    wait_until_done("backpressure");
    backpressure_active = 1'b0;
    sink_hold_low = 1'b0;
    quiet_period(400);
  endtask

  // errors, each stream from reset, then clear every flag and check that status and sb_error agree
  task automatic run_errors();
    logic [31:0] body [$];
    string       streams [5];
    streams = '{"errors", "errors_rotated1", "errors_rotated2", "errors_rotated3", "errors_sideband"};
    source_gap_pct = 20;
    sink_ready_pct = 80;
    sideband_watch = 1'b1;
    foreach (streams[n]) begin
      run_vector_case(streams[n]);
    end
    sideband_watch = 1'b0;
    note($sformatf("%0d program packets halted in the middle by the sideband", sideband_packets));
    if (sideband_packets == 0) begin
      fail($sformatf("no program packet to address %0d, so no sideband halt in the middle of one", SIDEBAND_ADDRESS));
    end

    // the program counter (bits 24:16) is where the last stream left each core, so it is not compared
    compare_mode = MODE_WORDS;
    for (int core = 0; core < NUM_CORES; core++) begin
      expect_status_packet(core, 32'd0, 32'hFE00_FF04);
    end
    body.push_back(32'((1 << CMD_CLEAR_ERR) | (1 << CMD_STATUS)));
    queue_packet(input_header(KIND_CONTROL, ALL_CORES, REG_CMD, 1), body, 16'd0);
    wait_until_done("errors, clear");
    core_cycles(4);
    if (sb_error !== 1'b0) begin
      fail("sb_error still high after every core cleared its errors");
    end
    errors_forbidden = 1'b1;
    quiet_period(200);
  endtask

  // reset runs

  function automatic bit source_inside_block();
    return source_mid_packet && send_queue.size() != 0 && send_queue[0].tag != 0;
  endfunction

  // the source is not offering the first word of a new packet
  function automatic bit source_between_headers();
    return !(s_axis_tvalid && !source_mid_packet);
  endfunction

  function automatic void check_progress(string what);
    if (!expectations_met() && $realtime - last_progress() > progress_limit) begin
      fail($sformatf("%s: no transfer on either port for %0.0f ns;%s", what, progress_limit, outstanding_text()));
      finish_run();
    end
  endfunction

  task automatic wait_inside_block(string what);
    repeat (20000) begin
      @(posedge stream_clk);
      if (source_inside_block()) return;
      check_progress(what);
    end
    fail($sformatf("%s: the source never got inside an input block", what));
    finish_run();
  endtask

  // a point offset after a clock edge at which the source is inside an input block
  task automatic wait_edge_inside_block(string what, bit stream_edge, realtime offset);
    repeat (40000) begin
      if (stream_edge) begin
        @(posedge stream_clk);
      end else begin
        @(posedge core_clk);
      end
      #(offset);
      if (source_inside_block()) return;
      check_progress(what);
    end
    fail($sformatf("%s: the source never got inside an input block", what));
    finish_run();
  endtask

  task automatic run_echo_traffic(realtime duration);
    echo_traffic_on = 1'b1;
    #(duration);
  endtask

  task automatic start_echo();
    queue_echo_setup(ALL_CORES);
    wait_input_taken("echo set-up");
    echo_traffic_on = 1'b1;
  endtask

  task automatic wait_blocks_back(string what);
    echo_traffic_on = 1'b0;
    wait_until_done(what);
  endtask

  // Stop new packets and forget the blocks in flight: a core reset clears the cores, and the
  // output must stay empty until the status command after recovery.
  function automatic void prepare_core_reset(string what);
    note(what);
    echo_traffic_on = 1'b0;
    source_hold     = 1'b1;
    source_purge_after_current();
    for (int core = 0; core < NUM_CORES; core++) begin
      slot_out[core] = slot_sent[core];
      store_clear(STORE_STATUS, core);
      expect_status_packet(core, 32'(1 << STATUS_HALTED), '1);
    end
  endfunction

  task automatic pulse_core_reset(realtime width);
    core_rst_n = 1'b0;
    #(width);
    core_rst_n = 1'b1;
  endtask

  task automatic pulse_stream_reset(realtime width);
    stream_rst_n = 1'b0;
    #0.01;
    queue_status_command(1'b1);
    #(width - 0.01);
    stream_rst_n = 1'b1;
  endtask

  // a core reset flushes the input, so a word offered before it closes may be lost
  task automatic wait_input_closed(string what);
    int low_edges;
    int edges;
    low_edges = 0;
    edges = 0;
    while (low_edges < 2) begin
      @(posedge stream_clk);
      edges++;
      low_edges = s_axis_tready ? 0 : low_edges + 1;
      if (edges > 60) begin
        fail($sformatf("%s: s_axis_tready never low for two stream edges after core_rst_n fell", what));
        break;
      end
    end
  endtask

  // after a core reset: the input must flush, then take the status command as a header
  task automatic recover_from_core_reset(string what);
    wait_input_closed(what);
    source_no_gaps = 1'b1;
    queue_status_command(1'b0);
    source_hold = 1'b0;
    wait_until_done({what, ", status after recovery"});
    source_no_gaps = 1'b0;
    start_echo();
  endtask

  task automatic core_reset_event(int kind);
    string what;
    bit    found;
    case (kind)
      0: begin
        what = "core reset inside an input block";
        wait_inside_block(what);
        #1.3;
        prepare_core_reset(what);
        pulse_core_reset(40.0 + draw(traffic_random, 60));
      end
      1: begin
        what = "core reset 0.2 ns before an input tlast edge";
        found = 1'b0;
        repeat (20000) begin
          @(posedge stream_clk);
          #(STREAM_PERIOD - 0.2);
          if (s_axis_tvalid && s_axis_tready && s_axis_tlast && send_queue.size() != 0 && send_queue[0].tag != 0) begin
            found = 1'b1;
            break;
          end
          check_progress(what);
        end
        if (!found) begin
          fail({what, ": no input tlast found"});
          finish_run();
        end
        prepare_core_reset(what);
        pulse_core_reset(30.0);
      end
      2: begin
        what = "core reset 0.3 ns before an output tlast edge";
        found = 1'b0;
        repeat (40000) begin
          @(posedge core_clk);
          #(core_period - 0.3);
          if (m_axis_tvalid && m_axis_tready && m_axis_tlast && source_between_headers()) begin
            found = 1'b1;
            break;
          end
          check_progress(what);
        end
        if (!found) begin
          fail({what, ": no output tlast found"});
          finish_run();
        end
        prepare_core_reset(what);
        pulse_core_reset(30.0);
      end
      3: begin
        what = "3 ns core reset pulse between core edges";
        wait_edge_inside_block(what, 1'b0, 1.5);
        prepare_core_reset(what);
        pulse_core_reset(3.0);
      end
      4: begin
        what = "5 ns core reset pulse across a core edge";
        wait_edge_inside_block(what, 1'b0, core_period - 2.5);
        prepare_core_reset(what);
        pulse_core_reset(5.0);
      end
      default: begin
        what = "core and stream reset overlapping, stream released first";
        wait_inside_block(what);
        #2.1;
        prepare_core_reset(what);
        core_rst_n = 1'b0;
        #23.7;
        stream_rst_n = 1'b0;
        #61.3;
        stream_rst_n = 1'b1;
        #197.9;
        core_rst_n = 1'b1;
      end
    endcase
    recover_from_core_reset(what);
  endtask

  task automatic run_core_reset();
    source_gap_pct   = 15;
    sink_ready_pct   = 80;
    compare_mode     = MODE_SLOTS;
    errors_forbidden = 1'b1;
    report_reopening = 1'b1;
    run_limit        = 1_000_000.0;
    queue_echo_setup(ALL_CORES);
    power_on_reset();
    wait_input_taken("echo set-up");
    echo_traffic_on = 1'b1;
    for (int kind = 0; kind < 6; kind++) begin
      run_echo_traffic(2000.0 + draw(traffic_random, 3000));
      core_reset_event(kind);
    end
    run_echo_traffic(3000.0);
    wait_blocks_back("core_reset, last blocks");
    quiet_period(400);
  endtask

  // a stream reset takes the source's open packet, and the status command goes first after it
  function automatic void prepare_stream_reset(string what);
    note(what);
    mark_slots_at_risk();
    // the program counter (bits 24:16) of a running core depends on timing
    for (int core = 0; core < NUM_CORES; core++) begin
      expect_status_packet(core, 32'(1 << STATUS_RUNNING), 32'hFE00_FF07);
    end
  endfunction

  task automatic stream_reset_event(int kind);
    string       what;
    bit          found;
    int unsigned taken;
    case (kind)
      0: begin
        what = "stream reset inside an input block";
        wait_inside_block(what);
        #1.1;
        prepare_stream_reset(what);
        pulse_stream_reset(60.0 + draw(traffic_random, 40));
      end
      1: begin
        what = "stream reset 0.2 ns before an input tlast edge";
        found = 1'b0;
        repeat (20000) begin
          @(posedge stream_clk);
          #(STREAM_PERIOD - 0.2);
          if (s_axis_tvalid && s_axis_tready && s_axis_tlast && send_queue.size() != 0 && send_queue[0].tag != 0) begin
            found = 1'b1;
            break;
          end
          check_progress(what);
        end
        if (!found) begin
          fail({what, ": no input tlast found"});
          finish_run();
        end
        prepare_stream_reset(what);
        pulse_stream_reset(40.0);
      end
      2: begin
        what = "8 ns stream reset pulse between stream edges";
        wait_edge_inside_block(what, 1'b1, 3.0);
        prepare_stream_reset(what);
        pulse_stream_reset(8.0);
      end
      3, 4, 5: begin
        what = "2 ns stream reset pulse just after a word was written";
        found = 1'b0;
        repeat (20000) begin
          taken = source_words_taken;
          @(posedge stream_clk);
          #0.4;
          if (source_words_taken != taken && (kind != 4 || !source_mid_packet)) begin
            found = 1'b1;
            break;
          end
          check_progress(what);
        end
        if (!found) begin
          fail({what, ": no word taken"});
          finish_run();
        end
        prepare_stream_reset(what);
        pulse_stream_reset(2.0);
      end
      default: begin
        what = "9 ns stream reset pulse across a stream edge";
        wait_edge_inside_block(what, 1'b1, STREAM_PERIOD - 4.0);
        prepare_stream_reset(what);
        pulse_stream_reset(9.0);
      end
    endcase
  endtask

  task automatic run_stream_reset();
    source_gap_pct   = 15;
    sink_ready_pct   = 80;
    compare_mode     = MODE_SLOTS;
    errors_forbidden = 1'b1;
    report_reopening = 1'b1;
    run_limit        = 1_000_000.0;
    queue_echo_setup(ALL_CORES);
    power_on_reset();
    wait_input_taken("echo set-up");
    echo_traffic_on = 1'b1;
    resend_watch_on = 1'b1;

    // every core has run once before sb_halted must stay low
    forever begin
      bit every_core;
      @(posedge core_clk);
      every_core = 1'b1;
      for (int core = 0; core < NUM_CORES; core++) begin
        every_core &= (slot_out[core] > 0);
      end
      if (every_core) break;
      if ($realtime - last_progress() > progress_limit) begin
        fail({"stream_reset: no echo from every core;", outstanding_text()});
        finish_run();
      end
    end
    cores_must_run = 1'b1;

    for (int kind = 0; kind < 7; kind++) begin
      run_echo_traffic(1500.0 + draw(traffic_random, 2500));
      stream_reset_event(kind);
    end
    run_echo_traffic(3000.0);
    wait_blocks_back("stream_reset, last blocks");
    note($sformatf("%0d blocks sent again after stream resets", slot_resends));
    quiet_period(400);
  endtask

  // streams with cues: the program counter and the saturation flag in the status word

  // The status_pc and saturation streams hold cues for the testbench in control packets for no
  // core, which the router drops. A cue's body is the cue word (mark, action and core), a status
  // word and its compare mask. For CUE_ERRORS, bit 0 of the status word allows error flags from
  // there on. CUE_RESET pulses core_rst_n and sends the next words as soon as the input reopens.
  // A cue waits long enough for a FIR of two blocks to end. Cues are not sent.
  localparam logic [15:0] CUE_MARK       = 16'h5E5C;
  localparam int          CUE_STATUS     = 1;
  localparam int          CUE_RUNNING    = 2;
  localparam int          CUE_HALTED     = 3;
  localparam int          CUE_HOLD       = 4;
  localparam int          CUE_FREE       = 5;
  localparam int          CUE_ERRORS     = 6;
  localparam int          CUE_RESET      = 7;
  localparam int          CUE_WAIT_EDGES = 40000;

  function automatic bit is_cue(stream_word_t packet [$]);
    return packet.size() == 4 && packet[0].data[31:30] == KIND_CONTROL && packet[0].data[29:26] == 4'd0
           && packet[1].data[31:16] == CUE_MARK;
  endfunction

  task automatic wait_for_cue(int action, int core);
    repeat (CUE_WAIT_EDGES) begin
      @(posedge core_clk);
      case (action)
        CUE_STATUS: if (store_size(STORE_STATUS, core) == 0) return;
        CUE_RUNNING: if (!sb_halted[core]) return;
        CUE_ERRORS: if (!sb_error) return;
        default: if (sb_halted[core]) return;
      endcase
    end
    fail($sformatf("core %0d: cue %0d not met within %0d core edges;%s", core, action, CUE_WAIT_EDGES,
                   outstanding_text()));
    finish_run();
  endtask

  // Each cue acts once the words before it are taken. A status cue also waits for its packet,
  // so that no later word can change the status before it is sent.
  task automatic act_on_cue(logic [31:0] cue, logic [31:0] data, logic [31:0] care);
    int action;
    int core;
    action = int'(cue[15:8]);
    core   = int'(cue[7:0]);
    if (core >= NUM_CORES) begin
      fail($sformatf("cue %h names core %0d", cue, core));
      finish_run();
    end
    wait_input_taken(test_name);
    source_no_gaps = 1'b0;
    case (action)
      CUE_STATUS: begin
        expect_status_packet(core, data, care);
        wait_for_cue(action, core);
      end
      CUE_RUNNING, CUE_HALTED: wait_for_cue(action, core);
      CUE_HOLD: begin
        @(posedge core_clk);
        cue_halt[core] <= 1'b1;
      end
      CUE_FREE: begin
        @(posedge core_clk);
        cue_halt[core] <= 1'b0;
      end
      // The flag check comes back only once sb_error has fallen, since the clear that precedes
      // this cue is taken at the input some cycles before it reaches the core.
      CUE_ERRORS: begin
        if (data[0]) begin
          errors_forbidden = 1'b0;
        end else begin
          wait_for_cue(action, core);
          errors_forbidden = 1'b1;
        end
      end
      CUE_RESET: begin
        pulse_core_reset(40.0);
        wait_input_closed({test_name, ", core reset"});
        source_no_gaps = 1'b1;
      end
      default: begin
        fail($sformatf("unknown cue %h", cue));
        finish_run();
      end
    endcase
  endtask

  task automatic run_cued_case(string case_name);
    stream_word_t script [$];
    stream_word_t packet [$];
    int           cues;

    source_gap_pct   = 10;
    sink_ready_pct   = 90;
    compare_mode     = MODE_WORDS;
    errors_forbidden = 1'b1;

    // The model marks every status packet of these streams don't-care, so they are left out and
    // the cues give the status words instead.
    status_loose = 1'b1;
    load_stream(case_name);
    load_expect(case_name);
    status_loose = 1'b0;
    script = send_queue;
    send_queue.delete();

    power_on_reset();
    cues = 0;
    while (script.size() != 0) begin
      packet.delete();
      do begin
        packet.push_back(script.pop_front());
      end while (!packet[packet.size() - 1].last && script.size() != 0);
      if (is_cue(packet)) begin
        act_on_cue(packet[1].data, packet[2].data, packet[3].data);
        cues++;
      end else begin
        foreach (packet[index]) begin
          send_queue.push_back(packet[index]);
        end
      end
    end
    wait_until_done(case_name);
    note($sformatf("%0d cues", cues));
    if (cues == 0) begin
      fail($sformatf("the %s stream holds no cue", case_name));
    end
  endtask

  task automatic run_status_pc();
    run_cued_case("status_pc");

    // a core reset clears the program counter
    pulse_core_reset(40.0);
    wait_input_closed("status_pc, core reset");
    for (int core = 0; core < NUM_CORES; core++) begin
      expect_status_packet(core, 32'(1 << STATUS_HALTED), '1);
    end
    queue_status_command(1'b0);
    wait_until_done("status_pc, status after a core reset");
    quiet_period(400);
  endtask

`include "output_tests.svh"
`include "fluorite_tb_flush.svh"

  // main

  string run_names;
  string run_list [$];
  int    name_start;

  initial begin
    fork
      begin
        #1.0;
        forever begin
          #1000.0;
          if ($realtime > run_limit) begin
            fail($sformatf("watchdog: %0.0f ns of simulated time;%s", run_limit, outstanding_text()));
            finish_run();
          end
        end
      end
    join_none

    if (!$value$plusargs("test=%s", test_name)) begin
      $display("no +test=NAME given");
      $display("BENCH FAIL");
      $finish;
    end
    run_names = test_name;
    void'($value$plusargs("seed=%d", seed));
    source_random  = xorshift(seed ^ 32'h5EED_0001);
    sink_random    = xorshift(seed ^ 32'h5EED_0002);
    halt_random    = xorshift(seed ^ 32'h5EED_0003);
    traffic_random = xorshift(seed ^ 32'h5EED_0004);
    note($sformatf("%s, seed %0d, core clock %0.3f ns, stream clock %0.3f ns", test_name, seed, core_period,
                   STREAM_PERIOD));

    // +test=A,B runs A and then B, each from reset
    name_start = 0;
    for (int index = 0; index <= run_names.len(); index++) begin
      if (index == run_names.len() || run_names[index] == ",") begin
        run_list.push_back(run_names.substr(name_start, index - 1));
        name_start = index + 1;
      end
    end

    foreach (run_list[n]) begin
      test_name = run_list[n];
      case (test_name)
        "workload": run_workload();
        "partial": run_partial();
        "idle": run_idle();
        "units": begin
          source_gap_pct = 20;
          sink_ready_pct = 80;
          run_vector_case("units");
        end
        "startup": run_vector_case("startup");
        "halts": run_halts();
        "stalls": run_stalls();
        "halves": begin
          source_gap_pct = 25;
          sink_ready_pct = 75;
          run_vector_case("halves");
        end
        "errors": run_errors();
        "backpressure": run_backpressure();
        "core_reset": run_core_reset();
        "stream_reset": run_stream_reset();
        "stream_flush": run_stream_flush();
        "status_pc": run_status_pc();
        "saturation": begin
          run_cued_case("saturation");
          quiet_period(400);
        end
        "saturation_status": run_vector_case("saturation_status");
        "output_rate", "status_capture", "status_halt": run_output_test(test_name);
        default: fail($sformatf("unknown run %s", test_name));
      endcase
    end

    test_name = run_names;
    finish_run();
  end

endmodule
