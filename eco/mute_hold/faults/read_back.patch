deliberate test bug: CTRL bit 6 (mute of loudspeaker 2) reads 0

--- a/build/kyle_rnc_1_3/src/rtl/rnc_apb.v
+++ b/build/kyle_rnc_1_3/src/rtl/rnc_apb.v
@@ -117,7 +117,7 @@
 always @(*) begin
     case (word)
         WORD_ID:        register_value = {BLOCK_CODE, revision};
-        WORD_CTRL:      register_value = {24'd0, ctrl[5:2], 2'd0, ctrl[1:0]};
+        WORD_CTRL:      register_value = {24'd0, ctrl[5], 1'b0, ctrl[3:2], 2'd0, ctrl[1:0]};
         WORD_STEP:      register_value = {4'd0, gshift, 4'd0, dshift, 1'b0, mu};
         WORD_LEAK:      register_value = {27'd0, leak};
         WORD_STATUS:    register_value = {26'd0, status};
