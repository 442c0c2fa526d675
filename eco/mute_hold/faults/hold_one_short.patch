deliberate test bug: the hold at a hop end takes only the muted frames of the last 64, so it ends one commit early

--- a/build/kyle_rnc_1_3/src/rtl/rnc_seq.v
+++ b/build/kyle_rnc_1_3/src/rtl/rnc_seq.v
@@ -160,7 +160,7 @@
     mute_seen <= (frame_spk_mute | mute_seen) & ~{4{hop_boundary}};
     if (hop_boundary) begin
       mute_seen_last <= mute_seen;
-      mute_hold <= mute_seen | mute_seen_last;
+      mute_hold <= mute_seen;
     end
   end
 end
