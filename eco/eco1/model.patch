diff -ruN a/model/blackthorn_model.py b/model/blackthorn_model.py
--- a/model/blackthorn_model.py
+++ b/model/blackthorn_model.py
@@ -322,6 +322,11 @@
             for t in range(TRIBUTARIES)]
 
 
+def inverse_clips(weights):
+    """True when sat12 changes at least one m[t][c] of the inverse from these weights."""
+    return any(saturate(rne(value, 4), MIX_COEF_BITS) != rne(value, 4) for row in weights for value in row)
+
+
 def energy(y):
     return sum(value * value for value in y)
 
@@ -362,6 +367,7 @@
     gain: list = None
     reciprocal: int = None
     q: list = None
+    clipped: bool = False
 
 
 def rls_update(weights, factor, y, levels, targets, floor, full_column=False):
@@ -395,7 +401,8 @@
                    for t in range(3)]
     return RlsUpdate(skipped=False, energy=total, weights=new_weights, factor=rotated,
                      inverse=inverse_from_weights(new_weights), x=x, d=d, a=a_prior,
-                     error=error, g0=g0, gain=gain, reciprocal=reciprocal, q=q)
+                     error=error, g0=g0, gain=gain, reciprocal=reciprocal, q=q,
+                     clipped=inverse_clips(new_weights))
 
 
 FACTOR_ENTRIES = ((0, 0), (1, 0), (1, 1), (2, 0), (2, 1), (2, 2))
@@ -481,6 +488,7 @@
         self.hold = False
         self.hold_from = None
         self.busy = False
+        self.clipped = False
         self.captures = []
         self.capture_edge = None
         self.regressor = None
@@ -532,6 +540,16 @@
         self.engine_writes = []
         self.engine_discards = []
 
+    def reset(self):
+        """Core reset: the core domain restarts from its reset values, edge 0 again at K0.
+
+        A commit that was requested and has not landed stays requested, as the
+        fabric still shows it pending and the core takes it after the reset.
+        """
+        pending = self.pending_commit
+        self.__init__(self.taps, self.engine.write_edge)
+        self.pending_commit = pending
+
     def request_commit(self, commit):
         assert self.pending_commit is None
         self.pending_commit = commit
@@ -607,6 +625,7 @@
             engine.weights = engine.result.weights
             engine.factor = engine.result.factor
             engine.updates = (engine.updates + 1) & 0xFFFF
+            engine.clipped = engine.clipped or engine.result.clipped
             engine.cancel()
             self.engine_writes.append(edge)
             engine.history.append((edge, engine.snapshot(self.shadow.inverse)))
@@ -687,6 +706,7 @@
             engine.factor = diagonal_factor(self.config.rls_init)
             engine.hold = True
             engine.hold_from = edge
+            engine.clipped = False
             engine.history.append((edge, engine.snapshot(self.shadow.inverse)))
 
 
@@ -714,7 +734,7 @@
 REG_STAGE_INV = 0x140
 REG_STAGE_THR = 0x180
 
-ID_VALUE = 0x42540001
+ID_VALUE = 0x42540002
 
 CONFIG_MASKS = {
     REG_CTRL: 0x1,
@@ -740,7 +760,7 @@
         REG_UPDATE_COUNT: engine.updates & 0xFFFF,
         REG_SKIP_COUNT: engine.skips & 0xFFFF,
         REG_ENGINE_STATUS: (int(engine.busy) | int(engine.hold) << 1 | int(engine.slot_request) << 2
-                            | (core.config.engine_enable & 1) << 3),
+                            | (core.config.engine_enable & 1) << 3 | int(engine.clipped) << 4),
         REG_CORE_PERIOD: core.config.swap_period & 0xFFFF,
     }
     for t in range(TRIBUTARIES):
diff -ruN a/model/make_cases.py b/model/make_cases.py
--- a/model/make_cases.py
+++ b/model/make_cases.py
@@ -100,8 +100,8 @@
     return [f"{value:0{digits}x}" for value in values]
 
 
-def write_case(path, note, width, values):
-    text = "\n".join([HEADER, f"// {note}"] + hex_lines(width, values)) + "\n"
+def write_case(path, note, width, values, header=HEADER):
+    text = "\n".join([header, f"// {note}"] + hex_lines(width, values)) + "\n"
     path.write_text(text)
 
 
@@ -601,6 +601,12 @@
 
 # output
 
+REGISTER_NOTE = "{kind[3:0], hsize[3:0], haddr[11:0], hresp[3:0], data[31:0], mask[31:0]}"
+
+
+def write_registers(out, operations, header=HEADER):
+    write_case(out / "regs.hex", REGISTER_NOTE, 88, [register_line(operation) for operation in operations], header)
+
 def generate(taps, out, verify=True):
     out.mkdir(parents=True, exist_ok=True)
     datapath = datapath_case(taps)
@@ -626,8 +632,7 @@
         write_case(out / f"{prefix}_state.hex", "engine state, 16-bit field f at [16f +: 16]", 416,
                    [state_row(row) for row in scenario.rows])
 
-    write_case(out / "regs.hex", "{kind[3:0], hsize[3:0], haddr[11:0], hresp[3:0], data[31:0], mask[31:0]}",
-               88, [register_line(operation) for operation in operations])
+    write_registers(out, operations)
 
     parameters = {
         "CASE_FFE_TAPS": taps,
@@ -670,10 +675,21 @@
                         help="output folder (default: tests/cases)")
     parser.add_argument("--no-cycle-check", action="store_true",
                         help="skip the cycle-model runs of the engine cases")
+    parser.add_argument("--registers-only", action="store_true",
+                        help="write the register case alone (release 1.1 reads it from tests/cases/eco1)")
     args = parser.parse_args()
     if not 7 <= args.taps <= 11:
         parser.error("FFE taps must be 7 to 11")
 
+    # Release 1.1 changes only the ID of the register case; its other cases are 1.0's.
+    if args.registers_only:
+        args.out.mkdir(parents=True, exist_ok=True)
+        operations, _ = register_case(args.taps)
+        write_registers(args.out, operations,
+                        f"{HEADER} --registers-only, release 1.1 (ID 0x{model.ID_VALUE:08x})")
+        print(f"regs: {len(operations)} transfers in {args.out}")
+        return
+
     result = generate(args.taps, args.out, verify=not args.no_cycle_check)
     datapath, rls = result["datapath"], result["rls"]
     print(f"FFE_TAPS {args.taps}, cases in {args.out}")
diff -ruN a/model/test_model.py b/model/test_model.py
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -365,7 +365,7 @@
 
     def test_reset_values(self):
         registers = model.RegisterFile(9)
-        expected = {0x000: 0x42540001, 0x004: 0, 0x008: 0, 0x00C: 0, 0x010: 0, 0x014: 0x1000,
+        expected = {0x000: 0x42540002, 0x004: 0, 0x008: 0, 0x00C: 0, 0x010: 0, 0x014: 0x1000,
                     0x018: 1024, 0x01C: 0x6020E0A0, 0x040: 0, 0x044: 0, 0x048: 0, 0x04C: 0,
                     0x050: 0x4000, 0x054: 0, 0x070: 0x4000, 0x080: 0x400, 0x0A0: 0x400,
                     0x0B0: 0x1000, 0x0B4: 0, 0x0B8: 0x1000, 0x0C4: 0x1000, 0x020: 0, 0xFFC: 0}
@@ -594,6 +594,173 @@
         self.assertTrue(all(row.factor == dark.rows[0].factor for row in dark.rows))
 
 
+class ClippedTest(unittest.TestCase):
+    """The sticky CLIPPED flag, ENGINE_STATUS[4], of release 1.1."""
+
+    TAPS = model.FFE_TAPS
+    LIMIT = [[2047, 0, 0], [0, 1024, 0], [0, 0, 1024]]
+    SAMPLES = (1, 0, 0)
+
+    # RLS_INIT values that take w[0][0] from 32752 to 32760 and to 32759 in one
+    # update of the regressor (8, 0, 0) towards level 3 at 96; the testbench
+    # uses the same constants
+    INIT_CLIPS = 0x384
+    INIT_JUST_BELOW = 0x380
+
+    def clip_set(self, inverse=None):
+        cset = model.reset_set(self.TAPS)
+        cset.inverse = [list(row) for row in (inverse or self.LIMIT)]
+        cset.thresholds = [[-128] * 3 for _ in range(3)]
+        return cset
+
+    @staticmethod
+    def config(init, floor=0, target=96, period=8, enable=1):
+        return model.CoreConfig(swap_period=period, engine_enable=enable, targets=(-96, -32, 32, target),
+                                floor=floor, rls_init=init)
+
+    def drive(self, commits, edges, core=None):
+        """Constant words on every edge; commits as {edge: Commit}, requested before that edge."""
+        core = core or model.Core(self.TAPS)
+        word = [[self.SAMPLES[c]] * model.SAMPLES for c in range(model.COMPONENTS)]
+        flags = []
+        for _ in range(edges):
+            if core.edge in commits:
+                core.request_commit(commits[core.edge])
+            core.step(True, word)
+            flags.append(core.engine.clipped)
+        return core, flags
+
+    def first_update(self, init):
+        weights = model.weights_from_inverse(self.LIMIT)
+        return model.rls_update(weights, model.diagonal_factor(init), [8 * s for s in self.SAMPLES],
+                                [3, 3, 3], (-96, -32, 32, 96), 0)
+
+    @staticmethod
+    def engine_status(core):
+        return model.core_registers(core)[model.REG_ENGINE_STATUS]
+
+    def test_only_the_top_of_the_range_clips(self):
+        self.assertEqual(model.rne(32760, 4), 2048)
+        self.assertEqual(model.rne(32759, 4), 2047)
+        for value, clips in ((32760, True), (32767, True), (32759, False), (32752, False),
+                             (-32768, False), (-32767, False), (0, False)):
+            weights = [[0] * 3 for _ in range(3)]
+            weights[1][2] = value
+            self.assertEqual(model.inverse_clips(weights), clips, value)
+        self.assertEqual(model.inverse_from_weights([[32760, -32768, 0]] * 3)[0], [2047, -2048, 0])
+
+    def test_limit_constants(self):
+        clipping = self.first_update(self.INIT_CLIPS)
+        self.assertEqual(clipping.weights[0][0], 32760)
+        self.assertTrue(clipping.clipped)
+        below = self.first_update(self.INIT_JUST_BELOW)
+        self.assertEqual(below.weights[0][0], 32759)
+        self.assertFalse(below.clipped)
+        for result in (clipping, below):
+            self.assertTrue(all(value < 32760 for row in result.weights for value in row[1:]))
+            self.assertTrue(all(value < 32760 for row in result.weights[1:] for value in row))
+
+    def test_set_by_a_landed_write_at_the_limit(self):
+        core, flags = self.drive({0: model.Commit(0xF, self.clip_set(), self.config(self.INIT_CLIPS))}, 200)
+        write = core.engine_writes[0]
+        self.assertEqual(flags.index(True), write)
+        self.assertEqual(core.engine.history[1][1].weights[0][0], 32760)
+        self.assertEqual(self.engine_status(core) & 0x10, 0x10)
+
+    def test_limit_write_that_does_not_clip(self):
+        core, flags = self.drive({0: model.Commit(0xF, self.clip_set(), self.config(self.INIT_JUST_BELOW))}, 260)
+        first, second = core.engine_writes[:2]
+        landed = [snapshot for edge, snapshot in core.engine.history if edge in (first, second)]
+        self.assertEqual(landed[0].weights[0][0], 32759)
+        self.assertEqual(landed[1].updates, 2)
+        # back only with the second update
+        self.assertEqual(flags.index(True), second)
+
+    def test_held_through_writes_that_do_not_clip(self):
+        core, flags = self.drive({0: model.Commit(0xF, self.clip_set(), self.config(self.INIT_CLIPS)),
+                                126: model.Commit(0x8, None, self.config(self.INIT_CLIPS, target=-96))}, 400)
+        self.assertGreaterEqual(core.engine.updates, 4)
+        later = [snapshot for edge, snapshot in core.engine.history if edge > 126]
+        self.assertGreaterEqual(len(later), 3)
+        self.assertFalse(any(model.inverse_clips(snapshot.weights) for snapshot in later))
+        self.assertTrue(all(flags[core.engine_writes[0]:]))
+
+    def test_cleared_by_an_inverse_commit(self):
+        core, flags = self.drive({0: model.Commit(0xF, self.clip_set(), self.config(0x1000)),
+                                150: model.Commit(0x2, self.clip_set(), None)}, 400)
+        self.assertIn(150, core.commit_edges)
+        self.assertTrue(flags[149])
+        self.assertFalse(flags[150])
+        # set again only by the next landed write, which clips
+        next_write = min(edge for edge in core.engine_writes if edge > 150)
+        self.assertFalse(any(flags[150:next_write]))
+        self.assertTrue(flags[next_write])
+
+    def test_inverse_commit_with_swaps_stopped(self):
+        core, flags = self.drive({0: model.Commit(0xF, self.clip_set(), self.config(0x1000)),
+                                150: model.Commit(0xA, self.clip_set(), self.config(0x1000, period=0))}, 600)
+        self.assertFalse(any(flags[150:]))
+        self.assertTrue(core.engine.hold)
+        self.assertFalse([edge for edge in core.engine_writes if edge > 150])
+        self.assertEqual(self.engine_status(core) & 0x12, 0x02)
+
+    def test_cleared_by_core_reset(self):
+        core, flags = self.drive({0: model.Commit(0xF, self.clip_set(), self.config(0x1000))}, 200)
+        self.assertTrue(core.engine.clipped)
+        core.reset()
+        self.assertFalse(core.engine.clipped)
+        self.assertEqual(self.engine_status(core), 0)
+        self.assertEqual(model.RegisterFile(self.TAPS, core).read(model.REG_ENGINE_STATUS)[1], 0)
+
+    def test_skipped_update_does_not_set(self):
+        core, flags = self.drive({0: model.Commit(0xF, self.clip_set(), self.config(0x1000, floor=65))}, 300)
+        self.assertGreaterEqual(core.engine.skips, 3)
+        self.assertEqual(core.engine.updates, 0)
+        self.assertFalse(any(flags))
+        core, flags = self.drive({0: model.Commit(0xF, self.clip_set(), self.config(0x1000, floor=64))}, 200)
+        self.assertTrue(core.engine.clipped)
+
+    def discarding(self, first_commit, select, which_write):
+        """The clipping write which_write meets a commit of select on its edge."""
+        reference, _ = self.drive({0: first_commit}, 300)
+        write = reference.engine_writes[which_write]
+        other = model.Commit(select, self.clip_set(), self.config(0x1000))
+        core, flags = self.drive({0: first_commit, write: other}, write + 1)
+        self.assertEqual(core.engine_discards, [write])
+        self.assertEqual(core.commit_edges[1], write)
+        return core, flags, write
+
+    def test_discarded_write_does_not_set(self):
+        first = model.Commit(0xF, self.clip_set(), self.config(0x1000))
+        for select in (0x1, 0x4, 0x8):
+            core, flags, write = self.discarding(first, select, 0)
+            self.assertFalse(flags[write])
+            self.assertEqual(core.engine.updates, 0)
+
+    def test_commit_on_the_write_edge(self):
+        first = model.Commit(0xF, self.clip_set(), self.config(0x1000))
+        # a taps-only commit leaves the flag set
+        core, flags, write = self.discarding(first, 0x1, 1)
+        self.assertTrue(flags[write - 1])
+        self.assertTrue(flags[write])
+        self.assertEqual(core.engine.updates, 1)
+        # an inverse commit clears it
+        core, flags, write = self.discarding(first, 0x2, 1)
+        self.assertTrue(flags[write - 1])
+        self.assertFalse(flags[write])
+
+    def test_negative_end_is_not_clipping(self):
+        negative = [[-2048, 0, 0], [0, 1024, 0], [0, 0, 1024]]
+        core, flags = self.drive({0: model.Commit(0xF, self.clip_set(negative), self.config(0x1000, target=-96))}, 400)
+        self.assertGreaterEqual(core.engine.updates, 4)
+        self.assertTrue(all(snapshot.weights[0][0] == -32768 for _, snapshot in core.engine.history))
+        self.assertTrue(all(snapshot.inverse[0][0] == -2048 for _, snapshot in core.engine.history))
+        self.assertFalse(any(flags))
+        core, flags = self.drive({0: model.Commit(0xF, self.clip_set(), self.config(0x1000, target=96))}, 200)
+        self.assertEqual(core.engine.history[1][1].weights[0][0], 32767)
+        self.assertTrue(core.engine.clipped)
+
+
 class CasesTest(unittest.TestCase):
 
     def test_cases_for_every_tap_count(self):
