// Configuration and status registers
module ge_cfg_regs (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         rst_port_n,
    input  wire         test_mode,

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

    input  wire [7:0]   partition_ready,
    input  wire         busy,
    input  wire         apply_ack,

    output reg          ctrl_enable,
    output reg          apply_req,
    output reg  [4:0]   age_limit,
    output wire [39:3]  base_shadow,
    output wire [175:0] hash_shadow
);

    localparam [1:0] RESP_OKAY = 2'b00;
    localparam [1:0] RESP_SLVERR = 2'b10;

    reg         aw_full;
    reg  [9:0]  aw_word;
    reg         w_full;
    reg  [31:0] w_data;
    reg  [3:0]  w_strb;
    reg         write_valid;
    reg  [1:0]  write_resp;
    reg         apply_wait;
    reg         read_valid;
    reg  [31:0] read_data;
    reg  [1:0]  read_resp;
    reg  [31:3] base_low;
    reg  [39:32] base_high;

    wire        apply_pending;
    wire        write_go;
    wire [31:0] strobe_mask;
    wire [31:0] write_old;
    wire [31:0] write_value;
    wire        write_mapped;
    wire        write_readonly;
    wire        write_age_bad;
    wire        write_error;
    wire        write_apply;
    wire [9:0]  read_word;
    wire [31:0] read_value;
    wire        read_mapped;
    wire        address_clock;
    wire        data_clock;
    wire [9:0]  shadow_write;
    wire [9:0]  shadow_clock;

    // take one write at a time, address and data in either order
    assign apply_pending = apply_req ^ apply_ack;
    assign write_go = aw_full && w_full && !write_valid && !apply_wait;
    assign strobe_mask = {{8{w_strb[3]}}, {8{w_strb[2]}}, {8{w_strb[1]}}, {8{w_strb[0]}}};

    // current value of the addressed register, for strobed writes
    function [31:0] register_value;
        input [9:0] word;
        begin
            case (word)
                10'd0:   register_value = {31'd0, ctrl_enable};
                10'd2:   register_value = {27'd0, age_limit};
                10'd4:   register_value = {base_shadow[31:3], 3'd0};
                10'd5:   register_value = {24'd0, base_shadow[39:32]};
                10'd8:   register_value = {10'd0, hash_shadow[21:0]};
                10'd9:   register_value = {10'd0, hash_shadow[43:22]};
                10'd10:  register_value = {10'd0, hash_shadow[65:44]};
                10'd11:  register_value = {10'd0, hash_shadow[87:66]};
                10'd12:  register_value = {10'd0, hash_shadow[109:88]};
                10'd13:  register_value = {10'd0, hash_shadow[131:110]};
                10'd14:  register_value = {10'd0, hash_shadow[153:132]};
                10'd15:  register_value = {10'd0, hash_shadow[175:154]};
                default: register_value = 32'd0;
            endcase
        end
    endfunction

    assign write_old = register_value(aw_word);
    assign write_value = (write_old & ~strobe_mask) | (w_data & strobe_mask);
    assign write_mapped = (aw_word == 10'd0) || (aw_word == 10'd1) || (aw_word == 10'd2) || (aw_word == 10'd4) || (aw_word == 10'd5) || ((aw_word >= 10'd8) && (aw_word <= 10'd15));
    assign write_readonly = (aw_word == 10'd1);
    assign write_age_bad = (aw_word == 10'd2) && ((write_value[4:0] < 5'd12) || (write_value[4:0] > 5'd16));
    assign write_error = !write_mapped || write_readonly || write_age_bad;
    assign write_apply = (aw_word == 10'd0) && w_strb[0] && w_data[1];

    // capture address and data
    always @(posedge clk) begin
        if (!rst_n) begin
            aw_full <= 1'b0;
            w_full <= 1'b0;
        end else if (write_valid && cfg_bready) begin
            aw_full <= 1'b0;
            w_full <= 1'b0;
        end else begin
            if (cfg_awvalid && !aw_full) begin
                aw_full <= 1'b1;
            end
            if (cfg_wvalid && !w_full) begin
                w_full <= 1'b1;
            end
        end
    end

    clock_gate u_address_gate (
        .clk         (clk),
        .enable      (cfg_awvalid && !aw_full),
        .test_enable (test_mode),
        .gated_clk   (address_clock)
    );

    clock_gate u_data_gate (
        .clk         (clk),
        .enable      (cfg_wvalid && !w_full),
        .test_enable (test_mode),
        .gated_clk   (data_clock)
    );

    always @(posedge address_clock) begin
        aw_word <= cfg_awaddr[11:2];
    end

    always @(posedge data_clock) begin
        w_data <= cfg_wdata;
        w_strb <= cfg_wstrb;
    end

    // write the registers
    always @(posedge clk) begin
        if (!rst_n) begin
            ctrl_enable <= 1'b0;
            age_limit <= 5'd14;
        end else if (write_go && !write_error) begin
            if (aw_word == 10'd0) begin
                ctrl_enable <= write_value[0];
            end
            if (aw_word == 10'd2) begin
                age_limit <= write_value[4:0];
            end
        end
    end

    // gate each shadow on its write or the reset
    genvar k;
    generate
        for (k = 0; k < 10; k = k + 1) begin : g_shadow
            assign shadow_write[k] = !rst_n || (write_go && !write_error && (aw_word == ((k < 2) ? k + 4 : k + 6)));

            clock_gate u_shadow_gate (
                .clk         (clk),
                .enable      (shadow_write[k]),
                .test_enable (test_mode),
                .gated_clk   (shadow_clock[k])
            );
        end

        for (k = 0; k < 8; k = k + 1) begin : g_hash
            reg [21:0] mask;

            always @(posedge shadow_clock[k + 2]) begin
                if (!rst_n) begin
                    mask <= (k == 0) ? 22'h108421 : (k == 1) ? 22'h210842 : (k == 2) ? 22'h021084 : (k == 3) ? 22'h042108 : (k == 4) ? 22'h084210 : (k == 5) ? 22'h249249 : (k == 6) ? 22'h092492 : 22'h124924;
                end else begin
                    mask <= write_value[21:0];
                end
            end

            assign hash_shadow[22*k +: 22] = mask;
        end
    endgenerate

    always @(posedge shadow_clock[0]) begin
        if (!rst_n) begin
            base_low <= 29'd0;
        end else begin
            base_low <= write_value[31:3];
        end
    end

    always @(posedge shadow_clock[1]) begin
        if (!rst_n) begin
            base_high <= 8'd0;
        end else begin
            base_high <= write_value[7:0];
        end
    end

    assign base_shadow = {base_high, base_low};

    // answer at once, or after the core has copied the shadows on APPLY
    always @(posedge clk) begin
        if (!rst_n) begin
            apply_req <= 1'b0;
            apply_wait <= 1'b0;
            write_valid <= 1'b0;
            write_resp <= RESP_OKAY;
        end else if (write_go) begin
            if (write_apply && !write_error) begin
                apply_req <= ~apply_req;
                apply_wait <= 1'b1;
            end else begin
                write_valid <= 1'b1;
                write_resp <= write_error ? RESP_SLVERR : RESP_OKAY;
            end
        end else if (apply_wait && !apply_pending) begin
            apply_wait <= 1'b0;
            write_valid <= 1'b1;
            write_resp <= RESP_OKAY;
        end else if (write_valid && cfg_bready) begin
            write_valid <= 1'b0;
        end
    end

    // read channel
    assign read_word = cfg_araddr[11:2];
    assign read_mapped = (read_word == 10'd0) || (read_word == 10'd1) || (read_word == 10'd2) || (read_word == 10'd4) || (read_word == 10'd5) || ((read_word >= 10'd8) && (read_word <= 10'd15));
    assign read_value = (read_word == 10'd1) ? {22'd0, apply_pending, busy, partition_ready} : register_value(read_word);

    always @(posedge clk) begin
        if (!rst_n) begin
            read_valid <= 1'b0;
        end else if (cfg_arvalid && !read_valid) begin
            read_valid <= 1'b1;
        end else if (cfg_rready) begin
            read_valid <= 1'b0;
        end
    end

    always @(posedge clk) begin
        if (cfg_arvalid && !read_valid) begin
            read_data <= read_mapped ? read_value : 32'd0;
            read_resp <= read_mapped ? RESP_OKAY : RESP_SLVERR;
        end
    end

    // hold every output at 0 from the asserting edge of the reset
    assign cfg_awready = !aw_full && rst_n && rst_port_n;
    assign cfg_wready = !w_full && rst_n && rst_port_n;
    assign cfg_bvalid = write_valid && rst_port_n;
    assign cfg_bresp = write_resp & {2{rst_port_n && write_valid}};
    assign cfg_arready = !read_valid && rst_n && rst_port_n;
    assign cfg_rvalid = read_valid && rst_port_n;
    assign cfg_rdata = read_data & {32{rst_port_n && read_valid}};
    assign cfg_rresp = read_resp & {2{rst_port_n && read_valid}};

endmodule
