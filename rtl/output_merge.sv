// Output merge: takes whole packets from the cores' output queues in round-robin order and sends
// each as a header word (kind, core index, length) followed by its body on m_axis. A packet is
// started only when its core reports a whole packet at the head of its queue, and the core's own
// queue puts a pending status packet ahead of its next result packet.
//
// word_pop leaves a flop and the core's head moves on the edge after, so a body word is taken
// every second cycle. That is well above what the cores produce.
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

  typedef enum logic [1:0] {
    SELECT,
    CAPTURE,
    POP,
    POP_LAST
  } state_t;

  state_t                 state;
  logic [INDEX_WIDTH-1:0] current;
  logic [INDEX_WIDTH-1:0] next_core;
  logic [NUM_CORES-1:0]   upper;
  logic [NUM_CORES-1:0]   candidates;
  logic                   grant_found;
  logic [INDEX_WIDTH-1:0] grant;
  logic [1:0]             grant_kind;
  logic [4:0]             grant_length;
  logic [31:0]            current_data;
  logic                   current_last;
  logic                   push_valid;
  logic                   push_ready;
  logic [32:0]            push_word;
  logic [31:0]            header;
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

  // words into the output slice
  always_comb begin
    push_valid = 1'b0;
    push_word  = {1'b0, header};
    case (state)
      SELECT: begin
        push_valid = grant_found;
      end
      CAPTURE: begin
        push_valid = 1'b1;
        push_word  = {current_last, current_data};
      end
      default: begin
        push_valid = 1'b0;
      end
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state     <= SELECT;
      current   <= '0;
      next_core <= '0;
      word_pop  <= '0;
    end else begin
      word_pop <= '0;
      case (state)
        SELECT: begin
          if (push_valid && push_ready) begin
            current <= grant;
            state   <= CAPTURE;
          end
        end
        CAPTURE: begin
          if (push_ready) begin
            for (int c = 0; c < NUM_CORES; c++) begin
              word_pop[c] <= int'(current) == c;
            end
            state <= current_last ? POP_LAST : POP;
          end
        end
        POP: begin
          state <= CAPTURE;
        end
        // choose again only once the core's head has moved past this packet
        default: begin
          next_core <= (int'(current) == NUM_CORES - 1) ? '0 : current + 1'b1;
          state     <= SELECT;
        end
      endcase
    end
  end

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
