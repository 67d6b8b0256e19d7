// ============================================================================
// irc_lane_fetch.v
// Lane weight prefetch from the active bank
// ============================================================================

// A tag is {bank, bundle[2:0], port[4:0]} of the weight it travels with.
module irc_lane_fetch (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,
    input  wire        sample_valid,
    input  wire        sample_first,
    input  wire        sample_bank,
    input  wire        sample_restart,
    input  wire [63:0] read_data_a,
    input  wire [63:0] read_data_b,
    output wire        read_enable,
    output wire [7:0]  read_address,
    output reg         active_bank,
    output wire        head_valid,
    output wire [63:0] head_weight,
    output wire [8:0]  head_tag
);

    // ------------------------------------------------------------------------
    // State
    // ------------------------------------------------------------------------

    reg  [4:0]  fetch_port;
    reg  [7:0]  fetch_count;
    reg  [2:0]  fetch_bundle;
    reg  [4:0]  expect_port;
    reg  [7:0]  expect_count;
    reg  [2:0]  expect_bundle;
    reg  [1:0]  slot_count;
    reg         read_pending;
    reg  [8:0]  read_tag;
    reg  [63:0] slot0_weight;
    reg  [8:0]  slot0_tag;
    reg  [63:0] slot1_weight;
    reg  [8:0]  slot1_tag;

    // ------------------------------------------------------------------------
    // Queue head
    // ------------------------------------------------------------------------

    // The read in flight is counted with the held slots, and its word is
    // taken straight from the memory output when no slot is held.
    wire        slot_held   = slot_count != 2'd0;
    wire [63:0] read_data   = read_tag[8] ? read_data_b : read_data_a;

    assign head_valid  = slot_held | read_pending;
    assign head_weight = slot_held ? slot0_weight : read_data;
    assign head_tag    = slot_held ? slot0_tag : read_tag;

    // Queue events
    wire fetch_at_expect = {fetch_bundle, fetch_count, fetch_port} == {expect_bundle, expect_count, expect_port};
    wire pop             = sample_valid & head_valid;
    wire underflow       = sample_valid & ~head_valid;
    wire skip            = underflow & fetch_at_expect;
    wire bank_change     = sample_bank != active_bank;
    wire flush           = bank_change | sample_restart;

    // Read request
    assign read_enable  = ~slot_count[1] & ~(slot_count[0] & read_pending);
    assign read_address = {fetch_bundle, fetch_port};

    // Occupancy after this edge
    wire [1:0] slot_kept    = slot_count + {1'b0, read_pending} - {1'b0, pop};
    wire       pending_kept = read_enable & ~skip;

    // ------------------------------------------------------------------------
    // Occupancy and active bank
    // ------------------------------------------------------------------------

    // A sample that finds no weight breaks the idle cycles owed after a
    // flush. When it takes the position of the read in flight, that read is
    // dropped and the fetch skips a position, so a stream that does not
    // pause is back in step after two flagged samples.
    always @(posedge clk) begin
        if (!rst_n) begin
            slot_count   <= 2'd0;
            read_pending <= 1'b0;
            active_bank  <= 1'b0;
        end else begin
            active_bank <= sample_bank;
            if (flush) begin
                slot_count   <= 2'd0;
                read_pending <= 1'b0;
            end else begin
                slot_count   <= slot_kept;
                read_pending <= pending_kept;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Position steps
    // ------------------------------------------------------------------------

    // 144 subcarriers a bundle, 6 bundles, wrap after subcarrier 863
    wire [5:0] fetch_port_sum     = {1'b0, fetch_port} + {4'd0, skip, ~skip};
    wire       fetch_port_wrap    = fetch_port_sum[5];
    wire       fetch_count_last   = fetch_count == 8'd143;
    wire       fetch_bundle_last  = fetch_bundle == 3'd5;
    wire       fetch_bundle_end   = fetch_port_wrap & fetch_count_last;
    wire [4:0] fetch_port_step    = fetch_port_sum[4:0];
    wire [7:0] fetch_count_step   = fetch_count_last ? 8'd0 : fetch_count + 8'd1;
    wire [2:0] fetch_bundle_step  = fetch_bundle_last ? 3'd0 : fetch_bundle + 3'd1;

    wire       expect_port_last   = expect_port == 5'd31;
    wire       expect_count_last  = expect_count == 8'd143;
    wire       expect_bundle_last = expect_bundle == 3'd5;
    wire       expect_bundle_end  = expect_port_last & expect_count_last;
    wire [4:0] expect_port_step   = expect_port + 5'd1;
    wire [7:0] expect_count_step  = expect_count_last ? 8'd0 : expect_count + 8'd1;
    wire [2:0] expect_bundle_step = expect_bundle_last ? 3'd0 : expect_bundle + 3'd1;

    // Expected position after this edge
    reg  [4:0] expect_port_next;
    reg  [7:0] expect_count_next;
    reg  [2:0] expect_bundle_next;

    always @(*) begin
        expect_port_next   = expect_port;
        expect_count_next  = expect_count;
        expect_bundle_next = expect_bundle;
        if (sample_valid & sample_first) begin
            expect_port_next   = 5'd1;
            expect_count_next  = 8'd0;
            expect_bundle_next = 3'd0;
        end else if (sample_valid) begin
            expect_port_next = expect_port_step;
            if (expect_port_last) begin
                expect_count_next = expect_count_step;
            end
            if (expect_bundle_end) begin
                expect_bundle_next = expect_bundle_step;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Expected and fetch positions
    // ------------------------------------------------------------------------

    // On a first sample the fetch position is set just past the weights
    // still queued, which then match ports 1 and up of subcarrier 0.
    wire [4:0] first_fetch_port = 5'd1 + {3'd0, slot_kept} + {4'd0, pending_kept} + {4'd0, skip};

    always @(posedge clk) begin
        if (!rst_n || sample_restart) begin
            expect_port   <= 5'd0;
            expect_count  <= 8'd0;
            expect_bundle <= 3'd0;
            fetch_port    <= 5'd0;
            fetch_count   <= 8'd0;
            fetch_bundle  <= 3'd0;
        end else begin
            expect_port   <= expect_port_next;
            expect_count  <= expect_count_next;
            expect_bundle <= expect_bundle_next;
            if (bank_change) begin
                fetch_port   <= expect_port_next;
                fetch_count  <= expect_count_next;
                fetch_bundle <= expect_bundle_next;
            end else if (sample_valid & sample_first) begin
                fetch_port   <= first_fetch_port;
                fetch_count  <= 8'd0;
                fetch_bundle <= 3'd0;
            end else if (read_enable) begin
                fetch_port <= fetch_port_step;
                if (fetch_port_wrap) begin
                    fetch_count <= fetch_count_step;
                end
                if (fetch_bundle_end) begin
                    fetch_bundle <= fetch_bundle_step;
                end
            end
        end
    end

    // ------------------------------------------------------------------------
    // Tag of the read in flight
    // ------------------------------------------------------------------------

    always @(posedge clk) begin
        read_tag <= {active_bank, fetch_bundle, fetch_port};
    end

    // ------------------------------------------------------------------------
    // Weight slots
    // ------------------------------------------------------------------------

    wire slot0_load = (slot_count == 2'd0 & read_pending & ~pop)
                    | (slot_count == 2'd1 & read_pending & pop)
                    | (slot_count == 2'd2 & pop);
    wire slot1_load = slot_count == 2'd1 & read_pending & ~pop;
    wire slot0_clk;
    wire slot1_clk;

    irc_clock_gate u_slot0_gate (
        .clk       (clk),
        .enable    (slot0_load),
        .scan_en   (scan_en),
        .gated_clk (slot0_clk)
    );

    irc_clock_gate u_slot1_gate (
        .clk       (clk),
        .enable    (slot1_load),
        .scan_en   (scan_en),
        .gated_clk (slot1_clk)
    );

    always @(posedge slot0_clk) begin
        if (slot_count == 2'd2) begin
            slot0_weight <= slot1_weight;
            slot0_tag    <= slot1_tag;
        end else begin
            slot0_weight <= read_data;
            slot0_tag    <= read_tag;
        end
    end

    always @(posedge slot1_clk) begin
        slot1_weight <= read_data;
        slot1_tag    <= read_tag;
    end

endmodule
