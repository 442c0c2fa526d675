// Reset synchronizer with an early bank hold.
module rnc_rstsync #(
    parameter SYNC_ASSERT = 1
) (
    input  clk,
    input  rst_in_n,
    input  scan_mode,
    output hold,
    output rst_n
);

wire synced_hold;
wire synced_rst_n;

generate
    if (SYNC_ASSERT != 0) begin : sync_assert

        // SYNCHRONOUS ASSERT AND RELEASE
        // The flops have no reset, so the pin is plain data here. The banks are
        // held from the second stage, one cycle before the logic resets, so that
        // no SRAM input flop is still selected when its controller resets.
        reg stage1;
        reg stage2;
        reg stage3;

        always @(posedge clk) begin
            stage1 <= rst_in_n;
            stage2 <= stage1;
            stage3 <= stage2;
        end

        assign synced_hold = !stage2;
        assign synced_rst_n = stage3;

    end else begin : async_assert

        // ASYNCHRONOUS ASSERT, SYNCHRONOUS RELEASE
        reg stage1;
        reg stage2;

        always @(posedge clk or negedge rst_in_n) begin
            if (!rst_in_n) begin
                stage1 <= 1'b0;
                stage2 <= 1'b0;
            end else begin
                stage1 <= 1'b1;
                stage2 <= stage1;
            end
        end

        assign synced_hold = !stage2;
        assign synced_rst_n = stage2;

    end
endgenerate

// SCAN BYPASS
assign rst_n = scan_mode ? rst_in_n : synced_rst_n;
assign hold = scan_mode ? !rst_in_n : synced_hold;

endmodule
