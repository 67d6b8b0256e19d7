// ============================================================================
// irc_estimate_stage.v
// Registered skid stage for the estimate port
// ============================================================================

module irc_estimate_stage (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,

    input  wire         in_valid,
    output reg          in_ready,
    input  wire [127:0] in_data,
    input  wire         in_first,
    input  wire         in_last,

    output reg          out_valid,
    input  wire         out_ready,
    output wire [127:0] out_data,
    output wire         out_first,
    output wire         out_last
);

    // ------------------------------------------------------------------------
    // Handshake
    // ------------------------------------------------------------------------
    reg          skid_valid;
    reg  [129:0] out_beat;
    reg  [129:0] skid_beat;

    wire [129:0] in_beat  = {in_first, in_last, in_data};
    wire         in_take  = in_valid & in_ready;
    wire         out_free = ~out_valid | out_ready;

    // in_ready mirrors an empty skid register, and is low through the reset
    always @(posedge clk) begin
        if (!rst_n) begin
            out_valid  <= 1'b0;
            skid_valid <= 1'b0;
            in_ready   <= 1'b0;
        end else if (out_free) begin
            out_valid  <= skid_valid | in_take;
            skid_valid <= 1'b0;
            in_ready   <= 1'b1;
        end else if (in_take) begin
            skid_valid <= 1'b1;
            in_ready   <= 1'b0;
        end else begin
            in_ready   <= ~skid_valid;
        end
    end

    // ------------------------------------------------------------------------
    // Beat registers
    // ------------------------------------------------------------------------
    wire out_clk;
    wire skid_clk;

    irc_clock_gate u_out_gate (
        .clk       (clk),
        .enable    (out_free & (skid_valid | in_valid)),
        .scan_en   (scan_en),
        .gated_clk (out_clk)
    );

    irc_clock_gate u_skid_gate (
        .clk       (clk),
        .enable    (~out_free & ~skid_valid & in_valid),
        .scan_en   (scan_en),
        .gated_clk (skid_clk)
    );

    always @(posedge out_clk) begin
        if (skid_valid)
            out_beat <= skid_beat;
        else
            out_beat <= in_beat;
    end

    always @(posedge skid_clk) begin
        skid_beat <= in_beat;
    end

    assign out_first = out_beat[129];
    assign out_last  = out_beat[128];
    assign out_data  = out_beat[127:0];

endmodule
