// ============================================================================
// frontend_phy_stub.v
// Front-end PHY ports for synthesis
// ============================================================================

module frontend_phy (
    input  wire        clk,
    input  wire        rst_n,
    output wire        rx_valid,
    output wire        rx_first,
    output wire [31:0] rx_data,
    input  wire        rx_credit,
    output wire        link_up
);

endmodule
