// Shared encodings of Fluorite-DSP
package fluorite_pkg;

  // stream packet kinds (input header bits 31:30)
  localparam logic [1:0] KIND_XDATA   = 2'd0;
  localparam logic [1:0] KIND_YDATA   = 2'd1;
  localparam logic [1:0] KIND_PROGRAM = 2'd2;
  localparam logic [1:0] KIND_CONTROL = 2'd3;

  // output packet kinds (output header bits 31:30)
  localparam logic [1:0] OUT_RESULT    = 2'd0;
  localparam logic [1:0] OUT_TRUNCATED = 2'd1;
  localparam logic [1:0] OUT_STATUS    = 2'd2;

  // input header fields
  localparam int HDR_KIND_LSB  = 30;
  localparam int HDR_MASK_LSB  = 26;
  localparam int HDR_ADDR_LSB  = 17;
  localparam int HDR_COUNT_LSB = 0;
  localparam int HDR_COUNT_W   = 10;

  // control word fields, bit positions of the least significant bit
  localparam int CW_SEQ_OP      = 62;  // 2 bits
  localparam int CW_LOOP_LEN    = 56;  // 6 bits, body length - 1
  localparam int CW_LOOP_COUNT  = 48;  // 8 bits, passes - 1
  localparam int CW_XAGU_AR     = 46;  // 2 bits
  localparam int CW_XAGU_OP     = 44;  // 2 bits
  localparam int CW_XAGU_UPD    = 42;  // 2 bits
  localparam int CW_YAGU_AR     = 40;
  localparam int CW_YAGU_OP     = 38;
  localparam int CW_YAGU_UPD    = 36;
  localparam int CW_MAC0_OP     = 34;  // 2 bits
  localparam int CW_MAC0_ACC    = 33;  // 1 bit
  localparam int CW_MAC1_OP     = 31;
  localparam int CW_MAC1_ACC    = 30;
  localparam int CW_SWITCH      = 26;  // 4 bits
  localparam int CW_ALU_OP      = 22;  // 4 bits
  localparam int CW_ALU_D       = 20;  // 2 bits
  localparam int CW_ALU_B       = 18;  // 2 bits
  localparam int CW_ALU_LANES   = 16;  // 2 bits
  localparam int CW_ALU_SAT     = 15;  // 1 bit
  localparam int CW_PACK_OP     = 13;  // 2 bits
  localparam int CW_PACK_SRC    = 11;  // 2 bits
  localparam int CW_PACK_SHIFT  = 6;   // 5 bits
  localparam int CW_PUSH        = 5;
  localparam int CW_PUSH_LAST   = 4;
  localparam int CW_HALF_OP     = 2;   // 2 bits
  localparam int CW_HALF_SEL    = 0;   // 2 bits

  // sequencer operations
  localparam logic [1:0] SEQ_NONE = 2'd0;
  localparam logic [1:0] SEQ_LOOP = 2'd1;
  localparam logic [1:0] SEQ_HALT = 2'd2;

  // address generator operations and updates
  localparam logic [1:0] AGU_NONE  = 2'd0;
  localparam logic [1:0] AGU_READ0 = 2'd1;
  localparam logic [1:0] AGU_READ1 = 2'd2;
  localparam logic [1:0] AGU_WRITE = 2'd3;

  localparam logic [1:0] UPD_NONE   = 2'd0;
  localparam logic [1:0] UPD_STEP   = 2'd1;
  localparam logic [1:0] UPD_JUMP   = 2'd2;
  localparam logic [1:0] UPD_RELOAD = 2'd3;

  localparam logic [1:0] AGU_LINEAR  = 2'd0;
  localparam logic [1:0] AGU_MODULO  = 2'd1;
  localparam logic [1:0] AGU_BITREV  = 2'd2;

  // multiply-accumulate operations
  localparam logic [1:0] MAC_NONE = 2'd0;
  localparam logic [1:0] MAC_LOAD = 2'd1;
  localparam logic [1:0] MAC_ADD  = 2'd2;
  localparam logic [1:0] MAC_SUB  = 2'd3;

  // vector ALU operations
  localparam logic [3:0] ALU_NONE  = 4'd0;
  localparam logic [3:0] ALU_ADD   = 4'd1;
  localparam logic [3:0] ALU_SUB   = 4'd2;
  localparam logic [3:0] ALU_MIN   = 4'd3;
  localparam logic [3:0] ALU_MAX   = 4'd4;
  localparam logic [3:0] ALU_ABSD  = 4'd5;
  localparam logic [3:0] ALU_SAD   = 4'd6;
  localparam logic [3:0] ALU_MOVE  = 4'd7;
  localparam logic [3:0] ALU_CLEAR = 4'd8;
  localparam logic [3:0] ALU_LOADX = 4'd9;
  localparam logic [3:0] ALU_LOADY = 4'd10;
  localparam logic [3:0] ALU_NEG   = 4'd11;
  localparam logic [3:0] ALU_SHR   = 4'd12;
  localparam logic [3:0] ALU_ADDX  = 4'd13;
  localparam logic [3:0] ALU_SUBX  = 4'd14;
  localparam logic [3:0] ALU_ADDY  = 4'd15;

  localparam logic [1:0] LANES_40 = 2'd0;
  localparam logic [1:0] LANES_32 = 2'd1;
  localparam logic [1:0] LANES_16 = 2'd2;
  localparam logic [1:0] LANES_8  = 2'd3;

  // packing network operations
  localparam logic [1:0] PACK_NONE = 2'd0;
  localparam logic [1:0] PACK_16   = 2'd1;
  localparam logic [1:0] PACK_8    = 2'd2;
  localparam logic [1:0] PACK_32   = 2'd3;

  // half ownership operations and halves
  localparam logic [1:0] HALF_NONE    = 2'd0;
  localparam logic [1:0] HALF_RELEASE = 2'd1;
  localparam logic [1:0] HALF_CLAIM   = 2'd2;

  localparam logic [1:0] HALF_X0 = 2'd0;
  localparam logic [1:0] HALF_X1 = 2'd1;
  localparam logic [1:0] HALF_Y0 = 2'd2;
  localparam logic [1:0] HALF_Y1 = 2'd3;

  // MODE register bits
  localparam int MODE_MUL8     = 0;
  localparam int MODE_UNSIGNED = 1;
  localparam int MODE_Q15      = 2;
  localparam int MODE_LANES16  = 3;
  localparam int MODE_PACK_U   = 4;

  // CMD register bits
  localparam int CMD_RUN       = 0;
  localparam int CMD_RESTART   = 1;
  localparam int CMD_HALT      = 2;
  localparam int CMD_CLEAR_ERR = 3;
  localparam int CMD_STATUS    = 4;

  // register indices
  localparam int REG_CMD      = 0;
  localparam int REG_START_PC = 1;
  localparam int REG_MODE     = 2;
  localparam int REG_XAGU_A   = 8;   // 8..11, start, step, jump
  localparam int REG_XAGU_B   = 12;  // 12..15, length - 1 and mode
  localparam int REG_YAGU_A   = 16;
  localparam int REG_YAGU_B   = 20;
  localparam int REG_COUNT    = 24;

  // error flag bits (status word bits 15:8)
  localparam int ERR_RUNNING  = 0;  // configuration write to a running core
  localparam int ERR_HALTED   = 1;  // data for a full half of a halted core
  localparam int ERR_LENGTH   = 2;  // count and tlast disagree
  localparam int ERR_RANGE    = 3;  // address past the half, memory or register map
  localparam int ERR_LOOP     = 4;  // fifth nested loop

endpackage
