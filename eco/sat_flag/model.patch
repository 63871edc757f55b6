diff --git a/model/fluorite_model.c b/model/fluorite_model.c
index 8947eb1..28ae4b7 100644
--- a/model/fluorite_model.c
+++ b/model/fluorite_model.c
@@ -117,6 +117,8 @@ typedef struct {
   int held;
   unsigned errors;
   int status_pending;
+  int saturated;
+  int clamp_edge;
 
   uint32_t open_words[16];
   int open_count;
@@ -224,6 +226,7 @@ static uint32_t status_word(const core_t *core)
       word |= 1u << (4 + n);
   word |= (core->errors & 0xff) << 8;
   word |= (core->fetch_address & 511) << 16;
+  word |= core->saturated ? 1u << 25 : 0u;
   return word;
 }
 
@@ -541,6 +544,8 @@ static void core_cycle(core_t *core)
   int wait;
   int n;
 
+  /* a clamp in the cycle before counts for a command delivered now (below) */
+  core->clamp_edge = 0;
   if (core->stopped || core->held)
     return;
   core->cycles++;
@@ -549,9 +554,15 @@ static void core_cycle(core_t *core)
   word = &core->pipe[7];
   if (word->valid) {
     uint64_t cw = word->cw;
-    if (CW_PACK_OP(cw))
+    if (CW_PACK_OP(cw)) {
       core->r = pack_execute((int)CW_PACK_OP(cw), (int)CW_PACK_SRC(cw), (int)CW_PACK_SHIFT(cw),
                              core->acc, core->mode);
+      if (pack_clamps((int)CW_PACK_OP(cw), (int)CW_PACK_SRC(cw), (int)CW_PACK_SHIFT(cw), core->acc,
+                      core->mode)) {
+        core->saturated = 1;
+        core->clamp_edge = 1;
+      }
+    }
     if (CW_PUSH(cw))
       push_word(core, core->r, (int)CW_PUSH_LAST(cw));
     if (word->halts) {
@@ -670,10 +681,15 @@ static void core_reset(core_t *core, int index)
 
 /* ---------------------------------------------------------------- configuration */
 
+/* A command delivered after a core cycle acts at the edge that ends it, as a halt shows: the
+   word at W in that cycle completes. A clamp there therefore meets a clear errors command at
+   the same edge, and SAT stays set. */
 static void write_command(core_t *core, uint32_t value)
 {
-  if (value & 8)
+  if (value & 8) {
     core->errors = 0;
+    core->saturated = core->clamp_edge;
+  }
   if (value & 16)
     core->status_pending = 1;
   if (value & 4) {
diff --git a/model/test_model.py b/model/test_model.py
index 837dbb3..ebf387e 100644
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -139,17 +139,20 @@ class StatusWord(unittest.TestCase):
         return [(kind, body, dontcare) for kind, body, dontcare in packets
                 if kind == streamlib.OUT_STATUS]
 
-    def halted_status(self, source, start_pc=0):
+    def halted_stream(self, source, start_pc=0, value=1):
         """A second packet for the full X0 waits while the core runs and is dropped once it
         has halted, with error HALTED."""
         words, _ = fasm.assemble(source)
         stream = streamlib.Stream(1)
-        stream.data(1, "x", 0, [1])
+        stream.data(1, "x", 0, [value])
         stream.program(1, words)
         stream.regs(1, streamlib.REG_START_PC, [start_pc])
         stream.cmd(1, streamlib.RUN | streamlib.RESTART)
         stream.data(1, "x", 0, [2])
-        (_, body, dontcare), = self.statuses(stream)
+        return stream
+
+    def halted_status(self, source, start_pc=0, value=1):
+        (_, body, dontcare), = self.statuses(self.halted_stream(source, start_pc, value))
         self.assertFalse(dontcare)
         return body[0]
 
@@ -179,6 +182,24 @@ class StatusWord(unittest.TestCase):
         self.assertEqual(self.statuses(stream),
                          [(streamlib.OUT_STATUS, [(10 << 16) | 0x1002], False)])
 
+    def test_saturation(self):
+        # SAT (bit 25) after a pack that clamps, and not after one that fits
+        program = "x read0 ar0 | alu loadx a0\nnop\npack8 0 0\nhalt"
+        stopped = (5 << 16) | self.HALTED
+        self.assertEqual(self.halted_status(program, value=127), stopped)
+        self.assertEqual(self.halted_status(program, value=128), stopped | (1 << 25))
+        self.assertEqual(self.halted_status(program, value=-128), stopped)
+        self.assertEqual(self.halted_status(program, value=-129), stopped | (1 << 25))
+
+    def test_saturation_cleared(self):
+        # The lazy schedule sends its one status packet at the end, after the clear, and the
+        # eager one before it, so the packet is don't-care and the lazy word is read.
+        stream = self.halted_stream("x read0 ar0 | alu loadx a0\nnop\npack16 0 0\nhalt", value=1 << 20)
+        stream.cmd(1, streamlib.CLEAR_ERRORS)
+        (_, body, dontcare), = self.statuses(stream)
+        self.assertTrue(dontcare)
+        self.assertEqual(body[0], (5 << 16) | 0x012)
+
 
 class Sideband(unittest.TestCase):
     """Cues in the stream hold and free a core as sb_halt_req does."""
diff --git a/model/unit_test.c b/model/unit_test.c
index aa92975..9bbae8b 100644
--- a/model/unit_test.c
+++ b/model/unit_test.c
@@ -137,6 +137,16 @@ static void packing(void)
          0xffffffff);
   expect("pack 8 src1 shift", pack_execute(PACK_8, 1, 1, lanes, 0), 0x7f807f81);
   expect("pack 8 src2", pack_execute(PACK_8, 2, 0, acc, 0), 0xfe80fffd);
+
+  expect("clamp 32 at the limit", pack_clamps(PACK_32, 2, 0, acc, 0), 0);
+  expect("clamp 32 unsigned shifted", pack_clamps(PACK_32, 2, 1, acc, MODE_PACK_U), 0);
+  expect("clamp 16 src0", pack_clamps(PACK_16, 0, 0, acc, 0), 1);
+  expect("clamp 16 src2 shifted", pack_clamps(PACK_16, 2, 4, acc, 0), 0);
+  expect("clamp 16 unsigned negative", pack_clamps(PACK_16, 1, 0, acc, MODE_PACK_U), 1);
+  expect("clamp 8 src1 lanes", pack_clamps(PACK_8, 1, 0, lanes, MODE_UNSIGNED), 1);
+  expect("clamp 8 src3 shifted", pack_clamps(PACK_8, 3, 16, acc, 0), 1);
+  expect("clamp 32 others unused", pack_clamps(PACK_32, 0, 16, acc, 0), 0);
+  expect("clamp none", pack_clamps(PACK_NONE, 0, 0, acc, 0), 0);
 }
 
 static void operands(void)
diff --git a/model/units.c b/model/units.c
index ec00bb1..c57d27a 100644
--- a/model/units.c
+++ b/model/units.c
@@ -268,7 +268,7 @@ static int64_t round_shift(int64_t value, int shift)
   return (value + ((int64_t)1 << (shift - 1))) >> shift;
 }
 
-static uint64_t pack_value(int64_t value, int shift, int width, unsigned mode)
+static uint64_t pack_value(int64_t value, int shift, int width, unsigned mode, int *clamped)
 {
   int64_t rounded = round_shift(value, shift);
   int64_t packed;
@@ -276,6 +276,8 @@ static uint64_t pack_value(int64_t value, int shift, int width, unsigned mode)
     packed = saturate_unsigned(rounded, width);
   else
     packed = saturate_signed(rounded, width);
+  if (packed != rounded)
+    *clamped = 1;
   return (uint64_t)packed & ((1ULL << width) - 1);
 }
 
@@ -285,7 +287,7 @@ static int64_t lane16(acc_t acc, int n, unsigned mode)
   return (mode & MODE_UNSIGNED) ? (int64_t)bits : sign_extend(bits, 16);
 }
 
-uint32_t pack_execute(int op, int src, int shift, const acc_t acc[4], unsigned mode)
+static uint32_t pack_word(int op, int src, int shift, const acc_t acc[4], unsigned mode, int *clamped)
 {
   static const int pair_high[4] = { 2, 3, 1, 3 };
   static const int pair_low[4] = { 0, 1, 0, 2 };
@@ -294,24 +296,24 @@ uint32_t pack_execute(int op, int src, int shift, const acc_t acc[4], unsigned m
 
   switch (op) {
   case PACK_16:
-    r = pack_value(acc[pair_low[src]], shift, 16, mode) |
-        pack_value(acc[pair_high[src]], shift, 16, mode) << 16;
+    r = pack_value(acc[pair_low[src]], shift, 16, mode, clamped) |
+        pack_value(acc[pair_high[src]], shift, 16, mode, clamped) << 16;
     break;
   case PACK_8:
     if (src == 1 || src == 2) {
       int low = src == 1 ? 0 : 1;
       int high = src == 1 ? 2 : 3;
-      r = pack_value(lane16(acc[low], 0, mode), shift, 8, mode) |
-          pack_value(lane16(acc[low], 1, mode), shift, 8, mode) << 8 |
-          pack_value(lane16(acc[high], 0, mode), shift, 8, mode) << 16 |
-          pack_value(lane16(acc[high], 1, mode), shift, 8, mode) << 24;
+      r = pack_value(lane16(acc[low], 0, mode), shift, 8, mode, clamped) |
+          pack_value(lane16(acc[low], 1, mode), shift, 8, mode, clamped) << 8 |
+          pack_value(lane16(acc[high], 0, mode), shift, 8, mode, clamped) << 16 |
+          pack_value(lane16(acc[high], 1, mode), shift, 8, mode, clamped) << 24;
     } else {
       for (n = 0; n < 4; n++)
-        r |= pack_value(acc[n], shift, 8, mode) << (8 * n);
+        r |= pack_value(acc[n], shift, 8, mode, clamped) << (8 * n);
     }
     break;
   case PACK_32:
-    r = pack_value(acc[src], shift, 32, mode);
+    r = pack_value(acc[src], shift, 32, mode, clamped);
     break;
   default:
     break;
@@ -319,6 +321,19 @@ uint32_t pack_execute(int op, int src, int shift, const acc_t acc[4], unsigned m
   return (uint32_t)r;
 }
 
+uint32_t pack_execute(int op, int src, int shift, const acc_t acc[4], unsigned mode)
+{
+  int clamped = 0;
+  return pack_word(op, src, shift, acc, mode, &clamped);
+}
+
+int pack_clamps(int op, int src, int shift, const acc_t acc[4], unsigned mode)
+{
+  int clamped = 0;
+  pack_word(op, src, shift, acc, mode, &clamped);
+  return clamped;
+}
+
 unsigned reverse9(unsigned value)
 {
   unsigned reversed = 0;
diff --git a/model/units.h b/model/units.h
index 43694ad..cd95521 100644
--- a/model/units.h
+++ b/model/units.h
@@ -46,6 +46,9 @@ int alu_execute(int op, acc_t ad, acc_t ab, uint32_t x0, uint32_t y0, int lanes,
 
 uint32_t pack_execute(int op, int src, int shift, const acc_t acc[4], unsigned mode);
 
+/* 1 when a value that the pack takes does not fit its target after rounding, so it is clamped */
+int pack_clamps(int op, int src, int shift, const acc_t acc[4], unsigned mode);
+
 unsigned agu_next(unsigned address, int increment, unsigned start, unsigned length_field,
                   int mode);
 unsigned reverse9(unsigned value);
