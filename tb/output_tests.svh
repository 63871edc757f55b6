// Output path runs, included in the body of fluorite_tb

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

  task automatic run_output_test(string name);
    case (name)
      "output_rate": run_output_rate();
      default: fail($sformatf("unknown run %s", name));
    endcase
  endtask
