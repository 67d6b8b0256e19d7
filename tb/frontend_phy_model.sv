// ============================================================================
// frontend_phy_model.sv
// Behavioral model of the front-end PHY
// ============================================================================

module frontend_phy (
    input  logic        clk,
    input  logic        rst_n,
    output logic        rx_valid,
    output logic        rx_first,
    output logic [31:0] rx_data,
    input  logic        rx_credit,
    output logic        link_up
);

    timeunit 1ns;
    timeprecision 1ps;

    import tb_phy_pkg::*;

    // Buffer entries hold symbol * SYMBOL_SAMPLES + position
    int buffer [BUFFER_DEPTH];
    int read_pointer     = 0;
    int write_pointer    = 0;
    int credits          = 0;
    int reset_cycles     = 0;
    int link_down_cycles = 0;
    int span_start       = -1;

    always @(posedge clk) begin
        int  entry;
        int  position;
        bit  link;
        bit  in_reset;

        link     = link_control;
        in_reset = (rst_n !== 1'b1);

        // --------------------------------------------------------------------
        // Credit rules
        // --------------------------------------------------------------------

        // The capture and credit registers take a few cycles to see a reset
        // or a link loss, so only credits after that grace are counted.
        reset_cycles     = in_reset ? reset_cycles + 1 : 0;
        link_down_cycles = (link_up === 1'b1) ? 0 : link_down_cycles + 1;
        if (rx_credit === 1'b1 && reset_cycles > 2) begin
            credits_in_reset++;
        end
        if (rx_credit === 1'b1 && link_down_cycles > 4) begin
            credits_link_down++;
        end

        // --------------------------------------------------------------------
        // Send side
        // --------------------------------------------------------------------

        rx_valid <= 1'b0;
        rx_first <= 1'b0;

        if (in_reset || !link) begin
            credits       = 0;
            read_pointer  = 0;
            write_pointer = 0;
            buffer_level  = 0;
            span_start    = -1;
        end else begin
            if (rx_credit === 1'b1) begin
                credits++;
            end

            if (buffer_level > 0 && (credits > 0 || creditless_sends > 0)) begin
                if (credits > 0) begin
                    credits--;
                end else begin
                    creditless_sends--;
                    creditless_sent++;
                end

                entry        = buffer[read_pointer];
                read_pointer = (read_pointer + 1) % BUFFER_DEPTH;
                buffer_level--;
                position     = entry % SYMBOL_SAMPLES;

                rx_valid <= 1'b1;
                rx_first <= (position == 0);
                rx_data  <= samples[entry];

                samples_sent++;
                sent_symbol   = entry / SYMBOL_SAMPLES;
                sent_position = position;

                if (position == 0) begin
                    span_start = cycle;
                    symbol_start_cycles.push_back(cycle);
                end
                if (position == SYMBOL_SAMPLES - 1 && span_start >= 0) begin
                    symbol_spans.push_back(cycle - span_start + 1);
                    span_start = -1;
                end
                if (record_subcarriers && position % PORTS == PORTS - 1) begin
                    subcarrier_end_cycles.push_back(cycle);
                end
            end
        end

        // --------------------------------------------------------------------
        // Link side
        // --------------------------------------------------------------------

        if (!link) begin
            stream_active = 1'b0;
        end

        if (stream_request && link) begin
            stream_request  = 1'b0;
            stream_active   = 1'b1;
            stream_symbol   = stream_request_symbol;
            stream_position = stream_request_position;
        end

        // Samples that arrive during a reset are lost with the buffer
        if (stream_active) begin
            if (!in_reset) begin
                if (buffer_level == BUFFER_DEPTH) begin
                    overflow_count++;
                    fail("PHY receive buffer overflow");
                end else begin
                    buffer[write_pointer] = stream_symbol * SYMBOL_SAMPLES + stream_position;
                    write_pointer         = (write_pointer + 1) % BUFFER_DEPTH;
                    buffer_level++;
                    if (buffer_level > buffer_peak) begin
                        buffer_peak = buffer_level;
                    end
                end
            end

            stream_position++;
            if (stream_position == SYMBOL_SAMPLES) begin
                stream_active = 1'b0;
                streams_finished++;
            end
        end

        link_up <= link;
    end

endmodule
