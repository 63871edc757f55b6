// Control registers, run and halt state, error flags and the status word of one core.
// Register writes come from the loader, which only passes configuration while the
// core is halted. CMD acts on the edge that the loader takes it, and configuration
// a cycle later, from the loader's registered index and data, so that each
// register's clock gate has an enable from flops. A halt word, a halt command or
// reset stops the core until a run command, and the sideband request holds it
// while high. A restart sets a one-cycle flush that empties the pipeline.
module core_regs
  import fluorite_pkg::*;
(
  input  logic            clk,
  input  logic            rst_n,
  input  logic            scan_en,

  // register writes from the loader
  input  logic            command_write,
  input  logic [4:0]      command_bits,
  input  logic            config_write,
  input  logic [8:0]      config_index,
  input  logic [26:0]     config_data,

  input  logic [4:0]      error_set,
  input  logic            saturation_set,
  input  logic            halt_req,
  input  logic            halt_done,
  input  logic [3:0]      half_full,
  input  logic [8:0]      fetch_pc,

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

  logic       do_clear;
  logic       do_status;
  logic       do_halt;
  logic       do_run;
  logic [4:0] error_flags;
  logic       saturated;
  logic [4:0] flags_kept;
  logic [4:0] flags_next;
  logic       status_command;

  // CMD, in the order clear errors, send status, halt, run
  assign do_clear  = command_write && command_bits[CMD_CLEAR_ERR];
  assign do_status = command_write && command_bits[CMD_STATUS];
  assign do_halt   = command_write && command_bits[CMD_HALT];
  assign do_run    = command_write && !command_bits[CMD_HALT] && (command_bits[CMD_RUN] || command_bits[CMD_RESTART]);
  assign restart   = do_run && command_bits[CMD_RESTART];

  assign flags_kept     = do_clear ? 5'd0 : error_flags;
  assign flags_next     = flags_kept | error_set;
  assign status_request = status_command || |(error_set & ~flags_kept);

  // The status request of a CMD write is raised in the cycle after the write. The write's halt or
  // run sets stopped on the write's edge, and halted follows on the next edge. A status word that
  // the output queue loads on that next edge is followed by a further packet, so the last word sent
  // shows every field after the write has acted.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      status_command <= 1'b0;
    end else begin
      status_command <= do_status;
    end
  end

  // SAT is sticky like the error flags, and a clamp at the edge of a clear leaves it set. It
  // requests no status packet and stays out of error.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      error_flags <= '0;
      error       <= 1'b0;
      saturated   <= 1'b0;
    end else begin
      error_flags <= flags_next;
      error       <= |flags_next;
      saturated   <= saturation_set || (saturated && !do_clear);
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

  // configuration registers, each on its own clock gate
  logic start_pc_clk;
  logic mode_clk;

  clock_gate u_start_pc_gate (
    .clk     (clk),
    .enable  (config_write && config_index == 9'(REG_START_PC)),
    .scan_en (scan_en),
    .gclk    (start_pc_clk)
  );

  always_ff @(posedge start_pc_clk or negedge rst_n) begin
    if (!rst_n) begin
      start_pc <= '0;
    end else begin
      start_pc <= config_data[8:0];
    end
  end

  clock_gate u_mode_gate (
    .clk     (clk),
    .enable  (config_write && config_index == 9'(REG_MODE)),
    .scan_en (scan_en),
    .gclk    (mode_clk)
  );

  always_ff @(posedge mode_clk or negedge rst_n) begin
    if (!rst_n) begin
      mode <= '0;
    end else begin
      mode <= config_data[4:0];
    end
  end

  // AGU registers A (start, step, jump) and B (length, mode) for each address register
  for (genvar k = 0; k < 4; k++) begin : g_agu
    logic       xa_clk;
    logic       xb_clk;
    logic       ya_clk;
    logic       yb_clk;
    logic [8:0] xa_start;
    logic [8:0] xa_step;
    logic [8:0] xa_jump;
    logic [8:0] xb_length;
    logic [1:0] xb_mode;
    logic [8:0] ya_start;
    logic [8:0] ya_step;
    logic [8:0] ya_jump;
    logic [8:0] yb_length;
    logic [1:0] yb_mode;

    clock_gate u_xa_gate (
      .clk     (clk),
      .enable  (config_write && config_index == 9'(REG_XAGU_A + k)),
      .scan_en (scan_en),
      .gclk    (xa_clk)
    );

    clock_gate u_xb_gate (
      .clk     (clk),
      .enable  (config_write && config_index == 9'(REG_XAGU_B + k)),
      .scan_en (scan_en),
      .gclk    (xb_clk)
    );

    clock_gate u_ya_gate (
      .clk     (clk),
      .enable  (config_write && config_index == 9'(REG_YAGU_A + k)),
      .scan_en (scan_en),
      .gclk    (ya_clk)
    );

    clock_gate u_yb_gate (
      .clk     (clk),
      .enable  (config_write && config_index == 9'(REG_YAGU_B + k)),
      .scan_en (scan_en),
      .gclk    (yb_clk)
    );

    always_ff @(posedge xa_clk or negedge rst_n) begin
      if (!rst_n) begin
        xa_start <= '0;
        xa_step  <= '0;
        xa_jump  <= '0;
      end else begin
        xa_start <= config_data[8:0];
        xa_step  <= config_data[17:9];
        xa_jump  <= config_data[26:18];
      end
    end

    always_ff @(posedge xb_clk or negedge rst_n) begin
      if (!rst_n) begin
        xb_length <= '0;
        xb_mode   <= '0;
      end else begin
        xb_length <= config_data[8:0];
        xb_mode   <= config_data[10:9];
      end
    end

    always_ff @(posedge ya_clk or negedge rst_n) begin
      if (!rst_n) begin
        ya_start <= '0;
        ya_step  <= '0;
        ya_jump  <= '0;
      end else begin
        ya_start <= config_data[8:0];
        ya_step  <= config_data[17:9];
        ya_jump  <= config_data[26:18];
      end
    end

    always_ff @(posedge yb_clk or negedge rst_n) begin
      if (!rst_n) begin
        yb_length <= '0;
        yb_mode   <= '0;
      end else begin
        yb_length <= config_data[8:0];
        yb_mode   <= config_data[10:9];
      end
    end

    assign xagu_start[k]  = xa_start;
    assign xagu_step[k]   = xa_step;
    assign xagu_jump[k]   = xa_jump;
    assign xagu_length[k] = xb_length;
    assign xagu_mode[k]   = xb_mode;
    assign yagu_start[k]  = ya_start;
    assign yagu_step[k]   = ya_step;
    assign yagu_jump[k]   = ya_jump;
    assign yagu_length[k] = yb_length;
    assign yagu_mode[k]   = yb_mode;
  end

  // status word
  assign status_word = {6'd0, saturated, fetch_pc, 3'd0, error_flags, half_full, 1'b0, halt_req, halted, !stopped};

endmodule
