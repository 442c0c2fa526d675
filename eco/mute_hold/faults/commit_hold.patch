deliberate test bug: the weight hold takes the mute bit of loudspeaker 1 for loudspeaker 2 and the other way round

--- a/build/kyle_rnc_1_3/src/rtl/rnc_outfilt.v
+++ b/build/kyle_rnc_1_3/src/rtl/rnc_outfilt.v
@@ -287,7 +287,7 @@
 wire [1:0] update_speaker = tag_word[2][1:0];
 wire       update_half = tag_word[2][2];
 wire       update_on = tag_update[2];
-wire       update_adapt = update_on & ~sweep_is_clear & ~spk_hold[update_speaker];
+wire       update_adapt = update_on & ~sweep_is_clear & ~spk_hold[{update_speaker[0], update_speaker[1]}];
 wire       sample_half = tag_word[4][2];
 wire       sample_first = tag_word[4][8:3] == 6'd0;
 wire [1:0] acc_speaker_lo = mac_speaker[7];
