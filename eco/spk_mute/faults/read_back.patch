deliberate test bug: CTRL bit 6 (mute of loudspeaker 2) reads 0

diff --git a/build/kyle_rnc/src/rtl/rnc_apb.v b/build/kyle_rnc/src/rtl/rnc_apb.v
index 7f6f626..981d962 100644
--- a/build/kyle_rnc/src/rtl/rnc_apb.v
+++ b/build/kyle_rnc/src/rtl/rnc_apb.v
@@ -94,7 +94,7 @@ reg [31:0] register_value;
 always @(*) begin
     case (word)
         WORD_ID:        register_value = BLOCK_ID;
-        WORD_CTRL:      register_value = {24'd0, ctrl[5:2], 2'd0, ctrl[1:0]};
+        WORD_CTRL:      register_value = {24'd0, ctrl[5], 1'b0, ctrl[3:2], 2'd0, ctrl[1:0]};
         WORD_STEP:      register_value = {4'd0, gshift, 4'd0, dshift, 1'b0, mu};
         WORD_LEAK:      register_value = {27'd0, leak};
         WORD_STATUS:    register_value = {26'd0, status};
