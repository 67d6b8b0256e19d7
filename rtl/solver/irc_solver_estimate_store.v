// ============================================================================
// irc_solver_estimate_store.v
// Serving and neighbor estimate stores
// ============================================================================

module irc_solver_estimate_store (
    input  wire         clk,
    input  wire         rst_n,

    // Serving beats and noise variance from the parser
    input  wire [1:0]   serving_write,
    input  wire [7:0]   serving_address,
    input  wire [127:0] beat_data,

    // Join beats from the parser
    input  wire         join_beat,
    input  wire [5:0]   join_index,
    input  wire [1:0]   join_slot,
    output wire         join_busy,

    // Gram engine reads
    input  wire [2:0]   gram_enable,
    input  wire [7:0]   gram_address,

    // Weight engine reads
    input  wire [2:0]   weight_enable,
    input  wire [7:0]   weight_address,

    output wire [127:0] serving_0_data,
    output wire [127:0] serving_1_data,
    output wire [127:0] neighbor_data
);

    // ========================================================================
    // Join read-modify-write
    // ========================================================================

    // Each of the beat's four addresses is read, then written one cycle later
    // with the slot's field replaced. The read data goes straight back to the
    // write port, because no other access comes between.
    reg [2:0] join_step;
    reg       join_active;

    always @(posedge clk) begin
        if (!rst_n) begin
            join_step   <= 3'd0;
            join_active <= 1'b0;
        end else if (join_beat) begin
            join_step   <= 3'd1;
            join_active <= 1'b1;
        end else if (join_active) begin
            join_step <= join_step + 3'd1;
            if (join_step == 3'd7) begin
                join_active <= 1'b0;
            end
        end
    end

    assign join_busy = join_active;

    wire       join_read;
    wire       join_write;
    wire [1:0] join_field;
    wire [7:0] join_address;

    assign join_read    = join_beat || (join_active && !join_step[0]);
    assign join_write   = join_active && join_step[0];
    assign join_field   = join_beat ? 2'd0 : join_step[2:1];
    assign join_address = {join_index, join_field};

    reg [31:0]  join_estimate;
    reg [127:0] join_word;

    always @(*) begin
        case (join_field)
            2'd0:    join_estimate = beat_data[31:0];
            2'd1:    join_estimate = beat_data[63:32];
            2'd2:    join_estimate = beat_data[95:64];
            default: join_estimate = beat_data[127:96];
        endcase
        join_word = neighbor_data;
        case (join_slot)
            2'd0:    join_word[31:0]   = join_estimate;
            2'd1:    join_word[63:32]  = join_estimate;
            2'd2:    join_word[95:64]  = join_estimate;
            default: join_word[127:96] = join_estimate;
        endcase
    end

    // ========================================================================
    // Store ports
    // ========================================================================

    wire [7:0] read_address;

    assign read_address = gram_enable != 3'd0 ? gram_address : weight_address;

    wire       serving_0_enable;
    wire       serving_1_enable;
    wire       neighbor_enable;
    wire [7:0] serving_0_address;
    wire [7:0] serving_1_address;
    wire [7:0] neighbor_address;

    assign serving_0_enable  = serving_write[0] || gram_enable[0] || weight_enable[0];
    assign serving_1_enable  = serving_write[1] || gram_enable[1] || weight_enable[1];
    assign neighbor_enable   = join_read || join_write || gram_enable[2] || weight_enable[2];
    assign serving_0_address = serving_write[0] ? serving_address : read_address;
    assign serving_1_address = serving_write[1] ? serving_address : read_address;
    assign neighbor_address  = join_read || join_write ? join_address : read_address;

    irc_sram_256x128 u_serving_0 (
        .clk        (clk),
        .enable     (serving_0_enable),
        .write      (serving_write[0]),
        .address    (serving_0_address),
        .write_data (beat_data),
        .read_data  (serving_0_data)
    );

    irc_sram_256x128 u_serving_1 (
        .clk        (clk),
        .enable     (serving_1_enable),
        .write      (serving_write[1]),
        .address    (serving_1_address),
        .write_data (beat_data),
        .read_data  (serving_1_data)
    );

    irc_sram_256x128 u_neighbor (
        .clk        (clk),
        .enable     (neighbor_enable),
        .write      (join_write),
        .address    (neighbor_address),
        .write_data (join_word),
        .read_data  (neighbor_data)
    );

endmodule
