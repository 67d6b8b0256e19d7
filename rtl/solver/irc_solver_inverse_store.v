// ============================================================================
// irc_solver_inverse_store.v
// Inverse stores of bundles 0-2 and 3-5
// ============================================================================

module irc_solver_inverse_store (
    input  wire        clk,

    // Inverter port
    input  wire        inverter_enable,
    input  wire        inverter_write,
    input  wire        inverter_store,
    input  wire [7:0]  inverter_address,
    input  wire [47:0] inverter_write_data,

    // Weight engine port, reads only
    input  wire        weight_enable,
    input  wire        weight_store,
    input  wire [7:0]  weight_address,

    output wire [47:0] read_data
);

    wire       store_0_enable;
    wire       store_1_enable;
    wire [7:0] address;
    wire       store;

    assign store          = inverter_enable ? inverter_store : weight_store;
    assign address        = inverter_enable ? inverter_address : weight_address;
    assign store_0_enable = (inverter_enable || weight_enable) && !store;
    assign store_1_enable = (inverter_enable || weight_enable) && store;

    wire [63:0] store_0_data;
    wire [63:0] store_1_data;

    irc_sram_256x64 u_inverse_0 (
        .clk        (clk),
        .enable     (store_0_enable),
        .write      (inverter_write),
        .address    (address),
        .write_data ({16'd0, inverter_write_data}),
        .read_data  (store_0_data)
    );

    irc_sram_256x64 u_inverse_1 (
        .clk        (clk),
        .enable     (store_1_enable),
        .write      (inverter_write),
        .address    (address),
        .write_data ({16'd0, inverter_write_data}),
        .read_data  (store_1_data)
    );

    // Read data of the store addressed a cycle before
    reg read_store;

    always @(posedge clk) begin
        read_store <= store;
    end

    assign read_data = read_store ? store_1_data[47:0] : store_0_data[47:0];

endmodule
