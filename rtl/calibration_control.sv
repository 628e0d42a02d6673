// =============================================================================
// calibration_control.sv     Accumulation, solve and weight-set bookkeeping
// =============================================================================

module calibration_control (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        cal_reset,
    input  logic        scan_enable,
    input  logic [3:0]  scale_shift,
    input  logic [31:0] min_a,
    input  logic        start,
    input  logic        stop,
    input  logic [15:0] fail_clear,

    // Transfer offered or taken this cycle
    input  logic        accept,
    input  logic [3:0]  accept_coil,
    output logic        coil_accumulate,
    output logic        coil_first,

    // Job coil, from the cycle after its transfer
    input  logic [3:0]  job_coil,
    output logic        coil_empty,
    output logic        coil_valid,
    output logic        coil_active,
    output logic        coil_solve,

    // End of the job coil's solve
    input  logic        solve_done,
    input  logic        solve_pass,

    output logic [3:0]  shift_used,
    output logic [31:0] min_a_used,
    output logic        accumulating,
    output logic        solving,
    output logic [15:0] fail,
    output logic [31:0] fail_count,
    output logic [15:0] valid,
    output logic [15:0] active,
    output logic [31:0] windows
);

    typedef enum logic [1:0] {
        IDLE,
        ARMED,
        ACCUMULATE,
        SOLVE
    } phase_t;

    localparam logic [15:0] WINDOW_LIMIT = 16'd32768;

    phase_t      phase;
    logic        window_open;
    logic        stop_pending;
    logic [15:0] window_count;
    logic [15:0] fresh;
    logic [15:0] solved;
    logic [15:0] passed;

    phase_t      phase_next;
    logic        window_open_next;
    logic        stop_pending_next;
    logic [15:0] window_count_next;
    logic [15:0] fresh_next;
    logic [15:0] solved_next;
    logic [15:0] passed_next;
    logic [15:0] fail_next;
    logic [31:0] fail_count_next;
    logic [15:0] valid_next;
    logic [15:0] active_next;
    logic [3:0]  shift_next;
    logic [31:0] min_a_next;

    logic [15:0] accept_bit;
    logic [15:0] solve_bit;
    logic [4:0]  failures;

    assign accept_bit = 16'd1 << accept_coil;
    assign solve_bit  = 16'd1 << job_coil;

    always_comb begin
        failures = '0;
        for (int coil = 0; coil < 16; coil++) begin
            failures = failures + {4'd0, !passed[coil]};
        end
    end

    // -------------------------------------------------------------------------
    // Next state from the transfer, then start and stop, then the unit reset
    // -------------------------------------------------------------------------

    // Coil 0 opens a window unless a stop is pending, and the others join an
    // open one
    assign coil_accumulate = ((phase == ARMED) && (accept_coil == 4'd0))
                          || ((phase == ACCUMULATE) && ((accept_coil == 4'd0) ? !stop_pending : window_open));

    // The next state is worked out both with and without a transfer, and the
    // accept, which arrives late, only selects between the two.
    typedef struct packed {
        phase_t      phase;
        logic        window_open;
        logic        stop_pending;
        logic [15:0] window_count;
        logic [15:0] fresh;
        logic [15:0] solved;
        logic [15:0] fail;
        logic [15:0] valid;
        logic [15:0] active;
        logic        apply;
        logic [3:0]  shift;
        logic [31:0] min_a;
    } control_t;

    function automatic control_t advance(input logic transfer);
        control_t next;

        next.phase        = phase;
        next.window_open  = window_open;
        next.stop_pending = stop_pending;
        next.window_count = window_count;
        next.fresh        = fresh;
        next.solved       = solved;
        next.fail         = fail & ~fail_clear;
        next.valid        = valid;
        next.active       = active;
        next.apply        = 1'b0;
        next.shift        = shift_used;
        next.min_a        = min_a_used;

        // Solve results
        if (solve_done) begin
            next.solved = next.solved | solve_bit;
        end

        if (transfer) begin

            // Apply all results before the first coil of a window
            if ((phase == SOLVE) && (&solved) && (accept_coil == 4'd0)) begin
                next.active = active ^ passed;
                next.valid  = valid | passed;
                next.fail   = next.fail | ~passed;
                next.apply  = 1'b1;
                next.phase  = IDLE;
            end

            // Window boundaries
            case (phase)
                ARMED: begin
                    if (accept_coil == 4'd0) begin
                        next.phase        = ACCUMULATE;
                        next.window_open  = 1'b1;
                        next.window_count = 16'd1;
                    end
                end
                ACCUMULATE: begin
                    if (accept_coil == 4'd0) begin
                        if (stop_pending) begin
                            next.phase       = SOLVE;
                            next.solved      = '0;
                            next.window_open = 1'b0;
                        end else begin
                            next.window_open  = 1'b1;
                            next.window_count = window_count + 16'd1;
                            if (next.window_count == WINDOW_LIMIT) begin
                                next.stop_pending = 1'b1;
                            end
                        end
                    end else if (window_open) begin
                        if (accept_coil == 4'd15) begin
                            next.window_open = 1'b0;
                            if (stop_pending) begin
                                next.phase  = SOLVE;
                                next.solved = '0;
                            end
                        end
                    end
                end
                default: begin
                end
            endcase

            if (coil_accumulate) begin
                next.fresh = fresh & ~accept_bit;
            end
        end

        // Commands
        if (start && (next.phase != SOLVE)) begin
            next.phase        = ARMED;
            next.window_open  = 1'b0;
            next.stop_pending = 1'b0;
            next.window_count = '0;
            next.fresh        = '1;
            next.shift        = scale_shift;
            next.min_a        = min_a;
        end else if (stop) begin
            if ((next.phase == ARMED) || ((next.phase == ACCUMULATE) && !next.window_open)) begin
                next.phase  = SOLVE;
                next.solved = '0;
            end else if (next.phase == ACCUMULATE) begin
                next.stop_pending = 1'b1;
            end
        end

        if (next.phase != ACCUMULATE) begin
            next.stop_pending = 1'b0;
        end

        return next;
    endfunction

    control_t   with_transfer;
    control_t   without_transfer;
    control_t   chosen;
    logic [4:0] failures_counted;

    assign with_transfer    = advance(1'b1);
    assign without_transfer = advance(1'b0);
    assign chosen           = accept ? with_transfer : without_transfer;

    always_comb begin
        phase_next        = chosen.phase;
        window_open_next  = chosen.window_open;
        stop_pending_next = chosen.stop_pending;
        window_count_next = chosen.window_count;
        fresh_next        = chosen.fresh;
        solved_next       = chosen.solved;
        passed_next       = passed;
        fail_next         = chosen.fail;
        fail_count_next   = fail_count + {27'd0, failures_counted};
        valid_next        = chosen.valid;
        active_next       = chosen.active;
        shift_next        = chosen.shift;
        min_a_next        = chosen.min_a;

        if (solve_done) begin
            if (solve_pass) begin
                passed_next = passed | solve_bit;
            end else begin
                passed_next = passed & ~solve_bit;
            end
        end

        if (cal_reset) begin
            phase_next        = IDLE;
            window_open_next  = 1'b0;
            stop_pending_next = 1'b0;
            window_count_next = '0;
            fresh_next        = '1;
            solved_next       = '0;
            passed_next       = '0;
            fail_next         = '0;
            fail_count_next   = '0;
            valid_next        = '0;
            active_next       = '0;
        end
    end

    // Flags of the offered coil, which do not wait for the accept
    assign coil_first = fresh[accept_coil];

    // Flags of the job coil after its transfer's own updates, which the
    // registers hold from the next cycle on
    assign coil_empty  = fresh[job_coil];
    assign coil_valid  = valid[job_coil];
    assign coil_active = active[job_coil];
    assign coil_solve  = (phase == SOLVE) && !solved[job_coil];

    // -------------------------------------------------------------------------
    // Registers
    // -------------------------------------------------------------------------

    // The failures of an applied solve are added one edge later, from a
    // register, so the accept does not reach the count's carry chain.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            failures_counted <= '0;
        end else if (chosen.apply && !cal_reset) begin
            failures_counted <= failures;
        end else begin
            failures_counted <= '0;
        end
    end

    // Groups that load only on a transfer, a command, a solve result, a
    // failure count or the unit reset have gates of their own. Each stays
    // open while rst_n is low, because a simulation that starts in reset
    // sees no falling edge of rst_n and resets these only at a clock edge.
    logic settings_clk;
    logic window_clk;
    logic apply_clk;
    logic fail_clk;
    logic passed_clk;
    logic solved_clk;
    logic count_clk;

    // A start ignored while solving keeps the settings through their data
    clock_gate u_settings_gate (
        .clk         (clk),
        .enable      (start || !rst_n),
        .test_enable (scan_enable),
        .gclk        (settings_clk)
    );

    clock_gate u_window_gate (
        .clk         (clk),
        .enable      (accept || start || cal_reset || !rst_n),
        .test_enable (scan_enable),
        .gclk        (window_clk)
    );

    clock_gate u_apply_gate (
        .clk         (clk),
        .enable      ((accept && (phase == SOLVE)) || cal_reset || !rst_n),
        .test_enable (scan_enable),
        .gclk        (apply_clk)
    );

    clock_gate u_fail_gate (
        .clk         (clk),
        .enable      ((|fail_clear) || (accept && (phase == SOLVE)) || cal_reset || !rst_n),
        .test_enable (scan_enable),
        .gclk        (fail_clk)
    );

    clock_gate u_passed_gate (
        .clk         (clk),
        .enable      (solve_done || cal_reset || !rst_n),
        .test_enable (scan_enable),
        .gclk        (passed_clk)
    );

    clock_gate u_solved_gate (
        .clk         (clk),
        .enable      (solve_done || (accept && (phase == ACCUMULATE)) || stop || cal_reset || !rst_n),
        .test_enable (scan_enable),
        .gclk        (solved_clk)
    );

    clock_gate u_count_gate (
        .clk         (clk),
        .enable      ((failures_counted != '0) || cal_reset || !rst_n),
        .test_enable (scan_enable),
        .gclk        (count_clk)
    );

    // Phase and window flags
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            phase        <= IDLE;
            window_open  <= 1'b0;
            stop_pending <= 1'b0;
        end else begin
            phase        <= phase_next;
            window_open  <= window_open_next;
            stop_pending <= stop_pending_next;
        end
    end

    always_ff @(posedge settings_clk or negedge rst_n) begin
        if (!rst_n) begin
            shift_used <= 4'd1;
            min_a_used <= '0;
        end else begin
            shift_used <= shift_next;
            min_a_used <= min_a_next;
        end
    end

    always_ff @(posedge window_clk or negedge rst_n) begin
        if (!rst_n) begin
            window_count <= '0;
            fresh        <= '1;
        end else begin
            window_count <= window_count_next;
            fresh        <= fresh_next;
        end
    end

    always_ff @(posedge apply_clk or negedge rst_n) begin
        if (!rst_n) begin
            valid  <= '0;
            active <= '0;
        end else begin
            valid  <= valid_next;
            active <= active_next;
        end
    end

    always_ff @(posedge fail_clk or negedge rst_n) begin
        if (!rst_n) begin
            fail <= '0;
        end else begin
            fail <= fail_next;
        end
    end

    always_ff @(posedge passed_clk or negedge rst_n) begin
        if (!rst_n) begin
            passed <= '0;
        end else begin
            passed <= passed_next;
        end
    end

    always_ff @(posedge solved_clk or negedge rst_n) begin
        if (!rst_n) begin
            solved <= '0;
        end else begin
            solved <= solved_next;
        end
    end

    always_ff @(posedge count_clk or negedge rst_n) begin
        if (!rst_n) begin
            fail_count <= '0;
        end else begin
            fail_count <= fail_count_next;
        end
    end

    assign accumulating = (phase == ARMED) || (phase == ACCUMULATE);
    assign solving      = (phase == SOLVE);
    assign windows      = {16'd0, window_count};

endmodule
