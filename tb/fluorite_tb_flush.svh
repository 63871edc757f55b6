// Run stream_flush: items left waiting at a core when stream_rst_n alone falls

  localparam int FLUSH_CORE         = 1;
  localparam int FLUSH_PARTNER      = 2;
  localparam int FLUSH_LONG_ITEMS   = 256;
  localparam int FLUSH_ANSWER_EDGES = 4000;

  // status of a core that waits on X1 with X0 full, and of one that waits on an empty X0; the
  // program counter is left out
  localparam logic [31:0] FLUSH_STATUS_CARE = 32'hFE00_FFF7;

  // the two words that each core's program reads from X0 and from X1
  logic [31:0] flush_x0 [NUM_CORES][2];
  logic [31:0] flush_x1 [NUM_CORES][2];

  function automatic logic [31:0] flush_word();
    return {16'(draw(traffic_random, 65536)), 16'(draw(traffic_random, 65536))};
  endfunction

  function automatic void flush_words(int count, output logic [31:0] words [$]);
    words.delete();
    repeat (count) words.push_back(flush_word());
  endfunction

  // new words for one half of a core's program, queued as its data packet
  function automatic void queue_flush_half(int core, bit upper);
    logic [31:0] body [$];
    for (int index = 0; index < 2; index++) begin
      if (upper) begin
        flush_x1[core][index] = flush_word();
        body.push_back(flush_x1[core][index]);
      end else begin
        flush_x0[core][index] = flush_word();
        body.push_back(flush_x0[core][index]);
      end
    end
    queue_flush_data(KIND_XDATA, 1 << core, upper ? 256 : 0, body);
  endfunction

  function automatic void queue_flush_data(logic [1:0] kind, int core_mask, int address, logic [31:0] body [$]);
    queue_packet(input_header(kind, 4'(core_mask), address, body.size()), body, 16'd0);
  endfunction

  function automatic void queue_flush_command(int core_mask, int bits);
    logic [31:0] body [$];
    body.push_back(32'(bits));
    queue_packet(input_header(KIND_CONTROL, 4'(core_mask), REG_CMD, 1), body, 16'd0);
  endfunction

  // Words 0 and 1 echo X0, word 2 waits on X1 while it is empty, words 2 and 3 echo X1 and close
  // the result packet, and word 4 halts. X register 0 starts at 0 and register 1 at 256.
  function automatic void queue_flush_program(int core_mask);
    logic [63:0] program_words [$];
    logic [31:0] body [$];

    program_words.push_back(cw_echo(0, UPD_STEP, 1'b0, 1'b0, HALF_X0));
    program_words.push_back(cw_echo(0, UPD_STEP, 1'b0, 1'b0, HALF_X0));
    program_words.push_back(cw_echo(1, UPD_STEP, 1'b0, 1'b0, HALF_X1));
    program_words.push_back(cw_echo(1, UPD_STEP, 1'b1, 1'b0, HALF_X1));
    program_words.push_back(cw_halt());
    foreach (program_words[index]) begin
      body.push_back(program_words[index][31:0]);
      body.push_back(program_words[index][63:32]);
    end
    queue_packet(input_header(KIND_PROGRAM, 4'(core_mask), 0, program_words.size()), body, 16'd0);

    body.delete();
    body.push_back(agu_start_step(0, 1));
    body.push_back(agu_start_step(256, 1));
    repeat (6) body.push_back(32'd0);
    queue_packet(input_header(KIND_CONTROL, 4'(core_mask), REG_XAGU_A, body.size()), body, 16'd0);

    body.delete();
    body.push_back(32'd0);
    body.push_back(32'd0);
    queue_packet(input_header(KIND_CONTROL, 4'(core_mask), REG_START_PC, body.size()), body, 16'd0);
  endfunction

  // the four words that a core's program sends back, in one result packet
  function automatic void expect_flush_echo(int core);
    expect_word_t word;
    word.last = 1'b0;
    word.care = '1;
    for (int index = 0; index < 2; index++) begin
      word.data = flush_x0[core][index];
      store_push(STORE_RESULTS, core, word);
    end
    for (int index = 0; index < 2; index++) begin
      word.data = flush_x1[core][index];
      store_push(STORE_RESULTS, core, word);
    end
  endfunction

  // Each case starts from both resets with nothing queued and no expectation left.
  task automatic flush_case_start(string what);
    test_name = what;
    send_queue.delete();
    for (int core = 0; core < NUM_CORES; core++) begin
      for (int store = 0; store < 3; store++) begin
        store_clear(store, core);
      end
    end
  endtask

  // After a failure the source is stopped under a stream reset, so that no word of this case
  // reaches the next one.
  task automatic flush_case_abandon();
    stream_rst_n = 1'b0;
    @(posedge stream_clk);
    #1.0;
    send_queue.delete();
    for (int core = 0; core < NUM_CORES; core++) begin
      for (int store = 0; store < 3; store++) begin
        store_clear(store, core);
      end
    end
    stream_rst_n = 1'b1;
  endtask

  // load and start the program, then let every core reach its first wait
  task automatic flush_case_setup(int core_mask);
    queue_flush_program(core_mask);
    queue_flush_half(FLUSH_CORE, 1'b0);
    queue_flush_command(core_mask, (1 << CMD_RUN) | (1 << CMD_RESTART));
    power_on_reset();
    wait_input_taken("set-up");
    core_cycles(300);
  endtask

  // a long packet holds the input once it waits at a core
  task automatic wait_input_blocked();
    int closed;
    closed = 0;
    repeat (4000) begin
      @(posedge stream_clk);
      closed = (s_axis_tvalid && !s_axis_tready) ? closed + 1 : 0;
      if (closed == 16) return;
    end
    fail("s_axis_tready never stayed low behind the waiting packet");
  endtask

  task automatic pulse_stream_reset_three();
    @(posedge stream_clk);
    #3.0;
    note($sformatf("%s: stream_rst_n low for three stream cycles", test_name));
    stream_rst_n = 1'b0;
    repeat (3) @(posedge stream_clk);
    #3.0;
    stream_rst_n = 1'b1;
  endtask

  // answered stays low where a named core gave no status packet in time, since the cluster is then
  // blocked and the case cannot go on
  task automatic ask_status(int core_mask, output bit answered);
    queue_flush_command(core_mask, 1 << CMD_STATUS);
    answered = 1'b0;
    repeat (FLUSH_ANSWER_EDGES) begin
      @(posedge core_clk);
      answered = 1'b1;
      for (int core = 0; core < NUM_CORES; core++) begin
        if (store_size(STORE_STATUS, core) != 0) begin
          answered = 1'b0;
        end
      end
      if (answered) return;
    end
    for (int core = 0; core < NUM_CORES; core++) begin
      if (store_size(STORE_STATUS, core) != 0) begin
        fail($sformatf("core %0d gave no status packet within %0d core cycles of the command after the stream reset",
                       core, FLUSH_ANSWER_EDGES));
      end
    end
  endtask

  task automatic wait_flush_halted(int core_mask);
    repeat (200) begin
      @(posedge core_clk);
      if ((sb_halted & 4'(core_mask)) == 4'(core_mask)) return;
    end
    fail($sformatf("sb_halted %b, the program's halt word not reached", sb_halted));
  endtask

  // The X0 packet of FLUSH_LONG_ITEMS words waits because X0 is full and the core runs.
  task automatic flush_long_packet();
    bit          answered;
    logic [31:0] waiting [$];

    flush_case_start("stream_flush, long packet at a full half");
    flush_case_setup(1 << FLUSH_CORE);

    flush_words(FLUSH_LONG_ITEMS, waiting);
    queue_flush_data(KIND_XDATA, 1 << FLUSH_CORE, 0, waiting);
    wait_input_blocked();
    core_cycles(200 + draw(traffic_random, 2801));
    pulse_stream_reset_three();

    expect_status_packet(FLUSH_CORE, 32'h0000_0011, FLUSH_STATUS_CARE);
    ask_status(1 << FLUSH_CORE, answered);
    if (!answered) begin
      flush_case_abandon();
      return;
    end

    queue_flush_half(FLUSH_CORE, 1'b1);
    expect_flush_echo(FLUSH_CORE);
    wait_until_done("results after the reset");
    wait_flush_halted(1 << FLUSH_CORE);
  endtask

  // A broadcast to a core that waits on its full X0 and to one that waits on its empty X0. The
  // second core loads the first items, so its X0 must return to empty.
  task automatic flush_broadcast();
    bit          answered;
    logic [31:0] waiting [$];
    int          both;

    both = (1 << FLUSH_CORE) | (1 << FLUSH_PARTNER);
    flush_case_start("stream_flush, broadcast");
    flush_case_setup(both);

    flush_words(FLUSH_LONG_ITEMS, waiting);
    queue_flush_data(KIND_XDATA, both, 0, waiting);
    wait_input_blocked();
    core_cycles(200 + draw(traffic_random, 2801));
    pulse_stream_reset_three();

    expect_status_packet(FLUSH_CORE, 32'h0000_0011, FLUSH_STATUS_CARE);
    expect_status_packet(FLUSH_PARTNER, 32'h0000_0001, FLUSH_STATUS_CARE);
    ask_status(both, answered);
    if (!answered) begin
      flush_case_abandon();
      return;
    end

    queue_flush_half(FLUSH_PARTNER, 1'b0);
    queue_flush_half(FLUSH_CORE, 1'b1);
    queue_flush_half(FLUSH_PARTNER, 1'b1);
    expect_flush_echo(FLUSH_CORE);
    expect_flush_echo(FLUSH_PARTNER);
    wait_until_done("results after the reset");
    wait_flush_halted(both);
  endtask

  // A whole X0 packet for the full half sits in the loader, with a program packet to the running
  // core behind it, and the input is open when the reset comes. Neither may act afterwards, and
  // the program items must not raise RUNNING.
  task automatic flush_queued_packets();
    bit          answered;
    logic [31:0] waiting [$];
    logic [31:0] body [$];

    flush_case_start("stream_flush, packets queued at the loader");
    flush_case_setup(1 << FLUSH_CORE);

    flush_words(2, waiting);
    queue_flush_data(KIND_XDATA, 1 << FLUSH_CORE, 0, waiting);
    flush_words(8, body);
    queue_packet(input_header(KIND_PROGRAM, 4'(1 << FLUSH_CORE), 64, 4), body, 16'd0);
    wait_input_taken("queued packets");
    core_cycles(100 + draw(traffic_random, 400));
    if (!s_axis_tready) begin
      fail("s_axis_tready low before the reset");
    end
    pulse_stream_reset_three();

    expect_status_packet(FLUSH_CORE, 32'h0000_0011, FLUSH_STATUS_CARE);
    ask_status(1 << FLUSH_CORE, answered);
    if (!answered) begin
      flush_case_abandon();
      return;
    end

    queue_flush_half(FLUSH_CORE, 1'b1);
    expect_flush_echo(FLUSH_CORE);
    wait_until_done("results after the reset");
    wait_flush_halted(1 << FLUSH_CORE);
  endtask

  task automatic run_stream_flush();
    string name;
    name             = test_name;
    source_gap_pct   = 10;
    sink_ready_pct   = 90;
    source_pause     = 1'b0;
    source_hold      = 1'b0;
    source_no_gaps   = 1'b0;
    sink_hold_low    = 1'b0;
    compare_mode     = MODE_WORDS;
    status_loose     = 1'b0;
    echo_traffic_on  = 1'b0;
    resend_watch_on  = 1'b0;
    cores_must_run   = 1'b0;
    cores_must_halt  = 1'b0;
    output_must_idle = 1'b0;
    errors_forbidden = 1'b1;
    report_reopening = 1'b1;
    run_limit        = $realtime + 1_000_000.0;

    flush_long_packet();
    flush_broadcast();
    flush_queued_packets();
    test_name = name;
    quiet_period(400);
  endtask
