// =============================================================================
// carry_save_multiplier.sv   Booth multiplier with carry-save output
// =============================================================================

// Signed a times signed b, returned as sum + carry modulo 2^WIDTH. The carry
// propagate add is left to the next stage, where it merges with the
// accumulate, because a full product and an accumulate do not fit one cycle
// with this library's adders. B_WIDTH must be even.

module carry_save_multiplier #(
    parameter int A_WIDTH = 16,
    parameter int B_WIDTH = 16,
    parameter int WIDTH   = A_WIDTH + B_WIDTH
) (
    input  logic [A_WIDTH-1:0] a,
    input  logic [B_WIDTH-1:0] b,
    output logic [WIDTH-1:0]   sum,
    output logic [WIDTH-1:0]   carry
);

    localparam int DIGITS = B_WIDTH / 2;
    localparam int ROWS   = DIGITS + 1;

    function automatic int rows_after(input int rows);
        return 2 * (rows / 3) + rows % 3;
    endfunction

    function automatic int rows_at(input int level);
        int rows;
        rows = ROWS;
        for (int step = 0; step < level; step++) begin
            rows = rows_after(rows);
        end
        return rows;
    endfunction

    function automatic int level_count();
        int rows;
        int count;
        rows  = ROWS;
        count = 0;
        while (rows > 2) begin
            rows  = rows_after(rows);
            count = count + 1;
        end
        return count;
    endfunction

    localparam int LEVELS = level_count();

    // -------------------------------------------------------------------------
    // Radix-4 Booth rows
    // -------------------------------------------------------------------------

    // Sign extension is replaced by prefix bits (~s s s on the first row, 1 ~s
    // on the others), and each row's negate bit sits in the free bits below
    // the next row. The rows then sum to a * b + 2^(A_WIDTH + B_WIDTH), so a
    // larger WIDTH gets ones from that bit up, which cancel the excess.
    logic [B_WIDTH:0] b_padded;
    logic [WIDTH-1:0] partial [ROWS];

    assign b_padded = {b, 1'b0};

    always_comb begin
        logic             low;
        logic             middle;
        logic             high;
        logic             single;
        logic             double;
        logic [A_WIDTH:0] multiple;
        logic [A_WIDTH:0] row;
        logic             negate_previous;

        negate_previous = 1'b0;

        for (int digit = 0; digit < DIGITS; digit++) begin
            low    = b_padded[2 * digit];
            middle = b_padded[2 * digit + 1];
            high   = b_padded[2 * digit + 2];
            single = middle ^ low;
            double = (high && !middle && !low) || (!high && middle && low);

            if (double) begin
                multiple = {a, 1'b0};
            end else if (single) begin
                multiple = {a[A_WIDTH-1], a};
            end else begin
                multiple = '0;
            end

            row = high ? ~multiple : multiple;

            partial[digit] = '0;
            partial[digit][2 * digit +: A_WIDTH] = row[A_WIDTH-1:0];

            if (digit == 0) begin
                partial[digit][A_WIDTH +: 3] = {!row[A_WIDTH], row[A_WIDTH], row[A_WIDTH]};
                for (int bit_index = A_WIDTH + B_WIDTH; bit_index < WIDTH; bit_index++) begin
                    partial[digit][bit_index] = 1'b1;
                end
            end else begin
                partial[digit][2 * digit + A_WIDTH +: 2] = {1'b1, !row[A_WIDTH]};
                partial[digit][2 * digit - 2] = negate_previous;
            end

            negate_previous = high;
        end

        partial[DIGITS] = '0;
        partial[DIGITS][2 * DIGITS - 2] = negate_previous;
    end

    // -------------------------------------------------------------------------
    // Carry-save tree of 3:2 counters
    // -------------------------------------------------------------------------

    for (genvar level = 0; level < LEVELS; level++) begin : levels

        localparam int IN     = rows_at(level);
        localparam int OUT    = rows_after(IN);
        localparam int GROUPS = IN / 3;

        wire [WIDTH-1:0] rows_in  [IN];
        wire [WIDTH-1:0] rows_out [OUT];

        for (genvar row = 0; row < IN; row++) begin : inputs
            if (level == 0) begin : first
                assign rows_in[row] = partial[row];
            end else begin : later
                assign rows_in[row] = levels[level-1].rows_out[row];
            end
        end

        for (genvar group = 0; group < GROUPS; group++) begin : counters
            wire [WIDTH-1:0] x = rows_in[3 * group];
            wire [WIDTH-1:0] y = rows_in[3 * group + 1];
            wire [WIDTH-1:0] z = rows_in[3 * group + 2];

            assign rows_out[2 * group]     = x ^ y ^ z;
            assign rows_out[2 * group + 1] = ((x & y) | (x & z) | (y & z)) << 1;
        end

        for (genvar row = 3 * GROUPS; row < IN; row++) begin : passes
            assign rows_out[row - GROUPS] = rows_in[row];
        end

    end

    assign sum   = levels[LEVELS-1].rows_out[0];
    assign carry = levels[LEVELS-1].rows_out[1];

endmodule
