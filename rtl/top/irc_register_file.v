// ============================================================================
// irc_register_file.v
// Core-side registers and ring handshake
// ============================================================================

module irc_register_file (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,

    input  wire        request_toggle,
    input  wire        request_write,
    input  wire [7:0]  request_address,
    input  wire [31:0] request_data,
    input  wire        handshake_block,
    output reg         acknowledge_toggle,
    output reg         response_error,
    output reg  [31:0] response_data,
    output wire        block_seen,

    output reg  [23:0] slot_period,
    output reg  [23:0] cutoff_lead,
    output reg  [23:0] schur_floor,

    input  wire [4:0]  solver_event,
    input  wire [3:0]  solver_neighbor_mask,
    input  wire [5:0]  solver_bundle_valid,
    input  wire        solver_busy,
    input  wire [3:0]  lane_error,
    input  wire        set_incomplete,
    input  wire        creditless_sample,
    input  wire        link_drop_ended_symbol,
    input  wire        active_bank,
    input  wire        set_active,
    input  wire        link_up,
    input  wire        flip_pending,
    input  wire [15:0] symbol_count
);

    // ------------------------------------------------------------------------
    // Addresses and reset values
    // ------------------------------------------------------------------------
    localparam [7:0]  ADDRESS_ID           = 8'h00;
    localparam [7:0]  ADDRESS_SLOT_PERIOD  = 8'h01;
    localparam [7:0]  ADDRESS_CUTOFF_LEAD  = 8'h02;
    localparam [7:0]  ADDRESS_SCHUR_FLOOR  = 8'h03;
    localparam [7:0]  ADDRESS_STATUS       = 8'h04;
    localparam [7:0]  ADDRESS_STATE        = 8'h05;
    localparam [7:0]  ADDRESS_CREDITLESS   = 8'h06;
    localparam [7:0]  ADDRESS_SYMBOL_COUNT = 8'h07;

    localparam [31:0] IDENTIFICATION       = 32'h5349_5243;
    localparam [23:0] SLOT_PERIOD_RESET    = 24'd491520;
    localparam [23:0] CUTOFF_LEAD_RESET    = 24'd32768;
    localparam [23:0] SCHUR_FLOOR_RESET    = 24'd1024;

    // ------------------------------------------------------------------------
    // Handshake synchronizers
    // ------------------------------------------------------------------------
    wire request_sync;

    irc_sync_2ff u_request_sync (
        .clk (clk),
        .d   (request_toggle),
        .q   (request_sync)
    );

    irc_sync_2ff u_block_sync (
        .clk (clk),
        .d   (handshake_block),
        .q   (block_seen)
    );

    // ------------------------------------------------------------------------
    // Request capture
    // ------------------------------------------------------------------------
    reg        request_seen;
    reg        access_pending;
    reg        access_write;
    reg [7:0]  access_address;
    reg [31:0] access_data;

    wire new_request = (request_sync != request_seen) & ~block_seen;
    wire capture_clk;

    irc_clock_gate u_capture_gate (
        .clk       (clk),
        .enable    (new_request),
        .scan_en   (scan_en),
        .gated_clk (capture_clk)
    );

    // Address and data are held by the ring node while the request is open
    always @(posedge capture_clk) begin
        access_write   <= request_write;
        access_address <= request_address;
        access_data    <= request_data;
    end

    // ------------------------------------------------------------------------
    // Access decode
    // ------------------------------------------------------------------------
    wire known_address = access_address[7:3] == 5'd0;
    wire writable      = (access_address == ADDRESS_SLOT_PERIOD)
                       | (access_address == ADDRESS_CUTOFF_LEAD)
                       | (access_address == ADDRESS_SCHUR_FLOOR)
                       | (access_address == ADDRESS_STATUS);
    wire access_error  = ~known_address | (access_write & ~writable);
    wire write_enable  = access_pending & access_write & ~access_error;

    // ------------------------------------------------------------------------
    // Handshake state
    // ------------------------------------------------------------------------
    // In reset, and while the ring node is in reset, each request toggle is
    // taken over without an access, so both sides agree again when the resets
    // end. A request taken over in reset is answered with an error.
    reg [31:0] read_data;

    always @(posedge clk) begin
        if (!rst_n) begin
            access_pending <= 1'b0;

            if (block_seen | access_pending | (request_sync != request_seen)) begin
                request_seen       <= request_sync;
                acknowledge_toggle <= request_sync;
                response_error     <= 1'b1;
                response_data      <= 32'd0;
            end
        end else if (access_pending) begin
            access_pending     <= 1'b0;
            acknowledge_toggle <= request_seen;
            response_error     <= access_error;

            if (access_error)
                response_data <= 32'd0;
            else if (access_write)
                response_data <= access_data;
            else
                response_data <= read_data;
        end else if (block_seen) begin
            request_seen       <= request_sync;
            acknowledge_toggle <= request_sync;
        end else if (new_request) begin
            request_seen   <= request_sync;
            access_pending <= 1'b1;
        end
    end

    // ------------------------------------------------------------------------
    // Configuration registers
    // ------------------------------------------------------------------------
    wire slot_period_clk;
    wire cutoff_lead_clk;
    wire schur_floor_clk;

    irc_clock_gate u_slot_period_gate (
        .clk       (clk),
        .enable    (~rst_n | (write_enable & (access_address == ADDRESS_SLOT_PERIOD))),
        .scan_en   (scan_en),
        .gated_clk (slot_period_clk)
    );

    irc_clock_gate u_cutoff_lead_gate (
        .clk       (clk),
        .enable    (~rst_n | (write_enable & (access_address == ADDRESS_CUTOFF_LEAD))),
        .scan_en   (scan_en),
        .gated_clk (cutoff_lead_clk)
    );

    irc_clock_gate u_schur_floor_gate (
        .clk       (clk),
        .enable    (~rst_n | (write_enable & (access_address == ADDRESS_SCHUR_FLOOR))),
        .scan_en   (scan_en),
        .gated_clk (schur_floor_clk)
    );

    always @(posedge slot_period_clk) begin
        if (!rst_n)
            slot_period <= SLOT_PERIOD_RESET;
        else
            slot_period <= access_data[23:0];
    end

    always @(posedge cutoff_lead_clk) begin
        if (!rst_n)
            cutoff_lead <= CUTOFF_LEAD_RESET;
        else
            cutoff_lead <= access_data[23:0];
    end

    always @(posedge schur_floor_clk) begin
        if (!rst_n)
            schur_floor <= SCHUR_FLOOR_RESET;
        else
            schur_floor <= access_data[23:0];
    end

    // ------------------------------------------------------------------------
    // Partition status registers
    // ------------------------------------------------------------------------
    reg [4:0] solver_event_seen;
    reg [3:0] neighbor_mask;
    reg [5:0] bundle_valid;
    reg       busy;
    reg       lane_error_seen;

    always @(posedge clk) begin
        if (!rst_n) begin
            solver_event_seen <= 5'd0;
            neighbor_mask     <= 4'd0;
            bundle_valid      <= 6'd0;
            busy              <= 1'b0;
            lane_error_seen   <= 1'b0;
        end else begin
            solver_event_seen <= solver_event;
            neighbor_mask     <= solver_neighbor_mask;
            bundle_valid      <= solver_bundle_valid;
            busy              <= solver_busy;
            lane_error_seen   <= lane_error != 4'd0;
        end
    end

    // ------------------------------------------------------------------------
    // STATUS, write one to clear
    // ------------------------------------------------------------------------
    reg  [8:0] status;
    wire [8:0] status_set   = {link_drop_ended_symbol, lane_error_seen, creditless_sample,
                               set_incomplete, solver_event_seen};
    wire [8:0] status_clear = (write_enable & (access_address == ADDRESS_STATUS)) ? access_data[8:0] : 9'd0;

    // A bit set in the same cycle as its clear stays set
    always @(posedge clk) begin
        if (!rst_n)
            status <= 9'd0;
        else
            status <= (status & ~status_clear) | status_set;
    end

    // ------------------------------------------------------------------------
    // CREDITLESS, saturating
    // ------------------------------------------------------------------------
    reg [15:0] creditless_count;

    always @(posedge clk) begin
        if (!rst_n)
            creditless_count <= 16'd0;
        else if (creditless_sample & (creditless_count != 16'hFFFF))
            creditless_count <= creditless_count + 16'd1;
    end

    // ------------------------------------------------------------------------
    // Read multiplexer
    // ------------------------------------------------------------------------
    wire [31:0] state_word = {15'd0, flip_pending, busy, link_up, set_active, active_bank,
                              2'd0, bundle_valid, neighbor_mask};

    always @(*) begin
        case (access_address)
            ADDRESS_ID:           read_data = IDENTIFICATION;
            ADDRESS_SLOT_PERIOD:  read_data = {8'd0, slot_period};
            ADDRESS_CUTOFF_LEAD:  read_data = {8'd0, cutoff_lead};
            ADDRESS_SCHUR_FLOOR:  read_data = {8'd0, schur_floor};
            ADDRESS_STATUS:       read_data = {23'd0, status};
            ADDRESS_STATE:        read_data = state_word;
            ADDRESS_CREDITLESS:   read_data = {16'd0, creditless_count};
            ADDRESS_SYMBOL_COUNT: read_data = {16'd0, symbol_count};
            default:              read_data = 32'd0;
        endcase
    end

endmodule
