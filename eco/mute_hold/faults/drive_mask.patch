deliberate test bug: loudspeaker 2's drive is not masked by its mute bit

--- a/build/kyle_rnc_1_3/src/rtl/rnc_outfilt.v
+++ b/build/kyle_rnc_1_3/src/rtl/rnc_outfilt.v
@@ -472,7 +472,7 @@
     spk_valid <= final_valid[3] & (final_speaker[3] == 2'd3);
     if (final_valid[3] && final_speaker[3] == 2'd3)
       spk_drv <= {(filter_en & ~spk_mute[3]) ? drive_sat : 24'd0,
-                  (filter_en & ~spk_mute[2]) ? drive_stage[2] : 24'd0,
+                  (filter_en) ? drive_stage[2] : 24'd0,
                   (filter_en & ~spk_mute[1]) ? drive_stage[1] : 24'd0,
                   (filter_en & ~spk_mute[0]) ? drive_stage[0] : 24'd0};
   end
