// Four-state reset check of the channel partition
`timescale 1ns/1ps

module huchen_channel_fourstate;

    // Clock periods and minimum reset lengths
    localparam real CORE_PERIOD = 1.111;
    localparam real CHANNEL_PERIOD = 1.0;
    localparam real CORE_RESET = 16 * CORE_PERIOD;
    localparam real CHANNEL_RESET = 16 * CHANNEL_PERIOD;

    reg         clk_core = 1'b0;
    reg         clk_ch = 1'b0;
    reg         rst_core_n = 1'b0;
    reg         rst_ch_n = 1'b0;
    wire [1:0]  scan_out;

    wire        in_req_credit;
    wire        out_elem_valid;
    wire        out_elem_abort;
    wire [72:0] out_elem_data;
    wire        status_ready;
    wire        ch_req_valid;
    wire [47:0] ch_req_data;

    integer cycles = 300;
    integer failures = 0;
    integer core_cycle = 0;
    integer channel_cycle = 0;
    reg     core_released = 1'b0;
    reg     channel_released = 1'b0;
    reg     core_first = 1'b0;

    // Hold every input idle, with the channel controller ready
    huchen_channel dut (
        .clk_core        (clk_core),
        .clk_ch          (clk_ch),
        .rst_core_n      (rst_core_n),
        .rst_ch_n        (rst_ch_n),
        .scan_clk        (1'b0),
        .test_mode       (1'b0),
        .scan_en         (1'b0),
        .scan_in         (2'd0),
        .scan_out        (scan_out),
        .in_req_valid    (1'b0),
        .in_req_end      (1'b0),
        .in_req_data     (43'd0),
        .in_req_credit   (in_req_credit),
        .out_elem_valid  (out_elem_valid),
        .out_elem_abort  (out_elem_abort),
        .out_elem_data   (out_elem_data),
        .out_elem_credit (1'b0),
        .ctrl_age_limit  (5'd14),
        .status_ready    (status_ready),
        .ch_req_valid    (ch_req_valid),
        .ch_req_ready    (1'b1),
        .ch_req_data     (ch_req_data),
        .ch_bank_ready   (32'hFFFF_FFFF),
        .ch_rd_valid     (1'b0),
        .ch_rd_data      (256'd0)
    );

    // Report one unknown output
    task unknown(input [8*16-1:0] name, input [8*8-1:0] clock, input integer cycle, input released);
        begin
            failures = failures + 1;
            if (failures <= 40) begin
                if (released)
                    $display("FAIL %0s is X or Z at %0s cycle %0d after release (%0.3f ns)", name, clock, cycle,
                             $realtime);
                else
                    $display("FAIL %0s is X or Z during reset (%0.3f ns)", name, $realtime);
            end
        end
    endtask

    // Run the two clocks with unrelated phases
    initial begin
        #0.5;
        forever begin
            clk_core = 1'b1;
            #0.555;
            clk_core = 1'b0;
            #0.556;
        end
    end

    initial begin
        #0.05;
        forever #(CHANNEL_PERIOD / 2) clk_ch = ~clk_ch;
    end

    // Release each reset after its minimum length, or the core reset first and the channel reset after it
    initial begin
        core_first = $test$plusargs("core_first");
        if (core_first)
            $display("%0.3f ns: both resets asserted, every flop and memory unknown; core reset released first",
                     $realtime);
        else
            $display("%0.3f ns: both resets asserted, every flop and memory unknown; each released at its minimum",
                     $realtime);
        fork
            begin
                #(core_first ? CORE_RESET + 4.0 : CHANNEL_RESET);
                rst_ch_n = 1'b1;
                channel_released = 1'b1;
                $display("%0.3f ns: rst_ch_n released", $realtime);
            end
            begin
                #(CORE_RESET);
                rst_core_n = 1'b1;
                core_released = 1'b1;
                $display("%0.3f ns: rst_core_n released", $realtime);
            end
        join
    end

    // Check the north ports on clk_core, where valid, credit and status are gated during reset
    always @(posedge clk_core) begin
        if (core_released)
            core_cycle = core_cycle + 1;
        if (^in_req_credit === 1'bx)
            unknown("in_req_credit", "clk_core", core_cycle, core_released);
        if (^status_ready === 1'bx)
            unknown("status_ready", "clk_core", core_cycle, core_released);
        if (^out_elem_valid === 1'bx)
            unknown("out_elem_valid", "clk_core", core_cycle, core_released);
        else if (out_elem_valid && ^out_elem_abort === 1'bx)
            unknown("out_elem_abort", "clk_core", core_cycle, 1'b1);
        else if (out_elem_valid && ^out_elem_data === 1'bx)
            unknown("out_elem_data", "clk_core", core_cycle, 1'b1);
    end

    // Check the request port on clk_ch
    always @(posedge clk_ch) begin
        if (channel_released)
            channel_cycle = channel_cycle + 1;
        if (^ch_req_valid === 1'bx)
            unknown("ch_req_valid", "clk_ch", channel_cycle, channel_released);
        else if (ch_req_valid && ^ch_req_data === 1'bx)
            unknown("ch_req_data", "clk_ch", channel_cycle, 1'b1);
    end

    // Run the checks and give the verdict
    initial begin
        if ($value$plusargs("cycles=%d", cycles))
            $display("checking %0d clk_core cycles after the last release", cycles);
        wait (core_released && channel_released);
        repeat (cycles)
            @(posedge clk_core);
        #0.1;
        $display("%0.3f ns: %0d clk_core cycles checked after the release, %0d unknown samples", $realtime, cycles,
                 failures);
        if (failures == 0)
            $display("FOURSTATE PASS huchen_channel");
        else
            $display("FOURSTATE FAIL huchen_channel");
        $finish;
    end

endmodule
