deliberate test bug: mute_seen samples SPK_MUTE only at hop-end frames, so a mute shorter than a hop is missed

--- a/build/kyle_rnc_1_3/src/rtl/rnc_seq.v
+++ b/build/kyle_rnc_1_3/src/rtl/rnc_seq.v
@@ -157,7 +157,7 @@
     mute_hold <= 4'd0;
   end
   else begin
-    mute_seen <= (frame_spk_mute | mute_seen) & ~{4{hop_boundary}};
+    mute_seen <= hop_boundary ? spk_mute : mute_seen;
     if (hop_boundary) begin
       mute_seen_last <= mute_seen;
       mute_hold <= mute_seen | mute_seen_last;
