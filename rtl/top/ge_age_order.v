// Age order of eight queue slots
module ge_age_order (
    input  wire       clk,
    input  wire [7:0] valid,
    input  wire [7:0] write,
    input  wire [7:0] eligible,
    output wire [7:0] oldest,
    input  wire [7:0] eligible_second,
    output wire [7:0] oldest_second
);

    // older[8s+j] is set when slot j entered before slot s
    reg [63:0] older;

    genvar s;
    generate
        for (s = 0; s < 8; s = s + 1) begin : g_slot
            assign oldest[s] = eligible[s] & ~(|(eligible & older[8*s +: 8]));
            assign oldest_second[s] = eligible_second[s] & ~(|(eligible_second & older[8*s +: 8]));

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
