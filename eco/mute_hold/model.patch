Model for release 1.3: the hold after a mute (held_by_mute, RncBlock.hold), ID.REVISION 0x02,
the unmute case in the generator, the model tests of the rule, and the cases README.
Apply after rtl.patch with patch -p1 -d build/kyle_rnc_1_3/src.

diff -ruN -x __pycache__ a/model/gen_cases.py b/model/gen_cases.py
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -171,13 +171,13 @@
         self.played[:, -1] = drives
 
 
-def closed_loop(settings, sec_words, wgt_words, refs, cabin, events=()):
+def closed_loop(settings, sec_words, wgt_words, refs, cabin, events=(), revision=rnc.REVISION):
     """Runs the block inside the cabin and returns the frames it saw, its drives and weights.
 
     The secondary paths have no tap at zero delay, so the errors of frame n
     depend only on drives up to frame n-1.
     """
-    block = rnc.RncBlock(sec_words, wgt_words)
+    block = rnc.RncBlock(sec_words, wgt_words, revision)
     for offset, value in rnc.setup_writes(settings):
         block.write(offset, value)
 
@@ -261,7 +261,8 @@
     return filter_en | (adapt_en << 1) | (mute << 4)
 
 
-# Each loudspeaker is held through one commit: 0 at 319, 1 at 383, 2 at 447, 3 at 511
+# Commit-start holds: 0 at 319, 1 at 383, 2 at 447, 3 at 511. The muted frames hold
+# every loudspeaker from 383 on and all but loudspeaker 1 at 319.
 MUTE_EVENTS = [
     (264, 0b1100),
     (270, 0b0001),
@@ -280,13 +281,40 @@
     refs, cabin, sec_words = road_noise(seed=606, nframes=520)
     wgt_words = np.zeros(rnc.NUM_REFS * 512, dtype=np.int64)
     events = [(j, rnc.REG_CTRL, ctrl(mute)) for j, mute in MUTE_EVENTS]
+    check_event_frames("mute", events)
+    frames, drives, final_words = closed_loop(settings, sec_words, wgt_words, refs, cabin, events)
+    return settings, sec_words, wgt_words, frames, events, drives, final_words
+
 
+def check_event_frames(name, events):
     # A write in the frame after a hop end would meet that hop's commit in the testbench
     for j, _, _ in events:
         if j - 1 >= rnc.FIRST_HOP_END and (j - 1) % rnc.HOP == rnc.HOP - 1:
-            raise SystemExit(f"mute: event at frame {j} follows a hop end")
+            raise SystemExit(f"{name}: event at frame {j} follows a hop end")
 
-    frames, drives, final_words = closed_loop(settings, sec_words, wgt_words, refs, cabin, events)
+
+# Loudspeaker 1 is muted over two commits and cleared inside the hop ending at 447,
+# 3 for ten frames between two commit starts, and 2 for the eleven frames before
+# the hop end at 511
+UNMUTE_EVENTS = [
+    (270, 0b0010),
+    (330, 0b1010),
+    (340, 0b0010),
+    (400, 0b0000),
+    (500, 0b0100),
+    (511, 0b0000),
+]
+UNMUTE_FRAMES = 650
+
+
+def unmute_case(revision=rnc.REVISION):
+    settings = dict(mu=24000, dshift=14, gshift=13, leak=12, filter_en=1, adapt_en=1)
+    refs, cabin, sec_words = road_noise(seed=707, nframes=UNMUTE_FRAMES)
+    wgt_words = np.zeros(rnc.NUM_REFS * 512, dtype=np.int64)
+    events = [(j, rnc.REG_CTRL, ctrl(mute)) for j, mute in UNMUTE_EVENTS]
+    check_event_frames("unmute", events)
+    frames, drives, final_words = closed_loop(settings, sec_words, wgt_words, refs, cabin, events,
+                                              revision)
     return settings, sec_words, wgt_words, frames, events, drives, final_words
 
 
@@ -295,6 +323,7 @@
     "filter": filter_case,
     "settings": settings_case,
     "mute": mute_case,
+    "unmute": unmute_case,
 }
 
 
diff -ruN -x __pycache__ a/model/rnc_model.py b/model/rnc_model.py
--- a/model/rnc_model.py
+++ b/model/rnc_model.py
@@ -10,7 +10,11 @@
 BLOCK = 256
 HOP = 64
 FIRST_HOP_END = 255
+MUTE_REACH = 2 * HOP
+BLOCK_CODE = 0x524E43
+REVISION = 0x02
 
+REG_ID = 0x000
 REG_CTRL = 0x004
 REG_STEP = 0x008
 REG_LEAK = 0x00C
@@ -181,6 +185,16 @@
     return np.array([(value >> (4 + k)) & 1 for k in range(NUM_SPEAKERS)], dtype=bool)
 
 
+def held_by_mute(hop_end, last_muted):
+    """Loudspeakers that a muted frame holds in the commit of the hop ending at hop_end.
+
+    last_muted[k] is the latest muted frame of k before hop_end, or None. A muted
+    drive reaches the error block of the hops ending at frames j+1 to j+128.
+    """
+    return np.array([j is not None and hop_end - MUTE_REACH <= j < hop_end for j in last_muted],
+                    dtype=bool)
+
+
 # OUTPUT FILTER
 
 def output_filter(w, recent):
@@ -218,7 +232,7 @@
 # BLOCK
 
 class RncBlock:
-    def __init__(self, sec_words, wgt_words):
+    def __init__(self, sec_words, wgt_words, revision=REVISION):
         self.s_re, self.s_im = paths_from_words(sec_words)
         self.w = weights_from_words(wgt_words)
         self.filter_en = 0
@@ -228,11 +242,27 @@
         self.gshift = 0
         self.leak = 0
         self.mute = np.zeros(NUM_SPEAKERS, dtype=bool)
+        self.revision = revision
+        self.last_muted = [None] * NUM_SPEAKERS
         self.w_old = self.w.copy()
         self.frame_count = 0
         self.refs = np.zeros((NUM_REFS, BLOCK), dtype=np.int64)
         self.errs = np.zeros((NUM_MICS, HOP), dtype=np.int64)
 
+    def read(self, offset):
+        if offset == REG_ID:
+            return (BLOCK_CODE << 8) | self.revision
+        raise ValueError(f"no model for reading register 0x{offset:03x}")
+
+    def hold(self, hop_end):
+        """Loudspeakers that the commit of the hop ending at hop_end keeps as they are.
+
+        Release 1.2 and earlier hold only what SPK_MUTE mutes at the commit.
+        """
+        if self.revision < 2:
+            return self.mute.copy()
+        return self.mute | held_by_mute(hop_end, self.last_muted)
+
     def write(self, offset, value):
         if offset == REG_CTRL:
             self.filter_en = value & 1
@@ -277,11 +307,15 @@
 
         if self.adapt_en and n % HOP == HOP - 1 and n >= FIRST_HOP_END:
             self.w_old = self.w.copy()
-            self.hop()
+            self.hop(self.hold(n))
+
+        # Frame n counts for later hops only
+        for k in np.flatnonzero(self.mute):
+            self.last_muted[k] = n
         self.drives_old = drives_old
         return drives
 
-    def hop(self):
+    def hop(self, hold):
         x_re, x_im = forward_transform(self.refs)
         error_block = np.zeros((NUM_MICS, BLOCK), dtype=np.int64)
         error_block[:, BLOCK - HOP:] = self.errs
@@ -292,7 +326,7 @@
             g_re, g_im = gradient_spectra(x_re, x_im, self.s_re[k], self.s_im[k], e_re, e_im,
                                           self.gshift)
             d = deltas(inverse_transform(g_re, g_im), self.mu)
-            self.w[:, k, :] = commit(self.w[:, k, :], d, self.leak, self.dshift, self.mute[k])
+            self.w[:, k, :] = commit(self.w[:, k, :], d, self.leak, self.dshift, hold[k])
 
 
 # SCENARIO
@@ -303,13 +337,13 @@
     return [(REG_STEP, step), (REG_LEAK, settings["leak"]), (REG_CTRL, ctrl)]
 
 
-def run_scenario(settings, sec_words, wgt_words, frames, events=(), with_old=False):
+def run_scenario(settings, sec_words, wgt_words, frames, events=(), with_old=False, revision=REVISION):
     """Drives (frames, speakers) and final weight words for one test case.
 
     frames[n] holds ref0..5 then err0..3, and events are (j, offset, value)
     register writes made just before frame j.
     """
-    block = RncBlock(sec_words, wgt_words)
+    block = RncBlock(sec_words, wgt_words, revision)
     for offset, value in setup_writes(settings):
         block.write(offset, value)
 
diff -ruN -x __pycache__ a/model/test_model.py b/model/test_model.py
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -242,12 +242,12 @@
     others = np.ones(drives.shape, dtype=bool)
     others[300:325, 1] = False
     others[262:270, 3] = False
-    check(np.array_equal(drives[:325][others[:325]], plain_drives[:325][others[:325]]),
-          "an unmuted drive differs from the run with no mute before the unmute")
-    for k in (0, 2, 3):
+    check(np.array_equal(drives[:320][others[:320]], plain_drives[:320][others[:320]]),
+          "an unmuted drive differs from the run with no mute before the hop ending at 319")
+    for k in (0, 2):
         check(np.array_equal(w[:, k], plain_w[:, k]), f"speaker {k} weights changed by another speaker's mute")
-        check(np.array_equal(drives[:, k][others[:, k]], plain_drives[:, k][others[:, k]]),
-              f"speaker {k} drives changed by another speaker's mute")
+        check(np.array_equal(drives[:, k], plain_drives[:, k]), f"speaker {k} drives changed by another speaker's mute")
+    check(np.array_equal(w[:, 3], first_hop_w[:, 3]), "frames 262 to 269 did not hold speaker 3 at 319")
     check(np.array_equal(w[:, 1], first_hop_w[:, 1]), "the hop ending at 319 changed a held speaker's weights")
     check(not np.array_equal(plain_w[:, 1], first_hop_w[:, 1]), "the hop ending at 319 changes no weight of speaker 1")
     check(not np.array_equal(drives[325:, 1], plain_drives[325:, 1]), "speaker 1 drives show no held commit after the unmute")
@@ -272,6 +272,87 @@
     return "muted drives are 0, other drives and weights bit-exact, a held speaker keeps every weight"
 
 
+class HoldLog(rnc.RncBlock):
+    def hop(self, hold):
+        self.holds[self.frame_count - 1] = hold.copy()
+        super().hop(hold)
+
+
+def hold_log(mute_spans, nframes=720, revision=rnc.REVISION):
+    """Commit holds of a run with random frames and each speaker muted over its spans.
+
+    mute_spans[k] lists (first, last) frames; the writes land before those frames.
+    """
+    rng = np.random.default_rng(31)
+    frames = rng.integers(-3000, 3000, size=(nframes, rnc.NUM_REFS + rnc.NUM_MICS))
+    block = HoldLog(np.zeros(1024, dtype=np.int64), np.zeros(rnc.NUM_REFS * 512, dtype=np.int64), revision)
+    block.holds = {}
+    for offset, value in rnc.setup_writes(CONVERGENCE_SETTINGS):
+        block.write(offset, value)
+    for n in range(nframes):
+        mute = sum(1 << k for k, spans in enumerate(mute_spans) for first, last in spans if first <= n <= last)
+        if n == 0 or mute != previous:
+            block.write(rnc.REG_CTRL, gen_cases.ctrl(mute))
+        previous = mute
+        block.frame(frames[n, :rnc.NUM_REFS], frames[n, rnc.NUM_REFS:])
+    return block.holds
+
+
+def next_hop_ends(frame, count=2):
+    """The hop-end frames (n mod 64 = 63, counted from frame 0) after frame."""
+    first = frame | (rnc.HOP - 1)
+    if first == frame:
+        first += rnc.HOP
+    return [first + i * rnc.HOP for i in range(count)]
+
+
+@test
+def hold_after_mute():
+    check(rnc.RncBlock([0] * 1024, [0] * 3072).read(rnc.REG_ID) == 0x524E4302, "ID is not 0x524E4302")
+
+    # One muted frame at several places in a hop, and before the first hop
+    places = [0, 62, 63, 100, 191, 192, 200, 254, 255, 256, 300, 318, 319, 320, 350, 382, 446]
+    for frame in places:
+        holds = hold_log([[(frame, frame)], [], [], []])
+        muted_at_end = [frame] if frame % rnc.HOP == rnc.HOP - 1 else []
+        want = [n for n in muted_at_end + next_hop_ends(frame) if n >= rnc.FIRST_HOP_END]
+        got = [n for n, hold in sorted(holds.items()) if hold[0]]
+        check(got == want, f"a mute at frame {frame} holds the hops ending at {got}, expected {want}")
+        check(not any(hold[1:].any() for hold in holds.values()), f"a mute of speaker 0 at frame {frame} held another")
+
+    # The window ends with the second hop end after the last muted frame
+    holds = hold_log([[(260, 300)], [(330, 340), (400, 401)], [(383, 383)], [(200, 447)]])
+    want = {255: 0b1000, 319: 0b1001, 383: 0b1111, 447: 0b1110, 511: 0b1110, 575: 0b1000, 639: 0b0000}
+    for n, mask in want.items():
+        got = sum(int(bit) << k for k, bit in enumerate(holds[n]))
+        check(got == mask, f"hop ending at {n} holds {got:04b}, expected {mask:04b}")
+
+    # Release 1.2 holds only what is muted at the hop end
+    holds = hold_log([[(260, 300)], [(330, 383)], [], []], revision=1)
+    got = {n: sum(int(bit) << k for k, bit in enumerate(hold)) for n, hold in holds.items()}
+    check(got[319] == 0 and got[383] == 0b0010 and not any(got[n] for n in got if n not in (383,)),
+          f"release 1.2 holds {got}")
+    return f"single muted frames at {len(places)} places hold the next two hop ends from 255 on"
+
+
+@test
+def unmute_case_rules():
+    case = gen_cases.unmute_case()
+    old = gen_cases.unmute_case(revision=1)
+    w = rnc.weights_from_words(case[6])
+    w_old = rnc.weights_from_words(old[6])
+    for k in range(rnc.NUM_SPEAKERS):
+        check(not np.array_equal(w[:, k], w_old[:, k]), f"speaker {k} ends with the 1.2 weights")
+
+    # Replaying the 1.3 frames with the 1.2 rule first differs at the held commits
+    settings, sec_words, wgt_words, frames, events, drives, _ = case
+    replay, _ = rnc.run_scenario(settings, sec_words, wgt_words, frames, events, revision=1)
+    differ = replay != drives
+    first = [int(np.argmax(differ[:, k])) if differ[:, k].any() else None for k in range(rnc.NUM_SPEAKERS)]
+    check(first == [None, 448, 512, 384], f"the 1.2 rule first changes the drives at frames {first}")
+    return f"replayed with the 1.2 rule, the drives of speakers 1 to 3 first differ at frames {first[1:]}"
+
+
 @test
 def low_level_gradient():
     """A -40 dBFS tone against a -51 dBFS error: a shift of 13 rounds G to
--- a/tests/cases/README.rst
+++ b/tests/cases/README.rst
@@ -28,13 +28,16 @@
 settings    330     1           1            register writes between frames, listed below
 mute        520     1           1            each loudspeaker muted and unmuted in turn,
                                              ``LEAK`` 12, hops ending at frames 255 to 511
+unmute      650     1           1            loudspeakers muted and unmuted in a closed
+                                             loop, ``LEAK`` 12, hops ending at frames 255
+                                             to 639
 ==========  ======  ==========  ===========  ==============================================
 
 Drive 3 of the filter case uses small weights, so its rounding is checked
 away from saturation. The workload case changes nearly every weight at each
 hop and saturates neither a delta nor a weight.
 
-In the two closed-loop cases the microphone samples were simulated from the
+In the closed-loop cases the microphone samples were simulated from the
 drives the model produced, so a wrong drive shows up in ``spk.hex`` directly
 and in the weights only through the model's own errors.
 
@@ -60,7 +63,7 @@
 =====  ========  ======================================================
 Frame  SPK_MUTE  Expected effect
 =====  ========  ======================================================
-264    0b1100    drives 2 and 3 are 0, no commit while muted
+264    0b1100    drives 2 and 3 are 0
 270    0b0001    the hop ending at 319 holds loudspeaker 0
 330    0b0010    the hop ending at 383 holds loudspeaker 1
 395    0b0000    all four drives, loudspeaker 1 with its held weights
@@ -71,11 +74,59 @@
 516    0b0000    all four drives for frames 516 to 519
 =====  ========  ======================================================
 
-Each loudspeaker is held through exactly one commit, which drops the
-leakage as well as the deltas. Because the microphone
-samples were simulated with the muted drives at 0, the other loudspeakers
-adapt around the muted one as they would in the cabin. No write falls in the
-frame after a hop end, so none meets a running commit.
+A held commit drops the leakage as well as the deltas. Because the
+microphone samples were simulated with the muted drives at 0, the other
+loudspeakers adapt around the muted one as they would in the cabin. No write
+falls in the frame after a hop end, so none meets a running commit.
+
+From release 1.3 the muted frames hold the next two hop ends after them as
+well, so the case holds far more than the writes alone would:
+
+=========  ==================  ==================
+Hop end    Held in 1.2         Held in 1.3
+=========  ==================  ==================
+255        none                none
+319        0                   0, 2 and 3
+383        1                   all four
+447        2                   all four
+511        3                   all four
+=========  ==================  ==================
+
+The expected files of the mute case were regenerated for release 1.3.
+``frames.hex`` changed with them, because its microphone samples follow the
+drives. ``settings.hex``, ``sec.hex``, ``wgt.hex`` and ``events.hex`` are
+unchanged, and the other cases have no mute and did not change.
+
+The unmute case mutes loudspeakers over spans of frames and clears them
+again while adaptation runs, with the same settings as the mute case:
+
+=====  ========  ======================================================
+Frame  SPK_MUTE  Expected effect
+=====  ========  ======================================================
+270    0b0010    loudspeaker 1 muted over the commits of 319 and 383
+330    0b1010    loudspeaker 3 muted as well
+340    0b0010    loudspeaker 3 cleared before the commit of 383
+400    0b0000    loudspeaker 1 cleared inside the hop ending at 447
+500    0b0100    loudspeaker 2 muted for the frames 500 to 510
+511    0b0000    loudspeaker 2 cleared in the hop-end frame
+=====  ========  ======================================================
+
+Its holds in 1.3 and, for the same frames, under the 1.2 rule:
+
+=========  ==================  ==================
+Hop end    Held in 1.2         Held in 1.3
+=========  ==================  ==================
+255        none                none
+319        1                   1
+383        1                   1 and 3
+447        none                1 and 3
+511        none                1 and 2
+575        none                2
+639        none                none
+=========  ==================  ==================
+
+Replayed with the 1.2 rule, the drives first differ at frame 384
+(loudspeaker 3), 448 (loudspeaker 1) and 512 (loudspeaker 2).
 
 Files
 -----
@@ -142,8 +193,9 @@
 - ``FILTER_EN`` written for frame j applies from frame j, and the drives are
   0 in every frame computed with ``FILTER_EN`` = 0.
 - ``SPK_MUTE`` written for frame j sets drive k to 0 from frame j while bit k
-  is set, and a hop ending at frame n leaves every weight of a loudspeaker
-  muted at frame n unchanged, with no delta and no leakage.
+  is set, and a hop ending at frame n leaves every weight of loudspeaker k
+  unchanged, with no delta and no leakage, when k is muted at frame n or in
+  any of frames n-128 to n-1.
 - ``CMD.CLEAR`` written for frame j gives zero weights from frame j until a
   later hop commits.
 
