deliberate test bug: the mute bit of loudspeaker 0 does not cross, the window address bit goes in its place

--- a/build/kyle_rnc_1_3/src/rtl/rnc_cdc.v
+++ b/build/kyle_rnc_1_3/src/rtl/rnc_cdc.v
@@ -181,7 +181,7 @@
 always @(posedge apb_pclk) begin
     if (idle) begin
         payload_kind <= settings_pending ? KIND_SETTINGS : access_kind;
-        payload_addr <= {access_addr[12:4], settings_pending ? spk_mute : access_addr[3:0]};
+        payload_addr <= {access_addr[12:4], settings_pending ? {spk_mute[3:1], access_addr[0]} : access_addr[3:0]};
         payload_wdata <= settings_pending ? {2'd0, settings} : access_wdata;
     end
 end
