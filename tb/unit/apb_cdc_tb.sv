`timescale 1ns/1ps

module apb_cdc_tb;

localparam [11:0] ADDR_ID        = 12'h000;
localparam [11:0] ADDR_CTRL      = 12'h004;
localparam [11:0] ADDR_STEP      = 12'h008;
localparam [11:0] ADDR_LEAK      = 12'h00C;
localparam [11:0] ADDR_STATUS    = 12'h010;
localparam [11:0] ADDR_IRQ_EN    = 12'h014;
localparam [11:0] ADDR_IRQ_FLAGS = 12'h018;
localparam [11:0] ADDR_CMD       = 12'h01C;
localparam [11:0] ADDR_WIN_ADDR  = 12'h020;
localparam [11:0] ADDR_WIN_DATA  = 12'h024;
localparam [11:0] ADDR_HOP_COUNT = 12'h028;

// CLOCKS AND RESETS
reg apb_pclk = 1'b0;
reg core_clk = 1'b0;
reg apb_presetn = 1'b0;
reg core_rst_pin_n = 1'b1;

always #10 apb_pclk = !apb_pclk;
always #4.7165 core_clk = !core_clk;

wire apb_rst_n;
wire core_rst_n;

rnc_rstsync #(
    .SYNC_ASSERT (0)
) u_apb_rstsync (
    .clk       (apb_pclk),
    .rst_in_n  (apb_presetn),
    .scan_mode (1'b0),
    .hold      (),
    .rst_n     (apb_rst_n)
);

rnc_rstsync #(
    .SYNC_ASSERT (1)
) u_core_rstsync (
    .clk       (core_clk),
    .rst_in_n  (core_rst_pin_n),
    .scan_mode (1'b0),
    .hold      (),
    .rst_n     (core_rst_n)
);

// DEVICE UNDER TEST
reg         psel = 1'b0;
reg         penable = 1'b0;
reg         pwrite = 1'b0;
reg  [11:0] paddr = 12'd0;
reg  [31:0] pwdata = 32'd0;
wire [31:0] prdata;
wire        pready;
wire        pslverr;
wire        apb_irq;

wire [29:0] settings;
wire [3:0]  spk_mute;
wire        settings_write;
wire        access_request;
wire [1:0]  access_kind;
wire [12:0] access_addr;
wire [31:0] access_wdata;
wire        access_done;
wire [31:0] access_rdata;
wire        access_err;
wire        core_in_reset;
wire        settled;
wire [5:0]  status;
wire [3:0]  events;

wire        core_req;
wire [1:0]  core_req_kind;
wire [12:0] core_req_addr;
wire [31:0] core_req_wdata;
reg         core_done;
reg  [31:0] core_rdata;
reg         core_err;
wire [5:0]  core_status;
wire [3:0]  core_events;

rnc_apb u_apb (
    .apb_pclk       (apb_pclk),
    .apb_rst_n      (apb_rst_n),
    .psel           (psel),
    .penable        (penable),
    .pwrite         (pwrite),
    .paddr          (paddr),
    .pwdata         (pwdata),
    .prdata         (prdata),
    .pready         (pready),
    .pslverr        (pslverr),
    .apb_irq        (apb_irq),
    .settings       (settings),
    .spk_mute       (spk_mute),
    .settings_write (settings_write),
    .access_request (access_request),
    .access_kind    (access_kind),
    .access_addr    (access_addr),
    .access_wdata   (access_wdata),
    .access_done    (access_done),
    .access_rdata   (access_rdata),
    .access_err     (access_err),
    .core_in_reset  (core_in_reset),
    .settled        (settled),
    .status         (status),
    .events         (events)
);

rnc_cdc u_cdc (
    .apb_pclk       (apb_pclk),
    .apb_rst_n      (apb_rst_n),
    .settings       (settings),
    .spk_mute       (spk_mute),
    .settings_write (settings_write),
    .access_request (access_request),
    .access_kind    (access_kind),
    .access_addr    (access_addr),
    .access_wdata   (access_wdata),
    .access_done    (access_done),
    .access_rdata   (access_rdata),
    .access_err     (access_err),
    .core_in_reset  (core_in_reset),
    .settled        (settled),
    .status         (status),
    .events         (events),
    .core_rst_pin_n (core_rst_pin_n),
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .core_req       (core_req),
    .core_req_kind  (core_req_kind),
    .core_req_addr  (core_req_addr),
    .core_req_wdata (core_req_wdata),
    .core_done      (core_done),
    .core_rdata     (core_rdata),
    .core_err       (core_err),
    .core_status    (core_status),
    .core_events    (core_events)
);

// STUB CORE
// Answers each request after stub_latency cycles, checks that the payload
// holds still while it serves, and keeps a log of request kinds and data.
// Its state is random until its first reset, so it counts faults only after it.
reg  [31:0] window [0:8191];
reg  [1:0]  request_log [0:1023];
reg  [31:0] request_data_log [0:1023];
integer     request_count = 0;
integer     settings_count = 0;
integer     clear_count = 0;
integer     payload_changes = 0;
integer     overlapping_requests = 0;
integer     stub_latency = 4;
integer     stub_wait;
integer     ready_wait;
reg         stub_busy;
reg  [1:0]  stub_kind;
reg  [12:0] stub_addr;
reg  [31:0] stub_wdata;
reg  [29:0] core_settings = 30'd0;
reg  [3:0]  core_mute = 4'd0;
integer     settings_spare_bits = 0;
reg         core_ready;
reg         stub_clear_done;
reg         stub_was_reset = 1'b0;
reg  [3:0]  test_events = 4'd0;
reg  [4:0]  test_status = 5'd0;

assign core_status = {test_status, core_ready};
assign core_events = test_events | {stub_clear_done, 3'd0};

always @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
        stub_busy <= 1'b0;
        core_done <= 1'b0;
        core_err <= 1'b0;
        core_ready <= 1'b0;
        ready_wait <= 40;
        stub_clear_done <= 1'b0;
        stub_was_reset <= 1'b1;
    end else begin
        core_done <= 1'b0;
        stub_clear_done <= 1'b0;
        if (ready_wait > 0) begin
            ready_wait <= ready_wait - 1;
        end else begin
            core_ready <= 1'b1;
        end
        if (core_req) begin
            if (stub_busy && stub_was_reset) begin
                overlapping_requests <= overlapping_requests + 1;
            end
            stub_busy <= 1'b1;
            stub_kind <= core_req_kind;
            stub_addr <= core_req_addr;
            stub_wdata <= core_req_wdata;
            stub_wait <= stub_latency;
            request_log[request_count % 1024] <= core_req_kind;
            request_data_log[request_count % 1024] <= core_req_wdata;
            request_count <= request_count + 1;
        end else if (stub_busy) begin
            if (stub_was_reset && (core_req_kind !== stub_kind || core_req_addr !== stub_addr || core_req_wdata !== stub_wdata)) begin
                payload_changes <= payload_changes + 1;
            end
            if (stub_wait == 0) begin
                stub_busy <= 1'b0;
                core_done <= 1'b1;
                core_err <= 1'b0;
                case (stub_kind)
                    2'd0: begin
                        core_settings <= stub_wdata[29:0];
                        core_mute <= stub_addr[3:0];
                        settings_count <= settings_count + 1;
                        if (stub_wdata[31:30] != 2'd0) begin
                            settings_spare_bits <= settings_spare_bits + 1;
                        end
                    end
                    2'd1: core_rdata <= window[stub_addr];
                    2'd2: window[stub_addr] <= stub_wdata;
                    default: begin
                        clear_count <= clear_count + 1;
                        stub_clear_done <= 1'b1;
                    end
                endcase
            end else begin
                stub_wait <= stub_wait - 1;
            end
        end
    end
end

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

// APB MASTER
// Inputs are driven and outputs sampled at the falling edge, away from the
// rising edge on which the slave acts. Called at a falling edge; returns at
// the falling edge after the transfer, or early when apb_presetn falls.
reg [31:0] last_data;
reg        last_error;
integer    last_waits;
reg        last_aborted;

task automatic apb(input bit write, input [11:0] address, input [31:0] data);
    integer count;
    psel = 1'b1;
    penable = 1'b0;
    pwrite = write;
    paddr = address;
    pwdata = data;
    @(negedge apb_pclk);
    penable = 1'b1;
    count = 0;
    while (!pready && apb_presetn && count < 20000) begin
        @(negedge apb_pclk);
        count = count + 1;
    end
    last_data = prdata;
    last_error = pslverr;
    last_waits = count;
    last_aborted = !apb_presetn || count >= 20000;
    @(negedge apb_pclk);
    psel = 1'b0;
    penable = 1'b0;
endtask

task automatic write_expect(input [11:0] address, input [31:0] data, input bit error, input string name);
    apb(1'b1, address, data);
    check(!last_aborted && last_error == error, name);
endtask

task automatic read_expect(input [11:0] address, input [31:0] expected, input bit error, input string name);
    apb(1'b0, address, 32'd0);
    check(!last_aborted && last_error == error && last_data == expected, name);
    if (last_data != expected) begin
        $display("     read %h, expected %h", last_data, expected);
    end
endtask

task automatic local_read(input [11:0] address, input [31:0] expected, input string name);
    apb(1'b0, address, 32'd0);
    check(!last_aborted && !last_error && last_data == expected && last_waits == 0, name);
    if (last_waits != 0 || last_error) begin
        $display("     waits %0d, error %0d", last_waits, last_error);
    end
    if (last_data != expected) begin
        $display("     read %h, expected %h", last_data, expected);
    end
endtask

// Reads a register and requires every bit of it known.
task automatic known_read(input [11:0] address, input [31:0] expected, input string name);
    apb(1'b0, address, 32'd0);
    check(!last_aborted && last_error === 1'b0 && last_data === expected, name);
    if (last_data !== expected) begin
        $display("     read %h, expected %h", last_data, expected);
    end
endtask

task automatic apb_cycles(input integer count);
    repeat (count) @(negedge apb_pclk);
endtask

task automatic core_event(input integer index);
    @(negedge core_clk);
    test_events[index] = 1'b1;
    @(negedge core_clk);
    test_events[index] = 1'b0;
    repeat (8) @(negedge core_clk);
    @(negedge apb_pclk);
endtask

task automatic wait_settings(input integer previous);
    integer count;
    count = 0;
    while (settings_count == previous && count < 2000) begin
        count = count + 1;
        @(negedge apb_pclk);
    end
    check(count < 2000, "settings sent");
endtask

// CYCLE MONITOR
// Numbers the APB rising edges and notes the last edge on which a HOP_DONE
// event, a write to IRQ_FLAGS or CTRL, and the core reset were seen, so that
// the sweeps below can tell the order in which they met.
integer apb_cycle = 0;
integer hop_event_cycle = -1;
integer flags_write_cycle = -1;
integer ctrl_write_cycle = -1;
integer reset_first_cycle = -1;
integer reset_last_cycle = -1;
reg     reset_seen_before = 1'b0;

always @(posedge apb_pclk) begin
    apb_cycle <= apb_cycle + 1;
    reset_seen_before <= core_in_reset;
    if (events[0]) begin
        hop_event_cycle <= apb_cycle;
    end
    if (psel && penable && pready && pwrite && paddr == ADDR_IRQ_FLAGS) begin
        flags_write_cycle <= apb_cycle;
    end
    if (psel && penable && pready && pwrite && paddr == ADDR_CTRL) begin
        ctrl_write_cycle <= apb_cycle;
    end
    if (core_in_reset && !reset_seen_before) begin
        reset_first_cycle <= apb_cycle;
    end
    if (core_in_reset) begin
        reset_last_cycle <= apb_cycle;
    end
end

// Waits until the core is back from a reset and has taken new settings, and
// counts a miss in mismatches unless their enables are as given.
task automatic wait_enables(input integer previous, input [1:0] enables, inout integer mismatches);
    integer count;
    count = 0;
    while ((settings_count == previous || !core_ready) && count < 2000) begin
        count = count + 1;
        @(negedge apb_pclk);
    end
    apb_cycles(20);
    if (core_settings[1:0] != enables) begin
        mismatches = mismatches + 1;
    end
endtask

// SEQUENCE
integer start;
integer index;
integer kinds_ok;
integer offset;
integer sweep_start;
integer meetings;
integer later_meetings;
integer mismatches;
integer changes;
reg     expected_flag;
reg [31:0] expected_ctrl;

initial begin
    for (index = 0; index < 8192; index = index + 1) begin
        window[index] = 32'hDEAD0000 | index;
    end
    #1000;

    // APB RESET BEFORE THE FIRST CORE RESET
    // The core pin stays high from power-up, so the core flops, the event
    // toggles among them, start unknown (zero in a two-state simulator). The
    // stub raises events before its reset, as a core in a random state can.
    // The APB side takes them, known or not, and the core reset that follows
    // must leave exactly CORE_RESET in IRQ_FLAGS and a known 0 in HOP_COUNT.
    @(negedge apb_pclk);
    apb_presetn = 1'b1;
    apb_cycles(10);
    core_event(0);
    core_event(3);
    apb_cycles(10);
    apb(1'b0, ADDR_IRQ_FLAGS, 32'd0);
    check(!last_aborted && last_data[4] === 1'b0 && last_data[3:0] !== 4'd0, "events of the unreset core reach IRQ_FLAGS");
    core_rst_pin_n = 1'b0;
    apb_cycles(20);
    start = settings_count;
    core_rst_pin_n = 1'b1;
    wait_settings(start);
    check(core_settings == 30'd0, "settings sent after the first core reset");
    known_read(ADDR_IRQ_FLAGS, 32'h10, "only CORE_RESET flag after the first core reset");
    known_read(ADDR_HOP_COUNT, 32'd0, "HOP_COUNT zero after the first core reset");
    check(!$isunknown({u_apb.irq_flags, u_apb.hop_count, u_apb.ready, u_apb.error, u_apb.waiting,
                       u_cdc.toggles_seen, u_cdc.settings_pending, u_cdc.req,
                       u_cdc.req_is_access, u_cdc.payload_kind, u_cdc.payload_addr, u_cdc.payload_wdata,
                       u_cdc.req_seen, u_cdc.busy_level, u_cdc.ack_level, u_cdc.toggle_state,
                       status, events}),
          "crossing state known after the first core reset");
    write_expect(ADDR_IRQ_FLAGS, 32'h1F, 1'b0, "W1C write all");

    // RESET VALUES
    local_read(ADDR_ID, 32'h524E4302, "ID reset value, no wait state");
    local_read(ADDR_CTRL, 32'd0, "CTRL reset value");
    local_read(ADDR_STEP, 32'd0, "STEP reset value");
    local_read(ADDR_LEAK, 32'd0, "LEAK reset value");
    local_read(ADDR_STATUS, 32'd1, "STATUS shows CORE_READY");
    local_read(ADDR_IRQ_EN, 32'd0, "IRQ_EN reset value");
    local_read(ADDR_IRQ_FLAGS, 32'd0, "IRQ_FLAGS reset value");
    local_read(ADDR_WIN_ADDR, 32'd0, "WIN_ADDR reset value");
    local_read(ADDR_HOP_COUNT, 32'd0, "HOP_COUNT reset value");
    local_read(ADDR_CMD, 32'd0, "CMD reads 0");
    local_read(ADDR_ID | 12'h003, 32'h524E4302, "address bits 1:0 ignored");
    check(!apb_irq, "no interrupt after reset");

    // SETTINGS
    write_expect(ADDR_CTRL, 32'hFFFFFFFF, 1'b0, "CTRL write");
    write_expect(ADDR_STEP, 32'hFFFFFFFF, 1'b0, "STEP write");
    write_expect(ADDR_LEAK, 32'hFFFFFFFF, 1'b0, "LEAK write");
    local_read(ADDR_CTRL, 32'hF3, "CTRL keeps bits 7:4 and 1:0");
    local_read(ADDR_STEP, 32'h0F0F7FFF, "STEP keeps MU, DSHIFT and GSHIFT");
    local_read(ADDR_LEAK, 32'h1F, "LEAK keeps bits 4:0");
    apb_cycles(40);
    check(core_settings == 30'h3FFFFFFF, "latest settings reach the core");
    check(core_mute == 4'hF, "SPK_MUTE reaches the core in address bits 3:0");

    // GRADIENT SHIFT
    write_expect(ADDR_STEP, 32'h0C0D7530, 1'b0, "STEP write");
    local_read(ADDR_STEP, 32'h0C0D7530, "STEP reads MU 30000, DSHIFT 13, GSHIFT 12");
    apb_cycles(40);
    check(core_settings == {4'd12, 5'd31, 4'd13, 15'd30000, 2'b11}, "GSHIFT packed in settings bits 29:26");
    write_expect(ADDR_STEP, 32'h0D0D7530, 1'b0, "STEP write");
    apb_cycles(40);
    check(core_settings == {4'd13, 5'd31, 4'd13, 15'd30000, 2'b11}, "GSHIFT change alone reaches the core");
    write_expect(ADDR_STEP, 32'hF0F08000, 1'b0, "STEP write");
    local_read(ADDR_STEP, 32'd0, "STEP ignores unlisted bits");
    apb_cycles(40);
    check(core_settings == {4'd0, 5'd31, 4'd0, 15'd0, 2'b11}, "GSHIFT 0 reaches the core");

    start = settings_count;
    write_expect(ADDR_STEP, 32'h0A050123, 1'b0, "STEP write");
    write_expect(ADDR_LEAK, 32'h00000007, 1'b0, "LEAK write");
    write_expect(ADDR_CTRL, 32'h00000001, 1'b0, "CTRL write");
    apb_cycles(40);
    check(core_settings == {4'hA, 5'd7, 4'd5, 15'h123, 2'b01}, "settings packing");
    check(settings_count - start >= 1 && settings_count - start <= 3, "settings writes coalesce");
    write_expect(ADDR_ID, 32'h0, 1'b0, "ID ignores writes");
    local_read(ADDR_ID, 32'h524E4302, "ID unchanged");

    // UNMAPPED ADDRESSES
    read_expect(12'h02C, 32'd0, 1'b1, "unmapped read 0x02C");
    read_expect(12'hFFC, 32'd0, 1'b1, "unmapped read 0xFFC");
    write_expect(12'h800, 32'hFFFFFFFF, 1'b1, "unmapped write 0x800");
    check(last_waits == 0, "unmapped access has no wait state");

    // EVENTS AND INTERRUPTS
    write_expect(ADDR_IRQ_EN, 32'hFFFFFFFF, 1'b0, "IRQ_EN write");
    local_read(ADDR_IRQ_EN, 32'h1F, "IRQ_EN keeps bits 4:0");
    core_event(0);
    core_event(0);
    core_event(0);
    apb_cycles(6);
    local_read(ADDR_HOP_COUNT, 32'd3, "HOP_COUNT counts hop_done");
    local_read(ADDR_IRQ_FLAGS, 32'h1, "HOP_DONE flag");
    check(apb_irq, "interrupt on HOP_DONE");
    core_event(1);
    core_event(2);
    apb_cycles(6);
    local_read(ADDR_IRQ_FLAGS, 32'h7, "overrun flags");
    write_expect(ADDR_IRQ_FLAGS, 32'h5, 1'b0, "W1C write");
    local_read(ADDR_IRQ_FLAGS, 32'h2, "W1C clears only written ones");
    write_expect(ADDR_IRQ_EN, 32'h1, 1'b0, "IRQ_EN write");
    apb_cycles(1);
    check(!apb_irq, "interrupt follows the enables");
    write_expect(ADDR_IRQ_FLAGS, 32'h1F, 1'b0, "W1C write all");
    local_read(ADDR_IRQ_FLAGS, 32'h0, "flags clear");

    // W1C AGAINST A NEW EVENT
    // HOP_DONE is raised one core cycle later each time, so that it reaches
    // the APB side before, with and after the W1C write of its flag. The flag
    // must end set unless the event came strictly before the write.
    meetings = 0;
    later_meetings = 0;
    mismatches = 0;
    for (offset = 0; offset < 24; offset = offset + 1) begin
        sweep_start = apb_cycle;
        fork
            begin
                apb_cycles(4);
                apb(1'b1, ADDR_IRQ_FLAGS, 32'h1);
            end
            begin
                repeat (offset + 1) @(negedge core_clk);
                test_events[0] = 1'b1;
                @(negedge core_clk);
                test_events[0] = 1'b0;
            end
        join
        apb_cycles(8);
        apb(1'b0, ADDR_IRQ_FLAGS, 32'd0);
        expected_flag = hop_event_cycle >= flags_write_cycle;
        if (hop_event_cycle == flags_write_cycle) begin
            meetings = meetings + 1;
        end
        if (hop_event_cycle == flags_write_cycle - 1) begin
            later_meetings = later_meetings + 1;
        end
        if (hop_event_cycle < sweep_start || flags_write_cycle < sweep_start || last_data[0] !== expected_flag) begin
            mismatches = mismatches + 1;
            $display("     offset %0d: event at %0d, W1C at %0d, flag %0d", offset,
                     hop_event_cycle - sweep_start, flags_write_cycle - sweep_start, last_data[0]);
        end
        apb(1'b1, ADDR_IRQ_FLAGS, 32'h1F);
    end
    check(meetings > 0 && later_meetings > 0, "sweep puts HOP_DONE in and just before the W1C cycle");
    check(mismatches == 0, "HOP_DONE in the W1C cycle sets the flag, one cycle earlier is cleared");

    // WINDOW
    write_expect(ADDR_WIN_ADDR, 32'hFFFFFFFF, 1'b0, "WIN_ADDR write");
    local_read(ADDR_WIN_ADDR, 32'h1FFF, "WIN_ADDR keeps 13 bits");
    write_expect(ADDR_WIN_ADDR, 32'h1FE, 1'b0, "WIN_ADDR write");
    write_expect(ADDR_WIN_DATA, 32'hA1, 1'b0, "window write 0x1FE");
    write_expect(ADDR_WIN_DATA, 32'hA2, 1'b0, "window write 0x1FF");
    write_expect(ADDR_WIN_DATA, 32'hA3, 1'b0, "window write 0x200");
    local_read(ADDR_WIN_ADDR, 32'h201, "WIN_ADDR carries into the bank");
    check(window[13'h1FE] == 32'hA1 && window[13'h1FF] == 32'hA2 && window[13'h200] == 32'hA3, "window writes land");
    write_expect(ADDR_WIN_ADDR, 32'h1FE, 1'b0, "WIN_ADDR write");
    read_expect(ADDR_WIN_DATA, 32'hA1, 1'b0, "window read 0x1FE");
    read_expect(ADDR_WIN_DATA, 32'hA2, 1'b0, "window read 0x1FF");
    read_expect(ADDR_WIN_DATA, 32'hA3, 1'b0, "window read 0x200");
    write_expect(ADDR_WIN_ADDR, 32'h13FF, 1'b0, "WIN_ADDR write");
    read_expect(ADDR_WIN_DATA, 32'hDEAD13FF, 1'b0, "window read bank 9");
    start = request_count;
    read_expect(ADDR_WIN_DATA, 32'd0, 1'b1, "window read bank 10 refused");
    local_read(ADDR_WIN_ADDR, 32'h1401, "refused access steps WIN_ADDR");
    write_expect(ADDR_WIN_ADDR, 32'h1FFF, 1'b0, "WIN_ADDR write");
    write_expect(ADDR_WIN_DATA, 32'h55, 1'b1, "window write bank 15 refused");
    check(request_count == start && window[13'h1FFF] == 32'hDEAD1FFF, "refused accesses send nothing");
    local_read(ADDR_WIN_ADDR, 32'h0, "WIN_ADDR wraps to 0");

    // CLEAR COMMAND
    start = clear_count;
    write_expect(ADDR_CMD, 32'h1, 1'b0, "CMD CLEAR");
    check(clear_count == start + 1, "clear reaches the core");
    write_expect(ADDR_CMD, 32'h0, 1'b0, "CMD without CLEAR");
    check(clear_count == start + 1, "CMD without CLEAR sends nothing");
    apb_cycles(10);
    local_read(ADDR_IRQ_FLAGS, 32'h8, "CLEAR_DONE flag");
    write_expect(ADDR_IRQ_FLAGS, 32'h1F, 1'b0, "W1C write all");

    // CORE RESET ALONE
    // Every event flag is set going in, and the count is not 0.
    core_event(0);
    core_event(1);
    core_event(2);
    core_event(3);
    apb_cycles(6);
    local_read(ADDR_IRQ_FLAGS, 32'hF, "event flags set before the core reset");
    apb(1'b0, ADDR_HOP_COUNT, 32'd0);
    check(!last_aborted && last_data !== 32'd0, "HOP_COUNT not 0 before the core reset");
    write_expect(ADDR_CTRL, 32'h3, 1'b0, "CTRL write");
    write_expect(ADDR_WIN_ADDR, 32'h40, 1'b0, "WIN_ADDR write");
    apb_cycles(20);
    stub_latency = 3000;
    fork
        begin
            apb(1'b1, ADDR_WIN_DATA, 32'h12345678);
        end
        begin
            apb_cycles(30);
            core_rst_pin_n = 1'b0;
        end
    join
    check(!last_aborted && last_error, "waiting access ends with pslverr in core reset");
    check(last_waits < 40, "waiting access ends at once");
    check(window[13'h40] == 32'hDEAD0040, "interrupted write did not happen");
    read_expect(ADDR_WIN_DATA, 32'd0, 1'b1, "window read in core reset refused");
    check(last_waits == 0, "access in core reset completes at once");
    write_expect(ADDR_CMD, 32'h1, 1'b1, "CMD in core reset refused");
    local_read(ADDR_CTRL, 32'd0, "CTRL cleared by core reset");
    write_expect(ADDR_CTRL, 32'h3, 1'b0, "CTRL write in core reset");
    local_read(ADDR_CTRL, 32'd0, "CTRL held at 0 in core reset");
    local_read(ADDR_STEP, 32'h0A050123, "STEP kept through core reset");
    local_read(ADDR_IRQ_FLAGS, 32'h10, "core reset clears the event flags and sets CORE_RESET");
    local_read(ADDR_HOP_COUNT, 32'd0, "HOP_COUNT cleared by core reset");
    local_read(ADDR_STATUS, 32'd0, "STATUS cleared by core reset");
    check(apb_irq == 1'b0, "CORE_RESET interrupt masked");
    write_expect(ADDR_IRQ_EN, 32'h10, 1'b0, "IRQ_EN write");
    apb_cycles(1);
    check(apb_irq, "CORE_RESET interrupt");
    stub_latency = 4;
    start = request_count;
    core_rst_pin_n = 1'b1;
    apb_cycles(4);
    read_expect(ADDR_WIN_DATA, 32'hDEAD0042, 1'b0, "first window read after core reset");
    check(request_count == start + 2 && request_log[start % 1024] == 2'd0 && request_log[(start + 1) % 1024] == 2'd1,
          "settings sent before the first access after core reset");
    check(core_settings == {4'hA, 5'd7, 4'd5, 15'h123, 2'b00}, "settings after core reset keep STEP and LEAK");
    write_expect(ADDR_IRQ_FLAGS, 32'h1F, 1'b0, "W1C write all");
    local_read(ADDR_IRQ_FLAGS, 32'h0, "CORE_RESET flag clears after the release");
    core_event(0);
    core_event(0);
    apb_cycles(6);
    local_read(ADDR_HOP_COUNT, 32'd2, "HOP_COUNT counts from the core reset");

    // CTRL WRITE AGAINST THE CORE RESET
    // The core pin falls one core cycle later each time around a CTRL write.
    // A write that finishes in any cycle in which the core reset is seen is
    // lost, and the core gets enables 0 after the release.
    meetings = 0;
    mismatches = 0;
    for (offset = 0; offset < 20; offset = offset + 1) begin
        sweep_start = apb_cycle;
        fork
            begin
                apb_cycles(3);
                apb(1'b1, ADDR_CTRL, 32'h3);
            end
            begin
                repeat (offset) @(negedge core_clk);
                core_rst_pin_n = 1'b0;
            end
        join
        apb_cycles(10);
        apb(1'b0, ADDR_CTRL, 32'd0);
        if (ctrl_write_cycle == reset_first_cycle) begin
            meetings = meetings + 1;
        end
        if (reset_first_cycle < sweep_start || ctrl_write_cycle < sweep_start || last_data !== 32'd0) begin
            mismatches = mismatches + 1;
            $display("     offset %0d: reset from %0d, CTRL write at %0d, CTRL %h", offset,
                     reset_first_cycle - sweep_start, ctrl_write_cycle - sweep_start, last_data);
        end
        start = settings_count;
        core_rst_pin_n = 1'b1;
        wait_enables(start, 2'b00, mismatches);
    end
    check(meetings > 0, "sweep puts the CTRL write in the first cycle of the core reset");
    check(mismatches == 0, "CTRL write at the start of the core reset is cleared");

    // The core pin rises one core cycle later each time around a CTRL write.
    // The write is lost in the last cycle in which the core reset is seen and
    // kept from the next one on.
    meetings = 0;
    later_meetings = 0;
    mismatches = 0;
    for (offset = 0; offset < 20; offset = offset + 1) begin
        core_rst_pin_n = 1'b0;
        apb_cycles(10);
        sweep_start = apb_cycle;
        start = settings_count;
        fork
            begin
                apb_cycles(3);
                apb(1'b1, ADDR_CTRL, 32'h3);
            end
            begin
                repeat (offset) @(negedge core_clk);
                core_rst_pin_n = 1'b1;
            end
        join
        apb_cycles(8);
        apb(1'b0, ADDR_CTRL, 32'd0);
        expected_ctrl = ctrl_write_cycle > reset_last_cycle ? 32'h3 : 32'h0;
        if (ctrl_write_cycle == reset_last_cycle) begin
            meetings = meetings + 1;
        end
        if (ctrl_write_cycle == reset_last_cycle + 1) begin
            later_meetings = later_meetings + 1;
        end
        if (reset_last_cycle < sweep_start || ctrl_write_cycle < sweep_start || last_data !== expected_ctrl) begin
            mismatches = mismatches + 1;
            $display("     offset %0d: reset until %0d, CTRL write at %0d, CTRL %h", offset,
                     reset_last_cycle - sweep_start, ctrl_write_cycle - sweep_start, last_data);
        end
        wait_enables(start, expected_ctrl[1:0], mismatches);
    end
    check(meetings > 0 && later_meetings > 0, "sweep puts the CTRL write in and just after the last core reset cycle");
    check(mismatches == 0, "CTRL write in the last core reset cycle is cleared, one cycle later kept");
    write_expect(ADDR_IRQ_FLAGS, 32'h1F, 1'b0, "W1C write all");

    // APB RESET ALONE IN MID-REQUEST
    write_expect(ADDR_CTRL, 32'h3, 1'b0, "CTRL write");
    write_expect(ADDR_IRQ_EN, 32'h1F, 1'b0, "IRQ_EN write");
    write_expect(ADDR_WIN_ADDR, 32'h80, 1'b0, "WIN_ADDR write");
    core_event(0);
    apb_cycles(20);
    stub_latency = 300;
    start = request_count;
    fork
        begin
            apb(1'b1, ADDR_WIN_DATA, 32'hCAFEF00D);
        end
        begin
            apb_cycles(10);
            apb_presetn = 1'b0;
        end
    join
    check(last_aborted, "transfer cut by the APB reset");
    check(!pready, "pready low in APB reset");
    apb_cycles(4);
    apb_presetn = 1'b1;
    write_expect(ADDR_IRQ_EN, 32'h15, 1'b0, "write in the first cycle after APB reset");
    check(last_waits > 0, "first access after APB reset is extended");
    local_read(ADDR_IRQ_EN, 32'h15, "first access after APB reset not lost");
    local_read(ADDR_CTRL, 32'd0, "CTRL reset by APB reset");
    local_read(ADDR_STEP, 32'd0, "STEP reset by APB reset");
    local_read(ADDR_WIN_ADDR, 32'd0, "WIN_ADDR reset by APB reset");
    local_read(ADDR_IRQ_FLAGS, 32'd0, "no false events after APB reset");
    local_read(ADDR_HOP_COUNT, 32'd0, "HOP_COUNT reset by APB reset");
    write_expect(ADDR_WIN_ADDR, 32'h80, 1'b0, "WIN_ADDR write");
    stub_latency = 4;
    read_expect(ADDR_WIN_DATA, 32'hCAFEF00D, 1'b0, "request under way completed unchanged");
    check(request_count == start + 3 && request_log[(start + 1) % 1024] == 2'd0 && request_log[(start + 2) % 1024] == 2'd1,
          "settings sent before the first access after APB reset");
    check(core_settings == 30'd0, "settings after APB reset are zero");

    // EVENTS AFTER THE APB RESET ALONE
    // The core ran on through the APB reset and its events are taken.
    core_event(0);
    core_event(0);
    apb_cycles(6);
    local_read(ADDR_HOP_COUNT, 32'd2, "HOP_COUNT counts from the APB reset");
    local_read(ADDR_IRQ_FLAGS, 32'h1, "HOP_DONE flag after the APB reset alone");
    write_expect(ADDR_IRQ_FLAGS, 32'h1F, 1'b0, "W1C write all");

    // STATUS THROUGH AN APB RESET
    test_status = 5'b10101;
    apb_cycles(6);
    local_read(ADDR_STATUS, 32'h2B, "STATUS shows the core levels");
    apb_presetn = 1'b0;
    apb_cycles(4);
    apb_presetn = 1'b1;
    apb(1'b0, ADDR_STATUS, 32'd0);
    check(!last_aborted && !last_error && last_data == 32'h2B, "STATUS read in the first cycle after the APB reset shows the core");
    if (last_data != 32'h2B) begin
        $display("     read %h, expected %h", last_data, 32'h2B);
    end
    test_status = 5'd0;
    apb_cycles(40);

    // APB RESET WHILE A WINDOW WRITE WAITS IN THE CORE
    // The write is held for 3,000 core cycles, as behind phase 2, and the APB
    // reset comes and goes meanwhile. The write must land with its own data,
    // and the zero settings must follow as a request of their own before the
    // next window access.
    write_expect(ADDR_CTRL, 32'h3, 1'b0, "CTRL write");
    write_expect(ADDR_WIN_ADDR, 32'hC0, 1'b0, "WIN_ADDR write");
    apb_cycles(40);
    check(core_settings[1:0] == 2'b11, "enables set in the core before the long write");
    stub_latency = 3000;
    start = request_count;
    changes = payload_changes;
    fork
        begin
            apb(1'b1, ADDR_WIN_DATA, 32'h600DF00D);
        end
        begin
            while (!stub_busy) begin
                @(negedge apb_pclk);
            end
            apb_cycles(20);
            apb_presetn = 1'b0;
            apb_cycles(4);
            apb_presetn = 1'b1;
        end
    join
    check(last_aborted, "window write transfer cut by the APB reset");
    check(stub_busy && request_count == start + 1 && request_log[start % 1024] == 2'd2, "window write still waits in the core after the APB reset");
    stub_latency = 4;
    write_expect(ADDR_WIN_ADDR, 32'hC0, 1'b0, "WIN_ADDR write after the APB reset");
    read_expect(ADDR_WIN_DATA, 32'h600DF00D, 1'b0, "window read after the APB reset returns the waiting write");
    check(window[13'h0C0] == 32'h600DF00D && window[13'h000] == 32'hDEAD0000, "waiting write landed at its own address");
    check(payload_changes == changes && overlapping_requests == 0, "waiting write kept its payload and no request overlapped it");
    check(request_count == start + 3 && request_log[(start + 1) % 1024] == 2'd0 && request_log[(start + 2) % 1024] == 2'd1,
          "settings sent as their own request after the waiting write and before the next access");
    check(request_data_log[(start + 1) % 1024] == 32'd0 && core_settings == 30'd0, "settings after the APB reset are zero");

    // BOTH RESETS TOGETHER
    // The core pin is released a little later, so the APB side sees the core in reset.
    apb_presetn = 1'b0;
    core_rst_pin_n = 1'b0;
    apb_cycles(8);
    apb_presetn = 1'b1;
    write_expect(ADDR_WIN_ADDR, 32'h81, 1'b0, "first access after both resets");
    apb_cycles(6);
    core_rst_pin_n = 1'b1;
    apb_cycles(4);
    read_expect(ADDR_WIN_DATA, 32'hDEAD0081, 1'b0, "window read after both resets");
    local_read(ADDR_IRQ_FLAGS, 32'h10, "CORE_RESET flag after both resets");

    // The core reset outlasts the APB reset, and the first read already
    // shows the flag.
    write_expect(ADDR_IRQ_FLAGS, 32'h1F, 1'b0, "W1C write all");
    apb_presetn = 1'b0;
    core_rst_pin_n = 1'b0;
    apb_cycles(8);
    apb_presetn = 1'b1;
    apb(1'b0, ADDR_IRQ_FLAGS, 32'd0);
    check(!last_aborted && !last_error && last_data == 32'h10, "first read after the APB reset shows CORE_RESET while the core reset is seen");
    if (last_data != 32'h10) begin
        $display("     read %h, expected %h", last_data, 32'h10);
    end
    core_rst_pin_n = 1'b1;
    apb_cycles(4);
    write_expect(ADDR_IRQ_FLAGS, 32'h1F, 1'b0, "W1C write all");

    // The core reset now begins and ends within the APB reset.
    core_event(0);
    apb_cycles(6);
    apb_presetn = 1'b0;
    apb_cycles(1);
    core_rst_pin_n = 1'b0;
    apb_cycles(8);
    core_rst_pin_n = 1'b1;
    apb_cycles(4);
    apb_presetn = 1'b1;
    apb(1'b0, ADDR_IRQ_FLAGS, 32'd0);
    check(!last_aborted && !last_error && last_data == 32'd0, "no CORE_RESET flag when the core reset ended within the APB reset");
    local_read(ADDR_HOP_COUNT, 32'd0, "HOP_COUNT zero after both resets");
    write_expect(ADDR_WIN_ADDR, 32'h82, 1'b0, "WIN_ADDR write");
    read_expect(ADDR_WIN_DATA, 32'hDEAD0082, 1'b0, "window read after the core reset within the APB reset");
    core_event(0);
    apb_cycles(6);
    local_read(ADDR_HOP_COUNT, 32'd1, "HOP_COUNT counts from both resets");

    // PAYLOAD AND HANDSHAKE
    check(payload_changes == 0, "payload stable while the core serves");
    check(overlapping_requests == 0, "no request while the core serves");
    check(settings_spare_bits == 0, "settings bits 31:30 are zero");

    apb_cycles(10);
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
        $error("apb_cdc unit test failed");
    end
    $finish;
end

// WATCHDOG
initial begin
    #2000000;
    $display("%0d passed, %0d failed", passed, failed + 1);
    $error("apb_cdc unit test timed out");
    $finish;
end

endmodule
