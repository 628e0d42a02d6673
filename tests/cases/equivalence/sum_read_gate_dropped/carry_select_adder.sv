// =============================================================================
// carry_select_adder.sv      Adder in 4-bit carry-select blocks
// =============================================================================

module carry_select_adder #(
    parameter int WIDTH = 64
) (
    input  logic [WIDTH-1:0] a,
    input  logic [WIDTH-1:0] b,
    input  logic             carry_in,
    output logic [WIDTH-1:0] sum
);

    localparam int BLOCK  = 4;
    localparam int BLOCKS = (WIDTH + BLOCK - 1) / BLOCK;
    localparam int LEVELS = (BLOCKS > 1) ? $clog2(BLOCKS) : 1;

    // Block carries and the levels of their prefix tree are kept, so that
    // synthesis cannot fold the adder back into one ripple chain.
    (* keep *) logic [BLOCKS-1:0] carries;
    (* keep *) logic [BLOCKS-1:0] block_generate;
    (* keep *) logic [BLOCKS-1:0] block_propagate;

    // -------------------------------------------------------------------------
    // Blocks
    // -------------------------------------------------------------------------

    // Position 0 of the prefix is the carry in, position k + 1 is block k
    assign block_generate[0]  = carry_in;
    assign block_propagate[0] = 1'b0;

    for (genvar k = 0; k < BLOCKS; k++) begin : g_block
        localparam int LOW  = k * BLOCK;
        localparam int SIZE = (WIDTH - LOW < BLOCK) ? WIDTH - LOW : BLOCK;

        logic [SIZE-1:0] sum_zero;
        logic [SIZE-1:0] sum_one;

        if (k < BLOCKS - 1) begin : g_select
            logic carry_zero;
            logic carry_one;

            assign {carry_zero, sum_zero} = {1'b0, a[LOW +: SIZE]} + {1'b0, b[LOW +: SIZE]};
            assign {carry_one, sum_one}   = {1'b0, a[LOW +: SIZE]} + {1'b0, b[LOW +: SIZE]} + (SIZE + 1)'(1);
            assign block_generate[k + 1]  = carry_zero;
            assign block_propagate[k + 1] = carry_one;
        end else begin : g_last
            assign sum_zero = a[LOW +: SIZE] + b[LOW +: SIZE];
            assign sum_one  = a[LOW +: SIZE] + b[LOW +: SIZE] + SIZE'(1);
        end

        assign sum[LOW +: SIZE] = carries[k] ? sum_one : sum_zero;
    end

    // -------------------------------------------------------------------------
    // Block carries
    // -------------------------------------------------------------------------

    // Kogge-Stone tree over the blocks. A block's carry out with a carry in
    // of 1 covers its carry out with 0, so it serves as the propagate.
    (* keep *) logic [BLOCKS-1:0] group_generate  [LEVELS + 1];
    logic [BLOCKS-1:0] group_propagate [LEVELS + 1];

    always_comb begin
        group_generate[0]  = block_generate;
        group_propagate[0] = block_propagate;
        for (int level = 1; level <= LEVELS; level++) begin
            for (int position = 0; position < BLOCKS; position++) begin
                if (position >= (1 << (level - 1))) begin
                    group_generate[level][position]  = group_generate[level - 1][position]
                        || (group_propagate[level - 1][position] && group_generate[level - 1][position - (1 << (level - 1))]);
                    group_propagate[level][position] = group_propagate[level - 1][position]
                        && group_propagate[level - 1][position - (1 << (level - 1))];
                end else begin
                    group_generate[level][position]  = group_generate[level - 1][position];
                    group_propagate[level][position] = group_propagate[level - 1][position];
                end
            end
        end
    end

    assign carries = group_generate[LEVELS];

endmodule
