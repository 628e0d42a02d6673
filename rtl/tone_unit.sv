// =============================================================================
// tone_unit.sv               Phase accumulators, sine tables and DAC mixer
// =============================================================================

// Phase-accumulator synthesis from a stored sine table with a 16-bit level
// multiplier, as in Spielende Synthese (c't), section on the amplitude
// modulated signal generator, extended to a quarter-wave table and four tones.

module tone_unit #(
    parameter int LANES = 8
) (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         restart,
    input  logic         tick,
    input  logic         scan_enable,
    input  logic [2:0]   dac_phase,
    input  logic [127:0] tone_inc,
    input  logic [63:0]  tone_amp,
    input  logic         table_wr_valid,
    input  logic [9:0]   table_wr_index,
    input  logic [15:0]  table_wr_data,
    output logic         table_wr_done,
    output logic [13:0]  dac_sample,
    output logic [31:0]  reference
);

    // Six or seven lanes space the reads 6 cycles apart and need a 5-bit
    // schedule count. The rest of the unit does not depend on LANES.
    localparam int COILS_PER_LANE    = (16 + LANES - 1) / LANES;
    localparam int REFERENCE_SPACING = 2 * COILS_PER_LANE;
    localparam int COUNT_WIDTH       = (3 * REFERENCE_SPACING + 1 < 16) ? 4 : 5;

    localparam logic [COUNT_WIDTH-1:0] READ_TONE1   = COUNT_WIDTH'(REFERENCE_SPACING);
    localparam logic [COUNT_WIDTH-1:0] READ_TONE2   = COUNT_WIDTH'(2 * REFERENCE_SPACING);
    localparam logic [COUNT_WIDTH-1:0] READ_TONE3   = COUNT_WIDTH'(3 * REFERENCE_SPACING);
    localparam logic [COUNT_WIDTH-1:0] UPDATE_TONE0 = COUNT_WIDTH'(1);
    localparam logic [COUNT_WIDTH-1:0] UPDATE_TONE1 = COUNT_WIDTH'(REFERENCE_SPACING + 1);
    localparam logic [COUNT_WIDTH-1:0] UPDATE_TONE2 = COUNT_WIDTH'(2 * REFERENCE_SPACING + 1);
    localparam logic [COUNT_WIDTH-1:0] UPDATE_TONE3 = COUNT_WIDTH'(3 * REFERENCE_SPACING + 1);

    localparam logic signed [33:0] ROUNDING = 34'sd131072;

    logic [31:0] increment [4];
    logic [15:0] amplitude [4];

    for (genvar tone = 0; tone < 4; tone++) begin : tones
        assign increment[tone] = tone_inc[32 * tone +: 32];
        assign amplitude[tone] = tone_amp[16 * tone +: 16];
    end

    // Quarter-wave fold to {negate, index}
    function automatic logic [10:0] fold(input logic [11:0] phase, input logic cosine);
        logic [1:0] quadrant;
        quadrant = phase[11:10] + {1'b0, cosine};
        fold = {quadrant[1], quadrant[0] ? ~phase[9:0] : phase[9:0]};
    endfunction

    // -------------------------------------------------------------------------
    // Reference schedule
    // -------------------------------------------------------------------------

    // Tone t read at count 4t, stepped at 4t + 1
    logic [COUNT_WIDTH-1:0] reference_count_q;
    logic [COUNT_WIDTH-1:0] reference_count_onward;
    logic [COUNT_WIDTH-1:0] reference_count_next;
    logic [3:0]             update_select_onward;
    logic [3:0]             update_select_next;
    logic [3:0]             update_select_q;
    logic                   reference_read;
    logic                   reference_update;

    always_comb begin
        if (tick) begin
            reference_count_onward = COUNT_WIDTH'(1);
        end else if (reference_count_q == UPDATE_TONE3) begin
            reference_count_onward = '0;
        end else if (reference_count_q != '0) begin
            reference_count_onward = reference_count_q + COUNT_WIDTH'(1);
        end else begin
            reference_count_onward = '0;
        end
    end

    assign reference_count_next = restart ? '0 : reference_count_onward;

    // The tone of the next step is decoded a cycle ahead, one bit per tone.
    // The step value does not need the restart, since no step follows it.
    assign update_select_onward = {reference_count_onward == UPDATE_TONE3,
                                   reference_count_onward == UPDATE_TONE2,
                                   reference_count_onward == UPDATE_TONE1,
                                   reference_count_onward == UPDATE_TONE0};
    assign update_select_next   = restart ? 4'b0000 : update_select_onward;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            reference_count_q <= '0;
            update_select_q   <= 4'b0000;
        end else begin
            reference_count_q <= reference_count_next;
            update_select_q   <= update_select_next;
        end
    end

    assign reference_read = !restart
                         && (tick
                          || reference_count_q == READ_TONE1
                          || reference_count_q == READ_TONE2
                          || reference_count_q == READ_TONE3);

    assign reference_update = |update_select_q;

    // -------------------------------------------------------------------------
    // Delayed restart
    // -------------------------------------------------------------------------

    // The accumulators and the mixer sum are cleared one edge after the
    // restart, from this register, to keep several hundred loads off the
    // restart net. In the cycle between, only the reference phase and the DAC
    // sample read them, and both are forced to 0.
    logic restart_q;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            restart_q <= 1'b0;
        end else begin
            restart_q <= restart;
        end
    end

    // -------------------------------------------------------------------------
    // Reference accumulators
    // -------------------------------------------------------------------------

    // The four phases form a ring that turns by one tone after each read, so
    // the tone being read is always at the front and one adder serves all
    // four. The increments are taken at the tick, and the step of each tone
    // is registered the cycle before. Tone 0 steps right after the tick, so
    // its increment is taken straight from the register file.
    logic increment_clk;
    logic reference_clk;

    clock_gate u_increment_gate (
        .clk         (clk),
        .enable      (tick),
        .test_enable (scan_enable),
        .gclk        (increment_clk)
    );

    clock_gate u_reference_gate (
        .clk         (clk),
        .enable      (reference_update || restart_q),
        .test_enable (scan_enable),
        .gclk        (reference_clk)
    );

    logic [31:0] increment_q  [1:3];
    logic [31:0] step_next;
    logic [31:0] step;
    logic [33:0] phase_ring_q [4];
    logic [11:0] reference_phase;

    always_ff @(posedge increment_clk) begin
        for (int tone = 1; tone < 4; tone++) begin
            increment_q[tone] <= increment[tone];
        end
    end

    always_comb begin
        step_next = tick ? increment[0] : 32'd0;
        for (int tone = 1; tone < 4; tone++) begin
            step_next = step_next | (increment_q[tone] & {32{update_select_onward[tone]}});
        end
    end

    always_ff @(posedge clk) begin
        step <= step_next;
    end

    // Front phase plus 13 steps, as 8, 4 and 1 times the step, through two
    // rows of full adders
    logic [33:0] step_times8;
    logic [33:0] step_times4;
    logic [33:0] step_times1;
    logic [33:0] first_sum;
    logic [33:0] first_carry;
    logic [33:0] second_sum;
    logic [33:0] second_carry;
    logic [33:0] stepped_phase;

    assign step_times8  = {step[30:0], 3'b000};
    assign step_times4  = {step, 2'b00};
    assign step_times1  = {2'b00, step};
    assign first_sum    = phase_ring_q[0] ^ step_times8 ^ step_times4;
    assign first_carry  = {(phase_ring_q[0][32:0] & step_times8[32:0])
                         | (phase_ring_q[0][32:0] & step_times4[32:0])
                         | (step_times8[32:0] & step_times4[32:0]), 1'b0};
    assign second_sum   = first_sum ^ first_carry ^ step_times1;
    assign second_carry = {(first_sum[32:0] & first_carry[32:0])
                         | (first_sum[32:0] & step_times1[32:0])
                         | (first_carry[32:0] & step_times1[32:0]), 1'b0};

    carry_select_adder #(
        .WIDTH (34)
    ) u_phase_adder (
        .a        (second_sum),
        .b        (second_carry),
        .carry_in (1'b0),
        .sum      (stepped_phase)
    );

    always_ff @(posedge reference_clk or negedge rst_n) begin
        if (!rst_n) begin
            for (int position = 0; position < 4; position++) begin
                phase_ring_q[position] <= '0;
            end
        end else if (restart_q) begin
            for (int position = 0; position < 4; position++) begin
                phase_ring_q[position] <= '0;
            end
        end else begin
            phase_ring_q[0] <= phase_ring_q[1];
            phase_ring_q[1] <= phase_ring_q[2];
            phase_ring_q[2] <= phase_ring_q[3];
            phase_ring_q[3] <= stepped_phase;
        end
    end

    assign reference_phase = restart_q ? 12'd0 : phase_ring_q[0][33:22];

    // -------------------------------------------------------------------------
    // Excitation accumulators
    // -------------------------------------------------------------------------

    logic step_clk;
    logic dac_step;

    assign dac_step = dac_phase == 3'd0 && !restart;

    // The divider is 0 in the cycle after a restart, so the step there
    // starts every phase from 0.
    clock_gate u_step_gate (
        .clk         (clk),
        .enable      (dac_phase == 3'd0),
        .test_enable (scan_enable),
        .gclk        (step_clk)
    );

    logic [31:0] excitation_phase_q [4];
    logic [15:0] amplitude_held_q   [4];

    always_ff @(posedge step_clk or negedge rst_n) begin
        if (!rst_n) begin
            for (int tone = 0; tone < 4; tone++) begin
                excitation_phase_q[tone] <= '0;
            end
        end else begin
            for (int tone = 0; tone < 4; tone++) begin
                if (restart_q) begin
                    excitation_phase_q[tone] <= increment[tone];
                end else begin
                    excitation_phase_q[tone] <= excitation_phase_q[tone] + increment[tone];
                end
            end
        end
    end

    always_ff @(posedge step_clk) begin
        for (int tone = 0; tone < 4; tone++) begin
            amplitude_held_q[tone] <= amplitude[tone];
        end
    end

    // -------------------------------------------------------------------------
    // DAC reads, two tones per read on the two tables
    // -------------------------------------------------------------------------

    // The reads for sample n + 1 are made during step n, when the accumulators
    // already hold its phases, and the mixer works from parked values. Pair 1
    // waits for divider cycle 3, after the mixer has taken pair 0 of the
    // current sample, and with at most two reference reads in any five cycles
    // it is read by cycle 5.
    logic [1:0]  pair_pending_q;
    logic        dac_read;
    logic        dac_pair;
    logic        zero_read;
    logic [11:0] dac_phase0;
    logic [11:0] dac_phase1;

    assign dac_pair  = !pair_pending_q[0];
    assign dac_read  = !restart && !reference_read
                    && (pair_pending_q[0] || (pair_pending_q[1] && dac_phase >= 3'd3));
    assign zero_read = restart;

    // A restart leaves no step in which to read sample 0, so its read uses
    // the restart cycle itself, which has no reference read. All four tones
    // are at phase 0 and one read serves them.
    assign dac_phase0 = zero_read ? 12'd0 : excitation_phase_q[{dac_pair, 1'b0}][31:20];
    assign dac_phase1 = zero_read ? 12'd0 : excitation_phase_q[{dac_pair, 1'b1}][31:20];

    // Pairs still to read
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pair_pending_q <= 2'b00;
        end else if (restart) begin
            pair_pending_q <= 2'b00;
        end else if (dac_step) begin
            pair_pending_q <= 2'b11;
        end else if (dac_read) begin
            pair_pending_q[dac_pair] <= 1'b0;
        end
    end

    // -------------------------------------------------------------------------
    // Table scheduler and E0 registers
    // -------------------------------------------------------------------------

    logic        table_read;
    logic        table_write;
    logic        write_unless_reference;
    logic        table_done_q;
    logic [10:0] reference_lookup0;
    logic [10:0] reference_lookup1;
    logic [10:0] dac_lookup0;
    logic [10:0] dac_lookup1;
    logic [9:0]  address0_next;
    logic [9:0]  address1_next;
    logic [1:0]  negate_next;

    assign table_read             = reference_read || dac_read || zero_read;
    assign write_unless_reference = table_wr_valid && !dac_read && !zero_read && !table_done_q;
    assign table_write            = write_unless_reference && !reference_read;

    // Table 1 takes the cosine for a reference read. Both kinds of lookup
    // are folded beforehand, so the reference read, which comes late from the
    // tick, only makes the last choice.
    assign reference_lookup0 = fold(reference_phase, 1'b0);
    assign reference_lookup1 = fold(reference_phase, 1'b1);
    assign dac_lookup0       = fold(dac_phase0, 1'b0);
    assign dac_lookup1       = fold(dac_phase1, 1'b0);

    assign address0_next = reference_read         ? reference_lookup0[9:0]
                         : write_unless_reference ? table_wr_index
                         :                          dac_lookup0[9:0];
    assign address1_next = reference_read         ? reference_lookup1[9:0]
                         : write_unless_reference ? table_wr_index
                         :                          dac_lookup1[9:0];
    assign negate_next   = reference_read ? {reference_lookup1[10], reference_lookup0[10]}
                                          : {dac_lookup1[10], dac_lookup0[10]};

    // E0 address, enable and tags
    logic       table_enable_q;
    logic       table_write_q;
    logic [9:0] table_address0_q;
    logic [9:0] table_address1_q;
    logic       e0_reference_q;
    logic       e0_dac_q;
    logic       e0_zero_q;
    logic       e0_pair_q;
    logic [1:0] e0_negate_q;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            table_enable_q   <= 1'b0;
            table_write_q    <= 1'b0;
            table_address0_q <= '0;
            table_address1_q <= '0;
            table_done_q     <= 1'b0;
            e0_reference_q   <= 1'b0;
            e0_dac_q         <= 1'b0;
            e0_zero_q        <= 1'b0;
            e0_pair_q        <= 1'b0;
            e0_negate_q      <= 2'b00;
        end else begin
            table_enable_q   <= table_read || table_write;
            table_write_q    <= table_write;
            table_address0_q <= address0_next;
            table_address1_q <= address1_next;
            table_done_q     <= table_write;
            e0_reference_q   <= reference_read;
            e0_dac_q         <= dac_read;
            e0_zero_q        <= zero_read;
            e0_pair_q        <= dac_pair;
            e0_negate_q      <= negate_next;
        end
    end

    // Write data, shared by both tables
    logic [15:0] table_data_q;

    always_ff @(posedge clk) begin
        table_data_q <= table_wr_data;
    end

    assign table_wr_done = table_done_q;

    // -------------------------------------------------------------------------
    // Tables
    // -------------------------------------------------------------------------

    logic [15:0] table_rdata0;
    logic [15:0] table_rdata1;

    sram_1p_1024x16 u_table0 (
        .clk   (clk),
        .en    (table_enable_q),
        .we    (table_write_q),
        .addr  (table_address0_q),
        .wdata (table_data_q),
        .rdata (table_rdata0)
    );

    sram_1p_1024x16 u_table1 (
        .clk   (clk),
        .en    (table_enable_q),
        .we    (table_write_q),
        .addr  (table_address1_q),
        .wdata (table_data_q),
        .rdata (table_rdata1)
    );

    // -------------------------------------------------------------------------
    // E1 tags and E2 read-data registers
    // -------------------------------------------------------------------------

    logic       e1_reference_q;
    logic       e1_dac_q;
    logic       e1_zero_q;
    logic       e1_pair_q;
    logic [1:0] e1_negate_q;
    logic       e2_reference_q;
    logic       e2_dac_q;
    logic       e2_zero_q;
    logic       e2_pair_q;
    logic [1:0] e2_negate_q;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            e1_reference_q <= 1'b0;
            e1_dac_q       <= 1'b0;
            e1_zero_q      <= 1'b0;
            e1_pair_q      <= 1'b0;
            e1_negate_q    <= 2'b00;
            e2_reference_q <= 1'b0;
            e2_dac_q       <= 1'b0;
            e2_zero_q      <= 1'b0;
            e2_pair_q      <= 1'b0;
            e2_negate_q    <= 2'b00;
        end else begin
            e1_reference_q <= e0_reference_q;
            e1_dac_q       <= e0_dac_q;
            e1_zero_q      <= e0_zero_q;
            e1_pair_q      <= e0_pair_q;
            e1_negate_q    <= e0_negate_q;
            e2_reference_q <= e1_reference_q;
            e2_dac_q       <= e1_dac_q;
            e2_zero_q      <= e1_zero_q;
            e2_pair_q      <= e1_pair_q;
            e2_negate_q    <= e1_negate_q;
        end
    end

    // The macros hold their output between reads, so these load every cycle
    logic [15:0] read_data0_q;
    logic [15:0] read_data1_q;

    always_ff @(posedge clk) begin
        read_data0_q <= table_rdata0;
        read_data1_q <= table_rdata1;
    end

    // Sign, negated in 16 bits so that -32768 stays -32768
    logic [15:0] signed_data0;
    logic [15:0] signed_data1;

    assign signed_data0 = e2_negate_q[0] ? -read_data0_q : read_data0_q;
    assign signed_data1 = e2_negate_q[1] ? -read_data1_q : read_data1_q;

    // -------------------------------------------------------------------------
    // E3 reference register
    // -------------------------------------------------------------------------

    logic        reference_word_clk;
    logic [31:0] reference_q;

    clock_gate u_reference_word_gate (
        .clk         (clk),
        .enable      (e2_reference_q),
        .test_enable (scan_enable),
        .gclk        (reference_word_clk)
    );

    always_ff @(posedge reference_word_clk) begin
        reference_q <= {signed_data0, signed_data1};
    end

    assign reference = reference_q;

    // -------------------------------------------------------------------------
    // DAC mixer
    // -------------------------------------------------------------------------

    // Sines of the next sample, one gate for each pair. Table 0 always
    // gives the even tone of a pair and table 1 the odd one.
    //
    // The gates of registers with a reset stay open while rst_n is low. A
    // simulation that starts in reset sees no falling edge of rst_n, and
    // the reset then acts only at a clock edge.
    logic        pair0_clk;
    logic        pair1_clk;
    logic [15:0] tone_sine_q [4];

    clock_gate u_pair0_gate (
        .clk         (clk),
        .enable      (e2_zero_q || (e2_dac_q && !e2_pair_q) || !rst_n),
        .test_enable (scan_enable),
        .gclk        (pair0_clk)
    );

    clock_gate u_pair1_gate (
        .clk         (clk),
        .enable      (e2_zero_q || (e2_dac_q && e2_pair_q) || !rst_n),
        .test_enable (scan_enable),
        .gclk        (pair1_clk)
    );

    always_ff @(posedge pair0_clk or negedge rst_n) begin
        if (!rst_n) begin
            tone_sine_q[0] <= '0;
            tone_sine_q[1] <= '0;
        end else begin
            tone_sine_q[0] <= signed_data0;
            tone_sine_q[1] <= signed_data1;
        end
    end

    always_ff @(posedge pair1_clk or negedge rst_n) begin
        if (!rst_n) begin
            tone_sine_q[2] <= '0;
            tone_sine_q[3] <= '0;
        end else begin
            tone_sine_q[2] <= signed_data0;
            tone_sine_q[3] <= signed_data1;
        end
    end

    // One tone a cycle: operands in divider cycles 2 to 5, products in 3 to
    // 6, sums in 4 to 7
    logic [1:0]  operand_tone;
    logic [15:0] sine_operand_q;
    logic [15:0] amplitude_operand_q;
    logic [33:0] product_sum;
    logic [33:0] product_carry;
    logic [33:0] product_sum_q;
    logic [33:0] product_carry_q;

    assign operand_tone = 2'(dac_phase - 3'd2);

    // Sample 0 after a restart reaches the sines at the edge that takes the
    // operands of tone 0, so that read passes straight through.
    always_ff @(posedge clk) begin
        sine_operand_q      <= e2_zero_q ? signed_data0 : tone_sine_q[operand_tone];
        amplitude_operand_q <= amplitude_held_q[operand_tone];
    end

    carry_save_multiplier #(
        .A_WIDTH (16),
        .B_WIDTH (18),
        .WIDTH   (34)
    ) u_mixer_multiplier (
        .a     (sine_operand_q),
        .b     ({2'b00, amplitude_operand_q}),
        .sum   (product_sum),
        .carry (product_carry)
    );

    always_ff @(posedge clk) begin
        product_sum_q   <= product_sum;
        product_carry_q <= product_carry;
    end

    // The rounding constant rides in with tone 0, flagged a cycle ahead. The
    // restart clears the sum, so dac_data shows 0 for the first DAC period
    // after a sync.
    logic               mix_start_q;
    logic signed [33:0] mix_sum_q;
    logic        [33:0] mix_base;
    logic        [33:0] mix_row_sum;
    logic        [33:0] mix_row_carry;
    logic        [33:0] mix_total;
    logic signed [15:0] mix_top;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            mix_start_q <= 1'b0;
        end else begin
            mix_start_q <= (dac_phase == 3'd3) && !restart;
        end
    end

    assign mix_base      = mix_start_q ? ROUNDING : mix_sum_q;
    assign mix_row_sum   = mix_base ^ product_sum_q ^ product_carry_q;
    assign mix_row_carry = {(mix_base[32:0] & product_sum_q[32:0])
                          | (mix_base[32:0] & product_carry_q[32:0])
                          | (product_sum_q[32:0] & product_carry_q[32:0]), 1'b0};

    carry_select_adder #(
        .WIDTH (34)
    ) u_mix_adder (
        .a        (mix_row_sum),
        .b        (mix_row_carry),
        .carry_in (1'b0),
        .sum      (mix_total)
    );

    logic mix_clk;

    clock_gate u_mix_gate (
        .clk         (clk),
        .enable      (restart_q || dac_phase[2] || !rst_n),
        .test_enable (scan_enable),
        .gclk        (mix_clk)
    );

    always_ff @(posedge mix_clk or negedge rst_n) begin
        if (!rst_n) begin
            mix_sum_q <= '0;
        end else if (restart_q) begin
            mix_sum_q <= '0;
        end else begin
            mix_sum_q <= signed'(mix_total);
        end
    end

    assign mix_top = mix_sum_q[33:18];

    always_comb begin
        if (restart_q) begin
            dac_sample = 14'h0000;
        end else if (mix_top > 16'sd8191) begin
            dac_sample = 14'h1FFF;
        end else if (mix_top < -16'sd8192) begin
            dac_sample = 14'h2000;
        end else begin
            dac_sample = mix_top[13:0];
        end
    end

endmodule
