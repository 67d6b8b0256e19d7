// ============================================================================
// irc_solver_inverter.v
// Bordering and trimming inverter of one bundle
// ============================================================================

module irc_solver_inverter (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,
    input  wire [23:0]  cfg_floor,

    // Gram column
    input  wire         column_valid,
    input  wire [2:0]   column_bundle,
    input  wire [3:0]   column_index,
    input  wire [575:0] column_entries,
    output wire         column_take,

    // Trim request
    input  wire         trim_start,
    input  wire [2:0]   trim_bundle,
    input  wire [3:0]   trim_position,
    input  wire [3:0]   trim_size,

    output wire         busy,
    output reg          clamp_event,

    // Inverse store port
    output wire         memory_enable,
    output wire         memory_write,
    output wire         memory_store,
    output wire [7:0]   memory_address,
    output wire [47:0]  memory_write_data,
    input  wire [47:0]  memory_read_data
);

    localparam [4:0] STATE_IDLE     = 5'd0;
    localparam [4:0] STATE_U_ISSUE  = 5'd1;
    localparam [4:0] STATE_U_DRAIN  = 5'd2;
    localparam [4:0] STATE_C_ISSUE  = 5'd3;
    localparam [4:0] STATE_C_DRAIN  = 5'd4;
    localparam [4:0] STATE_CLAMP    = 5'd5;
    localparam [4:0] STATE_DIVIDE   = 5'd6;
    localparam [4:0] STATE_V_ISSUE  = 5'd7;
    localparam [4:0] STATE_V_DRAIN  = 5'd8;
    localparam [4:0] STATE_M_ISSUE  = 5'd9;
    localparam [4:0] STATE_M_DRAIN  = 5'd10;
    localparam [4:0] STATE_FINAL    = 5'd11;
    localparam [4:0] STATE_X_ISSUE  = 5'd12;
    localparam [4:0] STATE_X_DRAIN  = 5'd13;
    localparam [4:0] STATE_W_ISSUE  = 5'd14;
    localparam [4:0] STATE_W_DRAIN  = 5'd15;
    localparam [4:0] STATE_T_ISSUE  = 5'd16;
    localparam [4:0] STATE_T_DRAIN  = 5'd17;

    // Operation kinds
    localparam [2:0] KIND_U = 3'd0;
    localparam [2:0] KIND_C = 3'd1;
    localparam [2:0] KIND_V = 3'd2;
    localparam [2:0] KIND_M = 3'd3;
    localparam [2:0] KIND_X = 3'd4;
    localparam [2:0] KIND_W = 3'd5;
    localparam [2:0] KIND_T = 3'd6;

    // Operand sources
    localparam       SOURCE_A_MEMORY = 1'b0;
    localparam       SOURCE_A_LEFT   = 1'b1;
    localparam [1:0] SOURCE_B_COLUMN = 2'd0;
    localparam [1:0] SOURCE_B_RIGHT  = 2'd1;
    localparam [1:0] SOURCE_B_SCALE  = 2'd2;

    // ========================================================================
    // Clock gate
    // ========================================================================

    // The gate stays open during reset, because every register here resets
    // synchronously.

    reg  [4:0] state;
    wire       pipeline_empty;
    wire       gated_clk;
    wire       clock_enable;

    assign busy         = state != STATE_IDLE || !pipeline_empty;
    assign clock_enable = !rst_n || busy || column_valid || trim_start;

    irc_clock_gate u_clock_gate (
        .clk       (clk),
        .enable    (clock_enable),
        .scan_en   (scan_en),
        .gated_clk (gated_clk)
    );

    // ========================================================================
    // Arithmetic helpers
    // ========================================================================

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

    // rnd(value, 16) then saturation to 24 bits
    function [23:0] round_product;
        input [48:0] value;
        reg   [33:0] rounded;
        begin
            rounded = {value[48], value[48:16]} + {33'd0, value[15]};
            if (rounded[33:23] == {11{rounded[33]}}) begin
                round_product = rounded[23:0];
            end else begin
                round_product = rounded[33] ? 24'h800000 : 24'h7FFFFF;
            end
        end
    endfunction

    function [23:0] round_sum;
        input [52:0] value;
        reg   [37:0] rounded;
        begin
            rounded = {value[52], value[52:16]} + {37'd0, value[15]};
            if (rounded[37:23] == {15{rounded[37]}}) begin
                round_sum = rounded[23:0];
            end else begin
                round_sum = rounded[37] ? 24'h800000 : 24'h7FFFFF;
            end
        end
    endfunction

    // old + rnd(value, 16), or old - rnd(value, 16), saturated
    function [23:0] update_component;
        input [23:0] old;
        input [48:0] value;
        input        subtract;
        reg   [32:0] operand;
        reg   [34:0] sum;
        begin
            operand = subtract ? ~value[48:16] : value[48:16];
            sum     = {{11{old[23]}}, old} + {{2{operand[32]}}, operand} + {34'd0, subtract ^ value[15]};
            if (sum[34:23] == {12{sum[34]}}) begin
                update_component = sum[23:0];
            end else begin
                update_component = sum[34] ? 24'h800000 : 24'h7FFFFF;
            end
        end
    endfunction

    // d - rnd(value, 16), saturated
    function [23:0] schur_complement;
        input [23:0] diagonal;
        input [52:0] value;
        reg   [38:0] sum;
        begin
            sum = {{15{diagonal[23]}}, diagonal} + {{2{!value[52]}}, ~value[52:16]} + {38'd0, !value[15]};
            if (sum[38:23] == {16{sum[38]}}) begin
                schur_complement = sum[23:0];
            end else begin
                schur_complement = sum[38] ? 24'h800000 : 24'h7FFFFF;
            end
        end
    endfunction

    function [23:0] negate_saturate;
        input [23:0] value;
        begin
            if (value == 24'h800000) begin
                negate_saturate = 24'h7FFFFF;
            end else begin
                negate_saturate = ~value + 24'd1;
            end
        end
    endfunction

    // ========================================================================
    // Step registers
    // ========================================================================

    reg        trimming;
    reg [2:0]  bundle;
    reg [3:0]  size;
    reg [3:0]  position;
    reg [23:0] diagonal;
    reg [23:0] pivot;
    reg [23:0] scale;
    reg [3:0]  outer;
    reg [3:0]  inner;

    wire [7:0] bundle_base;

    assign bundle_base  = bundle == 3'd1 || bundle == 3'd4 ? 8'd78 : bundle == 3'd2 || bundle == 3'd5 ? 8'd156 : 8'd0;
    assign memory_store = bundle >= 3'd3;

    // Gram column and the two operand files
    reg [47:0] column_file [0:11];
    reg [47:0] left_file   [0:11];
    reg [47:0] right_file  [0:11];

    // ========================================================================
    // Issue
    // ========================================================================

    reg        issue_valid;
    reg        issue_end;
    reg        issue_read;
    reg [2:0]  issue_kind;
    reg [3:0]  read_row;
    reg [3:0]  read_column;
    reg [3:0]  write_row;
    reg [3:0]  write_column;
    reg [3:0]  index_a;
    reg [3:0]  index_b;
    reg [3:0]  destination;
    reg        source_a;
    reg [1:0]  source_b;
    reg        conjugate_a;
    reg        conjugate_b;
    reg        first;
    reg        last;
    reg        diagonal_entry;
    reg [3:0]  next_outer;
    reg [3:0]  next_inner;

    wire [3:0] size_last;
    wire [3:0] skip_start;
    wire [3:0] inner_step;
    wire [3:0] outer_step;
    wire [3:0] trim_last;

    assign size_last  = size - 4'd1;
    assign skip_start = position == 4'd0 ? 4'd1 : 4'd0;
    assign inner_step = inner + 4'd1 == position ? inner + 4'd2 : inner + 4'd1;
    assign outer_step = outer + 4'd1 == position ? outer + 4'd2 : outer + 4'd1;
    assign trim_last  = position == size_last ? size_last - 4'd1 : size_last;

    always @(*) begin
        issue_valid    = 1'b0;
        issue_end      = 1'b0;
        issue_read     = 1'b0;
        issue_kind     = KIND_U;
        read_row       = inner;
        read_column    = outer;
        write_row      = inner;
        write_column   = outer;
        index_a        = inner;
        index_b        = inner;
        destination    = inner;
        source_a       = SOURCE_A_LEFT;
        source_b       = SOURCE_B_COLUMN;
        conjugate_a    = 1'b0;
        conjugate_b    = 1'b0;
        first          = inner == 4'd0;
        last           = inner == size_last;
        diagonal_entry = inner == outer;
        next_outer     = outer;
        next_inner     = inner + 4'd1;
        case (state)

            // u[i] = sum over j of Bf[i][j] b[j]
            STATE_U_ISSUE: begin
                issue_valid = 1'b1;
                issue_read  = 1'b1;
                issue_kind  = KIND_U;
                issue_end   = outer == size_last && inner == size_last;
                read_row    = outer < inner ? outer : inner;
                read_column = outer < inner ? inner : outer;
                source_a    = SOURCE_A_MEMORY;
                conjugate_a = outer > inner;
                destination = outer;
                if (inner == size_last) begin
                    next_outer = outer + 4'd1;
                    next_inner = 4'd0;
                end
            end

            // Sum of Re(conj(b[i]) u[i])
            STATE_C_ISSUE: begin
                issue_valid = 1'b1;
                issue_kind  = KIND_C;
                issue_end   = inner == size_last;
                conjugate_b = 1'b1;
            end

            // v[i] = u[i] r, column k = -v
            STATE_V_ISSUE: begin
                issue_valid  = 1'b1;
                issue_kind   = KIND_V;
                issue_end    = inner == size_last;
                source_b     = SOURCE_B_SCALE;
                write_column = size;
            end

            // B[i][j] += u[i] conj(v[j])
            STATE_M_ISSUE: begin
                issue_valid = 1'b1;
                issue_read  = 1'b1;
                issue_kind  = KIND_M;
                issue_end   = outer == size_last && inner == outer;
                index_b     = outer;
                source_b    = SOURCE_B_RIGHT;
                conjugate_b = 1'b1;
                if (inner == outer) begin
                    next_outer = outer + 4'd1;
                    next_inner = 4'd0;
                end
            end

            // Row j of the inverse
            STATE_X_ISSUE: begin
                issue_valid = 1'b1;
                issue_read  = 1'b1;
                issue_kind  = KIND_X;
                issue_end   = inner == size_last;
                read_row    = position < inner ? position : inner;
                read_column = position < inner ? inner : position;
            end

            // w[a] = Bf[a][j] r
            STATE_W_ISSUE: begin
                issue_valid = 1'b1;
                issue_kind  = KIND_W;
                issue_end   = inner == size_last;
                source_b    = SOURCE_B_SCALE;
                conjugate_a = inner > position;
            end

            // B[a][b] -= w[a] Bf[j][b], moved down past j. The update can run
            // in place, because reads go up in address and each write lands
            // at or below the address of its own read.
            STATE_T_ISSUE: begin
                issue_valid  = 1'b1;
                issue_read   = 1'b1;
                issue_kind   = KIND_T;
                issue_end    = outer == trim_last && inner == outer;
                index_a      = outer;
                source_b     = SOURCE_B_RIGHT;
                conjugate_a  = outer < position;
                write_row    = inner > position ? inner - 4'd1 : inner;
                write_column = outer > position ? outer - 4'd1 : outer;
                next_inner   = inner_step;
                if (inner == outer) begin
                    next_outer = outer_step;
                    next_inner = skip_start;
                end
            end

            default: begin
                issue_valid = 1'b0;
            end
        endcase
    end

    // A read waits while a write holds the single port
    reg        write_valid;
    reg [7:0]  write_address;
    reg [47:0] write_data;

    wire       issue_go;
    wire [7:0] read_address;
    wire [7:0] issue_write_address;

    assign issue_go            = issue_valid && !(issue_read && write_valid);
    assign read_address        = bundle_base + column_base(read_column) + {4'd0, read_row};
    assign issue_write_address = bundle_base + column_base(write_column) + {4'd0, write_row};

    assign memory_enable     = (issue_go && issue_read) || write_valid;
    assign memory_write      = write_valid;
    assign memory_address    = write_valid ? write_address : read_address;
    assign memory_write_data = write_data;

    // ========================================================================
    // Step control
    // ========================================================================

    wire        divider_done;
    wire [23:0] divider_quotient;
    wire        below_floor;
    wire [23:0] divisor;
    reg         divider_start;

    assign column_take = state == STATE_IDLE && column_valid;
    assign below_floor = $signed(pivot) < $signed(cfg_floor);
    assign divisor     = below_floor ? cfg_floor : pivot;

    always @(posedge gated_clk) begin
        if (!rst_n) begin
            state         <= STATE_IDLE;
            divider_start <= 1'b0;
            clamp_event   <= 1'b0;
            outer         <= 4'd0;
            inner         <= 4'd0;
        end else begin
            divider_start <= 1'b0;
            clamp_event   <= 1'b0;
            if (issue_go) begin
                outer <= next_outer;
                inner <= next_inner;
            end
            case (state)
                STATE_IDLE: begin
                    outer <= 4'd0;
                    inner <= 4'd0;
                    if (column_valid) begin
                        state <= column_index == 4'd0 ? STATE_CLAMP : STATE_U_ISSUE;
                    end else if (trim_start) begin
                        state <= STATE_X_ISSUE;
                    end
                end
                STATE_U_ISSUE: begin
                    if (issue_go && issue_end) begin
                        state <= STATE_U_DRAIN;
                    end
                end
                STATE_U_DRAIN: begin
                    outer <= 4'd0;
                    inner <= 4'd0;
                    if (pipeline_empty) begin
                        state <= STATE_C_ISSUE;
                    end
                end
                STATE_C_ISSUE: begin
                    if (issue_go && issue_end) begin
                        state <= STATE_C_DRAIN;
                    end
                end
                STATE_C_DRAIN: begin
                    if (pipeline_empty) begin
                        state <= STATE_CLAMP;
                    end
                end
                STATE_CLAMP: begin
                    divider_start <= 1'b1;
                    clamp_event   <= below_floor;
                    state         <= STATE_DIVIDE;
                end
                STATE_DIVIDE: begin
                    outer <= 4'd0;
                    inner <= 4'd0;
                    if (divider_done) begin
                        if (trimming) begin
                            state <= STATE_W_ISSUE;
                        end else if (size == 4'd0) begin
                            state <= STATE_FINAL;
                        end else begin
                            state <= STATE_V_ISSUE;
                        end
                    end
                end
                STATE_V_ISSUE: begin
                    if (issue_go && issue_end) begin
                        state <= STATE_V_DRAIN;
                    end
                end
                STATE_V_DRAIN: begin
                    outer <= 4'd0;
                    inner <= 4'd0;
                    if (pipeline_empty) begin
                        state <= STATE_M_ISSUE;
                    end
                end
                STATE_M_ISSUE: begin
                    if (issue_go && issue_end) begin
                        state <= STATE_M_DRAIN;
                    end
                end
                STATE_M_DRAIN: begin
                    if (pipeline_empty) begin
                        state <= STATE_FINAL;
                    end
                end
                STATE_FINAL: begin
                    state <= STATE_IDLE;
                end
                STATE_X_ISSUE: begin
                    if (issue_go && issue_end) begin
                        state <= STATE_X_DRAIN;
                    end
                end
                STATE_X_DRAIN: begin
                    if (pipeline_empty) begin
                        state <= STATE_CLAMP;
                    end
                end
                STATE_W_ISSUE: begin
                    if (issue_go && issue_end) begin
                        state <= STATE_W_DRAIN;
                    end
                end
                STATE_W_DRAIN: begin
                    outer <= skip_start;
                    inner <= skip_start;
                    if (pipeline_empty) begin
                        state <= STATE_T_ISSUE;
                    end
                end
                STATE_T_ISSUE: begin
                    if (issue_go && issue_end) begin
                        state <= STATE_T_DRAIN;
                    end
                end
                default: begin
                    if (pipeline_empty) begin
                        state <= STATE_IDLE;
                    end
                end
            endcase
        end
    end

    // Step parameters
    always @(posedge gated_clk) begin
        if (!rst_n) begin
            trimming <= 1'b0;
            bundle   <= 3'd0;
            size     <= 4'd0;
            position <= 4'd0;
        end else if (state == STATE_IDLE && column_valid) begin
            trimming <= 1'b0;
            bundle   <= column_bundle;
            size     <= column_index;
            position <= column_index;
        end else if (state == STATE_IDLE && trim_start) begin
            trimming <= 1'b1;
            bundle   <= trim_bundle;
            size     <= trim_size;
            position <= trim_position;
        end
    end

    // Column copy from the Gram engine
    function [23:0] column_real;
        input [575:0] entries;
        input [3:0]   index;
        begin
            case (index)
                4'd0:    column_real = entries[23:0];
                4'd1:    column_real = entries[71:48];
                4'd2:    column_real = entries[119:96];
                4'd3:    column_real = entries[167:144];
                4'd4:    column_real = entries[215:192];
                4'd5:    column_real = entries[263:240];
                4'd6:    column_real = entries[311:288];
                4'd7:    column_real = entries[359:336];
                4'd8:    column_real = entries[407:384];
                4'd9:    column_real = entries[455:432];
                4'd10:   column_real = entries[503:480];
                default: column_real = entries[551:528];
            endcase
        end
    endfunction

    integer     entry;
    wire [23:0] diagonal_real;

    assign diagonal_real = column_real(column_entries, column_index);

    always @(posedge gated_clk) begin
        if (column_take) begin
            for (entry = 0; entry < 12; entry = entry + 1) begin
                column_file[entry] <= column_entries[48*entry +: 48];
            end
            diagonal <= diagonal_real;
        end
    end

    irc_solver_divider u_divider (
        .clk      (gated_clk),
        .rst_n    (rst_n),
        .start    (divider_start),
        .divisor  (divisor),
        .done     (divider_done),
        .quotient (divider_quotient)
    );

    always @(posedge gated_clk) begin
        if (divider_done) begin
            scale <= divider_quotient;
        end
    end

    // ========================================================================
    // Stage 1: operand select
    // ========================================================================

    reg        valid_1;
    reg [2:0]  kind_1;
    reg [3:0]  index_a_1;
    reg [3:0]  index_b_1;
    reg [3:0]  destination_1;
    reg        source_a_1;
    reg [1:0]  source_b_1;
    reg        conjugate_a_1;
    reg        conjugate_b_1;
    reg        first_1;
    reg        last_1;
    reg        diagonal_1;
    reg [7:0]  write_address_1;

    always @(posedge gated_clk) begin
        if (!rst_n) begin
            valid_1 <= 1'b0;
        end else begin
            valid_1 <= issue_go;
        end
    end

    always @(posedge gated_clk) begin
        kind_1          <= issue_kind;
        index_a_1       <= index_a;
        index_b_1       <= index_b;
        destination_1   <= destination;
        source_a_1      <= source_a;
        source_b_1      <= source_b;
        conjugate_a_1   <= conjugate_a;
        conjugate_b_1   <= conjugate_b;
        first_1         <= first;
        last_1          <= last;
        diagonal_1      <= diagonal_entry;
        write_address_1 <= issue_write_address;
    end

    // Positions stop at 11, and the clamps keep the reads inside the files
    wire [3:0]  file_index_a;
    wire [3:0]  file_index_b;
    wire [47:0] operand_a;
    reg  [47:0] operand_b;

    assign file_index_a = index_a_1 > 4'd11 ? 4'd11 : index_a_1;
    assign file_index_b = index_b_1 > 4'd11 ? 4'd11 : index_b_1;
    assign operand_a    = source_a_1 == SOURCE_A_LEFT ? left_file[file_index_a] : memory_read_data;

    always @(*) begin
        case (source_b_1)
            SOURCE_B_COLUMN: operand_b = column_file[file_index_b];
            SOURCE_B_RIGHT:  operand_b = right_file[file_index_b];
            default:         operand_b = {24'd0, scale};
        endcase
    end

    // ========================================================================
    // Stage 2: multiplier operands
    // ========================================================================

    reg        valid_2;
    reg [2:0]  kind_2;
    reg [3:0]  destination_2;
    reg        first_2;
    reg        last_2;
    reg        diagonal_2;
    reg [7:0]  write_address_2;
    reg [47:0] multiplier_a;
    reg [47:0] multiplier_b;
    reg        multiplier_conjugate_a;
    reg        multiplier_conjugate_b;
    reg [47:0] old_2;

    always @(posedge gated_clk) begin
        if (!rst_n) begin
            valid_2 <= 1'b0;
        end else begin
            valid_2 <= valid_1;
        end
    end

    always @(posedge gated_clk) begin
        kind_2                 <= kind_1;
        destination_2          <= destination_1;
        first_2                <= first_1;
        last_2                 <= last_1;
        diagonal_2             <= diagonal_1;
        write_address_2        <= write_address_1;
        multiplier_a           <= operand_a;
        multiplier_b           <= operand_b;
        multiplier_conjugate_a <= conjugate_a_1;
        multiplier_conjugate_b <= conjugate_b_1;
        old_2                  <= memory_read_data;
    end

    // ========================================================================
    // Stages 3 and 4: complex product
    // ========================================================================

    wire [48:0] product_real;
    wire [48:0] product_imag;

    irc_solver_complex_multiplier #(
        .A_WIDTH (24),
        .B_WIDTH (24),
        .A_LOW   (12),
        .B_LOW   (12)
    ) u_multiplier (
        .clk          (gated_clk),
        .a_real       (multiplier_a[23:0]),
        .a_imag       (multiplier_a[47:24]),
        .b_real       (multiplier_b[23:0]),
        .b_imag       (multiplier_b[47:24]),
        .conjugate_a  (multiplier_conjugate_a),
        .conjugate_b  (multiplier_conjugate_b),
        .product_real (product_real),
        .product_imag (product_imag)
    );

    reg        valid_3;
    reg        valid_4;
    reg [2:0]  kind_3;
    reg [2:0]  kind_4;
    reg [3:0]  destination_3;
    reg [3:0]  destination_4;
    reg        first_3;
    reg        first_4;
    reg        last_3;
    reg        last_4;
    reg        diagonal_3;
    reg        diagonal_4;
    reg [7:0]  write_address_3;
    reg [7:0]  write_address_4;
    reg [47:0] old_3;
    reg [47:0] old_4;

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
        kind_3          <= kind_2;
        kind_4          <= kind_3;
        destination_3   <= destination_2;
        destination_4   <= destination_3;
        first_3         <= first_2;
        first_4         <= first_3;
        last_3          <= last_2;
        last_4          <= last_3;
        diagonal_3      <= diagonal_2;
        diagonal_4      <= diagonal_3;
        write_address_3 <= write_address_2;
        write_address_4 <= write_address_3;
        old_3           <= old_2;
        old_4           <= old_3;
    end

    // ========================================================================
    // Stage 5: accumulate, file writes and updates
    // ========================================================================

    reg        valid_5;
    reg [2:0]  kind_5;
    reg [3:0]  destination_5;
    reg        last_5;
    reg [7:0]  write_address_5;
    reg [52:0] sum_real;
    reg [52:0] sum_imag;
    reg [47:0] latest_right;

    wire [23:0] rounded_real;
    wire [23:0] rounded_imag;
    wire        subtract;

    assign rounded_real = round_product(product_real);
    assign rounded_imag = round_product(product_imag);
    assign subtract     = kind_4 == KIND_T;

    always @(posedge gated_clk) begin
        if (!rst_n) begin
            valid_5 <= 1'b0;
        end else begin
            valid_5 <= valid_4;
        end
    end

    always @(posedge gated_clk) begin
        kind_5          <= kind_4;
        destination_5   <= destination_4;
        last_5          <= last_4;
        write_address_5 <= write_address_4;
        if (valid_4 && (kind_4 == KIND_U || kind_4 == KIND_C)) begin
            if (first_4) begin
                sum_real <= {{4{product_real[48]}}, product_real};
                sum_imag <= {{4{product_imag[48]}}, product_imag};
            end else begin
                sum_real <= sum_real + {{4{product_real[48]}}, product_real};
                sum_imag <= sum_imag + {{4{product_imag[48]}}, product_imag};
            end
        end
        if (valid_4 && (kind_4 == KIND_V || kind_4 == KIND_W)) begin
            right_file[destination_4] <= {rounded_imag, rounded_real};
            latest_right              <= {rounded_imag, rounded_real};
        end
    end

    // Left file holds row j in a trim, u after its last sum
    always @(posedge gated_clk) begin
        if (valid_4 && kind_4 == KIND_X) begin
            left_file[destination_4] <= old_4;
        end else if (valid_5 && kind_5 == KIND_U && last_5) begin
            left_file[destination_5] <= {round_sum(sum_imag), round_sum(sum_real)};
        end
    end

    // Pivot from d at a first step, the Schur complement, or B[j][j] in a trim
    always @(posedge gated_clk) begin
        if (column_take) begin
            pivot <= diagonal_real;
        end else if (valid_4 && kind_4 == KIND_X && destination_4 == position) begin
            pivot <= old_4[23:0];
        end else if (valid_5 && kind_5 == KIND_C && last_5) begin
            pivot <= schur_complement(diagonal, sum_real);
        end
    end

    // ========================================================================
    // Port writes
    // ========================================================================

    wire [23:0] updated_real;
    wire [23:0] updated_imag;

    assign updated_real = update_component(old_4[23:0], product_real, subtract);
    assign updated_imag = update_component(old_4[47:24], product_imag, subtract);

    always @(posedge gated_clk) begin
        if (!rst_n) begin
            write_valid <= 1'b0;
        end else begin
            write_valid <= (valid_4 && (kind_4 == KIND_M || kind_4 == KIND_T))
                        || (valid_5 && kind_5 == KIND_V)
                        || state == STATE_FINAL;
        end
    end

    always @(posedge gated_clk) begin
        if (valid_4 && (kind_4 == KIND_M || kind_4 == KIND_T)) begin
            write_address <= write_address_4;
            write_data    <= {diagonal_4 ? 24'd0 : updated_imag, updated_real};
        end else if (valid_5 && kind_5 == KIND_V) begin
            write_address <= write_address_5;
            write_data    <= {negate_saturate(latest_right[47:24]), negate_saturate(latest_right[23:0])};
        end else if (state == STATE_FINAL) begin
            write_address <= bundle_base + column_base(size) + {4'd0, size};
            write_data    <= {24'd0, scale};
        end
    end

    assign pipeline_empty = !(valid_1 || valid_2 || valid_3 || valid_4 || valid_5 || write_valid);

endmodule
