// Output merge: takes whole packets from the cores' output queues in round-robin order and sends
// each as a header word (kind, core index, length) followed by its body on m_axis. A packet is
// started only when its core offers a whole packet at the head of its queue, and the core's own
// queue puts a pending status packet ahead of its next result packet.
//
// The merge pops a queue from a flop and takes the word from the queue's head register in the
// same cycle, into a two-entry buffer in front of the port register. A pop is issued only when the
// buffer is sure to have room for its word, so one word moves each cycle while packets wait.
module output_merge #(
  parameter int NUM_CORES = 3
) (
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        scan_en,
  input  logic [NUM_CORES-1:0]        packet_valid,
  input  logic [NUM_CORES-1:0][1:0]   packet_kind,
  input  logic [NUM_CORES-1:0][4:0]   packet_length,
  input  logic [NUM_CORES-1:0][31:0]  word_data,
  input  logic [NUM_CORES-1:0]        word_last,
  output logic [NUM_CORES-1:0]        word_pop,
  output logic [31:0]                 m_axis_tdata,
  output logic                        m_axis_tvalid,
  output logic                        m_axis_tlast,
  input  logic                        m_axis_tready
);

  localparam int INDEX_WIDTH = (NUM_CORES > 2) ? 2 : 1;

  logic [INDEX_WIDTH-1:0] current;
  logic [INDEX_WIDTH-1:0] next_core;
  logic [4:0]             remaining;
  logic [NUM_CORES-1:0]   upper;
  logic [NUM_CORES-1:0]   candidates;
  logic                   grant_found;
  logic [INDEX_WIDTH-1:0] grant;
  logic [1:0]             grant_kind;
  logic [4:0]             grant_length;
  logic [31:0]            current_data;
  logic                   current_last;
  logic [31:0]            header;
  logic                   push_valid;
  logic                   push_ready;
  logic [32:0]            push_word;
  logic                   slice_idle_unused;

  // round-robin choice, the lowest waiting core at or after next_core
  always_comb begin
    for (int c = 0; c < NUM_CORES; c++) begin
      upper[c] = c >= int'(next_core);
    end
    candidates  = ((packet_valid & upper) != '0) ? (packet_valid & upper) : packet_valid;
    grant_found = packet_valid != '0;
    grant       = '0;
    for (int c = NUM_CORES - 1; c >= 0; c--) begin
      if (candidates[c]) begin
        grant = INDEX_WIDTH'(c);
      end
    end
  end

  always_comb begin
    grant_kind   = '0;
    grant_length = '0;
    current_data = '0;
    current_last = 1'b0;
    for (int c = 0; c < NUM_CORES; c++) begin
      if (int'(grant) == c) begin
        grant_kind   = packet_kind[c];
        grant_length = packet_length[c];
      end
      if (int'(current) == c) begin
        current_data = word_data[c];
        current_last = word_last[c];
      end
    end
  end

  assign header = {grant_kind, 2'(grant), 23'd0, grant_length};

  // buffer occupancy
  logic       popping;
  logic       drain;
  logic       choose;
  logic       write;
  logic [1:0] count;
  logic [1:0] count_next;
  logic [4:0] pops_left;
  logic       issue;

  assign popping    = word_pop != '0;
  assign drain      = push_valid && push_ready;
  assign write      = popping || choose;
  assign count_next = count + 2'(write) - 2'(drain);

  // A new packet starts only after the last pop of the one before, whose queue
  // has by then dropped its offer, and only into a buffer entry that is free.
  assign choose = !popping && remaining == 5'd0 && grant_found && (count != 2'd2 || drain);

  // A pop issued now brings its word on the next edge, before the buffer's state
  // is known, so it needs an entry free whatever the port does.
  assign pops_left = choose ? grant_length : remaining;
  assign issue     = pops_left != 5'd0 && count_next != 2'd2;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      current   <= '0;
      next_core <= '0;
      remaining <= '0;
      word_pop  <= '0;
      count     <= '0;
    end else begin
      if (choose) begin
        current   <= grant;
        next_core <= (int'(grant) == NUM_CORES - 1) ? '0 : grant + 1'b1;
      end
      if (choose || issue)
        remaining <= pops_left - 5'(issue);
      if (issue || popping) begin
        for (int c = 0; c < NUM_CORES; c++) begin
          word_pop[c] <= issue && int'(choose ? grant : current) == c;
        end
      end
      if (write || drain)
        count <= count_next;
    end
  end

  // buffer entries, each clocked only on the edge that writes it
  logic       write_slot;
  logic       read_slot;
  logic [1:0][32:0] entry;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_slot <= 1'b0;
      read_slot  <= 1'b0;
    end else begin
      if (write)
        write_slot <= !write_slot;
      if (drain)
        read_slot <= !read_slot;
    end
  end

  for (genvar k = 0; k < 2; k++) begin : g_entry
    logic        entry_clk;
    logic [32:0] content;

    clock_gate u_gate (
      .clk     (clk),
      .enable  (write && write_slot == 1'(k)),
      .scan_en (scan_en),
      .gclk    (entry_clk)
    );

    always_ff @(posedge entry_clk or negedge rst_n) begin
      if (!rst_n) begin
        content <= '0;
      end else begin
        content <= popping ? {current_last, current_data} : {1'b0, header};
      end
    end

    assign entry[k] = content;
  end

  assign push_valid = count != 2'd0;
  assign push_word  = entry[read_slot];

  // m_axis port register
  bus_slice #(.WIDTH(33)) u_output_slice (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .flush     (1'b0),
    .in_valid  (push_valid),
    .in_ready  (push_ready),
    .in_data   (push_word),
    .out_valid (m_axis_tvalid),
    .out_ready (m_axis_tready),
    .out_data  ({m_axis_tlast, m_axis_tdata}),
    .idle      (slice_idle_unused)
  );

endmodule
