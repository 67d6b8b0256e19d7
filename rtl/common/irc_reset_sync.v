// ============================================================================
// irc_reset_sync.v
// Reset synchronizer for one clock domain
// ============================================================================

// The kit's scan flops have no asynchronous reset, so both edges of the
// reset are taken through two stages and the clock must run during reset.
module irc_reset_sync (
    input  wire clk,
    input  wire rst_n_in,
    output wire rst_n_out
);

    reg stage1;
    reg stage2;

    always @(posedge clk) begin
        stage1 <= rst_n_in;
        stage2 <= stage1;
    end

    assign rst_n_out = stage2;

endmodule
