// Huchen-GE gather engine
module huchen_ge (
    input  wire         clk_core,
    input  wire         clk_cfg,

    input  wire         clk_ch0,
    input  wire         clk_ch1,
    input  wire         clk_ch2,
    input  wire         clk_ch3,
    input  wire         clk_ch4,
    input  wire         clk_ch5,
    input  wire         clk_ch6,
    input  wire         clk_ch7,

    input  wire         rst_core_n,
    input  wire         rst_cfg_n,

    input  wire         rst_ch0_n,
    input  wire         rst_ch1_n,
    input  wire         rst_ch2_n,
    input  wire         rst_ch3_n,
    input  wire         rst_ch4_n,
    input  wire         rst_ch5_n,
    input  wire         rst_ch6_n,
    input  wire         rst_ch7_n,

    input  wire         scan_clk,
    input  wire         test_mode,
    input  wire         scan_en,
    input  wire [19:0]  scan_in,
    output wire [19:0]  scan_out,

    input  wire         idx_valid,
    output wire         idx_ready,
    input  wire [255:0] idx_data,

    output wire         elem_valid,
    input  wire         elem_ready,
    output wire [511:0] elem_data,
    output wire [7:0]   elem_error,

    input  wire         cfg_awvalid,
    output wire         cfg_awready,
    input  wire [11:0]  cfg_awaddr,
    input  wire         cfg_wvalid,
    output wire         cfg_wready,
    input  wire [31:0]  cfg_wdata,
    input  wire [3:0]   cfg_wstrb,
    output wire         cfg_bvalid,
    input  wire         cfg_bready,
    output wire [1:0]   cfg_bresp,
    input  wire         cfg_arvalid,
    output wire         cfg_arready,
    input  wire [11:0]  cfg_araddr,
    output wire         cfg_rvalid,
    input  wire         cfg_rready,
    output wire [31:0]  cfg_rdata,
    output wire [1:0]   cfg_rresp,

    output wire         ch0_req_valid,
    input  wire         ch0_req_ready,
    output wire [47:0]  ch0_req_data,
    input  wire [31:0]  ch0_bank_ready,
    input  wire         ch0_rd_valid,
    input  wire [255:0] ch0_rd_data,

    output wire         ch1_req_valid,
    input  wire         ch1_req_ready,
    output wire [47:0]  ch1_req_data,
    input  wire [31:0]  ch1_bank_ready,
    input  wire         ch1_rd_valid,
    input  wire [255:0] ch1_rd_data,

    output wire         ch2_req_valid,
    input  wire         ch2_req_ready,
    output wire [47:0]  ch2_req_data,
    input  wire [31:0]  ch2_bank_ready,
    input  wire         ch2_rd_valid,
    input  wire [255:0] ch2_rd_data,

    output wire         ch3_req_valid,
    input  wire         ch3_req_ready,
    output wire [47:0]  ch3_req_data,
    input  wire [31:0]  ch3_bank_ready,
    input  wire         ch3_rd_valid,
    input  wire [255:0] ch3_rd_data,

    output wire         ch4_req_valid,
    input  wire         ch4_req_ready,
    output wire [47:0]  ch4_req_data,
    input  wire [31:0]  ch4_bank_ready,
    input  wire         ch4_rd_valid,
    input  wire [255:0] ch4_rd_data,

    output wire         ch5_req_valid,
    input  wire         ch5_req_ready,
    output wire [47:0]  ch5_req_data,
    input  wire [31:0]  ch5_bank_ready,
    input  wire         ch5_rd_valid,
    input  wire [255:0] ch5_rd_data,

    output wire         ch6_req_valid,
    input  wire         ch6_req_ready,
    output wire [47:0]  ch6_req_data,
    input  wire [31:0]  ch6_bank_ready,
    input  wire         ch6_rd_valid,
    input  wire [255:0] ch6_rd_data,

    output wire         ch7_req_valid,
    input  wire         ch7_req_ready,
    output wire [47:0]  ch7_req_data,
    input  wire [31:0]  ch7_bank_ready,
    input  wire         ch7_rd_valid,
    input  wire [255:0] ch7_rd_data
);

    wire         core_clock;
    wire         cfg_clock;
    wire         core_rst_n;
    reg          core_unit_rst_n;
    wire         cfg_rst_n;
    wire         cfg_core_rst_n;
    reg          cfg_unit_rst_n;

    wire         ctrl_enable;
    wire         apply_req;
    wire         apply_ack;
    wire         apply_pending;
    wire [4:0]   age_limit;
    wire [4:0]   age_limit_core;
    wire [39:0]  age_limit_port;
    wire [39:3]  base_shadow;
    wire [175:0] hash_shadow;
    wire         enable;
    wire         base_load;
    wire [39:3]  base_value;
    wire [175:0] hash;
    wire         busy;

    wire         beat_valid;
    wire [255:0] beat_index;
    wire         lane_valid;
    wire [5:0]   lane_row;
    wire [31:0]  lane_count;
    wire [23:0]  lane_channel;
    wire [271:0] lane_request;

    wire [7:0]   station_ready;
    wire [7:0]   grant_issued;
    wire [7:0]   grant_valid;
    wire [343:0] grant_request;
    wire [7:0]   aborted;
    wire [7:0]   aborted_next;
    wire [7:0]   abort_event;
    wire [7:0]   abort_event_next;
    wire [7:0]   end_done_next;
    wire [7:0]   status_seen;
    wire [7:0]   status_seen_next;
    wire [7:0]   steering_ready;

    wire [7:0]   in_req_valid;
    wire [7:0]   in_req_end;
    wire [343:0] in_req_data;
    wire [7:0]   in_req_credit;
    wire [7:0]   out_elem_valid;
    wire [7:0]   out_elem_abort;
    wire [583:0] out_elem_data;
    wire [7:0]   out_elem_credit;
    wire [7:0]   status_ready;

    wire [7:0]   return_valid;
    wire [7:0]   return_abort;
    wire [583:0] return_data;
    wire [63:0]  return_bank;
    wire [7:0]   queue_credit;

    wire [7:0]   lane_refused;
    wire [47:0]  refused_row;
    wire [7:0]   write_enable;
    wire [47:0]  write_row;
    wire [511:0] write_data;

    wire [5:0]   scan_row;
    wire [5:0]   scan_row_next;
    wire [23:0]  scan_channel;
    wire [5:0]   scan_set_row;
    wire         scan_live;
    wire [7:0]   scan_set;
    wire         row_free;
    wire         beats_held;

    // clock roots and reset synchronizers
    clock_mux u_core_clock_mux (
        .func_clk  (clk_core),
        .scan_clk  (scan_clk),
        .test_mode (test_mode),
        .clk_out   (core_clock)
    );

    clock_mux u_cfg_clock_mux (
        .func_clk  (clk_cfg),
        .scan_clk  (scan_clk),
        .test_mode (test_mode),
        .clk_out   (cfg_clock)
    );

    reset_sync u_core_reset_sync (
        .clk       (core_clock),
        .rst_in_n  (rst_core_n),
        .test_mode (test_mode),
        .rst_out_n (core_rst_n)
    );

    reset_sync u_cfg_reset_sync (
        .clk       (cfg_clock),
        .rst_in_n  (rst_cfg_n),
        .test_mode (test_mode),
        .rst_out_n (cfg_rst_n)
    );

    // The cfg reset reaches the settings' clock gates and handshake through two clk_core flops, so that
    // it asserts and releases on one clk_core edge for all of them.
    sync_cell u_cfg_reset_core_sync (
        .clk (core_clock),
        .d   (cfg_rst_n),
        .q   (cfg_core_rst_n)
    );

    // Reset the configuration registers from that copy, a clk_cfg edge later, so that neither the APPLY
    // request nor a shadow changes under a copy before the core side has seen the reset.
    always @(posedge cfg_clock) begin
        cfg_unit_rst_n <= cfg_core_rst_n;
    end

    // Retime the core reset for the ingress and the settings, as every other core unit retimes it
    // for itself, so that all of them leave reset on the same edge.
    always @(posedge core_clock) begin
        core_unit_rst_n <= core_rst_n;
    end

    // top chains are stitched after placement
    assign scan_out[3:0] = 4'd0;

    // show a partition ready once requests are steered to it again
    // The abort scan can outlast the partition's own status_ready, and until it ends new requests for
    // the partition still complete as errors.
    assign steering_ready = status_seen & ~aborted;

    // configuration registers
    ge_cfg_regs u_cfg_regs (
        .clk             (cfg_clock),
        .rst_n           (cfg_unit_rst_n),
        .rst_port_n      (rst_cfg_n),
        .test_mode       (test_mode),
        .cfg_awvalid     (cfg_awvalid),
        .cfg_awready     (cfg_awready),
        .cfg_awaddr      (cfg_awaddr),
        .cfg_wvalid      (cfg_wvalid),
        .cfg_wready      (cfg_wready),
        .cfg_wdata       (cfg_wdata),
        .cfg_wstrb       (cfg_wstrb),
        .cfg_bvalid      (cfg_bvalid),
        .cfg_bready      (cfg_bready),
        .cfg_bresp       (cfg_bresp),
        .cfg_arvalid     (cfg_arvalid),
        .cfg_arready     (cfg_arready),
        .cfg_araddr      (cfg_araddr),
        .cfg_rvalid      (cfg_rvalid),
        .cfg_rready      (cfg_rready),
        .cfg_rdata       (cfg_rdata),
        .cfg_rresp       (cfg_rresp),
        .partition_ready (steering_ready),
        .busy            (busy),
        .apply_ack       (apply_ack),
        .ctrl_enable     (ctrl_enable),
        .apply_req       (apply_req),
        .age_limit       (age_limit),
        .base_shadow     (base_shadow),
        .hash_shadow     (hash_shadow)
    );

    ge_settings u_settings (
        .clk            (core_clock),
        .rst_n          (core_unit_rst_n),
        .cfg_rst_n      (cfg_core_rst_n),
        .test_mode      (test_mode),
        .ctrl_enable    (ctrl_enable),
        .apply_req      (apply_req),
        .age_limit      (age_limit),
        .base_shadow    (base_shadow),
        .hash_shadow    (hash_shadow),
        .beat_in_flight (beat_valid || lane_valid),
        .apply_ack      (apply_ack),
        .apply_pending  (apply_pending),
        .enable         (enable),
        .age_limit_core (age_limit_core),
        .base_load      (base_load),
        .base_value     (base_value),
        .hash           (hash)
    );

    // ingress and address lanes
    ge_ingress u_ingress (
        .clk           (core_clock),
        .rst_n         (core_unit_rst_n),
        .rst_port_n    (rst_core_n),
        .test_mode     (test_mode),
        .idx_valid     (idx_valid),
        .idx_ready     (idx_ready),
        .idx_data      (idx_data),
        .enable        (enable),
        .apply_pending (apply_pending),
        .lane_count    (lane_count),
        .row_free      (row_free),
        .beats_held    (beats_held),
        .beat_valid    (beat_valid),
        .beat_index    (beat_index),
        .lane_valid    (lane_valid),
        .lane_row      (lane_row),
        .busy          (busy)
    );

    genvar lane;
    generate
        for (lane = 0; lane < 8; lane = lane + 1) begin : g_lane
            ge_addr_lane u_addr_lane (
                .clk        (core_clock),
                .test_mode  (test_mode),
                .index      (beat_index[32*lane +: 32]),
                .base_load  (base_load),
                .base_value (base_value),
                .hash       (hash),
                .channel    (lane_channel[3*lane +: 3]),
                .request    (lane_request[34*lane +: 34])
            );
        end
    endgenerate

    // request crossbar and channel table
    ge_request_xbar u_request_xbar (
        .clk           (core_clock),
        .rst_n         (core_rst_n),
        .test_mode     (test_mode),
        .lane_valid    (lane_valid),
        .lane_row      (lane_row),
        .lane_channel  (lane_channel),
        .lane_request  (lane_request),
        .station_ready (station_ready),
        .aborted_next  (aborted_next),
        .lane_refused  (lane_refused),
        .refused_row   (refused_row),
        .grant_issued  (grant_issued),
        .grant_valid   (grant_valid),
        .grant_request (grant_request),
        .lane_count    (lane_count)
    );

    ge_channel_table u_channel_table (
        .clk           (core_clock),
        .test_mode     (test_mode),
        .write         (lane_valid),
        .write_row     (lane_row),
        .write_channel (lane_channel),
        .read_row      (scan_row),
        .read_channel  (scan_channel)
    );

    // stations over the partitions
    genvar port;
    generate
        for (port = 0; port < 8; port = port + 1) begin : g_station
            ge_station u_station (
                .clk             (core_clock),
                .rst_n           (core_rst_n),
                .test_mode       (test_mode),
                .grant_issued    (grant_issued[port]),
                .grant_valid     (grant_valid[port]),
                .grant_request   (grant_request[43*port +: 43]),
                .ready           (station_ready[port]),
                .age_limit       (age_limit_core),
                .ctrl_age_limit  (age_limit_port[5*port +: 5]),
                .aborted         (aborted[port]),
                .abort_event     (abort_event[port]),
                .end_done_next   (end_done_next[port]),
                .in_req_valid    (in_req_valid[port]),
                .in_req_end      (in_req_end[port]),
                .in_req_data     (in_req_data[43*port +: 43]),
                .in_req_credit   (in_req_credit[port]),
                .out_elem_valid  (out_elem_valid[port]),
                .out_elem_abort  (out_elem_abort[port]),
                .out_elem_data   (out_elem_data[73*port +: 73]),
                .status_ready    (status_ready[port]),
                .out_elem_credit (out_elem_credit[port]),
                .queue_credit    (queue_credit[port]),
                .elem_valid      (return_valid[port]),
                .elem_abort      (return_abort[port]),
                .elem_data       (return_data[73*port +: 73]),
                .elem_bank       (return_bank[8*port +: 8]),
                .status_seen     (status_seen[port]),
                .status_seen_next (status_seen_next[port])
            );
        end
    endgenerate

    // return crossbar, abort handling and reorder buffer
    ge_return_xbar u_return_xbar (
        .clk          (core_clock),
        .rst_n        (core_rst_n),
        .test_mode    (test_mode),
        .elem_valid   (return_valid),
        .elem_abort   (return_abort),
        .elem_data    (return_data),
        .elem_bank    (return_bank),
        .queue_credit (queue_credit),
        .abort_event  (abort_event),
        .abort_event_next (abort_event_next),
        .write_enable (write_enable),
        .write_row    (write_row),
        .write_data   (write_data)
    );

    ge_abort u_abort (
        .clk          (core_clock),
        .rst_n        (core_rst_n),
        .abort_event  (abort_event),
        .abort_event_next (abort_event_next),
        .end_done_next (end_done_next),
        .status_seen_next (status_seen_next),
        .aborted      (aborted),
        .aborted_next (aborted_next),
        .scan_row     (scan_row),
        .scan_row_next (scan_row_next),
        .scan_channel (scan_channel),
        .scan_live    (scan_live),
        .scan_set     (scan_set),
        .scan_set_row (scan_set_row)
    );

    ge_reorder u_reorder (
        .clk          (core_clock),
        .rst_n        (core_rst_n),
        .rst_port_n   (rst_core_n),
        .test_mode    (test_mode),
        .write_enable (write_enable),
        .write_row    (write_row),
        .write_data   (write_data),
        .lane_valid   (lane_valid),
        .lane_refused (lane_refused),
        .refused_row  (refused_row),
        .scan_row_next (scan_row_next),
        .scan_live    (scan_live),
        .scan_set     (scan_set),
        .scan_set_row (scan_set_row),
        .elem_valid   (elem_valid),
        .elem_ready   (elem_ready),
        .elem_data    (elem_data),
        .elem_error   (elem_error),
        .row_free     (row_free),
        .beats_held   (beats_held)
    );

    // channel partitions
    huchen_channel u_channel0 (
        .clk_core        (core_clock),
        .clk_ch          (clk_ch0),
        .rst_core_n      (rst_core_n),
        .rst_ch_n        (rst_ch0_n),
        .scan_clk        (scan_clk),
        .test_mode       (test_mode),
        .scan_en         (scan_en),
        .scan_in         (scan_in[5:4]),
        .scan_out        (scan_out[5:4]),
        .in_req_valid    (in_req_valid[0]),
        .in_req_end      (in_req_end[0]),
        .in_req_data     (in_req_data[42:0]),
        .in_req_credit   (in_req_credit[0]),
        .out_elem_valid  (out_elem_valid[0]),
        .out_elem_abort  (out_elem_abort[0]),
        .out_elem_data   (out_elem_data[72:0]),
        .out_elem_credit (out_elem_credit[0]),
        .ctrl_age_limit  (age_limit_port[4:0]),
        .status_ready    (status_ready[0]),
        .ch_req_valid    (ch0_req_valid),
        .ch_req_ready    (ch0_req_ready),
        .ch_req_data     (ch0_req_data),
        .ch_bank_ready   (ch0_bank_ready),
        .ch_rd_valid     (ch0_rd_valid),
        .ch_rd_data      (ch0_rd_data)
    );

    huchen_channel u_channel1 (
        .clk_core        (core_clock),
        .clk_ch          (clk_ch1),
        .rst_core_n      (rst_core_n),
        .rst_ch_n        (rst_ch1_n),
        .scan_clk        (scan_clk),
        .test_mode       (test_mode),
        .scan_en         (scan_en),
        .scan_in         (scan_in[7:6]),
        .scan_out        (scan_out[7:6]),
        .in_req_valid    (in_req_valid[1]),
        .in_req_end      (in_req_end[1]),
        .in_req_data     (in_req_data[85:43]),
        .in_req_credit   (in_req_credit[1]),
        .out_elem_valid  (out_elem_valid[1]),
        .out_elem_abort  (out_elem_abort[1]),
        .out_elem_data   (out_elem_data[145:73]),
        .out_elem_credit (out_elem_credit[1]),
        .ctrl_age_limit  (age_limit_port[9:5]),
        .status_ready    (status_ready[1]),
        .ch_req_valid    (ch1_req_valid),
        .ch_req_ready    (ch1_req_ready),
        .ch_req_data     (ch1_req_data),
        .ch_bank_ready   (ch1_bank_ready),
        .ch_rd_valid     (ch1_rd_valid),
        .ch_rd_data      (ch1_rd_data)
    );

    huchen_channel u_channel2 (
        .clk_core        (core_clock),
        .clk_ch          (clk_ch2),
        .rst_core_n      (rst_core_n),
        .rst_ch_n        (rst_ch2_n),
        .scan_clk        (scan_clk),
        .test_mode       (test_mode),
        .scan_en         (scan_en),
        .scan_in         (scan_in[9:8]),
        .scan_out        (scan_out[9:8]),
        .in_req_valid    (in_req_valid[2]),
        .in_req_end      (in_req_end[2]),
        .in_req_data     (in_req_data[128:86]),
        .in_req_credit   (in_req_credit[2]),
        .out_elem_valid  (out_elem_valid[2]),
        .out_elem_abort  (out_elem_abort[2]),
        .out_elem_data   (out_elem_data[218:146]),
        .out_elem_credit (out_elem_credit[2]),
        .ctrl_age_limit  (age_limit_port[14:10]),
        .status_ready    (status_ready[2]),
        .ch_req_valid    (ch2_req_valid),
        .ch_req_ready    (ch2_req_ready),
        .ch_req_data     (ch2_req_data),
        .ch_bank_ready   (ch2_bank_ready),
        .ch_rd_valid     (ch2_rd_valid),
        .ch_rd_data      (ch2_rd_data)
    );

    huchen_channel u_channel3 (
        .clk_core        (core_clock),
        .clk_ch          (clk_ch3),
        .rst_core_n      (rst_core_n),
        .rst_ch_n        (rst_ch3_n),
        .scan_clk        (scan_clk),
        .test_mode       (test_mode),
        .scan_en         (scan_en),
        .scan_in         (scan_in[11:10]),
        .scan_out        (scan_out[11:10]),
        .in_req_valid    (in_req_valid[3]),
        .in_req_end      (in_req_end[3]),
        .in_req_data     (in_req_data[171:129]),
        .in_req_credit   (in_req_credit[3]),
        .out_elem_valid  (out_elem_valid[3]),
        .out_elem_abort  (out_elem_abort[3]),
        .out_elem_data   (out_elem_data[291:219]),
        .out_elem_credit (out_elem_credit[3]),
        .ctrl_age_limit  (age_limit_port[19:15]),
        .status_ready    (status_ready[3]),
        .ch_req_valid    (ch3_req_valid),
        .ch_req_ready    (ch3_req_ready),
        .ch_req_data     (ch3_req_data),
        .ch_bank_ready   (ch3_bank_ready),
        .ch_rd_valid     (ch3_rd_valid),
        .ch_rd_data      (ch3_rd_data)
    );

    huchen_channel u_channel4 (
        .clk_core        (core_clock),
        .clk_ch          (clk_ch4),
        .rst_core_n      (rst_core_n),
        .rst_ch_n        (rst_ch4_n),
        .scan_clk        (scan_clk),
        .test_mode       (test_mode),
        .scan_en         (scan_en),
        .scan_in         (scan_in[13:12]),
        .scan_out        (scan_out[13:12]),
        .in_req_valid    (in_req_valid[4]),
        .in_req_end      (in_req_end[4]),
        .in_req_data     (in_req_data[214:172]),
        .in_req_credit   (in_req_credit[4]),
        .out_elem_valid  (out_elem_valid[4]),
        .out_elem_abort  (out_elem_abort[4]),
        .out_elem_data   (out_elem_data[364:292]),
        .out_elem_credit (out_elem_credit[4]),
        .ctrl_age_limit  (age_limit_port[24:20]),
        .status_ready    (status_ready[4]),
        .ch_req_valid    (ch4_req_valid),
        .ch_req_ready    (ch4_req_ready),
        .ch_req_data     (ch4_req_data),
        .ch_bank_ready   (ch4_bank_ready),
        .ch_rd_valid     (ch4_rd_valid),
        .ch_rd_data      (ch4_rd_data)
    );

    huchen_channel u_channel5 (
        .clk_core        (core_clock),
        .clk_ch          (clk_ch5),
        .rst_core_n      (rst_core_n),
        .rst_ch_n        (rst_ch5_n),
        .scan_clk        (scan_clk),
        .test_mode       (test_mode),
        .scan_en         (scan_en),
        .scan_in         (scan_in[15:14]),
        .scan_out        (scan_out[15:14]),
        .in_req_valid    (in_req_valid[5]),
        .in_req_end      (in_req_end[5]),
        .in_req_data     (in_req_data[257:215]),
        .in_req_credit   (in_req_credit[5]),
        .out_elem_valid  (out_elem_valid[5]),
        .out_elem_abort  (out_elem_abort[5]),
        .out_elem_data   (out_elem_data[437:365]),
        .out_elem_credit (out_elem_credit[5]),
        .ctrl_age_limit  (age_limit_port[29:25]),
        .status_ready    (status_ready[5]),
        .ch_req_valid    (ch5_req_valid),
        .ch_req_ready    (ch5_req_ready),
        .ch_req_data     (ch5_req_data),
        .ch_bank_ready   (ch5_bank_ready),
        .ch_rd_valid     (ch5_rd_valid),
        .ch_rd_data      (ch5_rd_data)
    );

    huchen_channel u_channel6 (
        .clk_core        (core_clock),
        .clk_ch          (clk_ch6),
        .rst_core_n      (rst_core_n),
        .rst_ch_n        (rst_ch6_n),
        .scan_clk        (scan_clk),
        .test_mode       (test_mode),
        .scan_en         (scan_en),
        .scan_in         (scan_in[17:16]),
        .scan_out        (scan_out[17:16]),
        .in_req_valid    (in_req_valid[6]),
        .in_req_end      (in_req_end[6]),
        .in_req_data     (in_req_data[300:258]),
        .in_req_credit   (in_req_credit[6]),
        .out_elem_valid  (out_elem_valid[6]),
        .out_elem_abort  (out_elem_abort[6]),
        .out_elem_data   (out_elem_data[510:438]),
        .out_elem_credit (out_elem_credit[6]),
        .ctrl_age_limit  (age_limit_port[34:30]),
        .status_ready    (status_ready[6]),
        .ch_req_valid    (ch6_req_valid),
        .ch_req_ready    (ch6_req_ready),
        .ch_req_data     (ch6_req_data),
        .ch_bank_ready   (ch6_bank_ready),
        .ch_rd_valid     (ch6_rd_valid),
        .ch_rd_data      (ch6_rd_data)
    );

    huchen_channel u_channel7 (
        .clk_core        (core_clock),
        .clk_ch          (clk_ch7),
        .rst_core_n      (rst_core_n),
        .rst_ch_n        (rst_ch7_n),
        .scan_clk        (scan_clk),
        .test_mode       (test_mode),
        .scan_en         (scan_en),
        .scan_in         (scan_in[19:18]),
        .scan_out        (scan_out[19:18]),
        .in_req_valid    (in_req_valid[7]),
        .in_req_end      (in_req_end[7]),
        .in_req_data     (in_req_data[343:301]),
        .in_req_credit   (in_req_credit[7]),
        .out_elem_valid  (out_elem_valid[7]),
        .out_elem_abort  (out_elem_abort[7]),
        .out_elem_data   (out_elem_data[583:511]),
        .out_elem_credit (out_elem_credit[7]),
        .ctrl_age_limit  (age_limit_port[39:35]),
        .status_ready    (status_ready[7]),
        .ch_req_valid    (ch7_req_valid),
        .ch_req_ready    (ch7_req_ready),
        .ch_req_data     (ch7_req_data),
        .ch_bank_ready   (ch7_bank_ready),
        .ch_rd_valid     (ch7_rd_valid),
        .ch_rd_data      (ch7_rd_data)
    );

endmodule
