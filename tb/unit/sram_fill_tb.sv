`timescale 1ns/1ps

module sram_fill_tb;

reg clk = 1'b0;

always #4.7165 clk = !clk;

// TWO MACROS
// Port 0 stays deselected, and port 1 of both reads the same address.
reg        csb1 = 1'b1;
reg [8:0]  addr1 = 9'd0;
wire [31:0] first_dout1;
wire [31:0] second_dout1;

rnc_sram u_first (
    .clk    (clk),
    .csb0   (1'b1),
    .web0   (1'b1),
    .wmask0 (4'h0),
    .addr0  (9'd0),
    .din0   (32'd0),
    .dout0  (),
    .csb1   (csb1),
    .addr1  (addr1),
    .dout1  (first_dout1)
);

rnc_sram u_second (
    .clk    (clk),
    .csb0   (1'b1),
    .web0   (1'b1),
    .wmask0 (4'h0),
    .addr0  (9'd0),
    .din0   (32'd0),
    .dout0  (),
    .csb1   (csb1),
    .addr1  (addr1),
    .dout1  (second_dout1)
);

// CHECKS
integer passed = 0;
integer failed = 0;

task automatic check(input bit condition, input string name);
    if (condition) begin
        passed = passed + 1;
    end else begin
        failed = failed + 1;
        $display("FAIL %0t: %s", $time, name);
    end
endtask

// WORDS READ BACK
reg [31:0] first_words [0:511];
reg [31:0] second_words [0:511];

function automatic [31:0] signature(input bit second);
    reg [31:0] sum;
    integer    index;
    sum = 32'd0;
    for (index = 0; index < 512; index = index + 1) begin
        sum = {sum[30:0], sum[31]} ^ (second ? second_words[index] : first_words[index]);
    end
    signature = sum;
endfunction

// The expected fill follows +sram_fill unless +fill_check names another,
// which lets a run check that a fill left out is noticed.
reg [8*16-1:0] expected_fill;
integer index;
integer bit_index;
integer count;
integer other;
integer unknown_words;
integer zero_words;
integer ones_words;
integer equal_words;
integer repeated_words;
integer skewed_bits;

initial begin
    expected_fill = "none";
    if (!$value$plusargs("fill_check=%s", expected_fill)) begin
        if (!$value$plusargs("sram_fill=%s", expected_fill)) begin
            expected_fill = "none";
        end
    end

    // READ BOTH MACROS
    // The address set before rising edge e is in dout1 after edge e+1.
    @(negedge clk);
    for (index = 0; index < 514; index = index + 1) begin
        if (index >= 2) begin
            first_words[index - 2] = first_dout1;
            second_words[index - 2] = second_dout1;
        end
        csb1 = index >= 512;
        addr1 = index;
        @(negedge clk);
    end

    unknown_words = 0;
    zero_words = 0;
    ones_words = 0;
    equal_words = 0;
    for (index = 0; index < 512; index = index + 1) begin
        unknown_words = unknown_words + $isunknown(first_words[index]) + $isunknown(second_words[index]);
        zero_words = zero_words + (first_words[index] === 32'd0) + (second_words[index] === 32'd0);
        ones_words = ones_words + (first_words[index] === 32'hFFFFFFFF) + (second_words[index] === 32'hFFFFFFFF);
        equal_words = equal_words + (first_words[index] === second_words[index]);
    end

    if (expected_fill == "random") begin
        check(unknown_words == 0, "random fill leaves no unknown word");
        check(zero_words == 0 && ones_words == 0, "random fill has no word of all zeros or all ones");
        check(equal_words < 4, "the two instances get different words");
        if (equal_words >= 4) begin
            $display("     %0d of 512 words equal in both instances", equal_words);
        end

        // Every word differs from every other in its instance, and each bit
        // is set in 40% to 60% of the 1,024 words.
        repeated_words = 0;
        for (index = 0; index < 512; index = index + 1) begin
            for (other = index + 1; other < 512; other = other + 1) begin
                repeated_words = repeated_words + (first_words[index] === first_words[other]);
                repeated_words = repeated_words + (second_words[index] === second_words[other]);
            end
        end
        check(repeated_words == 0, "no word repeats within an instance");
        skewed_bits = 0;
        for (bit_index = 0; bit_index < 32; bit_index = bit_index + 1) begin
            count = 0;
            for (index = 0; index < 512; index = index + 1) begin
                count = count + first_words[index][bit_index] + second_words[index][bit_index];
            end
            if (count < 410 || count > 614) begin
                skewed_bits = skewed_bits + 1;
            end
        end
        check(skewed_bits == 0, "random fill sets every bit about half the time");
        if (skewed_bits != 0) begin
            $display("     %0d bits set in fewer than 410 or more than 614 words", skewed_bits);
        end
        $display("fill signature %08h %08h", signature(1'b0), signature(1'b1));
    end else if (expected_fill == "ones") begin
        check(ones_words == 1024, "ones fill gives all ones in both instances");
        if (ones_words != 1024) begin
            $display("     %0d of 1024 words all ones", ones_words);
        end
    end else begin
        check(unknown_words + zero_words == 1024, "no fill leaves the memory unknown or zero");
    end

    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
        $error("sram fill unit test failed");
    end
    $finish;
end

endmodule
