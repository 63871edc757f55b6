// Testbench types and packet encoders
package fluorite_tb_pkg;

  import fluorite_pkg::*;

  // input stream word, with the bench's packet tag (0 when untracked)
  typedef struct packed {
    logic [15:0] tag;
    logic        last;
    logic [31:0] data;
  } stream_word_t;

  // expected output word, compared only where care is set
  typedef struct packed {
    logic        last;
    logic [31:0] data;
    logic [31:0] care;
  } expect_word_t;

  // vector file lines: flags in bits 35:32, data in 31:0
  localparam int FLAG_LAST      = 32;
  localparam int FLAG_DONT_CARE = 33;
  localparam int FLAG_UNUSED    = 34;
  localparam int FLAG_END       = 35;

  // a don't-care header still has its kind and core compared
  localparam logic [31:0] HEADER_ID_CARE = 32'hF000_0000;

  // status word
  localparam int STATUS_RUNNING = 0;
  localparam int STATUS_HALTED  = 1;

  // output header fields
  localparam logic [31:0] OUT_HEADER_ZERO = 32'h0FFF_FFE0;

  function automatic logic [31:0] xorshift(logic [31:0] state);
    logic [31:0] value;
    value = (state == 32'd0) ? 32'h2545_F491 : state;
    value = value ^ (value << 13);
    value = value ^ (value >> 17);
    value = value ^ (value << 5);
    return value;
  endfunction

  function automatic logic [31:0] input_header(logic [1:0] kind, logic [3:0] mask, int address, int items);
    logic [31:0] header;
    header = '0;
    header[31:30] = kind;
    header[29:26] = mask;
    header[25:17] = address[8:0];
    header[9:0]   = 10'(items - 1);
    return header;
  endfunction

  function automatic logic [31:0] output_header(logic [1:0] kind, int core, int length);
    logic [31:0] header;
    header = '0;
    header[31:30] = kind;
    header[29:28] = core[1:0];
    header[4:0]   = length[4:0];
    return header;
  endfunction

  // control words
  function automatic logic [63:0] cw_loop(int body_words, int passes);
    logic [63:0] word;
    word = '0;
    word[CW_SEQ_OP +: 2]     = SEQ_LOOP;
    word[CW_LOOP_LEN +: 6]   = 6'(body_words - 1);
    word[CW_LOOP_COUNT +: 8] = 8'(passes - 1);
    return word;
  endfunction

  function automatic logic [63:0] cw_halt();
    logic [63:0] word;
    word = '0;
    word[CW_SEQ_OP +: 2] = SEQ_HALT;
    return word;
  endfunction

  // read the half's memory through an address register, copy the word through A0 and push it
  // as one 32-bit result
  function automatic logic [63:0] cw_echo(int address_register, logic [1:0] update, logic end_packet,
                                          logic release_half, logic [1:0] half);
    logic [63:0] word;
    word = '0;
    if (half[1]) begin
      word[CW_YAGU_AR +: 2]  = 2'(address_register);
      word[CW_YAGU_OP +: 2]  = AGU_READ0;
      word[CW_YAGU_UPD +: 2] = update;
      word[CW_ALU_OP +: 4]   = ALU_LOADY;
    end else begin
      word[CW_XAGU_AR +: 2]  = 2'(address_register);
      word[CW_XAGU_OP +: 2]  = AGU_READ0;
      word[CW_XAGU_UPD +: 2] = update;
      word[CW_ALU_OP +: 4]   = ALU_LOADX;
    end
    word[CW_ALU_D +: 2]    = 2'd0;
    word[CW_ALU_LANES +: 2] = LANES_40;
    word[CW_PACK_OP +: 2]  = PACK_32;
    word[CW_PACK_SRC +: 2] = 2'd0;
    word[CW_PUSH]          = 1'b1;
    word[CW_PUSH_LAST]     = end_packet;
    if (release_half) begin
      word[CW_HALF_OP +: 2]  = HALF_RELEASE;
      word[CW_HALF_SEL +: 2] = half;
    end
    return word;
  endfunction

  // AGU A register: start, step, jump
  function automatic logic [31:0] agu_start_step(int start, int step);
    logic [31:0] value;
    value = '0;
    value[8:0]  = start[8:0];
    value[17:9] = step[8:0];
    return value;
  endfunction

endpackage
