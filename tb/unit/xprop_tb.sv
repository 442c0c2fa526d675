// Four-state check that no control output of the top is unknown once both resets have acted.
`timescale 1ns/1ps
module xprop_tb;

reg         core_clk = 1'b0;
reg         apb_pclk = 1'b0;
reg         core_rst_n = 1'b0;
reg         apb_presetn = 1'b0;
reg         smp_valid = 1'b0;
reg  [15:0] sample = 16'h0123;
reg         apb_psel = 1'b0;
reg         apb_penable = 1'b0;
reg         apb_pwrite = 1'b0;
reg  [11:0] apb_paddr = 12'h000;
reg  [31:0] apb_pwdata = 32'h0;
wire        spk_valid;
wire [23:0] spk_drv0;
wire [23:0] spk_drv1;
wire [23:0] spk_drv2;
wire [23:0] spk_drv3;
wire [31:0] apb_prdata;
wire        apb_pready;
wire        apb_pslverr;
wire        apb_irq;
wire [11:0] scan_out;

always #4.7165 core_clk = !core_clk;
always #10.0 apb_pclk = !apb_pclk;

kyle_rnc dut (
    .core_clk    (core_clk),
    .core_rst_n  (core_rst_n),
    .smp_valid   (smp_valid),
    .smp_ref0    (sample),
    .smp_ref1    (sample),
    .smp_ref2    (sample),
    .smp_ref3    (sample),
    .smp_ref4    (sample),
    .smp_ref5    (sample),
    .smp_err0    (sample),
    .smp_err1    (sample),
    .smp_err2    (sample),
    .smp_err3    (sample),
    .spk_valid   (spk_valid),
    .spk_drv0    (spk_drv0),
    .spk_drv1    (spk_drv1),
    .spk_drv2    (spk_drv2),
    .spk_drv3    (spk_drv3),
    .apb_pclk    (apb_pclk),
    .apb_presetn (apb_presetn),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .apb_irq     (apb_irq),
    .scan_en     (1'b0),
    .scan_mode   (1'b0),
    .scan_in     (12'h000),
    .scan_out    (scan_out)
);

// CONTROL OUTPUTS
wire [111:0] control = {spk_valid, apb_pready, apb_pslverr, apb_irq, scan_out, spk_drv3, spk_drv2, spk_drv1, spk_drv0};
integer checked = 0;
integer unknown = 0;
reg armed = 1'b0;

always @(posedge core_clk) begin
    if (armed) begin
        checked = checked + 1;
        if (^control === 1'bx) begin
            unknown = unknown + 1;
            if (unknown <= 5) begin
                $display("unknown control output at %0t: %b", $time, control);
            end
        end
    end
end

// SEQUENCE
// The core reset is held for 20 core cycles and the APB reset for 8 APB
// cycles, a little over their minimum lengths. A frame is sent after the
// start-up window, so the output filter and its loudspeaker frame run too.
// +skip_reset leaves both resets low for ever, which must fail.
integer frame_wait;

initial begin
    if (!$test$plusargs("skip_reset")) begin
        repeat (20) @(posedge core_clk);
        core_rst_n = 1'b1;
    end
    repeat (4) @(posedge apb_pclk);
    if (!$test$plusargs("skip_reset")) begin
        apb_presetn = 1'b1;
    end
    repeat (4) @(posedge core_clk);
    armed = 1'b1;

    repeat (1100) @(posedge core_clk);
    smp_valid <= 1'b1;
    @(posedge core_clk);
    smp_valid <= 1'b0;
    frame_wait = 0;
    while (spk_valid !== 1'b1 && frame_wait < 700) begin
        @(posedge core_clk);
        frame_wait = frame_wait + 1;
    end
    repeat (20) @(posedge core_clk);

    if (frame_wait >= 700) begin
        $display("FAIL no loudspeaker frame after the sample frame");
        unknown = unknown + 1;
    end
    $display("%0d cycles checked, %0d with an unknown control output", checked, unknown);
    if (unknown == 0) begin
        $display("1 passed, 0 failed");
    end else begin
        $error("control outputs unknown after reset");
        $display("0 passed, 1 failed");
    end
    $finish;
end

endmodule
