Testbench for release 1.3: ID 0x524E4302, the hold after a mute in every commit judged by the
mute runs, and the runs +test=unmute, +test=unmute_cases and +test=unmute_resets.
Apply after rtl.patch with patch -p1 -d build/kyle_rnc_1_3/src.

diff -ruN a/tb/kyle_rnc_tb.sv b/tb/kyle_rnc_tb.sv
--- a/tb/kyle_rnc_tb.sv
+++ b/tb/kyle_rnc_tb.sv
@@ -2389,8 +2389,27 @@
   int         weight_read [0:NUM_REFS-1][0:NUM_SPEAKERS-1][0:NUM_TAPS-1];
   int         weight_words = 3072;     // a variable bound keeps the weight loops rolled
 
+  bit   [3:0] frame_mute [0:255];        // drive mask of each frame by frame number mod 256
+  bit   [3:0] frame_mute_maybe [0:255];  // the same with the bits of a mask that could not be told
+
   always @(posedge core_clk) if (smp_valid === 1'b1) frame_rise_time = $realtime;
 
+  // Drive mask of the frame just played
+  function automatic void log_frame_mute(input logic [3:0] sure, input logic [3:0] maybe);
+    frame_mute[(frames_since_reset - 1) % 256] = sure;
+    frame_mute_maybe[(frames_since_reset - 1) % 256] = sure | maybe;
+  endfunction
+
+  // Loudspeakers that a muted frame among the MUTE_REACH frames before hop_end holds
+  function automatic logic [3:0] frames_hold(input int hop_end, input bit maybe);
+    logic [3:0] hold;
+    hold = 4'b0;
+    for (int j = hop_end - MUTE_REACH; j < hop_end; j++) begin
+      if (j >= 0) hold = hold | (maybe ? frame_mute_maybe[j % 256] : frame_mute[j % 256]);
+    end
+    return hold;
+  endfunction
+
   // Lists the first failures of a check that can fail in every frame. The rest are only
   // counted, and not against the bench's limit of listed failures.
   function automatic void fail_listed(input string check, input string message);
@@ -2464,6 +2483,7 @@
       if (!accepted) fail("bench", $sformatf("case frame %0d was not placed where it is accepted", n));
       wait (!frame_pending);
       judge_speakers("case_drives", n, case_spk[n], mute_mask);
+      log_frame_mute(mute_mask, 4'b0);
       next_frame_edge = last_accept + ((case_adapt_en && is_hop_end(n)) ? NOMINAL_SPACING : MIN_SPACING);
     end
   endtask
@@ -2483,6 +2503,7 @@
       if (!accepted) fail("bench", $sformatf("noise frame %0d was not accepted", n));
       wait (!frame_pending);
       judge_speakers(check, n, open_drives, mute_mask);
+      log_frame_mute(mute_mask, 4'b0);
       next_frame_edge = last_accept + ((case_adapt_en && is_hop_end(n)) ? NOMINAL_SPACING : MIN_SPACING);
     end
   endtask
@@ -2526,7 +2547,9 @@
   // Sorts each loudspeaker's 768 weights after a hop into held (weight_before) and
   // committed (model_weight after model_hop). Words equal in both count for either.
   // A loudspeaker in either_held may come out held or committed, but never partly each.
-  task automatic judge_commit(input string check, input string edge_check, input int hop_end, input logic [3:0] want_held, input logic [3:0] either_held, output logic [3:0] held);
+  // start_held and start_either give SPK_MUTE at the sweep start, and the muted frames
+  // before hop_end add their own holds.
+  task automatic judge_commit(input string check, input string edge_check, input int hop_end, input logic [3:0] start_held, input logic [3:0] start_either, output logic [3:0] held);
     int held_words [0:NUM_SPEAKERS-1];
     int committed_words [0:NUM_SPEAKERS-1];
     int stray [0:NUM_SPEAKERS-1];
@@ -2535,6 +2558,12 @@
     int t;
     int value;
     string name;
+    logic [3:0] by_frames;
+    logic [3:0] want_held;
+    logic [3:0] either_held;
+    by_frames = frames_hold(hop_end, 0);
+    want_held = start_held | by_frames;
+    either_held = (start_either | frames_hold(hop_end, 1)) & ~want_held;
     read_weights();
     for (k = 0; k < NUM_SPEAKERS; k++) begin
       held_words[k] = 0;
@@ -2554,7 +2583,7 @@
     held = 4'b0;
     for (k = 0; k < NUM_SPEAKERS; k++) begin
       held[k] = held_words[k] > 0 && committed_words[k] == 0;
-      name = either_held[k] ? edge_check : check;
+      name = start_either[k] ? edge_check : check;
       if (held_words[k] == 0 && committed_words[k] == 0) begin
         fail("bench", $sformatf("the hop ending at frame %0d leaves every weight of loudspeaker %0d as it was, so a hold cannot be told from a commit", hop_end, k));
       end else if (stray[k] > 0) begin
@@ -2562,7 +2591,7 @@
       end else if (held_words[k] > 0 && committed_words[k] > 0) begin
         fail(name, $sformatf("hop ending at frame %0d: loudspeaker %0d has %0d weights held and %0d committed, so one sweep used two SPK_MUTE values", hop_end, k, held_words[k], committed_words[k]));
       end else if (!either_held[k] && held[k] != want_held[k]) begin
-        fail(name, $sformatf("hop ending at frame %0d: loudspeaker %0d was %s, expected %s (SPK_MUTE %b at the sweep start)", hop_end, k, outcome(held[k]), outcome(want_held[k]), want_held));
+        fail(name, $sformatf("hop ending at frame %0d: loudspeaker %0d was %s, expected %s (SPK_MUTE %b at the sweep start, muted frames hold %b)", hop_end, k, outcome(held[k]), outcome(want_held[k]), start_held, by_frames));
       end else begin
         pass(name);
       end
@@ -2665,6 +2694,10 @@
       if (held_drives === new_drives || held_drives === old_drives) pass("mask_one_value");
       else fail("mask_one_value", $sformatf("frame %0d, %s: drives %h match neither SPK_MUTE %b (%h) nor %b (%h)", frames_since_reset - 1, place, held_drives, old_mute, old_drives, new_mute, new_drives));
     end
+    if (early) log_frame_mute(old_mute, 4'b0);
+    else if (lead >= SETTINGS_TAKE_NS || (held_drives === new_drives && held_drives !== old_drives)) log_frame_mute(new_mute, 4'b0);
+    else if (held_drives === old_drives && held_drives !== new_drives) log_frame_mute(old_mute, 4'b0);
+    else log_frame_mute(old_mute & new_mute, old_mute | new_mute);
     $display("mask %b to %b, frame %s: %s", old_mute, new_mute, place, mask_seen(held_drives, old_drives, new_drives));
   endtask
 
@@ -3015,6 +3048,327 @@
     require("muted_drives", 100);
   endtask
 
+  // UNMUTE RUN
+  // Holds of the unmute case: 1 at 319 and 383 while muted and at 447
+  // and 511 by its frames up to 399, 3 at 383 and 447 by frames 330 to 339, and 2 at 511
+  // and 575 by frames 500 to 510.
+  localparam int UNMUTE_HOPS = 7;
+  localparam logic [3:0] UNMUTE_HOLDS [0:UNMUTE_HOPS-1] = '{4'b0000, 4'b0010, 4'b1010, 4'b1010, 4'b0110, 4'b0100, 4'b0000};
+
+  // Checks one hop's holds against a table entry
+  function automatic void expect_holds(input string check, input int hop_end, input logic [3:0] held, input logic [3:0] want);
+    if (held === want) pass(check);
+    else fail(check, $sformatf("hop ending at frame %0d held loudspeakers %b, expected %b", hop_end, held, want));
+  endfunction
+
+  // Case frames as in the mute run, with every hop's weights judged against the bench's
+  // hop model before the next frame
+  task automatic play_unmute_case();
+    bit accepted;
+    int hop;
+    logic [31:0] offset;
+    logic [31:0] value;
+    logic [3:0] held;
+    hop = 0;
+    for (int n = 0; n < case_frame_count; n++) begin
+      for (int e = 0; e < case_event_count; e++) begin
+        if (int'(case_events[1 + 3 * e]) == n) begin
+          offset = case_events[2 + 3 * e];
+          value = case_events[3 + 3 * e];
+          wait (!frame_pending);
+          apply_event(offset, value);
+          if (offset == REG_CTRL) begin
+            mute_mask = value[7:4];
+            mute_filter_en = value[0];
+          end
+          if (next_frame_edge < core_cycle + EVENT_SETTLE) next_frame_edge = core_cycle + EVENT_SETTLE;
+        end
+      end
+      wait_for_edge(next_frame_edge);
+      send_frame(case_frames[n], n, EXPECT_ANY, case_spk[n], case_spk[n], accepted);
+      if (!accepted) fail("bench", $sformatf("case frame %0d was not placed where it is accepted", n));
+      wait (!frame_pending);
+      judge_speakers("unmute_drives", n, case_spk[n], mute_mask);
+      log_frame_mute(mute_mask, 4'b0);
+
+      if (case_adapt_en && is_hop_end(n)) begin
+        keep_weights_before();
+        model_hop(n, case_settings[0][14:0], case_settings[1][3:0], case_settings[6][3:0], case_settings[2][4:0]);
+        while (hop_pending) @(negedge core_clk);
+        judge_commit("unmute_weights", "unmute_weights", n, mute_mask, 4'b0, held);
+        $display("unmute case hop ending at frame %0d: loudspeakers held %b", n, held);
+        if (hop < UNMUTE_HOPS) expect_holds("unmute_holds", n, held, UNMUTE_HOLDS[hop]);
+        hop = hop + 1;
+      end
+      next_frame_edge = last_accept + ((case_adapt_en && is_hop_end(n)) ? NOMINAL_SPACING : MIN_SPACING);
+    end
+    if (hop != UNMUTE_HOPS) fail("unmute_holds", $sformatf("the case ran %0d hops, the table has %0d", hop, UNMUTE_HOPS));
+  endtask
+
+  task automatic run_unmute();
+    take_cycles = int'($ceil(SETTINGS_TAKE_NS / core_period_ns));
+    power_on_reset();
+    wait_core_ready();
+    load_case("unmute", 0);
+    if (case_frame_count == 0) return;
+    load_secondary_paths();
+    load_weights();
+    for (int i = 0; i < weight_words; i++) model_weight[i / 512][i % 4][(i % 512) / 4] = int'(case_wgt[i]);
+    reg_write(REG_IRQ_EN, 32'h1 << FLAG_HOP_DONE);
+    apply_case_settings(0);
+    mute_filter_en = case_filter_en;
+    mute_mask = 4'b0;
+    hop_tracking = 1;
+    hop_watch = 1;
+    next_frame_edge = core_cycle + 64;
+
+    fork
+      apb_background(0);
+      begin
+        play_unmute_case();
+        while (hop_pending) @(negedge core_clk);
+        for (int i = 0; i < weight_words; i++) model_weight[i / 512][i % 4][(i % 512) / 4] = int'(case_wgt_end[i]);
+        check_weights("unmute_final");
+        background_stop = 1;
+      end
+    join
+    require("unmute_drives", 3 * case_frame_count);
+    require("muted_drives", 150);
+    require("unmute_weights", 4 * UNMUTE_HOPS);
+    require("unmute_holds", UNMUTE_HOPS);
+    require("unmute_final", 1);
+  endtask
+
+  // UNMUTE CASES
+  // Noise frames from the core reset, in which the bench mutes loudspeakers over spans of
+  // frames and judges every hop against the bench's hop model and a written table of holds.
+  int unmute_hop_end = 0;
+
+  // Plays up to frame first - 1 and writes CTRL with mute for frame first on
+  task automatic mute_from(input int first, input logic [3:0] mute);
+    if (frames_since_reset > first) fail("bench", $sformatf("SPK_MUTE %b meant for frame %0d, which has passed", mute, first));
+    play_mute_noise("unmute_drives", first - 1);
+    write_ctrl(1, case_adapt_en, mute);
+  endtask
+
+  // The next hop, with an optional aimed CTRL write as in commit_hop. start_held is
+  // SPK_MUTE at the sweep start, want the holds that the table gives.
+  task automatic table_hop(input string check, input int aim, input logic [3:0] aim_mute, input logic [3:0] start_held, input logic [3:0] want, output int before_flag);
+    logic [3:0] held;
+    commit_hop(check, "unmute_drives", aim, aim_mute, unmute_hop_end, before_flag);
+    judge_commit(check, check, unmute_hop_end, start_held, 4'b0, held);
+    expect_holds({check, "_table"}, unmute_hop_end, held, want);
+    $display("%s: hop ending at frame %0d held loudspeakers %b", check, unmute_hop_end, held);
+  endtask
+
+  task automatic unmute_setup();
+    take_cycles = int'($ceil(SETTINGS_TAKE_NS / core_period_ns));
+    power_on_reset();
+    wait_core_ready();
+    load_case("unmute", 0);
+    if (case_frame_count == 0) return;
+    load_secondary_paths();
+    clear_weights();
+    for (int i = 0; i < weight_words; i++) model_weight[i / 512][i % 4][(i % 512) / 4] = 0;
+    reg_write(REG_IRQ_EN, 32'h1 << FLAG_HOP_DONE);
+    reg_write(REG_STEP, NOISE_STEP);
+    reg_write(REG_LEAK, NOISE_LEAK);
+    write_ctrl(1, 1, 4'b0000);
+    hop_tracking = 1;
+    hop_watch = 1;
+    next_frame_edge = core_cycle + 64;
+  endtask
+
+  task automatic unmute_windows();
+    int before_flag;
+    int sweep_aim;
+
+    // Before the first hop: 0 reaches only the hop ends at 127 and 191, 1 those at 255 and 319
+    mute_from(100, 4'b0001);
+    mute_from(111, 4'b0000);
+    mute_from(200, 4'b0010);
+    mute_from(206, 4'b0000);
+    table_hop("hold_before_first", -1, 4'b0, 4'b0000, 4'b0010, before_flag);
+    sweep_aim = last_hop_cycles - SWEEP_LEAD;
+    table_hop("hold_before_first", -1, 4'b0, 4'b0000, 4'b0010, before_flag);
+
+    // 2 muted for frames 330 to 340, between the commit starts of 319 and 383
+    mute_from(330, 4'b0100);
+    mute_from(341, 4'b0000);
+    table_hop("hold_short", -1, 4'b0, 4'b0000, 4'b0100, before_flag);
+
+    // 3 muted from 400 and cleared in the sweep of 447, so its last muted frame is 447
+    mute_from(400, 4'b1000);
+    table_hop("hold_cleared_in_sweep", sweep_aim + IN_SWEEP_DELAY + aim_shift, 4'b0000, 4'b1000, 4'b1100, before_flag);
+    check_landing("hold_cleared_in_sweep", before_flag, take_cycles, SWEEP_CYCLES_MIN - 1, "in the sweep, 1 us ahead of its end");
+
+    // 0 muted after the frame of 511 and cleared before the next frame: held by the
+    // commit start alone, with no muted frame to extend it
+    table_hop("hold_start_only", MID_HOP_DELAY, 4'b0001, 4'b0001, 4'b1001, before_flag);
+    check_landing("hold_start_only", before_flag, SWEEP_SPAN_MAX + take_cycles, HOP_LATENCY_MAX, "in the hop, 1 us ahead of the sweep");
+    write_ctrl(1, 1, 4'b0000);
+
+    // 1 muted for frames 520 to 530, and again from 600 over the commit of 639 to 640
+    mute_from(520, 4'b0010);
+    mute_from(531, 4'b0000);
+    table_hop("hold_start_only", -1, 4'b0, 4'b0000, 4'b1010, before_flag);
+    mute_from(600, 4'b0010);
+    table_hop("hold_set_again", -1, 4'b0, 4'b0010, 4'b0010, before_flag);
+
+    // 2 and 3 muted together from 650, 2 cleared at 660 and 3 at 710
+    mute_from(641, 4'b0000);
+    mute_from(650, 4'b1100);
+    mute_from(660, 4'b1000);
+    table_hop("hold_set_again", -1, 4'b0, 4'b1000, 4'b1110, before_flag);
+    mute_from(710, 4'b0000);
+    table_hop("hold_two_cleared", -1, 4'b0, 4'b0000, 4'b1110, before_flag);
+    table_hop("hold_two_cleared", -1, 4'b0, 4'b0000, 4'b1000, before_flag);
+    table_hop("hold_two_cleared", -1, 4'b0, 4'b0000, 4'b0000, before_flag);
+  endtask
+
+  task automatic run_unmute_cases();
+    unmute_setup();
+    if (case_frame_count == 0) return;
+    reg_check("revision", REG_ID, 32'h524E_4302);
+    fork
+      apb_background(0);
+      begin
+        unmute_windows();
+        background_stop = 1;
+      end
+    join
+    require("revision", 1);
+    require("hold_before_first", 8);
+    require("hold_before_first_table", 2);
+    require("hold_short", 4);
+    require("hold_short_table", 1);
+    require("hold_cleared_in_sweep", 5);
+    require("hold_cleared_in_sweep_table", 1);
+    require("hold_start_only", 9);
+    require("hold_start_only_table", 2);
+    require("hold_set_again", 8);
+    require("hold_set_again_table", 2);
+    require("hold_two_cleared", 12);
+    require("hold_two_cleared_table", 3);
+    require("unmute_drives", 2000);
+    require("muted_drives", 100);
+  endtask
+
+  // UNMUTE RESETS
+  // CMD.CLEAR, ADAPT_EN, WIN_DATA and both resets during a hold, on noise frames
+  task automatic unmute_resets();
+    int before_flag;
+    int r;
+    int t;
+    int kept_ref [0:5];
+    int kept_tap [0:5];
+    logic [31:0] kept_value [0:5];
+
+    // 0 muted for frames 200 to 210, then every weight cleared while 0 is held
+    mute_from(200, 4'b0001);
+    mute_from(211, 4'b0000);
+    table_hop("clear_hold", -1, 4'b0, 4'b0000, 4'b0001, before_flag);
+    reg_write(REG_CMD, CMD_CLEAR);
+    wait_flag(FLAG_CLEAR_DONE, 20000, "clear_hold");
+    reg_write(REG_IRQ_FLAGS, 32'h1 << FLAG_CLEAR_DONE);
+    for (int i = 0; i < weight_words; i++) model_weight[i / 512][i % 4][(i % 512) / 4] = 0;
+    check_weights("clear_hold");
+    table_hop("clear_hold", -1, 4'b0, 4'b0000, 4'b0001, before_flag);
+
+    // 1 muted for frames 330 to 340; adaptation off over the hop end at 447 uses it up
+    mute_from(330, 4'b0010);
+    mute_from(341, 4'b0000);
+    table_hop("adapt_hold", -1, 4'b0, 4'b0000, 4'b0010, before_flag);
+    write_ctrl(1, 0, 4'b0000);
+    play_mute_noise("unmute_drives", 449);
+    reg_check("adapt_hold", REG_HOP_COUNT, 32'(hops_since_reset));
+    check_weights("adapt_hold");
+    write_ctrl(1, 1, 4'b0000);
+    table_hop("adapt_hold", -1, 4'b0, 4'b0000, 4'b0000, before_flag);
+
+    // 2 muted from 520 until an APB reset after frame 569; its frames still hold 575 and 639
+    mute_from(520, 4'b0100);
+    play_mute_noise("unmute_drives", 569);
+    @(negedge apb_pclk);
+    #4.2;
+    apb_reset_assert();
+    #(apb_reset_min_ns);
+    apb_reset_release();
+    mute_filter_en = 0;
+    case_adapt_en = 0;
+    mute_mask = 4'b0;
+    reg_check("apb_reset_hold", REG_CTRL, 32'h0);
+    reg_write(REG_IRQ_EN, 32'h1 << FLAG_HOP_DONE);
+    reg_write(REG_STEP, NOISE_STEP);
+    reg_write(REG_LEAK, NOISE_LEAK);
+    write_ctrl(1, 1, 4'b0000);
+    table_hop("apb_reset_hold", -1, 4'b0, 4'b0000, 4'b0100, before_flag);
+
+    // Words of 2 written while it is held: the next held commit keeps them, and the
+    // unmuted drive of 2 uses them in every frame
+    for (int i = 0; i < 6; i++) begin
+      r = i;
+      t = 7 + 23 * i;
+      kept_ref[i] = r;
+      kept_tap[i] = t;
+      kept_value[i] = random_range(-(1 << 25), 1 << 25);
+      window_seek(BANK_WGT0 + r, 4 * t + 2);
+      window_write(kept_value[i]);
+      model_weight[r][2][t] = int'(kept_value[i]);
+    end
+    table_hop("window_hold", -1, 4'b0, 4'b0000, 4'b0100, before_flag);
+    for (int i = 0; i < 6; i++) begin
+      expect_word("window_hold", $sformatf("weight of loudspeaker 2 reference %0d tap %0d written while held", kept_ref[i], kept_tap[i]),
+                  weight_read[kept_ref[i]][2][kept_tap[i]], kept_value[i]);
+    end
+
+    // 3 muted from 680 through the commit of 703 to a core reset after frame 710
+    mute_from(680, 4'b1000);
+    table_hop("window_hold", -1, 4'b0, 4'b1000, 4'b1000, before_flag);
+    play_mute_noise("unmute_drives", 710);
+    @(negedge core_clk);
+    #2.1;
+    core_reset_assert();
+    #(core_reset_min_ns);
+    core_reset_release();
+    mute_filter_en = 0;
+    case_adapt_en = 0;
+    mute_mask = 4'b0;
+    check_after_core_reset("core_reset_hold", NOISE_STEP, NOISE_LEAK, 32'h1 << FLAG_HOP_DONE);
+    next_frame_edge = core_release_edge + RESET_BLANKING + RELEASE_SLACK + 16;
+    if (next_frame_edge < core_cycle + 16) next_frame_edge = core_cycle + 16;
+    write_ctrl(1, 1, 4'b0000);
+
+    // No hold is left, and 0 muted for frames 100 to 110 reaches no hop
+    mute_from(100, 4'b0001);
+    mute_from(111, 4'b0000);
+    table_hop("core_reset_hold", -1, 4'b0, 4'b0000, 4'b0000, before_flag);
+  endtask
+
+  task automatic run_unmute_resets();
+    unmute_setup();
+    if (case_frame_count == 0) return;
+    fork
+      apb_background(0);
+      begin
+        unmute_resets();
+        background_stop = 1;
+      end
+    join
+    require("clear_hold", 10);
+    require("clear_hold_table", 2);
+    require("adapt_hold", 10);
+    require("adapt_hold_table", 2);
+    require("apb_reset_hold", 5);
+    require("apb_reset_hold_table", 1);
+    require("window_hold", 14);
+    require("window_hold_table", 2);
+    require("core_reset_hold", 11);
+    require("core_reset_hold_table", 1);
+    require("unmute_drives", 1500);
+    require("muted_drives", 100);
+  endtask
+
   // WATCHDOG
   initial begin
     #(WATCHDOG_US * 1000.0);
@@ -3041,7 +3395,8 @@
     $display("test %s, core clock %0.3f ns", test_name, core_period_ns);
     if (test_name != "workload" && test_name != "settings" && test_name != "startup" &&
         test_name != "registers" && test_name != "resets" && test_name != "spacing" &&
-        test_name != "mute" && test_name != "mute_commit") begin
+        test_name != "mute" && test_name != "mute_commit" && test_name != "unmute" &&
+        test_name != "unmute_cases" && test_name != "unmute_resets") begin
       fail("bench", {"unknown test ", test_name});
       test_done = 1;
     end
@@ -3124,5 +3479,29 @@
       test_done = 1;
     end
   end
+
+  initial begin
+    wait (test_ready);
+    if (test_name == "unmute") begin
+      run_unmute();
+      test_done = 1;
+    end
+  end
+
+  initial begin
+    wait (test_ready);
+    if (test_name == "unmute_cases") begin
+      run_unmute_cases();
+      test_done = 1;
+    end
+  end
+
+  initial begin
+    wait (test_ready);
+    if (test_name == "unmute_resets") begin
+      run_unmute_resets();
+      test_done = 1;
+    end
+  end
 
 endmodule
diff -ruN a/tb/rnc_tb_pkg.sv b/tb/rnc_tb_pkg.sv
--- a/tb/rnc_tb_pkg.sv
+++ b/tb/rnc_tb_pkg.sv
@@ -15,7 +15,7 @@
   localparam logic [11:0] REG_WIN_DATA  = 12'h024;
   localparam logic [11:0] REG_HOP_COUNT = 12'h028;
 
-  localparam logic [31:0] ID_VALUE = 32'h524E_4301;
+  localparam logic [31:0] ID_VALUE = 32'h524E_4302;
 
   // WRITABLE BITS
   localparam logic [31:0] CTRL_MASK     = 32'h0000_00F3;
@@ -62,6 +62,7 @@
   localparam int RESET_BLANKING = 1024;
   localparam int SPEAKER_LATENCY_MAX = 560;
   localparam int HOP_LATENCY_MAX = 26500;
+  localparam int MUTE_REACH = 128;        // frames after a muted frame whose hop ends it holds
 
   // RESET LENGTHS
   localparam int CORE_RESET_CORE_CYCLES = 16;
