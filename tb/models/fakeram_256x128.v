// ============================================================================
// fakeram_256x128.v
// Corrected 256 x 128 SRAM model for simulation
// ============================================================================

// A write replaces the word, where the kit's model ORs it into the old one.
// An unknown address or write enable spoils the whole array, as in the kit.
module fakeram_256x128 (
    input  wire         clk,
    input  wire         ce_in,
    input  wire         we_in,
    input  wire [7:0]   addr_in,
    input  wire [127:0] wd_in,
    output reg  [127:0] rd_out
);

    reg [127:0] memory [0:255];

    integer index;

    always @(posedge clk) begin
        if (ce_in) begin
            if (^{we_in, addr_in} === 1'bx) begin
                for (index = 0; index < 256; index = index + 1) begin
                    memory[index] <= {128{1'bx}};
                end
                rd_out <= {128{1'bx}};
            end else begin
                if (we_in) begin
                    memory[addr_in] <= wd_in;
                end
                rd_out <= memory[addr_in];
            end
        end
    end

endmodule
