diff --git a/model/fluorite_model.c b/model/fluorite_model.c
index 2f3fb82..7f9c652 100644
--- a/model/fluorite_model.c
+++ b/model/fluorite_model.c
@@ -107,6 +107,7 @@ typedef struct {
   int depth;
   unsigned fetch_pc;
   int fetch_held;
+  unsigned fetch_address;
   word_t pipe[8];
 
   int stopped;
@@ -218,6 +219,7 @@ static uint32_t status_word(const core_t *core)
     if (core->half[n] == HALF_FULL)
       word |= 1u << (4 + n);
   word |= (core->errors & 0xff) << 8;
+  word |= (core->fetch_address & 511) << 16;
   return word;
 }
 
@@ -375,6 +377,16 @@ static int is_end_word(const core_t *core, unsigned pc)
   return 0;
 }
 
+/* the address that fetch reads after pc, with the loop stack left as it is */
+static unsigned following(const core_t *core, unsigned pc)
+{
+  int n;
+  for (n = core->depth - 1; n >= 0 && core->loops[n].end == pc; n--)
+    if (core->loops[n].remaining > 1)
+      return core->loops[n].start;
+  return (pc + 1) & 511;
+}
+
 static word_t fetch(core_t *core)
 {
   word_t word;
@@ -600,10 +612,18 @@ static void core_cycle(core_t *core)
   } else {
     for (n = 7; n > 0; n--)
       core->pipe[n] = core->pipe[n - 1];
-    if (core->fetch_held)
+    if (core->fetch_held) {
       memset(&core->pipe[0], 0, sizeof(word_t));
-    else
+      /* The hardware fetches on until the halt word is decoded, so its fetch address stops
+         at the second word after the halt word in program order. */
+      if (core->pipe[1].halts)
+        core->fetch_address = core->fetch_pc;
+      else if (core->pipe[2].halts)
+        core->fetch_address = following(core, core->fetch_pc);
+    } else {
       core->pipe[0] = fetch(core);
+      core->fetch_address = core->pipe[0].pc;
+    }
   }
 
   if (halt_now) {
@@ -621,6 +641,7 @@ static void core_restart(core_t *core)
   core->depth = 0;
   core->fetch_pc = core->start_pc & 511;
   core->fetch_held = 0;
+  core->fetch_address = core->fetch_pc;
   for (n = 0; n < 4; n++) {
     core->xar[n] = core->xagu_a[n] & 511;
     core->yar[n] = core->yagu_a[n] & 511;
diff --git a/model/test_model.py b/model/test_model.py
index d8fd233..6d016bb 100644
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -120,6 +120,66 @@ class Refusals(unittest.TestCase):
         self.assertRegex(error, "depends on timing|differ")
 
 
+class StatusWord(unittest.TestCase):
+    """The fetch address in bits 24:16 of a halted core's status word. Each status packet here
+    is taken from a halted core in every schedule, so none is don't-care."""
+
+    # halted, X0 full, error HALTED
+    HALTED = 0x212
+
+    def statuses(self, stream):
+        with tempfile.TemporaryDirectory() as folder:
+            path = os.path.join(folder, "stream.hex")
+            stream.write(path, "test_model.py")
+            result = subprocess.run([MODEL, "--cores", "1", "--schedules", "4", path,
+                                     os.path.join(folder, "expect.hex")],
+                                    capture_output=True, text=True)
+            self.assertEqual(result.returncode, 0, result.stderr)
+            packets = streamlib.read_expect(os.path.join(folder, "expect.hex"))[0]
+        return [(kind, body, dontcare) for kind, body, dontcare in packets
+                if kind == streamlib.OUT_STATUS]
+
+    def halted_status(self, source, start_pc=0):
+        """A second packet for the full X0 waits while the core runs and is dropped once it
+        has halted, with error HALTED."""
+        words, _ = fasm.assemble(source)
+        stream = streamlib.Stream(1)
+        stream.data(1, "x", 0, [1])
+        stream.program(1, words)
+        stream.regs(1, streamlib.REG_START_PC, [start_pc])
+        stream.cmd(1, streamlib.RUN | streamlib.RESTART)
+        stream.data(1, "x", 0, [2])
+        (_, body, dontcare), = self.statuses(stream)
+        self.assertFalse(dontcare)
+        return body[0]
+
+    def test_after_reset(self):
+        stream = streamlib.Stream(1)
+        stream.cmd(1, streamlib.STATUS)
+        self.assertEqual(self.statuses(stream), [(streamlib.OUT_STATUS, [0x00000002], False)])
+
+    def test_halt_word(self):
+        self.assertEqual(self.halted_status(".org 100\nnop\nnop\nhalt\nnop\nnop\nnop", 100),
+                         (104 << 16) | self.HALTED)
+
+    def test_halt_word_ending_a_body(self):
+        self.assertEqual(self.halted_status("loop 4, 3\nnop\nnop\nnop\nhalt\nnop\nnop"),
+                         (3 << 16) | self.HALTED)
+
+    def test_halt_word_as_a_one_word_body(self):
+        self.assertEqual(self.halted_status("loop 2, 3\nnop\nhalt\nnop\nnop"),
+                         (2 << 16) | self.HALTED)
+
+    def test_fifth_loop_word(self):
+        # error LOOP gives the status packet as the core halts
+        words, _ = fasm.assemble("".join("loop 10, 2\nnop\n" for _ in range(5)) + "nop\nhalt")
+        stream = streamlib.Stream(1)
+        stream.program(1, words)
+        stream.cmd(1, streamlib.RUN | streamlib.RESTART)
+        self.assertEqual(self.statuses(stream),
+                         [(streamlib.OUT_STATUS, [(10 << 16) | 0x1002], False)])
+
+
 if __name__ == "__main__":
     result = unittest.main(exit=False, verbosity=1).result
     sys.exit(0 if result.wasSuccessful() else 1)
