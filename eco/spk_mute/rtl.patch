diff --git a/rtl/kyle_rnc.v b/rtl/kyle_rnc.v
index 0fa7ec5..f3f6d7d 100644
--- a/rtl/kyle_rnc.v
+++ b/rtl/kyle_rnc.v
@@ -67,6 +67,7 @@ assign scan_out = 12'd0;
 
 // APB AND CROSSING
 wire [29:0] settings;
+wire [3:0]  spk_mute;
 wire        settings_write;
 wire        access_request;
 wire [1:0]  access_kind;
@@ -102,6 +103,7 @@ rnc_apb u_apb (
   .pslverr(apb_pslverr),
   .apb_irq(apb_irq),
   .settings(settings),
+  .spk_mute(spk_mute),
   .settings_write(settings_write),
   .access_request(access_request),
   .access_kind(access_kind),
@@ -120,6 +122,7 @@ rnc_cdc u_cdc (
   .apb_pclk(apb_pclk),
   .apb_rst_n(apb_rst_n),
   .settings(settings),
+  .spk_mute(spk_mute),
   .settings_write(settings_write),
   .access_request(access_request),
   .access_kind(access_kind),
@@ -194,6 +197,8 @@ wire         sweep_clear;
 wire [4:0]   commit_leak;
 wire [3:0]   commit_dshift;
 wire         frame_filter_en;
+wire [3:0]   frame_spk_mute;
+wire [3:0]   commit_spk_mute;
 wire         weights_busy;
 wire         history_done;
 wire         sweep_done;
@@ -231,6 +236,8 @@ rnc_outfilt u_outfilt (
   .leak(commit_leak),
   .dshift(commit_dshift),
   .filter_en(frame_filter_en),
+  .spk_mute(frame_spk_mute),
+  .spk_hold(commit_spk_mute),
   .frame_number(frame_number),
   .frame_ref(frame_ref),
   .weights_busy(weights_busy),
@@ -359,6 +366,8 @@ rnc_seq u_seq (
   .commit_leak(commit_leak),
   .commit_dshift(commit_dshift),
   .frame_filter_en(frame_filter_en),
+  .frame_spk_mute(frame_spk_mute),
+  .commit_spk_mute(commit_spk_mute),
   .phase(phase),
   .drained(drained),
   .deltas_ready(deltas_ready),
diff --git a/rtl/rnc_apb.v b/rtl/rnc_apb.v
index b5c5e95..7f6f626 100644
--- a/rtl/rnc_apb.v
+++ b/rtl/rnc_apb.v
@@ -12,6 +12,7 @@ module rnc_apb (
     output        pslverr,
     output        apb_irq,
     output [29:0] settings,       // {gshift, leak, dshift, mu, adapt_en, filter_en}
+    output [3:0]  spk_mute,
     output        settings_write, // pulse on a write to CTRL, STEP or LEAK
     output        access_request, // CMD or WIN_DATA access waiting for the core
     output [1:0]  access_kind,
@@ -45,7 +46,7 @@ localparam [1:0]  KIND_CLEAR = 2'd3;
 
 localparam [4:0]  FLAGS_IN_CORE_RESET = 5'b10000;
 
-reg [1:0]  ctrl;            // {adapt_en, filter_en}
+reg [5:0]  ctrl;            // {spk_mute, adapt_en, filter_en}
 reg [14:0] mu;
 reg [3:0]  dshift;
 reg [3:0]  gshift;
@@ -93,7 +94,7 @@ reg [31:0] register_value;
 always @(*) begin
     case (word)
         WORD_ID:        register_value = BLOCK_ID;
-        WORD_CTRL:      register_value = {30'd0, ctrl};
+        WORD_CTRL:      register_value = {24'd0, ctrl[5:2], 2'd0, ctrl[1:0]};
         WORD_STEP:      register_value = {4'd0, gshift, 4'd0, dshift, 1'b0, mu};
         WORD_LEAK:      register_value = {27'd0, leak};
         WORD_STATUS:    register_value = {26'd0, status};
@@ -133,11 +134,11 @@ end
 // CTRL is held at 0 while the core reset is seen, so a write in that time is lost.
 always @(posedge apb_pclk or negedge apb_rst_n) begin
     if (!apb_rst_n) begin
-        ctrl <= 2'd0;
+        ctrl <= 6'd0;
     end else if (core_in_reset) begin
-        ctrl <= 2'd0;
+        ctrl <= 6'd0;
     end else if (write_finish & select_ctrl) begin
-        ctrl <= pwdata[1:0];
+        ctrl <= {pwdata[7:4], pwdata[1:0]};
     end
 end
 
@@ -216,7 +217,8 @@ assign pready = ready;
 assign pslverr = error;
 assign apb_irq = |(irq_flags & irq_enable);
 
-assign settings = {gshift, leak, dshift, mu, ctrl};
+assign settings = {gshift, leak, dshift, mu, ctrl[1:0]};
+assign spk_mute = ctrl[5:2];
 assign settings_write = write_finish & (select_ctrl | select_step | select_leak);
 
 assign access_request = waiting;
diff --git a/rtl/rnc_cdc.v b/rtl/rnc_cdc.v
index 4bacb05..cf84946 100644
--- a/rtl/rnc_cdc.v
+++ b/rtl/rnc_cdc.v
@@ -5,6 +5,7 @@ module rnc_cdc (
     input         apb_rst_n,
     input  [29:0] settings,
     input         settings_write,
+    input  [3:0]  spk_mute,
     input         access_request,
     input  [1:0]  access_kind,
     input  [12:0] access_addr,
@@ -171,6 +172,8 @@ end
 // PAYLOAD
 // No reset, so an APB reset leaves a request that the core is serving intact.
 // The payload loads only while the core side shows neither busy nor ack.
+// Settings carry the loudspeaker mute in address bits 3:0, which they do not
+// otherwise use.
 reg [1:0]  payload_kind;
 reg [12:0] payload_addr;
 reg [31:0] payload_wdata;
@@ -178,7 +181,7 @@ reg [31:0] payload_wdata;
 always @(posedge apb_pclk) begin
     if (idle) begin
         payload_kind <= settings_pending ? KIND_SETTINGS : access_kind;
-        payload_addr <= access_addr;
+        payload_addr <= {access_addr[12:4], settings_pending ? spk_mute : access_addr[3:0]};
         payload_wdata <= settings_pending ? {2'd0, settings} : access_wdata;
     end
 end
diff --git a/rtl/rnc_outfilt.v b/rtl/rnc_outfilt.v
index 4b182c7..37f60f5 100644
--- a/rtl/rnc_outfilt.v
+++ b/rtl/rnc_outfilt.v
@@ -10,6 +10,8 @@ module rnc_outfilt (
   input      [4:0]   leak,
   input      [3:0]   dshift,
   input              filter_en,
+  input      [3:0]   spk_mute,         // frame copy: drives forced to 0
+  input      [3:0]   spk_hold,         // commit copy: weights kept
   input      [7:0]   frame_number,
   input      [95:0]  frame_ref,
   output             weights_busy,
@@ -285,6 +287,7 @@ wire       odd_frame = frame_number[0];
 wire [1:0] update_speaker = tag_word[2][1:0];
 wire       update_half = tag_word[2][2];
 wire       update_on = tag_update[2];
+wire       update_adapt = update_on & ~sweep_is_clear & ~spk_hold[update_speaker];
 wire       sample_half = tag_word[4][2];
 wire       sample_first = tag_word[4][8:3] == 6'd0;
 wire [1:0] acc_speaker_lo = mac_speaker[7];
@@ -323,8 +326,8 @@ generate
       end
       else begin
         update_weight <= (update_on & sweep_is_clear) ? 32'd0 : weight;
-        update_leak <= (update_on & ~sweep_is_clear & (leak != 5'd0)) ? leak_shift : 32'd0;
-        update_delta <= (update_on & ~sweep_is_clear) ? delta_wide << dshift : 32'd0;
+        update_leak <= (update_adapt & (leak != 5'd0)) ? leak_shift : 32'd0;
+        update_delta <= update_adapt ? delta_wide << dshift : 32'd0;
         update_diff <= diff;
       end
     end
@@ -468,7 +471,10 @@ always @(posedge clk or negedge rst_n) begin
   else begin
     spk_valid <= final_valid[3] & (final_speaker[3] == 2'd3);
     if (final_valid[3] && final_speaker[3] == 2'd3)
-      spk_drv <= filter_en ? {drive_sat, drive_stage[2], drive_stage[1], drive_stage[0]} : 96'd0;
+      spk_drv <= {(filter_en & ~spk_mute[3]) ? drive_sat : 24'd0,
+                  (filter_en & ~spk_mute[2]) ? drive_stage[2] : 24'd0,
+                  (filter_en & ~spk_mute[1]) ? drive_stage[1] : 24'd0,
+                  (filter_en & ~spk_mute[0]) ? drive_stage[0] : 24'd0};
   end
 end
 
diff --git a/rtl/rnc_seq.v b/rtl/rnc_seq.v
index 76c192a..d703b06 100644
--- a/rtl/rnc_seq.v
+++ b/rtl/rnc_seq.v
@@ -31,6 +31,8 @@ module rnc_seq (
   output reg [4:0]   commit_leak,
   output reg [3:0]   commit_dshift,
   output reg         frame_filter_en,
+  output reg [3:0]   frame_spk_mute,
+  output reg [3:0]   commit_spk_mute,
   input      [1:0]   phase,
   input              drained,
   input              deltas_ready,
@@ -65,6 +67,7 @@ reg [14:0] mu;
 reg [3:0]  dshift;
 reg [4:0]  leak;
 reg [3:0]  gshift;
+reg [3:0]  spk_mute;
 
 always @(posedge clk or negedge rst_n) begin
   if (!rst_n) begin
@@ -74,6 +77,7 @@ always @(posedge clk or negedge rst_n) begin
     dshift <= 4'd0;
     leak <= 5'd0;
     gshift <= 4'd0;
+    spk_mute <= 4'd0;
   end
   else if (core_req && core_req_kind == KIND_SETTINGS) begin
     filter_en <= core_req_wdata[0];
@@ -82,6 +86,7 @@ always @(posedge clk or negedge rst_n) begin
     dshift <= core_req_wdata[20:17];
     leak <= core_req_wdata[25:21];
     gshift <= core_req_wdata[29:26];
+    spk_mute <= core_req_addr[3:0];
   end
 end
 
@@ -109,6 +114,7 @@ always @(posedge clk or negedge rst_n) begin
     frame_busy <= 1'b0;
     hop_end_pending <= 1'b0;
     frame_filter_en <= 1'b0;
+    frame_spk_mute <= 4'd0;
     pause_held <= 1'b0;
   end
   else begin
@@ -117,6 +123,7 @@ always @(posedge clk or negedge rst_n) begin
       frame_busy <= 1'b1;
       hop_end_pending <= frame_hop_end;
       frame_filter_en <= filter_en;
+      frame_spk_mute <= spk_mute;
       pause_held <= engine_loading;
     end
     else begin
@@ -165,6 +172,7 @@ always @(posedge clk or negedge rst_n) begin
     hop_gshift <= 4'd0;
     commit_dshift <= 4'd0;
     commit_leak <= 5'd0;
+    commit_spk_mute <= 4'd0;
     hop_abort <= 1'b0;
     engine_active <= 1'b0;
     commit_pending <= 1'b0;
@@ -193,6 +201,7 @@ always @(posedge clk or negedge rst_n) begin
       commit_pending <= 1'b0;
       commit_running <= 1'b1;
       commit_leak <= leak;
+      commit_spk_mute <= spk_mute;
     end
     else if (commit_running && sweep_done)
       commit_running <= 1'b0;
