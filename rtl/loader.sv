// Loader of one core: takes items from the packet router through a two-entry skid
// buffer and writes data halves through port B, program words into the program
// memory and register writes into the control registers. It keeps the state of
// the four halves and decides for the head item whether to write it, let it wait
// or drop it. A half becomes full on the clock edge that writes its last word, so
// the core never reads a word that port B is still writing. The skid entries and
// the write registers are on clock gates that only an item opens, so an idle
// loader clocks a few control flops. An abort from the router is obeyed as soon
// as it reaches the input, whatever waits at the head: the entries empty, the
// open packet ends and a half that was loading returns to empty.
module loader
  import fluorite_pkg::*;
(
  input  logic            clk,
  input  logic            rst_n,
  input  logic            scan_en,

  // items from the packet router
  input  logic            item_valid,
  output logic            item_ready,
  input  logic [2:0]      item_kind,
  input  logic [8:0]      item_addr,
  input  logic [63:0]     item_data,
  input  logic            item_last,

  // core state
  input  logic            config_open,
  input  logic            halt_pending,
  input  logic            stopped,
  input  logic [3:0]      half_claim,
  input  logic [3:0]      half_release,

  // half states
  output logic [3:0]      half_full,
  output logic [3:0]      full_next,
  output logic [3:0]      loading_next,

  // port B of X and Y
  output logic            x_write,
  output logic            y_write,
  output logic [8:0]      data_addr,
  output logic [31:0]     data_value,

  // program memory
  output logic            program_write,
  output logic            program_write_next,
  output logic [8:0]      program_addr,
  output logic [63:0]     program_word,

  // control registers: CMD at this edge, configuration from data_addr and data_value
  output logic            command_write,
  output logic [4:0]      command_bits,
  output logic            config_write,
  output logic [4:0]      error_set
);

  localparam logic [2:0] ITEM_X       = {1'b0, KIND_XDATA};
  localparam logic [2:0] ITEM_Y       = {1'b0, KIND_YDATA};
  localparam logic [2:0] ITEM_PROGRAM = {1'b0, KIND_PROGRAM};
  localparam logic [2:0] ITEM_REG     = {1'b0, KIND_CONTROL};
  localparam logic [2:0] ITEM_ERROR   = 3'd4;
  localparam logic [2:0] ITEM_ABORT   = 3'd5;

  localparam logic [1:0] EMPTY   = 2'd0;
  localparam logic [1:0] LOADING = 2'd1;
  localparam logic [1:0] FULL    = 2'd2;

  localparam int ITEM_BITS = 3 + 9 + 64 + 1;

  // abort after a stream-side flush
  // It is taken from the bus slice's registers rather than from an entry, because the items
  // ahead of it may be waiting for a full half and would hold it back for good.
  logic abort;

  assign abort = item_valid && item_kind == ITEM_ABORT;

  // skid buffer
  logic [1:0][ITEM_BITS-1:0] slot;
  logic                      read_slot;
  logic                      write_slot;
  logic [1:0]                count;
  logic [1:0]                count_next;
  logic                      take;
  logic                      consume;

  assign take = item_valid && item_ready;

  always_comb begin
    count_next = count;
    if (take && !consume)
      count_next = count + 2'd1;
    else if (!take && consume)
      count_next = count - 2'd1;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_slot  <= 1'b0;
      write_slot <= 1'b0;
      count      <= '0;
      item_ready <= 1'b0;
    end else if (abort) begin
      read_slot  <= 1'b0;
      write_slot <= 1'b0;
      count      <= '0;
      item_ready <= 1'b1;
    end else begin
      if (take)
        write_slot <= !write_slot;
      if (consume)
        read_slot <= !read_slot;
      count      <= count_next;
      item_ready <= count_next != 2'd2;
    end
  end

  for (genvar k = 0; k < 2; k++) begin : g_slot
    logic                 slot_clk;
    logic [ITEM_BITS-1:0] content;

    clock_gate u_gate (
      .clk     (clk),
      .enable  (take && write_slot == 1'(k)),
      .scan_en (scan_en),
      .gclk    (slot_clk)
    );

    always_ff @(posedge slot_clk or negedge rst_n) begin
      if (!rst_n) begin
        content <= '0;
      end else begin
        content <= {item_kind, item_addr, item_data, item_last};
      end
    end

    assign slot[k] = content;
  end

  // head item
  logic        head_valid;
  logic [2:0]  kind;
  logic [8:0]  addr;
  logic [63:0] data;
  logic        last;
  logic [1:0]  half;

  // the head item does nothing on the edge that an abort empties the entries
  assign head_valid              = count != 2'd0 && !abort;
  assign {kind, addr, data, last} = slot[read_slot];
  assign half                    = {kind[0], addr[8]};

  logic is_data;
  logic is_config;
  logic is_command;

  assign is_data    = kind == ITEM_X || kind == ITEM_Y;
  assign is_command = kind == ITEM_REG && addr == 9'(REG_CMD);
  assign is_config  = kind == ITEM_PROGRAM || (kind == ITEM_REG && !is_command);

  // packet state
  logic       in_packet;
  logic       dropping;
  logic       packet_data;
  logic [1:0] packet_half;

  logic [3:0][1:0] state;

  // decision for the head item
  logic write_data;
  logic write_program;
  logic write_register;
  logic drop;
  logic start_half;
  logic raise_running;
  logic raise_halted;

  always_comb begin
    consume        = 1'b0;
    write_data     = 1'b0;
    write_program  = 1'b0;
    write_register = 1'b0;
    drop           = 1'b0;
    start_half     = 1'b0;
    raise_running  = 1'b0;
    raise_halted   = 1'b0;
    if (head_valid) begin
      // reports, aborts and the rest of a dropped packet
      if (dropping || !(is_data || is_command || is_config)) begin
        consume = 1'b1;
      end else if (is_data) begin
        if (in_packet) begin
          consume    = 1'b1;
          write_data = 1'b1;
        end else if (state[half] == EMPTY) begin
          // a claim in the same cycle wins, and the item waits for the half
          consume    = !half_claim[half];
          write_data = !half_claim[half];
          start_half = !half_claim[half];
        end else if (state[half] == FULL && stopped) begin
          consume      = 1'b1;
          drop         = 1'b1;
          raise_halted = 1'b1;
        end
      end else if (is_command) begin
        consume        = 1'b1;
        write_register = 1'b1;
      end else begin
        if (config_open) begin
          consume        = 1'b1;
          write_program  = kind == ITEM_PROGRAM;
          write_register = kind == ITEM_REG;
        end else if (!halt_pending) begin
          consume       = 1'b1;
          drop          = 1'b1;
          raise_running = 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_packet   <= 1'b0;
      dropping    <= 1'b0;
      packet_data <= 1'b0;
      packet_half <= '0;
    end else if (abort) begin
      in_packet <= 1'b0;
      dropping  <= 1'b0;
    end else if (consume && kind != ITEM_ERROR) begin
      in_packet <= !last;
      dropping  <= (dropping || drop) && !last;
      if (!in_packet) begin
        packet_data <= is_data;
        packet_half <= half;
      end
    end
  end

  // Port B, program memory and configuration writes, one cycle after the decision.
  // The address and data registers follow every head item of their kind, so that
  // their gates open on a flop decode, and matter only with the write flags.
  logic       data_last;
  logic [1:0] data_half;
  logic       data_clk;
  logic       program_clk;

  // The memory write flags clear at a clock edge, from the clocked reset, so that a write
  // in flight at the reset completes or is dropped whole
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      x_write       <= 1'b0;
      y_write       <= 1'b0;
      program_write <= 1'b0;
    end else begin
      x_write       <= write_data && kind == ITEM_X;
      y_write       <= write_data && kind == ITEM_Y;
      program_write <= write_program;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      config_write <= 1'b0;
    end else begin
      config_write <= write_register && !is_command;
    end
  end

  clock_gate u_data_gate (
    .clk     (clk),
    .enable  (head_valid && (is_data || kind == ITEM_REG)),
    .scan_en (scan_en),
    .gclk    (data_clk)
  );

  // no reset on the memory address and data
  always_ff @(posedge data_clk) begin
    data_addr  <= addr;
    data_value <= data[31:0];
  end

  always_ff @(posedge data_clk or negedge rst_n) begin
    if (!rst_n) begin
      data_last <= 1'b0;
      data_half <= '0;
    end else begin
      data_last <= last;
      data_half <= half;
    end
  end

  clock_gate u_program_gate (
    .clk     (clk),
    .enable  (head_valid && kind == ITEM_PROGRAM),
    .scan_en (scan_en),
    .gclk    (program_clk)
  );

  always_ff @(posedge program_clk) begin
    program_addr <= addr;
    program_word <= data;
  end

  // half states
  logic [3:0][1:0] state_next;
  logic            last_write;

  assign last_write = (x_write || y_write) && data_last;

  always_comb begin
    state_next = state;
    for (int h = 0; h < 4; h++) begin
      if (half_release[h] && state[h] == FULL)
        state_next[h] = EMPTY;
      if (half_claim[h] && state[h] == EMPTY)
        state_next[h] = FULL;
      if (start_half && half == 2'(h))
        state_next[h] = LOADING;
      if (last_write && data_half == 2'(h))
        state_next[h] = FULL;
      if (abort && in_packet && packet_data && packet_half == 2'(h) && state[h] == LOADING)
        state_next[h] = EMPTY;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      state <= '0;
    else
      state <= state_next;
  end

  always_comb begin
    for (int h = 0; h < 4; h++) begin
      half_full[h]    = state[h] == FULL;
      full_next[h]    = state_next[h] == FULL;
      loading_next[h] = state_next[h] == LOADING;
    end
  end

  assign program_write_next = write_program;

  // CMD acts at this edge, in the control registers
  assign command_write = write_register && is_command;
  assign command_bits  = data[4:0];

  always_comb begin
    error_set              = '0;
    error_set[ERR_RUNNING] = raise_running;
    error_set[ERR_HALTED]  = raise_halted;
    if (head_valid && kind == ITEM_ERROR)
      error_set = error_set | data[4:0];
  end

endmodule
