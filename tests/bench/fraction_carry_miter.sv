// =============================================================================
// fraction_carry_miter.sv    Lane fraction carry with one sum bit forced
// =============================================================================

module fraction_carry_miter #(
    parameter int FORCED_BIT = 3
) (
    input  logic [15:0] a,
    input  logic [15:0] b,
    output logic        differ
);

    logic [43:0] product_sum;
    logic [43:0] product_carry;
    logic [11:0] forced_sum;
    logic        fraction_carry;
    logic        forced_carry;

    carry_save_multiplier #(
        .A_WIDTH (16),
        .B_WIDTH (16),
        .WIDTH   (44)
    ) u_multiplier (
        .a     (a),
        .b     (b),
        .sum   (product_sum),
        .carry (product_carry)
    );

    always_comb begin
        forced_sum             = product_sum[11:0];
        forced_sum[FORCED_BIT] = 1'b1;
    end

    assign fraction_carry = 1'(({1'b0, product_sum[11:0]} + {1'b0, product_carry[11:0]}) >> 12);
    assign forced_carry   = 1'(({1'b0, forced_sum} + {1'b0, product_carry[11:0]}) >> 12);
    assign differ         = fraction_carry ^ forced_carry;

endmodule
