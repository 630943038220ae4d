// Four-state reset check of the top
`timescale 1ns/1ps

module huchen_ge_fourstate;

    // Clock periods and minimum reset lengths
    localparam real CORE_PERIOD = 1.111;
    localparam real CFG_PERIOD = 2.222;
    localparam real CHANNEL_PERIOD = 1.0;
    localparam real CORE_RESET = 16 * CORE_PERIOD;
    localparam real CFG_RESET = 4 * CFG_PERIOD;
    localparam real CHANNEL_RESET = 16 * CHANNEL_PERIOD;

    reg          clk_core = 1'b0;
    reg          clk_cfg = 1'b0;
    reg  [7:0]   clk_ch = 8'd0;
    reg          rst_core_n = 1'b0;
    reg          rst_cfg_n = 1'b0;
    reg  [7:0]   rst_ch_n = 8'd0;
    wire [19:0]  scan_out;

    wire         idx_ready;
    wire         elem_valid;
    wire [511:0] elem_data;
    wire [7:0]   elem_error;

    wire         cfg_awready;
    wire         cfg_wready;
    wire         cfg_bvalid;
    wire [1:0]   cfg_bresp;
    wire         cfg_arready;
    wire         cfg_rvalid;
    wire [31:0]  cfg_rdata;
    wire [1:0]   cfg_rresp;

    wire [7:0]   ch_req_valid;
    wire [383:0] ch_req_data;

    integer cycles = 300;
    integer failures = 0;
    integer core_cycle = 0;
    integer cfg_cycle = 0;
    integer channel_cycle [0:7];
    reg     core_released = 1'b0;
    reg     cfg_released = 1'b0;
    reg     channel_released = 1'b0;
    reg     core_first = 1'b0;

    // Hold every input idle, with the host and each channel controller ready
    huchen_ge dut (
        .clk_core       (clk_core),
        .clk_cfg        (clk_cfg),
        .clk_ch0        (clk_ch[0]),
        .clk_ch1        (clk_ch[1]),
        .clk_ch2        (clk_ch[2]),
        .clk_ch3        (clk_ch[3]),
        .clk_ch4        (clk_ch[4]),
        .clk_ch5        (clk_ch[5]),
        .clk_ch6        (clk_ch[6]),
        .clk_ch7        (clk_ch[7]),
        .rst_core_n     (rst_core_n),
        .rst_cfg_n      (rst_cfg_n),
        .rst_ch0_n      (rst_ch_n[0]),
        .rst_ch1_n      (rst_ch_n[1]),
        .rst_ch2_n      (rst_ch_n[2]),
        .rst_ch3_n      (rst_ch_n[3]),
        .rst_ch4_n      (rst_ch_n[4]),
        .rst_ch5_n      (rst_ch_n[5]),
        .rst_ch6_n      (rst_ch_n[6]),
        .rst_ch7_n      (rst_ch_n[7]),
        .scan_clk       (1'b0),
        .test_mode      (1'b0),
        .scan_en        (1'b0),
        .scan_in        (20'd0),
        .scan_out       (scan_out),
        .idx_valid      (1'b0),
        .idx_ready      (idx_ready),
        .idx_data       (256'd0),
        .elem_valid     (elem_valid),
        .elem_ready     (1'b1),
        .elem_data      (elem_data),
        .elem_error     (elem_error),
        .cfg_awvalid    (1'b0),
        .cfg_awready    (cfg_awready),
        .cfg_awaddr     (12'd0),
        .cfg_wvalid     (1'b0),
        .cfg_wready     (cfg_wready),
        .cfg_wdata      (32'd0),
        .cfg_wstrb      (4'd0),
        .cfg_bvalid     (cfg_bvalid),
        .cfg_bready     (1'b1),
        .cfg_bresp      (cfg_bresp),
        .cfg_arvalid    (1'b0),
        .cfg_arready    (cfg_arready),
        .cfg_araddr     (12'd0),
        .cfg_rvalid     (cfg_rvalid),
        .cfg_rready     (1'b1),
        .cfg_rdata      (cfg_rdata),
        .cfg_rresp      (cfg_rresp),
        .ch0_req_valid  (ch_req_valid[0]),
        .ch0_req_ready  (1'b1),
        .ch0_req_data   (ch_req_data[47:0]),
        .ch0_bank_ready (32'hFFFF_FFFF),
        .ch0_rd_valid   (1'b0),
        .ch0_rd_data    (256'd0),
        .ch1_req_valid  (ch_req_valid[1]),
        .ch1_req_ready  (1'b1),
        .ch1_req_data   (ch_req_data[95:48]),
        .ch1_bank_ready (32'hFFFF_FFFF),
        .ch1_rd_valid   (1'b0),
        .ch1_rd_data    (256'd0),
        .ch2_req_valid  (ch_req_valid[2]),
        .ch2_req_ready  (1'b1),
        .ch2_req_data   (ch_req_data[143:96]),
        .ch2_bank_ready (32'hFFFF_FFFF),
        .ch2_rd_valid   (1'b0),
        .ch2_rd_data    (256'd0),
        .ch3_req_valid  (ch_req_valid[3]),
        .ch3_req_ready  (1'b1),
        .ch3_req_data   (ch_req_data[191:144]),
        .ch3_bank_ready (32'hFFFF_FFFF),
        .ch3_rd_valid   (1'b0),
        .ch3_rd_data    (256'd0),
        .ch4_req_valid  (ch_req_valid[4]),
        .ch4_req_ready  (1'b1),
        .ch4_req_data   (ch_req_data[239:192]),
        .ch4_bank_ready (32'hFFFF_FFFF),
        .ch4_rd_valid   (1'b0),
        .ch4_rd_data    (256'd0),
        .ch5_req_valid  (ch_req_valid[5]),
        .ch5_req_ready  (1'b1),
        .ch5_req_data   (ch_req_data[287:240]),
        .ch5_bank_ready (32'hFFFF_FFFF),
        .ch5_rd_valid   (1'b0),
        .ch5_rd_data    (256'd0),
        .ch6_req_valid  (ch_req_valid[6]),
        .ch6_req_ready  (1'b1),
        .ch6_req_data   (ch_req_data[335:288]),
        .ch6_bank_ready (32'hFFFF_FFFF),
        .ch6_rd_valid   (1'b0),
        .ch6_rd_data    (256'd0),
        .ch7_req_valid  (ch_req_valid[7]),
        .ch7_req_ready  (1'b1),
        .ch7_req_data   (ch_req_data[383:336]),
        .ch7_bank_ready (32'hFFFF_FFFF),
        .ch7_rd_valid   (1'b0),
        .ch7_rd_data    (256'd0)
    );

    // Report one unknown output
    task unknown(input [8*24-1:0] name, input [8*8-1:0] clock, input integer cycle, input released);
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

    // Drive clk_core and clk_cfg from one process, so their rising edges coincide
    initial begin
        #0.5;
        forever begin
            clk_core = 1'b1;
            clk_cfg = ~clk_cfg;
            #0.555;
            clk_core = 1'b0;
            #0.556;
        end
    end

    // Give every channel clock its own phase
    genvar c;
    generate
        for (c = 0; c < 8; c = c + 1) begin : g_channel
            localparam [7:0] DIGIT = 8'd48 + c;

            initial begin
                #(0.05 + 0.113 * c);
                forever #(CHANNEL_PERIOD / 2) clk_ch[c] = ~clk_ch[c];
            end

            initial
                channel_cycle[c] = 0;

            // Check the request port of channel c
            always @(posedge clk_ch[c]) begin
                if (channel_released)
                    channel_cycle[c] = channel_cycle[c] + 1;
                if (^ch_req_valid[c] === 1'bx)
                    unknown({"ch", DIGIT, "_req_valid"}, {"clk_ch", DIGIT}, channel_cycle[c],
                            channel_released);
                else if (ch_req_valid[c] && ^ch_req_data[48*c +: 48] === 1'bx)
                    unknown({"ch", DIGIT, "_req_data"}, {"clk_ch", DIGIT}, channel_cycle[c], 1'b1);
            end
        end
    endgenerate

    // Release each reset after its minimum length, or the core reset first and the others after it
    initial begin
        core_first = $test$plusargs("core_first");
        if (core_first)
            $display("%0.3f ns: every reset asserted, every flop and memory unknown; core reset released first",
                     $realtime);
        else
            $display("%0.3f ns: every reset asserted, every flop and memory unknown; each released at its minimum",
                     $realtime);
        fork
            begin
                #(core_first ? CORE_RESET + CFG_PERIOD : CFG_RESET);
                rst_cfg_n = 1'b1;
                cfg_released = 1'b1;
                $display("%0.3f ns: rst_cfg_n released", $realtime);
            end
            begin
                #(core_first ? CORE_RESET + 4.0 : CHANNEL_RESET);
                rst_ch_n = 8'hFF;
                channel_released = 1'b1;
                $display("%0.3f ns: rst_ch0_n to rst_ch7_n released", $realtime);
            end
            begin
                #(CORE_RESET);
                rst_core_n = 1'b1;
                core_released = 1'b1;
                $display("%0.3f ns: rst_core_n released", $realtime);
            end
        join
    end

    // Check the streams on clk_core
    always @(posedge clk_core) begin
        if (core_released)
            core_cycle = core_cycle + 1;
        if (^idx_ready === 1'bx)
            unknown("idx_ready", "clk_core", core_cycle, core_released);
        if (^elem_valid === 1'bx)
            unknown("elem_valid", "clk_core", core_cycle, core_released);
        else if (elem_valid && ^elem_error === 1'bx)
            unknown("elem_error", "clk_core", core_cycle, 1'b1);
        else if (elem_valid && ^elem_data === 1'bx)
            unknown("elem_data", "clk_core", core_cycle, 1'b1);
    end

    // Check the AXI4-Lite slave on clk_cfg, whose outputs are gated during reset
    always @(posedge clk_cfg) begin
        if (cfg_released)
            cfg_cycle = cfg_cycle + 1;
        if (^cfg_awready === 1'bx)
            unknown("cfg_awready", "clk_cfg", cfg_cycle, cfg_released);
        if (^cfg_wready === 1'bx)
            unknown("cfg_wready", "clk_cfg", cfg_cycle, cfg_released);
        if (^cfg_arready === 1'bx)
            unknown("cfg_arready", "clk_cfg", cfg_cycle, cfg_released);
        if (^{cfg_bvalid, cfg_bresp} === 1'bx)
            unknown("cfg_bvalid or cfg_bresp", "clk_cfg", cfg_cycle, cfg_released);
        if (^{cfg_rvalid, cfg_rresp} === 1'bx)
            unknown("cfg_rvalid or cfg_rresp", "clk_cfg", cfg_cycle, cfg_released);
        else if ((cfg_rvalid || !cfg_released) && ^cfg_rdata === 1'bx)
            unknown("cfg_rdata", "clk_cfg", cfg_cycle, cfg_released);
    end

    // Run the checks and give the verdict
    initial begin
        if ($value$plusargs("cycles=%d", cycles))
            $display("checking %0d clk_core cycles after the last release", cycles);
        wait (core_released && cfg_released && channel_released);
        repeat (cycles)
            @(posedge clk_core);
        #0.1;
        $display("%0.3f ns: %0d clk_core cycles checked after the release, %0d unknown samples", $realtime, cycles,
                 failures);
        if (failures == 0)
            $display("FOURSTATE PASS huchen_ge");
        else
            $display("FOURSTATE FAIL huchen_ge");
        $finish;
    end

endmodule
