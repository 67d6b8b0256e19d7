// ============================================================================
// fourstate_sumas_irc.sv
// Four-state reset harness of the top level
// ============================================================================

`include "fourstate_checks.svh"

module fourstate_sumas_irc;

    timeunit 1ns;
    timeprecision 1ps;

    // ========================================================================
    // Schedule
    // ========================================================================

    // Both resets are held for ten ring cycles, so that the ring domain's
    // synchronizer has acted too. Core checks start once the synchronizer
    // and the two-stage reset tree have passed the reset on.
    localparam real CLOCK_PERIOD      = 1.0172;
    localparam real RING_PERIOD       = 10.0;
    localparam int  RESET_CYCLES      = 100;
    localparam int  CHECK_START       = 8;
    localparam int  RING_CHECK_START  = 4;
    localparam int  RUN_CYCLES        = 600;

    // ========================================================================
    // Stimulus
    // ========================================================================

    logic clk = 1'b0;
    logic ring_clk = 1'b0;
    logic rst_n = 1'b0;
    logic ring_rst_n = 1'b0;
    int   cycle;
    int   ring_cycle;

    always #(CLOCK_PERIOD / 2) clk = ~clk;

    always #(RING_PERIOD / 2) ring_clk = ~ring_clk;

    always @(posedge clk) begin
        cycle <= cycle + 1;
    end

    always @(posedge ring_clk) begin
        ring_cycle <= ring_cycle + 1;
    end

    // ========================================================================
    // Top level
    // ========================================================================

    wire        est_ready;
    wire        layer_valid;
    wire [63:0] layer_data;
    wire        layer_first;
    wire        ring_out_valid;
    wire [15:0] ring_out_data;
    wire [23:0] scan_out;

    sumas_irc dut (
        .clk            (clk),
        .rst_n          (rst_n),
        .ring_clk       (ring_clk),
        .ring_rst_n     (ring_rst_n),
        .est_valid      (1'b0),
        .est_ready      (est_ready),
        .est_data       (128'd0),
        .est_first      (1'b0),
        .est_last       (1'b0),
        .layer_valid    (layer_valid),
        .layer_ready    (1'b1),
        .layer_data     (layer_data),
        .layer_first    (layer_first),
        .slot_strobe    (1'b0),
        .symbol_strobe  (1'b0),
        .ring_in_valid  (1'b0),
        .ring_in_data   (16'd0),
        .ring_out_valid (ring_out_valid),
        .ring_out_data  (ring_out_data),
        .scan_en        (1'b0),
        .scan_in        (24'd0),
        .scan_out       (scan_out)
    );

    // ========================================================================
    // Control outputs
    // ========================================================================

    // Core domain
    always @(negedge clk) begin
        if (cycle >= CHECK_START) begin
            `EXPECT_KNOWN(est_ready, cycle);
            `EXPECT_KNOWN(layer_valid, cycle);
            `EXPECT_KNOWN(layer_first, cycle);
        end
    end

    // Ring domain
    always @(negedge ring_clk) begin
        if (ring_cycle >= RING_CHECK_START) begin
            `EXPECT_KNOWN(ring_out_valid, ring_cycle);
        end
    end

    // ========================================================================
    // Run
    // ========================================================================

    initial begin
        repeat (RESET_CYCLES) @(posedge clk);
        rst_n      <= 1'b1;
        ring_rst_n <= 1'b1;
        repeat (RUN_CYCLES) @(posedge clk);
        @(negedge clk);
        fourstate_checks::verdict("sumas_irc");
        $finish;
    end

endmodule
