// Output path runs, included in the body of fluorite_tb

  // status words as they leave the port
  typedef struct packed {
    logic [1:0]  core;
    logic [31:0] word;
  } status_seen_t;

  status_seen_t status_seen [$];
  logic [31:0]  watch_header    = '0;
  bit           watch_in_packet = 1'b0;
  realtime      last_core_edge  = 0.0;

  always @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      watch_in_packet = 1'b0;
    end else if (checks_on && m_axis_tvalid === 1'b1 && m_axis_tready) begin
      if (!watch_in_packet) begin
        watch_header    = m_axis_tdata;
        watch_in_packet = !m_axis_tlast;
      end else begin
        if (watch_header[31:30] == OUT_STATUS) begin
          status_seen.push_back({watch_header[29:28], m_axis_tdata});
        end
        watch_in_packet = !m_axis_tlast;
      end
    end
  end

  always @(posedge core_clk) begin
    last_core_edge = $realtime;
  end

  function automatic logic [31:0] status_running_flag();
    return 32'(1) << (8 + ERR_RUNNING);
  endfunction

  // status_capture

  // A core runs word WAIT_ADDRESS, which reads X1 through an address register at 256 while X1
  // stays empty, so it waits at stage A and counts as running.
  localparam int STATUS_TRIES = 40;
  localparam int WAIT_ADDRESS = 10;

  // Returns at a stream edge whose phase against the core clock lies in the given slot.
  task automatic wait_stream_phase(int slot, int slots, output real phase);
    repeat (2000) begin
      @(posedge stream_clk);
      phase = ($realtime - last_core_edge) / core_period;
      if (phase >= real'(slot) / slots && phase < real'(slot + 1) / slots) begin
        return;
      end
    end
    fail($sformatf("no stream edge in phase slot %0d of %0d within 2000 edges", slot, slots));
    finish_run();
  endtask

  task automatic send_command(int core, logic [31:0] command);
    logic [31:0] body [$];
    body.push_back(command);
    queue_packet(input_header(KIND_CONTROL, 4'(1 << core), REG_CMD, 1), body, 16'd0);
    wait_input_taken(test_name);
  endtask

  task automatic wait_error_clear(int core);
    repeat (200) begin
      @(posedge core_clk);
      if (!sb_error) begin
        return;
      end
    end
    fail($sformatf("core %0d: sb_error still high 200 edges after clear errors", core));
  endtask

  // status words of one core from position start of status_seen on
  function automatic void status_words_since(int core, int start, ref logic [31:0] words [$]);
    words.delete();
    for (int index = start; index < status_seen.size(); index++) begin
      if (int'(status_seen[index].core) == core) begin
        words.push_back(status_seen[index].word);
      end
    end
  endfunction

  // Every core runs from WAIT_ADDRESS and waits there, with no status packet sent yet.
  task automatic start_waiting_cores();
    logic [63:0] wait_word;
    logic [31:0] body [$];

    // the words that earlier runs sent before their reset
    status_seen.delete();
    wait_word = '0;
    wait_word[CW_XAGU_AR +: 2] = 2'd0;
    wait_word[CW_XAGU_OP +: 2] = AGU_READ0;
    body.push_back(wait_word[31:0]);
    body.push_back(wait_word[63:32]);
    queue_packet(input_header(KIND_PROGRAM, ALL_CORES, WAIT_ADDRESS, 1), body, 16'd0);
    body.delete();
    body.push_back(agu_start_step(256, 0));
    queue_packet(input_header(KIND_CONTROL, ALL_CORES, REG_XAGU_A, 1), body, 16'd0);
    body.delete();
    body.push_back(32'(WAIT_ADDRESS));
    queue_packet(input_header(KIND_CONTROL, ALL_CORES, REG_START_PC, 1), body, 16'd0);
    body.delete();
    body.push_back(32'((1 << CMD_RUN) | (1 << CMD_RESTART)));
    queue_packet(input_header(KIND_CONTROL, ALL_CORES, REG_CMD, 1), body, 16'd0);
    wait_input_taken({test_name, ", set-up"});
    core_cycles(50);
    if (sb_halted != '0 || sb_error || status_seen.size() != 0) begin
      fail($sformatf("after the set-up sb_halted is %b, sb_error %b and %0d status packets were sent",
                     sb_halted, sb_error, status_seen.size()));
      finish_run();
    end
  endtask

  task automatic run_status_capture();
    logic [31:0] body [$];
    logic [31:0] words [$];
    real         phase;
    int          start;
    int          core;
    int          single_packets;
    int          double_packets;

    source_gap_pct   = 0;
    sink_ready_pct   = 100;
    sink_hold_low    = 1'b0;
    compare_mode     = MODE_WORDS;
    status_loose     = 1'b1;
    errors_forbidden = 1'b0;
    power_on_reset();
    start_waiting_cores();

    // Each try sends a status command, then START_PC, which a running core refuses with error
    // RUNNING, and MODE, dropped with it. The items reach the core a few cycles apart, so the
    // flag is set close to the take of the status word that the command asked for. The try's
    // start is stepped through the phase of the stream clock against the core clock.
    single_packets = 0;
    double_packets = 0;
    for (int attempt = 0; attempt < STATUS_TRIES; attempt++) begin
      core = attempt % NUM_CORES;
      wait_stream_phase(attempt, STATUS_TRIES, phase);
      start = status_seen.size();
      body.delete();
      body.push_back(32'(1 << CMD_STATUS));
      body.push_back(32'(WAIT_ADDRESS));
      body.push_back(32'd7);
      queue_packet(input_header(KIND_CONTROL, 4'(1 << core), REG_CMD, 3), body, 16'd0);
      wait_input_taken(test_name);
      core_cycles(60);

      status_words_since(core, start, words);
      if (words.size() == 0) begin
        fail($sformatf("try %0d (phase %0.3f), core %0d: no status packet", attempt, phase, core));
      end else if ((words[words.size() - 1] & status_running_flag()) == 0) begin
        fail($sformatf("try %0d (phase %0.3f), core %0d: %0d status packets, the last %h without RUNNING",
                       attempt, phase, core, words.size(), words[words.size() - 1]));
      end else if (words.size() > 2 || (words.size() == 2 && (words[0] & status_running_flag()) != 0)) begin
        fail($sformatf("try %0d (phase %0.3f), core %0d: %0d status packets for two requests, the first %h",
                       attempt, phase, core, words.size(), words[0]));
      end else if (words.size() == 1) begin
        single_packets++;
      end else begin
        double_packets++;
      end
      foreach (words[index]) begin
        if (!words[index][STATUS_RUNNING]) begin
          fail($sformatf("try %0d, core %0d: status word %h does not show the core running", attempt, core,
                         words[index]));
        end
      end
      if (!sb_error) begin
        fail($sformatf("try %0d, core %0d: sb_error low after error RUNNING", attempt, core));
      end

      // a later status command shows the flag, then the flags are cleared for the next try
      start = status_seen.size();
      send_command(core, 32'(1 << CMD_STATUS));
      core_cycles(40);
      status_words_since(core, start, words);
      if (words.size() != 1 || (words[0] & status_running_flag()) == 0) begin
        fail($sformatf("try %0d, core %0d: status command after the try gave %0d packets%s", attempt, core,
                       words.size(), (words.size() == 0) ? "" : $sformatf(", the first %h", words[0])));
      end
      send_command(core, 32'(1 << CMD_CLEAR_ERR));
      wait_error_clear(core);
    end
    note($sformatf("%0d tries: %0d with one status packet showing RUNNING, %0d with a second packet for it",
                   STATUS_TRIES, single_packets, double_packets));

    wait_until_done("status_capture");
    quiet_period(200);
    compare_mode = MODE_PACKETS;
    status_loose = 1'b0;
  endtask

  // output_rate

  // Every core echoes a 16-word block from X0 as one result packet and stops on a halt word while
  // the output is held. Once m_axis_tready rises, the four packets (4 x 17 = 68 words with their
  // headers) must leave at one word a cycle. Inside a packet the merge pops from its own state
  // alone. Only at a change of core does it wait on a queue, for the offer flag of the finished
  // packet to fall, which that queue registers one edge after the last pop. The merge makes its
  // choice in that next cycle and loses none, but we allow one cycle at each of the three changes
  // for it and nothing else.
  localparam int RATE_WORDS = 16;

  task automatic run_output_rate();
    logic [63:0]  program_words [$];
    logic [31:0]  body [$];
    expect_word_t word;
    int           total;
    int           limit;
    int           sent;
    int           cycle;
    int           first_ready;

    source_gap_pct   = 0;
    sink_ready_pct   = 100;
    sink_hold_low    = 1'b1;
    compare_mode     = MODE_PACKETS;
    status_loose     = 1'b0;
    errors_forbidden = 1'b1;
    power_on_reset();

    for (int core = 0; core < NUM_CORES; core++) begin
      body.delete();
      for (int index = 0; index < RATE_WORDS; index++) begin
        body.push_back({8'hC0 | 8'(core), 8'(index), 16'(draw(traffic_random, 65536))});
      end
      queue_packet(input_header(KIND_XDATA, 4'(1 << core), 0, RATE_WORDS), body, 16'd0);
      word.last = 1'b0;
      word.care = '1;
      word.data = output_header(OUT_RESULT, core, RATE_WORDS);
      store_push(STORE_PACKETS, core, word);
      foreach (body[index]) begin
        word.last = (index == RATE_WORDS - 1);
        word.data = body[index];
        store_push(STORE_PACKETS, core, word);
      end
    end

    program_words.push_back(cw_loop(1, RATE_WORDS - 1));
    program_words.push_back(64'd0);
    program_words.push_back(cw_echo(0, UPD_STEP, 1'b0, 1'b0, HALF_X0));
    program_words.push_back(cw_echo(0, UPD_STEP, 1'b1, 1'b1, HALF_X0));
    program_words.push_back(cw_halt());
    body.delete();
    foreach (program_words[index]) begin
      body.push_back(program_words[index][31:0]);
      body.push_back(program_words[index][63:32]);
    end
    queue_packet(input_header(KIND_PROGRAM, ALL_CORES, 0, program_words.size()), body, 16'd0);
    body.delete();
    body.push_back(agu_start_step(0, 1));
    queue_packet(input_header(KIND_CONTROL, ALL_CORES, REG_XAGU_A, 1), body, 16'd0);
    body.delete();
    body.push_back(32'd0);
    queue_packet(input_header(KIND_CONTROL, ALL_CORES, REG_START_PC, 1), body, 16'd0);
    body.delete();
    body.push_back(32'((1 << CMD_RUN) | (1 << CMD_RESTART)));
    queue_packet(input_header(KIND_CONTROL, ALL_CORES, REG_CMD, 1), body, 16'd0);
    wait_input_taken("output_rate, set-up");
    core_cycles(300);
    if (sb_halted != '1 || !m_axis_tvalid) begin
      fail($sformatf("with the output held, sb_halted is %b and m_axis_tvalid %b", sb_halted, m_axis_tvalid));
      finish_run();
    end

    // cycles from the first with m_axis_tready high to the last word, both counted
    total       = NUM_CORES * (RATE_WORDS + 1);
    limit       = total + NUM_CORES - 1;
    sent        = 0;
    cycle       = 0;
    first_ready = -1;
    sink_hold_low = 1'b0;
    while (sent < total && cycle < 20 * total) begin
      @(posedge core_clk);
      if (first_ready < 0 && m_axis_tready) begin
        first_ready = cycle;
      end
      if (m_axis_tvalid && m_axis_tready) begin
        sent++;
      end
      cycle++;
    end
    note($sformatf("output_rate: %0d words in %0d cycles once m_axis_tready rose, at most %0d allowed", sent,
                   cycle - first_ready, limit));
    if (sent < total) begin
      fail($sformatf("only %0d of %0d words left within %0d cycles", sent, total, cycle));
    end else if (cycle - first_ready > limit) begin
      fail($sformatf("%0d words took %0d cycles, more than %0d", total, cycle - first_ready, limit));
    end

    wait_until_done("output_rate");
    quiet_period(200);
  endtask

  // status_halt

  // A status packet of core c waits while the output is held, with the output merge's buffer and
  // the port register full of the other cores' status packets. Status and halt then come in one CMD
  // write, and m_axis_tready rises a number of core cycles after its packet has been taken, stepped
  // over the cycles in which the write acts. The last status packet of core c after the command
  // must show the halt as acted (running 0, halted 1) and equal the word of a later status command
  // to the halted core. An earlier packet may show the state before.
  localparam int HALT_TRIES   = 48;
  localparam int HALT_OFFSETS = 24;

  task automatic run_status_halt();
    logic [31:0] body [$];
    logic [31:0] words [$];
    logic [31:0] last_word;
    logic [3:0]  others;
    int          start;
    int          core;
    int          offset;
    int          single_packets;
    int          double_packets;

    source_gap_pct   = 0;
    sink_ready_pct   = 100;
    sink_hold_low    = 1'b0;
    compare_mode     = MODE_WORDS;
    status_loose     = 1'b1;
    errors_forbidden = 1'b1;
    power_on_reset();
    start_waiting_cores();
    if (NUM_CORES < 3) begin
      fail($sformatf("status_halt fills the output with two other cores' status packets, and has %0d cores",
                     NUM_CORES));
      finish_run();
    end

    single_packets = 0;
    double_packets = 0;
    for (int attempt = 0; attempt < HALT_TRIES; attempt++) begin
      core   = attempt % NUM_CORES;
      offset = attempt % HALT_OFFSETS;
      others = ALL_CORES & ~4'(1 << core);

      // the other cores' status packets fill the merge while the output is held
      sink_hold_low = 1'b1;
      core_cycles(4);
      body.delete();
      body.push_back(32'(1 << CMD_STATUS));
      queue_packet(input_header(KIND_CONTROL, others, REG_CMD, 1), body, 16'd0);
      wait_input_taken(test_name);
      core_cycles(30);

      // core c's status packet waits, then status and halt in one write
      start = status_seen.size();
      send_command(core, 32'(1 << CMD_STATUS));
      core_cycles(20);
      if (!m_axis_tvalid || status_seen.size() != start) begin
        fail($sformatf("try %0d, core %0d: the output is not held full (tvalid %b, %0d status packets out)",
                       attempt, core, m_axis_tvalid, status_seen.size() - start));
      end
      send_command(core, 32'((1 << CMD_STATUS) | (1 << CMD_HALT)));
      core_cycles(offset);
      sink_hold_low = 1'b0;
      core_cycles(80);

      status_words_since(core, start, words);
      if (!sb_halted[core]) begin
        fail($sformatf("try %0d (offset %0d), core %0d: sb_halted low after the halt", attempt, offset, core));
      end
      if (words.size() == 0 || words.size() > 2) begin
        fail($sformatf("try %0d (offset %0d), core %0d: %0d status packets for the two commands", attempt,
                       offset, core, words.size()));
        last_word = 'x;
      end else begin
        last_word = words[words.size() - 1];
        if (last_word[STATUS_RUNNING] || !last_word[STATUS_HALTED]) begin
          fail($sformatf("try %0d (offset %0d), core %0d: %0d status packets, the last %h shows running %b, halted %b",
                         attempt, offset, core, words.size(), last_word, last_word[STATUS_RUNNING],
                         last_word[STATUS_HALTED]));
        end
        if (words.size() == 1) begin
          single_packets++;
        end else begin
          double_packets++;
        end
      end

      // a later status command to the halted core gives the same word
      start = status_seen.size();
      send_command(core, 32'(1 << CMD_STATUS));
      core_cycles(40);
      status_words_since(core, start, words);
      if (words.size() != 1) begin
        fail($sformatf("try %0d, core %0d: status command to the halted core gave %0d packets", attempt, core,
                       words.size()));
      end else if (words[0] !== last_word) begin
        fail($sformatf("try %0d (offset %0d), core %0d: last status word %h after status and halt, %h from the halted core",
                       attempt, offset, core, last_word, words[0]));
      end

      // the core runs again and waits where it stopped
      send_command(core, 32'(1 << CMD_RUN));
      core_cycles(20);
      if (sb_halted[core]) begin
        fail($sformatf("try %0d, core %0d: still halted after a run command", attempt, core));
      end
    end
    note($sformatf("%0d tries: %0d with one status packet after status and halt, %0d with two",
                   HALT_TRIES, single_packets, double_packets));

    wait_until_done("status_halt");
    quiet_period(200);
    compare_mode = MODE_PACKETS;
    status_loose = 1'b0;
    errors_forbidden = 1'b0;
  endtask

  task automatic run_output_test(string name);
    case (name)
      "status_capture": run_status_capture();
      "status_halt": run_status_halt();
      "output_rate": run_output_rate();
      default: fail($sformatf("unknown run %s", name));
    endcase
  endtask
