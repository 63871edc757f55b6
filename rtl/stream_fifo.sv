// Asynchronous FIFO from the stream input to the core clock: 16 words of data and tlast, written on
// stream_clk and read on core_clk, with Gray pointers crossing through sync_2ff. The read side keeps
// the head word in a register for the packet router.
//
// A reset of either domain flushes both sides through a four-phase handshake in each direction. The
// reset side comes up with its request set (stream_req or core_req) and stays in flush. The other
// side sees the request through its synchronizer (u_stream_handshake_sync into the core domain,
// u_core_handshake_sync into the stream domain), flushes at its next edge, clears its pointer and
// raises its acknowledge (core_ack or stream_ack). The requester then clears its pointer, drops the
// request and waits in its drop state (stream_drop or core_drop) until the acknowledge has fallen.
// A side stays in flush while its request or drop state is set, or while it sees or still answers
// the other side's request, so neither side leaves before the other has flushed, however short
// the reset pulse was.
//
// The pointers have no reset and are cleared only while the other side is known to be in flush,
// because a pointer that jumps under an active reader or writer reads as words or space that are
// not there. An acknowledge that arrives with no request open is ignored. It can only answer a
// request already served, and flushing on it would drop words accepted after that flush.
module stream_fifo (
  input  logic        stream_clk,
  input  logic        stream_rst_n,
  input  logic        scan_en,
  input  logic [31:0] s_axis_tdata,
  input  logic        s_axis_tvalid,
  input  logic        s_axis_tlast,
  output logic        s_axis_tready,
  input  logic        core_clk,
  input  logic        core_rst_n,
  output logic        flush,
  output logic        word_valid,
  input  logic        word_ready,
  output logic [31:0] word_data,
  output logic        word_last
);

  // A packed array, so that each word stays a plain register under its own clock gate and is never
  // taken for a memory with sixteen write clocks
  logic [15:0][32:0] buffer;

  // stream side
  logic       stream_req;
  logic       stream_drop;
  logic       stream_ack;
  logic       stream_flush;
  logic       stream_need_flush;
  logic       core_req_sync;
  logic       core_ack_sync;
  logic [4:0] read_gray_sync;
  logic [4:0] write_ptr;
  logic [4:0] write_gray;
  logic [4:0] write_ptr_next;
  logic [4:0] write_gray_next;
  logic       write_accept;
  logic       write_enable;
  logic       full_next;
  logic       in_packet;
  logic       discard;

  // core side
  logic       core_req;
  logic       core_drop;
  logic       core_ack;
  logic       core_need_flush;
  logic       stream_req_sync;
  logic       stream_ack_sync;
  logic [4:0] write_gray_sync;
  logic [4:0] read_ptr;
  logic [4:0] read_gray;
  logic [4:0] read_ptr_next;
  logic       empty;
  logic       load;
  logic       head_valid;
  logic       word_clk;

  // crossings
  sync_2ff #(.WIDTH(2)) u_core_handshake_sync (
    .clk   (stream_clk),
    .rst_n (stream_rst_n),
    .d     ({core_req, core_ack}),
    .q     ({core_req_sync, core_ack_sync})
  );

  sync_2ff #(.WIDTH(5)) u_read_gray_sync (
    .clk   (stream_clk),
    .rst_n (stream_rst_n),
    .d     (read_gray),
    .q     (read_gray_sync)
  );

  sync_2ff #(.WIDTH(2)) u_stream_handshake_sync (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .d     ({stream_req, stream_ack}),
    .q     ({stream_req_sync, stream_ack_sync})
  );

  sync_2ff #(.WIDTH(5)) u_write_gray_sync (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .d     (write_gray),
    .q     (write_gray_sync)
  );

  // stream side flush handshake
  assign stream_need_flush = stream_req | stream_drop | core_req_sync | stream_ack;

  always_ff @(posedge stream_clk or negedge stream_rst_n) begin
    if (!stream_rst_n) begin
      stream_req   <= 1'b1;
      stream_drop  <= 1'b0;
      stream_ack   <= 1'b0;
      stream_flush <= 1'b1;
    end else begin
      if (stream_req && core_ack_sync) begin
        stream_req  <= 1'b0;
        stream_drop <= 1'b1;
      end
      if (stream_drop && !core_ack_sync) begin
        stream_drop <= 1'b0;
      end
      stream_ack   <= core_req_sync & stream_flush;
      stream_flush <= stream_need_flush;
    end
  end

  // write pointer and ready
  assign write_accept    = s_axis_tvalid & s_axis_tready;
  assign write_enable    = write_accept & ~discard;
  assign write_ptr_next  = write_ptr + {4'd0, write_enable};
  assign write_gray_next = write_ptr_next ^ (write_ptr_next >> 1);
  assign full_next       = write_gray_next == {~read_gray_sync[4:3], read_gray_sync[2:0]};

  always_ff @(posedge stream_clk) begin
    if (!stream_flush) begin
      write_ptr  <= write_ptr_next;
      write_gray <= write_gray_next;
    end else if (core_req_sync || core_ack_sync) begin
      write_ptr  <= '0;
      write_gray <= '0;
    end
  end

  always_ff @(posedge stream_clk or negedge stream_rst_n) begin
    if (!stream_rst_n) begin
      s_axis_tready <= 1'b0;
    end else if (stream_flush) begin
      s_axis_tready <= 1'b0;
    end else begin
      s_axis_tready <= ~stream_need_flush & ~full_next;
    end
  end

  // packet tracker
  // A flush requested by the core side leaves the source in the middle of its packet, so the
  // words up to its tlast are accepted and dropped and the router's next word is a header.
  always_ff @(posedge stream_clk or negedge stream_rst_n) begin
    if (!stream_rst_n) begin
      in_packet <= 1'b0;
      discard   <= 1'b0;
    end else if (stream_flush) begin
      in_packet <= 1'b0;
      discard   <= discard | in_packet;
    end else if (write_accept) begin
      if (discard) begin
        discard <= ~s_axis_tlast;
      end else begin
        in_packet <= ~s_axis_tlast;
      end
    end
  end

  // storage, one clock gate a word
  for (genvar slot = 0; slot < 16; slot++) begin : g_slot
    logic slot_clk;

    clock_gate u_gate (
      .clk     (stream_clk),
      .enable  (write_enable && write_ptr[3:0] == slot),
      .scan_en (scan_en),
      .gclk    (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      buffer[slot] <= {s_axis_tlast, s_axis_tdata};
    end
  end

  // core side flush handshake
  assign core_need_flush = core_req | core_drop | stream_req_sync | core_ack;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      core_req  <= 1'b1;
      core_drop <= 1'b0;
      core_ack  <= 1'b0;
      flush     <= 1'b1;
    end else begin
      if (core_req && stream_ack_sync) begin
        core_req  <= 1'b0;
        core_drop <= 1'b1;
      end
      if (core_drop && !stream_ack_sync) begin
        core_drop <= 1'b0;
      end
      core_ack <= stream_req_sync & flush;
      flush    <= core_need_flush;
    end
  end

  // read pointer and head register
  assign empty         = read_gray == write_gray_sync;
  assign load          = ~empty & (~head_valid | word_ready);
  assign read_ptr_next = read_ptr + {4'd0, load};

  always_ff @(posedge core_clk) begin
    if (!flush) begin
      read_ptr  <= read_ptr_next;
      read_gray <= read_ptr_next ^ (read_ptr_next >> 1);
    end else if (stream_req_sync || stream_ack_sync) begin
      read_ptr  <= '0;
      read_gray <= '0;
    end
  end

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      head_valid <= 1'b0;
    end else if (flush) begin
      head_valid <= 1'b0;
    end else begin
      head_valid <= load | (head_valid & ~word_ready);
    end
  end

  assign word_valid = head_valid & ~flush;

  clock_gate u_word_gate (
    .clk     (core_clk),
    .enable  (load & ~flush),
    .scan_en (scan_en),
    .gclk    (word_clk)
  );

  always_ff @(posedge word_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      word_data <= '0;
      word_last <= 1'b0;
    end else begin
      {word_last, word_data} <= buffer[read_ptr[3:0]];
    end
  end

endmodule
