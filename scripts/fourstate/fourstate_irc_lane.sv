// ============================================================================
// fourstate_irc_lane.sv
// Four-state reset harness of the lane partition
// ============================================================================

`include "fourstate_checks.svh"

module fourstate_irc_lane;

    timeunit 1ns;
    timeprecision 1ps;

    // ========================================================================
    // Schedule
    // ========================================================================

    localparam real CLOCK_PERIOD  = 1.0172;
    localparam int  RESET_CYCLES  = 16;
    localparam int  CHECK_START   = 2;
    localparam int  RUN_CYCLES    = 400;

    // ========================================================================
    // Stimulus
    // ========================================================================

    logic        clk = 1'b0;
    logic        rst_n = 1'b0;
    int          cycle;

    always #(CLOCK_PERIOD / 2) clk = ~clk;

    always @(posedge clk) begin
        cycle <= cycle + 1;
    end

    // ========================================================================
    // Lane
    // ========================================================================

    wire [3:0]  scan_out;
    wire        layer_valid;
    wire [63:0] layer_data;
    wire        layer_error;

    irc_lane dut (
        .clk            (clk),
        .rst_n          (rst_n),
        .scan_en        (1'b0),
        .scan_in        (4'd0),
        .scan_out       (scan_out),
        .sample_valid   (1'b0),
        .sample_data    (32'd0),
        .sample_first   (1'b0),
        .sample_port    (5'd0),
        .sample_bundle  (3'd0),
        .sample_bank    (1'b0),
        .sample_active  (1'b0),
        .sample_restart (1'b0),
        .weight_write   (1'b0),
        .weight_bank    (1'b0),
        .weight_address (8'd0),
        .weight_data    (64'd0),
        .layer_valid    (layer_valid),
        .layer_data     (layer_data),
        .layer_error    (layer_error)
    );

    // ========================================================================
    // Control outputs
    // ========================================================================

    // Sampled mid-cycle, from the second cycle of reset on
    always @(negedge clk) begin
        if (cycle >= CHECK_START) begin
            `EXPECT_KNOWN(layer_valid, cycle);
            `EXPECT_KNOWN(layer_error, cycle);
        end
    end

    // ========================================================================
    // Run
    // ========================================================================

    initial begin
        repeat (RESET_CYCLES) @(posedge clk);
        rst_n <= 1'b1;
        repeat (RUN_CYCLES) @(posedge clk);
        @(negedge clk);
        fourstate_checks::verdict("irc_lane");
        $finish;
    end

endmodule
