// ============================================================================
// scan_shift_sumas_irc.sv
// Scan shift harness of the top-level netlist
// ============================================================================

module scan_shift_sumas_irc;

    timeunit 1ns;
    timeprecision 1ps;

    // Chain lengths and inversions traced from the netlist
    `include "scan_chains.svh"

    localparam string LEVEL        = "sumas_irc";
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
    // Top-level netlist
    // ========================================================================

    wire        est_ready;
    wire        layer_valid;
    wire [63:0] layer_data;
    wire        layer_first;
    wire        ring_out_valid;
    wire [15:0] ring_out_data;

    // Both domains shift at the same rate, so one clock drives both.
    sumas_irc dut (
        .clk            (clk),
        .rst_n          (1'b0),
        .ring_clk       (clk),
        .ring_rst_n     (1'b0),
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
        .scan_en        (1'b1),
        .scan_in        (scan_in),
        .scan_out       (scan_out)
    );

    // ========================================================================
    // Shift
    // ========================================================================

    `include "scan_shift_run.svh"

endmodule
