// ============================================================================
// irc_solver_parser.v
// Estimate message parser and port ready
// ============================================================================

module irc_solver_parser (
    input  wire         clk,
    input  wire         rst_n,

    // Estimate port
    input  wire         est_valid,
    output reg          est_ready,
    input  wire [127:0] est_data,
    input  wire         est_first,
    input  wire         est_last,

    // Update sequencer
    input  wire         port_open,
    input  wire         message_applied,
    output reg          message_valid,
    output reg  [1:0]   message_type,
    output reg  [2:0]   message_bundle,
    output reg  [1:0]   message_slot,
    output wire         idle,
    output wire         receiving,

    // Estimate store writes
    output reg  [1:0]   serving_write,
    output reg  [7:0]   serving_address,
    output reg  [127:0] beat_data,
    output reg          join_beat,
    output reg  [5:0]   join_index,
    input  wire         join_busy,

    // Status pulses
    output reg          event_discarded,
    output reg          event_format
);

    localparam [2:0] STATE_SEEK_RESET  = 3'd0;
    localparam [2:0] STATE_SEEK_FORMAT = 3'd1;
    localparam [2:0] STATE_HEADER      = 3'd2;
    localparam [2:0] STATE_SERVING     = 3'd3;
    localparam [2:0] STATE_JOIN        = 3'd4;
    localparam [2:0] STATE_JOIN_FINISH = 3'd5;
    localparam [2:0] STATE_APPLY       = 3'd6;

    localparam [3:0] TYPE_SERVING = 4'd1;
    localparam [3:0] TYPE_JOIN    = 4'd2;
    localparam [3:0] TYPE_LEAVE   = 4'd3;

    localparam [1:0] MESSAGE_SERVING = 2'd1;
    localparam [1:0] MESSAGE_JOIN    = 2'd2;
    localparam [1:0] MESSAGE_LEAVE   = 2'd3;

    localparam [7:0] NOISE_ADDRESS = 8'd192;

    // A join beat is taken at most once in eight cycles, the time of the
    // read-modify-write of its four words. The count runs out one cycle
    // before est_ready rises.
    localparam [2:0] JOIN_PACE = 3'd6;

    reg [2:0] state;
    reg [5:0] count;
    reg [2:0] pace;

    wire       accept;
    wire       seeking;
    wire       header_beat;
    wire [3:0] header_type;
    wire [2:0] header_bundle;
    wire       header_serving;
    wire       header_join;
    wire       header_leave;
    wire       serving_final;
    wire       join_final;

    assign accept         = est_valid && est_ready;
    assign seeking        = state == STATE_SEEK_RESET || state == STATE_SEEK_FORMAT;
    assign header_beat    = accept && (state == STATE_HEADER || (seeking && est_first));
    assign header_type    = est_data[127:124];
    assign header_bundle  = est_data[122:120];
    assign header_serving = header_type == TYPE_SERVING && header_bundle < 3'd6;
    assign header_join    = header_type == TYPE_JOIN;
    assign header_leave   = header_type == TYPE_LEAVE;
    assign serving_final  = count == 6'd63;
    assign join_final     = count == 6'd47;

    assign idle      = (seeking || state == STATE_HEADER) && !est_ready;
    assign receiving = !(seeking || state == STATE_HEADER);

    // ========================================================================
    // Message state
    // ========================================================================

    reg [2:0] next_state;

    always @(*) begin
        next_state = state;
        case (state)
            STATE_SERVING: begin
                if (accept && serving_final) begin
                    next_state = STATE_APPLY;
                end
            end
            STATE_JOIN: begin
                if (accept && join_final) begin
                    next_state = STATE_JOIN_FINISH;
                end
            end
            STATE_JOIN_FINISH: begin
                if (!join_beat && !join_busy) begin
                    next_state = STATE_APPLY;
                end
            end
            STATE_APPLY: begin
                if (message_applied) begin
                    next_state = STATE_HEADER;
                end
            end
            default: begin
                if (header_beat) begin
                    if (header_serving) begin
                        next_state = STATE_SERVING;
                    end else if (header_join) begin
                        next_state = STATE_JOIN;
                    end else if (header_leave) begin
                        next_state = STATE_APPLY;
                    end else begin
                        next_state = STATE_SEEK_FORMAT;
                    end
                end
            end
        endcase
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            state     <= STATE_SEEK_RESET;
            est_ready <= 1'b0;
            count     <= 6'd0;
            pace      <= 3'd0;
        end else begin
            state <= next_state;
            if (header_beat) begin
                count <= 6'd0;
            end else if (accept) begin
                count <= count + 6'd1;
            end
            if (accept && state == STATE_JOIN) begin
                pace <= JOIN_PACE;
            end else if (pace != 3'd0) begin
                pace <= pace - 3'd1;
            end
            case (next_state)
                STATE_SERVING: begin
                    est_ready <= 1'b1;
                end
                STATE_JOIN: begin
                    est_ready <= !(accept && state == STATE_JOIN) && pace == 3'd0;
                end
                STATE_JOIN_FINISH: begin
                    est_ready <= 1'b0;
                end
                STATE_APPLY: begin
                    est_ready <= 1'b0;
                end
                default: begin
                    est_ready <= port_open;
                end
            endcase
        end
    end

    // ========================================================================
    // Message report
    // ========================================================================

    always @(posedge clk) begin
        if (!rst_n) begin
            message_valid <= 1'b0;
        end else begin
            message_valid <= next_state == STATE_APPLY && state != STATE_APPLY;
        end
    end

    always @(posedge clk) begin
        if (header_beat) begin
            message_type   <= header_serving ? MESSAGE_SERVING : header_join ? MESSAGE_JOIN : MESSAGE_LEAVE;
            message_bundle <= header_bundle;
            message_slot   <= est_data[117:116];
        end
    end

    // ========================================================================
    // Store writes
    // ========================================================================

    always @(posedge clk) begin
        if (!rst_n) begin
            serving_write <= 2'd0;
            join_beat     <= 1'b0;
        end else begin
            serving_write <= 2'd0;
            join_beat     <= 1'b0;
            if (header_beat && header_serving) begin
                serving_write <= 2'b01;
            end else if (accept && state == STATE_SERVING) begin
                serving_write <= count[0] ? 2'b10 : 2'b01;
            end
            if (accept && state == STATE_JOIN) begin
                join_beat <= 1'b1;
            end
        end
    end

    always @(posedge clk) begin
        if (header_beat) begin
            serving_address <= NOISE_ADDRESS + {5'd0, header_bundle};
            beat_data       <= {104'd0, est_data[23:0]};
        end else if (accept) begin
            serving_address <= {message_bundle, count[5:1]};
            beat_data       <= est_data;
            join_index      <= count;
        end
    end

    // ========================================================================
    // Format events
    // ========================================================================

    wire header_error;
    wire serving_error;
    wire join_error;

    assign header_error  = !header_serving && !header_join && !header_leave
                        || !est_first
                        || est_last != header_leave;
    assign serving_error = est_first || est_last != serving_final;
    assign join_error    = est_first || est_last != join_final;

    always @(posedge clk) begin
        if (!rst_n) begin
            event_discarded <= 1'b0;
            event_format    <= 1'b0;
        end else begin
            event_discarded <= accept && state == STATE_SEEK_RESET && !est_first;
            event_format    <= header_beat && header_error
                            || accept && state == STATE_SERVING && serving_error
                            || accept && state == STATE_JOIN && join_error;
        end
    end

endmodule
