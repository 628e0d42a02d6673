// =============================================================================
// gate_budget.sv             Gated clock edge budgets over a run
// =============================================================================

module gate_budget (
    input logic clk,
    input logic rst_n
);

    import gate_probe_pkg::*;

    localparam int    LANES = 8;
    localparam string STAGES [6] = '{"operand", "product", "sum_read", "sum", "write_data", "readout"};

    int unsigned base [MAX_GATES];
    int          failures;

    // Edges since the last release of rst_n
    function automatic int unsigned since_reset(string name);
        int index;

        index = find(name);
        return edges[index] - base[index];
    endfunction

    function automatic void expect_equal(string what, int unsigned seen, int unsigned wanted);
        if (seen != wanted) begin
            failures++;
            $display("BENCH FAIL gate budget: %s has %0d edges, %0d expected", what, seen, wanted);
        end
    endfunction

    function automatic void expect_at_most(string what, int unsigned seen, int unsigned limit);
        if (seen > limit) begin
            failures++;
            $display("BENCH FAIL gate budget: %s has %0d edges, at most %0d allowed", what, seen, limit);
        end
    endfunction

    always @(posedge rst_n) begin
        base = edges;
    end

    // -------------------------------------------------------------------------
    // Lanes
    // -------------------------------------------------------------------------

    function automatic void check_lanes();
        string       lane;
        int unsigned ticks;
        int unsigned lane_edges;
        int unsigned readouts;
        int unsigned first_reference;

        for (int number = 0; number < LANES; number++) begin
            lane       = $sformatf("u_core.lanes[%0d].u_lane", number);
            ticks      = since_reset({lane, ".u_coil_gate.u_cell"});
            lane_edges = since_reset({lane, ".u_gate.u_cell"});
            readouts   = since_reset({lane, ".u_readout_gate.u_cell"});

            if (ticks == 0 || readouts == 0) begin
                failures++;
                $display("BENCH FAIL gate budget: %s took %0d ticks and %0d readout words", lane, ticks, readouts);
            end

            // One lane reference load per tone and tick
            expect_at_most({lane, " reference"}, since_reset({lane, ".u_reference_gate.u_cell"}), 4 * ticks);
            if (number == 0) begin
                first_reference = since_reset({lane, ".u_reference_gate.u_cell"});
            end
            expect_equal({lane, " reference against lane 0"}, since_reset({lane, ".u_reference_gate.u_cell"}),
                         first_reference);

            // Stage schedule of 16 cycles a tick, inside the lane enable
            foreach (STAGES[stage]) begin
                expect_at_most({lane, " ", STAGES[stage]}, since_reset({lane, ".u_", STAGES[stage], "_gate.u_cell"}),
                               lane_edges);
            end
            expect_at_most({lane, " operand"}, since_reset({lane, ".u_operand_gate.u_cell"}), 16 * ticks);
            expect_at_most({lane, " product"}, since_reset({lane, ".u_product_gate.u_cell"}), 16 * ticks);
            expect_at_most({lane, " sum"}, since_reset({lane, ".u_sum_gate.u_cell"}), 16 * ticks);
            expect_at_most({lane, " write_data"}, since_reset({lane, ".u_write_data_gate.u_cell"}), 16 * ticks);

            // The readout reads the sum memory as well
            expect_at_most({lane, " sum_read"}, since_reset({lane, ".u_sum_read_gate.u_cell"}), 16 * ticks + readouts);
        end
    endfunction

    // -------------------------------------------------------------------------
    // Calibration solve
    // -------------------------------------------------------------------------

    // Each solve passes every step once: one divisor load, 23 quotient bits,
    // the remainder on the load and on every iteration, one exponent and
    // four weight halves.
    function automatic void check_solves();
        int unsigned solves;

        solves = since_reset("u_core.u_cal.u_reciprocal.u_divisor_gate.u_cell");
        if (solves == 0) begin
            failures++;
            $display("BENCH FAIL gate budget: no solve in the run");
        end
        expect_equal("exponent", since_reset("u_core.u_cal.u_exponent_gate.u_cell"), solves);
        expect_equal("weight", since_reset("u_core.u_cal.u_weight_gate.u_cell"), 4 * solves);
        expect_equal("quotient", since_reset("u_core.u_cal.u_reciprocal.u_quotient_gate.u_cell"), 23 * solves);
        expect_equal("remainder", since_reset("u_core.u_cal.u_reciprocal.u_remainder_gate.u_cell"), 24 * solves);
    endfunction

    // -------------------------------------------------------------------------
    // Verdict
    // -------------------------------------------------------------------------

    final begin
        if (gates != 149) begin
            failures++;
            $display("BENCH FAIL gate budget: %0d clock gates found, 149 expected", gates);
        end
        check_lanes();
        check_solves();
        if (test_pin_faults != 0) begin
            failures++;
        end
        if (failures != 0) begin
            $display("BENCH FAIL gate budget: %0d checks failed", failures);
            $error("gate budget");
        end else begin
            $display("gate budget: %0d gates, %0d solves, every budget met",
                     gates, since_reset("u_core.u_cal.u_reciprocal.u_divisor_gate.u_cell"));
            // The bench printed its verdict before the final blocks ran, so
            // the verdict is repeated to stay the last line
            $display("BENCH PASS");
        end
    end

endmodule

bind grackler_tb gate_budget u_gate_budget (.clk(clk), .rst_n(rst_n));
