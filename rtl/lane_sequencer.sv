// =============================================================================
// lane_sequencer.sv          Lockstep lane schedule, windows and readout
// =============================================================================

module lane_sequencer #(
    parameter int LANES = 8
) (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_enable,
    input  logic        demod_reset,
    input  logic        restart,
    input  logic        tick,
    input  logic [12:0] window,
    output logic        lane_clock_enable,
    output logic        reference_load,
    output logic        read_enable,
    output logic [7:0]  read_address,
    output logic        first_product,
    output logic        operand_load,
    output logic        product_load,
    output logic        sum_read_load,
    output logic        sum_load,
    output logic        write_enable,
    output logic [7:0]  write_address,
    output logic        readout_load,
    output logic        readout_valid,
    output logic [3:0]  readout_step,
    input  logic        readout_ack
);

    // Only eight lanes are built. Six or seven give 24 steps a tick, which run
    // past the next tick, so the schedule would have to overlap ticks instead
    // of restarting on each one, and the step fields here, the coil select in
    // mac_lane and readout_step would widen.
    localparam int COILS_PER_LANE = (16 + LANES - 1) / LANES;
    localparam int STEPS          = 8 * COILS_PER_LANE;

    localparam logic [4:0] FIRST_ISSUE = 5'd2;
    localparam logic [4:0] LAST_ISSUE  = 5'(2 + STEPS - 1);
    localparam logic [4:0] SWAP_COUNT  = 5'(2 + STEPS);
    localparam logic [3:0] LAST_STEP   = 4'(STEPS - 1);

    // -------------------------------------------------------------------------
    // Schedule count, 1 in the cycle after the tick
    // -------------------------------------------------------------------------

    logic [4:0] count_q;
    logic       accumulate;
    logic [3:0] step;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            count_q <= '0;
        end else if (demod_reset || restart) begin
            count_q <= '0;
        end else if (tick) begin
            count_q <= 5'd1;
        end else if (count_q == SWAP_COUNT) begin
            count_q <= '0;
        end else if (count_q != 5'd0) begin
            count_q <= count_q + 5'd1;
        end
    end

    // Step k issued at count k + 2, multiplied at k + 5
    assign accumulate = count_q >= FIRST_ISSUE && count_q <= LAST_ISSUE && !restart;
    assign step       = 4'(count_q - FIRST_ISSUE);

    // -------------------------------------------------------------------------
    // Window count
    // -------------------------------------------------------------------------

    logic [12:0] window_count_q;
    logic [12:0] window_length_q;
    logic [12:0] window_size;
    logic        window_first;
    logic        window_last;
    logic        first_tick_q;
    logic        last_tick_q;
    logic        window_clk;
    logic        length_clk;

    assign window_first = window_count_q == 13'd0;
    assign window_size  = window_first ? window : window_length_q;
    assign window_last  = window_count_q == window_size - 13'd1;

    // The gates of registers with a reset stay open while rst_n is low. A
    // simulation that starts in reset sees no falling edge of rst_n, and
    // the reset then acts only at a clock edge.
    clock_gate u_window_gate (
        .clk         (clk),
        .enable      (!rst_n || demod_reset || restart || tick),
        .test_enable (scan_enable),
        .gclk        (window_clk)
    );

    always_ff @(posedge window_clk or negedge rst_n) begin
        if (!rst_n) begin
            window_count_q <= '0;
            first_tick_q   <= 1'b0;
            last_tick_q    <= 1'b0;
        end else if (demod_reset || restart) begin
            window_count_q <= '0;
            first_tick_q   <= 1'b0;
            last_tick_q    <= 1'b0;
        end else begin
            window_count_q <= window_last ? 13'd0 : window_count_q + 13'd1;
            first_tick_q   <= window_first;
            last_tick_q    <= window_last;
        end
    end

    // The length follows WINDOW while the count is 0 and is read only once
    // the count has left 0, which takes the tick that starts the window. So
    // it holds WINDOW as it stood at that tick, and the tick stays off it.
    clock_gate u_length_gate (
        .clk         (clk),
        .enable      (!rst_n || window_first),
        .test_enable (scan_enable),
        .gclk        (length_clk)
    );

    always_ff @(posedge length_clk or negedge rst_n) begin
        if (!rst_n) begin
            window_length_q <= '0;
        end else begin
            window_length_q <= window;
        end
    end

    // -------------------------------------------------------------------------
    // Bank swap
    // -------------------------------------------------------------------------

    // The banks swap in the cycle after the last step of a window's last tick
    // is issued. A restart up to that cycle leaves the window unfinished and
    // the bank in place. The extra cycle matters with TICK_OFFSET at 0, where
    // the tick after the restart reloads the coil registers before the last
    // issued step has been multiplied.
    logic bank_q;
    logic swap;

    assign swap = count_q == SWAP_COUNT && last_tick_q && !restart;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            bank_q <= 1'b0;
        end else if (demod_reset) begin
            bank_q <= 1'b0;
        end else if (swap) begin
            bank_q <= !bank_q;
        end
    end

    // -------------------------------------------------------------------------
    // Readout of the finished bank
    // -------------------------------------------------------------------------

    logic       readout_active_q;
    logic       readout_valid_q;
    logic [3:0] readout_step_q;
    logic [4:1] readout_stage_q;
    logic       readout_issue;

    // Readout reads in cycles without a step. None is issued in the swap
    // cycle, because it would read the old bank and land as the new window's
    // step 0.
    assign readout_issue = readout_active_q && !readout_valid_q && readout_stage_q == 4'b0000
                        && !accumulate && !swap;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            readout_active_q <= 1'b0;
            readout_valid_q  <= 1'b0;
            readout_step_q   <= '0;
        end else if (demod_reset) begin
            readout_active_q <= 1'b0;
            readout_valid_q  <= 1'b0;
            readout_step_q   <= '0;
        end else if (swap) begin
            readout_active_q <= 1'b1;
            readout_valid_q  <= 1'b0;
            readout_step_q   <= '0;
        end else if (readout_stage_q[4]) begin
            readout_valid_q <= 1'b1;
        end else if (readout_valid_q && readout_ack) begin
            readout_valid_q <= 1'b0;
            if (readout_step_q == LAST_STEP) begin
                readout_active_q <= 1'b0;
            end else begin
                readout_step_q <= readout_step_q + 4'd1;
            end
        end
    end

    // -------------------------------------------------------------------------
    // Lane command pipeline
    // -------------------------------------------------------------------------

    logic       read_enable_q;
    logic [7:0] read_address_q;
    logic       reference_load_q;
    logic [6:1] accumulate_stage_q;
    logic [3:1] first_stage_q;
    logic [7:0] address_stage_q [2:5];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_enable_q      <= 1'b0;
            read_address_q     <= '0;
            reference_load_q   <= 1'b0;
            accumulate_stage_q <= '0;
            readout_stage_q    <= '0;
        end else if (demod_reset) begin
            read_enable_q      <= 1'b0;
            read_address_q     <= '0;
            reference_load_q   <= 1'b0;
            accumulate_stage_q <= '0;
            readout_stage_q    <= '0;
        end else begin
            read_enable_q      <= accumulate || readout_issue;
            read_address_q     <= accumulate ? {bank_q, 3'b000, step}
                                             : {!bank_q, 3'b000, readout_step_q};
            reference_load_q   <= accumulate_stage_q[1] && (read_address_q[1:0] == 2'b00);
            accumulate_stage_q <= {accumulate_stage_q[5:1], accumulate};
            readout_stage_q    <= {readout_stage_q[3:1], readout_issue};
        end
    end

    always_ff @(posedge clk) begin
        first_stage_q      <= {first_stage_q[2:1], first_tick_q};
        address_stage_q[2] <= read_address_q;
        address_stage_q[3] <= address_stage_q[2];
        address_stage_q[4] <= address_stage_q[3];
        address_stage_q[5] <= address_stage_q[4];
    end

    // Stage 1 loads the lanes' port A registers, stage 2 the reference and
    // operand select, stage 3 the first-product flag, stage 5 port B
    assign read_enable    = read_enable_q;
    assign read_address   = read_address_q;
    assign reference_load = reference_load_q;
    assign first_product  = first_stage_q[3];
    assign write_enable   = accumulate_stage_q[5];
    assign write_address  = address_stage_q[5];
    assign readout_load   = readout_stage_q[4];

    // Lane stage loads, for the stage clock gates
    assign operand_load  = accumulate_stage_q[2];
    assign product_load  = accumulate_stage_q[3];
    assign sum_read_load = accumulate_stage_q[3] || readout_stage_q[3];
    assign sum_load      = accumulate_stage_q[4];

    // Lane clocks also run through demod_reset, or its port clears would not
    // reach the lanes.
    assign lane_clock_enable = tick
                            || demod_reset
                            || read_enable_q
                            || accumulate_stage_q[6:2] != 5'b00000
                            || readout_stage_q[4:2] != 3'b000;

    assign readout_valid = readout_valid_q;
    assign readout_step  = readout_step_q;

endmodule
