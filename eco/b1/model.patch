diff -ruN a/model/gen_cases.py b/model/gen_cases.py
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -102,8 +102,9 @@
 
 # CASE BUILDER
 class Case:
-    def __init__(self, name, seed):
+    def __init__(self, name, seed, revision="A0"):
         self.name = name
+        self.revision = revision
         self.rng = random.Random(seed)
         self.setup = []
         self.cycles = []
@@ -169,6 +170,28 @@
         """Sample index of the next valid beat."""
         return 4 * sum(1 for cycle in self.cycles if cycle[0])
 
+    def written(self, addr):
+        """Data of the last setup write to addr."""
+        for op, target, data in reversed(self.setup):
+            if op == wpc.OP_WRITE and target == addr:
+                return data
+        raise wpc.ModelError("%s: no setup write to 0x%03x" % (self.name, addr))
+
+    def updated_words(self, decision_list):
+        """Lane and pattern of every transition in beats that would follow now."""
+        bits = []
+        for valid, _, decisions, _ in self.cycles:
+            if valid:
+                bits.extend((decisions >> lane) & 1 for lane in range(4))
+        first = len(bits)
+        for decisions in decision_list:
+            bits.extend((decisions >> lane) & 1 for lane in range(4))
+        words = set()
+        for n in range(max(first, 1), len(bits)):
+            if bits[n] != bits[n - 1]:
+                words.add((n % 4, pattern_at(bits, n)))
+        return sorted(words)
+
     # files
     def fill_samples(self):
         bits = []
@@ -288,7 +311,7 @@
     case = Case("forwarding", 202)
     case.clear_all()
     case.configure(LINEAR, SHIFT, ERASE, step_s=2, step_m=1, align=0)
-    case.read(reg(wpc.REG_ID), wpc.ID_VALUE | TAPS)
+    case.read(reg(wpc.REG_ID), wpc.id_value(case.revision, TAPS))
     case.enable()
     channel = standard_channel(22)
     source = (channel, 0)
@@ -431,7 +454,7 @@
     case.configure(linear, shift, 127, step_s=0, step_m=0, align=2)
 
     # register checks
-    case.read(reg(wpc.REG_ID), wpc.ID_VALUE | TAPS)
+    case.read(reg(wpc.REG_ID), wpc.id_value(case.revision, TAPS))
     case.read(reg(wpc.REG_STEP), 0)
     case.write(reg(wpc.REG_STEP), 0xFFFFFFFF)
     case.read(reg(wpc.REG_STEP), 0x0F0F)
@@ -567,6 +590,57 @@
     return case
 
 
+def case_freeze():
+    case = Case("freeze", 808, revision="B1")
+    step = 3 | 2 << 8
+    frozen = step | wpc.STEP_FREEZE
+    case.clear_all()
+    case.read(reg(wpc.REG_ID), wpc.id_value(case.revision, TAPS))
+    case.configure(LINEAR, SHIFT, ERASE, step_s=3, step_m=2, align=4)
+    case.write(reg(wpc.REG_STEP), frozen)
+    case.read(reg(wpc.REG_STEP), frozen)
+
+    # clear and firmware writes with FREEZE set
+    case.preload_coefficients([1], 3072, 2048)
+    case.write(reg(wpc.REG_CLEAR), 0xF2)
+    case.write_err(reg(wpc.REG_STEP), step)
+    case.read(reg(wpc.REG_STEP), frozen)
+    case.wait()
+    for pattern in (0x00, 0x5A, 0xFF):
+        case.read(bank(1, 0, pattern), 0)
+    case.preload_coefficients(range(4), 3072, 2048)
+    case.read(bank(2, 0, 0xA5), case.written(bank(2, 0, 0xA5)))
+    case.enable()
+
+    # frozen runs, with patterns recurring inside the forwarding window
+    channel = standard_channel(88)
+    source = (channel, 4)
+    case.idle(6)
+    case.random_beats(300, source)
+    for period in range(1, 11):
+        block = periodic_block(case.rng, period)
+        case.beats(block * (max(4, 24 // period) + 1), source)
+        case.idle(2, gate=1)
+    case.event(wpc.OP_WRITE_ERR, reg(wpc.REG_STEP), step)
+    case.event(wpc.OP_READ, reg(wpc.REG_STEP), frozen)
+    case.random_beats(200, source)
+    finish(case)
+
+    # Words that the second run writes are read here, since its writes hide
+    # what the frozen run left in them.
+    second = [case.rng.getrandbits(4) for _ in range(50)]
+    for lane, pattern in case.updated_words(second):
+        case.event(wpc.OP_READ, bank(lane, 0, pattern), case.written(bank(lane, 0, pattern)))
+    case.event(wpc.OP_READ, reg(wpc.REG_STEP), frozen)
+
+    # FREEZE cleared while idle
+    case.event(wpc.OP_WRITE, reg(wpc.REG_STEP), step)
+    case.event(wpc.OP_WRITE, reg(wpc.REG_CTRL), 1)
+    case.beats(second, source)
+    finish(case)
+    return case
+
+
 CASES = {
     "workload": case_workload,
     "forwarding": case_forwarding,
@@ -575,6 +649,7 @@
     "align": case_align,
     "saturation": case_saturation,
     "gate_valid": case_gate_valid,
+    "freeze": case_freeze,
 }
 
 
@@ -591,7 +666,7 @@
             parser.error("unknown case %s" % name)
         built = CASES[name]()
         case = built.build()
-        result = wpc.simulate_all_timings(case, TAPS)
+        result = wpc.simulate_all_timings(case, TAPS, built.revision)
         if result["enable"]:
             raise wpc.ModelError("%s ends enabled, so its banks cannot be read" % name)
         write_case(os.path.join(args.out, name), case, result)
diff -ruN a/model/wpc_model.py b/model/wpc_model.py
--- a/model/wpc_model.py
+++ b/model/wpc_model.py
@@ -23,7 +23,11 @@
 IRQ_RUN_END = 0x2
 IRQ_COUNT_FROZEN = 0x4
 
-ID_VALUE = 0x57500100
+ID_BASE = 0x57500000
+STEP_FREEZE = 1 << 16
+
+# revision byte of ID
+REVISIONS = {"A0": 0x01, "B0": 0x01, "B1": 0x02}
 
 LANES = 4
 BANKS = 12
@@ -64,6 +68,10 @@
     return value
 
 
+def id_value(revision, taps):
+    return ID_BASE | REVISIONS[revision] << 8 | taps
+
+
 def bank_page(lane, bank):
     return 3 * lane + bank + 1
 
@@ -147,10 +155,14 @@
 
 
 class WpcModel:
-    def __init__(self, taps=4, timing=None):
+    def __init__(self, taps=4, timing=None, revision="A0"):
         if not 3 <= taps <= 5:
             raise ModelError("DERIV_TAPS must be 3 to 5")
+        if revision not in REVISIONS:
+            raise ModelError("revision must be one of %s" % ", ".join(REVISIONS))
         self.taps = taps
+        self.revision = revision
+        self.has_freeze = REVISIONS[revision] >= 0x02
         self.timing = timing or Timing()
         self.banks = [[0] * WORDS for _ in range(BANKS)]
 
@@ -159,6 +171,7 @@
         self.align = 0
         self.step_s = 0
         self.step_m = 0
+        self.freeze = 0
         self.linear = [0] * 5
         self.shift = [0] * 5
         self.erase = 0
@@ -237,6 +250,7 @@
             elif word == REG_STEP:
                 self.step_s = data & 0xF
                 self.step_m = (data >> 8) & 0xF
+                self.freeze = int(bool(data & STEP_FREEZE)) if self.has_freeze else 0
             elif word == REG_LINEAR0:
                 for i in range(4):
                     self.linear[i] = to_signed(data >> (8 * i), 8)
@@ -267,7 +281,7 @@
         word = addr & 0xFF
         if page == 0:
             if word == REG_ID:
-                return False, ID_VALUE | self.taps
+                return False, id_value(self.revision, self.taps)
             if word == REG_CTRL:
                 return False, self.enable
             if word == REG_STATUS:
@@ -276,7 +290,7 @@
             if word == REG_ALIGN:
                 return False, self.align
             if word == REG_STEP:
-                return False, self.step_s | self.step_m << 8
+                return False, self.step_s | self.step_m << 8 | self.freeze << 16
             if word == REG_LINEAR0:
                 return False, sum((self.linear[i] & 0xFF) << (8 * i) for i in range(4))
             if word == REG_LINEAR1:
@@ -409,6 +423,8 @@
                 self.irq_status |= IRQ_COUNT_FROZEN
 
     def write_coefficients(self, beat):
+        if self.freeze:
+            return
         taps = self.taps
         following = self.beats.get(beat.cycle + 1)
         for lane in range(LANES):
@@ -567,9 +583,9 @@
         previous = at
 
 
-def simulate(case, taps=4, timing=None, event_cycles=None):
+def simulate(case, taps=4, timing=None, event_cycles=None, revision="A0"):
     """event_cycles, when given, are the cycles whose input register first sees each event."""
-    model = WpcModel(taps, timing)
+    model = WpcModel(taps, timing, revision)
     model.setup(case["setup"])
     stim = case["stim"]
     events = case["events"]
@@ -606,9 +622,9 @@
     }
 
 
-def simulate_all_timings(case, taps=4):
+def simulate_all_timings(case, taps=4, revision="A0"):
     """Runs every timing variant and insists that the results agree."""
-    results = [simulate(case, taps, timing) for timing in TIMING_VARIANTS]
+    results = [simulate(case, taps, timing, revision=revision) for timing in TIMING_VARIANTS]
     first = results[0]
     for timing, other in zip(TIMING_VARIANTS[1:], results[1:]):
         if other["banks"] != first["banks"] or other["regs"] != first["regs"]:
@@ -648,6 +664,7 @@
     parser = argparse.ArgumentParser(description="WPC engine reference model")
     parser.add_argument("--case", action="append", required=True, help="case folder (repeatable)")
     parser.add_argument("--taps", type=int, default=4, help="DERIV_TAPS")
+    parser.add_argument("--revision", choices=sorted(REVISIONS), default="A0", help="register map of this revision")
     parser.add_argument("--event-cycles", help="hex file: cycle in which each event is first seen")
     parser.add_argument("--write", metavar="DIR", help="write expect.hex and regs.hex to DIR instead of comparing")
     args = parser.parse_args(argv)
@@ -660,9 +677,9 @@
         try:
             case = load_case(directory)
             if args.event_cycles:
-                result = simulate(case, args.taps, event_cycles=read_hex(args.event_cycles))
+                result = simulate(case, args.taps, event_cycles=read_hex(args.event_cycles), revision=args.revision)
             else:
-                result = simulate_all_timings(case, args.taps)
+                result = simulate_all_timings(case, args.taps, args.revision)
             if args.write:
                 write_results(args.write, result)
                 print("wrote %s" % args.write)
diff -ruN a/tests/model/test_wpc_model.py b/tests/model/test_wpc_model.py
--- a/tests/model/test_wpc_model.py
+++ b/tests/model/test_wpc_model.py
@@ -18,12 +18,12 @@
     return result["banks"][wpc.bank_page(lane, number) * 256 - 256 + pattern]
 
 
-def run(setup, beats, tail=16):
+def run(setup, beats, tail=16, revision="A0"):
     stim = [(1, 1, decisions, samples) for decisions, samples in beats]
     stim += [(0, 0, 0, [0, 0, 0, 0])] * tail
     ops = [(wpc.OP_WRITE, reg(wpc.REG_CLEAR), 0xFF), (wpc.OP_WAIT, 0, 0)] + setup
     ops.append((wpc.OP_WRITE, reg(wpc.REG_CTRL), 1))
-    return wpc.simulate({"setup": ops, "stim": stim, "events": []}, taps=4)
+    return wpc.simulate({"setup": ops, "stim": stim, "events": []}, taps=4, revision=revision)
 
 
 class HandWorked(unittest.TestCase):
@@ -84,5 +84,41 @@
         self.assertEqual(result["regs"][1] & wpc.IRQ_COUNT_FROZEN, wpc.IRQ_COUNT_FROZEN)
 
 
+class Freeze(unittest.TestCase):
+    setup = [
+        (wpc.OP_WRITE, reg(wpc.REG_SHIFT0), 64),
+        (wpc.OP_WRITE, reg(wpc.REG_ERASE), 32),
+        (wpc.OP_WRITE, bank(0, 0, 0x00), wpc.coef_word(1024, -512)),
+    ]
+    beats = [(0b0000, [0, 0, 0, 0])] * 3 + [(0b0001, [90, 0, 0, 0]), (0b0000, [0, 0, 0, 0])] * 5
+
+    def test_frozen_run_keeps_coefficients(self):
+        frozen = self.setup + [(wpc.OP_WRITE, reg(wpc.REG_STEP), wpc.STEP_FREEZE)]
+        held = run(frozen, self.beats, revision="B1")
+        adapted = run(self.setup, self.beats, revision="B1")
+        self.assertEqual(word_at(held, 0, 0, 0x00), wpc.coef_word(1024, -512))
+        self.assertEqual(word_at(adapted, 0, 0, 0x00), wpc.coef_word(1024 + 64 * 88, -512 + 32 * 88))
+        self.assertEqual(held["coef_writes"], 0)
+        self.assertEqual(held["regs"], adapted["regs"])
+        self.assertEqual(held["stat_writes"], adapted["stat_writes"])
+
+    def test_step_rule(self):
+        model = wpc.WpcModel(4, revision="B1")
+        self.assertEqual(model.reg_read(reg(wpc.REG_ID)), (False, 0x57500204))
+        self.assertEqual(model.reg_read(reg(wpc.REG_STEP)), (False, 0))
+        self.assertFalse(model.reg_write(reg(wpc.REG_STEP), 0xFFFFFFFF))
+        self.assertEqual(model.reg_read(reg(wpc.REG_STEP)), (False, 0x00010F0F))
+        self.assertFalse(model.reg_write(reg(wpc.REG_CTRL), 1))
+        self.assertTrue(model.reg_write(reg(wpc.REG_STEP), 0x0302))
+        self.assertEqual(model.reg_read(reg(wpc.REG_STEP)), (False, 0x00010F0F))
+
+    def test_earlier_revisions_have_no_freeze(self):
+        for revision in ("A0", "B0"):
+            model = wpc.WpcModel(4, revision=revision)
+            self.assertEqual(model.reg_read(reg(wpc.REG_ID)), (False, 0x57500104))
+            self.assertFalse(model.reg_write(reg(wpc.REG_STEP), 0xFFFFFFFF))
+            self.assertEqual(model.reg_read(reg(wpc.REG_STEP)), (False, 0x00000F0F))
+
+
 if __name__ == "__main__":
     unittest.main()
