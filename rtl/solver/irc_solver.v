// ============================================================================
// irc_solver.v
// Solver partition
// ============================================================================

module irc_solver (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,
    input  wire [3:0]   scan_in,
    output wire [3:0]   scan_out,

    // Estimate port
    input  wire         est_valid,
    output wire         est_ready,
    input  wire [127:0] est_data,
    input  wire         est_first,
    input  wire         est_last,

    // Lane weight port
    output wire [3:0]   weight_write,
    output wire         weight_bank,
    output wire [7:0]   weight_address,
    output wire [63:0]  weight_data,

    // Weight-set handshake
    input  wire         set_cutoff,
    input  wire         set_bank,
    output wire         set_done,

    // Configuration and status
    input  wire [23:0]  cfg_floor,
    output wire [3:0]   status_neighbor_mask,
    output wire [5:0]   status_bundle_valid,
    output wire [4:0]   status_event,
    output wire         status_busy
);

    // Scan chains are stitched after synthesis
    assign scan_out = 4'd0;

    // ========================================================================
    // Message parser
    // ========================================================================

    wire         port_open;
    wire         message_applied;
    wire         message_valid;
    wire [1:0]   message_type;
    wire [2:0]   message_bundle;
    wire [1:0]   message_slot;
    wire         parser_idle;
    wire         parser_receiving;
    wire [1:0]   serving_write;
    wire [7:0]   serving_address;
    wire [127:0] beat_data;
    wire         join_beat;
    wire [5:0]   join_index;
    wire         join_busy;
    wire         event_discarded;
    wire         event_format;

    irc_solver_parser u_parser (
        .clk             (clk),
        .rst_n           (rst_n),
        .est_valid       (est_valid),
        .est_ready       (est_ready),
        .est_data        (est_data),
        .est_first       (est_first),
        .est_last        (est_last),
        .port_open       (port_open),
        .message_applied (message_applied),
        .message_valid   (message_valid),
        .message_type    (message_type),
        .message_bundle  (message_bundle),
        .message_slot    (message_slot),
        .idle            (parser_idle),
        .receiving       (parser_receiving),
        .serving_write   (serving_write),
        .serving_address (serving_address),
        .beat_data       (beat_data),
        .join_beat       (join_beat),
        .join_index      (join_index),
        .join_busy       (join_busy),
        .event_discarded (event_discarded),
        .event_format    (event_format)
    );

    // ========================================================================
    // Estimate stores
    // ========================================================================

    wire [2:0]   gram_read_enable;
    wire [7:0]   gram_read_address;
    wire [2:0]   weight_read_enable;
    wire [7:0]   weight_read_address;
    wire [127:0] serving_0_data;
    wire [127:0] serving_1_data;
    wire [127:0] neighbor_data;

    irc_solver_estimate_store u_estimate_store (
        .clk             (clk),
        .rst_n           (rst_n),
        .serving_write   (serving_write),
        .serving_address (serving_address),
        .beat_data       (beat_data),
        .join_beat       (join_beat),
        .join_index      (join_index),
        .join_slot       (message_slot),
        .join_busy       (join_busy),
        .gram_enable     (gram_read_enable),
        .gram_address    (gram_read_address),
        .weight_enable   (weight_read_enable),
        .weight_address  (weight_read_address),
        .serving_0_data  (serving_0_data),
        .serving_1_data  (serving_1_data),
        .neighbor_data   (neighbor_data)
    );

    // ========================================================================
    // Update sequencer
    // ========================================================================

    wire       gram_start;
    wire [2:0] gram_bundle;
    wire [3:0] gram_column;
    wire       gram_busy;
    wire       column_valid;
    wire       trim_start;
    wire [2:0] trim_bundle;
    wire [3:0] trim_position;
    wire       inverter_busy;
    wire       weight_start;
    wire       weight_abort;
    wire       weight_done;
    wire [7:0] position_table;
    wire [3:0] size;
    wire       event_replaced;
    wire       event_ignored;

    irc_solver_sequencer u_sequencer (
        .clk               (clk),
        .rst_n             (rst_n),
        .set_cutoff        (set_cutoff),
        .set_done          (set_done),
        .message_valid     (message_valid),
        .message_type      (message_type),
        .message_bundle    (message_bundle),
        .message_slot      (message_slot),
        .parser_idle       (parser_idle),
        .parser_receiving  (parser_receiving),
        .port_open         (port_open),
        .message_applied   (message_applied),
        .gram_start        (gram_start),
        .gram_bundle       (gram_bundle),
        .gram_column       (gram_column),
        .gram_busy         (gram_busy),
        .gram_column_valid (column_valid),
        .trim_start        (trim_start),
        .trim_bundle       (trim_bundle),
        .trim_position     (trim_position),
        .inverter_busy     (inverter_busy),
        .weight_start      (weight_start),
        .weight_abort      (weight_abort),
        .weight_done       (weight_done),
        .neighbor_mask     (status_neighbor_mask),
        .position_table    (position_table),
        .size              (size),
        .bundle_valid      (status_bundle_valid),
        .event_replaced    (event_replaced),
        .event_ignored     (event_ignored),
        .busy              (status_busy)
    );

    // ========================================================================
    // Gram engine
    // ========================================================================

    wire [2:0]   column_bundle;
    wire [3:0]   column_index;
    wire [575:0] column_entries;
    wire         column_take;

    irc_solver_gram u_gram (
        .clk            (clk),
        .rst_n          (rst_n),
        .scan_en        (scan_en),
        .job_start      (gram_start),
        .job_bundle     (gram_bundle),
        .job_column     (gram_column),
        .position_table (position_table),
        .busy           (gram_busy),
        .read_enable    (gram_read_enable),
        .read_address   (gram_read_address),
        .serving_0_data (serving_0_data),
        .serving_1_data (serving_1_data),
        .neighbor_data  (neighbor_data),
        .column_valid   (column_valid),
        .column_bundle  (column_bundle),
        .column_index   (column_index),
        .column_entries (column_entries),
        .column_take    (column_take)
    );

    // ========================================================================
    // Inverter and inverse stores
    // ========================================================================

    wire        inverter_enable;
    wire        inverter_write;
    wire        inverter_store;
    wire [7:0]  inverter_address;
    wire [47:0] inverter_write_data;
    wire        inverse_read_enable;
    wire        inverse_read_store;
    wire [7:0]  inverse_read_address;
    wire [47:0] inverse_read_data;
    wire        event_clamped;

    irc_solver_inverter u_inverter (
        .clk               (clk),
        .rst_n             (rst_n),
        .scan_en           (scan_en),
        .cfg_floor         (cfg_floor),
        .column_valid      (column_valid),
        .column_bundle     (column_bundle),
        .column_index      (column_index),
        .column_entries    (column_entries),
        .column_take       (column_take),
        .trim_start        (trim_start),
        .trim_bundle       (trim_bundle),
        .trim_position     (trim_position),
        .trim_size         (size),
        .busy              (inverter_busy),
        .clamp_event       (event_clamped),
        .memory_enable     (inverter_enable),
        .memory_write      (inverter_write),
        .memory_store      (inverter_store),
        .memory_address    (inverter_address),
        .memory_write_data (inverter_write_data),
        .memory_read_data  (inverse_read_data)
    );

    irc_solver_inverse_store u_inverse_store (
        .clk                 (clk),
        .inverter_enable     (inverter_enable),
        .inverter_write      (inverter_write),
        .inverter_store      (inverter_store),
        .inverter_address    (inverter_address),
        .inverter_write_data (inverter_write_data),
        .weight_enable       (inverse_read_enable),
        .weight_store        (inverse_read_store),
        .weight_address      (inverse_read_address),
        .read_data           (inverse_read_data)
    );

    // ========================================================================
    // Weight engine
    // ========================================================================

    irc_solver_weight u_weight (
        .clk               (clk),
        .rst_n             (rst_n),
        .scan_en           (scan_en),
        .start             (weight_start),
        .abort             (weight_abort),
        .bundle_valid      (status_bundle_valid),
        .size              (size),
        .position_table    (position_table),
        .set_bank          (set_bank),
        .done              (weight_done),
        .read_enable       (weight_read_enable),
        .read_address      (weight_read_address),
        .serving_0_data    (serving_0_data),
        .serving_1_data    (serving_1_data),
        .neighbor_data     (neighbor_data),
        .inverse_enable    (inverse_read_enable),
        .inverse_store     (inverse_read_store),
        .inverse_address   (inverse_read_address),
        .inverse_read_data (inverse_read_data),
        .weight_write      (weight_write),
        .weight_bank       (weight_bank),
        .weight_address    (weight_address),
        .weight_data       (weight_data)
    );

    // ========================================================================
    // Status pulses
    // ========================================================================

    assign status_event = {event_format, event_discarded, event_clamped, event_ignored, event_replaced};

endmodule
