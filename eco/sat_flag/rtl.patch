diff --git a/rtl/core_regs.sv b/rtl/core_regs.sv
index 700a80c..008e29f 100644
--- a/rtl/core_regs.sv
+++ b/rtl/core_regs.sv
@@ -20,6 +20,7 @@ module core_regs
   input  logic [26:0]     config_data,
 
   input  logic [4:0]      error_set,
+  input  logic            saturation_set,
   input  logic            halt_req,
   input  logic            halt_done,
   input  logic [3:0]      half_full,
@@ -57,6 +58,7 @@ module core_regs
   logic       do_halt;
   logic       do_run;
   logic [4:0] error_flags;
+  logic       saturated;
   logic [4:0] flags_kept;
   logic [4:0] flags_next;
 
@@ -71,13 +73,17 @@ module core_regs
   assign flags_next     = flags_kept | error_set;
   assign status_request = do_status || |(error_set & ~flags_kept);
 
+  // SAT is sticky like the error flags, and a clamp at the edge of a clear leaves it set. It
+  // requests no status packet and stays out of error.
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       error_flags <= '0;
       error       <= 1'b0;
+      saturated   <= 1'b0;
     end else begin
       error_flags <= flags_next;
       error       <= |flags_next;
+      saturated   <= saturation_set || (saturated && !do_clear);
     end
   end
 
@@ -241,6 +247,6 @@ module core_regs
   end
 
   // status word
-  assign status_word = {7'd0, fetch_pc, 3'd0, error_flags, half_full, 1'b0, halt_req, halted, !stopped};
+  assign status_word = {6'd0, saturated, fetch_pc, 3'd0, error_flags, half_full, 1'b0, halt_req, halted, !stopped};
 
 endmodule
diff --git a/rtl/dsp_core.sv b/rtl/dsp_core.sv
index 8bcadb8..edd0740 100644
--- a/rtl/dsp_core.sv
+++ b/rtl/dsp_core.sv
@@ -144,6 +144,8 @@ module dsp_core
   logic [39:0] alu_value;
   logic [31:0] result;
   logic [31:0] result_next_unused;
+  logic        clamped;
+  logic        saturation_set;
 
   // stall state
   logic hold;
@@ -458,6 +460,7 @@ module dsp_core
     .config_index   (data_addr),
     .config_data    (data_value[26:0]),
     .error_set      (error_set),
+    .saturation_set (saturation_set),
     .halt_req       (halt_req),
     .halt_done      (halt_done),
     .half_full      (half_full),
@@ -720,9 +723,14 @@ module dsp_core
     .acc2               (acc2),
     .acc3               (acc3),
     .result             (result),
-    .result_next        (result_next_unused)
+    .result_next        (result_next_unused),
+    .clamped            (clamped)
   );
 
+  // A pack held in W while the root clock is stopped has not happened yet, so only a pack that
+  // R takes sets SAT
+  assign saturation_set = root_enable && clamped;
+
   // output queue
   emit_queue u_emit_queue (
     .clk            (clk),
diff --git a/rtl/pack_net.sv b/rtl/pack_net.sv
index 3756566..342922f 100644
--- a/rtl/pack_net.sv
+++ b/rtl/pack_net.sv
@@ -17,7 +17,8 @@ module pack_net (
   input  logic [39:0] acc2,
   input  logic [39:0] acc3,
   output logic [31:0] result,
-  output logic [31:0] result_next
+  output logic [31:0] result_next,
+  output logic        clamped
 );
 
   import fluorite_pkg::*;
@@ -36,25 +37,24 @@ module pack_net (
     return shifted + 40'(padded[shift]);
   endfunction
 
+  // Whether a value fits the width of the packing operation, signed or unsigned
+  function automatic logic fits(logic [39:0] value, logic [1:0] op, logic unsigned_out);
+    case (op)
+      PACK_8:  return unsigned_out ? ~|value[39:8] : (&value[39:7] | ~|value[39:7]);
+      PACK_16: return unsigned_out ? ~|value[39:16] : (&value[39:15] | ~|value[39:15]);
+      default: return unsigned_out ? ~|value[39:32] : (&value[39:31] | ~|value[39:31]);
+    endcase
+  endfunction
+
   // Clamp to the width of the packing operation, signed or unsigned
   function automatic logic [31:0] clamp(logic [39:0] value, logic [1:0] op, logic unsigned_out);
-    logic fits;
     logic [31:0] limit;
     case (op)
-      PACK_8: begin
-        fits  = unsigned_out ? ~|value[39:8] : (&value[39:7] | ~|value[39:7]);
-        limit = unsigned_out ? 32'h0000_00ff : (value[39] ? 32'h0000_0080 : 32'h0000_007f);
-      end
-      PACK_16: begin
-        fits  = unsigned_out ? ~|value[39:16] : (&value[39:15] | ~|value[39:15]);
-        limit = unsigned_out ? 32'h0000_ffff : (value[39] ? 32'h0000_8000 : 32'h0000_7fff);
-      end
-      default: begin
-        fits  = unsigned_out ? ~|value[39:32] : (&value[39:31] | ~|value[39:31]);
-        limit = unsigned_out ? 32'hffff_ffff : (value[39] ? 32'h8000_0000 : 32'h7fff_ffff);
-      end
+      PACK_8:  limit = unsigned_out ? 32'h0000_00ff : (value[39] ? 32'h0000_0080 : 32'h0000_007f);
+      PACK_16: limit = unsigned_out ? 32'h0000_ffff : (value[39] ? 32'h0000_8000 : 32'h0000_7fff);
+      default: limit = unsigned_out ? 32'hffff_ffff : (value[39] ? 32'h8000_0000 : 32'h7fff_ffff);
     endcase
-    if (fits) begin
+    if (fits(value, op, unsigned_out)) begin
       return value[31:0];
     end
     if (unsigned_out && value[39]) begin
@@ -123,15 +123,22 @@ module pack_net (
     endcase
   end
 
-  // Round, shift and clamp
+  // Round, shift and clamp. Unused slots and PACK_NONE give zero slots, which always fit, so
+  // clamped stays low when no pack is done.
+  logic [39:0] rounded [4];
   logic [31:0] packed_slot [4];
+  logic [3:0]  slot_fits;
 
   always_comb begin
     for (int k = 0; k < 4; k++) begin
-      packed_slot[k] = clamp(round_shift(slot[k], w_shift), w_op, mode_pack_unsigned);
+      rounded[k]     = round_shift(slot[k], w_shift);
+      packed_slot[k] = clamp(rounded[k], w_op, mode_pack_unsigned);
+      slot_fits[k]   = fits(rounded[k], w_op, mode_pack_unsigned);
     end
   end
 
+  assign clamped = !(&slot_fits);
+
   // The packed word. R loads it only through its gate, so the no-pack case needs no hold path.
   logic [31:0] packed_word;
 
