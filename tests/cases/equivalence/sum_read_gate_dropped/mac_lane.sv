// =============================================================================
// mac_lane.sv                Multiply-accumulate lane for two coils
// =============================================================================

module mac_lane (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        demod_reset,
    input  logic        scan_enable,
    input  logic        clock_enable,
    input  logic        tick_due,
    input  logic        tick,
    input  logic [31:0] coils,
    input  logic [31:0] broadcast_reference,
    input  logic        reference_load,
    input  logic        read_enable,
    input  logic [7:0]  read_address,
    input  logic        first_product,
    input  logic        operand_load,
    input  logic        product_load,
    input  logic        sum_read_load,
    input  logic        sum_load,
    input  logic        write_enable,
    input  logic [7:0]  write_address,
    input  logic        readout_load,
    output logic [31:0] readout_word
);

    // Lane clock for the port registers, and clocks for the coil and
    // reference registers that run only when these load, to keep the wide
    // tick and reference_load nets off their enables
    logic lane_clk;
    logic coil_clk;
    logic reference_clk;

    clock_gate u_gate (
        .clk         (clk),
        .enable      (clock_enable),
        .test_enable (scan_enable),
        .gclk        (lane_clk)
    );

    clock_gate u_coil_gate (
        .clk         (clk),
        .enable      (tick),
        .test_enable (scan_enable),
        .gclk        (coil_clk)
    );

    clock_gate u_reference_gate (
        .clk         (clk),
        .enable      (reference_load),
        .test_enable (scan_enable),
        .gclk        (reference_clk)
    );

    // Stage and readout clocks sit beside the lane gate on clk, never behind
    // it, so each enable repeats the lane enable. Outside their own loads the
    // stages hold, which keeps the multiplier and adder still.
    logic operand_clk;
    logic product_clk;
    logic sum_read_clk;
    logic sum_clk;
    logic write_data_clk;
    logic readout_clk;

    clock_gate u_operand_gate (
        .clk         (clk),
        .enable      (clock_enable && operand_load),
        .test_enable (scan_enable),
        .gclk        (operand_clk)
    );

    clock_gate u_product_gate (
        .clk         (clk),
        .enable      (clock_enable && product_load),
        .test_enable (scan_enable),
        .gclk        (product_clk)
    );

    clock_gate u_sum_read_gate (
        .clk         (clk),
        .enable      (clock_enable && sum_read_load),
        .test_enable (scan_enable),
        .gclk        (sum_read_clk)
    );

    clock_gate u_sum_gate (
        .clk         (clk),
        .enable      (clock_enable && sum_load),
        .test_enable (scan_enable),
        .gclk        (sum_clk)
    );

    clock_gate u_write_data_gate (
        .clk         (clk),
        .enable      (clock_enable && write_enable),
        .test_enable (scan_enable),
        .gclk        (write_data_clk)
    );

    clock_gate u_readout_gate (
        .clk         (clk),
        .enable      (clock_enable && readout_load),
        .test_enable (scan_enable),
        .gclk        (readout_clk)
    );

    // -------------------------------------------------------------------------
    // Coil and lane reference registers
    // -------------------------------------------------------------------------

    logic [15:0] coil_q [2];
    logic [31:0] lane_reference_q;

    always_ff @(posedge coil_clk) begin
        coil_q[0] <= coils[15:0];
        coil_q[1] <= coils[31:16];
    end

    always_ff @(posedge reference_clk) begin
        lane_reference_q <= broadcast_reference;
    end

    // -------------------------------------------------------------------------
    // Port A registers
    // -------------------------------------------------------------------------

    logic       read_enable_q;
    logic [7:0] read_address_q;

    always_ff @(posedge lane_clk or negedge rst_n) begin
        if (!rst_n) begin
            read_enable_q  <= 1'b0;
            read_address_q <= '0;
        end else begin
            read_enable_q  <= read_enable && !demod_reset;
            read_address_q <= demod_reset ? 8'd0 : read_address;
        end
    end

    // -------------------------------------------------------------------------
    // Operand registers
    // -------------------------------------------------------------------------

    // Address bits 1 and 0 of a step are its local coil and its part. The
    // operands are selected one edge early from the values that the coil and
    // reference registers take at that same edge, so a load there passes
    // straight through. The coil bypass follows the tick before the restart
    // drop, to keep the restart off this path. The two differ only for a step
    // multiplied in the cycle after a dropped tick, which needs ticks less
    // than 20 cycles apart after a TICK_OFFSET write.
    logic [15:0] coil_word;
    logic [15:0] coil_held;
    logic [31:0] reference_next;
    logic [15:0] coil_operand_q;
    logic [15:0] factor_operand_q;

    assign coil_word      = read_address_q[1] ? coils[31:16] : coils[15:0];
    assign coil_held      = read_address_q[1] ? coil_q[1] : coil_q[0];
    assign reference_next = reference_load ? broadcast_reference : lane_reference_q;

    always_ff @(posedge operand_clk) begin
        coil_operand_q   <= tick_due ? coil_word : coil_held;
        factor_operand_q <= read_address_q[0] ? reference_next[31:16] : reference_next[15:0];
    end

    // -------------------------------------------------------------------------
    // Multiply
    // -------------------------------------------------------------------------

    // The product is kept in carry-save form to 44 bits, 12 above the sum, so
    // that the sum can take bits 43:12 of old * 4096 + product. Only the
    // carry out of the 12 fraction bits is resolved here.
    logic [43:0] product_sum;
    logic [43:0] product_carry;
    logic        fraction_carry;
    logic [31:0] product_sum_q;
    logic [31:0] product_carry_q;
    logic        fraction_carry_q;

    carry_save_multiplier #(
        .A_WIDTH (16),
        .B_WIDTH (16),
        .WIDTH   (44)
    ) u_multiplier (
        .a     (coil_operand_q),
        .b     (factor_operand_q),
        .sum   (product_sum),
        .carry (product_carry)
    );

    // Carry out of the fraction bits
    assign fraction_carry = 1'(({1'b0, product_sum[11:0]} + {1'b0, product_carry[11:0]}) >> 12);

    always_ff @(posedge product_clk) begin
        product_sum_q    <= product_sum[43:12];
        product_carry_q  <= product_carry[43:12];
        fraction_carry_q <= fraction_carry;
    end

    // -------------------------------------------------------------------------
    // Accumulate
    // -------------------------------------------------------------------------

    // Old sum and the two product rows meet in one row of full adders, and
    // the fraction carry enters the final add as its carry in.
    logic [31:0] sum_read;
    logic [31:0] sum_read_q;
    logic        first_q;
    logic [31:0] old_sum;
    logic [31:0] merged_sum;
    logic [31:0] merged_carry;
    logic [31:0] new_sum;
    logic [31:0] sum_q;

    always_ff @(posedge sum_read_clk) begin
        sum_read_q <= sum_read;
    end

    always_ff @(posedge product_clk) begin
        first_q <= first_product;
    end

    assign old_sum      = first_q ? 32'd0 : sum_read_q;
    assign merged_sum   = old_sum ^ product_sum_q ^ product_carry_q;
    assign merged_carry = {(old_sum[30:0] & product_sum_q[30:0])
                         | (old_sum[30:0] & product_carry_q[30:0])
                         | (product_sum_q[30:0] & product_carry_q[30:0]), 1'b0};

    carry_select_adder #(
        .WIDTH (32)
    ) u_accumulator (
        .a        (merged_sum),
        .b        (merged_carry),
        .carry_in (fraction_carry_q),
        .sum      (new_sum)
    );

    always_ff @(posedge sum_clk) begin
        sum_q <= new_sum;
    end

    // -------------------------------------------------------------------------
    // Port B registers
    // -------------------------------------------------------------------------

    // The write registers sit at the macro's B pins, which puts the write four
    // cycles after the port A read of the same sum.
    logic        write_enable_q;
    logic [7:0]  write_address_q;
    logic [31:0] write_data_q;

    always_ff @(posedge lane_clk or negedge rst_n) begin
        if (!rst_n) begin
            write_enable_q  <= 1'b0;
            write_address_q <= '0;
        end else begin
            write_enable_q  <= write_enable && !demod_reset;
            write_address_q <= demod_reset ? 8'd0 : write_address;
        end
    end

    always_ff @(posedge write_data_clk) begin
        write_data_q <= sum_q;
    end

    // -------------------------------------------------------------------------
    // Sums
    // -------------------------------------------------------------------------

    // The macro clock is not gated, so that its pin stays on a tap net
    logic [31:0] unused_b_rdata;

    sram_2p_256x32 u_sums (
        .clk     (clk),
        .a_en    (read_enable_q),
        .a_we    (1'b0),
        .a_addr  (read_address_q),
        .a_wdata (32'd0),
        .a_rdata (sum_read),
        .b_en    (write_enable_q),
        .b_we    (1'b1),
        .b_addr  (write_address_q),
        .b_wdata (write_data_q),
        .b_rdata (unused_b_rdata)
    );

    // -------------------------------------------------------------------------
    // Readout register
    // -------------------------------------------------------------------------

    logic [31:0] readout_q;

    always_ff @(posedge readout_clk) begin
        readout_q <= sum_read_q;
    end

    assign readout_word = readout_q;

endmodule
