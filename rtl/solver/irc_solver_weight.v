// ============================================================================
// irc_solver_weight.v
// Weight engine and shadow bank writer
// ============================================================================

module irc_solver_weight (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,

    // Set request and solver state
    input  wire         start,
    input  wire         abort,
    input  wire [5:0]   bundle_valid,
    input  wire [3:0]   size,
    input  wire [7:0]   position_table,
    input  wire         set_bank,
    output reg          done,

    // Estimate store reads
    output reg  [2:0]   read_enable,
    output wire [7:0]   read_address,
    input  wire [127:0] serving_0_data,
    input  wire [127:0] serving_1_data,
    input  wire [127:0] neighbor_data,

    // Inverse store reads
    output wire         inverse_enable,
    output wire         inverse_store,
    output wire [7:0]   inverse_address,
    input  wire [47:0]  inverse_read_data,

    // Lane weight port
    output reg  [3:0]   weight_write,
    output reg          weight_bank,
    output reg  [7:0]   weight_address,
    output reg  [63:0]  weight_data
);

    localparam [2:0] STATE_IDLE  = 3'd0;
    localparam [2:0] STATE_NEXT  = 3'd1;
    localparam [2:0] STATE_WAIT  = 3'd2;
    localparam [2:0] STATE_PORTS = 3'd3;
    localparam [2:0] STATE_ZERO  = 3'd4;
    localparam [2:0] STATE_DRAIN = 3'd5;

    // ========================================================================
    // Clock gate
    // ========================================================================

    // The gate stays open during reset, because every register here resets
    // synchronously.

    reg  [2:0] state;
    reg        loading;
    wire       busy;
    wire       pipeline_empty;
    wire       gated_clk;
    wire       clock_enable;

    assign busy         = state != STATE_IDLE || loading || !pipeline_empty;
    assign clock_enable = !rst_n || start || abort || busy || done;

    irc_clock_gate u_clock_gate (
        .clk       (clk),
        .enable    (clock_enable),
        .scan_en   (scan_en),
        .gated_clk (gated_clk)
    );

    function [7:0] column_base;
        input [3:0] column;
        begin
            case (column)
                4'd0:    column_base = 8'd0;
                4'd1:    column_base = 8'd1;
                4'd2:    column_base = 8'd3;
                4'd3:    column_base = 8'd6;
                4'd4:    column_base = 8'd10;
                4'd5:    column_base = 8'd15;
                4'd6:    column_base = 8'd21;
                4'd7:    column_base = 8'd28;
                4'd8:    column_base = 8'd36;
                4'd9:    column_base = 8'd45;
                4'd10:   column_base = 8'd55;
                default: column_base = 8'd66;
            endcase
        end
    endfunction

    // ========================================================================
    // Bundle and lane sequence
    // ========================================================================

    reg [2:0] bundle;
    reg [1:0] lane;
    reg [4:0] port;
    reg [3:0] column;
    reg [4:0] load_count;

    wire [7:0] bundle_flags;
    wire [3:0] size_last;
    wire       port_issue;
    wire       zero_issue;
    wire       ports_end;
    wire       bundle_end;
    wire       load_ready;

    assign bundle_flags = {2'b00, bundle_valid};
    assign size_last    = size - 4'd1;
    assign port_issue   = state == STATE_PORTS;
    assign zero_issue   = state == STATE_ZERO;
    assign ports_end    = port_issue && port == 5'd31 && column == size_last;
    assign bundle_end   = zero_issue && port == 5'd31;
    // The port loop starts once the loads lead it by n + 1, since loads
    // alternate between the two rows and the loop reads one entry a cycle.
    assign load_ready   = load_count > {1'b0, size};

    always @(posedge gated_clk) begin
        if (!rst_n || abort) begin
            state  <= STATE_IDLE;
            done   <= 1'b0;
            bundle <= 3'd0;
            lane   <= 2'd0;
            port   <= 5'd0;
            column <= 4'd0;
        end else begin
            done <= 1'b0;
            case (state)
                STATE_IDLE: begin
                    bundle <= 3'd0;
                    lane   <= 2'd0;
                    if (start) begin
                        state <= STATE_NEXT;
                    end
                end
                STATE_NEXT: begin
                    port   <= 5'd0;
                    column <= 4'd0;
                    if (bundle == 3'd6) begin
                        state <= STATE_DRAIN;
                    end else if (bundle_flags[bundle]) begin
                        state <= STATE_WAIT;
                    end else begin
                        state <= STATE_ZERO;
                    end
                end
                STATE_WAIT: begin
                    if (load_ready) begin
                        state <= STATE_PORTS;
                    end
                end
                STATE_PORTS: begin
                    column <= column + 4'd1;
                    if (column == size_last) begin
                        column <= 4'd0;
                        port   <= port + 5'd1;
                    end
                    if (ports_end) begin
                        state <= STATE_NEXT;
                        lane  <= lane + 2'd1;
                        if (lane == 2'd3) begin
                            bundle <= bundle + 3'd1;
                        end
                    end
                end
                STATE_ZERO: begin
                    port <= port + 5'd1;
                    if (bundle_end) begin
                        state  <= STATE_NEXT;
                        bundle <= bundle + 3'd1;
                    end
                end
                default: begin
                    if (pipeline_empty) begin
                        state <= STATE_IDLE;
                        done  <= 1'b1;
                    end
                end
            endcase
        end
    end

    always @(posedge gated_clk) begin
        if (!rst_n) begin
            weight_bank <= 1'b0;
        end else if (start) begin
            weight_bank <= set_bank;
        end
    end

    // ========================================================================
    // Row loads of Bf[2q][j] and Bf[2q+1][j]
    // ========================================================================

    reg       load_row;
    reg [3:0] load_column;

    wire       load_start;
    wire [3:0] load_layer;
    wire [3:0] load_low;
    wire [3:0] load_high;
    wire [7:0] bundle_base;

    assign load_start  = state == STATE_NEXT && bundle_flags[bundle];
    assign load_layer  = {1'b0, lane, load_row};
    assign load_low    = load_layer < load_column ? load_layer : load_column;
    assign load_high   = load_layer < load_column ? load_column : load_layer;
    assign bundle_base = bundle == 3'd1 || bundle == 3'd4 ? 8'd78 : bundle == 3'd2 || bundle == 3'd5 ? 8'd156 : 8'd0;

    assign inverse_enable  = loading;
    assign inverse_store   = bundle >= 3'd3;
    assign inverse_address = bundle_base + column_base(load_high) + {4'd0, load_low};

    always @(posedge gated_clk) begin
        if (!rst_n || abort) begin
            loading     <= 1'b0;
            load_row    <= 1'b0;
            load_column <= 4'd0;
            load_count  <= 5'd0;
        end else if (load_start) begin
            loading     <= 1'b1;
            load_row    <= 1'b0;
            load_column <= 4'd0;
            load_count  <= 5'd0;
        end else if (loading) begin
            load_row   <= !load_row;
            load_count <= load_count + 5'd1;
            if (load_row) begin
                load_column <= load_column + 4'd1;
                if (load_column == size_last) begin
                    loading <= 1'b0;
                end
            end
        end
    end

    reg       load_valid_1;
    reg       load_row_1;
    reg [3:0] load_column_1;
    reg       load_conjugate_1;

    always @(posedge gated_clk) begin
        if (!rst_n || abort) begin
            load_valid_1 <= 1'b0;
        end else begin
            load_valid_1 <= loading;
        end
    end

    always @(posedge gated_clk) begin
        load_row_1       <= load_row;
        load_column_1    <= load_column;
        load_conjugate_1 <= load_layer > load_column;
    end

    // Each raw inverse word is kept with a conjugate flag, and the multiplier
    // applies it, because the conjugate of an imaginary part of -2^23 does
    // not fit 24 bits.
    reg [48:0] row_cache_0 [0:11];
    reg [48:0] row_cache_1 [0:11];

    always @(posedge gated_clk) begin
        if (load_valid_1 && !load_row_1) begin
            row_cache_0[load_column_1] <= {load_conjugate_1, inverse_read_data};
        end
        if (load_valid_1 && load_row_1) begin
            row_cache_1[load_column_1] <= {load_conjugate_1, inverse_read_data};
        end
    end

    // ========================================================================
    // Port issue
    // ========================================================================

    function [3:0] position_select;
        input [3:0] position;
        input [7:0] order;
        begin
            if (position < 4'd4) begin
                position_select = {2'd0, position[1:0]};
            end else if (position < 4'd8) begin
                position_select = {2'd1, position[1:0]};
            end else begin
                case (position[1:0])
                    2'd0:    position_select = {2'd2, order[1:0]};
                    2'd1:    position_select = {2'd2, order[3:2]};
                    2'd2:    position_select = {2'd2, order[5:4]};
                    default: position_select = {2'd2, order[7:6]};
                endcase
            end
        end
    endfunction

    wire [3:0] select;

    assign select       = position_select(column, position_table);
    assign read_address = {bundle, port};

    always @(*) begin
        read_enable = 3'd0;
        if (port_issue) begin
            read_enable[select[3:2]] = 1'b1;
        end
    end

    // ========================================================================
    // Stage 1: estimate and row cache select
    // ========================================================================

    reg       valid_1;
    reg       zero_1;
    reg       first_1;
    reg       last_1;
    reg [1:0] lane_1;
    reg [7:0] address_1;
    reg [3:0] column_1;
    reg [3:0] select_1;

    always @(posedge gated_clk) begin
        if (!rst_n || abort) begin
            valid_1 <= 1'b0;
        end else begin
            valid_1 <= port_issue || zero_issue;
        end
    end

    always @(posedge gated_clk) begin
        zero_1    <= zero_issue;
        first_1   <= column == 4'd0;
        last_1    <= zero_issue || column == size_last;
        lane_1    <= lane;
        address_1 <= {bundle, port};
        column_1  <= column;
        select_1  <= select;
    end

    // Positions stop at 11, and the clamp keeps the read inside the cache
    wire [3:0] cache_index;

    assign cache_index = column_1 > 4'd11 ? 4'd11 : column_1;

    reg [127:0] estimate_word;
    reg [31:0]  estimate;

    always @(*) begin
        case (select_1[3:2])
            2'd0:    estimate_word = serving_0_data;
            2'd1:    estimate_word = serving_1_data;
            default: estimate_word = neighbor_data;
        endcase
        case (select_1[1:0])
            2'd0:    estimate = estimate_word[31:0];
            2'd1:    estimate = estimate_word[63:32];
            2'd2:    estimate = estimate_word[95:64];
            default: estimate = estimate_word[127:96];
        endcase
    end

    // ========================================================================
    // Stage 2: multiplier operands
    // ========================================================================

    reg        valid_2;
    reg        zero_2;
    reg        first_2;
    reg        last_2;
    reg [1:0]  lane_2;
    reg [7:0]  address_2;
    reg [31:0] operand_estimate;
    reg [48:0] operand_row_0;
    reg [48:0] operand_row_1;

    always @(posedge gated_clk) begin
        if (!rst_n || abort) begin
            valid_2 <= 1'b0;
        end else begin
            valid_2 <= valid_1;
        end
    end

    always @(posedge gated_clk) begin
        zero_2           <= zero_1;
        first_2          <= first_1;
        last_2           <= last_1;
        lane_2           <= lane_1;
        address_2        <= address_1;
        operand_estimate <= estimate;
        operand_row_0    <= row_cache_0[cache_index];
        operand_row_1    <= row_cache_1[cache_index];
    end

    // ========================================================================
    // Stages 3 and 4: Bf[l][j] * conj(H[p][j]) for both layers
    // ========================================================================

    wire [40:0] product_0_real;
    wire [40:0] product_0_imag;
    wire [40:0] product_1_real;
    wire [40:0] product_1_imag;

    irc_solver_complex_multiplier #(
        .A_WIDTH (24),
        .B_WIDTH (16),
        .A_LOW   (12),
        .B_LOW   (8)
    ) u_multiplier_0 (
        .clk          (gated_clk),
        .a_real       (operand_row_0[23:0]),
        .a_imag       (operand_row_0[47:24]),
        .b_real       (operand_estimate[15:0]),
        .b_imag       (operand_estimate[31:16]),
        .conjugate_a  (operand_row_0[48]),
        .conjugate_b  (1'b1),
        .product_real (product_0_real),
        .product_imag (product_0_imag)
    );

    irc_solver_complex_multiplier #(
        .A_WIDTH (24),
        .B_WIDTH (16),
        .A_LOW   (12),
        .B_LOW   (8)
    ) u_multiplier_1 (
        .clk          (gated_clk),
        .a_real       (operand_row_1[23:0]),
        .a_imag       (operand_row_1[47:24]),
        .b_real       (operand_estimate[15:0]),
        .b_imag       (operand_estimate[31:16]),
        .conjugate_a  (operand_row_1[48]),
        .conjugate_b  (1'b1),
        .product_real (product_1_real),
        .product_imag (product_1_imag)
    );

    reg       valid_3;
    reg       valid_4;
    reg       zero_3;
    reg       zero_4;
    reg       first_3;
    reg       first_4;
    reg       last_3;
    reg       last_4;
    reg [1:0] lane_3;
    reg [1:0] lane_4;
    reg [7:0] address_3;
    reg [7:0] address_4;

    always @(posedge gated_clk) begin
        if (!rst_n || abort) begin
            valid_3 <= 1'b0;
            valid_4 <= 1'b0;
        end else begin
            valid_3 <= valid_2;
            valid_4 <= valid_3;
        end
    end

    always @(posedge gated_clk) begin
        zero_3    <= zero_2;
        zero_4    <= zero_3;
        first_3   <= first_2;
        first_4   <= first_3;
        last_3    <= last_2;
        last_4    <= last_3;
        lane_3    <= lane_2;
        lane_4    <= lane_3;
        address_3 <= address_2;
        address_4 <= address_3;
    end

    // ========================================================================
    // Stage 5: accumulate over positions
    // ========================================================================

    reg        valid_5;
    reg        zero_5;
    reg [1:0]  lane_5;
    reg [7:0]  address_5;
    reg [44:0] sum_0_real;
    reg [44:0] sum_0_imag;
    reg [44:0] sum_1_real;
    reg [44:0] sum_1_imag;

    always @(posedge gated_clk) begin
        if (!rst_n || abort) begin
            valid_5 <= 1'b0;
        end else begin
            valid_5 <= valid_4 && last_4;
        end
    end

    always @(posedge gated_clk) begin
        if (valid_4) begin
            zero_5    <= zero_4;
            lane_5    <= lane_4;
            address_5 <= address_4;
            if (first_4) begin
                sum_0_real <= {{4{product_0_real[40]}}, product_0_real};
                sum_0_imag <= {{4{product_0_imag[40]}}, product_0_imag};
                sum_1_real <= {{4{product_1_real[40]}}, product_1_real};
                sum_1_imag <= {{4{product_1_imag[40]}}, product_1_imag};
            end else begin
                sum_0_real <= sum_0_real + {{4{product_0_real[40]}}, product_0_real};
                sum_0_imag <= sum_0_imag + {{4{product_0_imag[40]}}, product_0_imag};
                sum_1_real <= sum_1_real + {{4{product_1_real[40]}}, product_1_real};
                sum_1_imag <= sum_1_imag + {{4{product_1_imag[40]}}, product_1_imag};
            end
        end
    end

    // ========================================================================
    // Stage 6: round, saturate and write the lane word
    // ========================================================================

    // rnd(value, 18) then saturation to 16 bits
    function [15:0] round_weight;
        input [44:0] value;
        reg   [27:0] rounded;
        begin
            rounded = {value[44], value[44:18]} + {27'd0, value[17]};
            if (rounded[27:15] == {13{rounded[27]}}) begin
                round_weight = rounded[15:0];
            end else begin
                round_weight = rounded[27] ? 16'h8000 : 16'h7FFF;
            end
        end
    endfunction

    always @(posedge gated_clk) begin
        if (!rst_n || abort) begin
            weight_write <= 4'd0;
        end else if (valid_5) begin
            weight_write <= zero_5 ? 4'b1111 : 4'b0001 << lane_5;
        end else begin
            weight_write <= 4'd0;
        end
    end

    always @(posedge gated_clk) begin
        if (valid_5) begin
            weight_address <= address_5;
            if (zero_5) begin
                weight_data <= 64'd0;
            end else begin
                weight_data <= {round_weight(sum_1_imag), round_weight(sum_1_real), round_weight(sum_0_imag), round_weight(sum_0_real)};
            end
        end
    end

    assign pipeline_empty = !(valid_1 || valid_2 || valid_3 || valid_4 || valid_5 || weight_write != 4'd0);

endmodule
