// One Fluorite-DSP core. The control word is decoded at D into fields that travel
// with the word to W, and every unit acts on them in its own stage. A halt or a
// push into a full output queue closes the root clock gate, so all root-clocked
// stages hold in place. A word at A that needs a half that is not full holds F1 to
// A through clock gates, while a bubble goes into M and older words complete. A
// halt word holds F1 and F2 from the cycle it is decoded, and bubbles follow it
// to W, where it stops the core.
module dsp_core
  import fluorite_pkg::*;
#(
  parameter int CORE_INDEX = 0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // items from the packet router
  input  logic        item_valid,
  output logic        item_ready,
  input  logic [2:0]  item_kind,
  input  logic [8:0]  item_addr,
  input  logic [63:0] item_data,
  input  logic        item_last,

  // sideband
  input  logic        halt_req,
  output logic        halted,
  output logic        error,

  // result and status packets
  output logic        packet_valid,
  output logic [1:0]  packet_kind,
  output logic [4:0]  packet_length,
  output logic [31:0] word_data,
  output logic        word_last,
  input  logic        word_pop
);

  // fields used at E1
  typedef struct packed {
    logic [1:0] mac0_op;
    logic       mac0_acc;
    logic [1:0] mac1_op;
    logic       mac1_acc;
    logic [3:0] pattern;
    logic [3:0] alu_op;
    logic [1:0] alu_d;
    logic [1:0] alu_b;
    logic [1:0] alu_lanes;
    logic       alu_sat;
  } execute_t;

  // fields used at W
  typedef struct packed {
    logic [1:0] pack_op;
    logic [1:0] pack_src;
    logic [4:0] pack_shift;
    logic       push;
    logic       push_last;
    logic       halt;
    logic       loop_error;
  } write_t;

  // clocks
  logic root_clk;
  logic pmem_clk;
  logic stage_a_clk;

  // control registers, run and halt
  logic            command_write;
  logic [4:0]      command_bits;
  logic            config_write;
  logic            stopped;
  logic            halt_active;
  logic            restart;
  logic            flush;
  logic            status_request;
  logic [31:0]     status_word;
  logic [8:0]      start_pc;
  logic [4:0]      mode;
  logic [3:0][8:0] xagu_start;
  logic [3:0][8:0] xagu_step;
  logic [3:0][8:0] xagu_jump;
  logic [3:0][8:0] xagu_length;
  logic [3:0][1:0] xagu_mode;
  logic [3:0][8:0] yagu_start;
  logic [3:0][8:0] yagu_step;
  logic [3:0][8:0] yagu_jump;
  logic [3:0][8:0] yagu_length;
  logic [3:0][1:0] yagu_mode;
  logic [4:0]      error_set;
  logic [4:0]      loader_errors;

  // loader
  logic [3:0]  half_full;
  logic [3:0]  full_next;
  logic [3:0]  loading_next;
  logic [3:0]  half_claim;
  logic [3:0]  half_release;
  logic        x_write;
  logic        y_write;
  logic [8:0]  data_addr;
  logic [31:0] data_value;
  logic        program_write;
  logic        program_write_next;
  logic [8:0]  program_addr;
  logic [63:0] program_word;

  // sequencer
  logic [8:0]  fetch_addr;
  logic [63:0] pmem_rdata;
  logic        word_valid;
  logic [63:0] word;
  logic        loop_overflow;

  // address generators
  logic        x_selected_high;
  logic        y_selected_high;
  logic [8:0]  x_address;
  logic [8:0]  y_address;

  // output queue
  logic        queue_full;
  logic        push;

  // datapath
  logic [31:0] xmem_rdata;
  logic [31:0] ymem_rdata;
  logic [31:0] x0;
  logic [31:0] x1;
  logic [31:0] y0;
  logic [31:0] y1;
  logic [31:0] delay;
  logic [15:0] mac0_a;
  logic [15:0] mac0_b;
  logic [15:0] mac1_a;
  logic [15:0] mac1_b;
  logic [39:0] acc0;
  logic [39:0] acc1;
  logic [39:0] acc2;
  logic [39:0] acc3;
  logic        alu_write;
  logic [1:0]  alu_dest;
  logic [39:0] alu_value;
  logic [31:0] result;
  logic [31:0] result_next_unused;
  logic        clamped;
  logic        saturation_set;

  // stall state
  logic hold;
  logic hold_next;
  logic word_load;

  // The root gate closes for a halt, a program memory write or a push into a
  // full queue. A restart opens it for the flush edge.
  logic w_complete;
  logic queue_stall;
  logic root_enable;
  logic advance;
  logic front_hold;
  logic fetch;

  write_t w_write;

  assign queue_stall = w_write.push && queue_full;
  assign root_enable = flush || !(halt_active || queue_stall || program_write);
  assign advance     = root_enable && !hold && !flush;
  assign fetch       = advance && !front_hold;
  assign w_complete  = root_enable && !flush;

  // The root clock runs while the core is in reset, so that the program counter and the result
  // register, which feed the memories and have no asynchronous clear, are cleared
  clock_gate u_root_gate (
    .clk     (clk),
    .enable  (root_enable || !rst_n),
    .scan_en (scan_en),
    .gclk    (root_clk)
  );

  // The program memory's clock stops whenever fetch holds, so that its output
  // keeps the F2 word. A halt word at D is known only from the control word
  // register, too late for the memory enables, and reaches this gate alone.
  clock_gate u_pmem_gate (
    .clk     (clk),
    .enable  (fetch || program_write),
    .scan_en (scan_en),
    .gclk    (pmem_clk)
  );

  // D stage fields
  logic [1:0] d_x_op;
  logic [1:0] d_y_op;
  logic [1:0] d_half_op;
  logic [1:0] d_half;

  assign d_x_op    = word_valid ? word[CW_XAGU_OP +: 2] : AGU_NONE;
  assign d_y_op    = word_valid ? word[CW_YAGU_OP +: 2] : AGU_NONE;
  assign d_half_op = word_valid ? word[CW_HALF_OP +: 2] : HALF_NONE;
  assign d_half    = word[CW_HALF_SEL +: 2];

  execute_t d_execute;
  write_t   d_write;

  always_comb begin
    d_execute.mac0_op   = word[CW_MAC0_OP +: 2];
    d_execute.mac0_acc  = word[CW_MAC0_ACC];
    d_execute.mac1_op   = word[CW_MAC1_OP +: 2];
    d_execute.mac1_acc  = word[CW_MAC1_ACC];
    d_execute.pattern   = word[CW_SWITCH +: 4];
    d_execute.alu_op    = word[CW_ALU_OP +: 4];
    d_execute.alu_d     = word[CW_ALU_D +: 2];
    d_execute.alu_b     = word[CW_ALU_B +: 2];
    d_execute.alu_lanes = word[CW_ALU_LANES +: 2];
    d_execute.alu_sat   = word[CW_ALU_SAT];
    d_write.pack_op     = word[CW_PACK_OP +: 2];
    d_write.pack_src    = word[CW_PACK_SRC +: 2];
    d_write.pack_shift  = word[CW_PACK_SHIFT +: 5];
    d_write.push        = word[CW_PUSH];
    d_write.push_last   = word[CW_PUSH_LAST];
    d_write.halt        = word[CW_SEQ_OP +: 2] == SEQ_HALT || loop_overflow;
    d_write.loop_error  = loop_overflow;
    if (!word_valid) begin
      d_execute = '0;
      d_write   = '0;
    end
  end

  // Halt word drain. From the edge on which a halt word leaves D until it has
  // completed W, F1 and F2 hold and D passes bubbles, so that no younger word
  // acts before the core stops.
  logic halt_draining;

  assign front_hold = d_write.halt || halt_draining;

  always_ff @(posedge root_clk or negedge rst_n) begin
    if (!rst_n) begin
      halt_draining <= 1'b0;
    end else if (flush || w_write.halt) begin
      halt_draining <= 1'b0;
    end else if (!hold && d_write.halt) begin
      halt_draining <= 1'b1;
    end
  end

  // A stage, held by a half wait
  logic [1:0] a_x_op;
  logic [1:0] a_y_op;
  logic       a_claim;
  logic       a_release;
  logic [1:0] a_half;
  execute_t   a_execute;
  write_t     a_write;

  clock_gate u_stage_a_gate (
    .clk     (root_clk),
    .enable  (!hold || flush),
    .scan_en (scan_en),
    .gclk    (stage_a_clk)
  );

  always_ff @(posedge stage_a_clk or negedge rst_n) begin
    if (!rst_n) begin
      a_x_op    <= AGU_NONE;
      a_y_op    <= AGU_NONE;
      a_claim   <= 1'b0;
      a_release <= 1'b0;
      a_half    <= '0;
      a_execute <= '0;
      a_write   <= '0;
    end else if (flush) begin
      a_x_op    <= AGU_NONE;
      a_y_op    <= AGU_NONE;
      a_claim   <= 1'b0;
      a_release <= 1'b0;
      a_execute <= '0;
      a_write   <= '0;
    end else begin
      a_x_op    <= d_x_op;
      a_y_op    <= d_y_op;
      a_claim   <= d_half_op == HALF_CLAIM;
      a_release <= d_half_op == HALF_RELEASE;
      a_half    <= d_half;
      a_execute <= d_execute;
      a_write   <= d_write;
    end
  end

  // M stage, a bubble while A holds
  logic       m_x0_load;
  logic       m_x1_load;
  logic       m_y0_load;
  logic       m_y1_load;
  execute_t   m_execute;
  write_t     m_write;

  always_ff @(posedge root_clk or negedge rst_n) begin
    if (!rst_n) begin
      m_x0_load <= 1'b0;
      m_x1_load <= 1'b0;
      m_y0_load <= 1'b0;
      m_y1_load <= 1'b0;
      m_execute <= '0;
      m_write   <= '0;
    end else if (flush || hold) begin
      m_x0_load <= 1'b0;
      m_x1_load <= 1'b0;
      m_y0_load <= 1'b0;
      m_y1_load <= 1'b0;
      m_execute <= '0;
      m_write   <= '0;
    end else begin
      m_x0_load <= a_x_op == AGU_READ0;
      m_x1_load <= a_x_op == AGU_READ1;
      m_y0_load <= a_y_op == AGU_READ0;
      m_y1_load <= a_y_op == AGU_READ1;
      m_execute <= a_execute;
      m_write   <= a_write;
    end
  end

  // E1, E2 and W stages. A word takes the packing modes into W with it, so that
  // a MODE write during a halt leaves a word already at W unchanged.
  execute_t e1_execute;
  write_t   e1_write;
  write_t   e2_write;
  logic     w_unsigned;
  logic     w_pack_unsigned;

  always_ff @(posedge root_clk or negedge rst_n) begin
    if (!rst_n) begin
      e1_execute      <= '0;
      e1_write        <= '0;
      e2_write        <= '0;
      w_write         <= '0;
      w_unsigned      <= 1'b0;
      w_pack_unsigned <= 1'b0;
    end else if (flush) begin
      e1_execute      <= '0;
      e1_write        <= '0;
      e2_write        <= '0;
      w_write         <= '0;
    end else begin
      e1_execute      <= m_execute;
      e1_write        <= m_write;
      e2_write        <= e1_write;
      w_write         <= e2_write;
      w_unsigned      <= mode[MODE_UNSIGNED];
      w_pack_unsigned <= mode[MODE_PACK_U];
    end
  end

  // W stage completes on every root edge that is not a flush
  logic halt_done;

  assign push      = w_complete && w_write.push;
  assign halt_done = w_complete && w_write.halt;

  always_comb begin
    error_set           = loader_errors;
    error_set[ERR_LOOP] = loader_errors[ERR_LOOP] || (w_complete && w_write.loop_error);
  end

  // Half wait, decided one cycle ahead so that the memory enables come from
  // flops. The word at A next cycle is the D word when the front moves, and
  // otherwise the word at A now.
  logic [1:0] next_x_op;
  logic [1:0] next_y_op;
  logic       next_claim;
  logic [1:0] next_half;
  logic [1:0] next_x_half;
  logic [1:0] next_y_half;
  logic       next_x_access;
  logic       next_y_access;
  logic       x_ready;
  logic       y_ready;
  logic       claim_wait;
  logic       x_enable;
  logic       x_write_enable;
  logic       x_read_enable;
  logic       y_enable;
  logic       y_write_enable;
  logic       y_read_enable;
  logic       pmem_read;
  logic       pmem_enable;

  always_comb begin
    if (flush) begin
      next_x_op   = AGU_NONE;
      next_y_op   = AGU_NONE;
      next_claim  = 1'b0;
      next_half   = '0;
      next_x_half = x_address[8] ? HALF_X1 : HALF_X0;
      next_y_half = y_address[8] ? HALF_Y1 : HALF_Y0;
    end else if (advance) begin
      next_x_op   = d_x_op;
      next_y_op   = d_y_op;
      next_claim  = d_half_op == HALF_CLAIM;
      next_half   = d_half;
      next_x_half = x_selected_high ? HALF_X1 : HALF_X0;
      next_y_half = y_selected_high ? HALF_Y1 : HALF_Y0;
    end else begin
      next_x_op   = a_x_op;
      next_y_op   = a_y_op;
      next_claim  = a_claim;
      next_half   = a_half;
      next_x_half = x_address[8] ? HALF_X1 : HALF_X0;
      next_y_half = y_address[8] ? HALF_Y1 : HALF_Y0;
    end
  end

  // claim before access, so a claimed empty half counts as full for the same word
  assign next_x_access = next_x_op != AGU_NONE;
  assign next_y_access = next_y_op != AGU_NONE;
  assign claim_wait    = next_claim && loading_next[next_half];
  assign x_ready       = full_next[next_x_half] || (next_claim && next_half == next_x_half && !loading_next[next_x_half]);
  assign y_ready       = full_next[next_y_half] || (next_claim && next_half == next_y_half && !loading_next[next_y_half]);
  assign hold_next     = claim_wait || (next_x_access && !x_ready) || (next_y_access && !y_ready);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hold      <= 1'b0;
      word_load <= 1'b0;
    end else begin
      hold      <= hold_next;
      word_load <= !hold_next && !restart;
    end
  end

  // Memory enables clear at a clock edge, from the clocked reset, so that an access in flight
  // at the reset completes or is dropped whole
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      x_enable       <= 1'b0;
      x_write_enable <= 1'b0;
      x_read_enable  <= 1'b0;
      y_enable       <= 1'b0;
      y_write_enable <= 1'b0;
      y_read_enable  <= 1'b0;
      pmem_read      <= 1'b0;
      pmem_enable    <= 1'b0;
    end else begin
      x_enable       <= next_x_access && !hold_next && !restart;
      x_write_enable <= next_x_op == AGU_WRITE && !hold_next && !restart;
      x_read_enable  <= (next_x_op == AGU_READ0 || next_x_op == AGU_READ1) && !hold_next && !restart;
      y_enable       <= next_y_access && !hold_next && !restart;
      y_write_enable <= next_y_op == AGU_WRITE && !hold_next && !restart;
      y_read_enable  <= (next_y_op == AGU_READ0 || next_y_op == AGU_READ1) && !hold_next && !restart;
      pmem_read      <= !hold_next && !restart && !program_write_next;
      pmem_enable    <= (!hold_next && !restart) || program_write_next;
    end
  end

  // claims and releases act as the word leaves A
  always_comb begin
    for (int h = 0; h < 4; h++) begin
      half_claim[h]   = advance && a_claim && a_half == 2'(h);
      half_release[h] = advance && a_release && a_half == 2'(h);
    end
  end

  // control registers
  core_regs u_core_regs (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .command_write  (command_write),
    .command_bits   (command_bits),
    .config_write   (config_write),
    .config_index   (data_addr),
    .config_data    (data_value[26:0]),
    .error_set      (error_set),
    .saturation_set (saturation_set),
    .halt_req       (halt_req),
    .halt_done      (halt_done),
    .half_full      (half_full),
    .fetch_pc       (fetch_addr),
    .start_pc       (start_pc),
    .mode           (mode),
    .xagu_start     (xagu_start),
    .xagu_step      (xagu_step),
    .xagu_jump      (xagu_jump),
    .xagu_length    (xagu_length),
    .xagu_mode      (xagu_mode),
    .yagu_start     (yagu_start),
    .yagu_step      (yagu_step),
    .yagu_jump      (yagu_jump),
    .yagu_length    (yagu_length),
    .yagu_mode      (yagu_mode),
    .stopped        (stopped),
    .halt_active    (halt_active),
    .halted         (halted),
    .restart        (restart),
    .flush          (flush),
    .error          (error),
    .status_request (status_request),
    .status_word    (status_word)
  );

  // loader, which writes configuration only while the core is halted and stays so
  loader u_loader (
    .clk                (clk),
    .rst_n              (rst_n),
    .scan_en            (scan_en),
    .item_valid         (item_valid),
    .item_ready         (item_ready),
    .item_kind          (item_kind),
    .item_addr          (item_addr),
    .item_data          (item_data),
    .item_last          (item_last),
    .config_open        (halted && halt_active),
    .halt_pending       (halt_active && !halted),
    .stopped            (stopped),
    .half_claim         (half_claim),
    .half_release       (half_release),
    .half_full          (half_full),
    .full_next          (full_next),
    .loading_next       (loading_next),
    .x_write            (x_write),
    .y_write            (y_write),
    .data_addr          (data_addr),
    .data_value         (data_value),
    .program_write      (program_write),
    .program_write_next (program_write_next),
    .program_addr       (program_addr),
    .program_word       (program_word),
    .command_write      (command_write),
    .command_bits       (command_bits),
    .config_write       (config_write),
    .error_set          (loader_errors)
  );

  // fetch
  sequencer u_sequencer (
    .clk           (root_clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .advance       (!hold),
    .fetch         (!hold && !front_hold),
    .word_load     (word_load),
    .flush         (flush),
    .start_pc      (start_pc),
    .pmem_rdata    (pmem_rdata),
    .fetch_addr    (fetch_addr),
    .word_valid    (word_valid),
    .word          (word),
    .loop_overflow (loop_overflow)
  );

  sram_512x64 u_pmem (
    .clk    (pmem_clk),
    .enable (pmem_enable),
    .write  (program_write),
    .read   (pmem_read),
    .addr   (program_write ? program_addr : fetch_addr),
    .wdata  (program_word),
    .rdata  (pmem_rdata)
  );

  // address generators
  agu u_xagu (
    .clk           (root_clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .reload        (flush),
    .advance       (word_valid && !hold),
    .select        (word[CW_XAGU_AR +: 2]),
    .access        (word[CW_XAGU_OP +: 2] != AGU_NONE),
    .update        (word[CW_XAGU_UPD +: 2]),
    .start         (xagu_start),
    .step          (xagu_step),
    .jump          (xagu_jump),
    .length        (xagu_length),
    .mode          (xagu_mode),
    .selected_high (x_selected_high),
    .address       (x_address)
  );

  agu u_yagu (
    .clk           (root_clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .reload        (flush),
    .advance       (word_valid && !hold),
    .select        (word[CW_YAGU_AR +: 2]),
    .access        (word[CW_YAGU_OP +: 2] != AGU_NONE),
    .update        (word[CW_YAGU_UPD +: 2]),
    .start         (yagu_start),
    .step          (yagu_step),
    .jump          (yagu_jump),
    .length        (yagu_length),
    .mode          (yagu_mode),
    .selected_high (y_selected_high),
    .address       (y_address)
  );

  // data memories, port A for the core at stage A and port B for the loader
  sram_512x32_2p u_xmem (
    .a_clk    (root_clk),
    .a_enable (x_enable),
    .a_write  (x_write_enable),
    .a_read   (x_read_enable),
    .a_addr   (x_address),
    .a_wdata  (result),
    .a_rdata  (xmem_rdata),
    .b_clk    (clk),
    .b_enable (x_write),
    .b_addr   (data_addr),
    .b_wdata  (data_value)
  );

  sram_512x32_2p u_ymem (
    .a_clk    (root_clk),
    .a_enable (y_enable),
    .a_write  (y_write_enable),
    .a_read   (y_read_enable),
    .a_addr   (y_address),
    .a_wdata  (result),
    .a_rdata  (ymem_rdata),
    .b_clk    (clk),
    .b_enable (y_write),
    .b_addr   (data_addr),
    .b_wdata  (data_value)
  );

  // Operand registers, loaded at the end of M. A restart drops the load of the
  // word at M with the rest of the pipeline.
  operand_regs u_operand_regs (
    .clk        (root_clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .x0_load    (m_x0_load && !flush),
    .x1_load    (m_x1_load && !flush),
    .y0_load    (m_y0_load && !flush),
    .y1_load    (m_y1_load && !flush),
    .xmem_rdata (xmem_rdata),
    .ymem_rdata (ymem_rdata),
    .x0         (x0),
    .x1         (x1),
    .y0         (y0),
    .y1         (y1),
    .delay      (delay)
  );

  switch_net u_switch_net (
    .pattern (e1_execute.pattern),
    .x0      (x0),
    .x1      (x1),
    .y0      (y0),
    .y1      (y1),
    .delay   (delay),
    .mac0_a  (mac0_a),
    .mac0_b  (mac0_b),
    .mac1_a  (mac1_a),
    .mac1_b  (mac1_b)
  );

  // MACs and ALU, which the flush cancels in E1 and E2
  vmac u_mac0 (
    .clk           (root_clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .cancel        (flush),
    .e1_op         (e1_execute.mac0_op),
    .e1_acc        (e1_execute.mac0_acc),
    .mode_mul8     (mode[MODE_MUL8]),
    .mode_unsigned (mode[MODE_UNSIGNED]),
    .mode_q15      (mode[MODE_Q15]),
    .mode_lanes16  (mode[MODE_LANES16]),
    .a             (mac0_a),
    .b             (mac0_b),
    .alu_write     (alu_write && !alu_dest[1]),
    .alu_acc       (alu_dest[0]),
    .alu_value     (alu_value),
    .acc0          (acc0),
    .acc1          (acc1)
  );

  vmac u_mac1 (
    .clk           (root_clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .cancel        (flush),
    .e1_op         (e1_execute.mac1_op),
    .e1_acc        (e1_execute.mac1_acc),
    .mode_mul8     (mode[MODE_MUL8]),
    .mode_unsigned (mode[MODE_UNSIGNED]),
    .mode_q15      (mode[MODE_Q15]),
    .mode_lanes16  (mode[MODE_LANES16]),
    .a             (mac1_a),
    .b             (mac1_b),
    .alu_write     (alu_write && alu_dest[1]),
    .alu_acc       (alu_dest[0]),
    .alu_value     (alu_value),
    .acc0          (acc2),
    .acc1          (acc3)
  );

  valu u_valu (
    .clk      (root_clk),
    .rst_n    (rst_n),
    .scan_en  (scan_en),
    .cancel   (flush),
    .e1_op    (e1_execute.alu_op),
    .e1_d     (e1_execute.alu_d),
    .e1_b     (e1_execute.alu_b),
    .e1_lanes (e1_execute.alu_lanes),
    .e1_sat   (e1_execute.alu_sat),
    .acc0     (acc0),
    .acc1     (acc1),
    .acc2     (acc2),
    .acc3     (acc3),
    .x0       (x0),
    .y0       (y0),
    .e2_write (alu_write),
    .e2_dest  (alu_dest),
    .e2_value (alu_value)
  );

  // Packing network and R. The queue takes R a cycle after the push, so the
  // value that R will hold is not used.
  pack_net u_pack_net (
    .clk                (root_clk),
    .rst_n              (rst_n),
    .scan_en            (scan_en),
    .w_op               (flush ? PACK_NONE : w_write.pack_op),
    .w_src              (w_write.pack_src),
    .w_shift            (w_write.pack_shift),
    .mode_unsigned      (w_unsigned),
    .mode_pack_unsigned (w_pack_unsigned),
    .acc0               (acc0),
    .acc1               (acc1),
    .acc2               (acc2),
    .acc3               (acc3),
    .result             (result),
    .result_next        (result_next_unused),
    .clamped            (clamped)
  );

  // A pack held in W while the root clock is stopped has not happened yet, so only a pack that
  // R takes sets SAT
  assign saturation_set = root_enable && clamped;

  // output queue
  emit_queue u_emit_queue (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .push           (push),
    .push_last      (w_write.push_last),
    .result         (result),
    .full           (queue_full),
    .truncate       (halted),
    .status_request (status_request),
    .status_word    (status_word),
    .packet_valid   (packet_valid),
    .packet_kind    (packet_kind),
    .packet_length  (packet_length),
    .word_data      (word_data),
    .word_last      (word_last),
    .word_pop       (word_pop)
  );

endmodule
