// =============================================================================
// scan_shift_tb.sv           Shift through every scan chain of the netlist
// =============================================================================

`timescale 1ns/1ps

module scan_shift_tb;

    localparam int CHAINS = 11;
    localparam int CYCLES = 8192;
    localparam int STROBE = 5;
    localparam int HIGH   = 20;
    localparam int PERIOD = 40;

    // -------------------------------------------------------------------------
    // Chip in shift mode
    // -------------------------------------------------------------------------

    logic        tester_clock = 1'b0;
    logic [7:0]  adc0_data    = '0;
    logic [7:0]  adc1_data    = '0;
    logic        spi_mosi     = 1'b0;
    logic        host_stall   = 1'b0;
    wire  [13:0] dac_data;
    wire  [7:0]  host_data;
    wire         dac_clk;
    wire         host_clk;
    wire         host_valid;
    wire         spi_miso;

    // One tester source drives all four clock pins. rst_n stays high, since
    // in test mode it drives every asynchronous reset directly.
    logic reset_pin = 1'b1;

    grackler dut (
        .clk         (tester_clock),
        .adc0_clk    (tester_clock),
        .adc1_clk    (tester_clock),
        .spi_sclk    (tester_clock),
        .rst_n       (reset_pin),
        .sync        (1'b0),
        .test_mode   (1'b1),
        .scan_enable (1'b1),
        .adc0_frame  (1'b0),
        .adc0_data   (adc0_data),
        .adc1_frame  (1'b0),
        .adc1_data   (adc1_data),
        .spi_cs_n    (1'b1),
        .spi_mosi    (spi_mosi),
        .spi_miso    (spi_miso),
        .dac_clk     (dac_clk),
        .dac_data    (dac_data),
        .host_clk    (host_clk),
        .host_data   (host_data),
        .host_valid  (host_valid),
        .host_stall  (host_stall)
    );

    // -------------------------------------------------------------------------
    // Scan pins of each chain
    // -------------------------------------------------------------------------

    function automatic string clock_name(int chain);
        case (chain)
            8:       return "clk_adc0";
            9:       return "clk_adc1";
            10:      return "clk_spi";
            default: return "clk_core";
        endcase
    endfunction

    function automatic string input_name(int chain);
        case (chain)
            8:       return "adc1_data[0]";
            9:       return "adc1_data[1]";
            10:      return "spi_mosi";
            default: return $sformatf("adc0_data[%0d]", chain);
        endcase
    endfunction

    function automatic string output_name(int chain);
        return chain == 10 ? "spi_miso" : $sformatf("dac_data[%0d]", chain);
    endfunction

    task automatic drive(int chain, bit value);
        case (chain)
            8:       adc1_data[0] = value;
            9:       adc1_data[1] = value;
            10:      spi_mosi = value;
            default: adc0_data[chain] = value;
        endcase
    endtask

    function automatic bit observe(int chain);
        return chain == 10 ? spi_miso : dac_data[chain];
    endfunction

    // -------------------------------------------------------------------------
    // Shift
    // -------------------------------------------------------------------------

    // Fixed arrays, because Verilator 5.046 gives every queue of an array
    // of queues the same contents
    int length [CHAINS];
    int cycles;
    bit sent [CHAINS][CYCLES];
    bit seen [CHAINS][CYCLES];

    // Numbers are padded here, because a width on %s pads on the right in
    // this simulator
    function automatic string right(int value, int width);
        string text;
        text = value < 0 ? "none" : $sformatf("%0d", value);
        while (text.len() < width)
            text = {" ", text};
        return text;
    endfunction

    // The latency at which the last 64 strobes match the pattern, or -1
    function automatic int found_latency(int chain);
        for (int latency = 0; latency <= cycles - 64; latency++) begin
            bit match = 1'b1;
            for (int cycle = cycles - 64; cycle < cycles; cycle++)
                if (seen[chain][cycle] != sent[chain][cycle - latency])
                    match = 1'b0;
            if (match)
                return latency;
        end
        return -1;
    endfunction

    // Shift mode holds no removal check from rst_n, so the pin must be high
    // at every shift edge
    always @(posedge tester_clock)
        if (reset_pin !== 1'b1)
            $fatal(1, "scan_shift: FAIL, rst_n is low at a shift edge");

    initial begin
        int longest;
        int failures;
        int reset_low;
        longest  = 0;
        failures = 0;
        if (!$value$plusargs("reset_low=%d", reset_low))
            reset_low = -1;

        for (int chain = 0; chain < CHAINS; chain++) begin
            string key;
            int    value;
            key = $sformatf("length%0d=%%d", chain);
            if (!$value$plusargs(key, value) || value < 1)
                $fatal(1, "scan_shift: no length for chain %0d", chain);
            length[chain] = value;
            longest = value > longest ? value : longest;
        end

        // Every chain is filled with the pattern and then flushed through
        // at least 64 more bits.
        cycles = 2 * longest + 64;
        if (cycles > CYCLES)
            $fatal(1, "scan_shift: a chain of %0d flops is longer than this bench allows", longest);

        // Inputs change and outputs are strobed while the clocks are low,
        // as on the tester. A falling-edge flop at the head of a chain then
        // holds its bit for one full period like every other flop.
        //
        // host_stall takes a new random value with every bit. Shift mode
        // holds no timing on the path from host_stall to the D pin of the
        // host port's stall register (constraints/shift.sdc), because that
        // register takes its scan input while scan_enable is high. A chain
        // that shifts the pattern unchanged while host_stall toggles is the
        // bench's evidence for that exception.
        for (int cycle = 0; cycle < cycles; cycle++) begin
            #(STROBE);
            host_stall = 1'($urandom);
            if (cycle == reset_low)
                reset_pin = 1'b0;
            for (int chain = 0; chain < CHAINS; chain++) begin
                bit value;
                value = 1'($urandom);
                seen[chain][cycle] = observe(chain);
                sent[chain][cycle] = value;
                drive(chain, value);
            end
            #(PERIOD / 4 - STROBE) tester_clock = 1'b1;
            #(HIGH)                tester_clock = 1'b0;
            #(PERIOD / 4);
        end

        // ---------------------------------------------------------------------
        // Results
        // ---------------------------------------------------------------------

        $display("%-6s %-9s %-13s %-12s %s %s  %s", "chain", "clock", "scan in", "scan out",
                 " flops", " latency", "result");
        for (int chain = 0; chain < CHAINS; chain++) begin
            int errors;
            int latency;
            errors = 0;
            for (int cycle = length[chain]; cycle < cycles; cycle++)
                if (seen[chain][cycle] != sent[chain][cycle - length[chain]])
                    errors++;
            latency = errors == 0 ? length[chain] : found_latency(chain);
            if (errors != 0)
                failures++;
            $display("%-6s %-9s %-13s %-12s %s %s  %s", $sformatf("%0d", chain), clock_name(chain),
                     input_name(chain), output_name(chain), right(length[chain], 6), right(latency, 8),
                     errors == 0 ? "PASS" : $sformatf("FAIL (%0d of %0d bits wrong)", errors,
                                                      cycles - length[chain]));
        end

        if (failures != 0)
            $fatal(1, "scan_shift: FAIL, %0d of %0d chains", failures, CHAINS);
        $display("scan_shift: PASS, %0d chains over %0d shift cycles", CHAINS, cycles);
        $finish;
    end

endmodule
