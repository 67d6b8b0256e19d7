// ============================================================================
// irc_ring_node.v
// Register ring node in the ring clock domain
// ============================================================================

module irc_ring_node (
    input  wire        ring_clk,
    input  wire        ring_rst_n,

    input  wire        ring_in_valid,
    input  wire [15:0] ring_in_data,
    output reg         ring_out_valid,
    output reg  [15:0] ring_out_data,

    output reg         request_toggle,
    output reg         request_write,
    output reg  [7:0]  request_address,
    output reg  [31:0] request_data,
    output reg         handshake_block,
    input  wire        acknowledge_toggle,
    input  wire        response_error,
    input  wire [31:0] response_data,
    input  wire        block_seen
);

    // ------------------------------------------------------------------------
    // Frame constants
    // ------------------------------------------------------------------------
    localparam [1:0] OP_READ        = 2'd0;
    localparam [1:0] OP_WRITE       = 2'd1;
    localparam [1:0] OP_RESPONSE    = 2'd2;
    localparam [1:0] OP_ERROR       = 2'd3;

    localparam [2:0] IDLE           = 3'd0;
    localparam [2:0] RECEIVE        = 3'd1;
    localparam [2:0] PENDING        = 3'd2;
    localparam [2:0] WAIT           = 3'd3;
    localparam [2:0] EMIT_HEADER    = 3'd4;
    localparam [2:0] EMIT_HIGH      = 3'd5;
    localparam [2:0] EMIT_LOW       = 3'd6;
    localparam [2:0] EMIT_GAP       = 3'd7;

    localparam [1:0] FORWARD        = 2'd0;
    localparam [1:0] LOCAL          = 2'd1;
    localparam [1:0] DISCARD        = 2'd2;

    localparam [1:0] RESYNC_RISE    = 2'd0;
    localparam [1:0] RESYNC_FALL    = 2'd1;
    localparam [1:0] RESYNC_DONE    = 2'd2;

    // ------------------------------------------------------------------------
    // Node reset
    // ------------------------------------------------------------------------
    // The block toward the core side rises a cycle before the node enters
    // reset and falls a cycle after it leaves, so the core never samples a
    // request toggle that the reset is changing.
    reg node_rst_n;

    always @(posedge ring_clk) begin
        node_rst_n      <= ring_rst_n;
        handshake_block <= ~ring_rst_n | ~node_rst_n;
    end

    // ------------------------------------------------------------------------
    // Handshake synchronizers
    // ------------------------------------------------------------------------
    wire acknowledge_sync;
    wire block_echo;

    irc_sync_2ff u_acknowledge_sync (
        .clk (ring_clk),
        .d   (acknowledge_toggle),
        .q   (acknowledge_sync)
    );

    irc_sync_2ff u_block_echo_sync (
        .clk (ring_clk),
        .d   (block_seen),
        .q   (block_echo)
    );

    // ------------------------------------------------------------------------
    // Input delay line
    // ------------------------------------------------------------------------
    // Words take as many stages as the ring reset takes to reach the node, so
    // a frame sent in the first cycle after the reset ends at the pins is
    // still seen whole. The stages carry no reset for the same reason.
    reg        arrival_valid;
    reg [15:0] arrival_data;
    reg        delayed_valid;
    reg [15:0] delayed_data;
    reg        word_valid;
    reg [15:0] word;

    always @(posedge ring_clk) begin
        arrival_valid <= ring_in_valid;
        arrival_data  <= ring_in_data;
        delayed_valid <= arrival_valid;
        delayed_data  <= arrival_data;
        word_valid    <= delayed_valid;
        word          <= delayed_data;
    end

    // ------------------------------------------------------------------------
    // Frame alignment
    // ------------------------------------------------------------------------
    // A node that leaves reset in mid-frame drops every word up to the next
    // idle cycle, as it does with words beyond the third of a frame.
    reg       aligned;
    reg [1:0] word_index;
    reg [1:0] frame_kind;
    reg [2:0] state;

    wire [1:0] word_op     = word[15:14];
    wire [5:0] word_hop    = word[13:8];
    wire       is_request  = (word_op == OP_READ) | (word_op == OP_WRITE);
    wire       for_node    = is_request & (word_hop == 6'd0);
    wire       node_idle   = state == IDLE;
    wire       frame_start = word_valid & aligned & (word_index == 2'd0);
    wire       in_frame    = word_valid & aligned & (word_index != 2'd0) & (word_index != 2'd3);

    wire [1:0] start_kind  = ~node_idle ? DISCARD
                           : for_node   ? LOCAL
                           :              FORWARD;
    wire [1:0] word_kind   = frame_start ? start_kind : frame_kind;

    always @(posedge ring_clk) begin
        if (!node_rst_n) begin
            aligned    <= ~word_valid;
            word_index <= 2'd0;
            frame_kind <= DISCARD;
        end else if (!word_valid) begin
            aligned    <= 1'b1;
            word_index <= 2'd0;
        end else if (aligned) begin
            if (word_index == 2'd3)
                aligned <= 1'b0;
            else
                word_index <= word_index + 2'd1;

            if (frame_start)
                frame_kind <= start_kind;
        end
    end

    // ------------------------------------------------------------------------
    // Core-side resynchronization after the node reset
    // ------------------------------------------------------------------------
    // The node issues no request until the core side has seen the block and
    // its release, so any acknowledge of an older request has already landed.
    reg [1:0] resync;

    always @(posedge ring_clk) begin
        if (!node_rst_n)
            resync <= RESYNC_RISE;
        else if ((resync == RESYNC_RISE) & block_echo)
            resync <= RESYNC_FALL;
        else if ((resync == RESYNC_FALL) & ~block_echo)
            resync <= RESYNC_DONE;
    end

    wire handshake_idle = (resync == RESYNC_DONE) & (request_toggle == acknowledge_sync);

    // ------------------------------------------------------------------------
    // Local request
    // ------------------------------------------------------------------------
    reg        answer_error;
    reg [31:0] answer_data;

    always @(posedge ring_clk) begin
        if (!node_rst_n) begin
            state          <= IDLE;
            request_toggle <= 1'b0;
        end else begin
            case (state)
                IDLE: begin
                    if (frame_start & (start_kind == LOCAL))
                        state <= RECEIVE;
                end

                RECEIVE: begin
                    if (!word_valid)
                        state <= IDLE;
                    else if (word_index == 2'd2)
                        state <= PENDING;
                end

                PENDING: begin
                    if (handshake_idle) begin
                        request_toggle <= ~request_toggle;
                        state          <= WAIT;
                    end
                end

                WAIT: begin
                    if (request_toggle == acknowledge_sync)
                        state <= EMIT_HEADER;
                end

                EMIT_HEADER: state <= EMIT_HIGH;

                EMIT_HIGH:   state <= EMIT_LOW;

                EMIT_LOW:    state <= EMIT_GAP;

                default:     state <= IDLE;
            endcase
        end
    end

    // Request words, held until the response has been taken
    always @(posedge ring_clk) begin
        if (frame_start & node_idle) begin
            request_write   <= word_op == OP_WRITE;
            request_address <= word[7:0];
        end

        if ((state == RECEIVE) & in_frame & (word_index == 2'd1))
            request_data[31:16] <= word;

        if ((state == RECEIVE) & in_frame & (word_index == 2'd2))
            request_data[15:0] <= word;
    end

    // Response words, taken once the acknowledge has crossed
    always @(posedge ring_clk) begin
        if ((state == WAIT) & (request_toggle == acknowledge_sync)) begin
            answer_error <= response_error;
            answer_data  <= response_data;
        end
    end

    // ------------------------------------------------------------------------
    // Output registers
    // ------------------------------------------------------------------------
    wire [5:0]  next_hop     = is_request ? word_hop - 6'd1 : word_hop;
    wire [1:0]  answer_op    = answer_error ? OP_ERROR : OP_RESPONSE;
    wire        forward_word = (frame_start | in_frame) & (word_kind == FORWARD);

    always @(posedge ring_clk) begin
        if (!node_rst_n)
            ring_out_valid <= 1'b0;
        else
            ring_out_valid <= forward_word | (state == EMIT_HEADER) | (state == EMIT_HIGH)
                            | (state == EMIT_LOW);
    end

    always @(posedge ring_clk) begin
        case (state)
            EMIT_HEADER: ring_out_data <= {answer_op, 6'd0, request_address};
            EMIT_HIGH:   ring_out_data <= answer_data[31:16];
            EMIT_LOW:    ring_out_data <= answer_data[15:0];
            default: begin
                if (frame_start)
                    ring_out_data <= {word_op, next_hop, word[7:0]};
                else
                    ring_out_data <= word;
            end
        endcase
    end

endmodule
