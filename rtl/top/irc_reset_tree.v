// ============================================================================
// irc_reset_tree.v
// Equal-depth core reset branches
// ============================================================================

// Every branch has exactly two register stages, so the lanes, the solver, the
// PHY and the top units leave reset in the same cycle. Synthesis must keep the
// branches apart even though their registers hold equal values.
module irc_reset_tree (
    input  wire clk,
    input  wire rst_n_in,
    output wire lanes_low_rst_n,
    output wire lanes_high_rst_n,
    output wire solver_rst_n,
    output wire phy_rst_n,
    output wire top_rst_n
);

    // ------------------------------------------------------------------------
    // Branch registers
    // ------------------------------------------------------------------------
    reg lanes_low_stage1;
    reg lanes_low_stage2;
    reg lanes_high_stage1;
    reg lanes_high_stage2;
    reg solver_stage1;
    reg solver_stage2;
    reg phy_stage1;
    reg phy_stage2;
    reg top_stage1;
    reg top_stage2;

    // Lanes 0 and 1
    always @(posedge clk) begin
        lanes_low_stage1 <= rst_n_in;
        lanes_low_stage2 <= lanes_low_stage1;
    end

    // Lanes 2 and 3
    always @(posedge clk) begin
        lanes_high_stage1 <= rst_n_in;
        lanes_high_stage2 <= lanes_high_stage1;
    end

    // Solver
    always @(posedge clk) begin
        solver_stage1 <= rst_n_in;
        solver_stage2 <= solver_stage1;
    end

    // PHY
    always @(posedge clk) begin
        phy_stage1 <= rst_n_in;
        phy_stage2 <= phy_stage1;
    end

    // Top units
    always @(posedge clk) begin
        top_stage1 <= rst_n_in;
        top_stage2 <= top_stage1;
    end

    assign lanes_low_rst_n  = lanes_low_stage2;
    assign lanes_high_rst_n = lanes_high_stage2;
    assign solver_rst_n     = solver_stage2;
    assign phy_rst_n        = phy_stage2;
    assign top_rst_n        = top_stage2;

endmodule
