// =============================================================================
// dac_relation.sv            Shortest dac_data to dac_clk relation
// =============================================================================

// dac_data loads at the end of each cycle with dac_phase 0, and the DAC takes
// it at a rising edge of dac_clk. Every rise must come at least RELATION core
// cycles after the last load, and no load may come at a rise. Restarts come
// in any cycle and the samples are free. rst_n is low only in the first cycle.
module dac_relation #(
    parameter int RELATION = 4
) (
    input  logic        clk,
    input  logic        restart,
    input  logic [13:0] dac_sample,
    input  logic        dac_offset_binary
);

    logic        rst_n = 1'b0;
    logic [2:0]  dac_phase;
    logic        dac_clk;
    logic [13:0] dac_data;

    dac_port u_dac (
        .clk               (clk),
        .rst_n             (rst_n),
        .scan_enable       (1'b0),
        .restart           (restart),
        .dac_sample        (dac_sample),
        .dac_offset_binary (dac_offset_binary),
        .dac_phase         (dac_phase),
        .dac_clk           (dac_clk),
        .dac_data          (dac_data)
    );

    // Core cycles from the last load edge to the edge that starts this cycle
    logic [3:0] since_load = 4'd15;
    logic       clk_before = 1'b1;

    always_ff @(posedge clk) begin
        rst_n      <= 1'b1;
        clk_before <= dac_clk;
        if (rst_n && (dac_phase == 3'd0)) begin
            since_load <= 4'd0;
        end else if (since_load != 4'd15) begin
            since_load <= since_load + 4'd1;
        end
    end

    // Rise at the edge that started this cycle
    logic rise;
    assign rise = rst_n && !clk_before && dac_clk;

    always_comb begin
        if (rise) begin
            assert (since_load >= 4'(RELATION));
        end
        cover (rise && (since_load == 4'(RELATION)));
    end

endmodule
