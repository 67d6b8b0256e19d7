// ============================================================================
// irc_lane_fetch.v
// Lane weight prefetch and shadow bank copies
// ============================================================================

// A tag is {bank, bundle[2:0], port[4:0]} of the weight it travels with, and
// a position is {bundle[2:0], subcarrier in bundle[7:0], port[4:0]}.
module irc_lane_fetch (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,
    input  wire        sample_valid,
    input  wire        sample_first,
    input  wire        sample_bank,
    input  wire        sample_restart,
    input  wire        shadow_write,
    input  wire [7:0]  write_address,
    input  wire [63:0] read_data_a,
    input  wire [63:0] read_data_b,
    output wire        read_enable,
    output wire [7:0]  read_address,
    output wire        copy_read_enable,
    output wire [7:0]  copy_read_address,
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
    reg         expect_start;
    reg  [1:0]  slot_count;
    reg         read_pending;
    reg  [8:0]  read_tag;
    reg  [63:0] slot0_weight;
    reg  [8:0]  slot0_tag;
    reg  [63:0] slot1_weight;
    reg  [8:0]  slot1_tag;
    reg  [1:0]  copy_valid;
    reg         copy_pending;
    reg         copy_select;
    reg  [63:0] copy0_weight;
    reg  [63:0] copy1_weight;

    wire [15:0] fetch_position  = {fetch_bundle, fetch_count, fetch_port};
    wire [15:0] expect_position = {expect_bundle, expect_count, expect_port};

    // ------------------------------------------------------------------------
    // Shadow bank copies of words 0 and 1
    // ------------------------------------------------------------------------

    // The copies are read only in cycles without a write into the shadow
    // bank, and a write to either word drops its copy until it is read again.
    wire [63:0] shadow_data = active_bank ? read_data_a : read_data_b;
    wire        copy0_hit   = shadow_write & (write_address == 8'd0);
    wire        copy1_hit   = shadow_write & (write_address == 8'd1);
    wire        copy0_need  = ~copy_valid[0] & ~(copy_pending & ~copy_select);
    wire        copy1_need  = ~copy_valid[1] & ~(copy_pending & copy_select);
    wire        copy0_load  = copy_pending & ~copy_select;
    wire        copy1_load  = copy_pending & copy_select;

    assign copy_read_enable  = ~shadow_write & (copy0_need | copy1_need);
    assign copy_read_address = {7'd0, ~copy0_need};

    // ------------------------------------------------------------------------
    // Bank change
    // ------------------------------------------------------------------------

    // A flip while the lane waits at the symbol start takes the copies as
    // the queue, so the first sample can follow in the same cycle. Elsewhere
    // a flip refetches.
    wire bank_change = sample_bank != active_bank;
    wire copies_kept = copy_valid[0] & ~copy0_hit & copy_valid[1] & ~copy1_hit;
    wire swap        = bank_change & expect_start & copies_kept & ~sample_restart;
    wire flush       = (bank_change & ~swap) | sample_restart;

    // ------------------------------------------------------------------------
    // Queue head
    // ------------------------------------------------------------------------

    // The read in flight is counted with the held slots, and its word is
    // taken straight from the memory output when no slot is held.
    wire        slot_held    = slot_count != 2'd0;
    wire [63:0] read_data    = read_tag[8] ? read_data_b : read_data_a;
    wire        queue_valid  = slot_held | read_pending;
    wire [63:0] queue_weight = slot_held ? slot0_weight : read_data;
    wire [8:0]  queue_tag    = slot_held ? slot0_tag : read_tag;

    assign head_valid  = swap | queue_valid;
    assign head_weight = swap ? copy0_weight : queue_weight;
    assign head_tag    = swap ? {sample_bank, 8'd0} : queue_tag;

    // Read request
    assign read_enable  = ~slot_count[1] & ~(slot_count[0] & read_pending);
    assign read_address = {fetch_bundle, fetch_port};

    // ------------------------------------------------------------------------
    // Queue after this edge
    // ------------------------------------------------------------------------

    // Each outcome is formed from registers alone, for a cycle with a sample
    // and one without, and sample_valid selects between them last.
    wire       fetch_at_expect = fetch_position == expect_position;
    wire       skip            = ~queue_valid & fetch_at_expect;
    wire [1:0] slot_idle       = slot_count + {1'b0, read_pending};
    wire [1:0] slot_sample     = slot_idle - {1'b0, queue_valid};
    wire       pending_sample  = read_enable & ~skip;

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
            end else if (swap) begin
                slot_count   <= sample_valid ? 2'd1 : 2'd2;
                read_pending <= 1'b0;
            end else if (sample_valid) begin
                slot_count   <= slot_sample;
                read_pending <= pending_sample;
            end else begin
                slot_count   <= slot_idle;
                read_pending <= read_enable;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Position steps
    // ------------------------------------------------------------------------

    wire [15:0] fetch_one  = advance(fetch_position, 1'b0);
    wire [15:0] fetch_two  = advance(fetch_position, 1'b1);
    wire [15:0] expect_one = advance(expect_position, 1'b0);
    wire        expect_end = expect_position == {3'd5, 8'd143, 5'd31};

    // On a first sample the fetch position is set just past the weights
    // still queued, which then match ports 1 and up of subcarrier 0.
    wire [4:0]  first_fetch_port = 5'd1 + {3'd0, slot_sample} + {4'd0, pending_sample} + {4'd0, skip};
    wire [15:0] fetch_sample     = sample_first ? {11'd0, first_fetch_port}
                                 : read_enable  ? (skip ? fetch_two : fetch_one)
                                 : fetch_position;
    wire [15:0] fetch_idle       = read_enable ? fetch_one : fetch_position;
    wire [15:0] expect_sample    = sample_first ? 16'd1 : expect_one;
    wire [15:0] expect_next      = sample_valid ? expect_sample : expect_position;

    // ------------------------------------------------------------------------
    // Expected and fetch positions
    // ------------------------------------------------------------------------

    always @(posedge clk) begin
        if (!rst_n || sample_restart) begin
            expect_port   <= 5'd0;
            expect_count  <= 8'd0;
            expect_bundle <= 3'd0;
            expect_start  <= 1'b1;
            fetch_port    <= 5'd0;
            fetch_count   <= 8'd0;
            fetch_bundle  <= 3'd0;
        end else begin
            {expect_bundle, expect_count, expect_port} <= expect_next;
            if (sample_valid) begin
                expect_start <= ~sample_first & expect_end;
            end
            if (swap) begin
                {fetch_bundle, fetch_count, fetch_port} <= 16'd2;
            end else if (bank_change) begin
                {fetch_bundle, fetch_count, fetch_port} <= expect_next;
            end else if (sample_valid) begin
                {fetch_bundle, fetch_count, fetch_port} <= fetch_sample;
            end else begin
                {fetch_bundle, fetch_count, fetch_port} <= fetch_idle;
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

    wire slot0_idle_load   = slot_count == 2'd0 & read_pending;
    wire slot0_sample_load = (slot_count == 2'd1 & read_pending) | slot_count == 2'd2;
    wire slot0_load        = swap | (sample_valid ? slot0_sample_load : slot0_idle_load);
    wire slot1_load        = ~sample_valid & (swap | (slot_count == 2'd1 & read_pending));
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

    // A swap with a sample gives word 0 to that sample and queues word 1
    always @(posedge slot0_clk) begin
        if (swap & sample_valid) begin
            slot0_weight <= copy1_weight;
            slot0_tag    <= {sample_bank, 8'd1};
        end else if (swap) begin
            slot0_weight <= copy0_weight;
            slot0_tag    <= {sample_bank, 8'd0};
        end else if (slot_count == 2'd2) begin
            slot0_weight <= slot1_weight;
            slot0_tag    <= slot1_tag;
        end else begin
            slot0_weight <= read_data;
            slot0_tag    <= read_tag;
        end
    end

    always @(posedge slot1_clk) begin
        if (swap) begin
            slot1_weight <= copy1_weight;
            slot1_tag    <= {sample_bank, 8'd1};
        end else begin
            slot1_weight <= read_data;
            slot1_tag    <= read_tag;
        end
    end

    // ------------------------------------------------------------------------
    // Copy registers
    // ------------------------------------------------------------------------

    // A copy read in the cycle of a flip came from the bank that becomes
    // active, so it is not kept.
    always @(posedge clk) begin
        if (!rst_n) begin
            copy_valid   <= 2'b00;
            copy_pending <= 1'b0;
        end else begin
            copy_pending <= copy_read_enable & ~bank_change;
            if (bank_change) begin
                copy_valid <= 2'b00;
            end else begin
                copy_valid[0] <= (copy_valid[0] | copy0_load) & ~copy0_hit;
                copy_valid[1] <= (copy_valid[1] | copy1_load) & ~copy1_hit;
            end
        end
    end

    always @(posedge clk) begin
        if (copy_read_enable) begin
            copy_select <= copy_read_address[0];
        end
    end

    wire copy0_clk;
    wire copy1_clk;

    irc_clock_gate u_copy0_gate (
        .clk       (clk),
        .enable    (copy0_load),
        .scan_en   (scan_en),
        .gated_clk (copy0_clk)
    );

    irc_clock_gate u_copy1_gate (
        .clk       (clk),
        .enable    (copy1_load),
        .scan_en   (scan_en),
        .gated_clk (copy1_clk)
    );

    always @(posedge copy0_clk) begin
        copy0_weight <= shadow_data;
    end

    always @(posedge copy1_clk) begin
        copy1_weight <= shadow_data;
    end

    // ------------------------------------------------------------------------
    // Functions
    // ------------------------------------------------------------------------

    // One or two ports on, 144 subcarriers a bundle, 6 bundles, wrapping
    // after subcarrier 863
    function [15:0] advance;
        input [15:0] position;
        input        two;
        reg   [5:0]  port_sum;
        reg          count_last;
        reg          bundle_last;
        begin
            port_sum    = {1'b0, position[4:0]} + {4'd0, two, ~two};
            count_last  = position[12:5] == 8'd143;
            bundle_last = position[15:13] == 3'd5;
            advance     = position;
            advance[4:0] = port_sum[4:0];
            if (port_sum[5]) begin
                advance[12:5] = count_last ? 8'd0 : position[12:5] + 8'd1;
            end
            if (port_sum[5] & count_last) begin
                advance[15:13] = bundle_last ? 3'd0 : position[15:13] + 3'd1;
            end
        end
    endfunction

endmodule
