// =============================================================================
// calibration_engine.sv      Per-coil moments, 2x2 complex solve, residuals
// =============================================================================

module calibration_engine (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        cal_reset,
    input  logic        scan_enable,
    input  logic [3:0]  scale_shift,
    input  logic [31:0] min_a,
    input  logic        start,
    input  logic        stop,
    input  logic        cal_valid,
    input  logic [3:0]  cal_coil,
    input  logic [31:0] cal_p_re,
    input  logic [31:0] cal_p_im,
    input  logic [31:0] cal_s_re,
    input  logic [31:0] cal_s_im,
    output logic        cal_ready,
    output logic        res_valid,
    output logic [3:0]  res_coil,
    output logic [31:0] res_re,
    output logic [31:0] res_im,
    input  logic [15:0] fail_clear,
    output logic        accumulating,
    output logic        solving,
    output logic [15:0] fail,
    output logic [31:0] fail_count,
    output logic [15:0] valid,
    output logic [15:0] active,
    output logic [31:0] windows
);

    // -------------------------------------------------------------------------
    // Job schedule
    // -------------------------------------------------------------------------

    // Steps count from the cycle after the transfer. An SRAM read issued at
    // step s is in store_read_data from step s + 3, and a product issued at
    // step s is in product from step s + 3.
    localparam int SCALE_INPUTS   = 0;
    localparam int READ_WEIGHT1   = 2;
    localparam int PRELOAD        = 5;
    localparam int FIT            = 5;
    localparam int READ_WEIGHT2   = 6;
    localparam int FIT_SUM        = 8;
    localparam int MOMENT_READ    = 12;
    localparam int MOMENT_PRODUCT = 13;
    localparam int RESULT         = 16;
    localparam int MOMENT_SUM     = 16;
    localparam int TRANSFER_LAST  = 29;

    // Solve steps, counted from SOLVE
    localparam int SOLVE           = 30;
    localparam int SCAN_READ       = 0;
    localparam int SCALE_READ      = 5;
    localparam int SCALE           = 8;
    localparam int PRODUCTS        = 16;
    localparam int PRODUCT_SUM     = 19;
    localparam int DET_CHECK       = 22;
    localparam int DET_SHIFT       = 23;
    localparam int DIVIDE          = 24;
    localparam int NUMERATOR_SUM   = 23;
    localparam int NUMERATOR_WIDTH = 26;
    localparam int EXPONENT        = 37;
    localparam int NUMERATOR_READ  = 37;
    localparam int NUMERATOR_SCALE = 40;
    localparam int QUOTIENT        = 48;
    localparam int ROUND           = 51;
    localparam int WRITE_WEIGHT1   = 54;
    localparam int WRITE_WEIGHT2   = 56;
    localparam int SOLVE_LAST      = 56;

    // Fit products, s_re or s_im times a weight component
    localparam bit FIT_Y_IMAG  [8] = '{0, 1, 1, 0, 0, 1, 1, 0};
    localparam bit FIT_TO_IMAG [8] = '{0, 0, 1, 1, 0, 0, 1, 1};
    localparam bit FIT_ADD     [8] = '{0, 1, 0, 0, 0, 0, 0, 1};

    // Moment products, two per word: s_re times operand MOMENT_Y[2k], then
    // s_im times operand MOMENT_Y[2k + 1], added or subtracted
    localparam int MOMENT_Y        [14] = '{0, 1, 0, 1, 1, 0, 2, 3, 3, 2, 2, 3, 3, 2};
    localparam bit MOMENT_SUBTRACT [7]  = '{0, 1, 0, 0, 1, 1, 0};

    // Solve products, three for each of det, n1r, n1i, n2r, n2i, with A'^2
    // once more after det for the condition check
    localparam int SOLVE_X                  [16] = '{0, 1, 2, 0, 0, 1, 2, 0, 1, 2, 0, 1, 2, 0, 1, 2};
    localparam int SOLVE_Y                  [16] = '{0, 1, 2, 0, 3, 5, 6, 4, 6, 5, 5, 3, 4, 6, 4, 3};
    localparam bit NUMERATOR_THIRD_SUBTRACT [4]  = '{1, 0, 0, 1};

    // -------------------------------------------------------------------------
    // Control and job state
    // -------------------------------------------------------------------------

    logic        accept;
    logic        busy;
    logic        busy_next;
    logic [6:0]  step;
    logic [6:0]  step_next;
    logic        last_step;
    logic        job_enable;
    logic        gated_clk;

    logic        coil_accumulate;
    logic        coil_first;
    logic        coil_empty;
    logic        coil_valid;
    logic        coil_active;
    logic        coil_solve;
    logic [3:0]  shift_used;
    logic [3:0]  job_shift;
    logic [31:0] min_a_used;
    logic        solve_done;
    logic        solve_pass;

    logic [3:0]  job_coil;
    logic        job_accumulate;
    logic        job_first;
    logic        job_empty;
    logic        job_valid;
    logic        job_active;
    logic        job_solve;

    // cal_valid is never raised while cal_reset is set, so the accept leaves
    // the far cal_reset out
    assign cal_ready = !busy && !cal_reset;
    assign accept    = cal_valid && !busy;

    never_offered_in_reset: assert property (@(posedge clk) !(cal_valid && cal_reset));

    calibration_control u_control (
        .clk             (clk),
        .rst_n           (rst_n),
        .cal_reset       (cal_reset),
        .scan_enable     (scan_enable),
        .scale_shift     (scale_shift),
        .min_a           (min_a),
        .start           (start),
        .stop            (stop),
        .fail_clear      (fail_clear),
        .accept          (accept),
        .accept_coil     (cal_coil),
        .coil_accumulate (coil_accumulate),
        .coil_first      (coil_first),
        .coil_empty      (coil_empty),
        .coil_valid      (coil_valid),
        .coil_active     (coil_active),
        .coil_solve      (coil_solve),
        .solve_done      (solve_done),
        .job_coil        (job_coil),
        .solve_pass      (solve_pass),
        .shift_used      (shift_used),
        .min_a_used      (min_a_used),
        .accumulating    (accumulating),
        .solving         (solving),
        .fail            (fail),
        .fail_count      (fail_count),
        .valid           (valid),
        .active          (active),
        .windows         (windows)
    );

    // The datapath only moves during a job. Every group with a load
    // condition of its own has a gate beside this one, opened by the job
    // enable and that condition. Steps lie inside the job, so busy stands
    // for the job enable in the step conditions.
    assign job_enable = busy || accept;

    clock_gate u_gate (
        .clk         (clk),
        .enable      (job_enable),
        .test_enable (scan_enable),
        .gclk        (gated_clk)
    );

    assign last_step = job_solve ? (step == 7'(SOLVE + SOLVE_LAST)) : (step == 7'(TRANSFER_LAST));

    always_comb begin
        busy_next = busy;
        step_next = step;
        if (cal_reset) begin
            busy_next = 1'b0;
            step_next = '0;
        end else if (accept) begin
            busy_next = 1'b1;
            step_next = '0;
        end else if (busy) begin
            busy_next = !last_step;
            step_next = step + 7'd1;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            busy <= 1'b0;
            step <= '0;
        end else begin
            busy <= busy_next;
            step <= step_next;
        end
    end

    // load_inputs is the inverse of busy, so with the job enable it marks
    // the transfer's edge
    logic load_inputs;
    logic rotate_inputs;
    logic rotate_scaled;
    logic rotate_numerators;
    logic write_weight;
    logic transfer_clk;

    clock_gate u_transfer_gate (
        .clk         (clk),
        .enable      (job_enable && load_inputs),
        .test_enable (scan_enable),
        .gclk        (transfer_clk)
    );

    // The scale shift is the one that stands at the transfer, so that a
    // start in the transfer cycle or during the input scaling reaches only
    // later coils.
    always_ff @(posedge transfer_clk) begin
        job_coil       <= cal_coil;
        job_accumulate <= coil_accumulate;
        job_first      <= coil_first;
        job_shift      <= shift_used;
    end

    // CAL_MIN_A is read late in a solve job straight from the control. That
    // is safe because such a job runs only while solving, and a start, the
    // only write of the setting, is ignored then. job_solve still holds the
    // previous job's flag at step 0.
    solve_only_while_solving: assert property (@(posedge clk)
                                               !(busy && (step != 7'd0) && job_solve && !solving));

    // The coil's flags after the transfer's own updates are read from the
    // control registers one edge later, at step 0.
    always_ff @(posedge gated_clk) begin
        if (busy && (step == 7'd0)) begin
            job_empty  <= coil_empty;
            job_valid  <= coil_valid;
            job_active <= coil_active;
            job_solve  <= coil_solve;
        end
    end

    function automatic logic at(input logic [6:0] current, input int first, input int count);
        return (int'(current) >= first) && (int'(current) < first + count);
    endfunction

    // -------------------------------------------------------------------------
    // Step decode
    // -------------------------------------------------------------------------

    typedef enum logic [2:0] {
        FACTOR_ZERO,
        FACTOR_WEIGHT_RE,
        FACTOR_WEIGHT_IM,
        FACTOR_OPERAND,
        FACTOR_INVERSE
    } factor_source_t;

    typedef enum logic [2:0] {
        ADD_ZERO,
        ADD_MOMENT,
        ADD_DATA,
        ADD_DATA_X16,
        ADD_REAL,
        ADD_IMAG
    } addend_t;

    typedef struct packed {
        logic    subtract;
        logic    load_re;
        logic    load_im;
        logic    load_data;
        logic    preload;
    } adder_control_t;

    typedef enum logic [2:0] {
        INPUT_SOLVE,
        INPUT_RAW,
        INPUT_DATA,
        INPUT_DET,
        INPUT_PRODUCT
    } input_source_t;

    typedef enum logic [2:0] {
        AMOUNT_MOMENT,
        AMOUNT_CROSS,
        AMOUNT_NUMERATOR,
        AMOUNT_INPUT,
        AMOUNT_DET,
        AMOUNT_ROUND
    } amount_source_t;

    typedef struct packed {
        logic           load_inputs;
        logic           rotate_inputs;
        logic           rotate_scaled;
        logic           rotate_numerators;
        logic           write_weight;
        logic           solve_done;
        logic [2:0]     x_index;
        logic [2:0]     y_index;
        factor_source_t y_source;
        adder_control_t adder;
        addend_t        addend;
        input_source_t  input_source;
        amount_source_t amount_source;
    } decode_t;

    // Everything that a step does is decoded in the cycle before it and
    // registered, to keep the decode off the datapath.
    function automatic decode_t decode(input logic busy_value, input logic [6:0] step_value);
        decode_t next;

        next = '0;

        // Operand moves
        next.load_inputs       = !busy_value;
        next.rotate_inputs     = busy_value && at(step_value, SCALE_INPUTS, 5);
        next.rotate_scaled     = busy_value && at(step_value, SOLVE + SCALE + 1, 7);
        next.rotate_numerators = busy_value && (at(step_value, SOLVE + NUMERATOR_SCALE + 1, 4)
                                             || at(step_value, SOLVE + QUOTIENT, 3));
        next.write_weight      = busy_value && ((step_value == 7'(SOLVE + WRITE_WEIGHT1))
                                             || (step_value == 7'(SOLVE + WRITE_WEIGHT2)));
        next.solve_done        = busy_value && job_solve && (step_value == 7'(SOLVE + SOLVE_LAST));

        // Multiplier operands
        next.y_source = FACTOR_ZERO;
        if (busy_value) begin
            for (int k = 0; k < 8; k++) begin
                if (step_value == 7'(FIT + k)) begin
                    next.x_index  = 3'(k % 2);
                    next.y_source = FIT_Y_IMAG[k] ? FACTOR_WEIGHT_IM : FACTOR_WEIGHT_RE;
                end
            end
            for (int k = 0; k < 14; k++) begin
                if (step_value == 7'(MOMENT_PRODUCT + k)) begin
                    next.x_index  = 3'(k % 2);
                    next.y_index  = 3'(MOMENT_Y[k]);
                    next.y_source = FACTOR_OPERAND;
                end
            end
            for (int k = 0; k < 16; k++) begin
                if (step_value == 7'(SOLVE + PRODUCTS + k)) begin
                    next.x_index  = 3'(SOLVE_X[k]);
                    next.y_index  = 3'(SOLVE_Y[k]);
                    next.y_source = FACTOR_OPERAND;
                end
            end

            // Weight components, numerators shifting through operand 3
            if (at(step_value, SOLVE + QUOTIENT, 4)) begin
                next.x_index  = 3'd3;
                next.y_source = FACTOR_INVERSE;
            end
        end

        // Adder
        next.addend = ADD_ZERO;
        if (busy_value) begin
            next.adder.preload = (step_value == 7'(PRELOAD));

            // Residual as p 2^18 + 2^17 - 1 less the fit
            for (int k = 0; k < 8; k++) begin
                if (step_value == 7'(FIT_SUM + k)) begin
                    next.addend         = FIT_TO_IMAG[k] ? ADD_IMAG : ADD_REAL;
                    next.adder.subtract = !FIT_ADD[k];
                    next.adder.load_re  = !FIT_TO_IMAG[k];
                    next.adder.load_im  = FIT_TO_IMAG[k];
                end
            end

            // Moment word plus its first product, then its second. A coil's
            // first window adds its products to zero.
            for (int k = 0; k < 7; k++) begin
                if (step_value == 7'(MOMENT_SUM + 2 * k)) begin
                    next.addend          = job_first ? ADD_ZERO : ADD_MOMENT;
                    next.adder.load_data = 1'b1;
                end
                if (step_value == 7'(MOMENT_SUM + 2 * k + 1)) begin
                    next.addend          = ADD_DATA;
                    next.adder.subtract  = MOMENT_SUBTRACT[k];
                    next.adder.load_data = 1'b1;
                end
            end

            // Determinant from three products
            if (step_value == 7'(SOLVE + PRODUCT_SUM)) begin
                next.adder.load_re = 1'b1;
            end
            if (at(step_value, SOLVE + PRODUCT_SUM + 1, 2)) begin
                next.addend          = ADD_REAL;
                next.adder.subtract  = 1'b1;
                next.adder.load_re   = (step_value == 7'(SOLVE + PRODUCT_SUM + 1));
                next.adder.load_data = (step_value == 7'(SOLVE + PRODUCT_SUM + 2));
            end

            // Condition check on 16 det - A'^2
            if (step_value == 7'(SOLVE + DET_CHECK)) begin
                next.addend         = ADD_DATA_X16;
                next.adder.subtract = 1'b1;
            end

            // Numerators, three products each
            for (int g = 0; g < 4; g++) begin
                if (step_value == 7'(SOLVE + NUMERATOR_SUM + 3 * g)) begin
                    next.adder.load_re = 1'b1;
                end
                if (step_value == 7'(SOLVE + NUMERATOR_SUM + 3 * g + 1)) begin
                    next.addend         = ADD_REAL;
                    next.adder.subtract = 1'b1;
                    next.adder.load_re  = 1'b1;
                end
                if (step_value == 7'(SOLVE + NUMERATOR_SUM + 3 * g + 2)) begin
                    next.addend          = ADD_REAL;
                    next.adder.subtract  = NUMERATOR_THIRD_SUBTRACT[g];
                    next.adder.load_data = 1'b1;
                end
            end
        end

        // Normalizer input and shift amount
        next.input_source  = INPUT_SOLVE;
        next.amount_source = AMOUNT_MOMENT;
        if (at(step_value, SCALE_INPUTS, 4)) begin
            next.input_source  = INPUT_RAW;
            next.amount_source = AMOUNT_INPUT;
        end
        if (at(step_value, SOLVE + SCALE + 3, 4)) begin
            next.amount_source = AMOUNT_CROSS;
        end
        if (at(step_value, SOLVE + NUMERATOR_SCALE, 4)) begin
            next.amount_source = AMOUNT_NUMERATOR;
        end
        if (at(step_value, SOLVE + DET_CHECK, 14)) begin
            next.input_source  = INPUT_DATA;
        end
        if (step_value == 7'(SOLVE + DET_SHIFT)) begin
            next.input_source  = INPUT_DET;
            next.amount_source = AMOUNT_DET;
        end
        if (at(step_value, SOLVE + ROUND, 4)) begin
            next.input_source  = INPUT_PRODUCT;
            next.amount_source = AMOUNT_ROUND;
        end

        return next;
    endfunction

    // A transfer always starts at step 0, so the accept, which comes late,
    // only picks between the decode of step 0 and that of the next step
    // without a transfer.
    logic       busy_onward;
    logic [6:0] step_onward;
    decode_t    decoded;

    assign busy_onward = !cal_reset && busy && !last_step;
    assign step_onward = cal_reset ? 7'd0 : busy ? step + 7'd1 : step;
    assign decoded     = accept ? decode(1'b1, 7'd0) : decode(busy_onward, step_onward);

    // Flags used on the transfer's own edge run on the free clock, so that
    // their reset does not wait for a gated edge
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            load_inputs       <= 1'b1;
            rotate_inputs     <= 1'b0;
            rotate_scaled     <= 1'b0;
            rotate_numerators <= 1'b0;
            write_weight      <= 1'b0;
            solve_done        <= 1'b0;
        end else begin
            load_inputs       <= decoded.load_inputs;
            rotate_inputs     <= decoded.rotate_inputs;
            rotate_scaled     <= decoded.rotate_scaled;
            rotate_numerators <= decoded.rotate_numerators;
            write_weight      <= decoded.write_weight;
            solve_done        <= decoded.solve_done;
        end
    end

    // -------------------------------------------------------------------------
    // Moment and weight store
    // -------------------------------------------------------------------------

    logic        store_enable;
    logic        store_write;
    logic [7:0]  store_address;
    logic [63:0] store_data;
    logic [63:0] store_rdata;
    logic [63:0] store_read_data;
    logic        read_returning;

    logic        issue_enable;
    logic        issue_write;
    logic [3:0]  issue_word;

    sram_1p_256x64 u_store (
        .clk   (clk),
        .en    (store_enable),
        .we    (store_write),
        .addr  (store_address),
        .wdata (store_data),
        .rdata (store_rdata)
    );

    always_comb begin
        issue_enable = 1'b0;
        issue_write  = 1'b0;
        issue_word   = '0;
        if (busy) begin

            // Active weight set, W1 then W2
            if (step == 7'(READ_WEIGHT1)) begin
                issue_enable = job_valid;
                issue_word   = {2'b10, job_active, 1'b0};
            end
            if (step == 7'(READ_WEIGHT2)) begin
                issue_enable = job_valid;
                issue_word   = {2'b10, job_active, 1'b1};
            end

            // Moments read at even steps and written back five steps later
            for (int k = 0; k < 7; k++) begin
                if (step == 7'(MOMENT_READ + 2 * k)) begin
                    issue_enable = job_accumulate && !job_first;
                    issue_word   = 4'(k);
                end
                if (step == 7'(MOMENT_SUM + 2 * k + 1)) begin
                    issue_enable = job_accumulate;
                    issue_write  = 1'b1;
                    issue_word   = 4'(k);
                end
            end

            // First pass reads A, Cr, Ci, Dr, Di for the shifts
            if (at(step, SOLVE + SCAN_READ, 5)) begin
                issue_enable = !job_empty;
                issue_word   = (step == 7'(SOLVE + SCAN_READ)) ? 4'd0 : 4'(int'(step) - SOLVE - SCAN_READ + 2);
            end
            if (at(step, SOLVE + SCALE_READ, 7)) begin
                issue_enable = !job_empty;
                issue_word   = 4'(int'(step) - SOLVE - SCALE_READ);
            end

            // Numerators park in words 12 to 15
            for (int g = 0; g < 4; g++) begin
                if (step == 7'(SOLVE + NUMERATOR_SUM + 3 * g + 2)) begin
                    issue_enable = 1'b1;
                    issue_write  = 1'b1;
                    issue_word   = 4'(12 + g);
                end
            end
            if (at(step, SOLVE + NUMERATOR_READ, 4)) begin
                issue_enable = 1'b1;
                issue_word   = 4'(int'(step) - SOLVE - NUMERATOR_READ + 12);
            end

            // New weights go to the inactive set
            if (step == 7'(SOLVE + WRITE_WEIGHT1)) begin
                issue_enable = 1'b1;
                issue_write  = 1'b1;
                issue_word   = {2'b10, !job_active, 1'b0};
            end
            if (step == 7'(SOLVE + WRITE_WEIGHT2)) begin
                issue_enable = 1'b1;
                issue_write  = 1'b1;
                issue_word   = {2'b10, !job_active, 1'b1};
            end
        end
    end

    // Address and enables are cleared through their data inputs
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            store_enable   <= 1'b0;
            store_write    <= 1'b0;
            store_address  <= '0;
            read_returning <= 1'b0;
        end else if (cal_reset) begin
            store_enable   <= 1'b0;
            store_write    <= 1'b0;
            store_address  <= '0;
            read_returning <= 1'b0;
        end else begin
            store_enable   <= issue_enable;
            store_write    <= issue_write;
            store_address  <= {job_coil, issue_word};
            read_returning <= store_enable && !store_write;
        end
    end

    logic read_clk;

    clock_gate u_read_gate (
        .clk         (clk),
        .enable      (job_enable && read_returning),
        .test_enable (scan_enable),
        .gclk        (read_clk)
    );

    always_ff @(posedge read_clk) begin
        store_read_data <= store_rdata;
    end

    // -------------------------------------------------------------------------
    // Multiplier
    // -------------------------------------------------------------------------

    // The transfer holds s_re, s_im, p_re, p_im in operands 0 to 3, and the
    // solve later reuses all seven for its scaled moments and numerators.
    logic signed [23:0] operand [7];
    logic        [7:0]  input_high [4];
    logic signed [23:0] operand_read [7];
    logic        [7:0]  input_high_read [4];
    logic        [22:0] inverse;
    logic signed [23:0] weight_re;
    logic signed [23:0] weight_im;
    logic signed [23:0] x;
    logic signed [23:0] y;
    logic signed [47:0] product;


    logic [2:0]     x_index;
    logic [2:0]     y_index;
    factor_source_t y_source;

    // Weights of a coil without a valid set read as zero
    assign weight_re = job_valid ? store_read_data[23:0] : '0;
    assign weight_im = job_valid ? store_read_data[47:24] : '0;


    always_ff @(posedge gated_clk) begin
        x_index  <= decoded.x_index;
        y_index  <= decoded.y_index;
        y_source <= decoded.y_source;
    end

    // Both arrays are read through whole copies. Synthesis then keeps them
    // as flops, where it would otherwise infer a memory with one write port
    // for each of their gated clocks, which it cannot map.
    assign operand_read    = operand;
    assign input_high_read = input_high;

    assign x = operand_read[x_index];

    always_comb begin
        case (y_source)
            FACTOR_WEIGHT_RE: y = weight_re;
            FACTOR_WEIGHT_IM: y = weight_im;
            FACTOR_OPERAND:   y = operand_read[y_index];
            FACTOR_INVERSE:   y = {1'b0, inverse};
            default:          y = '0;
        endcase
    end

    booth_multiplier u_multiplier (
        .clk     (gated_clk),
        .x       (x),
        .y       (y),
        .product (product)
    );

    // -------------------------------------------------------------------------
    // Adder and accumulators
    // -------------------------------------------------------------------------


    logic signed [50:0] sum_re;
    logic signed [50:0] sum_im;
    logic signed [63:0] solve_data;
    logic signed [63:0] addend;
    logic signed [63:0] sum;


    adder_control_t     adder;
    logic [4:0]         addend_select;

    assign solve_data = job_empty ? '0 : store_read_data;


    // The addend select is kept as one bit per source
    always_ff @(posedge gated_clk) begin
        adder         <= decoded.adder;
        addend_select <= {decoded.addend == ADD_IMAG,
                          decoded.addend == ADD_REAL,
                          decoded.addend == ADD_DATA_X16,
                          decoded.addend == ADD_DATA,
                          decoded.addend == ADD_MOMENT};
    end

    assign addend = (store_read_data & {64{addend_select[0]}})
                  | (store_data & {64{addend_select[1]}})
                  | ((store_data <<< 4) & {64{addend_select[2]}})
                  | (64'(sum_re) & {64{addend_select[3]}})
                  | (64'(sum_im) & {64{addend_select[4]}});

    carry_select_adder #(
        .WIDTH (64)
    ) u_adder (
        .a        (addend),
        .b        (adder.subtract ? ~64'(product) : 64'(product)),
        .carry_in (adder.subtract),
        .sum      (sum)
    );

    logic [47:0] weight_word;
    logic        sum_re_clk;
    logic        sum_im_clk;
    logic        store_data_clk;

    clock_gate u_sum_re_gate (
        .clk         (clk),
        .enable      (job_enable && (adder.preload || adder.load_re)),
        .test_enable (scan_enable),
        .gclk        (sum_re_clk)
    );

    clock_gate u_sum_im_gate (
        .clk         (clk),
        .enable      (job_enable && (adder.preload || adder.load_im)),
        .test_enable (scan_enable),
        .gclk        (sum_im_clk)
    );

    clock_gate u_store_data_gate (
        .clk         (clk),
        .enable      (job_enable && (write_weight || adder.load_data)),
        .test_enable (scan_enable),
        .gclk        (store_data_clk)
    );

    always_ff @(posedge sum_re_clk) begin
        if (adder.preload) begin
            sum_re <= 51'($signed({operand[2], 18'h1_FFFF}));
        end else begin
            sum_re <= sum[50:0];
        end
    end

    always_ff @(posedge sum_im_clk) begin
        if (adder.preload) begin
            sum_im <= 51'($signed({operand[3], 18'h1_FFFF}));
        end else begin
            sum_im <= sum[50:0];
        end
    end

    always_ff @(posedge store_data_clk) begin
        if (write_weight) begin
            store_data <= {16'd0, weight_word};
        end else begin
            store_data <= sum;
        end
    end

    // -------------------------------------------------------------------------
    // Residual
    // -------------------------------------------------------------------------

    function automatic logic [31:0] saturate(input logic [32:0] value);
        if (value[32:23] == {10{value[23]}}) begin
            return 32'(signed'(value[23:0]));
        end
        return value[32] ? 32'hFF80_0000 : 32'h007F_FFFF;
    endfunction

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            res_valid <= 1'b0;
        end else begin
            res_valid <= busy && (step == 7'(RESULT)) && !cal_reset;
        end
    end

    // Open in reset too, so that a simulation that starts in reset, with no
    // falling edge of rst_n, still clears the result
    logic result_clk;

    clock_gate u_result_gate (
        .clk         (clk),
        .enable      ((busy && (step == 7'(RESULT))) || !rst_n),
        .test_enable (scan_enable),
        .gclk        (result_clk)
    );

    always_ff @(posedge result_clk or negedge rst_n) begin
        if (!rst_n) begin
            res_coil <= '0;
            res_re   <= '0;
            res_im   <= '0;
        end else begin
            res_coil <= job_coil;
            res_re   <= saturate(sum_re[50:18]);
            res_im   <= saturate(sum_im[50:18]);
        end
    end

    // -------------------------------------------------------------------------
    // Normalization
    // -------------------------------------------------------------------------

    function automatic logic [5:0] excess(input logic [6:0] bits);
        return (bits > 7'd24) ? 6'(bits - 7'd24) : 6'd0;
    endfunction

    logic        [6:0]  width;
    logic        [6:0]  input_width;
    logic        [5:0]  moment_shift;
    logic        [5:0]  cross_shift;
    logic        [5:0]  numerator_shift;
    logic        [6:0]  det_width;
    logic signed [7:0]  round_shift;
    logic signed [63:0] width_input;
    logic signed [63:0] shifter_input;
    logic        [5:0]  shift_amount_next;
    logic        [5:0]  shift_amount_q;
    logic        [5:0]  shift_amount;
    logic signed [24:0] shifted_next;
    logic signed [24:0] shifted;
    logic        [6:0]  fits_limit_q;
    logic               round_negative_q;
    logic               shifted_fits;
    logic               shifted_negative;
    logic signed [23:0] scaled_input;
    logic        [6:0]  fits_limit;
    logic               det_small;

    // A det of up to 24 bits is moved up first so that one right shift
    // brings every det to 24 bits.
    assign det_small = (width <= 7'd25);



    logic [3:0]     input_select;
    logic           det_shift;
    logic           rounding;


    // The shift amount is registered a step ahead too. Its sources are
    // stable for a step before each use. Only the det's amount depends on
    // the width of the cycle before and is formed here.
    always_comb begin
        case (decoded.amount_source)
            AMOUNT_CROSS:     shift_amount_next = cross_shift;
            AMOUNT_NUMERATOR: shift_amount_next = numerator_shift;
            AMOUNT_INPUT:     shift_amount_next = 6'(load_inputs ? shift_used : job_shift);
            AMOUNT_DET:       shift_amount_next = '0;
            AMOUNT_ROUND:     begin
                if (round_shift < 0) begin
                    shift_amount_next = '0;
                end else if (round_shift > 8'sd63) begin
                    shift_amount_next = 6'd63;
                end else begin
                    shift_amount_next = 6'(round_shift);
                end
            end
            default:          shift_amount_next = moment_shift;
        endcase
    end

    // Input select, one bit each for the solve data, the raw sum, the stored
    // data and the product
    always_ff @(posedge gated_clk) begin
        input_select   <= {decoded.input_source == INPUT_PRODUCT,
                           (decoded.input_source == INPUT_DATA) || (decoded.input_source == INPUT_DET),
                           decoded.input_source == INPUT_RAW,
                           decoded.input_source == INPUT_SOLVE};
        det_shift      <= decoded.input_source == INPUT_DET;
        rounding       <= decoded.amount_source == AMOUNT_ROUND;
        shift_amount_q <= shift_amount_next;
    end

    assign width_input = (64'($signed({input_high_read[0], operand_read[0]})) & {64{input_select[1]}})
                       | (store_data & {64{input_select[2]}})
                       | ((64'(product) <<< 2) & {64{input_select[3]}})
                       | (solve_data & {64{input_select[0]}});

    // The width measured in the det shift is never used, so the width is
    // taken ahead of the det's move, which keeps det_small off its path.
    assign shifter_input = (det_shift && det_small) ? (store_data <<< 23) : width_input;

    assign shift_amount = !det_shift ? shift_amount_q
                        : det_small  ? 6'(width - 7'd2)
                        :              6'(width - 7'd25);

    signed_width u_width (
        .value (width_input),
        .width (input_width)
    );

    assign shifted_next = 25'(shifter_input >>> shift_amount);

    // Scaled inputs must fit 24 bits, and a rounded weight must fit 25
    // bits before its last halving. The limit is registered beside the
    // width and compared in the next cycle.
    assign fits_limit = (rounding ? 7'd25 : 7'd24) + 7'(shift_amount);

    always_ff @(posedge gated_clk) begin
        width            <= input_width;
        shifted          <= shifted_next;
        shifted_negative <= shifter_input[63];
        fits_limit_q     <= fits_limit;
        round_negative_q <= rounding && (round_shift < 0);
    end

    assign shifted_fits = round_negative_q ? (width == 7'd1) : (width <= fits_limit_q);

    // Input scaling saturates to 24 bits
    always_comb begin
        scaled_input = shifted[23:0];
        if (!shifted_fits) begin
            scaled_input = shifted_negative ? -24'sd8388608 : 24'sd8388607;
        end
    end

    // -------------------------------------------------------------------------
    // Operands and solve registers
    // -------------------------------------------------------------------------

    logic               a_ok;
    logic               det_ok;
    logic               weights_ok;
    logic signed [23:0] rounded;
    logic               round_high;

    assign rounded    = 24'((shifted + 25'sd1) >>> 1);
    assign round_high = (step == 7'(SOLVE + ROUND + 2)) || (step == 7'(SOLVE + ROUND + 4));
    assign solve_pass = a_ok && det_ok && weights_ok;

    // Raw sums at the transfer, scaled through operand 3 as they rotate.
    // Scaled moments, then scaled numerators, shift down the operands. The
    // moves never coincide, so each operand takes the OR of its gated sources.
    logic [31:0]        raw_input [4];
    logic signed [23:0] operand_next [7];
    logic [7:0]         input_high_next [4];
    logic [6:0]         operand_load;

    assign raw_input[0] = cal_s_re;
    assign raw_input[1] = cal_s_im;
    assign raw_input[2] = cal_p_re;
    assign raw_input[3] = cal_p_im;

    always_comb begin
        for (int k = 0; k < 7; k++) begin
            operand_next[k] = '0;
            if (k < 4) begin
                operand_next[k] = operand_next[k] | (raw_input[k][23:0] & {24{load_inputs}});
            end
            if (k < 3) begin
                operand_next[k] = operand_next[k] | (operand[k + 1] & {24{rotate_inputs}});
            end else if (k == 3) begin
                operand_next[k] = operand_next[k] | (scaled_input & {24{rotate_inputs}});
            end
            if (k < 6) begin
                operand_next[k] = operand_next[k] | (operand[k + 1] & {24{rotate_scaled}});
            end else begin
                operand_next[k] = operand_next[k] | (shifted[23:0] & {24{rotate_scaled}});
            end
            if ((k >= 3) && (k < 6)) begin
                operand_next[k] = operand_next[k] | (operand[k + 1] & {24{rotate_numerators}});
            end else if (k == 6) begin
                operand_next[k] = operand_next[k] | (shifted[23:0] & {24{rotate_numerators}});
            end
            operand_load[k] = ((k < 4) && (load_inputs || rotate_inputs))
                           || rotate_scaled
                           || ((k >= 3) && rotate_numerators);
        end

        for (int k = 0; k < 4; k++) begin
            input_high_next[k] = raw_input[k][31:24] & {8{load_inputs}};
            if (k < 3) begin
                input_high_next[k] = input_high_next[k] | (input_high[k + 1] & {8{rotate_inputs}});
            end
        end
    end

    // Operands 0 to 2, operand 3 and operands 4 to 6 each share one load
    // condition. The top of the raw sums shifts down with the inputs, and
    // the last byte takes only the transfer.
    logic operand_low_clk;
    logic operand_middle_clk;
    logic operand_high_clk;
    logic input_high_clk;

    clock_gate u_operand_low_gate (
        .clk         (clk),
        .enable      (job_enable && operand_load[0]),
        .test_enable (scan_enable),
        .gclk        (operand_low_clk)
    );

    clock_gate u_operand_middle_gate (
        .clk         (clk),
        .enable      (job_enable && operand_load[3]),
        .test_enable (scan_enable),
        .gclk        (operand_middle_clk)
    );

    clock_gate u_operand_high_gate (
        .clk         (clk),
        .enable      (job_enable && operand_load[4]),
        .test_enable (scan_enable),
        .gclk        (operand_high_clk)
    );

    clock_gate u_input_high_gate (
        .clk         (clk),
        .enable      (job_enable && (load_inputs || rotate_inputs)),
        .test_enable (scan_enable),
        .gclk        (input_high_clk)
    );

    always_ff @(posedge operand_low_clk) begin
        for (int k = 0; k < 3; k++) begin
            operand[k] <= operand_next[k];
        end
    end

    always_ff @(posedge operand_middle_clk) begin
        operand[3] <= operand_next[3];
    end

    always_ff @(posedge operand_high_clk) begin
        for (int k = 4; k < 7; k++) begin
            operand[k] <= operand_next[k];
        end
    end

    always_ff @(posedge input_high_clk) begin
        for (int k = 0; k < 3; k++) begin
            input_high[k] <= input_high_next[k];
        end
    end

    always_ff @(posedge transfer_clk) begin
        input_high[3] <= input_high_next[3];
    end

    always_ff @(posedge gated_clk) begin

        if (busy) begin

            // Checks on A from the first pass
            if (step == 7'(SOLVE + SCAN_READ + 3)) begin
                a_ok <= (solve_data != '0) && ((solve_data[63:48] != '0) || (solve_data[47:16] >= min_a_used));
            end

            // Shifts kS from A, kP from C and D, kN from the numerators
            if (step == 7'(SOLVE + SCAN_READ + 4)) begin
                moment_shift <= excess(width);
            end
            if (step == 7'(SOLVE + SCAN_READ + 5)) begin
                cross_shift <= excess(width);
            end
            if (at(step, SOLVE + SCAN_READ + 6, 3) && (excess(width) > cross_shift)) begin
                cross_shift <= excess(width);
            end
            if (step == 7'(SOLVE + NUMERATOR_WIDTH + 1)) begin
                numerator_shift <= excess(width);
            end
            for (int g = 1; g < 4; g++) begin
                if ((step == 7'(SOLVE + NUMERATOR_WIDTH + 1 + 3 * g)) && (excess(width) > numerator_shift)) begin
                    numerator_shift <= excess(width);
                end
            end

            // Condition 16 det >= A'^2
            if (step == 7'(SOLVE + DET_CHECK)) begin
                det_ok <= !sum[63];
            end
            if (step == 7'(SOLVE + DET_SHIFT)) begin
                det_width <= width;
            end

            // Weights range checked
            if (step == 7'(SOLVE)) begin
                weights_ok <= 1'b1;
            end
            if (at(step, SOLVE + ROUND + 1, 4)) begin
                if (!shifted_fits || (shifted == 25'sh0FF_FFFF)) begin
                    weights_ok <= 1'b0;
                end
            end
        end
    end

    logic exponent_clk;
    logic weight_clk;

    clock_gate u_exponent_gate (
        .clk         (clk),
        .enable      (busy && (step == 7'(SOLVE + EXPONENT))),
        .test_enable (scan_enable),
        .gclk        (exponent_clk)
    );

    clock_gate u_weight_gate (
        .clk         (clk),
        .enable      (busy && at(step, SOLVE + ROUND + 1, 4)),
        .test_enable (scan_enable),
        .gclk        (weight_clk)
    );

    // m + 1 = kS + e + 4 - kN - kP, with e = det_width - 1
    always_ff @(posedge exponent_clk) begin
        round_shift <= 8'(moment_shift) + 8'(det_width) + 8'sd4
                       - 8'(numerator_shift) - 8'(cross_shift);
    end

    // Weights, rounded half up
    always_ff @(posedge weight_clk) begin
        if (round_high) begin
            weight_word[47:24] <= rounded;
        end else begin
            weight_word[23:0] <= rounded;
        end
    end

    reciprocal u_reciprocal (
        .clk         (clk),
        .scan_enable (scan_enable),
        .load        (busy && (step == 7'(SOLVE + DIVIDE))),
        .iterate     (busy && at(step, SOLVE + DIVIDE + 1, 23)),
        .divisor     (shifted[23:0]),
        .quotient    (inverse)
    );

endmodule
