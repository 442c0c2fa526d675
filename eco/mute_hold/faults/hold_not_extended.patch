deliberate test bug: the commit copy takes SPK_MUTE alone and the update stage the commit copy alone, so the hold after a mute is not extended

--- a/build/kyle_rnc_1_3/src/rtl/rnc_seq.v
+++ b/build/kyle_rnc_1_3/src/rtl/rnc_seq.v
@@ -170,7 +170,7 @@
 // does not change between a hop end and that hop's commit, so both places
 // give the sweep the same value.
 localparam [3:0] HOLD_IN_COPY = 4'b1110;
-assign spk_hold = commit_spk_mute | (mute_hold & ~HOLD_IN_COPY);
+assign spk_hold = commit_spk_mute;
 
 // HOPS
 // A hop starts once its last frame is in history. It is skipped when
@@ -236,7 +236,7 @@
       commit_pending <= 1'b0;
       commit_running <= 1'b1;
       commit_leak <= leak;
-      commit_spk_mute <= spk_mute | (mute_hold & HOLD_IN_COPY);
+      commit_spk_mute <= spk_mute;
     end
     else if (commit_running && sweep_done)
       commit_running <= 1'b0;
