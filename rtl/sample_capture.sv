// =============================================================================
// sample_capture.sv          ADC word capture, sample timer and slips
// =============================================================================

module sample_capture (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         scan_enable,
    input  logic [1:0]   adc_reset,
    input  logic [127:0] hold_word0,
    input  logic         hold_flag0,
    input  logic [127:0] hold_word1,
    input  logic         hold_flag1,
    input  logic         restart,
    input  logic [4:0]   tick_offset,
    input  logic [1:0]   slip_clear,
    output logic         tick_due,
    output logic         tick,
    output logic [127:0] sample0,
    output logic [127:0] sample1,
    output logic [31:0]  slip_count0,
    output logic [31:0]  slip_count1
);

    localparam logic [4:0] TIMER_LAST    = 5'd25;
    localparam logic [3:0] RELEASE_DELAY = 4'd8;

    logic [127:0] hold_word  [2];
    logic         hold_flag  [2];
    logic [127:0] sample     [2];
    logic [31:0]  slip_count [2];

    assign hold_word[0] = hold_word0;
    assign hold_word[1] = hold_word1;
    assign hold_flag[0] = hold_flag0;
    assign hold_flag[1] = hold_flag1;

    assign sample0     = sample[0];
    assign sample1     = sample[1];
    assign slip_count0 = slip_count[0];
    assign slip_count1 = slip_count[1];

    // -------------------------------------------------------------------------
    // Sample timer
    // -------------------------------------------------------------------------

    logic [4:0] timer_q;
    logic [4:0] timer_next;
    logic       tick_due_q;

    assign timer_next = (restart || timer_q == TIMER_LAST) ? 5'd0 : timer_q + 5'd1;

    // The tick is decoded a cycle ahead from the next timer value, so
    // tick_offset must be TICK_OFFSET as it will stand in the next cycle.
    // The timer and TICK_OFFSET both reset to 0, so the first cycle is due.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            timer_q    <= '0;
            tick_due_q <= 1'b1;
        end else begin
            timer_q    <= timer_next;
            tick_due_q <= timer_next == tick_offset;
        end
    end

    // A tick that falls on the restart cycle is dropped, so no schedule starts
    // from the old timer and overlaps the first one after the restart.
    // tick_due keeps it, for units in which the restart wins anyway.
    assign tick_due = tick_due_q;
    assign tick     = tick_due_q && !restart;

    // -------------------------------------------------------------------------
    // Capture, one set per ADC
    // -------------------------------------------------------------------------

    for (genvar adc = 0; adc < 2; adc++) begin : adcs

        logic         flag;
        logic         last_seen_q;
        logic [3:0]   release_count_q;
        logic         releasing_q;
        logic         held;
        logic         capture;
        logic [1:0]   words_q;
        logic         slip_q;
        logic [127:0] sample_q;
        logic [31:0]  slip_count_q;

        // Flag synchronizer
        sync_2ff u_flag_sync (
            .clk   (clk),
            .rst_n (rst_n),
            .d     (hold_flag[adc]),
            .q     (flag)
        );

        // Core-side hold, with the count's nonzero flag kept beside it
        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                release_count_q <= '0;
                releasing_q     <= 1'b0;
            end else if (adc_reset[adc]) begin
                release_count_q <= RELEASE_DELAY;
                releasing_q     <= 1'b1;
            end else if (release_count_q != 4'd0) begin
                release_count_q <= release_count_q - 4'd1;
                releasing_q     <= release_count_q != 4'd1;
            end
        end

        assign held = adc_reset[adc] || releasing_q;

        // The last-seen flag keeps following the synchronizer while held. The
        // receiver's reset clears its flag, and this way that edge is absorbed
        // before the release instead of reading as a new word.
        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                last_seen_q <= 1'b0;
            end else begin
                last_seen_q <= flag;
            end
        end

        assign capture = flag != last_seen_q && !held;

        // Capture register, one gate for each lane's two coils. The gates stay
        // open through the hold, which clears it, and while rst_n is low,
        // because a run that starts with rst_n already low gives no reset
        // edge and clears the register only through clock edges. The slip
        // count's gate below does the same.
        logic capture_load;

        assign capture_load = !rst_n || held || flag != last_seen_q;

        for (genvar quarter = 0; quarter < 4; quarter++) begin : quarters

            logic capture_clk;

            clock_gate u_capture_gate (
                .clk         (clk),
                .enable      (capture_load),
                .test_enable (scan_enable),
                .gclk        (capture_clk)
            );

            always_ff @(posedge capture_clk or negedge rst_n) begin
                if (!rst_n) begin
                    sample_q[32*quarter +: 32] <= '0;
                end else if (held) begin
                    sample_q[32*quarter +: 32] <= '0;
                end else begin
                    sample_q[32*quarter +: 32] <= hold_word[adc][32*quarter +: 32];
                end
            end

        end

        // Words since the last tick, saturating at two
        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                words_q <= 2'd0;
            end else if (held) begin
                words_q <= 2'd0;
            end else if (tick) begin
                words_q <= {1'b0, capture};
            end else if (capture && words_q != 2'd2) begin
                words_q <= words_q + 2'd1;
            end
        end

        // The slip is registered at its tick and counted one edge later, so
        // the wide tick and restart nets do not reach the incrementer.
        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                slip_q <= 1'b0;
            end else begin
                slip_q <= tick && !held && words_q != 2'd1;
            end
        end

        logic slip_clk;

        clock_gate u_slip_gate (
            .clk         (clk),
            .enable      (!rst_n || slip_clear[adc] || slip_q),
            .test_enable (scan_enable),
            .gclk        (slip_clk)
        );

        always_ff @(posedge slip_clk or negedge rst_n) begin
            if (!rst_n) begin
                slip_count_q <= '0;
            end else if (slip_clear[adc]) begin
                slip_count_q <= '0;
            end else begin
                slip_count_q <= slip_count_q + 32'd1;
            end
        end

        assign sample[adc]     = sample_q;
        assign slip_count[adc] = slip_count_q;

    end

endmodule
