diff --git a/tb/fluorite_tb.sv b/tb/fluorite_tb.sv
index a7897f4..d449a17 100644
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
 
@@ -48,12 +53,13 @@ module fluorite_tb;
   logic [NUM_CORES-1:0] random_halt   = '0;
   logic [NUM_CORES-1:0] scenario_halt = '0;
   logic [NUM_CORES-1:0] sideband_halt = '0;
+  logic [NUM_CORES-1:0] cue_halt      = '0;
   logic [NUM_CORES-1:0] sb_halt_req;
   logic [NUM_CORES-1:0] sb_halted;
   logic                 sb_error;
   logic [15:0]          scan_out;
 
-  assign sb_halt_req = random_halt | scenario_halt | sideband_halt;
+  assign sb_halt_req = random_halt | scenario_halt | sideband_halt | cue_halt;
 
   fluorite dut (
     .stream_clk    (stream_clk),
@@ -744,8 +750,8 @@ module fluorite_tb;
     end
 
     if (kind == OUT_STATUS && out_body.size() == 1) begin
-      if (out_body[0][31:16] != 16'd0) begin
-        fail($sformatf("core %0d status word %h has bits 31:16 set", core, out_body[0]));
+      if (out_body[0][31:25] != 7'd0) begin
+        fail($sformatf("core %0d status word %h has bits 31:25 set", core, out_body[0]));
       end
       if (out_body[0][15:8] != 8'd0 && edges_since_error > 32) begin
         fail($sformatf("core %0d status word %h reports error flags, sb_error low for %0d edges",
@@ -975,7 +981,7 @@ module fluorite_tb;
     bit          at_header;
     logic [35:0] line;
     stream_word_t word;
-    path = {"tb/vectors/", case_name, "/stream.hex"};
+    path = {`FLUORITE_VECTORS, "/", case_name, "/stream.hex"};
     read_vectors(path);
     length = vector_length(path, 1'b1);
     at_header = 1'b1;
@@ -1019,7 +1025,7 @@ module fluorite_tb;
     int           status_packets;
     logic [35:0]  line;
     expect_word_t word;
-    path = {"tb/vectors/", case_name, "/expect.hex"};
+    path = {`FLUORITE_VECTORS, "/", case_name, "/expect.hex"};
     read_vectors(path);
     length = vector_length(path, 1'b0);
     at_header = 1'b1;
@@ -1619,9 +1625,10 @@ module fluorite_tb;
       fail($sformatf("no program packet to address %0d, so no sideband halt in the middle of one", SIDEBAND_ADDRESS));
     end
 
+    // the program counter (bits 24:16) is where the last stream left each core, so it is not compared
     compare_mode = MODE_WORDS;
     for (int core = 0; core < NUM_CORES; core++) begin
-      expect_status_packet(core, 32'd0, 32'hFFFF_FF04);
+      expect_status_packet(core, 32'd0, 32'hFE00_FF04);
     end
     body.push_back(32'((1 << CMD_CLEAR_ERR) | (1 << CMD_STATUS)));
     queue_packet(input_header(KIND_CONTROL, ALL_CORES, REG_CMD, 1), body, 16'd0);
@@ -1722,8 +1729,8 @@ module fluorite_tb;
     stream_rst_n = 1'b1;
   endtask
 
-  // after a core reset: the input must flush, then take the status command as a header
-  task automatic recover_from_core_reset(string what);
+  // a core reset flushes the input, so a word offered before it closes may be lost
+  task automatic wait_input_closed(string what);
     int low_edges;
     int edges;
     low_edges = 0;
@@ -1737,6 +1744,11 @@ module fluorite_tb;
         break;
       end
     end
+  endtask
+
+  // after a core reset: the input must flush, then take the status command as a header
+  task automatic recover_from_core_reset(string what);
+    wait_input_closed(what);
     source_no_gaps = 1'b1;
     queue_status_command(1'b0);
     source_hold = 1'b0;
@@ -1847,8 +1859,9 @@ module fluorite_tb;
   function automatic void prepare_stream_reset(string what);
     note(what);
     mark_slots_at_risk();
+    // the program counter (bits 24:16) of a running core depends on timing
     for (int core = 0; core < NUM_CORES; core++) begin
-      expect_status_packet(core, 32'(1 << STATUS_RUNNING), 32'hFFFF_FF07);
+      expect_status_packet(core, 32'(1 << STATUS_RUNNING), 32'hFE00_FF07);
     end
   endfunction
 
@@ -1957,8 +1970,129 @@ module fluorite_tb;
     quiet_period(400);
   endtask
 
+  // program counter in the status word
+
+  // The status_pc stream holds cues for the testbench in control packets for no core, which
+  // the router drops. A cue's body is the cue word (mark, action and core), a status word and
+  // its compare mask. Cues are not sent.
+  localparam logic [15:0] CUE_MARK       = 16'h5E5C;
+  localparam int          CUE_STATUS     = 1;
+  localparam int          CUE_RUNNING    = 2;
+  localparam int          CUE_HALTED     = 3;
+  localparam int          CUE_HOLD       = 4;
+  localparam int          CUE_FREE       = 5;
+  localparam int          CUE_WAIT_EDGES = 5000;
+
+  function automatic bit is_cue(stream_word_t packet [$]);
+    return packet.size() == 4 && packet[0].data[31:30] == KIND_CONTROL && packet[0].data[29:26] == 4'd0
+           && packet[1].data[31:16] == CUE_MARK;
+  endfunction
+
+  task automatic wait_for_cue(int action, int core);
+    repeat (CUE_WAIT_EDGES) begin
+      @(posedge core_clk);
+      case (action)
+        CUE_STATUS: if (store_size(STORE_STATUS, core) == 0) return;
+        CUE_RUNNING: if (!sb_halted[core]) return;
+        default: if (sb_halted[core]) return;
+      endcase
+    end
+    fail($sformatf("core %0d: cue %0d not met within %0d core edges;%s", core, action, CUE_WAIT_EDGES,
+                   outstanding_text()));
+    finish_run();
+  endtask
+
+  // Each cue acts once the words before it are taken. A status cue also waits for its packet,
+  // so that no later word can change the status before it is sent.
+  task automatic act_on_cue(logic [31:0] cue, logic [31:0] data, logic [31:0] care);
+    int action;
+    int core;
+    action = int'(cue[15:8]);
+    core   = int'(cue[7:0]);
+    if (core >= NUM_CORES) begin
+      fail($sformatf("cue %h names core %0d", cue, core));
+      finish_run();
+    end
+    wait_input_taken("status_pc");
+    case (action)
+      CUE_STATUS: begin
+        expect_status_packet(core, data, care);
+        wait_for_cue(action, core);
+      end
+      CUE_RUNNING, CUE_HALTED: wait_for_cue(action, core);
+      CUE_HOLD: begin
+        @(posedge core_clk);
+        cue_halt[core] <= 1'b1;
+      end
+      CUE_FREE: begin
+        @(posedge core_clk);
+        cue_halt[core] <= 1'b0;
+      end
+      default: begin
+        fail($sformatf("unknown cue %h", cue));
+        finish_run();
+      end
+    endcase
+  endtask
+
+  task automatic run_status_pc();
+    stream_word_t script [$];
+    stream_word_t packet [$];
+    int           cues;
+
+    source_gap_pct   = 10;
+    sink_ready_pct   = 90;
+    compare_mode     = MODE_WORDS;
+    errors_forbidden = 1'b1;
+
+    // The model marks every status packet of this stream don't-care, so they are left out and
+    // the cues give the status words instead.
+    status_loose = 1'b1;
+    load_stream("status_pc");
+    load_expect("status_pc");
+    status_loose = 1'b0;
+    script = send_queue;
+    send_queue.delete();
+
+    power_on_reset();
+    cues = 0;
+    while (script.size() != 0) begin
+      packet.delete();
+      do begin
+        packet.push_back(script.pop_front());
+      end while (!packet[packet.size() - 1].last && script.size() != 0);
+      if (is_cue(packet)) begin
+        act_on_cue(packet[1].data, packet[2].data, packet[3].data);
+        cues++;
+      end else begin
+        foreach (packet[index]) begin
+          send_queue.push_back(packet[index]);
+        end
+      end
+    end
+    wait_until_done("status_pc");
+    note($sformatf("%0d cues", cues));
+    if (cues == 0) begin
+      fail("the status_pc stream holds no cue");
+    end
+
+    // a core reset clears the program counter
+    pulse_core_reset(40.0);
+    wait_input_closed("status_pc, core reset");
+    for (int core = 0; core < NUM_CORES; core++) begin
+      expect_status_packet(core, 32'(1 << STATUS_HALTED), '1);
+    end
+    queue_status_command(1'b0);
+    wait_until_done("status_pc, status after a core reset");
+    quiet_period(400);
+  endtask
+
   // main
 
+  string run_names;
+  string run_list [$];
+  int    name_start;
+
   initial begin
     fork
       begin
@@ -1978,6 +2112,7 @@ module fluorite_tb;
       $display("BENCH FAIL");
       $finish;
     end
+    run_names = test_name;
     void'($value$plusargs("seed=%d", seed));
     source_random  = xorshift(seed ^ 32'h5EED_0001);
     sink_random    = xorshift(seed ^ 32'h5EED_0002);
@@ -1986,30 +2121,44 @@ module fluorite_tb;
     note($sformatf("%s, seed %0d, core clock %0.3f ns, stream clock %0.3f ns", test_name, seed, core_period,
                    STREAM_PERIOD));
 
-    case (test_name)
-      "workload": run_workload();
-      "partial": run_partial();
-      "idle": run_idle();
-      "units": begin
-        source_gap_pct = 20;
-        sink_ready_pct = 80;
-        run_vector_case("units");
-      end
-      "startup": run_vector_case("startup");
-      "halts": run_halts();
-      "stalls": run_stalls();
-      "halves": begin
-        source_gap_pct = 25;
-        sink_ready_pct = 75;
-        run_vector_case("halves");
-      end
-      "errors": run_errors();
-      "backpressure": run_backpressure();
-      "core_reset": run_core_reset();
-      "stream_reset": run_stream_reset();
-      default: fail($sformatf("unknown run %s", test_name));
-    endcase
+    // +test=A,B runs A and then B, each from reset
+    name_start = 0;
+    for (int index = 0; index <= run_names.len(); index++) begin
+      if (index == run_names.len() || run_names[index] == ",") begin
+        run_list.push_back(run_names.substr(name_start, index - 1));
+        name_start = index + 1;
+      end
+    end
+
+    foreach (run_list[n]) begin
+      test_name = run_list[n];
+      case (test_name)
+        "workload": run_workload();
+        "partial": run_partial();
+        "idle": run_idle();
+        "units": begin
+          source_gap_pct = 20;
+          sink_ready_pct = 80;
+          run_vector_case("units");
+        end
+        "startup": run_vector_case("startup");
+        "halts": run_halts();
+        "stalls": run_stalls();
+        "halves": begin
+          source_gap_pct = 25;
+          sink_ready_pct = 75;
+          run_vector_case("halves");
+        end
+        "errors": run_errors();
+        "backpressure": run_backpressure();
+        "core_reset": run_core_reset();
+        "stream_reset": run_stream_reset();
+        "status_pc": run_status_pc();
+        default: fail($sformatf("unknown run %s", test_name));
+      endcase
+    end
 
+    test_name = run_names;
     finish_run();
   end
 
