// Fetch address, control word register and the four-deep loop stack of one core.
// The fetch address is compared with the innermost loop end at F1, and a hit
// branches back or pops without a lost cycle. A loop word at D is pushed as it
// leaves D, and is forwarded to the F1 compare so that a one-word loop branches
// on its first fetch. D moves on advance, and F1 and F2 only on fetch, which a
// halt word at D or beyond also holds back. The program memory keeps its output
// meanwhile, and D takes bubbles, so no word is lost or repeated.
module sequencer
  import fluorite_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        advance,
  input  logic        fetch,
  input  logic        word_load,
  input  logic        flush,
  input  logic [8:0]  start_pc,
  input  logic [63:0] pmem_rdata,
  output logic [8:0]  fetch_addr,
  output logic        word_valid,
  output logic [63:0] word,
  output logic        loop_overflow
);

  localparam int DEPTH = 4;

  logic [8:0] pc;
  logic       fetch_valid;

  logic [DEPTH-1:0]      entry_valid;
  logic [DEPTH-1:0]      entry_last;
  logic [DEPTH-1:0]      entry_same;
  logic [DEPTH-1:0][8:0] entry_start;
  logic [DEPTH-1:0][8:0] entry_end;
  logic [DEPTH-1:0][7:0] entry_remaining;
  logic [DEPTH-1:0][7:0] entry_less;
  logic [DEPTH-1:0]      entry_ends;

  // each count less one, and whether that ends the loop
  always_comb begin
    for (int k = 0; k < DEPTH; k++) begin
      entry_less[k] = entry_remaining[k] - 8'd1;
      entry_ends[k] = entry_remaining[k] == 8'd1;
    end
  end

  // loop word at D
  logic       is_loop;
  logic       push;
  logic [8:0] new_end;
  logic       new_same;
  logic       new_last;
  logic [5:0] loop_len;
  logic [7:0] loop_count;

  assign loop_len   = word[CW_LOOP_LEN +: 6];
  assign loop_count = word[CW_LOOP_COUNT +: 8];

  assign is_loop       = word_valid && word[CW_SEQ_OP +: 2] == SEQ_LOOP;
  assign loop_overflow = is_loop && entry_valid[DEPTH-1];
  assign push          = is_loop && !entry_valid[DEPTH-1];

  // The delay word cannot end a body, so F1 holds p + 2 whenever a loop word
  // at p is at D. The new body starts at the fetch address.
  assign new_end  = pc + {3'd0, loop_len};
  assign new_same = entry_valid[0] && entry_end[0] == new_end;
  assign new_last = loop_count == 8'd0;

  // stack as it is with the D word pushed, for the next state
  logic [DEPTH:0]      level_valid;
  logic [DEPTH:0]      level_last;
  logic [DEPTH:0]      level_same;
  logic [DEPTH:0][8:0] level_start;
  logic [DEPTH:0][8:0] level_end;
  logic [DEPTH:0][7:0] level_remaining;
  logic                top_hit;

  assign top_hit = entry_valid[0] && pc == entry_end[0];

  always_comb begin
    level_valid     = '0;
    level_last      = '0;
    level_same      = '0;
    level_start     = '0;
    level_end       = '0;
    level_remaining = '0;
    if (push) begin
      level_valid[0]     = 1'b1;
      level_last[0]      = new_last;
      level_same[0]      = new_same;
      level_start[0]     = pc;
      level_end[0]       = new_end;
      level_remaining[0] = loop_count;
      for (int k = 0; k < DEPTH; k++) begin
        level_valid[k+1]     = entry_valid[k];
        level_last[k+1]      = entry_last[k];
        level_same[k+1]      = entry_same[k];
        level_start[k+1]     = entry_start[k];
        level_end[k+1]       = entry_end[k];
        level_remaining[k+1] = entry_remaining[k];
      end
    end else begin
      for (int k = 0; k < DEPTH; k++) begin
        level_valid[k]     = entry_valid[k];
        level_last[k]      = entry_last[k];
        level_same[k]      = entry_same[k];
        level_start[k]     = entry_start[k];
        level_end[k]       = entry_end[k];
        level_remaining[k] = entry_remaining[k];
      end
    end
  end

  // End word chain. A level that hits on its last pass pops, and the chain goes
  // on to the level below only while both share the end word. The chain is formed
  // with and without the D word pushed, and push picks one at the end, which keeps
  // the wide push multiplexers off the next-PC path. A pushed one-word loop ends
  // at the fetch address, so the top compare links it to the level below.
  logic [DEPTH:0]   chain_pushed;
  logic [DEPTH:0]   pop_pushed;
  logic [DEPTH:0]   branch_pushed;
  logic [DEPTH-1:0] chain_kept;
  logic [DEPTH-1:0] pop_kept;
  logic [DEPTH-1:0] branch_kept;
  logic [8:0]       target_pushed;
  logic [8:0]       target_kept;

  always_comb begin
    chain_pushed     = '0;
    chain_pushed[0]  = loop_len == 6'd0;
    pop_pushed[0]    = chain_pushed[0] && new_last;
    branch_pushed[0] = chain_pushed[0] && !new_last;
    chain_pushed[1]  = pop_pushed[0] && top_hit;
    for (int k = 1; k <= DEPTH; k++) begin
      pop_pushed[k]    = chain_pushed[k] && entry_last[k-1];
      branch_pushed[k] = chain_pushed[k] && !entry_last[k-1];
      if (k < DEPTH)
        chain_pushed[k+1] = pop_pushed[k] && entry_same[k-1];
    end
  end

  always_comb begin
    chain_kept    = '0;
    chain_kept[0] = top_hit;
    for (int k = 0; k < DEPTH; k++) begin
      pop_kept[k]    = chain_kept[k] && entry_last[k];
      branch_kept[k] = chain_kept[k] && !entry_last[k];
      if (k < DEPTH - 1)
        chain_kept[k+1] = pop_kept[k] && entry_same[k];
    end
  end

  always_comb begin
    target_pushed = branch_pushed[0] ? pc : 9'd0;
    target_kept   = '0;
    for (int k = 0; k < DEPTH; k++) begin
      if (branch_pushed[k+1])
        target_pushed = target_pushed | entry_start[k];
      if (branch_kept[k])
        target_kept = target_kept | entry_start[k];
    end
  end

  logic [DEPTH:0] pop;
  logic [DEPTH:0] branch;
  logic           branch_any;
  logic [8:0]     target;

  assign pop        = push ? pop_pushed : {1'b0, pop_kept};
  assign branch     = push ? branch_pushed : {1'b0, branch_kept};
  assign branch_any = push ? |branch_pushed : |branch_kept;
  assign target     = push ? target_pushed : target_kept;

  // fetch address
  logic fetch_clk;

  // The program counter addresses the program memory, so it clears at a clock edge of the
  // clocked reset, and the gate stays open for it while the core is in reset
  clock_gate u_fetch_gate (
    .clk     (clk),
    .enable  (fetch || flush || !rst_n),
    .scan_en (scan_en),
    .gclk    (fetch_clk)
  );

  always_ff @(posedge fetch_clk) begin
    if (!rst_n) begin
      pc <= '0;
    end else if (flush) begin
      pc <= start_pc;
    end else begin
      pc <= branch_any ? target : pc + 9'd1;
    end
  end

  always_ff @(posedge fetch_clk or negedge rst_n) begin
    if (!rst_n) begin
      fetch_valid <= 1'b0;
    end else if (flush) begin
      fetch_valid <= 1'b0;
    end else begin
      fetch_valid <= 1'b1;
    end
  end

  assign fetch_addr = pc;

  // D takes a bubble when it moves while fetch holds
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_valid <= 1'b0;
    end else if (flush) begin
      word_valid <= 1'b0;
    end else if (advance) begin
      word_valid <= fetch && fetch_valid;
    end
  end

  // The control word register takes the program memory output with nothing in
  // between. Its gate enable is a flop set a cycle ahead, and closes only for a
  // half wait or a flush. A word taken while fetch holds is the held F2 word,
  // which word_valid marks as a bubble and the next fetch takes again.
  logic word_clk;

  clock_gate u_word_gate (
    .clk     (clk),
    .enable  (word_load),
    .scan_en (scan_en),
    .gclk    (word_clk)
  );

  always_ff @(posedge word_clk or negedge rst_n) begin
    if (!rst_n) begin
      word <= '0;
    end else begin
      word <= pmem_rdata;
    end
  end

  // next state of the loop stack
  logic [DEPTH-1:0]      next_valid;
  logic [DEPTH-1:0]      next_last;
  logic [DEPTH-1:0]      next_same;
  logic [DEPTH-1:0][8:0] next_start;
  logic [DEPTH-1:0][8:0] next_end;
  logic [DEPTH-1:0][7:0] next_remaining;

  // Shift out the popped levels. Pops are always the top levels, so the shift
  // is n when level n is the first that does not pop. The level that branches
  // lands on top, counted down, and its count is decremented ahead of the shift.
  logic [DEPTH:0]      shift;
  logic [DEPTH:0][7:0] level_less;
  logic [DEPTH:0]      level_ends;

  always_comb begin
    for (int n = 0; n <= DEPTH; n++)
      shift[n] = (n == 0 || pop[n-1]) && !pop[n];
  end

  always_comb begin
    level_less = '0;
    level_ends = '0;
    if (push) begin
      level_less[0] = loop_count - 8'd1;
      level_ends[0] = loop_count == 8'd1;
      for (int k = 0; k < DEPTH; k++) begin
        level_less[k+1] = entry_less[k];
        level_ends[k+1] = entry_ends[k];
      end
    end else begin
      for (int k = 0; k < DEPTH; k++) begin
        level_less[k] = entry_less[k];
        level_ends[k] = entry_ends[k];
      end
    end
  end

  always_comb begin
    for (int k = 0; k < DEPTH; k++) begin
      next_valid[k]     = 1'b0;
      next_last[k]      = 1'b0;
      next_same[k]      = 1'b0;
      next_start[k]     = '0;
      next_end[k]       = '0;
      next_remaining[k] = '0;
      for (int n = 0; n <= DEPTH - k; n++) begin
        if (shift[n]) begin
          next_valid[k]     = level_valid[k+n];
          next_last[k]      = level_last[k+n];
          next_same[k]      = level_same[k+n];
          next_start[k]     = level_start[k+n];
          next_end[k]       = level_end[k+n];
          next_remaining[k] = level_remaining[k+n];
          if (k == 0 && branch[n]) begin
            next_last[k]      = level_ends[n];
            next_remaining[k] = level_less[n];
          end
        end
      end
    end
  end

  // Each entry has its own gate, open on a push into or below it, and on a loop
  // end hit while it is valid. Invalid entries keep whatever they hold.
  for (genvar k = 0; k < DEPTH; k++) begin : g_entry
    logic       entry_clk;
    logic       entry_enable;
    logic       valid_bit;
    logic       last_bit;
    logic       same_bit;
    logic [8:0] start_value;
    logic [8:0] end_value;
    logic [7:0] remaining_value;

    if (k == 0) begin : g_top
      assign entry_enable = flush || (fetch && (is_loop || (entry_valid[0] && top_hit)));
    end else begin : g_lower
      assign entry_enable = flush || (fetch && ((is_loop && entry_valid[k-1]) || (entry_valid[k] && top_hit)));
    end

    clock_gate u_gate (
      .clk     (clk),
      .enable  (entry_enable),
      .scan_en (scan_en),
      .gclk    (entry_clk)
    );

    always_ff @(posedge entry_clk or negedge rst_n) begin
      if (!rst_n) begin
        valid_bit       <= 1'b0;
        last_bit        <= 1'b0;
        same_bit        <= 1'b0;
        start_value     <= '0;
        end_value       <= '0;
        remaining_value <= '0;
      end else begin
        valid_bit       <= next_valid[k] && !flush;
        last_bit        <= next_last[k];
        same_bit        <= next_same[k];
        start_value     <= next_start[k];
        end_value       <= next_end[k];
        remaining_value <= next_remaining[k];
      end
    end

    assign entry_valid[k]     = valid_bit;
    assign entry_last[k]      = last_bit;
    assign entry_same[k]      = same_bit;
    assign entry_start[k]     = start_value;
    assign entry_end[k]       = end_value;
    assign entry_remaining[k] = remaining_value;
  end

endmodule
