// Control registers, run and halt state, error flags and the status word of one core.
// Register writes come from the loader, which only passes configuration while the
// core is halted. A halt word, a halt command or reset stops the core until a run
// command, and the sideband request holds it while high. A restart sets a one-cycle
// flush that empties the pipeline.
module core_regs
  import fluorite_pkg::*;
(
  input  logic            clk,
  input  logic            rst_n,

  // register writes from the loader
  input  logic            reg_write,
  input  logic [8:0]      reg_index,
  input  logic [31:0]     reg_data,

  input  logic [4:0]      error_set,
  input  logic            halt_req,
  input  logic            halt_done,
  input  logic [3:0]      half_full,

  // configuration
  output logic [8:0]      start_pc,
  output logic [4:0]      mode,
  output logic [3:0][8:0] xagu_start,
  output logic [3:0][8:0] xagu_step,
  output logic [3:0][8:0] xagu_jump,
  output logic [3:0][8:0] xagu_length,
  output logic [3:0][1:0] xagu_mode,
  output logic [3:0][8:0] yagu_start,
  output logic [3:0][8:0] yagu_step,
  output logic [3:0][8:0] yagu_jump,
  output logic [3:0][8:0] yagu_length,
  output logic [3:0][1:0] yagu_mode,

  // run and halt
  output logic            stopped,
  output logic            halt_active,
  output logic            halted,
  output logic            restart,
  output logic            flush,

  // errors and status
  output logic            error,
  output logic            status_request,
  output logic [31:0]     status_word
);

  logic       command;
  logic       do_clear;
  logic       do_status;
  logic       do_halt;
  logic       do_run;
  logic [4:0] error_flags;
  logic [4:0] flags_kept;
  logic [4:0] flags_next;

  // CMD, in the order clear errors, send status, halt, run
  assign command   = reg_write && reg_index == 9'(REG_CMD);
  assign do_clear  = command && reg_data[CMD_CLEAR_ERR];
  assign do_status = command && reg_data[CMD_STATUS];
  assign do_halt   = command && reg_data[CMD_HALT];
  assign do_run    = command && !reg_data[CMD_HALT] && (reg_data[CMD_RUN] || reg_data[CMD_RESTART]);
  assign restart   = do_run && reg_data[CMD_RESTART];

  assign flags_kept     = do_clear ? 5'd0 : error_flags;
  assign flags_next     = flags_kept | error_set;
  assign status_request = do_status || |(error_set & ~flags_kept);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      error_flags <= '0;
      error       <= 1'b0;
    end else begin
      error_flags <= flags_next;
      error       <= |flags_next;
    end
  end

  // A halt word that completes in the same cycle as a plain run command still
  // stops the core, because the run found it running. A restart in that cycle
  // starts the program again and leaves the core running.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stopped <= 1'b1;
      halted  <= 1'b1;
      flush   <= 1'b0;
    end else begin
      if (do_halt)
        stopped <= 1'b1;
      else if (restart)
        stopped <= 1'b0;
      else if (halt_done)
        stopped <= 1'b1;
      else if (do_run)
        stopped <= 1'b0;
      halted <= halt_active;
      flush  <= restart;
    end
  end

  assign halt_active = stopped || halt_req;

  // configuration registers
  logic [4:0] index;
  logic       low_index;

  assign index     = reg_index[4:0];
  assign low_index = reg_index[8:5] == 4'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start_pc    <= '0;
      mode        <= '0;
      xagu_start  <= '0;
      xagu_step   <= '0;
      xagu_jump   <= '0;
      xagu_length <= '0;
      xagu_mode   <= '0;
      yagu_start  <= '0;
      yagu_step   <= '0;
      yagu_jump   <= '0;
      yagu_length <= '0;
      yagu_mode   <= '0;
    end else if (reg_write && low_index) begin
      if (index == 5'(REG_START_PC))
        start_pc <= reg_data[8:0];
      if (index == 5'(REG_MODE))
        mode <= reg_data[4:0];
      for (int k = 0; k < 4; k++) begin
        if (index == 5'(REG_XAGU_A + k)) begin
          xagu_start[k] <= reg_data[8:0];
          xagu_step[k]  <= reg_data[17:9];
          xagu_jump[k]  <= reg_data[26:18];
        end
        if (index == 5'(REG_XAGU_B + k)) begin
          xagu_length[k] <= reg_data[8:0];
          xagu_mode[k]   <= reg_data[10:9];
        end
        if (index == 5'(REG_YAGU_A + k)) begin
          yagu_start[k] <= reg_data[8:0];
          yagu_step[k]  <= reg_data[17:9];
          yagu_jump[k]  <= reg_data[26:18];
        end
        if (index == 5'(REG_YAGU_B + k)) begin
          yagu_length[k] <= reg_data[8:0];
          yagu_mode[k]   <= reg_data[10:9];
        end
      end
    end
  end

  // status word
  assign status_word = {16'd0, 3'd0, error_flags, half_full, 1'b0, halt_req, halted, !stopped};

endmodule
