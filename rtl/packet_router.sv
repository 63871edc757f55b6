// Packet router: parses each input packet's header and turns its body into items on the packet
// bus for the cores that the core mask names. It checks count against tlast, pairs program words
// (low half first), steps the address, drops items out of range and sends the errors it finds to
// the named cores as one error item after the packet. Each item waits in a hold register until the
// next word shows whether another item follows, so the last item a core gets always has item_last.
//
// Items move one at a time, and only when every named column's slice is ready, so a broadcast
// reaches all its cores on the same edge. A flush from the stream side drops the packet in flight,
// and the router then sends one abort item to every core, which empties that core's loader.
module packet_router #(
  parameter int NUM_CORES = 3
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,
  input  logic                 flush,
  input  logic                 word_valid,
  output logic                 word_ready,
  input  logic [31:0]          word_data,
  input  logic                 word_last,
  output logic [NUM_CORES-1:0] item_valid,
  input  logic [NUM_CORES-1:0] item_ready,
  output logic [2:0]           item_kind,
  output logic [8:0]           item_addr,
  output logic [63:0]          item_data,
  output logic                 item_last
);

  import fluorite_pkg::*;

  localparam logic [2:0] ITEM_ERROR = 3'd4;
  localparam logic [2:0] ITEM_ABORT = 3'd5;

  typedef enum logic [1:0] {
    HEADER,
    BODY,
    DROP,
    FINISH
  } state_t;

  state_t               state;
  logic [1:0]           packet_kind;
  logic [NUM_CORES-1:0] packet_mask;
  logic [8:0]           address;
  logic                 beyond;
  logic [9:0]           items_left;
  logic                 high_half;
  logic [31:0]          low_word;
  logic                 field_load;
  logic                 field_clk;
  logic                 low_clk;
  logic                 length_error;
  logic                 range_error;

  logic                 hold_valid;
  logic                 hold_final;
  logic [8:0]           hold_addr;
  logic [63:0]          hold_data;
  logic                 hold_clk;

  logic                 stage_valid;
  logic [NUM_CORES-1:0] stage_mask;
  logic [2:0]           stage_kind;
  logic [8:0]           stage_addr;
  logic                 stage_clk;
  logic                 item_clk;
  logic [63:0]          stage_data;
  logic                 stage_last;

  logic                 abort_pending;
  logic                 flush_delayed;

  logic [NUM_CORES-1:0] header_mask;
  logic                 take;
  logic                 body_take;
  logic                 last_by_count;
  logic                 end_word;
  logic                 item_word;
  logic                 region_end;
  logic                 register_exists;
  logic                 in_range;
  logic                 new_item;
  logic                 hold_move;
  logic                 error_load;
  logic [7:0]           error_flags;
  logic                 output_free;
  logic                 issue;
  logic                 abort_issue;

  // header and body word decode
  // Mask bits of absent cores fall off here.
  assign header_mask   = word_data[HDR_MASK_LSB +: NUM_CORES];
  assign take          = word_valid & word_ready;
  assign body_take     = take & (state == BODY);
  assign last_by_count = items_left == '0;
  assign end_word      = word_last | last_by_count;
  assign item_word     = (packet_kind != KIND_PROGRAM) | high_half;
  assign region_end    = packet_kind[1] ? (&address) : (&address[7:0]);

  assign register_exists = (address <= 9'(REG_MODE))
                         | ((address >= 9'(REG_XAGU_A)) & (address < 9'(REG_COUNT)));
  assign in_range = ~beyond & ((packet_kind != KIND_CONTROL) | register_exists);
  assign new_item = item_word & in_range;

  always_comb begin
    case (state)
      HEADER:  word_ready = ~abort_pending;
      BODY:    word_ready = ~(new_item & hold_valid & stage_valid);
      DROP:    word_ready = 1'b1;
      default: word_ready = 1'b0;
    endcase
  end

  // packet state
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state        <= HEADER;
      beyond       <= 1'b0;
      high_half    <= 1'b0;
      length_error <= 1'b0;
      range_error  <= 1'b0;
    end else if (flush) begin
      state        <= HEADER;
      high_half    <= 1'b0;
      length_error <= 1'b0;
      range_error  <= 1'b0;
    end else begin
      case (state)
        HEADER: begin
          if (take) begin
            beyond       <= 1'b0;
            high_half    <= 1'b0;
            length_error <= word_last & (header_mask != '0);
            range_error  <= 1'b0;
            if (header_mask == '0) begin
              state <= word_last ? HEADER : DROP;
            end else begin
              state <= word_last ? FINISH : BODY;
            end
          end
        end
        BODY: begin
          if (take && !item_word) begin
            if (word_last) begin
              length_error <= 1'b1;
              state        <= FINISH;
            end else begin
              high_half <= 1'b1;
            end
          end else if (take) begin
            high_half  <= 1'b0;
            beyond     <= beyond | region_end;
            if (!in_range) begin
              range_error <= 1'b1;
            end
            if (word_last) begin
              state <= FINISH;
              if (!last_by_count) begin
                length_error <= 1'b1;
              end
            end else if (last_by_count) begin
              length_error <= 1'b1;
              state        <= DROP;
            end
          end
        end
        DROP: begin
          if (take && word_last) begin
            state <= FINISH;
          end
        end
        default: begin
          if (!hold_valid && !stage_valid) begin
            state <= HEADER;
          end
        end
      endcase
    end
  end

  // Header fields and the address and count, which move only with a header or an item word
  assign field_load = ~flush & take & ((state == HEADER) | ((state == BODY) & item_word));

  clock_gate u_field_gate (
    .clk     (clk),
    .enable  (field_load),
    .scan_en (scan_en),
    .gclk    (field_clk)
  );

  always_ff @(posedge field_clk or negedge rst_n) begin
    if (!rst_n) begin
      packet_kind <= KIND_XDATA;
      packet_mask <= '0;
      address     <= '0;
      items_left  <= '0;
    end else if (state == HEADER) begin
      packet_kind <= word_data[HDR_KIND_LSB +: 2];
      packet_mask <= header_mask;
      address     <= word_data[HDR_ADDR_LSB +: 9];
      items_left  <= word_data[HDR_COUNT_LSB +: HDR_COUNT_W];
    end else begin
      address     <= address + 9'd1;
      items_left  <= items_left - 10'd1;
    end
  end

  // low half of a program word
  clock_gate u_low_gate (
    .clk     (clk),
    .enable  (body_take & ~item_word),
    .scan_en (scan_en),
    .gclk    (low_clk)
  );

  always_ff @(posedge low_clk or negedge rst_n) begin
    if (!rst_n) begin
      low_word <= '0;
    end else begin
      low_word <= word_data;
    end
  end

  // hold register, one item of lookahead
  assign hold_move = hold_valid & ~stage_valid & (hold_final | (body_take & new_item));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hold_valid <= 1'b0;
      hold_final <= 1'b0;
    end else if (flush) begin
      hold_valid <= 1'b0;
      hold_final <= 1'b0;
    end else if (body_take && new_item) begin
      hold_valid <= 1'b1;
      hold_final <= end_word;
    end else begin
      if (hold_move) begin
        hold_valid <= 1'b0;
      end
      // the packet ended on a word that made no item
      if (body_take && (item_word ? end_word : word_last)) begin
        hold_final <= 1'b1;
      end
    end
  end

  // The wide registers of the hold, stage and bus registers are clocked only when they load, since
  // the router is otherwise idle while the cores run or are halted.
  clock_gate u_hold_gate (
    .clk     (clk),
    .enable  (body_take & new_item),
    .scan_en (scan_en),
    .gclk    (hold_clk)
  );

  always_ff @(posedge hold_clk or negedge rst_n) begin
    if (!rst_n) begin
      hold_addr <= '0;
      hold_data <= '0;
    end else begin
      hold_addr <= address;
      if (packet_kind == KIND_PROGRAM) begin
        hold_data <= {word_data, low_word};
      end else begin
        hold_data <= {32'd0, word_data};
      end
    end
  end

  // stage register
  // The slices' ready comes from the far columns, so it reaches only the stage and the bus
  // registers and stays out of the FIFO read.
  always_comb begin
    error_flags             = '0;
    error_flags[ERR_LENGTH] = length_error;
    error_flags[ERR_RANGE]  = range_error;
  end

  assign error_load = (state == FINISH) & ~hold_valid & ~stage_valid & (length_error | range_error);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid <= 1'b0;
    end else if (flush) begin
      stage_valid <= 1'b0;
    end else if (hold_move || error_load) begin
      stage_valid <= 1'b1;
    end else if (issue) begin
      stage_valid <= 1'b0;
    end
  end

  clock_gate u_stage_gate (
    .clk     (clk),
    .enable  (~flush & (hold_move | error_load)),
    .scan_en (scan_en),
    .gclk    (stage_clk)
  );

  always_ff @(posedge stage_clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_mask <= '0;
      stage_kind <= '0;
      stage_addr <= '0;
      stage_data <= '0;
      stage_last <= 1'b0;
    end else if (hold_move) begin
      stage_mask <= packet_mask;
      stage_kind <= {1'b0, packet_kind};
      stage_addr <= hold_addr;
      stage_data <= hold_data;
      stage_last <= hold_final;
    end else begin
      stage_mask <= packet_mask;
      stage_kind <= ITEM_ERROR;
      stage_addr <= '0;
      stage_data <= {56'd0, error_flags};
      stage_last <= 1'b1;
    end
  end

  // issue to the column slices
  // An item leaves only when every named slice is ready. A slice's ready falls only after it
  // takes an item, so every named slice takes this one on the next edge.
  assign output_free = item_valid == '0;
  assign issue       = stage_valid & output_free & (&(item_ready | ~stage_mask));
  assign abort_issue = (state == HEADER) & abort_pending & ~stage_valid & output_free & (&item_ready);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      item_valid <= '0;
    end else if (flush) begin
      item_valid <= '0;
    end else if (issue) begin
      item_valid <= stage_mask;
    end else if (abort_issue) begin
      item_valid <= '1;
    end else begin
      item_valid <= item_valid & ~item_ready;
    end
  end

  clock_gate u_item_gate (
    .clk     (clk),
    .enable  (~flush & (issue | abort_issue)),
    .scan_en (scan_en),
    .gclk    (item_clk)
  );

  always_ff @(posedge item_clk or negedge rst_n) begin
    if (!rst_n) begin
      item_kind <= '0;
      item_addr <= '0;
      item_data <= '0;
      item_last <= 1'b0;
    end else if (issue) begin
      item_kind <= stage_kind;
      item_addr <= stage_addr;
      item_data <= stage_data;
      item_last <= stage_last;
    end else begin
      item_kind <= ITEM_ABORT;
      item_addr <= '0;
      item_data <= '0;
      item_last <= 1'b1;
    end
  end

  // abort after a flush
  // Every core gets the abort, not only those that the dropped packet named, because an older
  // packet can still wait in a loader for a full half after the router has finished with it.
  // The flush that follows a core reset arms no abort, since that reset has emptied the loaders.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      abort_pending <= 1'b0;
      flush_delayed <= 1'b1;
    end else begin
      flush_delayed <= flush;
      if (flush) begin
        if (!flush_delayed) begin
          abort_pending <= 1'b1;
        end
      end else if (abort_issue) begin
        abort_pending <= 1'b0;
      end
    end
  end

endmodule
