// Fluorite-DSP cluster: stream FIFO and packet router at the north edge, one column per core with
// its bus slice, output merge and sideband registers at the south edge.
module fluorite #(
  parameter int NUM_CORES = 4
) (
  input  logic                 stream_clk,
  input  logic                 stream_rst_n,
  input  logic [31:0]          s_axis_tdata,
  input  logic                 s_axis_tvalid,
  input  logic                 s_axis_tlast,
  output logic                 s_axis_tready,
  input  logic                 core_clk,
  input  logic                 core_rst_n,
  output logic [31:0]          m_axis_tdata,
  output logic                 m_axis_tvalid,
  output logic                 m_axis_tlast,
  input  logic                 m_axis_tready,
  input  logic [NUM_CORES-1:0] sb_halt_req,
  output logic [NUM_CORES-1:0] sb_halted,
  output logic                 sb_error,
  input  logic                 scan_mode,
  input  logic                 scan_en,
  input  logic [15:0]          scan_in,
  output logic [15:0]          scan_out
);

  localparam int ITEM_WIDTH = 3 + 9 + 64 + 1;

  logic stream_rst_sync_n;
  logic core_rst_sync_n;
  logic core_rst_clocked_n;
  logic core_flush;

  logic        word_valid;
  logic        word_ready;
  logic [31:0] word_data;
  logic        word_last;

  logic [NUM_CORES-1:0]  bus_valid;
  logic [NUM_CORES-1:0]  bus_ready;
  logic [2:0]            bus_kind;
  logic [8:0]            bus_addr;
  logic [63:0]           bus_data;
  logic                  bus_last;
  logic [ITEM_WIDTH-1:0] bus_item;

  logic [NUM_CORES-1:0]       halt_req;
  logic [NUM_CORES-1:0]       core_halted;
  logic [NUM_CORES-1:0]       core_error;
  logic [NUM_CORES-1:0]       packet_valid;
  logic [NUM_CORES-1:0][1:0]  packet_kind;
  logic [NUM_CORES-1:0][4:0]  packet_length;
  logic [NUM_CORES-1:0][31:0] out_word_data;
  logic [NUM_CORES-1:0]       out_word_last;
  logic [NUM_CORES-1:0]       out_word_pop;

  logic scan_in_unused;

  // reset synchronizers
  reset_sync u_stream_reset_sync (
    .clk           (stream_clk),
    .rst_n_in      (stream_rst_n),
    .scan_mode     (scan_mode),
    .rst_n_out     (stream_rst_sync_n),
    .rst_n_clocked ()
  );

  reset_sync #(.CLOCKED(1'b1)) u_core_reset_sync (
    .clk           (core_clk),
    .rst_n_in      (core_rst_n),
    .scan_mode     (scan_mode),
    .rst_n_out     (core_rst_sync_n),
    .rst_n_clocked (core_rst_clocked_n)
  );

  // input side
  stream_fifo u_stream_fifo (
    .stream_clk    (stream_clk),
    .stream_rst_n  (stream_rst_sync_n),
    .scan_en       (scan_en),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tlast  (s_axis_tlast),
    .s_axis_tready (s_axis_tready),
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_sync_n),
    .flush         (core_flush),
    .word_valid    (word_valid),
    .word_ready    (word_ready),
    .word_data     (word_data),
    .word_last     (word_last)
  );

  packet_router #(.NUM_CORES(NUM_CORES)) u_packet_router (
    .clk         (core_clk),
    .rst_n       (core_rst_clocked_n),
    .scan_en     (scan_en),
    .flush       (core_flush),
    .word_valid  (word_valid),
    .word_ready  (word_ready),
    .word_data   (word_data),
    .word_last   (word_last),
    .item_valid  (bus_valid),
    .item_ready  (bus_ready),
    .item_kind   (bus_kind),
    .item_addr   (bus_addr),
    .item_data   (bus_data),
    .item_last   (bus_last)
  );

  assign bus_item = {bus_kind, bus_addr, bus_data, bus_last};

  // sideband port registers
  always_ff @(posedge core_clk or negedge core_rst_clocked_n) begin
    if (!core_rst_clocked_n) begin
      halt_req <= '0;
    end else begin
      halt_req <= sb_halt_req;
    end
  end

  always_ff @(posedge core_clk or negedge core_rst_sync_n) begin
    if (!core_rst_sync_n) begin
      sb_halted <= '1;
      sb_error  <= 1'b0;
    end else begin
      sb_halted <= core_halted;
      sb_error  <= |core_error;
    end
  end

  // core columns
  for (genvar i = 0; i < NUM_CORES; i++) begin : g_core
    logic                  item_valid;
    logic                  item_ready;
    logic [ITEM_WIDTH-1:0] item;

    bus_slice #(.WIDTH(ITEM_WIDTH)) u_bus_slice (
      .clk       (core_clk),
      .rst_n     (core_rst_clocked_n),
      .scan_en   (scan_en),
      .flush     (core_flush),
      .in_valid  (bus_valid[i]),
      .in_ready  (bus_ready[i]),
      .in_data   (bus_item),
      .out_valid (item_valid),
      .out_ready (item_ready),
      .out_data  (item),
      .idle      ()
    );

    dsp_core #(.CORE_INDEX(i)) u_core (
      .clk           (core_clk),
      .rst_n         (core_rst_clocked_n),
      .scan_en       (scan_en),
      .item_valid    (item_valid),
      .item_ready    (item_ready),
      .item_kind     (item[76:74]),
      .item_addr     (item[73:65]),
      .item_data     (item[64:1]),
      .item_last     (item[0]),
      .halt_req      (halt_req[i]),
      .halted        (core_halted[i]),
      .error         (core_error[i]),
      .packet_valid  (packet_valid[i]),
      .packet_kind   (packet_kind[i]),
      .packet_length (packet_length[i]),
      .word_data     (out_word_data[i]),
      .word_last     (out_word_last[i]),
      .word_pop      (out_word_pop[i])
    );
  end

  // output side
  output_merge #(.NUM_CORES(NUM_CORES)) u_output_merge (
    .clk           (core_clk),
    .rst_n         (core_rst_sync_n),
    .scan_en       (scan_en),
    .packet_valid  (packet_valid),
    .packet_kind   (packet_kind),
    .packet_length (packet_length),
    .word_data     (out_word_data),
    .word_last     (out_word_last),
    .word_pop      (out_word_pop),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tready (m_axis_tready)
  );

  // scan chains are stitched after placement
  assign scan_out       = '0;
  assign scan_in_unused = ^scan_in;

endmodule
