// ============================================================================
// scan_shift_irc_solver.sv
// Scan shift harness of the solver netlist
// ============================================================================

module scan_shift_irc_solver;

    timeunit 1ns;
    timeprecision 1ps;

    // Chain lengths and inversions traced from the netlist
    `include "scan_chains.svh"

    localparam string LEVEL        = "irc_solver";
    localparam real   SHIFT_PERIOD = 10.0;

    // ========================================================================
    // Clock and chains
    // ========================================================================

    logic                   clk = 1'b0;
    logic [CHAIN_COUNT-1:0] scan_in;
    wire  [CHAIN_COUNT-1:0] scan_out;
    bit                     pattern [CHAIN_COUNT][SHIFT_CYCLES];

    always #(SHIFT_PERIOD / 2) clk = ~clk;

    // ========================================================================
    // Solver netlist
    // ========================================================================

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
        .rst_n                (1'b0),
        .scan_en              (1'b1),
        .scan_in              (scan_in),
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
    // Shift
    // ========================================================================

    `include "scan_shift_run.svh"

endmodule
