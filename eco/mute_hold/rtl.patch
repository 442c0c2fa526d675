diff -ru a/rtl/kyle_rnc.v b/rtl/kyle_rnc.v
--- a/rtl/kyle_rnc.v	2026-12-24 04:48:17.805143407 +0000
+++ b/rtl/kyle_rnc.v	2026-12-24 05:25:51.770978591 +0000
@@ -199,6 +199,7 @@
 wire         frame_filter_en;
 wire [3:0]   frame_spk_mute;
 wire [3:0]   commit_spk_mute;
+wire [3:0]   spk_hold;
 wire         weights_busy;
 wire         history_done;
 wire         sweep_done;
@@ -237,7 +238,7 @@
   .dshift(commit_dshift),
   .filter_en(frame_filter_en),
   .spk_mute(frame_spk_mute),
-  .spk_hold(commit_spk_mute),
+  .spk_hold(spk_hold),
   .frame_number(frame_number),
   .frame_ref(frame_ref),
   .weights_busy(weights_busy),
@@ -368,6 +369,7 @@
   .frame_filter_en(frame_filter_en),
   .frame_spk_mute(frame_spk_mute),
   .commit_spk_mute(commit_spk_mute),
+  .spk_hold(spk_hold),
   .phase(phase),
   .drained(drained),
   .deltas_ready(deltas_ready),
diff -ru a/rtl/rnc_apb.v b/rtl/rnc_apb.v
--- a/rtl/rnc_apb.v	2026-12-24 04:48:17.805232952 +0000
+++ b/rtl/rnc_apb.v	2026-12-24 04:48:17.992467651 +0000
@@ -93,7 +93,7 @@
 // cell's other output holds the other value beside it, so a new revision
 // needs a change of metal only. The keep attribute holds the cells through
 // synthesis.
-localparam [7:0] REVISION = 8'h01;
+localparam [7:0] REVISION = 8'h02;
 wire [7:0] revision_high;
 wire [7:0] revision_low;
 wire [7:0] revision;
diff -ru a/rtl/rnc_seq.v b/rtl/rnc_seq.v
--- a/rtl/rnc_seq.v	2026-12-24 04:48:17.805682474 +0000
+++ b/rtl/rnc_seq.v	2026-12-24 05:34:19.498406217 +0000
@@ -33,6 +33,7 @@
   output reg         frame_filter_en,
   output reg [3:0]   frame_spk_mute,
   output reg [3:0]   commit_spk_mute,
+  output     [3:0]   spk_hold,
   input      [1:0]   phase,
   input              drained,
   input              deltas_ready,
@@ -137,6 +138,40 @@
   end
 end
 
+// HOLD AFTER A MUTE
+// A muted drive reaches the microphones for 65 frames, so it reaches the
+// deltas of the next two hop ends. Hop ends are counted from frame 0 by the
+// frame number, before the first hop too. mute_seen follows the frame copy
+// of the mask, which takes a frame's value in the cycle after its accept, so
+// at a hop end it covers the 64 frames before it and mute_seen_last the 64
+// before those.
+reg  [3:0] mute_seen;
+reg  [3:0] mute_seen_last;
+reg  [3:0] mute_hold;
+wire       hop_boundary = frame_accept & (frame_number[5:0] == 6'd63);
+
+always @(posedge clk or negedge rst_n) begin
+  if (!rst_n) begin
+    mute_seen <= 4'd0;
+    mute_seen_last <= 4'd0;
+    mute_hold <= 4'd0;
+  end
+  else begin
+    mute_seen <= (frame_spk_mute | mute_seen) & ~{4{hop_boundary}};
+    if (hop_boundary) begin
+      mute_seen_last <= mute_seen;
+      mute_hold <= mute_seen | mute_seen_last;
+    end
+  end
+end
+
+// Loudspeaker 0's hold joins after the commit copy, at the update stage,
+// where the metal-only change of release 1.3 found its spare cells. The hold
+// does not change between a hop end and that hop's commit, so both places
+// give the sweep the same value.
+localparam [3:0] HOLD_IN_COPY = 4'b1110;
+assign spk_hold = commit_spk_mute | (mute_hold & ~HOLD_IN_COPY);
+
 // HOPS
 // A hop starts once its last frame is in history. It is skipped when
 // adaptation is off, a clear is pending or running, or the previous hop still
@@ -201,7 +236,7 @@
       commit_pending <= 1'b0;
       commit_running <= 1'b1;
       commit_leak <= leak;
-      commit_spk_mute <= spk_mute;
+      commit_spk_mute <= spk_mute | (mute_hold & HOLD_IN_COPY);
     end
     else if (commit_running && sweep_done)
       commit_running <= 1'b0;
