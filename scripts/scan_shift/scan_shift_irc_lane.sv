// ============================================================================
// scan_shift_irc_lane.sv
// Scan shift harness of the lane netlist
// ============================================================================

module scan_shift_irc_lane;

    timeunit 1ns;
    timeprecision 1ps;

    // Chain lengths and inversions traced from the netlist
    `include "scan_chains.svh"

    localparam string LEVEL        = "irc_lane";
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
    // Lane netlist
    // ========================================================================

    wire        layer_valid;
    wire [63:0] layer_data;
    wire        layer_error;

    irc_lane dut (
        .clk            (clk),
        .rst_n          (1'b0),
        .scan_en        (1'b1),
        .scan_in        (scan_in),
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
    // Shift
    // ========================================================================

    `include "scan_shift_run.svh"

endmodule
