diff --git a/tb/fluorite_tb.sv b/tb/fluorite_tb.sv
index c4cf180..63dd55d 100644
--- a/tb/fluorite_tb.sv
+++ b/tb/fluorite_tb.sv
@@ -1,5 +1,10 @@
 `timescale 1ns/1ps
 
+// Folder of the vector files, from the folder that the simulator runs in
+`ifndef FLUORITE_VECTORS
+`define FLUORITE_VECTORS "tb/vectors"
+`endif
+
 // Self-checking top-level testbench of Fluorite-DSP
 module fluorite_tb;
 
@@ -745,8 +750,8 @@ module fluorite_tb;
     end
 
     if (kind == OUT_STATUS && out_body.size() == 1) begin
-      if (out_body[0][31:25] != 7'd0) begin
-        fail($sformatf("core %0d status word %h has bits 31:25 set", core, out_body[0]));
+      if (out_body[0][31:26] != 6'd0) begin
+        fail($sformatf("core %0d status word %h has bits 31:26 set", core, out_body[0]));
       end
       if (out_body[0][15:8] != 8'd0 && edges_since_error > 32) begin
         fail($sformatf("core %0d status word %h reports error flags, sb_error low for %0d edges",
@@ -976,7 +981,7 @@ module fluorite_tb;
     bit          at_header;
     logic [35:0] line;
     stream_word_t word;
-    path = {"tb/vectors/", case_name, "/stream.hex"};
+    path = {`FLUORITE_VECTORS, "/", case_name, "/stream.hex"};
     read_vectors(path);
     length = vector_length(path, 1'b1);
     at_header = 1'b1;
@@ -1020,7 +1025,7 @@ module fluorite_tb;
     int           status_packets;
     logic [35:0]  line;
     expect_word_t word;
-    path = {"tb/vectors/", case_name, "/expect.hex"};
+    path = {`FLUORITE_VECTORS, "/", case_name, "/expect.hex"};
     read_vectors(path);
     length = vector_length(path, 1'b0);
     at_header = 1'b1;
@@ -1965,12 +1970,13 @@ module fluorite_tb;
     quiet_period(400);
   endtask
 
-  // program counter in the status word
+  // streams with cues: the program counter and the saturation flag in the status word
 
-  // The status_pc stream holds cues for the testbench in control packets for no core, which
-  // the router drops. A cue's body is the cue word (mark, action and core), a status word and
-  // its compare mask. For CUE_ERRORS, bit 0 of the status word allows error flags from there on.
-  // Cues are not sent.
+  // The status_pc and saturation streams hold cues for the testbench in control packets for no
+  // core, which the router drops. A cue's body is the cue word (mark, action and core), a status
+  // word and its compare mask. For CUE_ERRORS, bit 0 of the status word allows error flags from
+  // there on. CUE_RESET pulses core_rst_n and sends the next words as soon as the input reopens.
+  // A cue waits long enough for a FIR of two blocks to end. Cues are not sent.
   localparam logic [15:0] CUE_MARK       = 16'h5E5C;
   localparam int          CUE_STATUS     = 1;
   localparam int          CUE_RUNNING    = 2;
@@ -1978,7 +1984,8 @@ module fluorite_tb;
   localparam int          CUE_HOLD       = 4;
   localparam int          CUE_FREE       = 5;
   localparam int          CUE_ERRORS     = 6;
-  localparam int          CUE_WAIT_EDGES = 5000;
+  localparam int          CUE_RESET      = 7;
+  localparam int          CUE_WAIT_EDGES = 40000;
 
   function automatic bit is_cue(stream_word_t packet [$]);
     return packet.size() == 4 && packet[0].data[31:30] == KIND_CONTROL && packet[0].data[29:26] == 4'd0
@@ -2011,7 +2018,8 @@ module fluorite_tb;
       fail($sformatf("cue %h names core %0d", cue, core));
       finish_run();
     end
-    wait_input_taken("status_pc");
+    wait_input_taken(test_name);
+    source_no_gaps = 1'b0;
     case (action)
       CUE_STATUS: begin
         expect_status_packet(core, data, care);
@@ -2036,6 +2044,11 @@ module fluorite_tb;
           errors_forbidden = 1'b1;
         end
       end
+      CUE_RESET: begin
+        pulse_core_reset(40.0);
+        wait_input_closed({test_name, ", core reset"});
+        source_no_gaps = 1'b1;
+      end
       default: begin
         fail($sformatf("unknown cue %h", cue));
         finish_run();
@@ -2043,7 +2056,7 @@ module fluorite_tb;
     endcase
   endtask
 
-  task automatic run_status_pc();
+  task automatic run_cued_case(string case_name);
     stream_word_t script [$];
     stream_word_t packet [$];
     int           cues;
@@ -2053,11 +2066,11 @@ module fluorite_tb;
     compare_mode     = MODE_WORDS;
     errors_forbidden = 1'b1;
 
-    // The model marks every status packet of this stream don't-care, so they are left out and
+    // The model marks every status packet of these streams don't-care, so they are left out and
     // the cues give the status words instead.
     status_loose = 1'b1;
-    load_stream("status_pc");
-    load_expect("status_pc");
+    load_stream(case_name);
+    load_expect(case_name);
     status_loose = 1'b0;
     script = send_queue;
     send_queue.delete();
@@ -2078,11 +2091,15 @@ module fluorite_tb;
         end
       end
     end
-    wait_until_done("status_pc");
+    wait_until_done(case_name);
     note($sformatf("%0d cues", cues));
     if (cues == 0) begin
-      fail("the status_pc stream holds no cue");
+      fail($sformatf("the %s stream holds no cue", case_name));
     end
+  endtask
+
+  task automatic run_status_pc();
+    run_cued_case("status_pc");
 
     // a core reset clears the program counter
     pulse_core_reset(40.0);
@@ -2162,6 +2179,11 @@ module fluorite_tb;
         "core_reset": run_core_reset();
         "stream_reset": run_stream_reset();
         "status_pc": run_status_pc();
+        "saturation": begin
+          run_cued_case("saturation");
+          quiet_period(400);
+        end
+        "saturation_status": run_vector_case("saturation_status");
         default: fail($sformatf("unknown run %s", test_name));
       endcase
     end
