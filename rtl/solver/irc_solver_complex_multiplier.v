// ============================================================================
// irc_solver_complex_multiplier.v
// Two-stage complex multiplier with conjugate controls
// ============================================================================

// Both operands are split into a signed upper part and an unsigned lower
// part, so the first stage holds sixteen short products and no product is
// wider than about 12 x 12. Conjugation is applied as a sign on whole
// products, which keeps an operand of -2^(N-1) exact.
module irc_solver_complex_multiplier #(
    parameter A_WIDTH = 24,
    parameter B_WIDTH = 24,
    parameter A_LOW   = 12,
    parameter B_LOW   = 12
) (
    input  wire                            clk,
    input  wire signed [A_WIDTH-1:0]       a_real,
    input  wire signed [A_WIDTH-1:0]       a_imag,
    input  wire signed [B_WIDTH-1:0]       b_real,
    input  wire signed [B_WIDTH-1:0]       b_imag,
    input  wire                            conjugate_a,
    input  wire                            conjugate_b,
    output reg  signed [A_WIDTH+B_WIDTH:0] product_real,
    output reg  signed [A_WIDTH+B_WIDTH:0] product_imag
);

    localparam A_HIGH     = A_WIDTH - A_LOW;
    localparam B_HIGH     = B_WIDTH - B_LOW;
    localparam FULL_WIDTH = A_WIDTH + B_WIDTH + 1;

    // ========================================================================
    // Operand parts
    // ========================================================================

    wire signed [A_LOW:0]    a_real_low;
    wire signed [A_LOW:0]    a_imag_low;
    wire signed [A_HIGH-1:0] a_real_high;
    wire signed [A_HIGH-1:0] a_imag_high;
    wire signed [B_LOW:0]    b_real_low;
    wire signed [B_LOW:0]    b_imag_low;
    wire signed [B_HIGH-1:0] b_real_high;
    wire signed [B_HIGH-1:0] b_imag_high;

    assign a_real_low  = $signed({1'b0, a_real[A_LOW-1:0]});
    assign a_imag_low  = $signed({1'b0, a_imag[A_LOW-1:0]});
    assign a_real_high = a_real[A_WIDTH-1:A_LOW];
    assign a_imag_high = a_imag[A_WIDTH-1:A_LOW];
    assign b_real_low  = $signed({1'b0, b_real[B_LOW-1:0]});
    assign b_imag_low  = $signed({1'b0, b_imag[B_LOW-1:0]});
    assign b_real_high = b_real[B_WIDTH-1:B_LOW];
    assign b_imag_high = b_imag[B_WIDTH-1:B_LOW];

    // ========================================================================
    // Stage 1: partial products
    // ========================================================================

    // Four parts of each of a.re b.re, a.im b.im, a.re b.im and a.im b.re
    reg signed [A_LOW+B_LOW+1:0]   real_real_low_low;
    reg signed [A_LOW+B_HIGH:0]    real_real_low_high;
    reg signed [A_HIGH+B_LOW:0]    real_real_high_low;
    reg signed [A_HIGH+B_HIGH-1:0] real_real_high_high;
    reg signed [A_LOW+B_LOW+1:0]   imag_imag_low_low;
    reg signed [A_LOW+B_HIGH:0]    imag_imag_low_high;
    reg signed [A_HIGH+B_LOW:0]    imag_imag_high_low;
    reg signed [A_HIGH+B_HIGH-1:0] imag_imag_high_high;
    reg signed [A_LOW+B_LOW+1:0]   real_imag_low_low;
    reg signed [A_LOW+B_HIGH:0]    real_imag_low_high;
    reg signed [A_HIGH+B_LOW:0]    real_imag_high_low;
    reg signed [A_HIGH+B_HIGH-1:0] real_imag_high_high;
    reg signed [A_LOW+B_LOW+1:0]   imag_real_low_low;
    reg signed [A_LOW+B_HIGH:0]    imag_real_low_high;
    reg signed [A_HIGH+B_LOW:0]    imag_real_high_low;
    reg signed [A_HIGH+B_HIGH-1:0] imag_real_high_high;
    reg                            negate_imag_imag;
    reg                            negate_real_imag;
    reg                            negate_imag_real;

    always @(posedge clk) begin
        real_real_low_low   <= a_real_low * b_real_low;
        real_real_low_high  <= a_real_low * b_real_high;
        real_real_high_low  <= a_real_high * b_real_low;
        real_real_high_high <= a_real_high * b_real_high;
        imag_imag_low_low   <= a_imag_low * b_imag_low;
        imag_imag_low_high  <= a_imag_low * b_imag_high;
        imag_imag_high_low  <= a_imag_high * b_imag_low;
        imag_imag_high_high <= a_imag_high * b_imag_high;
        real_imag_low_low   <= a_real_low * b_imag_low;
        real_imag_low_high  <= a_real_low * b_imag_high;
        real_imag_high_low  <= a_real_high * b_imag_low;
        real_imag_high_high <= a_real_high * b_imag_high;
        imag_real_low_low   <= a_imag_low * b_real_low;
        imag_real_low_high  <= a_imag_low * b_real_high;
        imag_real_high_low  <= a_imag_high * b_real_low;
        imag_real_high_high <= a_imag_high * b_real_high;
        negate_imag_imag    <= conjugate_a == conjugate_b;
        negate_real_imag    <= conjugate_b;
        negate_imag_real    <= conjugate_a;
    end

    // ========================================================================
    // Stage 2: signed sums
    // ========================================================================

    wire signed [FULL_WIDTH-1:0] real_real_low_low_wide;
    wire signed [FULL_WIDTH-1:0] real_real_low_high_wide;
    wire signed [FULL_WIDTH-1:0] real_real_high_low_wide;
    wire signed [FULL_WIDTH-1:0] real_real_high_high_wide;
    wire signed [FULL_WIDTH-1:0] imag_imag_low_low_wide;
    wire signed [FULL_WIDTH-1:0] imag_imag_low_high_wide;
    wire signed [FULL_WIDTH-1:0] imag_imag_high_low_wide;
    wire signed [FULL_WIDTH-1:0] imag_imag_high_high_wide;
    wire signed [FULL_WIDTH-1:0] real_imag_low_low_wide;
    wire signed [FULL_WIDTH-1:0] real_imag_low_high_wide;
    wire signed [FULL_WIDTH-1:0] real_imag_high_low_wide;
    wire signed [FULL_WIDTH-1:0] real_imag_high_high_wide;
    wire signed [FULL_WIDTH-1:0] imag_real_low_low_wide;
    wire signed [FULL_WIDTH-1:0] imag_real_low_high_wide;
    wire signed [FULL_WIDTH-1:0] imag_real_high_low_wide;
    wire signed [FULL_WIDTH-1:0] imag_real_high_high_wide;

    assign real_real_low_low_wide   = real_real_low_low;
    assign real_real_low_high_wide  = real_real_low_high <<< B_LOW;
    assign real_real_high_low_wide  = real_real_high_low <<< A_LOW;
    assign real_real_high_high_wide = real_real_high_high <<< (A_LOW + B_LOW);
    assign imag_imag_low_low_wide   = imag_imag_low_low;
    assign imag_imag_low_high_wide  = imag_imag_low_high <<< B_LOW;
    assign imag_imag_high_low_wide  = imag_imag_high_low <<< A_LOW;
    assign imag_imag_high_high_wide = imag_imag_high_high <<< (A_LOW + B_LOW);
    assign real_imag_low_low_wide   = real_imag_low_low;
    assign real_imag_low_high_wide  = real_imag_low_high <<< B_LOW;
    assign real_imag_high_low_wide  = real_imag_high_low <<< A_LOW;
    assign real_imag_high_high_wide = real_imag_high_high <<< (A_LOW + B_LOW);
    assign imag_real_low_low_wide   = imag_real_low_low;
    assign imag_real_low_high_wide  = imag_real_low_high <<< B_LOW;
    assign imag_real_high_low_wide  = imag_real_high_low <<< A_LOW;
    assign imag_real_high_high_wide = imag_real_high_high <<< (A_LOW + B_LOW);

    // Negation by inversion, with the carries of all four parts added as one constant
    wire [FULL_WIDTH-1:0] mask_imag_imag;
    wire [FULL_WIDTH-1:0] mask_real_imag;
    wire [FULL_WIDTH-1:0] mask_imag_real;
    wire [3:0]            carry_real;
    wire [3:0]            carry_imag;

    assign mask_imag_imag = {FULL_WIDTH{negate_imag_imag}};
    assign mask_real_imag = {FULL_WIDTH{negate_real_imag}};
    assign mask_imag_real = {FULL_WIDTH{negate_imag_real}};
    assign carry_real     = {1'b0, negate_imag_imag, 2'b00};
    assign carry_imag     = {1'b0, negate_real_imag, 2'b00} + {1'b0, negate_imag_real, 2'b00};

    always @(posedge clk) begin
        product_real <= real_real_low_low_wide
                      + real_real_low_high_wide
                      + real_real_high_low_wide
                      + real_real_high_high_wide
                      + (imag_imag_low_low_wide ^ mask_imag_imag)
                      + (imag_imag_low_high_wide ^ mask_imag_imag)
                      + (imag_imag_high_low_wide ^ mask_imag_imag)
                      + (imag_imag_high_high_wide ^ mask_imag_imag)
                      + carry_real;
        product_imag <= (real_imag_low_low_wide ^ mask_real_imag)
                      + (real_imag_low_high_wide ^ mask_real_imag)
                      + (real_imag_high_low_wide ^ mask_real_imag)
                      + (real_imag_high_high_wide ^ mask_real_imag)
                      + (imag_real_low_low_wide ^ mask_imag_real)
                      + (imag_real_low_high_wide ^ mask_imag_real)
                      + (imag_real_high_low_wide ^ mask_imag_real)
                      + (imag_real_high_high_wide ^ mask_imag_real)
                      + carry_imag;
    end

endmodule
