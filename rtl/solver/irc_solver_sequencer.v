// ============================================================================
// irc_solver_sequencer.v
// Update sequencer and weight-set handshake
// ============================================================================

module irc_solver_sequencer (
    input  wire       clk,
    input  wire       rst_n,

    // Weight-set handshake
    input  wire       set_cutoff,
    output reg        set_done,

    // Parser
    input  wire       message_valid,
    input  wire [1:0] message_type,
    input  wire [2:0] message_bundle,
    input  wire [1:0] message_slot,
    input  wire       parser_idle,
    input  wire       parser_receiving,
    output wire       port_open,
    output reg        message_applied,

    // Gram engine
    output reg        gram_start,
    output reg  [2:0] gram_bundle,
    output reg  [3:0] gram_column,
    input  wire       gram_busy,
    input  wire       gram_column_valid,

    // Inverter
    output reg        trim_start,
    output reg  [2:0] trim_bundle,
    output reg  [3:0] trim_position,
    input  wire       inverter_busy,

    // Weight engine
    output reg        weight_start,
    output reg        weight_abort,
    input  wire       weight_done,

    // Solver state
    output reg  [3:0] neighbor_mask,
    output wire [7:0] position_table,
    output wire [3:0] size,
    output reg  [5:0] bundle_valid,

    // Status
    output reg        event_replaced,
    output reg        event_ignored,
    output reg        busy
);

    localparam [3:0] STATE_IDLE      = 4'd0;
    localparam [3:0] STATE_SERVE     = 4'd1;
    localparam [3:0] STATE_TRIM      = 4'd2;
    localparam [3:0] STATE_TRIM_WAIT = 4'd3;
    localparam [3:0] STATE_REMOVE    = 4'd4;
    localparam [3:0] STATE_APPEND    = 4'd5;
    localparam [3:0] STATE_BORDER    = 4'd6;
    localparam [3:0] STATE_WAIT      = 4'd7;
    localparam [3:0] STATE_FINISH    = 4'd8;
    localparam [3:0] STATE_SET       = 4'd9;
    localparam [3:0] STATE_SET_DONE  = 4'd10;

    localparam [1:0] MESSAGE_SERVING = 2'd1;
    localparam [1:0] MESSAGE_JOIN    = 2'd2;

    reg [3:0] state;
    reg       cutoff;
    reg [1:0] kind;
    reg [2:0] target_bundle;
    reg [1:0] target_slot;
    reg [2:0] bundle;
    reg [3:0] column;
    reg [2:0] count;
    reg [1:0] table_0;
    reg [1:0] table_1;
    reg [1:0] table_2;
    reg [1:0] table_3;

    assign position_table = {table_3, table_2, table_1, table_0};
    assign size           = 4'd8 + {1'b0, count};
    assign port_open      = state == STATE_IDLE && !cutoff;

    // Bundle 6 ends a loop over the bundles
    wire [7:0] bundle_flags;

    assign bundle_flags = {2'b00, bundle_valid};

    // Engines free for the next job
    wire gram_ready;
    wire inverter_ready;

    assign gram_ready     = !gram_busy && !gram_column_valid && !gram_start;
    assign inverter_ready = !inverter_busy && !gram_column_valid && !trim_start;

    // Table index of the target slot
    wire [1:0] slot_index;

    assign slot_index = table_0 == target_slot ? 2'd0
                      : table_1 == target_slot ? 2'd1
                      : table_2 == target_slot ? 2'd2
                      : 2'd3;

    // ========================================================================
    // Sequence
    // ========================================================================

    always @(posedge clk) begin
        if (!rst_n) begin
            state           <= STATE_IDLE;
            cutoff          <= 1'b0;
            set_done        <= 1'b0;
            neighbor_mask   <= 4'd0;
            bundle_valid    <= 6'd0;
            count           <= 3'd0;
            table_0         <= 2'd0;
            table_1         <= 2'd0;
            table_2         <= 2'd0;
            table_3         <= 2'd0;
            kind            <= 2'd0;
            target_bundle   <= 3'd0;
            target_slot     <= 2'd0;
            bundle          <= 3'd0;
            column          <= 4'd0;
            message_applied <= 1'b0;
            gram_start      <= 1'b0;
            gram_bundle     <= 3'd0;
            gram_column     <= 4'd0;
            trim_start      <= 1'b0;
            trim_bundle     <= 3'd0;
            trim_position   <= 4'd0;
            weight_start    <= 1'b0;
            weight_abort    <= 1'b0;
            event_replaced  <= 1'b0;
            event_ignored   <= 1'b0;
        end else begin
            cutoff          <= set_cutoff;
            message_applied <= 1'b0;
            gram_start      <= 1'b0;
            trim_start      <= 1'b0;
            weight_start    <= 1'b0;
            weight_abort    <= 1'b0;
            event_replaced  <= 1'b0;
            event_ignored   <= 1'b0;
            case (state)
                STATE_IDLE: begin
                    bundle <= 3'd0;
                    column <= 4'd0;
                    if (message_valid) begin
                        kind          <= message_type;
                        target_bundle <= message_bundle;
                        target_slot   <= message_slot;
                        if (message_type == MESSAGE_SERVING) begin
                            state <= STATE_SERVE;
                        end else if (neighbor_mask[message_slot]) begin
                            event_replaced <= message_type == MESSAGE_JOIN;
                            state          <= STATE_TRIM;
                        end else if (message_type == MESSAGE_JOIN) begin
                            state <= STATE_APPEND;
                        end else begin
                            event_ignored <= 1'b1;
                            state         <= STATE_FINISH;
                        end
                    end else if (cutoff && !set_done && parser_idle) begin
                        weight_start <= 1'b1;
                        state        <= STATE_SET;
                    end
                end

                // Serving rebuild, one Gram column a step
                STATE_SERVE: begin
                    if (column == size) begin
                        state <= STATE_WAIT;
                    end else if (gram_ready) begin
                        gram_start  <= 1'b1;
                        gram_bundle <= target_bundle;
                        gram_column <= column;
                        column      <= column + 4'd1;
                    end
                end

                // Trim the slot's position from every valid bundle
                STATE_TRIM: begin
                    if (bundle == 3'd6) begin
                        state <= STATE_TRIM_WAIT;
                    end else if (!bundle_flags[bundle]) begin
                        bundle <= bundle + 3'd1;
                    end else if (inverter_ready) begin
                        trim_start    <= 1'b1;
                        trim_bundle   <= bundle;
                        trim_position <= 4'd8 + {2'd0, slot_index};
                        bundle        <= bundle + 3'd1;
                    end
                end
                STATE_TRIM_WAIT: begin
                    if (inverter_ready) begin
                        state <= STATE_REMOVE;
                    end
                end
                STATE_REMOVE: begin
                    if (slot_index == 2'd0) begin
                        table_0 <= table_1;
                    end
                    if (slot_index <= 2'd1) begin
                        table_1 <= table_2;
                    end
                    if (slot_index <= 2'd2) begin
                        table_2 <= table_3;
                    end
                    count <= count - 3'd1;
                    if (kind == MESSAGE_JOIN) begin
                        state <= STATE_APPEND;
                    end else begin
                        neighbor_mask[target_slot] <= 1'b0;
                        state                      <= STATE_FINISH;
                    end
                end

                // Append the slot and border every valid bundle
                STATE_APPEND: begin
                    case (count[1:0])
                        2'd0:    table_0 <= target_slot;
                        2'd1:    table_1 <= target_slot;
                        2'd2:    table_2 <= target_slot;
                        default: table_3 <= target_slot;
                    endcase
                    count                      <= count + 3'd1;
                    neighbor_mask[target_slot] <= 1'b1;
                    bundle                     <= 3'd0;
                    state                      <= STATE_BORDER;
                end
                STATE_BORDER: begin
                    if (bundle == 3'd6) begin
                        state <= STATE_WAIT;
                    end else if (!bundle_flags[bundle]) begin
                        bundle <= bundle + 3'd1;
                    end else if (gram_ready) begin
                        gram_start  <= 1'b1;
                        gram_bundle <= bundle;
                        gram_column <= size - 4'd1;
                        bundle      <= bundle + 3'd1;
                    end
                end

                STATE_WAIT: begin
                    if (gram_ready && inverter_ready) begin
                        if (kind == MESSAGE_SERVING) begin
                            bundle_valid[target_bundle] <= 1'b1;
                        end
                        state <= STATE_FINISH;
                    end
                end
                STATE_FINISH: begin
                    message_applied <= 1'b1;
                    state           <= STATE_IDLE;
                end

                // Weight set
                STATE_SET: begin
                    if (!cutoff) begin
                        weight_abort <= 1'b1;
                        state        <= STATE_IDLE;
                    end else if (weight_done) begin
                        set_done <= 1'b1;
                        state    <= STATE_SET_DONE;
                    end
                end
                default: begin
                    if (!cutoff) begin
                        set_done <= 1'b0;
                        state    <= STATE_IDLE;
                    end
                end
            endcase
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            busy <= 1'b0;
        end else begin
            busy <= parser_receiving || (state != STATE_IDLE && state != STATE_SET_DONE);
        end
    end

endmodule
