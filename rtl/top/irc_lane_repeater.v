// ============================================================================
// irc_lane_repeater.v
// Sample and weight repeater for a lane pair
// ============================================================================

module irc_lane_repeater (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,

    input  wire        in_sample_valid,
    input  wire [31:0] in_sample_data,
    input  wire        in_sample_first,
    input  wire [4:0]  in_sample_port,
    input  wire [2:0]  in_sample_bundle,
    input  wire        in_sample_bank,
    input  wire        in_sample_active,
    input  wire        in_sample_restart,

    input  wire [1:0]  in_weight_write,
    input  wire        in_weight_bank,
    input  wire [7:0]  in_weight_address,
    input  wire [63:0] in_weight_data,

    output reg         sample_valid,
    output reg  [31:0] sample_data,
    output reg         sample_first,
    output reg  [4:0]  sample_port,
    output reg  [2:0]  sample_bundle,
    output reg         sample_bank,
    output reg         sample_active,
    output reg         sample_restart,

    output reg  [1:0]  weight_write,
    output reg         weight_bank,
    output reg  [7:0]  weight_address,
    output reg  [63:0] weight_data
);

    // ------------------------------------------------------------------------
    // Sample stage (edge 3)
    // ------------------------------------------------------------------------
    always @(posedge clk) begin
        if (!rst_n) begin
            sample_valid   <= 1'b0;
            sample_first   <= 1'b0;
            sample_bank    <= 1'b0;
            sample_active  <= 1'b0;
            sample_restart <= 1'b0;
        end else begin
            sample_valid   <= in_sample_valid;
            sample_first   <= in_sample_first;
            sample_bank    <= in_sample_bank;
            sample_active  <= in_sample_active;
            sample_restart <= in_sample_restart;
        end
    end

    always @(posedge clk) begin
        sample_data   <= in_sample_data;
        sample_port   <= in_sample_port;
        sample_bundle <= in_sample_bundle;
    end

    // ------------------------------------------------------------------------
    // Weight stage
    // ------------------------------------------------------------------------
    always @(posedge clk) begin
        if (!rst_n)
            weight_write <= 2'd0;
        else
            weight_write <= in_weight_write;
    end

    // The weight bus is busy only while a set is written
    wire weight_clk;

    irc_clock_gate u_weight_gate (
        .clk       (clk),
        .enable    (in_weight_write != 2'd0),
        .scan_en   (scan_en),
        .gated_clk (weight_clk)
    );

    always @(posedge weight_clk) begin
        weight_bank    <= in_weight_bank;
        weight_address <= in_weight_address;
        weight_data    <= in_weight_data;
    end

endmodule
