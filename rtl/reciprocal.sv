// =============================================================================
// reciprocal.sv              Restoring division of 2^46 - 1
// =============================================================================

module reciprocal (
    input  logic        clk,
    input  logic        scan_enable,
    input  logic        load,
    input  logic        iterate,
    input  logic [23:0] divisor,
    output logic [22:0] quotient
);

    logic [23:0] divisor_q;
    logic [23:0] remainder;
    logic [24:0] trial;
    logic [23:0] difference;
    logic        subtracts;

    // The dividend is all ones, so every step shifts in a one
    assign trial      = {remainder, 1'b1};
    assign subtracts  = (trial >= {1'b0, divisor_q});
    assign difference = 24'(trial - {1'b0, divisor_q});

    // Register clocks, the load taking precedence over an iteration
    logic divisor_clk;
    logic remainder_clk;
    logic quotient_clk;

    clock_gate u_divisor_gate (
        .clk         (clk),
        .enable      (load),
        .test_enable (scan_enable),
        .gclk        (divisor_clk)
    );

    clock_gate u_remainder_gate (
        .clk         (clk),
        .enable      (load || iterate),
        .test_enable (scan_enable),
        .gclk        (remainder_clk)
    );

    clock_gate u_quotient_gate (
        .clk         (clk),
        .enable      (iterate && !load),
        .test_enable (scan_enable),
        .gclk        (quotient_clk)
    );

    always_ff @(posedge divisor_clk) begin
        divisor_q <= divisor;
    end

    // The upper 23 dividend bits give no quotient bits for a divisor of at
    // least 2^23 and leave 2^23 - 1 as the remainder.
    always_ff @(posedge remainder_clk) begin
        if (load) begin
            remainder <= 24'h7F_FFFF;
        end else begin
            remainder <= subtracts ? difference : trial[23:0];
        end
    end

    always_ff @(posedge quotient_clk) begin
        quotient <= {quotient[21:0], subtracts};
    end

endmodule
