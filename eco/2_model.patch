--- a/model/palila_model.py
+++ b/model/palila_model.py
@@ -1,3 +1,5 @@
+import copy
+
 PARTITIONS = 8
 ELEMENTS = 128
 SUBBANDS = 16
@@ -180,7 +182,8 @@
 
     The stream state is 'idle', 'running' (a stream is certainly still running) or
     'open' (a stream may have ended, so armed and streaming can't be told).
-    armed, bank and dropped are None where timing decides them.
+    armed, bank, dropped, active_entry and active_valid are None where timing
+    decides them.
     """
 
     def __init__(self):
@@ -194,6 +197,9 @@
         self.stream = 'idle'
         self.dropped = 0
         self.bank = 0
+        self.pending_entry = 0
+        self.active_entry = 0
+        self.active_valid = False
         self.images = []
         self.pending = []
         for part in self.partitions:
@@ -265,16 +271,17 @@
             else:
                 data = [((value >> (32 * beat)) & FULL, FULL) for beat in range(4)]
         elif opcode == REFRESH:
-            self.refresh(self.beams[address])
+            self.refresh(self.beams[address], address)
         elif opcode == STATUS:
             data = [self.status()]
         return [(response_header(opcode, len(data), OK, address), FULL)] + data
 
-    def refresh(self, beam):
+    def refresh(self, beam, entry):
         shadow = None if self.bank is None else 1 - self.bank
         image = [part.refresh(beam, shadow) for part in self.partitions]
         self.images.append((image, shadow))
         self.armed = False
+        self.pending_entry = entry
         self.stream = 'running'
 
     def status(self):
@@ -295,6 +302,12 @@
             mask &= ~0xFF00
         else:
             value |= self.dropped << 8
+        for shift, width, field in ((16, 4, self.active_entry), (20, 1, self.active_valid),
+                                    (24, 4, self.pending_entry)):
+            if field is None:
+                mask &= ~(((1 << width) - 1) << shift)
+            else:
+                value |= int(field) << shift
         return value, mask
 
     # streams and strobes
@@ -318,11 +331,17 @@
             self.bank = None if self.bank is None else 1 - self.bank
             for part in self.partitions:
                 part.bank = self.bank
+            self.active_entry = self.pending_entry
+            self.active_valid = True
             return '1'
         if self.stream == 'idle' and self.armed is None:
             self.armed = False
             self.bank = None
             self.dropped = None
+            if self.active_entry != self.pending_entry:
+                self.active_entry = None
+            if self.active_valid is not True:
+                self.active_valid = None
             return 'x'
         if self.dropped is not None:
             self.dropped = min(255, self.dropped + 1)
@@ -339,3 +358,18 @@
         outcome = self.strobe()
         assert outcome == 'x'
         return outcome
+
+    def strobe_outcomes(self):
+        """A strobe that meets the start of a refresh: the models after it switches and after it is dropped.
+
+        A switch at the start edge itself copies the old pending entry, as one
+        before it does, so the refresh that follows is sent to both models.
+        """
+        if self.stream != 'idle' or not self.armed:
+            raise ValueError("a strobe can meet a refresh start only while armed is set")
+        switched = copy.deepcopy(self)
+        switched.strobe()
+        dropped = copy.deepcopy(self)
+        dropped.armed = False
+        dropped.strobe()
+        return switched, dropped
--- a/tests/test_model.py
+++ b/tests/test_model.py
@@ -57,12 +57,107 @@
         model.partitions[part].calibration[element] = 0
 expect("REFRESH", model.send([0x70000001]), [(0x70000001, pm.FULL)])
 expect("REFRESH during the stream", model.send([0x70000001]), [(0x70040001, pm.FULL)])
-expect("STATUS during the stream", model.send([0x80000000])[-1], (0x2, pm.FULL))
+expect("STATUS during the stream", model.send([0x80000000])[-1], (0x01000002, pm.FULL))
 expect("strobe during the stream", model.strobe(), "0")
 model.streams_ended()
 expect("strobe once armed", model.strobe(), "1")
 expect("second strobe", model.strobe(), "0")
-expect("STATUS after the switch", model.send([0x80000000])[-1], (0x204, pm.FULL))
+expect("STATUS after the switch", model.send([0x80000000])[-1], (0x01110204, pm.FULL))
+
+# BEAM ENTRIES
+
+
+def armed_model(active, pending):
+    """A model with active_entry and pending_entry set and armed set."""
+    model = pm.Palila()
+    word = pm.CalWord(0x1234, 0x4321, 0x0100, [100 * point for point in range(8)]).pack()
+    for part in model.partitions:
+        part.calibration = [word] * pm.ELEMENTS
+    for entry in (active, pending):
+        model.send([pm.header(pm.REFRESH, 0, entry)])
+        model.streams_ended()
+        if entry == active:
+            model.strobe()
+    return model
+
+
+def status_word(model):
+    return model.send([pm.header(pm.STATUS, 0, 0)])[-1]
+
+
+model = armed_model(3, 9)
+expect("armed, pending 9, active 3", status_word(model), (0x09130005, pm.FULL))
+expect("strobe while armed", model.strobe(), "1")
+expect("switch copies pending into active", status_word(model), (0x09190000, pm.FULL))
+expect("strobe after the switch", model.strobe(), "0")
+expect("dropped strobe after the switch", status_word(model), (0x09190100, pm.FULL))
+model.send([pm.header(pm.REFRESH, 0, 12)])
+expect("refresh start writes pending", status_word(model), (0x0C190102, pm.FULL))
+expect("strobe during the stream", model.strobe(), "0")
+expect("dropped strobe during the stream", status_word(model), (0x0C190202, pm.FULL))
+
+model = armed_model(3, 9)
+refused = [
+    ("one payload word", [pm.header(pm.REFRESH, 1, 4), 0], pm.MALFORMED),
+    ("reserved bit 23", [pm.header(pm.REFRESH, 0, 4, reserved=1 << 23)], pm.MALFORMED),
+    ("reserved bit 8", [pm.header(pm.REFRESH, 0, 4, reserved=1 << 8)], pm.MALFORMED),
+    ("entry 0x14", [pm.header(pm.REFRESH, 0, 0x14)], pm.BAD_ADDRESS),
+    ("entry 0x80", [pm.header(pm.REFRESH, 0, 0x80)], pm.BAD_ADDRESS),
+    ("opcode 0 at entry 4", [pm.header(0, 0, 4)], pm.UNKNOWN_OPCODE),
+]
+for name, words, code in refused:
+    response = model.send(words)
+    expect("REFRESH refused, " + name, (response[0][0] >> 16) & 0xFF, code)
+    expect("no field changed after " + name, status_word(model), (0x09130005, pm.FULL))
+model.send([pm.header(pm.REFRESH, 0, 12)])
+for name, words in (("REFRESH while streaming", [pm.header(pm.REFRESH, 0, 4)]),
+                    ("REFRESH of entry 5 in partition 5", [pm.header(pm.REFRESH, 0, 5, partition=5)])):
+    expect(name, model.send(words), [(pm.response_header(pm.REFRESH, 0, pm.BUSY, words[0] & 0xFF), pm.FULL)])
+    expect("no field changed after BUSY, " + name, status_word(model), (0x0C130006, pm.FULL))
+
+model = armed_model(3, 9)
+expect("strobe in the cycle that presents the REFRESH header", model.strobe(), "1")
+model.send([pm.header(pm.REFRESH, 0, 12)])
+expect("strobe ahead of the start takes the old pending", status_word(model), (0x0C190002, pm.FULL))
+
+model = armed_model(3, 9)
+switched, dropped = model.strobe_outcomes()
+for branch in (switched, dropped):
+    branch.send([pm.header(pm.REFRESH, 0, 12)])
+expect("strobe at the start edge that switches takes the old pending", status_word(switched), (0x0C190002, pm.FULL))
+expect("strobe at the start edge that is dropped", status_word(dropped), (0x0C130106, pm.FULL))
+expect("the outcomes leave the model as it was", status_word(model), (0x09130005, pm.FULL))
+
+model = armed_model(3, 9)
+model.strobe_undecided()
+model.send([pm.header(pm.REFRESH, 0, 12)])
+value, mask = status_word(model)
+expect("undecided strobe: bank, count and entry left to timing", mask, pm.FULL & ~0x000FFF04)
+expect("undecided strobe: pending known", value & 0x0F000000, 0x0C000000)
+model = armed_model(9, 9)
+model.strobe_undecided()
+expect("undecided strobe with equal entries: active known", status_word(model)[1] & 0x001F0000, 0x001F0000)
+
+model = armed_model(3, 9)
+shadow = 1 - model.bank
+codes = [list(part.banks[shadow]) for part in model.partitions]
+model.send([pm.header(pm.BEAM_WRITE, 1, 9), 0x12345678])
+model.send([pm.header(pm.SUBBAND_WRITE, 1, 2), 0x05030100])
+expect("writes to the armed slot keep the codes", [part.banks[shadow] for part in model.partitions], codes)
+expect("writes to the armed slot keep the entries", status_word(model), (0x09130005, pm.FULL))
+expect("the slot reads the new beam", model.send([pm.header(pm.BEAM_READ, 0, 9)])[-1], (0x12345678, pm.FULL))
+model.strobe()
+expect("switch to the rewritten slot names it", status_word(model), (0x09190000, pm.FULL))
+model.send([pm.header(pm.REFRESH, 0, 9)])
+expect("the next refresh of the slot computes new codes",
+       [part.banks[1 - model.bank] for part in model.partitions] != codes, True)
+
+model = armed_model(15, 15)
+model.dropped = 255
+model.strobe()
+expect("reserved status bits stay zero", status_word(model)[0] & 0xF0E000F8, 0)
+model.reset()
+expect("reset clears the entries", status_word(model), (0, pm.FULL))
 
 for failure in failures:
     print("FAIL " + failure)
