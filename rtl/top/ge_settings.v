// Active settings in the core domain
module ge_settings (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         cfg_rst_n,
    input  wire         test_mode,

    input  wire         ctrl_enable,
    input  wire         apply_req,
    input  wire [4:0]   age_limit,
    input  wire [39:3]  base_shadow,
    input  wire [175:0] hash_shadow,
    input  wire         beat_in_flight,

    output reg          apply_ack,
    output wire         apply_pending,
    output wire         enable,
    output reg  [4:0]   age_limit_core,
    output wire         base_load,
    output wire [39:3]  base_value,
    output reg  [175:0] hash
);

    wire copy;
    wire load;
    wire settings_clock;
    reg  enable_core;

    // copy only while no beat sits between its base add and its hash
    assign apply_pending = apply_req ^ apply_ack;
    assign copy = apply_pending && !beat_in_flight && cfg_rst_n;

    // Each address lane keeps its own base register, loaded on this same enable, because one net from
    // here to all eight would cross the strip ahead of the add.
    assign load = !rst_n || copy;
    assign base_load = load;
    assign base_value = rst_n ? base_shadow : 37'd0;

    clock_gate u_settings_gate (
        .clk         (clk),
        .enable      (load),
        .test_enable (test_mode),
        .gated_clk   (settings_clock)
    );

    always @(posedge settings_clock) begin
        if (!rst_n) begin
            hash <= {22'h124924, 22'h092492, 22'h249249, 22'h084210, 22'h042108, 22'h021084, 22'h210842, 22'h108421};
        end else begin
            hash <= hash_shadow;
        end
    end

    // A cfg reset drops a pending request without a copy. A core reset holds it, so that the copy is
    // made, and the write answered, once the core side has left reset.
    always @(posedge clk) begin
        if (!cfg_rst_n) begin
            apply_ack <= apply_req;
        end else if (copy && rst_n) begin
            apply_ack <= ~apply_ack;
        end
    end

    // enable and age limit follow the configuration side
    always @(posedge clk) begin
        if (!rst_n) begin
            enable_core <= 1'b0;
            age_limit_core <= 5'd14;
        end else begin
            enable_core <= ctrl_enable;
            age_limit_core <= age_limit;
        end
    end

    assign enable = enable_core && cfg_rst_n;

endmodule
