// ============================================================================
// tb_phy_pkg.sv
// PHY sample symbols and link controls of the testbench
// ============================================================================

package tb_phy_pkg;

    timeunit 1ns;
    timeprecision 1ps;

    // ========================================================================
    // Sizes
    // ========================================================================

    localparam int SYMBOL_SAMPLES = 27648;
    localparam int SYMBOLS        = 3;
    localparam int PORTS          = 32;
    localparam int BUFFER_DEPTH   = 16384;

    // ========================================================================
    // Shared state
    // ========================================================================

    // Sample store, symbol s at s * SYMBOL_SAMPLES
    logic [31:0] samples [0:SYMBOLS*SYMBOL_SAMPLES-1];

    // Core clock count, advanced just before each rising edge of clk
    int cycle       = 0;

    // Failure reporting
    int error_count = 0;
    int error_limit = 1;

    // Link controls, written by the bench at the falling edge
    bit link_control            = 1'b1;
    bit stream_request          = 1'b0;
    int stream_request_symbol   = 0;
    int stream_request_position = 0;
    int creditless_sends        = 0;

    // Link side
    bit stream_active    = 1'b0;
    int stream_symbol    = 0;
    int stream_position  = 0;
    int streams_finished = 0;

    // Receive buffer
    int buffer_level   = 0;
    int buffer_peak    = 0;
    int overflow_count = 0;

    // Pin observations
    int samples_sent       = 0;
    int creditless_sent    = 0;
    int sent_symbol        = -1;
    int sent_position      = -1;
    bit record_subcarriers = 1'b0;
    int credits_in_reset   = 0;
    int credits_link_down  = 0;
    int symbol_spans          [$];
    int symbol_start_cycles   [$];
    int subcarrier_end_cycles [$];

    // ========================================================================
    // Functions
    // ========================================================================

    function automatic void fail(string message);
        error_count++;
        $display("[cycle %0d] check failed: %s", cycle, message);
        if (error_count >= error_limit) begin
            $display("BENCH FAIL");
            $error("%s", message);
            $finish;
        end
    endfunction

    function automatic bit file_exists(string name);
        int handle;
        handle = $fopen(name, "r");
        if (handle == 0) begin
            return 1'b0;
        end
        $fclose(handle);
        return 1'b1;
    endfunction

    function automatic void load_symbols();
        string name;
        for (int symbol = 0; symbol < SYMBOLS; symbol++) begin
            name = $sformatf("tests/cases/sym/sym_%0d.hex", symbol);
            if (!file_exists(name)) begin
                fail({"missing sample file ", name});
            end
            $readmemh(name, samples, symbol * SYMBOL_SAMPLES, (symbol + 1) * SYMBOL_SAMPLES - 1);
        end
    endfunction

    function automatic void start_stream(int symbol, int position);
        stream_request          = 1'b1;
        stream_request_symbol   = symbol;
        stream_request_position = position;
    endfunction

endpackage
