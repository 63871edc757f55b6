diff --git a/rtl/core_regs.sv b/rtl/core_regs.sv
index dd47f9e..700a80c 100644
--- a/rtl/core_regs.sv
+++ b/rtl/core_regs.sv
@@ -23,6 +23,7 @@ module core_regs
   input  logic            halt_req,
   input  logic            halt_done,
   input  logic [3:0]      half_full,
+  input  logic [8:0]      fetch_pc,
 
   // configuration
   output logic [8:0]      start_pc,
@@ -240,6 +241,6 @@ module core_regs
   end
 
   // status word
-  assign status_word = {16'd0, 3'd0, error_flags, half_full, 1'b0, halt_req, halted, !stopped};
+  assign status_word = {7'd0, fetch_pc, 3'd0, error_flags, half_full, 1'b0, halt_req, halted, !stopped};
 
 endmodule
diff --git a/rtl/dsp_core.sv b/rtl/dsp_core.sv
index 88518c5..8bcadb8 100644
--- a/rtl/dsp_core.sv
+++ b/rtl/dsp_core.sv
@@ -461,6 +461,7 @@ module dsp_core
     .halt_req       (halt_req),
     .halt_done      (halt_done),
     .half_full      (half_full),
+    .fetch_pc       (fetch_addr),
     .start_pc       (start_pc),
     .mode           (mode),
     .xagu_start     (xagu_start),
