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
    reg [63:0] older;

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

            // take the present slots as older, and become younger than every later write
            always @(posedge clk) begin
                if (write[s]) begin
                    older[8*s +: 8] <= valid & ~write;
                end else begin
                    older[8*s +: 8] <= older[8*s +: 8] & ~write;
                end
            end
        end
    endgenerate

endmodule
