// ============================================================================
// sumas_irc.v
// Sumas-IRC top level
// ============================================================================

module sumas_irc (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         ring_clk,
    input  wire         ring_rst_n,

    input  wire         est_valid,
    output wire         est_ready,
    input  wire [127:0] est_data,
    input  wire         est_first,
    input  wire         est_last,

    output wire         layer_valid,
    input  wire         layer_ready,
    output wire [63:0]  layer_data,
    output wire         layer_first,

    input  wire         slot_strobe,
    input  wire         symbol_strobe,

    input  wire         ring_in_valid,
    input  wire [15:0]  ring_in_data,
    output wire         ring_out_valid,
    output wire [15:0]  ring_out_data,

    input  wire         scan_en,
    input  wire [23:0]  scan_in,
    output wire [23:0]  scan_out
);

    // ========================================================================
    // Resets
    // ========================================================================
    wire core_rst_n;
    wire ring_node_rst_n;
    wire lanes_low_rst_n;
    wire lanes_high_rst_n;
    wire solver_rst_n;
    wire phy_rst_n;
    wire top_rst_n;

    irc_reset_sync u_core_reset_sync (
        .clk       (clk),
        .rst_n_in  (rst_n),
        .rst_n_out (core_rst_n)
    );

    irc_reset_sync u_ring_reset_sync (
        .clk       (ring_clk),
        .rst_n_in  (ring_rst_n),
        .rst_n_out (ring_node_rst_n)
    );

    irc_reset_tree u_reset_tree (
        .clk              (clk),
        .rst_n_in         (core_rst_n),
        .lanes_low_rst_n  (lanes_low_rst_n),
        .lanes_high_rst_n (lanes_high_rst_n),
        .solver_rst_n     (solver_rst_n),
        .phy_rst_n        (phy_rst_n),
        .top_rst_n        (top_rst_n)
    );

    // ========================================================================
    // Front-end PHY and ingress
    // ========================================================================
    wire        phy_rx_valid;
    wire        phy_rx_first;
    wire [31:0] phy_rx_data;
    wire        phy_rx_credit;
    wire        phy_link_up;

    frontend_phy u_phy (
        .clk       (clk),
        .rst_n     (phy_rst_n),
        .rx_valid  (phy_rx_valid),
        .rx_first  (phy_rx_first),
        .rx_data   (phy_rx_data),
        .rx_credit (phy_rx_credit),
        .link_up   (phy_link_up)
    );

    wire [1:0]  entries_released;
    wire        flip_pending;
    wire        flip_applied;
    wire        broadcast_valid;
    wire [31:0] broadcast_data;
    wire        broadcast_first;
    wire [4:0]  broadcast_port;
    wire [2:0]  broadcast_bundle;
    wire        broadcast_bank;
    wire        broadcast_active;
    wire        broadcast_restart;
    wire        subcarrier_zero_done;
    wire        active_bank;
    wire        set_active;
    wire        link_up;
    wire        creditless_sample;
    wire        link_drop_ended_symbol;

    irc_ingress u_ingress (
        .clk                    (clk),
        .rst_n                  (top_rst_n),
        .phy_rx_valid           (phy_rx_valid),
        .phy_rx_first           (phy_rx_first),
        .phy_rx_data            (phy_rx_data),
        .phy_link_up            (phy_link_up),
        .phy_rx_credit          (phy_rx_credit),
        .entries_released       (entries_released),
        .flip_pending           (flip_pending),
        .flip_applied           (flip_applied),
        .sample_valid           (broadcast_valid),
        .sample_data            (broadcast_data),
        .sample_first           (broadcast_first),
        .sample_port            (broadcast_port),
        .sample_bundle          (broadcast_bundle),
        .sample_bank            (broadcast_bank),
        .sample_active          (broadcast_active),
        .sample_restart         (broadcast_restart),
        .subcarrier_zero_done   (subcarrier_zero_done),
        .active_bank            (active_bank),
        .set_active             (set_active),
        .link_up                (link_up),
        .creditless_sample      (creditless_sample),
        .link_drop_ended_symbol (link_drop_ended_symbol)
    );

    // ========================================================================
    // Repeaters toward the lane pairs
    // ========================================================================
    wire [3:0]  weight_write;
    wire        weight_bank;
    wire [7:0]  weight_address;
    wire [63:0] weight_data;

    wire        low_sample_valid;
    wire [31:0] low_sample_data;
    wire        low_sample_first;
    wire [4:0]  low_sample_port;
    wire [2:0]  low_sample_bundle;
    wire        low_sample_bank;
    wire        low_sample_active;
    wire        low_sample_restart;
    wire [1:0]  low_weight_write;
    wire        low_weight_bank;
    wire [7:0]  low_weight_address;
    wire [63:0] low_weight_data;

    wire        high_sample_valid;
    wire [31:0] high_sample_data;
    wire        high_sample_first;
    wire [4:0]  high_sample_port;
    wire [2:0]  high_sample_bundle;
    wire        high_sample_bank;
    wire        high_sample_active;
    wire        high_sample_restart;
    wire [1:0]  high_weight_write;
    wire        high_weight_bank;
    wire [7:0]  high_weight_address;
    wire [63:0] high_weight_data;

    // Lanes 0 and 1, in the channel
    irc_lane_repeater u_repeater_low (
        .clk               (clk),
        .rst_n             (top_rst_n),
        .scan_en           (scan_en),
        .in_sample_valid   (broadcast_valid),
        .in_sample_data    (broadcast_data),
        .in_sample_first   (broadcast_first),
        .in_sample_port    (broadcast_port),
        .in_sample_bundle  (broadcast_bundle),
        .in_sample_bank    (broadcast_bank),
        .in_sample_active  (broadcast_active),
        .in_sample_restart (broadcast_restart),
        .in_weight_write   (weight_write[1:0]),
        .in_weight_bank    (weight_bank),
        .in_weight_address (weight_address),
        .in_weight_data    (weight_data),
        .sample_valid      (low_sample_valid),
        .sample_data       (low_sample_data),
        .sample_first      (low_sample_first),
        .sample_port       (low_sample_port),
        .sample_bundle     (low_sample_bundle),
        .sample_bank       (low_sample_bank),
        .sample_active     (low_sample_active),
        .sample_restart    (low_sample_restart),
        .weight_write      (low_weight_write),
        .weight_bank       (low_weight_bank),
        .weight_address    (low_weight_address),
        .weight_data       (low_weight_data)
    );

    // Lanes 2 and 3, beside them
    irc_lane_repeater u_repeater_high (
        .clk               (clk),
        .rst_n             (top_rst_n),
        .scan_en           (scan_en),
        .in_sample_valid   (broadcast_valid),
        .in_sample_data    (broadcast_data),
        .in_sample_first   (broadcast_first),
        .in_sample_port    (broadcast_port),
        .in_sample_bundle  (broadcast_bundle),
        .in_sample_bank    (broadcast_bank),
        .in_sample_active  (broadcast_active),
        .in_sample_restart (broadcast_restart),
        .in_weight_write   (weight_write[3:2]),
        .in_weight_bank    (weight_bank),
        .in_weight_address (weight_address),
        .in_weight_data    (weight_data),
        .sample_valid      (high_sample_valid),
        .sample_data       (high_sample_data),
        .sample_first      (high_sample_first),
        .sample_port       (high_sample_port),
        .sample_bundle     (high_sample_bundle),
        .sample_bank       (high_sample_bank),
        .sample_active     (high_sample_active),
        .sample_restart    (high_sample_restart),
        .weight_write      (high_weight_write),
        .weight_bank       (high_weight_bank),
        .weight_address    (high_weight_address),
        .weight_data       (high_weight_data)
    );

    // ========================================================================
    // Lanes
    // ========================================================================
    wire [3:0]  lane_valid;
    wire [63:0] lane_0_data;
    wire [63:0] lane_1_data;
    wire [63:0] lane_2_data;
    wire [63:0] lane_3_data;
    wire [3:0]  lane_error;

    irc_lane u_lane_0 (
        .clk            (clk),
        .rst_n          (lanes_low_rst_n),
        .scan_en        (scan_en),
        .scan_in        (scan_in[3:0]),
        .scan_out       (scan_out[3:0]),
        .sample_valid   (low_sample_valid),
        .sample_data    (low_sample_data),
        .sample_first   (low_sample_first),
        .sample_port    (low_sample_port),
        .sample_bundle  (low_sample_bundle),
        .sample_bank    (low_sample_bank),
        .sample_active  (low_sample_active),
        .sample_restart (low_sample_restart),
        .weight_write   (low_weight_write[0]),
        .weight_bank    (low_weight_bank),
        .weight_address (low_weight_address),
        .weight_data    (low_weight_data),
        .layer_valid    (lane_valid[0]),
        .layer_data     (lane_0_data),
        .layer_error    (lane_error[0])
    );

    irc_lane u_lane_1 (
        .clk            (clk),
        .rst_n          (lanes_low_rst_n),
        .scan_en        (scan_en),
        .scan_in        (scan_in[7:4]),
        .scan_out       (scan_out[7:4]),
        .sample_valid   (low_sample_valid),
        .sample_data    (low_sample_data),
        .sample_first   (low_sample_first),
        .sample_port    (low_sample_port),
        .sample_bundle  (low_sample_bundle),
        .sample_bank    (low_sample_bank),
        .sample_active  (low_sample_active),
        .sample_restart (low_sample_restart),
        .weight_write   (low_weight_write[1]),
        .weight_bank    (low_weight_bank),
        .weight_address (low_weight_address),
        .weight_data    (low_weight_data),
        .layer_valid    (lane_valid[1]),
        .layer_data     (lane_1_data),
        .layer_error    (lane_error[1])
    );

    irc_lane u_lane_2 (
        .clk            (clk),
        .rst_n          (lanes_high_rst_n),
        .scan_en        (scan_en),
        .scan_in        (scan_in[11:8]),
        .scan_out       (scan_out[11:8]),
        .sample_valid   (high_sample_valid),
        .sample_data    (high_sample_data),
        .sample_first   (high_sample_first),
        .sample_port    (high_sample_port),
        .sample_bundle  (high_sample_bundle),
        .sample_bank    (high_sample_bank),
        .sample_active  (high_sample_active),
        .sample_restart (high_sample_restart),
        .weight_write   (high_weight_write[0]),
        .weight_bank    (high_weight_bank),
        .weight_address (high_weight_address),
        .weight_data    (high_weight_data),
        .layer_valid    (lane_valid[2]),
        .layer_data     (lane_2_data),
        .layer_error    (lane_error[2])
    );

    irc_lane u_lane_3 (
        .clk            (clk),
        .rst_n          (lanes_high_rst_n),
        .scan_en        (scan_en),
        .scan_in        (scan_in[15:12]),
        .scan_out       (scan_out[15:12]),
        .sample_valid   (high_sample_valid),
        .sample_data    (high_sample_data),
        .sample_first   (high_sample_first),
        .sample_port    (high_sample_port),
        .sample_bundle  (high_sample_bundle),
        .sample_bank    (high_sample_bank),
        .sample_active  (high_sample_active),
        .sample_restart (high_sample_restart),
        .weight_write   (high_weight_write[1]),
        .weight_bank    (high_weight_bank),
        .weight_address (high_weight_address),
        .weight_data    (high_weight_data),
        .layer_valid    (lane_valid[3]),
        .layer_data     (lane_3_data),
        .layer_error    (lane_error[3])
    );

    // ========================================================================
    // Estimate port and solver
    // ========================================================================
    wire         solver_est_valid;
    wire         solver_est_ready;
    wire [127:0] solver_est_data;
    wire         solver_est_first;
    wire         solver_est_last;
    wire         set_cutoff;
    wire         set_bank;
    wire         set_done;
    wire [23:0]  schur_floor;
    wire [3:0]   solver_neighbor_mask;
    wire [5:0]   solver_bundle_valid;
    wire [4:0]   solver_event;
    wire         solver_busy;

    irc_estimate_stage u_estimate_stage (
        .clk       (clk),
        .rst_n     (top_rst_n),
        .scan_en   (scan_en),
        .in_valid  (est_valid),
        .in_ready  (est_ready),
        .in_data   (est_data),
        .in_first  (est_first),
        .in_last   (est_last),
        .out_valid (solver_est_valid),
        .out_ready (solver_est_ready),
        .out_data  (solver_est_data),
        .out_first (solver_est_first),
        .out_last  (solver_est_last)
    );

    irc_solver u_solver (
        .clk                  (clk),
        .rst_n                (solver_rst_n),
        .scan_en              (scan_en),
        .scan_in              (scan_in[19:16]),
        .scan_out             (scan_out[19:16]),
        .est_valid            (solver_est_valid),
        .est_ready            (solver_est_ready),
        .est_data             (solver_est_data),
        .est_first            (solver_est_first),
        .est_last             (solver_est_last),
        .weight_write         (weight_write),
        .weight_bank          (weight_bank),
        .weight_address       (weight_address),
        .weight_data          (weight_data),
        .set_cutoff           (set_cutoff),
        .set_bank             (set_bank),
        .set_done             (set_done),
        .cfg_floor            (schur_floor),
        .status_neighbor_mask (solver_neighbor_mask),
        .status_bundle_valid  (solver_bundle_valid),
        .status_event         (solver_event),
        .status_busy          (solver_busy)
    );

    // ========================================================================
    // Collector and north port
    // ========================================================================
    irc_collector u_collector (
        .clk                  (clk),
        .rst_n                (top_rst_n),
        .scan_en              (scan_en),
        .lane_valid           (lane_valid[0]),
        .lane_0_data          (lane_0_data),
        .lane_1_data          (lane_1_data),
        .lane_2_data          (lane_2_data),
        .lane_3_data          (lane_3_data),
        .subcarrier_zero_done (subcarrier_zero_done),
        .layer_valid          (layer_valid),
        .layer_ready          (layer_ready),
        .layer_data           (layer_data),
        .layer_first          (layer_first),
        .entries_released     (entries_released)
    );

    // ========================================================================
    // Slot timer
    // ========================================================================
    wire [23:0] slot_period;
    wire [23:0] cutoff_lead;
    wire        set_incomplete;
    wire [15:0] symbol_count;

    irc_slot_timer u_slot_timer (
        .clk            (clk),
        .rst_n          (top_rst_n),
        .slot_strobe    (slot_strobe),
        .symbol_strobe  (symbol_strobe),
        .slot_period    (slot_period),
        .cutoff_lead    (cutoff_lead),
        .set_done       (set_done),
        .flip_applied   (flip_applied),
        .active_bank    (active_bank),
        .set_cutoff     (set_cutoff),
        .set_bank       (set_bank),
        .flip_pending   (flip_pending),
        .set_incomplete (set_incomplete),
        .symbol_count   (symbol_count)
    );

    // ========================================================================
    // Register ring
    // ========================================================================
    wire        request_toggle;
    wire        request_write;
    wire [7:0]  request_address;
    wire [31:0] request_data;
    wire        handshake_block;
    wire        acknowledge_toggle;
    wire        response_error;
    wire [31:0] response_data;
    wire        block_seen;

    irc_ring_node u_ring_node (
        .ring_clk           (ring_clk),
        .ring_rst_n         (ring_node_rst_n),
        .ring_in_valid      (ring_in_valid),
        .ring_in_data       (ring_in_data),
        .ring_out_valid     (ring_out_valid),
        .ring_out_data      (ring_out_data),
        .request_toggle     (request_toggle),
        .request_write      (request_write),
        .request_address    (request_address),
        .request_data       (request_data),
        .handshake_block    (handshake_block),
        .acknowledge_toggle (acknowledge_toggle),
        .response_error     (response_error),
        .response_data      (response_data),
        .block_seen         (block_seen)
    );

    irc_register_file u_register_file (
        .clk                    (clk),
        .rst_n                  (top_rst_n),
        .scan_en                (scan_en),
        .request_toggle         (request_toggle),
        .request_write          (request_write),
        .request_address        (request_address),
        .request_data           (request_data),
        .handshake_block        (handshake_block),
        .acknowledge_toggle     (acknowledge_toggle),
        .response_error         (response_error),
        .response_data          (response_data),
        .block_seen             (block_seen),
        .slot_period            (slot_period),
        .cutoff_lead            (cutoff_lead),
        .schur_floor            (schur_floor),
        .solver_event           (solver_event),
        .solver_neighbor_mask   (solver_neighbor_mask),
        .solver_bundle_valid    (solver_bundle_valid),
        .solver_busy            (solver_busy),
        .lane_error             (lane_error),
        .set_incomplete         (set_incomplete),
        .creditless_sample      (creditless_sample),
        .link_drop_ended_symbol (link_drop_ended_symbol),
        .active_bank            (active_bank),
        .set_active             (set_active),
        .link_up                (link_up),
        .flip_pending           (flip_pending),
        .symbol_count           (symbol_count)
    );

    // ========================================================================
    // Scan
    // ========================================================================
    // The top's own chains (20 to 22 on clk, 23 on ring_clk) are stitched by
    // the flow, so their outputs are tied low here.
    assign scan_out[23:20] = 4'd0;

endmodule
