// ============================================================================
// irc_solver_gram.v
// Gram matrix engine, one column a job
// ============================================================================

module irc_solver_gram (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,

    // Job from the update sequencer
    input  wire         job_start,
    input  wire [2:0]   job_bundle,
    input  wire [3:0]   job_column,
    input  wire [7:0]   position_table,
    output wire         busy,

    // Estimate store reads
    output reg  [2:0]   read_enable,
    output reg  [7:0]   read_address,
    input  wire [127:0] serving_0_data,
    input  wire [127:0] serving_1_data,
    input  wire [127:0] neighbor_data,

    // Column handed to the inverter
    output reg          column_valid,
    output reg  [2:0]   column_bundle,
    output reg  [3:0]   column_index,
    output wire [575:0] column_entries,
    input  wire         column_take
);

    localparam [1:0] STATE_IDLE   = 2'd0;
    localparam [1:0] STATE_NOISE  = 2'd1;
    localparam [1:0] STATE_STREAM = 2'd2;

    localparam [7:0] NOISE_ADDRESS = 8'd192;

    // ========================================================================
    // Clock gate
    // ========================================================================

    // The gate stays open during reset, because every register here resets
    // synchronously.

    wire gated_clk;
    wire clock_enable;

    assign clock_enable = !rst_n || job_start || busy || column_take;

    irc_clock_gate u_clock_gate (
        .clk       (clk),
        .enable    (clock_enable),
        .scan_en   (scan_en),
        .gated_clk (gated_clk)
    );

    // ========================================================================
    // Issue
    // ========================================================================

    reg [1:0] state;
    reg [2:0] bundle;
    reg [3:0] column;
    reg [3:0] row;
    reg [4:0] port;

    wire issue;
    wire issue_last;

    assign issue      = state == STATE_STREAM;
    assign issue_last = issue && row == column && port == 5'd31;

    always @(posedge gated_clk) begin
        if (!rst_n) begin
            state <= STATE_IDLE;
        end else begin
            case (state)
                STATE_IDLE: begin
                    if (job_start) begin
                        state <= STATE_NOISE;
                    end
                end
                STATE_NOISE: begin
                    state <= STATE_STREAM;
                end
                default: begin
                    if (issue_last) begin
                        state <= STATE_IDLE;
                    end
                end
            endcase
        end
    end

    always @(posedge gated_clk) begin
        if (!rst_n) begin
            bundle <= 3'd0;
            column <= 4'd0;
        end else if (state == STATE_IDLE && job_start) begin
            bundle <= job_bundle;
            column <= job_column;
        end
    end

    always @(posedge gated_clk) begin
        if (state != STATE_STREAM) begin
            row  <= 4'd0;
            port <= 5'd0;
        end else begin
            port <= port + 5'd1;
            if (port == 5'd31) begin
                row <= row + 4'd1;
            end
        end
    end

    // Position to store and field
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

    wire [3:0] select_row;
    wire [3:0] select_column;

    assign select_row    = position_select(row, position_table);
    assign select_column = position_select(column, position_table);

    always @(*) begin
        read_enable  = 3'd0;
        read_address = {bundle, port};
        if (state == STATE_NOISE) begin
            read_enable  = 3'b001;
            read_address = NOISE_ADDRESS + {5'd0, bundle};
        end else if (issue) begin
            read_enable[select_row[3:2]]    = 1'b1;
            read_enable[select_column[3:2]] = 1'b1;
        end
    end

    // ========================================================================
    // Stage 1: read data select
    // ========================================================================

    reg       valid_1;
    reg       noise_1;
    reg [3:0] row_1;
    reg       first_1;
    reg       last_1;
    reg [3:0] select_row_1;
    reg [3:0] select_column_1;

    always @(posedge gated_clk) begin
        if (!rst_n) begin
            valid_1 <= 1'b0;
            noise_1 <= 1'b0;
        end else begin
            valid_1 <= issue;
            noise_1 <= state == STATE_NOISE;
        end
    end

    always @(posedge gated_clk) begin
        row_1           <= row;
        first_1         <= port == 5'd0;
        last_1          <= port == 5'd31;
        select_row_1    <= select_row;
        select_column_1 <= select_column;
    end

    function [31:0] estimate_field;
        input [3:0]   select;
        input [127:0] store_0;
        input [127:0] store_1;
        input [127:0] store_2;
        reg   [127:0] word;
        begin
            case (select[3:2])
                2'd0:    word = store_0;
                2'd1:    word = store_1;
                default: word = store_2;
            endcase
            case (select[1:0])
                2'd0:    estimate_field = word[31:0];
                2'd1:    estimate_field = word[63:32];
                2'd2:    estimate_field = word[95:64];
                default: estimate_field = word[127:96];
            endcase
        end
    endfunction

    // Noise variance of the bundle
    reg [23:0] noise;

    always @(posedge gated_clk) begin
        if (noise_1) begin
            noise <= serving_0_data[23:0];
        end
    end

    // ========================================================================
    // Stage 2: multiplier operands
    // ========================================================================

    reg        valid_2;
    reg [3:0]  row_2;
    reg        first_2;
    reg        last_2;
    reg [31:0] estimate_row;
    reg [31:0] estimate_column;

    always @(posedge gated_clk) begin
        if (!rst_n) begin
            valid_2 <= 1'b0;
        end else begin
            valid_2 <= valid_1;
        end
    end

    always @(posedge gated_clk) begin
        row_2           <= row_1;
        first_2         <= first_1;
        last_2          <= last_1;
        estimate_row    <= estimate_field(select_row_1, serving_0_data, serving_1_data, neighbor_data);
        estimate_column <= estimate_field(select_column_1, serving_0_data, serving_1_data, neighbor_data);
    end

    // ========================================================================
    // Stages 3 and 4: conj(H[p][i]) * H[p][k]
    // ========================================================================

    wire signed [32:0] product_real;
    wire signed [32:0] product_imag;

    irc_solver_complex_multiplier #(
        .A_WIDTH (16),
        .B_WIDTH (16),
        .A_LOW   (8),
        .B_LOW   (8)
    ) u_multiplier (
        .clk          (gated_clk),
        .a_real       (estimate_row[15:0]),
        .a_imag       (estimate_row[31:16]),
        .b_real       (estimate_column[15:0]),
        .b_imag       (estimate_column[31:16]),
        .conjugate_a  (1'b1),
        .conjugate_b  (1'b0),
        .product_real (product_real),
        .product_imag (product_imag)
    );

    reg       valid_3;
    reg       valid_4;
    reg [3:0] row_3;
    reg [3:0] row_4;
    reg       first_3;
    reg       first_4;
    reg       last_3;
    reg       last_4;

    always @(posedge gated_clk) begin
        if (!rst_n) begin
            valid_3 <= 1'b0;
            valid_4 <= 1'b0;
        end else begin
            valid_3 <= valid_2;
            valid_4 <= valid_3;
        end
    end

    always @(posedge gated_clk) begin
        row_3   <= row_2;
        row_4   <= row_3;
        first_3 <= first_2;
        first_4 <= first_3;
        last_3  <= last_2;
        last_4  <= last_3;
    end

    // ========================================================================
    // Stage 5: accumulate over 32 ports
    // ========================================================================

    reg               valid_5;
    reg [3:0]         row_5;
    reg signed [37:0] sum_real;
    reg signed [37:0] sum_imag;

    always @(posedge gated_clk) begin
        if (!rst_n) begin
            valid_5 <= 1'b0;
        end else begin
            valid_5 <= valid_4 && last_4;
        end
    end

    always @(posedge gated_clk) begin
        if (valid_4) begin
            row_5 <= row_4;
            if (first_4) begin
                sum_real <= product_real;
                sum_imag <= product_imag;
            end else begin
                sum_real <= sum_real + product_real;
                sum_imag <= sum_imag + product_imag;
            end
        end
    end

    // ========================================================================
    // Stage 6: round and saturate
    // ========================================================================

    function [23:0] round_saturate_14;
        input [37:0] value;
        reg   [24:0] rounded;
        begin
            rounded = {value[37], value[37:14]} + {24'd0, value[13]};
            if (rounded[24] != rounded[23]) begin
                round_saturate_14 = rounded[24] ? 24'h800000 : 24'h7FFFFF;
            end else begin
                round_saturate_14 = rounded[23:0];
            end
        end
    endfunction

    reg               valid_6;
    reg [3:0]         row_6;
    reg signed [23:0] entry_real;
    reg signed [23:0] entry_imag;

    always @(posedge gated_clk) begin
        if (!rst_n) begin
            valid_6 <= 1'b0;
        end else begin
            valid_6 <= valid_5;
        end
    end

    always @(posedge gated_clk) begin
        if (valid_5) begin
            row_6      <= row_5;
            entry_real <= round_saturate_14(sum_real);
            entry_imag <= round_saturate_14(sum_imag);
        end
    end

    // ========================================================================
    // Stage 7: noise on the diagonal, column buffer
    // ========================================================================

    wire [25:0] diagonal_sum;
    wire [23:0] diagonal_real;
    wire        diagonal_high;

    assign diagonal_sum  = {{2{entry_real[23]}}, entry_real} + {2'b00, noise};
    assign diagonal_high = !diagonal_sum[25] && diagonal_sum[24:23] != 2'b00;
    assign diagonal_real = diagonal_high ? 24'h7FFFFF : diagonal_sum[23:0];

    reg [47:0] entries [0:11];

    always @(posedge gated_clk) begin
        if (valid_6) begin
            if (row_6 == column) begin
                entries[row_6] <= {24'd0, diagonal_real};
            end else begin
                entries[row_6] <= {entry_imag, entry_real};
            end
        end
    end

    genvar index;
    generate
        for (index = 0; index < 12; index = index + 1) begin : column_output
            assign column_entries[48*index+47:48*index] = entries[index];
        end
    endgenerate

    always @(posedge gated_clk) begin
        if (!rst_n) begin
            column_valid <= 1'b0;
        end else if (column_take) begin
            column_valid <= 1'b0;
        end else if (valid_6 && row_6 == column) begin
            column_valid <= 1'b1;
        end
    end

    always @(posedge gated_clk) begin
        if (valid_6 && row_6 == column) begin
            column_bundle <= bundle;
            column_index  <= column;
        end
    end

    assign busy = state != STATE_IDLE || valid_1 || valid_2 || valid_3 || valid_4 || valid_5 || valid_6;

endmodule
