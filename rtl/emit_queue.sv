// Output queue of one core: 16 result words with end marks, and one status packet slot.
// A packet is closed by push_last, by its sixteenth word, or by a halt, which marks
// the last queued word as the end and the packet as truncated. Length and kind are
// kept at the first word of each packet. A packet is offered to the output merge
// only once it is closed, and stays offered until its last word has been popped.
// The word at the head of the offered packet waits in a register, so the merge
// takes one word a cycle from flops, and a status word is taken into that register.
// The entries and pointers sit behind clock gates that a push, a pop or a cut
// opens, so that an idle queue clocks only its offer flops.
module emit_queue
  import fluorite_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // pushes from stage W, with R a cycle later
  input  logic        push,
  input  logic        push_last,
  input  logic [31:0] result,
  output logic        full,

  input  logic        truncate,
  input  logic        status_request,
  input  logic [31:0] status_word,

  // output merge
  output logic        packet_valid,
  output logic [1:0]  packet_kind,
  output logic [4:0]  packet_length,
  output logic [31:0] word_data,
  output logic        word_last,
  input  logic        word_pop
);

  localparam int DEPTH = 16;

  logic [DEPTH-1:0][31:0] entry_data;
  logic [DEPTH-1:0]       entry_end;
  logic [DEPTH-1:0][4:0]  entry_length;
  logic [DEPTH-1:0]       entry_truncated;

  logic [3:0] head;
  logic [3:0] tail;
  logic [4:0] count;
  logic [4:0] closed;
  logic [3:0] open_length;
  logic [3:0] open_start;

  // offered packet
  logic       offer_status;
  logic       status_pending;

  assign full = count[4];

  // closing
  logic       cut;
  logic       push_start;
  logic       push_end;
  logic [4:0] push_length;
  logic [1:0] closes;
  logic       pop;
  logic       pop_end;

  assign cut         = truncate && open_length != 4'd0;
  assign push_start  = cut || open_length == 4'd0;
  assign push_end    = push_last || (!cut && open_length == 4'd15);
  assign push_length = push_start ? 5'd1 : {1'b0, open_length} + 5'd1;
  assign closes      = 2'(cut) + 2'(push && push_end);
  assign pop         = word_pop && packet_valid && !offer_status;
  assign pop_end     = pop && entry_end[head];

  // The slot is taken at the push and the word written on the next edge, from
  // R, which then holds this word's value. This keeps the packing network out of
  // the queue's input paths. A packet is offered no earlier than that write.
  logic       write_pending;
  logic [3:0] write_index;
  logic       pointer_clk;
  logic       mark_clk;

  clock_gate u_pointer_gate (
    .clk     (clk),
    .enable  (push || cut || write_pending || word_pop),
    .scan_en (scan_en),
    .gclk    (pointer_clk)
  );

  always_ff @(posedge pointer_clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pending <= 1'b0;
      write_index   <= '0;
      head          <= '0;
      tail          <= '0;
      count         <= '0;
      closed        <= '0;
      open_length   <= '0;
      open_start    <= '0;
    end else begin
      write_pending <= push;
      if (push) begin
        write_index <= tail;
        tail        <= tail + 4'd1;
        if (push_start)
          open_start <= tail;
      end

      if (push)
        open_length <= push_end ? 4'd0 : push_length[3:0];
      else if (cut)
        open_length <= 4'd0;

      if (pop)
        head <= head + 4'd1;

      count  <= count + 5'(push) - 5'(pop);
      closed <= closed + 5'(closes) - 5'(pop_end);
    end
  end

  // result words, one gate per entry
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic        data_clk;
    logic [31:0] data;

    clock_gate u_gate (
      .clk     (clk),
      .enable  (write_pending && write_index == 4'(i)),
      .scan_en (scan_en),
      .gclk    (data_clk)
    );

    always_ff @(posedge data_clk or negedge rst_n) begin
      if (!rst_n) begin
        data <= '0;
      end else begin
        data <= result;
      end
    end

    assign entry_data[i] = data;
  end

  // end marks, lengths and kinds
  clock_gate u_mark_gate (
    .clk     (clk),
    .enable  (push || cut),
    .scan_en (scan_en),
    .gclk    (mark_clk)
  );

  always_ff @(posedge mark_clk or negedge rst_n) begin
    if (!rst_n) begin
      entry_end       <= '0;
      entry_length    <= '0;
      entry_truncated <= '0;
    end else begin
      // a halt ends the open packet on its last queued word
      if (cut) begin
        entry_end[tail - 4'd1]      <= 1'b1;
        entry_length[open_start]    <= {1'b0, open_length};
        entry_truncated[open_start] <= 1'b1;
      end

      if (push) begin
        entry_end[tail] <= push_end;
        if (push_end) begin
          entry_length[push_start ? tail : open_start]    <= push_length;
          entry_truncated[push_start ? tail : open_start] <= 1'b0;
        end
      end
    end
  end

  // Status goes ahead of the result packets that are not offered yet. An
  // offered packet is kept until its last word is popped, so the merge can
  // take kind and length from it once.
  logic status_sent;
  logic request_late;

  assign status_sent = word_pop && packet_valid && offer_status;

  // The merge pops the status word a cycle after the edge that loaded it into
  // the head word register. A request on that edge (request_late) is not in the
  // word sent, so it stays pending for another packet, as does one in the cycle
  // of the pop.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      status_pending <= 1'b0;
      packet_valid   <= 1'b0;
      offer_status   <= 1'b0;
      packet_kind    <= OUT_RESULT;
      packet_length  <= '0;
    end else begin
      status_pending <= status_request || (status_sent ? request_late : status_pending);
      if (packet_valid) begin
        if (status_sent || pop_end)
          packet_valid <= 1'b0;
      end else if (status_pending) begin
        packet_valid  <= 1'b1;
        offer_status  <= 1'b1;
        packet_kind   <= OUT_STATUS;
        packet_length <= 5'd1;
      end else if (closed != 5'd0) begin
        packet_valid  <= 1'b1;
        offer_status  <= 1'b0;
        packet_kind   <= entry_truncated[head] ? OUT_TRUNCATED : OUT_RESULT;
        packet_length <= entry_length[head];
      end
    end
  end

  // Head word register. It holds the entry at the head, or the status word while
  // a status packet is offered, which it takes again on every edge until the pop.
  // An entry written on the same edge comes straight from R. Both candidate
  // entries are read ahead, so the pop from the merge only picks one of them.
  logic        status_next;
  logic        head_written;
  logic        after_written;
  logic [31:0] head_word;
  logic [31:0] after_word;
  logic        word_load;
  logic        word_clk;

  assign status_next   = packet_valid ? offer_status && !status_sent : status_pending;
  assign head_written  = write_pending && write_index == head;
  assign after_written = write_pending && write_index == head + 4'd1;
  assign head_word     = head_written ? result : entry_data[head];
  assign after_word    = after_written ? result : entry_data[head + 4'd1];
  assign word_load     = pop || status_sent || write_pending || status_next || (!packet_valid && closed != 5'd0);

  clock_gate u_word_gate (
    .clk     (clk),
    .enable  (word_load),
    .scan_en (scan_en),
    .gclk    (word_clk)
  );

  always_ff @(posedge word_clk or negedge rst_n) begin
    if (!rst_n) begin
      word_data    <= '0;
      word_last    <= 1'b0;
      request_late <= 1'b0;
    end else begin
      request_late <= status_request;
      if (status_next) begin
        word_data <= status_word;
        word_last <= 1'b1;
      end else begin
        word_data <= pop ? after_word : head_word;
        word_last <= pop ? entry_end[head + 4'd1] : entry_end[head];
      end
    end
  end

endmodule
