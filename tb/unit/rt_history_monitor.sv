`timescale 1ns / 1ps

// Watches history port 0 in the top's unit bench: the window never meets a
// frame write or an engine read there, and a read that arrives in a phase 1
// load step waits for that step only.
module rt_history_monitor;

integer passed = 0;
integer failed = 0;

task automatic check(input bit ok, input string what);
  if (ok) begin
    passed = passed + 1;
    $display("PASS: %s", what);
  end
  else begin
    failed = failed + 1;
    $display("FAIL: %s", what);
  end
endtask

// PORT 0 MEETINGS
integer meetings = 0;
integer window_accesses = 0;

always @(posedge rt_top_tb.core_clk) begin
  if (!rt_top_tb.u_dut.window_csb0[8] || !rt_top_tb.u_dut.window_csb0[9]) begin
    window_accesses <= window_accesses + 1;
    if ((!rt_top_tb.u_dut.window_csb0[8] && (!rt_top_tb.u_dut.engine_his_csb0[0] || !rt_top_tb.u_dut.front_his_csb0[0])) ||
        (!rt_top_tb.u_dut.window_csb0[9] && (!rt_top_tb.u_dut.engine_his_csb0[1] || !rt_top_tb.u_dut.front_his_csb0[1])))
      meetings <= meetings + 1;
  end
end

// PHASE 1 READ
// The request of a history read, whether a load step ran then, and whether
// the access went out in phase 1 after the step, with the word of the bank.
reg        request_in_load = 1'b0;
reg        pending = 1'b0;
reg        issued = 1'b0;
integer    phase1_reads = 0;
integer    phase1_good = 0;
integer    words = 0;
integer    words_good = 0;
reg [31:0] expected;

always @(posedge rt_top_tb.core_clk) begin
  if (rt_top_tb.u_dut.core_req && rt_top_tb.u_dut.core_req_kind == 2'd1 && rt_top_tb.u_dut.core_req_addr[12:9] >= 4'd8) begin
    pending <= 1'b1;
    issued <= 1'b0;
    request_in_load <= rt_top_tb.u_dut.phase == 2'd1 && rt_top_tb.u_dut.history_loading;
  end
  if (pending && !issued && (!rt_top_tb.u_dut.window_csb0[8] || !rt_top_tb.u_dut.window_csb0[9])) begin
    issued <= 1'b1;
    expected <= rt_top_tb.u_dut.window_csb0[8] ? rt_top_tb.u_dut.u_his1.u_macro.mem[rt_top_tb.u_dut.window_addr0]
                                               : rt_top_tb.u_dut.u_his0.u_macro.mem[rt_top_tb.u_dut.window_addr0];
    if (request_in_load) begin
      phase1_reads <= phase1_reads + 1;
      if (rt_top_tb.u_dut.phase == 2'd1 && !rt_top_tb.u_dut.history_loading)
        phase1_good <= phase1_good + 1;
    end
  end
  if (pending && issued && rt_top_tb.u_dut.core_done) begin
    pending <= 1'b0;
    words <= words + 1;
    if (rt_top_tb.u_dut.core_rdata === expected)
      words_good <= words_good + 1;
    else
      $display("history read returned %08x, the bank held %08x", rt_top_tb.u_dut.core_rdata, expected);
  end
end

final begin
  $display("window accesses to history: %0d, reads requested in a phase 1 load step: %0d", window_accesses, phase1_reads);
  check(window_accesses > 0 && meetings == 0, "history port 0: no window access meets a frame write or an engine read");
  check(phase1_reads > 0 && phase1_good == phase1_reads, "a history read requested in a load step goes out after the step, still in phase 1");
  check(words > 0 && words_good == words, "history reads return the word that the bank held");
  $display("rt_history: %0d passed, %0d failed", passed, failed);
end

endmodule
