// ============================================================================
// irc_collector.v
// Lane result collector and north layer port
// ============================================================================

module irc_collector (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,

    input  wire        lane_valid,
    input  wire [63:0] lane_0_data,
    input  wire [63:0] lane_1_data,
    input  wire [63:0] lane_2_data,
    input  wire [63:0] lane_3_data,
    input  wire        subcarrier_zero_done,

    output reg         layer_valid,
    input  wire        layer_ready,
    output reg  [63:0] layer_data,
    output reg         layer_first,

    output reg  [1:0]  entries_released
);

    // ------------------------------------------------------------------------
    // Pointers
    // ------------------------------------------------------------------------
    reg [1:0] head;
    reg [1:0] tail;
    reg [2:0] count;
    reg [1:0] beat;
    reg [3:0] entry_first;
    reg       first_pending;

    wire full    = count == 3'd4;
    wire store   = lane_valid & ~full;
    wire drop    = lane_valid & full;
    wire ready   = count != 3'd0;
    wire advance = ~layer_valid | layer_ready;
    wire send    = advance & ready;
    wire pop     = send & (beat == 2'd3);

    // ------------------------------------------------------------------------
    // Entries (edge 9)
    // ------------------------------------------------------------------------
    wire [255:0] entry_word [0:3];

    genvar entry;
    generate
        for (entry = 0; entry < 4; entry = entry + 1) begin : entries
            wire    entry_clk;
            reg [255:0] word;

            irc_clock_gate u_gate (
                .clk       (clk),
                .enable    (store & (tail == entry)),
                .scan_en   (scan_en),
                .gated_clk (entry_clk)
            );

            always @(posedge entry_clk) begin
                word <= {lane_3_data, lane_2_data, lane_1_data, lane_0_data};
            end

            assign entry_word[entry] = word;
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Subcarrier 0 marks
    // ------------------------------------------------------------------------
    // The mark is set when port 31 of subcarrier 0 is broadcast and taken by
    // the next lane result, which is that subcarrier's.
    always @(posedge clk) begin
        if (!rst_n) begin
            first_pending <= 1'b0;
            entry_first   <= 4'd0;
        end else begin
            if (subcarrier_zero_done)
                first_pending <= 1'b1;
            else if (lane_valid)
                first_pending <= 1'b0;

            if (store)
                entry_first[tail] <= first_pending;
        end
    end

    // ------------------------------------------------------------------------
    // Pointers and occupancy
    // ------------------------------------------------------------------------
    always @(posedge clk) begin
        if (!rst_n) begin
            head  <= 2'd0;
            tail  <= 2'd0;
            count <= 3'd0;
            beat  <= 2'd0;
        end else begin
            if (store)
                tail <= tail + 2'd1;

            if (send)
                beat <= beat + 2'd1;

            if (pop)
                head <= head + 2'd1;

            count <= count + {2'd0, store} - {2'd0, pop};
        end
    end

    // Released slots reach the credit count a cycle later
    always @(posedge clk) begin
        if (!rst_n)
            entries_released <= 2'd0;
        else
            entries_released <= {1'b0, pop} + {1'b0, drop};
    end

    // ------------------------------------------------------------------------
    // North port register (edges 10 to 13)
    // ------------------------------------------------------------------------
    wire [255:0] head_word = entry_word[head];
    wire         north_clk;

    irc_clock_gate u_north_gate (
        .clk       (clk),
        .enable    (send),
        .scan_en   (scan_en),
        .gated_clk (north_clk)
    );

    always @(posedge north_clk) begin
        case (beat)
            2'd0:    layer_data <= head_word[63:0];
            2'd1:    layer_data <= head_word[127:64];
            2'd2:    layer_data <= head_word[191:128];
            default: layer_data <= head_word[255:192];
        endcase
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            layer_valid <= 1'b0;
            layer_first <= 1'b0;
        end else if (advance) begin
            layer_valid <= ready;
            layer_first <= ready & (beat == 2'd0) & entry_first[head];
        end
    end

endmodule
