// ============================================================================
// irc_ingress.v
// PHY capture, credit return and sample broadcast
// ============================================================================

module irc_ingress (
    input  wire        clk,
    input  wire        rst_n,

    input  wire        phy_rx_valid,
    input  wire        phy_rx_first,
    input  wire [31:0] phy_rx_data,
    input  wire        phy_link_up,
    output reg         phy_rx_credit,

    input  wire [1:0]  entries_released,
    input  wire        flip_pending,
    output wire        flip_applied,

    output reg         sample_valid,
    output reg  [31:0] sample_data,
    output reg         sample_first,
    output reg  [4:0]  sample_port,
    output reg  [2:0]  sample_bundle,
    output reg         sample_bank,
    output reg         sample_active,
    output reg         sample_restart,
    output reg         subcarrier_zero_done,

    output reg         active_bank,
    output reg         set_active,
    output wire        link_up,
    output reg         creditless_sample,
    output reg         link_drop_ended_symbol
);

    // ------------------------------------------------------------------------
    // Constants
    // ------------------------------------------------------------------------
    localparam [1:0]  SEEK            = 2'd0;
    localparam [1:0]  SYMBOL          = 2'd1;
    localparam [1:0]  BETWEEN         = 2'd2;
    localparam [1:0]  DOWN            = 2'd3;

    localparam [14:0] SYMBOL_SAMPLES  = 15'd27648;
    localparam [8:0]  COLLECTOR_SLOTS = 9'd128;
    localparam [3:0]  REFETCH_CYCLES  = 4'd8;
    localparam [7:0]  LAST_SUBCARRIER = 8'd143;
    localparam [2:0]  LAST_BUNDLE     = 3'd5;

    // ------------------------------------------------------------------------
    // Capture registers at the PHY face (edge 1)
    // ------------------------------------------------------------------------
    // These flops have no reset and no gate in front, because the PHY leaves
    // only about 326 ps of the cycle. The reset acts in the logic behind them.
    reg        capture_valid;
    reg        capture_first;
    reg [31:0] capture_data;
    reg        capture_link;

    always @(posedge clk) begin
        capture_valid <= phy_rx_valid;
        capture_first <= phy_rx_first;
        capture_data  <= phy_rx_data;
        capture_link  <= phy_link_up;
    end

    assign link_up = capture_link;

    // ------------------------------------------------------------------------
    // State
    // ------------------------------------------------------------------------
    reg [1:0]  state;
    reg [4:0]  port;
    reg [7:0]  subcarrier_in_bundle;
    reg [2:0]  bundle;
    reg        at_start;
    reg        at_port_last;
    reg        at_bundle_end;
    reg        at_last;
    reg        in_first_subcarrier;
    reg [7:0]  outstanding;
    reg        has_credit;
    reg [8:0]  reserved;
    reg [8:0]  drop_release;
    reg [14:0] symbol_left;
    reg        symbol_closed;
    reg [3:0]  refetch_wait;
    reg        credit_counted;

    // ------------------------------------------------------------------------
    // Sample decisions
    // ------------------------------------------------------------------------
    wire sample_in     = capture_valid & capture_link;
    wire seeking       = state == SEEK;
    wire in_symbol     = state == SYMBOL;
    wire take          = sample_in & (~seeking | capture_first);
    wire discard       = sample_in & seeking & ~capture_first;
    wire take_without  = take & ~has_credit;
    wire discard_with  = discard & has_credit;
    wire link_drop     = (state != DOWN) & ~capture_link;

    wire symbol_end    = take & at_last;
    wire symbol_start  = take & ~in_symbol;

    // ------------------------------------------------------------------------
    // Bank flip
    // ------------------------------------------------------------------------
    // Outside a symbol the flip applies at once, also in the cycle of a first
    // sample, which then carries the new bank. The lanes hold both banks'
    // first weights at a symbol start, so that sample needs no refetch.
    wire flip_now   = flip_pending & (~in_symbol | symbol_end | link_drop);
    wire flip_start = flip_now & symbol_start;

    assign flip_applied = flip_now;

    // ------------------------------------------------------------------------
    // Credit return
    // ------------------------------------------------------------------------
    // Outside a symbol no credit goes out while a flip waits, since the flip
    // then takes effect at once and restarts the refetch wait.
    wire slots_free  = reserved < COLLECTOR_SLOTS;
    wire symbol_open = seeking | ~symbol_closed;
    wire flip_hold   = flip_pending & ~in_symbol;
    wire issue       = capture_link & (state != DOWN) & (refetch_wait == 4'd0)
                     & ~flip_hold & slots_free & symbol_open;

    // ------------------------------------------------------------------------
    // Slot accounting
    // ------------------------------------------------------------------------
    // A link drop releases the lost credits and the partial subcarrier one
    // cycle later, which is harmless because no credit is returned meanwhile.
    // The late credit decision only selects among sums formed beforehand.
    wire [8:0] partial_samples  = in_symbol ? {4'd0, port} : 9'd0;
    wire [8:0] lost_credits     = {1'b0, outstanding} + {8'd0, phy_rx_credit} + {8'd0, credit_counted};
    wire [8:0] drain_release    = {2'd0, entries_released, 5'd0};
    wire [8:0] reserved_base    = reserved - drain_release - drop_release - {8'd0, discard_with};
    wire [8:0] reserved_one     = reserved_base + 9'd1;
    wire [8:0] reserved_two     = reserved_base + 9'd2;
    wire [7:0] outstanding_add  = outstanding + {7'd0, credit_counted};
    wire [7:0] outstanding_next = outstanding_add - {7'd0, sample_in & has_credit};

    // ------------------------------------------------------------------------
    // Credit register and counters
    // ------------------------------------------------------------------------
    // outstanding follows the PHY's own count: a credit counts from the edge
    // at which the PHY sampled it, one cycle after rx_credit was driven.
    always @(posedge clk) begin
        if (!rst_n) begin
            phy_rx_credit  <= 1'b0;
            credit_counted <= 1'b0;
            outstanding    <= 8'd0;
            has_credit     <= 1'b0;
            reserved       <= 9'd0;
            drop_release   <= 9'd0;
        end else begin
            phy_rx_credit  <= issue;
            credit_counted <= phy_rx_credit & capture_link;

            if (issue & take_without)
                reserved <= reserved_two;
            else if (issue | take_without)
                reserved <= reserved_one;
            else
                reserved <= reserved_base;

            if (link_drop)
                drop_release <= lost_credits + partial_samples;
            else
                drop_release <= 9'd0;

            if (~capture_link) begin
                outstanding <= 8'd0;
                has_credit  <= 1'b0;
            end else begin
                outstanding <= outstanding_next;
                has_credit  <= outstanding_next != 8'd0;
            end
        end
    end

    // Credits still to return for the symbol. The sums are formed from the
    // register alone and the late credit decision only selects one of them.
    // A credit can go out with the last sample only after samples without
    // credit, and then it is the next symbol's.
    wire [14:0] left_less_one = symbol_left - 15'd1;
    wire [14:0] left_less_two = symbol_left - 15'd2;
    wire [14:0] left_more_one = symbol_left + 15'd1;

    wire        left_one      = symbol_left == 15'd1;
    wire        left_two      = symbol_left == 15'd2;

    always @(posedge clk) begin
        if (!rst_n | link_drop) begin
            symbol_left   <= SYMBOL_SAMPLES;
            symbol_closed <= 1'b0;
        end else if (symbol_end) begin
            symbol_left   <= SYMBOL_SAMPLES - {14'd0, issue};
            symbol_closed <= 1'b0;
        end else if (discard_with & ~issue) begin
            symbol_left   <= left_more_one;
            symbol_closed <= 1'b0;
        end else if (issue & take_without) begin
            symbol_left   <= left_less_two;
            symbol_closed <= left_two;
        end else if ((issue | take_without) & ~discard_with) begin
            symbol_left   <= left_less_one;
            symbol_closed <= left_one;
        end
    end

    // Refetch wait after a symbol end, flip or restart
    always @(posedge clk) begin
        if (!rst_n)
            refetch_wait <= REFETCH_CYCLES;
        else if (symbol_end | flip_now | link_drop)
            refetch_wait <= REFETCH_CYCLES;
        else if (refetch_wait != 4'd0)
            refetch_wait <= refetch_wait - 4'd1;
    end

    // ------------------------------------------------------------------------
    // Ingress state
    // ------------------------------------------------------------------------
    always @(posedge clk) begin
        if (!rst_n)
            state <= SEEK;
        else if (link_drop)
            state <= DOWN;
        else if ((state == DOWN) & capture_link)
            state <= SEEK;
        else if (symbol_end)
            state <= BETWEEN;
        else if (symbol_start)
            state <= SYMBOL;
    end

    // ------------------------------------------------------------------------
    // Position counters
    // ------------------------------------------------------------------------
    // The position flags are registered, so each is set from the position
    // one sample before it holds.
    wire next_port_last  = port == 5'd30;
    wire next_bundle_end = next_port_last & (subcarrier_in_bundle == LAST_SUBCARRIER);
    wire next_last       = next_bundle_end & (bundle == LAST_BUNDLE);

    always @(posedge clk) begin
        if (!rst_n | link_drop) begin
            port                 <= 5'd0;
            subcarrier_in_bundle <= 8'd0;
            bundle               <= 3'd0;
            at_start             <= 1'b1;
            at_port_last         <= 1'b0;
            at_bundle_end        <= 1'b0;
            at_last              <= 1'b0;
            in_first_subcarrier  <= 1'b1;
        end else if (take) begin
            port          <= port + 5'd1;
            at_start      <= at_last;
            at_port_last  <= next_port_last;
            at_bundle_end <= next_bundle_end;
            at_last       <= next_last;

            if (at_bundle_end)
                subcarrier_in_bundle <= 8'd0;
            else if (at_port_last)
                subcarrier_in_bundle <= subcarrier_in_bundle + 8'd1;

            if (at_last)
                bundle <= 3'd0;
            else if (at_bundle_end)
                bundle <= bundle + 3'd1;

            if (at_last)
                in_first_subcarrier <= 1'b1;
            else if (at_port_last)
                in_first_subcarrier <= 1'b0;
        end
    end

    // ------------------------------------------------------------------------
    // Active bank
    // ------------------------------------------------------------------------
    always @(posedge clk) begin
        if (!rst_n) begin
            active_bank <= 1'b0;
            set_active  <= 1'b0;
        end else if (flip_now) begin
            active_bank <= ~active_bank;
            set_active  <= 1'b1;
        end
    end

    // ------------------------------------------------------------------------
    // Broadcast register (edge 2)
    // ------------------------------------------------------------------------
    always @(posedge clk) begin
        if (!rst_n) begin
            sample_valid         <= 1'b0;
            sample_first         <= 1'b0;
            sample_bank          <= 1'b0;
            sample_active        <= 1'b0;
            sample_restart       <= 1'b0;
            subcarrier_zero_done <= 1'b0;
        end else begin
            sample_valid         <= take;
            sample_first         <= take & at_start;
            sample_bank          <= active_bank ^ flip_start;
            sample_active        <= set_active | flip_start;
            sample_restart       <= link_drop;
            subcarrier_zero_done <= take & at_port_last & in_first_subcarrier;
        end
    end

    always @(posedge clk) begin
        sample_data   <= capture_data;
        sample_port   <= port;
        sample_bundle <= bundle;
    end

    // ------------------------------------------------------------------------
    // Status pulses
    // ------------------------------------------------------------------------
    always @(posedge clk) begin
        if (!rst_n) begin
            creditless_sample      <= 1'b0;
            link_drop_ended_symbol <= 1'b0;
        end else begin
            creditless_sample      <= take_without;
            link_drop_ended_symbol <= link_drop & in_symbol;
        end
    end

endmodule
