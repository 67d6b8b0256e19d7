// ============================================================================
// irc_solver_divider.v
// Iterative reciprocal of a Schur complement
// ============================================================================

// Restoring division of 2^32 by the divisor, one quotient bit a cycle. A
// divisor of 512 or less (zero and negative ones included) gives a quotient
// of 2^23 or more, which saturates at once.
module irc_solver_divider (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        start,
    input  wire [23:0] divisor,
    output reg         done,
    output reg  [23:0] quotient
);

    localparam [23:0] QUOTIENT_LIMIT = 24'h7FFFFF;
    localparam [24:0] FIRST_REMAINDER = 25'd512;

    reg        running;
    reg [4:0]  count;
    reg [23:0] divisor_held;
    reg [24:0] remainder;

    // Trial subtraction
    wire [25:0] trial;
    wire        fits;

    assign trial = {remainder, 1'b0} - {2'b00, divisor_held};
    assign fits  = !trial[25];

    // Saturation test
    wire saturating;

    assign saturating = $signed(divisor) <= $signed(24'd512);

    // ========================================================================
    // Control
    // ========================================================================

    always @(posedge clk) begin
        if (!rst_n) begin
            running <= 1'b0;
            done    <= 1'b0;
            count   <= 5'd0;
        end else begin
            done <= 1'b0;
            if (start) begin
                running <= !saturating;
                done    <= saturating;
                count   <= 5'd23;
            end else if (running) begin
                count <= count - 5'd1;
                if (count == 5'd1) begin
                    running <= 1'b0;
                    done    <= 1'b1;
                end
            end
        end
    end

    // ========================================================================
    // Datapath
    // ========================================================================

    always @(posedge clk) begin
        if (start) begin
            divisor_held <= divisor;
            remainder    <= FIRST_REMAINDER;
            quotient     <= saturating ? QUOTIENT_LIMIT : 24'd0;
        end else if (running) begin
            remainder <= fits ? trial[24:0] : {remainder[23:0], 1'b0};
            quotient  <= {quotient[22:0], fits};
        end
    end

endmodule
