// ============================================================================
// fourstate_irc_solver.sv
// Four-state reset harness of the solver partition
// ============================================================================

`include "fourstate_checks.svh"

module fourstate_irc_solver;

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

    logic clk = 1'b0;
    logic rst_n = 1'b0;
    int   cycle;

    always #(CLOCK_PERIOD / 2) clk = ~clk;

    always @(posedge clk) begin
        cycle <= cycle + 1;
    end

    // ========================================================================
    // Solver
    // ========================================================================

    wire [3:0]  scan_out;
    wire        est_ready;
    wire [3:0]  weight_write;
    wire        weight_bank;
    wire [7:0]  weight_address;
    wire [63:0] weight_data;
    wire        set_done;
    wire [3:0]  status_neighbor_mask;
    wire [5:0]  status_bundle_valid;
    wire [4:0]  status_event;
    wire        status_busy;

    irc_solver dut (
        .clk                  (clk),
        .rst_n                (rst_n),
        .scan_en              (1'b0),
        .scan_in              (4'd0),
        .scan_out             (scan_out),
        .est_valid            (1'b0),
        .est_ready            (est_ready),
        .est_data             (128'd0),
        .est_first            (1'b0),
        .est_last             (1'b0),
        .weight_write         (weight_write),
        .weight_bank          (weight_bank),
        .weight_address       (weight_address),
        .weight_data          (weight_data),
        .set_cutoff           (1'b0),
        .set_bank             (1'b0),
        .set_done             (set_done),
        .cfg_floor            (24'd1024),
        .status_neighbor_mask (status_neighbor_mask),
        .status_bundle_valid  (status_bundle_valid),
        .status_event         (status_event),
        .status_busy          (status_busy)
    );

    // ========================================================================
    // Control outputs
    // ========================================================================

    // The status flags count as control, since the top acts on them.
    always @(negedge clk) begin
        if (cycle >= CHECK_START) begin
            `EXPECT_KNOWN(est_ready, cycle);
            `EXPECT_KNOWN(weight_write, cycle);
            `EXPECT_KNOWN(weight_bank, cycle);
            `EXPECT_KNOWN(set_done, cycle);
            `EXPECT_KNOWN(status_neighbor_mask, cycle);
            `EXPECT_KNOWN(status_bundle_valid, cycle);
            `EXPECT_KNOWN(status_event, cycle);
            `EXPECT_KNOWN(status_busy, cycle);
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
        fourstate_checks::verdict("irc_solver");
        $finish;
    end

endmodule
