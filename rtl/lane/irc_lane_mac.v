// ============================================================================
// irc_lane_mac.v
// Complex multiply-accumulate of one layer
// ============================================================================

module irc_lane_mac (
    input  wire               clk,
    input  wire               scan_en,
    input  wire               product_enable,
    input  wire               sum_enable,
    input  wire               accumulate_enable,
    input  wire               accumulate_load,
    input  wire               result_enable,
    input  wire signed [15:0] weight_i,
    input  wire signed [15:0] weight_q,
    input  wire signed [15:0] sample_i,
    input  wire signed [15:0] sample_q,
    output reg  signed [15:0] result_i,
    output reg  signed [15:0] result_q
);

    // ------------------------------------------------------------------------
    // Clock gates
    // ------------------------------------------------------------------------

    wire product_clk;
    wire sum_clk;
    wire result_clk;

    irc_clock_gate u_product_gate (
        .clk       (clk),
        .enable    (product_enable),
        .scan_en   (scan_en),
        .gated_clk (product_clk)
    );

    irc_clock_gate u_sum_gate (
        .clk       (clk),
        .enable    (sum_enable),
        .scan_en   (scan_en),
        .gated_clk (sum_clk)
    );

    irc_clock_gate u_result_gate (
        .clk       (clk),
        .enable    (result_enable),
        .scan_en   (scan_en),
        .gated_clk (result_clk)
    );

    // ------------------------------------------------------------------------
    // Partial products, edge 5
    // ------------------------------------------------------------------------

    // Each 16 x 16 product is split over the sample's four nibbles to fit
    // the cycle at the slow corner, and the parts meet in the next stage.
    wire [79:0] parts_ii;
    wire [79:0] parts_qq;
    wire [79:0] parts_iq;
    wire [79:0] parts_qi;

    irc_lane_product u_product_ii (
        .clk    (product_clk),
        .weight (weight_i),
        .sample (sample_i),
        .parts  (parts_ii)
    );

    irc_lane_product u_product_qq (
        .clk    (product_clk),
        .weight (weight_q),
        .sample (sample_q),
        .parts  (parts_qq)
    );

    irc_lane_product u_product_iq (
        .clk    (product_clk),
        .weight (weight_i),
        .sample (sample_q),
        .parts  (parts_iq)
    );

    irc_lane_product u_product_qi (
        .clk    (product_clk),
        .weight (weight_q),
        .sample (sample_i),
        .parts  (parts_qi)
    );

    // ------------------------------------------------------------------------
    // Complex product, edge 6
    // ------------------------------------------------------------------------

    wire signed [32:0] product_ii = weighted_sum(parts_ii);
    wire signed [32:0] product_qq = weighted_sum(parts_qq);
    wire signed [32:0] product_iq = weighted_sum(parts_iq);
    wire signed [32:0] product_qi = weighted_sum(parts_qi);

    reg signed [32:0] sum_i;
    reg signed [32:0] sum_q;

    always @(posedge sum_clk) begin
        sum_i <= product_ii - product_qq;
        sum_q <= product_iq + product_qi;
    end

    // ------------------------------------------------------------------------
    // Accumulator, edge 7
    // ------------------------------------------------------------------------

    // The loop stays on the free-running clock, and masking both operands
    // keeps a single adder between the register and itself.
    reg signed [37:0] accumulator_i;
    reg signed [37:0] accumulator_q;

    wire [37:0] kept_i   = accumulate_load ? 38'd0 : accumulator_i;
    wire [37:0] kept_q   = accumulate_load ? 38'd0 : accumulator_q;
    wire [37:0] addend_i = accumulate_enable ? {{5{sum_i[32]}}, sum_i} : 38'd0;
    wire [37:0] addend_q = accumulate_enable ? {{5{sum_q[32]}}, sum_q} : 38'd0;

    always @(posedge clk) begin
        accumulator_i <= kept_i + addend_i;
        accumulator_q <= kept_q + addend_q;
    end

    // ------------------------------------------------------------------------
    // Round and saturate, edge 8
    // ------------------------------------------------------------------------

    // Adding 4096 before the 13-bit shift is the same as adding bit 12 after it
    wire [24:0] scaled_i = accumulator_i[37:13] + {24'd0, accumulator_i[12]};
    wire [24:0] scaled_q = accumulator_q[37:13] + {24'd0, accumulator_q[12]};

    always @(posedge result_clk) begin
        result_i <= saturate(scaled_i);
        result_q <= saturate(scaled_q);
    end

    // ------------------------------------------------------------------------
    // Functions
    // ------------------------------------------------------------------------

    function [32:0] weighted_sum;
        input [79:0] parts;
        begin
            weighted_sum = {{13{parts[19]}}, parts[19:0]}
                         + {{9{parts[39]}}, parts[39:20], 4'd0}
                         + {{5{parts[59]}}, parts[59:40], 8'd0}
                         + {{1{parts[79]}}, parts[79:60], 12'd0};
        end
    endfunction

    function [15:0] saturate;
        input [24:0] value;
        begin
            if (value[24:15] == {10{value[24]}}) begin
                saturate = value[15:0];
            end else if (value[24]) begin
                saturate = 16'h8000;
            end else begin
                saturate = 16'h7fff;
            end
        end
    endfunction

endmodule
