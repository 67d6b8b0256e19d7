// ============================================================================
// irc_lane_product.v
// Registered nibble partial products of a 16 x 16 multiply
// ============================================================================

// parts[20k+19:20k] holds weight times nibble k of the sample, the top
// nibble signed and the others unsigned.
module irc_lane_product (
    input  wire               clk,
    input  wire signed [15:0] weight,
    input  wire signed [15:0] sample,
    output reg         [79:0] parts
);

    wire signed [4:0] nibble0 = {1'b0, sample[3:0]};
    wire signed [4:0] nibble1 = {1'b0, sample[7:4]};
    wire signed [4:0] nibble2 = {1'b0, sample[11:8]};
    wire signed [3:0] nibble3 = sample[15:12];

    wire signed [19:0] part0 = weight * nibble0;
    wire signed [19:0] part1 = weight * nibble1;
    wire signed [19:0] part2 = weight * nibble2;
    wire signed [19:0] part3 = weight * nibble3;

    always @(posedge clk) begin
        parts <= {part3, part2, part1, part0};
    end

endmodule
