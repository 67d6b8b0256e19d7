// ============================================================================
// irc_lane.v
// Combining lane partition
// ============================================================================

module irc_lane (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,
    input  wire [3:0]  scan_in,
    output wire [3:0]  scan_out,
    input  wire        sample_valid,
    input  wire [31:0] sample_data,
    input  wire        sample_first,
    input  wire [4:0]  sample_port,
    input  wire [2:0]  sample_bundle,
    input  wire        sample_bank,
    input  wire        sample_active,
    input  wire        sample_restart,
    input  wire        weight_write,
    input  wire        weight_bank,
    input  wire [7:0]  weight_address,
    input  wire [63:0] weight_data,
    output reg         layer_valid,
    output wire [63:0] layer_data,
    output reg         layer_error
);

    // Chains are stitched after synthesis
    assign scan_out = 4'd0;

    // ------------------------------------------------------------------------
    // Weight write port
    // ------------------------------------------------------------------------

    reg        write_valid;
    reg        write_bank;
    reg [7:0]  write_address;
    reg [63:0] write_data;
    wire       write_clk;

    irc_clock_gate u_write_gate (
        .clk       (clk),
        .enable    (weight_write),
        .scan_en   (scan_en),
        .gated_clk (write_clk)
    );

    always @(posedge clk) begin
        if (!rst_n) begin
            write_valid <= 1'b0;
        end else begin
            write_valid <= weight_write;
        end
    end

    always @(posedge write_clk) begin
        write_bank    <= weight_bank;
        write_address <= weight_address;
        write_data    <= weight_data;
    end

    // ------------------------------------------------------------------------
    // Weight prefetch
    // ------------------------------------------------------------------------

    wire        read_enable;
    wire [7:0]  read_address;
    wire        copy_read_enable;
    wire [7:0]  copy_read_address;
    wire        shadow_write;
    wire        active_bank;
    wire        head_valid;
    wire [63:0] head_weight;
    wire [8:0]  head_tag;
    wire [63:0] bank_a_data;
    wire [63:0] bank_b_data;

    irc_lane_fetch u_fetch (
        .clk               (clk),
        .rst_n             (rst_n),
        .scan_en           (scan_en),
        .sample_valid      (sample_valid),
        .sample_first      (sample_first),
        .sample_bank       (sample_bank),
        .sample_restart    (sample_restart),
        .shadow_write      (shadow_write),
        .write_address     (write_address),
        .read_data_a       (bank_a_data),
        .read_data_b       (bank_b_data),
        .read_enable       (read_enable),
        .read_address      (read_address),
        .copy_read_enable  (copy_read_enable),
        .copy_read_address (copy_read_address),
        .active_bank       (active_bank),
        .head_valid        (head_valid),
        .head_weight       (head_weight),
        .head_tag          (head_tag)
    );

    // ------------------------------------------------------------------------
    // Weight banks
    // ------------------------------------------------------------------------

    // Writes go only to the shadow bank. The copies of its words 0 and 1
    // are read in cycles without a write, so a bank never sees both.
    wire       write_drop     = write_valid & (write_bank == active_bank);
    wire       bank_a_write   = write_valid & ~write_bank & active_bank;
    wire       bank_b_write   = write_valid & write_bank & ~active_bank;
    wire       bank_a_read    = active_bank ? copy_read_enable : read_enable;
    wire       bank_b_read    = active_bank ? read_enable : copy_read_enable;
    wire       bank_a_enable  = bank_a_write | bank_a_read;
    wire       bank_b_enable  = bank_b_write | bank_b_read;

    assign shadow_write = bank_a_write | bank_b_write;

    wire [7:0] shadow_address = shadow_write ? write_address : copy_read_address;
    wire [7:0] bank_a_address = active_bank ? shadow_address : read_address;
    wire [7:0] bank_b_address = active_bank ? read_address : shadow_address;

    irc_sram_256x64 u_bank_a (
        .clk        (clk),
        .enable     (bank_a_enable),
        .write      (bank_a_write),
        .address    (bank_a_address),
        .write_data (write_data),
        .read_data  (bank_a_data)
    );

    irc_sram_256x64 u_bank_b (
        .clk        (clk),
        .enable     (bank_b_enable),
        .write      (bank_b_write),
        .address    (bank_b_address),
        .write_data (write_data),
        .read_data  (bank_b_data)
    );

    // ------------------------------------------------------------------------
    // Lane input register, edge 4
    // ------------------------------------------------------------------------

    reg        input_valid;
    reg [31:0] input_sample;
    reg [4:0]  input_port;
    reg [2:0]  input_bundle;
    reg        input_bank;
    reg [63:0] input_weight;
    reg        input_tag_valid;
    reg [8:0]  input_tag;
    wire       input_clk;

    irc_clock_gate u_input_gate (
        .clk       (clk),
        .enable    (sample_valid),
        .scan_en   (scan_en),
        .gated_clk (input_clk)
    );

    always @(posedge clk) begin
        if (!rst_n) begin
            input_valid <= 1'b0;
        end else begin
            input_valid <= sample_valid;
        end
    end

    // Without an active set, or without a fetched weight, the lane
    // multiplies by zero.
    wire weight_used = sample_active & head_valid;

    always @(posedge input_clk) begin
        input_sample    <= sample_data;
        input_port      <= sample_port;
        input_bundle    <= sample_bundle;
        input_bank      <= sample_bank;
        input_weight    <= weight_used ? head_weight : 64'd0;
        input_tag_valid <= head_valid;
        input_tag       <= head_tag;
    end

    // ------------------------------------------------------------------------
    // Pipeline control
    // ------------------------------------------------------------------------

    reg product_valid;
    reg product_load;
    reg product_last;
    reg sum_valid;
    reg sum_load;
    reg sum_last;
    reg accumulate_last;

    always @(posedge clk) begin
        if (!rst_n) begin
            product_valid   <= 1'b0;
            sum_valid       <= 1'b0;
            accumulate_last <= 1'b0;
            layer_valid     <= 1'b0;
        end else begin
            product_valid   <= input_valid;
            sum_valid       <= product_valid;
            accumulate_last <= sum_valid & sum_last;
            layer_valid     <= accumulate_last;
        end
    end

    always @(posedge clk) begin
        product_load <= input_port == 5'd0;
        product_last <= input_port == 5'd31;
        sum_load     <= product_load;
        sum_last     <= product_last;
    end

    // ------------------------------------------------------------------------
    // Prediction and write errors
    // ------------------------------------------------------------------------

    wire [8:0] sample_tag = {input_bank, input_bundle, input_port};
    wire       mismatch   = input_valid & (~input_tag_valid | (input_tag != sample_tag));

    always @(posedge clk) begin
        if (!rst_n) begin
            layer_error <= 1'b0;
        end else begin
            layer_error <= mismatch | write_drop;
        end
    end

    // ------------------------------------------------------------------------
    // Layer multiply-accumulate
    // ------------------------------------------------------------------------

    wire [15:0] even_i;
    wire [15:0] even_q;
    wire [15:0] odd_i;
    wire [15:0] odd_q;

    irc_lane_mac u_mac_even (
        .clk               (clk),
        .scan_en           (scan_en),
        .product_enable    (input_valid),
        .sum_enable        (product_valid),
        .accumulate_enable (sum_valid),
        .accumulate_load   (sum_valid & sum_load),
        .result_enable     (accumulate_last),
        .weight_i          (input_weight[15:0]),
        .weight_q          (input_weight[31:16]),
        .sample_i          (input_sample[15:0]),
        .sample_q          (input_sample[31:16]),
        .result_i          (even_i),
        .result_q          (even_q)
    );

    irc_lane_mac u_mac_odd (
        .clk               (clk),
        .scan_en           (scan_en),
        .product_enable    (input_valid),
        .sum_enable        (product_valid),
        .accumulate_enable (sum_valid),
        .accumulate_load   (sum_valid & sum_load),
        .result_enable     (accumulate_last),
        .weight_i          (input_weight[47:32]),
        .weight_q          (input_weight[63:48]),
        .sample_i          (input_sample[15:0]),
        .sample_q          (input_sample[31:16]),
        .result_i          (odd_i),
        .result_q          (odd_q)
    );

    // Layer word
    assign layer_data = {odd_q, odd_i, even_q, even_i};

endmodule
