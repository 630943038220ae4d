// Age order of eight queue slots
module ge_age_order (
    input  wire        clk,
    input  wire [7:0]  valid,
    input  wire [7:0]  write,
    input  wire [7:0]  eligible,
    input  wire [63:0] slot_channel,
    output wire [7:0]  oldest,
    output wire [7:0]  oldest_second
);

    // older[8s+j] is set when slot j entered before slot s
    wire [63:0] older;

    // Store only the pairs s < j, 28 bits. With one write a cycle the pair's other order is the stored
    // bit inverted, and a slot is never older than itself.
    reg  [27:0] older_upper;

    genvar s;
    genvar c;
    genvar j;
    generate
        for (s = 0; s < 8; s = s + 1) begin : g_slot
            wire [7:0] older_eligible;
            wire [7:0] older_channels;
            wire       one_channel;

            assign older_eligible = eligible & older[8*s +: 8];
            assign oldest[s] = eligible[s] & ~(|older_eligible);

            // Pick the second slot beside the first rather than behind it, so that the two picks share
            // one depth. A slot is second when every older eligible slot is for one other partition.
            for (c = 0; c < 8; c = c + 1) begin : g_channel
                wire [7:0] column;
                for (j = 0; j < 8; j = j + 1) begin : g_column
                    assign column[j] = slot_channel[8*j + c];
                end
                assign older_channels[c] = |(older_eligible & column);
            end

            assign one_channel = (older_channels != 8'd0) && ((older_channels & (older_channels - 8'd1)) == 8'd0);
            assign oldest_second[s] = eligible[s] & one_channel & ~(|(older_channels & slot_channel[8*s +: 8]));

            for (j = 0; j < 8; j = j + 1) begin : g_order
                if (j == s) begin : g_self
                    assign older[8*s + j] = 1'b0;
                end else if (j < s) begin : g_lower
                    localparam integer PAIR = 8*j + s - (j + 1)*(j + 2)/2;

                    assign older[8*s + j] = ~older_upper[PAIR];
                end else begin : g_upper
                    localparam integer PAIR = 8*s + j - (s + 1)*(s + 2)/2;

                    assign older[8*s + j] = older_upper[PAIR];

                    // take a present slot as older, and become younger than its later write
                    always @(posedge clk) begin
                        if (write[s]) begin
                            older_upper[PAIR] <= valid[j] & ~write[j];
                        end else begin
                            older_upper[PAIR] <= older_upper[PAIR] & ~write[j];
                        end
                    end
                end
            end
        end
    endgenerate

endmodule
