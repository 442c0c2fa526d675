`timescale 1ns/1ps

module scan_shift_tb;

localparam int CHAINS = 12;
localparam int MAX_LENGTH = 4096;
localparam real HALF_PERIOD = 20.0;     // shift clock of 25 MHz on both clock ports

logic        clock = 1'b0;
logic [11:0] scan_in = '0;
wire  [11:0] scan_out;

kyle_rnc dut (
  .core_clk    (clock),
  .core_rst_n  (1'b1),
  .smp_valid   (1'b0),
  .smp_ref0    (16'd0),
  .smp_ref1    (16'd0),
  .smp_ref2    (16'd0),
  .smp_ref3    (16'd0),
  .smp_ref4    (16'd0),
  .smp_ref5    (16'd0),
  .smp_err0    (16'd0),
  .smp_err1    (16'd0),
  .smp_err2    (16'd0),
  .smp_err3    (16'd0),
  .spk_valid   (),
  .spk_drv0    (),
  .spk_drv1    (),
  .spk_drv2    (),
  .spk_drv3    (),
  .apb_pclk    (clock),
  .apb_presetn (1'b1),
  .apb_psel    (1'b0),
  .apb_penable (1'b0),
  .apb_pwrite  (1'b0),
  .apb_paddr   (12'd0),
  .apb_pwdata  (32'd0),
  .apb_prdata  (),
  .apb_pready  (),
  .apb_pslverr (),
  .apb_irq     (),
  .scan_en     (1'b1),
  .scan_mode   (1'b1),
  .scan_in     (scan_in),
  .scan_out    (scan_out)
);

always #(HALF_PERIOD) clock = ~clock;

// CHAIN LENGTHS
int length [CHAINS];
int longest;

initial begin
  longest = 0;
  for (int chain = 0; chain < CHAINS; chain++) begin
    if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain])) begin
      $display("SCAN FAIL no +length%0d given", chain);
      $finish;
    end
    if (length[chain] < 1 || length[chain] > MAX_LENGTH) begin
      $display("SCAN FAIL chain %0d: length %0d out of range", chain, length[chain]);
      $finish;
    end
    if (length[chain] > longest) longest = length[chain];
  end
end

// SHIFT
// A random bit enters every chain in each cycle, set up at the falling edge.
// The bit that leaves a chain of length L just ahead of a rising edge must
// be the one that entered L cycles before.
bit sent [CHAINS][2 * MAX_LENGTH + 64];
int errors [CHAINS];
int checked [CHAINS];

initial begin
  int cycles;
  int failed;
  #1;
  cycles = 2 * longest + 64;
  for (int cycle = 0; cycle < cycles; cycle++) begin
    @(negedge clock);
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (cycle >= length[chain]) begin
        checked[chain]++;
        if (scan_out[chain] !== sent[chain][cycle - length[chain]]) begin
          if (errors[chain] < 3)
            $display("chain %0d: cycle %0d: scan_out %b, %b entered %0d cycles before",
                     chain, cycle, scan_out[chain], sent[chain][cycle - length[chain]], length[chain]);
          errors[chain]++;
        end
      end
      sent[chain][cycle] = 1'($urandom);
      scan_in[chain] = sent[chain][cycle];
    end
  end

  failed = 0;
  for (int chain = 0; chain < CHAINS; chain++) begin
    $display("chain %2d: length %4d, %4d bits checked, %4d wrong", chain, length[chain], checked[chain], errors[chain]);
    if (errors[chain] != 0 || checked[chain] == 0) failed++;
  end
  if (failed) $display("SCAN FAIL %0d chains", failed);
  else $display("SCAN PASS %0d chains", CHAINS);
  $finish;
end

endmodule
