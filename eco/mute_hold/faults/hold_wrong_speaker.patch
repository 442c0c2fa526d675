deliberate test bug: the hold after a mute of loudspeaker 1 holds loudspeaker 2 and the other way round

--- a/build/kyle_rnc_1_3/src/rtl/rnc_seq.v
+++ b/build/kyle_rnc_1_3/src/rtl/rnc_seq.v
@@ -236,7 +236,7 @@
       commit_pending <= 1'b0;
       commit_running <= 1'b1;
       commit_leak <= leak;
-      commit_spk_mute <= spk_mute | (mute_hold & HOLD_IN_COPY);
+      commit_spk_mute <= spk_mute | ({mute_hold[3], mute_hold[1], mute_hold[2], mute_hold[0]} & HOLD_IN_COPY);
     end
     else if (commit_running && sweep_done)
       commit_running <= 1'b0;
