// ============================================================================
// irc_slot_timer.v
// Slot timer, weight-set cutoff and symbol counter
// ============================================================================

module irc_slot_timer (
    input  wire        clk,
    input  wire        rst_n,

    input  wire        slot_strobe,
    input  wire        symbol_strobe,
    input  wire [23:0] slot_period,
    input  wire [23:0] cutoff_lead,

    input  wire        set_done,
    input  wire        flip_applied,
    input  wire        active_bank,
    output reg         set_cutoff,
    output reg         set_bank,
    output reg         flip_pending,

    output reg         set_incomplete,
    output reg  [15:0] symbol_count
);

    // ------------------------------------------------------------------------
    // Strobe input registers
    // ------------------------------------------------------------------------
    reg slot_strobe_seen;
    reg symbol_strobe_seen;
    reg set_done_seen;

    always @(posedge clk) begin
        if (!rst_n) begin
            slot_strobe_seen   <= 1'b0;
            symbol_strobe_seen <= 1'b0;
            set_done_seen      <= 1'b0;
        end else begin
            slot_strobe_seen   <= slot_strobe;
            symbol_strobe_seen <= symbol_strobe;
            set_done_seen      <= set_done;
        end
    end

    // ------------------------------------------------------------------------
    // Slot count
    // ------------------------------------------------------------------------
    // The count ends at four rather than zero because the strobe register,
    // the load, cutoff and set_cutoff take four cycles, so set_cutoff rises
    // exactly SLOT_PERIOD - CUTOFF_LEAD cycles after the strobe at the pin.
    reg [25:0] cutoff_span;
    reg        cutoff_soon;
    reg        running;
    reg        cutoff;
    reg [23:0] countdown;
    reg        countdown_end;

    always @(posedge clk) begin
        cutoff_span <= {2'b00, slot_period} - {2'b00, cutoff_lead};
        cutoff_soon <= cutoff_span[25] | (cutoff_span[24:0] <= 25'd4);
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            running       <= 1'b0;
            cutoff        <= 1'b0;
            countdown     <= 24'd0;
            countdown_end <= 1'b0;
        end else if (slot_strobe_seen) begin
            running       <= 1'b1;
            cutoff        <= 1'b0;
            countdown     <= cutoff_span[23:0];
            countdown_end <= cutoff_soon;
        end else if (running & ~cutoff) begin
            if (countdown_end) begin
                cutoff <= 1'b1;
            end else begin
                countdown     <= countdown - 24'd1;
                countdown_end <= countdown == 24'd5;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Flip request and set handshake
    // ------------------------------------------------------------------------
    always @(posedge clk) begin
        if (!rst_n) begin
            flip_pending   <= 1'b0;
            set_incomplete <= 1'b0;
            set_cutoff     <= 1'b0;
            set_bank       <= 1'b1;
        end else begin
            set_incomplete <= slot_strobe_seen & cutoff & ~set_done_seen;
            set_cutoff     <= cutoff & ~flip_pending & ~slot_strobe_seen;
            set_bank       <= ~active_bank;

            if (slot_strobe_seen & set_done_seen)
                flip_pending <= 1'b1;
            else if (flip_applied)
                flip_pending <= 1'b0;
        end
    end

    // ------------------------------------------------------------------------
    // Symbol counter
    // ------------------------------------------------------------------------
    always @(posedge clk) begin
        if (!rst_n)
            symbol_count <= 16'd0;
        else if (slot_strobe_seen)
            symbol_count <= {15'd0, symbol_strobe_seen};
        else if (symbol_strobe_seen & (symbol_count != 16'hFFFF))
            symbol_count <= symbol_count + 16'd1;
    end

endmodule
